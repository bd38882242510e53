# ID 0x54524B02
# _13003_ is low whenever the read data register loads the ID and high
# whenever bit 0 or bit 1 of the register takes another value, so bit 0
# drops the ID's 1 under it and bit 1 takes it.
set target {u_regs.reg_rdata[1]$_DFFE_PP0P_}
set loads_id_n [pin_net _13003_ X]
set bit0_next [pin_net {u_regs.reg_rdata[0]$_DFFE_PP0P_} D]
set bit1_next [pin_net $target D]

set cluster [nearest_cluster $target {inv0 and2 or2}]
set loads_id [spare_gate $cluster inv0 [list A $loads_id_n] metal_loads_id]
set bit0_fixed [spare_gate $cluster and2 [list A $bit0_next B $loads_id_n] metal_rdata0_next]
set bit1_fixed [spare_gate $cluster or2 [list A $bit1_next B $loads_id] metal_rdata1_next]
rewire {u_regs.reg_rdata[0]$_DFFE_PP0P_} D $bit0_fixed
rewire $target D $bit1_fixed
