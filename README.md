# Upstream ingress suppressor

The four-lane upstream ingress suppressor of an eight-channel DOCSIS burst
receiver, with the analog team's frontend macro, in IHP SG13G2 at 137.5 MHz.
Each lane (`lane`, hardened once and placed four times) splits two channels
into 16 bands with a polyphase filter bank, scales every band by a complex
gain that a sign-regressor LMS loop adapts on the slicer error, and rebuilds
the channels for the demodulator. The top (`suppressor`) captures the
frontend port, distributes and merges the samples, and holds the APB3
register block with its bridge to the frontend's register port.

**Status: not signed off.** Two items stay open (`signoff/pending`): the
lane's size, 77,952 cells against at most 54,000, which also holds the
top's `levels` check open, and the top's `drc` group, which gives no
verdict on this machine (a `tool:` row; the kit's decks stand in). Every
other check passes at both levels on one layout, that of the RTL of commit
b5dd734 with the flows of commit b1a59fd: the lane's whole sign-off
run reads SIGNOFF OPEN with every group passing but size, DRC and LVS
included; the top passes every group but `drc` (SIGNOFF PARTIAL, with
`levels` open on the lane's size); flat timing across both levels, flat
clock insertion, the scan flush at both levels and the four-state run pass.
Two findings outside those checks stand as well: the stricter antenna deck
of the sign-off tool's notes, run as a probe, marks three lane gates over
its 220 bar beside lane pins in the top's GDS (not mended), and the flat
clock skew at the fast corner is 0.917 ns against 0.8, which the
insertion check reports and does not judge (the frontend's fixed 1.4 ns).

The RTL's last change mended a lane's two channels at different spacings
within the interface (13 and 12 cycles a sample, or drifting slowly
against each other), which had held the faster one to the slower one's
rate until samples were dropped. The gains port serves a late channel
first: a block whose complete source has waited 16 cycles or more for its
band transform is marked late, and its bands go ahead of the other
channel's block (Lane units). `P` stays at most 147 cycles in every
spacing case and at every allowed `TAPS`, with `lag_cycles` 240 and
6 cycles a sample.

Every figure below comes from this layout (RTL of commit b5dd734,
unchanged since, flows of commit b1a59fd) and from runs on it with
sign-off's configuration of commit 3e0ab85, unless its row names another
run; the later commits change records, pictures and this README only; the records
are `runs/spacing_arbitration.rst` and the run table `runs/index.rst`.
`build/` is not committed. Scripts of ECO rounds that earlier layouts
needed and this one does not stay in the tree and out of the chain: the
top's rounds 7 to 9 (`flow/suppressor/eco7.tcl` to `eco9.tcl`) name cells,
nets and places of the layout of the RTL of commit f722c61 and run at
commit 813d6dc.

![Top](runs/suppressor_final_arbitration.png) ![Lane](runs/lane_final_arbitration.png)

## Targets against results

| target | limit | result | run |
|---|---|---|---|
| throughput (`bench_cycles_per_sample`) | at most 6 cycles a sample | 6, met | bench, `workload` run |
| lag, both channels aligned | at most 288 cycles | 240, met | bench, `lag` run |
| lag of a lane's channels at different spacings: 13 and 12 cycles a sample, 12 and 13, and 12 against a block every 97 cycles | `P` at most 180 cycles on every block | 141, 145 and 139, met; `jitter`, all eight channels: 144; `spacing_lanes`, every lane at 13 and 12: 147; at `TAPS` 4, 5 and 6, 40 lag cases each (the four above and 36 more spacings): all 120 pass, worst `P` 141 at 4 and 5 and 145 at 6 | bench, `lag` run, cases `spacing`, `spacing_reverse`, `drift` and `spacing_lanes`; `jitter` run; `make taps-probe` (runs on this RTL with the committed bench, `runs/spacing_arbitration.rst`) |
| bench | every run passes | lane 15 of 15 items, top 16 of 16, pass | `signoff` bench group, both levels' runs |
| line and branch coverage | at least 90% each | lane 99.83% / 99.16%, top 99.85% / 99.11%, met | `signoff` coverage group, both levels' runs |
| mutants caught, all modules | at least 85% | lane 29 of 30 (96.7%; 19 of 20 in control logic), top 26 of 30 (86.7%; 19 of 20 in control logic), met | `signoff` mutants group, both levels' runs |
| four-state run, no control output unknown after reset | pass | pass (2,623 `clk` and 979 `pclk` cycles judged) | `make four-state` |
| lane size | at most 54,000 cells (36,000 planned) | 77,952, **missed** after three attempts (clock gates in synthesis, Booth multipliers, the tap count from 4 to 6; `signoff/pending`) | `signoff` size group, lane run |
| top size | at most 36,000 cells (24,000 planned) | 2,129 logic cells, met | `signoff` size group, top run |
| die outline | near 3:2 | 3,335.52 x 5,008.50 um (16.7 mm2), 1.502, met | `scripts/check_floorplan.py`, top placement |
| lane utilization | 53% +- 2 | 52.7% at placement, met | `scripts/check_floorplan.py`, lane placement |
| top-logic utilization | 57% +- 3 | 57.1% at placement, met | `scripts/check_floorplan.py`, top placement |
| channels between lanes | at most 40 um | 31.68 um across, 39.90 um between rows, met | `scripts/check_floorplan.py` |
| scan chains | 4 a lane, 4 at the top, 20 at the top's ports | lane: four chains of 3,643 flops; top: four of its own (251, 251 and 250 flops on `clk`, 135 on `pclk`) and the lanes' 16, all 20 at its ports; the flush passes on the routed netlists of both levels, with `reg_sel` and `reg_write` held at 0 during shift | `make scan-flush` |
| detailed route | no violation | lane: 0 router and 0 antenna violations after its route and after each ECO round that changed it (1, 3 and 5); top: 0 router and 0 antenna violations after its route and after each of its ECO rounds 1 to 3 (3 antenna nets repaired in round 3's loop); rounds 4 to 6 found nothing to mend | the flow's checks in each stage |
| bench on the synthesized and routed netlists | every run passes from three random starts and from all ones | lane 24 of 24 items, top 24 of 24, pass | `signoff` gatesim group |
| setup and hold, extracted, 5% OCV, `func` and `shift` | no negative slack | lane: setup +0.024 ns (func, slow), hold +0.040 ns (fast), removal +0.134 ns (shift, fast), met; top: setup +0.081 ns (func, slow), hold +0.063 ns (at slow, on a frontend input; +0.170 ns at fast), removal +0.275 ns (shift, fast), met | `signoff` slack group, both levels' runs |
| slew, capacitance, fanout | Liberty's and the SDC's limits | lane 19 of 19 items, top 19 of 19, pass | `signoff` electrical group |
| clock trees | clock-pin slew at most 150 ps (typical), skew at most 0.8 ns | lane: clock-pin slew 61.7 ps, skew 0.450 ns; top: clock-pin slew 105.5 ps, skew 0.296 ns over its own registers; pass | `signoff` clocks group |
| clock insertion from the top's `clk` port, flat | at most 5.1 ns, skew at most 0.8 ns | slow: 4.191 ns, skew 0.673 ns, met; fast: 2.478 ns, skew 0.917 ns, **over** in skew (the frontend's registers at its pin plus a fixed 1.4 ns; every other sink within 0.303 ns), which the check reports and does not judge | `make clock-insertion` (`scripts/flat_timing.py`, sign-off's SPEFs) |
| flat timing across both levels | no negative slack | both modes at both corners pass: worst setup +0.025 ns (func, slow) and hold +0.040 ns (fast; +0.063 ns at slow); across the lane boundary setup +0.935 ns and hold +0.233 ns, met | `make flat-timing` (`scripts/flat_timing.py`, sign-off's SPEFs) |
| antenna, extracted database | no net over the rule | lane and top: pass (the lane's inputs not checked at the top: no antenna data in the abstract) | `signoff` antenna group |
| antenna, the kit's deck made stricter as the sign-off tool's notes give it (probe) | ratio at most 200; up to 220 may stand (the notes) | top GDS: 5 gates marked, 2 of them at up to 220 (a flop of `u_merge` at 201.2 in the top, a gate in the lane cell at 204.5) and **3 over 220**, at 657 to 808, lane gates behind pins where the top's nets meet them (next to `u_lane1/out_i[0]`, `u_lane1/cfg_rdata[9]` and `u_lane0/cfg_addr[2]`; traced only to the nearest pin), not mended | KLayout on the top's `6_final.gds` (not a committed check) |
| static IR drop | 2% top, 1% lane | lane 0.11% (1.29 mV), top 1.48% (17.8 mV), met | `signoff` ir group |
| power on the workload | (reported) | lane 102.1 mW; top 431.8 mW, each lane counted at the 102.1 mW of its own run | `signoff` power group |
| equivalence, RTL match, structure, crossings | pass | both levels pass (top: equiv 6 of 6, rtl 6 of 6, structure 7 of 7, crossings 8 of 8) | `signoff` equiv, rtl, structure and crossings groups |
| DRC and LVS | clean | lane: DRC 0 violations (3 of 3 items, the kit's extra rules included) and LVS 10 of 10, pass; top: LVS 11 of 11, pass; top DRC by `signoff`: no verdict on this machine (`tool:` row); stand-in, the kit's main deck on the top's GDS: front-end rules in deep mode 0 markers (5,194 s), back-end, grid, angle, pin and forbidden-layer rules in deep mode 0 markers outside the black boxes and 24 `metal1_pin_Offgrid` cell markers inside the SRAMs, the kit's own layout (5,818 s), both on 2 threads; its extra rules were not run on this layout (on earlier ones the maximal deck gave no verdict in 3.7 hours in deep mode over the whole GDS, nor in 2.4 hours flat over the top's cell with the lanes left empty), **open** | `signoff` drc and lvs groups; `make kit-drc` decks `front` and `back` for the top (run as `scripts/kit_drc.py` one deck each) |

## Known weaknesses

- The lane is over its size limit (77,952 cells against 54,000; `signoff/pending`). The cause is the architecture: one block per 96 cycles per channel takes about 20 multipliers, a 16-point transform with three 1,024-bit buffers a channel and about 14,600 flops a lane; meeting the limit needs another architecture for the transforms and filter banks.
- The lane's cell count moves by up to 3% between formulations of the same logic, because ABC maps the flattened lane as a whole: seven formulations of the spacing mend gave 77,952 to 80,437 cells (`runs/spacing_arbitration.rst`), and any later change to the lane's RTL can move it as much.
- A late channel's block displaces the other channel's for up to 34 cycles. The late mark's threshold of 16 cycles stands 6 cycles above the wait of the aligned `lag` case (10 cycles); a variant that marked every wait let aligned channels displace each other and raised `lag_cycles` from 240 to 248.
- The committed bench's twelve runs use `TAPS = 6`, the suppressor's value. At 4 and 5 only the lag cases ran (`make taps-probe`, on copies of the RTL and the bench), not `workload`, `tone` and the other runs.
- Mutants that survive sign-off's draw (the lane's and the top's, both draws) are listed in the Verification document with reasoning worked out from the RTL, which is no proof. Inverting `job_end` in the band transforms of channels 2 and 5 is caught by no run tried (`lag` and `jitter`; the other runs were not tried on them).
- The lane's timing closure is done by five post-route ECO rounds on extracted parasitics, not at its source: on this layout the repair stage after global routing ends at setup -0.482 ns, and the routed lane reads -0.038 ns and hold -0.047 ns in the flow's extraction before the rounds. Its hold misses come from the second global-route stage, whose slew and antenna repairs take back what its hold repair gave. The rounds' rules are narrow: hold cells at SRAM inputs, one size up on the last setup paths, leaf clock buffers over a clock-pin slew bar of 0.165 ns at slow (set from two nets of an earlier layout; no pin was over it on this one), hold delay cells on paths that miss setup swapped for smaller ones, and delay cells on `rst_n` for removal in shift mode.
- The fifth lane ECO round is the only place where the flow times the shift mode; every other stage repairs the functional mode alone, and sign-off judges both.
- The lane's tree stage can put leaf buffers far from their registers (on an earlier layout 340 more than 150 um from the middle of their loads, nearly all in `u_transform1`'s gated trees); the third ECO round moves only those over its bar, and the cause in the tree stage is not mended.
- The lane's own tree spreads its register clocks over 0.473 ns at slow in flat timing (its slow view gives insertions of 2.368 to 2.818 ns), which leaves the top 0.327 ns of the 0.8 ns skew limit.
- At the fast corner the flat skew is 0.917 ns, over 0.8: the frontend's registers stand at its clock pin plus the specification's 1.4 ns, a figure that its views give at every corner, while the tree scales with the corner (every other sink comes within 0.303 ns at fast). The clock-insertion check judges the slow corner only and prints the fast one.
- The lane's `scan_out` comes straight from the last flop of each chain, with no register or buffer next to the pins, and the chains are stitched after timing-driven placement, so the scan pins did not follow the chain ends.
- The short nets from the SRAM outputs to their buffers are dont_touch, because repair stops on the SRAM view's output limit (RSZ-0169); the flow's reports list 0.01 pF over the SRAM's `A_DOUT` limit on them, which sign-off's electrical group does not count against the design.
- The lane flow estimates Metal4 and Metal5 at the figures fitted on the top's first route; they were not fitted on the lane's own extraction.
- The top's tree stage sets the trunk of `clk` and its delay chains on placement parasitics, against the insertion that the lane's slow view gives, and does not set them again once routed: it put the lanes' pins at 1.128 to 1.156 ns and the top's registers at 3.760 ns on average (target 3.735 ns); routed, flat at slow the lanes' registers average 3.932 and 3.929 ns in the south lanes and 3.773 and 3.778 ns in the north ones, and the top's registers 4.032 ns, against 3.855 ns over all sinks (`make clock-insertion`). A chain that feeds both registers and the frontend's pin is set by its registers; the frontend's pin buffer is then moved up its branch, which put its pin at 2.360 ns (wanted 2.335).
- The top's trunk has a buffer at the port in the top rows of the column channel, which the floorplan otherwise keeps free of cells: the tree stage stops the channel's placement blockage short of the north edge for it.
- Nets between the top's band of logic and the north lanes cross the column channel, where no cell may stand, unbuffered for up to 2.3 mm; the global-route stage left slews of up to 3.0 ns on them (limit 2.51 ns), which the post-route ECO rounds mend on extracted parasitics (one pin over the limit in the first round's extraction). Sign-off's electrical group passes on the result; the cause, a channel without repeaters, stays.
- The north margin of the top has no rows, so the port buffers of the north-edge pins stand in the channel between the lane rows, 2.2 mm from their pins; the top's ECO upsizes them.
- The top's third ECO round extracts before it routes and therefore takes off every wire that the router might misread (311 nets on this layout) and routes them all again; the fourth round reroutes, with a blockage over each short, any net that the router left shorted to a lane's TopMetal1 strap. Both mend what the router leaves rather than its cause, which was not found.
- The global router keeps only clock nets that drive no sink on the clock layers, so the top's tree stage puts a buffer beside each block's clock pin; the lanes' clock pins are one buffer later than the tree builder balanced them.
- The top's sign-off times the paths between the levels on the lane's timing model and reads port budgets from the mean clock arrival at the top's own registers, so it can pass hold paths that flat timing misses. The sixth ECO round mends those from a flat-timing list of its own inputs at the fast corner (on this layout it found no endpoint under its 0.03 ns margin in either mode); flat hold at slow is judged by `make flat-timing` only.
- The lane abstract carries no antenna data (no `ANTENNAGATEAREA` on its inputs), so sign-off's antenna check skips the lane's inputs at the top. The top's global-route stage puts a diode beside every lane input, every gate a lane drives and every gate the frontend drives (562 on this layout), but the router may join such a diode, and the driver, to a lane pin's trunk only through a higher metal, which only the stricter antenna deck of the sign-off tool's notes shows; it is run as a probe, not as a committed check. On this layout's GDS it marks three gates over 220 (657 to 808) beside lane pins, where the top's trunk meets the lane's gate on Metal2 and the diode joins it only higher up (4,053 s on 4 threads); the top round that mended such gates on an earlier layout (`flow/suppressor/eco7.tcl`) names that layout's pins and is not in the chain, and no round here mends them.
- Sign-off counts each lane at the power of its own run, but the top's static IR drop read 1.48% (17.8 mV) both in a run without the lanes' power (before the lane's run had ended) and with it; we have not looked into whether the drop analysis draws the lanes' current.
- `report_clock_skew` misreads the lane's skew (2.35 ns for a tree whose registers' arrivals spread over 0.65 ns on an earlier layout), so the flow's skew figures come from the registers' arrivals and sign-off.
- The top's `drc` group gives no verdict on this machine, which is the command's doing (a `tool:` row in `signoff/pending`): it leaves the kit's extra rules out only for a design of over 10,000 cells, counts for that the top's own cells with signal pins (5,511 placed cells in all on this layout) and not the four lanes' cells inside the GDS it checks, and then runs those rules flat, one thread a part, over the whole 17 mm2 die (two parts were killed at 20.4 and 19.9 GB on this 47 GB machine; on the lane alone the same parts took 194 minutes of one-thread time). The stand-in (`scripts/kit_drc.py`, `make kit-drc`) runs the kit's decks as the kit ships them: on this layout's GDS front-end rules in deep mode 0 markers (5,194 s), back-end, grid, angle, pin and forbidden-layer rules in deep mode 0 markers outside the black boxes and 24 `metal1_pin_Offgrid` cell markers inside the SRAMs, the kit's own layout (5,818 s), both on 2 threads; its extra rules were not run on this layout (on earlier ones the maximal deck gave no verdict in 3.7 hours in deep mode over the whole GDS, nor in 2.4 hours flat over the top's cell with the lanes left empty). It is not sign-off, and it does not hold the black boxes' abstracts as sign-off does, so a marker inside a macro's box is not counted even where it involves the top's metal. So no single top report holds every check.
- The stamps that decide when a stage reruns hash the RTL by its absolute path, so a checkout at another path reruns every stage once, even with a copied `build/` folder.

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
make lane-final      # the lane to its GDS (this layout at 8 threads: synthesis 3 minutes, placement 12, tree 4, global route 25 and its repair stage 18, detailed route 92, extraction 2.5, ECO rounds 35, 2, 21, 2 and 20 minutes, final stage and GDS 1; about 4 hours in all)
make suppressor-final   # the top to its GDS on the lane's views (this layout at 8 threads: placement 2 minutes, tree 0.5, global route 5, detailed route 8, ECO rounds 12, 9, 11 and under 1 minute for the fourth, fifth and sixth with its flat hold lists, final stage and GDS 0.5)
make signoff         # every level to GDS, signoff on each and our own checks
make four-state scan-flush flat-timing clock-insertion   # our own checks
make kit-drc         # the kit's DRC decks on the top's GDS, standing in for its drc group (front end, back end and extra rules; hours)
python3 model/scenarios.py     # rebuild the bench cases
python3 model/convergence.py   # LMS convergence figures
```

A clean `.ci/run` of commit fecec84 passed here with `make test` at
1,848 s (31 minutes, beside the lane's ECO rounds on 8 threads), over the
20-minute aim: `make test` runs four streams side by side, the top's
mutants and the lane's in one each, the lane through placement with the
early sign-off runs in another, and the model, the benches and the DRC
stand-in's self-test in the last; the bench's `lag` run, which every
mutant run repeats, plays six cases with `P` checked on every block.

`build/` holds every result; it is not committed and may be a link to a
cache folder. `LANE_VIEW_SOURCE=5_1_grt.odb` lets the top go ahead on the
lane's views from global routing while the lane is routed; CI uses the
placed lane's views.
