# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Placed design and settings against the floorplan and scan targets
# ----------------------------------------------------------------------------

# Targets of the specification's floorplan, clocking and test sections
set target_utilization 52.0
set utilization_band   5.0
set notch_share        {0.6 0.55}
set least_macro_gap    70.0
set corner_reach       150.0
set scan_chains        8
set apb_chain          7
set signal_layers      {Metal2 Metal3 Metal4 Metal5}
set grid_layers        {Metal1 Metal5 TopMetal1}
set spare_share        {1.0 2.0}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc um {value} { expr {double($value) / $::dbu} }

proc verdict {name faults detail} {
  global failures
  if {[llength $faults]} {
    incr failures
    puts [format "FAIL %-18s %s" $name [join [lrange $faults 0 7] "; "]]
  } else {
    puts [format "pass %-18s %s" $name $detail]
  }
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set width  [um [$die xMax]]
set height [um [$die yMax]]
set notch_x [expr {[lindex $notch_share 0] * $width}]
set notch_y [expr {[lindex $notch_share 1] * $height}]

set faults {}
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [list [um [[$points get $index] getX]] [um [[$points get $index] getY]]]
  if {$point ni $corners} { lappend corners $point }
}
set expected [list {0 0} [list $width 0] [list $width $notch_y] [list $notch_x $notch_y] [list $notch_x $height] [list 0 $height]]
set found 0
foreach want $expected {
  foreach corner $corners {
    if {abs([lindex $corner 0] - [lindex $want 0]) < 0.01 && abs([lindex $corner 1] - [lindex $want 1]) < 0.01} { incr found }
  }
}
if {$found != 6 || [llength $corners] != 6} {
  lappend faults "die outline $corners is not the L with the notch at 0.6 W, 0.55 H"
}

# The core runs at a fixed margin inside the die: the rows' and macros'
# extent gives it.
set x0 $width; set y0 $height; set x1 0; set y1 0
set boxes {}
foreach row [$block getRows] { lappend boxes [$row getBBox] }
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] } }
foreach box $boxes {
  set x0 [expr {min($x0, [um [$box xMin]])}]
  set y0 [expr {min($y0, [um [$box yMin]])}]
  set x1 [expr {max($x1, [um [$box xMax]])}]
  set y1 [expr {max($y1, [um [$box yMax]])}]
}
set core_notch_x [expr {$notch_x - $x0}]
set core_notch_y [expr {$notch_y - $y0}]
set core_area [expr {($x1 - $x0) * ($core_notch_y - $y0) + ($core_notch_x - $x0) * ($y1 - $core_notch_y)}]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE BLOCK} || [$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
if {abs($utilization - $target_utilization) > $utilization_band} {
  lappend faults [format "utilization %.1f%% is more than %.0f points from %.0f%%" $utilization $utilization_band $target_utilization]
}
verdict outline $faults [format "%.0f x %.0f um, L core %.0f um2, utilization %.1f%%" $width $height $core_area $utilization]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc box_of {object} {
  set box [expr {[catch {$object getBBox} bbox] ? $object : $bbox}]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

set notch [list $notch_x $notch_y $width $height]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macros [regsub {\.u_macro$} [$inst getName] ""] $inst }
}

set faults {}
set halos {}
foreach {name inst} $macros {
  lassign [box_of $inst] a b c d
  lappend halos $name [list [expr {$a - 1}] [expr {$b - 1}] [expr {$c + 1}] [expr {$d + 1}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [box_of $inst]
  if {[overlaps $box $notch]} { lappend faults "[$inst getName] in the notch" }
  foreach {name halo} $halos {
    if {[overlaps $box $halo]} { lappend faults "[$inst getName] within 1 um of $name" }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lassign [box_of $shape] a b c d
      if {[overlaps [list $a $b $c $d] $notch] || $a < 0 || $b < 0 || $c > $width || $d > $height} {
        lappend faults "pin [$bterm getName] outside the die"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[overlaps [box_of $shape] $notch]} { lappend faults "[$net getName] wire in the notch" }
    }
  }
}
verdict keep-outs $faults "no cell, grid wire or pin in the notch or against a macro"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# wrapper, orientation, place in the floorplan
set macro_rows {
  u_corr_buffer_0 R0 north   u_corr_buffer_1 R0 north
  u_corr_buffer_2 MX leg_up  u_corr_buffer_3 MX leg_up
  u_fifo_ram_3    R0 leg_down u_fifo_ram_4   R0 leg_down u_fifo_ram_5 R0 leg_down
  u_fifo_ram_0    MX south   u_fifo_ram_1    MX south   u_fifo_ram_2  MX south
}
set faults {}
set reach 20.0
foreach {name orientation where} $macro_rows {
  if {![dict exists $macros $name]} { lappend faults "$name.u_macro missing"; continue }
  set inst [dict get $macros $name]
  lassign [box_of $inst] a b c d
  if {[$inst getOrient] ne $orientation} { lappend faults "$name in [$inst getOrient], not $orientation" }
  if {[$inst getPlacementStatus] ne "FIRM"} { lappend faults "$name not fixed" }
  switch $where {
    north    { set near [expr {abs($d - $y1) < $reach && $c <= $notch_x}] }
    leg_up   { set near [expr {abs($b - $core_notch_y) < $reach && $c <= $notch_x}] }
    leg_down { set near [expr {abs($d - $core_notch_y) < $reach}] }
    south    { set near [expr {abs($b - $y0) < $reach}] }
  }
  if {!$near} { lappend faults "$name not at its $where edge" }
}

# Macros of one row stand apart, and the gaps of the rows line up.
set gaps {}
foreach row {{u_corr_buffer_0 u_corr_buffer_1} {u_corr_buffer_2 u_corr_buffer_3}
             {u_fifo_ram_3 u_fifo_ram_4 u_fifo_ram_5} {u_fifo_ram_0 u_fifo_ram_1 u_fifo_ram_2}} {
  set row_gaps {}
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    if {![dict exists $macros $left] || ![dict exists $macros $right]} continue
    set gap_low  [lindex [box_of [dict get $macros $left]] 2]
    set gap_high [lindex [box_of [dict get $macros $right]] 0]
    if {$gap_high - $gap_low < $least_macro_gap} {
      lappend faults [format "%s and %s %.1f um apart" $left $right [expr {$gap_high - $gap_low}]]
    }
    lappend row_gaps [list $gap_low $gap_high]
  }
  lappend gaps $row_gaps
}
set first [lindex $gaps 0 0]
foreach row_gaps $gaps {
  set gap [lindex $row_gaps 0]
  if {[expr {min([lindex $gap 1], [lindex $first 1]) - max([lindex $gap 0], [lindex $first 0])}] < $least_macro_gap} {
    lappend faults "gaps of the macro rows do not line up"
  }
}
verdict macros $faults "ten macros in R0 or MX at their edges, gaps of at least $least_macro_gap um aligned"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Returns the edge of a pin: west, south, notch_east, notch_north or other.
proc edge_of {bterm} {
  global notch_x notch_y width height
  lassign [box_of [lindex [$bterm getBPins] 0]] a b c d
  if {$a <= 0.0} { return west }
  if {$b <= 0.0} { return south }
  if {abs($a - $notch_x) < 1.0 && $b >= $notch_y} { return notch_east }
  if {abs($b - $notch_y) < 1.0 && $a >= $notch_x} { return notch_north }
  return other
}

set macro_east 0.0
foreach {name inst} $macros { set macro_east [expr {max($macro_east, [lindex [box_of $inst] 2])}] }

set faults {}
set transmit_east 0.0
set test_west $width
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} { lappend faults "$name has no pin"; continue }
  set edge [edge_of $bterm]
  lassign [box_of [lindex [$bterm getBPins] 0]] a b c d
  foreach layer [lmap box [[lindex [$bterm getBPins] 0] getBoxes] { [$box getTechLayer] getName }] {
    if {$layer ni $::signal_layers} { lappend faults "$name on $layer" }
  }
  switch -glob $name {
    rx_*         { set want west }
    tx_*         { set want south; set transmit_east [expr {max($transmit_east, $c)}] }
    apb_p*       { set want notch_east }
    frame_strobe* {
      set want notch_north
      if {$a < $macro_east} { lappend faults "$name over the macros" }
    }
    core_clk - apb_clk - core_rst_n - apb_rst_n {
      set want [expr {$edge in {notch_east notch_north} ? $edge : "notch"}]
      if {hypot($a - $notch_x, $b - $notch_y) > $corner_reach} { lappend faults "$name far from the notch corner" }
    }
    default      { set want south; set test_west [expr {min($test_west, $a)}] }
  }
  if {$edge ne $want} { lappend faults "$name on $edge, not $want" }

  # A port that switches has a buffer of its own: scan_en and test_mode are
  # held in every mode, the clocks get their tree, and an input that nothing
  # reads switches nothing. Antenna diodes from routing do not count.
  set cells [lmap iterm [[$bterm getNet] getITerms] { [[$iterm getInst] getMaster] getName }]
  set cells [lsearch -all -inline -not -exact $cells sg13g2_antennanp]
  if {$name ni {scan_en test_mode core_clk apb_clk} && [llength $cells]} {
    if {[llength $cells] != 1 || ![string match sg13g2_buf_* [lindex $cells 0]]} {
      lappend faults "$name without a port buffer"
    }
  }
}
if {$test_west < $transmit_east} { lappend faults "test pins not east of the transmit pins" }
verdict pins $faults "every port on its edge, on Metal2 to Metal5, with a port buffer"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Follows a net through buffers, delay cells and inverters to the other
# loads: triples of the load's pin name (or "port"), the instance (or the
# port's name) and the number of inversions on the way.
proc loads_of {net {inversions 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate\w*|inv)_\d+$} $cell -> kind]} {
      set out [expr {$kind eq "inv" ? "Y" : "X"}]
      lappend found {*}[loads_of [[$inst findITerm $out] getNet] [expr {$inversions + ($kind eq "inv")}]]
    } else {
      lappend found [[$iterm getMTerm] getName] $inst $inversions
    }
  }
  foreach bterm [$net getBTerms] { lappend found port [$bterm getName] $inversions }
  return $found
}

# Clock port that reaches a register, back through buffers and clock gates
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach input {A CLK} {
        set pin [[$iterm getInst] findITerm $input]
        if {$pin ne "NULL"} { set next [$pin getNet] }
      }
    }
    set net $next
  }
  return none
}

set faults {}
set flops {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match sg13g2_*df* $cell]} {
    if {$cell ni {sg13g2_sdfrbp_1 sg13g2_sdfrbpq_1}} { lappend faults "[$inst getName] is $cell" }
    if {[regexp {^spare_\d+_} [$inst getName]]} continue
    dict set flops [$inst getName] 0
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]
set enabled {}
foreach {pin inst inversions} [loads_of $scan_enable] {
  if {$pin eq "SCE" && $inversions % 2 == 0} { dict set enabled [$inst getName] 1 }
}

set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set clocks {}
  while 1 {
    set next ""
    set out ""
    foreach {pin load inversions} [loads_of $net] {
      if {$inversions % 2} continue
      if {$pin eq "port"} { set out $load }
      if {$pin eq "SCD"} { set next $load }
    }
    if {$next eq ""} break
    set name [$next getName]
    if {![dict exists $flops $name]} { lappend faults "spare flop $name in chain $chain"; break }
    if {[dict get $flops $name]} { lappend faults "$name twice in the chains"; break }
    set base [regsub {\$.*$} $last ""]
    if {[regsub {\.stage1(\[|$)} $base {.stage2\1} partner] && [regsub {\$.*$} $name ""] ne $partner} {
      lappend faults "synchronizer stage $last followed by $name"
    }
    dict set flops $name 1
    dict set clocks [clock_of $next] 1
    incr length
    set last $name
    set net [[$next findITerm Q] getNet]
  }
  if {$out ne "scan_out\[$chain\]"} { lappend faults "chain $chain ends at '$out' after $length flops" }
  if {[regexp {\.stage1([$\[]|$)} $last]} { lappend faults "chain $chain ends on the first stage $last" }
  set want [expr {$chain == $apb_chain ? "apb_clk" : "core_clk"}]
  if {[dict keys $clocks] ne $want} { lappend faults "chain $chain on [dict keys $clocks], not $want" }
  lappend lengths $length
}
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  incr gates
  if {![dict exists $enabled [$inst getName]]} { lappend faults "clock gate [$inst getName] without scan_en" }
}
dict for {name seen} $flops {
  if {!$seen} { lappend faults "$name in no chain" }
  if {![dict exists $enabled $name]} { lappend faults "$name without scan_en" }
}
set core_lengths [lreplace $lengths $apb_chain $apb_chain]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 2} {
  lappend faults "core chains of unlike length: $core_lengths"
}
verdict chains $faults "[dict size $flops] scan flops in $scan_chains chains of $lengths, scan_en on them and on $gates clock gates"

# ----------------------------------------------------------------------------
# Layers and supply feed points
# ----------------------------------------------------------------------------

# Layers of a routed net's wire segments; the decoder's codes 0 to 3 start
# a path, junction, short or virtual wire on a layer, and 12 ends the wire.
proc wire_layers {wire} {
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set code [$decoder next]] != 12} {
    if {$code in {0 1 2 3}} { dict set layers [[$decoder getLayer] getName] 1 }
  }
  return [dict keys $layers]
}

set faults {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach layer [wire_layers $wire] {
      if {$layer ni $signal_layers && $layer ne "Metal1"} { lappend faults "[$net getName] routed on $layer" }
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] ni $grid_layers} {
        lappend faults "[$net getName] grid on [[$shape getTechLayer] getName]"
      }
    }
  }
}

# Feed points: north edge at 0.1, 0.3, 0.5 W, VDD 15 um west and VSS 15 um
# east, 10 um inside; east edge of the southern leg at 0.1375 and 0.4125 H,
# VDD 10 um and VSS 40 um inside. The limits file and the floorplan's own
# list must give the same ten points.
set points {}
foreach share {0.1 0.3 0.5} {
  lappend points VDD [expr {$share * $width - 15}] [expr {$height - 10}]
  lappend points VSS [expr {$share * $width + 15}] [expr {$height - 10}]
}
foreach share {0.1375 0.4125} {
  lappend points VDD [expr {$width - 10}] [expr {$share * $height}]
  lappend points VSS [expr {$width - 40}] [expr {$share * $height}]
}
proc feed_list {file} {
  set found {}
  foreach net_spec [exec python3 scripts/feed_points.py $file] {
    lassign [split $net_spec =] net spots
    foreach spot [split $spots \;] { lappend found [list $net {*}[split $spot ,]] }
  }
  return [lsort $found]
}
set expected {}
foreach {net x y} $points { lappend expected [list $net [format %g [expr {round($x * 100) / 100.0}]] [format %g [expr {round($y * 100) / 100.0}]]] }
set expected [lsort $expected]
set feed_files [list signoff/carrier_sync.limits.toml]
if {[info exists ::env(FEED_POINTS)]} { lappend feed_files $::env(FEED_POINTS) }
foreach file $feed_files {
  if {[catch {feed_list $file} listed]} {
    lappend faults "feed points of $file unreadable: [lindex [split $listed \n] 0]"
  } elseif {$listed ne $expected} {
    lappend faults "feed points of $file differ from the specification's: $listed"
  }
}
foreach {net x y} $points {
  set hit 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal1"} continue
      lassign [box_of $shape] a b c d
      if {$a <= $x && $x <= $c && $b <= $y && $y <= $d} { set hit 1 }
    }
  }
  if {!$hit} { lappend faults [format "no %s TopMetal1 at the feed point (%.2f, %.2f)" $net $x $y] }
}
verdict layers $faults "signals on Metal1 to Metal5, grid on Metal1, Metal5 and TopMetal1, ten feed points on their nets"

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

set ::env(FLOW_DIR) unused
set ::env(THREADS) 1
source flow/settings.tcl
set faults {}
if {[lindex [split $signal_layers -] end] ne "Metal5"} { lappend faults "signal layers $signal_layers" }
if {$target_utilization != 0.52} { lappend faults "target utilization $target_utilization" }
if {[list $notch_x $notch_y] ne {0.6 0.55}} { lappend faults "notch at $notch_x, $notch_y" }
if {$scan_chains_core != 7} { lappend faults "$scan_chains_core core chains" }
if {$macro_gap < 70} { lappend faults "macro gap $macro_gap" }
verdict settings $faults "layers, utilization, notch, chains and macro gap as specified"

# ----------------------------------------------------------------------------
# Spare islands
# ----------------------------------------------------------------------------

# Members of each island by kind, from the names spare_<island>_<kind>_<index>
set faults {}
set islands {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} $name -> island kind index]} {
    lappend faults "$name is no island member"
    continue
  }
  dict lappend islands $island $inst
}

set wanted [dict create tie [list $spare_tie $spare_rows]]
foreach {kind cell count} $spare_kinds { dict set wanted $kind [list $cell $count] }
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend keepouts "macro [$inst getName]" [box_of $inst] }
}
foreach blockage [$block getBlockages] { lappend keepouts "placement blockage" [box_of [$blockage getBBox]] }

# Rows beside supply stretches above the EM share
set em_file [expr {[info exists ::env(SPARE_EM_FILE)] ? $::env(SPARE_EM_FILE) : $spare_em_file}]
set row_height [um [[[lindex [$block getRows] 0] getBBox] dy]]
if {[file exists $em_file]} {
  set handle [open $em_file]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} continue
    if {[llength $line] != 7 || [llength [lmap value [lrange $line 2 6] { expr {[string is double -strict $value] ? 1 : [continue]} }]] != 5} {
      lappend faults "$em_file line $number unreadable"
      continue
    }
    lassign $line net layer a b c d ratio
    if {$ratio <= $spare_em_ratio} continue
    lappend keepouts "rows beside $net $layer ($a, $b) ratio $ratio" \
      [list [expr {min($a, $c) - $spare_em_margin}] [expr {min($b, $d) - $row_height}] \
            [expr {max($a, $c) + $spare_em_margin}] [expr {max($b, $d) + $row_height}]]
  }
  close $handle
}

# Kinds, ties, open outputs, fixed places, span and keep-outs of each island
set complete {}
set spare_area 0.0
set flops_held 0
dict for {island members} $islands {
  set found {}
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    regexp {^spare_\d+_([a-z0-9]+)_} [$inst getName] -> kind
    dict lappend found $kind [[$inst getMaster] getName]
    lassign [box_of $inst] a b c d
    set sum_x [expr {$sum_x + ($a + $c) / 2}]
    set sum_y [expr {$sum_y + ($b + $d) / 2}]
    set spare_area [expr {$spare_area + ($c - $a) * ($d - $b)}]
  }
  set centre_x [expr {$sum_x / [llength $members]}]
  set centre_y [expr {$sum_y / [llength $members]}]
  set whole 1
  dict for {kind want} $wanted {
    lassign $want cell count
    set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : {}}]
    if {[llength $have] != $count || [llength [lsearch -all -inline -not -exact $have $cell]]} {
      lappend faults "island $island holds [llength $have] $kind ([lsort -unique $have]), not $count $cell"
      set whole 0
    }
  }
  foreach kind [dict keys $found] {
    if {![dict exists $wanted $kind]} { lappend faults "island $island holds a $kind"; set whole 0 }
  }
  foreach inst $members {
    set name [$inst getName]
    set box [box_of $inst]
    lassign $box a b c d
    if {[$inst getPlacementStatus] ne "FIRM"} { lappend faults "$name not fixed"; set whole 0 }
    if {abs(($a + $c) / 2 - $centre_x) + abs(($b + $d) / 2 - $centre_y) > $spare_island_span} {
      lappend faults "$name more than $spare_island_span um from its island's centre"
      set whole 0
    }
    foreach {what keepout} $keepouts {
      if {[overlaps $box $keepout]} { lappend faults "$name in the $what"; set whole 0 }
    }
    set tie [string match spare_*_tie_* $name]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set pin [$mterm getName]
      if {[$iterm isOutputSignal] && !$tie} {
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend faults "$name $pin drives [$net getName]"
          set whole 0
        }
      } elseif {[$iterm isOutputSignal]} {
        if {$net eq "NULL"} { lappend faults "$name drives nothing"; set whole 0; continue }
        foreach load [$net getITerms] {
          if {![string match spare_${island}_* [[$load getInst] getName]]} {
            lappend faults "$name drives [[$load getInst] getName] outside its island"
            set whole 0
          }
        }
        if {[llength [$net getBTerms]]} { lappend faults "$name drives a port"; set whole 0 }
      } else {
        set driver ""
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [[$other getInst] getName] }
          }
        }
        if {![string match spare_${island}_tie_* $driver]} {
          lappend faults "$name $pin not tied in its island[expr {$net ne "NULL" ? " but on [$net getName]" : ""}]"
          set whole 0
        }
        if {$pin eq "CLK" && [clock_of $inst] ne "none"} { lappend faults "$name clocked by [clock_of $inst]"; set whole 0 }
      }
    }
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && $whole} { incr flops_held }
  }
  if {$whole} { lappend complete [list $island $centre_x $centre_y] }
}

# Count and area against the standard-cell area, and the reach of every
# logic cell. Islands are numbered from 0 without a gap.
if {![llength $complete]} { lappend faults "no complete island" }
set numbers [lsort -integer [dict keys $islands]]
for {set number 0} {$number <= [lindex $numbers end]} {incr number} {
  if {$number ni $numbers} { lappend faults "island $number missing" }
}
set standard_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} { set standard_area [expr {$standard_area + [um [$master getWidth]] * [um [$master getHeight]]}] }
}
set share [expr {100.0 * $spare_area / $standard_area}]
if {$share < [lindex $spare_share 0] || $share > [lindex $spare_share 1]} {
  lappend faults [format "spare cells take %.2f%% of the cell area" $share]
}
set worst 0.0
set farthest ""
set beyond 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
  lassign [box_of $inst] a b c d
  set x [expr {($a + $c) / 2}]
  set y [expr {($b + $d) / 2}]
  set nearest 1e9
  foreach island $complete {
    lassign $island index u v
    set nearest [expr {min($nearest, abs($x - $u) + abs($y - $v))}]
  }
  if {$nearest > $worst} { set worst $nearest; set farthest [$inst getName] }
  if {$nearest > $spare_reach} { incr beyond }
}
if {$beyond} { lappend faults [format "%d logic cells beyond %.0f um of a complete island, %s at %.1f um" $beyond $spare_reach $farthest $worst] }
verdict spares $faults [format "%d complete islands, %.0f um2 (%.2f%% of the cell area), %d spare flops tied off chains and clocks, every logic cell within %.1f um" \
  [llength $complete] $spare_area $share $flops_held $worst]

puts [expr {$failures ? "check-floorplan: $failures FAILED" : "check-floorplan: all passed"}]
exit [expr {$failures ? 1 : 0}]
