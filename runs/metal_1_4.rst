Release 1.4 metal-only fix
==========================

Release 1.4 sets the phase lock flag from a lock count of 10 and makes the ID register read
0x54524B02, on release 1.3's routed databases, with spare cells and metal alone. The change lives in
eco/metal_rtl.patch (two constants) with its model, bench, test case and reset bench patches, which
``make metal-src`` applies after release 1.2's. ``make metal-eco`` runs ``flow/metal/metal.tcl`` on each
level's release 1.3 database and then the level's finishing stage, which finds no gap to fill.

.. image:: trk_part_metal_zoom.png
   :width: 300

.. image:: trk_top_metal_zoom.png
   :width: 300

The close-ups (``make metal-pictures``, record build of c2ef96b) highlight the spares that the fix
uses: six at the partition (left) and three at the top; trk_part_metal.png and trk_top_metal.png
place them in each die.

Method
------

The fix of each level is a short Tcl file (``flow/metal/trk_part.fix.tcl``, ``trk_top.fix.tcl``) that
names the nets it reads by the pins of the start layout, takes the cluster nearest to the register it
feeds whose spares of the needed kinds are unused, moves those spares' inputs from the tie net to the
logic, and moves the register's D pin to the new output. The stage stops if any cell was added,
removed, moved or resized. Only the nets whose pins changed lose their wires and are routed again.

Partition: the phase lock register loads lock_next >= 12 under fire[46], and the lock count's
next-state register loads lock_next under the same write. Counts 10 and 11 are
lock_next[3] & ~lock_next[2] & lock_next[1], so the fix ORs
fire[46] & D3 & ~D2 & D1 (D from the next-state register's inputs) into the phase lock register's old
input, with six spares of cluster 4, 77 um from the register (inv0, nor2, and2, nand2, inv1, or2).
Random simulation of the fixed netlist against the patched synthesis (512 words) found no difference
on the 304 lock and fire registers, where release 1.3's netlist differed on the phase lock register.

Top: the ID sits in bit 0 and moves to bit 1. Simulating every net of the layout against the patched
synthesis on the same random register values gave one net, _02513_ (the output of _13003_, an OR2 of
the read decode), that is low whenever the read data register loads the ID and high whenever bit 0
must keep its old value or bit 1 must not change. Bit 0 takes old & _02513_ (and2) and bit 1
old | ~_02513_ (inv0, or2), three spares of the cluster nearest u_regs.reg_rdata[1].

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - metal stage (trial build w17, dc5c0a6)
     - trk_part
     - trk_top
   * - spares used
     - 6
     - 3
   * - nets routed again (stage count), sign-off nets_rerouted
     - 12, 13
     - 7, 7
   * - cells added, removed, moved, resized (sign-off frozen)
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - routing violations, antenna violations
     - 0, 0
     - 0, 0
   * - layers changed (``make metal-layers``)
     - Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
     - the same eight
   * - layers unchanged
     - Metal1, TopVia1, TopMetal1
     - Metal1, TopVia1, TopMetal1, TopVia2, TopMetal2
   * - equivalence with the patched RTL (``make metal-equivalence``)
     - proved
     - proved
   * - release 1.3's netlist against the patched RTL (``make metal-equivalence-bad``)
     - NOT-EQUIVALENT
     - NOT-EQUIVALENT

In the record build the nets changed per layer were Metal2 13, Metal3 12, Metal4 2 and Metal5 1 at the
partition, and Metal2 7, Metal3 7, Metal4 6 and Metal5 3 at the top (``make metal-layers``; the trial
build's partition had 4 on Metal4). A fix therefore costs eight masks, the four cut layers included.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - sign-off figure (slack and electrical run)
     - trial 1.3
     - trial 1.4
     - change
   * - trk_part setup, slow
     - +0.568
     - +0.482
     - -0.086
   * - trk_part hold, fast
     - +0.076
     - +0.076
     - 0.000
   * - trk_top setup, slow
     - +0.726
     - +0.724
     - -0.002
   * - trk_top hold, fast
     - +0.055
     - +0.055
     - 0.000

The partition's worst path now ends at the phase lock register: from u_filter.u_lock_q.g_stage[0]
through the lock test, then 77 um to the spare OR2 and back. The 0.086 ns it lost lies within the
0.58 ns that the specification allows for an OR2 at 150 um.

Trials
------

The first configurations named Metal1 among the unchanged layers. Sign-off counts the vias above a
layer with it, so the new Via1 cuts failed layer/Metal1 ("10 changes: _05530_ (Via1_XY new ...)");
the configurations now name only the top-metal layers.

To spare Metal4 and Metal5, a trial routed the fix with the top routing layer at Metal3 in global and
detailed routing. The router then treated the existing wires above Metal3 as faults: 141,295
violations after the first pass and 104,678 after the second, and extraction stopped with 16,330
faults. Raising the global-route adjustment of Metal4 and Metal5 to 1.0 instead left the routes as
they were: the nets that lost their wires (_05530_, _05532_, fire[46]) had run on Metal4 and
were routed there again. The fix is routed on the layout's own layers.

The first equivalence proof of the partition's fix did not decide within 900 s (48 compare points
open, 181 reference registers without a partner), because of the unused spare registers; with the
unused spares dropped from the proof's copy it proved in seconds.
