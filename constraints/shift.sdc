# ----------------------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints
# ----------------------------------------------------------------------------

set core_period   40.0
set apb_period    40.0

set rx_budget     10.0
set tx_budget     10.0
set apb_budget    10.0
set strobe_budget 10.0
set test_budget   10.0

# Shift holds the scan enable and the test mode high, so the reset
# synchronizers are bypassed and every flop takes its scan input.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source constraints/carrier_sync.sdc
