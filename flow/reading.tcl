# ----------------------------------------------------------------------------
# reading.tcl
# Failing setup endpoints and worst paths of one stage and mode
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/route_settings.tcl
source flow/load.tcl
set stage $::env(STAGE)
set mode  $::env(MODE)

# After the tree the port budgets count from the mean arrival of the built
# tree and every clock is propagated.
if {$stage eq "cts"} { set ::clock_tree_built 1 }
load_design $flow_dir/$stage.odb $mode
if {$stage eq "cts"} { set_propagated_clock [all_clocks] }
estimate_parasitics -placement

set reading_dir $flow_dir/reading
file mkdir $reading_dir
set name ${stage}_$mode

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Kind of a path's end: port, macro, clock gate or register
proc end_kind {pin} {
  if {[get_property $pin is_port]} { return port }
  set cell [$pin instance]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} { return macro }
  if {[string match sg13g2_slgcp* [get_property $cell ref_name]]} { return gate }
  return register
}

# Worst slack over the named pins of an instance, as "-" without any
proc worst_pin_slack {cell names} {
  set worst ""
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property [get_property $pin liberty_port] name] ni $names} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || abs($slack) > 1e6} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  expr {$worst eq "" ? "-" : [format %.3f $worst]}
}

proc location {pin} {
  if {[get_property $pin is_port]} {
    set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

# One line for the worst path to each endpoint in each path group with less
# than 1 ns of slack, which takes in the 0.61 ns between the two grades'
# periods and the setup margin that the flow repairs to after the tree. The
# room before is the worst slack into the launching register, the room
# after the worst slack out of the capturing one.
set listed_slack 1.0
set microns [[ord::get_db_block] getDbUnitsPerMicron]
set path_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $listed_slack]
set out [open $reading_dir/$name.endpoints.tsv w]
puts $out [join {slack start end start_kind end_kind start_clock end_clock check depth buffers
                 first_arrival cells wires room_before room_after distance_um} "\t"]
foreach path_end $path_ends {
  set start [get_property $path_end startpoint]
  set end   [get_property $path_end endpoint]
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock   [get_property $path_end endpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}]
  set end_clock   [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]

  set points [get_property $path_end points]
  set first_arrival [get_property [lindex $points 0] arrival]
  set previous $first_arrival
  set cells 0.0
  set wires 0.0
  set depth 0
  set buffers 0
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      set cells [expr {$cells + $arrival - $previous}]
      incr depth
      if {[regexp {^sg13g2_(buf|inv)_} [get_property [$pin instance] ref_name]]} { incr buffers }
    } else {
      set wires [expr {$wires + $arrival - $previous}]
    }
    set previous $arrival
  }

  # The check is read from the capturing pin and the clocks.
  set end_pin_name [expr {[get_property $end is_port] ? "" : [get_property [get_property $end liberty_port] name]}]
  set check setup
  if {$end_pin_name eq "RESET_B"} {
    set check recovery
  } elseif {$start_clock ne $end_clock || $start_clock eq "-"} {
    set check max_delay
  }

  set room_before -
  if {[end_kind $start] eq "register"} { set room_before [worst_pin_slack [$start instance] D] }
  set room_after -
  if {[end_kind $end] eq "register"} { set room_after [worst_pin_slack [$end instance] {Q Q_N}] }
  lassign [location $start] start_x start_y
  lassign [location $end] end_x end_y
  set distance [expr {double(abs($start_x - $end_x) + abs($start_y - $end_y)) / $microns}]

  puts $out [join [list [format %.3f [get_property $path_end slack]] [get_full_name $start] [get_full_name $end] \
    [end_kind $start] [end_kind $end] $start_clock $end_clock $check $depth $buffers \
    [format %.3f $first_arrival] [format %.3f $cells] [format %.3f $wires] $room_before $room_after \
    [format %.0f $distance]] "\t"]
}
close $out

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

# The worst path of each of the 40 worst endpoints in full, with the clock
# network delay of both ends and the wire before each cell
set worst_ends [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1]
set worst [lsort -real -index 0 [lmap path_end $worst_ends { list [get_property $path_end slack] $path_end }]]
set stream [open $reading_dir/$name.paths w]
set seen {}
foreach entry $worst {
  if {[llength $seen] == 40} break
  set path_end [lindex $entry 1]
  set start [get_property $path_end startpoint]
  set end   [get_property $path_end endpoint]
  set key [get_full_name $end]
  if {$key in $seen} continue
  lappend seen $key
  with_output_to_variable text {
    report_checks -path_delay max -from $start -to $end -format full -fields {input_pin fanout} -digits 3
  }
  puts $stream $text
}
close $stream

# ----------------------------------------------------------------------------
# Macros and clock arrivals
# ----------------------------------------------------------------------------

# Worst slack at each group of macro pins, inputs and read data, which
# bounds a change of the macros' clock lead
set groups [dict create]
foreach cell [get_cells -filter "ref_name == $sram_cell"] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || abs($slack) > 1e6} continue
    set group "[get_property $pin direction] [regsub {\[\d+\]$} [get_property [get_property $pin liberty_port] name] {}]"
    if {![dict exists $groups $group] || $slack < [dict get $groups $group]} { dict set groups $group $slack }
  }
}
set stream [open $reading_dir/$name.macros w]
foreach group [lsort [dict keys $groups]] {
  puts $stream [format "%-20s %8.3f ns" $group [dict get $groups $group]]
}
close $stream

# Clock arrivals at the registers and macros, after the tree
if {$stage eq "cts"} {
  set stream [open $reading_dir/$name.latency w]
  foreach {label filter} [list \
    registers "ref_name =~ sg13g2_sdfrbp* && name !~ spare_*" \
    macros    "ref_name == $sram_cell"] {
    set pins [get_pins -of_objects [get_cells -filter $filter] -filter "name =~ *CLK && name !~ *BIST*"]
    set times [lmap pin $pins { get_property $pin arrival_max_rise }]
    puts $stream [format "%-10s %6d pins  mean %.3f  min %.3f  max %.3f ns" $label [llength $pins] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  close $stream
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# Written last, since make takes it for the reading's output
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set failing [dict create]
set under [dict create]
foreach path_end $path_ends {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  if {$slack < $cts_setup_margin} { dict set under $endpoint 1 }
  if {$slack < 0} { dict set failing $endpoint 1 }
}
set line [format "reading %-6s %-5s  wns %8.3f ns  tns %10.3f ns  failing %6d  under %.2f ns %6d endpoints" \
  $stage $mode $wns $tns [dict size $failing] $cts_setup_margin [dict size $under]]
puts $line
set stream [open $reading_dir/$name.summary w]
puts $stream $line
close $stream
