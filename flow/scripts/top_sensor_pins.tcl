# VDD_SENSOR PINS
# The sensor's M9 straps are the pins of VDD_SENSOR, where its two dedicated
# bumps land. pdngen makes pins for the core grid alone.
set block [ord::get_db_block]
set net [$block findNet VDD_SENSOR]
set bterm [odb::dbBTerm_create $net VDD_SENSOR]
$bterm setSigType POWER
$bterm setIoType INOUT
$bterm setSpecial
foreach swire [$net getSWires] {
  foreach wire [$swire getWires] {
    if { [$wire isVia] || [[$wire getTechLayer] getName] != "M9" } {
      continue
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
    $bpin setPlacementStatus FIRM
  }
}
if { [llength [$bterm getBPins]] != 2 } {
  utl::error FLW 950 "expected two M9 straps on VDD_SENSOR, found [llength [$bterm getBPins]]"
}
