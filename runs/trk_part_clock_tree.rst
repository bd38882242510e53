Partition clock tree
====================

The clock tree of trk_part is built from the placed database with leaf
clusters of at most 8 sinks, since the kit's fanout limit of 8 holds on clock
nets too, and with the skew bounded at 150 ps. The tree builder reports:

::

  [INFO CTS-0010]  Clock net "clk" has 4819 sinks.
  [INFO CTS-0018]     Created 1005 clock buffers.
  [INFO CTS-0017]     Max level of the clock tree: 9.
  [INFO CTS-0901]  Latency 1618.0 - 1714.2 ps, skew 96.1 ps, largest slew at a register 111.7 ps, wire 157349 um

Two decisions followed from the first two runs. Figures are placement
estimates at the slow corner, hold at the fast corner.

Pin swaps in repair
-------------------

In the first run, setup repair after the tree mended nine endpoints that
missed by 6 ps at most, and on the way rebuilt 423 cones of logic and
swapped pins on 206 instances. A rebuilt cone no longer has the synthesized
netlist's form, which makes the equivalence checks of the routed netlist
slower and less certain. Setup repair now keeps the logic as synthesized
(``-skip_pin_swap``) in every stage. The slack given up is small.

Early memory clock
------------------

The state memory's read is the tightest path: the bank's clock-to-output is
about 6.5 ns at the slow corner, and the bank multiplexer and the read
register's setup follow it. The banks' write data and address have
nearly 3 ns to spare. After the tree is built, each bank's clock pin is
moved up the tree by a set number of buffers, so that the banks launch ahead
of the read register. An earlier bank clock also eases hold into the banks,
whose hold time is about 0.4 ns at the fast corner in the kit's model.

=========================================  ==============  ==============
Figure                                     part-cts-1      part-cts-2
=========================================  ==============  ==============
levels moved up                            2               4
pin swaps and rebuilt cones in repair      206 and 423     none
memory clock arrival, slow (ns)            1.437           1.314
read path slack, slow (ns)                 +0.763          +0.838
hold slack into the banks, fast (ns)       +0.106          +0.107
worst setup slack, slow (ns)               +0.627          +0.570
cells and area added by tree and repair    976, 19,107     1,095, 20,938
=========================================  ==============  ==============

The upper levels of the tree carry long wires, so four levels gain only about
0.3 ns against the registers' 1.6 ns. On the routed and extracted layout the
read path has 1.105 ns of slack and the hold into the banks 0.210 ns, so no
larger step was needed. The banks' clock pins are not on port paths, so the
sign-off limit on port register skew does not apply to them.

The step is counted in buffers, not in time, so how early the banks run
follows the tree's shape. On the routed outline and the RTL of d93b8c9 the
same four levels reached a net near the root: the banks are clocked at 0.81
ns against the registers' 1.7 ns or so at the slow corner, the read path has
1.302 ns of slack, the banks' inputs 1.44 ns for setup and 0.319 ns for hold
(own extraction). A bound in time, rather than a count, would keep the trade
steady as the tree changes.
