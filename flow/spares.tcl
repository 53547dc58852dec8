# ----------------------------------------------------------------------------
# spares.tcl
# Spare cell islands placed by the logic's density
# ----------------------------------------------------------------------------

# Sourced by place.tcl after global placement and scan stitching. Islands
# are fixed on legal rows, so that detailed placement moves the logic aside.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc spare_dbu {value} { expr {round($value * $::dbu)} }

# ----------------------------------------------------------------------------
# Rows and keep-outs
# ----------------------------------------------------------------------------

set row_height 0
set site_width 0
set row_segments {}
set core_x0 1e12; set core_y0 1e12; set core_x1 0; set core_y1 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site_width [[$row getSite] getWidth]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set core_x0 [expr {min($core_x0, [$box xMin])}]
  set core_y0 [expr {min($core_y0, [$box yMin])}]
  set core_x1 [expr {max($core_x1, [$box xMax])}]
  set core_y1 [expr {max($core_y1, [$box yMax])}]
}

# Macros, every placement blockage (the channels between macros too) and
# the fixed cells
set keepouts {}
set clearance [spare_dbu $spare_clearance]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "FIRM" || [$inst getPlacementStatus] eq "FIXED"} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Rows beside a supply stretch above the EM share. The file holds lines of
# net, layer, x0, y0, x1, y1 (um) and ratio.
set em_file [expr {[info exists ::env(SPARE_EM_FILE)] ? $::env(SPARE_EM_FILE) : $spare_em_file}]
set em_keepouts 0
if {[file exists $em_file]} {
  set handle [open $em_file]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} continue
    if {[llength $line] != 7 || ![string is double -strict [lindex $line 6]]} {
      error "spares: $em_file line $number unreadable: $line"
    }
    lassign $line net layer x0 y0 x1 y1 ratio
    foreach value [list $x0 $y0 $x1 $y1] {
      if {![string is double -strict $value]} { error "spares: $em_file line $number unreadable: $line" }
    }
    if {$ratio <= $spare_em_ratio} continue
    set margin [spare_dbu $spare_em_margin]
    lappend keepouts [list [expr {[spare_dbu [expr {min($x0, $x1)}]] - $margin}] [expr {[spare_dbu [expr {min($y0, $y1)}]] - $row_height}] \
      [expr {[spare_dbu [expr {max($x0, $x1)}]] + $margin}] [expr {[spare_dbu [expr {max($y0, $y1)}]] + $row_height}]]
    incr em_keepouts
  }
  close $handle
  puts "spares: $em_keepouts supply stretches above $spare_em_ratio of the EM limit in $em_file"
} else {
  puts "spares: no $em_file, so no supply stretch keeps islands out"
}

# ----------------------------------------------------------------------------
# Island layout
# ----------------------------------------------------------------------------

# Cells go to the shortest of the island's rows, widest first. Each row
# starts with its tie cell.
set members {}
foreach {kind cell count} $spare_kinds {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { error "spares: no master $cell" }
  for {set index 0} {$index < $count} {incr index} { lappend members [list $kind $index $master] }
}
set tie_master [[ord::get_db] findMaster $spare_tie]
set members [lsort -decreasing -integer -command {apply {{a b} {
  expr {[[lindex $a 2] getWidth] - [[lindex $b 2] getWidth]}
}}} $members]
set row_cells {}
set row_widths {}
for {set row 0} {$row < $spare_rows} {incr row} {
  lappend row_cells [list [list tie $row $tie_master]]
  lappend row_widths [$tie_master getWidth]
}
foreach member $members {
  set shortest 0
  for {set row 1} {$row < $spare_rows} {incr row} {
    if {[lindex $row_widths $row] < [lindex $row_widths $shortest]} { set shortest $row }
  }
  lset row_cells $shortest [concat [lindex $row_cells $shortest] [list $member]]
  lset row_widths $shortest [expr {[lindex $row_widths $shortest] + [[lindex $member 2] getWidth]}]
}
set island_width  [tcl::mathfunc::max {*}$row_widths]
set island_height [expr {$spare_rows * $row_height}]

# Lower-left corner and row origins of an island centred near x, y, or
# empty where it leaves the rows or meets a keep-out.
proc island_site {x y} {
  global island_width island_height row_height site_width row_segments keepouts core_y0 spare_rows
  set bottom [expr {$core_y0 + round(double($y - $island_height / 2 - $core_y0) / $row_height) * $row_height}]
  set left   [expr {($x - $island_width / 2) / $site_width * $site_width}]
  set right  [expr {$left + $island_width}]
  set top    [expr {$bottom + $island_height}]
  set orients {}
  for {set row 0} {$row < $spare_rows} {incr row} {
    set row_y [expr {$bottom + $row * $row_height}]
    if {![dict exists $row_segments $row_y]} { return {} }
    set fits ""
    foreach segment [dict get $row_segments $row_y] {
      lassign $segment low high orient
      if {$low <= $left && $right <= $high} { set fits $orient }
    }
    if {$fits eq ""} { return {} }
    lappend orients $fits
  }
  foreach box $keepouts {
    lassign $box a b c d
    if {$left < $c && $a < $right && $bottom < $d && $b < $top} { return {} }
  }
  return [list $left $bottom $orients]
}

# ----------------------------------------------------------------------------
# Logic density
# ----------------------------------------------------------------------------

# Inner corner of the L: rows above the notch end short of the east core edge
set notch_x 0
set notch_y $core_y1
dict for {row_y segments} $row_segments {
  set row_end 0
  foreach segment $segments { set row_end [expr {max($row_end, [lindex $segment 1])}] }
  if {$row_end < $core_x1} {
    set notch_x [expr {max($notch_x, $row_end)}]
    set notch_y [expr {min($notch_y, $row_y)}]
  }
}

set bin [spare_dbu $spare_bin]
set columns [expr {($core_x1 - $core_x0) / $bin + 1}]
set bin_rows [expr {($core_y1 - $core_y0) / $bin + 1}]
set weights {}
set logic {}
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  # A cell left outside the core has no place yet, and detailed placement
  # takes it to the nearest free site.
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < $core_x0 || $x >= $core_x1 || $y < $core_y0 || $y >= $core_y1} { incr outside; continue }
  # Global placement can leave a cell in the notch, where no row lies, on a
  # net that turns the inner corner. Detailed placement takes it to the
  # nearest row, so it is counted there.
  if {$x >= $notch_x && $y >= $notch_y} {
    if {$y - $notch_y <= $x - $notch_x} {
      set y [expr {$notch_y - $row_height / 2}]
    } else {
      set x [expr {$notch_x - $site_width / 2}]
    }
  }
  lappend logic $x $y [$inst getName]
  set weight 1
  foreach {pattern factor} $spare_weights {
    if {[string match $pattern [$inst getName]]} { set weight [expr {max($weight, $factor)}] }
  }
  set key [expr {min(($x - $core_x0) / $bin, $columns - 1)}],[expr {min(($y - $core_y0) / $bin, $bin_rows - 1)}]
  dict incr weights $key [expr {round($weight * double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu))}]
}
puts "spares: [expr {[llength $logic] / 3}] logic cells in [dict size $weights] bins of $spare_bin um, $outside outside the core"

# Repair and the tree add cells where placement left none, so every bin
# whose centre lies on a row must be in reach too, at no weight.
set empty 0
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $bin_rows} {incr j} {
    if {[dict exists $weights $i,$j]} continue
    set x [expr {$core_x0 + $i * $bin + $bin / 2}]
    set y [expr {$core_y0 + $j * $bin + $bin / 2}]
    set row_y [expr {$core_y0 + ($y - $core_y0) / $row_height * $row_height}]
    if {![dict exists $row_segments $row_y]} continue
    foreach segment [dict get $row_segments $row_y] {
      lassign $segment low high
      if {$low <= $x && $x < $high} { dict set weights $i,$j 0; incr empty; break }
    }
  }
}
puts "spares: $empty bins on rows hold no logic yet"

# Candidate centres, one a bin, and the logic bins within the placing reach
set reach [spare_dbu [expr {$spare_reach - $spare_drift - $spare_bin}]]
set span  [expr {$reach / $bin}]
set candidates {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $bin_rows} {incr j} {
    set x [expr {$core_x0 + $i * $bin + $bin / 2}]
    set y [expr {$core_y0 + $j * $bin + $bin / 2}]
    set site [island_site $x $y]
    if {$site eq ""} continue
    set near {}
    for {set di -$span} {$di <= $span} {incr di} {
      set rest [expr {$span - abs($di)}]
      for {set dj -$rest} {$dj <= $rest} {incr dj} {
        set key [expr {$i + $di}],[expr {$j + $dj}]
        if {[dict exists $weights $key]} { lappend near $key }
      }
    }
    dict set candidates $i,$j [list $x $y $site $near]
  }
}
puts "spares: [dict size $candidates] candidate sites"

# A bin that no site holds within the placing reach, such as one between a
# stack of macros and the core edge, joins the nearest site's list, where
# the exact test below decides.
set reached {}
dict for {key candidate} $candidates {
  foreach near [lindex $candidate 3] { dict set reached $near 1 }
}
dict for {key weight} $weights {
  if {[dict exists $reached $key]} continue
  lassign [split $key ,] i j
  set x [expr {$core_x0 + $i * $bin + $bin / 2}]
  set y [expr {$core_y0 + $j * $bin + $bin / 2}]
  set nearest ""
  set distance 1e15
  dict for {site candidate} $candidates {
    lassign $candidate u v
    set d [expr {abs($x - $u) + abs($y - $v)}]
    if {$d < $distance} { set distance $d; set nearest $site }
  }
  if {$nearest eq ""} { error "spares: no site for logic bin $key" }
  dict set candidates $nearest [lreplace [dict get $candidates $nearest] 3 3 \
    [concat [lindex [dict get $candidates $nearest] 3] [list $key]]]
  puts [format "spares: logic bin %s is %.0f um from the nearest site" $key [expr {double($distance) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Island choice
# ----------------------------------------------------------------------------

# Diamonds of the placing reach tile the plane on a square lattice turned by
# 45 degrees. Of 16 lattice offsets the one whose diamonds hold logic the
# fewest times is taken, and each such diamond gets an island at the site
# nearest its logic's centre. Greedy cover then fills the gaps that macros
# and keep-outs leave, and islands that others make redundant go.
set pitch [expr {2 * $reach}]
set best_count 1e9
for {set step_u 0} {$step_u < 4} {incr step_u} {
  for {set step_v 0} {$step_v < 4} {incr step_v} {
    set offset_u [expr {$step_u * $pitch / 4}]
    set offset_v [expr {$step_v * $pitch / 4}]
    set diamonds {}
    dict for {key weight} $weights {
      lassign [split $key ,] i j
      set x [expr {$core_x0 + $i * $bin + $bin / 2}]
      set y [expr {$core_y0 + $j * $bin + $bin / 2}]
      set diamond [expr {int(floor(double($x + $y - $offset_u) / $pitch))}],[expr {int(floor(double($x - $y - $offset_v) / $pitch))}]
      dict lappend diamonds $diamond $x $y
    }
    if {[dict size $diamonds] < $best_count} {
      set best_count [dict size $diamonds]
      set lattice $diamonds
    }
  }
}
# Two sites a bin apart give overlapping islands, so a site is taken only
# clear of every island chosen before it.
proc clear_of_chosen {key} {
  global candidates chosen island_width island_height
  lassign [lindex [dict get $candidates $key] 2] left bottom
  foreach other $chosen {
    lassign [lindex [dict get $candidates $other] 2] u v
    if {$left < $u + $island_width && $u < $left + $island_width && $bottom < $v + $island_height && $v < $bottom + $island_height} {
      return 0
    }
  }
  return 1
}

set chosen {}
dict for {diamond points} $lattice {
  set sum_x 0.0; set sum_y 0.0
  foreach {x y} $points { set sum_x [expr {$sum_x + $x}]; set sum_y [expr {$sum_y + $y}] }
  set centre_x [expr {$sum_x * 2 / [llength $points]}]
  set centre_y [expr {$sum_y * 2 / [llength $points]}]
  set nearest ""
  set distance 1e15
  dict for {key candidate} $candidates {
    lassign $candidate x y
    set d [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$d < $distance && [clear_of_chosen $key]} { set distance $d; set nearest $key }
  }
  if {$nearest ne ""} { lappend chosen $nearest }
}
set uncovered [dict map {key weight} $weights { set weight 1 }]
foreach key $chosen {
  foreach near [lindex [dict get $candidates $key] 3] { dict unset uncovered $near }
}
while {[dict size $uncovered]} {
  set best ""
  set best_score {0 0}
  dict for {key candidate} $candidates {
    set count 0
    set weight 0
    foreach near [lindex $candidate 3] {
      if {[dict exists $uncovered $near]} { incr count; incr weight [dict get $weights $near] }
    }
    if {($count > [lindex $best_score 0] || ($count == [lindex $best_score 0] && $weight > [lindex $best_score 1])) \
        && [clear_of_chosen $key]} {
      set best $key
      set best_score [list $count $weight]
    }
  }
  if {$best eq ""} { error "spares: [dict size $uncovered] logic bins out of reach of any site, such as [lindex [dict keys $uncovered] 0]" }
  lappend chosen $best
  foreach near [lindex [dict get $candidates $best] 3] { dict unset uncovered $near }
}
set covers {}
foreach key $chosen {
  foreach near [lindex [dict get $candidates $key] 3] { dict incr covers $near }
}
foreach key [lreverse $chosen] {
  set needed 0
  foreach near [lindex [dict get $candidates $key] 3] {
    if {[dict get $covers $near] == 1} { set needed 1; break }
  }
  if {$needed} continue
  set chosen [lsearch -all -inline -not -exact $chosen $key]
  foreach near [lindex [dict get $candidates $key] 3] { dict incr covers $near -1 }
}
set reaching [llength $chosen]
puts "spares: $best_count lattice diamonds hold logic, $reaching islands reach every logic bin"
set islands [expr {$reaching + $spare_control_islands}]
if {$islands > $spare_islands_most} { error "spares: $islands islands wanted, $spare_islands_most allowed" }

proc apart {key spacing} {
  global candidates chosen
  lassign [dict get $candidates $key] x y
  foreach other $chosen {
    lassign [dict get $candidates $other] u v
    if {abs($x - $u) + abs($y - $v) < $spacing} { return 0 }
  }
  return 1
}
set shared [dict map {key weight} $weights { set weight 0 }]
foreach key $chosen {
  foreach near [lindex [dict get $candidates $key] 3] { dict incr shared $near }
}
set spacing [spare_dbu $spare_spacing]
while {[llength $chosen] < $islands} {
  set best ""
  set best_score 0.0
  dict for {key candidate} $candidates {
    set score 0.0
    foreach near [lindex $candidate 3] {
      set score [expr {$score + double([dict get $weights $near]) / (1 + [dict get $shared $near])}]
    }
    if {$score > $best_score && [apart $key $spacing]} {
      set best $key
      set best_score $score
    }
  }
  if {$best eq ""} { error "spares: no site left for island [llength $chosen]" }
  lappend chosen $best
  foreach near [lindex [dict get $candidates $best] 3] { dict incr shared $near }
}

# Every logic cell against the nearest island centre, with the drift left
# for detailed placement
set worst 0
set farthest ""
foreach {x y name} $logic {
  set nearest 1e12
  foreach key $chosen {
    lassign [dict get $candidates $key] u v
    set nearest [expr {min($nearest, abs($x - $u) + abs($y - $v))}]
  }
  if {$nearest > $worst} { set worst $nearest; set farthest $name }
}
puts [format "spares: %d islands, %d of them for the reach, farthest logic cell %s %.1f um from an island" \
  [llength $chosen] $reaching $farthest [expr {double($worst) / $dbu}]]
if {$worst > [spare_dbu [expr {$spare_reach - $spare_drift}]]} { error "spares: a logic cell lies beyond the reach" }

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Every input pin of a cell on the row's tie net, the clock too, and every
# output left open
proc spare_inputs {inst net} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} { $iterm connect $net }
  }
}

# Held from repair and sweeps once joined, since a held cell takes no new
# connection.
set island 0
set area 0
set held {}
foreach key $chosen {
  lassign [dict get $candidates $key] x y site
  lassign $site left bottom orients
  for {set row 0} {$row < $spare_rows} {incr row} {
    set row_x $left
    set row_y [expr {$bottom + $row * $row_height}]
    set net ""
    foreach member [lindex $row_cells $row] {
      lassign $member kind index master
      set inst [odb::dbInst_create $block $master "spare_${island}_${kind}_$index"]
      $inst setOrient [lindex $orients $row]
      $inst setLocation $row_x $row_y
      $inst setPlacementStatus FIRM
      lappend held $inst
      if {$kind eq "tie"} {
        set net [odb::dbNet_create $block "spare_${island}_low_$index"]
        [$inst findITerm L_LO] connect $net
        lappend held $net
      } else {
        spare_inputs $inst $net
      }
      set row_x [expr {$row_x + [$master getWidth]}]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
  }
  puts [format "spares: island %d at %.0f %.0f um" $island [expr {double($left + $island_width / 2) / $dbu}] \
    [expr {double($bottom + $island_height / 2) / $dbu}]]
  incr island
}
foreach object $held { $object setDoNotTouch 1 }
puts [format "spares: %d islands of %.1f x %.1f um, %.0f um2 of cells" $island \
  [expr {double($island_width) / $dbu}] [expr {double($island_height) / $dbu}] $area]
