Reference model
===============

The reference model in ``model/`` is the specification in executable form.
It is bit-exact and works at the sample level, so it knows nothing of cycles
apart from the arrival cycle of each sample, which it needs to place the
register writes. Python 3.11 with numpy is all it needs.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``coefficients.py``
     - prototype filter, shifts and tables; writes ``rtl/lane_pkg.sv``
   * - ``lane_model.py``
     - one lane: analysis, transform, gain update and clamp, regressor and
       error rings, synthesis, slicer, burst marks, profile queue, registers
   * - ``top_model.py``
     - frontend words in, lanes by ``channel / 2``, lane-window APB writes,
       per-channel outputs
   * - ``signals.py``
     - bursts at two samples per symbol (raised cosine, roll-off 0.25),
       tones, noise, profile pushes
   * - ``scenarios.py``
     - writes the testbench cases in ``tests/cases/``
   * - ``convergence.py``
     - the LMS figures below
   * - ``test_model.py``
     - self-test, under pytest or on its own

``python3 model/coefficients.py`` regenerates the package,
``python3 model/scenarios.py`` rebuilds every case (about 4 s, fixed seeds),
``python3 model/convergence.py`` prints the figures (under a minute) and
``python3 -m pytest model/test_model.py`` runs the self-test (about 3 s). A
channel of 20,000 samples takes about 0.5 s.

How the model handles time
--------------------------

Every register write carries the cycle at which it is issued. The model
applies it before the first sample that arrives after that cycle and reads
each setting when the event that uses it happens: a profile at the input
burst start, the update settings at the arrival of a block's last sample.
Because the RTL acts on a block some hundreds of cycles later and a write may
land up to 3000 cycles after its issue, the model refuses (``ScheduleError``)
any write that falls within 1000 cycles before or 4000 cycles after an event
that reads it. ``scenarios.py`` also runs every case a second time with every
push 3000 cycles late and checks that the outputs, gains and registers are
unchanged.

Where the specification leaves an outcome to timing, the model raises
``AmbiguousInput`` rather than guess. That covers a burst mark whose
in-flight count lies between 88 and 135 samples of history, and an output
block with two starts or two ends.

Choices the specification left open
-----------------------------------

* The ``n`` of a burst start is the sample's own index, that is the
  ``SAMPLE_COUNT`` value before the sample is counted.
* A delayed start clears ``P_recent`` whether or not the burst adapts.
* An error is written to the ring when its output is on time inside a burst
  with a matched profile. ``CTRL.adapt_enable`` acts only at the update stage.
* A lost burst mark is also missing from the output flags.
* A sample with both ``burst_start`` and ``burst_end`` is a one-sample burst.
* A start carried over from an output block that held an end and then a
  start is applied first in the next block, before that block's own marks.

Convergence
-----------

All runs use ``T = 6``, frontend noise of 6 LSB rms, bursts of raised-cosine
symbols at the nominal levels of the slicer, and a tone of amplitude 700 at a
band centre. The figures are medians of ``|G|`` over the last quarter of the
run unless a sample is named. Each figure comes from one run with one seed;
with other seeds a notch can stall well above it.

The specification and the model take ``P_start`` after block ``2T + 16``
(28) of a burst. The notch and every-band tables give each run under two
rules, in columns named by the block after which ``P_start`` is taken
(block 16 and block ``2T + 16``), so that the findings can compare them. The
recovery runs take ``P_start`` after block 16.

Notch from unity, band 2, 30,000 samples:

.. list-table::
   :header-rows: 1

   * - traffic
     - ``MU``
     - block 16
     - block ``2T + 16``
     - least clean band (block ``2T + 16``)
   * - 64-QAM data (600 symbols) and QPSK requests (150)
     - 6
     - 0.296
     - 0.212 (0.101 at the end)
     - 0.89
   * - the same
     - 4
     - 0.144
     - 0.060
     - 0.80
   * - 64-QAM only
     - 6
     - 0.558
     - 0.558
     - 0.70
   * - 64-QAM only
     - 4
     - 0.367
     - 0.367
     - 0.43

Recovery from the floor: QPSK bursts with the tone take band 2 to 0.044 by
sample 9000 with ``COMMIT_THRESHOLD = 255``, the tone stops, the threshold
returns to 8 and clean bursts follow from sample 9700.

.. list-table::
   :header-rows: 1

   * - traffic after the tone
     - ``MU``
     - +1000
     - +2000
     - +5000
     - +10000
     - sample 29999
   * - QPSK and 64-QAM, 300 symbols each
     - 6
     - 0.048
     - 0.203
     - 0.642
     - 0.961
     - 0.981
   * - the same
     - 4
     - 0.812
     - 0.982
     - 0.999
     - 1.000
     - 0.999
   * - 64-QAM only
     - 6
     - 0.061
     - 0.095
     - 0.165
     - 0.221
     - 0.343
   * - 64-QAM only
     - 4
     - 0.118
     - 0.223
     - 0.387
     - 0.975
     - 1.000

Every band, QPSK bursts of 300 symbols, ``MU = 6``, 20,000 samples. The phase
column is the angle of the mean of ``E[m][k] conj(X[m - L][k])`` over the
first 200 updated blocks, which must be near 180 degrees for the update to
pull the gain down. The last column repeats it with ``L + 1`` as a control:
every odd band then turns to near 0.

.. list-table::
   :header-rows: 1

   * - band
     - block 16
     - block ``2T + 16``
     - phase
     - with ``L + 1``
   * - 0
     - 0.850
     - 0.081
     - -178
     - -177
   * - 1
     - 0.903
     - 0.202
     - -179
     - 1
   * - 2
     - 0.902
     - 0.194
     - -177
     - -177
   * - 3
     - 0.883
     - 0.113
     - -176
     - 3
   * - 4
     - 0.923
     - 0.865
     - 178
     - 178
   * - 5
     - 0.875
     - 0.031
     - -173
     - 7
   * - 6
     - 0.031
     - 0.031
     - -162
     - -162
   * - 7
     - 0.883
     - 0.032
     - 162
     - -18
   * - 8
     - 0.867
     - 0.031
     - 161
     - 161
   * - 9
     - 0.907
     - 0.031
     - -157
     - 23
   * - 10
     - 0.031
     - 0.031
     - -159
     - -159
   * - 11
     - 0.867
     - 0.031
     - 179
     - -1
   * - 12
     - 0.844
     - 0.042
     - -178
     - -178
   * - 13
     - 0.881
     - 0.101
     - -167
     - 13
   * - 14
     - 0.149
     - 0.150
     - -170
     - -171
   * - 15
     - 0.885
     - 0.112
     - -174
     - 5

The sign, the conjugation, ``L = 2T + 1`` and ``c = 9`` are right in every
band: the error stays within 23 degrees of anti-phase with its regressor. The
clamp holds every gain between the floor and unity, and no internal word
saturated in any run.

Findings
--------

``P_start`` taken after block 16 is taken too early. The error analysis
window is ``2T`` blocks long and the error ring holds zeros before a burst,
so ``E`` only reaches its full level ``2T`` blocks into a burst, and
``P_recent`` starts from 0 and follows with a time constant of 8 blocks.
After the 16th block it has seen only 4 blocks of full error, so a snapshot
there is far below the burst's real starting error. A band whose error has
fallen is then restored all the same, and every burst end throws its
progress away: with the snapshot at block 16 only 3 of 16 bands notch at
``MU = 6``. Taking ``P_start`` after block ``2T + 16`` (and asking for that
many blocks at the burst end) notches 14 of 16. That is the rule of the
specification (Bursts at the update stage, steps 2 and 3) and of the model
(``POWER_START_EXTRA = 16`` in ``lane_model.py``), and the cases are built
with it.

64-QAM alone cannot start a deep notch. Decision-directed errors only point
the right way while the tone left at the slicer is smaller than ``A_mod``
(158 for 64-QAM). Above that the decision error is a sawtooth in the tone
that hardly correlates with it, and the gain stalls between 0.35 and 0.6 for
a 700 LSB tone. QPSK bursts (request bursts on a real channel) tolerate a
tone up to the QPSK decision distance of 724 and can carry the notch, and
64-QAM bursts then hold it. A tone above that distance can look like a QPSK
signal: in the model a 1000 LSB tone sometimes drove every clean band to the
floor while its own band stayed near 1.

Bands 6 to 10 lie outside the signal (roll-off 0.25), so a gain there gets
no pull back to unity and wanders between the floor and 1 under the sign
regressor. Because errors exist only on on-time samples, ``E[m][k + 8]`` is
``E[m][k]`` or its negative, so each such band also sees the error of its
partner band inside the signal.

Test cases
----------

.. list-table::
   :header-rows: 1

   * - case
     - stream cycles
     - outputs
     - APB writes (setup, pushes)
     - what it covers
   * - ``smoke``
     - 5757
     - 960
     - 4, 0
     - one burst on each of two channels
   * - ``workload``
     - 35998
     - 24000
     - 36, 62
     - all 8 channels at one sample per 12 cycles, every modulation, tones on
       four channels
   * - ``tone``
     - 39595
     - 6592
     - 10, 0
     - band 13 of channel 0 from unity to 0.041; band 2 of channel 1 from the
       floor (raised to 0.25) back to 0.996
   * - ``guard``
     - 37198
     - 6192
     - 10, 14
     - 8-symbol guards, and 2-symbol guards whose end and start share an
       output block
   * - ``profiles``
     - 39596
     - 3296
     - 7, 17
     - mixed modulations, empty queue, late and missed entries, an entry in
       the future, a sticky clear, a full queue
   * - ``phase``
     - 38391
     - 3200
     - 5, 8
     - on-time samples at even, then odd sample numbers
   * - ``lag``
     - 38390
     - 6400
     - 10, 4
     - both channels of lane 0 one cycle apart, every band updating
   * - ``lanes``
     - 11755
     - 3840
     - 40, 0
     - the same two streams on every lane, lanes 0 and 2 two cycles apart,
       then lanes 1 and 3

Each folder holds ``README``, ``stream.hex``, ``setup.apb``, ``pushes.apb``,
``expected.hex`` and ``meta.txt``. Beside the counts, ``meta.txt`` gives each
active channel's final ``SAMPLE_COUNT`` and ``PROFILE_STATUS``, and in
``tone`` the expected 64-bit gains word of the band under test with its
magnitude and limit. The ``lag`` case gives ``lag_limit_cycles`` (288, three
blocks at 12-cycle spacing).

The testbench plays every case that ``scenarios.py`` writes on the RTL
under Verilator, from the frontend model through ``dm_*``, and compares every
output sample with ``expected.hex`` and the end registers and gains words
with ``meta.txt``. The runs that play them, and their times, are in
Verification (Runs, and Running the bench).
