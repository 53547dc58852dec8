# ----------------------------------------------------------------------------
# scan.tcl
# Scan flop swap and chain stitching by location
# ----------------------------------------------------------------------------

# Every flop becomes a scan flop under its own name: sg13g2_sdfrbpq_1
# where Q_N is open, since it is 5.4 um2 smaller, else sg13g2_sdfrbp_1. The
# scan pins stay open until the chains are stitched after global placement.
proc scan_replace_flops {scan_cell scan_cell_q} {
  set block  [ord::get_db_block]
  set count  [dict create $scan_cell 0 $scan_cell_q 0]
  foreach inst [$block getInsts] {
    set old [$inst getMaster]
    if {[$old getType] ne "CORE" || ![string match sg13g2_*df* [$old getName]]} continue
    if {[$old getName] in [list $scan_cell $scan_cell_q]} continue
    set complement [$inst findITerm Q_N]
    set cell [expr {$complement ne "NULL" && [$complement getNet] ne "NULL" ? $scan_cell : $scan_cell_q}]
    set master [[ord::get_db] findMaster $cell]

    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $master $name]
    foreach {pin net} $pins {
      [$new findITerm $pin] connect $net
    }
    dict incr count $cell
  }
  dict for {cell number} $count { puts "scan: $number flops replaced by $cell" }
}

# Clock port that reaches a register, through clock gates and buffers.
proc scan_clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} { set input [$cell findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Net on a flop's Q, made if Q was open.
proc scan_q_net {block inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
  }
  return [$q getNet]
}

# Output pin that drives a net, or empty.
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# A port buffer placed on top of the flop that it serves; detailed
# placement legalizes it.
proc scan_buffer {block master name beside} {
  set buffer [odb::dbInst_create $block $master $name]
  set box [$beside getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A flop resets if RESET_B reaches a port or logic through buffers and
# inverters. Flops that the RTL does not reset have it tied high, and the
# placer's repair can grow that tie cell into a tree of its own.
proc scan_resets {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [scan_driver $net]
    if {$driver eq ""} { return 0 }
    set cell   [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_tie* $master]} { return 0 }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} { return 1 }
    set net [[$cell findITerm A] getNet]
  }
  return 0
}

# The unit nearest the end of a chain whose last flop resets is moved to the
# end. A flop without reset would leave scan_out unknown in func mode until
# it first loads.
proc scan_end_on_reset {units} {
  for {set i [expr {[llength $units] - 1}]} {$i >= 0} {incr i -1} {
    if {[scan_resets [lindex $units $i end]]} {
      return [concat [lreplace $units $i $i] [list [lindex $units $i]]]
    }
  }
  error "scan: no flop with reset in a chain of [llength $units] units"
}

# Units of a chain: a synchronizer's first stage travels with its second, so
# it only ever feeds that stage and never ends a chain.
proc scan_units {flops} {
  set by_base {}
  foreach inst $flops { dict set by_base [regsub {\$.*$} [$inst getName] ""] $inst }
  set paired {}
  set units {}
  foreach inst $flops {
    set base [regsub {\$.*$} [$inst getName] ""]
    if {[dict exists $paired $base]} continue

    # A preset stage is built as a reset flop between inverters, so the pair
    # is found by name and not by a shared net.
    if {[regsub {\.stage1(\[|$)} $base {.stage2\1} partner] && [dict exists $by_base $partner]} {
      dict set paired $partner 1
      lappend units [list $inst [dict get $by_base $partner]]
      continue
    }
    if {[regsub {\.stage2(\[|$)} $base {.stage1\1} partner] && [dict exists $by_base $partner]} continue
    lappend units [list $inst]
  }
  return $units
}

# Place of a unit in a serpentine over horizontal strips.
proc scan_key {unit strip} {
  set box [[lindex $unit 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row [expr {int($y / $strip)}]
  set along [expr {$row % 2 ? -$x : $x}]
  return [list $row $along]
}

# Joins Q of each flop to SCD of the next, the port scan_in[i] to the first
# SCD and the last Q to scan_out[i] through a port buffer, and every SCE to
# scan_en. Core flops make core_chains chains of like length by location;
# apb_clk flops make the last chain. Every chain ends on a flop with reset.
proc scan_stitch {core_chains strip_um buffer_cell} {
  set block  [ord::get_db_block]
  set strip  [expr {int($strip_um * [$block getDbUnitsPerMicron])}]
  set scan_en [[$block findBTerm scan_en] getNet]

  set domains {core_clk {} apb_clk {}}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::scan_flops} continue
    set clock [scan_clock_of $inst]
    if {![dict exists $domains $clock]} { error "scan: $clock reaches [$inst getName]" }
    dict lappend domains $clock $inst
    [$inst findITerm SCE] connect $scan_en
  }

  set chains {}
  foreach {clock count} [list core_clk $core_chains apb_clk 1] {
    set units [scan_units [dict get $domains $clock]]
    set keyed [lmap unit $units { list {*}[scan_key $unit $strip] $unit }]
    set ordered [lmap item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] { lindex $item 2 }]
    set per_chain [expr {double([llength [concat {*}$ordered]]) / $count}]
    set chain {}
    set made 0
    set total 0
    foreach unit $ordered {
      lappend chain $unit
      incr total [llength $unit]
      if {$made < $count - 1 && $total >= round(($made + 1) * $per_chain)} {
        lappend chains [concat {*}[scan_end_on_reset $chain]]
        set chain {}
        incr made
      }
    }
    lappend chains [concat {*}[scan_end_on_reset $chain]]
  }

  set master [[ord::get_db] findMaster $buffer_cell]
  set index 0
  foreach chain $chains {
    set first [lindex $chain 0]
    set last  [lindex $chain end]

    # scan input through a port buffer
    set in_net  [[$block findBTerm "scan_in\[$index\]"] getNet]
    set buffer  [scan_buffer $block $master "scan_in_buffer_$index" $first]
    set scd_net [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm X] connect $scd_net
    [$first findITerm SCD] connect $scd_net
    $buffer setDoNotTouch 1

    for {set i 1} {$i < [llength $chain]} {incr i} {
      set q [scan_q_net $block [lindex $chain [expr {$i - 1}]]]
      [[lindex $chain $i] findITerm SCD] connect $q
    }

    # The RTL drives scan_out low through a port buffer or a tie cell. The
    # buffer is kept and takes the last Q; a tie cell left without loads goes.
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver [scan_driver $out_net]
    if {$driver ne "" && [[$driver getInst] findITerm A] ne "NULL"} {
      set buffer [$driver getInst]
      set old [[$buffer findITerm A] getNet]
      $buffer setDoNotTouch 0
      [$buffer findITerm A] connect [scan_q_net $block $last]
    } else {
      if {$driver ne ""} { $driver disconnect }
      set old ""
      set buffer [scan_buffer $block $master "scan_out_buffer_$index" $last]
      [$buffer findITerm A] connect [scan_q_net $block $last]
      [$buffer findITerm X] connect $out_net
    }
    $buffer setDoNotTouch 1
    if {$old ne "" && $old ne "NULL" && [llength [$old getITerms]] == 1} {
      set tie [[lindex [$old getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }

    puts [format "scan: chain %d on %s, %d flops" $index [scan_clock_of $first] [llength $chain]]
    incr index
  }
}
