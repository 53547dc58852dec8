# ----------------------------------------------------------------------------
# views.tcl
# Hand-off views of the routed block
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/route_settings.tcl

set corner    $::env(CORNER)
set views_dir $flow_dir/views
set work_dir  $views_dir/work

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

# Each session reads the cell and SRAM views of one corner alone, because with
# several corners loaded every timing view takes the slow clock-to-output.
# The block's own views (corner "block") are written at the slow corner, at
# which the port budgets are measured against the clock tree.
set corner_libraries [dict create \
  block [list $cell_lib $sram_lib] \
  slow  [list $cell_lib $sram_lib] \
  typ   [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
              $sram_ref/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib] \
  fast  [list $fast_cell_lib $fast_sram_lib]]

set_thread_count $threads
foreach library [dict get $corner_libraries $corner] {
  read_liberty $library
}
read_db $flow_dir/route.odb

# ----------------------------------------------------------------------------
# Block views: netlist, abstract and constraints
# ----------------------------------------------------------------------------

if {$corner eq "block"} {
  write_verilog $views_dir/carrier_sync.v

  # The notch lies outside the outline, so the abstract blocks it on the
  # layers that the block leaves empty.
  write_abstract_lef $views_dir/carrier_sync.lef

  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  write_sdc $views_dir/carrier_sync.sdc

  # The timing views are written without the input driving cells, since a
  # timing model counts the clock port's driver into every arc. The library
  # note goes too, because the copy serves every corner.
  set source [open $views_dir/carrier_sync.sdc]
  set target [open $work_dir/timing_model.sdc w]
  set command ""
  while {[gets $source line] >= 0} {
    append command $line "\n"
    if {[string index $line end] eq "\\"} continue
    if {![regexp {^\s*(set_driving_cell|# libraries:)} $command]} {
      puts -nonewline $target $command
    }
    set command ""
  }
  close $source
  close $target
}

# ----------------------------------------------------------------------------
# Parasitics and timing model of the corner
# ----------------------------------------------------------------------------

if {$corner ne "block"} {
  read_sdc $work_dir/timing_model.sdc

  # The rules hold one process model, so the corners differ only in their
  # cells.
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $views_dir/carrier_sync_$corner.spef
  read_spef $views_dir/carrier_sync_$corner.spef

  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name carrier_sync_$corner -cell_name carrier_sync \
    $views_dir/carrier_sync_$corner.lib
}
