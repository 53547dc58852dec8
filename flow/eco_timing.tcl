# ----------------------------------------------------------------------------
# eco_timing.tcl
# Slack through the nets of a metal-only change
# ----------------------------------------------------------------------------

# One corner and mode a session, as sign-off times them. The start's
# sign-off parasitics stand for every unchanged net, and the changed nets
# carry the estimate before routing or their extraction after it.
source flow/settings.tcl
source flow/load.tcl

set corner  $::env(CORNER)
set mode    $::env(ECO_MODE)
set step    $::env(ECO_TIMING_STEP)
set spef    $::env(ECO_SPEF)
set nets_in $::env(ECO_NETS)
set out     $::env(ECO_OUT)

set_thread_count $threads
if {$corner eq "fast"} {
  read_liberty $fast_cell_lib
  read_liberty $fast_sram_lib
  set ::env(SIGNOFF_CORNER) fast_1p32V_m40C
} else {
  read_liberty $cell_lib
  read_liberty $sram_lib
  set ::env(SIGNOFF_CORNER) slow_1p08V_125C
}
set ::env(SIGNOFF_ROLE) $corner
set ::env(SIGNOFF_MODE) $mode
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $spef

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

set side [expr {$corner eq "fast" ? "min" : "max"}]
set report [open $out w]
puts $report [format "# %s slack (ns) through each net, %s corner, %s mode, %s" \
  [expr {$side eq "max" ? "setup" : "hold"}] $corner $mode [file tail $spef]]
set list [open $nets_in r]
set least 1e9
while {[gets $list name] >= 0} {
  if {$name eq "" || [string match "#*" $name]} continue
  if {[string first / $name] > 0} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "eco: pin $name is not in the layout" }
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq ""} { error "eco: net $name is not in the layout" }
  set paths [find_timing_paths -through $net -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $report [format "%-60s %s" $name none]
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  set end [get_full_name [get_property [lindex $paths 0] endpoint]]
  puts $report [format "%-60s %8.3f  %s" $name $slack $end]
  if {$slack < $least} { set least $slack }
}
close $list
close $report
puts "eco: least $side slack through the listed nets [format %.3f $least] ns ($corner, $mode, $step)"

if {$step ne "start"} {
  report_worst_slack -$side
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
