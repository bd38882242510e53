Release 1.5, the 125 MHz grade
==============================

Release 1.5 builds both levels afresh from release 1.4's RTL with clk at 8.0 ns, on release 1.1's
outlines and pin order, and places spare cells in each routed layout with release 1.3's spare stage.
The specification, section 125 MHz speed grade, gives the budgets, and ``make g125`` builds it.

.. image:: trk_part_g125.png
   :width: 240

.. image:: trk_top_g125.png
   :width: 480

The pictures come from ``make g125-pictures`` on the record build (build/rec20). The partition's
spare cells are highlighted.

Trial at 8.0 ns
---------------

``make g125-trial`` timed release 1.4's finished layouts (release build of ea6b928, build/rel19)
with the grade's constraints, in both modes at three corners, and counted each endpoint in one path
class (``scripts/path_classes.tcl``, ``scripts/path_classes_summary.py``). The top met everywhere.
The partition missed in the functional mode at the slow corner only::

  class                     func slow        func typ       func fast
  memory_read               0.321 0/0       3.330 0/0       5.019 0/0
  memory_write              1.105 0/0       3.807 0/0       5.281 0/0
  fire_enables            -0.030 3/50       2.906 0/0       4.588 0/0
  multiplier_lanes        -0.015 2/12       2.888 0/0       4.552 0/0
  reciprocal_norm        -0.114 12/10       2.891 0/0       4.601 0/0
  adder                 -0.127 18/435       2.943 0/0       4.627 0/0
  filter_stages           -0.211 1/69       2.821 0/0       4.554 0/0
  failing endpoints                36               0               0

(worst setup slack in ns, then failing and near endpoints; near is 0 to 0.3 ns; lines of the
partition's setup table of build/rel19/g125_trial/summary.txt)

The worst path is the lock test, whose release 1.4 fix passes four spare gates (0.50 ns). The others
are 28 to 39 cells of selection and arithmetic, captured 0.17 to 0.29 ns earlier than launched. In
the top the closest classes were the register read decode (+0.029 ns), paths out of the partitions
(+0.107 ns) and the observation buffer reads (+0.115 ns). No hold check failed. The bad inputs of
``make g125-trial-bad`` (a SPEF without one net, a summary with one count changed) both fail.

Attempts
--------

Each attempt rebuilt the partition from synthesis in its own build folder. The figures are the
finishing stage's own timing (on OpenROAD's parasitics estimate from the routed DEF) and the cells'
share of the core with the memories, before spares unless stated. Spares add about 14,100 um2
(0.82%).

.. list-table::
   :header-rows: 1
   :widths: 8 36 12 12 14 18

   * - build
     - change
     - setup
     - hold
     - cells
     - utilization
   * - g5
     - release 1.4's RTL synthesized at 8.0 ns, default effort, flow as in release 1.1
     - +0.528 ns
     - +0.072 ns
     - 637,196 um2
     - 54.54%
   * - g6
     - synthesis at high effort
     - +0.370 ns
     - +0.075 ns
     - 624,622 um2
     - 53.81%, 54.63% with spares
   * - g7
     - synthesis at max effort (otherwise as g6)
     - +0.473 ns
     - +0.062 ns
     - 619,035 um2
     - 53.49%
   * - g6r
     - g6, then repair sizes down where slack exceeds the margin, after the clock tree's and the
       global route's setup repair
     - +0.362 ns
     - +0.076 ns
     - 617,132 um2
     - 53.38%, 54.20% with spares

g5 met timing but its cells filled the core past the specification's band of 51.5 to 54.5% once the
spares went in. The cause was repair: setup repair after the clock tree added 2,391 rebuffers
(20,684 um2) and sized up 6,242 um2, against 613 rebuffers (5,019 um2) and 818 um2 in release 1.1,
mostly on the fire enables' fan-out and the lane operands, whose paths missed by up to 0.65 ns at
placement. High effort synthesis gave 2% less area (g6), and max effort another 0.9% (g7) in four
times the synthesis time. g6r keeps high effort and lets the repair of both stages give slack above
its margin (0.10 ns after the clock tree, 0.40 ns on the global routes) back to area
(``repair_timing -recover_power``, ``area_recovery_pct`` in flow/trk_part/settings.tcl, set for the
grade only). That recovered 7,490 um2 for 0.008 ns of the finishing stage's slack. The top met at
its first build with the unchanged top flow: +0.240 ns setup, +0.074 ns hold in the finishing stage.

On g6r, sign-off's slack and electrical checks gave the partition +0.183 ns setup and +0.055 ns hold,
and the top +0.216 ns and +0.067 ns. The partition's whole run then failed only on its bench
(profile_commit: at 8.0 ns the pclk edges fall on four clk phases, and the commit trial's 40-period
search found no start while one of them drifted through its 50 ps edge guard), which the grade's
testbench patch (eco/g125_tb.patch, 7154e8b) mends, and on the record, which a record run writes.

The top's whole run failed on the clock check, and its fix moved two more faults into view, one at a
time. Each fix is set for the grade alone, so releases 1.1 to 1.4 build as before.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - sign-off fault
     - cause
     - fix
   * - clock slew 178.6 ps at spare_c85_dff/CLK, typical corner (at most 150 ps)
     - five clusters chose one clock leaf of a single register driven by a buf_1
     - one spare register a leaf (``spare_leaf_spares`` in flow/spare/plan.tcl); 23 spare registers
       at the top, 21 at the partition
   * - scan_out[26] buffer, 313.9 fF on a buf_1 (at most 300 fF)
     - the rebuilt top routed the output 1.6 mm around the west memory pair
     - every top output leaves through a buf_4 (``top_output_buffer_cell``)
   * - setup -0.116 ns, u_clk_reset_sync.stage2 to u_part3/rst_n
     - the reset path to the far partition read 0.20 ns less in sign-off than on the flow's routes,
       against the 0.10 ns margin of the route stage
     - the top's repair on the global routes keeps 0.30 ns for the grade (``route_setup_margin``)

After these (4f0d2ad) the top's whole run on g6r failed only on its levels check, which reads the
partition's verdict, and on the record, and the partition's only on the record. Every item of both
runs passed otherwise. Release 1.4's partition path through the lock test's spare gates is gone: the
new threshold is synthesized into the compare.

Record run
----------

The record run of ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=2 TOOL_THREADS=8`` ran at
4f0d2ad from a clean checkout in a fresh build folder (build/rec20). It built every release's layouts,
then gave SIGNOFF PASS for all ten configurations in order, and wrote release 1.5's figures to
runs/signoff.csv (ab31ad1). The rows of releases 1.1 to 1.4 came out unchanged, and their eight GDS
equal those of their release builds (86dfd701, ccd95d71, 7de5df98, e9b0c440, 738cfa34, bb72025d,
ce02fd48, 6d667ea0). Release 1.5's GDS (90c43362 and 1440d45c) equal the trial build g6r's.

::

  SIGNOFF PASS trk_part_g125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS trk_top_g125: 30 passed; not applicable: frozen, rebuilt, faults, record

runs/paths_1_5.txt holds the worst setup path of each level. The partition's runs from a fire enable
(u_filter.fire[52]) into lane 0's partial product register, +0.183 ns. The top's is the observation
buffer read that the review named (G3): bank 0 of buffer 0 is clocked at 3.70 ns, 0.60 ns after its
read register's gated clock, and its 6.78 ns clock-to-output leaves +0.118 ns.

.. list-table:: Release 1.5 (record run, build/rec20) against release 1.4 (release run, build/rel19)
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - trk_part_g125 [trk_part_metal]
     - trk_top_g125 [trk_top_metal]
   * - clk period
     - 8.0 ns [8.695 ns]
     - 8.0 ns [8.695 ns]
   * - setup slack, slow corner
     - +0.183 ns [+0.484 ns]
     - +0.118 ns [+0.724 ns]
   * - hold slack, fast corner
     - +0.055 ns [+0.076 ns]
     - +0.062 ns [+0.055 ns]
   * - standard cells at synthesis
     - 28,402 [28,899]
     - 13,733 [13,907]
   * - standard-cell area, routed
     - 631,137 um2 [629,903]
     - 396,160 um2 [394,363]
   * - utilization
     - 54.19% [54.12%]
     - n/a
   * - power, workload, typical corner
     - 8.80 mW [8.19 mW], +7.4%
     - 39.40 mW [36.61 mW], +7.6%
   * - energy of the workload
     - 5,652 nJ [5,591 nJ]
     - 25,307 nJ [24,997 nJ]
   * - static drop, worst rail
     - 0.025% [0.032%]
     - 0.047% [0.034%]
   * - die area
     - 1,743,406 um2
     - 9,457,174 um2

The clock alone adds 8.7% to dynamic power. The partition's power rises 7.4% and the workload's energy
1.1%, since the workload ends 6% sooner at 125 MHz.

The record run then passed the project checks of every release. Those of release 1.5 (``make
g125-checks``) gave the figures that runs/checks.rst, section Release 1.5, lists for the trial build,
line for line: both netlists equivalent, both LEF views' pins as release 1.4's, flat timing +0.117 ns
setup and +0.055 ns hold, boundary paths within 0.008 ns, utilization 54.19%, spare clusters within
129.9 and 126.2 um, 0 strict antenna markers. The run took 204 minutes and ended with exit 0.

Not run for release 1.5: the kit's extra DRC rules on the top's GDS (the top's configuration runs the
main rules, as for every release; the partition's own runs include them), density and fill, and
``make survivors`` against the grade's bench (the two surviving mutants of the partition are the
same two as in every release).

Release run
-----------

The release run of ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=2 TOOL_THREADS=8`` started from
a clean checkout of 2bd789d in a fresh build folder (build/rel20). Before its release 1.5 runs began,
ab31ad1 was pulled into it, which adds release 1.5's rows to runs/signoff.csv; the commits between
change only runs/ and documents. It gave SIGNOFF PASS under --release for all ten configurations,
with every recorded figure within 2% and all ten GDS equal to the record build's::

  SIGNOFF PASS trk_part_g125: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS trk_top_g125: 31 passed; not applicable: frozen, rebuilt, faults

runs/signoff_trk_part_g125.txt and runs/signoff_trk_top_g125.txt hold the check lines of these two
runs. The project checks of every release then passed in the same run, release 1.5's with the
record build's figures, and the run ended with exit 0 after 168 minutes. A second call of ``make
g125-checks`` on the same build, made while the checks of the earlier releases ran, passed as well.
