Project checks on the release build
===================================

``make checks`` ran on the release build of commit d3d1923 (build/rel2), after both whole sign-off
runs, so the grid-current check read sign-off's own current files and flat timing its extracted
parasitics. Each check also has a target that shows it failing on a planted fault (``make
checks-bad``); those were run while the scripts were written, not on this build.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - check
     - result
     - figure
   * - four-state reset simulation, RTL and synthesized netlists
     - PASS
     - 35 control outputs known in every cycle after both resets at their minimum lengths
   * - scan shift, routed partition
     - PASS
     - 6 chains, 4,787 flops, longest 798
   * - scan shift, routed top
     - PASS
     - 32 chains, 22,447 flops, longest 798
   * - partition utilization, routed
     - PASS
     - 52.85% against 51.5% to 54.5%
   * - grid currents, partition
     - PASS
     - worst 19.9% of the DC limit (Metal1)
   * - grid currents, top
     - PASS
     - worst 22.4% of the DC limit (Metal1)
   * - TopMetal2 spacing (TM2.bR), top GDS
     - PASS
     - widest TopMetal2 line 4.80 um, so the rule never applies
   * - flat timing, func, between registers
     - PASS
     - slow setup +0.163 ns, fast hold +0.053 ns
   * - flat timing, shift, between registers
     - PASS
     - slow setup +31.468 ns, fast hold +0.053 ns

Flat timing is tighter than either level alone. Its worst setup path runs from a partition's cfg_rdata
output to the top's channel access sum, about 2.5 mm of wire that the partition's Liberty view sees
only as a load. The top's ports are printed separately and do not decide the verdict, because the port
budgets count from the mean clock arrival of the top's own registers while the flat mean also holds
the partitions' registers. With the ports, fast hold reads +0.004 ns.

The memory inventory of the final netlists gives twelve RM_IHPSG13_1P_512x64_c2_bm_bist (two in each
partition, four in the top's own netlist) and no 1024x64.
