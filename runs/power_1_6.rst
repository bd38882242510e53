Release 1.6, power at the receiver's duty
=========================================

Release 1.6 builds both levels afresh from release 1.4's RTL with release 1.6's patches, at 115 MHz
on release 1.1's outlines and pin order. The partition gets one more clock gate, u_idle_gate, in front
of its sequencer, filter and output FIFOs. The specification, section Release 1.6 power, gives the
design, and ``make lp`` builds it.

.. image:: trk_part_lp.png
   :width: 240

.. image:: trk_top_lp.png
   :width: 480

The pictures come from ``make lp-pictures`` on the working build (build/), whose layouts were signed
off at 0c29cd7. The
partition's picture frames the idle gate near the middle of the logic; the top's frames the two
buffers that clock the observation buffers' banks, at the south edge beside the banks.

Measurement
-----------

The epoch run was added to the case generator (eco/lp_tests.patch): bulk initialization, then three
epochs of 115,000 cycles, each with 512 ascending correlations, the strobe and a table read. It passes
on release 1.4's RTL and on release 1.6's, with the same 1,536 commands and 3,072 table words, burst
4,131 and interval 32 cycles. Power is sign-off's power check alone on release 1.4's release build
(build/rel20) and on release 1.6's layouts, on signoff/trk_LEVEL_metal_epoch.toml and
signoff/trk_LEVEL_lp_epoch.toml with the windows of signoff/epoch (``make power``). Sustained is each
release's own sign-off run on the workload.

.. list-table:: Power (mW), typical corner, the top with its four partitions
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - run
     - partition 1.4
     - partition 1.6
     - top 1.4
     - top 1.6
     - change, top
   * - epochs window
     - 6.769
     - 1.606
     - 30.413
     - 10.420
     - -65.7%
   * - busy window
     - 15.227
     - 14.256
     - 67.322
     - 64.128
     - -4.7%
   * - idle window
     - 6.485
     - 1.091
     - 29.169
     - 8.248
     - -71.7%
   * - sustained workload
     - 8.188
     - 4.005
     - 36.605
     - 20.540
     - -43.9%

The partition's epochs figure falls by 76.3% and its sustained figure by 51.1%. The 30% targets
(4.738 and 21.289 mW) are met at both levels, and the sustained figures are lower than release 1.4's.

.. list-table:: Partition by group (mW)
   :header-rows: 1
   :widths: 24 12 12 12 12 12 12

   * - group
     - 1.4 epochs
     - 1.6 epochs
     - 1.4 idle
     - 1.6 idle
     - 1.4 sustained
     - 1.6 sustained
   * - clock network
     - 3.050
     - 0.700
     - 3.036
     - 0.587
     - 3.100
     - 1.203
   * - registers
     - 3.473
     - 0.665
     - 3.444
     - 0.499
     - 3.816
     - 1.551
   * - combinational
     - 0.232
     - 0.228
     - 0.004
     - 0.004
     - 1.137
     - 1.116
   * - memories
     - 0.013
     - 0.013
     - 0.001
     - 0.001
     - 0.134
     - 0.134

In idle the partition keeps 1.09 mW: 0.57 mW in the free part of its tree, 0.32 mW in the filter's
read register (64 flops that capture the memory output on every edge), 0.12 mW in the register port
and 0.06 mW in the queue. The read register stays on the free clock because the memory's output can
change with no register of the filter changing, and because the equivalence proofs compare the banks
at their pins (see Equivalence). The spare registers fall from 0.221 mW to 0.004 mW over the epochs,
0.023 mW in the sustained run.

.. list-table:: Top's own cells (mW), without the partitions
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - unit
     - 1.4 epochs
     - 1.6 epochs
     - 1.4 idle
     - 1.6 idle
   * - clock tree
     - 1.925
     - 2.682
     - 1.918
     - 2.672
   * - register file (u_regs)
     - 0.500
     - 0.502
     - 0.500
     - 0.502
   * - AXI4 read
     - 0.287
     - 0.288
     - 0.280
     - 0.281
   * - spare registers
     - 0.124
     - 0.001
     - 0.124
     - 0.000
   * - all own cells
     - 3.337
     - 3.996
     - 3.227
     - 3.885

The top's own power rises by 0.66 mW over the epochs, almost all in its clock tree (1.93 to 2.68 mW).
Its registers follow the partitions' registers, which now sit behind the idle gate, two levels deeper
and about 0.3 ns later, so the top's tree is two levels deeper too (16 to 18 levels to a register,
against 14 to 16), and the builder made it of 835 buffers where release 1.4's had 660 cells, 392 of
them inverters below the units' gates. A tree built by hand was not tried; the partitions' saving is
30 times as large.

The full tables, every unit of both levels, come from ``make power`` in build/power/breakdown_trk_part.txt
and breakdown_trk_top.txt.

Attempts
--------

Each attempt was laid out from synthesis in the working build and judged at the finishing stage and
by sign-off's slack and electrical checks.

.. list-table::
   :header-rows: 1
   :widths: 8 40 12 12 28

   * - attempt
     - change
     - setup, part / top
     - hold, part / top
     - result
   * - 1
     - gate enable as the OR of every flop that must clear (fire bits, lane products, port registers)
     - +0.474 / --
     - +0.074 / --
     - 93 flops that synthesis had dropped as unread came back through the OR; utilization 54.82%,
       over the band's 54.5%
   * - 2
     - a two-bit counter after busy in place of the OR, area recovery as in release 1.5
     - +0.362 / +0.213
     - +0.072 / +0.020
     - utilization 54.31%; the banks' clock pins behind the gate made the equivalence check differ
       at the macros' pins; the top's worst path ran from the register file to the far partition's
       cfg_wdata through buf_1 rebuffers at up to 1.3 ns slew
   * - 3
     - state memory back on the free clock; at the top the banks' clock pins moved five levels up
     - +0.348 / +0.312
     - +0.057 / +0.070
     - the moved bank pins of buffer 0 had 1.275 ns slew at the slow corner (limit 0.595), and the
       top's worst path was a partition's profile address into the profile read registers
   * - 4
     - top: a buffer beside each buffer's banks, still five levels up; repair on the routes keeps
       0.30 ns
     - -- / +0.629
     - -- / +0.061
     - electrical passes, but the net five levels up was driven by a buf_1, so buffer 0's banks were
       still clocked 0.59 ns after their read registers
   * - 5
     - top: each buffer's banks clocked from the input of their read registers' gate, through their
       own buffer
     - +0.348 / +0.756
     - +0.057 / +0.062
     - release 1.6; the banks launch 0.27 ns ahead of the read registers by the flow's timing, and
       the read keeps 1.4 ns

The partition's worst path at +0.348 ns is the same kind as release 1.5's: a fire bit through the
operation select into a lane's partial product register (runs/paths_1_6.txt). Its first cells drive
weakly, an inv_1 with six loads (81.5 fF, 0.51 ns slew) and a buf_1 with eight. These are the
repair's and the area recovery's choices on the global routes: setup repair there keeps 0.40 ns, and
the recovery then sizes down every cell whose paths keep that margin. The detailed routes and the
extraction add the fan-out wires' capacitance and take the path to +0.348 ns. Release 1.5's buf_1 at
0.49 ns and a22oi_1 at 0.80 ns on the same fan-out came about the same way, with the margin at 8.0 ns.

Equivalence
-----------

The equivalence checker proves both final netlists equal to release 1.6's RTL (``make
lp-equivalence``), and sign-off's equiv and rtl checks pass at both levels. Against release 1.4's RTL
(``make lp-equivalence-1.4``) it gave no answer, in any of the ways tried that tools/README.rst lists:
it found no relation between the registers, or ran out of its budget, or stopped on registers without a
partner. With the banks behind the gate (attempt 2) it found a difference at their clock pins.

Open tools then proved release 1.6's partition RTL equal to release 1.4's in every cycle from reset
(``make lp-seq-equivalence``, Yosys with ABC's pdr and Yosys's SAT solver), which with the netlist
proofs above shows both partition netlists equal to release 1.4's function; the top's RTL is release
1.4's, and its netlist proof treats the partition as a black box. The model ties the scan inputs
low, turns each gated register into a register on clk with its gate's enable as clock enable (exact
in a cycle model), cuts both state memory banks at their pins (every input pin compared, read data
shared), and holds every partition reset for at least two cycles. The proof is an induction:

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - part
     - statement
     - result
   * - invariants of release 1.6
     - with the partition out of reset and the filter inactive, no fire, delayed fire or lane
       product bit is set and no filter request is pending; each output FIFO's count stays within
       its array
     - 4 proved by pdr from reset (7 s, 0 s, 159 s together)
   * - step
     - both releases read the same value of each of the 175 registers that they share by name and
       the same inputs; with release 1.6's invariants assumed, every port, every bank pin and every
       shared register's next value agree (release 1.6's settle counter is free within the
       invariants)
     - proved by SAT (131 s); a state with the gate closed out of reset meets the invariants
   * - base
     - shared start values; 10 cycles from reset run side by side as a check of the model
     - no difference (54 s)

The whole run takes 180 s in the working build. Its planted fault, the register port's busy flag left
out of the gate's enable, gives a step counterexample and a port difference from reset in cycle 6
(``make lp-seq-equivalence-bad``). The proof does not cover scan mode, resets shorter than two
cycles, the gate's timing and glitches, or the SRAM macros themselves, whose contents are assumed to
start equal in both releases. The equivalence checker's own run (``make lp-equivalence-1.4``) stays
without an answer and outside ``make lp-checks``.

The lockstep simulation (``make lp-lockstep``) came first: release 1.4's and 1.6's partitions, side by
side on the same inputs for 2,000,000 cycles of random traffic, gave the same outputs on every cycle,
with the gate closing 5,122 times. Seven more seeds
of 2,000,000 cycles each, run outside make, passed as well. Its planted fault, the command FIFO term
left out of the gate's enable, fails at cycle 45,296. The filter's idle assertion held in every
testbench run on the RTL, and its planted fault fails (``make lp-idle-bad``). A planted fault that
loads the counter with one instead of three changes nothing at the ports or in the assertion: in the
schedule busy already covers the last operation, as the lockstep run showed.

Sign-off
--------

trk_part_lp passed sign-off with --record at 9197517's sources (29 checks). The filter's drain comment
was then corrected and the idle assertions added (0c29cd7), which left both synthesized netlists
byte-identical, and the first run of trk_top_lp failed only its levels check, which saw the
partition's sources newer than its report; every other check passed. Both were run again with
--record at 0c29cd7, and runs/signoff.csv holds their figures::

  SIGNOFF PASS trk_part_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS trk_top_lp: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: Release 1.6 against release 1.4, sign-off figures
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - figure
     - partition 1.4
     - partition 1.6
     - top 1.4
     - top 1.6
   * - setup slack, slow corner (ns)
     - +0.484
     - +0.348
     - +0.724
     - +0.756
   * - hold slack, fast corner (ns)
     - +0.076
     - +0.057
     - +0.055
     - +0.062
   * - power, sustained workload (mW)
     - 8.188
     - 4.005
     - 36.605
     - 20.540
   * - cell area (um2)
     - 629,903
     - 634,775
     - 394,363
     - 404,141
   * - synthesized cells
     - 28,899
     - 28,973
     - 13,907
     - 13,907
   * - mutants caught, all and control
     - 28/30, 20/20
     - 26/30, 20/20
     - 26/30, 20/20
     - 26/30, 19/20

Both then passed under --release on the same layouts, one after the other, with every recorded figure
within 2% (runs/signoff_trk_part_lp.txt and runs/signoff_trk_top_lp.txt hold their check lines)::

  SIGNOFF PASS trk_part_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS trk_top_lp: 31 passed; not applicable: frozen, rebuilt, faults

The partition's margin of +0.348 ns keeps the 0.3 ns that the targets ask for, 0.136 ns less than
release 1.4's. Flat timing gives +0.346 ns setup and +0.077 ns hold, and the boundary paths agree with
the views within 0.023 ns. The top's mutant draw leaves one control mutant uncaught, within its bar
of 14 of 20.

Record and release runs
-----------------------

The record run, ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=2 TOOL_THREADS=8``, started from a
clean checkout of 597b0a1 in an empty build folder (build/rec26). The release run, the same with
--release, started beside it from a clean checkout of 36cbf90 (build/rel26); the commits between
change only the hand-off targets, which ``make signoff`` does not call. Both runs laid out every
release afresh, and all twelve GDS of each build equal those of the earlier release builds
(SHA-256, first eight digits):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - level
     - 1.1
     - 1.2
     - 1.3
     - 1.4
     - 1.5
     - 1.6
   * - trk_part
     - 86dfd701
     - 7de5df98
     - 738cfa34
     - ce02fd48
     - 90c43362
     - c764f522
   * - trk_top
     - ccd95d71
     - e9b0c440
     - bb72025d
     - 6d667ea0
     - 1440d45c
     - d0efd829

In the record run all twelve configurations gave SIGNOFF PASS with --record, and runs/signoff.csv came
out unchanged, so the rows that release 1.6's run-by-run record wrote at 0c29cd7 stand as this run's.
The release run's sign-offs ran ahead of the record run's, so its make was held, by stopping the make
process between two sign-off runs, until the record run had passed trk_part_lp and then trk_top_lp
and the record file was seen to be unchanged. Each release 1.6 sign-off under --release therefore
followed the record run's sign-off of the same configuration. All twelve configurations gave SIGNOFF
PASS under --release, every recorded figure within 2%. Release 1.6's lines, the record run's first::

  SIGNOFF PASS trk_part_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS trk_top_lp: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS trk_part_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS trk_top_lp: 31 passed; not applicable: frozen, rebuilt, faults

Before their release 1.6 checks began, both checkouts were brought to a226c50, which adds
``make lp-idle-proof``, ``make lp-seq-equivalence`` and their bad inputs to ``make lp-checks`` and
changes only checks, tests and documents. The project checks of every release then passed in both
runs, release 1.6's included: the equivalence proofs, the sequential equivalence with release 1.4,
the LEF pins, the idle assertions, their proof and the power-only mutants, the lockstep run, the
power measurement of releases 1.4 and 1.6 with its targets, the reset checks and sweeps, scan,
utilization, grid currents, flat timing, boundary paths, views, SDC, GDS, spares, strict antennas
and the kit's extra DRC rules on the top. The record build's power tables equal those of
runs/power_breakdown_1_6.txt line for line (release 1.4 measured again in the same build).
The kit's extra DRC rules on release 1.6's top gave 0 violations in both runs (1,551 s and 1,581 s),
and the summary lines of release 1.6's checks are the same in both logs apart from run times. The
record run took 290 minutes and the release run 320, whose make was held for 80 minutes before its
release 1.6 sign-offs while the sign-offs that it had started went on.
``make handoff`` in the record build then wrote release 1.6's views, equal to those of
``make handoff-lp``, with the memory inventory's twelve RM_IHPSG13_1P_512x64_c2_bm_bist, and
``make handoff-metal`` wrote release 1.4's (GDS ce02fd48 and 6d667ea0).

Other runs
----------

The first call of ``make survivors`` for release 1.6, through ``make lp-run``, mixed release 1.1's
design file (designs/trk_part.json) with release 1.6's RTL and failed for that reason alone.
``make lp-survivors`` now runs the harness on release 1.6's design file, RTL and testbench (the
harness applies each mutation in the folder that holds the design's rtl/, and the three mutations of
the observation FIFO keep one line of context, so that they apply to release 1.6's trk_part.sv,
where the FIFO is clocked by the idle gate; on release 1.1's RTL they give the same files as
before). In the working build: both survivors, numbers 19 and 26 of release 1.6's draw, leave every
output of the four partitions equal to the unmutated release 1.6 partition's over its twelve bench
runs (322,591 rising edges; the changes acted 24 and 1,026 times), and all four controls differ
(12, 1, 12 and 12 of 12 runs). ``make survivors`` on release 1.1 passed in the same build after the
harness change.
