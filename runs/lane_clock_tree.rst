Lane clock tree
===============

The first tree was built from the placed lane of the runs table (WNS
-0.054 ns with ideal clocks) with ``clock_tree_synthesis`` at 8 sinks a
cluster and a buffer every 100 um, then timing was repaired against it.
Timing is at the slow corner with placement parasitics.

Cause and fix
-------------

Area went from 1,912,239 to 2,155,363 um2 (53% to 59%). The builder had
put a ``sg13g2_buf_16`` at every leaf and every 100 um of trunk, 5,009 of
them. With a ``sg13g2_buf_16`` at the root only, ``sg13g2_buf_4`` and
``sg13g2_buf_8`` for the rest and a buffer every 200 um, the tree has
2,334 ``buf_16`` (mostly the builder's delay buffers) and 2,659 ``buf_8``.

The worst path after repair ran through 17 single-fanout buffers in a row,
all inserted by ``repair_timing``::

     1    0.005    0.048    0.211    8.297 v rebuffer40832/X (sg13g2_buf_1)
     ...
     1    0.004    0.036    0.110    9.926 v rebuffer40807/X (sg13g2_buf_1)
                                    -0.383   slack (VIOLATED)

The stage now removes every ``rebuffer`` cell that is driven by another
one after the first setup repair (19 in this run) and repairs again
without buffering. Setup was +0.003 ns after that, before hold repair.

``report_clock_skew`` gave 2.35 ns of skew for the first tree. The
registers' own arrivals, read one by one with the mean-arrival procedure
that the constraints use, spread over 0.65 ns (first tree) and 0.72 ns
(second), so the skew report is not used.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first tree
     - second tree
   * - area (um2), utilization
     - 2,155,363, 59%
     - 2,081,138, 57%
   * - WNS / TNS (ns)
     - -0.383 / -15.613
     - -0.151 / -3.306
   * - worst hold (ns), both corners
     - +0.045
     - +0.061
   * - register clock arrival (ns)
     - 2.79 to 3.44
     - 2.51 to 3.23
   * - hold buffers
     - 341
     - 260

Most hold buffers sit on the SRAM data inputs (the gains SRAM's
``A_DIN`` needed 1.24 ns before repair), as the specification's timing
budgets expect. The second tree's lane was not carried further: global
routing on it overflowed over the two middle SRAM columns (see the record
of global routing), and the lane was placed again with scan chains.
