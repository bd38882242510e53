Release 1.3 spare cells
=======================

Release 1.3 places clusters of spare cells in free sites of release 1.2's routed databases of both
levels and recovers two margins, so that a later fix can be made in the metal and via layers. The
specification, section Release 1.3 spare cells, derives the cluster mix, the 150 um spacing and the
goals. ``make spares`` runs ``flow/spare/spares.tcl`` on each level's release 1.2 database and then the
level's finishing stage, which puts the fill back.

.. image:: trk_part_spare.png
   :width: 240

.. image:: trk_top_spare.png
   :width: 480

The pictures (``make spare-pictures``, record build of c2ef96b) highlight every cell that release 1.3
added: the clusters, the spare registers among their clock leaves, and the margin cells (the
partition's delay cells along its south pins, the top's buffers in the register file's band).

Method
------

The stage reads the start database with release 1.2's extracted parasitics of each corner, removes
the fill and locks every start cell. The level's margin file (``flow/spare/trk_part.margin.tcl`` and
``trk_top.margin.tcl``) reads its paths and buffers them. Registers are counted in squares of a 140 um
grid, and each square that holds registers gets a cluster at their centroid (two where it is dense).
A spare register joins the ungated clock leaf with room whose registers lie nearest the cluster, and
is placed among them. The detailed placer legalizes the new cells into free sites, the stage checks
that no start cell moved or changed, ties every spare input to the cluster's tielo and marks the
spares dont_touch. Only the tie nets, the clock leaves that gained a register and the margin cells'
nets lose their wires; incremental global routing and detailed routing then route them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - spare stage (trial build w17, bb661bd)
     - trk_part
     - trk_top
   * - clusters, spare registers
     - 93, 46
     - 98, 26
   * - spare cells
     - 1,162
     - 1,202
   * - margin cells
     - 107 delay cells (61 corr_data, 31 cfg_wdata, 7 cfg_addr, 5 scan_in, 3 cfg_op)
     - 35 sg13g2_buf_4 on decode nets of 62 to 626 um
   * - nets routed again (stage count)
     - 343
     - 184
   * - cells_added, nets_rerouted (sign-off frozen)
     - 1,176, 744
     - 1,139, 515
   * - cells moved, resized, removed
     - 0, 0, 0
     - 0, 0, 0
   * - routing violations, antenna violations
     - 0, 0
     - 0, 0
   * - largest distance from a register to its nearest cluster
     - 125.4 um (limit 150)
     - 105.0 um (limit 150)

Sign-off's cells_added counts fewer cells than the stage adds, since a cell with no connected signal
pin, such as an unused tiehi, is not counted. The goals rest on the stage's count.

At the top, the register file sits in the band east of the west memory pair, where release 1.2 had no
free site within 12 rows. With the fill removed, the band held free sites for clusters within 100 um
of all 228 register-file registers: nearest cluster 3.0 to 98.5 um, median 44.3 um (spare report of
the checks, SPARE_FOCUS u_regs.*).

Margins
-------

The partition's worst hold path in release 1.2 started at an input port, not at rst_n as it was
listed: corr_data[23] through input buffer input13162 (sg13g2_buf_1) to
u_queue.g_entry[1].data[23], +0.045 ns at the fast corner, the capture clock arriving 0.086 ns after
the port's reference register. rst_n itself had +0.131 ns. The stage puts a sg13g2_dlygate4sd1_1
after each input port but rst_n whose hold slack is under 0.15 ns on the start database's parasitics.
The worst hold path is then a register-to-register path (u_filter.u_phase_correction to
u_filter.cmd_data[8]).

The top's worst setup path in release 1.2 ran from u_apb_target.reg_wdata[0] through the rewritten
operation-code decode to u_regs.reg_rdata[23], +0.344 ns: _12417_ (sg13g2_nand3_1) drove 110 fF with a
slew of 1.49 ns (1.27 ns) and rebuffer9551 (sg13g2_inv_1) 114 fF (1.34 ns). A first rule buffered the
single-drive gates on nets over 150 um of paths under 0.8 ns (20 buffers) and reached +0.527 ns, with
_12489_ (nand2_1, 87 fF) and _13700_ (nand4_1, 52 fF, 0.91 ns) still on the worst path. With 60 um,
35 buffers, the top reached +0.726 ns, against release 1.1's +0.802 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - sign-off figure (slack and electrical run)
     - release 1.2
     - trial 1.3
     - change
   * - trk_part setup, slow
     - +0.568
     - +0.568
     - 0.000
   * - trk_part hold, fast
     - +0.045
     - +0.076
     - +0.031
   * - trk_top setup, slow
     - +0.344
     - +0.726
     - +0.382
   * - trk_top hold, fast
     - +0.054
     - +0.055
     - +0.001

Trials
------

The first trials hung each spare register on the nearest leaf-named clock net with room, up to 400
and then 200 um from its cluster. Nets named clkbuf_leaf also drive buffers of the tree's lower
levels, and the spares' loads delayed such a leaf by 0.030 ns, which made u_filter.fire[48] launch
0.054 ns later: the partition's setup fell to +0.521 ns. Leaves of registers only, with the register
at the cluster, still cost 0.025 ns (+0.543 ns). Placing the register among its leaf's registers, so
that its clock wire is short, held +0.568 ns. Clusters without such a leaf within 100 um have no
register (47 at the partition, 72 at the top).

The first hold selection used placement estimates of the parasitics, found 87 inputs and missed ports
that the extracted parasitics put under 0.1 ns; hold rose only to +0.061 ns in the flow. Reading
release 1.2's extracted parasitics and a 0.15 ns threshold found 108, rst_n among them. With the
delay cell on rst_n, the boundary check of the checks failed: the partition's timing view read 1.096 ns
at u_part1/rst_n from the top's reset synchronizer, flat timing 1.445 ns (+0.349 ns, tolerance 0.1
ns). rst_n had +0.131 ns of hold, above the partition's worst after the fix, so it keeps its direct
path; the check then passed (-0.006 ns slow, +0.007 ns fast).

In the first runs the margin buffers moved one locked start cell by 0.48 um: the buffer insertion
legalized its neighbours before the start cells were locked. The stage now locks them first and stops
if any start cell moves.

The equivalence check of the spare partition did not decide within its 900 s budget: the spare
registers have no partner in the RTL. The project's proof now drops the spares whose outputs reach no
load from its copy of the netlist (``scripts/drop_spares.py``); sign-off's own equivalence check
passed on the full netlist.
