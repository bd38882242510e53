Routed partition
================

The first routed trk_part came from the placed database in one pass of the
back-end stages, with no stage repeated. Each stage ran in under 15 seconds
on six threads.

Global routing used Metal2 to Metal5 with capacity adjustments of 0.65 on
Metal2, 0.5 on Metal3 and 0.15 above. It ended with 299 tracks over the
adjusted capacity on 289 gcell edges and none over the real capacity:

::

  [INFO GRT-9010] 289 gcell edges exceed the adjusted capacity by 299 tracks; all have free tracks.
  Total          1087734        377710           34.72%             2 /  4 / 299
  [INFO GRT-9011] Tightest area (288.0, 590.4) (316.8, 619.2) um: 103% of what detailed routing can fill; 0.1% of the die is above 100%.

Setup fell from +0.570 ns after the tree to +0.346 ns on the global routes,
and repair on the global routes brought it back to +0.490 ns. Antenna
repair added one diode, and the router cured the rest with 127 jumpers.
Detailed routing ended with no violation after six passes:

::

  [INFO GRT-0012] Found 124 antenna violations.
  [INFO GRT-0302] Inserted 127 jumpers for 124 nets.
  [INFO GRT-0015] Inserted 1 diodes.
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 2737528 um.
  [INFO ANT-0002] Found 0 net violations.

Fill uses plain fill cells only (80,298 of them). The netlist, the DEF and
the database are written before extraction. The abstract and the three
timing views were then written in sessions of one corner each.

Sign-off of slack, limits, layout and clocks
--------------------------------------------

Both quick sign-off runs passed on the first routed layout:

::

  PASS  electrical   19 of 19 items passed, 73 s
  PASS  slack        42 of 42 items passed, 74 s
  figures: period_ns=8.695 setup_slack_ns=0.73056 hold_slack_ns=0.068898

  PASS  routing      6 of 6 items passed, 157 s
  PASS  clocks       10 of 10 items passed, 190 s
  pass port_skew/func/slow_1p08V_125C/clk | 0.1115 ns (at most 0.5), u_seq.drop_count[15]$_DFF_PN0_/CLK at 1.811, mean 1.699; 0 of 1165 port registers over
  pass slew/func/typ_1p20V_25C | 70.193 ps (at most 150), u_filter.fire_d2[58]$_DFF_PN0_/CLK; 0 of 4787 pins over

=====================================  ============  ============  ============
Slack by mode and corner (ns)          slow          typical       fast
=====================================  ============  ============  ============
setup, func                            +0.731        +2.457        +3.392
hold, func                             +0.264        +0.142        +0.069
setup, shift                           +19.624       +21.240       +22.175
hold, shift                            +0.264        +0.141        +0.069
=====================================  ============  ============  ============

The routed netlist was also proved equal to the RTL by the team's
equivalence check, with scan held off (exit 0).

Weak points
-----------

* The utilization is 51.29% (610,010 um2 of cells and 300,205 um2 of
  memories in a core of 1,774,697 um2), under the specification's 53% by
  more than the 1.5 points allowed. The outline still follows the estimate of
  680,000 um2 of routed cells. At the routed figure the core would be
  1,717,387 um2.
* The floorplan and scan check stops with a Tcl error on the routed DEF
  (wire shapes are read with a method that dbWire lacks), so its routed
  verdicts were not obtained.
* Hold at the fast corner is the thinnest margin, 69 ps, on the paths from
  the correlation inputs into the input queue.
