Channels at different spacings, mended at the gains port
=========================================================

The first mend of the spacing fault (record ``spacing_fix``) gave each band
transform two gained buffers and an inverse engine of its own, and took the
lane's synthesis from 79,055 to 96,454 cells. This pass goes back to the
band transform of commit f722c61, with its one work buffer and one engine,
and mends the fault where the wait arises, in the gains port's arbitration.

Cause, measured again
---------------------

On the RTL of f722c61 a channel's next bins leave about 72 cycles after its
last grant: the 16 bins at two cycles each, about 10 cycles of gain update
before the last gained band is back, the 16-cycle ``V`` job, and 15 cycles
of the next ``XE`` job before its first bin. The other channel's block holds
the port for 34 cycles, so a block that arrives just after the other's grant
needs 106 cycles, 10 more than a block lasts at 12 cycles a sample. The
faster channel then falls in behind the slower one's blocks. The bench's
``spacing`` case on that RTL (Verilator, scratch build)::

   lag trace: channel 1 block 8 P 96
   lag trace: channel 1 block 9 P 100
   ...
   lag trace: channel 1 block 18 P 172
   BENCH FAIL channel 1 block 19: output 152 has not left 181 cycles after
   input 159 arrived, so P exceeds 180 cycles and the gain-update lag 288

Fix
---

A channel that is behind its input is the one that suffers, and it is easy
to see: its complete source block waits for the engine, which is still busy
with the last block's ``V`` job or waiting for its gains. ``band_transform``
counts the cycles that a complete source block waits and, when its ``XE``
job starts, marks the block late (``bin_late``) if the wait was 16 cycles
or more. ``gain_update`` prefers a late channel's bands over a punctual
channel's, even in the middle of the other's block; when both or neither
are late it stays with a channel inside its block, as before. The punctual
channel loses up to 34 cycles once, which its own slack absorbs, and the
late one catches up by about 24 cycles a block. The preferred channel is
now registered a cycle ahead of each decision, since grants fall only in
the decision cycles. No buffer or engine is added.

In the aligned cases the source waits 10 cycles in ``lag`` and 5 in
``lanes`` (counted by a display in the scratch build), so neither marks a
block late and their order and figures do not change. The threshold needs
that margin: the first version marked any wait late, and ``lag_cycles``
rose from 240 to 248 because the channels then took turns at displacing
each other.

Variants
--------

Each variant ran on the bench's fifteen runs (Verilator, scratch builds of
the f722c61 RTL with the change) and through the flow's lane synthesis
(``make lane-synth`` in a scratch worktree, then
``signoff run signoff/lane.toml --only size``). "Worst P" is the worst of
the ``spacing``, ``spacing_reverse``, ``drift`` and ``jitter`` runs.

.. list-table::
   :header-rows: 1

   * - late when
     - preferred channel
     - bench
     - ``lag_cycles``, ``cycles_per_sample``
     - worst ``P``
     - lane cells (size check)
   * - the source waited at all
     - combinational
     - 15 of 15 pass
     - 248, 6.001
     - not kept
     - not run
   * - waited 12 cycles or more
     - combinational
     - 15 of 15 pass
     - 240, 6.000
     - 141
     - 78,625
   * - waited 16 cycles or more
     - combinational
     - 15 of 15 pass
     - 240, 6.000
     - 145
     - 79,509
   * - waited 24 cycles or more
     - combinational
     - 15 of 15 pass
     - 240, 6.000
     - 153
     - 79,071
   * - the source was complete when the last ``V`` job started
     - combinational
     - 15 of 15 pass
     - 240, 6.000
     - 145
     - 80,437
   * - the same
     - registered
     - 15 of 15 pass
     - 240, 6.000
     - 145
     - 80,036
   * - the source was full when the last ``V`` job started
     - registered
     - 15 of 15 pass
     - 240, 6.000
     - 145
     - 79,108
   * - waited 16 cycles or more (committed)
     - registered
     - 15 of 15 pass
     - 240, 6.000
     - 145
     - 77,952

The size figure moves by up to 3% between formulations that differ by a
few gates, because ABC maps the flattened lane as a whole and its choices
shift with the structure of the netlist. Renaming a signal in either unit
of the f722c61 RTL gives 79,055 again, so the count is repeatable; alone
(``gain_update`` and ``band_transform`` synthesized on their own with the
flow's ABC script) the committed units are 102 and 33 cells smaller than
before. We kept the formulation with the most margin on both figures;
any later change to the lane's RTL can move its count by this much again.

Bench on the committed RTL
--------------------------

Scratch build of the committed RTL with the bench of this commit, all
fifteen runs passing (``lag_cycles`` 240, ``cycles_per_sample`` 6.000):

.. list-table::
   :header-rows: 1

   * - case
     - RTL of f722c61
     - two engines (f44dc1a)
     - this RTL
   * - ``spacing``, worst ``P``
     - over 180 at block 19
     - 130
     - 141
   * - ``spacing_reverse``
     - over 180 at block 18
     - 129
     - 145
   * - ``drift``
     - over 180 at block 51
     - 131
     - 139
   * - ``jitter``
     - 150 (passes)
     - 133
     - 144
   * - ``lag``, ``lanes``
     - 132, 127
     - not read here
     - 132, 127

Every allowed TAPS
------------------

``scripts/taps_probe.py`` (``make taps-probe``) builds the bench at
``TAPS`` 4, 5 and 6 on copies of the RTL and plays 40 lag cases at each:
the four above and 36 more spacings (fixed pairs, 12/12 at eleven offsets,
drift patterns and random 12-or-13 against 12 both ways round, random 12
to 15 on both channels, and all four lanes at 13 and 12). Its
``summary.txt`` for the committed RTL::

   120 of 120 runs pass; builds and cases 462 s, runs 84 s, total 546 s
   TAPS PROBE PASS

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - ``spacing``
     - ``spacing_reverse``
     - ``drift``
     - ``jitter``
     - worst of the 40
   * - 4
     - 137
     - 141
     - 135
     - 139
     - 141
   * - 5
     - 137
     - 141
     - 135
     - 139
     - 141
   * - 6
     - 140
     - 144
     - 138
     - 144
     - 145 (``lanes_13_12``)

On the RTL of f722c61 the same probe fails 18 of the 40 cases at each
``TAPS`` (every drift and random 12-or-13 case, the three spacing cases and
``lanes_13_12``), and the script exits with 1.

Lane flow on this RTL
---------------------

The lane's flow ran from synthesis at 8 threads. Synthesis gives 77,952
cells, the floorplan a core of 1,618.56 x 2,215.08 um (1,768.80 x
2,441.88 on the RTL of f44dc1a), and its check passes on the placement
(52.7%, SRAM columns on the edges, pins, chains). Placement ends at setup
-0.124 ns, the tree stage at +0.003 ns with hold +0.058 ns. The top placed
on the tree stage's views passes its floorplan check: die 3,335.52 x
5,008.50 um (1.502), channels 31.68 um across and 39.90 um between the
rows, top-logic utilization 56.9%.

The first global route had no overflow and read setup -0.859 ns (-1.014 on
f44dc1a's lane). Setup repair took it to -0.471 ns (TNS -179.6 ns at 1,125
endpoints) and hold repair put in 1,002 buffers. The incremental route
after them ended congested, which the stage allows, but the antenna repair
after it left no global routes, and the stage stopped::

   [WARNING GRT-0115] Global routing finished with congestion.
   ...
   [INFO GRT-0012] Found 0 antenna violations.
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The stage now routes every net again before its antenna repair and once
more for its reports, and then ends at setup -0.535 ns (TNS -198.2 ns) and
hold +0.036 ns (1,510 s). The repair stage after it routes from scratch as
before and ends at -0.482 ns (TNS -25.4 ns) and +0.056 ns with no overflow
(1,058 s); on f44dc1a's lane it had ended at -0.422 and +0.029 ns.

Detailed routing at 8 threads took 5,542 s and ended with 0 violations and
0 antenna nets (22 antenna nets repaired in its loop). The flow's
extraction of the routed lane reads setup -0.038 ns (TNS -0.051 ns) and
hold -0.047 ns, against +0.036 and -0.183 ns on f44dc1a's lane. The first
ECO round (2,094 s) put 44 hold cells at SRAM inputs, rerouted 120 nets with
0 violations and 0 antenna nets, and its extraction reads hold +0.040 ns and
setup -0.093 ns on one endpoint, the input register ``boundary_cfg_wdata[4]``
(-0.038 ns before the round, elsewhere). The second round (104 s) tried
the one cell on that path one size up, which made it worse, and passed its
input on::

   ECO2: input19 sg13g2_buf_1 -> sg13g2_buf_2 put back: worst setup -0.0935 -> -0.1200 ns, hold 0.0404 ns
   ECO2: no cell or net changed; 5_3_eco.odb and its extraction pass on unchanged

The path is the port's own: hold repair in the global-route stage put a
``sg13g2_dlygate4sd3_1`` (``hold46064``) at ``cfg_wdata[4]``, and it drives
83 fF to the port buffer, 1.089 ns at slow against the 5 ns input budget.
The third round now mends such a path (commit fecec84): each delay cell
whose output misses setup is tried, through the timer on the extracted
nets, as ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd1_1``,
``sg13g2_buf_2`` and ``sg13g2_buf_4`` in turn, and the first that meets
setup with 0.03 ns of hold at the cell's output is kept.

Rounds 3 to 5 and the final stage (``make lane-final THREADS=8``)
----------------------------------------------------------------

Third round (1,258 s)::

   ECO3: 0 clock pins over 0.1650 ns at slow
   ECO3: hold46064 sg13g2_dlygate4sd3_1 -> sg13g2_dlygate4sd2_1 kept: setup -0.0935 -> 0.2415 ns, hold 0.4591 -> 0.3298 ns
   ECO3: 1 delay cells swapped
   ECO3: 0 leaf clock buffers moved
   ECO: 2 nets touched, 2 wires taken off

It routed the two nets with 0 violations and 0 antenna nets, and its
extraction reads setup +0.021 ns and hold +0.041 ns (TNS 0). The leaf
clock-buffer rule found no clock pin over its bar on this layout. The
fourth round (112 s) found no hold miss and passed its input on. The fifth
(1,200 s) found the same removal miss from ``rst_n`` in shift mode as on
f44dc1a's layout and mended it::

   ECO5: sg13g2_dlygate4sd3_1 eco5_removal_0 before u_reset_sync.stage2$_DFF_PN0_/RESET_B: removal -0.0079 -> 0.2225 ns, recovery 18.5070 ns
   ECO5: sg13g2_dlygate4sd3_1 eco5_removal_1 before u_reset_sync.stage1$_DFF_PN0_/RESET_B: removal -0.0211 -> 0.2030 ns, recovery 18.5648 ns

with 0 routing violations and 0 antenna nets after it. The flow's reports
after rounds 3 and 5 list maximum-capacitance misses of 0.01 pF on SRAM
``A_DOUT`` pins, whose nets stay dont_touch (README, Known weaknesses),
and one buffer over the fanout of 8 when its five antenna diodes are
counted (``place33275``: five diodes and five gates). Final stage 39 s,
GDS 16 s, abstract 17 s, the three timing views 92 to 96 s (one corner a
run, 4 threads each). Design area 2,122,943 um2 (59% with the SRAMs).

.. image:: lane_final_arbitration.png

.. image:: lane_route_arbitration.png

The top went ahead on the views of the lane's tree stage. Its tree stage
built the trunk of ``clk`` and set the delay chains for a lane insertion
smaller than before: lanes' pins at 1.135 to 1.163 ns, top registers at
3.943 ns on average (target 3.907 ns), frontend pin 2.567 ns (wanted
2.507), setup +1.124 ns and hold +0.061 ns. Its global route gave setup
+0.069 ns and hold +0.175 ns, and its detailed route ended with 0
violations and 0 antenna nets (1,208 s on 4 threads). Its ECO rounds need
the lane's routed views and did not run.

.. image:: suppressor_route_arbitration.png

Top on the lane's final views (``make suppressor-final THREADS=8``)
------------------------------------------------------------------

The whole top ran again on the views of the lane's final database (the
abstract and one timing view a corner, each in a run of its own), with the
top's global-route stage of commit b1a59fd, which puts a diode beside each
gate that the frontend drives as well as at the lanes' edges (562 diodes).

- Placement (130 s): floorplan check passes, top-logic utilization 57.1%,
  channels 31.68 um across and 39.90 um between rows, die 3,335.52 x
  5,008.50 um.
- Tree stage (29 s): the builder's buffers that fed only the lanes were
  removed and the trunk built; three delay buffers before the north lanes
  put the lanes' pins at 1.156, 1.155, 1.128 and 1.130 ns; the lane's slow
  view gives an insertion of 2.368 to 2.818 ns, so the top's registers
  were set for 3.735 ns and came to 3.760 ns on average after four rounds
  of chain changes (79 chain buffers removed, 8 added); frontend pin
  2.360 ns (wanted 2.335).
- Global-route stage (299 s): -0.492 ns and +0.024 ns after the first
  route, -0.227 ns and +0.176 ns at its end, with slews up to 3.0 ns
  (limit 2.51) on nets that cross the column channel to the north lanes
  unbuffered, and a scan input of lane 0 at -0.227 ns.
- Detailed route (498 s): 0 violations, 0 antenna nets.
- ECO round 1 (725 s): extracted, -0.112 ns and -0.001 ns before it, one
  pin over its slew limit and five outputs over 0.6 pF; 7 buffers upsized,
  96 nets touched, 296 wires that the router would misread taken off and
  routed again; after it -0.094 ns (``u_merge.dm_i[7]``) and +0.054 ns.
- Round 2 (554 s): +0.195 ns and +0.065 ns.
- Round 3 (636 s): 2 buffers within 25% of their limit upsized, 311
  misread wires routed again, 3 antenna nets repaired, 0 violations;
  +0.081 ns and +0.063 ns, TNS 0.
- Round 4 (9 s) found no short; round 5 (18 s) found no net over the
  antenna rule and no output over its capacitance limit.
- Round 6: the flat hold list of round 5's netlist and extraction with the
  lane's netlist and fast extraction reads 0 endpoints under 0.03 ns at
  fast in both modes, so the round passed its input on.
- Final stage 11 s, GDS 19 s.

.. image:: suppressor_final_arbitration.png

Removal from rst_n in shift mode
--------------------------------

On the layout of the RTL of f44dc1a sign-off's timing groups missed the
removal check from ``rst_n`` to the reset synchronizer's two flops in
shift mode at the fast corner by 3.4 ps, because the flow's rounds time the
functional mode only. A fifth lane ECO round (``flow/lane/eco5.tcl``)
reads the shift mode alone, with the port budgets measured from the routed
clock tree as sign-off measures them, and puts a ``sg13g2_dlygate4sd3_1`` in
front of each register reset on ``rst_n``'s port buffer that misses by
0.03 ns. Tried on that layout's fourth-round database (4 threads, 42
minutes, most of it in the detailed router's check of the whole lane)::

   ECO5: sg13g2_dlygate4sd3_1 eco5_removal_0 before u_reset_sync.stage2$_DFF_PN0_/RESET_B: removal -0.0035 -> 0.2259 ns, recovery 18.4162 ns
   ECO5: sg13g2_dlygate4sd3_1 eco5_removal_1 before u_reset_sync.stage1$_DFF_PN0_/RESET_B: removal -0.0167 -> 0.2087 ns, recovery 18.4673 ns
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

After the round the worst removal from ``rst_n`` in its own extraction is
+0.16 ns (``boundary_i[10]``). Sign-off did not run on that database. The
round passes its input on when nothing misses, and the final stage now
reads its result.

Sign-off and our own checks on this layout
------------------------------------------

Lane, whole run (``signoff run signoff/lane.toml -j 6 --record``, 10,560 s,
most of it in the drc group's extra rules, one part at 130 minutes of one
thread; excerpt ``lane_arbitration_signoff.txt``): SIGNOFF OPEN, 27 groups
passed, size open (77,952 cells). Setup +0.024 ns (func, slow), hold
+0.040 ns (fast), removal +0.134 ns (shift, fast; -0.0034 ns on f44dc1a's
layout, before the fifth ECO round), DRC 0 violations, LVS 10 of 10,
clock-pin slew 61.7 ps at typical, skew 0.450 ns, IR drop 0.11%
(1.29 mV), power 102.1 mW, coverage 99.83% / 99.16%, mutants 29 of 30 (19
of 20 in control logic). A first whole run of the same layout was stopped
after its slack group failed on the pending row for that removal miss,
which no longer missed; the row was taken out and the run started again.

Top (``signoff run signoff/suppressor.toml --only`` every group but
``drc``, ``-j 10``, after the lane's run; excerpt
``top_arbitration_signoff.txt``): SIGNOFF PARTIAL, 29 groups passed, ``levels`` open on the lane's size, ``drc`` not run (2,439 s). Setup +0.081 ns (func, slow), hold +0.063 ns (slow; +0.170 ns at fast), removal +0.275 ns (shift, fast), LVS 11 of 11, IR drop 1.48% (17.8 mV), power 431.8 mW with each lane at its own run's 102.1 mW, clock-pin slew 105.5 ps, coverage 99.85% / 99.11%, mutants 26 of 30 (19 of 20 in control logic). An earlier run of the
same database before the lane's run had ended failed ``ir`` (its power
sources lay on no strap of this die; ``scripts/power_sources.py`` now
writes them from the final DEF, and ``--only ir`` then passed 4 of 4 at
1.48%, 17.8 mV) and ``lvs`` (the lane had no passing report yet).

Flat timing (``scripts/flat_timing.py timing`` on sign-off's SPEFs of that
earlier top run, which come from the same database): passes in both modes
at both corners, worst setup +0.025 ns (func, slow) and hold +0.040 ns
(fast), +0.063 ns at slow; across the lane boundary setup +0.935 ns and
hold +0.233 ns. Clock insertion (``scripts/flat_timing.py insertion``):
slow 4.191 ns with 0.673 ns of skew, passes (south lanes' registers at
3.932 and 3.929 ns on average, north lanes' at 3.773 and 3.778 ns, the
top's at 4.032 ns); fast 2.478 ns and 0.917 ns, over in skew only because
of the frontend's fixed 1.4 ns (every other sink within 0.303 ns), which
the check reports and does not judge. Scan flush: passes at both levels
(lane four chains of 3,643 flops; top four of its own of 251, 251, 250
and 135 flops and the lanes' 16). Four-state run: passes (2,623 ``clk``
and 979 ``pclk`` cycles judged).

Stricter antenna deck of ``signoff help closing`` (probe, KLayout on the
top's ``6_final.gds``, 4 threads, 4,053 s): 10 marked gate shapes, 5
gates: a flop of ``u_merge`` in the top at 201.2 and a gate in the lane
cell at 204.5, which the notes let stand, and three lane gates in the
top's context at 657, 794 and 808, beside the pins ``u_lane0/cfg_addr[2]``,
``u_lane1/cfg_rdata[9]`` and ``u_lane1/out_i[0]`` (the nearest pins to the
markers; not traced further). Not mended; the frontend-driven nets that
the deck marked on the f722c61 layout are not marked here.

Kit DRC stand-in for the top's ``drc`` group (``scripts/kit_drc.py`` on
the top's GDS, 2 threads a deck): front-end rules, deep mode, 5,194 s, 0
markers; back-end, grid, angle, pin and forbidden-layer rules
in deep mode, 5,818 s, 0 markers outside the black boxes and 24 ``metal1_pin_Offgrid`` cell markers inside the SRAMs (the kit's layout). The extra rules (``maximal`` deck) were not run on this
layout: on earlier ones they gave no verdict in 3.7 hours.

Not run here
------------

The other bench runs (``workload``, ``tone`` and the rest) ran at ``TAPS``
6 only. Sign-off's ``drc`` group of the top was not run (its ``tool:``
row), nor the kit's extra rules on the top's GDS.
