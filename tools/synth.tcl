# ----------------------------------------------------------------------------
# synth.tcl
# Synthesis of carrier_sync by gatesyn
# ----------------------------------------------------------------------------

# Words: output folder, taps per cycle, threads, the SDC files as one word
# (a speed grade's file ahead of the mode's), then the RTL files in compile
# order (packages first).
lassign $argv out_dir taps threads sdc_files
set rtl_files [lrange $argv 4 end]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $sram_ref/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
set tech_lef $platform/lef/sg13g2_tech.lef
set sram_lef $sram_ref/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

file mkdir $out_dir
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# the cell library first, since it sets the units
read_liberty $cell_lib
read_liberty $sram_lib
read_lef -tech $tech_lef
read_lef -library $sram_lef

# Registers map to sg13g2_dfrbp_1 alone, which the layout swaps for its scan
# twin sg13g2_sdfrbp_1 with the same footprint of pins.
set_dont_use {sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbp_2
              sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1
              sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
              sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp
              sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers keep their source names and none is merged or dropped as
# constant, so that the layout netlist can be compared with the RTL register
# by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Units stay as modules so that every cell carries its unit's path; the
# netlist is written flat.
set_keep_hierarchy {rx_port freq_corrector cic_decimator pss_correlator
                    loop_controller farrow_resampler elastic_fifo tx_port
                    apb_bridge control_regs mbist_controller sram_2p_256x32}

read_rtl -top carrier_sync -parameter TAPS_PER_CYCLE=$taps $rtl_files
link_design carrier_sync

# The RTL's clock gates stay, enabled or not.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# Variables that an SDC file sets end with it here, but it sees the
# script's globals. A grade file only sets variables, so it is sourced into
# the script ahead of the mode's file.
foreach grade_file [lrange $sdc_files 0 end-1] { source $grade_file }
read_sdc -read_dir /opt/signoff [lindex $sdc_files end]

# ----------------------------------------------------------------------------
# Build and reports
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/carrier_sync.v
report_results
report_cell_usage -flat

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------

# Every cell's name begins with the path of its unit; cells without one are
# top-level glue such as port buffers and ties.
set netlist [open $out_dir/carrier_sync.v r]
set units {}
set registers {}
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+(sg13g2_\w+|RM_\w+)\s+\\?(\S+)\s+\($} $line -> cell name]} continue
  set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
  dict incr units $unit
  if {[string match sg13g2_*df* $cell]} { dict incr registers $unit }
}
close $netlist

set report [open $out_dir/cells_by_unit.txt w]
puts $report [format "%-22s %8s %10s" unit cells registers]
set total 0
set total_registers 0
foreach unit [lsort [dict keys $units]] {
  set flops [expr {[dict exists $registers $unit] ? [dict get $registers $unit] : 0}]
  puts $report [format "%-22s %8d %10d" $unit [dict get $units $unit] $flops]
  incr total [dict get $units $unit]
  incr total_registers $flops
}
puts $report [format "%-22s %8d %10d" total $total $total_registers]
close $report
