Post-route ECO and the top's third route
========================================

Both levels came out of their routes with misses that global-route
parasitics did not show: at the lane, setup -1.046 ns on 20 endpoints,
hold -0.023 ns on four SRAM data inputs, slew at seven SRAM inputs, one
338 fF net, clock-pin slew on 25 pins and three scan ports without a
buffer; at the top, capacitance on eight long nets. This record covers the
ECO stage that both levels got (``flow/eco_common.tcl``, ``flow/lane/eco.tcl``,
``flow/suppressor/eco.tcl``), and the top's third route with the fixes of
its first route's DRC and electrical misses.

Correlation
-----------

The ECO stage extracts the routed database with OpenRCX and the
platform's rules, and reads the result at both corners. Sign-off scales
capacitance by 1.12 at the slow corner and 0.88 at the fast one (the unit
line of its SPEF files), and the stage does the same. On the lane's second
route it then reads exactly sign-off's figures:

.. list-table::
   :header-rows: 1

   * - lane, second route
     - sign-off
     - ECO stage, unscaled
     - ECO stage, scaled
   * - setup WNS / TNS (ns)
     - -1.046 / -4.092
     - -0.639 / -0.765
     - -1.046 / -4.092
   * - worst hold (ns)
     - -0.023
     - +0.004
     - -0.023

Rerouting after the edits
-------------------------

The stage follows the usual incremental scheme: fillers out, global route
started incrementally, repair, legalisation, the wires taken off every net
whose pins changed or whose cells moved or changed size, the incremental
route ended, detailed route, antenna rounds, fillers. Both levels' first
tries stopped in detailed routing with DRT-1010 ("unsupported
non-orthogonal wire"), 28 nets at the lane's SRAM pins and 5 at the top's
lane pins. Two causes were found. The router misreads its own wires where a
turn's point carries a wire extension and joins the segments on both
sides of it (288 to 358 nets a run are now taken off for that). The
remaining errors came on nets that had no wire left at all, at macro pins
whose cells or nets had changed, and they went away only once
``pin_access`` was run again after legalisation. That recomputes every
access point, so the router then treats most existing wires as off their
pins.

Lane
----

The lane's stage (8 threads, 7,617 s, 10.7 GB) upsized 29 clock buffers on
long leaf nets, put a ``sg13g2_buf_4`` at ``scan_in[0]``, ``scan_out[1]``
and ``scan_out[2]``, repaired 63 nets for slew and capacitance, resized 19
cells for setup (estimated WNS -0.066 ns, four SRAM read-data endpoints
left) and added 58 hold buffers. 1,308 nets were touched and 1,234 wires
taken off. The detailed route started at 62,792 violations, reached 0 after
28 iterations, and two antenna rounds (40 and 3 violations) routed clean.

Extracted again, the lane was worse than before:

.. list-table::
   :header-rows: 1

   * - lane, extracted and scaled
     - before the ECO
     - after the ECO
   * - setup WNS / TNS (ns)
     - -1.046 / -4.092
     - -0.814 / -16.076
   * - worst hold (ns)
     - -0.023
     - +0.026
   * - worst SRAM-input slew at slow (ns, limit 0.60)
     - 0.79
     - 1.01 (``A_WEN`` of ``u_analysis1``)

The new worst paths end in ``u_transform0.s_q``, which passed before. The
reroute moved almost every wire, so the repair, made on the old wires,
no longer matched them. The stage stays in the flow as ``make lane-eco`` but
not in the lane's chain: the lane's final database is still the second
route, and its sign-off figures stand. A lane ECO needs a reroute that
keeps the untouched wires (so no second pin access) and a way round the
router's misreading at the SRAM pins, or a further placement and route.

Top
---

The top's first route left three kinds of misses besides the lane's own,
and each got a fix in the flow:

- The frontend's VDD stubs put their Via3 cuts at a 1 um pitch over the
  strap, on top of the rails' own Via3 arrays (V3.a 3, V3.b 3 in the first
  route's DRC tables). Stub cuts now keep 0.22 um from every rail cut. A
  query of the Via3 cuts near the stubs found the six pairs under 0.22 um
  in the first route's grid and none in the new one.
- Repair at global route used the platform's layer capacitances. Fitted
  over the 965 nets longer than 400 um of the first route, the extraction
  gives these figures, and the flow now uses them:

  .. list-table::
     :header-rows: 1

     * - layer
       - platform (fF/um)
       - extracted (fF/um)
     * - Metal4
       - 0.166
       - 0.212
     * - Metal5
       - 0.086
       - 0.170
     * - TopMetal1
       - none
       - 0.112

  The 96 nets with most of their length on Metal5 read a median of
  0.195 fF/um.
- The lane abstract has no antenna data, so a diode (``sg13g2_antennanp``)
  now goes beside each lane input and each gate input that a lane drives,
  518 in all, before global routing.

The top's ECO takes two rounds, each in a session of its own: in one
session a second incremental route stopped repair with RSZ-0074. Buffers
over their capacitance limit on the extracted figures are made the next
size up first, since ``repair_design`` with extracted parasitics loaded
repairs on its own wire estimates (EST-0027) and left them. Setup is
repaired to a margin of 0.2 ns, since rerouting gave 0.15 ns back. The
flow run (top flow of commit 33b989b, on the lane's second-route views,
3 threads up to the first round and 8 for the second) gave the same
figures as a scratch run on 4 threads:

.. list-table::
   :header-rows: 1

   * - top, extracted and scaled
     - after routing
     - after round 1
     - after round 2
   * - setup WNS (ns)
     - -0.225
     - -0.056
     - +0.157
   * - worst hold (ns)
     - +0.020
     - +0.013
     - +0.014
   * - pins over their capacitance limit
     - 7
     - 1
     - 1

``signoff run`` on this route (all groups but the DRC and the mutants)
passes setup (+0.157 ns), hold (+0.014 ns at fast), clocks (slew 115 ps,
skew 0.32 ns), IR drop (1.56%), routing, grid, placement, equivalence,
crossings, gatesim and LVS, whose lane macro now counts as shown clean by
the lane's decks run. It leaves one repeater over its capacitance limit
(``place2444``, 653.2 fF against 600 fF) and one antenna miss that the
ECO's three antenna rounds did not clear (``net2427`` on Metal2 at a
repeater's input, a ratio of 621.6 against 200).

.. code-block:: text

   PASS  slack        42 of 42 items passed
   OPEN  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place2444/X 653.2 fF (at most 600)
   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: net2427 on Metal2 at wire3769/A (ratio 621.61, at most 200.00)
   PASS  clocks       16 of 16 items passed
   PASS  ir           4 of 4 items passed

Third round
-----------

The two misses left after the second round came from the east channel,
where about twenty repeater nets run 2.25 mm north from the south edge with
no rows between them. ``net2427`` reached the input of its next repeater
straight down a Metal2 run, and the diode beside that input was joined to
the net on Metal3, so at the Metal2 step the gate still saw the whole run.
``place2444`` (a ``sg13g2_buf_2``) drove one of those nets at 653 fF.

The third round (``flow/suppressor/eco3.tcl``, a session of its own) gives
each gate that still breaks an antenna rule a ``sg13g2_buf_4`` 50 um beside
it, which takes the gate and its diodes, and makes every buffer over three
quarters of its own capacitance limit the next size up. Three other
treatments of ``net2427`` were tried in scratch runs from the same database
and left it at a ratio of 621.7: repeaters spaced along the line from
driver to gate (the legalizer put them at the two ends of the channel,
which has no rows), the net routed again from scratch, and a second diode
one row below the gate (the legalizer moved it 5 um east, and the router
joined it on Metal3 again). A first margin of 10% left two neighbouring
``sg13g2_buf_2`` at 630 and 640 fF after their nets were routed again, up
from under 540 fF, so the round takes a quarter. It upsized ten
``sg13g2_buf_2`` (0.47 to 0.65 pF), needed no setup repair, and added
three hold buffers to reach its 0.03 ns hold margin. The run
(4 threads, 740 s) gave the same figures in the flow as in the scratch run:

.. list-table::
   :header-rows: 1

   * - top, extracted and scaled
     - after round 2
     - after round 3
   * - setup WNS (ns)
     - +0.157
     - +0.128
   * - worst hold (ns)
     - +0.014
     - +0.036
   * - pins over their capacitance limit
     - 1
     - 0
   * - nets over an antenna rule
     - 1
     - 0

``signoff run`` on the result (top flow of commit dd4a3bb, all groups but
the DRC and the mutants) passes 26 groups. Antenna and electrical now pass,
so their pending rows are gone; levels and record stay open.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           4 of 4 items passed
   PASS  lvs          11 of 11 items passed
   figures: ... power_mw=23.939 period_ns=7.2727 setup_slack_ns=0.12817 hold_slack_ns=0.035722

The flow's own fanout report flags ``place2790`` with 9 loads against 8, of
which five are diodes. Sign-off does not count diodes and passes it.

DRC markers in the SRAMs
------------------------

All 20,480 ``metal1_pin_Offgrid`` markers of the first top route's DRC lie
inside the 20 SRAM instances, 1,024 in each, so they come from the kit's
SRAM layout, which the lane's own DRC leaves out as a black box.

Not run
-------

The DRC decks on the third round's GDS had not ended when this record was
written (see the README for the parts that had). The lane's sign-off on
its second route was not run again; the lane's third route has its own
record. The top's mutants group ran on the bench separately.
