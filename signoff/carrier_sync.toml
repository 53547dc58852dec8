# ----------------------------------------------------------------------------
# carrier_sync.toml
# Sign-off configuration of the carrier synchronizer
# ----------------------------------------------------------------------------

include = "signoff/carrier_sync.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/synth/carrier_sync.v"
def   = "build/flow/route.def"
gds   = "build/flow/carrier_sync.gds"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps every flop for its scan twin and stitches eight chains by location after global placement"

# Crossings as the RTL builds them; names are the flat netlist's.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "apb_rst_n"]
modes  = ["shift"]
reason = "test_mode takes each reset port around its reset_sync so that scan controls the resets"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_rst_n"]
reason = "asserted asynchronously and released through reset_sync in its own domain; their overlap (the OR of the two ports, low only while both are low) also passes a reset_sync on core_clk that tells the slot period register when both resets are asserted"

# mbist_en is held by case analysis in func and mbist, and shift is not
# searched, so it has no entry here.
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.req", "u_control_regs.ack", "u_control_regs.core_ready"]
reason = "request and acknowledge of the four-phase handshake, and core ready, each into a sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.req_addr*", "u_apb_bridge.req_write*", "u_apb_bridge.req_wdata*",
          "u_control_regs.resp_rdata*", "u_control_regs.resp_error*"]
reason = "payload held stable while the synchronized request or acknowledge is high"

# Inputs that the logic does not need
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word, so the byte address bits are ignored, as the interface states"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register has a field above bit 23"

[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "the bridge takes an access in its setup cycle and raises PREADY no earlier than the access cycle, so PENABLE adds nothing"

# The kit's extra rules took 80 minutes of the 100 of a whole run and found
# nothing on run 004; a release leaves them out at this size too.
[decks]
extra_rules = false

# The testbench's wrapper of the kit's behavioural core, the same in every
# run, lets the BIST run plant a stuck read bit in one macro.
[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
         "tb/sram_macro_model.sv"]

# steady six-carrier window of the sustained workload run
[power]
workload = "test=workload"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"

# ----------------------------------------------------------------------------
# Goals of release 1.6
# ----------------------------------------------------------------------------

# Release 1.4's goals, kept for each layout from the RTL since: its power at
# workload, its timing margins, and room in the cell area for the spare
# cells.
[[goal]]
figure = "power_mw"
max    = 37.2

[[goal]]
figure = "cell_area_um2"
max    = 1170000

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min    = 0.25

[[goal]]
figure = "setup_slack_mbist_slow_1p08V_125C_ns"
min    = 0.25

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min    = 0.05

[[goal]]
figure = "hold_slack_mbist_fast_1p32V_m40C_ns"
min    = 0.05

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min    = 0.05
