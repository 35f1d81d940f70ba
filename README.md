# Upstream ingress suppressor

The four-lane upstream ingress suppressor of an eight-channel DOCSIS burst
receiver, with the analog team's frontend macro, in IHP SG13G2 at 137.5 MHz.
Each lane (`lane`, hardened once and placed four times) splits two channels
into 16 bands with a polyphase filter bank, scales every band by a complex
gain that a sign-regressor LMS loop adapts on the slicer error, and rebuilds
the channels for the demodulator. The top (`suppressor`) captures the
frontend port, distributes and merges the samples, and holds the APB3
register block with its bridge to the frontend's register port.

**Status: not signed off. RTL frozen.** The RTL, the reference model and
the testbench are complete, the bench passes and coverage is above its
limit at both levels, and CI now runs coverage as well. The RTL is frozen
(see the specification, RTL freeze); its last change opened the clock gate
of `SCRATCH` in reset. The lane's flow now puts buffers at its SRAM
outputs and its tie cells back at their SRAM pins, splits clock buffers to
the fanout limit and removes chains of repair buffers. Its second route
was still in detailed routing at this commit (2 router violations left
after 45 iterations), so the sign-off figures below are those of the
first route, which passed the logic,
layout, power, DRC and LVS checks but missed setup by 0.93 ns, hold by
0.05 ns and several electrical limits around its SRAMs. The changes aim at
exactly those misses. The top's global route now nearly converges (37 overflows
after 50 rounds, where it did not converge before), but it is not routed,
its clock insertion misses the 5.1 ns target further than before, and none
of its layout checks has run. The lane is far larger than planned, and the
top misses its mutant bar. Every open item stands in `signoff/pending`
with its figure.

![Lane, first route](runs/lane_route.png)

## Targets against results

The lane's figures come from the flow and RTL of commit b768a14 (the lane
from synthesis through its second global route and into detailed routing), the top's from the flow
of commit 1b5a53a (the top to its global route, on the first routed lane's
views), and the bench, coverage and mutant figures from a clean run of
`.ci/run` at commit b768a14. Where a row names the first route, its figure
comes from commit 61edd75 and has not been measured again. Runs are listed
in `runs/index.rst`; `build/` is not committed.

| target | limit | result | run |
|---|---|---|---|
| throughput (`bench_cycles_per_sample`) | at most 6 cycles a sample | 6, met | bench, `workload` run |
| lag, both channels aligned | at most 288 cycles | 240, met | bench, `lag` run |
| bench | every run passes | 12 of 12 runs; 16 of 16 items (top), 15 of 15 (lane) | `signoff --only lock,design,bench` |
| line and branch coverage | at least 90% each | top 99.85% / 99.10%, lane 99.83% / 99.15%, met | `signoff --only coverage`, in `make test` |
| mutants caught, all modules | at least 85% | lane 29 of 30, met; top 23 of 30 (77%), **missed** | `signoff --only mutants` |
| four-state run, no control output unknown after reset | pass | pass (2,623 `clk` and 979 `pclk` cycles judged) | `make four-state`, commit 61edd75 |
| lane size | at most 54,000 cells (36,000 planned) | 79,055, **missed** | `signoff --only size`, lane synthesis |
| top size | at most 36,000 cells (24,000 planned) | 2,243, met | `signoff --only size` |
| die outline | near 3:2 | 3,352.80 x 5,038.74 um (16.9 mm2), 1.503, met | top floorplan |
| lane utilization | 53% +- 2 | 53% at placement, met | lane placement |
| top-logic utilization | 57% +- 3 | 60.3% at placement, **missed** by 0.3 points, since the column channel was closed to cells | `scripts/check_floorplan.py`, top placement |
| channels between lanes | at most 40 um | 32.64 um across, 39.90 um between rows, met | `scripts/check_floorplan.py` |
| scan chains | 4 a lane, 4 at the top, 20 at the top's ports | 4 x 3,640 flops a lane; top 251, 251, 250 (`clk`), 135 (`pclk`); flush passes on the placed netlists and the first routed lane | `flow/scan_stitch.tcl`, `scripts/scan_flush.py` |
| lane timing after the tree, slow corner | met at sign-off | WNS -0.069 ns, TNS -0.301 ns, hold +0.060 ns (placement parasitics) | lane clock tree |
| lane timing at global route | met at sign-off | WNS -0.548 ns, TNS -11.6 ns, hold +0.082 ns, no overflow (first route: -1.223 ns, -28.8 ns) | lane global route, second stage |
| lane detailed route, second route | no violation | not finished at this commit: 2 router violations left after 45 iterations (first route: 0 violations, 0 antenna violations, DRC and LVS clean in 72 and 27 minutes) | lane detailed route |
| bench on the lane's synthesized and routed netlists | every run passes from three random starts and from all ones | first route: 22 of 24 items, the `apb` run failing from two random starts on the top's `SCRATCH` after reset, **missed**; the RTL fix has not been run on the netlists yet | `signoff --only gatesim`, commit 61edd75 |
| lane setup and hold, extracted, 5% OCV, `func` and `shift` | no negative slack | first route: setup -0.927 ns at slow (77 endpoints), hold -0.047 ns at fast (5 SRAM inputs), **missed**; second route not yet signed off | `signoff` timing run, commit 61edd75 |
| lane slew, capacitance, fanout | Liberty's and the SDC's limits | first route: SRAM outputs up to 609 fF against 64 fF, slews on SRAM inputs up to 1.69 ns, 8 gated-clock roots at fanout 16, **missed**; at the second global route SRAM outputs load at most 30 fF, but a repair buffer drives 21 sinks and a clock buffer 9 | `signoff` timing run, commit 61edd75; lane global route |
| lane clock tree | clock-pin slew at most 150 ps (typical), skew at most 0.8 ns | first route: latency 2.81 ns mean, skew 0.77 ns, port skew 0.39 ns; slew 314 ps on 5 pins, **missed** | `signoff` timing run, commit 61edd75 |
| lane static IR drop | at most 1% | first route: 0.14% (1.67 mV) at 105.6 mW on the workload, met | `signoff` layout run, commit 61edd75 |
| lane equivalence, RTL match, structure, crossings | pass | first route: pass | `signoff` logic run, commit 61edd75 |
| lane scan flush on the routed netlist | every chain shifts | first route: 4 chains of 3,640 and 3,639 flops pass | `make scan-flush-lane`, commit 61edd75 |
| lane views for the top | LEF with the TopMetal1 straps as drawn, Liberty one corner a session | from the first route; insertion 2.32, 1.48 and 1.02 ns at the slow, typical and fast corners; the LEF merges the straps into three blockages, which the top removes when it reads it | `make lane-views`, commit 61edd75 |
| clock insertion from the top's `clk` port | at most 5.1 ns, skew at most 0.8 ns | top registers 4.05 to 9.68 ns after the top's tree on the first routed lane's views (3.24 to 7.15 ns before the global-route changes), **missed** | top clock tree |
| top global route | no overflow | 37 after 50 rounds, **missed** (no convergence before) | top global route |
| top routing and sign-off | `signoff` passes | not reached: global routing still overflows | |
| flat timing across both levels | no negative slack | not run: needs the routed top | |

## Known weaknesses

- The lane's `scan_out` comes straight from the last flop of each chain, with no register next to the pins, and the chains are stitched after timing-driven placement, so the scan pins did not follow the chain ends.
- The short nets from the SRAM outputs to their buffers are dont_touch, because repair stops on the SRAM view's output limit (RSZ-0169).
- The lane abstract merges its TopMetal1 straps into three blockages; the top reads a copy with that obstruction removed, made at its floorplan stage.
- There is no post-route ECO step: the one tried on the first routed lane failed in detailed routing (see `runs/lane_route2.rst`).
- `report_clock_skew` misreads the lane's skew (2.35 ns for a tree whose registers' arrivals spread over 0.65 ns), so the flow's skew figures come from the registers' arrivals and sign-off.
- CI takes 39 minutes, against the 20 we aim at.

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
make lane-final      # the lane to its GDS (about two hours on 8 threads)
make suppressor-final
make signoff         # every level to GDS, signoff on each and our own checks (the top does not reach GDS yet)
make four-state scan-flush flat-timing clock-insertion   # our own checks
python3 model/scenarios.py     # rebuild the bench cases
python3 model/convergence.py   # LMS convergence figures
```

`.ci/run` took 39 minutes in a clean clone here (commit b768a14, 8
threads and 12 jobs), of which 23 went to the mutants of both levels and 4
to the bench and coverage, so it is well over the 20 minutes we aim at.

`build/` holds every result; it is not committed and may be a link to a
cache folder. `LANE_VIEW_SOURCE=5_1_grt.odb` lets the top go ahead on the
lane's views from global routing while the lane is routed; CI uses the
placed lane's views.
