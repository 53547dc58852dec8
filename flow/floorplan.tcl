# ----------------------------------------------------------------------------
# floorplan.tcl
# Outline, macros, pins, scan flops and power grid
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl
source flow/scan.tcl
load_design $::env(NETLIST)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Cell area as it will stand once every flop is a scan flop
set scan_area [[[ord::get_db] findMaster $scan_flop] getArea]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getArea]}]
  } elseif {[string match sg13g2_*df* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + [$master getArea]}]
  }
}
set cell_area  [expr {$cell_area / $dbu / $dbu}]
set macro_area [expr {$macro_area / $dbu / $dbu}]

# Area of the L-shaped core of a W x H outline
proc core_area_of {width height} {
  global core_margin_x core_margin_y notch_x notch_y
  set x0 $core_margin_x
  set y0 $core_margin_y
  set x1 [expr {$width - $core_margin_x}]
  set y1 [expr {$height - $core_margin_y}]
  set xn [expr {$notch_x * $width - $core_margin_x}]
  set yn [expr {$notch_y * $height - $core_margin_y}]
  expr {($x1 - $x0) * ($yn - $y0) + ($xn - $x0) * ($y1 - $yn)}
}

# The first outline is scaled at its own aspect ratio until the cells fill
# the target share of the core, then set on the outline steps. A fixed
# outline stands in for this once the RTL is frozen.
if {[llength $fixed_outline]} {
  lassign $fixed_outline die_width die_height
} else {
  set low 0.5
  set high 2.0
  for {set step 0} {$step < 60} {incr step} {
    set scale [expr {($low + $high) / 2}]
    set area [core_area_of [expr {$first_width * $scale}] [expr {$first_height * $scale}]]
    if {($cell_area + $macro_area) / $area > $target_utilization} { set low $scale } else { set high $scale }
  }
  # Of the outlines on the steps around that size, the fullest one that
  # stays at or under the target
  set best 0.0
  foreach width [list [expr {floor($first_width * $high / $width_step) * $width_step}] [expr {ceil($first_width * $high / $width_step) * $width_step}]] {
    foreach height [list [expr {floor($first_height * $high / $height_step) * $height_step}] [expr {ceil($first_height * $high / $height_step) * $height_step}]] {
      set utilization [expr {($cell_area + $macro_area) / [core_area_of $width $height]}]
      if {$utilization <= $target_utilization && $utilization > $best} {
        set best $utilization
        set die_width $width
        set die_height $height
      }
    }
  }
}

# The west leg must hold two macros, their gap and a channel to the notch.
set sram_master  [[ord::get_db] findMaster $sram_cell]
set macro_width  [expr {double([$sram_master getWidth]) / $dbu}]
set macro_height [expr {double([$sram_master getHeight]) / $dbu}]
set least_width [expr {ceil(($core_margin_x + 2 * $macro_width + $macro_gap + 6 * $macro_halo) / $notch_x / $width_step) * $width_step}]
if {$die_width < $least_width} {
  puts "floorplan: width $die_width raised to $least_width for the west leg's macro row"
  set die_width $least_width
}

set core_area [core_area_of $die_width $die_height]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, outline %.0f x %.0f um, L core %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area $die_width $die_height $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Core corners on the site and row grid
proc snap {value step} { expr {floor($value / $step + 1e-9) * $step} }
set site_width 0.48
set row_height 3.78
set die_notch_x [expr {$notch_x * $die_width}]
set die_notch_y [expr {$notch_y * $die_height}]
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [snap [expr {$die_width - $core_margin_x}] $site_width]
set core_y1 [snap [expr {$die_height - $core_margin_y}] $row_height]
set core_xn [snap [expr {$die_notch_x - $core_margin_x}] $site_width]
set core_yn [snap [expr {$die_notch_y - $core_margin_y}] $row_height]

initialize_floorplan -site $site \
  -die_area  [list 0 0  $die_width 0  $die_width $die_notch_y  $die_notch_x $die_notch_y  $die_notch_x $die_height  0 $die_height] \
  -core_area [list $core_x0 $core_y0  $core_x1 $core_y0  $core_x1 $core_yn  $core_xn $core_yn  $core_xn $core_y1  $core_x0 $core_y1]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers -clock $signal_layers

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Three columns from the west core edge. The gaps of the buffer rows line up
# with those of the FIFO rows, so vertical routes pass between the legs.
set column_x {}
for {set column 0} {$column < 3} {incr column} {
  lappend column_x [expr {$core_x0 + $column * ($macro_width + $macro_gap)}]
}

# wrapper, column, lower edge, orientation
set macro_rows [list \
  u_fifo_ram_0    0 $core_y0                             MX \
  u_fifo_ram_1    1 $core_y0                             MX \
  u_fifo_ram_2    2 $core_y0                             MX \
  u_fifo_ram_3    0 [expr {$core_yn - $macro_height}]    R0 \
  u_fifo_ram_4    1 [expr {$core_yn - $macro_height}]    R0 \
  u_fifo_ram_5    2 [expr {$core_yn - $macro_height}]    R0 \
  u_corr_buffer_2 0 [expr {$core_yn + $macro_abut_gap}]  MX \
  u_corr_buffer_3 1 [expr {$core_yn + $macro_abut_gap}]  MX \
  u_corr_buffer_0 0 [expr {$core_y1 - $macro_height}]    R0 \
  u_corr_buffer_1 1 [expr {$core_y1 - $macro_height}]    R0 ]

foreach {wrapper column y orientation} $macro_rows {
  set inst [$block findInst $wrapper.u_macro]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $sram_cell} {
    error "floorplan: no macro $wrapper.u_macro"
  }
  place_macro -macro_name [$inst getName] -location [list [lindex $column_x $column] $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "floorplan: macro [$inst getName] has no place"
  }
}

# Halos: no rows within macro_halo of a macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The gaps between macros carry vertical routes, so cells stay sparse there.
foreach {low high} {0 1 1 2} {
  set x_low  [expr {[lindex $column_x $low] + $macro_width}]
  set x_high [lindex $column_x $high]
  create_blockage -region [list $x_low $core_y0 $x_high [expr {$core_y0 + $macro_height}]] -max_density $gap_density
  create_blockage -region [list $x_low [expr {$core_yn - $macro_height}] $x_high $core_yn] -max_density $gap_density
}
set x_low  [expr {[lindex $column_x 0] + $macro_width}]
set x_high [lindex $column_x 1]
create_blockage -region [list $x_low $core_yn $x_high [expr {$core_yn + $macro_height}]] -max_density $gap_density
create_blockage -region [list $x_low [expr {$core_y1 - $macro_height}] $x_high $core_y1] -max_density $gap_density

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Places ports evenly along one edge between two coordinates. Edges are
# west, south, notch_east (facing east into the notch) and notch_north.
proc place_pin_row {ports edge from to} {
  global die_notch_x die_notch_y pin_layer_vertical pin_layer_horizontal pin_pitch pin_depth pin_width pin_notch_clearance
  set count [llength $ports]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  if {$count > 1 && $step < $pin_pitch} { error "pins: $count ports do not fit on $edge from $from to $to" }
  # Each pin lies wholly inside the die, against its edge. The router takes
  # the notch for an obstruction, so pins on its edges keep a spacing off it.
  set inset [expr {$pin_depth / 2}]
  if {$edge in {notch_east notch_north}} { set inset [expr {$inset + $pin_notch_clearance}] }
  set index 0
  foreach port $ports {
    set along [expr {round(($from + $index * $step) / 0.48) * 0.48}]
    switch $edge {
      west        { set layer $pin_layer_horizontal; set location [list $inset $along] }
      south       { set layer $pin_layer_vertical;   set location [list $along $inset] }
      notch_east  { set layer $pin_layer_horizontal; set location [list [expr {$die_notch_x - $inset}] $along] }
      notch_north { set layer $pin_layer_vertical;   set location [list $along [expr {$die_notch_y - $inset}]] }
    }
    set size [expr {$layer eq $pin_layer_horizontal ? [list $pin_depth $pin_width] : [list $pin_width $pin_depth]}]
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

# Receive stream on the west edge, across the southern channel
set channel_low  [expr {$core_y0 + $macro_height + 2 * $macro_halo}]
set channel_high [expr {$core_yn - $macro_height - 2 * $macro_halo}]
set receive [concat rx_tvalid rx_tready [bus rx_tuser 3] [bus rx_tdata 32]]
set middle [expr {($channel_low + $channel_high) / 2}]
set span [expr {([llength $receive] - 1) * 2 * $pin_pitch}]
place_pin_row $receive west [expr {$middle - $span / 2}] [expr {$middle + $span / 2}]

# Transmit stream, then test and status, on the south edge east of the FIFOs
set south_low  [expr {[lindex $column_x 2] + $macro_width + 2 * $macro_halo}]
set south_high [expr {$die_width - 2 * $macro_halo}]
set transmit [concat tx_tvalid tx_tready [bus tx_tuser 3] [bus tx_tdata 32]]
set test [concat scan_en test_mode mbist_en mbist_done mbist_fail [bus scan_in 8] [bus scan_out 8]]
set south_ports [concat $transmit $test]
place_pin_row $south_ports south $south_low $south_high

# Clocks and resets at the notch's inner corner, APB above them on the
# east-facing notch edge, level with the west leg's channel
set corner_ports {core_clk core_rst_n apb_clk apb_rst_n}
set corner_low [expr {$die_notch_y + 2 * $macro_halo}]
place_pin_row $corner_ports notch_east $corner_low [expr {$corner_low + 3 * 4 * $pin_pitch}]
set apb [concat apb_psel apb_penable apb_pwrite apb_pready apb_pslverr [bus apb_paddr 12] [bus apb_pwdata 32] [bus apb_prdata 32]]
place_pin_row $apb notch_east [expr {$core_yn + $macro_height + 2 * $macro_halo}] [expr {$core_y1 - $macro_height - 2 * $macro_halo}]

# Frame strobes on the north-facing notch edge, east of the macros
set strobe_low [expr {[lindex $column_x 2] + $macro_width + 4 * $macro_halo}]
place_pin_row [bus frame_strobe 6] notch_north $strobe_low [expr {$strobe_low + 5 * 4 * $pin_pitch}]

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no pin"
  }
}

# ----------------------------------------------------------------------------
# Scan flops and port buffers
# ----------------------------------------------------------------------------

# Before the grid, since a cell swap is refused once the grid stands
scan_replace_flops $scan_flop $scan_flop_q

# Port buffers on every input and output that switches. mbist_en sits under
# case analysis in func, which buffer_ports skips, but toggles in shift, so
# its buffer is put in by hand.
buffer_ports -buffer_cell $port_buffer
set port_net [[$block findBTerm mbist_en] getNet]
set buffered [odb::dbNet_create $block mbist_en_buffered]
foreach iterm [$port_net getITerms] { $iterm connect $buffered }
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] mbist_en_buffer]
[$buffer findITerm A] connect $port_net
[$buffer findITerm X] connect $buffered

# Placement would take the port buffers out again as inner buffers.
set port_buffers {}
foreach bterm [$block getBTerms] {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $port_buffer} { lappend port_buffers [[$iterm getInst] getName] }
  }
}
set_dont_touch [get_cells $port_buffers]

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER

# Metal1 rails, and Metal5 straps in the middle of the rows so that the via
# stacks from the rails to TopMetal1 pass between them
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset [expr {$row_height / 2}]

# The north feed points lie over the upper buffer row, where Metal5 alone
# spreads each feed's current to the neighbouring TopMetal1 straps, since
# no rails run over a macro. From a row below that macro row up to the
# core's edge, each strap gets three wider ones of its net in the next
# three rows. They lie in the middle of a row, clear of the pads of the via
# stacks on the rails, and no signal needs Metal5 over that macro row.
set feed_row_y [expr {$core_y1 - $macro_height - $row_height}]
foreach rows $feed_row_rows {
  set shift  [expr {$rows * $row_height}]
  set first  [expr {ceil(($feed_row_y - $core_y0 - $row_height / 2 - $shift) / $metal5_pitch)}]
  set offset [expr {$row_height / 2 + $shift + $first * $metal5_pitch}]
  set count  [expr {int(floor(($core_y1 - $core_y0 - $feed_row_width - $offset) / $metal5_pitch)) + 1}]
  add_pdn_stripe -grid core -layer Metal5 -width $feed_row_width -pitch $metal5_pitch -offset $offset \
    -number_of_straps $count
}

# TopMetal1 pairs at a pitch that divides the 0.2 W between north feed
# points, so three pairs pass through the north VDD and VSS points. The
# pattern stops short of the east feed columns, which get straps of their own.
set top_pitch [expr {0.2 * $die_width / $top_pairs_per_feed}]
set feed_vdd  [expr {[lindex $feed_north_x 0] * $die_width - $feed_north_offset}]
set east_end  [expr {$die_width - $feed_east_vss - $top_width - 12.0}]
foreach {net first} [list VDD $feed_vdd VSS [expr {$feed_vdd + 2 * $feed_north_offset}]] {
  set start [expr {$first - floor(($first - $core_x0 - $top_width) / $top_pitch) * $top_pitch}]
  set count [expr {int(floor(($east_end - $start) / $top_pitch)) + 1}]
  add_pdn_stripe -grid core -layer TopMetal1 -nets $net -width $top_width -pitch $top_pitch \
    -offset [expr {$start - $core_x0}] -number_of_straps $count
}
foreach {net inset} [list VDD $feed_east_vdd VSS $feed_east_vss] {
  add_pdn_stripe -grid core -layer TopMetal1 -nets $net -width $top_width -pitch $top_pitch \
    -offset [expr {$die_width - $inset - $core_x0}] -number_of_straps 1 -allow_out_of_core
}

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# The macros' Metal4 supply pins meet the Metal5 straps that cross them.
define_pdn_grid -name sram -macro -cells $sram_cell -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# The feed points as sign-off's drop analysis takes them
set points {VDD {} VSS {}}
foreach share $feed_north_x {
  set y [expr {$die_height - $feed_north_inset}]
  dict lappend points VDD [format {["TopMetal1", %.2f, %.2f]} [expr {$share * $die_width - $feed_north_offset}] $y]
  dict lappend points VSS [format {["TopMetal1", %.2f, %.2f]} [expr {$share * $die_width + $feed_north_offset}] $y]
}
foreach share $feed_east_y {
  set y [expr {$share * $die_height}]
  dict lappend points VDD [format {["TopMetal1", %.2f, %.2f]} [expr {$die_width - $feed_east_vdd}] $y]
  dict lappend points VSS [format {["TopMetal1", %.2f, %.2f]} [expr {$die_width - $feed_east_vss}] $y]
}
set feeds [open $flow_dir/feed_points.toml w]
puts $feeds "\[power\]"
dict for {net list} $points { puts $feeds "sources.$net = \[[join $list {, }]\]" }
close $feeds

save_stage floorplan
