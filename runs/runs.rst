Runs
====

Each row is one run of the layout flow or of sign-off. Slack is in ns, setup
(WNS, TNS) at the slow corner and hold at the fast corner, in the functional
mode. Area is the standard-cell area without fill, in um2; the two memory
banks add 300,205 um2 to it. Overflow counts global-routing tracks over the
real capacity of a gcell edge. Runs marked as estimates time the wires from
the placement or the global routes; the others read extracted parasitics.

================================  ==========  ===============  ========  =======  ======  ========  =====  =======
Run                               Commit      Stage reached    WNS       TNS      Hold    Overflow  DRC    Area
================================  ==========  ===============  ========  =======  ======  ========  =====  =======
part-place (estimate)             b592268     placement        +0.503    0.000    +0.046  --        --     588,575
part-cts-1 (estimate)             b592268     clock tree       +0.627    0.000    +0.050  --        --     607,682
part-cts-2 (estimate)             b592268     clock tree       +0.570    0.000    +0.050  --        --     609,513
part-route-1 (estimate)           b592268     detailed route   +0.490    0.000    +0.050  0         0      610,010
part-final-1 (no wires, invalid)  b592268     fill, views      +1.375    0.000    -0.063  0         0      610,010
part-final-2                      b592268     fill, views      +0.543    0.000    +0.064  0         0      610,010
signoff slack, electrical         b592268     sign-off         +0.731    0.000    +0.069  0         0      610,010
signoff layout and clocks         b592268     sign-off         --        --       --      0         0      610,010
signoff whole-1                   b592268     sign-off (fail)  +0.731    0.000    +0.069  0         0      610,010
signoff whole-2, recorded         b592268     sign-off (fail)  +0.731    0.000    +0.069  0         0      610,010
part-cts-3, outline (estimate)    e70ac9e     clock tree       +0.348    0.000    +0.050  --        --     602,493
part-route-2 (estimate)           e70ac9e     detailed route   +0.444    0.000    +0.052  0         0      602,185
part-final-3                      e70ac9e     fill, views      +0.536    0.000    +0.054  0         0      602,185
signoff slack, electrical         e70ac9e     sign-off         +0.622    0.000    +0.095  0         0      602,185
signoff whole-3, recorded         e70ac9e     sign-off (fail)  +0.622    0.000    +0.095  0         0      602,185
part-cts-4, new RTL (estimate)    a017676     clock tree       +0.664    0.000    +0.050  --        --     604,961
part-route-3 (estimate)           a017676     detailed route   +0.393    0.000    +0.066  0         0      608,390
part-final-4                      a017676     fill, views      +0.366    0.000    +0.072  0         0      608,390
signoff slack, electrical         a017676     sign-off         +0.344    0.000    +0.098  0         0      608,390
top-place (estimate)              b592268     placement        +0.505    0.000    +0.328  --        --     358,279
top-cts-1 (estimate)              b592268     clock tree       +0.725    0.000    +0.051  --        --     361,706
top-route-1 (estimate)            b592268     detailed route   +0.787    0.000    +0.074  0         0      377,333
top-final-1                       b592268     fill             +0.833    0.000    +0.081  0         0      377,334
top signoff slack, electrical     b592268     sign-off (fail)  +0.807    0.000    +0.099  0         0      377,334
top-cts-2 (estimate)              b592268     clock tree       +0.504    0.000    +0.051  --        --     361,539
top-route-2 (estimate)            b592268     detailed route   +0.788    0.000    +0.075  0         0      377,998
top-final-2                       b592268     fill             +0.820    0.000    +0.076  0         0      377,998
top signoff slack, electrical     b592268     sign-off         +0.788    0.000    +0.091  0         0      377,998
top signoff layout and clocks     b592268     sign-off         --        --       --      0         0      377,998
top signoff whole-1 (stopped)     b592268     sign-off (fail)  --        --       --      0         --     377,998
top-place-2 (estimate)            cec94ea     placement        +0.109    0.000    +0.346  --        --     360,463
top-cts-3 (estimate)              cec94ea     clock tree       +0.644    0.000    +0.054  --        --     369,179
top-route-3 (estimate)            cec94ea     detailed route   +0.598    0.000    +0.081  0         0      383,244
top-final-3                       cec94ea     fill             +0.633    0.000    +0.062  0         0      383,245
top signoff slack, electrical     cec94ea     sign-off         +0.547    0.000    +0.088  0         0      383,245
top-route-4 (estimate)            d93b8c9     detailed route   +0.976    0.000    +0.081  0         0      382,845
top-final-4                       d93b8c9     fill             +0.930    0.000    +0.079  0         0      382,846
top signoff slack, electrical     d93b8c9     sign-off         +0.965    0.000    +0.087  0         0      382,846
top flat timing (script)          d93b8c9     sign-off         +0.404    0.000    +0.065  0         0      382,846
top signoff whole-2 (stopped)     d93b8c9     sign-off         --        --       --      0         --     382,846
top signoff whole-3 (stopped)     d93b8c9     sign-off         --        --       --      --        --     382,846
part release-1 signoff            a017676     sign-off         +0.344    0.000    +0.098  0         0      608,390
top release-1 signoff             a017676     sign-off (fail)  --        --       --      0         --     380,280
part release-2 signoff            d3d1923     sign-off         +0.344    0.000    +0.098  0         0      608,390
top release-2 signoff             d3d1923     sign-off         +0.517    0.000    +0.074  0         0      380,403
part-final-5, output buffers      b2473aa     fill, views      +0.188    0.000    +0.070  0         0      613,360
signoff slack, kit Liberty        730808d     sign-off (fail)  -0.017    -0.017   --      0         0      613,360
part-final-6, 0.4 ns margin       49a51bf     fill, views      +0.673    0.000    +0.069  0         0      616,771
signoff slack, electrical         49a51bf     sign-off         +0.449    0.000    +0.073  0         0      616,771
top-final-5                       49a51bf     fill             +0.844    0.000    +0.047  0         0      378,874
top signoff slack, electrical     49a51bf     sign-off         +0.734    0.000    +0.052  0         0      378,874
part record-3 signoff             93c7fd5     sign-off         +0.449    0.000    +0.073  0         0      616,771
top record-3 signoff              93c7fd5     sign-off         +0.413    0.000    +0.050  0         0      382,711
top signoff slack, OpenROAD RC    8b516cb     sign-off         +0.635    0.000    +0.067  0         0      375,782
part record-4 signoff             75b58dd     sign-off         +0.449    0.000    +0.073  0         0      616,771
top record-4 signoff              75b58dd     sign-off         +0.635    0.000    +0.067  0         0      375,782
part release-1.0 signoff          bd58b43     sign-off         +0.449    0.000    +0.073  0         0      616,771
top release-1.0 signoff           bd58b43     sign-off         +0.635    0.000    +0.067  0         0      375,782
top DRC, extra rules              bd58b43     sign-off (drc)   --        --       --      --        0      375,782
part-route 1.1a (estimate)        c5aa757     detailed route   +0.637    0.000    +0.062  0         0      615,653
top-place 1.1a (estimate)         c5aa757     placement        +1.015    0.000    +0.112  --        --     --
top-route 1.1a (estimate)         c5aa757     global (fail)    --        --       --      33,561    --     --
part-route 1.1b (estimate)        c5aa757     detailed route   +0.565    0.000    +0.050  0         0      617,370
top-place 1.1b (estimate)         c5aa757     placement        +0.638    0.000    +0.200  --        --     --
top-route 1.1b (estimate)         c5aa757     global (fail)    --        --       --      47,765    --     --
part-route 1.1c (estimate)        c5aa757     detailed route   +0.740    0.000    +0.070  0         0      613,470
top-place 1.1c (estimate)         c5aa757     placement        -0.121    -0.242   -0.538  --        --     --
top-route 1.1c (estimate)         c5aa757     global (fail)    --        --       --      76,357    --     --
top-place 1.1d (estimate)         c5aa757     placement        +0.206    0.000    +0.288  --        --     --
top-route 1.1d (estimate)         c5aa757     global (fail)    --        --       --      6,507     --     --
part-route 1.1e (estimate)        c5aa757     detailed route   +0.793    0.000    +0.066  0         0      612,690
top-place 1.1e (estimate)         c5aa757     placement        +0.528    0.000    +0.226  --        --     --
top-route 1.1e (estimate)         c5aa757     detailed route   +0.818    0.000    +0.075  0         0      379,257
part record-5 signoff             d099aed     sign-off         +0.568    0.000    +0.047  0         0      612,690
top record-5 signoff              d099aed     sign-off         +0.802    0.000    +0.054  0         0      379,257
part record-6 signoff             b54953f     sign-off         +0.568    0.000    +0.047  0         0      612,690
top record-6 signoff              b54953f     sign-off         +0.802    0.000    +0.054  0         0      379,257
part release-1.1 signoff          dd0df33     sign-off         +0.568    0.000    +0.047  0         0      612,690
top release-1.1 signoff           dd0df33     sign-off         +0.802    0.000    +0.054  0         0      379,257
top DRC, extra rules              b54953f     sign-off (drc)   --        --       --      --        0      379,257
part-eco-1, no repair             de37e13     fill             +0.685    0.000    +0.051  0         0      613,142
part-eco-1 signoff (fail)         de37e13     sign-off         +0.568    0.000    +0.045  0         0      613,142
top-eco-1, synthesis cones        de37e13     global route     --        --       --      106,617   --     --
top-eco-2, old logic copies       de37e13+    detailed route   -1.380    --       +0.079  7,072     2,439  --
top-eco-3, rewrite, AND tree      2985fec+    fill             +0.162    0.000    +0.072  0         0      --
top-eco-3 signoff slack (fail)    2985fec+    sign-off         -0.234    --       +0.053  0         0      --
top-eco-4, AOI                    9c23645     fill             +0.707    0.000    +0.072  0         0      --
top-eco-4 signoff slack           9c23645     sign-off         +0.297    0.000    +0.054  0         0      --
part-eco-2, repair                a410b6d     fill             +0.685    0.000    +0.051  0         0      613,280
top-eco-5, shared gates           a410b6d     fill             +0.745    0.000    +0.072  0         0      379,402
top-eco-5 signoff slack           a410b6d     sign-off         +0.344    0.000    +0.054  0         0      379,402
part record-7 signoff             a410b6d     sign-off         +0.568    0.000    +0.047  0         0      612,690
top record-7 signoff (resumed)    a410b6d     sign-off         +0.802    0.000    +0.054  0         0      379,257
part-eco record signoff           a410b6d     sign-off         +0.568    0.000    +0.045  0         0      613,280
top-eco record signoff            a410b6d     sign-off         +0.344    0.000    +0.054  0         0      379,402
part release-1.2 base signoff     d676078     sign-off         +0.568    0.000    +0.047  0         0      612,690
top release-1.2 base signoff      d676078     sign-off         +0.802    0.000    +0.054  0         0      379,257
part-eco release-1.2 signoff      d676078     sign-off         +0.568    0.000    +0.045  0         0      613,280
top-eco release-1.2 signoff       d676078     sign-off         +0.344    0.000    +0.054  0         0      379,402
top-eco DRC, extra rules          d676078     sign-off (drc)   --        --       --      --        0      379,402
part-spare-1, leaves 200 um       7f3f05e+    sign-off slack   +0.521    0.000    +0.058  0         0      --
top-spare-1, wires over 150 um    7f3f05e+    sign-off slack   +0.527    0.000    +0.055  0         0      --
part-spare-2, register leaves     7f3f05e+    sign-off slack   +0.543    0.000    +0.065  0         0      --
part-spare-3, register at leaf    bb661bd     sign-off slack   +0.568    0.000    +0.076  0         0      629,918
top-spare-2, wires over 60 um     bb661bd     sign-off slack   +0.726    0.000    +0.055  0         0      394,363
part-metal-1                      bb661bd     sign-off slack   +0.482    0.000    +0.076  0         0      629,918
part-metal-2, top layer Metal3    bb661bd+    detailed route   --        --       --      --        >1e5   --
top-metal-1                       bb661bd     sign-off slack   +0.724    0.000    +0.055  0         0      394,363
part-spare record signoff         c2ef96b     sign-off         +0.568    0.000    +0.076  0         0      629,918
top-spare record signoff          c2ef96b     sign-off         +0.726    0.000    +0.055  0         0      394,363
part-metal record (resumed)       3ccd266     sign-off         +0.484    0.000    +0.076  0         0      629,918
top-metal record (resumed)        3ccd266     sign-off         +0.724    0.000    +0.055  0         0      394,363
part release-1.3/4 base signoff   7c1c503     sign-off         +0.568    0.000    +0.047  0         0      612,690
top release-1.3/4 base signoff    7c1c503     sign-off         +0.802    0.000    +0.054  0         0      379,257
part-spare release-1.3 signoff    7c1c503     sign-off         +0.568    0.000    +0.076  0         0      629,918
top-spare release-1.3 signoff     7c1c503     sign-off         +0.726    0.000    +0.055  0         0      394,363
part-metal release-1.4 signoff    7c1c503     sign-off         +0.484    0.000    +0.076  0         0      629,918
part release-1.4 base signoff     6fa204f     sign-off         +0.568    0.000    +0.047  0         0      612,690
top release-1.4 base signoff      6fa204f     sign-off         +0.802    0.000    +0.054  0         0      379,257
part-eco release-1.4 signoff      6fa204f     sign-off         +0.568    0.000    +0.045  0         0      613,280
top-eco release-1.4 signoff       6fa204f     sign-off         +0.344    0.000    +0.054  0         0      379,402
part-spare release-1.4 signoff    6fa204f     sign-off         +0.568    0.000    +0.076  0         0      629,918
top-spare release-1.4 signoff     6fa204f     sign-off         +0.726    0.000    +0.055  0         0      394,363
part-metal release-1.4 signoff    6fa204f     sign-off         +0.484    0.000    +0.076  0         0      629,918
top-metal release-1.4 signoff     6fa204f     sign-off         +0.724    0.000    +0.055  0         0      394,363
top-spare strict antennas         aad56a8-    antenna deck     --        --       --      --        0      394,363
top-metal strict antennas         aad56a8-    antenna deck     --        --       --      --        0      394,363
top-spare DRC, extra rules        69e9a58     sign-off (drc)   --        --       --      --        0      394,363
top-metal DRC, extra rules        69e9a58     sign-off (drc)   --        --       --      --        0      394,363
part release-1.4b base signoff    ea6b928     sign-off         +0.568    0.000    +0.047  0         0      612,690
top release-1.4b base signoff     ea6b928     sign-off         +0.802    0.000    +0.054  0         0      379,257
part-eco release-1.4b signoff     ea6b928     sign-off         +0.568    0.000    +0.045  0         0      613,280
top-eco release-1.4b signoff      ea6b928     sign-off         +0.344    0.000    +0.054  0         0      379,402
part-spare release-1.4b signoff   ea6b928     sign-off         +0.568    0.000    +0.076  0         0      629,918
top-spare release-1.4b signoff    ea6b928     sign-off         +0.726    0.000    +0.055  0         0      394,363
part-metal release-1.4b signoff   ea6b928     sign-off         +0.484    0.000    +0.076  0         0      629,918
top-metal release-1.4b signoff    ea6b928     sign-off         +0.724    0.000    +0.055  0         0      394,363
part-g125-1, default effort       31756cf-    fill             +0.528    0.000    +0.072  0         0      637,196
part-g125-2, high effort          31756cf-    fill             +0.370    0.000    +0.075  0         0      624,622
part-g125-2 with spares           31756cf-    spare, fill      +0.372    0.000    +0.075  0         0      638,754
part-g125-3, max effort           31756cf-    fill             +0.473    0.000    +0.062  0         0      619,035
part-g125-4, area recovery        31756cf     spare, fill      +0.335    0.000    +0.076  0         0      631,264
part-g125-4 signoff slack         31756cf     sign-off slack   +0.183    0.000    +0.055  0         0      631,264
top-g125-1                        31756cf     spare, fill      +0.240    0.000    +0.074  0         0      401,369
top-g125-1 signoff slack          31756cf     sign-off slack   +0.216    0.000    +0.067  0         0      401,369
part-g125-4 whole signoff         31756cf     sign-off (fail)  +0.183    0.000    +0.055  0         0      631,137
top-g125-1 whole signoff          251253a     sign-off (fail)  +0.216    0.000    +0.067  0         0      401,369
top-g125-2, one spare a leaf      4f0d2ad-    sign-off (fail)  +0.157    0.000    +0.035  0         0      --
top-g125-3, buf_4 outputs         4f0d2ad-    sign-off (fail)  -0.116    -0.116   +0.062  0         0      --
top-g125-4, route margin 0.30     4f0d2ad     sign-off slack   +0.118    0.000    +0.062  0         0      396,160
part-g125-5 whole signoff         4f0d2ad     sign-off (fail)  +0.183    0.000    +0.055  0         0      631,137
top-g125-4 whole signoff          4f0d2ad     sign-off (fail)  +0.118    0.000    +0.062  0         0      396,160
part-lp-1, activity OR            a241aa0-    spare, fill      +0.361    0.000    +0.066  0         0      641,984
part-lp-2, settle counter         a241aa0-    spare, fill      +0.502    0.000    +0.071  0         0      633,182
part-lp-2 signoff slack           a241aa0-    sign-off slack   +0.362    0.000    +0.072  0         0      633,182
top-lp-1                          a241aa0-    spare, fill      +0.801    0.000    +0.012  0         0      407,852
top-lp-1 signoff slack            a241aa0-    sign-off slack   +0.213    0.000    +0.020  0         0      407,852
part-lp-3, memory on free clock   a241aa0     spare, fill      +0.474    0.000    +0.074  0         0      634,775
part-lp-3 signoff slack           a241aa0     sign-off slack   +0.348    0.000    +0.057  0         0      634,775
top-lp-2, banks 5 levels up       a241aa0-    sign-off (fail)  +0.312    0.000    +0.070  0         0      --
top-lp-3, bank buffer             a241aa0-    sign-off slack   +0.629    0.000    +0.061  0         0      --
top-lp-4, bank clock from gate    de203fc     sign-off slack   +0.756    0.000    +0.062  0         0      404,141
part-lp-3 whole signoff           9197517     sign-off         +0.348    0.000    +0.057  0         0      634,775
top-lp-4 whole signoff            9197517     sign-off (fail)  +0.756    0.000    +0.062  0         0      404,141
part-lp-3 signoff, recorded       0c29cd7     sign-off         +0.348    0.000    +0.057  0         0      634,775
top-lp-4 signoff, recorded        0c29cd7     sign-off         +0.756    0.000    +0.062  0         0      404,141
part-lp-3 signoff, --release      6aced7e     sign-off         +0.348    0.000    +0.057  0         0      634,775
top-lp-4 signoff, --release       6aced7e     sign-off         +0.756    0.000    +0.062  0         0      404,141
top-lp DRC, extra rules           6aced7e     sign-off (drc)   --        --       --      --        0      404,141
top-g125 DRC, extra rules         0c29cd7     sign-off (drc)   --        --       --      --        0      396,160
part-lp-3 record run (rec26)      597b0a1     sign-off         +0.348    0.000    +0.057  0         0      634,775
top-lp-4 record run (rec26)       597b0a1     sign-off         +0.756    0.000    +0.062  0         0      404,141
part-lp-3 release run (rel26)     36cbf90     sign-off         +0.348    0.000    +0.057  0         0      634,775
top-lp-4 release run (rel26)      36cbf90     sign-off         +0.756    0.000    +0.062  0         0      404,141
top-lp DRC, extra rules (rec26)   a226c50     sign-off (drc)   --        --       --      --        0      404,141
================================  ==========  ===============  ========  =======  ======  ========  =====  =======

The g125 rows (release 1.5) each rebuilt the partition from synthesis at 8.0 ns, in the trial
builds g5 (default effort), g6 (high effort), g7 (max effort) and g6r (high effort and area
recovery, which later held the top's changes too); runs/grade_1_5.rst records them. Their fill rows
give the finishing stage's own timing. The first whole partition run failed on the bench's commit
trial, which the grade's testbench patch of 7154e8b mends, and on the record; the later whole runs
failed on the record alone (and the top's on its levels check, which reads the
partition's verdict). The top's failed rows are the clock slew at a shared spare leaf (top-g125-1),
a scan output over a buf_1's load (top-g125-2) and the reset path to the far partition
(top-g125-3); a commit with - ran the working tree just before that commit.

The lp rows (release 1.6) were laid out in the working build (build/) and judged by sign-off's slack
and electrical checks between layouts; runs/power_1_6.rst records them. top-lp-2 failed the clock
slew at the moved bank pins, and the whole sign-off of top-lp-4 failed its levels check alone, because
the partition's sources changed after the partition's run; both levels were signed off again (see
runs/power_1_6.rst). The rec26 and rel26 rows are the record and release runs of ``make signoff`` from clean
checkouts, with all twelve configurations of releases 1.1 to 1.6; their checks ran at a226c50.

The spare rows (release 1.3) ran on release 1.2's routed databases and the metal rows (release 1.4)
on the spare rows' databases, in build/w17, a copy of the release 1.2 build; runs/spares_1_3.rst and
runs/metal_1_4.rst record them. Their sign-off rows ran the frozen, structure, slack and electrical
checks. A commit with + ran scripts from the working tree.

The release-1.4 rows are the whole release run of 6fa204f (build/rel18), which repeated the
release-1.3/4 rows of 7c1c503 (build/rel17) and added trk_top_metal's; runs/release_1_3_1_4.rst
records both. The release-1.4b rows are the second whole release run, of ea6b928 (build/rel19), with
the strict antenna check and the reset sweeps in its checks. The strict antenna rows ran the kit's antenna deck, each diode counted from the metal
that joins it, on the record build's tops (build/rec17); their DRC column counts its markers. A commit
with - ran the working tree just before that commit.

The ECO rows (release 1.2) ran on release 1.1's routed databases in build/w14, a copy of the release
1.1 build. A commit with + ran scripts that followed it and were committed later (top-eco-2's patch
scripts before 2985fec, top-eco-3's repair before 9c23645). top-eco-2's WNS and hold are the
global-route estimate, and the runs record runs/eco_1_2.rst gives the three top
approaches. The signoff rows of the ECO trials ran the slack and electrical checks only, except
part-eco-1's whole run.

The back-end stage scripts were not yet committed at b592268; the rows from
part-cts-1 to signoff whole-2 ran them from the working tree. The rows from
part-cts-3 to signoff whole-3 ran on the outline of e70ac9e with the RTL from
before d93b8c9, and the rows from part-cts-4 on with the RTL of d93b8c9.

The top's rows up to top signoff whole-1 ran its back-end stages from the
working tree as well.

From part-final-5 on, sign-off and the flow read the kit's released
standard-cell Liberty, so sign-off's slack is lower than in the rows before
for the same layout (the release layout of d3d1923 reads +0.165 ns setup on
the partition with it). The rows from part-final-5 to top signoff slack,
electrical at 49a51bf ran from a working copy with those commits' stage
scripts. The record rows are whole sign-off runs with --record in fresh
build folders (build/rel3, build/rel4); record-3's project checks failed on
the boundary check, which the extraction change of 8b516cb mended. The
release rows are the whole runs under --release in build/rel5.
Record-5 and record-6 are whole runs with --record on outline 1.1e in fresh
build folders (build/rec11); record-5's project checks failed on the top's LEF,
which 9c2dff6 mended. The release-1.1 rows are the whole runs under --release
in build/rel11.
The rows named 1.1a to 1.1e are the outline trials of release 1.1 (build/o1a to
build/o1e), run from the working tree with the settings that commit c5aa757
holds; their overflow column gives the global router's count of congested gcell
edges where routing stopped. The partition's rows give its figures after repair
on the global routes.
The top's area is its own standard cells, without the partitions and the
four memory banks, and the placement rows give hold at the slow corner. From
top-place-2 on, the top is built on the partition's lower outline, and from
top-route-4 on with the routing stage's setup margin of 0.6 ns.

Records
-------

* `trk_part_clock_tree.rst`: pin swaps in repair, and how early the memory
  banks are clocked.
* `trk_part_final_timing.rst`: a hold miss that came from timing without
  wires.
* `trk_part_routed.rst`: the first routed partition, its views and its
  sign-off of slack, limits, layout and clocks.
* `trk_part_signoff.rst`: the whole sign-off runs of the partition, and the
  outline set from the first routed area.
* `release_signoff.rst`: the release builds, the top's slew and partition GDS faults, and
  both levels' SIGNOFF PASS.
* `top_routed.rst`: the first routed top, its clock tree against the
  partitions' insertion delay, the port buffer that repair removed, and its
  sign-off of slack, limits, layout and clocks, the new partition outline
  and the setup margin at the partition boundary.
* `top_signoff.rst`: the whole sign-off runs of the top, all stopped before a
  verdict, and the checks that passed in them.
* `release_1_0.rst`: the record and release runs of release 1.0, their
  verdicts and what the release bars leave out.
* `outline_1_1.rst`: the five outlines tried for release 1.1, why four did
  not route, and release 1.1 against release 1.0.
* `release_1_1.rst`: the record and release runs of release 1.1, their
  verdicts and what the release bars leave out.
* `boundary_timing.rst`: the partition's output loads and buffers, a timing
  view for each corner, the extraction that sign-off reads, the kit's
  Liberty in sign-off, and the boundary paths before and after.
* `eco_1_2.rst`: the release 1.2 ECO of both levels, the three approaches at
  the top, the cells and nets it changed, and release 1.2 against release 1.1.
* `spares_1_3.rst`: the spare cells of release 1.3, the margins it recovered,
  and the trials of the spare registers' clocks.
* `metal_1_4.rst`: the metal-only fix of release 1.4, the layers it changed,
  and the trial of routing it below Metal4.
* `release_1_3_1_4.rst`: the record run of releases 1.3 and 1.4 and its two
  resumptions, the figures against release 1.2, and the checks.
* `grade_1_5.rst`: the 125 MHz trial of release 1.4's layouts by path class,
  the attempts that closed release 1.5 at 8.0 ns, its record run and the
  figures against release 1.4.
* `power_1_6.rst`: release 1.4's and 1.6's power on the epoch run and the
  sustained workload by group and unit, the attempts at the idle gate and the
  top's bank clock, the equivalence runs and release 1.6's sign-off.
  `power_breakdown_1_6.txt` holds the full tables and `paths_1_6.txt` the
  worst setup path of each level.
