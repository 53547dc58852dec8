# ----------------------------------------------------------------------------
# check.tcl
# Constraint, macro and supply gate on the placed design
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl
set mode $::env(MODE)
set failures 0

proc verdict {name count detail} {
  global failures
  if {$count} { incr failures }
  puts [format "check %-24s %s %s" $name [expr {$count ? "FAIL" : "pass"}] $detail]
}

# Every get_* of the constraints must match, so the SDC is read with the
# warnings of empty matches counted.
with_output_to_variable sdc_log { load_design $flow_dir/place.odb $mode }
puts $sdc_log
set empty [regexp -all -line {(not found|matches nothing|no objects)} $sdc_log]
verdict "sdc_matches/$mode" $empty "constraints that match nothing"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

with_output_to_variable setup_log { check_setup -verbose -no_clock -loops -generated_clocks }
puts $setup_log
set count 0
foreach {all number} [regexp -all -inline {There (?:is|are) (\d+)} $setup_log] { incr count $number }

# A spare flop's clock is tied low in its island, which the floorplan check
# holds, so its clock pin is unclocked by design and not counted.
set spare_clocks [llength [regexp -all -inline -line {^  spare_\d+_flop_\d+/CLK$} $setup_log]]
incr count -$spare_clocks
puts "spare flop clock pins, tied: $spare_clocks"

# An endpoint that only an asynchronous input reaches is bounded by its
# set_max_delay, which the endpoint listing does not count.
with_output_to_variable endpoint_log { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
foreach pin [regexp -all -inline -line {^  \S+$} $endpoint_log] {
  set pin [string trim $pin]
  with_output_to_variable path { report_checks -to $pin -format end }
  if {[string match "*No paths found*" $path] || ![string match "*max_delay*" $path]} { lappend unconstrained $pin }
}
puts "unconstrained: $unconstrained"
incr count [llength $unconstrained]
verdict "constrained/$mode" $count "unconstrained endpoints, unclocked registers, loops"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[$block getTech] getManufacturingGrid]
set boxes {}
set bad {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM"} { lappend bad "$name not fixed" }
  if {[$inst getOrient] ni {R0 MX}} { lappend bad "$name in [$inst getOrient]" }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { lappend bad "$name off the manufacturing grid" }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend bad "$name outside the die"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend bad "$name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach {name box} $boxes {
    if {[$row_box xMin] < [lindex $box 2] && [lindex $box 0] < [$row_box xMax] &&
        [$row_box yMin] < [lindex $box 3] && [lindex $box 1] < [$row_box yMax]} {
      lappend bad "row [$row getName] runs under $name"
    }
  }
}
verdict "macros" [llength $bad] [join [lrange $bad 0 9] "; "]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend open "$net grid: $message" }
}
verdict "supplies" [llength $open] [join [lrange $open 0 9] "; "]

exit [expr {$failures ? 1 : 0}]
