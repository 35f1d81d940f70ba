Upstream ingress suppressor: specification
==========================================

The suppressor sits between the analog frontend macro and the burst
demodulator of an eight-channel DOCSIS upstream receiver. It takes the
frontend's complex samples, splits each channel into 16 overlapping bands,
scales every band by a complex gain that a sign-regressor LMS loop adapts on
the slicer error, and rebuilds the channel for the demodulator. A narrowband
ingress tone is notched by the gain of the band it falls in, while the loop
keeps the gain of clean bands at unity.

The design has two levels. The top, ``suppressor``, captures the frontend
port, distributes samples to four hardened ``lane`` partitions, merges their
outputs onto the demodulator port and holds the APB3 register block with its
bridge to the frontend's register port. Lane ``k`` (instances ``u_lane0`` to
``u_lane3``) serves channels ``2k`` and ``2k+1``. The technology is IHP
SG13G2 and the core clock runs at 137.5 MHz.

The bit-exact reference model (``model/``) is the executable form of this
document. Where a rounding or an order below is hard to read, the model is
the tie-breaker, and a difference between the two is a bug in one of them.

Conventions
-----------

Numbers are two's complement. ``round(v, s)`` is ``floor((v + 2**(s-1)) /
2**s)`` for ``s > 0`` and ``v`` itself for ``s = 0``. ``satN(v)`` clamps to
the signed N-bit range. A complex value is a pair of equal-width fields,
real part (I) in the low field. Every product of a real coefficient and a
complex sample is formed on each part separately.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
   * - ``clk``
     - ``clk``
     - 137.5 MHz (7.2727 ns)
     - 25 MHz (40 ns)
   * - ``pclk``
     - ``pclk``
     - 50 MHz (20 ns), asynchronous to ``clk``
     - 25 MHz (40 ns)

``pclk`` may be stopped while ``apb_sel`` is 0.

In ``shift`` the tester drives both clock ports at 25 MHz with ``scan_en``
and ``test_mode`` at 1. No scan chain mixes the two clock domains, so no
lockup latch is needed.

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
is asserted asynchronously and released through a ``reset_sync`` in its own
domain, and every lane releases ``rst_n`` again through its own
``reset_sync``. In ``test_mode`` the synchronizers pass the raw port, so that
scan controls every reset. A reset of one domain leaves the other running.

After ``rst_n`` is released, each lane writes all 64 words of its five SRAMs
before it accepts a sample (64 cycles, see `Memory clearing`_). The top's
``core_ready`` status is 0 from the assertion of ``rst_n`` until every lane
has finished clearing. While it is 0, frontend samples are dropped,
``dm_valid`` is 0, and an APB access to a ``clk``-domain register or a lane
window completes at once with ``apb_slverr``.

While ``presetn`` is asserted the lanes keep their settings and keep
processing. The frontend bridge takes its reset from ``presetn`` through two
``pclk`` synchronizer stages, on assertion as well as on release, and its
address and data registers have no reset. A frontend access in flight when
``presetn`` asserts therefore either completes with its own address and data
or does not happen (see the frontend window in :doc:`interface`).

The ``func`` and ``shift`` constraints, the reset scheme and the crossings
are listed in `Timing budgets`_.

Ports and registers
-------------------

Every port, register and protocol seen from outside the suppressor and its
lanes is in :doc:`interface`. This document covers what lies behind them.

Lane processing
---------------

Every channel is handled on its own, and the two channels of a lane share
only the gains memory and its port. In the formulas below ``x[n]`` is the
channel's ``n``-th accepted input sample since reset (``x[n] = 0`` for
``n < 0``), blocks are numbered ``m = 0, 1, ...``, and block ``m`` ends
with input sample ``N_m = 8m + 7``.

Sizing parameter
~~~~~~~~~~~~~~~~

``TAPS`` (``T``) is the number of taps per polyphase branch, a parameter of
``lane`` with its default in the RTL. The suppressor's lanes use
``TAPS = 6``. The figures below are written for ``T = 6``. In general the
filters have ``16T`` taps, the bank delay is ``D = 16T - 1`` samples, the
loop delay is ``L = 2T + 1`` blocks (so that ``8L - D - c = 0`` with
``c = 9``), the analysis ring has ``8T + 4`` words and the synthesis memory
``8T`` words.

Analysis
~~~~~~~~

With the prototype filter ``H[l]``, ``l = 0 .. 95`` (16-bit, see
`Coefficients`_), block ``m``'s branch sums are, for ``p = 0 .. 15``:

``acc_p = sum over t = 0..5 of H[p + 16t] * x[N_m - p - 16t]``

``u_p = sat16(round(acc_p, S_AX))``

on the I and Q parts separately. The error stream ``e[n]`` (8-bit I and Q,
see `Error ring`_) goes through the same filter with its own shift
``S_AE``. The 16 bands of block ``m`` are the 16-point transform of the
branch sums, ``X[m] = F(u, S_FX)`` and ``E[m] = F(u_e, S_FE)``.

Transform
~~~~~~~~~

``F(u, S)`` is a forward 16-point DFT, ``U[k] = sum_p u[p] exp(-j 2 pi k p
/ 16)``, computed as four 4-point DFTs, one twiddle multiplication and four
more 4-point DFTs. With ``p = 4 n1 + n2`` and ``k = k1 + 4 k2``:

1. ``a[n2][k1] = sum over n1 of u[4 n1 + n2] * (-j)^(n1 k1)``, exact
   (18-bit).
2. ``b[n2][k1] = round(a[n2][k1] * T[n2 k1], 14)``, with
   ``T[q] = round(16384 * exp(-j 2 pi q / 16))`` on each part, as a full
   complex product (19-bit result).
3. ``c[k1 + 4 k2] = sum over n2 of b[n2][k1] * (-j)^(n2 k2)``, exact
   (21-bit).
4. ``U[k] = sat16(round(c[k], S))``.

The same transform serves analysis and synthesis. Because both banks use a
forward transform, band ``k`` sits at the normalised frequency ``-k/16``.

Gain
~~~~

Each channel and band has a working gain ``G`` (13-bit I and Q, 2048 =
1.0), a committed gain ``C`` (11-bit I and Q, 512 = 1.0) and two band error
powers (8-bit). The band sample that leaves for synthesis is

``Y[k] = sat16(round(G' * X[k], 11))``

where ``G'`` is the working gain after this block's update (see
`Gain update`_).

Synthesis
~~~~~~~~~

``V = F(Y, S_FY)``. Block ``m`` adds, for ``s = 0 .. 95``,

``A[N_m + s] = sat16(A[N_m + s] + round(F_s[s] * V[(s + 1) mod 16], S_SY))``

to the overlap-add accumulators ``A`` (16-bit I and Q, zero at reset), with
the synthesis filter ``F_s``. After block ``m`` the eight accumulators at
positions ``N_m`` to ``N_m + 7`` are complete and leave as output samples
``y[o] = sat12(round(A[o], S_OUT))``, ``o = N_m .. N_m + 7``.

Output ``o`` carries the flags (``on_time``, ``burst_start``,
``burst_end``) of input sample ``o - 95``, and no flags for ``o < 95``.
The filter bank delays the signal by the same 95 samples: with every gain
at unity and the input inside the passband, ``y[o]`` is ``x[o - 95]``
within the ripple and rounding given in `Coefficients`_. The ``k``-th
output of a channel (from 0) is ``o = k + 7``.

Slicer
~~~~~~

The slicer decides every output with ``on_time`` inside a burst, with the
burst's modulation. Each part is mapped to the nearest level
``(2i + 1) * A_mod`` within the constellation:

.. list-table::
   :header-rows: 1

   * - code
     - modulation
     - I levels
     - Q levels
     - ``A_mod``
   * - 0
     - QPSK
     - +-1
     - +-1
     - 724
   * - 1
     - 8-QAM
     - +-1, +-3
     - +-1
     - 418
   * - 2
     - 16-QAM
     - +-1, +-3
     - +-1, +-3
     - 324
   * - 3
     - 32-QAM
     - +-1, +-3, +-5
     - +-1, +-3, +-5
     - 229
   * - 4
     - 64-QAM
     - +-1 .. +-7
     - +-1 .. +-7
     - 158

Each ``A_mod`` gives an average power of about 1024^2. A part exactly on a
decision threshold goes to the larger (more positive) level. 32-QAM leaves
out the four corners (+-5, +-5): where both parts decide 5, the part with
the smaller magnitude is moved to 3 (I when the magnitudes are equal). The
error is ``err = sat8(round(d - y, S_ERR))`` on each part.

Error ring
~~~~~~~~~~

The error of output ``o`` is placed at ring position ``o + c`` with
``c = 9``, next to the input samples of that position, and is analysed with
them. Positions ``2i`` and ``2i + 1`` share one error field. The field of
positions ``(2i, 2i + 1)`` is written once, after outputs ``2i - 9`` and
``2i - 8`` are sliced. It holds the error of the later of the two outputs
that is on time inside a burst whose adaptation is on, or zero if neither
is. A phase flag (one register bit per ring word) records whether the error
belongs to position ``2i + 1``. So ``e[2i + phase] = err`` and the other
position of the pair is zero.

Zero is written for every pair outside adapting bursts, so an idle gap never
replays an old burst's errors.

Loop delay
~~~~~~~~~~

The error band ``E[m]`` is paired with the regressor of block ``m - L``,
``L = 13``. With the 95-sample bank delay, ``8L - 95 - c = 0``, so the
error band and the stored regressor keep the same phase in every band and no
correction table is needed.

The requirement counts the lag of a gain update from the sample it scales,
beyond the filter banks' own group delay, against three blocks (288 cycles at
12-cycle spacing). The error of block ``m``'s outputs reaches the update of
block ``m + L``, so at the rated spacing the lag is ``(8L - 95) * 12 + P``
cycles, where ``P`` is the time from the arrival of input sample ``N_m`` to
the departure of output sample ``N_m`` on ``dm_*``. ``P`` includes the
update of block ``m`` itself, the synthesis and the merge, so the measured
figure is an upper bound. With ``L = 13`` the lag is ``108 + P`` and ``P``
must stay within 180 cycles; the bench measures it with both channels of a
lane closing their blocks together.

Gain update
~~~~~~~~~~~

The regressor of block ``m`` is the sign pair of each band,
``sr = (X_I[k] < 0)``, ``si = (X_Q[k] < 0)``, held in the gains memory for
``L`` blocks. With ``s = 1 - 2 sr`` and ``t = 1 - 2 si`` from block
``m - L`` and ``E = E[m][k]``:

``D_I = round(E_I * s + E_Q * t, mu_shift)``

``D_Q = round(E_Q * s - E_I * t, mu_shift)``

``G_new = G + D``, accepted only if
``NOTCH_FLOOR^2 <= G_new_I^2 + G_new_Q^2 <= 2048^2``; otherwise ``G`` is
kept. That is the clamp. The band error power of the block is
``p = min(255, (E_I^2 + E_Q^2) >> S_P)``, and the recent average moves as
``P_recent = P_recent + floor((p - P_recent + 4) / 8)``.

Bursts at the update stage
~~~~~~~~~~~~~~~~~~~~~~~~~~

A burst mark acts at the update stage when its first error reaches the
analysis: a mark carried by output ``o`` acts on error block
``floor((o + 9) / 8)``, which is two blocks after the output's own block.
So the marks of output block ``b`` (outputs ``N_b .. N_b + 7``) act on error
block ``b + 2``, and the update of a burst runs from its delayed start block
to its delayed end block, both included. Outside that span no band updates
its gain or its power (a gap between bursts changes nothing).

For each band the update of error block ``m`` is one read and one write of
its gains word, in this order:

1. Delayed start: ``P_recent = 0``; the block counter of the burst is 0.
2. In a burst with adaptation on: update ``G`` and ``P_recent``. After the
   update of the burst's block number ``2T + 16`` (28 at ``T = 6``),
   ``P_start = P_recent``.
3. Delayed end, adaptation on: the band commits (``C = round(G, 2)``) if
   ``P_recent <= COMMIT_THRESHOLD``, or if the burst has had ``2T + 16``
   blocks and ``P_recent <= P_start``. Otherwise it restores (``G = 4 C``).

The snapshot waits ``2T + 16`` blocks because the error ring is empty before
a burst: the error bands reach their full level only ``2T`` blocks into the
burst, and ``P_recent`` then needs about 16 blocks to follow them. Taken at
block 16, the snapshot read far below the burst's starting error and almost
every band was restored (see the reference model's findings).

So a band whose error fell during the burst keeps its progress, even before
it meets the threshold, and only a band whose error grew is put back.
Adaptation on means the burst had a matched profile and
``CTRL.adapt_enable`` is 1 when the block is updated.

If the marks of one output block hold an end and then a start (a guard of
under eight samples), the active burst ends at that error block and the new
one starts at the next block. If they hold two ends, or two starts and an
end (bursts or guards shorter than eight samples, one-sample bursts
included), the adaptation, commit and restore of the bursts involved are
free. A start mark while a burst is active first ends the active one as at
step 3. An end mark with no active burst is ignored.

Further rules of the update stage:

* ``G'``, the gain applied to ``X``, is the working gain after this block's
  update and any commit or restore.
* ``CTRL.adapt_enable`` is sampled once a block, at its first band;
  ``mu_shift``, ``NOTCH_FLOOR`` and ``COMMIT_THRESHOLD`` are sampled per band.
* The burst block counter counts adapting blocks only. A delayed start clears
  ``P_recent`` whether or not the burst adapts.
* A start carried over from an output block that held an end and then a start
  is applied first in the next block, before that block's own marks; a
  second start in one block ends the burst that has just begun, which
  commits.
* The error ring takes errors only from bursts with a matched profile;
  ``CTRL.adapt_enable`` acts at the update stage alone. An error pair with no
  decision is written as zero with phase 0.

Limits of the adaptation
~~~~~~~~~~~~~~~~~~~~~~~~

The loop is decision directed, so it can only start a notch while the
interference left at the slicer is smaller than the constellation's
``A_mod``. QPSK bursts, such as the request bursts of a real channel,
tolerate a tone up to 724 and can carry the notch; 64-QAM bursts alone stall
between 0.35 and 0.6 for a 700 LSB tone, and then hold a notch that QPSK has
made. A tone above the QPSK decision distance can look like a QPSK signal
and was seen to drive clean bands to the floor in the model. Bands 6 to 10
lie outside the channel's signal (roll-off 0.25), so their gains are driven
only by errors aliased from band ``k - 8`` and wander between the floor and
unity; they pass little but noise, so the output hardly depends on them. The
figures are in the reference model's document. Each figure comes from one
run with one seed; with other seeds a notch can stall well above it.

Burst profiles
~~~~~~~~~~~~~~

Each channel has a two-entry profile queue of ``{modulation, start}``
entries, filled over the ``cfg`` port. At an input sample with
``burst_start``, with ``n`` its ``SAMPLE_COUNT`` value and
``d = (n - start) mod 2^16`` for the head entry:

1. While the head has ``PROFILE_WINDOW <= d < 2^15``, it has expired: it is
   discarded and the expired flag set.
2. If the head then has ``d < PROFILE_WINDOW``, it is popped and the burst
   uses its modulation with adaptation on.
3. Otherwise (empty queue, or the head is still in the future) the burst
   uses ``CTRL.default_modulation`` with adaptation off, and the no-profile
   flag is set.

The burst's modulation and adaptation travel with its start mark through
the 95-sample delay to the slicer and the update stage. A channel keeps at
most eight marks in flight; a mark beyond that is lost and sets the
``LANE_STATUS`` mark-overflow flag. A mark is in flight from the
acceptance of its sample until its output reaches the slicer.

Memories
--------

Each lane has five ``RM_IHPSG13_1P_64x64_c2_bm_bist`` macros behind the
``sram_64x64`` wrapper, which registers the read data at the macro's pins.
A read presented in cycle ``t`` returns its word in cycle ``t + 2``.

.. list-table::
   :header-rows: 1

   * - instance
     - owner
     - words used
     - word layout
   * - ``u_analysis_ram`` (one per channel)
     - ``analysis_bank``
     - 52, ring word ``(n / 2) mod 52``
     - ``[23:0]`` ``x[2i]`` (Q in 23:12, I in 11:0), ``[47:24]`` ``x[2i+1]``,
       ``[63:48]`` error (Q in 63:56, I in 55:48)
   * - ``u_synthesis_ram`` (one per channel)
     - ``synthesis_bank``
     - 48, word ``(k / 2) mod 48`` for accumulator ``A[o]``, ``k = o - 7``
     - ``[31:0]`` ``A[2i]`` (Q in 31:16), ``[63:32]`` ``A[2i+1]``
   * - ``u_gains_ram``
     - ``gain_update``
     - words 0 to 47
     - see below

Gains words 0 to 31 are indexed ``16 * channel + band``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value after clearing
   * - 12:0
     - working gain, I
     - 2048
   * - 25:13
     - working gain, Q
     - 0
   * - 36:26
     - committed gain, I
     - 512
   * - 47:37
     - committed gain, Q
     - 0
   * - 55:48
     - ``P_recent``
     - 0
   * - 63:56
     - ``P_start``
     - 0

Words 32 to 47 hold the regressor ring: word ``32 + (m mod 16)`` holds
block ``m``'s sign pairs, channel 0 in bits 31:0 and channel 1 in 63:32,
band ``k`` at bits ``2k`` (``sr``) and ``2k + 1`` (``si``). Each channel
writes its half under bit mask.

Memory clearing
---------------

After each release of its reset a lane spends 64 cycles writing word ``w``
of all five memories in cycle ``w``: gains words 0 to 31 with unity gains
as in the table above, every other word with zero. No sample is accepted and
``cfg_ready`` stays 0 until the last word is written. The lane then starts
from the state of a lane that has seen only zero samples.

Coefficients
------------

``model/coefficients.py`` derives the prototype filter and writes
``rtl/lane_pkg.sv``, which holds ``H``, ``F_s``, the twiddles, the
constellation units and every shift of `Fixed-point shifts`_, for ``TAPS``
of 4, 5 and 6. The RTL reads them through the constant functions
``lane_pkg::analysis_coefficient(TAPS, index)``,
``lane_pkg::synthesis_coefficient(TAPS, index)``, ``twiddle_i(q)``,
``twiddle_q(q)`` and ``constellation_unit(code)``.

The prototype is a ``16T``-tap sinc under a Kaiser window with ``beta = 8``,
linear phase about ``(16T - 1) / 2``. Its cutoff is not exactly 1/32 of the
sample rate. With a windowed sinc the response at the cutoff is half the
passband value, so two adjacent bands would each pass a quarter of the power
where they cross and the full pass would dip by 6 dB between band centres.
The generator therefore raises the cutoff by bisection until
``|H(1/32)| = |H(0)| / sqrt(2)``. Adjacent bands then cross at -3 dB and are
close to power complementary, and the square response is close to a Nyquist
filter for 16 samples.

``H`` is the prototype scaled to a peak of 32767 and rounded to the nearest
integer (halves up). ``F_s`` is the same prototype scaled so that the full
pass with unity gains has a gain of 1 on its main tap (averaged over the 8
output phases), then rounded the same way.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - cutoff
     - ``F_s`` peak
     - pass error, rms
     - pass error, worst case
   * - 4
     - 1.2516 / 32
     - 25487
     - -53.6 dB
     - -43.9 dB
   * - 5
     - 1.2011 / 32
     - 23487
     - -60.9 dB
     - -52.9 dB
   * - 6
     - 1.1672 / 32
     - 22197
     - -61.9 dB
     - -53.3 dB

The pass error is the deviation of the unquantized pass from a pure delay of
``16T - 1`` samples, taken over its 8 output phases (rms over the kernel, and
the sum of magnitudes for the worst case). In the bit-exact model, complex
noise of 600 LSB rms limited to ``|f| < 0.3`` comes out of the pass within
0.84 LSB rms of the delayed input at ``T = 6`` (0.88 at 5, 1.42 at 4).

The twiddles ``T[q] = round(16384 exp(-j 2 pi q / 16))`` are, for
``q = 0 .. 9``, I: 16384, 15137, 11585, 6270, 0, -6270, -11585, -15137,
-16384, -15137 and Q: 0, -6270, -11585, -15137, -16384, -15137, -11585,
-6270, 0, 6270.

Fixed-point shifts
------------------

The shifts keep every internal word inside its width at full scale, which
we take as any input whose parts lie within +-2048 with unity gains, and a
complex tone of amplitude 2048 at any frequency with gains of any phase and
magnitude up to 1. Each bound below is an upper bound on the node's
magnitude, in its own LSBs, under those inputs at ``T = 6``. The shifts hold
for ``T = 4`` and 5 as well.

.. list-table::
   :header-rows: 1

   * - shift
     - value
     - node
     - bound
     - reason
   * - ``S_AX``
     - 12
     - ``u_p``
     - 28005
     - largest branch sum of ``|H|`` times ``2048 sqrt(2)``
   * - ``S_FX``
     - 4
     - ``X[k]``
     - 25390
     - sum of all ``|H|`` times ``2048 sqrt(2)``; ``Y`` cannot exceed it
   * - ``S_FY``
     - 0
     - ``V[p]``
     - 28005
     - with unity gains ``V`` is ``u`` reversed; a full-scale tone with any
       gains gives at most 19903
   * - ``S_SY``
     - 16
     - ``F_s`` product
     -
     - puts the ``F_s`` peak between 16384 and 32767
   * - ``S_OUT``
     - 2
     - ``A``
     - 21383
     - every partial sum of the overlap-add at its largest ``V``
   * - ``S_AE``
     - 8
     - ``u_e``
     - 28005
     - as ``S_AX`` for errors of +-128
   * - ``S_FE``
     - 8
     - ``E[k]``
     - 1587
     - 4 would do for overflow; 4 more set the LMS step (below)
   * - ``S_ERR``
     - 1
     - ``err``
     - 127
     - errors clip at +-254 output LSBs (below)
   * - ``S_P``
     - 12
     - ``p``
     - 255
     - ``COMMIT_THRESHOLD = 8`` is a band error of about 105 LSB (below)

The accumulators keep 2 fractional bits (3 would overflow the partial-sum
bound), so ``y`` can only reach ``sat12``
through the filter's own overshoot of a near full-scale input.

``S_FE`` and ``S_ERR`` follow from the loop rather than from overflow. With
``S_FE = 4`` the reference model needs ``mu_shift`` of about 10 for a smooth
and stable notch with the loop delay of 13 blocks, so ``S_FE`` is 8 and the
``MU`` reset value of 6 gives that step. Moving shift between ``S_FE`` and
``mu_shift`` changes nothing else, because the rounding of ``D`` dominates
that of ``E``. An ``S_ERR`` of 1 keeps every 64-QAM decision error (up to
158) unclipped at a resolution of 2 LSB and clips only larger errors, such
as those of wrong decisions under a strong tone, at 254. The model notches
a 700 LSB tone about equally well with ``S_ERR`` from 0 to 3, so the choice
rests on that range and resolution.

``S_P`` makes ``p`` 0 for a clean, converged band, about 36 for a band
notched under a 700 LSB tone that also carries signal, and about 93 for a
band whose errors clip in both parts. An error tone of amplitude ``a``
output LSBs on the on-time samples gives
``p = (a * 450296 / 2^18)^2 / 2^12``, so ``p = 8`` at ``a = 105``.

Timing budgets
--------------

Every clock pin of a flop or SRAM, and the frontend's internal registers
(its pin plus 1.4 ns), must be reached within 5.1 ns of the ``clk`` port
with at most 0.8 ns of skew. We aim at a common arrival of about 3.6 ns,
which puts the frontend's clock pin at about 2.2 ns. SRAM clock pins may
arrive up to 0.5 ns early inside the skew budget, since their read path is
the longest in the lane.

Port delays count from the mean clock arrival at our own registers
(``at_mean_arrival`` in the SDC), because the 5.1 ns insertion target
balances our tree with the demodulator's.

.. list-table::
   :header-rows: 1

   * - interface
     - outside
     - inside
     - derivation
   * - ``dm_*`` (top)
     - 3.3 ns output delay
     - 3.75 ns
     - 7.27 - 3.3 - 0.22 ns uncertainty, from registers placed at the east
       pins
   * - ``apb_*`` (top)
     - 10 ns input and output delay on ``pclk``
     - 9.78 ns
     - 20 - 10 - 0.22 ns, for the wire from the north edge to the band
   * - lane ``in_*``, ``cfg_*`` inputs
     - 5.0 ns
     - 2.05 ns
     - the top's register in the band plus up to 1.7 mm of repeated wire to
       a north lane takes about 4 ns; the lane registers every input next to
       its pins
   * - lane ``out_*``, ``cfg_*`` outputs
     - 5.0 ns
     - 2.05 ns
     - every lane output comes from a register next to its pins
   * - scan ports (``shift``)
     - 16 ns
     - 23.8 ns
     - 40 - 16 - 0.22 ns
   * - ``rst_n``, ``presetn``
     - asynchronous
     - one period of their clock
     - ``set_max_delay`` with ``-ignore_clock_latency``; release is timed
       after the synchronizers
   * - ``clk`` to ``pclk`` and back
     - asynchronous
     - 7.27 ns
     - synchronizers and held data of the four-phase handshake, bounded to
       one ``clk`` period, hold not checked

The frontend's samples are valid 3.2 ns after its clock pin and held 1.5 ns.
With the pin at 2.2 ns and the capture registers at 3.6 ns, setup has about
4.5 ns to spare. Hold is the hard side: the earliest data arrives at about
2.1 + 1.35 = 3.45 ns (5% early derate on the clock, 10% on the macro's
typical-only view) against a capture clock of about 3.8 ns, so each of the
31 sample nets needs about 0.3 to 0.5 ns of delay cells after the tree is
built, less whatever common clock path the two branches share. The
frontend's clock pin and the capture registers therefore hang on one
branch that divides as late as it can.

The static IR-drop limit of 3% per rail is shared as 2% (24 mV) for the top,
from the bumps to the lane pins and the top's cells, and 1% (12 mV) inside a
lane, from its TopMetal1 pins to its cells. Core ``VDD`` and ``VSS`` enter
at flip-chip bumps on TopMetal2 on a 200 um grid that leaves out the
frontend and its ring; this is the package assumption.

RTL freeze
----------

The RTL is frozen from the commit that adds this section. From then on an
RTL change needs a reason from a report, a review or a failing test, and the
commit that makes it names that reason. The last change before the freeze
opened the clock gate of ``SCRATCH`` during reset, because the gate-level
``apb`` run read the register's random start after reset.

The die outline follows from the utilization targets: a lane core of
1,768.80 x 2,441.88 um at 53% beside its SRAMs, and a top-logic region at
57% in the 500 um band. The die is 3,640.80 um wide and 5,462.10 um tall
(19.89 mm2, a ratio of 1.500), and the floorplan scripts compute it from
the synthesized netlists and the lane's SRAM arrangement, so it moves only
if one of them does.
