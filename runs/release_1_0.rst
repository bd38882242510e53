Release 1.0
===========

Release 1.0 is commit bd58b43. Two runs of ``make signoff`` made it, each from a clean checkout in a
fresh build folder, each rebuilding both levels from synthesis to GDS and running the whole sign-off of
trk_part, then of trk_top, then ``make checks``. Sign-off cannot record its figures and judge them
against the record in one run, so the first run wrote the record and the second judged the release.

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 28 28

   * - run
     - commit
     - build
     - trk_part
     - trk_top
   * - record
     - 75b58dd
     - build/rel4
     - SIGNOFF PASS, 29 checks, figures written to runs/signoff.csv
     - SIGNOFF PASS, 30 checks, figures written to runs/signoff.csv
   * - release
     - bd58b43
     - build/rel5
     - SIGNOFF PASS under --release, 30 checks, record 20 of 20
     - SIGNOFF PASS under --release, 31 checks, record 21 of 21

The commits between the two runs changed only the run table and the recorded figures. The two builds
gave the same partition DEF and the same GDS of both levels (equal SHA-256), and every figure of the
release run lies within sign-off's 2% of the record. ``make checks`` passed after each run, and ``make
handoff`` then collected the views of the release build.

The verdict lines, as the command printed them in the release run::

  SIGNOFF PASS trk_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS trk_top: 31 passed; not applicable: frozen, rebuilt, faults

The whole printed output of each release run was in signoff_trk_part.txt and signoff_trk_top.txt, as committed at c75a173. Those files now hold release 1.2's release run of the same configurations.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - trk_part
     - trk_top
   * - setup slack, slow corner
     - +0.449 ns
     - +0.635 ns
   * - hold slack, fast corner
     - +0.073 ns
     - +0.067 ns
   * - static drop, worst rail
     - 0.030% (0.354 mV)
     - 0.032% (0.378 mV)
   * - standard-cell area, routed
     - 616,771 um2
     - 375,782 um2
   * - die area
     - 1,743,442 um2 (goal 1,743,500)
     - 10,704,799 um2
   * - power, workload, typical corner
     - 8.10 mW
     - 36.3 mW, all levels
   * - coverage, lines and branches
     - 99.43%, 98.94%
     - 99.58%, 99.20%
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - bench: burst, interval, latency, partition-major
     - 4,131, 32, 62, 15,855 cycles
     - the same run

What the release bars leave out
-------------------------------

* DRC under --release runs the kit's main rules only, at both levels, because each is over 10,000
  cells. The record run ran the partition's DRC with the extra rules as well, and it passed on the
  same GDS. The top's DRC with the extra rules ran afterwards on the release GDS, from a copy of the
  top's configuration with ``[decks] extra_rules = true`` and ``--only drc``, and passed::

    PASS  drc          3 of 3 items passed, 2560 s
            note: black boxes, not checked inside: trk_part (passed in build/signoff/trk_part/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

  The committed configuration keeps ``extra_rules = false`` for the top, so its whole runs take 40
  minutes less. Density was not checked at either level.
* The SRAMs are black boxes in DRC and LVS, and the top's DRC and LVS take trk_part as a black box
  that passed in the partition's own run.
* The top's slack is timed with the partitions' Liberty views. The project's flat timing check and
  boundary check time the partitions flat (runs/checks.rst).
* The rtl check is not a full proof: 818 of 15,144 compare points in trk_part and 55 of 11,922 in
  trk_top rest on 20,000 random cycles. Equivalence and rtl compare with scan_en and test_mode at 0.
* The static drop uses the partition's TopMetal1 pins, and the top's TopMetal2 pins, as ideal
  supplies. Power comes from a simulation without cell delays, so glitch power is left out.
* Crossings are checked for structure. The handshake's data stability is left to the bench.
* The partition's draw keeps two survivors (a constant bit of a saturation bound in the filter, and an
  inverted clock at one observation queue's gate); the top's keeps four, whose reasons are in the
  design review, section Surviving mutants.
* No fault of the project's own is listed under [[fault]], so the faults check is not applicable.
