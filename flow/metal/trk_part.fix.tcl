# phase lock from a lock count of 10
# The phase lock register loads (lock_next >= 12) when fire[46] writes it,
# and the lock count's next-state register loads lock_next then. Counts 10
# and 11 are the new cases: lock_next[3] & ~lock_next[2] & lock_next[1].
# The fix ORs that term, under the write, into the register's old input.
set target {u_filter.u_phase_lock.g_stage[0].held$_DFFE_PP_}
set phase_lock_next [pin_net $target D]
set write [pin_net {u_filter.fire[46]$_DFF_PN0_} Q]
set count_bit1 [pin_net {u_filter.u_lock_count_next.g_stage[0].held[1]$_DFFE_PP_} D]
set count_bit2 [pin_net {u_filter.u_lock_count_next.g_stage[0].held[2]$_DFFE_PP_} D]
set count_bit3 [pin_net {u_filter.u_lock_count_next.g_stage[0].held[3]$_DFFE_PP_} D]

set cluster [nearest_cluster $target {inv0 nor2 and2 nand2 inv1 or2}]
set bit1_low [spare_gate $cluster inv0 [list A $count_bit1] metal_count_bit1_n]
set ten_or_eleven [spare_gate $cluster nor2 [list A $count_bit2 B $bit1_low] metal_count_10_11]
set written_high [spare_gate $cluster and2 [list A $count_bit3 B $write] metal_count_write_high]
set new_term_n [spare_gate $cluster nand2 [list A $ten_or_eleven B $written_high] metal_lock_10_n]
set new_term [spare_gate $cluster inv1 [list A $new_term_n] metal_lock_10]
set lock_next [spare_gate $cluster or2 [list A $phase_lock_next B $new_term] metal_phase_lock_next]
rewire $target D $lock_next
