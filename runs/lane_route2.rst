Lane, second route
==================

The first routed lane missed setup by 0.93 ns and broke electrical limits
at its SRAMs. The causes were in the flow, and this run changes four
things against it, with the RTL of the freeze (which also opens the clock
gate of ``SCRATCH`` in reset).

SRAM read buffers. The SRAM Liberty's output limit reads as 6.4e-14 pF to
the resizer, so nets on SRAM outputs stay dont_touch. With no cell between
pin and read register, placement had left the cells on the synthesis SRAMs'
nets 340 um from their pins on average, and ``A_DOUT[7]`` of
``u_synthesis0`` drove 562 fF at 1.47 ns of slew, with 6.09 ns of
clock-to-output at the slow corner. Global placement now
puts a ``sg13g2_buf_4`` at each of the 320 read pins, and the placement
stage moves it back beside its pin before repair, so only the short stub to
the buffer is left untouched.

Tie cells. The ties of the synthesis SRAMs' BIST inputs ended up to 380 um
from their pins (1.7 ns of slew at the pins). The placement stage moves
every cell that shares a net with one SRAM pin and nothing else back to its
pin: 1,148 ties and read buffers.

Clock fanout. The tree builder left the root buffers of gated clocks with 16
sinks. The tree stage gives each buffer over a fanout of 8 a twin on the
same input that takes half of the sinks (18 buffers).

Rebuffer chains. Timing repair strung up to 51 ``sg13g2_buf_1`` in a row on
a scan input (the 0.93 ns miss). Chains are removed after the repair of the
tree stage (133) and at the start of the second global-route stage (193),
which routes again from scratch, since removing them with routes loaded
crashed the global router twice (``GlobalRouter::removeNet``). The last
repair runs without new buffers. Hold repair at global route now keeps
0.1 ns of margin.

We also tried a timing ECO on the first routed database, in stages of its
own after detailed routing (extraction with the kit's rules, repair, an
incremental global route of the changed nets, then detailed routing in a
new session). Its repair gained little (WNS -0.656 to -0.534 ns on our own
extraction, 380 hold buffers), and its detailed route failed: the router
read back wires that end in an extended point at SRAM and port pins as
diagonals (DRT-1010, 28 nets), and once the 1,654 nets with such ends were
rerouted from their guides it reported 1.1 million violations in its first
iteration. The stages are not in the flow, and the lane has no ECO step.

.. list-table::
   :header-rows: 1

   * - stage
     - first route (commit 61edd75)
     - this run
   * - placement: WNS / TNS (ns), utilization
     - -0.205 / -, 52.4%
     - -0.406 / -1.085, 53%
   * - clock tree: WNS / TNS / hold (ns)
     - -0.187 / -0.521 / +0.058
     - -0.069 / -0.301 / +0.060
   * - global route, after repair: WNS / TNS / hold (ns)
     - -1.223 / -28.8 / +0.060
     - -0.548 / -11.6 / +0.082
   * - area after global route (um2), utilization
     - 2,135,053, 59%
     - 2,147,817, 59%

Detailed routing on 8 threads took 12 minutes for pin access and then came
down from 60,083 violations to 2 within 20 iterations, where it stayed to
the 45th; that run was stopped to land. Run again from the same global
route (flow of commit b768a14, same seed), it reached no violation at the
24th iteration. Antenna checking then found 63 pins on 57 nets over the
limit; three rounds of diodes and detailed routing brought that to 6, 1
and 0 (each round reruns pin access, about 12 minutes). The route stage
took 8,257 s in all; DRC of the route: 0 router violations, 0 antenna
violations.

The two fanout misses that the global route showed (a repair buffer with
21 sinks, a clock buffer with 9) were antenna diodes on their nets, which
sign-off does not count as fanout, and they did not come back.

.. list-table::
   :header-rows: 1

   * - detailed route
     - router violations after each iteration
   * - first route
     - 61,920, 26,621, 24,313, 963, 150, 53, 25, 12, 12, 0
   * - this run, stopped at the 45th iteration
     - 60,083, 25,344, ..., 1,358, 398, 253, ..., 122, 118, 109, ..., 26, 4, ..., 2
   * - this run again
     - 60,083, ..., 1,358, ..., 183, 138, 122, ..., 73, 69, ..., 4, 4, 4, ..., 0 (24th)

Sign-off of the second route
----------------------------

``signoff run signoff/lane.toml`` in four groups (layout and timing, logic,
gatesim, decks), on the routed lane of this run:

.. list-table::
   :header-rows: 1

   * - check
     - first route (commit 61edd75)
     - second route
   * - setup, func/slow (ns)
     - -0.927, 77 endpoints
     - -1.046, 20 endpoints, TNS -4.09
   * - hold, fast (ns)
     - -0.047
     - -0.023, 4 SRAM ``A_DIN`` pins
   * - SRAM output load
     - up to 609 fF against 64 fF
     - passes
   * - slew misses
     - 73 at slow, up to 1.69 ns
     - 7 at slow, up to 0.79 ns (``A_DIN`` of ``u_synthesis0``'s SRAM)
   * - capacitance misses
     -
     - 1, 338 fF against 300 fF
   * - clock fanout
     - 8 gated roots at 16
     - passes
   * - clock-pin slew at typical (ps)
     - 313.8 on 5 pins
     - 191.6 on 25 pins
   * - clock latency mean / skew at slow (ns)
     - 2.81 / 0.77
     - 2.82 / 0.67
   * - gate-level bench (synthesized and routed netlists)
     - 22 of 24, ``apb`` failing
     - passes
   * - power on the workload, IR drop
     - 105.6 mW, 0.14%
     - 104.6 mW, 0.21% (2.56 mV)
   * - DRC, LVS (kit decks; SRAMs as black boxes)
     - clean, clean
     - clean (density not checked; 90 minutes), clean (28 minutes)
   * - placed cells, utilization (sign-off's figure)
     -
     - 102,577, 59.2%

The worst setup path now runs inside ``u_transform1``: a ``sg13g2_buf_1``
from placement repair drives 301 fF at 1.9 ns of slew into
``bin_x_i[7]``, and the path also carries a 0.67 ns hold delay cell on
``engine_job_v``. Setup was -0.548 ns at global route and -1.046 ns
extracted; the lane has no post-route ECO step to mend it.
``scan_in[0]``, ``scan_out[1]`` and ``scan_out[2]`` meet logic with no
buffer, which the electrical check now reports (``scan_out`` comes straight
from the last flop of each chain). The scan flush passes on this netlist (4
chains of 3,640 and 3,639 flops).
