Release 1.2 ECO
===============

Release 1.2 adds the channel status operation (CHAN_CMD operation 6) to release 1.1's routed
databases of both levels. The frozen sources rebuild release 1.1, and the change lives in eco/ as
patches of the RTL (eco/rtl.patch), testbench, model and test cases, which ``make eco-src`` applies to
a copy in build/eco/src. The specification's section Release 1.2 ECO gives the method and derives the
goals, and the design review's rows E1 to E14 give the review of the changed interface text.

Patch
-----

The RTL patch adds operation 6 to the partition's channel operations, which answers
{in flight, queued, enabled} in the cycle after it accepts the operation, and lets the register block
pass operation 6 on as a read of CHAN_RDATA. ``flow/eco/patch.py`` compares the patched synthesis
with each level's routed netlist. Nets are matched by simulation on random register values, and each
register whose logic the patch changes (named in flow/eco/trk_part.changed and trk_top.changed) is
proved by the SMT solver against the patched synthesis, inside and outside the access that the change
acts on.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - ECO stage (flow/eco/eco.tcl)
     - trk_part
     - trk_top
   * - registers whose logic changes
     - 4
     - 56
   * - patch cells
     - 44 (cells of the patched synthesis)
     - 11 (condition and rewrite of the operation code)
   * - repair cells on the touched nets
     - 19 buffers (two fanouts of 9, long new wires)
     - @TOP_REPAIR@
   * - cells added, removed, resized, moved (sign-off frozen)
     - @PART_FROZEN@
     - @TOP_FROZEN@
   * - nets touched by the stage, and rerouted (sign-off)
     - @PART_NETS@
     - @TOP_NETS@
   * - detailed-route violations, antenna violations after the stage
     - 0, 0
     - 0, 0

The removed cells are the old logic that the patch leaves without a load: two gates of the
partition's old reply data, and at the top a buffer of the operation code's old decode path. They are
the [frozen] exceptions of the ECO configurations. The ECO adds no register, so the scan chains keep the
order that release 1.1's placement stitched, and ``make checks`` shifts them on the ECO netlists.

Top: three approaches
---------------------

The band of the top east of the west memory pair already carries 78% of its tracks, and the register
file's cells sit in it. The first two approaches failed there, each at a stage that showed the cause.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - approach
     - cells
     - result
   * - copy of the patched synthesis behind the 56 registers
     - 1,422
     - Global route stopped with an overflow of 106,617 tracks (GRT-0232), worst near (763.2, 201.6)
       um. Synthesis had merged the profile read multiplexer into the reply data logic, and the new
       netlist shared none of it with the layout, so the copy brought the whole multiplexer.
   * - old logic under the condition, copied as for a read or for no access
     - 229 and 161 repair buffers
     - No free site within 12 rows of the registers: 173 cells moved up to 324 um, setup -1.4 ns at
       global route, and detailed routing left 2,439 violations after 9 rounds, 92% of them at x = 500
       to 800 um, y = 200 to 300 um.
   * - rewrite of the operation code that the decode reads (release 1.2)
     - 11 and @TOP_REPAIR_SHORT@
     - 0 violations. With the condition as one AND tree the sign-off setup slack was -0.234 ns; with
       the register bits ANDed apart and the address decode joining one AOI gate, +0.297 ns; with one
       gate for each function, +0.344 ns.

At the partition the copy of the patched synthesis served at once: 44 cells beside the channel-access
logic. The first stage without repair left the two registers whose fanout the new loads took to 9
(limit 8), op[2] and state[2] of u_cfg, which sign-off's electrical check failed. Repair now buffers
only the nets that the patch touched.

Before and after
----------------

@TABLE@

Sign-off
--------

@SIGNOFF@

Unchecked or open
-----------------

@OPEN@
