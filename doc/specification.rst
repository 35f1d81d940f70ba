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
or does not happen (see `Frontend window`_).

The ``func`` and ``shift`` constraints, the reset scheme and the crossings
are listed in `Timing budgets`_.

Sample word
-----------

The frontend port (``fe_*``) and the demodulator port (``dm_*``) carry the
same 31-bit word, one sample per ``clk`` cycle at most.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 11:0
     - ``i``
     - in-phase sample, signed 12 bit
   * - 23:12
     - ``q``
     - quadrature sample, signed 12 bit
   * - 26:24
     - ``channel``
     - channel number 0 to 7
   * - 27
     - ``valid``
     - the word carries a sample
   * - 28
     - ``on_time``
     - symbol-centre sample (every other sample inside a burst)
   * - 29
     - ``burst_start``
     - first sample of a burst
   * - 30
     - ``burst_end``
     - last sample of a burst

Each channel delivers at most one sample every 12 ``clk`` cycles (10.24 MS/s
against 11.46 MS/s of slots). A lane therefore sees one sample every 6
cycles at most.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``clk``
     - in
     - 1
     - north
     - core clock
   * - ``rst_n``
     - in
     - 1
     - north
     - core reset, active low, asynchronous assertion
   * - ``pclk``
     - in
     - 1
     - north
     - APB clock
   * - ``presetn``
     - in
     - 1
     - north
     - APB reset, active low, asynchronous assertion
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - north
     - APB3 control
   * - ``apb_addr``
     - in
     - 12
     - north
     - byte address, bits 1:0 ignored
   * - ``apb_wdata``
     - in
     - 32
     - north
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - north
     - read data, valid with ``apb_ready``
   * - ``apb_ready``, ``apb_slverr``
     - out
     - 1 each
     - north
     - transfer done, transfer failed
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - north
     - scan shift enable, test mode
   * - ``scan_in``
     - in
     - 20
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - north
     - scan chain outputs
   * - ``dm_valid``, ``dm_on_time``, ``dm_burst_start``, ``dm_burst_end``
     - out
     - 1 each
     - east
     - demodulator sample flags
   * - ``dm_channel``
     - out
     - 3
     - east
     - channel of the sample
   * - ``dm_i``, ``dm_q``
     - out
     - 12 each
     - east
     - cleaned sample
   * - ``AVDD``, ``AVSS``
     - supply
     - 1 each
     - west
     - frontend analog supply, layout pins only

Scan chains 0 to 2 hold the top's ``clk`` registers, chain 3 its ``pclk``
registers, and chains ``4k+4`` to ``4k+7`` are the four chains of lane
``k``. In the RTL ``scan_out`` is tied to 0 and the chains are stitched
after placement.

Frontend macro
--------------

The frontend is a black box of 600 x 450 um with every signal pin and its
``VDD``/``VSS`` pins on the east face, and ``AVDD``/``AVSS`` on the west
face. Its sample port is clocked by ``clk``, its register port by
``reg_clk``, which the top drives from ``pclk``.

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - width
     - timing at the pin
   * - ``clk``
     - in
     - 1
     - 1.4 ns internal insertion to its registers
   * - ``fe_valid``, ``fe_channel``, ``fe_i``, ``fe_q``, ``fe_on_time``,
       ``fe_burst_start``, ``fe_burst_end``
     - out
     - 31
     - valid 3.2 ns after ``clk`` rises, held 1.5 ns
   * - ``reg_clk``
     - in
     - 1
     - register port clock
   * - ``reg_sel``, ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[15:0]``
     - in
     - 26
     - 1.0 ns setup and 0.4 ns hold to ``reg_clk``
   * - ``reg_rdata``
     - out
     - 16
     - valid 4.0 ns after ``reg_clk`` rises, held 1.0 ns

The register port samples ``reg_sel``, ``reg_write``, ``reg_addr`` and
``reg_wdata`` at a rising ``reg_clk``. A write takes effect at that edge. A
read drives the addressed register on ``reg_rdata`` after that edge, so the
bridge captures it one ``pclk`` cycle after it presented the address. This
read timing is our assumption and must be confirmed by the frontend's
designers. The frontend has 256 registers of 16 bits and no reset pin.

The 4.0 ns output delay and 1.0 ns hold on ``reg_rdata`` are likewise our
assumptions, written into the frontend's Liberty views.

APB register map
----------------

The APB3 slave takes one setup cycle and at least one access cycle. It adds
wait states with ``apb_ready`` low, and reports failures with
``apb_slverr`` in the cycle where ``apb_ready`` is high. ``apb_addr[1:0]``
is ignored. While ``presetn`` is asserted ``apb_ready`` is 0.

.. list-table::
   :header-rows: 1

   * - byte address
     - window
     - domain
     - access
   * - 0x000 to 0x0FF
     - global registers, ``pclk``
     - ``pclk``
     - no wait state
   * - 0x100 to 0x3FF
     - global registers, ``clk``
     - ``clk``
     - through the configuration crossing
   * - 0x400 to 0x7FF
     - frontend window, register ``addr[9:2]``
     - ``pclk``
     - one wait state
   * - 0x800 to 0xFFF
     - lane ``addr[10:9]``, word ``addr[8:2]``
     - ``clk``
     - through the configuration crossing

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - description
   * - 0x000
     - ``ID``
     - 31:0
     - RO
     - 0x53550100
     - block identifier and version
   * - 0x004
     - ``SCRATCH``
     - 31:0
     - RW
     - 0
     - free for software
   * - 0x008
     - ``STATUS``
     - 0
     - RO
     - 0
     - ``core_ready``: the ``clk`` domain is out of reset and every lane has
       cleared its memories
   * - 0x100
     - ``MERGE_OVERFLOW``
     - 3:0
     - RW1C
     - 0
     - sticky, lane ``k``'s merge queue was full when the lane gave a sample

Any other address in 0x000 to 0x3FF completes with ``apb_slverr``, and a
read of it returns 0. The lanes' own status is read in their windows.

``core_ready`` rises 80 ``clk`` cycles after the top's own reset
synchronizer releases, which covers the lanes' synchronizers and their 64
clearing cycles with margin, and falls as soon as ``rst_n`` asserts.

Frontend window
~~~~~~~~~~~~~~~

An access to 0x400 to 0x7FF reaches frontend register ``apb_addr[9:2]``. A
write drives ``reg_sel``, ``reg_write``, ``reg_addr`` and
``reg_wdata = apb_wdata[15:0]`` for one ``pclk`` cycle and completes in the
next. A read drives ``reg_sel`` and ``reg_addr`` for one cycle and completes
in the next with ``apb_rdata = {16'b0, reg_rdata}``. ``reg_sel`` and
``reg_write`` are 0 whenever ``test_mode`` is 1, so that scan shift never
writes the frontend. The frontend window does not depend on the ``clk``
domain and works while it is in reset.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

Accesses to ``clk``-domain registers cross by a four-phase handshake. The
``pclk`` side loads its holding registers (target, word address, write flag,
16-bit data; no reset) and raises ``request``. The ``clk`` side synchronizes
``request``, performs the access on the target's ``cfg_*`` port, loads the
read data into its own holding register (no reset) and raises
``acknowledge``. The ``pclk`` side synchronizes ``acknowledge``, completes the
APB transfer, and lowers ``request``; the ``clk`` side then lowers
``acknowledge``. The ``pclk`` side starts no new request until it sees
``acknowledge`` low.

If ``presetn`` asserts during a transfer, ``request`` falls with the reset.
A transfer whose request the ``clk`` side has already seen completes on the
lane with the held address and data, which no reset touches. One whose
request it has not seen does not happen. Either way the lane holds either
its old value or the written one. After ``presetn`` is released the ``pclk``
side waits for ``acknowledge`` to be low before it accepts a transfer.

If ``rst_n`` asserts during a transfer, ``core_ready`` falls, the APB
transfer completes with ``apb_slverr`` and the ``pclk`` side lowers
``request``. After its reset the ``clk`` side ignores ``request`` until it
has seen it low, so a stale request is never performed.

Lane ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - clock, reset (the lane synchronizes the release)
   * - ``in_valid``, ``in_channel``, ``in_i``, ``in_q``, ``in_on_time``,
       ``in_burst_start``, ``in_burst_end``
     - in
     - 1, 1, 12, 12, 1, 1, 1
     - sample from the distribution; ``in_channel`` is the channel within
       the lane
   * - ``out_valid``, ``out_channel``, ``out_i``, ``out_q``, ``out_on_time``,
       ``out_burst_start``, ``out_burst_end``
     - out
     - 1, 1, 12, 12, 1, 1, 1
     - cleaned sample to the merge
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 7, 16
     - register request
   * - ``cfg_rdata``, ``cfg_ready``
     - out
     - 16, 1
     - register answer
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 1, 1, 4
     - scan controls
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs

Every input but the clock, the reset and the scan ports is registered at the
lane boundary, and every output comes from a register. The lane has no
backpressure on ``in_*``: the top never gives a lane more than one sample a
cycle and, per channel, one every 12 cycles.

The ``cfg`` port is a four-phase handshake. The requester raises
``cfg_valid`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable. The
lane performs the access, then raises ``cfg_ready`` with ``cfg_rdata``
valid and holds both until ``cfg_valid`` falls; it then lowers
``cfg_ready``. The requester raises ``cfg_valid`` again only after
``cfg_ready`` is low. While the lane clears its memories, ``cfg_ready``
stays 0.

Lane registers
~~~~~~~~~~~~~~

Channel ``c`` (0 or 1) has its registers at ``cfg_addr = 0x20*c + offset``.
Unlisted words read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - access
     - reset
     - description
   * - 0x00
     - ``CTRL``
     - 0
     - RW
     - 1
     - ``adapt_enable``: gains adapt during bursts with a matched profile
   * -
     -
     - 3:1
     - RW
     - 0
     - ``default_modulation`` for bursts without a matched profile
   * - 0x01
     - ``MU``
     - 3:0
     - RW
     - 6
     - ``mu_shift``, LMS step 2^-mu_shift
   * - 0x02
     - ``NOTCH_FLOOR``
     - 10:0
     - RW
     - 64
     - least gain magnitude, 2048 = 1.0
   * - 0x03
     - ``COMMIT_THRESHOLD``
     - 7:0
     - RW
     - 8
     - band error power at or below which a band always commits
   * - 0x04
     - ``PROFILE_START``
     - 15:0
     - RW
     - 0
     - scheduled start (sample count) of the next profile entry
   * - 0x05
     - ``PROFILE_PUSH``
     - 2:0
     - WO
     -
     - a write pushes ``{modulation = wdata[2:0], start = PROFILE_START}``
   * - 0x06
     - ``PROFILE_STATUS``
     - 1:0
     - RO
     - 0
     - entries in the profile queue
   * -
     -
     - 8
     - RW1C
     - 0
     - sticky: a burst started without a matching entry
   * -
     -
     - 9
     - RW1C
     - 0
     - sticky: a push found the queue full and was dropped
   * -
     -
     - 10
     - RW1C
     - 0
     - sticky: an expired entry was discarded
   * - 0x07
     - ``SAMPLE_COUNT``
     - 15:0
     - RO
     - 0
     - samples of this channel accepted since reset, modulo 2^16
   * - 0x08
     - ``PROFILE_WINDOW``
     - 15:0
     - RW
     - 256
     - start window of a profile entry, in samples
   * - 0x09
     - ``GAIN_SELECT``
     - 3:0
     - RW
     - 0
     - band whose gains word the next reads return; a write fetches it
   * - 0x0A
     - ``GAIN_WORKING_I``
     - 12:0
     - RO
     -
     - working gain, real part, of the fetched word
   * - 0x0B
     - ``GAIN_WORKING_Q``
     - 12:0
     - RO
     -
     - working gain, imaginary part
   * - 0x0C
     - ``GAIN_COMMITTED_I``
     - 10:0
     - RO
     -
     - committed gain, real part (512 = 1.0)
   * - 0x0D
     - ``GAIN_COMMITTED_Q``
     - 10:0
     - RO
     -
     - committed gain, imaginary part
   * - 0x0E
     - ``BAND_POWER``
     - 15:0
     - RO
     -
     - ``{power_start, power_recent}`` of the fetched word

Lane-wide registers:

.. list-table::
   :header-rows: 1

   * - cfg_addr
     - name
     - bits
     - access
     - reset
     - description
   * - 0x40
     - ``LANE_STATUS``
     - 1:0
     - RW1C
     - 0
     - sticky: channel ``c``'s input queue was full and a sample was dropped
   * -
     -
     - 2
     - RW1C
     - 0
     - sticky: a channel's burst-mark queue overflowed and a mark was lost
   * - 0x41
     - ``LANE_ID``
     - 15:0
     - RO
     - 0x1A4E
     - lane identifier

A ``GAIN_SELECT`` write completes once the word has been read from the
gains memory (the fetch waits for a free cycle of the gains port, at most
one block). The fetched copy is not refreshed until the next
``GAIN_SELECT`` write. Modulation codes are 0 QPSK, 1 8-QAM, 2 16-QAM,
3 32-QAM, 4 64-QAM; codes 5 to 7 act as 64-QAM.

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
``lane`` with its default in the RTL. The figures below are written for
``T = 6``. In general the filters have ``16T`` taps, the bank delay is
``D = 16T - 1`` samples, the loop delay is ``L = 2T + 1`` blocks (so that
``8L - D - c = 0`` with ``c = 9``), the analysis ring has ``8T + 4`` words
and the synthesis memory ``8T`` words.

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
decision threshold goes to the larger level. 32-QAM leaves out the four
corners (+-5, +-5): where both parts decide 5, the part with the smaller
magnitude is moved to 3 (I when the magnitudes are equal). The error is
``err = sat8(round(d - y, S_ERR))`` on each part.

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
   update of the burst's 16th block, ``P_start = P_recent``.
3. Delayed end, adaptation on: the band commits (``C = round(G, 2)``) if
   ``P_recent <= COMMIT_THRESHOLD``, or if the burst has had 16 blocks and
   ``P_recent <= P_start``. Otherwise it restores (``G = 4 C``).

So a band whose error fell during the burst keeps its progress, even before
it meets the threshold, and only a band whose error grew is put back.
Adaptation on means the burst had a matched profile and
``CTRL.adapt_enable`` is 1 when the block is updated.

If the marks of one output block hold an end and then a start (a guard of
under eight samples), the active burst ends at that error block and the new
one starts at the next block. A start mark while a burst is active first
ends the active one as at step 3. An end mark with no active burst is
ignored.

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
``LANE_STATUS`` mark-overflow flag.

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
``rtl/lane_pkg.sv``, which holds ``H``, ``F_s``, the twiddles and every
shift named above. The prototype is a 96-tap windowed sinc with its cutoff
at 1/32 of the sample rate (half a band) and a Kaiser window, linear phase
about 47.5. Its square response is close to a Nyquist filter for 16
samples, so a full analysis and synthesis pass is a 95-sample delay.
``F_s`` is the same prototype, scaled so that the pass has unit gain.
