# ----------------------------------------------------------------------------
# strobe_width.cones
# Start registers whose next state the strobe width changes
# ----------------------------------------------------------------------------

# frame strobe registers, now held high for the width
u_loop_controller.frame_strobe*

# read data of STROBE_OFFSET bits 18:16
u_control_regs.resp_rdata[16]*
u_control_regs.resp_rdata[17]*
u_control_regs.resp_rdata[18]*
