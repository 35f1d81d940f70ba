Lane units
==========

The lane is built from the units below. Each channel has its own
``analysis_bank``, ``band_transform``, ``synthesis_bank`` and ``slicer``;
``lane_ingress``, ``gain_update``, ``lane_egress`` and ``lane_registers``
serve both. Streams between units are valid-only unless a ``ready`` is
listed, and every unit registers its outputs. The arithmetic is in the
specification; this page fixes the signals between the units so that each
can be built and tested alone.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
     - per block
   * - ``lane_ingress``
     - ``analysis_bank[c]``
     - ``sample_valid``, ``sample_i[11:0]``, ``sample_q[11:0]``;
       ``sample_ready`` back
     - 8 samples
   * - ``analysis_bank[c]``
     - ``band_transform[c]``
     - ``branch_valid``, ``branch_index[3:0]``, ``branch_x_i/q[15:0]``,
       ``branch_e_i/q[15:0]``; ``branch_ready`` back
     - 16 branch sums of input and error, in any order
   * - ``band_transform[c]``
     - ``gain_update``
     - ``bin_valid``, ``bin_index[3:0]``, ``bin_x_i/q[15:0]``,
       ``bin_e_i/q[15:0]``, ``bin_late``; ``bin_ready`` back
     - 16 bands, ``X`` and ``E`` of the same band together
   * - ``gain_update``
     - ``band_transform[c]``
     - ``gained_valid``, ``gained_index[3:0]``, ``gained_i/q[15:0]``
     - 16 gained bands ``Y``
   * - ``band_transform[c]``
     - ``synthesis_bank[c]``
     - ``synth_valid``, ``synth_index[3:0]``, ``synth_i/q[15:0]``;
       ``values_free`` back
     - 16 values ``V``
   * - ``synthesis_bank[c]``
     - ``slicer[c]``
     - ``result_valid``, ``result_i[11:0]``, ``result_q[11:0]``;
       ``result_ready`` back
     - 8 output samples
   * - ``lane_ingress``
     - ``slicer[c]``
     - ``flag_on_time``, ``flag_burst_start``, ``flag_burst_end``,
       ``flag_modulation[2:0]``, ``flag_adapt``; ``flag_pop`` back
     - flags of the next output (head of the 95-sample delay)
   * - ``slicer[c]``
     - ``analysis_bank[c]``
     - ``error_valid``, ``error_i[7:0]``, ``error_q[7:0]``,
       ``error_phase``
     - 4 error fields, written to consecutive ring words
   * - ``slicer[c]``
     - ``gain_update``
     - ``marks_valid``, ``marks_start``, ``marks_end``, ``marks_end_first``,
       ``marks_adapt``
     - one per output block, applied to error block ``b + 2``
   * - ``slicer[c]``
     - ``lane_egress``
     - ``out_valid``, ``out_i/q[11:0]``, ``out_on_time``,
       ``out_burst_start``, ``out_burst_end``; ``out_ready`` back
     - 8 samples
   * - ``lane_registers``
     - all
     - per-channel settings, the profile push, status flags, the gain fetch
       (``fetch_request``, ``fetch_channel``, ``fetch_band[3:0]``;
       ``fetch_done``, ``fetch_word[63:0]`` back)
     -

Shared lane signals: ``clear_active`` is 1 for the 64 cycles after the
local reset release and ``clear_address[5:0]`` counts 0 to 63 with it. Each
unit that owns a memory writes word ``clear_address`` with its clearing
value while ``clear_active`` is 1.

The ``error_valid`` writes of a channel go to ring words in sequence,
starting at word 8 (positions 16 and 17, the first pair that output
``o = 7`` reaches with ``c = 9``). The analysis bank must not read a ring
word for the pass of block ``m`` before that word's sample pair and error
field are written. Only the four words of block ``m`` itself (positions
``N_m - 7`` to ``N_m``) can still be missing, so the bank reads them last
and starts the pass early, as soon as ``branch_ready`` is 1.

Two of the streams have a flag back because the gains port and the egress
make the time a block takes vary by tens of cycles, and a buffer written too
early would change the outputs:

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
     - held back while it is 0
   * - ``branch_ready``
     - the input buffer of ``band_transform`` is empty and no branch sum of
       a new block has arrived
     - the start of an analysis pass
   * - ``values_free``
     - every group of the synthesis block in progress has taken its two
       values ``V``, so each value entry may be written again
     - the start of a ``V`` transform

Schedule per channel block at the rated load (96 cycles):

.. list-table::
   :header-rows: 1

   * - unit
     - work
     - port cycles
   * - ``analysis_bank``
     - 48 reads (two samples and one error each), 4 sample-pair writes,
       4 error writes
     - 56 of 96
   * - ``band_transform``
     - three transforms (``X``, ``E``, ``V``)
     - 48 of 96 engine cycles at most
   * - ``gain_update``
     - 16 reads and 16 writes of gains words, one regressor read and one
       masked regressor write
     - 34 of 96, 68 for both channels
   * - ``synthesis_bank``
     - 96 multiply-adds into 44 accumulator words kept in the memory and
       8 in registers
     - 44 reads, 44 writes at most

The gains port serves one channel block at a time, and ``band_transform``
keeps a block's gained bands in its work buffer until its ``V`` transform,
so a channel's next bins can leave about 72 cycles after its last grant. A
block that waited for the other channel's whole block (34 cycles) would
then take 106 cycles, more than the 96 of a channel at 12 cycles a sample.
Left alone, the faster of two channels at different spacings falls in
behind the slower one's blocks and loses 8 cycles every block.

We therefore mark a block late (``bin_late``) once its complete source
block has waited 16 cycles or more for the engine, which happens only when
the channel is behind its input. ``gain_update`` serves a late channel's
bands ahead of a punctual channel's, even in the middle of the other's
block, and otherwise stays with a channel inside its block. The punctual
channel loses at most one block's 34 cycles, which its slack absorbs, and
the late one catches up by about 24 cycles a block. Both channels of a
lane at the same spacing keep their order, since neither block waits that
long.
