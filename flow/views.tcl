# ----------------------------------------------------------------------------
# views.tcl
# Hand-off views of the routed block
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/route_settings.tcl

set step      $::env(VIEW_STEP)
set corner    $::env(CORNER)
set views_dir $flow_dir/views
set work_dir  $views_dir/work
set modes     {func mbist shift}
set corners   {slow typ fast}

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

# Each session reads the cell and SRAM views of one corner alone, because with
# several corners loaded every timing view takes the slow clock-to-output.
set corner_libraries [dict create \
  slow [list $cell_lib $sram_lib] \
  typ  [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
             $sram_ref/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib] \
  fast [list $fast_cell_lib $fast_sram_lib]]

set_thread_count $threads
if {[dict exists $corner_libraries $corner]} {
  foreach library [dict get $corner_libraries $corner] {
    read_liberty $library
  }
}

# The netlist view, linked to the cells' and macros' abstracts
proc read_netlist_view {} {
  global tech_lef cell_lef sram_lef views_dir
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_verilog $views_dir/carrier_sync.v
  link_design carrier_sync
}

# Wire capacitance of each corner against the extraction, as sign-off
# reads the slow corner with maximum and the fast corner with minimum RC
set corner_capacitance {slow 1.12 typ 1 fast 0.88}

# Boxes {x0 y0 x1 y1} of the boxes less the cuts, in vertical slabs, with
# neighbouring slabs of equal span joined
proc subtract_boxes {boxes cuts} {
  set pieces {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set edges [list $x0 $x1]
    foreach cut $cuts {
      foreach x [list [lindex $cut 0] [lindex $cut 2]] {
        if {$x > $x0 && $x < $x1} { lappend edges $x }
      }
    }
    set edges [lsort -integer -unique $edges]
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
      set spans {}
      foreach cut $cuts {
        lassign $cut a b c d
        if {$a <= $left && $right <= $c && $b < $y1 && $d > $y0} {
          lappend spans [list [expr {max($b, $y0)}] [expr {min($d, $y1)}]]
        }
      }
      set y $y0
      foreach span [lsort -integer -index 0 $spans] {
        if {[lindex $span 0] > $y} { lappend pieces [list $left $y $right [lindex $span 0]] }
        set y [expr {max($y, [lindex $span 1])}]
      }
      if {$y < $y1} { lappend pieces [list $left $y $right $y1] }
    }
  }

  set joined {}
  foreach piece [lsort -integer -index 0 [lsort -integer -index 3 [lsort -integer -index 1 $pieces]]] {
    set last [lindex $joined end]
    if {[llength $last] && [lindex $last 1] == [lindex $piece 1] && [lindex $last 3] == [lindex $piece 3]
        && [lindex $last 2] == [lindex $piece 0]} {
      lset joined end 2 [lindex $piece 2]
    } else {
      lappend joined $piece
    }
  }
  return $joined
}

# ----------------------------------------------------------------------------
# Netlist and abstract
# ----------------------------------------------------------------------------

if {$step eq "block"} {
  read_db $flow_dir/route.odb
  write_verilog $views_dir/carrier_sync.v

  # The writer gives the signal pins. The outline, the supply pins and the
  # obstructions are written here, since the writer blocks the bounding box
  # on every layer, notch and TopMetal2 included.
  write_abstract_lef -bloat_occupied_layers $work_dir/writer.lef

  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set die    [$block getDieArea]
  set width  [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  set outline [[$block getDieAreaPolygon] getPoints]
  set notch  [list [expr {round($notch_x * [$die xMax])}] [expr {round($notch_y * [$die yMax])}] [$die xMax] [$die yMax]]
  set l_boxes [subtract_boxes [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]] [list $notch]]

  # feed points of the chip grid
  set feeds {}
  foreach share $feed_north_x {
    lappend feeds VDD [expr {$share * $width - $feed_north_offset}] [expr {$height - $feed_north_inset}]
    lappend feeds VSS [expr {$share * $width + $feed_north_offset}] [expr {$height - $feed_north_inset}]
  }
  foreach share $feed_east_y {
    lappend feeds VDD [expr {$width - $feed_east_vdd}] [expr {$share * $height}]
    lappend feeds VSS [expr {$width - $feed_east_vss}] [expr {$share * $height}]
  }

  # Each signal pin is cut out of its layer's obstruction, grown by the
  # layer's spacing and opened to the edge that it faces. Under a whole
  # obstruction the router finds no access to the pins on the notch edges,
  # which lie inside the bounding box.
  set edges {}
  foreach a $outline b [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
    lappend edges [concat $a $b]
  }
  set signal_cutouts {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer   [$box getTechLayer]
        set spacing [$layer getSpacing]
        set cut [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
                      [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
        set nearest {}
        foreach edge $edges {
          lassign $edge ax ay bx by
          if {$ax == $bx && [lindex $cut 1] >= min($ay, $by) && [lindex $cut 3] <= max($ay, $by)} {
            set side [expr {$ax >= [lindex $cut 2] ? 2 : 0}]
            lappend nearest [list [expr {abs($ax - [lindex $cut $side])}] $side $ax]
          }
          if {$ay == $by && [lindex $cut 0] >= min($ax, $bx) && [lindex $cut 2] <= max($ax, $bx)} {
            set side [expr {$ay >= [lindex $cut 3] ? 3 : 1}]
            lappend nearest [list [expr {abs($ay - [lindex $cut $side])}] $side $ay]
          }
        }
        if {[llength $nearest]} {
          lassign [lindex [lsort -integer -index 0 $nearest] 0] distance side position
          lset cut $side $position
        }
        dict lappend signal_cutouts [$layer getName] $cut
      }
    }
  }

  # Supply pins are the whole TopMetal1 straps that hold a feed point, as the
  # layout has them. The other straps stay under the obstruction, so the chip
  # grid can join the block only on the columns of the ten feed points.
  set supply_boxes {VDD {} VSS {}}
  foreach net {VDD VSS} {
    foreach bpin [[$block findBTerm $net] getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
        set held 0
        foreach {feed_net x y} $feeds {
          set x [expr {round($x * $dbu)}]
          set y [expr {round($y * $dbu)}]
          if {$feed_net eq $net && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
            set held 1
          }
        }
        if {$held} { dict lappend supply_boxes $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
    }
  }

  # TopMetal1 is blocked over the L but for the supply pins, each cut out
  # with the layer's spacing so that a via landed on the pin keeps clear of
  # the obstruction.
  set spacing [[[ord::get_db_tech] findLayer TopMetal1] getSpacing]
  set cutouts {}
  foreach box [concat {*}[dict values $supply_boxes]] {
    lassign $box x0 y0 x1 y1
    lappend cutouts [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
  }
  set top_boxes [subtract_boxes $l_boxes $cutouts]

  proc um {value} { regsub {\.?0+$} [format %.3f [expr {$value / double($::dbu)}]] "" }
  proc rect_line {box} { return "      RECT [join [lmap value $box { um $value }] { }] ;" }

  set abstract [open $views_dir/carrier_sync.lef w]
  set writer   [open $work_dir/writer.lef]
  set section  head
  while {[gets $writer line] >= 0} {
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
      set section [expr {$pin in {VDD VSS} ? "supply" : "pin"}]
      if {$section eq "supply"} {
        puts $abstract $line
        puts $abstract "    DIRECTION INOUT ;"
        puts $abstract "    USE [expr {$pin eq "VDD" ? "POWER" : "GROUND"}] ;"
        puts $abstract "    PORT"
        puts $abstract "      LAYER TopMetal1 ;"
        foreach box [dict get $supply_boxes $pin] { puts $abstract "  [rect_line $box]" }
        puts $abstract "    END"
        puts $abstract "  END $pin"
      }
      if {$section eq "pin"} { puts $abstract $line }
      continue
    }
    if {[regexp {^  END (VDD|VSS)$} $line]} { set section pin; continue }
    if {$line eq "  OBS"} {
      set section obstruction
      puts $abstract $line

      # The L as the placement outline on the overlap layer
      puts $abstract "    LAYER OVERLAP ;"
      puts $abstract "      POLYGON [join [lmap point $outline { join [lmap value $point { um $value }] { } }] { }] ;"
      foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        set cuts [expr {[dict exists $signal_cutouts $layer] ? [dict get $signal_cutouts $layer] : {}}]
        puts $abstract "    LAYER $layer ;"
        foreach box [subtract_boxes $l_boxes $cuts] { puts $abstract [rect_line $box] }
      }
      puts $abstract "    LAYER TopMetal1 ;"
      foreach box $top_boxes { puts $abstract [rect_line $box] }
      puts $abstract "  END"
      continue
    }
    if {$section eq "obstruction"} {
      if {$line eq "  END"} { set section tail }
      continue
    }
    if {$section ne "supply"} { puts $abstract $line }
  }
  close $writer
  close $abstract
}

# ----------------------------------------------------------------------------
# Parasitics of each corner
# ----------------------------------------------------------------------------

# The layout tool's timer removes no clock reconvergence pessimism, and its
# extraction reads about 7% more wire capacitance than OpenROAD's with the
# same rules, which sign-off uses. The timing views are therefore made in
# OpenROAD, which reads the routed DEF, kept as its own database for the
# constraints.
if {$step eq "parasitics"} {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_def $flow_dir/route.def
  write_db $work_dir/layout.odb
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $work_dir/extracted.spef

  # The rules hold one process model, so each corner's file is the
  # extraction with its capacitance unit scaled.
  foreach spef_corner $corners {
    set source [open $work_dir/extracted.spef]
    set target [open $views_dir/carrier_sync_$spef_corner.spef w]
    set scaled 0
    while {!$scaled && [gets $source line] >= 0} {
      if {[regexp {^\*C_UNIT 1 PF$} $line]} {
        set line "*C_UNIT [dict get $corner_capacitance $spef_corner] PF"
        set scaled 1
      }
      puts $target $line
    }
    fcopy $source $target
    close $source
    close $target
    if {!$scaled} {
      puts "parasitics: no capacitance unit of 1 PF in the extraction"
      exit 1
    }
  }
  file delete $work_dir/extracted.spef
}

# ----------------------------------------------------------------------------
# Constraints of each mode and corner
# ----------------------------------------------------------------------------

# The port budgets count from the register clock pin nearest the mean
# arrival at this corner, as sign-off chooses it in its session of the
# corner. The mode is read on the routed clock tree with the corner's cells
# and parasitics, and written out with that pin as a plain -reference_pin.
if {$step eq "constraints"} {
  set mode $::env(VIEW_MODE)
  read_db $work_dir/layout.odb
  read_spef $views_dir/carrier_sync_$corner.spef
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  write_sdc -no_timestamp $views_dir/carrier_sync_${mode}_$corner.sdc
}

# ----------------------------------------------------------------------------
# Timing model of each mode and corner
# ----------------------------------------------------------------------------

# The model is written from the netlist view with the mode's constraints at
# its corner, without the input driving cells, since a timing model counts
# the clock port's driver into every arc.
if {$step eq "model"} {
  set mode $::env(VIEW_MODE)
  set source [open $views_dir/carrier_sync_${mode}_$corner.sdc]
  set target [open $work_dir/timing_model_${mode}_$corner.sdc w]
  set command ""
  while {[gets $source line] >= 0} {
    append command $line "\n"
    if {[string index $line end] eq "\\"} continue
    if {![regexp {^\s*set_driving_cell} $command]} {
      puts -nonewline $target $command
    }
    set command ""
  }
  close $source
  close $target

  read_netlist_view
  read_spef $views_dir/carrier_sync_$corner.spef
  read_sdc $work_dir/timing_model_${mode}_$corner.sdc
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name carrier_sync_${mode}_$corner -cell_name carrier_sync \
    $views_dir/carrier_sync_${mode}_$corner.lib
}

# ----------------------------------------------------------------------------
# Read-back of the abstract and the timing models
# ----------------------------------------------------------------------------

if {$step eq "read_abstract"} {
  read_lef $tech_lef
  read_lef $views_dir/carrier_sync.lef
  set master [[ord::get_db] findMaster carrier_sync]
  if {$master eq "NULL"} {
    puts "read-back: no macro carrier_sync in the abstract"
    exit 1
  }
  set abstract_pins [lsort [lmap term [$master getMTerms] { $term getName }]]
  set obstructed {}
  foreach box [$master getObstructions] { dict incr obstructed [[$box getTechLayer] getName] }
  set summary [open $work_dir/read_abstract.txt w]
  puts $summary [format "abstract  %s %s, %.0f x %.0f um, %d pins, obstructions on %s" [$master getName] [$master getType] \
    [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [llength $abstract_pins] [dict keys $obstructed]]

  # Every model's cell has the abstract's signal pins.
  set signal_pins [lsearch -all -inline -not -regexp $abstract_pins {^(VDD|VSS)$}]
  set faults 0
  foreach model_mode $modes {
    foreach model_corner $corners {
      set library carrier_sync_${model_mode}_$model_corner
      read_liberty $views_dir/$library.lib
      set cell [get_lib_cells $library/carrier_sync]
      set model_pins [lsort [lmap pin [get_lib_pins -of_objects $cell] { get_property $pin name }]]
      if {$model_pins ne $signal_pins} {
        puts "read-back: $library pins differ from the abstract's"
        incr faults
      }
      puts $summary [format "model     %s, %d pins as in the abstract" $library [llength $model_pins]]
    }
  }
  close $summary
  exit [expr {$faults ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Trial top: the abstract placed, routed to and joined to a chip grid
# ----------------------------------------------------------------------------

if {$step eq "trial"} {
  set abstract_file [expr {[info exists ::env(VIEW_ABSTRACT)] ? $::env(VIEW_ABSTRACT) : "$views_dir/carrier_sync.lef"}]
  set trial $work_dir/trial_[file rootname [file tail $abstract_file]]
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $abstract_file
  set master [[ord::get_db] findMaster carrier_sync]

  # Every signal pin of the block on a port of its own
  set ports {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    regexp {^([^\[]+)(?:\[(\d+)\])?$} [$mterm getName] -> bus bit
    set msb [expr {$bit eq "" ? -1 : $bit}]
    if {[dict exists $ports $bus]} { set msb [expr {max($msb, [lindex [dict get $ports $bus] 1])}] }
    dict set ports $bus [list [string tolower [$mterm getIoType]] $msb]
  }
  set netlist [open $trial.v w]
  puts $netlist "module trial_top ("
  puts $netlist [join [lmap {bus port} $ports {
    lassign $port direction msb
    format "  %s %s%s" $direction [expr {$msb < 0 ? "" : "\[$msb:0\] "}] $bus
  }] ",\n"]
  puts $netlist ");"
  puts $netlist "  carrier_sync u_block ([join [lmap bus [dict keys $ports] { format ".%s(%s)" $bus $bus }] {, }]);"
  puts $netlist "endmodule"
  close $netlist
  read_verilog $trial.v
  link_design trial_top

  # The block stands 100 um inside a rectangular die, with the top's ports
  # on the die's edges.
  set margin 100.0
  set die_width  [expr {[$master getWidth] / 1000.0 + 2 * $margin}]
  set die_height [expr {[$master getHeight] / 1000.0 + 2 * $margin}]
  initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 10 10 [expr {$die_width - 10}] [expr {$die_height - 10}]]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
  }
  make_tracks TopMetal1
  make_tracks TopMetal2
  place_inst -name u_block -location [list $margin $margin] -orientation R0 -status FIRM
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

  # TopMetal2 straps over the whole die, joined to whatever supply pin of the
  # block they cross
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name chip -voltage_domains CORE -starts_with POWER
  add_pdn_stripe -grid chip -layer TopMetal2 -width 10.0 -pitch 120.0 -offset 50.0 -nets {VDD VSS}
  define_pdn_grid -name block -macro -instances u_block -grid_over_boundary -voltage_domains CORE
  add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
  pdngen

  # Each via of the chip grid must land on a supply pin of its own net.
  set block  [ord::get_db_block]
  set offset [expr {round($margin * 1000)}]
  set faults 0
  set landed {}
  foreach net {VDD VSS} {
    set straps [lmap box [[lindex [[$master findMTerm $net] getMPins] 0] getGeometry] {
      list [expr {[$box xMin] + $offset}] [expr {[$box yMin] + $offset}] [expr {[$box xMax] + $offset}] [expr {[$box yMax] + $offset}]
    }]
    dict set landed $net 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} continue
        set held 0
        foreach strap $straps {
          lassign $strap x0 y0 x1 y1
          if {[$wire xMin] >= $x0 && [$wire xMax] <= $x1 && [$wire yMin] >= $y0 && [$wire yMax] <= $y1} { set held 1 }
        }
        if {$held} { dict incr landed $net } else { incr faults }
      }
    }
  }

  set_routing_layers -signal $signal_layers
  global_route
  if {[catch {detailed_route -output_drc $trial.drc} message]} {
    puts "trial top: not every pin routed: $message"
    exit 1
  }
  set violations [expr {[file size $trial.drc] > 0}]
  set routed 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getWire] ne "NULL"} { incr routed }
  }

  set summary [open $trial.txt w]
  puts $summary [format "trial top %.0f x %.0f um, %d of %d ports routed to the block, %s, %d VDD and %d VSS vias on the supply pins, %d off them" \
    $die_width $die_height $routed [llength [$block getBTerms]] [expr {$violations ? "routing violations" : "no routing violation"}] \
    [dict get $landed VDD] [dict get $landed VSS] $faults]
  close $summary
  if {$violations || $faults || $routed < [llength [$block getBTerms]] || ![dict get $landed VDD] || ![dict get $landed VSS]} {
    puts "trial top: unrouted ports, violations or grid vias off the supply pins"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Read-back of the netlist with each mode and corner
# ----------------------------------------------------------------------------

# The worst path to each endpoint that starts or ends at a port is written
# out, as sign-off lists it, for the comparison of every port's slack.
if {$step eq "read_netlist"} {
  set mode $::env(VIEW_MODE)
  set constraints [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "$views_dir/carrier_sync_${mode}_$corner.sdc"}]
  set out_dir [expr {[info exists ::env(VIEW_OUT)] ? $::env(VIEW_OUT) : $work_dir}]
  set parasitics [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "$views_dir/carrier_sync_$corner.spef"}]
  read_netlist_view
  read_spef $parasitics
  read_sdc $constraints

  # Flop outputs left open have no wire and so no parasitics. Only a
  # driver whose net reaches a load counts.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set bare 0
  foreach line [split $annotation "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [string match "Found *" $pin] || [string match "*unannotated*" $pin]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net eq ""} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] [get_ports -quiet -of_objects $net]]
    if {[llength $loads]} { incr bare }
  }
  with_output_to_variable gaps { check_setup -unconstrained_endpoints }
  if {![regexp {There are (\d+) unconstrained endpoints} $gaps -> unconstrained]} { set unconstrained 0 }

  set ports [open $out_dir/ports_${mode}_$corner.tsv w]
  foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
      set start [get_full_name [get_property $path startpoint]]
      set end   [get_full_name [get_property $path endpoint]]
      if {[string first / $start] < 0 || [string first / $end] < 0} {
        puts $ports [format "%s\t%.6f\t%s\t%s" $side [get_property $path slack] $end $start]
      }
    }
  }
  close $ports

  set summary [open $out_dir/read_netlist_${mode}_$corner.txt w]
  puts $summary [format "netlist   %-5s %-5s %d instances, %d nets without parasitics, setup %s ns, hold %s ns, %d unconstrained endpoints" \
    $corner $mode [llength [get_cells *]] $bare [sta::format_time [sta::worst_slack_cmd max] 3] \
    [sta::format_time [sta::worst_slack_cmd min] 3] $unconstrained]
  close $summary
  if {$bare} {
    puts "read-back: $bare driven nets without parasitics in [file tail $parasitics]"
    exit 1
  }
}
