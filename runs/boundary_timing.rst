Partition boundary timing
=========================

On the release build of d3d1923 the top's routing repair kept 0.6 ns of setup in hand, because flat
timing had read the paths from a partition output to the top slower than the partition's Liberty view.
Three causes were found, each fixed where it arose, and the boundary check (check-boundary) now holds the
view to flat timing on the ten worst paths between registers across the partition edge.

Causes
------

The partition's constraints loaded each output with 10 fF. The routed top put up to 211 fF on them
(largest per group: cfg_rdata 211, scan_out 196, cmd_data 194, obs_data 164, prof_addr 122,
corr_ready 60 fF), so the partition's repair left sg13g2_buf_1 drivers on top wires of 0.4 to 2.5 mm.
Each output now leaves through an sg13g2_buf_8 that repair keeps, and each group carries the largest
load of the routed top, rounded up (commit b2473aa).

The partition's three Liberty views were all written from the nominal extraction, while sign-off, and
flat timing on its parasitics, read the slow corner with 1.12 times the capacitance and the fast corner
with 0.88 times. An extraction stage now writes a SPEF for each corner and each view reads its own
(cb05e30).

The router's own extraction gives less delay than OpenROAD's, which sign-off runs. On the partition's
path from clk to cfg_rdata[60], with the typical SPEF of each:

============================================  ==========
extraction                                    arrival
============================================  ==========
router, default engine                        3.206 ns
router, engine e6c046fa                       3.186 ns
router, resistance from the technology LEF    3.278 ns
OpenROAD from the routed DEF                  3.365 ns
sign-off's own parasitics                     3.365 ns
============================================  ==========

The extraction stage now runs OpenROAD on the routed DEF (8b516cb).

Two findings came with the rebuild. Sign-off had read the flow platform's older copy of the
standard-cell Liberty, which is faster than the kit's released one that every step of the flow reads:
the partition path from u_filter.fire[23] to u_residual_q held[16] had +0.437 ns there and +0.165 ns
with the kit's file, which is why flat timing looked like the tightest figure of the design. Both
sign-off configurations now name the kit's files (730808d). With them, the rebuilt partition missed
setup by 0.017 ns at sign-off's slow corner on one endpoint (u_residual held[15] to u_residual_q
held[7]), where the global routes had shown +0.336 ns; the partition's routing repair now keeps 0.4 ns
in hand (49a51bf) and the partition's sign-off slack is +0.449 ns.

Boundary paths, slow corner
---------------------------

View and flat slack in ns of the ten worst paths between registers across the partition edge, both on
sign-off's extraction of each level. Before: release build of d3d1923.

==========  ==========  ========  ================================================================
view        flat        flat -    boundary pin and register
                        view
==========  ==========  ========  ================================================================
0.387       0.205       -0.182    u_part2/prof_addr[1] to u_profiles.g_read[2].data[2]
0.415       0.248       -0.167    u_part2/prof_addr[2] to u_profiles.g_read[2].data[2]
0.557       0.412       -0.145    u_part2/prof_addr[4] to u_profiles.g_read[2].data[2]
0.558       0.392       -0.166    u_part2/prof_addr[0] to u_profiles.g_read[2].data[2]
0.618       0.475       -0.143    u_part2/prof_addr[3] to u_profiles.g_read[2].data[2]
0.715       0.554       -0.161    u_part0/prof_addr[2] to u_profiles.g_read[0].data[12]
0.715       0.537       -0.178    u_part0/prof_addr[1] to u_profiles.g_read[0].data[12]
0.747       0.441       -0.306    u_part3/cfg_rdata[27] to u_chan_access.chan_sum_low[31]
0.758       0.590       -0.168    u_part0/corr_ready to u_router.corr_ready
0.789       0.497       -0.292    u_part2/cfg_rdata[17] to u_chan_access.chan_sum_low[31]
==========  ==========  ========  ================================================================

With the output buffers and loads and a view for each corner, but the router's extraction (release
build of 93c7fd5), three cfg_rdata paths still differed by -0.151 to -0.173 ns, and the check failed.

After: the recorded build of 75b58dd (build/rel4), with OpenROAD's extraction for the views.

==========  ==========  ========  ================================================================
view        flat        flat -    boundary pin and register
                        view
==========  ==========  ========  ================================================================
0.636       0.631       -0.005    u_part0/prof_addr[2] to u_profiles.g_read[0].data[12]
0.666       0.657       -0.009    u_part0/prof_addr[1] to u_profiles.g_read[0].data[12]
0.717       0.711       -0.006    u_part0/prof_addr[0] to u_profiles.g_read[0].data[12]
0.776       0.766       -0.010    u_part2/prof_addr[2] to u_profiles.g_read[2].data[2]
0.805       0.795       -0.010    u_part2/prof_addr[1] to u_profiles.g_read[2].data[2]
0.848       0.846       -0.002    u_part2/prof_addr[0] to u_profiles.g_read[2].data[2]
0.903       0.903       -0.001    u_part3/prof_addr[3] to u_profiles.g_read[3].data[23]
0.985       0.981       -0.004    u_part0/corr_ready to u_router.corr_ready
1.012       1.012       -0.000    u_part0/rst_n from u_clk_reset_sync.stage2
1.043       1.035       -0.008    u_part0/prof_addr[5] to u_profiles.g_read[0].data[12]
==========  ==========  ========  ================================================================

The worst boundary path now has +0.631 ns flat, against +0.205 ns before. Flat timing between
registers gives +0.449 ns setup, equal to the partition's own sign-off slack, where it gave +0.163 ns
against the partition's +0.344 ns on d3d1923. The top's routing repair keeps 0.1 ns in hand instead
of 0.6 ns, and the top's sign-off slack is +0.635 ns setup and +0.067 ns hold.

The fast corner's ten worst hold paths differed by up to -0.063 ns before (corr_data from the router to
u_part2) and +0.001 ns (cmd_data from u_part2 to the merge) after.

What was not run
----------------

The comparison covers paths between registers only. Paths from and to the top's ports are left out,
because their budgets count from the mean clock arrival of the level's registers, which moves once the
partitions are flat. The typical corner is not compared.
