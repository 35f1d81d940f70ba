Lane SRAM columns on the core edges
===================================

RTL of commit f44dc1a (two transform engines), lane flow at 8 threads.

Cause
-----

On the lane of the spacing fix (record of the spacing fix), the first
global route read -4.323 ns of setup where the tree stage had read
-0.238 ns on placement parasitics. A session of its own (not committed:
the tree-stage database, ``global_route`` with the stage's layer
adjustments, then ``report_checks`` with capacitance and slew) showed
why. The worst path, into ``u_gain.stage2_sum_q[10]``, ran through three
nets of 0.23, 0.28 and 0.38 pF, each behind a single-size gate
(``sg13g2_inv_2``, ``sg13g2_and2_1``, ``sg13g2_buf_1``, up to 1.7 ns a
stage). Their drivers and loads stood on both sides of the two synthesis
SRAMs, which stood back to back in the middle of the lane's north half
(x 821 to 960 um, y 1,571 to 2,355 um)::

   _189956_ (inv_2)   x  797 um   ->  _190006_   x  993 um
   _306702_ (and2_1)  x  988 um   ->  _306712_   x  791 um

The shared gain logic (``u_gain``) serves both channel columns and the
gains SRAM above them, so placement spread it on both sides of that wall,
which only Metal5 crosses, and global routing took its nets round it. The
design review (row 22) had named the wall and asked the next floorplan to
open a channel through it or move an SRAM.

Fix
---

Each channel's two SRAMs now stand one above the other on its own core
edge, facing inward: the analysis SRAM on top, as before, and the
synthesis SRAM below it, 20 um apart (their halos), nearer the egress in
the south strip (``flow/lane/floorplan.tcl``). Nothing stands between the
two channel columns. The core-size rule counts the blocked area of the two
edge columns (168.72 x 1,608.96 um); the power grid takes the SRAM columns'
x once each (``flow/lane/pdn.tcl``). The floorplan check asks for the new
arrangement: each channel's analysis and synthesis SRAMs on their own core
edge, the analysis SRAM above. It was seen to fail on a copy of the placed
DEF with ``u_synthesis0`` moved back to the middle (``SRAM columns`` and
``SRAM halos`` missed, exit 1) and passes on the placement.

The flow's global-route stage let its incremental routes end with
overflow (``-allow_congestion``): the next stage routes every net again
from scratch, and at its end, after its own repairs, routes every net once
more and stops if any overflow is left, so the detailed router starts from
a clean global route.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - synthesis SRAMs in the middle
     - SRAM columns on the edges
   * - lane core, die (um)
     - 1,770.72 x 2,445.66, 1,780.32 x 2,453.22
     - 1,768.80 x 2,441.88, 1,778.40 x 2,449.44
   * - utilization at placement
     - 52.7%
     - 52.5%
   * - setup at placement, tree stage (ns)
     - -0.238 at the tree stage
     - -0.070 at placement, +0.006 at the tree stage (hold +0.060)
   * - first global route: wirelength, overflow
     - 8,487,777 um, none after 18 extra rounds
     - 7,992,050 um, none
   * - setup after the first global route (ns), TNS
     - -4.323, -1,022.6
     - -1.014, -734.9
   * - after slew and setup repair
     - -1.587 at 1,319 endpoints
     - -0.396 at 418 endpoints (1,476 buffers, 2,704 cells sized up)
   * - hold repair
     - 1,419 buffers, then ``GRT-0116`` on the incremental route
     - 1,093 buffers, incremental route without overflow
   * - end of the stage (ns)
     - stopped
     - setup -0.475 (TNS -52.4), hold +0.095, 59% with repair cells

The worst path at the end of the stage ran through 24 ``rebuffer`` cells in
a row in ``u_analysis0``, which the next stage removes before it routes
again.

The top, placed on the lane's tree-stage views, passes its floorplan check:
die 3,640.80 x 5,462.10 um (ratio 1.500), column channel 36.48 um, rows
39.90 um apart, top-logic utilization 57.6%.

Repair stage, detailed route and the first ECO round
----------------------------------------------------

``make lane-route`` then ``make lane-eco`` at 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - global-route repair stage (``global_route_repair.tcl``)
     - 304 chained rebuffers removed, a full route without overflow
       (-0.470 ns), repair without buffering, a last full route without
       overflow: setup -0.422 ns (TNS -14.6, worst ``u_slicer0.error_q``,
       a 42-gate path with 0.34 ns of clock skew against it), hold
       +0.029 ns, 0 antenna nets
     - 815 s
   * - detailed route (``route.tcl``)
     - 67,052 violations after the first pass, 27,837, 25,124, 1,179, then
       0; antenna repair in three rounds (30, 2, 0 nets); 0 violations,
       0 antenna nets
     - 6,319 s
   * - extraction (``eco_extract.tcl``)
     - setup +0.036 ns, hold -0.183 ns (the flow's extraction, both
       corners)
     - 148 s
   * - first ECO round (``eco.tcl``)
     - three scan port buffers, five SRAM-input drivers one size up for
       the SRAM's slew limit, 64 hold cells at SRAM inputs, hold repair;
       182 nets touched; route 0 violations, antenna repair (3 nets, then
       0); extracted after: setup +0.041 ns, hold +0.034 ns, worst
       clock-pin slew 0.144 ns at slow (bar 0.165)
     - 2,299 s

The first try of the first round stopped twice. Its clock-pin bar came from
one probe pin of the earlier layout, whose sign-off slew it scaled: on this
layout that pin reads 0.043 ns, and the bar came out at 0.039 ns, so that
the round began to size up nearly every leaf buffer; it was stopped and
the bar is now 0.165 ns at slow, as the third round's. The second try
routed, and its antenna repair stopped on ``ODB-0373``: a diode was to go
on a net that reaches an SRAM pin, which the round holds dont_touch for
repair. Each round now lifts that before its antenna repair.

Layout after detailed routing:

.. image:: lane_route_edge.png

Second to fourth ECO rounds, final stage
----------------------------------------

The second round (setup sizing, hold at SRAM inputs, hold repair) found
nothing to change on the first round's extraction, and so did the third
(leaf clock buffers whose clock pins are over 0.165 ns; the worst is
0.144 ns) and the fourth (hold repair). A round that changes no cell or
net now passes its input database and extraction on (about 2 minutes
each) instead of running the router over the whole lane again; its first
form kept the copy's date, so that make ran the rounds again on every
call, and the copies are now dated when they are made. ``make
lane-final``: final stage 40 s, GDS 17 s. The lane's views were not
written from the final database in this pass.

Sign-off timing
---------------

``signoff run signoff/lane.toml --only timing -j 6`` on the final
database and GDS (591 s; excerpt in ``lane_edge_signoff_timing.txt``):
parasitics, electrical, corners, exceptions, constrained, clocks and sdc
pass; slack fails on one item. Setup +0.041 ns (func, slow), as the flow's
own extraction read; hold +0.034 ns (func, fast), +0.097 ns (shift, slow);
in shift mode at the fast corner the removal checks from ``rst_n`` to the
two flops of the lane's reset synchronizer miss by 0.0034 and 0.0031 ns.
The flow's repairs do not time that check against the shift mode's
budget on ``rst_n``; it stands in ``signoff/pending`` until an ECO round
puts delay ahead of the synchronizer. No other group of the lane's
sign-off ran on this layout.
