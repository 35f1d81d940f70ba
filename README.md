# Upstream ingress suppressor

The four-lane upstream ingress suppressor of an eight-channel DOCSIS burst
receiver, with the analog team's frontend macro, in IHP SG13G2 at 137.5 MHz.
Each lane (`lane`, hardened once and placed four times) splits two channels
into 16 bands with a polyphase filter bank, scales every band by a complex
gain that a sign-regressor LMS loop adapts on the slicer error, and rebuilds
the channels for the demodulator. The top (`suppressor`) captures the
frontend port, distributes and merges the samples, and holds the APB3
register block with its bridge to the frontend's register port.

**Status: not signed off.** The RTL, the reference model and the testbench
are complete, the bench passes and coverage is above its limit at both
levels. The lane is routed to its GDS with no router or antenna violation,
and its sign-off runs pass the logic, layout, power, DRC and LVS checks but miss
setup by 0.93 ns, hold by 0.05 ns and several electrical limits around its
SRAMs. The top is placed and has a clock tree, but its global route still
overflows and its clock insertion misses the 5.1 ns target, so none of the
top's layout checks has run. The lane is far larger than planned, and the
top misses its mutant bar. Every open item stands in `signoff/pending`
with its figure.

![Lane, routed](runs/lane_route.png)

## Targets against results

The figures come from the flow, RTL and bench of commit 61edd75, run on
this machine: the lane from synthesis to sign-off, and the top to its
clock tree, first on the lane's views from global routing
(`LANE_VIEW_SOURCE=5_1_grt.odb`), then on the routed lane's views. The
RTL and the bench have not changed since. Runs are listed in `runs/index.rst`; `build/` is not committed.

| target | limit | result | run |
|---|---|---|---|
| throughput (`bench_cycles_per_sample`) | at most 6 cycles a sample | 6, met | bench, `workload` run |
| lag, both channels aligned | at most 288 cycles | 240, met | bench, `lag` run |
| bench | every run passes | 12 of 12 runs, 16 of 16 items | `signoff --only lock,design,bench` |
| line and branch coverage | at least 90% each | top 99.85% / 99.10%, lane 99.83% / 99.15%, met | `signoff --only coverage` |
| mutants caught, all modules | at least 85% | lane 29 of 30, met; top 23 of 30 (77%), **missed** | `signoff --only mutants` |
| four-state run, no control output unknown after reset | pass | pass (2,623 `clk` and 979 `pclk` cycles judged) | `make four-state` |
| lane size | at most 54,000 cells (36,000 planned) | 79,055, **missed** | `signoff --only size`, lane synthesis |
| top size | at most 36,000 cells (24,000 planned) | 2,243, met | `signoff --only size` |
| die outline | near 3:2 | 3,352.80 x 5,038.74 um (16.9 mm2), 1.503, met | top floorplan |
| lane utilization | 53% +- 2 | 52.4% at placement, met | `scripts/check_floorplan.py`, lane placement with scan chains |
| top-logic utilization | 57% +- 3 | 57.6% at placement, met | `scripts/check_floorplan.py`, top placement |
| channels between lanes | at most 40 um | 32.64 um across, 37.80 um between rows, met | `scripts/check_floorplan.py` |
| placed timing, slow corner, scan and clock gates in | WNS no worse than -0.36 ns | lane -0.205 ns, top +0.017 ns, met | placement of both levels |
| scan chains | 4 a lane, 4 at the top, 20 at the top's ports | 4 x 3,640 flops a lane; top 251, 251, 250 (`clk`), 135 (`pclk`); flush passes on the placed netlists | `flow/scan_stitch.tcl`, `scripts/scan_flush.py` |
| lane timing after the tree, slow corner | met at sign-off | WNS -0.187 ns, TNS -0.521 ns, hold +0.058 ns (placement parasitics) | lane clock tree |
| lane timing at global route | met at sign-off | WNS -1.223 ns, TNS -28.8 ns, hold +0.060 ns, no overflow | lane global route |
| lane clock skew at its registers | at most 0.8 ns | 0.77 ns at the slow corner, extracted, met | `signoff` timing run |
| clock insertion from the top's `clk` port | at most 5.1 ns, skew at most 0.8 ns | top registers 3.24 to 7.15 ns after the top's tree on the routed lane's views (3.80 to 8.55 ns on its views from global routing), **missed** | top clock tree |
| lane routing and antennas | no violation | routed with 0 router violations and 0 antenna violations; `signoff` routing and antenna pass | lane detailed route, `signoff` layout run |
| lane DRC and LVS (kit decks) | clean | DRC and LVS pass on the lane's GDS (72 and 27 minutes) | `signoff` decks run |
| bench on the lane's synthesized and routed netlists | every run passes from three random starts and from all ones | 22 of 24 items; the `apb` run fails from two random starts on the top's `SCRATCH` after reset, **missed** | `signoff --only gatesim` |
| lane setup and hold, extracted, 5% OCV, `func` and `shift` | no negative slack | setup -0.927 ns at slow (77 endpoints), hold -0.047 ns at fast (5 SRAM inputs), **missed** | `signoff` timing run |
| lane slew, capacitance, fanout | Liberty's and the SDC's limits | SRAM outputs up to 609 fF against 64 fF, slews on SRAM inputs up to 1.69 ns, 8 gated-clock roots at fanout 16, **missed** | `signoff` timing run |
| lane clock tree | clock-pin slew at most 150 ps (typical) | latency 2.81 ns mean, skew 0.77 ns, port skew 0.39 ns; slew 314 ps on 5 pins, **missed** | `signoff` timing run |
| lane static IR drop | at most 1% | 0.14% (1.67 mV) at 105.6 mW on the workload | `signoff` layout run |
| lane equivalence, RTL match, structure, crossings | pass | pass | `signoff` logic run |
| lane scan flush on the routed netlist | every chain shifts | 4 chains of 3,640 and 3,639 flops pass | `make scan-flush-lane` |
| lane views for the top | LEF with the TopMetal1 straps as drawn, Liberty one corner a session | written from the routed lane; insertion 2.32, 1.48 and 1.02 ns at the slow, typical and fast corners | `make lane-views` |
| top routing and sign-off | `signoff` passes | not reached: global routing still overflows after the tree | top clock tree |
| flat timing across both levels | no negative slack | not run: needs the routed top | |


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
make test            # what CI runs: model self-test, bench and mutants, lane to placement, early sign-off, floorplan check
make place           # both levels through placement
make lane-final      # the lane to its GDS (about two hours on 8 threads)
make suppressor-final
make signoff         # every level to GDS, signoff on each and our own checks (the top does not reach GDS yet)
make four-state scan-flush flat-timing clock-insertion   # our own checks
python3 model/scenarios.py     # rebuild the bench cases
python3 model/convergence.py   # LMS convergence figures
```

`.ci/run` took 42 minutes in a clean clone here (commit 1d55fda, 8
threads and 12 jobs), of which 23 went to the mutants of both levels, so it
is well over the 20 minutes we aim at.

`build/` holds every result; it is not committed and may be a link to a
cache folder. `LANE_VIEW_SOURCE=5_1_grt.odb` lets the top go ahead on the
lane's views from global routing while the lane is routed; CI uses the
placed lane's views.
