# ----------------------------------------------------------------------------
# grid_study.tcl
# Static supply currents of a layout at given instance powers
# ----------------------------------------------------------------------------

# Inputs: DEF (placed or routed layout), POWERS (instance and total watts,
# tab separated, as the sign-off power run writes them), SOURCES (x y pairs
# of each net's feed points in um, as NET=x,y;x,y ...) and STUDY_DIR, and
# OHMS (layer and ohms pairs) where a study changes a resistance.

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set supply_volts 1.08

# ----------------------------------------------------------------------------
# Resistances and instance powers
# ----------------------------------------------------------------------------

# Sheet and cut resistances of the technology LEF, in ohms
foreach {layer ohms} {
  Metal1 0.135  Via1 20.0  Metal2 0.103  Via2 20.0  Metal3 0.103  Via3 20.0
  Metal4 0.103  Via4 20.0  Metal5 0.103  TopVia1 4.0  TopMetal1 0.021
} {
  [$tech findLayer $layer] setResistance $ohms
}
if {[info exists ::env(OHMS)] && $::env(OHMS) ne ""} {
  foreach {layer ohms} $::env(OHMS) {
    [$tech findLayer $layer] setResistance $ohms
  }
  puts "grid_study: resistances changed: $::env(OHMS)"
}
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0

set powers [dict create]
set stream [open $::env(POWERS)]
gets $stream header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
  error "grid_study: $::env(POWERS) has no instance and total_w columns"
}
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  dict set powers [lindex $fields 0] [lindex $fields end]
}
close $stream

# Cells that the power run did not see (a placed layout before repair) take
# the mean power of their master.
set known 0
set total 0.0
set by_master [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $powers $name]} {
    dict lappend by_master [[$inst getMaster] getName] [dict get $powers $name]
  }
}
foreach inst [$block getInsts] {
  set name   [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[dict exists $powers $name]} {
    set watts [dict get $powers $name]
    incr known
  } elseif {[dict exists $by_master $master]} {
    set samples [dict get $by_master $master]
    set watts [expr {[tcl::mathop::+ {*}$samples] / [llength $samples]}]
  } else {
    set watts 0.0
  }
  set total [expr {$total + $watts}]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
}
puts [format "grid_study: %d of %d instances with their own power, %.2f mW in all" \
  $known [llength [$block getInsts]] [expr {$total * 1e3}]]

# ----------------------------------------------------------------------------
# Sources and solution
# ----------------------------------------------------------------------------

# Each feed point is an 8 um square on TopMetal1, as the chip grid's via
# lands on the strap. The net's own pins become plain wires.
set feed_half 4.0
file mkdir $::env(STUDY_DIR)/ir
foreach net_spec $::env(SOURCES) {
  lassign [split $net_spec =] net_name points
  set net  [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} { set port [odb::dbBTerm_create $net ${net_name}_feed] }
  set pin [odb::dbBPin_create $port]
  foreach point [split $points \;] {
    lassign [split $point ,] x y
    odb::dbBox_create $pin [$tech findLayer TopMetal1] \
      [expr {round(($x - $feed_half) * $dbu)}] [expr {round(($y - $feed_half) * $dbu)}] \
      [expr {round(($x + $feed_half) * $dbu)}] [expr {round(($y + $feed_half) * $dbu)}]
  }
  $pin setPlacementStatus FIRM
  analyze_power_grid -net $net_name -voltage_file $::env(STUDY_DIR)/ir/$net_name.voltage.csv \
    -enable_em -em_outfile $::env(STUDY_DIR)/ir/$net_name.current.csv
}
