# ----------------------------------------------------------------------------
# eco_wires.tcl
# Routed wire and cuts of the changed nets
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $flow_dir/eco_route.odb
set block [ord::get_db_block]

# A wire's length is its box's long side less its width, which the path's
# end extensions add. Patches count as wire of their long side. A net left
# without wire, such as one whose loads all moved, has a row of none.
set out [open $flow_dir/eco_wires.tsv w]
puts $out "net\tlayer\tvalue"
set shape [odb::dbShape]
set list [open $flow_dir/eco_metal_nets.txt r]
while {[gets $list name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco: net $name is not in the routed layout" }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts $out [format "%s\tMetal2\t0" $name]
    continue
  }
  set totals {}
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      dict incr totals [lindex [split [$via getName] _] 0]
    } else {
      set box [$shape getBox]
      set long [expr {max([$box dx], [$box dy])}]
      set short [expr {min([$box dx], [$box dy])}]
      set length [expr {$long > $short ? $long - $short : $long}]
      set layer [[$shape getTechLayer] getName]
      if {![dict exists $totals $layer]} { dict set totals $layer 0 }
      dict set totals $layer [expr {[dict get $totals $layer] + $length / 1000.0}]
    }
  }
  dict for {layer value} $totals {
    puts $out [format "%s\t%s\t%s" $name $layer $value]
  }
}
close $list
close $out
