Filter numerics
===============

Each channel runs a three-state extended Kalman filter on carrier phase, frequency and frequency rate,
with one update per 1 ms epoch. The update predicts the state over one epoch and adds the process noise
of the channel's profile. It then applies the prompt I and Q correlations as two sequential scalar
updates, both linearized about the predicted phase. Every step is fixed-point integer arithmetic with
defined rounding and saturation, so the reference model and the RTL agree bit for bit on every input,
including inputs that make no physical sense.

The reference model is written as a list of register transfers in program order. The model executes
the list in that order, and the schedule gives every transfer a fixed cycle and unit, which the filter
datapath (trk_filter) follows. The list is the exact definition of rounding and saturation, and this
page gives the formats, the algorithm and the rules that verification needs.

Measurement model
-----------------

The correlator bank reports the prompt correlation of each channel in its nominal carrier frame, that
is, de-rotated by the phase of its own carrier NCO. With θ the carrier phase in cycles and A the
correlation amplitude, the expected values are

.. math::

   I = A \cos 2\pi\theta, \qquad Q = A \sin 2\pi\theta .

The state is x = (θ, f, a), with the frequency f in cycles per epoch and the rate a in cycles per
epoch squared. The epoch T is the time unit, so the transition matrix is

.. math::

   F = \begin{pmatrix} 1 & 1 & 1/2 \\ 0 & 1 & 1 \\ 0 & 0 & 1 \end{pmatrix} .

The amplitude A is not a state. It is estimated separately and stored in word 7, and the update uses
the stored value.

Fixed-point formats
-------------------

Phase, frequency and rate use different units. The rate needs a fine unit, because a converged filter
changes it by a few parts in 10\ :sup:`7` cycle per epoch squared in one update, and the frequency uses
the same unit so that the prediction f + a is exact. The phase needs 16 bits only, because one unit is
0.005 degree.

.. list-table:: Channel state words
   :header-rows: 1
   :widths: 12 14 20 54

   * - word
     - bits
     - field
     - format
   * - 0
     - [63:48]
     - phase θ
     - unsigned, 2\ :sup:`-16` cycle, modulo one cycle
   * - 0
     - [47:16]
     - frequency f
     - signed, 2\ :sup:`-24` cycle per epoch (±128 kHz)
   * - 0
     - [15:0]
     - rate a
     - signed, 2\ :sup:`-24` cycle per epoch\ :sup:`2` (±1,953 Hz/s, 37 g at L1)
   * - 1 to 6
     - [39:0]
     - P00, P01, P02, P11, P12, P22
     - signed, units below, bits [63:40] written as the sign extension and ignored on read
   * - 7
     - [46:24]
     - amplitude A
     - unsigned, 2\ :sup:`-4` of the correlation LSB
   * - 7
     - [11:8]
     - lock count
     - unsigned, 0 to 15
   * - 7
     - [2:0]
     - noise-profile index
     - 0 to 7

The filter writes the other bits of words 0 and 7 as 0.

The covariance term P\ :sub:`ij` is stored in units of 2\ :sup:`-(ei+ej)` with e = (20, 22, 28) for
phase, frequency and rate. The profile terms use e' = (20, 24, 26). The largest value of each
diagonal term fits the default state with margin, and the Cauchy-Schwarz bound then keeps every
off-diagonal term in range.

.. list-table:: Covariance and profile units
   :header-rows: 1
   :widths: 16 22 22 40

   * - term
     - covariance unit
     - profile unit
     - covariance range
   * - 00
     - 2\ :sup:`-40` cycle\ :sup:`2`
     - 2\ :sup:`-40`
     - 0.5 cycle\ :sup:`2`
   * - 01
     - 2\ :sup:`-42`
     - 2\ :sup:`-44`
     - 0.125
   * - 02
     - 2\ :sup:`-48`
     - 2\ :sup:`-46`
     - 1.95 x 10\ :sup:`-3`
   * - 11
     - 2\ :sup:`-44` (cycle/epoch)\ :sup:`2`
     - 2\ :sup:`-48`
     - 0.031 (177 Hz standard deviation)
   * - 12
     - 2\ :sup:`-50`
     - 2\ :sup:`-50`
     - 4.9 x 10\ :sup:`-4`
   * - 22
     - 2\ :sup:`-56` (cycle/epoch\ :sup:`2`)\ :sup:`2`
     - 2\ :sup:`-52`
     - 7.6 x 10\ :sup:`-6` (2,760 Hz/s standard deviation)

A profile holds seven 24-bit terms: q00, q01, q02, q11, q12 and q22 (signed, in the profile units
above) and the measurement noise variance R (term 6, unsigned, in units of 16 LSB\ :sup:`2` of the
correlation). For white jerk of spectral density q (cycles\ :sup:`2` per epoch\ :sup:`5`), the terms
are q/20, q/8, q/6, q/3, q/2 and q. A profile for launch dynamics uses q near 10\ :sup:`-11`, and
the units hold q from 10\ :sup:`-13` to 1.8 x 10\ :sup:`-9`. R is the noise variance of one
correlation component, σ\ :sup:`2`.

The correlation fields I and Q are signed 20-bit integers. The formats assume that the correlator
bank scales its output so that the noise σ lies between 2\ :sup:`8` and 2\ :sup:`14` LSB and the signal
does not clip.

Update
------

Prediction
~~~~~~~~~~

The state is predicted with F and rounded once:

* θ⁻ = θ + round((2f + a) / 2\ :sup:`9`), modulo 2\ :sup:`16`,
* f⁻ = f + a, saturated to 32 bits,
* a is unchanged.

The covariance is predicted as F P F\ :sup:`T` + Q in two steps, first B = F P and then B F\ :sup:`T`.
Every sum is formed exactly at the finest unit of its terms, then rounded half up to the unit of the
result and saturated to 40 bits. For example, B00 = round((P00·2\ :sup:`9` + P01·2\ :sup:`7` + P02)
/ 2\ :sup:`9`), because P01 is four times finer than P00 and half of P02 is 512 times finer.

Amplitude normalization
~~~~~~~~~~~~~~~~~~~~~~~

The scalar updates do not depend on a common scale of I, Q, A and σ, so all four are scaled by a
power of two that brings the amplitude to [0.5, 1). With A' = max(A, 256) in word 7 units and n = 22 −
⌊log2 A'⌋ (0 to 14):

* the amplitude a\ :sub:`n` = A'·2\ :sup:`n` is Q0.23,
* the correlations z\ :sub:`I` = I·2\ :sup:`n+4` and z\ :sub:`Q` = Q·2\ :sup:`n+4` are Q.23 in 40 bits,
* the noise r = round(R·2\ :sup:`2n` / 4) is Q.32 in 40 bits, saturated.

This keeps the gradient, the innovation variance and the gains within fixed ranges for every signal
level, so 24-bit multiplier operands keep their precision.

Measurement prediction
~~~~~~~~~~~~~~~~~~~~~~

The predicted phase is rounded to the table point θq, a multiple of 1/256 cycle, and the table gives
c = cos 2πθq and s = sin 2πθq. The residual δ = θ⁻ − θq (at most 1/512 cycle) enters through the
gradient, which removes the table's step from the innovation to first order:

* m\ :sub:`c` = a\ :sub:`n`·c and m\ :sub:`s` = a\ :sub:`n`·s (Q.23),
* h\ :sub:`I` = −2π m\ :sub:`s` and h\ :sub:`Q` = 2π m\ :sub:`c` (Q.20, per cycle), with 2π as
  6,588,397, that is 2π·2\ :sup:`20` rounded,
* ν\ :sub:`I` = z\ :sub:`I` − m\ :sub:`c` − h\ :sub:`I`·δ (Q.23).

Scalar update
~~~~~~~~~~~~~

With H = (h, 0, 0), each scalar update computes

* S = h\ :sup:`2`·P00 + r, the innovation variance (Q.32),
* 1/S by the seeded Newton step below,
* g\ :sub:`i` = P0i·h and the gain K\ :sub:`i` = g\ :sub:`i` / S,
* x\ :sub:`i` += K\ :sub:`i`·ν and P\ :sub:`ij` −= K\ :sub:`i`·g\ :sub:`j`.

The Q update uses the covariance that the I update left, and its innovation carries the I update's
phase correction Δθ\ :sub:`I` through the gradient, ν\ :sub:`Q` = z\ :sub:`Q` − m\ :sub:`s` −
h\ :sub:`Q`·(δ + Δθ\ :sub:`I`), because both updates are linearized about the predicted phase. Δθ\ :sub:`I`
is kept in the phase unit (2\ :sup:`-16` cycle), saturated to 24 bits and not taken modulo one cycle,
so a large first correction of an unconverged channel gives the same result as in floating point. The
phase becomes θ⁻ + Δθ\ :sub:`I` modulo one cycle, ν\ :sub:`Q` uses δ + Δθ\ :sub:`I` saturated to 24
bits, and the Q update adds its correction to the phase modulo one cycle. The cross terms use K0·g1,
K0·g2 and K1·g2.

.. list-table:: Working formats
   :header-rows: 1
   :widths: 30 20 50

   * - value
     - format
     - note
   * - c, s
     - Q1.15, 17 bits
     - ±32768 is ±1
   * - h\ :sup:`2`
     - Q5.17
     - up to 4π\ :sup:`2`
   * - P00, P01, P02 as operands
     - Q.29, Q.30, Q.36
     - the stored value shifted right by 11, 12 and 12, truncated, saturated to 24 bits
   * - g0, g1, g2
     - Q.26, Q.27, Q.33
     - 24 bits
   * - K0, K1, K2
     - Q.20, Q.21, Q.26
     - 24 bits
   * - ν as an operand
     - Q.19
     - the 40-bit value shifted right by 4, truncated, saturated to 24 bits

Multiplier operands are 24-bit signed values. Every product is rounded half up when it is shifted
to the unit of its result, and every result is saturated to its register's width, except the phase,
which wraps modulo one cycle. A product that is subtracted is negated before it is rounded, so each of
x + K·ν, P − K·g, 2 − m·y\ :sub:`0` and z − m − h·δ is rounded once, and h\ :sub:`I` is the product of
−m\ :sub:`s` and 2π.

Amplitude estimate
~~~~~~~~~~~~~~~~~~

The magnitude of the correlation is estimated as M = 16 max(\|I\|, \|Q\|) + 6 min(\|I\|, \|Q\|), that is max +
3/8 min in word 7 units, within 7% of the magnitude and limited to 2\ :sup:`23` − 1. The amplitude
follows it with a time constant of 32 epochs, A ← A' + ⌊(M − A' + 16) / 32⌋, limited to 256 to
2\ :sup:`23` − 1. The estimate does not depend on the phase, so the filter keeps a usable gradient
while it pulls in.

Lock flags
~~~~~~~~~~

The lock test projects the raw correlation on the predicted phase, p = I·c + Q·s and q = Q·c − I·s.
Each of I·c, Q·s, Q·c and −I·s is rounded half up to the correlation LSB (c and s in Q1.15), and the
rounded terms are added.
An epoch passes when p > 0 and 2\|q\| ≤ p, that is, a phase error within 26.6 degrees. The lock count
in word 7 goes up by one on a pass and down by one otherwise. It stays at 15 on a pass and at 0 on a
fail. The new lock count, which the update writes back to word 7, sets both flags of the update. The
frequency lock flag is set when the new count is 4 or more, and the phase lock flag when it is 10 or
more. A tracked channel at 35 dB-Hz passes about 70% of epochs and stays near 15, and a channel with a
random phase passes about 15% and falls to 0.

Releases 1.0 to 1.3 set the phase lock flag from a new count of 12 or more, so their flag differs from
release 1.4's exactly when the new count is 10 or 11. A channel whose count rises by one each epoch
shows phase lock two updates earlier in release 1.4, and one whose count falls by one each epoch keeps
it two updates longer. A channel whose count moves between 10 and 11 shows phase lock in every command
in release 1.4 and in none in the earlier releases.

Reciprocal
----------

The innovation variance is normalized to S = m·2\ :sup:`E−54` with the mantissa m in [2\ :sup:`22`,
2\ :sup:`23`), truncated, and the exponent E = ⌊log2 S⌋. The seed is read from a table of 64 entries
of 12 bits, indexed by m[21:16], that holds round(4096 / (1 + (2j + 1)/128)), the value with the smallest
relative error over its interval. One Newton step, t = 2 − m·y\ :sub:`0` and y = y\ :sub:`0`·t, both
in Q1.22, gives 1/m. The gains then take the exponent as a variable right shift of E − 4 (E − 3 for
K2).

.. list-table:: Reciprocal error (``python3 model/study.py reciprocal``)
   :header-rows: 1
   :widths: 50 50

   * - step
     - worst relative error
   * - seed alone
     - 7.8 x 10\ :sup:`-3` (2\ :sup:`-7.0`)
   * - after one Newton step
     - 6.1 x 10\ :sup:`-5` (2\ :sup:`-14.0`)

A gain error of 2\ :sup:`-14` is below the resolution of the 24-bit gain operands at steady state, so a
second Newton step would add 6 cycles to each scalar update and change no result that matters.

Trigonometric table
-------------------

The table holds a quarter wave of 65 entries, T[k] = round(32768 sin(2πk/256)) for k = 0 to 64, as
16-bit unsigned values (T[64] = 32768). The index is i = ⌊(θ⁻ + 128) / 256⌋ modulo 256, so θq is the
nearest multiple of 1/256 cycle. With k = i mod 64, the quadrant i / 64 selects (s, c) as (T[k],
T[64−k]), (T[64−k], −T[k]), (−T[k], −T[64−k]) or (−T[64−k], T[k]).

Limits and defined results
--------------------------

Every input word gives a defined result. The cases that occur outside normal tracking are listed
here.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - result
   * - S ≤ 0 (P00 negative)
     - the reciprocal is 0, so both gains and the scalar update's corrections are 0
   * - S below 256 (2\ :sup:`-24`)
     - S is taken as 256
   * - amplitude below 256 in word 7
     - 256 is used, and the new amplitude is at least 256
   * - correlation larger than the amplitude allows
     - z and ν are exact in 40 bits, ν saturates as an operand
   * - any covariance term beyond its range
     - saturated to 40 bits, operands saturated to 24 bits
   * - frequency or rate beyond range
     - saturated to 32 or 16 bits
   * - no signal for a long time
     - the covariance grows by Q each epoch and saturates, the gains stay defined

Default state
-------------

Bulk initialization writes words 0 to 6 of every disabled channel with the default state below,
and word 7 with the value that software gives. The default describes a channel whose phase is
unknown, with frequency and rate taken from word 0, which software overwrites with the acquisition's
Doppler estimate before it enables the channel.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - word
     - value
     - meaning
   * - 0
     - 0
     - phase, frequency and rate 0
   * - 1 (P00)
     - 2\ :sup:`33`
     - 2\ :sup:`-7` cycle\ :sup:`2`, 0.088 cycle standard deviation
   * - 2, 3 (P01, P02)
     - 0
     -
   * - 4 (P11)
     - 2\ :sup:`36`
     - 2\ :sup:`-8` (cycle/epoch)\ :sup:`2`, 62.5 Hz standard deviation
   * - 5 (P12)
     - 0
     -
   * - 6 (P22)
     - 2\ :sup:`36`
     - 2\ :sup:`-20` (cycle/epoch\ :sup:`2`)\ :sup:`2`, 977 Hz/s standard deviation

Command word
------------

The command for a channel is formed after the Q update.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - bits
     - field
     - value
   * - [63:55]
     - channel
     - as in the correlation
   * - [54:23]
     - carrier frequency word
     - f + a after the update, the frequency expected for the next epoch, signed 2\ :sup:`-24`
       cycle per epoch, saturated to 32 bits
   * - [22:7]
     - phase correction
     - θ after the update minus θ⁻, signed 2\ :sup:`-16` cycle, modulo one cycle
   * - [6:2]
     - epoch tag[4:0]
     - as in the correlation
   * - [1]
     - frequency lock
     - flag from the new lock count of this update (see Lock flags)
   * - [0]
     - phase lock
     - flag from the new lock count of this update (see Lock flags)

Observation words
-----------------

Each update writes two words to the observation table, at word addresses 2c (beat 0) and 2c + 1
(beat 1) for channel c.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - beat
     - bits
     - value
   * - 0
     - [63:0]
     - the new word 0 (phase, frequency and rate)
   * - 1
     - [63:40]
     - phase variance, P00 shifted right by 8 (truncated), limited to 0 to 2\ :sup:`24` − 1, unit 2\ :sup:`-32` cycle\ :sup:`2`
   * - 1
     - [39:16]
     - frequency variance, P11 shifted right by 6 (truncated), limited to 0 to 2\ :sup:`24` − 1, unit 2\ :sup:`-38`
       (cycle/epoch)\ :sup:`2`
   * - 1
     - [15]
     - phase lock flag of this update, as in bit 0 of its command
   * - 1
     - [14:0]
     - epoch tag

A variance field at its largest value means that the filter has not converged (phase standard
deviation above 0.0625 cycle, or frequency standard deviation above 7.8 Hz). The status word of a
partition is given in *Interface specification*, section Partition ports.

Update schedule
---------------

The update is 101 register transfers: 48 multiplies on the lanes, 19 sums on one three- to four-input
adder, eight memory reads and eight writes on the state memory port, seven profile reads, and one use
each of the magnitude, normalization, noise normalization, amplitude, table and lock units, with two
uses of the reciprocal unit. A list scheduler places them in order of their longest path to the end
and gives each a fixed offset from issue, and a lane, such that no unit is used twice at the same
offset modulo the interval. Offset 0 is the cycle after issue_valid.

.. list-table:: Unit timing
   :header-rows: 1
   :widths: 30 70

   * - unit
     - timing of an operation at offset t
   * - multiplier lane
     - operands read at t, addend read at t + 2, result readable at t + 3
   * - adder and fixed-function units
     - inputs read at t, result readable at t + 1
   * - memory read
     - mem_req at t, from a register loaded at t − 1, mem_rdata registered at the end of t + 1,
       fields readable at t + 3
   * - memory write
     - mem_req, mem_write and mem_wdata at t, from registers loaded at t − 1
   * - profile read
     - prof_valid at t, prof_data valid during t + 1, the term readable at t + 2
   * - command, observation
     - cmd_valid or obs_valid pulse at t + 1

The memory port is used in the cycle in which the filter drives mem_req, because the port multiplexer
in front of the memory has no register. The filter's request always wins, and channel access uses
the cycles in which mem_req is low.

.. list-table:: Schedule (``python3 model/schedule.py``)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - LANES = 2
     - LANES = 3
   * - interval
     - 32
     - 22
   * - lane slots used
     - 48 of 64
     - 48 of 66
   * - command pulse, offset
     - 57
     - 54
   * - occupancy from offset 0
     - 59
     - 59
   * - contexts needed
     - 2
     - 3
   * - latency, partition entry to top command port
     - 63
     - 60

The latency counts 2 cycles from the partition's acceptance to issue, 1 to offset 0, the filter's
offsets to the command pulse, 1 cycle for the command FIFO's output register and 2 for the top's merge.
The 96-cycle limit is the specification's. The top-level testbench's workload run measures a latency of
62 cycles, an update interval of 32 and a burst of 4,131 cycles with LANES = 2. The occupancy needs fewer contexts than trk_pkg::CONTEXTS
provides, so the unused inflight_valid bits stay low. ``python3 model/schedule.py --lanes 2
--interval 23`` shows the check failing on an interval that cannot hold 48 multiplies on two lanes.

The filter holds the values of an update in stage registers. A value that is live when the interval
counter wraps is copied into the next stage's register, so every update in flight has its own copy
and no value needs a context multiplexer. ``--package`` prints the offset and lane tables that the RTL
package holds, and ``--check-package`` compares them with the schedule.

Accuracy
--------

The filter was compared with the same algorithm in double precision on simulated carriers: an orbit
case with 30 kHz Doppler and −100 Hz/s, and a launch case that adds accelerations ramped to 5 g and −3 g
with jerk up to 10 g/s at L1. The noise σ is 2048 LSB, the filter starts from the default covariance
with a 40 Hz frequency error and 80% of the true amplitude, and the profile uses q = 10\ :sup:`-11`.
Each run is 8,000 epochs, and the RMS figures exclude the first 1,000. Each row is one run of one noise
sequence. At 35 dB-Hz some other noise sequences do not settle in either filter.

.. list-table:: Floating point against fixed point (``python3 model/study.py compare``)
   :header-rows: 1
   :widths: 14 12 16 16 18 12 12

   * - dynamics
     - C/N0, dB-Hz
     - float RMS, deg
     - fixed RMS, deg
     - difference RMS, deg
     - settled, epoch
     - phase lock, epoch
   * - launch
     - 35
     - 6.16
     - 6.16
     - 0.047
     - 34
     - 27
   * - launch
     - 40
     - 3.27
     - 3.27
     - 0.029
     - 11
     - 22
   * - launch
     - 45
     - 2.12
     - 2.12
     - 0.020
     - 1
     - 15
   * - launch
     - 50
     - 1.34
     - 1.34
     - 0.013
     - 5
     - 17
   * - orbit
     - 35
     - 5.44
     - 5.43
     - 0.047
     - 34
     - 27
   * - orbit
     - 40
     - 3.43
     - 3.43
     - 0.028
     - 11
     - 22
   * - orbit
     - 45
     - 2.11
     - 2.11
     - 0.020
     - 1
     - 15
   * - orbit
     - 50
     - 1.36
     - 1.36
     - 0.013
     - 5
     - 17

Settled is the first epoch of 100 in a row with a phase error below 0.05 cycle, and both filters settle
in the same epoch. With q = 10\ :sup:`-13` (``--jerk 1e-13 --frequency-error 20``) the difference stays
below 0.14 degree, and with q = 10\ :sup:`-9` (``--jerk 1e-9 --frequency-error 80``) below 0.07 degree.
The command exits non-zero when a fixed-point run fails to settle or its RMS error exceeds the floating
point's by more than 10% plus 0.5 degree. The study models the correlator's output only as a sampled
phase with white noise, without the coherent integration loss of a residual frequency.

At steady state with the smoothest profile (q = 10\ :sup:`-13`) and 50 dB-Hz, the operands K1, K2, g1
and g2 keep only 7 to 9 significant bits, a relative error up to about 0.5% in the frequency and rate
gains. This is the main limit of the fixed-point design, and the comparison above shows no effect of it
on the tracking error.

Reference model
---------------

The model (``model/trk_model.py``) runs on Python 3 without other packages and provides:

* ``update(words, corr_word, profile_terms)``, which returns the eight new words, the command word and
  the two observation words,
* ``default_words(word7)``, the words that bulk initialization writes,
* ``TrackingArray``, an untimed model of trk_top with bulk initialization, word access, enables,
  the shadow profile and its commit, correlations (each returning its command and observation events,
  or a drop), the measurement strobe and the readable observation table.
