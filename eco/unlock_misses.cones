# ----------------------------------------------------------------------------
# unlock_misses.cones
# Start registers whose next state the unlock count changes
# ----------------------------------------------------------------------------

# tracking decision, which now compares the miss count with UNLOCK_MISSES
u_loop_controller.mode_next*
u_loop_controller.count_next*

# read data of CONTROL bits 6:4
u_control_regs.resp_rdata[4]*
u_control_regs.resp_rdata[5]*
u_control_regs.resp_rdata[6]*
