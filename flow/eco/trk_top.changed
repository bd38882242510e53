# registers of the top whose next state the channel status operation changes
u_regs\.state\[\d+\]
u_regs\.reg_done
u_regs\.reg_error
u_regs\.reg_rdata\[\d+\]
u_regs\.chan_valid
u_regs\.chan_op\[\d+\]
u_regs\.chan_all
u_regs\.chan_part\[\d+\]
u_regs\.chan_addr\[\d+\]
u_regs\.result\[\d+\]
