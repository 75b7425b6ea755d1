set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
if { ![info exists ::env(CELL_MODELS)] } {
  puts stderr "usage: CELL_MODELS=FILE yosys -c cell_models.tcl"
  exit 1
}
set output $::env(CELL_MODELS)

# LIBERTY FUNCTIONS
# Only the function matters here, so the typical corner of each Vt is read.
set seq_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set files [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    if { [llength $files] != 1 } {
      puts stderr "cell_models: expected one $group $vt typical Liberty file, found [llength $files]"
      exit 1
    }
    yosys read_liberty -ignore_miss_func -ignore_miss_data_latch [lindex $files 0]
    if { $group == "SEQ" } {
      lappend seq_libs [lindex $files 0]
    }
  }
}

# Drop the unused inverted state and the repeated inverters that read_liberty
# builds into each flop.
yosys opt_merge
yosys opt_clean -purge
yosys write_verilog -noattr $output

set models [open $output a]

# CLOCK GATES
# read_liberty skips the statetable of the ICG cells. The enable latch is
# transparent while CLK is low, as in the Liberty table.
foreach file $seq_libs {
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach {match name} [regexp -all -inline {cell \((ICG[A-Za-z0-9_]+)\)} $text] {
    puts $models "
module $name (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule"
  }
}

# PHYSICAL CELLS
# Taps, fillers and decaps have supply pins alone.
foreach file [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_*.lef] {
  set channel [open $file]
  set macro ""
  set signal_pins 0
  while { [gets $channel line] >= 0 } {
    if { [regexp {^MACRO\s+(\S+)} $line -> name] } {
      set macro $name
      set signal_pins 0
    } elseif { $macro != "" && [regexp {^\s*PIN\s+(\S+)} $line -> pin] } {
      if { $pin != "VDD" && $pin != "VSS" } {
        incr signal_pins
      }
    } elseif { $macro != "" && [regexp "^END\\s+$macro\\s*\$" $line] } {
      if { $signal_pins == 0 } {
        puts $models "\nmodule $macro ();\nendmodule"
      }
      set macro ""
    }
  }
  close $channel
}

close $models
