# Upstream ingress suppressor

The four-lane upstream ingress suppressor of an eight-channel DOCSIS burst
receiver, with the analog team's frontend macro, in IHP SG13G2 at 137.5 MHz.
Each lane (`lane`, hardened once and placed four times) splits two channels
into 16 bands with a polyphase filter bank, scales every band by a complex
gain that a sign-regressor LMS loop adapts on the slicer error, and rebuilds
the channels for the demodulator. The top (`suppressor`) captures the
frontend port, distributes and merges the samples, and holds the APB3
register block with its bridge to the frontend's register port.

**Status: not signed off. RTL frozen. Both levels routed to GDS.**
**Latest pass (`runs/lane_eco.rst`), not yet signed off:** the lane's
timing views were about 0.9 ns fast at slow (timed from the extraction
in memory) and now read back sign-off's scaled SPEF; the lane has a
post-route ECO in its chain (flow extraction: setup -0.005 ns, hold
-0.017 ns, SRAM slews and scan-port buffers mended); the top was rebuilt
on the corrected views (flow extraction: setup +0.068 ns, hold +0.040 ns).
Sign-off, flat timing, clock insertion and the scan flush were not run on
this pair; the figures below are from the previous pair. The
RTL, the reference model and the testbench are complete, the bench passes
and coverage is above its limit at both levels, and CI runs coverage. The
RTL is frozen (see the specification, RTL freeze). Both levels go from
synthesis to GDS with the committed flow. The top is now built on the
views of the lane's third route (four lanes, the frontend placeholder,
four post-route ECO rounds) and passes every sign-off group that has run
on it but levels and record: timing (setup +0.169 ns, hold +0.041 ns),
electrical, antenna, clocks, IR drop, routing, equivalence, crossings,
gatesim and LVS; its mutants meet the bar (26 of 30), and its DRC had no
verdict when these figures were committed. The lane's third route misses
setup by 0.148 ns on 4 endpoints, hold by 0.050 ns on 6 SRAM inputs, slew
on 2 SRAM inputs, clock-pin slew on 2 pins (153 ps against 150) and buffers
on 4 scan ports, and it is far larger than planned. Flat, across both
levels, setup misses by 0.148 ns (the lane's own paths) and by 0.042 ns on
one path from a lane to the top that the top's sign-off passes on the
lane's views; the clock's insertion and skew limits are missed at the slow
corner. Every open item stands in `signoff/pending` with its figure.

![Top, on the lane's third route](runs/suppressor_route4.png) ![Lane, third route](runs/lane_route3.png)

## Targets against results

The lane's figures come from its third route, built with the lane flow
of commit 9886208 and the RTL of the freeze (built again from commit
9628ab7 with the same figures, `runs/top_route4.rst`). The top's come
from its route with four ECO rounds, the top flow of commit 69f4fca, built
on that lane's views; the flat figures, the scan flush and the top's
levels item are from that pair. Sign-off figures come from `signoff run`
on those databases. The bench coverage figures come from the top's
sign-off run on the bench of commit bd59088, and the mutant counts from
`signoff --only mutants` runs on that bench, the last in a clean
`.ci/run` of commit 69f4fca. Runs are listed in `runs/index.rst`; `build/` is not
committed.

| target | limit | result | run |
|---|---|---|---|
| throughput (`bench_cycles_per_sample`) | at most 6 cycles a sample | 6, met | bench, `workload` run |
| lag, both channels aligned | at most 288 cycles | 240, met | bench, `lag` run |
| bench | every run passes | 12 of 12 runs; 16 of 16 items (top), 15 of 15 (lane) | `signoff --only lock,design,bench` |
| line and branch coverage | at least 90% each | top 99.85% / 99.10%, lane 99.83% / 99.15%, met | `signoff --only coverage`, in `make test` |
| mutants caught, all modules | at least 85% | lane 29 of 30, met; top 26 of 30 (86.7%; 17 of 20 in control logic against 70%), met | `signoff --only mutants` |
| four-state run, no control output unknown after reset | pass | pass (2,623 `clk` and 979 `pclk` cycles judged) | `make four-state`, RTL of the freeze |
| lane size | at most 54,000 cells (36,000 planned) | 79,055, **missed** | `signoff --only size`, lane synthesis |
| top size | at most 36,000 cells (24,000 planned) | 2,129 logic cells, met | `signoff --only size` |
| die outline | near 3:2 | 3,352.80 x 5,038.74 um (16.9 mm2), 1.503, met | top floorplan |
| lane utilization | 53% +- 2 | 54% at placement (third route), met | lane placement |
| top-logic utilization | 57% +- 3 | 56.9% at placement, met | `scripts/check_floorplan.py`, top placement |
| channels between lanes | at most 40 um | 32.64 um across, 39.90 um between rows, met | `scripts/check_floorplan.py` |
| scan chains | 4 a lane, 4 at the top, 20 at the top's ports | one chain of 3,640 flops and three of 3,639 a lane; flush passes on the lane's third route and on the top's route after its fourth ECO round, all 20 chains through the top, `reg_sel` and `reg_write` held at 0 | `make scan-flush` |
| detailed route | no violation | lane 0 router and 0 antenna violations (17 iterations, three antenna rounds); top 0 router violations and 0 antenna nets after the fourth ECO round (the third round's router had left one short, which the fourth reroutes) | lane route and top ECO stages |
| bench on the synthesized and routed netlists | every run passes from three random starts and from all ones | lane and top: pass | `signoff --only gatesim` |
| setup and hold, extracted, 5% OCV, `func` and `shift` | no negative slack | top: setup +0.169 ns, hold +0.041 ns, met; lane: setup -0.148 ns at func/slow (4 endpoints, TNS -0.254 ns), hold -0.050 ns at fast (6 SRAM address and data inputs) and -0.033 ns at typical, **missed** | `signoff` timing runs |
| slew, capacitance, fanout | Liberty's and the SDC's limits | lane: 2 SRAM-input slews, 0.635 and 0.600 ns against 0.595, and four scan ports without a buffer, **missed**; top: pass | `signoff` timing runs |
| clock trees | clock-pin slew at most 150 ps (typical), skew at most 0.8 ns | top: 100.9 ps, registers at the ports within 0.139 ns of their mean (func), met; lane: slew 152.96 ps on 2 pins, **missed** | `signoff` timing runs |
| clock insertion from the top's `clk` port, flat | at most 5.1 ns, skew at most 0.8 ns | slow: 5.992 ns, skew 0.977 ns, **missed** (the top's registers at 5.06 to 5.40 ns, the lanes' at 5.21 to 5.99 ns, each lane's own tree spreading its registers over 0.62 ns; every sink about 0.6 ns later than on the previous pair, not yet traced); fast: 3.086 ns, skew 0.790 ns, met | `make clock-insertion` |
| flat timing across both levels | no negative slack | setup -0.148 ns (func, slow; the lanes' own paths, as the lane's sign-off) and -0.042 ns on one path from lane 2 to a clock gate in the top's merge stage, which the top's sign-off passes on the lane's timing model; hold -0.051 ns at fast and -0.001 ns at slow (the lanes' own SRAM inputs), **missed** | `make flat-timing` |
| antenna, extracted database | no net over the rule | lane and top: pass (the lane's inputs not checked at the top: no antenna data in the abstract) | `signoff` antenna runs |
| static IR drop | 2% top, 1% lane | top 1.56% (18.7 mV), lane 0.24% (2.87 mV), met | `signoff` layout runs |
| power on the workload | (reported) | top 444.6 mW, each lane counted at the 105.1 mW of its own run; lane 105.1 mW | `signoff` layout runs |
| equivalence, RTL match, structure, crossings | pass | both levels pass | `signoff --only logic` |
| DRC and LVS | clean | lane: DRC (862 rules) and LVS pass on the third route (the SRAMs black boxes; density not checked), met; top: LVS passes after the fourth ECO round, met; DRC with the kit's main rules (its extra rules left out, as at a release): no verdict; 35 minutes into the run on this GDS the wells, front-end and back-end parts and four of six other parts had found nothing, and the latch-up part and one part of 179 further rules were still running, **open** | whole lane run, `signoff --only lvs`, `--only drc` |

## Known weaknesses

- The lane's `scan_out` comes straight from the last flop of each chain, with no register or buffer next to the pins, and the chains are stitched after timing-driven placement, so the scan pins did not follow the chain ends; sign-off's electrical check reports four scan ports on the third route (`scan_in[0]` to `scan_in[2]` and `scan_out[1]`).
- The short nets from the SRAM outputs to their buffers are dont_touch, because repair stops on the SRAM view's output limit (RSZ-0169).
- Superseded by `runs/lane_eco.rst` (the ECO is now in the lane's chain, and the cause was an extraction in the same session rewriting the wires): the lane's post-route ECO stage (`make lane-eco`) was not in its chain. It repairs on extraction that matches sign-off's, but its reroute has to recompute every pin access point (without that, the router stops with DRT-1010 at the SRAM pins), moves almost every wire, and left the second-route lane worse (setup -0.814 ns with TNS -16.1 ns, against -1.046 and -4.09; see `runs/eco.rst`). The third route's small setup, hold, slew and clock-slew misses therefore stand.
- The lane flow estimates Metal4 and Metal5 at the figures fitted on the top's first route; they were not fitted on the lane's own extraction.
- The lane's hold misses come from its second global-route stage: hold repair there reached its 0.1 ns margin, and the slew repair and antenna repair after it took that back (`runs/top_route4.rst`). The lane flow was not changed for this, so that the top could be built on views already signed off.
- The top's sign-off times the paths between the levels on the lane's timing model, and passes them, but flat timing finds one such path 0.042 ns short (`u_lane2/u_egress.out_valid` to a clock gate in `u_merge`, behind a `sg13g2_nor3_1` at 1.83 ns of slew). The top flow repairs against the model too, so it cannot see that path.
- The top's third ECO round ran its router to the 64-iteration limit and left one net shorted to a lane's TopMetal1 strap; the fourth round (`flow/suppressor/eco4.tcl`) reroutes such nets with a blockage over each short. It mends what the router leaves rather than the cause, which was not found.
- The global router keeps only clock nets that drive no sink on the clock layers, so the top's tree stage now puts a buffer beside each block's clock pin; the lanes' clock pins are one buffer later than the tree builder balanced them (`runs/top_route4.rst`).
- Sign-off now counts each lane at the 105.1 mW of its own run (444.6 mW at the top, against 23.9 mW before), but the top's static IR drop read the same 1.56% (18.7 mV) as before; we have not looked into whether the drop analysis draws the lanes' current.
- The lane abstract carries no antenna data (no `ANTENNAGATEAREA` on its inputs), so sign-off's antenna check skips the lane's inputs at the top. The top now puts a diode beside every lane input and every gate a lane drives (518), but no deck has checked them: the kit's stricter antenna deck was not run.
- The north margin of the top has no rows, so the port buffers of the north-edge pins stand in the channel between the lane rows, 2.2 mm from their pins; the top's ECO upsizes them (its third round every buffer over three quarters of its limit), since rerouting those 2.25 mm nets moved their load by up to 17%.
- The lane's own tree takes 2.3 ns and spreads its registers over 0.7 ns at the slow corner, so the flat design misses 5.1 ns of insertion and 0.8 ns of skew there even though the top's registers spread only 0.29 ns; it needs a new lane tree. Two scratch runs of the tree stage (`-balance_levels`, and the clock wire estimated at upper-layer figures) did not narrow the spread (`runs/lane_route3.rst`).
- `report_clock_skew` misreads the lane's skew (2.35 ns for a tree whose registers' arrivals spread over 0.65 ns), so the flow's skew figures come from the registers' arrivals and sign-off.
- The top's DRC has no verdict. On this route, 35 minutes into the run, every part but two had found nothing; the kit's latch-up rules (LU.c, LU.c1) and one part of 179 further rules run flat on one thread over the 17 mm2 die and were still running when these figures were committed. On the route before, the latch-up part had not ended after more than two hours. The kit's extra rules are left out (`decks.extra_rules = false`), as a release of over 10,000 cells leaves them out; on the first route they were killed by the machine's memory at 22.5 GB.
- The frontend stubs' Via3 cuts are now kept 0.22 um from the rails' Via3 arrays; the back-end deck, which holds the Via3 rules, found nothing on the third route.
- On the first route the kit's deck marked 1,024 `metal1_pin_Offgrid` places in each SRAM instance (20,480 at the top), all inside the kit's SRAM layout. On the third route the back-end deck, which runs that rule, found none; we have not looked into why the two runs differ.
- CI takes 41 to 53 minutes against the 20 we aim at: a clean `.ci/run` of commit 69f4fca passed in 2,860 s on this machine beside the top's DRC and flat checks (`make test` 2,856 s, the top's mutants 1,061 s, 26 of 30), one of commit 9628ab7 in 2,461 s earlier the same day; later commits change documents only.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`specification.rst`), ports and registers (`interface.rst`), lane unit interfaces, floorplan, reference model, verification plan and results, design review |
| `rtl/` | SystemVerilog of both levels, one module per file; `lane_pkg.sv` is generated by `model/coefficients.py` |
| `model/` | bit-exact reference model (Python, NumPy), coefficient generator, convergence study, case generator |
| `tb/` | self-checking top-level testbench and the frontend's simulation model |
| `tests/cases/` | bench cases written by `model/scenarios.py` |
| `views/frontend/` | frontend macro LEF and Liberty (generated by `make_views.py`), placeholder GDS script |
| `flow/` | synthesis settings (ORFS), our own Tcl stages from floorplan to GDS, scan stitching, constraints by mode for each level |
| `signoff/` | sign-off configuration of each level, locked limits, open items (`pending`) |
| `scripts/` | our own checks that `signoff` does not make (floorplan and utilization, scan flush, four-state run, flat timing, clock insertion and skew) and the layout picture |
| `runs/` | table of runs, a record of each run that decided something, layout pictures |

## Tools

The project needs the machine's `signoff` command (the sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD, OpenSTA
and Yosys (with its built-in `read_slang`), Verilator 5, Icarus Verilog,
KLayout, Python 3 with NumPy and pytest, and the IHP SG13G2 kit in
`$PDK_ROOT`. `.ci/run` installs the Python packages and checks that the
tools are there.

## Use

```
make test            # what CI runs: model self-test, bench, coverage and mutants, lane to placement, early sign-off, floorplan check
make place           # both levels through placement
make lane-final      # the lane to its GDS (2.5 hours on 8 threads here, 6,053 s of it in detailed routing, plus about 25 minutes of ECO)
make suppressor-final   # the top to its GDS on the lane's views (1.9 hours on 8 threads here, 4,840 s of it in the third ECO round)
make signoff         # every level to GDS, signoff on each and our own checks
make four-state scan-flush flat-timing clock-insertion   # our own checks
python3 model/scenarios.py     # rebuild the bench cases
python3 model/convergence.py   # LMS convergence figures
```

`.ci/run` took 41 minutes in a clean clone here (commit 6c5953d, 2,457 s,
8 threads and 12 jobs, beside the top's DRC run and flat checks), of which
about 23 went to the mutants of both levels (the top's 998 s), so it is
well over the 20 minutes we aim at.

`build/` holds every result; it is not committed and may be a link to a
cache folder. `LANE_VIEW_SOURCE=5_1_grt.odb` lets the top go ahead on the
lane's views from global routing while the lane is routed; CI uses the
placed lane's views.
