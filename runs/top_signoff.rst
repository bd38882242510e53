Whole sign-off of the top level
===============================

Three whole runs of ``signoff run signoff/trk_top.toml -j 6 --record`` were
made on the top in build/trk_top, the first on top-final-2 and the others on
top-final-4. None reached a verdict, so the top is not signed off and
runs/signoff.csv holds no row for it yet.

The first run started while the partition was being laid out again, and was
stopped once macros and lvs failed on the changed abstract and GDS. The
second ran beside a whole run of the partition and was stopped when free
memory fell to 4 GB, two minutes after the top's DRC (with the kit's extra
rules, in four sessions) and Magic's extraction had started:

::

  06:59:44 25   07:00:04 19   07:00:24 15   07:01:04 10   07:01:24 7
  07:01:44 MemAvailable 4 GB: stopping 27393

The third ran alone and ended after 95 seconds with no message, when a
whole run of the release build of the top began. A whole run of the top
needs the machine to itself.

Checks that passed
------------------

The second run passed every check that it finished, on the extracted layout
of top-final-4:

::

  PASS  structure    6 of 6 items passed, 15 s
  PASS  equiv        6 of 6 items passed, 36 s
  PASS  antenna      1 of 1 items passed, 106 s
  PASS  crossings    7 of 7 items passed, 131 s
  PASS  macros       11 of 11 items passed, 401 s
  PASS  slack        45 of 45 items passed, 513 s
  PASS  power        4 of 4 items passed, 515 s
  PASS  routing      6 of 6 items passed, 526 s
  PASS  gatesim      20 of 20 items passed, 691 s
  PASS  clocks       16 of 16 items passed, 708 s
  PASS  rtl          7 of 7 items passed, 799 s

So did lock, design, size, placement, grid, bench, coverage, parasitics,
electrical, corners, constrained, exceptions and sdc. In the first run ir
passed with a static drop of 0.03% on VDD, which counts the partitions only
by their Liberty power, so the figure is an estimate.

Not reached
-----------

drc, lvs, mutants, levels, goals and record did not finish in any run. The
levels check would have failed in any case, since the partition's whole runs
on the views that this top was built from ended in FAIL (structure, then rtl
after the RTL change of the profile read order). The top in build/trk_top
also predates that change, so it must be built again on the new partition
views before its whole run counts.

The kit's antenna deck, made stricter so that diodes do not excuse a net,
found no marker in the top's GDS of top-final-2 (28 minutes on one core).
The project's flat timing script passed on top-final-4:

::

  flat timing: PASS, mode func, 4 partitions, extracted parasitics, between registers: slow setup 0.404 ns, slow hold 0.230 ns, fast setup 5.157 ns, fast hold 0.065 ns
  flat timing: PASS, mode shift, 4 partitions, extracted parasitics, between registers: slow setup 31.709 ns, slow hold 0.230 ns, fast setup 36.462 ns, fast hold 0.065 ns
