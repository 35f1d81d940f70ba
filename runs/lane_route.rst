Lane detailed route
===================

The lane was routed in detail from the database of the repair stage after
global routing (WNS -1.223 ns there), on 10 threads, with antenna repair
after the route and fill cells last. It took 71 minutes and 7.2 GB, and
ended with no DRC violation from the router and no antenna violation.

.. list-table::
   :header-rows: 1

   * - round
     - router violations after each iteration
   * - first route
     - 61,920, 26,621, 24,313, 963, 150, 53, 25, 12, 12, 0
   * - after 84 diodes on 72 nets
     - 1,788, 231, 168, 14, 0
   * - after 5 diodes
     - 58, 5, 2, 0
   * - after 2 diodes
     - 42, 1, 0

After the third iteration 12,736 shorts and 10,354 spacing faults were on
Metal2, which carried 2.4 of the 6.1 m of wire. The global route's Metal2
adjustment of 0.3 put that much there; the router cleared it in seven more
iterations, so the adjustment stays. The final wire length is 6,056,135 um
(Metal2 2.41 m, Metal3 2.08 m, Metal4 1.25 m, Metal5 0.33 m).

Sign-off of this database
-------------------------

``signoff run signoff/lane.toml`` ran in three parts (layout and timing,
logic, decks) and the bench on the netlists in a fourth. Setup misses at
the slow corner on paths that the global route had already shown, and the
misses at the SRAMs come from their output nets, which the flow leaves
untouched because repair stops on the SRAM view's output limit::

   fail setup/func/slow_1p08V_125C: -0.92659 ns (at least 0),
     u_transform1.gen_row[1].stored[1]$_DFF_PN0_/Q to
     u_transform1.gen_work[0].high_stored[30]$_DFF_PN0_/SCD; 77 of 29905 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 243 pins over; worst
     u_synthesis0.u_synthesis_ram.u_macro/A_DOUT[6] 609.2 fF (at most 64)

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - setup WNS, func, slow / typical / fast (ns)
     - -0.927 / +1.048 / +1.400
   * - hold WNS, func, slow / typical / fast (ns)
     - +0.037 / -0.011 / -0.047
   * - shift mode, setup / hold (ns)
     - +14.436 / -0.047
   * - clock latency, skew, port skew at slow (ns)
     - 2.81, 0.77, 0.39
   * - power on the workload, IR drop
     - 105.6 mW (clock 28.8 mW, SRAMs 19.1 mW), 0.14% (1.67 mV)
   * - utilization (sign-off)
     - 58.9%
   * - DRC (kit deck), LVS
     - clean (72 minutes), clean (27 minutes)
   * - logic checks
     - equivalence, RTL match, structure and crossings pass
   * - bench on the netlists
     - 22 of 24 items; ``apb`` fails from two random starts on the top's
       ``SCRATCH`` (design review row 24)

.. image:: lane_route.png
