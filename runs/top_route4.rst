Top on the lane's third-route views
===================================

The top had been signed off on the views of the lane's second route. This
record covers its build on the views of the lane's third route, on a
machine whose build folder had been lost, so the lane was built again
first.

The lane, built again
---------------------

``make lane-final THREADS=8`` with the lane flow of commit 9886208 (the
committed flow, unchanged) gave the third route's figures stage by stage:
placement WNS -0.098 ns and TNS -0.099 ns, tree -0.066 / -0.284 / +0.056
ns, second global-route repair -0.361 / -9.315 / -0.013 ns, detailed
routing 59,222, 26,314, 23,240, 1,557, ... 1, 1, 0 violations over 17
iterations, antenna rounds of 53, 2 and 0 nets. Routing took 6,053 s here
(7,114 s on the earlier machine). The lane's misses are therefore those
of ``runs/lane_route3.rst``.

The lane's hold misses, read from this run's log of the second
global-route stage: hold repair there reached its 0.1 ns margin on every
endpoint (199 hold buffers), and the two steps after it took that back,
the slew repair (26 cells resized, 27 buffers) and the antenna repair
(155 jumpers, 75 diodes); the stage ended at -0.013 ns on an SRAM
address input of ``u_analysis1``. The lane flow was not changed in this
run, so that the top could be built on the views already signed off.

A clock net routed as a signal
------------------------------

A scratch build of the top (the committed top flow, 6 threads, in a copy
of the repository) on views written from the rebuilt lane's global-route
database ended global routing at -1.957 ns of setup, on the scan paths
from the top's ports into ``u_lane3`` and ``u_lane0``. Those paths carried
3 ns of delay cells from the hold repair of the same stage. Replaying the
stage step by step showed why: after the first ``global_route``, the leaf
net ``clknet_leaf_0_clk``, which joins the clock pins of lanes 1 and 3
(2.5 mm apart) and one delay buffer, had guides of 2,431 um on Metal2 and
none on the clock layers, and its estimate put 1.74 ns of wire and 3.3 ns
of slew before ``u_lane3/clk`` at the fast corner (against 0.10 ns once a
later incremental route had moved it to TopMetal1). Hold repair read the
lane's clock 1.6 ns late and padded its inputs.

The global router keeps only clock nets that drive no sink on the clock
layers (``set_routing_layers -clock``); a leaf net is routed in the signal
range. Three such leaf nets ran to blocks' clock pins: 2,478 um (lanes 1
and 3), 1,055 um (the frontend's ``clk``) and 702 um (lane 0). The tree
stage now puts a ``sg13g2_buf_8`` beside each block's clock pin (lanes and
frontend, six pins), so that the long nets drive only buffers. Marking the
net's driver as moved, or timing the design before the first route, did
not change its guides; the buffers did:

.. list-table::
   :header-rows: 1

   * - scratch top on the lane's global-route views
     - committed flow
     - with the clock-pin buffers (commit 7adaae2)
   * - guides of ``clknet_leaf_0_clk``
     - Metal2 2,431 um, Metal3 415 um
     - TopMetal1 2,318 um, Metal5 473 um
   * - hold at the start of the global-route repair (ns)
     - -1.368 (``u_lane3/scan_in[2]``)
     - +0.043
   * - global route: setup WNS / hold (ns)
     - -1.957 / +0.185
     - -0.422 / +0.191
   * - after routing, extracted: setup WNS (ns)
     - -1.116
     - -0.850
   * - after ECO rounds 1, 2 and 3 (ns)
     - -0.150, -0.173, +0.036
     - -0.252, -1.161, +0.108

In the second scratch the second ECO round lost 0.9 ns on four
``u_crossing.access_rdata`` paths (a ``sg13g2_buf_1`` and a
``sg13g2_nand2_1`` left on rerouted nets at 1.7 ns of slew), which the
third round repaired. Neither scratch build is used; they were made on
views from the lane's global route, not from its routed database.

The top on the routed lane's views
----------------------------------

``make lane-views`` and ``make suppressor-final THREADS=8`` (top flow of
commit 7adaae2):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold (ns)
   * - placement (ideal clocks)
     - 0
     - -
   * - tree
     - 0
     - +0.060
   * - global route (no overflow)
     - 0 (+0.349 worst)
     - +0.172
   * - routed, extracted (9 router iterations to 0)
     - -0.407
     - +0.049
   * - ECO round 1
     - -0.205 (``u_merge.dm_q[4]``)
     - +0.035
   * - ECO round 2
     - +0.110
     - +0.033
   * - ECO round 3 (8 buffers upsized)
     - +0.169
     - +0.041
   * - ECO round 4
     - (no cell changed)
     - 

The third round's router ran all 64 iterations and left two violations,
one short: ``net2437``, from ``place2441`` (upsized in that round) south of
lane 0 to ``u_lane2/in_q[7]``, crossed lane 0 on TopMetal1 and met one of
its VDD straps at (1407.4, 573.2) um. A fourth round
(``flow/suppressor/eco4.tcl``, commit 69f4fca) reads the router's report,
takes the wires off each shorted net and routes it again, globally and in
detail, with a 2 um blockage over the short while it is routed; the
router reached 0 violations in 2 iterations, and no antenna net was left.
The third round took 64 minutes here, most of it in those iterations.

Sign-off
--------

``signoff run signoff/suppressor.toml`` on this GDS, all groups but the
DRC and the mutants (6 jobs, 710 s), and ``--only rebuilt`` after the
frontend's views were built:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  antenna      1 of 1 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           4 of 4 items passed
   OPEN  levels       0 of 1 items passed
         fail lane: build/signoff/lane/report.json says OPEN
   OPEN  record       0 of 1 items passed
   figures: ... power_mw=444.61 period_ns=7.2727 setup_slack_ns=0.16852 hold_slack_ns=0.041284

The first run printed ERROR for ``rebuilt`` because the frontend's views
had not been built in this build folder (``make frontend-views``, which
``make signoff`` runs); ``--only rebuilt`` then passed 4 of 4.

Power now counts each lane at the 105.1 mW of the lane's own whole run
(444.6 mW in all; before, with the lanes as their Liberty states them,
23.9 mW). The static IR drop read the same 1.56% (18.7 mV, at the
frontend) as before; we have not looked into whether the drop analysis
draws the lanes' current.

The lane's whole run on the rebuilt third route (``signoff run
signoff/lane.toml``, 3 jobs, 7,140 s beside the top's flow) gave the
third route's verdict and figures again: OPEN on size, slack, clocks,
electrical and record, DRC and LVS passing, 105.1 mW.

The DRC on this GDS (``--only drc``, 4 jobs) was started after the fourth
round. 35 minutes in, the wells, front-end and back-end parts and four of
the other six parts had ended with no marker; the latch-up part (LU.c,
LU.c1) and a part of 179 further rules (NW, Act, Gat, MIM, Pad and others),
each flat on one thread, were still running when this record was written.

Own checks on this pair
-----------------------

``make scan-flush``: both levels pass (all 20 chains through the top,
``reg_sel`` and ``reg_write`` held at 0).

``make flat-timing`` (both final netlists, each lane's SPEF by its path,
sign-off's SPEFs): in func at slow, setup -0.148 ns on the lanes' own
``u_transform1.a_i[16]`` (as in the lane's sign-off) and -0.042 ns on one
path between the levels, ``u_lane2/u_egress.out_valid`` to the clock gate
of ``u_merge.gen_lane[2].gen_entry[2]`` (a ``sg13g2_nor3_1`` at 1.83 ns of
slew at the gate's input), which the top's sign-off passes on the lane's
views; hold -0.001 ns at slow on the lanes' own SRAM address inputs.

``make clock-insertion``: at slow 5.992 ns of insertion and 0.977 ns of
skew (limits 5.1 and 0.8 ns); the top's registers come at 5.06 to 5.40
ns, the lanes' at 5.21 to 5.99 ns (each lane's own spread 0.62 ns), the
frontend's (pin plus 1.4 ns) at 5.02 ns. On the previous pair the latest
sink came at 5.369 ns, so every sink is now about 0.6 ns later; where the
tree gained it was not traced. At fast: 3.086 ns and 0.790 ns, within the
limits.

Not done
--------

The DRC verdict on this GDS; a look at why the tree is 0.6 ns longer;
the path from lane 2 to the merge stage's clock gate that only flat timing
shows; the lane's own misses, whose flow was left as it was.
