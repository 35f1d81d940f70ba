# Upstream ingress suppressor

The four-lane upstream ingress suppressor of an eight-channel DOCSIS burst
receiver, with the analog team's frontend macro, in IHP SG13G2 at 137.5 MHz.
Each lane (`lane`, hardened once and placed four times) splits two channels
into 16 bands with a polyphase filter bank, scales every band by a complex
gain that a sign-regressor LMS loop adapts on the slicer error, and rebuilds
the channels for the demodulator. The top (`suppressor`) captures the
frontend port, distributes and merges the samples, and holds the APB3
register block with its bridge to the frontend's register port.

**Status: not signed off. RTL frozen. Both levels routed to GDS.** The
RTL, the reference model and the testbench are complete, the bench passes
and coverage is above its limit at both levels, and CI runs coverage. The
RTL is frozen (see the specification, RTL freeze). Both levels now go from
synthesis to GDS with the committed flow: the lane's second route with no
router or antenna violation, the top's first route (four lanes and the
frontend placeholder) likewise. The gate-level bench passes on both
levels' synthesized and routed netlists, and the scan flush on both
routed netlists, and the lane's DRC and LVS are clean. The top's
sign-off passes timing (setup +0.020 ns, hold +0.007 ns), IR drop,
routing, equivalence and crossings; it misses capacitance on the port
buffers of north-edge outputs, and its LVS waits on the lane's own
sign-off. Flat, the clock reaches its last register 5.45 ns after the port
at the slow corner, against 5.1 ns, with 1.23 ns of skew. The lane misses
setup by 1.05 ns on 20 endpoints, hold by 0.023 ns on 4 SRAM inputs, and a
few slew, capacitance and clock-slew limits, and it is far larger than
planned; the top misses its mutant bar. Every open item stands in
`signoff/pending` with its figure.

![Top, first route](runs/suppressor_route.png) ![Lane, second route](runs/lane_route2.png)

## Targets against results

The lane's figures come from its second route, built with the lane flow
and RTL of commit b768a14 (its views with the abstract of commit 1208d8b);
the top's from the top flow of commit bf53959 on those views; sign-off
figures from `signoff run` on those databases. The bench, coverage and
mutant figures come from a clean run of `.ci/run` at commit 1489942. Runs
are listed in `runs/index.rst`; `build/` is not committed.

| target | limit | result | run |
|---|---|---|---|
| throughput (`bench_cycles_per_sample`) | at most 6 cycles a sample | 6, met | bench, `workload` run |
| lag, both channels aligned | at most 288 cycles | 240, met | bench, `lag` run |
| bench | every run passes | 12 of 12 runs; 16 of 16 items (top), 15 of 15 (lane) | `signoff --only lock,design,bench` |
| line and branch coverage | at least 90% each | top 99.85% / 99.10%, lane 99.83% / 99.15%, met | `signoff --only coverage`, in `make test` |
| mutants caught, all modules | at least 85% | lane 29 of 30, met; top 23 of 30 (77%), **missed** | `signoff --only mutants` |
| four-state run, no control output unknown after reset | pass | pass (2,623 `clk` and 979 `pclk` cycles judged) | `make four-state`, RTL of the freeze |
| lane size | at most 54,000 cells (36,000 planned) | 79,055, **missed** | `signoff --only size`, lane synthesis |
| top size | at most 36,000 cells (24,000 planned) | 2,129 logic cells, met | `signoff --only size` |
| die outline | near 3:2 | 3,352.80 x 5,038.74 um (16.9 mm2), 1.503, met | top floorplan |
| lane utilization | 53% +- 2 | 53% at placement, met | lane placement |
| top-logic utilization | 57% +- 3 | 56.9% at placement, met | `scripts/check_floorplan.py`, top placement |
| channels between lanes | at most 40 um | 32.64 um across, 39.90 um between rows, met | `scripts/check_floorplan.py` |
| scan chains | 4 a lane, 4 at the top, 20 at the top's ports | 4 x 3,640 flops a lane; flush passes on both routed netlists, all 20 chains through the top, `reg_sel` and `reg_write` held at 0 | `make scan-flush` |
| detailed route | no violation | lane 0 router and 0 antenna violations (24 iterations, three antenna rounds); top 0 and 0 | lane and top route stages |
| bench on the synthesized and routed netlists | every run passes from three random starts and from all ones | lane and top: pass | `signoff --only gatesim` |
| setup and hold, extracted, 5% OCV, `func` and `shift` | no negative slack | top: setup +0.020 ns, hold +0.007 ns, met; lane: setup -1.046 ns at func/slow (20 endpoints), hold -0.023 ns at fast (4 SRAM `A_DIN` pins), **missed** | `signoff` timing runs |
| slew, capacitance, fanout | Liberty's and the SDC's limits | lane: 7 SRAM-input slews up to 0.79 ns against 0.595, one net 338 fF against 300, three scan ports without a buffer, **missed**; top: 8 pins over capacitance at slow (worst 405.7 fF against 300 on a north-edge output's port buffer), **missed** | `signoff` timing runs |
| clock trees | clock-pin slew at most 150 ps (typical), skew at most 0.8 ns | top: 112 ps, skew 0.32 ns, met; lane: skew 0.67 ns, but slew 191.6 ps on 25 pins, **missed** | `signoff` timing runs |
| clock insertion from the top's `clk` port, flat | at most 5.1 ns, skew at most 0.8 ns | slow: 5.452 ns, skew 1.227 ns, **missed** (the lanes' own trees spread 0.70 ns, lane 3's pin arrives 0.25 ns after the others, the top's registers spread 0.29 ns); fast: 2.599 ns, skew 0.736 ns, met | `make clock-insertion` |
| flat timing across both levels | no negative slack | setup -1.051 ns (func, slow) and hold -0.024 ns (fast), the worst paths are the lanes' own, the same as the lane's sign-off (the top's sign-off times the paths between the levels on the lane's views and passes them), **missed** | `make flat-timing` |
| static IR drop | 2% top, 1% lane | top 1.52% (18.3 mV), lane 0.21% (2.56 mV), met | `signoff` layout runs |
| power on the workload | (reported) | top 23.9 mW with the lanes as their Liberty states them; lane 104.6 mW | `signoff` layout runs |
| equivalence, RTL match, structure, crossings | pass | both levels pass | `signoff --only logic` |
| DRC and LVS | clean | lane: DRC and LVS pass (the SRAMs black boxes; density not checked), met; top: the DRC run errored (the machine's memory: the maximal deck killed at 22.5 GB), and its finished tables hold 6 Via3 violations at the frontend's VDD stubs and 20,480 `metal1_pin_Offgrid` markers; LVS 11 of 12 items, the lane macro taken as not shown clean until the lane passes its own sign-off, **open** | `signoff --only decks` |

## Known weaknesses

- The lane's `scan_out` comes straight from the last flop of each chain, with no register or buffer next to the pins, and the chains are stitched after timing-driven placement, so the scan pins did not follow the chain ends; sign-off's electrical check now reports three of these ports.
- The short nets from the SRAM outputs to their buffers are dont_touch, because repair stops on the SRAM view's output limit (RSZ-0169).
- There is no post-route ECO step: the one tried on the first routed lane failed in detailed routing (see `runs/lane_route2.rst`), so the lane's last setup and hold misses stand.
- The lane abstract carries no antenna data (no `ANTENNAGATEAREA` on its inputs), so sign-off's antenna check skips the lane's inputs at the top, and the top puts no diodes beside them.
- The north margin of the top has no rows, so the port buffers of the north-edge pins stand in the channel between the lane rows, 2.2 mm from their pins; the capacitance misses at the top come from there.
- The lane's own tree takes 2.3 ns and spreads its registers over 0.7 ns at the slow corner, so the flat design misses 5.1 ns of insertion and 0.8 ns of skew there even though the top's registers spread only 0.29 ns.
- `report_clock_skew` misreads the lane's skew (2.35 ns for a tree whose registers' arrivals spread over 0.65 ns), so the flow's skew figures come from the registers' arrivals and sign-off.
- The top's DRC needs more memory than this machine had free: the kit's maximal deck was killed at 22.5 GB even with two jobs, beside the lane's decks and flat timing, so the top's DRC has no verdict; it needs a run on its own.
- The frontend's `VDD` stubs leave Via3 cuts that break V3.a and V3.b (6 in the main deck's tables), where they cross a `VSS` strap and where they land on their own strap.
- CI takes 41 minutes, against the 20 we aim at.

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
make lane-final      # the lane to its GDS (about three hours on 8 threads)
make suppressor-final   # the top to its GDS on the lane's views (about 15 minutes on 6 threads)
make signoff         # every level to GDS, signoff on each and our own checks
make four-state scan-flush flat-timing clock-insertion   # our own checks
python3 model/scenarios.py     # rebuild the bench cases
python3 model/convergence.py   # LMS convergence figures
```

`.ci/run` took 41 minutes in a clean clone here (commit 1489942, 8
threads and 12 jobs, beside the top's DRC run), of which 24 went to the
mutants of both levels and 4 to the bench and coverage, so it is well over
the 20 minutes we aim at.

`build/` holds every result; it is not committed and may be a link to a
cache folder. `LANE_VIEW_SOURCE=5_1_grt.odb` lets the top go ahead on the
lane's views from global routing while the lane is routed; CI uses the
placed lane's views.
