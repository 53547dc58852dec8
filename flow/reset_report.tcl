# ----------------------------------------------------------------------------
# reset_report.tcl
# Reset trees and reset timing of a routed layout
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/route_settings.tcl
source flow/load.tcl
set ::clock_tree_built 1

# The layout may belong to another build, so it and the reports can be
# named apart from the stage folder.
set database $flow_dir/route.odb
if {[info exists ::env(REPORT_DB)]} { set database $::env(REPORT_DB) }
set report_dir $flow_dir/reports
if {[info exists ::env(REPORT_DIR)]} { set report_dir $::env(REPORT_DIR) }
file mkdir $report_dir
set mode $::env(MODE)

load_design $database $mode $repair_corners

# The stage's own extraction, or a sign-off run's parasitics for each
# corner, named by the corner's Liberty
if {[info exists ::env(REPORT_SPEF_DIR)]} {
  foreach corner $repair_corners library [list $cell_lib $fast_cell_lib] {
    regsub {^sg13g2_stdcell_} [file rootname [file tail $library]] {} name
    read_spef -corner $corner $::env(REPORT_SPEF_DIR)/$name.spef
  }
} else {
  read_spef [file rootname $database].spef
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set out [open $report_dir/reset_$mode.txt w]
file delete $report_dir/reset_${mode}_paths.txt

proc report_line {line} {
  puts $::out $line
  puts "reset_report: $line"
}

# ----------------------------------------------------------------------------
# Tree structure
# ----------------------------------------------------------------------------

# Every path from a port down to the reset pins, through buffers and the
# bypass input of a multiplexer: the buffers in series to each reset pin,
# and every buffer passed, by the prefix of its name.
proc reset_walk {net buffers} {
  global depths passed tree_of port
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "RESET_B"} {
      lappend depths $buffers
      dict set tree_of [string map {\\ ""} [$inst getName]]/RESET_B $port
    } elseif {[string match sg13g2_buf_* $cell]} {
      dict set passed [$inst getName] $cell
      reset_walk [[$inst findITerm X] getNet] [expr {$buffers + 1}]
    } elseif {[string match sg13g2_mux2_* $cell] && $pin eq "A1"} {
      reset_walk [[$inst findITerm X] getNet] $buffers
    }
  }
}

set tree_of [dict create]
foreach port {core_rst_n apb_rst_n} {
  set depths {}
  set passed [dict create]
  reset_walk [[$block findBTerm $port] getNet] 0
  set origins [dict create]
  dict for {name cell} $passed {
    regsub {[0-9_]+$} $name {} prefix
    dict incr origins "$prefix $cell"
  }
  report_line [format "%-10s %5d reset pins, %4d buffers, at most %2d in series" \
    $port [llength $depths] [dict size $passed] [tcl::mathfunc::max {*}$depths]]
  foreach key [lsort [dict keys $origins]] {
    report_line [format "%-10s   %-16s %-14s %4d" $port {*}$key [dict get $origins $key]]
  }
}

# ----------------------------------------------------------------------------
# Longest path from each port to a reset pin
# ----------------------------------------------------------------------------

set reset_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdfrbp*"] -filter "name == RESET_B"]
foreach corner $repair_corners {
  foreach port {core_rst_n apb_rst_n} {
    set paths [find_timing_paths -from [get_ports $port] -to $reset_pins -path_delay max -corner $corner \
      -group_path_count 100000 -endpoint_path_count 1]
    set longest 0.0
    set last ""
    foreach path $paths {
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      if {$arrival > $longest} { set longest $arrival; set last $path }
    }
    if {$last eq ""} continue
    report_line [format "%-5s %-4s %-10s to %4d reset pins, longest %6.3f ns to %s" $mode $corner $port \
      [llength $paths] $longest [get_full_name [get_property $last endpoint]]]
    report_checks -from [get_ports $port] -to [get_property $last endpoint] -path_delay max -corner $corner \
      -fields {fanout cap slew} -digits 3 >> $report_dir/reset_${mode}_paths.txt
  }
}

# ----------------------------------------------------------------------------
# Recovery and removal at the reset pins of each tree
# ----------------------------------------------------------------------------

foreach corner $repair_corners {
  foreach {check delay} {recovery max removal min} {
    set worst [dict create]
    foreach path [find_timing_paths -to $reset_pins -path_delay $delay -corner $corner \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set end [get_full_name [get_property $path endpoint]]
      if {![dict exists $tree_of $end]} continue
      set port [dict get $tree_of $end]
      if {![dict exists $worst $port] || [get_property $path slack] < [get_property [dict get $worst $port] slack]} {
        dict set worst $port $path
      }
    }
    dict for {port path} $worst {
      report_line [format "%-5s %-4s %-10s %-8s worst %+7.3f ns from %s to %s" $mode $corner $port $check \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $out
