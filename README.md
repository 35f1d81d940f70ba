# Upstream ingress suppressor

The four-lane upstream ingress suppressor of an eight-channel DOCSIS burst
receiver, with the analog team's frontend macro, in IHP SG13G2 at 137.5 MHz.
Each lane (`lane`, hardened once and placed four times) splits two channels
into 16 bands with a polyphase filter bank, scales every band by a complex
gain that a sign-regressor LMS loop adapts on the slicer error, and rebuilds
the channels for the demodulator. The top (`suppressor`) captures the
frontend port, distributes and merges the samples, and holds the APB3
register block with its bridge to the frontend's register port.

**Status: not signed off. The RTL changed after its last full layout
(commit f722c61); the present RTL's lane is routed but has not been
through all its ECO rounds, and its top is routed on the lane's tree-stage
views without its ECO rounds.** A lane's two channels at
different spacings within the interface (13 and 12 cycles a sample, or
drifting slowly against each other) had held the faster one to the slower
one's rate until samples were dropped. The gains port now serves a late
channel first: a block whose complete source has waited 16 cycles or more
for its band transform is marked late, and its bands go ahead of the other
channel's block (Lane units, and `runs/spacing_arbitration.rst`). This
replaces an earlier mend of commit f44dc1a, which gave each band transform
two gained buffers and a second engine at 17,400 cells a lane. The lane
synthesizes to 77,952 cells (79,055 on the RTL of f722c61, 96,454 with the
earlier mend), still over its limit of 54,000. Its flow ended global
routing at setup -0.482 ns and hold +0.056 ns with no overflow, and
detailed routing with 0 violations and 0 antenna nets, where the flow's
extraction reads setup -0.038 ns and hold -0.047 ns before the ECO rounds
and -0.093 ns (one input register, behind a hold delay cell that drives a
long wire) and +0.040 ns after the first of five; the second found nothing
to mend, and the other three and the final stage have not run. The top on the lane's tree-stage views passes its floorplan
check on a die of 3,335.52 x 5,008.50 um, and routed with 0 violations
after a global route at setup +0.069 ns and hold +0.175 ns.

The rows marked "this RTL" below come from runs on the RTL of commit
b5dd734, which is unchanged since, with the bench and flow of this commit:
the bench, the lag cases at every allowed `TAPS` (`make taps-probe`), the
four-state run, the lane's size, and the layout figures of the flow's own
reports as far as the lane's flow went. Every sign-off figure not marked
"this RTL", and every power, IR, DRC, LVS, scan and flat figure, comes
from the layout of the RTL of commit f722c61, whose ECO rounds 7 to 9 of
the top name that layout's cells and run at that commit. The flow itself
changed after that layout: each channel's SRAMs stand on its own core edge
of the lane (`runs/lane_edge_columns.rst`), and the top's tree stage builds
the trunk of `clk` (`flow/suppressor/clock_trunk.tcl`,
`runs/top_clock_trunk.rst`); both ran on the RTL of commit f44dc1a, whose
lane was routed and signed off in its timing groups only, and whose top
reached its fifth ECO round.

**Layout of the RTL of commit f722c61 (`runs/top_eco8.rst`), lane and top
flows of commit 813d6dc:** the lane is unchanged (`runs/lane_eco.rst`: four
post-route ECO rounds); the top's chain then had nine ECO rounds. The
eighth rebuilt the trunk of `clk`: a buffer at the port, the south
trunk across lane 1 on TopMetal1 (it had run down the column channel on
Metal4), the lanes fed from the trunk instead of the top's leaves, and the
top's delay chains shortened to match. Flat clock insertion then met its
limits at the slow corner: 4.678 ns and 0.757 ns of skew, against 5.1 and
0.8 (6.089 and 1.176 before). The ninth round sized up the one path out
of a lane that the move cost its setup (into
`u_crossing.access_rdata[0]`). The lane's whole sign-off run reads
SIGNOFF OPEN: every group passes, DRC included (0 violations), but size.
The top passes every group but `drc` in one run (SIGNOFF PARTIAL,
29 passed, levels open on the lane's size):
setup +0.218 ns, hold +0.137 ns, antenna, electrical and LVS clean. The top's `drc`
group cannot give a verdict on this machine (a `tool:` row in
`signoff/pending`: it counts only the top's own 5,666 cells against its
10,000-cell bar for leaving out the kit's extra rules, then runs those
flat over the whole die, beyond the machine's memory and a session's
time); the kit's own decks stand in (`make kit-drc`, not sign-off): on
this pass's GDS its main deck finds nothing outside the black boxes, and
its extra rules gave no verdict in an earlier session. Flat timing across both
levels passes in both modes at both corners (worst setup +0.026 ns and
hold +0.029 ns, inside the lanes; across the lane boundary setup
+0.665 ns and hold +0.290 ns). At the fast corner the flat skew is
0.952 ns, over 0.8: the frontend's registers stand at its pin plus a
fixed 1.4 ns, while every other sink comes within 0.376 ns; the check
judges the slow corner only. The scan flush passes at both levels. Every
open item stands in `signoff/pending` with its figure. Both levels were
rebuilt from synthesis in clean clones of commit 1df7e32 (same flow as
813d6dc), and every database, the netlists, the abstract and the Liberty
views came out identical to the ones behind these figures, the GDS files
apart from their header dates (`runs/rebuild.rst`).

The RTL, the reference model and the testbench are complete, the bench
passes and coverage is above its limit at both levels, and CI runs
coverage. The RTL was frozen (see the specification, RTL freeze) and has
changed since only for the spacing fault above, in the band transform and
the gains port's arbitration. Both
levels go from synthesis to GDS with the committed flow. The record of
the previous pair (lane third route, top flow of commit 69f4fca) is
`runs/top_route4.rst`; its figures are replaced in the table below where
this pass measured them.

Layout of the RTL of commit f722c61, the last one signed off at both levels but size:

![Top, latest pass](runs/suppressor_eco9.png) ![Lane, fourth ECO round](runs/lane_eco4.png)

This RTL: the top routed on the lane's tree-stage views, and the lane routed, each channel's SRAMs on its own core edge:

![Top, this RTL](runs/suppressor_route_arbitration.png) ![Lane routed, this RTL](runs/lane_route_arbitration.png)

## Targets against results

Rows marked "this pass" come from the lane and top flows of commit
813d6dc (the lane with four post-route ECO rounds, the top
built on its views with nine), and from `signoff run` on those
databases (the lane's whole run of an earlier pass, on the same lane
GDS); their records are `runs/top_eco8.rst`, `runs/top_eco7.rst`,
`runs/top_eco_flat.rst`, `runs/lane_eco.rst` and `runs/index.rst`.
The other rows keep their earlier sources: the lane's third route (lane
flow of commit 9886208) and the top flow of commit 69f4fca
(`runs/top_route4.rst`), and for coverage the top's sign-off run on the
bench of commit bd59088. `build/` is not committed.

| target | limit | result | run |
|---|---|---|---|
| throughput (`bench_cycles_per_sample`) | at most 6 cycles a sample | 6, met (this RTL) | bench, `workload` run |
| lag, both channels aligned | at most 288 cycles | 240, met (this RTL) | bench, `lag` run |
| lag of a lane's channels at different spacings: 13 and 12 cycles a sample, 12 and 13, and 12 against a block every 97 cycles | `P` at most 180 cycles on every block | 141, 145 and 139 (this RTL; on the RTL of f722c61 over 180 from blocks 20, 18 and 51), met; `jitter`, all eight channels: 144; at `TAPS` 4, 5 and 6, 40 lag cases each (the four above and 36 more spacings): all 120 pass, worst `P` 141 at 4 and 5 and 145 at 6 (this RTL) | bench, `lag` run, cases `spacing`, `spacing_reverse` and `drift`; `jitter` run; `make taps-probe` |
| bench | every run passes | 12 of 12 runs; 16 of 16 items (top), 15 of 15 (lane), this RTL | `signoff --only lock,design,bench` |
| line and branch coverage | at least 90% each | top 99.85% / 99.11%, lane 99.83% / 99.16% (this RTL), met | `signoff` coverage group, in `make test` |
| mutants caught, all modules | at least 85% | this RTL: lane 29 of 30 (96.7%; 19 of 20 in control logic), top 26 of 30 (86.7%; 19 of 20 in control logic against 70%), met | `signoff` mutants group, runs of this RTL |
| four-state run, no control output unknown after reset | pass | pass (2,623 `clk` and 979 `pclk` cycles judged), this RTL | `make four-state` |
| lane size | at most 54,000 cells (36,000 planned) | 77,952 in this RTL's synthesis (79,055 in the RTL of commit f722c61, 96,454 in that of f44dc1a), **missed** after three attempts (clock gates in synthesis, Booth multipliers, the tap count from 4 to 6; `signoff/pending`) | `signoff --only size`, lane synthesis |
| top size | at most 36,000 cells (24,000 planned) | 2,129 logic cells, met | `signoff --only size` |
| die outline | near 3:2 | this RTL: 3,335.52 x 5,008.50 um (16.7 mm2), 1.502, met (top placed on the lane's tree-stage views); laid-out RTL: 3,352.80 x 5,038.74 um, 1.503 | top floorplan |
| lane utilization | 53% +- 2 | this RTL: 52.7% at placement, met; laid-out RTL: 54% | `scripts/check_floorplan.py`, lane placement |
| top-logic utilization | 57% +- 3 | this RTL: 56.9% at placement (on the lane's tree-stage views), met; laid-out RTL: 56.9% | `scripts/check_floorplan.py`, top placement |
| channels between lanes | at most 40 um | this RTL: 31.68 um across, 39.90 um between rows, met; laid-out RTL: 32.64 and 39.90 | `scripts/check_floorplan.py` |
| scan chains | 4 a lane, 4 at the top, 20 at the top's ports | one chain of 3,640 flops and three of 3,639 a lane; flush passes on this pass's lane and top, all 20 chains through the top, `reg_sel` and `reg_write` held at 0 | `make scan-flush` |
| detailed route | no violation | this RTL: lane 0 router and 0 antenna violations after its route, top on the lane's tree-stage views 0 router and 0 antenna violations after its route (flow's checks); RTL of f44dc1a: lane 0 router and 0 antenna violations after its route and after its first ECO round, top on the lane's routed views 0 router violations after its route and its first three ECO rounds, no short for its fourth and nothing for its fifth to mend (flow's checks); RTL of f722c61: lane 0 router and 0 antenna violations after each of its four ECO rounds; top 0 router and 0 antenna violations after its ninth ECO round | lane and top ECO stages |
| bench on the synthesized and routed netlists | every run passes from three random starts and from all ones | lane and top: pass | `signoff --only gatesim` |
| setup and hold, extracted, 5% OCV, `func` and `shift` | no negative slack | RTL of f44dc1a, lane sign-off (timing groups): setup +0.041 ns (func, slow), hold +0.034 ns (func, fast), removal -0.0034 ns from `rst_n` to the reset synchronizer in shift at fast, **missed** (`signoff/pending`); RTL of f44dc1a, the flow's own extraction: lane +0.036 / -0.183 ns after routing, +0.041 / +0.034 ns after its first ECO round; top on the lane's routed views +0.022 / +0.024 ns after its second round and +0.126 / +0.057 ns after its third (its fourth and fifth changed nothing); RTL of f722c61, sign-off: lane: setup +0.026 ns (func, slow), hold +0.029 ns (fast), met; top: setup +0.218 ns, hold +0.137 ns, met | `signoff` timing runs of this pass |
| slew, capacitance, fanout | Liberty's and the SDC's limits | lane and top: pass (the top's `place2417` made `sg13g2_buf_4` in its fifth ECO round) | `signoff` timing runs of this pass |
| clock trees | clock-pin slew at most 150 ps (typical), skew at most 0.8 ns | lane and top: pass (the lane after its third ECO round; 161.11 ps on 7 pins after its first) | `signoff` timing runs of this pass |
| clock insertion from the top's `clk` port, flat | at most 5.1 ns, skew at most 0.8 ns | this RTL: not run; RTL of f44dc1a: not run (the routed top puts the lanes' pins at 1.17 to 1.22 ns and its registers at 4.38 to 4.72 ns, `runs/top_clock_trunk.rst`); RTL of f722c61, slow: 4.678 ns, skew 0.757 ns, met (6.089 ns and 1.176 ns before the top's eighth ECO round); fast: 2.659 ns, skew 0.952 ns, **over** in skew (the frontend's registers at its pin plus a fixed 1.4 ns; every other sink within 0.376 ns), which the check reports and does not judge | `scripts/flat_timing.py insertion`, this pass (the top's SPEFs from this pass's sign-off run) |
| flat timing across both levels | no negative slack | setup +0.026 ns (func, slow, the lane's own paths); hold +0.067 ns at slow and +0.029 ns at fast in both modes (inside the lanes), met; across the lane boundary setup +0.665 ns and hold +0.290 ns | `scripts/flat_timing.py timing`, this pass (the top's SPEFs from this pass's sign-off run) |
| antenna, extracted database | no net over the rule | lane and top: pass (the lane's inputs not checked at the top: no antenna data in the abstract) | `signoff` antenna runs of this pass |
| antenna, the kit's deck made stricter as the sign-off tool's notes give it (probe) | ratio at most 200; up to 220 may stand (the notes) | top GDS: 4 gates at 200.3 to 204.0 (hold3640 in the top, three inside the lane cell), none over 220, the same four as before the eighth and ninth ECO rounds; 40 gates at up to 832.3 before the seventh | KLayout on `6_final.gds`, this pass (2,674 s) |
| static IR drop | 2% top, 1% lane | top 1.56% (18.7 mV), lane 0.24% (2.87 mV), met | `signoff` runs of this pass |
| power on the workload | (reported) | top 444.7 mW, each lane counted at the 105.1 mW of its own run; lane 105.1 mW | `signoff` runs of this pass |
| equivalence, RTL match, structure, crossings | pass | both levels pass | `signoff --only logic` |
| DRC and LVS | clean | lane: DRC (0 violations) and LVS pass; top: LVS passes, 11 of 11 items (inside the lane on the lane's OPEN run with DRC and LVS passed); top DRC by `signoff`: no verdict on this machine (`tool:` row); stand-in, the kit's main deck on the top's GDS: front-end rules 0 markers, back-end, grid, angle, pin and forbidden-layer rules 0 markers outside the black boxes (24 `metal1_pin_Offgrid` cell markers inside the SRAMs in deep mode, 20,480 places when tiled, the kit's layout); the kit's extra rules: no verdict (on the seventh round's GDS the maximal deck reported no rule in 3.7 h in deep mode over the whole GDS, nor in 2.4 h flat over the top's cell with the lanes left empty; both stopped), **open** | this pass's `signoff` runs; `scripts/kit_drc.py` on this pass's GDS (main deck, deep mode), on the seventh round's (extra rules) |

## Known weaknesses

Bullets that name ECO rounds, probes or figures without "this RTL" are of the layout of the RTL of commit f722c61.

- This RTL is laid out only in part (see Status). Sign-off at either level, flat timing, clock insertion and the scan flush have not run on it.
- On the RTL of f44dc1a the lane missed sign-off's removal check from `rst_n` to its reset synchronizer in shift mode at the fast corner by 0.0034 ns (two flops), since the flow's repairs time the functional mode only. A fifth lane ECO round (`flow/lane/eco5.tcl`) now reads the shift mode alone and puts delay cells on `rst_n`; tried on that layout's database it left +0.209 ns in its own extraction, but sign-off has not judged it, and it is the only place where the flow looks at the shift mode.
- On the RTL of f44dc1a the top's tree stage sets its trunk and delay chains on placement parasitics, against the insertion that the lane's slow view gives (2.941 to 3.537 ns), and does not set them again once routed; on the routed extraction the lanes' pins moved by up to 0.05 ns and the top's registers spread from 0.15 to 0.34 ns (`runs/top_clock_trunk.rst`). A chain that feeds both registers and the frontend's pin is set by its registers; the frontend's pin buffer is then moved up its branch, which puts its pin within one delay buffer of the target.
- On the RTL of f44dc1a the lane's first post-route ECO round judged clock-pin slew by one probe pin of the earlier layout; that pin is no longer the worst, and the ratio put the bar at 39 ps, so the round was stopped and the bar set at 0.165 ns at slow. The same rounds' antenna repair could not put a diode on a net that reaches an SRAM pin (ODB-0373, the nets are dont_touch for repair); the rounds now lift that before the antenna repair.
- The committed bench's twelve runs use `TAPS = 6`, the suppressor's value. At 4 and 5 only the lag cases ran (`make taps-probe`, on copies of the RTL and the bench), not `workload`, `tone` and the other runs.
- The lane's cell count moves by up to 3% between formulations of the same logic, because ABC maps the flattened lane as a whole: seven formulations of the spacing fix gave 77,952 to 80,437 cells (`runs/spacing_arbitration.rst`), and any later change to the lane's RTL can move it as much.
- A late channel's block displaces the other channel's for up to 34 cycles. The late mark's threshold of 16 cycles stands 6 cycles above the wait of the aligned `lag` case (10 cycles); a variant that marked every wait let aligned channels displace each other and raised `lag_cycles` from 240 to 248.
- The lane's `scan_out` comes straight from the last flop of each chain, with no register or buffer next to the pins, and the chains are stitched after timing-driven placement, so the scan pins did not follow the chain ends; sign-off's electrical check reports four scan ports on the third route (`scan_in[0]` to `scan_in[2]` and `scan_out[1]`).
- The short nets from the SRAM outputs to their buffers are dont_touch, because repair stops on the SRAM view's output limit (RSZ-0169).
- The lane's tree stage puts leaf buffers far from their registers: a probe of the second ECO round's database found 340 leaf buffers more than 150 um from the middle of their loads, nearly all in `u_transform1`'s gated trees (600 to 850 um). The third ECO round moves only the 22 whose registers' clock pins were near the slew limit; the cause in the tree stage is not mended, and it adds to the lane's insertion.
- The lane's timing closure is done by four post-route ECO rounds on extracted parasitics, not at its source: the flow before them leaves setup, hold, SRAM-slew and clock-slew misses (`runs/lane_eco.rst`).
- The top's third ECO round extracts before it routes and therefore takes off every wire that the router might misread (510 nets), and routes them all again; the later rounds no longer do, but the third round's own route still depends on the fourth to clear what it leaves.
- The top is signed off without its `drc` group (every other group in one run, `runs/top_eco8_signoff.txt`), since that group cannot run to its end on this machine (below); so no single top report holds every check.
- The lane flow estimates Metal4 and Metal5 at the figures fitted on the top's first route; they were not fitted on the lane's own extraction.
- The lane's hold misses at routing came from its second global-route stage: hold repair there reached its 0.1 ns margin, and the slew and antenna repairs after it took that back (`runs/top_route4.rst`). The post-route ECO rounds now mend them; the stage itself was not changed.
- The top's sign-off times the paths between the levels on the lane's timing model, and reads port budgets from the mean clock arrival at the top's own registers, which were 0.56 ns later than the flat design's; so it passed hold paths that flat timing missed by up to 0.152 ns. The sixth ECO round mends them from a flat-timing list of its own inputs with 12 delay cells (`runs/top_eco_flat.rst`), and the flat list is judged at the fast corner only (flat hold at slow was +0.067 ns). Since the eighth round the top's registers come 0.08 ns after the flat mean at slow; the lane's view still reads its clock-to-output later than its netlist does (0.18 ns on `cfg_rdata[0]`, `runs/top_eco8.rst`).
- The top's third ECO round ran its router to the 64-iteration limit and left one net shorted to a lane's TopMetal1 strap; the fourth round (`flow/suppressor/eco4.tcl`) reroutes such nets with a blockage over each short. It mends what the router leaves rather than the cause, which was not found.
- The global router keeps only clock nets that drive no sink on the clock layers, so the top's tree stage now puts a buffer beside each block's clock pin; the lanes' clock pins are one buffer later than the tree builder balanced them (`runs/top_route4.rst`).
- Sign-off now counts each lane at the 105.1 mW of its own run (444.6 mW at the top, against 23.9 mW before), but the top's static IR drop read the same 1.56% (18.7 mV) as before; we have not looked into whether the drop analysis draws the lanes' current.
- The lane abstract carries no antenna data (no `ANTENNAGATEAREA` on its inputs), so sign-off's antenna check skips the lane's inputs at the top. The top puts a diode beside every lane input and every gate a lane drives (518), but the router may join such a diode, and the driver, to a lane pin's trunk only through a higher metal: the stricter antenna deck of the sign-off tool's notes, run as a probe (not a committed check), found three lane gates so exposed (ratios 310 to 832) and 34 gates on the frontend's nets, whose placeholder layout has no devices; the top's seventh ECO round mends them one by one (repeaters at three lane pins, a diode beside each of the 47 inputs on the frontend's outputs), not at the cause, and the probe on its GDS finds only four gates at up to 220 (200.3 to 204.0), which the notes let stand. Another route may expose other lane pins; only that probe would show it.
- The north margin of the top has no rows, so the port buffers of the north-edge pins stand in the channel between the lane rows, 2.2 mm from their pins; the top's ECO upsizes them (its third round every buffer over three quarters of its limit), since rerouting those 2.25 mm nets moved their load by up to 17%.
- The lane's own tree spreads its registers over 0.723 ns at slow (seven `sg13g2_buf_16` delay buffers at its root alone, and leaf buffers far from their registers), which leaves the top 0.077 ns of the 0.8 ns skew limit. The top's eighth ECO round meets the limit with 0.043 ns to spare (0.034 ns between the lanes' clock pins, the top's registers inside the lanes' window), with counts of delay buffers set by hand from measured trial runs (`runs/top_eco8.rst`); any change to the lane's tree, the trunk or the top's tree needs them measured again. Two scratch runs of the lane's tree stage (`-balance_levels`, and the clock wire estimated at upper-layer figures) had not narrowed its spread (`runs/lane_route3.rst`).
- At the fast corner the flat skew is 0.952 ns, over 0.8: the frontend's registers stand at its clock pin plus the specification's 1.4 ns, a figure that its views give at every corner, while the tree scales with the corner (every other sink comes within 0.376 ns at fast). The clock-insertion check judges the slow corner only and prints the fast one.
- The top's ninth ECO round sizes up one path by name (the buffers between `u_lane2/cfg_rdata[0]` and `u_crossing.access_rdata[0]`), since the resizer left them; the paths out of the north lanes to the top's logic are long nets behind small buffers, and only this one was short of slack.
- The top's trunk of `clk` has a buffer at the port in the top rows of the column channel, which the floorplan otherwise keeps free of cells: the eighth ECO round stops the channel's placement blockage 28 um short of the north edge. The channel's TopMetal1 is full (seven signal nets over its whole length beside the grid's vias), so the routers put the old south trunk on Metal4 whatever layers they were given; the trunk now crosses lane 1 on TopMetal1 between the lane's straps.
- `report_clock_skew` misreads the lane's skew (2.35 ns for a tree whose registers' arrivals spread over 0.65 ns), so the flow's skew figures come from the registers' arrivals and sign-off.
- The top's `drc` group gives no verdict on this machine, which is the command's doing (a `tool:` row in `signoff/pending`): it leaves the kit's extra rules out only for a design of over 10,000 cells, counts for that the top's own 5,666 cells with signal pins (5,668 before the eighth ECO round) and not the four lanes' cells inside the GDS it checks, and then runs those rules flat, one thread a part, over the whole 17 mm2 die. Two parts were killed at 20.4 and 19.9 GB on this 47 GB machine; on the lane alone the same parts took 194 minutes of one-thread time, so the die would need some 15 hours. An earlier version of this README said the extra rules were left out at the top by `decks.extra_rules = false`; the command's help says that the setting holds only over 10,000 cells, and its source (read, not run to that note, since no top DRC run ended) counts for that the top's own instances. The stand-in (`scripts/kit_drc.py`, `make kit-drc`) runs the kit's decks as the kit ships them, in modes that fit the machine: on this pass's GDS its front-end rules (deep mode, 3,136 s, 7.6 GB) find nothing, and its back-end, grid, angle, pin and forbidden-layer rules (deep mode, 3,527 s, 11.6 GB) find nothing outside the black boxes; on the seventh round's GDS they read the same, tiled on 6 threads as well (5,456 s, 23.6 GB), and inside the 20 SRAMs they mark 20,480 `metal1_pin_Offgrid` places of the kit's own layout (24 cell markers in deep mode). The kit's extra rules gave no verdict: the maximal deck derives every layer it needs before its first rule, and had reported no rule after 3.7 hours in deep mode over the seventh round's whole GDS, nor after 2.4 hours flat over the top's cell with the lanes left empty (`--empty lane`; the lane's own sign-off run passed them on its GDS), when both were stopped. Sign-off's `drc` group was tried again in this session on this pass's GDS (same version, 1.6d, one job): it went straight to the kit's extra rules (`sg13g2_maximal.drc`, flat, one thread, over the whole die as sign-off writes it), which reported nothing in 1 hour 47 minutes (3.1 GB), and it was stopped for this commit without a verdict. It is not sign-off, and it does not hold the black boxes' abstracts as sign-off does, so a marker inside a macro's box is not counted even where it involves the top's metal.
- The stamps that decide when a stage reruns hash the RTL by its absolute path, so a checkout at another path reruns every stage once, even with a copied `build/` folder.
- The frontend stubs' Via3 cuts are now kept 0.22 um from the rails' Via3 arrays; the back-end deck, which holds the Via3 rules, found nothing on the third route.
- On the first route the kit's deck marked 1,024 `metal1_pin_Offgrid` places in each SRAM instance (20,480 at the top), all inside the kit's SRAM layout. On the third route the back-end deck, which runs that rule, found none; we have not looked into why the two runs differ.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`specification.rst`), ports and registers (`interface.rst`), lane unit interfaces, floorplan, reference model, verification plan and results, design review |
| `rtl/` | SystemVerilog of both levels, one module per file; `lane_pkg.sv` is generated by `model/coefficients.py` |
| `model/` | bit-exact reference model (Python, NumPy), coefficient generator, convergence study, case generator |
| `tb/` | self-checking top-level testbench and the frontend's simulation model |
| `tests/cases/` | bench cases written by `model/scenarios.py`; `drc/make_cases.py` writes the DRC stand-in's clean and bad layouts |
| `views/frontend/` | frontend macro LEF and Liberty (generated by `make_views.py`), placeholder GDS script |
| `flow/` | synthesis settings (ORFS), our own Tcl stages from floorplan to GDS, scan stitching, constraints by mode for each level |
| `signoff/` | sign-off configuration of each level, locked limits, open items (`pending`) |
| `scripts/` | our own checks that `signoff` does not make (floorplan and utilization, scan flush, four-state run, flat timing, clock insertion and skew), the kit-deck DRC that stands in for the top's `drc` group (`kit_drc.py`), and the layout picture |
| `runs/` | table of runs, a record of each run that decided something, layout pictures |

## Tools

The project needs the machine's `signoff` command (the sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD, OpenSTA
and Yosys (with its built-in `read_slang`), Verilator 5, Icarus Verilog,
KLayout, Python 3 with NumPy and pytest, and the IHP SG13G2 kit in
`$PDK_ROOT`. `.ci/run` installs the Python packages and checks that the
tools are there. Where the `signoff` command cannot serve the design (the
top's `drc` group, a `tool:` row in `signoff/pending`), the smallest own
check stands in and says so: `scripts/kit_drc.py` runs the kit's own
KLayout decks on the top's GDS (`make kit-drc`); it is not sign-off.

## Use

```
make test            # what CI runs: model self-test, bench, coverage and mutants, lane to placement, early sign-off, floorplan check, DRC stand-in self-test
make place           # both levels through placement
make lane-final      # the lane to its GDS (RTL of f44dc1a at 8 threads: synthesis 3 min, placement 14, tree 5, global route 46 and its repair stage 14, detailed route 105, extraction 2.5, first ECO round 38, the other three about 2 each, final stage and GDS 1; the fifth round, for removal from `rst_n` in shift mode, took 42 minutes on 4 threads on that layout's database; for the RTL of f722c61: 2.5 hours on 8 threads here, 6,053 s of it in detailed routing, plus 36, 36, 24 and about 20 minutes for its four ECO rounds)
make suppressor-final   # the top to its GDS on the lane's views (for the RTL of f722c61: 1.9 hours on 8 threads here, 4,840 s of it in the third ECO round; the fifth, sixth and seventh rounds took 110 s and 247 s on 6 and 248 s on 4, the eighth and ninth 169 s and 281 s on 4)
make signoff         # every level to GDS, signoff on each and our own checks
make four-state scan-flush flat-timing clock-insertion   # our own checks
make kit-drc         # the kit's DRC decks on the top's GDS, standing in for its drc group (front end, back end and extra rules; hours)
python3 model/scenarios.py     # rebuild the bench cases
python3 model/convergence.py   # LMS convergence figures
```

Clean `.ci/run`s of commits b5dd734 and 5215c9a passed here with `make test` at 1,498 s and 2,115 s (25 and 35 minutes, beside the lane's flow on 8 threads), and earlier ones of 25e580d and 042ab84 at 1,796 s and 1,699 s. Before that, `.ci/run` took 33 minutes in a clean clone here (commit ffaab8a, 1,956 s,
8 threads and 12 jobs, beside one thread of the lane's flow), over the
20-minute aim: `make test` runs four streams side by side, the top's
mutants (1,747 s) and the lane's (1,172 s) in one each, the lane through
placement with the early sign-off runs in another, and the model, the
benches (526 s and 771 s) and the DRC stand-in's self-test (43 s) in the
last. The bench's `lag` run now plays six cases with `P` checked on every
block, which every mutant run repeats; at commit b3d6d48, in three streams,
the same took 1,062 s.

`build/` holds every result; it is not committed and may be a link to a
cache folder. `LANE_VIEW_SOURCE=5_1_grt.odb` lets the top go ahead on the
lane's views from global routing while the lane is routed; CI uses the
placed lane's views.
