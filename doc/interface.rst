Interface specification
=======================

The carrier tracking array, trk_top, receives one correlation per channel and epoch from the correlator
bank and returns one NCO command for it. The navigation processor reads the filter's observations over
a 64-bit AXI4 read-only port and swaps the observation buffers with a measurement strobe. Software sets
up channels and noise profiles through an APB3 port on its own clock. Inside, four partitions (trk_part)
each serve 128 channels, and their ports are given at the end of this page.

The correlation, command, AXI4 and strobe ports are synchronous to the rising edge of clk. The APB
ports are synchronous to pclk, which is asynchronous to clk. Fixed-point formats of the data fields and the
contents of the state and observation words are defined in *Filter numerics*, section Fixed-point
formats. The clocks, the reset structure and each reset's minimum length are given in the specification
(*Carrier tracking array specification*, sections Clocks and Resets).

Conventions
-----------

A channel number c runs from 0 to 511. Channel c belongs to partition c[1:0] and is local channel c[8:2]
there. Signed fields are two's complement, and a field written s20 is a signed 20-bit integer.

A valid/ready transfer takes place at a rising clock edge where both valid and ready are high. Once
valid is asserted, it stays high and the data stay stable until the transfer. Ready may rise and fall
without a transfer. The only exception is a reset of the driving side, which withdraws valid at once.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 8 56

   * - port
     - dir
     - width
     - clock
     - function
   * - clk
     - in
     - 1
     -
     - functional clock, 115 MHz
   * - rst_n
     - in
     - 1
     - clk
     - reset of the clk domain, active low, asynchronous assertion
   * - pclk
     - in
     - 1
     -
     - APB clock, 50 MHz
   * - presetn
     - in
     - 1
     - pclk
     - reset of the pclk domain, active low, asynchronous assertion
   * - corr_valid
     - in
     - 1
     - clk
     - correlation offered
   * - corr_ready
     - out
     - 1
     - clk
     - correlation can be taken (registered)
   * - corr_data
     - in
     - 64
     - clk
     - correlation word
   * - cmd_valid
     - out
     - 1
     - clk
     - command offered (registered)
   * - cmd_ready
     - in
     - 1
     - clk
     - command taken
   * - cmd_data
     - out
     - 64
     - clk
     - NCO command word (registered)
   * - axi_arvalid
     - in
     - 1
     - clk
     - read address valid
   * - axi_arready
     - out
     - 1
     - clk
     - read address ready (registered)
   * - axi_arid
     - in
     - 4
     - clk
     - read transaction identifier
   * - axi_araddr
     - in
     - 16
     - clk
     - byte address of the first beat
   * - axi_arlen
     - in
     - 8
     - clk
     - beats in the burst, minus one
   * - axi_arsize
     - in
     - 3
     - clk
     - beat size, only 3 (8 bytes) is served
   * - axi_arburst
     - in
     - 2
     - clk
     - burst type, only INCR (1) is served
   * - axi_rvalid
     - out
     - 1
     - clk
     - read data valid (registered)
   * - axi_rready
     - in
     - 1
     - clk
     - read data taken
   * - axi_rid
     - out
     - 4
     - clk
     - equal to the burst's axi_arid
   * - axi_rdata
     - out
     - 64
     - clk
     - observation table word
   * - axi_rresp
     - out
     - 2
     - clk
     - OKAY (0) or SLVERR (2)
   * - axi_rlast
     - out
     - 1
     - clk
     - last beat of the burst
   * - meas_strobe
     - in
     - 1
     - clk
     - a rising edge requests a buffer swap
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1
     - pclk
     - APB3 control
   * - apb_paddr
     - in
     - 12
     - pclk
     - byte address
   * - apb_pwdata
     - in
     - 32
     - pclk
     - write data
   * - apb_prdata
     - out
     - 32
     - pclk
     - read data (registered)
   * - apb_pready
     - out
     - 1
     - pclk
     - access complete (registered)
   * - apb_pslverr
     - out
     - 1
     - pclk
     - access refused, valid with apb_pready (registered)
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - test_mode
     - in
     - 1
     -
     - test mode, 0 in functional mode
   * - scan_in
     - in
     - 32
     -
     - scan chain inputs
   * - scan_out
     - out
     - 32
     -
     - scan chain outputs

The AXI4 signals that are not listed (arlock, arcache, arprot, arqos, arregion) do not exist on trk_top.
The fabric ties them off or leaves them unconnected.

Correlation input
-----------------

.. list-table:: corr_data
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - [63:55]
     - channel
     - channel number c
   * - [54:35]
     - I
     - prompt in-phase correlation, s20
   * - [34:15]
     - Q
     - prompt quadrature correlation, s20
   * - [14:0]
     - epoch tag
     - epoch counter of the correlator bank, unsigned, wraps

The router sends each correlation to partition c[1:0]. It takes one correlation per cycle while the
target partition's queue has space. A correlation whose queue is full stays at the input, so corr_ready
falls and correlations for the other partitions wait behind it. When the target queue has space, a
correlation reaches its partition 2 cycles after the top accepts it.

A correlation for an enabled channel produces one update, one NCO command and one observation pair. A
correlation for a disabled channel is accepted and dropped in the first cycle in which it is at the
head of its partition's queue. It produces no command and no observation, and it adds one to its
partition's drop counter. Whether a channel is enabled is decided at the head of the queue, not on
arrival.

Correlations for one channel are served in the order of arrival. A correlation for an enabled channel
that arrives while the previous update of its channel has not yet written its state back waits at the
head of its partition's queue until the write-back, and then uses the new state. The queue behind it
waits too. A correlation for a disabled channel does not wait for that write-back, since it is dropped.

NCO command output
------------------

.. list-table:: cmd_data
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - meaning
   * - [63:55]
     - channel
     - channel number c
   * - [54:23]
     - carrier frequency word
     - signed, 2\ :sup:`-24` cycle per epoch, saturated to 32 bits
   * - [22:7]
     - phase correction
     - s16
   * - [6:2]
     - epoch tag
     - bits [4:0] of the correlation's epoch tag
   * - [1]
     - frequency lock
     - frequency lock flag of the update
   * - [0]
     - phase lock
     - phase lock flag of the update

The units of the frequency word and the phase correction and the rules of the two lock flags are those
of *Filter numerics*. Commands of one partition leave in the order in which its updates were issued,
which is the order in which its correlations arrived. The merge serves the four partitions round robin,
so the order between partitions is free. A command is held while cmd_ready is low. Back-pressure fills
the partitions' command queues, stops new updates from being issued and then lowers corr_ready. An update
that has been issued always runs to the end.

Observation table and measurement strobe
----------------------------------------

The observation table holds two 64-bit words per channel. Word address {c[8:0], beat} holds beat 0
(phase, frequency and frequency rate) or beat 1 (phase and frequency variances and the epoch tag) of the
last update of channel c. The fields are given in *Filter numerics*, section Observation words. The table
is kept in two buffers. Updates write the fill buffer, and AXI4 reads the readable buffer. After rst_n the
readable buffer is buffer 0 (STATUS bit 1 reads 0), and both buffers hold undefined data until written.

A rising edge of meas_strobe, that is a 1 sampled at a clock edge after a 0 at the previous edge,
requests a swap. The swap exchanges the two buffers at one clock edge and toggles STATUS bit 1. A buffer
that becomes the fill buffer keeps its contents, so a channel that is not updated in the following
epochs keeps its older words there. The sampling registers reset to 1 and hold that value until the clk
domain leaves reset, so a strobe that rises during rst_n or in the two cycles after it is not an edge.
The first sample is taken at the third rising edge of clk after rst_n rises. The strobe must be sampled
low after the reset before a rise counts.

The swap waits while an AXI4 burst is in progress and while an observation pair is half written. While a
swap waits, axi_arready is low, no new observation pair is started, and STATUS bit 0 reads 1. A burst
therefore reads one buffer from its first beat to its last, and both words of an update land in the same
buffer. A rising strobe edge that is sampled while a swap waits, up to the cycle before the swap, is
merged into that swap. With no wait, the swap takes place at the second rising edge of clk after the
edge that samples the strobe high. axi_arready is driven low at the first of these edges and high again
at the edge after the swap. An address offered at the first of these edges is therefore still accepted;
its burst reads the old readable buffer and the swap waits for it. A burst whose address is accepted
later reads the new readable buffer.

Both observation words of an update are in the fill buffer no later than 64 cycles after its command has
been accepted at cmd_ready, provided that no swap waits in that time. A strobe raised later than that
makes the update readable.

AXI4 read port
--------------

The port serves one burst at a time. axi_arready is high when no burst is in progress, no swap waits and
the clk domain is out of reset. It falls after an address is accepted and rises again after the burst's
last beat has been accepted. Every burst returns axi_arlen + 1 beats in order, each with axi_rid equal
to the burst's axi_arid and with axi_rlast on the last beat only. A beat is held until axi_rready. With
axi_rready high, the beats after the first follow at one per cycle, and the slave keeps up to four beats
in flight so that a low axi_rready loses no cycle when it rises again.

Beat k of an INCR burst reads byte address axi_araddr + 8k, computed without wrap-around. The table
covers byte addresses 0x0000 to 0x1FFF, and byte address a holds word address a / 8. A burst that
crosses a 4 KB boundary is outside AXI4 but is served by the same rules.

.. list-table:: Beat responses
   :header-rows: 1
   :widths: 60 20 20

   * - condition
     - axi_rresp
     - axi_rdata
   * - axi_arsize is not 3
     - SLVERR on every beat
     - 0
   * - axi_arburst is not INCR
     - SLVERR on every beat
     - 0
   * - axi_araddr[2:0] is not 0
     - SLVERR on every beat
     - 0
   * - beat address at or above 0x2000
     - SLVERR on that beat
     - 0
   * - otherwise
     - OKAY
     - readable buffer word

An error does not shorten a burst or change its rid and rlast.

APB3 port
---------

The port follows APB3 with wait states (apb_pready) and error responses (apb_pslverr). The registers
live in the clk domain, so each access crosses from pclk to clk and back and takes several wait states.
A channel access waits in addition for a free cycle of the partition's state memory, and a bulk
initialization completes only when all partitions have finished, about 1,100 clk cycles after it
starts. A master must accept any number of wait states.
apb_prdata is 0 in the response to a write and to a refused access.

An access completes with apb_pslverr high and has no effect in these cases:

* the address is not in the register map, or apb_paddr[1:0] is not 0
* a write to a read-only register
* a CHAN_CMD operation that a partition refuses, or an operation code of 5 or 7 (a refused bulk
  initialization is the exception, see Channel operations)
* the clk domain is in reset (see Resets)

A read of a write-only register returns 0 without an error.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 12 50

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ID
     - RO
     - 0x54524B02
     - design identifier, a constant (see below)
   * - 0x004
     - STATUS
     - RO
     - 0
     - [0] swap pending, [1] readable buffer index, [2] bulk initialization running
   * - 0x008
     - DROPS
     - RO
     - 0
     - sum of the four partitions' drop counters, modulo 2\ :sup:`32`
   * - 0x010 + 4p
     - PART_STATUSp
     - RO
     - see text
     - bits [31:0] of partition p's status word (p = 0 to 3)
   * - 0x020
     - CHAN_ADDR
     - RW
     - 0
     - [8:0] channel, [18:16] word, other bits read 0
   * - 0x024
     - CHAN_WDATA_LO
     - RW
     - 0
     - bits [31:0] of the word to write
   * - 0x028
     - CHAN_WDATA_HI
     - RW
     - 0
     - bits [63:32] of the word to write
   * - 0x02C
     - CHAN_CMD
     - WO
     -
     - [2:0] channel operation, see below
   * - 0x030
     - CHAN_RDATA_LO
     - RO
     - 0
     - bits [31:0] of the last channel read, channel status or bulk initialization result (see Channel
       operations)
   * - 0x034
     - CHAN_RDATA_HI
     - RO
     - 0
     - bits [63:32] of the same
   * - 0x040
     - PROF_COMMIT
     - WO
     -
     - [2:0] profile that receives the shadow profile
   * - 0x100 + 4t
     - SHADOW_t
     - RW
     - 0
     - [23:0] shadow profile term t (t = 0 to 6), other bits read 0
   * - 0x11C
     - SHADOW_7
     - RW
     - 0
     - reserved term, reads 0 and ignores writes
   * - 0x200 + 32p + 4t
     - ACTIVE_p_t
     - RO
     - 0
     - [23:0] term t of active profile p (p = 0 to 7, t = 0 to 7, term 7 reads 0)

The reset column gives the value after rst_n. The registers are held in the clk domain, so presetn
alone leaves them as they were (see Resets).

The ID register reads "TRK" in its upper three bytes and a revision in the lowest byte. Releases 1.0 to
1.3 read revision 1, and release 1.4 is the first to change it. ID therefore tells release 1.4 from the
earlier releases but cannot tell those apart. Software that must know whether channel status is present
issues operation 6, which releases 1.0 and 1.1 refuse. The releases that share a row below differ only
in their layout and behave alike at the ports and registers.

.. list-table:: Releases at the ports and registers
   :header-rows: 1
   :widths: 16 14 20 50

   * - release
     - revision
     - operation 6
     - behaviour
   * - 1.0, 1.1
     - 1
     - refused
     - the base design
   * - 1.2, 1.3
     - 1
     - channel status
     - the base design with channel status
   * - 1.4, 1.5, 1.6
     - 2
     - channel status
     - as release 1.3, with the lower phase lock threshold of *Filter numerics*, section Lock flags

Fields that are not listed in a register read 0 and are ignored on write. PART_STATUSp holds the low
half of partition p's status word (see Partition ports), so it reads 0 when the partition is idle and
its queues are empty. A read of DROPS or PART_STATUSp asks the partitions for their status words and
completes when they have answered.

Channel operations
~~~~~~~~~~~~~~~~~~

A write to CHAN_CMD starts one operation on the channel in CHAN_ADDR, using CHAN_WDATA_HI and
CHAN_WDATA_LO as one 64-bit word. The access completes when the partition has answered, and apb_pslverr
reports a refusal.

.. list-table::
   :header-rows: 1
   :widths: 6 18 44 32

   * - op
     - name
     - effect
     - refused when
   * - 0
     - read
     - CHAN_RDATA receives the addressed word
     - never
   * - 1
     - write
     - the addressed word receives CHAN_WDATA
     - the channel is enabled, or a correlation for it is queued or in flight
   * - 2
     - enable
     - the channel's updates are issued from now on
     - never
   * - 3
     - disable
     - the channel's correlations are dropped from now on
     - never
   * - 4
     - bulk initialization
     - in every partition, each disabled channel receives the default state in words 0 to 6 and
       CHAN_WDATA in word 7, and CHAN_RDATA receives the number of channels written
     - any partition has a correlation queued or in flight
   * - 6
     - channel status
     - CHAN_RDATA receives the channel's status word (see below)
     - never

A successful read loads the word into CHAN_RDATA_HI and CHAN_RDATA_LO. A bulk initialization loads
CHAN_RDATA_LO with the number of channels written in all partitions, also when it is refused, and
clears CHAN_RDATA_HI. A channel status operation that completes without apb_pslverr loads
CHAN_RDATA_LO with the status word and clears CHAN_RDATA_HI. Other operations, a refused read and a
refused status operation leave CHAN_RDATA unchanged. CHAN_ADDR is ignored by bulk initialization, and
CHAN_ADDR[18:16] by the enable, disable and channel status operations.

.. list-table:: Channel status word
   :header-rows: 1
   :widths: 10 20 70

   * - bit
     - name
     - set when
   * - 0
     - enabled
     - the channel is enabled
   * - 1
     - queued
     - a correlation for the channel waits in its partition's queue
   * - 2
     - in flight
     - an update of the channel has been issued and has not yet written its state back
   * - 31:3
     - 
     - always 0

Bits 1 and 2 are exactly the conditions that refuse a write to the channel, besides the enable. The
partition takes all three bits in the cycle after it accepts the operation, without waiting for a
memory cycle, and a write's refusal is decided in the same cycle of its own operation. An update is
in flight in the 64 cycles after the cycle of its issue (CONTEXTS times the 32-cycle update interval),
which end five cycles after the last word of its write-back has been written. A correlation that
reaches the partition's queue at the clock edge that ends the status cycle is not yet seen as queued.
A correlation that is issued or dropped at that edge is still seen as queued, and an update whose
in-flight time ends at that edge is still seen in flight, so a correlation that is changing place is
never missed. A dropped correlation is never in flight. A correlation that the top has
accepted on corr_valid but that has not yet reached its partition (see Correlation input) is not
counted.

A status of 0 in bits 1 and 2 means that a write would not have been refused in that cycle. Disabling
a channel does not stop its correlations, which are still queued and then dropped, so a write after
such a status can still be refused, and software then repeats it. While cmd_ready is held low, a
correlation for a disabled channel can stay queued behind other channels' updates for any time.
Operation 6 exists from release 1.2 on. Release 1.1 refuses it, as it refuses 5 and 7.

The default state is that of *Filter numerics*, section Default state. A channel's word 7 holds its
amplitude estimate, its lock count and its noise-profile index, and it must be written before the
channel is enabled.
The enables are cleared by rst_n and are read back by the channel status operation. A channel read may
take place at any time, also while the channel is being updated. It returns the whole word as it is
stored in that cycle, before or after the update's write of that word. The order between the read and
the update's write is free.

Bulk initialization is sent to all four partitions, and each refuses or accepts it on its own state. When
one partition refuses, the access completes with apb_pslverr, but the partitions that accepted have
initialized their disabled channels. Software therefore starts a bulk initialization only while no
correlations arrive. Correlations that do arrive during one are served normally, and those for channels
being initialized are dropped because these channels are disabled.

Noise profiles
~~~~~~~~~~~~~~

Eight active profiles of seven 24-bit terms are read by the partitions during each update: the process
noise q00, q01, q02, q11, q12, q22 (terms 0 to 5) and the measurement noise variance R (term 6). Their
formats are given in *Filter numerics*. Software writes the seven terms into the shadow profile and then
writes the profile index into PROF_COMMIT. The commit copies all seven terms into that active profile in
one clk cycle. The shadow keeps its contents, and the access completes after the copy.

The copy waits while any partition is between the first and the last profile read of an update, so
every update uses one whole profile. An update uses the profile that was active when it read term 0.
Writes to the shadow profile do not reach an update. All profile terms reset to 0, so software writes and
commits each profile in use before it enables a channel.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a correlation arrives while its channel's previous update is in flight
     - It waits at the head of the queue until the write-back and uses the new state. The
       partition's queue waits behind it.
   * - two correlations for partition p arrive while p's queue is full
     - The input stalls and the order is kept.
   * - a channel is enabled or disabled while a correlation for it is queued
     - The enable at the head of the queue decides between update and drop.
   * - a channel is disabled while its update is in flight
     - The update runs to the end and produces its command and observation.
   * - APB channel read while the channel is updated
     - The order is free. The word before or after the update's write is returned.
   * - APB channel write against a queued or in-flight correlation
     - Refused with apb_pslverr and no effect.
   * - APB bulk initialization while any partition has a correlation queued or in flight
     - Completes with apb_pslverr. The partitions that accepted it initialize their disabled channels,
       and CHAN_RDATA_LO holds their count.
   * - APB channel status while a correlation for the channel arrives, issues, is dropped or writes back
     - The status of the cycle after the partition accepts the operation. An arrival at the edge that
       ends it is not seen, and an issue, a drop or the end of an update's in-flight time at that edge
       still shows the correlation as queued or in flight.
   * - shadow profile write during an update
     - No effect on any update.
   * - profile commit during an update
     - The copy waits until no partition is inside its profile reads. Each update uses either the
       old or the new profile, whole.
   * - rising meas_strobe during an AXI4 burst
     - The burst completes from the old buffer, and the swap follows.
   * - rising meas_strobe between the two beats of an observation pair
     - The second beat is written, and the swap follows.
   * - rising meas_strobe while a swap waits
     - Merged into the waiting swap, so one swap results.
   * - read address while a burst is in progress or a swap waits
     - Held off by axi_arready low.
   * - commands of several partitions ready at once
     - Served round robin. The order between partitions is free.
   * - observation pairs of several partitions ready at once
     - Served round robin by pair. The two beats of a pair are never interleaved with another
       pair.
   * - channel access and an update on one partition's state memory
     - The update has priority, and the channel access waits for a free memory cycle.

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain.
Each must be held low for at least its minimum length, given in the specification (*Carrier tracking
array specification*, section Resets). Either reset may be asserted alone, at any time, and the other
domain keeps working.

rst_n alone
~~~~~~~~~~~

When rst_n falls, corr_ready, cmd_valid, axi_arready and axi_rvalid go low at once and stay low during
the reset. The clk-domain registers return to their reset values: queues, command and observation queues
and updates in flight are discarded without a command or observation, the channel enables, drop counters,
profiles, swap request and register file are cleared, and buffer 0 becomes readable. The state memories
and observation buffers are not cleared. Their contents are undefined after rst_n, since a reset can cut
a write short, and each channel must be initialized again before it is enabled. A command offered on
cmd_data when rst_n falls is withdrawn, and an AXI4 burst in progress is abandoned. The correlator bank
and the fabric's read master are expected to be reset together with trk_top.

The pclk side learns of the clk-domain reset through a synchronized flag. From the second rising edge of
pclk after rst_n falls until the fourth rising edge after it rises, every APB access completes with
apb_pslverr and has no effect. An access that is in flight when rst_n falls completes with apb_pslverr,
unless the clk side finished it before the reset. In that case it completes normally with its own read
data, but the registers it wrote have been cleared. No access is ever performed twice.

After rst_n rises, the clk domain leaves reset at the second rising edge of clk, and corr_ready and
axi_arready are high at the fourth, so a transfer can take place at that edge. A correlation or a read
address offered from the first cycle after rst_n rises is taken once the ready rises and is handled normally. Since all channels are
disabled, such a correlation is dropped and counted. A strobe counts only after it has been sampled low
by the running clk domain (see Observation table and measurement strobe). An APB access that starts before the sixth pclk edge
after rst_n rises can still complete with apb_pslverr and no effect.

presetn alone
~~~~~~~~~~~~~

When presetn falls, apb_pready, apb_pslverr and apb_prdata go low at once, and apb_pready stays low
during the reset. An access in flight receives no response. On the clk side, it has been performed once
or not at all, and the order between the reset and the access is free. A channel operation or profile
commit that the clk side has started runs to the end. Correlations, commands, AXI4 reads, the strobe and
updates continue undisturbed.

After presetn rises, the pclk domain leaves reset at the second rising edge of pclk. The bridge then
starts no access until the clk side has finished the one it was performing before the reset. An access
that starts in the first cycle after presetn rises therefore waits with apb_pready low and then completes
normally. It is not answered with the result of the earlier access.

Both resets
~~~~~~~~~~~

With both resets low, the outcome of each domain is as above. The two may be asserted and released in
any order and may overlap in any way. After both have been released, the first APB access waits as after
presetn, and completes with apb_pslverr until the clk-domain flag has cleared.

Scan and test
-------------

In functional mode scan_en and test_mode are 0. In scan shift both are 1, the reset synchronizers are
bypassed, and clk and pclk both run at 25 MHz. The 32 chains are numbered as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - scan_in and scan_out bits
     - chain
   * - 6p + k, for p = 0 to 3 and k = 0 to 5
     - chain k of partition u_part<p>
   * - 24 to 30
     - the top's own clk-domain flops
   * - 31
     - the top's pclk-domain flops

The chain lengths and their order are given in *Integration notes*, section Scan.

Partition ports
---------------

A partition, trk_part, has its ports on its south edge. Each output comes from a flop inside the
partition. Inputs are registered before they reach logic, except cmd_ready and obs_ready, which pop
the command and observation queues in the cycle in which they are high. rst_n arrives already
synchronized by the top. While rst_n is low, corr_ready, cmd_valid, obs_valid, prof_valid, cfg_ready and cfg_rvalid are 0.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - function
   * - clk, rst_n
     - in
     - 1
     - clock and synchronized reset
   * - scan_en, test_mode
     - in
     - 1
     - as at the top
   * - scan_in, scan_out
     - in, out
     - 6
     - chains 0 to 5
   * - corr_valid, corr_ready, corr_data
     - in, out, in
     - 1, 1, 64
     - correlation input, format as at the top, corr_ready high only when an entry is sure to be free
   * - cmd_valid, cmd_ready, cmd_data
     - out, in, out
     - 1, 1, 64
     - command output, format as at the top
   * - obs_valid, obs_ready
     - out, in
     - 1
     - observation beat handshake
   * - obs_addr
     - out
     - 10
     - {channel[8:0], beat}, word address in the observation table
   * - obs_data
     - out
     - 64
     - observation word
   * - prof_valid
     - out
     - 1
     - profile term read
   * - prof_addr
     - out
     - 6
     - {profile[2:0], term[2:0]}
   * - prof_data
     - in
     - 24
     - addressed term of the active profile, in the cycle after prof_valid
   * - cfg_valid, cfg_ready
     - in, out
     - 1
     - channel operation handshake
   * - cfg_op
     - in
     - 3
     - operation code
   * - cfg_addr
     - in
     - 10
     - {local channel[6:0], word[2:0]}
   * - cfg_wdata
     - in
     - 64
     - write data
   * - cfg_rvalid
     - out
     - 1
     - one-cycle answer pulse
   * - cfg_rdata
     - out
     - 64
     - answer data, valid with cfg_rvalid
   * - cfg_error
     - out
     - 1
     - the operation was refused and had no effect, valid with cfg_rvalid

Correlations, commands and observations use valid/ready transfers. Each update offers two observation
beats, beat 0 and then beat 1, with obs_addr {channel, 0} and {channel, 1}.

A profile read is one cycle with prof_valid high and the profile and term in prof_addr. The top registers
the addressed active term at the next rising edge, so prof_data holds it during the following cycle.
Within one update the partition reads term 0 first and term 6 last, and reads all terms that it uses in
between. The top makes no commit copy at the edge that registers term 0 or at any later edge before the
one that registers term 6. A copy at that edge is not seen by term 6, so every term of the update comes
from one profile.

The top offers one channel operation at a time. It raises cfg_valid with cfg_op, cfg_addr and cfg_wdata
and holds them until cfg_ready, and it raises cfg_valid again only after cfg_rvalid. The partition
answers every accepted operation with one cfg_rvalid pulse. Its cfg_ready rises at the first clock edge
after rst_n rises, falls in the cycle after an operation is accepted and rises again in the cycle of
that operation's cfg_rvalid, which comes no earlier than the second cycle after acceptance. An
operation offered as above is therefore accepted in the first cycle of cfg_valid in which cfg_ready is
high, which after a reset is the cycle after the first clock edge.

.. list-table:: Partition channel operations
   :header-rows: 1
   :widths: 6 14 44 36

   * - cfg_op
     - name
     - effect and cfg_rdata
     - cfg_error when
   * - 0
     - read
     - cfg_rdata is the word at cfg_addr
     - never
   * - 1
     - write
     - the word at cfg_addr receives cfg_wdata, cfg_rdata is 0
     - the channel is enabled, or a correlation for it is queued or in flight
   * - 2
     - enable
     - sets the channel's enable, cfg_rdata is 0
     - never
   * - 3
     - disable
     - clears the channel's enable, cfg_rdata is 0
     - never
   * - 4
     - bulk initialization
     - every disabled channel receives the default state in words 0 to 6 and cfg_wdata in word 7,
       one word per free memory cycle, cfg_rdata is the number of channels written (0 to 128)
     - a correlation is queued or in flight
   * - 5
     - status
     - cfg_rdata is the status word
     - never
   * - 6
     - channel status
     - cfg_rdata[2] is in flight, cfg_rdata[1] queued and cfg_rdata[0] enabled, as the channel status
       word of Channel operations gives them, and cfg_rdata[63:3] is 0
     - never
   * - 7
     - none
     - cfg_rdata is 0
     - always

The word field of cfg_addr is ignored by operations 2 to 6, and the channel field by operations 4 and 5.
Operation 6 exists from release 1.2 on, and release 1.1 refuses it like operation 7.
A refused operation returns cfg_rdata 0.

.. list-table:: Status word
   :header-rows: 1
   :widths: 15 85

   * - bits
     - contents
   * - [63:32]
     - drop counter, correlations dropped since rst_n, wraps at 2\ :sup:`32`
   * - [31:16]
     - 0
   * - [15:12]
     - correlations in the input queue (0 to 4)
   * - [11:8]
     - updates in flight (0 to CONTEXTS, which is 2)
   * - [7:4]
     - entries in the command queue (0 to CONTEXTS + 2)
   * - [3:0]
     - beats in the observation queue (0 to 2 CONTEXTS + 2)
