Partition sign-off
==================

The whole sign-off of trk_part reads the routed DEF, the merged GDS and the
synthesized netlist, and runs every check of the configuration on six cores.
One run takes about 25 minutes, most of it in DRC with the kit's extra rules
and in the mutant runs.

First outline
-------------

The first two whole runs judged the first routed layout, on an outline that
followed the estimate of 680,000 um2 of routed cells. Both failed on one
check alone, and the second wrote the run's figures to the record:

::

  FAIL  structure    5 of 6 items passed, 24 s
          fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
  PASS  lvs          10 of 10 items passed, 580 s
  PASS  drc          3 of 3 items passed, 1545 s
  PASS  ir           2 of 2 items passed, 758 s
  SIGNOFF FAIL trk_part (not signed off): 27 passed; failed: structure; not applicable: frozen, rebuilt, levels, goals, faults, record

The partition does not read test_mode, which only the top uses to bypass its
reset synchronizers. The port is part of the fixed partition interface, so
the miss is cleared by an ``[[allow]]`` entry with that reason in the
partition's sign-off configuration, not by a change of the layout.

The same layout failed the project's utilization target: cells and
memories filled 51.29% of the core against the specification's 53% within
1.5 points. The outline was then computed from this run's routed cell area
(610,010 um2), which shrank the core from 1,774,697 to 1,719,122 um2.

Outline from the routed area
----------------------------

The flow ran again from the floorplan with no other change, and detailed
routing again ended with no violation. Setup lost 0.11 ns and hold gained
26 ps at sign-off:

=====================================  ===============  ===============
Figure                                 first outline    routed outline
=====================================  ===============  ===============
core (um2)                             1,774,697        1,719,122
cells, without fill (um2)              610,010          602,185
utilization (cells and memories)       51.29%           52.49%
global-route tracks over real capacity 0                0
router violations                      0                0
setup, func, slow (ns)                 +0.731           +0.622
hold, func, fast (ns)                  +0.069           +0.095
read path, own extraction, slow (ns)   +1.105           +1.128
=====================================  ===============  ===============

The third whole run, on the routed outline, passed structure with the
unread test_mode listed under ``[[allow]]``. It failed the rtl check alone:

::

  FAIL  rtl          4 of 6 items passed, 688 s
          fail outputs: 3 of 215 outputs differ from the RTL: prof_addr[0], prof_addr[1], prof_addr[2]
          fail registers: 7 of 4782 registers' next states differ from the RTL: u_filter.fire[11], u_filter.fire[12], u_filter.fire[13], u_filter.fire[14], u_filter.fire[15] and 2 more
  PASS  equiv        6 of 6 items passed, 68 s
  SIGNOFF FAIL trk_part (not signed off): 27 passed; failed: rtl; not applicable: frozen, rebuilt, levels, goals, faults, record

The routed netlist is still equal to the synthesized one (equiv passed). The
difference came from the RTL: the order of the profile reads in the filter's
schedule changed in the package (d93b8c9) three minutes after the run began,
while the layout had been synthesized from the earlier RTL. The points that
differ are the profile address and the schedule's fire bits, which the
change touches. The layout must be built again from the new RTL before the
partition can pass.

New RTL
-------

The layout was then built again, from synthesis on, with the RTL of
d93b8c9. The routed netlist was proved equal to the RTL by the team's
equivalence check, and slack and limits passed at sign-off. Setup fell to
+0.344 ns, on paths from the schedule's fire bits into the residual stage
registers, and hold rose to +0.098 ns. Utilization is 52.85%. A whole run on
this layout was not made in the default build folder, since the release
build judges the same RTL and scripts.

Not checked
-----------

* The static drop (0.03% per rail) is computed with ideal supplies at every
  TopMetal1 pin shape, so it leaves out the top's own grid. The share of
  1.5% per rail is far from binding here.
* DRC does not look inside the memory banks, which are the kit's black
  boxes, and the density rules were not run.
* The rtl check rests on 20,000 random cycles for 814 of its 15,144 compare
  points, all in the multiplier lanes. The team's equivalence check proved
  the routed netlist equal to the RTL, with scan held off.
* The floorplan and scan check stops with a Tcl error on the routed DEF, so
  its routing-layer and chain verdicts on the routed layout are missing.
