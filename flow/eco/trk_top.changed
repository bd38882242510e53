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
# The change acts only on a CHAN_CMD write of operation 6 (register 0x02C),
# so the patch keeps the old logic and takes the new value under that access.
when u_apb_target.reg_valid 1
when u_apb_target.reg_write 1
when u_apb_target.reg_addr[0] 0
when u_apb_target.reg_addr[1] 0
when u_apb_target.reg_addr[2] 1
when u_apb_target.reg_addr[3] 1
when u_apb_target.reg_addr[4] 0
when u_apb_target.reg_addr[5] 1
when u_apb_target.reg_addr[6] 0
when u_apb_target.reg_addr[7] 0
when u_apb_target.reg_addr[8] 0
when u_apb_target.reg_addr[9] 0
when u_apb_target.reg_addr[10] 0
when u_apb_target.reg_addr[11] 0
when u_apb_target.reg_wdata[0] 0
when u_apb_target.reg_wdata[1] 1
when u_apb_target.reg_wdata[2] 1
# Under that access the new logic is the old logic of a CHAN_CMD read
# (operation 0), except that the operation code passes on unchanged.
rewrite u_apb_target.reg_wdata[1] 0
rewrite u_apb_target.reg_wdata[2] 0
