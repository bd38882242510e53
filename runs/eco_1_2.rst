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
     - 4 buffers (two fanout repairs of the condition, two by timing repair, which also upsized three
       patch cells)
   * - cells added, removed, resized, moved (sign-off frozen)
     - 63, 2, 0, 0
     - 15, 1, 0, 0
   * - nets touched by the stage, and rerouted (sign-off)
     - 142, 287
     - 25, 310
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
     - 11 and 4
     - 0 violations. With the condition as one AND tree the sign-off setup slack was -0.234 ns; with
       the register bits ANDed apart and the address decode joining one AOI gate, +0.297 ns; with one
       gate for each function, +0.344 ns.

At the partition the copy of the patched synthesis served at once: 44 cells beside the channel-access
logic. The first stage without repair left the two registers whose fanout the new loads took to 9
(limit 8), op[2] and state[2] of u_cfg, which sign-off's electrical check failed. Repair now buffers
only the nets that the patch touched.

Before and after
----------------

Sign-off figures of release 1.1 (release run, build/rel11) and of release 1.2 (release run,
build/rel12). Setup is at the slow corner and hold at the fast corner. Power is the workload's at the
typical corner, the top's for all levels. The antenna check found no violation in any of these runs.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 17 17

   * - figure
     - trk_part 1.1
     - trk_part 1.2
     - trk_top 1.1
     - trk_top 1.2
   * - setup slack
     - +0.568 ns
     - +0.568 ns
     - +0.802 ns
     - +0.344 ns
   * - hold slack
     - +0.047 ns
     - +0.045 ns
     - +0.054 ns
     - +0.054 ns
   * - power
     - 7.932 mW
     - 7.933 mW
     - 35.430 mW
     - 35.438 mW
   * - wire length
     - 2,574,549 um
     - 2,579,946 um
     - 3,668,493 um
     - 3,671,213 um
   * - vias
     - 312,134
     - 313,010
     - 225,104
     - 225,876
   * - cells placed, cell area
     - 38,047, 612,690 um2
     - 38,108, 613,280 um2
     - 21,815, 379,257 um2
     - 21,832, 379,402 um2
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - static IR drop
     - 0.032% (0.38 mV)
     - 0.032% (0.38 mV)
     - 0.034% (0.41 mV)
     - 0.034% (0.41 mV)

The top's setup slack falls because the rewritten operation code reaches the register file's decode
one AOI gate and two register-side gates later than the code itself did. Its worst path runs from
u_apb_target.reg_wdata[0] through the condition to u_regs.reg_rdata[23]. The partition's worst hold
path starts at the rst_n input port in both releases (at u_obs_fifo.read_pointer[0] in release 1.2,
u_filter.fire_d2[68] in release 1.1), away from the patch, and its slack moved by 1.5 ps.

Sign-off
--------

The record run (``make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8`` in a fresh build of a clean
checkout of a410b6d, build/rec12) ended in trk_top's sign-off, where Yosys crashed inside the mutant
check while it read the RTL (a segmentation fault in its OPT_CLEAN pass, a stack overflow by its
address; the same check passed in every other run). The run was resumed from there with
``make top-signoff``, ``make eco-views``, the ECO partition's sign-off and ``make eco-run
ECO_TARGETS=top-signoff`` and ``make eco-checks``, each with --record. A first resume under a lower
shell stack limit stopped sign-off's own stack setting (prlimit) and was discarded. The ECO databases of
that build are byte for byte those of the trial build (build/w14).

::

  SIGNOFF PASS trk_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS trk_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS trk_part_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS trk_top_eco: 31 passed; not applicable: rebuilt, faults, record
  PASS  frozen       7 of 7 items passed            (trk_top_eco; frozen.except allows 1 change)
  PASS  levels       1 of 1 items passed            (trk_top_eco reads trk_part_eco's passing run)
  PASS  goals        5 of 5 items passed            (trk_top_eco)

The release run's lines are in runs/release_1_2.rst.

Unchecked or open
-----------------

* The top's setup slack is +0.344 ns against release 1.1's +0.802 ns, and flat timing's between
  registers +0.343 ns against +0.568 ns. Both pass, but the ECO spent 0.46 ns of the top's margin on
  the rewritten decode path.
* The partition's hold slack is +0.045 ns against +0.047 ns, on an rst_n input path away from the
  patch.
* The patch tool takes the changed registers from flow/eco/LEVEL.changed. Every other register is
  compared on 65,536 random patterns and on the solver's witnesses, not proved; the equivalence check
  and sign-off's equiv prove each ECO netlist whole.
* The top's configuration runs the kit's main DRC rules, as for release 1.1. The extra rules passed on
  release 1.2's top GDS in a separate run of a copy of trk_top_eco.toml with extra_rules = true and
  --only drc in build/rel12 (``PASS  drc  3 of 3 items passed, 1366 s``); the partition's runs include
  them.
* ``make checks-bad`` was not run on the ECO layouts.
