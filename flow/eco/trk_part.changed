# registers of the partition whose next state the channel status operation changes
u_cfg\.cfg_error
u_cfg\.cfg_rdata\[[012]\]
