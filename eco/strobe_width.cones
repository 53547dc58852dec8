# Registers whose next state the strobe width changes
u_loop_controller.frame_strobe*
u_control_regs.resp_rdata[16]*
u_control_regs.resp_rdata[17]*
u_control_regs.resp_rdata[18]*
