Lane global route
=================

The first global route ran on the lane of the second clock tree (see the
record of the lane clock tree) with the stock-like layer adjustments of
0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5. It had not removed its
overflow after 50 extra rounds and some 20 minutes, and was stopped.

Cause and fix
-------------

Ten rounds with ``-allow_congestion`` showed the overflow::

   Metal3          530873        222802           41.97%             2 /  0 / 68
   Metal5          836562         75847            9.07%             4 /  1 / 756
   Total          2417658        742211           30.70%             6 /  3 / 833

Usage was low overall, but every overflowing cell lay over the two middle
SRAM columns (x from 777 to 878 um, y from 1,450 to 2,050 um), where only
Metal5 runs east to west across the SRAMs and the nets between the two
channel columns have to cross. Metal2 at 0.65 also left a third of its
tracks. With 0.3, 0.3, 0.1 and 0.1 the same ten rounds ended at 132, all on
Metal5 over the same columns. The SRAM power vias under the TopMetal1
straps were cut to two rows of cuts, which the global router hardly counts
(889,313 tracks on Metal5 against 889,221) but which leaves the detailed
router more room. With both changes the lane, placed again with its scan
chains, routed with no overflow after 18 extra rounds.

The repair that followed took setup from -2.048 to -0.572 ns, but after
the incremental routes and antenna repair the stage ended at -1.679 ns. The
worst path ended in a ``sg13g2_nand2_1`` whose net crosses the middle SRAM
columns and had been routed round them::

     2    0.419    3.943    2.605   10.196 v _268406_/Y (sg13g2_nand2_1)
                   4.205    0.827   11.023 v u_gain.stage3_power[2]$_DFF_PN0_/D

The driver stands at x = 674 um and the flop at x = 993 um, 320 um apart,
with 0.415 pF of wire. A stage of its own (``global_route_repair.tcl``)
now repairs slew and timing again on those routes, and antennas once
more, before detailed routing. Its repair reached -0.664 ns, and the
incremental routes of the repaired nets then took other nets round the
columns again, to -1.223 ns (a scan input of ``u_transform1`` and the
``e_even_q`` registers of ``u_analysis1``). We stopped there and routed
the lane in detail. The cause, the wall of two SRAM columns that only
Metal5 crosses, stays in the floorplan: the next floorplan should leave a
routing channel between the two synthesis SRAMs or move one of them, so
that the nets between the channel columns cross on Metal3 as well.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first global route
     - with scan chains and new adjustments
     - after the extra repair
   * - overflow
     - 833 after ten rounds (stopped)
     - 0
     - 0
   * - WNS / TNS (ns)
     -
     - -1.679 / -55.750
     - -1.223 / -28.796
   * - worst hold (ns)
     -
     - +0.041
     - +0.060
   * - area (um2), utilization
     -
     - 2,128,559, 59%
     - 2,135,053, 59%
   * - antenna diodes, jumpers
     -
     - 473, 304
     - 0, 5 more jumpers
