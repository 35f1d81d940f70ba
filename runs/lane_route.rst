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

The sign-off figures of this database (timing with extracted parasitics,
DRC, LVS, IR drop) are in the README and in ``signoff/pending``.

.. image:: lane_route.png
