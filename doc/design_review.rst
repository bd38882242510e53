Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan. They
worked concrete cases through it and recomputed its budgets. Rows R1 to R11 are that review's findings,
S1 to S3 come from a second reading of the fixed plan, N1 to N6 cover the items that the review did not
reach, P1 to P10 were found during the design, C1 to C7 come from a reading of the first signed-off
build (commit d3d1923), and F1 to F8 from a review of release 1.1's floorplan, whose reader had only the
requirements and the changed section Floorplan of the specification. E1 to E12 come from a review of
release 1.2's channel status operation, whose reader had only the requirements and the changed sections
APB3 port, Requests that meet and the partition's channel operations of the interface specification,
and E13 and E14 were found while the testbench run for that operation was written. M1 to M12 come from a
review of release 1.4's metal revision, whose reader had only the requirements and the changed sections
Lock flags and Command word of *Filter numerics*, Register map of the interface specification, Start-up
of the integration notes, and Verification and Release 1.4 metal revision of the specification. G1 to
G13 come from a review of release 1.5's speed grade, whose reader had only the requirements and the
specification's section 125 MHz speed grade. L1 to L18 come from a review of release 1.6's power
work, whose reader had only the requirements and the specification's section Release 1.6 power. Each
failing case is stated as it was found, against the plan or specification of that time.

The review recomputed these budgets and found them to hold: the SRAM read path (6.82 ns with derate,
about 0.8 ns left with an early SRAM clock), the 24x24 multiplier stage (about 4.6 ns), the ascending
burst (4,150 to 4,200 cycles), the latency table (76 to 87 cycles), the merge and observation write
rates, and the top outline (3,620 x 2,262 um at 1.60:1).

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ref
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - With LANES = 3 and three contexts, a channel holds its context for about 85 cycles, and three
       contexts cover only 66 cycles at a 22-cycle interval, so the interval becomes about 28 cycles.
     - serious
     - Updates in flight are the occupancy over the interval, rounded up. The schedule gives an
       occupancy of 59 cycles, so 2 for LANES = 2 and 3 for LANES = 3, which trk_pkg derives as
       CONTEXTS. The interval goal is 22 cycles if three lanes are built.
     - schedule check (model/schedule.py) for both values, bench run workload
       (update_interval_cycles)
   * - R2
     - cmd_ready low for 64 cycles in a burst: each partition finishes two updates, and eight commands
       meet five registers, so three are lost. Four partitions finishing together also offer eight
       observation beats in five cycles.
     - serious
     - Command queue of CONTEXTS + 2 and observation queue of 2 CONTEXTS + 2 per partition, credits
       taken at issue, back-pressure reaching corr_ready and never stopping an update.
     - bench run backpressure
   * - R3
     - rst_n alone during an APB write stalls the bus, then performs the write into a reset register
       file. With a toggle handshake the last write is replayed. presetn during a channel access that
       waits for a memory slot leaves a stale acknowledge.
     - serious
     - Four-phase level handshake, the clk reset state synchronized into pclk with PSLVERR and no effect
       while set, no request after presetn until the clk side is idle, minimum reset lengths derived
       from the handshake.
     - bench runs reset_clk, reset_apb, reset_both
   * - R4
     - Channel enables kept in the SRAM are random after power-up, so a correlation runs on random state
       and cmd_valid is unknown in a four-state simulation. An APB read-modify-write of word 7 can
       overwrite an update's new amplitude.
     - serious
     - 128 enable flops per partition cleared by rst_n, correlations for disabled channels dropped and
       counted, memory undefined after rst_n until initialized, channel writes refused unless the
       channel is disabled and idle.
     - four-state reset simulation, bench runs reset_clk and apb
   * - R5
     - A constant-jerk profile raised from q to 10q: an update that reads Q00 and Q01 new and Q11 old
       sees a block with a negative determinant, and P can lose positive definiteness.
     - serious
     - Writes go to a shadow, and a commit copies it in one cycle while no partition is inside its
       profile reads.
     - bench run profile_commit
   * - R6
     - The clock tree and repair add 15 to 20% to the synthesized area, so an outline sized from
       synthesis for 53% ends at 57 to 59%.
     - serious
     - The outline is fixed after the first full pass from its routed cell area, core = (routed
       standard-cell area + 300,205 um2) / 0.53, and checked on every routed partition within 1.5
       points.
     - utilization check (scripts/utilization.tcl) and floorplan check (scripts/check_floorplan.tcl)
       on each routed partition
   * - R7
     - All of one partition's channels first: the input stalls for about 3,970 cycles and the burst
       takes about 16,000 cycles.
     - minor
     - No buffering, since about 120 entries per partition would be needed. The specification states
       the order condition and the worst-case figure.
     - bench run partition_major (partition_major_cycles)
   * - R8
     - In an ordinary burst a correlation for a full queue is held, so channel 20 reaches its partition
       about 17 cycles after acceptance and the router's 2-cycle assertion fails.
     - minor
     - The assertion holds the 2 cycles only when the target queue has space, and the latency figure
       uses uncontended correlations.
     - bench run workload with the assertion active
   * - R9
     - The top's Metal5 supply straps are not needed. The top SRAMs' Metal4 stripes are 2.81 um wide at
       fixed x positions, so TopMetal1 straps over them reach them by stacked vias.
     - minor
     - The top grid uses TopMetal1 and TopMetal2 only.
     - sign-off grid and drop checks of trk_top, floorplan check (routing layers)
   * - R10
     - With the profile index in word 7 read last, the last profile term arrives at cycle 20 against
       the budget's 15, which costs 6 cycles of latency and occupancy.
     - minor
     - The sequencer reads word 7 first, then word 0, then words 1 to 6.
     - schedule check (model/schedule.py), bench run workload (latency_cycles)
   * - R11
     - The locked ceilings of 34,000 and 24,000 cells with a ratio of 1.5 would let 51,000 and 36,000
       pass.
     - none
     - Not changed. The sizes are estimates and synthesis settings move a count by half, so the lock
       is a ceiling. Counts are reported against 17,000 and 12,000, and function is neither padded nor
       cut.
     - synthesis cell count reports
   * - S1
     - The clk reset flag is asserted asynchronously into pclk logic that uses it as data, so the
       bridge state, apb_pready and apb_pslverr can split or go metastable.
     - serious
     - Asynchronous capture kept, then two more pclk flops before any logic reads the flag. The delay
       counts in the minimum rst_n length of 60 ns.
     - bench runs reset_clk, reset_both
   * - S2
     - A correlation queued for a channel that software is reinitializing runs after the new words are
       written, or between them, and corrupts the channel.
     - serious
     - The enable is checked at issue, and writes to a channel's state, bulk initialization included,
       are refused while a correlation for that channel is queued or in flight.
     - bench runs apb, same_channel
   * - S3
     - After presetn, a low acknowledge does not show that the old access has finished, so a new
       request can be answered by the old access's acknowledge.
     - serious
     - A clk-side busy level is synchronized into pclk, and after presetn no request is raised until it
       reads low. The minimum presetn length of 40 ns then covers only synchronizer delays.
     - bench run reset_apb
   * - N1
     - AXI4 narrow sizes, FIXED and WRAP bursts, unaligned addresses and repeated strobes had no
       defined response.
     - minor
     - SLVERR rules per beat, one burst at a time, and strobe merging are specified.
     - bench run axi
   * - N2
     - Overflow of a 40-bit accumulator was not defined.
     - minor
     - Scalings, saturation and the non-positive variance case are defined in *Filter numerics*.
     - fixed against floating point comparison (model/study.py), bench run workload
   * - N3
     - Scan paths from the west edge to u_part3 are about 3.5 mm long.
     - minor
     - Scan ports have 8 ns of the 40 ns shift period, and the paths are buffered and timed in mode
       shift at both corners.
     - sign-off timing in mode shift, scan shift simulation
   * - N4
     - Boundary hold at the fast corner depends on the partitions' clock insertion delay.
     - minor
     - The top's tree is balanced against the insertion delay in the partitions' timing views, and
       timing is also checked flat across the hierarchy.
     - sign-off hold at the fast corner, flat timing script
   * - N5
     - Wide TopMetal2 straps and rings can break TM2.bR.
     - minor
     - Straps wider than 5 um keep 5 um to a neighbour that runs beside them for more than 50 um.
     - TM2.bR script on trk_top
   * - N6
     - The bench on the routed netlists could take too long.
     - minor
     - At most twelve runs of under 40 s of simulation time in all, each with a watchdog.
     - sign-off bench check on the netlists
   * - P1
     - The measurement noise variance R had no home in the plan, so the innovation variance could not
       be formed.
     - minor
     - R is term 6 of each profile, and term 7 is reserved and reads 0.
     - bench runs apb, workload
   * - P2
     - A whole shadow set of eight profiles costs 1,344 flops for no gain in atomicity.
     - minor
     - One shadow profile and a commit that names its target profile, with the same atomicity.
     - bench run profile_commit
   * - P3
     - The partition's observation port had no address, so the writer could not place a beat in the
       table.
     - minor
     - obs_addr carries {channel, beat}.
     - bench run workload (table read over AXI4)
   * - P4
     - A write flag on the channel port cannot express enable, disable, bulk initialization and status.
     - minor
     - The channel port uses an operation code, cfg_op, with cfg_error for refusals.
     - bench run apb
   * - P5
     - The top's commit hold-off cannot see the partition's profile reads from prof_addr alone.
     - minor
     - prof_valid marks each profile read.
     - bench run profile_commit
   * - P6
     - Bulk initialization is sent to four partitions that decide on their own state, so one can refuse
       while the others initialize.
     - minor
     - None in hardware. An all-or-nothing rule would need a two-phase check across the partitions
       while correlations arrive. The outcome is specified, and software starts a bulk initialization
       only while no correlations arrive.
     - bench run apb (refused bulk initialization)
   * - P7
     - STATUS bit 2 is set only while the APB access that started the bulk initialization is held, so a
       single master never reads it as 1.
     - minor
     - None. The bit keeps the register map fixed, and the limit is stated in *Integration notes*.
     - bench run apb
   * - P8
     - The schedule reads profile term 6 at offset 5 and terms 1 to 5 at offsets 6 to 10. The top holds
       a commit off only from the term 0 read to the term 6 read, so a commit at offset 6 gives an update
       old q00 and R with new q01 to q22, the torn profile of R5.
     - serious
     - The schedule orders the profile reads of an update with term 0 first and term 6 last, as the
       partition's profile port requires.
     - schedule check (model/schedule.py), bench run profile_commit
   * - P9
     - CONTEXTS was first fixed at 3 from the plan's occupancy of about 85 cycles. The schedule's
       occupancy is 59 cycles, so one context's queue space and in-flight tracking were spare, 212
       flops per partition.
     - minor
     - CONTEXTS = ceil(59 / interval), 2 for LANES = 2 and 3 for LANES = 3. The command queue holds 4
       entries and the observation queue 6 beats.
     - schedule check (model/schedule.py), bench run backpressure
   * - P10
     - The first synthesis of the whole RTL gives 28,732 cells and 4,787 flops per partition against the
       estimate of 17,000 cells, so the 860 x 1,540 um outline would run at about 70% utilization.
     - minor
     - The count stays within the 34,000-cell ceiling, and function is not cut. The outline follows the
       first full pass's routed area, 980.16 x 1,753.92 um, and the top's outline follows the partition's
       abstract.
     - synthesis cell count reports, floorplan check (scripts/check_floorplan.tcl)
   * - C1
     - The partition's constraints load each output with 10 fF, while the routed top puts up to 211 fF
       on them (cfg_rdata), so repair left sg13g2_buf_1 drivers on long top wires. The partition's
       views were written from the nominal extraction, and on the ten worst boundary paths the slow
       view read up to 0.31 ns more slack than flat timing on sign-off's extraction. The top's routing
       repair kept 0.6 ns of setup in hand to cover it.
     - moderate
     - Each output leaves through a fixed sg13g2_buf_8 that repair keeps, each output group carries
       the largest load of the routed top, each view reads the SPEF of its own corner, and the top's
       margin is back to 0.1 ns.
     - boundary check (check-boundary), sign-off slack of both levels
   * - C2
     - Sign-off read the flow platform's older standard-cell Liberty, while synthesis, layout, the
       views and flat timing read the kit's released one, whose delays are longer (0.437 against
       0.165 ns of slack on one partition path). Flat timing therefore looked like the tightest figure
       of the design.
     - moderate
     - Sign-off names the kit's Liberty for every corner. The partition's routing repair keeps 0.4 ns
       of setup in hand, the gap between its global routes and sign-off's slow corner.
     - sign-off slack of both levels, flat timing check
   * - C3
     - The top's floorplan targets had no check of the project's own, and the partition's check ran
       on the placed DEF only.
     - minor
     - A floorplan check of the routed top, and the partition's check on its routed DEF.
     - floorplan checks (check-floorplan), each target failing once in check-floorplan-bad
   * - C4
     - The top had no LEF or Liberty view, each level one SPEF, and the partition's pin order lived
       only in its settings.
     - moderate
     - An extraction stage writes SPEF at three corners, the top's views are written one corner a
       session, and the partition's pins come from its own pin order file.
     - view checks (check-views), make handoff
   * - C5
     - The delivered SDC sourced the sign-off command's own helper by an absolute path, so it did not
       read outside this machine.
     - moderate
     - Each mode's SDC is written from the final database with every reference resolved to plain
       commands.
     - constraint check (check-sdc)
   * - C6
     - The top's GDS held the kit's cells and the SRAM twice, because the merge added the partition
       GDS's copy to cells of the same name.
     - minor
     - The merge skips cells that are already defined, after comparing their layouts, and counts the
       structure names that it writes.
     - GDS structure check (check-gds, gds-merge-bad), sign-off LVS and DRC of the top
   * - C7
     - The specification still carried the first cell estimate by unit.
     - minor
     - The measured cells, flops and area of every unit at synthesis replace it.
     - make unit-sizes, which fails unless the units sum to the netlist
   * - F1
     - The logic band above the west pair was sized for u_part0's 385 data and control signals at the
       global router's 3.2 tracks per micrometre (120 um, 92% of the 129.96 um band's 418 tracks). The
       scan nets and the APB bridge's wires, placed in the same band, were not counted. With them about
       470 wires cross the cut east of the pair, 112% of the router's count.
     - major
     - The section now counts the routed wires. 480 cross the band at x = 800 um and 388 at x = 3,090
       um, 78% of the band's tracks, and the section states that the APB bridge sits in the band.
     - global and detailed route of outline 1.1e (no overflow, no violation), sign-off routing and DRC
       of the top
   * - F2
     - The section assumed tracks of 0.48 um on the vertical and 0.42 um on the horizontal layers
       without saying so, while the flow platform's stock track file lays them the other way round.
       With those the band holds 365 tracks and the 1.44 um partition pins fall off the grid.
     - minor
     - The section states the tracks that the flow lays on the cell grid, and that every partition
       pin is on a Metal4 track.
     - floorplan scripts (tracks on the cell grid), sign-off routing of both levels
   * - F3
     - The sign-off goal on the partition's die area (1,743,500 um2) is met by every outline tried and
       by release 1.0's, so it does not hold release 1.1's width, and nothing holds the top's die.
     - moderate
     - The floorplan stops unless the die is the chosen outline's, and the floorplan checks of both
       routed levels compare the die with the settings. The locked goal itself is unchanged.
     - floorplan checks (outline items, each failing on a planted fault in check-floorplan-bad)
   * - F4
     - The side channels shrank from 97.84 to 75.5 um, and the only evidence given was the die-wide
       use of Metal2 and Metal4. The count of usable tracks (about 350) did not follow from the
       figures stated.
     - moderate
     - The section gives 188 counted tracks a side and the routed use beside the lower bank: 78 and
       70 wires (128 and 105 in release 1.0).
     - partition global and detailed route, sign-off routing of the partition
   * - F5
     - The rule that picks the partition's width was circular, and 935.04 um meets the stated rules
       with a top of 9.448 mm2.
     - minor
     - The width is the narrowest on the site grid whose strip leaves at least 34 rows above the
       pair. 935.04 um leaves 126.18 um.
     - floorplan check of the top (outline item)
   * - F6
     - The pair was called 433.26 um tall on whole rows (114.6 rows), and the north margin is 12.00 um,
       not 11.34 um.
     - minor
     - The section says that the upper bank starts 64 rows up, and gives the north margin.
     - none needed (text)
   * - F7
     - The section said that each pin group faces the unit that serves it, while the outer
       partitions' pins lie over the memory pairs.
     - minor
     - The outer partitions are named as the exception that sets the band.
     - none needed (text)
   * - F8
     - Two references named a file rather than a document and section.
     - minor
     - Both cite a title and section.
     - none needed (text)
   * - E1
     - A bulk initialization refused by one partition while the others accept it: the error list and
       the table of requests that meet said "refused with apb_pslverr and no effect", while Channel
       operations says that the accepting partitions initialize their channels and CHAN_RDATA_LO
       takes their count.
     - serious
     - The error list names the refused bulk initialization as the exception, and the table gives it
       a row of its own with the partial effect. The behaviour is unchanged.
     - bench run apb (partition 0 refuses, the others accept and report their count)
   * - E2
     - Op 6 accepted in cycle A while an update holds the state memory: the status could be read as
       taken in A+1 or in the first free memory cycle, and the cycle of a write's refusal was not given,
       so a bench could not predict bits 1 and 2.
     - moderate
     - Both are taken in the cycle after acceptance, without waiting for a memory cycle, in all three
       sections.
     - bench run chan_status (queued and in-flight reads timed against issue and write-back)
   * - E3
     - An update's write-back spans several memory cycles, so "has not yet written its state back"
       had no single edge, and a write decided between the first and the last word could be read as
       allowed.
     - moderate
     - An update is in flight in the 64 cycles after its issue, which end five cycles after its last
       write-back word (see E14), and one whose in-flight time ends at the status cycle's edge still
       reads as in flight.
     - bench runs same_channel and chan_status
   * - E4
     - rst_n falling while a channel operation crosses back to pclk: the reader asked whether the
       access completes, and what a write already made means.
     - minor
     - None needed. The specification, section Resets (rst_n alone), already answers it: the access
       completes with apb_pslverr unless the clk side finished it, the register file and enables are
       cleared, and each channel must be initialized again.
     - bench runs reset_clk, reset_both, chan_status (op 6 in the first cycle after rst_n)
   * - E5
     - presetn alone during an op 6 whose request has reached clk, then a new access: the reader asked
       whether the stale answer can complete it.
     - minor
     - None needed. Section Resets (presetn alone) states that the started operation runs to the end
       and that the next access waits for it and is not answered with its result.
     - bench runs reset_apb, chan_status (op 6 queued during presetn)
   * - E6
     - A correlation for a disabled channel dropped at the edge that ends the status cycle was not
       covered, since the text named arrival, issue and write-back only.
     - minor
     - A correlation issued or dropped at that edge still reads as queued, and a dropped one is never
       in flight.
     - bench run chan_status (queued reads with the channel disabled)
   * - E7
     - Software disables a channel, reads status 0 and writes the channel three APB accesses later,
       while the correlator still sends correlations for it, so the write is refused.
     - moderate
     - The specification says that a disable does not stop correlations, that a write after status 0
       can still be refused and is repeated, and that no bound holds while cmd_ready is low.
     - none needed (text)
   * - E8
     - A refused op 6 (release 1.1, or clk domain in reset) left the CHAN_RDATA rule unconditional, so a
       driver could take stale bits as the status. Software also cannot tell release 1.1 from 1.2 by
       the ID register.
     - minor
     - Only an op 6 that completes without apb_pslverr loads CHAN_RDATA. The ID register is unchanged,
       because the ECO changes no register beyond the operation, and software tells the releases apart
       by the refusal of op 6.
     - bench run chan_status (CHAN_RDATA unchanged after refused ops 5 and 7)
   * - E9
     - The register section and the partition section disagreed on which CHAN_ADDR fields each
       operation ignores.
     - minor
     - Both now say that bulk initialization ignores CHAN_ADDR and that ops 2, 3 and 6 ignore its word
       field.
     - bench run chan_status (op 6 with a non-zero word field)
   * - E10
     - cfg_ready falls in the cycle after acceptance and rises with cfg_rvalid, so an answer in that
       same cycle would need it both low and high.
     - minor
     - cfg_rvalid comes no earlier than the second cycle after acceptance.
     - partition assertions (reply while an operation is open), all bench runs
   * - E11
     - The first operation after rst_n, offered before cfg_ready first rises, is not accepted in the
       first cycle of cfg_valid as the text claimed.
     - minor
     - The text says that an operation is accepted in the first cycle of cfg_valid in which cfg_ready is
       high.
     - bench runs reset_clk, chan_status
   * - E12
     - The partition table listed the status bits as "(in flight, queued, enabled)", which reads as bit
       0 in flight.
     - minor
     - The bits are named one by one: cfg_rdata[2] in flight, [1] queued, [0] enabled.
     - bench run chan_status
   * - E13
     - A correlation for a disabled channel that waits behind its channel's own update in flight: the
       RTL drops it at once and op 6 reads in flight only, while Correlation input could be read as
       making it wait for the write-back.
     - minor
     - Correlation input says that a disabled channel's correlation is dropped in its first cycle at
       the head of the queue and does not wait for a write-back. The RTL is unchanged.
     - bench run chan_status (the second correlation reaches the head during the first update and must
       read 100, then add one to DROPS)
   * - E14
     - The fix of E3 first said that an update is in flight until its last write-back word is written.
       The RTL keeps it in flight until the end of the 64th cycle after its issue, five cycles longer,
       so a status read in those five cycles reads 110 where the text gave 010, and a write there is
       still refused.
     - minor
     - The text gives the 64 cycles and where they end. The RTL is unchanged, and the refusal is the
       safe side.
     - bench run chan_status (a drop swept across the last write-back cycle must read 110)
   * - M1
     - The reset runs listed an ID read and strobes in the second and third cycles after rst_n, but no
       correlation, AXI4 read, strobe or DROPS read in the first clk cycle after it, so those accesses
       had no tested outcome.
     - serious
     - None needed in the design. *Interface specification*, section Resets (rst_n alone), gives the
       outcome: an access offered from the first cycle is taken once its ready rises, a correlation is
       dropped and counted, and a strobe counts only after it has been sampled low. The bench already
       offered a correlation, an AXI4 read and an APB write from the first cycle, with the strobe high
       across the end of rst_n, and the run table now lists them.
     - bench runs reset_clk (DROPS read back after the first-cycle drop), reset_both
   * - M2
     - After a strobe and some drops, presetn alone: the register map gave STATUS and DROPS a reset
       value of 0, while they hold clk-domain state that presetn does not reset. A DROPS or
       PART_STATUSp read during rst_n seemed to wait for partitions in reset.
     - serious
     - The register map predates release 1.4 and did not say which reset its column meant. It now
       gives the values after rst_n, says that presetn alone leaves the registers as they were and
       that ID is a constant. The read during rst_n needs no fix, because section Resets (rst_n
       alone) completes every access from the second pclk edge after rst_n falls with apb_pslverr.
     - bench run reset_apb (STATUS bit 1 read as 1 after presetn), reset_clk (access refused during
       a long rst_n), make check-reset-sweeps (DROPS, STATUS and written registers read back after
       presetn alone, after twelve drops and a swap)
   * - M3
     - Nothing said what rst_n, presetn or both do to the lock count in word 7, to a word 7 write cut
       short, to the enables and to the observation table, while zero_gain checks the flags at the
       first updates after each reset.
     - moderate
     - None needed. *Interface specification*, section Resets, says that rst_n leaves the state
       memories and observation buffers undefined because a reset can cut a write short, clears the
       enables and requires every channel to be initialized again, and that presetn leaves updates
       undisturbed. The lock count is a field of word 7 (*Filter numerics*, section Fixed-point
       formats).
     - bench run zero_gain (channels initialized again after rst_n, counts read back after each
       reset)
   * - M4
     - Start-up wrote one common word 7 described as amplitude and profile index. A word 7 copied from
       a locked channel (count 15) seeds phase lock for the first five commands of a new channel.
     - moderate
     - Start-up names the lock count in word 7, with its field in *Filter numerics*, and requires it
       at 0 in every word 7 written for a channel that starts to track. Channel operations names the
       field as well.
     - bench run zero_gain (flags follow counts written into word 7)
   * - M5
     - ID reads 0x54524B01 in releases 1.0 to 1.3, yet the integration notes said that software reads
       ID to know which release it drives.
     - moderate
     - The register map says that ID tells release 1.4 from the earlier releases only, that operation
       6 tells releases 1.2 and 1.3 from 1.0 and 1.1, and which releases behave alike. The
       integration notes refer to it.
     - bench runs apb and reset_clk, reset_apb, reset_both (ID), apb of release 1.1 (operation 6
       refused)
   * - M6
     - "Two epochs earlier, two epochs longer" holds only for a count that moves one way. A count
       that moves between 10 and 11 shows phase lock in every command of release 1.4 and in none of
       release 1.3, a stored 11 and a pass give the flag in the same epoch in both, and a count that
       falls from 11 never had it in release 1.3.
     - moderate
     - *Filter numerics*, section Lock flags, says that the flags differ exactly when the new count
       is 10 or 11, and gives the two-update figure only for counts that rise or fall by one each
       epoch.
     - bench run zero_gain (counts 9 to 13 both ways), which fails on release 1.2's RTL
   * - M7
     - The change reaches command bit 0 and observation beat 1 bit 15, but the reviewed sections did
       not define the command word or the beat, nor which update the observation bit reflects.
     - moderate
     - Mostly answered. *Interface specification*, sections NCO command output and Observation table
       and measurement strobe, define both words and refer to *Filter numerics*. Observation words
       now says that bit 15 is the phase lock flag of the same update as its command, and the command
       table speaks of the update's flags rather than a lock test.
     - bench runs zero_gain (command flags) and workload, axi (observation beats against the model)
   * - M8
     - The specification did not show that a metal-only ECO can make the change (the new threshold
       needs one more term, and the ID constant is folded into read logic), nor which cells carry
       it, how it is proved, or how release 1.3's database is rebuilt.
     - moderate
     - Section Release 1.4 metal revision names the spare gates at each level (six at the
       partition, three at the top) and the registers that they feed, says that make rebuilds release
       1.3 from release 1.2's layouts, and gives the proofs.
     - equivalence check of both final netlists against the patched RTL (make metal-equivalence),
       release 1.3's netlists failing it (make metal-equivalence-bad), layers changed (make
       metal-layers)
   * - M9
     - The reset runs did not show every condition of the requirements: reset_clk and reset_apb
       reset at fixed points rather than from a random start state, and no run sweeps rst_n across a
       register read or a DROPS or PART_STATUSp read, whose status request crosses to the partitions.
     - moderate
     - Predates release 1.4, whose change adds only the ID reads. The rest was misread from the run
       table: reset_both runs at both minimum lengths and sweeps both resets across a register write,
       reset_clk sweeps rst_n across a register write and a channel read, and reset_apb sweeps presetn
       across four kinds of access. The missing sweeps and random starts are in a bench of the
       project's own checks, because every one of the twelve runs that sign-off allows is in use.
     - bench runs reset_clk, reset_apb, reset_both, make check-reset-sweeps (rst_n swept across a
       register read, a DROPS read and a PART_STATUS2 read in 0.5 ns steps, 20 resets from random
       traffic)
   * - M10
     - The command word table said "lock count 10 or more", which reads as the stored count, while a
       stored 9 and a pass give a new count of 10 and set bit 0.
     - minor
     - Lock flags defines the new lock count as the count that the update writes back to word 7 and
       sets both flags from it. The command word table refers to it for both flags.
     - bench run zero_gain (flags against the count read back after the update)
   * - M11
     - The lock checks covered counts 8 to 13 only: not a count held at 15 on a pass or at 0 on a fail
       (a wrap would raise phase lock), nor the frequency flag at 3 and 4. They also run inside
       zero_gain.
     - minor
     - zero_gain adds counts 2 up to 7, 4 down to 0 and held there, and 11 up to 15 and held there,
       in every partition, and fails unless its checks reach both edges of each flag and both held
       ends. It fails on RTL whose count wraps at 15, on a frequency threshold of 3, and with the
       earlier script. The name stays, since sign-off allows twelve runs and all are in use, and a
       new name would change the run list of every sign-off configuration.
     - bench run zero_gain
   * - M12
     - The phase lock threshold was given in five places, the earlier one in four and the ID value in
       four.
     - minor
     - The thresholds are given only in *Filter numerics*, section Lock flags, and the ID value only
       in the register map. Other sections refer to them.
     - none needed (text)
   * - G1
     - The top's correlation and command budgets fall from 3.1 to 2.85 ns and the AXI4 and strobe
       budgets from 4.2 to 3.85 ns, without a reason in the section, which cuts the neighbours' share.
     - major
     - These are the grade's own limits, the 115 MHz part's shares of the period, for neighbours that
       close at 125 MHz too. The section now says so, and that a chip whose neighbours keep the
       115 MHz budgets must use release 1.4.
     - sign-off timing of trk_top_g125 against its limits
   * - G2
     - The register-to-register budget of about 6.9 ns was the best case: it left out the worst setup
       time (0.46 ns), the capture clock arriving up to 0.29 ns early and the 5% derate.
     - major
     - The budget is now 6.8 to 6.9 ns after setup and clock to output, and about 6.2 ns of nominal
       logic after skew and derate. The tree's 150 ps skew bound stays.
     - sign-off timing of trk_part_g125
   * - G3
     - The top's observation buffer reads carry the same macro delay as the state memory read, with
       +0.115 ns in the trial and their banks clocked after the capture register, yet the section
       called the state memory read the only such path.
     - major
     - The buffer reads are a row of the budget table, timed by sign-off on the new top.
     - sign-off timing of trk_top_g125
   * - G4
     - 3.2 ns outside the partition plus 4.8 ns inside make 8.0 ns with no room for the uncertainty,
       and a path out of a partition in the trial used more than the 4.8 ns that the split leaves the
       top.
     - major
     - The 40% is the partition's own constraint, which leaves most of each boundary path to the top.
       The section now says that flat timing of the whole top at 8.0 ns and the boundary check hold
       the top's side.
     - make check-flat-timing and check-boundary in make g125-checks
   * - G5
     - The section gave hold into the banks as the bound on the bank clocks' lead, but removing the
       lead still leaves 0.095 ns of hold; the read's setup sets the least lead and the bank inputs'
       setup the most.
     - minor
     - The argument is restated as a window: read setup at least, bank input setup at most, hold not
       binding.
     - sign-off timing of trk_part_g125
   * - G6
     - "No RTL change" and "the new threshold is synthesized into the compare" disagreed unless the
       synthesis input is the patched RTL.
     - minor
     - The section names release 1.4's patched RTL as the synthesis input and the equivalence
       reference.
     - make g125-equivalence and sign-off's equiv
   * - G7
     - The hold margins were carried over from release 1.4's layouts, which the grade does not use.
     - minor
     - Hold is repaired and signed off on the new layouts in both modes at the fast corner.
     - sign-off timing of both g125 configurations
   * - G8
     - The final utilization was not stated, nor its basis, and high synthesis effort was named as a
       timing fix although it gave less slack.
     - minor
     - The section gives the basis (cells, spares and memories over the core) and the trial figure,
       and says that high effort is chosen for area.
     - make check-utilization in make g125-checks
   * - G9
     - Power and IR drop at 8.0 ns were not covered.
     - minor
     - The section says that the grid is release 1.1's and that sign-off measures power at 8.0 ns and
       the drop of each level.
     - sign-off power and ir of both g125 configurations
   * - G10
     - The reset minimum lengths were not restated for the new clk to pclk ratio, and removal had no
       stated reason.
     - minor
     - The lengths stay 60 and 40 ns (the clk side's three periods are 24.0 ns). The reset checks of
       the grade now run with clk at 8.0 ns.
     - make check-reset and check-reset-sweeps in make g125-checks
   * - G11
     - The section did not say which hand-off views change and which stay.
     - minor
     - The integration notes list the grade's views and what each keeps from release 1.4.
     - make handoff-g125; LEF pins compared with release 1.4's
   * - G12
     - Nothing said what happens if 8.0 ns does not close.
     - minor
     - Release 1.4 then stays the only signed-off grade, and the best period reached is recorded with
       its cause.
     - none needed (text)
   * - G13
     - Scan chains and the spare registers' place in them were not addressed.
     - minor
     - The spares join no chain, as in release 1.3, and the scan check simulates the new netlists'
       chains.
     - make check-scan in make g125-checks
   * - L1
     - A partition's observation or profile request still pending when the three-cycle drain runs
       out, because the top holds it back, would be frozen by the closed gate and taken again on
       every edge.
     - major
     - Observations and commands wait in the output FIFOs, whose entries keep the gate open while
       the top holds them back, and a profile request returns its data on the next cycle, inside
       the drain. The section now names both FIFOs and the profile latency.
     - make lp-lockstep (random back-pressure on cmd_ready and obs_ready, long stalls); the
       filter's idle assertion in every testbench run
   * - L2
     - Bulk initialization runs for thousands of cycles, and if the sequencer or filter ran it, no
       enable term would keep the gate open.
     - major
     - Bulk initialization runs in the register port, which stays on the free clock and keeps the
       gate open in every state but idle. The section says so.
     - epoch run and the testbench's bulk initialization in every run; make lp-lockstep
   * - L3
     - The section argued that the gate's early clock keeps its enable's setup safe, where the
       early clock shortens the enable path.
     - minor
     - Corrected: the gate captures the enable about 1 ns before the registers' leaves, which
       leaves the enable path about 7 ns.
     - sign-off slack of trk_part_lp (the gate's enable is a timed endpoint)
   * - L4
     - The later clock of the gated registers costs setup on paths from gated to free registers and
       hold on paths the other way, with no budget given.
     - minor
     - The tree builder balances the free and gated leaves against its skew bound, and repair
       covers the rest; sign-off times both directions.
     - sign-off slack of trk_part_lp and trk_top_lp (setup +0.348 and +0.756 ns, hold +0.057 and
       +0.062 ns)
   * - L5
     - The bank select register was put both on the free clock and behind the gate.
     - minor
     - It is on the free clock with the state memory; the sentence that listed it behind the gate
       is gone.
     - none needed (text)
   * - L6
     - The spare registers' saving was claimed for the sustained run too, where the idle gate is
       open most of the time.
     - minor
     - The estimate now gives the saving in idle, and in the sustained run only at the top.
     - make power (breakdowns of both runs)
   * - L7
     - A metal fix that needs a register running while the partition idles finds no spare register
       on a free leaf, and opening the idle gate for it gives back the saving.
     - minor
     - Accepted and listed as a weakness of the release: such a fix must open the gate through its
       enable and loses the idle saving of that partition.
     - none (listed in the README)
   * - L8
     - The busy and idle figures of one epoch sum to 6.88 uJ, against the epochs window's 6.77 mW.
     - minor
     - The windows are measured separately, the epochs window over three epochs; the section says
       so and that they agree within 2%.
     - make power
   * - L9
     - The windows' start and end times did not line up with the cycles at the testbench's period,
       and the target did not name its window.
     - minor
     - The windows are given in simulated time and cycles at the testbench's 8.696 ns, and the
       target names the epochs window.
     - signoff/epoch/*.toml, make power
   * - L10
     - The section spoke of four multiplier lanes, where the partition has two.
     - minor
     - Corrected.
     - none needed (text)
   * - L11
     - Two more scan registers cannot leave every chain's length as it was.
     - minor
     - The section now says only that the flow stitches six chains afresh; the scan check reads
       their lengths.
     - make check-scan in make lp-checks (6 chains, 4,789 flops, longest 799)
   * - L12
     - The assertion covers only the filter, and a fault in the FIFO or register port terms could
       pass the testbench.
     - minor
     - A lockstep simulation of release 1.4's and 1.6's partitions compares every output on every
       cycle under random traffic with long idle gaps and stalls, and the partition's RTL is
       proved equal to release 1.4's from reset by an induction with open tools. The equivalence
       checker's own run gives no answer.
     - make lp-lockstep and lp-lockstep-bad; make lp-seq-equivalence and lp-seq-equivalence-bad;
       make lp-equivalence-1.4 (no answer)
   * - L13
     - The edge at which a register port access first changes a gated register was not given.
     - note
     - The port leaves idle at the edge that takes the request, and no gated register changes
       before the next edge, for which the gate is open.
     - make lp-lockstep (random register port operations)
   * - L14
     - The targets allowed latency up to 96 and a burst up to 4,300 cycles, which would hide a
       wake-up cost.
     - note
     - The targets are now release 1.4's figures, 62 and 4,131 cycles, and the interval 32.
     - sign-off bench of trk_part_lp and trk_top_lp (runs/signoff.csv)
   * - L15
     - The reset's kind in the enable was not given.
     - note
     - rst_n is the partition's reset as the top delivers it, asserted at once and released on clk;
       the gate is open while it is low.
     - reset check and reset sweeps in make lp-checks
   * - L16
     - Other inputs from the top, such as profile data, might reach gated registers while the
       partition idles.
     - note
     - The partition reads profile data only for its own request, one cycle later, and no other
       input reaches a gated register; the section says so.
     - make lp-lockstep
   * - L17
     - The top's tree text named release 1.5 without defining it, gave no lead for the banks, and a
       hand-placed buffer sat beside 'trees planned by hand: not taken'.
     - note
     - Release 1.5 is named as the 125 MHz grade, the banks' lead is given (about 0.3 ns), and the
       fix that is not taken is a top tree rebuilt by hand.
     - sign-off slack of trk_top_lp; runs/paths_1_6.txt
   * - L18
     - The 0.1 ns target did not say which quantities it bounds, nor which partition's activity
       gives the partition's power.
     - note
     - The targets name flat timing against each level's own and the boundary paths against the
       views, and the power comes from u_part0.
     - make check-flat-timing and check-boundary in make lp-checks

Surviving mutants
-----------------

Four mutants of the top's sign-off draw survive every bench run, against a bar of 26 caught out of 30.
Each changes internal logic only in states or cycles that no port can show, so no test at the top's
ports can catch it. The numbers are those of the draw.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - change
     - reason no port differs
   * - 8
     - A_REN of u_part3's bank 1 macro stuck at 1
     - A write with A_REN high also writes the word through to A_DOUT. Every reader registers rdata at
       the edge after its own read (*Carrier tracking array specification*, section Memories), and a
       write changes A_DOUT only at a later edge, so the written-through word is never registered.
   * - 15
     - hold term of cfg_valid[2] in trk_chan_access stuck at 0
     - cfg_valid to partition 2 then lasts one cycle whatever cfg_ready is. The top offers one operation
       at a time, and a partition always accepts it in the first cycle of cfg_valid (*Interface
       specification*, section Partition ports), so the hold term is 0 in every reachable state.
   * - 20
     - bit 2 of read_pointer stuck at 0 in the increment of u_part2's observation queue
     - With LANES = 2 the queue's array has five entries, so read_pointer counts from 0 to 4 and wraps
       to 0 at 4. Bit 2 is set only at 4, where the increment is not used. With LANES = 3 the array has
       seven entries and the change would be visible.
   * - 27
     - bit 1 of slot inverted in the fire compare of OP_PHASE_I in u_part1's filter
     - OP_PHASE_I then runs on the adder at offset 35 instead of 33. Its operands in stage 1 are written
       by offset 32 and held until the wrap at offset 63, no other adder operation falls on slot 3, and
       the phase that it writes is first read at offset 54 (*Filter numerics*, section Update
       schedule). Every value that leaves the filter is the same.

The draws of release 1.2's ECO configurations, on the patched RTL, keep the same survivors at both
levels (26 and 28 of 30, 20 of 20 in control logic), and none of them lies in the changed logic.

Two mutants of the partition's own draw survive, with 28 caught out of 30 against the same bar. Neither
changes a partition port in any state that the top can reach. Each was simulated on the mutated RTL
through the eleven bench runs, with every port of the four partitions compared at each rising edge
against the unmutated RTL, beside a control change that the same runs catch.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - change
     - reason no port differs
   * - 17
     - bit 15 of the value that saturate_24 returns above 2\ :sup:`23` − 1, in the OP_T_Q write of
       u_filter.u_t only (7FFFFF becomes 7F7FFF)
     - For S > 0 the reciprocal unit gives a mantissa in [2\ :sup:`22`, 2\ :sup:`23`) and a seed from
       its table, and t = 2 − m·y\ :sub:`0` then lies between 4,162,049 and 4,227,072 (about 1.0 in
       Q1.22) for every mantissa, far from either limit. t saturates only for S ≤ 0, where the seed is 0
       and y = y\ :sub:`0`·t is 0 whatever t holds (*Filter numerics*, section Limits and defined
       results). ``make survivors`` (harness tests/survivors/trk_part_lockstep.sv) runs the eleven
       bench runs with a mutant copy bound beside each of the four partitions on the same inputs, and no
       output differs from the unmutated partition's at any of the 253,413 rising edges of these runs.
       Only zero_gain, in which P00 is 0 or negative and the profile is all zero, takes the changed
       branch, six times in each partition. With bit 15 inverted in every OP_T_Q write of t the outputs
       differ in every run but zero_gain, and with a seed of 2\ :sup:`15` for S ≤ 0 in place of 0 they
       differ in zero_gain.
   * - 24
     - clock of the gate of u_obs_fifo's entry 4 inverted
     - Entry 4 then loads push_data at the falling edge of the cycle that writes it, half a cycle early.
       The gate enable and push_data come from flops on the rising edge, and obs_ready from the top's
       part_ready flop, so both hold their final values at the falling edge. Entry 4 is never read at
       the edge that ends its write, because the credits keep the array from being full while a beat
       is pushed (*Carrier tracking array specification*, section Command and observation queues).
       The partition's input delay of 40% of the period (*Carrier tracking array specification*,
       section Clocks) settles every input before the falling edge. In ``make survivors`` (harness
       tests/survivors/trk_part_lockstep.sv) entry 4 of the mutant copies loads 893 times over the
       eleven bench runs, and no output of the four partitions differs from the unmutated RTL at any of
       the 253,413 rising edges. The outputs differ in all eleven runs when entry 4 is never written,
       and also when the same inversion is placed at the gate of the FIFO's output register, which then
       loads half a cycle early.

Release 1.6's draw at the partition (trk_part_lp) catches 26 of 30, the bar. Two of its four
survivors are the two above, as numbers 19 and 26 of that draw, and two are new, each in the idle
gate's enable. Both only hold the gate open, so every register still takes its value at
every edge and no port differs; the partition's power rises instead. The mutant check reads the RTL
without its assertions, so the filter's and the partition's idle assertions, which catch both, do not
count there. ``make lp-idle-mutants`` plants each into a copy of the RTL, and a testbench run then
fails on an assertion, where the unmutated RTL passes (``make lp-idle``). ``make lp-survivors`` runs
survivors 19 and 26 in lockstep beside release 1.6's partition over release 1.6's twelve bench runs,
with the same four controls: no output differs at any of the 322,591 rising edges, the changes acted
24 and 1,026 times, and every control differs.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - change
     - reason no port differs
   * - 11
     - the gate enable's term obs_count != 0 stuck at 1
     - The gate never closes, and the partition behaves as release 1.4's, whose registers all run on
       every edge. The assertion that the enable falls once there is no work fires.
   * - 17
     - busy stuck at 1 in the filter's activity
     - The filter stays active and the gate open, with the same effect. The assertion that the filter's
       activity falls once it has settled fires.
