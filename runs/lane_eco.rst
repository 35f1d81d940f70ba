Lane post-route ECO, corrected lane views
=========================================

This record covers three findings and the flow changes that follow from
them: the lane's timing views were about 0.9 ns faster than the lane at
the slow corner; an extraction rewrites the database's wires, which is
what had made every post-route ECO on this project reroute most of the
design; and, with both mended, a post-route ECO on the lane's third route
that keeps its wires. Figures name the run that made them.

The lane's views were 0.9 ns fast
---------------------------------

Flat timing (top flow of commit 69f4fca on the lane's third route) found
``u_lane2/u_egress.out_valid`` reaching the lane's port 4.09 ns after the
lane's clock pin at the slow corner, where the lane's slow view gave 3.13
ns for the same arc and load. ``flow/lane/views.tcl`` extracted the routed
lane and timed it straight from the extraction in memory. Timed that way,
in a session of the slow corner only, the clock port's net read 0.016 pF;
the same session, with the extraction written to a SPEF file and read
back at sign-off's scale of 1.12, read 0.117 pF, and ``out_valid`` came
4.186 ns after ``clk`` against 3.117 ns, its register's clock 2.844 ns
against 1.987 ns. The view stage now writes the SPEF, scales it as
sign-off does (1.12 at slow, 1 at typical, 0.88 at fast) and reads it
back. On the third route the views' clock tree arcs became:

.. list-table::
   :header-rows: 1

   * - lane third route, clock tree arc (ns)
     - before, min / max
     - after, min / max
   * - slow
     - 1.735 / 2.430
     - 2.685 / 3.272
   * - typical
     -
     - 1.682 / 2.073
   * - fast
     - 0.753 / 1.064
     - 1.134 / 1.408

The top's sign-off times the paths between the levels on these views, and
the top's tree builder balances against their clock arcs. Every top-level
figure committed before this record (``runs/top_route4.rst`` and earlier)
was therefore made on a lane about 0.6 to 1 ns faster at slow than the one
that flat timing reads; that is why flat timing found a path between the
levels that the top's sign-off passed, and why the flat clock insertion
came out 0.6 ns later than the top's tree had aimed at. On the corrected
views the top's tree stage read its paths tighter, as expected; that
comparison was not isolated from other changes and is not given here.

An extraction rewrites the wires
--------------------------------

The lane's ECO stage extracted the routed lane and then routed it again
in the same session. Its detailed route read 1,102,606 violations after
its first iteration (Min Area, Short and Metal Spacing, mostly on Metal2
and Metal3) and stopped with DRT-1010 on 21 nets at the SRAMs' edges. The
same database read back without an extraction read 783 by the same point.
Decoding one such net's wire before and after ``extract_parasitics``
showed the cause: OpenRCX orders every net's wire as it extracts, and the
wire written back is a plain path with pin connections, without the
router's min-area patches (``net47853``: 21 decoder steps before, 10
after, its Metal2 patches gone). The earlier form of this stage
(``runs/eco.rst``), which ran pin access again to get past DRT-1010,
therefore routed nearly every wire again; the top's ECO rounds, which do
the same, began their routes at 2,800 to 8,400 violations.

The lane's ECO now extracts in a session of its own
(``flow/lane/eco_extract.tcl``, ``make`` stage ``5_3_extract``), and the
ECO reads those SPEF files and runs no pin access. Its route began at 3,113
violations, all at the changed cells, and ended clean after six
iterations. The top's rounds were tried the same way in a scratch run and
went back: on parasitics read from a file, ``repair_timing``'s rebuffering
failed on every try (RSZ-0075) and made no progress in 20 minutes, and,
repaired by sizing alone, a round left slews of up to 5 ns on the nets of
the buffers that ``repair_design`` had added blind (EST-0027). The top
keeps its rounds as they were; that is listed in the README.

The ECO
-------

``flow/lane/eco.tcl`` (``make lane-eco``, now in the lane's chain;
``flow/lane/final.tcl`` reads its database) changes only what its figures
call for and locks every other cell while it legalises:

- a ``sg13g2_buf_4`` at each scan port whose net meets logic directly
  (``scan_in[0]`` to ``scan_in[2]``, ``scan_out[1]``); the port keeps its
  net and the cells on it move to the buffer's side;
- the leaf driver of each clock pin over 140 ps at typical (scaled to the
  slow corner by a probe pin) one size up: seven ``sg13g2_buf_8`` of the
  gated ``u_transform1`` trees;
- the driver of each SRAM input over 95% of its slew limit one size up
  (four);
- setup by sizing (three cells), and a ``sg13g2_buf_4`` after each gate
  on a failing path that has no larger size and drives its net at more
  than 0.4 ns of slew (``_239944_``, a ``sg13g2_xnor2_1`` at 0.609 ns, and
  ``_153804_``, a ``sg13g2_xor2_1`` at 0.671 ns);
- hold at the SRAM inputs by a ``sg13g2_buf_1`` or
  ``sg13g2_dlygate4sd1_1`` in front of the buffer that drives each input,
  so that no SRAM net changes (38 cells on 28 inputs, none where the input
  has less than 0.5 ns of setup), and ``repair_timing -hold`` off the SRAM
  nets (19 buffers).

Results
-------

Lane flow of this commit, 7 threads, from the third route's database
(``make lane-final lane-views``): the ECO stage took about 25 minutes,
its route began at 3,126 violations and ended at 0, one antenna round
(3 nets, 6 diodes) routed clean. Extracted in the stage's own last step,
at sign-off's scale:

.. list-table::
   :header-rows: 1

   * - lane, extracted
     - third route
     - after the ECO
   * - setup WNS / TNS (ns), slow
     - -0.148 / -0.255
     - -0.005 / -0.005 (``u_slicer0.error_q[6]``)
   * - worst hold (ns), fast
     - -0.050
     - -0.017 (``A_DIN[16]`` of ``u_synthesis0``, whose driver the ECO
       made a ``sg13g2_buf_16`` for its slew)
   * - SRAM inputs over 0.595 ns of slew, slow
     - 2
     - 0

A first run of the stage moved the scan ports onto the new buffers' nets;
the netlist then drove ``scan_in[0]`` to ``scan_in[2]`` from the buffers'
outputs, which sign-off's structure check failed (3 undriven pins, 3
fighting drivers). The port now keeps its net. A second ECO round on the
first's database stopped with RSZ-0074 in ``repair_timing`` and was
dropped.

The top was built again with its committed flow (four ECO rounds) on the
corrected views of the stage's first run, whose arcs differ from the final
views by about 0.13 ps: setup +0.068 ns and hold +0.040 ns extracted after
its third round, 0 router violations, 0 antenna nets.

Second to fourth rounds
-----------------------

``signoff run signoff/lane.toml`` on the first round's lane (this
record's first pass, run at the start of the next session) read what the
flow's extraction had read: setup -0.005 ns on one endpoint
(``u_slicer0.error_q[6]``), hold -0.017 ns on one (``A_DIN[16]`` of
``u_synthesis0``), electrical and routing clean, and clock-pin slew of
161.11 ps at typical on 7 of 14,557 register clock pins against 150 ps,
worse than the third route's 152.96 ps on 2. Three more rounds followed,
each a scripted stage on the database and extraction of the one before,
each locking every cell it does not change and routing again only the
changed nets (``make lane-eco``):

- ``flow/lane/eco2.tcl``: a ``sg13g2_buf_1`` ahead of the buffers that
  drive ``A_DIN[16]`` of ``u_synthesis0`` and ``A_ADDR[3]`` of
  ``u_analysis1``. On setup, ``repair_timing``'s sizing made no move (its
  gates have one size only), and making every cell with a larger size on
  the paths under 0.02 ns one size up took the worst path from -0.005 to
  -0.029 ns; so each cell is tried alone and kept only if the worst path
  gains: a ``sg13g2_nand2_1``, a ``sg13g2_buf_2`` and the leaf clock
  buffer ``clkbuf_leaf_41_clk`` were kept (3 of 10 tried). A run that
  swapped the cells in the database rather than through the timer
  stopped on an assertion in the timing graph. Extracted after its route:
  setup +0.026 ns, hold +0.036 ns, 0 router violations.
- ``flow/lane/eco3.tcl``: the 7 clock pins over the limit hang on two leaf
  nets of ``u_transform1``'s gated trees, each a ``sg13g2_buf_16`` that
  drives four registers and their antenna diodes from 750 to 850 um away
  (the tree stage had put the buffers some 600 um off, and the first
  round's legalisation moved them up to 83 um further). A probe of the
  second round's database found 340 leaf buffers more than 150 um from
  the middle of their loads, nearly all in ``u_transform1``. The round
  moves each leaf buffer that drives a clock pin over 0.165 ns at slow
  (about 135 ps at typical on such wire-dominated nets, whose slew scaled
  by 1.22 between the corners against 1.35 on the first round's probe) to
  the middle of its loads: 22 buffers. Extracted after its route: no
  clock pin over the bar, setup +0.026 ns, hold -0.009 ns on scan-data
  inputs of the registers whose clocks now come later.
- ``flow/lane/eco4.tcl``: ``repair_timing -hold`` on the third round's
  extraction, SRAM nets dont_touch.

Results of this pass
--------------------

Lane flow with the four rounds, 7 threads (``make lane-eco``): the rounds
took 2,179 s, 1,451 s and 1,116 s after the first; each route ended at 0
violations and 0 antenna nets. Then ``make lane-final lane-views``, and
the top built again from placement on those views with its committed
flow (four ECO rounds; the top's stages from placement on now hash the
lane's and the frontend's views, which they did not before, so an
earlier top had been kept on views 0.13 ps older).

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup WNS (ns), sign-off
     - +0.026 (func, slow)
     - +0.045
   * - worst hold (ns), sign-off
     - +0.029 (fast)
     - +0.031
   * - clock-pin slew, electrical
     - pass, pass
     - pass; ``place2417/X`` at 646.7 fF against 600
   * - antenna
     - pass
     - ``lane_out_q[14]`` at 208.72 against 200
   * - LVS
     - pass
     - top-level items pass; the check inside the lane errs for want of
       a finished lane run
   * - DRC
     - the whole run stopped without a verdict while this group ran
     - not run
   * - flat timing (``make flat-timing``)
     - setup met; hold at fast -0.103 ns (func) and -0.152 ns (shift) on
       paths into ``u_merge``
     -
   * - scan flush (``make scan-flush``)
     - pass
     - pass, all 20 chains
   * - clock insertion and skew at slow, flat (``make clock-insertion``)
     - 6.089 ns and 1.176 ns against 5.1 and 0.8: the latest sinks are
       the top's own registers (``u_distribute``, ``u_crossing``), the
       earliest lane registers at 4.91 ns; at fast 3.379 ns and 1.253 ns
     -

The lane's sign-off figures equal the flow's own extraction after its
fourth round. The lane's whole run passed every group it reached but
size (open) and stopped at about 70 minutes without a verdict or report
while its DRC group ran; the kit's back-end part had found nothing. No
cause was found in its log; two sign-off runs of the top (one of them
its DRC alone) had been started beside it eight minutes before.

A fifth top round (``flow/suppressor/eco5.tcl``: a repeater beside the
antenna gate, ``place2417`` one size up, no extraction or pin access
before its route) mended both top misses, but its route ended after 64
iterations with 3 shorts between signal nets on TopMetal1 in the east
channel; a sixth (``eco6.tcl``, the fourth round's steps) left 2. Both
are kept out of the chain (``make build/suppressor/5_8_eco.odb`` runs
them), and the two misses stand in ``signoff/pending``.

Not done
--------

In this pass: a whole lane run with a verdict, the top's DRC, and
tracing the flat hold misses. Before it (first pass of this record):

``signoff run`` on this lane and on this top had just been started when
the session ended, so neither level has sign-off figures from this pass;
the figures above are the flow's own extraction, which matched sign-off's
exactly on the lane's second route (``runs/eco.rst``). Flat timing, clock
insertion and the scan flush were not run on this pair, and the top's DRC
has no verdict.
