Channels at different spacings
==============================

With channel 0 of a lane at one sample every 13 cycles and channel 1 every
12, both within the interface, the faster channel was held to the slower
one's block rate. The new bench cases ``spacing`` and ``spacing_reverse``
(13 and 12 cycles, and 12 and 13, about 400 blocks) show it on the RTL of
commit f722c61::

   lag trace: channel 1 block 8 P 96
   lag trace: channel 1 block 9 P 100
   ...
   lag trace: channel 1 block 19 P 180
   BENCH FAIL channel 1 block 20: output 160 has not left 181 cycles after
   input 167 arrived, so P exceeds 180 cycles and the gain-update lag 288

``spacing_reverse`` fails the same way on channel 0 at block 18. With the
lag keys taken out of a scratch copy of the case, the outputs go wrong on
their own (channel 1, output 364, ``q`` -319 against -320), because the
input queue overflows.

Cause
-----

``band_transform`` held its one work buffer from a block's ``XE`` job until
the end of its ``V`` job, and the gained bands came back into that buffer.
From one grant of the gains port to the channel's next first bin took
about 72 cycles, and the other channel's block can hold the port for 34,
more than the 96 cycles of a block at 12 cycles a sample.

Attempts
--------

Each variant ran on the bench's cases (Verilator, scratch builds) before
the next was written.

.. list-table::
   :header-rows: 1

   * - variant
     - result
   * - two gained buffers of 16 x 32 bits, source buffer dropped (the
       ``XE`` job reads the input buffer), ``V`` first
     - ``lag``, ``tone``, ``carry`` and ``workload`` give outputs 1 LSB off
       near output 410: the analysis pass now waited for the ``XE`` job, the
       pass cycle went over 96 cycles and the four-entry input queue dropped
       a sample (seen at cycle 5279 of ``lag``)
   * - two gained buffers, source buffer kept, work buffer free once its
       last bin has left, ``XE`` first, neither job stopped
     - old cases pass (``lag_cycles`` 240); ``spacing`` fails at block 18.
       ``V`` jobs queued behind ``XE`` jobs, the synthesis bank, busy for
       about 88 cycles a block, could not win the time back, and once P
       passed about 130 the analysis pass waited for errors of late outputs
   * - as above, ``V`` first
     - same failure: a ``V`` job that became ready just after an ``XE`` job
       started still waited up to 32 cycles
   * - as above, an ``XE`` job stops a ``V`` job at a pass boundary
     - ``lag`` fails at block 3 and four cases give wrong outputs: the
       stopped ``V`` jobs added 33 cycles to P
   * - ``V`` first, and a ``V`` job stops an ``XE`` job at a pass boundary
       while the ``XE`` job has not opened its bins, which it does after
       its fourth pass
     - every case passes; ``lag_cycles`` 241, one over the 240 before
   * - the same with the bins opened after the third pass (commit 5fbf7a2)
     - every case passes, ``lag_cycles`` 240; a scratch probe of other
       spacings then failed it (below)
   * - two gained buffers, source buffer kept, and a second engine, so that
       ``XE`` runs on a forward engine and ``V`` on an inverse one
       (committed)
     - every case and every probe case passes

The probe (scratch cases written with the case generator's own functions,
lane 0, about 300 blocks, all at ``TAPS = 6`` and some at 4 and 5) held
one channel at exactly 12 cycles and let the other drift slowly against
it: gaps of 12 seven times and then 13, or 12 and 13 at random. On the
shared engine of commit 5fbf7a2 the faster channel then locked to the
slower one's period: its ``V`` job, late because its block had waited
for the other channel's, stopped its next ``XE`` job, whose bins then
came just after the other channel's grant and waited a whole block again.
``P`` grew one cycle a block (``drift8_0``: 126 at block 0, over 180 at
block 48), as it did on the RTL of f722c61. A shared engine makes one of
the two jobs wait for the other in either order, so ``V`` got an engine
of its own.

.. list-table::
   :header-rows: 1

   * - probe cases (``TAPS``)
     - RTL of f722c61
     - commit 5fbf7a2
     - two engines
   * - 13 and 12 cycles, both ways, and all four lanes at 13 and 12 (6)
     - fail
     - pass, worst ``P`` 153
     - pass, worst ``P`` 132
   * - pairs 12/14, 14/12, 12/16, 13/14, 12/12, 13/13, and 12/12 at ten
       offsets (6)
     - pass, worst 132
     - pass, worst 132
     - pass, worst 132
   * - gaps 12 x 7 then 13, 12 x 3 then 13, 12 x 15 then 13, 12, 12, 13,
       against 12 (6)
     - fail
     - fail
     - pass, worst 132
   * - random 12 or 13 against 12, eight seeds (6)
     - fail
     - fail
     - pass, worst 132
   * - random 12 to 15 on both, three seeds (6)
     - pass
     - pass
     - pass, worst 132
   * - the same kinds of case at ``TAPS`` 4 and 5 (20 cases each)
     - at 4, the 13/12 and drift cases and the two jitter seeds run fail,
       the pair and all-lane cases pass; 5 not run
     - the drift cases fail, the jitter cases pass at up to 178
     - pass, worst 129 (4) and 132 (5)

The committed bench gained the case ``drift`` (gaps of 12 seven times and
then 13 against 12 cycles, about 320 blocks), which fails on the RTL of
f722c61 (block 51) and on commit 5fbf7a2 (block 48) and passes on the two
engines (worst ``P`` 132). ``TAPS`` 4 and 5 ran on scratch copies of the
RTL and the bench, with the bench's loop and bank delays set for them; the
committed bench runs at ``TAPS = 6`` only.

Cost
----

The second engine and the gained buffers take the lane's synthesis from
79,055 to 96,454 cells (flops from about 14,700 to 17,940) and its cell area from
1,558,673 to 1,893,958 um2. The floorplan grows with it at the same
utilization: lane core 1,770.72 x 2,445.66 um (1,626.72 x 2,230.20 before).

Lane flow on the new RTL
------------------------

The lane flow ran from synthesis at 8 threads on each RTL in turn. The
floorplan check passes on both placements (utilization 52.7%, pins, SRAM
orientation and halos, scan chains, TopMetal1 tracks), and the top placed
on the two-engine lane's tree-stage views passes its floorplan check too
(die 3,642.72 x 5,469.66 um, ratio 1.502, column channel 34.56 um, rows
39.90 um apart, top-logic utilization 57.5%).

.. list-table::
   :header-rows: 1

   * - stage
     - gained buffers, shared engine (5fbf7a2)
     - two engines (f44dc1a)
   * - synthesis, cells (size check)
     - 83,802
     - 96,454
   * - tree stage, setup / hold (ns)
     - -0.000 / +0.058
     - -0.238 (TNS -5.152) / +0.056
   * - first global route
     - no overflow; setup -8.138 ns, TNS -1,067.0 ns, hold -0.753 ns
     - no overflow after 18 extra rounds; setup -4.323 ns, TNS -1,022.6 ns,
       hold -0.063 ns
   * - repair on global-route parasitics
     - slew repair, then setup repair from -2.327 ns; its incremental route
       stopped the stage::

          [ERROR GRT-0232] Routing congestion too high.

     - slew repair (203 buffers, 76 cells resized), then setup repair from
       -2.389 ns at 2,642 endpoints, the worst in ``u_gain``
       (``stage2_sum_q[16]``), on one thread for an hour: -1.587 ns at 1,319
       endpoints (1,205 buffers, 2,389 cells sized up), "Unable to repair
       all setup violations"; hold repair then put 1,419 buffers at 1,416
       endpoints (its margin is 0.1 ns), and the incremental route after it
       stopped the stage::

          [ERROR GRT-0116] Global routing finished with congestion.

       The stage wrote no congestion report of its own for this route

The old RTL's lane had reached -2.048 ns at the same point, and its repair
-0.572 ns (lane global route record). The paths now run through a lane
about 7% wider and taller, from the channels' columns to ``u_gain`` and its
SRAM on the north edge. Detailed routing, the ECO rounds, the views, the
top's flow and every sign-off run on the new RTL are still to do; the
committed ECO rounds of both levels were written for the earlier layout.

