Release 1.2
===========

Release 1.2 is commit d676078. It is release 1.1 with the channel status operation added by a
functional ECO on both levels' routed databases (runs/eco_1_2.rst). Two runs of ``make signoff`` made
it, each from a clean checkout in a fresh build folder. Each rebuilt release 1.1 from synthesis to GDS
and ran the whole sign-off of trk_part and trk_top, then built the ECO layouts from release 1.1's
routed databases, ran the whole sign-off of trk_part_eco and trk_top_eco, and ran ``make checks`` on
the ECO layouts.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 16 16 16 16

   * - run
     - commit
     - build
     - trk_part
     - trk_top
     - trk_part_eco
     - trk_top_eco
   * - record
     - a410b6d
     - build/rec12
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks, after a resume (below)
     - SIGNOFF PASS, 30 checks, figures written to runs/signoff.csv
     - SIGNOFF PASS, 31 checks, figures written to runs/signoff.csv
   * - release
     - d676078
     - build/rel12
     - SIGNOFF PASS under --release, 30 checks, record 20 of 20
     - SIGNOFF PASS under --release, 31 checks, record 21 of 21
     - SIGNOFF PASS under --release, 31 checks, record 20 of 20
     - SIGNOFF PASS under --release, 32 checks, record 21 of 21

The record run was ``make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8`` and the release run
``make signoff SIGNOFF_FLAGS=--release TOOL_THREADS=8``. In the record run Yosys crashed inside
trk_top's mutant check while it read the RTL (a segmentation fault in its OPT_CLEAN pass), which ended
that run after trk_part had passed. It was resumed in the same build with ``make top-signoff``,
``make eco-views``, the ECO partition's and then the ECO top's sign-off and ``make eco-checks``, each
with --record, and the top's mutant check passed there and in the release run. The release run ran
whole without a stop.

Both builds gave the same GDS of every level (SHA-256 equal: trk_part 86dfd701, trk_top ccd95d71,
trk_part_eco 7de5df98, trk_top_eco e9b0c440, by their first eight digits), and release 1.1's GDS of both
levels equal those of release 1.1's own release build (build/rel11), so the frozen sources still
rebuild release 1.1. The ECO configurations' [frozen] tables start from release 1.1's routed DEF of
each level and keep its ports, pins, pin order, outline, placement and clock tree; the top's levels
check read the ECO partition's passing run of the same build.

Sign-off report lines
---------------------

The whole output of each release run is in runs/signoff_trk_part.txt, signoff_trk_top.txt,
signoff_trk_part_eco.txt and signoff_trk_top_eco.txt. The lines that the ECO adds:

::

  PASS  frozen       7 of 7 items passed            trk_part_eco, frozen.except allows 2 changes
  PASS  goals        3 of 3 items passed            trk_part_eco: cells_added 63 (at most 66),
                                                    nets_rerouted 287 (at most 369), die area
  SIGNOFF PASS trk_part_eco: 31 passed; not applicable: rebuilt, levels, faults
  PASS  frozen       7 of 7 items passed            trk_top_eco, frozen.except allows 1 change
  PASS  levels       1 of 1 items passed            trk_part_eco's run of this build
  PASS  goals        5 of 5 items passed            trk_top_eco: cells_added 15 (at most 24),
                                                    nets_rerouted 310 (at most 400), bench figures
  SIGNOFF PASS trk_top_eco: 32 passed; not applicable: rebuilt, faults

Hand-off
--------

``make handoff`` then collected release 1.2's views of both levels in build/rel12/handoff, with the
memory inventory (12 RM_IHPSG13_1P_512x64_c2_bm_bist, memory inventory PASS). Against release 1.1's
hand-off (build/rel11/handoff) the partition's LEF is equal, the top's LEF differs in the antenna
figures of eight pins, and the delivered SDC files differ only in the reference pins of the port
delays. ``make handoff-base`` collects release 1.1's views in the same form (run on the trial build).

Project checks on the ECO layouts
---------------------------------

``make eco-checks`` ran last in both runs and passed. Its first step proved both ECO netlists equal to
the patched RTL (the equivalence check, exit 0, EQUIVALENT). Lines of the release run:

::

  reset check: PASS, 35 control outputs known in 1437 clk and 624 pclk cycles from reset
  scan shift: PASS, 6 chains of 4787 flops in all (longest 798), 4795 bits checked in 1596 shifts
  scan shift: PASS, 32 chains of 22447 flops in all (longest 798), 28657 bits checked in 1596 shifts
  utilization: PASS, 53.15% on the routed partition, against 51.5% to 54.5%
  grid currents: PASS, 423388 resistors within their DC limits, worst 18.6% of the limit on Metal1
  grid currents: PASS, 564184 resistors within their DC limits, worst 22.8% of the limit on Metal1
  tm2 spacing: PASS, no TopMetal2 shape within 5 um of a line wider than 5 um over more than 50 um
  flat timing: PASS, mode func, 4 partitions, extracted parasitics, between registers:
    slow setup 0.343 ns, slow hold 0.277 ns, fast setup 5.247 ns, fast hold 0.076 ns
  partition floorplan: PASS, 32 items on the routed trk_part.def
  top floorplan: PASS, 17 items on trk_top.def
  boundary timing: PASS, slow: 10 paths, largest difference -0.007 ns (flat minus view)
  boundary timing: PASS, fast: 10 paths, largest difference +0.000 ns (flat minus view)
  lef check: PASS, the abstract matches the routed top
  liberty check: PASS, slow view within 20 ps of the timer in 772 port figures
  liberty check: PASS, fast view within 20 ps of the timer in 772 port figures
  sdc check: PASS (both levels, both modes, every port and register within 0.001 ns)
  gds structures: PASS, trk_part.gds 219 structures and trk_top.gds 236, each once

What the release bars leave out
-------------------------------

* The top's configuration runs the kit's main DRC rules, as release 1.1's does; the partition's runs
  include the extra rules. A copy of trk_top_eco.toml with extra_rules = true, run with --only drc on
  the release build's top GDS, passed (3 of 3 items, 1,366 s).
* Density rules and metal fill were not run at either level.
* ``make checks-bad`` was not run on the ECO build; release 1.1's run caught all 28 planted faults.
* The rtl check rests on random cycles for 821 of the partition's compare points (the multiplier
  lanes' partial products); the equivalence check proves both ECO netlists whole.
