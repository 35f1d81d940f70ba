Runs
====

Timing is at the slow corner with ideal clocks and placement parasitics
until the clock tree is built. Area is the placement report's design area,
macros included, or for synthesis the standard-cell area without ABC's
buffers. No run has been routed yet, so overflow and DRC counts are empty.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - lane, first full placement, 900 um core
     - placement
     - -1.389
     - -339.0
     - -0.528
     -
     -
     - 2,159,926
     -
   * - top, first placement on those views
     - placement
     - -22.475
     - -5,203.9
     - -23.404
     -
     -
     - 16,661,625
     -
   * - lane at ``TAPS`` 4, 5 and 6
     - synthesis
     -
     -
     -
     -
     -
     - 1,430,525 to 1,440,014
     - :doc:`synthesis_taps`
   * - lane with clock gates
     - synthesis
     -
     -
     -
     -
     -
     - 1,440,014
     - :doc:`lane_clock_gating`
   * - lane, 3:2 outline, repair at placement
     - placement
     - -0.073
     - -0.727
     - -0.715
     -
     -
     - 2,053,916
     - :doc:`lane_placement`
   * - top on the lane's ideal-clock views
     - placement
     - -0.082
     - -0.082
     - -0.168
     -
     -
     - 15,800,293
     - :doc:`lane_placement`
