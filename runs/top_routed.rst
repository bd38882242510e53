Routed top level
================

The first routed trk_top came from the placed top, which was placed afresh on
the routed partition's abstract and timing views. Each back-end stage ran in
under two minutes on six threads.

Clock tree
----------

The partitions' clock pins are sinks of the top's clk tree, and the tree
builder takes their insertion delay from the partition's timing views (1.64
ns at the slow corner). The top's own registers and memory banks are
therefore clocked about 1.8 ns after the partitions' clock pins:

::

  [INFO CTS-0901]  Latency 748.5 - 2544.4 ps, skew 1795.8 ps, largest slew at a register 93.5 ps, wire 116156 um
  [INFO CTS-0901]  Latency 739.8 - 758.1 ps, skew 18.4 ps, largest slew at a register 54.1 ps, wire 3311 um

The skew that the builder reports is measured from the partition pins to the
top's registers, so it holds the partitions' own insertion. On the extracted
layout the clock arrives as follows (ns, arrival at the pin):

==========================================  ==============  ==============
Sinks of clk                                slow            fast
==========================================  ==============  ==============
partition clock pins                        0.745 - 0.807   0.341 - 0.367
partition registers (pin and view)          about 2.42      about 1.08
top registers, mean                         2.707           1.182
top registers                               2.567 - 2.835   1.115 - 1.241
memory banks                                2.634 - 2.748   1.142 - 1.209
==========================================  ==============  ==============

The partitions' registers are clocked about 0.3 ns (slow) and 0.1 ns (fast)
ahead of the top's mean. This is within the tree's own spread and costs the
top-to-partition paths setup, where they have over 1 ns to spare. Flat timing
across the levels still has to confirm the boundary paths.

Partition antennas and routing
------------------------------

A diode (sg13g2_antennanp) was placed beside each partition input and
beside each gate that a partition output drives, 1,631 in all, before global
routing. Global routing on Metal2 to TopMetal1 left no edge over its real
capacity:

::

  [INFO GRT-9010] 3280 gcell edges exceed the adjusted capacity by 4012 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (1252.8, 331.2) (1281.6, 360.0) um: 110% of what detailed routing can fill; 0.3% of the die is above 100%.

Setup fell from +0.504 ns after the tree to +0.353 ns on the global routes,
and hold at the fast corner to -0.077 ns. Repair on the global routes gave
+0.788 ns and +0.075 ns. The router cured the remaining antenna violations
with jumpers and two diodes, and detailed routing ended clean after six
passes.

Port buffer
-----------

The first routed layout failed the electrical check at one port:

::

  FAIL  electrical   18 of 19 items passed, 48 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: presetn

The placement had put a buffer on presetn, and setup repair after the tree
removed it with 1,585 other buffers. The clock tree stage now marks every
buffer on a port net as dont_touch before repair (389 of them), so that
repair keeps them. Setup after the tree fell by 0.22 ns, since repair can no
longer take those buffers out, but the routed slack stayed nearly the same.

The second quick sign-off run gave the first run's figures to the last digit.
The hand-off DEF had not been copied again, because make keeps the time stamp
that it first read of a stage's DEF, which the stage's recipe writes. The
hand-off copies now follow the stage's database.

=========================================  ==============  ==============
Figure                                     first layout    second layout
=========================================  ==============  ==============
port buffers held in repair                none            389
setup after the tree, slow (ns)            +0.725          +0.504
hold after the tree, fast (ns)             +0.051          +0.051
setup at global route, slow (ns)           +0.357          +0.353
setup after repair, slow (ns)              +0.787          +0.788
setup, extracted, slow (ns)                +0.833          +0.820
hold, extracted, fast (ns)                 +0.081          +0.076
sign-off setup, slow (ns)                  +0.807          +0.788
sign-off hold, fast (ns)                   +0.099          +0.091
ports without a buffer                     1 (presetn)     0
=========================================  ==============  ==============

Sign-off of slack, limits, layout and clocks
--------------------------------------------

On the second layout the quick runs and the layout and timing checks passed:

::

  PASS  electrical   19 of 19 items passed, 58 s
  PASS  slack        45 of 45 items passed, 58 s
  figures: period_ns=8.695 setup_slack_ns=0.78761 hold_slack_ns=0.091403
  pass port_skew/func/slow_1p08V_125C/clk | 0.14802 ns (at most 0.5), u_axi_read.axi_rid[1]$_DFF_PP0_/CLK at 2.536, mean 2.684; 0 of 275 port registers over
  pass slew/func/typ_1p20V_25C | 63.219 ps (at most 150), u_profiles.g_active[0].terms[46]$_DFF_PP0_/CLK; 0 of 3299 pins over

Placement, macros, grid, routing, antenna, parasitics, corners, clocks, sdc,
constrained, exceptions and structure passed as well. The slack check times
the partitions by their Liberty views, not flat.

=====================================  ============  ============  ============
Slack by mode and corner (ns)          slow          typical       fast
=====================================  ============  ============  ============
setup, func                            +0.788        +2.341        +2.989
hold, func                             +0.322        +0.175        +0.091
setup, shift                           +25.832       +28.283       +29.661
hold, shift                            +0.322        +0.175        +0.091
=====================================  ============  ============  ============

The worst setup path in the functional mode runs from scan_in[22] to chain 4
of u_part3, timed against the budget that the configuration gives the scan
ports in that mode. The worst hold path runs from apb_pwdata[14] into the
APB bridge.

New partition outline
---------------------

The partition was laid out again on a lower outline (989.76 x 1761.48 um,
from 1818.18 um), so that its utilization meets the specification's 53%. The
top keeps its die, since the die follows the partitions' width, and the logic
strip grows from 676.62 to 733.32 um. The first whole sign-off run of the top
had started on the old layout while the partition's views were being written
again, and was stopped once these checks failed:

::

  FAIL  macros       10 of 11 items passed, 645 s
          fail lef/trk_part: 9 differences from the LEF that the layout was made with: the size, the obstructions on Metal1, ...
  FAIL  lvs          10 of 11 items passed, 1056 s
          fail gds/macros: 1 macros differ from their own GDS files: trk_part

The top was then rebuilt from its floorplan on the new views. The taller
strip relieved global routing: 351 tracks over the adjusted capacity against
4,012 before, and still none over the real capacity.

Setup margin at the partition boundary
--------------------------------------

Flat timing of the rebuilt top, with the partitions' own netlists and
extracted parasitics, gave far less setup slack than the partitions' Liberty
views did:

::

  flat timing: PASS, mode func, 4 partitions, extracted parasitics, between registers: slow setup 0.092 ns, slow hold 0.230 ns, fast setup 5.157 ns, fast hold 0.065 ns

The path runs from u_part3/u_cfg.cfg_rdata[22] to
u_chan_access.chan_sum_low[31], about 2.5 mm across the logic strip, through
the partition's buf_1 output buffer and three top repeaters of sizes 1 and
2. The view sees only the load on the output pin, not the resistance of the
wire behind it, and times the path 0.45 ns faster than flat timing does.
Setup repair on the global routes now keeps 0.6 ns in hand instead of
0.05 ns, which reaches these paths and a few others and added 348 buffers.

=========================================  ==============  ==============
Figure                                     margin 0.05 ns  margin 0.6 ns
=========================================  ==============  ==============
setup after repair, slow, estimate (ns)    +0.598          +0.976
setup, extracted, slow (ns)                +0.633          +0.930
hold, extracted, fast (ns)                 +0.062          +0.079
sign-off setup, slow (ns)                  +0.547          +0.965
sign-off hold, fast (ns)                   +0.088          +0.087
flat setup between registers, slow (ns)    +0.092          +0.404
flat hold between registers, fast (ns)     +0.065          +0.065
top cell area (um2)                        383,245         382,846
=========================================  ==============  ==============

The worst flat setup path now lies inside the partitions. The flat runs read
the parasitics of the quick sign-off runs of each level.

On the new views the partitions' clock pins are reached at 0.786 ns (slow)
and 0.352 ns (fast), and the top's registers at a mean of 2.405 ns and 1.056
ns, so the two levels' registers are now within a few tens of picoseconds
of each other at the slow corner.

Not checked here
----------------

The merged GDS holds the standard cells and the memory bank twice, once from
the kit and once from the partition's GDS, since the merge adds a second copy
of a cell's shapes to a cell of the same name. The shapes coincide exactly.
The antenna ratios across the partition edge were not measured in the GDS
with the kit's stricter deck.
