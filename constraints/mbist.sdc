# ----------------------------------------------------------------------------
# mbist.sdc
# Memory BIST mode constraints
# ----------------------------------------------------------------------------

# A speed grade's file, read ahead of this one, may set a shorter period.
set core_period   7.2727
if {[info exists ::grade_core_period]} { set core_period $::grade_core_period }
set apb_period    20.0

set rx_budget     2.9
set tx_budget     3.3
set apb_budget    10.0
set strobe_budget 3.6
set test_budget   3.6

# BIST runs at speed on core_clk with scan held off.
set_case_analysis 0 [get_ports {scan_en test_mode}]
# BIST requested for the whole mode
set_case_analysis 1 [get_ports mbist_en]

source constraints/carrier_sync.sdc
