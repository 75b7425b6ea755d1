# SUPPLY NETS
# VDD_SENSOR feeds the sensor alone and never joins the VDD grid.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SENSOR -inst_pattern {^u_sensor$} -pin_pattern {^VDD_SENSOR$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SENSOR

# CORE GRID
# M1 and M2 rails with M5 and M6 straps serve the spine and the channels. M7
# runs over the whole top, because M6 and M8 both run east and west. The M8
# and M9 mesh (2 um straps, the layers' widest, VDD and VSS alternating at
# their 1 um long-edge spacing, 6 um pitch a rail) is fed at the bumps. At an
# 8 um pitch the top dropped 2.0% at the slices in runs/R10. The M6 to M7 and
# M8 to M9 vias use wider cut pitches, because the default arrays break the
# cut spacing rules there.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.44 -offset 1.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0 -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES
# The slice supply pins are its M6 straps, joined by M7 straps above at half
# the core pitch. Each slice draws about 68 mA, and with the core M7 alone it
# dropped 1.6% in a trial on the routed top of runs/R10 (1.2% with these).
define_pdn_grid -name slices -voltage_domains CORE -macro -cells depth_slice -halo {0 0 0 0}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.816 -pitch 2.72 -offset 1.0 -nets {VDD VSS}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slices -layers {M7 M8}

# REORDER MACROS
# The supply pins are M4 bars across the macro. With a 1 um halo and the core
# M5 straps alone, a macro dropped 1.9% on VSS in runs/R10, so the M5 straps
# over the macros stand at a 1.08 um pitch, as in the slice.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# SENSOR
# The sensor pins are M6 bars, VSS and VDD_SENSOR alternating. Over the
# sensor the core mesh gives way to M7, M8 and M9 straps of its own, and the
# two M9 VDD_SENSOR straps carry the dedicated bump sites.
define_pdn_grid -name sensor -voltage_domains CORE -macro -instances {^u_sensor$} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sensor -layer M7 -width 0.544 -spacing 0.544 -pitch 2.176 -offset 0.5 -nets {VDD_SENSOR VSS}
add_pdn_stripe -grid sensor -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0 -nets {VDD_SENSOR VSS}
add_pdn_stripe -grid sensor -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0 -nets {VDD_SENSOR VSS}
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sensor -layers {M7 M8}
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch 0.114
