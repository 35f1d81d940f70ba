Verification
============

The suppressor is checked at the top level by one self-checking testbench,
``suppressor_tb`` in ``tb/suppressor_tb.sv``. It instantiates ``suppressor``
as ``dut``, feeds the frontend port through a simulation model of the
frontend macro, drives the APB port as an APB3 master, and compares every
sample on ``dm_*`` with the output of the bit-exact reference model in
``model/``. The bench was written from this specification and the reference
model, not from the RTL. Each run is selected by a ``+test=`` plusarg and
ends with ``BENCH PASS`` or with ``BENCH FAIL`` and the reason.

Clocks and resets
-----------------

``clk`` runs at ``+period_ns`` (7.2727 ns when the plusarg is absent) and
``pclk`` at 20 ns, started 3.1 ns late so that its edges drift against
``clk``. Every run begins with both resets asserted for 12 ``clk`` cycles.
``presetn`` and ``rst_n`` are released at times that fall on neither clock
edge, and the bench polls ``STATUS`` until ``core_ready`` reads 1. It fails
if that happens fewer than 80 ``clk`` cycles after the release of ``rst_n``
or not within 400.

The bench changes every input 1 ns after the clock edge and samples every
output at the edge. We do this because Verilator executes the nonblocking
assignments of initial processes as blocking ones, so a bench that drives at
the edge races with the design.

Frontend model
--------------

``tb/frontend_model.sv`` is the module ``frontend`` with the macro's pins,
and it replaces the black-box stub ``rtl/frontend.sv`` in simulation. It
registers the word that the bench places in ``bench_pkg::frontend_word`` at
every rising ``clk``, as the macro's own output registers would. Its
register port holds 256 registers of 16 bits without reset, samples
``reg_sel``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` at a rising
``reg_clk``, and drives the addressed register on ``reg_rdata`` after the
edge that samples a read. In every other cycle it drives 0xBAD0, so a bridge
that captures one cycle early or late reads a wrong word. The model counts
the ``reg_clk`` edges at which ``reg_sel`` or ``reg_write`` is 1
(``bench_pkg::frontend_strobes``) and the writes it performs
(``bench_pkg::frontend_writes``, with the last address and data), which the
APB and reset runs check and a scan shift simulation can use.

Test cases
----------

The cases are folders in ``tests/cases/``, written by ``model/scenarios.py``.
Lines that start with ``#`` are comments, and a line that does not parse
fails the run.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - use in the bench
   * - ``setup.apb``
     - ``AAA DDDDDDDD`` per line
     - written in order once ``core_ready`` reads 1, before the stream
   * - ``stream.hex``
     - one 31-bit frontend word per ``clk`` cycle
     - word ``t`` is on the frontend pins in stream cycle ``t``
   * - ``pushes.apb``
     - ``CCCCCCCC AAA DDDDDDDD`` per line
     - written in order, each at or after its stream cycle
   * - ``checks.apb``
     - ``CCCCCCCC AAA DDDDDDDD`` per line (optional)
     - read at or after its stream cycle, after any push of the same cycle,
       and compared with the data; the generator writes six reads
       (``GAIN_SELECT`` to ``BAND_POWER``) after every scripted
       ``GAIN_SELECT`` write
   * - ``expected.hex``
     - ``C F III QQQ`` per output, grouped by channel
     - compared with ``dm_*`` in each channel's order
   * - ``meta.txt``
     - ``key value`` per line
     - sizes of the case and the figures below

Every scripted access must start within 3000 cycles of its stream cycle,
since the generator guarantees the same outputs only over that span.

The bench reads these ``meta.txt`` keys, and a key it does not know fails the
run:

.. list-table::
   :header-rows: 1

   * - key
     - check
   * - ``stream_cycles``, ``outputs_chN``
     - lengths of ``stream.hex`` and of each channel's part of
       ``expected.hex``
   * - ``drain_cycles``
     - cycles after the stream by which every output must have left
   * - ``sample_count_chN``
     - samples the stream gives channel ``N``, and ``SAMPLE_COUNT`` at the end
   * - ``profile_status_chN``
     - ``PROFILE_STATUS`` at the end
   * - ``gains_chN_bandBB``
     - the 64-bit gains word, read after the stream through ``GAIN_SELECT``
       and the five gain registers
   * - ``gain_magnitude_chN_bandBB``
     - working-gain magnitude of that word, to 0.0001
   * - ``gain_below_chN_bandBB``, ``gain_above_chN_bandBB``
     - bound on that magnitude
   * - ``samples_per_channel``, ``lane_sample_spacing``
     - workload size and the rated input spacing of a lane (6 cycles)
   * - ``lag_limit_cycles``, ``lag_block_samples``, ``lag_channels``
     - must equal 288 and 8; channels whose lag is measured, in any case
       that gives them
   * - ``same_latency_lanes``
     - lanes whose every block must leave with lane 0's latency

At the end of every case the bench also expects ``MERGE_OVERFLOW`` and
every ``LANE_STATUS`` to read 0, and ``SAMPLE_COUNT`` of each channel to
equal the samples it was sent. An output beyond the expected count, an
output while none may leave, or an output missing ``drain_cycles`` after the
stream fails the run.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - run
     - what it checks
     - specification section
   * - ``workload``
     - All eight channels at one sample per 12 cycles (one per 6 cycles a
       lane), bursts of every modulation, ingress tones on four channels.
       Prints ``FIGURE cycles_per_sample``.
     - Sample word, Lane processing
   * - ``tone``
     - A tone at a band centre converges from unity below 0.1, and a band
       pinned at a raised notch floor returns above 0.9. The ``clamp`` case
       follows, with four full-scale blocks that drive the synthesis
       transform's output past both 16-bit bounds.
     - Gain update, Loop delay, Transform
   * - ``guard``
     - Back-to-back bursts with an 8-symbol and a 2-symbol guard.
     - Bursts at the update stage
   * - ``profiles``
     - Channel 3: mixed modulations from the profile queue, an empty queue, a
       late entry, a missing burst, a full queue, the sticky bits. Channel 6:
       64-QAM bursts pushed with codes 5, 6 and 7, and two QPSK bursts whose
       end marks are missing, so that the next start finishes them. The
       short one restores some of its bands and the long one commits, and the
       start that ends the short one has no entry.
     - Burst profiles, Bursts at the update stage, Slicer
   * - ``phase``
     - On-time samples at even, then odd, then even sample numbers.
     - Error ring
   * - ``lag``
     - Gain-update lag with both channels of lane 0 one cycle apart. Prints
       ``FIGURE lag_cycles`` and fails above 288. Then the ``lanes`` case,
       the same traffic on every lane, holds each lane's block latency to
       lane 0's and every channel's lag to 288, and the ``spacing``,
       ``spacing_reverse``, ``drift`` and ``spacing_lanes`` cases hold the
       lag of a lane's two channels at different spacings to 288, the last
       one on every lane.
     - Loop delay
   * - ``jitter``
     - All eight channels, each with its own random sample spacing of 12
       cycles or more, so the two channels of a lane drift against each
       other and at times both run at exactly 12. Bursts of every
       modulation, profile pushes, tones on four channels and their gains
       read back.
     - Sample word, Lane processing, Gain update
   * - ``carry``
     - Every channel adapts under a tone. Progress carried across bursts
       too short to notch a tone, a notched band across an idle gap, a short
       burst before longer ones, end marks on the last output of an output
       block, and a lane-wide word written next to a fetch. Gains words are
       read in the gaps between bursts.
     - Bursts at the update stage, Gain update, Lane registers
   * - ``reset_core``
     - ``rst_n`` alone, described below.
     - Clocks, modes and resets; Configuration crossing; Memory clearing
   * - ``reset_apb``
     - ``presetn`` alone, described below.
     - Clocks, modes and resets; Configuration crossing; Frontend window
   * - ``apb``
     - ``ID``, ``SCRATCH``, ``STATUS``; writes to ``ID`` and ``STATUS``, which
       are ignored and complete without an error; wait states (none in the
       ``pclk`` registers, one in the frontend window); ``slverr`` and read
       data 0 at unmapped global addresses of both domains;
       ``MERGE_OVERFLOW``; frontend writes and reads through the model, with
       exactly one port cycle each; reset values and field widths of every
       lane's channel registers; ``LANE_ID`` ignores a write and
       ``LANE_STATUS`` reads 0 after a write of ones; unlisted lane words,
       channel and lane-wide (0x49, 0x4E), read 0 and ignore writes; a gains
       fetch after clearing reads unity.
     - APB register map, Global registers, Frontend window, Lane registers,
       Memory clearing
   * - ``smoke``
     - One QPSK and one 16-QAM burst on two channels.
     - Lane processing

The ``cycles_per_sample`` figure is measured from the outputs. For each
channel we take the cycle at which the first output of every block leaves,
and divide the span from the block one eighth into the run to the block one
eighth before its end by the samples in between. A lane's figure combines
its two channels' rates, and the run prints the slowest lane. The same
measurement on the inputs must give the case's ``lane_sample_spacing``, so
the figure is always taken at the rated load, and the run fails if a lane's
outputs are more than 1% slower than its inputs.

The ``lag`` run measures, for every block ``m`` of the listed channels, the
cycles ``P`` from the edge at which input sample ``N_m`` appears on the
frontend pins to the edge at which output ``N_m``, the block's first,
appears on ``dm_*``. The error of that output joins the analysis
``c = 8L - 95 = 9`` samples later, which at 12 cycles a sample adds 108
cycles, so the printed lag is ``108 + P`` for the worst block. The limit is 3
blocks at 12-cycle spacing, 288 cycles. The bench fails as soon as a block's
first output is more than 180 cycles late, so a block that never leaves
fails too, and ``+lag_trace`` prints ``P`` for every block.

The ``spacing`` case sends channel 0 of lane 0 a sample every 13 cycles and
channel 1 every 12 (400 and 433 blocks over 41,588 cycles), and
``spacing_reverse`` the other way round, with complex noise of 300 LSB rms
and no flags. The two channels close their blocks at every relative phase in
turn, and the faster one runs at the full rate, so the gains port, which
one channel's block holds for 34 cycles, keeps making the faster channel
wait. Where the two grids meet in one port cycle the slower channel's sample
waits a cycle (266 of its 3200 samples). Both cases also check every
output, ``SAMPLE_COUNT`` and ``LANE_STATUS``. The ``drift`` case holds
channel 1 at 12 cycles and gives channel 0 gaps of 12 seven times and then
13, a block every 97 cycles, so the two drift one cycle a block against each
other and stay for dozens of blocks at the phase where the faster channel
waits longest for the gains port. The cases were seen to fail on the RTL
whose gains port always finished one channel's block before the other's
(``spacing`` at block 20, ``spacing_reverse`` at block 18, ``drift`` at
block 51). On the present RTL, whose gains port serves a late channel
first, the worst ``P`` in the ``lag`` run is 141 cycles in ``spacing``, 145
in ``spacing_reverse`` and 139 in ``drift``, with every output correct.

The ``spacing_lanes`` case gives every lane the traffic of ``spacing``. The
first channel of each lane sends a sample every 13 cycles and the second
every 12 (24 and 26 blocks, 2,501 stream cycles), with the arrivals of the
``lanes_13_12`` case of ``scripts/taps_probe.py`` cut to 24 blocks. The
13-cycle grids of the lanes start 2 cycles apart and the 12-cycle grids 3
apart, so the two channels of a lane are 7 to 10 cycles apart and meet at a
different set of relative phases on each lane. The case checks every output,
``SAMPLE_COUNT``, ``LANE_STATUS`` and the lag of every block of all eight
channels. We added it for the ``band_transform.sv:284`` mutant (``job_end``
inverted) in ``u_lane3.u_transform1``, which every run missed, because the
other spacing cases use lane 0 only. On a copy of the RTL whose
``u_lane3.u_transform1`` alone has that mutation, the ``lag`` run passes its
first five cases and fails in this one ("channel 7 block 3: output 24 has
not left 181 cycles after input 31 arrived"). On the RTL the worst ``P`` of
the case is 147 cycles in the ``lag`` run (channel 7, block 2, a lag of 255
cycles) and 145 when it is played alone. It adds about 0.25 s to the ``lag``
run, which takes 10 to 12 s.

The same mutation in other transforms is caught by other runs, or not at
all. We built a scratch copy that inverts ``job_end`` in one chosen
transform. In the fixed-spacing cases it was only seen to fail on the
transform of a lane's 12-cycle channel, and only at some relative phases.
The transforms of channels 0 and 1 fail in ``spacing_reverse`` and
``spacing``, those of channels 3 and 7 in ``spacing_lanes``, and those of
channels 4 and 6 in ``jitter``. The transforms of channels 2 and 5 pass
both the ``lag`` and the ``jitter`` runs, and the other runs were not tried
on them.

Every other case feeds each channel at a fixed spacing, which holds the two
channels of a lane at one relative phase for the whole run. The ``jitter``
case removes that. Each lane alternates between spans of 1500 to 4000
cycles in which both of its channels send exactly every 12 cycles (one
sample per 6 cycles for the lane) and spans of 2000 to 5000 cycles in which
each channel draws its own gaps. There most gaps are 12 to 18 cycles, some
stretches run at 12 to 24, and about one gap in 250 is a pause of 42 to 131
cycles. A sample whose port cycle is already taken waits one cycle, so no
gap falls below 12. The 2600 samples of each channel span 38,120 cycles with
a mean spacing of 13.4 to 14.7 cycles, 43 to 70% of the gaps are exactly
12, and the channels of every lane meet at each offset from 1 to 11 cycles.
The outputs, the end registers and the gains words of the four tone bands
are checked as in the other data runs, and every block of every channel is
held to the lag limit (worst ``P`` 144 cycles). Note that ``jitter`` catches an
overwrite of the synthesis bank's values that only drifting phases cause,
and which every fixed-spacing case misses.

The ``carry`` case runs all eight channels at 12 cycles for 4200 samples
(50,398 stream cycles), each with a tone and adapting bursts, so that every
channel's error ring and gain path carry real errors. Its gains words are
fetched through ``GAIN_SELECT`` in the gaps between bursts and read back by
``checks.apb``. The model allows a fetch only where no block update falls
from 1000 cycles before it to 4000 cycles after it, so each gap is at least
424 samples long and the word is the same however late the bench issues
the access. The channels test these rules:

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - channel
     - stimulus
     - what the reads show
   * - 2
     - Tone of 600 LSB at the centre of band 13, ``MU`` 5, four QPSK bursts
       of 240 symbols (60 blocks each), 480 samples apart.
     - The committed magnitude falls after each burst, 0.422, 0.223, 0.158
       and 0.119, because every burst end finds ``P_recent <= P_start`` and
       commits. One burst alone gets only to 0.42.
   * - 7
     - Tone at band 11, ``MU`` 4, a QPSK burst of 560 symbols that notches
       and commits the band (0.031), then 758 samples (94 blocks) with the
       tone and on-time flags every second sample but no burst marks, then
       a QPSK burst.
     - Working gain, committed gain and both band powers are equal at both
       ends of the gap.
   * - 6
     - Tone at band 3, a QPSK burst of 64 symbols (16 blocks), then three
       of 200 symbols.
     - ``P_start`` after the first long burst is the snapshot of its own
       28th block, so the block counter restarted at the burst start.
   * - 3
     - Tone at band 5, short QPSK bursts of 80 symbols whose last sample is
       sample ``8j + 7``, so the end mark leaves on the last output of an
       output block.
     - Each burst restores its bands (too short for a snapshot, power above
       the threshold). An end mark lost there would keep the burst open and
       commit at the next start, which changes the next burst's outputs.
   * - 0, 1, 4, 5
     - Burst trains of every modulation with tones at bands 4, 12, 15 and
       2.
     - Outputs and the final gains word of the tone band.

The case also writes lane 3's word 0x49, a lane-wide address whose low bits
are those of ``GAIN_SELECT``, in the same stream cycle as a fetch of
channel 7, and the fetched word must not change.

Reset runs
~~~~~~~~~~

``reset_core`` first asserts ``rst_n`` for 3 ``clk`` cycles, one cycle after
the ``pclk`` edge at which the slave sees the setup phase of a lane write.
The write must complete with ``apb_slverr``, and once ``core_ready`` is back
the register must hold its reset value, so the request left high across the
reset was never performed. The run then starts the ``workload`` case and,
once every channel has given 24 outputs that match, asserts ``rst_n`` in
mid-traffic. From that edge ``dm_valid`` must stay 0. While ``rst_n`` is
low, ``STATUS`` reads 0, a lane read and a ``MERGE_OVERFLOW`` write complete
with ``apb_slverr`` and no wait state, ``SCRATCH`` keeps its value, and the
frontend window writes and reads. A lane read starts in the first ``pclk``
cycle after the release and must fail the same way. The frontend keeps
sending the old stream for 64 cycles after the release. Once ``core_ready``
reads 1, every ``LANE_ID`` reads back and every ``SAMPLE_COUNT`` is 0,
so no sample was taken during reset or clearing, and a fresh case then runs
from its start and must match in full. The sign-off configuration names
``carry`` as the fresh case (``+fresh=carry``). The reset falls while every
channel's profile queue holds the entries that ``workload`` pushed ahead, so
each channel must drop them and take the fresh case's pushes alone.

``reset_apb`` runs the ``smoke`` case and, from a quarter of the way in,
cuts six lane writes (``PROFILE_START``) by asserting ``presetn`` 1 and 2
``clk`` cycles after the setup edge and 1, 2, 3 and 5 cycles after the
access edge. The master drops each transfer when ``presetn`` asserts, and
``presetn`` is released three ``pclk`` cycles later. A read of the register
starts in the first ``pclk`` cycle after the release, and the register must
hold the old or the new value. ``SCRATCH`` must read 0 after each reset.
Two frontend writes are cut the same way, and the model must then have seen
either no write or exactly the interrupted one. The lanes keep running
throughout, and every output of the case must match.

Four-state run
~~~~~~~~~~~~~~

Verilator has two states, so an unknown value that a missing reset leaves
behind is invisible to the bench. ``scripts/four_state.sh`` runs the top in
Icarus Verilog (``iverilog -g2012``) with four-state values and no X forcing,
with the kit's SRAM models and the frontend model as the bench uses them. It
asserts both resets for 12 ``clk`` cycles, releases them off the clock edges,
polls ``STATUS`` from the first ``pclk`` cycle after the release, then
plays the first 2400 words of the ``smoke`` stream while it makes about 35
APB accesses to the global registers, the frontend window, an unmapped
address and every lane window (a ``GAIN_SELECT`` fetch included). It fails
if any of these is X or Z at a sampled cycle:

.. list-table::
   :header-rows: 1

   * - signals
     - sampled
     - from
   * - ``dm_valid``, ``dm_channel``, ``dm_on_time``, ``dm_burst_start``,
       ``dm_burst_end``; every lane's ``in_valid``, ``out_valid``,
       ``cfg_valid``, ``cfg_ready``; ``core_ready``
     - every falling ``clk`` edge
     - 82 ``clk`` cycles after ``rst_n`` is released (two synchronizer
       stages and the 80 cycles before ``core_ready`` may rise)
   * - ``dm_i``, ``dm_q`` while ``dm_valid`` is 1; a lane's other
       ``in_*`` and ``out_*`` fields while its valid is 1; ``cfg_write``,
       ``cfg_addr``, ``cfg_wdata`` while a ``cfg_valid`` is 1; ``cfg_rdata``
       while its ``cfg_ready`` is 1
     - as above
     - as above
   * - ``apb_ready``, ``apb_slverr``, the frontend's ``reg_sel`` and
       ``reg_write``; ``reg_addr`` while ``reg_sel`` is 1; ``apb_rdata``
       when a read completes
     - every falling ``pclk`` edge
     - 4 ``pclk`` cycles after ``presetn`` is released (its own
       synchronizer and the bridge's two stages)

``apb_rdata``, ``dm_i`` and ``dm_q`` are data and are judged only when
they are valid, and ``scan_out`` is tied to 0 in the RTL. A run in which no
sample reaches ``dm_*`` also fails, since it would show nothing.

Icarus 13 cannot read the RTL as written. It stops at the nine unpacked
array parameters of ``rtl/lane_pkg.sv`` ("sorry: unpacked array parameters
are not supported yet", and packed array parameters likewise). With those
turned into package variables in a scratch copy, elaboration stops at 21
lines that select a part of an array element picked by a variable index,
such as ``row_low[bin_next[1:0]][15:0]`` in ``band_transform`` (14 lines),
``dft4_output`` (4), ``gain_update`` (2) and the assignment
``term[digit][TERM_WIDTH-1] = ...`` in ``booth_multiplier`` ("Array index
expressions must be constant here"). It also takes no package-qualified
variable as an assignment target ("Syntax in assignment statement
l-value"), which the frontend model uses for its counters. So the script has Yosys (``read_slang``,
``proc``, ``pmuxtree``, ``bwmuxmap``) elaborate the RTL into plain Verilog
and Icarus simulates that. ``pmuxtree`` and ``bwmuxmap`` leave ``?:``
multiplexers, which pass an unknown select on as X instead of falling into
a default branch, so the run is, if anything, more pessimistic than the
RTL. The frontend model is copied with ``import bench_pkg::*`` and its
counters named without the package prefix, and the script fails if that
rewrite no longer applies.

The run passes with 2623 ``clk`` and 979 ``pclk`` cycles judged and 400
samples on ``dm_*``. With a copy of ``rtl/lane_merge.sv`` whose reset of
``dm_channel`` is removed, given as ``scripts/four_state.sh OUT copy.sv``,
it fails with ``FOUR-STATE FAIL: 203 unknown values``, the first at
690.8 ns (``dm_channel``).

Running the bench
-----------------

The bench is built by Verilator from the project's root, with the kit's
SRAM models and standard-cell models (for ``sg13g2_slgcp_1`` in
``clock_gate``) taken in place from the PDK:

.. code-block:: sh

   SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
   CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
   verilator --binary --timing --top-module suppressor_tb +define+FUNCTIONAL \
     rtl/lane_pkg.sv $(ls rtl/*.sv | grep -v 'lane_pkg\|rtl/frontend.sv') \
     $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
     $SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
     $CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v \
     tb/bench_pkg.sv tb/frontend_model.sv tb/suppressor_tb.sv
   obj_dir/Vsuppressor_tb +test=workload

The twelve runs of the sign-off configuration took 69 s of simulation
together when ``signoff run signoff/suppressor.toml --only
lock,design,bench,coverage -j 3`` ran them three at a time, the ``lag`` run
the longest, when it played five cases (``spacing_lanes`` came later).

Verilator 5.046 accepts the kit's model of ``sg13g2_slgcp_1``, latch
primitive included, so no model of our own is needed. ``+cases=DIR`` reads
the cases from another folder. ``+case=NAME`` sets the first case of
``reset_core`` and the case of ``reset_apb``, and ``+fresh=NAME`` the case
that ``reset_core`` runs after its reset. ``+test=case +case=NAME`` plays
one case folder with the checks that its ``meta.txt`` asks for.

The bench has a parameter ``TAPS`` (6 unless Verilator is given
``-GTAPS=N``), which must equal the default of ``lane``'s own ``TAPS``. It
sets the loop delay ``L = 2T + 1`` and the bank delay ``D = 16T - 1`` of the
lag check (specification, Sizing parameter). Since ``8L - D = 9`` for every
``T``, ``P`` is held to 180 cycles at every ``TAPS``. The bench cannot read
the lanes' value, because a netlist has no parameters, but a mismatch fails
anyway, since the expected outputs come from the model at the case's
``TAPS``.

Lag at every TAPS
-----------------

The runs above use the suppressor's ``TAPS = 6``. ``scripts/taps_probe.py``
repeats the lag check for every ``TAPS`` that ``lane_pkg`` has coefficients
for (4, 5 and 6), over a wider set of channel spacings. For each value it
copies the RTL with the default of ``lane``'s ``TAPS`` changed, builds the
bench as sign-off's bench build does with ``-GTAPS`` added, writes the cases
with the model at that ``TAPS`` and plays every case on its own:

.. code-block:: sh

   python3 scripts/taps_probe.py [--rtl DIR] [--taps 4,5,6] [--out build/taps_probe] [--jobs 4]

The SRAM models come from ``$FLOW_HOME/platforms/ihp-sg13g2/verilog`` and
``$PDK_ROOT``, and the model of ``sg13g2_slgcp_1`` is written from the
statetable in the platform's Liberty, as sign-off writes it. The three builds
run side by side and take 7 to 8 minutes. The cases are ``spacing``,
``spacing_reverse``, ``drift`` and ``jitter`` of ``model/scenarios.py`` and
36 more of complex noise on lane 0, about 300 blocks each, with every block
of the listed channels held to the lag limit:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - cases
     - arrivals
   * - ``fixed_A_B``
     - channel 0 every A cycles from cycle 0 and channel 1 every B from cycle
       6, for 12/14, 14/12, 12/16, 13/14, 12/12, 13/13, 14/13 and 15/12
   * - ``fixed_12_12_offsetK``
     - both every 12 cycles, channel 1 K cycles after channel 0, for K of 1
       to 11 except 6
   * - ``drift_G_channelK``
     - channel K repeats the gaps G (12 seven times and 13, 12 three times
       and 13, 12 fifteen times and 13, or 12, 12, 13), the other channel
       every 12
   * - ``random_12_13_seedS_channelK``
     - channel K draws each gap, 13 with probability 0.25, 0.5 or 0.75
       (seeds 41 to 43) and otherwise 12, the other channel every 12
   * - ``random_12_15_seedS``
     - both channels draw each gap from 12 to 15 (seeds 51 to 53)
   * - ``lanes_13_12``
     - every lane, its first channel every 13 cycles and its second every 12

At ``TAPS = 6`` the script also checks that the four cases of
``model/scenarios.py`` that it writes equal the committed ones, byte for
byte. ``summary.txt`` holds one line per ``TAPS`` and case with the
verdict, the worst ``P`` and its block, the lag figure and the first
failure line. A bench that does not build, a case that the model cannot
write and a run without exactly one verdict line all fail, and so does a
pass without a worst ``P`` for each lag channel. The script then exits with
1.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``TAPS = 4``
     - ``TAPS = 5``
     - ``TAPS = 6``
   * - present RTL
     - 40 of 40 pass, worst ``P`` 141 (``spacing_reverse``)
     - 40 of 40, 141 (``spacing_reverse``)
     - 40 of 40, 145 (``lanes_13_12``)
   * - commit 3dc11b5, two engines
     - 40 of 40 pass, worst ``P`` 133 (``jitter``), 129 in the rest
     - 40 of 40, 133 (``jitter``), 132
     - 40 of 40, 133 (``jitter``), 132
   * - commit f722c61
     - 22 of 40
     - 22 of 40
     - 22 of 40

On the RTL of commit f722c61 the same 18 cases fail at each ``TAPS``:
``spacing`` at block 20, ``spacing_reverse`` at block 18, ``drift`` at
block 53 (51 at ``TAPS = 6``), every ``drift_`` and
``random_12_13_`` case and ``lanes_13_12``. The fixed pairs, the 12/12
offsets, ``random_12_15_`` and ``jitter`` (worst ``P`` 146 to 150) pass
there. A full run with ``--jobs 4`` took 546 s on the present RTL, 462 s
of it for the builds and the cases.

Played alone at ``TAPS = 6``, ``spacing``, ``spacing_reverse`` and
``drift`` reach a worst ``P`` of 140, 144 and 138, against 141, 145 and 139
inside the ``lag`` run. The bench without the ``TAPS`` parameter gave such
differences too, so they follow from where the case starts after reset. We
did not trace them further.

Coverage and mutants
--------------------

``signoff run signoff/suppressor.toml --only coverage`` and the same for
``signoff/lane.toml`` give, over the twelve runs:

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
   * - ``suppressor``
     - 99.85% (2023 of 2026)
     - 99.10% (658 of 664)
   * - ``lane``
     - 99.83% (1769 of 1772)
     - 99.14% (577 of 582)

The limit is 90% of each. The points left are the ``test_mode`` bypass of
``reset_sync`` and of the bridge's reset (scan only), the branch of
``analysis_bank`` for a shift of 0 (both of its shifts are above 0), the
``default`` state of the lane's register handshake (no state code leads
there), and two that no case reaches: a band error power above 255, and a
burst-mark queue of the update stage that is pushed and popped in one cycle
while it holds two marks.

``signoff run ... --only mutants`` catches 29 of 30 mutants over all
modules and 19 of 20 in control logic at the lane, and 26 of 30 and 19 of
20 at the top, where 26 of 30 and 14 of 20 are needed, so both levels meet
their mutant bars. The figures come from the mutant runs of ``make test``
(``-j 12``, 1,418 s for the lane and 2,116 s for the top) in a clean clone
of the present RTL, bench and cases, on a machine that was also running the
lane's flow. Three checks were added for survivors of earlier runs,
which caught 23 and then 25 of 30:

* The ``tone`` run plays a second case, ``clamp``, after ``tone``. Channel 6
  has band 11 notched and committed by a QPSK burst under a tone, and then
  four blocks of full-scale samples whose signs drive the real or the
  imaginary part of the synthesis transform's output above 32767 or below
  -32768, one block for each (specification, Transform, step 4). With one
  band near the floor the transform's output reaches about +-38,450, well
  past the bounds of Fixed-point shifts, which hold only for unity gains or
  a tone. It catches the ``band_transform.sv:64`` mutant. Yosys puts that
  mutant on the constant 0x7FFF of the upper clamp of ``result_q``, which
  becomes 0xFFFF, although the mutant's text names the line of the lower
  clamp.
* After every scripted ``GAIN_SELECT`` fetch and its five reads, the data
  runs write the lane-wide word 0x49 of the same lane (its low bits are
  those of ``GAIN_SELECT``), wait 0 to 9 ``pclk`` cycles, fetch the same
  band again and read the five words, which must equal those of
  ``checks.apb`` (Lane registers: unlisted words ignore writes, and the
  fetched copy changes only with a ``GAIN_SELECT`` write). The repeats stop
  2000 cycles after the scripted fetch, inside the span in which the
  generator keeps the word unchanged. While the lane's channels stream, a
  stray fetch waits for a free gains-port slot, up to 32 cycles, so one of
  the delays can land the real fetch between the stray fetch's grant and
  its answer. The ``carry``
  run, and ``reset_core`` with ``carry`` as its fresh case, catch the
  ``lane_registers.sv:176`` mutant this way.
* The ``lag`` run plays a second case, ``lanes``, after ``lag``. Every lane
  gets the same two channel streams, with a lane's second channel 4 cycles
  after its first, so that both close their blocks together as in Loop
  delay. Lanes 0 and 2 run first, lane 2 two cycles after lane 0, and lanes
  1 and 3 follow in the same way 6000 cycles later (11,755 stream cycles in
  all). The four lanes are one design, so each block must leave every lane
  with the latency it has on lane 0, counted as in the ``lag`` run from the
  arrival of its last input to the departure of its first output. The
  shifts are even because the gains port alternates read and write cycles
  counted from reset, so an odd shift can move a lane's grants by a cycle.
  Two lanes 2 cycles apart never meet at the merge, since a lane gives at
  most one sample every 4 cycles (interface, Details at the ports). The
  bench fails on the first block whose latency differs, and it also holds
  the lag of every channel, not only lane 0's, to the 288 cycles of Loop
  delay. On the RTL every block takes 94 cycles on the first channel of
  each lane and 127 on the second, and the worst lag is 235 cycles. The
  ``lag`` figure stays that of the ``lag`` case. This catches the
  ``analysis_bank.sv:198`` mutant, which sits in lane 2 alone: channel 4's
  blocks then take 135 cycles, and the lag there grows to 243 cycles, still
  inside the limit, which is why no run saw it before.

Each check was seen to fail on a copy of the RTL with the mutation made by
hand: ``tone`` on a ``band_transform.sv`` whose ``result_q`` clamp returns
0xFFFF (channel 6 output 1568 gives Q 1455 instead of 2047), ``carry``
on a ``lane_registers.sv`` without ``!lane_wide`` in the fetch request
(``GAIN_WORKING_I`` of channel 2 band 13 reads 0x800 instead of 0x360 on
the repeat 5 ``pclk`` cycles after the write to 0x49), and ``lag`` on a
copy whose ``u_lane2`` alone instantiates an ``analysis_bank`` with bit 1
of ``read_offset`` inverted in the sample part of ``read_allowed`` ("block
0 of channel 4 leaves 135 cycles after its last input, on channel 0 94
cycles"). The ``lanes`` case passes on the RTL.

The lane's two survivors and the top's five are listed below with our
reasoning, which was worked out from the RTL and is no proof. Of the top's
four over all modules, three change nothing at the ports and one changes
only a cycle that the design absorbs before the ports. One is in control
logic. The specification gives no exact cycle count for the path from input
to output, only the lag limit of Loop delay and the throughput.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - mutant
     - why no run fails
   * - ``sram_64x64.sv:20``, ``A_REN`` held at 1 in the gains memory
     - Writes then also drive the written word on ``A_DOUT`` (the macro's
       write-through). The gains logic issues reads only in the cycles in
       which its arbiter decides (``slot_odd``), so their words reach
       ``read_data`` two cycles later, in the other parity, where stage 2
       takes them. A write is issued in a cycle without a read, so its
       word would reach ``read_data`` in a cycle that stage 2 never reads.
   * - ``gain_update.sv:519``, ``last_band_channel`` inverted
     - The register's output is inverted where it is read and where it
       holds itself, so after a grant it reads the other channel and then
       toggles in every cycle without one. The preferred channel is taken
       in the cycles between deciding cycles, where the mutant reads the
       channel not granted last. The preference only depends on it when
       neither or both channels are late: it then stays with the channel
       inside a block, and differs from the RTL's only if both channels are
       inside a block, or if the channel granted last has its next block's
       bins waiting as soon as its block is over. Neither happens, since
       only a late channel enters the other's block, and a channel's next
       bins need its ``V`` job and 15 cycles of its next ``XE`` job after
       its last band.
   * - ``gain_update.sv:421``, bit 1 of ``stage5_band`` held at 1 in
       ``band_busy``
     - Bands leave the transform in the fixed order 0, 4, 8, 12, 1, ... 15.
       The mutated comparison is true only for a band ``k`` in stage 5 with
       ``k + 2`` at the head of the same channel, which comes 8 bands later
       in that order, while stage 5 holds a band granted 3 slots before. So
       ``band_busy`` never acts, as in the RTL.
   * - ``synthesis_bank.sv:238``, bit 15 of ``~value_release`` inverted in
       ``values_free``
     - Values 15 and 0 are released together by the last group, and value
       0 is present whenever value 15 is, so the mutated term only keeps
       ``values_free`` low for one more cycle. At a fixed input spacing no
       ``V`` transform was seen to wait for ``values_free`` (``workload``,
       ``carry``, and scratch ``lanes`` cases with a lane's channels 1, 4 to
       9 and 11 cycles apart), while in ``jitter`` some wait 34 to 124
       cycles a channel. A scratch case with ``jitter``'s kind of arrivals,
       1500 samples a channel and the same traffic on every lane as in
       ``lanes`` (its bursts without profiles, so without adaptation), made
       such waits (64 and 38 cycles on a lane's two channels). On a copy
       whose ``u_lane1`` alone carried the mutation, each of lane 1's 2,992
       outputs left with the same latency as on lane 0, so that cycle is
       absorbed before the ports.
   * - ``ingress_channel.sv:175``, ``entry_distance`` without reset
     - An entry is read only while ``profile_count`` counts it, and every
       counted entry was written by its push after the reset.
   * - lane: ``lane.sv:83``, ``boundary_burst_end`` without reset
     - It follows ``in_burst_end``, which the top holds at 0 in reset, and
       samples are dropped during the 64 clearing cycles.
   * - lane: ``band_transform.sv:234``, ``input_full_next`` ignored in
       ``branch_ready``
     - The next block's branch sums cannot arrive before the full input
       buffer has been copied at the rated input spacing.

Scan flush
----------

``scan_replace`` leaves every scan flop's ``SCE`` and ``SCD`` unconnected,
and the RTL ties ``scan_out`` to 0. ``flow/scan_stitch.tcl`` stitches the
chains by location after global placement. Each flop's clock is traced back
to its port, and each domain is cut into strips of near-equal flop count,
one a chain. A chain runs away from the scan pins through one half of its
strip in serpentine bands and comes back through the other half. The first
stage of every ``sync_cell`` and ``reset_sync`` is followed directly by its
own second stage, so no chain ends on it and its output reaches nothing
outside the synchronizer. The script joins ``SCE`` to the buffered
``scan_en``, moves each ``scan_out`` from its tie cell to the last flop,
and writes ``scan_chains.txt``.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - clock
     - flops
   * - ``lane``
     - 0 to 3
     - ``clk``
     - 3,640, 3,639, 3,639, 3,639
   * - ``suppressor``
     - 0 to 2
     - ``clk``
     - 251, 251, 250
   * - ``suppressor``
     - 3
     - ``pclk``
     - 135
   * - ``suppressor``
     - 4k + 4 to 4k + 7
     - ``clk``
     - the chains of lane k

``scripts/scan_flush.py`` first checks that every scan flop of the netlist
is in exactly one chain, because a flop left out of all chains changes no
chain's length. It then simulates the netlist in Verilator from random
initial states, with cell models made from the kit's Liberty by Yosys
``read_liberty``, our own model of ``sg13g2_slgcp_1``, and stubs that
drive 0 for the SRAM and the frontend. With ``test_mode`` and ``scan_en``
at 1, every chain shifts a marker, its own chain number and then 0011, and
passes when ``scan_out`` shows each bit exactly its length later. At the
top the lanes' netlist is read as well, and the run fails if ``reg_sel`` or
``reg_write`` is ever 1.

Both placed netlists passed (builds of 87 s for the lane and 162 s for the
top), and so did the routed netlists: the lane's first and second routes
(``make scan-flush-lane``, 69 and 72 s) and the routed top with the
routed lanes (``make scan-flush-suppressor``, 176 s on the top's first
route and 143 s on its third), all 20 chains, with
``reg_sel`` and ``reg_write`` held at 0. A chain list with one flop missing and a netlist with one ``SCD`` tied
low each made the run fail. A top netlist whose ``reg_sel`` was taken from
its flop ahead of the ``test_mode`` gate also failed, on an earlier version
of the script that was not run again. The flush has no delays, so shift
timing is left to the ``shift`` mode of the timing sign-off, and it does
not test capture. The lane's ``scan_out`` comes straight from the last
flop of each chain, with no register next to the pins.

Flat timing and clock insertion
-------------------------------

``signoff`` times each level on its own, and the top sees each lane only
through its Liberty view. Two rules of the specification's timing budgets
need the whole design at once: timing across both levels with extracted
parasitics, and the insertion delay and skew of ``clk`` down to every
register of the lanes and the frontend. ``scripts/flat_timing.py`` checks
both in OpenSTA, one session for each mode and corner.

Each session reads the kit's Liberty for its corner, the standard cells and
the 64x64 SRAM, together with the frontend's own view. The top's netlist
and the lane's netlist are then linked flat, so that ``u_lane0`` to
``u_lane3`` are the lane's gates and the frontend stays a black box. The
top's SPEF is read first, and after it the lane's SPEF once for every lane
instance (``read_spef -path u_laneN``). OpenSTA then joins each lane's port
nets to the top nets that they continue. The order matters, because a top
SPEF read later replaces those nets and leaves the lane's side of every
boundary net without parasitics. The mode's constraints are read last with
``clock_tree_built`` set, and every clock is propagated.

.. list-table::
   :header-rows: 1

   * - check
     - modes
     - corners
     - fails when
   * - ``timing``
     - ``func``, ``shift``
     - slow (1.08 V, 125 C), fast (1.32 V, -40 C; SRAM at -55 C)
     - any setup, hold, recovery, removal or path-delay slack is negative
   * - ``insertion``
     - ``func``
     - slow; fast is printed and not judged
     - the latest ``clk`` arrival at a sink exceeds 5.1 ns, or the latest
       minus the earliest exceeds 0.8 ns

The sinks of ``clk`` are every flop and SRAM clock pin that the clock
reaches, in the top and in all four lanes, and the frontend's registers.
The frontend is a black box, so its registers count as its ``clk`` pin's
arrival plus 1.4 ns. Clock gates are not sinks, and registers on ``pclk``
are counted apart. The arrival of a sink is the latest arrival of the
``clk`` edge that clocks it, with the propagated tree, the parasitics and
the 5% late derate of the constraints. The report lists the minimum,
maximum and mean for each level and kind of sink, the ten latest and ten
earliest sinks, and every sink in ``insertion_CORNER.rpt``.

For the timing check, each session prints the worst negative slack and the
total negative slack for setup and hold, and the worst path of each path
group that passes through a lane's port. Its report file
(``MODE_CORNER.rpt``) holds the ten worst endpoints of each group, over all
and across the lane boundaries, with the worst path in full.

A check that cannot read its inputs fails. A session stops with ``FLAT
FAIL`` and the wrapper exits with 1 when a netlist, SPEF, Liberty or
constraint file is missing, when one of their readers prints a warning or
an error (a net or pin that the netlist does not have, for example), when
the link leaves a cell undefined, or when it does not find the four lanes
and one frontend. A driver with loads that has no parasitics, or only some
of them, also fails the session. Drivers without loads (the clock tree's
dummy loads, and inputs that the design does not read such as
``apb_addr[1:0]``) have no net to extract and are counted apart. A crash, a
time-out (one hour a session by default) or a session with no verdict line
fails as well.

The final inputs are the routed netlists that the flow writes and the SPEF
that sign-off extracts for each level and corner:

.. code-block:: sh

   python3 scripts/flat_timing.py timing \
     --top-netlist build/suppressor/6_final.v --lane-netlist build/lane/6_final.v \
     --top-spef 'build/signoff/suppressor/parasitics/{corner_name}.spef' \
     --lane-spef 'build/signoff/lane/parasitics/{corner_name}.spef' \
     --out build/flat/timing
   python3 scripts/flat_timing.py insertion ... --out build/flat/insertion

``{corner_name}`` stands for the kit corner of ``slow`` or ``fast``
(``slow_1p08V_125C``, ``fast_1p32V_m40C``), as sign-off names its SPEF
files; ``make flat-timing`` and ``make clock-insertion`` give these paths. On two threads a timing
session of the placed design took 231 to 276 s and an insertion session
about two minutes, so the two checks take about 22 minutes together. The
timer prints ``Warning 1010`` (no common period between ``clk`` and
``pclk``) while it searches the crossings, which the constraints bound with
``set_max_delay``. That warning is expected and does not fail a session.

The two checks were seen to fail on bad inputs. A lane SPEF path that does
not exist stops the session at once. A lane SPEF with one net renamed stops
it on the reader's warning (``net bogus_net_x not found``), and one with a
net left out stops it on the annotation count. The insertion check passes
with limits of 30 and 20 ns on the placed databases with estimated
parasitics and fails on the specification's.

On the placed databases with estimated parasitics both failed, because the
top's tree there was far from balanced. On the routed netlists (the lane's
second route, the top's first) with sign-off's SPEFs, the timing check
fails on the lanes' own paths (setup -1.051 ns in ``func`` at slow, hold
-0.024 ns at fast), the same endpoints and slack as the lane's sign-off,
and the insertion check fails at slow with 5.452 ns and 1.227 ns of skew
(2.599 ns and 0.736 ns at fast). On the top's third route the timing
figures are unchanged and the insertion is 5.369 ns with 1.180 ns of skew
at slow (2.587 ns and 0.758 ns at fast). Its first run on the routed netlists also counted the
frontend's bare clock pin as a flop, since the frontend's Liberty has
registers and ``all_registers`` returns its clock pin, which set the skew
to 2.627 ns; the check now counts that pin once, with its 1.4 ns. After
the top's eighth ECO round rebuilt the trunk of ``clk``, the insertion
check passes at slow with 4.678 ns and 0.757 ns of skew (2.659 ns and
0.952 ns at fast, where the frontend's fixed 1.4 ns sets the skew). The
figures are in the top's route and ECO records; they are of the RTL of
commit f722c61. On the present layout, whose trunk is built in the top's
tree stage, the check passes at slow with 4.191 ns and 0.673 ns of skew
(2.478 ns and 0.917 ns at fast), and flat timing passes in both modes at
both corners (setup +0.025 ns, hold +0.040 ns).

Kit DRC stand-in
----------------

``signoff``'s ``drc`` group gives the top no verdict on this machine (the
README's open items, and the ``tool:`` row of ``signoff/pending``): it
holds ``decks.extra_rules = false`` only for designs of over 10,000 cells,
counts the top's own instances for that (5,666 with signal pins since the top's eighth ECO round, 5,668 before), and then
runs the kit's extra rules flat, one thread a part, over the whole die
with the four lanes' layout in it. ``scripts/kit_drc.py`` stands in until
the command serves the top. It runs the kit's own KLayout decks, unedited,
on the top's GDS, in three parts chosen by the decks' own switches: the
main deck's (``ihp-sg13g2.drc``, tables ``main``) front-end rules in deep
mode, which keeps the hierarchy, so that the four lanes are checked as one
cell; its back-end, grid, angle, pin and forbidden-layer rules, also in
deep mode; and the maximal deck (``sg13g2_maximal.drc``, the extra rules)
in deep mode. A first try ran the whole main deck in tiling mode: its
front-end rules ran flat over the die on one thread (26 GB, 17 minutes
for Gat.d alone), and it was stopped after 65 minutes, a third of the way
through the front-end tables. The back-end part ran both ways on the
same GDS with the same verdict, tiled on 6 threads in 5,456 s and 23.6 GB
and deep in 3,654 s and 11.7 GB, so deep mode is the part's own. On the
GDS of the top's ninth ECO round the front-end part took 3,136 s and
7.6 GB, the back-end part 3,527 s and 11.6 GB, with the same verdicts.
Markers whose centre lies inside an SRAM macro or the frontend's
placeholder are listed and not counted, as sign-off takes them as black
boxes, and so are those that deep mode reports in one of their cells (it
reports a marker once in the cell where it lies, in that cell's
coordinates); one that deep mode reports in any other cell counts; the SRAMs' own layout stays in the GDS, so a marker just
inside a macro's box, between its metal and the top's, is not counted
either, which sign-off's check, holding the macro's abstract, may count.
A deck that does not reach its closing log line, a missing report or a
marker it cannot read gives no verdict and fails.

``make test-kit-drc`` (in ``make test``) writes two layouts with
``tests/cases/drc/make_cases.py`` and shows the check passing the clean one
and failing the other in each part, on the rule meant for it: an Activ
strip 0.10 um wide in a cell of its own, so that deep mode reports it in
that cell (Act.a, front end; the same strip also breaks LU.b and,
in the maximal deck, Act.d), two Metal1 rectangles 0.10 um apart (M1.b,
back end) and a Metal1 square of 0.04 um2 (M1.d, maximal deck).
Its first run also showed the no-verdict path: given a relative report
path, KLayout could not write its report, and the check failed with "did
not run to its end" although KLayout's exit code was 0.

Not covered
-----------

The bench does not simulate scan shift, so the rule that ``reg_sel`` and
``reg_write`` stay 0 while ``test_mode`` is 1 is left to the scan shift
simulation, which can read the model's counters. The frontend model has no
delays, so the 4.0 ns output delay and 1.0 ns hold of ``reg_rdata`` are
checked by timing analysis alone. ``MERGE_OVERFLOW`` and the ``LANE_STATUS``
flags are only seen at 0, because no legal stream sets them.
