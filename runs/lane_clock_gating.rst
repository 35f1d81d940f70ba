Clock gates in lane synthesis
=============================

ORFS infers no clock gates, so every flop with an enable got a multiplexer
in front of its D pin. Our synthesis script (``flow/synth.tcl``) wraps the
stock ``synth.tcl`` and runs Yosys's ``clockgate`` ahead of ``dfflibmap``::

   clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 8

Every group of at least 8 flops that share a clock and an enable then takes
one ``sg13g2_slgcp_1``. The scan stage finds each such gate by its SCE pin
on a ``sg13g2_tielo`` net and joins it to ``scan_en`` (120 gates in the
lane), so that shift clocks every flop. The 116 gates that the RTL places
through ``clock_gate`` already take ``scan_en``.

All runs below used the same copy of ``rtl/`` at ``TAPS = 6``, flat unless
marked, with ``ABC_AREA = 1``. Logic cells leave out ABC's buffers and the
tie cells, and the area leaves out the buffers and the five SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - cells in the netlist
     - ABC buffers
     - logic cells
     - flops
     - clock gates
     - standard-cell area (um2)
     - synthesis time
   * - no clock gates (before)
     - 200,629
     - 102,720
     - 97,902
     - 14,773
     - 116
     - 1,497,597
     - 3 min 34 s
   * - clock gates, groups of 8 or more (chosen)
     - 183,070
     - 92,490
     - 90,573
     - 14,773
     - 236
     - 1,440,014
     - 3 min 21 s
   * - clock gates, groups of 3 or more
     - 182,473
     - 92,146
     - 90,320
     - 14,773
     - 288
     - 1,438,791
     - 3 min 34 s
   * - clock gates, hierarchical
     - 98,152
     - 5,489
     - 92,629
     - 14,776
     - 236
     - 1,462,303
     - 3 min 31 s

The 120 new gates serve 4,469 flops (8 to 232 each), the RTL's gates 6,880,
and 3,424 flops stay on the free clock. The gates took 7,329 logic cells
(7.5%) and 3.8% of the area out of the lane. Groups of 3 to 7 flops would
add 52 gates for another 253 cells, which is not worth 52 more branches in
the clock tree, so the threshold stays at 8.

The 21 minutes of synthesis that the first full lane took are gone with
the present RTL: every run above took 3 to 4 minutes, so hierarchy has no
run time to save. Hierarchical synthesis left far fewer buffers but 2,056
more logic cells than flat, and its SRAMs would appear as
``u_analysis0/u_analysis_ram/u_macro``, which the floorplan's and the
floorplan check's patterns (``u_analysis0.``) do not match, so the lane
stays flat. Its timing after placement was not tried. ``REMOVE_ABC_BUFFERS`` is
set, and the floorplan stage runs ``remove_buffers`` itself, since our
stages replace ORFS's.

Not covered here: the clock tree over the gates, their enable timing after
the tree (an enable must now arrive before the gate's clock, which comes
earlier than the flops' clock), and the scan shift simulation through the
joined gates.
