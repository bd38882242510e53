Partition timing after extraction
=================================

The finishing stage of trk_part fills the rows, writes the database, the DEF
and the netlist, and then extracts the routed wires and times the partition
at both corners in both modes. Its first run reported a hold miss at both
corners:

::

  func_slow_setup_wns_ns 1.375
  func_slow_hold_wns_ns -0.162
  func_fast_hold_wns_ns -0.063

  Endpoint: u_memport.u_mem.u_bank0.u_macro
     0.406    0.700   library hold time
            -0.063   slack (VIOLATED)

Diagnosis
---------

The worst path ran from a channel access register (u_cfg.wdata[44]) into
the write data of bank 0, with every net delay near zero. The extraction
had run, but its result reaches the timer only through a SPEF file:

::

  [INFO LPN-0014] Timing and power see no wires until write_spef and read_spef bring them this extraction

The stage had timed the partition without any wire, so setup looked 0.9 ns
better than at global routing and hold lost the wire delay of the data
paths. The routed layout itself was not at fault.

Fix
---

The stage now writes the SPEF and reads it back before any report, and the
timing views read the same file.

==============================  ================  ================
Figure                          part-final-1      part-final-2
==============================  ================  ================
parasitics                      none              extracted
setup, func, slow (ns)          +1.375            +0.543
hold, func, slow (ns)           -0.162            +0.250
hold, func, fast (ns)           -0.063            +0.064
hold into the banks, fast (ns)  -0.063            +0.210
hold, shift, fast (ns)          -0.063            +0.062
==============================  ================  ================

The sign-off timing of the same layout agrees within 0.2 ns on setup and
5 ps on hold: +0.731 ns and +0.069 ns. The stage uses the nominal
extraction rules, whose capacitance sign-off scales by 1.12 at the slow
corner and by 0.88 at the fast one.
