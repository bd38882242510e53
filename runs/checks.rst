Project checks on the release build
===================================

``make checks`` ran on the release build of release 1.1 (commit dd0df33, build/rel11), after both
whole sign-off runs, so the grid-current check read sign-off's own current files, and flat timing and
the boundary check its extracted parasitics. It passed the same way on the record build of b54953f
(build/rec11). ``make checks-bad``, which plants faults for each check and requires each to fail on
its own line, ran on the record build: all 28 planted faults were caught (eleven of them in the top's
floorplan, two in the partition's, three in the delivered SDC, two in the top's LEF). Where release 1.0's
figure (commit bd58b43, build/rel5) differs, it follows in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - check
     - result
     - figure
   * - four-state reset simulation, RTL and synthesized netlists
     - PASS
     - 35 control outputs known in every cycle after both resets at their minimum lengths
   * - scan shift, routed partition
     - PASS
     - 6 chains, 4,787 flops, longest 798
   * - scan shift, routed top
     - PASS
     - 32 chains, 22,447 flops, longest 798
   * - partition utilization, routed
     - PASS
     - 53.12% against 51.5% to 54.5% (53.34%)
   * - grid currents, partition
     - PASS
     - worst 18.6% of the DC limit (Metal1) (22.0%)
   * - grid currents, top
     - PASS
     - worst 22.8% of the DC limit (Metal1) (21.4%)
   * - TopMetal2 spacing (TM2.bR), top GDS
     - PASS
     - widest TopMetal2 line 4.80 um, so the rule never applies
   * - flat timing, func, between registers
     - PASS
     - slow setup +0.568 ns, fast hold +0.075 ns (+0.449 and +0.073 ns)
   * - flat timing, shift, between registers
     - PASS
     - slow setup +31.873 ns, fast hold +0.076 ns (+31.754 and +0.073 ns)
   * - floorplan, routed partition
     - PASS
     - 32 items, among them the outline's die, 400 pins on the south edge and signals on Metal2 to
       Metal5 only (31 items)
   * - floorplan, routed top
     - PASS
     - 17 items: 1.600:1 outline of the settings' die, channels of 29.76 um, 242 south pins in file order, 150 west pins,
       signals on Metal2 to TopMetal1, straps on TopMetal1 and TopMetal2, memory banks in place
   * - boundary paths, view against flat
     - PASS
     - largest difference -0.007 ns at the slow corner and +0.000 ns at the fast one, within 0.1 ns
       (-0.010 and +0.001 ns)
   * - top LEF read back
     - PASS
     - die size, 394 pins on their edges and layers, Metal1 to TopMetal2 closed over the outline
   * - top Liberty against the routed top
     - PASS
     - 772 port figures at the slow and at the fast corner, each within 20 ps
   * - delivered SDC
     - PASS
     - 1,600 port slacks per partition mode and 1,564 per top mode equal to the flow's within 1 ps
   * - GDS structures
     - PASS
     - 219 structures in the partition's GDS and 236 in the top's, each defined once

Flat timing between registers reads the same worst setup slack as the partition's own sign-off
(+0.568 ns), since the flow, the views and sign-off read the same Liberty and the partition's outputs
are buffered for the top's load (boundary_timing.rst). The top's ports are printed by flat timing and
do not decide its verdict, because the port budgets count from the mean clock arrival of the top's own
registers while the flat mean also holds the partitions' registers.

The memory inventory of the final netlists gives twelve RM_IHPSG13_1P_512x64_c2_bm_bist (two in each
partition, four in the top's own netlist) and no 1024x64.

Release 1.2
-----------

``make checks`` ran on the ECO layouts of release 1.2 as the last step of ``make signoff``, in the
record build of a410b6d (build/rec12) and in the release build (build/rel12), after the ECO
configurations' whole sign-off runs. Before them ``make eco-equivalence`` proved both ECO netlists
equal to the patched RTL, and ``make eco-equivalence-bad`` showed release 1.1's routed top failing
that proof (NOT-EQUIVALENT). The figures below are the record build's; the release build's lines are
in runs/release_1_2.rst.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - check
     - result
     - figure
   * - four-state reset simulation, patched RTL and its synthesis
     - PASS
     - 35 control outputs known after both resets
   * - scan shift, ECO partition and ECO top
     - PASS
     - 6 chains of 4,787 flops and 32 chains of 22,447 flops, in release 1.1's order
   * - partition utilization, routed
     - PASS
     - 53.15%
   * - grid currents, partition and top
     - PASS
     - worst 18.6% and 22.8% of the limit, on Metal1
   * - TM2.bR
     - PASS
     - widest TopMetal2 line 4.80 um
   * - flat timing, four partitions, extracted
     - PASS
     - func: slow setup +0.343 ns, fast hold +0.076 ns (release 1.1: +0.568, +0.075)
   * - boundary paths, view against flat
     - PASS
     - -0.007 ns slow, +0.000 ns fast
   * - floorplans, routed partition and top
     - PASS
     - every item, outline 1.1e
   * - views: top LEF, top Liberty at slow and fast
     - PASS
     - 394 pins; 772 port figures within 20 ps
   * - delivered SDC
     - PASS
     - every port and register within 0.001 ns of the flow
   * - GDS structures
     - PASS
     - 219 in the partition, 236 in the top, each once

Flat timing's worst setup slack between registers is now the top's (+0.343 ns, the rewritten decode
path), where in release 1.1 it was the partition's. ``make checks-bad`` was not run on release 1.2's
build; its planted faults are those of release 1.1, whose run caught all 28.

Releases 1.3 and 1.4
--------------------

``make signoff`` now runs the checks on each release's layouts, each release in a folder of its own
(build/checks, checks/eco, checks/spare and checks/metal), with the spare report on releases 1.3 and
1.4 and release 1.3's netlists failing the equivalence proof against release 1.4's RTL. The record
build's results are in runs/release_1_3_1_4.rst, section Project checks. ``make checks-bad`` on
release 1.4's layouts of the record build (``make metal-run ECO_TARGETS=checks-bad``) caught all 28
planted faults. Its first run did not catch the scan fault: the fault tied the first SCD pin of the
netlist low, which was a spare register's and already tied, so it now ties the first chain flop's.

Strict antennas
---------------

``make check-antennas`` runs the kit's antenna deck on the top's merged GDS, rewritten at run time so
that a protection diode excuses only the metals from the one that joins it. The deck as it stands
credits a diode to every metal of its net, so a partition input whose diode the top joins only by a
higher metal, or a gate that a partition output reaches that way, passes it and sign-off's antenna
check although the lower metals were etched with no diode on the net. The make rule fails if any of
the three rewrites no longer applies to the kit's deck, and scripts/antenna_markers.py passes only on a
report of the named cell that holds the deck's rules and no marker. ``check-antennas-bad`` builds a
small layout from the kit's cells (scripts/antenna_bad_gds.py): an inverter's input on a 2,000 um
Metal2 wire, with an sg13g2_antennanp joined to it only through Metal3. The kit's deck as it stands
passed that layout (0 markers, run by hand); the check fails it with 12 markers (Ant.b from Metal2 to
TopMetal2, two gates each).

On the record build (build/rec17), the top of release 1.3 and of release 1.4 gave 0 markers in 31
rules, 16 minutes each on one core, and so did the release run at ea6b928 (build/rel19). ``spare-checks``
and ``metal-checks`` run it; ``make checks-bad``
runs the bad input, and caught it with the other 28 planted faults on release 1.2's and release 1.3's
layouts of the record build (runs/release_1_3_1_4.rst, section Project checks). In the release build
of ea6b928 (build/rel19), ``make checks-bad`` caught all 30 planted faults, those of the reset sweeps
and of this check included, on the layouts of each of releases 1.1 to 1.4.

Reset sweeps
------------

``make check-reset-sweeps`` simulates the RTL with a self-checking bench (tests/reset/
trk_reset_sweep_tb.sv) whose expectations come from the interface specification, section Resets. It
covers what the sign-off bench, at its limit of twelve runs, does not: DROPS, STATUS and two written
registers read back after presetn alone (12 drops and one swap before it), rst_n swept across one read
of CHAN_WDATA_LO, DROPS and PART_STATUS2 from 40 ns before the access to 40 ns after its undisturbed
end in 0.5 ns steps, and 20 resets (5 rst_n, 9 presetn, 6 both) at random times after random traffic,
with seed 20517. At each offset the read must complete within 2,000 pclk cycles, either refused with
apb_pslverr or answered with the value from before the reset, with no unknown response, and the
register must read its reset value once the refused accesses are over.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 20 25

   * - register read
     - read length
     - offsets
     - refused
     - answered with its data
   * - CHAN_WDATA_LO
     - 159 ns
     - 479
     - 246
     - 233
   * - DROPS
     - 199 ns
     - 559
     - 349
     - 210
   * - PART_STATUS2
     - 199 ns
     - 559
     - 358
     - 201

It passed on the RTL of releases 1.1 (rtl/), 1.2, 1.3 and 1.4 (the patched copies of the record build,
build/rec17) at 69e9a58, 13 to 14 s each. ``check-reset-sweeps-bad`` resets partition 0 by presetn as
well as rst_n, and fails on the DROPS check (``DROPS reads 00000009 after presetn alone, expected
0000000c``) on every release's RTL. The bench runs on the RTL only, since its sweeps would take too long
on the top's netlist, and it does not sweep presetn across an access or mix channel operations into the
random traffic. The release run at ea6b928 (build/rel19) ran it in the checks of all four releases,
with the same figures.

Release 1.5
-----------

``make g125-checks`` runs every check of ``make checks`` on the 125 MHz layouts, with the grade's
constraints (constraints/g125) and the reset benches at clk 8.0 ns, and adds the spare report, the
strict antenna check, the equivalence of both final netlists with release 1.4's RTL and the pin
comparison of both LEF views with release 1.4's. The trial build g6r (4f0d2ad) and the record build
(build/rec20), whose GDS of both levels are equal, gave the same results:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - equivalence
     - both final netlists EQUIVALENT to release 1.4's patched RTL (the top with two clocks and the
       control rule off)
   * - LEF pins (``make g125-lef-pins``)
     - trk_part 402 pins with 493 shapes and trk_top 394 pins with 710 shapes, as in release 1.4; the
       top's LEF with corr_valid moved one track fails (``make g125-lef-pins-bad``)
   * - reset check, reset sweeps
     - pass at clk 8.0 ns; the sweeps take 1,477 rst_n offsets (1,597 at 8.695 ns)
   * - scan shift
     - 6 chains of 4,787 flops and 32 chains of 22,447 flops, longest 798
   * - utilization
     - 54.19% on the routed partition, against 51.5% to 54.5%
   * - grid currents
     - worst 21.8% (partition) and 23.0% (top) of the DC limit, on Metal1
   * - flat timing, functional mode
     - slow setup +0.117 ns, fast hold +0.055 ns between registers, four partitions
   * - boundary paths
     - within -0.001 ns (slow) and +0.008 ns (fast) of flat timing
   * - floorplan, TopMetal2 spacing, views, delivered SDC, GDS structures
     - pass
   * - spare report
     - 97 clusters at the partition (largest distance 129.9 um) and 99 at the top (126.2 um)

``make checks-bad`` on the same layouts (``make g125-run G125_TARGETS=checks-bad``) caught all 30
planted faults, the reset benches' at clk 8.0 ns among them. The strict antenna check gave the
grade's top 0 markers in 31 rules.

Release 1.6
-----------

``make lp-checks`` runs every check of ``make checks`` on release 1.6's layouts, adds the spare
report, the strict antenna check, the kit's extra DRC rules on the top's GDS, the equivalence of both
final netlists with release 1.6's RTL, the pin comparison of both LEF views with release 1.4's, the
idle assertions with their planted faults and their proof, the sequential equivalence with release
1.4, the lockstep run of releases 1.4 and 1.6 and the power measurement with its targets. They first
ran one by one in the working build (build/, GDS c764f522 and d0efd829), and the table gives those
results, the proofs' from the working build of a226c50. The record run (build/rec26) and the release
run (build/rel26) of ``make signoff`` then ran all of them in ``make lp-checks`` at a226c50 and
passed, with the same figures, the kit's extra DRC rules on the top included (0 violations, 1,551 s
in the record build):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - equivalence
     - both final netlists EQUIVALENT to release 1.6's RTL; against release 1.4's RTL no answer
       (``make lp-equivalence-1.4``, exit 2, not part of ``make lp-checks``)
   * - sequential equivalence with release 1.4 (``make lp-seq-equivalence``)
     - release 1.6's partition RTL equal to release 1.4's from reset: 4 invariants by pdr, the step
       by SAT, 10 cycles from reset (180 s); the planted fault differs at the ports in cycle 6
   * - LEF pins
     - trk_part 402 pins with 493 shapes and trk_top 394 pins with 710 shapes, as in release 1.4; the
       planted fault fails
   * - idle assertions (``make lp-idle``)
     - pass on the RTL; the planted fault and the two power-only mutants each make an assertion fire
   * - idle proof (``make lp-idle-proof``)
     - the four idle assertions proved on the RTL by pdr (7 s); the planted fault gives a counterexample
       in cycle 6
   * - lockstep of releases 1.4 and 1.6
     - 2,000,000 cycles, every output equal, the gate closed 5,122 times; the planted fault fails at
       cycle 45,296
   * - power (targets)
     - epochs -76.3% and -65.7%, sustained -51.1% and -43.9% against release 1.4
       (runs/power_breakdown_1_6.txt)
   * - reset check, reset sweeps
     - pass (1,597 rst_n offsets)
   * - scan shift
     - 6 chains of 4,789 flops and 32 chains of 22,455 flops, longest 799
   * - utilization
     - 54.40% on the routed partition, against 51.5% to 54.5%
   * - grid currents
     - worst 20.6% (partition) and 26.1% (top) of the DC limit, on Metal1
   * - flat timing, functional mode
     - slow setup +0.346 ns, fast hold +0.077 ns between registers, four partitions
   * - boundary paths
     - within -0.023 ns (slow) and +0.001 ns (fast) of flat timing
   * - floorplan, TopMetal2 spacing, views, delivered SDC, GDS structures
     - pass
   * - spare report
     - 96 clusters at the partition (largest distance 132.6 um) and 97 at the top (105.6 um)
   * - strict antennas
     - 0 markers on the top's GDS in 31 rules
   * - top DRC, extra rules (``make top-extra-drc``)
     - 862 rules, 0 markers, 1,429 s

The kit's extra DRC rules (862 in all) on release 1.5's top GDS, which release 1.5's record and
release runs did not run, passed with 0 markers in 1,474 s: a copy of trk_top_g125.toml with
extra_rules set, run with --only drc on the release build (build/rel20), as ``make top-extra-drc``
writes it. ``make checks-bad`` on release 1.6's layouts (``make lp-run LP_TARGETS=checks-bad``) caught
all 30 planted faults. ``make handoff-lp`` wrote the views, with twelve RM_IHPSG13_1P_512x64_c2_bm_bist
in the memory inventory.
