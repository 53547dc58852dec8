# ----------------------------------------------------------------------------
# cts.tcl
# Clock trunk and trees, macro lead, repair after the tree
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/route_settings.tcl
source flow/load.tcl
source flow/clock.tcl
source flow/stacks.tcl
source tools/hooks.tcl
load_design $flow_dir/dplace.odb func $repair_corners

set block [ord::get_db_block]
set die   [$block getDieArea]
set leg_boundary [expr {$notch_y * [$die yMax]}]

# ----------------------------------------------------------------------------
# Sinks of core_clk
# ----------------------------------------------------------------------------

set clock_port [$block findBTerm core_clk]
set clock_net  [$clock_port getNet]
set macro_pins {}
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend macro_pins $inst $iterm
  } else {
    lappend sinks [list $iterm {*}[inst_center $inst]]
  }
}
foreach {inst pins} $macro_pins { foreach iterm $pins { $iterm disconnect } }

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# Root buffer just inside the core beside the clock pin at the notch corner
set pin_box [$clock_port getBBox]
set root_x [expr {[$pin_box xMin] - [dbu 20.0]}]
set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set trunk_root [clock_buffer $trunk_cell clock_trunk_root $root_x $root_y $clock_net]

# One buffer for each leg at the centre of its sinks, then taps over the
# leg's sinks in clusters of about sinks_per_tap
set legs [dict create west {} south {}]
foreach sink $sinks {
  dict lappend legs [expr {[lindex $sink 2] > $leg_boundary ? "west" : "south"}] $sink
}
set leg_nets {}
set tap_nets {}
dict for {leg members} $legs {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $members { set sum_x [expr {$sum_x + [lindex $sink 1]}]; set sum_y [expr {$sum_y + [lindex $sink 2]}] }
  set count [llength $members]
  set leg_net [clock_buffer $trunk_cell clock_trunk_$leg [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $trunk_root]
  dict set leg_nets $leg $leg_net

  set taps [expr {max(2, round(double($count) / $sinks_per_tap))}]
  set index 0
  foreach cluster [cluster_points $members $taps] {
    lassign $cluster x y group
    set tap_net [clock_buffer $tap_cell clock_tap_${leg}_$index $x $y $leg_net]
    foreach sink $group { [lindex $sink 0] connect $tap_net }
    lappend tap_nets $tap_net
    puts [format "clock: tap %s_%d at %.0f %.0f um drives %d sinks" $leg $index [um $x] [um $y] [llength $group]]
    incr index
  }
}

# Each macro gets a buffer beside its clock pins, fed for each leg from the
# trunk root, so that it is clocked ahead of the registers under the taps.
set feeds {}
foreach {inst pins} $macro_pins {
  set box [$inst getBBox]
  set sum_x 0
  foreach iterm $pins { incr sum_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}] }
  set x [expr {$sum_x / [llength $pins]}]
  set pin_y [[lindex $pins 0] getBBox]
  set offset [dbu [expr {$macro_halo + 4.0}]]
  if {abs([$pin_y yMin] - [$box yMin]) < abs([$pin_y yMax] - [$box yMax])} {
    set y [expr {[$box yMin] - $offset}]
  } else {
    set y [expr {[$box yMax] + $offset}]
  }
  set leg [expr {[lindex [inst_center $inst] 1] > $leg_boundary ? "west" : "south"}]
  dict lappend feeds $leg [list $inst $pins $x $y]
}
set macro_nets {}
dict for {leg members} $feeds {
  set sum_x 0
  set sum_y 0
  foreach member $members { incr sum_x [lindex $member 2]; incr sum_y [lindex $member 3] }
  set count [llength $members]
  set feed_net [clock_buffer $macro_feed_cell clock_macro_feed_$leg [expr {$sum_x / $count}] [expr {$sum_y / $count}] $trunk_root]
  foreach member $members {
    lassign $member inst pins x y
    set name clock_macro_[string map {.u_macro ""} [$inst getName]]
    set macro_net [clock_buffer $macro_clock_cell $name $x $y $feed_net]
    foreach iterm $pins { $iterm connect $macro_net }
    lappend macro_nets $macro_net
  }
}

# ----------------------------------------------------------------------------
# Trees below the taps, the clock gates and apb_clk
# ----------------------------------------------------------------------------

set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { lappend gated_nets [[$inst findITerm GCLK] getNet] }
}
set apb_net [[$block findBTerm apb_clk] getNet]
puts "clock: trees on [llength $tap_nets] taps, [llength $gated_nets] clock gates and apb_clk"

# The trees behind the clock gates come first, so that the taps' trees
# see their delay and hang each gate earlier by that much.
detailed_placement
clock_tree_synthesis -clk_nets [lmap net $gated_nets { $net getName }] -buf_list $gated_tree_cells \
  -sink_clustering_size $clock_fanout {*}[clock_tree_limits $clock_max_skew $clock_max_slew] -apply_ndr none
foreach net $gated_nets { split_clock_net $net $clock_fanout $split_cell }

# The taps' trees are balanced against the gated ones by resizing these to
# sg13g2_buf_16, which costs area and power on trees that mostly stand
# still. They are held as built, and the taps wait for them instead.
set gated_tree_buffers [get_cells clkbuf*]
set_dont_touch $gated_tree_buffers
clock_tree_synthesis -clk_nets [lmap net [concat $tap_nets [list $apb_net]] { $net getName }] -buf_list $tree_cells -root_buf $tap_cell \
  -sink_clustering_size $clock_fanout {*}[clock_tree_limits $clock_max_skew $clock_max_slew] -apply_ndr none
unset_dont_touch $gated_tree_buffers
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# High-current cells at the rails' via stacks
# ----------------------------------------------------------------------------

# A clock buffer beside a stack draws nearly all its current through the
# few um of rail between them, which held the supply EM of record at 0.872
# in run 017. Each cell above the threshold moves onto a stack and stays
# FIRM until the stage's last legalisation, ahead of the balance.
set stack_threshold [expr {$stack_cell_current * $stack_query_share}]
set stack_cells [high_current_cells $stack_threshold $supply_volts]
place_at_stacks $stack_cells $stack_reach_rows $stack_rail_share
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance of the taps and the macro lead
# ----------------------------------------------------------------------------

# Taps whose trees carry deep gated branches come out later than the others.
# The earlier taps are delayed on the trunk to the latest one's mean.
set tap_pins {}
foreach net $tap_nets {
  set driver [[lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getInst]
  dict set tap_pins $driver [registers_below $net]
}
set latest 0.0
dict for {tap pins} $tap_pins {
  set mean [mean_arrival $pins]
  puts [format "clock: %-22s %5d registers, mean %.3f ns" [$tap getName] [llength $pins] $mean]
  set latest [expr {max($latest, $mean)}]
}
dict for {tap pins} $tap_pins {
  set mean [pad_branch $tap $pins $latest $balance_tolerance $pad_cell]
  puts [format "clock: %-22s balanced at %.3f ns" [$tap getName] $mean]
}

# Macro feeds are delayed to lead the registers by macro_lead.
set target [expr {[mean_arrival [concat {*}[dict values $tap_pins]]] - $macro_lead}]
foreach leg {west south} {
  set feed [$block findInst clock_macro_feed_$leg]
  set pins [registers_below [[$feed findITerm X] getNet]]
  set mean [pad_branch $feed $pins $target $balance_tolerance $pad_cell]
  puts [format "clock: macro feed %-5s at %.3f ns, aim %.3f ns" $leg $mean $target]
}
detailed_placement
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# ----------------------------------------------------------------------------
# Arrivals by group
# ----------------------------------------------------------------------------

proc arrival_summary {label pins} {
  if {![llength $pins]} return
  set times [lmap pin $pins { get_property $pin arrival_max_rise }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "clock: %-28s %5d pins  mean %.3f  min %.3f  max %.3f ns" $label [llength $pins] \
    $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  return $mean
}
set register_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdfrbp* && name !~ spare_*"] -filter "name == CLK"]
set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_cell"] -filter "name =~ *CLK"]
set gate_pins [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1"] -filter "name == CLK"]
set register_mean [arrival_summary registers $register_pins]
set gated_pins {}
foreach net $gated_nets {
  foreach below [dict keys [clock_nets_below $net]] {
    foreach iterm [$below getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] getName] in $scan_flops} {
        lappend gated_pins [$iterm getName]
      }
    }
  }
}
arrival_summary "gated registers" [get_pins $gated_pins]
set macro_mean [arrival_summary macros $macro_clock_pins]
arrival_summary "clock gates" $gate_pins
puts [format "clock: macro lead %.3f ns" [expr {$register_mean - $macro_mean}]]

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

# Every clock net above the leaf drivers, from both clock ports down, is
# routed on Metal4 and Metal5 at twice the width and spacing.
lassign [split $trunk_layers -] low_layer high_layer
create_ndr -name $trunk_rule -width [list $low_layer:$high_layer *2] -spacing [list $low_layer:$high_layer *2]
set trunk_nets {}
foreach port {core_clk apb_clk} {
  foreach net [dict keys [clock_nets_below [[$block findBTerm $port] getNet]]] {
    if {![is_leaf_net $net]} { lappend trunk_nets [$net getName] }
  }
}
foreach name $trunk_nets { assign_ndr -ndr $trunk_rule -net $name }
keep_on_layers [get_nets $trunk_nets] $trunk_layers
puts "clock: [llength $trunk_nets] trunk nets on $trunk_layers at $trunk_rule"

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

# The port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_timing -setup -setup_margin $cts_setup_margin
repair_design -slew_margin $late_slew_margin -cap_margin $late_cap_margin
repair_timing -hold -hold_margin $hold_margin
release_overlaps
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
arrival_summary registers $register_pins
arrival_summary macros $macro_clock_pins

# Cells that the balance and the repairs took over the threshold join them.
set late_cells [high_current_cells $stack_threshold $supply_volts]
if {[place_at_stacks $late_cells $stack_reach_rows $stack_rail_share]} {
  detailed_placement
  check_placement
}
foreach cell [concat $stack_cells $late_cells] { [lindex $cell 0] setPlacementStatus PLACED }
report_stack_cells $stack_threshold $supply_volts

save_stage cts
write_verilog $flow_dir/cts.v
