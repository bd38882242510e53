# spare cluster
# Each cluster holds the gates that a metal fix is expected to need, a
# register, and the tie cells that hold every spare input low. The
# specification, section Spare cells, derives the mix, the pitch and the
# distance limit.
set spare_cluster {
  inv0   sg13g2_inv_2
  inv1   sg13g2_inv_2
  nand2  sg13g2_nand2_2
  nor2   sg13g2_nor2_2
  and2   sg13g2_and2_2
  or2    sg13g2_or2_2
  a21oi  sg13g2_a21oi_2
  o21ai  sg13g2_o21ai_1
  mux2   sg13g2_mux2_2
  buf    sg13g2_buf_4
  dff    sg13g2_sdfrbpq_1
  tiehi  sg13g2_tiehi
  tielo  sg13g2_tielo
}
set spare_prefix spare_c

# cluster grid
# A square of the grid that holds registers gets a cluster at their centroid,
# and a second one where it holds more than dense_registers, so that the
# clusters follow the register density.
set spare_pitch {trk_part 140.0 trk_top 140.0}
set spare_dense_registers {trk_part 90 trk_top 60}

# The spare register is clocked from the nearest ungated leaf of the main
# clock whose fanout leaves room under the cells' limit of eight. A cluster
# with no such leaf in reach has no register.
set spare_clock_leaf {clkbuf_leaf_*_clk}
set spare_leaf_fanout 8
set spare_leaf_reach 100.0

# Release 1.5's top had a leaf of one register on a buf_1 that five clusters
# chose, and its slew then passed the clock limit, so the grade gives each leaf
# one spare register at most. Release 1.3 keeps the fanout limit alone.
set spare_leaf_spares $spare_leaf_fanout
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "g125"} {
  set spare_leaf_spares 1
}

# Release 1.6 clocks each spare register from a leaf behind a clock gate, so
# that it stops with the logic around it. A metal fix that needs the register
# running opens that gate through its enable, with the spare gates.
set spare_gated_leaves 0
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "lp"} {
  set spare_clock_leaf {clkbuf_leaf_*}
  set spare_gated_leaves 1
}
