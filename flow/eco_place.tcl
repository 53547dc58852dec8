# ----------------------------------------------------------------------------
# eco_place.tcl
# Legalization of new cells among held start cells
# ----------------------------------------------------------------------------

# Fill goes, every placed start cell is locked and only the given cells
# move. Fill that they leave clear is put back under its own name, and
# the gaps that remain are filled again.
proc eco_legalize {cells} {
  global fill_cells
  set block [ord::get_db_block]
  set db    [ord::get_db]

  set fillers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {$inst in $cells} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  set boxes [lmap inst $cells { $inst getBBox }]
  set kept 0
  foreach filler $fillers {
    lassign $filler name cell x y orient
    set master [$db findMaster $cell]
    set x_high [expr {$x + [$master getWidth]}]
    set y_high [expr {$y + [$master getHeight]}]
    set clear 1
    foreach box $boxes {
      if {[$box xMin] < $x_high && [$box xMax] > $x && [$box yMin] < $y_high && [$box yMax] > $y} {
        set clear 0
        break
      }
    }
    if {!$clear} continue
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr kept
  }
  puts "eco: [expr {[llength $fillers] - $kept}] of [llength $fillers] fill cells gave way"
  filler_placement $fill_cells
  global_connect
  check_placement
}
