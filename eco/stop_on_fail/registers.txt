# registers of release 1.0 whose next state the patch changes
u_core.u_regs.stop                 # STOP pulse, now also set by a failing strobe
u_core.u_regs.access_error_sticky  # a refused RUN_OPTIONS write sets ACCESS_ERROR
u_core.u_regs.reg_rdata[0]         # RUN_OPTIONS read back in bit 0
