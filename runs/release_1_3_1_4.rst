Releases 1.3 and 1.4
====================

Release 1.3 adds spare cells and recovers two margins on release 1.2's routed databases
(runs/spares_1_3.rst), and release 1.4 is a metal-only fix on release 1.3's (runs/metal_1_4.rst).
``make signoff`` builds every release's layouts first (``make layouts``), runs the whole sign-off of
the partition and the top of releases 1.1, 1.2, 1.3 and 1.4, and then the project's checks on each
release's layouts, each release in a folder of its own.

Record run
----------

The record run started as ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=2 TOOL_THREADS=8`` on a
clean clone of c2ef96b in a fresh build folder (build/rec17). It built all layouts in 11 minutes and
signed off releases 1.1, 1.2 and 1.3, then stopped at trk_part_metal: the clean build had no patched
sources and no patched synthesis of release 1.4, because the metal stage reads neither (``design: 20
named files do not exist: build/metal/src/rtl/trk_pkg.sv ...``). 3ccd266 makes ``make metal-eco``
build them first. The run was resumed in the same build at that commit: ``make metal-synth``, which
left the layouts as they were, then the sign-off of trk_part_metal and trk_top_metal with --record.

``make checks`` passed on release 1.1's layouts. The ECO and spare checks then failed their Liberty
check (``8 of 772 port figures are missing or off by more than 20 ps``, scan_out[6] +89 ps): all
checks wrote to build/checks, and the top's timing figures that the base checks had written were newer
than the ECO and spare layouts, so make compared their views with release 1.1's design. 3c5e80b gives
each release's checks a folder of their own, and ``make eco-checks``, ``make spare-checks`` and ``make
metal-checks`` were run again at that commit. The release run is to run whole from a later commit.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - configuration
     - result
     - setup, hold (ns)
     - frozen figures
   * - trk_part (1.1)
     - SIGNOFF PASS, 29 checks
     - +0.568, +0.047
     -
   * - trk_top (1.1)
     - SIGNOFF PASS, 30 checks
     - +0.802, +0.054
     -
   * - trk_part_eco (1.2)
     - SIGNOFF PASS, 30 checks
     - +0.568, +0.045
     - 63 added, 287 nets
   * - trk_top_eco (1.2)
     - SIGNOFF PASS, 31 checks
     - +0.344, +0.054
     - 15 added, 310 nets
   * - trk_part_spare (1.3)
     - SIGNOFF PASS, 30 checks
     - +0.568, +0.076
     - 1,176 added (at most 1,316), 744 nets (at most 1,200)
   * - trk_top_spare (1.3)
     - SIGNOFF PASS, 31 checks
     - +0.726, +0.055
     - 1,139 added (at most 1,309), 515 nets (at most 798)
   * - trk_part_metal (1.4)
     - SIGNOFF PASS, 30 checks (resumed)
     - +0.484, +0.076
     - 0 added, removed, moved, resized; 13 nets (at most 36)
   * - trk_top_metal (1.4)
     - SIGNOFF PASS, 31 checks (resumed)
     - +0.724, +0.055
     - 0 added, removed, moved, resized; 7 nets (at most 21)

Every configuration's figures went to runs/signoff.csv. The GDS of releases 1.1 and 1.2 equal those
of release 1.2's release build (build/rel12) for both levels (SHA-256 86dfd701, ccd95d71, 7de5df98,
e9b0c440, by their first eight digits), so the frozen sources and release 1.2's patches still rebuild
them. The spare GDS equal the trial build's (738cfa34, bb72025d).

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (sign-off, record run)
     - release 1.2
     - release 1.3
     - release 1.4
   * - partition setup, hold (ns)
     - +0.568, +0.045
     - +0.568, +0.076
     - +0.484, +0.076
   * - top setup, hold (ns)
     - +0.344, +0.054
     - +0.726, +0.055
     - +0.724, +0.055
   * - partition power, top power, workload (mW)
     - 7.93, 35.44
     - 8.19, 36.61
     - 8.19, 36.61
   * - static IR drop, partition and top
     - 0.032%, 0.034%
     - 0.032%, 0.034%
     - 0.032%, 0.034%
   * - mutants caught, partition and top (controls)
     - 28/30 (20/20), 26/30 (20/20)
     - the same, same survivors
     - 28/30 (20/20), 26/30 (20/20), same survivors
   * - coverage, lines and branches, partition and top
     - 99.43/98.94, 99.58/99.20
     - the same
     - 99.43/98.94, 99.58/99.20
   * - bench: burst, interval, latency, partition-major (cycles)
     - 4,131 / 32 / 62 / 15,855
     - the same
     - the same
   * - DRC, LVS, antennas, routing
     - clean
     - clean
     - clean

The power rises by 0.26 mW at the partition, almost all sequential: the 46 spare registers' clock pins
switch every cycle on their leaves, although their outputs hold 0. Leakage grows by 0.2 uW. The top's
figure counts four partitions and its own 26 spare registers (+1.17 mW). The partition's setup slack
in release 1.4 falls by 0.084 ns on the phase lock path through the spare OR2, within the 0.58 ns that
the specification allows a two-input spare at 150 um.

Scan chains and the memory inventory are unchanged: the scan shift check passes on the same chains
(6 of 4,787 flops and 32 of 22,447), the spare registers stay off them, and every netlist holds twelve
512x64 SRAMs in all.

Project checks
--------------

``make checks`` (release 1.1), ``make eco-checks``, ``make spare-checks`` and ``make metal-checks``
passed in the record build after the resumption; each ran on its own release's layouts. The figures
of releases 1.3 and 1.4:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - release 1.3
     - release 1.4
   * - equivalence with the RTL (project)
     - both levels proved (release 1.2's patched RTL)
     - both levels proved; release 1.3's netlists NOT-EQUIVALENT
   * - four-state reset simulation
     - PASS, 35 control outputs known
     - PASS, with the reset bench's patched ID
   * - scan shift
     - 6 chains of 4,787 flops, 32 of 22,447
     - the same
   * - partition utilization, routed
     - 54.12% (51.5% to 54.5%)
     - 54.12%
   * - grid currents, partition and top
     - worst 18.6% and 22.8% of the limit
     - the same
   * - flat timing between registers, func
     - slow setup +0.569 ns, fast hold +0.076 ns
     - slow setup +0.484 ns, fast hold +0.076 ns
   * - boundary paths, view against flat
     - -0.006 ns slow, +0.007 ns fast
     - the same
   * - floorplans, views, delivered SDC, GDS structures, TM2
     - PASS (the spare registers counted off the chains)
     - PASS
   * - spare report
     - 125.4 um and 105.0 um against 150 um; bad input (release 1.2's partition) fails
     - the same
   * - layers changed
     -
     - Via1 to Via4, Metal2 to Metal5; Metal1, TopVia1, TopMetal1 (and the top's TopVia2, TopMetal2)
       unchanged

The excerpts in runs/signoff_trk_part_spare.txt, signoff_trk_top_spare.txt,
signoff_trk_part_metal.txt and signoff_trk_top_metal.txt are taken from each run's report.json
(``scripts/report_excerpt.py``).

``make checks-bad`` then ran on release 1.4's layouts (``make metal-run ECO_TARGETS=checks-bad``) and
caught all 28 planted faults, after the scan fault was moved off the spare registers (runs/checks.rst).
At 1d4b25c it ran on release 1.2's and release 1.3's layouts of the same build (``make eco-run`` and
``make spare-run`` with ``ECO_TARGETS=checks-bad``) and caught all 29 planted faults on each, the
strict antenna check's among them.

The strict antenna check (``make check-antennas``, added at aad56a8 and run by ``spare-checks`` and
``metal-checks`` from then on) ran the kit's antenna deck, with each diode counted only from the metal
that joins it, on the top's merged GDS of release 1.3 and of release 1.4 in the record build: 0
markers in 31 rules on both (16 minutes each on one core). Both runs used the working tree just before
aad56a8, whose files differ from it at most in the wording of the PASS line. The same rewritten deck,
run by hand on release 1.4's partition GDS, also found no marker (8 minutes). The second release run
below ran it in the checks of releases 1.3 and 1.4, with the same result.

Hand-off
--------

``make handoff`` collected release 1.4's views of both levels in build/rec17/handoff (27 files: GDS,
LEF, Liberty and SPEF at three corners, netlist, DEF, SDC by mode and pin order of each level), with
the memory inventory (12 RM_IHPSG13_1P_512x64_c2_bm_bist, PASS). ``make handoff-spare``,
``make handoff-eco`` and ``make handoff-base`` collect releases 1.3, 1.2 and 1.1 in the same form;
they were not run on this build.

Release run
-----------

The first release run, ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=2 TOOL_THREADS=8`` on a
clean clone of 7c1c503 in a fresh build folder (build/rel17), gave SIGNOFF PASS under --release for
seven of the eight configurations and was stopped, with the session, during trk_top_metal's run; its
checks did not run. It was not resumed.

The release run was then made whole with the same command on a clean clone of 6fa204f in a fresh
build folder (build/rel18). Since 7c1c503 that commit changes only ``make checks-bad``'s scan fault,
runs/ and the README. It built every release's layouts in 8 minutes and ended after 81 minutes, exit
0, with SIGNOFF PASS under --release for all eight configurations, every recorded figure within 2% of
runs/signoff.csv:

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - configuration
     - result (--release)
     - setup, hold (ns)
     - record check
   * - trk_part (1.1)
     - SIGNOFF PASS, 30 checks
     - +0.568, +0.047
     - 20 of 20
   * - trk_top (1.1)
     - SIGNOFF PASS, 31 checks
     - +0.802, +0.054
     - 21 of 21
   * - trk_part_eco (1.2)
     - SIGNOFF PASS, 31 checks
     - +0.568, +0.045
     - 20 of 20
   * - trk_top_eco (1.2)
     - SIGNOFF PASS, 32 checks
     - +0.344, +0.054
     - 21 of 21
   * - trk_part_spare (1.3)
     - SIGNOFF PASS, 31 checks
     - +0.568, +0.076
     - 20 of 20
   * - trk_top_spare (1.3)
     - SIGNOFF PASS, 32 checks
     - +0.726, +0.055
     - 21 of 21
   * - trk_part_metal (1.4)
     - SIGNOFF PASS, 31 checks
     - +0.484, +0.076
     - 20 of 20
   * - trk_top_metal (1.4)
     - SIGNOFF PASS, 32 checks
     - +0.724, +0.055
     - 21 of 21

Setup is the slow corner's and hold the fast corner's, in the functional mode. The checks of every
release then passed (``make checks``, ``eco-checks``, ``spare-checks``, ``metal-checks``) with the
record build's figures: equivalence of the spare and metal netlists and release 1.3's netlists failing
release 1.4's proof, reset, scan shift, utilization (53.12% in 1.1, 53.15% in 1.2, 54.12% in 1.3 and
1.4), grid currents, TopMetal2 spacing, flat timing (func slow setup +0.568, +0.343, +0.569 and
+0.484 ns), floorplans, boundary paths (within 0.007 ns), views, delivered SDC, GDS structures and the
spare report. runs/signoff_trk_top_metal_release.txt is the excerpt (``scripts/report_excerpt.py``) of
trk_top_metal's report from this run. ``make handoff`` then collected release 1.4 (build/rel18/handoff,
27 files, memory inventory PASS); every file equals the record build's, the SPEF apart from the date
in their header.

The GDS of all eight layouts are equal between the record and both release builds (SHA-256, first
eight digits): trk_part 86dfd701, trk_top ccd95d71, trk_part_eco 7de5df98, trk_top_eco e9b0c440,
trk_part_spare 738cfa34, trk_top_spare bb72025d, trk_part_metal ce02fd48, trk_top_metal 6d667ea0.
Releases 1.1 and 1.2's equal those of their own release builds.

A second release run, with the same command on a clean clone of ea6b928 in a fresh build folder
(build/rel19), ran the checks added since: the strict antenna check (aad56a8) and the reset sweeps
(69e9a58). It built the layouts in 7 minutes, gave SIGNOFF PASS under --release for all eight
configurations with the same checks, figures and record results as build/rel18, and ended after 116
minutes, exit 0, with every release's checks passed: the reset sweeps on all four releases' RTL (1,597
offsets, 20 random resets) and the strict antenna check on the top of releases 1.3 and 1.4 (0 markers
in 31 rules each). Its eight GDS equal those above. ``make checks-bad`` then ran in the same build on
the layouts of every release (``make checks-bad``, then ``eco-run``, ``spare-run`` and ``metal-run``
with ``ECO_TARGETS=checks-bad``) and caught all 30 planted faults of each, the reset sweeps' and the
strict antenna check's included.

The top's configurations run the kit's main DRC rules (590), as release 1.1's and 1.2's do; the
partition's runs include the extra rules. Copies of trk_top_spare.toml and trk_top_metal.toml with
extra_rules = true, run with --only drc on the record build's top GDS (which equal both release
builds'), passed with 862 rules: 3 of 3 items in 1,487 s and 1,468 s. Density rules and metal fill were
not run at either level.
