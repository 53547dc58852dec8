# ----------------------------------------------------------------------------
# settings.tcl
# Flow settings of carrier_sync by stage
# ----------------------------------------------------------------------------

set flow_dir $::env(FLOW_DIR)
set threads  $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The cells and the technology come from the open flow's platform, whose
# views sign-off reads too; the two-port SRAM comes from the kit.
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_ref  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef  $platform/lef/sg13g2_tech.lef
set cell_lef  $platform/lef/sg13g2_stdcell.lef
set sram_lef  $sram_ref/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
set cell_lib  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib  $sram_ref/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
set fast_cell_lib $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set fast_sram_lib $sram_ref/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
set sram_cell RM_IHPSG13_2P_256x32_c2_bm_bist
set site      CoreSite
set scan_flop sg13g2_sdfrbp_1
set scan_flop_q sg13g2_sdfrbpq_1
set scan_flops [list $scan_flop $scan_flop_q]

# Every register stays a scan flop, so the other flops are barred, as
# are latches, tri-state drivers and the cells for other supplies.
set dont_use {sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdfrbp_2 sg13g2_sdfrbpq_*
              sg13g2_sdfbbp_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1
              sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_lgcp_1 sg13g2_sighold
              sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}

# Layer resistance and capacitance as the kit's flow calibrates them
set layer_rc {
  Metal1 8.54576e-03 1e-10
  Metal2 2.53519e-03 1.69121e-04
  Metal3 1.54329e-03 1.82832e-04
  Metal4 6.31424e-04 1.66454e-04
  Metal5 6.84051e-04 8.57431e-05
}
set signal_wire_rc {2.07259e-03 1.73072e-04}
set clock_wire_rc  {2.48603e-03 1.44812e-04}

# Via resistance per cut (kOhm) as the technology LEF gives it and sign-off
# extracts it. The platform's 2 ohm, ten times less, made the flow read
# clock branches rich in vias up to 0.2 ns early at the fast corner.
set via_rc {Via1 20.0e-3 Via2 20.0e-3 Via3 20.0e-3 Via4 20.0e-3}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline from the first estimate, scaled to the target utilization of the
# L-shaped core. The notch takes x above notch_x and y above notch_y of W x H.
# The outline is frozen at the size that the first estimate gave at four taps.
set target_utilization 0.52
set fixed_outline      {2780.0 1760.0}
set first_width        2600.0
set first_height       1620.0
set notch_x            0.6
set notch_y            0.55
set width_step         10.0
set height_step        40.0

# Core margins are whole sites and rows, so the rows start on the die grid.
set core_margin_x      4.80
set core_margin_y      3.78

# Macro rows and their spacing
set macro_gap          80.0
set macro_halo         10.0

# The SRAM layout has Metal2 within 0.03 um of its top edge and n-well at
# it, so two macros back to back across the leg boundary stand this far apart
# for M2.b and for the 1.8 um p-well between n-wells (NW.b1).
set macro_abut_gap     2.40
set gap_density        25

# Pin layers and least pin pitch
set pin_layer_vertical   Metal2
set pin_layer_horizontal Metal3
set pin_pitch            2.4
set pin_depth            0.72
set pin_width            0.20
set pin_notch_clearance  0.24

# Tracks on Metal1 to Metal5 on the cells' own grid
set track_pitch_x      0.48
set track_pitch_y      0.42
set signal_layers      Metal2-Metal5

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Metal1 rails, Metal5 straps between the rails, TopMetal1 straps in VDD and
# VSS pairs 30 um apart. Feed points at x = 0.1, 0.3 and 0.5 W on the north
# edge and at y = 0.1375 and 0.4125 H on the east edge of the southern leg.
set rail_width         0.44
set metal5_width       2.0
set metal5_pitch       37.8
set feed_row_rows     {1 2 3}
set feed_row_width    2.4
set top_width          8.0
set top_pairs_per_feed 8
set feed_north_x       {0.1 0.3 0.5}
set feed_north_offset  15.0
set feed_north_inset   10.0
set feed_east_y        {0.1375 0.4125}
set feed_east_vdd      10.0
set feed_east_vss      40.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.60

# Percent of area that 1% of power is worth in placement and repair. At
# 1.5 the registers gather by their clock gates, which leaves fewer leaf
# buffers behind the gates and shorter clock and repair wiring.
set power_price        1.5

set scan_chains_core   7
set scan_strip         40.0
set port_buffer        sg13g2_buf_2
set tree_buffer        sg13g2_buf_4
set tree_fanout        8
set tree_least_loads   64

# Reset trees. Each buffer drives at most reset_fanout loads, and its cell
# is the smallest of reset_cells (cell, drive) that keeps the estimated
# load under reset_load_per_drive (pF) for each unit of drive, with
# reset_pin_load (pF) for each load pin. A tree whose loads centre farther
# than reset_reach (um) from its source gets a buffer at that centre. Its
# nets keep twice the spacing on reset_rule_layers.
set reset_fanout         8
set reset_cells          {sg13g2_buf_4 4 sg13g2_buf_8 8 sg13g2_buf_16 16}
set reset_load_per_drive 0.025
set reset_pin_load       0.005
set reset_reach          600.0
set reset_rule           reset_spacing
set reset_rule_layers    Metal1:Metal5

# Spare cell islands for metal-only changes. Each island holds these kinds
# (kind, master, count), every input tied low by one tie cell a row.
set spare_kinds {
  flop  sg13g2_sdfrbp_1 1
  a22oi sg13g2_a22oi_1  2
  mux2  sg13g2_mux2_1   1
  nand2 sg13g2_nand2_1  2
  nor2  sg13g2_nor2_1   2
  inv   sg13g2_inv_1    2
  buf   sg13g2_buf_2    1
  xor2  sg13g2_xor2_1   1
  o21ai sg13g2_o21ai_1  1
  a21oi sg13g2_a21oi_1  1
}
set spare_tie          sg13g2_tielo
set spare_rows         3
set spare_control_islands 8
set spare_islands_most 100
set spare_reach        200.0
set spare_drift        5.0
set spare_island_span  20.0
set spare_spacing      90.0
set spare_bin          10.0
set spare_clearance    4.0

# Control logic draws islands by its cell area times the weight.
set spare_weights {
  u_loop_controller.* 4
  u_control_regs.*    4
  u_apb_bridge.*      4
  u_mbist_controller.* 4
  *strobe*            8
}

# Rail stretches over this share of the supply EM limit, from the sign-off
# run of record, keep islands out of the rows beside them.
set spare_em_file      flow/em_hot_stretches.txt
set spare_em_ratio     0.8
set spare_em_margin    10.0

# ----------------------------------------------------------------------------
# Detailed placement and repair
# ----------------------------------------------------------------------------

set setup_margin       0.0
set slew_margin        10
set cap_margin         10
set repair_barred      {sg13g2_buf_1 sg13g2_buf_2}
