Top ECO rounds 5 and 6: antenna, capacitance and flat hold
============================================================

Lane and top flows of the commit that adds this record. The lane is
unchanged from ``runs/lane_eco.rst`` (four post-route ECO rounds, same
GDS and views); the top's chain now runs six ECO rounds before its final
stage. Threads: 6 for the OpenROAD stages, ``-j 8`` for sign-off.

What the previous pass left
---------------------------

On the lane's fourth-round views the top's sign-off (four ECO rounds)
failed antenna (``lane_out_q[14]``, ratio 208.72 against 200 at the D
input of ``u_merge.gen_lane[1].gen_entry[2].stored[14]``) and electrical
(``place2417/X``, a ``sg13g2_buf_2``, 646.7 fF against 600 at slow).
Flat timing of the same pair (``make flat-timing``, sign-off's SPEFs)
missed hold at fast: -0.103 ns from ``scan_in[1]`` into the SCD pin of
``u_merge.gen_lane[2].gen_entry[1].stored[7]`` (func), -0.152 ns from
``rst_n`` to ``u_core_reset.stage1``'s RESET_B (shift), and -0.020 ns
from ``u_lane1/u_egress.out_q[5]`` to
``u_merge.gen_lane[1].gen_entry[0].stored[17]``. A trial fifth round had
mended the first two but its route left 3 shorts on TopMetal1 over lane 1
(nets ``net2778``/``net3293`` and ``net2741``/``net3290``, long vertical
nets from the bottom band to the row channel).

Fifth round (``flow/suppressor/eco5.tcl``)
------------------------------------------

Cause of the shorts, from the trial's log: before routing, the round took
off every wire that ``unroute_diagonal`` flags, 510 nets, inherited from
the third round, which extracts in the same session and needs it. The
router then routed 514 nets again and ended on 3 shorts where the long
vertical nets crowd TopMetal1 over lane 1. This round does not extract
before it routes, so the step was dropped; ``route_with_retries`` still
guards against a misread wire (DRT-1010), which did not occur.

Result (``make build/suppressor/5_7_eco.odb``, 110 s): 4 nets touched,
3 wires taken off, detailed route 104 → 2 → 1 → 0 violations, 0 antenna
nets, ``place2417`` ``sg13g2_buf_2`` → ``sg13g2_buf_4``, a
``sg13g2_buf_4`` repeater beside the antenna gate. Flow extraction after
it: setup +0.045 ns, hold +0.031 ns, no capacitance miss. A second run of
the stage (its comment changed) gave the same figures.

Sixth round (``flow/suppressor/eco6.tcl``)
------------------------------------------

Why the flat misses are not seen by the top: the SDC counts port budgets
from the mean clock arrival at the registers (``at_mean_arrival``). Flat
timing takes that mean over all 59,000 registers, which the lanes
dominate; the top's own sign-off over its 752, which its tree clocks
0.56 ns later on average (``make clock-insertion``: top registers' mean
5.864 ns at slow, lanes' 5.28 to 5.40 ns). An input with 0 ns of minimum
delay therefore reaches a top register 0.5 ns closer to its clock in the
flat reading. The lane-to-top paths differ by about 0.05 ns between the
lane's fast view and its netlist with SPEF.

The round is fed by a flat-timing pass of its own inputs:
``scripts/flat_hold_list.tcl`` (loaded as ``scripts/flat_timing.tcl``
loads the design) on the fifth round's netlist (``5_7_eco.v``, written by
``flow/suppressor/netlist.tcl``) and extraction, with the lane's routed
netlist and the SPEF its fast view was written from, lists every endpoint
under 0.03 ns at fast in func and in shift. On this pair it read the same
worst figures as ``make flat-timing`` on sign-off's SPEFs (-0.103,
-0.020, -0.152 ns): 14 endpoints in func and 16 in shift, of which 4 lie
inside the lanes at +0.029 ns and are only listed.

For each of the 12 endpoints in the top the round sets, on its register's
clock pin, a hold uncertainty of 0.05 ns plus the difference between its
own slack and the flat one plus 0.03 ns, and checks that the slack then
reads what it should (a pin's uncertainty replaces the clock's). The
flow's SDC cuts hold from ``rst_n``, so that cut is lifted in this
session and ``rst_n`` gets the shift mode's minimum input delay. Each
endpoint then gets delay cells beside its register, the smallest of
``sg13g2_buf_1`` and ``sg13g2_dlygate4sd1_1`` to ``sd3_1`` that meets
hold, with setup checked after each step.

Trials on the way, each stopped and its cause mended:

1. ``repair_timing -hold`` on those uncertainties mended all 12 (4
   buffers, 2 resized), but put two ``sg13g2_buf_16`` at lane pins in the
   column channel, where a placement blockage stands: legalisation failed
   (DPL-0036 on ``hold4397``). Replaced by the delay cells beside each
   register.
2. ``insert_buffer`` appends a number to the name it is given; the round
   now takes the cell it returns.
3. With the detailed router's layers set for the incremental global
   route, ``rst_n``'s 2.7 mm net from its port buffer in the row channel
   to ``u_core_reset`` went down the column channel on the lower metals
   (0.89 pF) and slewed 2.66 ns at slow against 2.51. The round now
   global-routes at the global-route stage's settings (TopMetal2 in range
   with no capacity), as the fourth round does.

Result (``make build/suppressor/5_8_eco.odb``, 247 s): 12 cells, three
``sg13g2_dlygate4sd3_1`` (the SCD pin fed from ``scan_in[1]`` and the two
RESET_B pins fed from ``rst_n``), seven ``dlygate4sd1_1`` and two
``buf_1``; detailed route 60 → 20 → 14 → 0 violations, then one antenna
round (4 diodes) and 95 → 0 after it.
Flow extraction after it: setup +0.039 ns, the 12 endpoints +0.036 to
+0.181 ns with their uncertainties, no slew or capacitance miss.

A cut list is refused: with the func list cut to its first five lines
(no closing ``end`` line), the round stops with FLW-0062.

Sign-off and own checks on this pair
------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - lane (unchanged)
     - top (six ECO rounds)
   * - setup WNS, sign-off
     - +0.026 ns (func, slow)
     - +0.039 ns
   * - worst hold, sign-off
     - +0.029 ns (fast)
     - +0.057 ns
   * - antenna, electrical
     - pass, pass
     - pass, pass
   * - routing, clocks, grid, IR, power
     - pass
     - pass
   * - LVS
     - pass
     - pass, 12 of 12 (inside/lane on the lane's second run)
   * - DRC
     - pass, 0 violations (5,023 s and 5,369 s)
     - no verdict (below)
   * - whole run
     - first run: every group passed but size (open), verdict FAIL
       because the pending rows ``lane:drc`` and ``lane:record`` had
       nothing left to hold; second run, rows removed: SIGNOFF OPEN
       (27 passed, size open)
     - run by groups (below); levels open on the lane's size
   * - flat timing (``scripts/flat_timing.py timing``)
     - setup +0.026 ns (func, slow); hold +0.067 ns at slow, +0.029 ns
       at fast in both modes (inside the lanes); pass
     -
   * - clock insertion and skew, flat
     - 6.089 ns and 1.176 ns at slow, 3.379 ns and 1.253 ns at fast, as
       before (this pass changed no clock net); fail
     -
   * - scan flush (``make scan-flush-suppressor``)
     -
     - pass, all 20 chains, ``reg_sel`` and ``reg_write`` held at 0

The lane's whole run (``signoff run signoff/lane.toml -j 8 --record``)
ran alone this time and ended with a verdict after 5,023 s. The previous
pass's run had been killed by the kernel's out-of-memory killer (a
``klayout`` DRC part at 10.4 GB) while two top sign-off runs ran beside
it; its log gave no cause because the process was killed from outside.

The top was signed off by groups: every group but ``drc`` in one run
(``--only`` all the others, ``-j 8``), then ``drc`` alone. The first
``drc`` run (``-j 4``, started beside the other) was stopped at 46 of
47 GB in use, with four of the deck's parts at 5 to 16 GB each; it was
started again at ``-j 3``.
Flat timing and clock insertion read the SPEFs of an earlier partial top
run on the same GDS (``build/signoff/suppressor.pre``), since the run
that ``make flat-timing`` reads was still going.

LVS inside the lane first failed: the top's check reads the lane's whole
run, which must show the lane's GDS clean, and the first run's DRC group
counted the stale pending row as a failed item. After the rows were
removed the lane was run whole again (same GDS, ``--record``), read
SIGNOFF OPEN, and the top's ``lvs`` and ``levels`` groups were run again
(``--only lvs,levels``): LVS passes all 12 items, levels stays open on
the lane's size.

The top's DRC has no verdict. Run alone at ``-j 3`` (``--only drc``),
two of the deck's parts, which run flat over the whole die with the four
lanes' layout on one thread each, were killed by the kernel's
out-of-memory killer at 20.4 GB and 19.9 GB resident (``dmesg``), and the
run was stopped 45 minutes in; no part had finished. A single part at a
time fits in memory, but the parts then run one after another for many
hours, more than the session had left.

The CI steps were run on a clean clone of the flow commit, in pieces
because the DRC above needed the memory: ``test-model`` 2 s,
``test-bench-lane`` 194 s, ``test-bench-suppressor`` 240 s,
``test-mutants-lane`` 504 s (``-j 12``), ``test-mutants-suppressor``
1,745 s (``-j 4``), ``test-floorplan-lane`` 4 s (after the lane's
synthesis and placement), ``test-early-lane`` 138 s,
``test-early-suppressor`` 6 s; all passed.

Excerpts of these runs' group lines and verdicts are in
``runs/top_eco_flat_signoff.txt``. The top's last run reads FAIL only on
the pending row ``suppressor:lvs``, under which nothing failed any more;
the row was removed with this record.

Not done
--------

The top's DRC verdict, a whole top run in one piece, mending what the
stricter antenna deck marks (below), and a new lane clock tree for the
flat insertion and skew limits.

Stricter antenna deck (probe)
-----------------------------

The kit's ``antenna.drc``, changed at run time with the ``sed`` line in
``signoff help closing`` (a gate counts as protected only by a diode over
0.16 um2) and written to ``/tmp``, run by KLayout on the top's
``6_final.gds`` with 8 threads: 2,621 s, 6.3 GB. It marks 80 gate shapes
under Ant.b on Metal3 to TopMetal2 (10 under Ant.b_Metal2): 40 gates,
each marked twice, 70 markers in the top's band and 10 at the lanes'
south edges. Their cumulative ratios run from 200.3 to 832.3 against
200; 72 markers are over 220. Sign-off's antenna check and the flow's
pass the same GDS. Not traced further and not mended; the probe is not a
committed check.

Correction, from the next pass (``runs/top_eco7.rst``): read by the
report database's cells, 74 of the 80 marked shapes lie in the top's cell
and 6 in the lane's (three gates of the lane cell, in all four lanes),
so the gates are 37 in the top's context and 3 in the lane cell; the
count of "10 at the lanes' south edges" above took lane-cell
coordinates for the top's.
