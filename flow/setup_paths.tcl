# ----------------------------------------------------------------------------
# setup_paths.tcl
# Worst setup paths at placement and setup repair by unit
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl
load_design $flow_dir/place.odb func

estimate_parasitics -placement

# The stage folder may belong to another build, so the reports can go
# elsewhere.
set report_dir $flow_dir/reports
if {[info exists ::env(REPORT_DIR)]} { set report_dir $::env(REPORT_DIR) }
file mkdir $report_dir

# The unit of a cell is the first level of its name, with the copies of a
# unit taken together.
proc unit_of {name} {
  set top [lindex [split $name .] 0]
  if {$top eq $name} { return "" }
  regsub {_[0-9]+$} $top {_*} top
  return $top
}

# ----------------------------------------------------------------------------
# Ten worst setup paths
# ----------------------------------------------------------------------------

set path_ends [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
set path_ends [lrange [lsort -real -index 0 [lmap path_end $path_ends { list [get_property $path_end slack] $path_end }]] 0 9]

set out [open $report_dir/setup_paths.txt w]
puts $out [format "%-4s %9s %6s %8s  %-58s %s" rank slack cells buffers start end]
set rank 0
foreach entry $path_ends {
  lassign $entry slack path_end
  set start [get_full_name [get_property $path_end startpoint]]
  set end   [get_full_name [get_property $path_end endpoint]]

  # Cells between the launching and the capturing register or port
  set ends {}
  foreach object [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
    if {![get_property $object is_port]} { lappend ends [get_full_name [$object instance]] }
  }
  set cells {}
  set buffers 0
  foreach point [get_property $path_end points] {
    set inst [[get_property $point pin] instance]
    set name [get_full_name $inst]
    if {$name eq "" || $name in $ends || $name in $cells} continue
    lappend cells $name
    if {[regexp {^sg13g2_(buf|inv)_} [get_property $inst ref_name]]} { incr buffers }
  }
  incr rank
  set line [format "%-4d %9.3f %6d %8d  %-58s %s" $rank $slack [llength $cells] $buffers $start $end]
  puts $out $line
  puts "setup_paths: $line"
}
close $out

# ----------------------------------------------------------------------------
# Failing endpoints by unit
# ----------------------------------------------------------------------------

set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
set by_unit [dict create]
foreach path_end $failing {
  set endpoint [get_property $path_end endpoint]
  set unit ports
  if {![get_property $endpoint is_port]} { set unit [unit_of [get_full_name [$endpoint instance]]] }
  if {$unit eq ""} { set unit top }
  set slack [get_property $path_end slack]
  if {![dict exists $by_unit $unit]} { dict set by_unit $unit [list 0 0.0 0.0] }
  lassign [dict get $by_unit $unit] count worst total
  dict set by_unit $unit [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
}

set out [open $report_dir/setup_endpoints.txt w]
puts $out [format "%-22s %9s %9s %11s" unit endpoints "wns ns" "tns ns"]
foreach unit [lsort [dict keys $by_unit]] {
  lassign [dict get $by_unit $unit] count worst total
  set line [format "%-22s %9d %9.3f %11.3f" $unit $count $worst $total]
  puts $out $line
  puts "setup_endpoints: $line"
}
close $out

# ----------------------------------------------------------------------------
# Setup repair cells by unit
# ----------------------------------------------------------------------------

# A repair cell is counted in the unit whose pins its output reaches,
# through every cell that the flow added, and in the unit with most of them
# where it reaches several. Cells of the top level and the ports count as top.
proc repair_units {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream

  set drivers [dict create]
  set loads   [dict create]
  set repair  {}
  foreach statement [split $text ";"] {
    if {![regexp {^\s*(\S+)\s+(\\?\S+)\s*\((.*)\)\s*$} $statement -> cell name pins]} continue
    if {$cell in {module input output inout wire}} continue
    set name [string trimleft $name \\]
    if {[regexp {^(rebuffer|split|remap)[0-9]} $name]} { lappend repair $name }
    set is_added [expr {[string first . $name] < 0 && ![regexp {^_[0-9]+_$} $name]}]
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $pins] {
      if {$net eq ""} continue
      set net [string trimleft $net \\]
      if {$is_added && $pin in {X Y}} {
        dict set drivers $name $net
      } else {
        dict lappend loads $net $name
      }
    }
  }

  set counts [dict create]
  foreach name $repair {
    set tally [dict create]
    set queue [list $name]
    set seen  [dict create $name 1]
    while {[llength $queue]} {
      set queue [lassign $queue current]
      if {![dict exists $drivers $current]} continue
      set net [dict get $drivers $current]
      if {![dict exists $loads $net]} continue
      foreach load [dict get $loads $net] {
        if {[dict exists $seen $load]} continue
        dict set seen $load 1
        if {[dict exists $drivers $load]} {
          lappend queue $load
        } else {
          set unit [unit_of $load]
          if {$unit eq ""} { set unit top }
          dict incr tally $unit
        }
      }
    }
    set best top
    set most 0
    dict for {unit count} $tally {
      if {$count > $most} { set best $unit; set most $count }
    }
    regexp {^(rebuffer|split|remap)} $name -> kind
    dict incr counts "$best $kind"
  }
  return $counts
}

set stages {place dplace cts route}
set tables [dict create]
set units {}
foreach stage $stages {
  set netlist $flow_dir/$stage.v
  if {![file exists $netlist]} { error "setup_paths: no $netlist" }
  set counts [repair_units $netlist]
  dict set tables $stage $counts
  foreach key [dict keys $counts] { if {[lindex $key 0] ni $units} { lappend units [lindex $key 0] } }
}

set out [open $report_dir/setup_repair_units.txt w]
set header [format "%-22s" unit]
foreach stage $stages { append header [format " %22s" "$stage rebuffer/split/remap"] }
puts $out $header
foreach unit [lsort $units] {
  set line [format "%-22s" $unit]
  foreach stage $stages {
    set counts [dict get $tables $stage]
    set cells {}
    foreach kind {rebuffer split remap} {
      lappend cells [expr {[dict exists $counts "$unit $kind"] ? [dict get $counts "$unit $kind"] : 0}]
    }
    append line [format " %22s" [join $cells /]]
  }
  puts $out $line
  puts "setup_repair: $line"
}
close $out
