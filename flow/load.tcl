# ----------------------------------------------------------------------------
# load.tcl
# Libraries, design and constraints for each stage
# ----------------------------------------------------------------------------

# Reads the libraries, then the netlist (a .v file) or an earlier stage's
# database, the constraints of one mode and the wire values. With corners
# "slow fast" both libraries are read, the macro's views in both.
proc load_design {source {mode func} {corners slow}} {
  global tech_lef cell_lef sram_lef cell_lib sram_lib fast_cell_lib fast_sram_lib dont_use threads
  global layer_rc via_rc signal_wire_rc clock_wire_rc signal_layers

  set_thread_count $threads
  if {$corners eq "slow"} {
    read_liberty $cell_lib
    read_liberty $sram_lib
  } else {
    define_corners {*}$corners
    foreach corner $corners {
      set libraries [expr {$corner eq "fast" ? [list $fast_cell_lib $fast_sram_lib] : [list $cell_lib $sram_lib]}]
      foreach library $libraries { read_liberty -corner $corner $library }
    }
  }

  if {[file extension $source] eq ".v"} {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_verilog $source
    link_design carrier_sync
  } else {
    read_db $source
  }

  read_constraints $mode
  set_dont_use $dont_use

  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  foreach {via resistance} $via_rc {
    set_layer_rc -via $via -resistance $resistance
  }
  set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
  set_wire_rc -clock  -resistance [lindex $clock_wire_rc 0]  -capacitance [lindex $clock_wire_rc 1]
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $signal_layers -clock $signal_layers
  }
}

# Reads one mode's constraints, with the speed grade's file ahead of them
# where the build has one.
proc read_constraints {mode} {
  if {[info exists ::env(GRADE_SDC)] && $::env(GRADE_SDC) ne ""} {
    read_sdc $::env(GRADE_SDC)
  }
  read_sdc constraints/$mode.sdc
}

# Writes the stage's database and DEF, since OpenROAD reads only the DEF.
proc save_stage {name} {
  global flow_dir
  write_db  $flow_dir/$name.odb
  write_def $flow_dir/$name.def
}
