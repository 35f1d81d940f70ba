Top global route
================

The top's global route had not converged in 50 rounds. A route from the
tree's database with two rounds and congestion allowed left 74,388
overflows, almost all in gcells over the lanes with no capacity (Metal2
42,837, Metal4 17,141, Metal3 14,073), while TopMetal1 was 6.4% used and
every TopMetal1 guide lay in the column channel between the lanes. Five
causes stacked up:

1. The global router gives its top layer no capacity over a block whose
   lower layers are all obstructed. With TopMetal1 on top, vertical capacity
   was 0 over nearly every lane gcell. With TopMetal2 in the range at no
   capacity, TopMetal1 rose from 73,500 to 293,513 resources on the same
   placement.
2. The lane's abstract merges its TopMetal1 straps into three blockages over
   about 85% of the lane, so TopMetal1 kept only 105,033 resources. The
   top now reads a copy without that obstruction. The straps remain as the
   lane's supply pins, and they are the lane's only TopMetal1 shapes.
3. Placement estimated vertical wire at 2.07 ohm/um, buffered every long net
   to a north lane or the north edge, and legalized 362 repeaters and 113
   timing buffers into the 32.6 um column channel, which pinned those nets
   to its tracks. Vertical wire is now estimated at TopMetal1's figures, and
   the whole column channel is a placement blockage that keeps its rows.
4. The tree builder's non-default rule (double width and spacing on
   TopMetal1) on 105 clock nets filled the column channel. The trees now
   get no rule.
5. ``place_pins`` put about half of the 127 north-edge pins in the west
   80 um of their 400 um span. They are now spread evenly.

Lower layer adjustments, and north lanes on the 0.42 um grid (a 39.9 um
channel between the rows, against 37.8), took the rest down further.

.. list-table::
   :header-rows: 1

   * - change (5 rounds each, congestion allowed)
     - overflow
   * - causes 1 to 4
     - 8,321
   * - no cells in the south part of the column channel
     - 5,449
   * - no cells in the whole column channel
     - 4,463
   * - adjustments 0.2, 0.1, 0.1, 0, 0 on Metal2 to TopMetal1
     - 1,681
   * - north pins spread
     - 1,500
   * - row channel 39.9 um
     - 1,097

In the flow, 50 rounds then left 37 overflows and 100 rounds 53, so the
stage still stops (GRT-0116). The rest are single-track jogs over lane 0's
east edge on Metal5 and in the row channel at lane 2's pins (x 1,400 to
1,660 um, y 2,500 to 2,800 um). Moving the north port buffers into the band
(26,648 after 5 rounds) and widening the column channel to 39.84 um (252
after 100 rounds) made it worse.

A detailed route outside the flow, on a 30-round route with 693 overflows,
took 938 s and ended with 179 violations, all TopMetal1 shorts in x 1,400
to 1,800 um, 99 of them against VDD or VSS. The TopMetal1 track pitch is
2.28 um, while width and spacing come to 3.28 um, so the global router
overstates TopMetal1's capacity; that is the next thing to check.

Closing the column channel to cells raised top-logic utilization to 60.3%
at placement (57% +- 3), and the tree on these changes puts the top's
registers 4.05 to 9.68 ns after the port, with hold -1.177 ns at the fast
corner from 2.2 ns of skew inside the top's tree. After the tree, WNS was
-0.084 ns and TNS -0.319 ns at the slow corner. No detailed route, GDS or
sign-off of the top has run.
