Integration notes
=================

trk_top is delivered as one hardened block in IHP SG13G2 that contains four placed instances of the
hardened partition trk_part. Chip integration sees trk_top only. The partition's views are delivered as
well, because the top's timing and layout views refer to them. Ports, registers and their behaviour are
given in *Interface specification*, and the design in *Carrier tracking array specification*.

Views
-----

``make handoff`` writes the views of release 1.6 (the power release at 115 MHz, both levels laid out
afresh) to build/handoff, one folder a level, with the memory inventory of both final netlists beside
them (memory_inventory.txt); ``make handoff-lp`` writes the same views to build/handoff_1_6.
``make handoff-metal`` writes release 1.4's views (the metal-only layouts of both levels) to
build/handoff_1_4, ``make handoff-spare`` release 1.3's to build/handoff_1_3,
``make handoff-eco`` release 1.2's to build/handoff_1_2, and ``make handoff-base`` release 1.1's to
build/handoff_base, all in the same form.

``make handoff-g125`` writes the views of release 1.5, the 125 MHz grade, to build/handoff_1_5 in the
same form. Its layouts are new at both levels, so every view is new: GDS, DEF, netlist, SPEF, the
Liberty views (timed against the grade's 8.0 ns constraints) and the SDC. The die, the pins and their
shapes, the supply pins and the pin order of both LEF views are release 1.4's, and ``make g125-checks``
compares them pin by pin. The memory inventory is the same (twelve 512x64 SRAMs). The scan chains are
stitched afresh, with the same count and lengths, so the chains' order differs from release 1.4's. The
grade's clocks and port budgets are given under Clocks and resets and Pins below.

Release 1.6's views (``make handoff``) are in the same form. Its layouts are new at both levels, so
every view is new, while the die, the pins and their shapes, the supply pins, the pin order of both
LEF views and the memory inventory are release 1.4's (``make lp-checks`` compares the pins). The clocks, port budgets and limits are release 1.4's.
What changes for the chip is the block's power and its idle behaviour, given under Power and Scan and
modes below.

Release 1.3 adds spare cells and margin buffers in free sites, and release 1.4 changes only metal and
via layers (see Spare cells and metal fixes below). In both, the die, the pins and their shapes, the
supply pins, the top's LEF, the scan chains and the memory inventory are those of release 1.2. The
partition's LEF of release 1.3 differs only in the antenna figures of the inputs whose nets gained a
delay cell, and release 1.4 leaves both LEF views as release 1.3 has them.

Release 1.2 changes only cells and wires inside each level. The die, the pins and their shapes, the
supply pins, the partition's LEF, the scan chains and the memory inventory are those of release 1.1.
The top's LEF differs only in the antenna figures of eight pins whose nets were routed again, and the
delivered SDC only in the register that each port delay names as its reference pin, with the same
delays. The GDS, DEF, netlist, SPEF and Liberty views are new. The partition gains 63 cells near its
channel-access logic and the top 15 at its register file (runs/eco_1_2.rst, and the specification,
section Release 1.2 ECO).

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - view
     - trk_part
     - trk_top
   * - GDS
     - trk_part.gds, with its two SRAMs
     - trk_top.gds, with the four partitions and its four SRAMs merged in
   * - LEF
     - trk_part.lef, the abstract for the top's flow
     - trk_top.lef, the abstract for the chip
   * - Liberty
     - trk_part_slow.lib, trk_part_typ.lib, trk_part_fast.lib
     - trk_top_slow.lib, trk_top_typ.lib, trk_top_fast.lib
   * - netlist
     - trk_part.v, routed, scan stitched
     - trk_top.v, routed, with trk_part instances
   * - DEF
     - trk_part.def, routed
     - trk_top.def, routed
   * - SPEF
     - trk_part_slow.spef, trk_part_typ.spef, trk_part_fast.spef
     - the same three corners for the top's own nets
   * - SDC
     - trk_part.func.sdc, trk_part.shift.sdc
     - trk_top.func.sdc, trk_top.shift.sdc
   * - pin order
     - pin_order.txt, the south edge from west to east
     - pin_order.txt, the south edge from west to east

The SRAMs' own views (LEF, GDS, Liberty and Verilog model of RM_IHPSG13_1P_512x64_c2_bm_bist) come from
the PDK and are not delivered.

The PDK's extraction rules are nominal, so the typical SPEF is the extraction itself, and the slow and
fast SPEF carry 1.12 and 0.88 times its capacitance at the same resistance. Each Liberty view is
written from the final database with the SPEF of its own corner, in a session that loads that corner
alone, and the top's view times the partitions by their Liberty view of the same corner. The Liberty
views are written from constraints without port driving cells, because the surrounding logic drives the
ports. The top's view gives rst_n and presetn a setup check against their clock pin that counts the
clock's latency inside the block, whereas its constraints bound them by set_max_delay without clock
latency. For flat timing, the top's SPEF is
read together with the partition's SPEF of the same corner at each instance path, u_part0 to u_part3.

The delivered SDC files are written from the final database of each level after its source
constraints have been read with the clock tree built. Each port's input or output delay therefore
counts from a named reference register's clock pin, in plain SDC commands that need nothing from the
project's or the machine's environment. The reasons for the case analysis and the exceptions are
given in the source constraints (constraints/ in the project), not in the delivered files.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - pin
     - source
     - requirement
   * - clk
     - chip clock tree
     - 115 MHz in functional mode (125 MHz in release 1.5), 25 MHz in scan shift
   * - pclk
     - APB clock
     - 50 MHz, asynchronous to clk, 25 MHz in scan shift
   * - rst_n
     - chip reset controller
     - active low, asynchronous assertion, at least 60 ns (three pclk periods)
   * - presetn
     - APB reset
     - active low, asynchronous assertion, at least 40 ns (two pclk periods)

Either reset can be asserted alone. Deassertion may be asynchronous, since both are synchronized inside
trk_top. The correlator bank's interface and the fabric's AXI4 master must be reset together with
rst_n, because a reset abandons a command in flight and an AXI4 burst in progress. The insertion delay
of clk inside trk_top is given by its Liberty view.

pclk is asynchronous to clk, and no path between the two clocks needs a relation from the chip. The
crossings are inside trk_top: the APB bridge's four-phase request and acknowledge, the clk side's busy
level and the data that the handshake holds stable, the clk reset state into pclk, and the two reset
synchronizers. Each synchronized signal passes two flops of its receiving clock, and every path between
the clocks is bounded to one clk period without clock latency, with no hold check. Every port belongs
to one clock, the APB ports to pclk and all others to clk, so the chip needs no exception between the
clocks at trk_top's pins.

Pins
----

In release 1.1, trk_top is 3,889.92 x 2,431.20 um (9.457 mm2) and each partition 945.12 x 1,844.64
um. Release 1.0's block was 4,138.56 x 2,586.60 um, and a build with OUTLINE=1.0 still gives it, with
release 1.0's pin positions. Every correlation, command and AXI4 pin is on the
south edge, in the order of the correlator bank's and the fabric's own pin lists, with clk and rst_n
between the correlator group and the AXI4 group. The order is kept in the project's pin order file for
trk_top, which is delivered with the views. The correlator bank's and the fabric's own pin lists were
not available, so this order is the project's assumption, and a change of it moves only the top's pins.
The APB pins, meas_strobe, pclk, presetn and the scan pins are on the west edge. The correlator bank
abuts the south edge, so its ports have 3.1 ns of the clk period outside trk_top, and the AXI4 and
strobe ports 4.2 ns. In release 1.5, at 8.0 ns, they have 2.85 and 3.85 ns, the same shares of the
period, which assumes that the correlator bank and the fabric close at 125 MHz as well. A chip whose
neighbours need the 115 MHz budgets uses release 1.6 (or 1.4). The APB ports keep 9 ns against pclk and the
scan ports 8 ns in shift.

The south pins are on Metal4 at a 4.8 um pitch, from x = 1,318.56 um (corr_valid) to 2,552.16 um, with
24 um between groups. The west pins are on Metal5 at a 1.26 um pitch with 4.2 um between groups: the
scan group from y = 15.54 to 97.44 um, beside the west SRAM pair, and the APB, pclk, presetn and
meas_strobe pins from y = 448.98 to 559.44 um, above it. The DEF and LEF of the hand-off give every
pin's position. Margins of 10.08 um at the sides, 11.34 um at the south end and 12.00 um at the north
end lie between the die edge and the core, and hold only pin shapes and the ends of the rails and
straps. The neighbours' own wires must therefore turn toward a pin outside the block's outline.

Keep-outs
---------

The LEF abstract closes every layer from Metal1 to TopMetal2 over the whole outline, and the layout
uses them all: the partitions' and the top's signals on Metal2 to TopMetal1, the grid on Metal1,
Metal5, TopMetal1 and TopMetal2. Chip integration can therefore route nothing over trk_top. Signals
reach it only at its pins, and supply only at the ends of its TopMetal2 straps.

Power
-----

trk_top has one supply, VDD, and one ground, VSS, at 1.2 V nominal and 1.08 V at the slow corner. The
SRAMs' array supply is joined to VDD inside. The top's grid uses TopMetal1 and TopMetal2 above the
cells' Metal1 rails, and each partition's grid Metal5 and TopMetal1, which the top's TopMetal2 straps
join from above. The supply pins are the top's horizontal TopMetal2 straps, 4.8 um wide at a 60 um
pitch, which run across the whole block and end at its east and west edges, where the chip's grid joins
them.

The static drop limit of 3% of the supply per rail is shared between the levels: trk_top uses 1.5% in
its own grid, and each partition 1.5% in its grid. The chip's drop to the pins is not part of these
figures and must be held within the rest of the chip's own budget. The block's average current at 115
MHz is estimated at 51 mA.

Release 1.6 stops most of each partition's clock while the partition has no work: nothing queued, in
flight or waiting in an output FIFO, and no register port operation. In the receiver, with the 512
correlations of each 1 ms epoch arriving at its start, the partitions are idle for about 95% of the
time, and the block's power over an epoch drops by about two thirds against release 1.4 (the
specification, section Release 1.6 power). The block needs no signal for this and shows no change at
its ports: a correlation or a register port access that reaches an idle partition opens its gate for
the next clock edge, with no added latency, and the figures of the interface specification hold
unchanged. The supply current therefore steps from its idle value to its busy value within one clock
cycle at the start of each epoch's burst, and falls back a few cycles after the burst ends. Sign-off judges
the grid's static drop at the sustained workload's power.

Scan and modes
--------------

In functional mode scan_en and test_mode must be held at 0. In scan shift both are 1, clk and pclk run
at 25 MHz, and the reset synchronizers are bypassed, so rst_n and presetn reset the flops directly.
Each chain belongs to one clock domain and one level.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - scan_in and scan_out
     - clock
     - flops
   * - 6p + k (p = 0 to 3, k = 0 to 5)
     - clk
     - chain k of u_part<p>, about 1,000 flops at most
   * - 24 to 30
     - clk
     - the top's own clk-domain flops, about 1,000 at most each
   * - 31
     - pclk
     - the top's pclk-domain flops

Release 1.6's idle gate in each partition is a clock gate like the others, with scan_en as its test
enable, so it is open in scan shift and the chains shift as before; its two counter registers join the
chains, which keep their count and stay within their lengths.

The SRAMs have no scan, and their BIST ports are tied off. The chain order of each level is written by
the flow next to its netlist and is used by the scan shift simulation.

Spare cells and metal fixes
---------------------------

From release 1.3 both levels carry clusters of spare cells in their rows, 93 in each partition and 98
in the top's strip, so that a late fix can be made in the metal and via layers. A cluster holds two
inverters, a NAND2, a NOR2, an AND2, an OR2, an AOI21, an OAI21, a MUX2 and a BUF4, with a high and a
low tie cell; 46 of the partition's and 26 of the top's clusters also hold a scan flop on a clock leaf
of clk. Every spare input is tied low, every output is open, and the spare flops are held in reset.
The cells are named spare_c<cluster>_<kind> and are marked dont_touch in the databases, so they
belong in the netlist and the GDS and must be kept by any later step that optimizes or removes logic.
No standard-cell register lies more than 150 um from a cluster (the specification, section Release
1.3 spare cells). The spares add about 15,000 um2 and a little leakage to each level. In release 1.6
each spare flop sits on a leaf behind a clock gate, so it is clocked only while that gate is open, and
a fix that needs it running must also open that gate through the gate's enable.

Release 1.4 is the first metal revision. Its ID register reads 0x54524B02, and its phase lock flag is
set from a lock count of 10 (see Start-up). Six spares of one partition cluster and three of one top
cluster carry the change. Against release 1.3 every cell and the fill keep their places, and the masks
of Via1 to Via4 and Metal2 to Metal5 change; Metal1, the top metals and all base layers are the same.
The GDS, DEF, netlist, SPEF and Liberty views are new. A later metal fix would take spares of the cluster nearest its register in the same way
(runs/metal_1_4.rst).

Fill and density
----------------

trk_top carries filler cells in every free site of its rows and its partitions' rows, but no metal or
active fill. Fill and the density rules are left to chip integration, and the block's own density was
not checked. Both levels pass the kit's DRC rules, the main and the extra ones, without density.

Correlation order
-----------------

The burst bound of 4,300 cycles holds only when the correlations of an epoch arrive in ascending channel
order, or in any order in which each group of four consecutive correlations has one for each of the four
partitions (channel[1:0] = 0, 1, 2 and 3). Any other order is served correctly but can take about
15,850 cycles, when one partition's channels all come first. The correlator bank must keep cmd_ready
high for the bound to hold, because back-pressure on commands stops new updates.

Start-up
--------

After power-up the state memories hold undefined data and every channel is disabled. Software brings
the array up in this order:

1. Release presetn and rst_n.
2. For each profile in use, write the seven terms to SHADOW_0 to SHADOW_6 and write the profile index to
   PROF_COMMIT.
3. Write the common word 7 (amplitude estimate, lock count and noise-profile index, *Filter numerics*,
   section Fixed-point formats) to CHAN_WDATA_HI and CHAN_WDATA_LO, with the lock count at 0, and write
   operation 4 to CHAN_CMD. The access completes after about 1,100 clk cycles, and CHAN_RDATA_LO then
   reads 512.
4. For each channel that needs another profile or start state, write its words with operation 1.
5. Enable each channel with operation 2.
6. Start the correlations.

The lock count of a channel that starts to track must be 0 in every word 7 that software writes, also
with operation 1. A word 7 copied from a locked channel carries its count, so the new channel would
show phase lock in its first commands.

Bulk initialization is refused while any correlation is queued or in flight, so it runs before the
correlator bank starts. A channel that is reinitialized later must first be disabled, and its words are
written only after its last correlation has been updated. A write that comes earlier is refused with
PSLVERR and can be repeated.

From release 1.2, software that restarts without a block reset or meets a refused write reads a
channel's state with operation 6 on CHAN_CMD. CHAN_RDATA_LO then holds bit 0 enabled, bit 1 a
correlation queued and bit 2 a correlation in flight, as they stood in one cycle of the partition, and
CHAN_RDATA_HI reads 0. A status of 0 in bits 1 and 2 means that a write would not have been refused in
that cycle. Correlations that the correlator bank still sends for a disabled channel are queued and
dropped, so a later write can still be refused and is then repeated. Release 1.1 refuses operation 6
with PSLVERR, which tells the two releases apart.

Release 1.4 is a metal revision of release 1.3 that lowers the phase lock threshold. The flag reaches
software as command bit 0 and as bit 15 of observation beat 1, and software that acts on it must allow
for the lock counts at which it differs from the earlier releases (*Filter numerics*, section Lock
flags). Everything else at the ports and registers is as in release 1.3. The ID register tells release
1.4 from the earlier releases but cannot tell those apart, so software that must know whether channel
status is present issues operation 6 (*Interface specification*, section Register map).

Measurement strobe
------------------

The navigation processor raises meas_strobe once per measurement. The swap makes the epoch's
observations readable when the strobe rises at least 64 clk cycles after the epoch's last command has
been accepted. The processor then reads the table over AXI4 until the next strobe. A burst keeps the
swap waiting, so a read master that stalls axi_rready for long also stalls the observation writer and,
in the end, the correlation input.

Known limits
------------

* The burst bound depends on the correlation order, as above.
* A refused bulk initialization can have initialized the partitions that accepted it.
* STATUS bit 2 is set only during a bulk initialization, which keeps the APB port busy, so a single APB
  master reads it as 0.
* Release 1.1 cannot read the channel enables back. From release 1.2 the channel status operation
  returns a channel's enable and whether a correlation for it is queued or in flight. It shows one
  cycle's state, so a correlation still in the router or arriving later is not seen unless software has
  stopped the correlations. A channel's state can be read at any time, but a read during an update can
  return the word before or after that update.
* The state memories and observation buffers are not cleared by a reset.
* The AXI4 port does not check 4 KB boundaries. Beat addresses at or above 0x2000 return SLVERR.
* The current of 51 mA is an estimate from the slow Liberty. Sign-off measures the static drop on the
  routed grid of each level with the activity of the workload run.

What was not checked
--------------------

* Metal and active fill, and the density rules, at either level.
* The south pin order against the correlator bank's and the fabric's pin lists, which were not
  available.
* The chip's own supply drop to trk_top's TopMetal2 straps.
