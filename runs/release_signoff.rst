Release sign-off
================

The release runs rebuild both levels from the committed sources in a build folder of their own and run
the whole sign-off of the partition and then of the top, each with ``--record``. The first release
build (build/rel, layout scripts of a017676, RTL of d93b8c9) failed at the top on two checks. The second
(build/rel2, commit d3d1923) carries both fixes.

Top slew at the observation buffers
-----------------------------------

::

  FAIL  electrical   17 of 19 items passed, 197 s
          fail slew/func/slow_1p08V_125C: 5 pins over; worst u_obs_buffers.g_read[1].u_read_gate.u_cell/SCE 2.671 ns (at most 2.507)

The five pins are on the far branches of the scan_en tree, at the observation buffers in the corners of
the logic strip. The flow's own extraction showed no violation, because sign-off extracts the slow corner
with 1.12 times the nominal capacitance. The routing stage's repair now keeps 15% of slew and
capacitance in hand.

Partition GDS under the top
---------------------------

::

  ERROR lvs          11 of 12 items passed, 1001 s
          error inside/trk_part: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

A scripts commit between the two runs made make rebuild the partition's hand-off files. The DEF and the
netlist came out the same, but the merged GDS carried its write time, so its checksum no longer matched
the GDS that the partition's sign-off had judged. The GDS merge now writes no timestamps, and two merges
of the same DEF give the same file.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - build/rel
     - build/rel2
   * - trk_part verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - trk_part setup, hold (ns)
     - +0.344, +0.098
     - +0.344, +0.098
   * - trk_top electrical
     - 5 slew pins over
     - 19 of 19 pass
   * - trk_top lvs
     - error, partition GDS changed
     - 11 of 11 pass
   * - trk_top verdict
     - stopped after the two faults
     - SIGNOFF PASS, 30 checks

The top runs the kit's main DRC rules only (``[decks] extra_rules = false``), as a release of over
10,000 cells does. Each partition run includes the extra rules. Density was not checked in either.
