Lane and top placement with clock gates and the 3:2 outline
===========================================================

The first placement of the full lane had the core fixed at 900 um wide,
so the lane came out 909.6 x 4,471.74 um and the die 1.91 x 9.51 mm. It
missed setup by 1.39 ns at the slow corner, and the top read -22.5 ns
because the lane's Liberty views carried 20 to 41 ns of clock tree path
through the unbuffered clock net.

This run takes the netlist with clock gates (see the record of clock gates
in lane synthesis), derives the lane's width from a 3:2 die (see the
floorplan document, Core size), splits placement into a global stage
(``3_1_place_gp.odb``) and a repair stage, and adds ``repair_timing`` at
placement. All timing is at the slow corner with ideal clocks and
placement parasitics.

Cause and fix
-------------

After the first repair the lane stopped at -0.199 ns. Its worst path
(``u_transform0.c_slot`` to ``gen_work[*].high_stored``) is 37 cells deep,
but one of them, an ``sg13g2_a21oi_1``, drove three loads 400 um away::

     3    0.091    1.182    0.986    5.998 ^ _288873_/Y (sg13g2_a21oi_1)

Its 1.18 ns slew is within Liberty's limit, so ``repair_design`` left it,
and ``repair_timing`` did not rebuffer it either, with or without its last
gasp or a second pass (both still -0.199 ns). Setting a 0.75 ns slew target
for repair (``set_max_transition 0.75`` in the placement scripts, not in
the constraints) added 673 buffers and took the lane to -0.073 ns. A
``-max_wire_length 250`` instead added 4,306 buffers and ended at -1.19 ns.
The top had the same fault on a gate behind ``u_lane2/cfg_rdata`` (2 ns of
slew) and got the same target and a ``repair_timing`` of its own.

``write_timing_model`` times the clock pin through the unbuilt tree even
with ideal clocks. The views are now written with ideal clocks: the two
clock tree path arcs are dropped from each view, and the top times the
lane's registers at its clock pin. The clock pin still carries the whole
clock net's capacitance (10.7 pF), which only matters once the top's tree
is built.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - this run
   * - lane die (um)
     - 909.6 x 4,471.74
     - 1,679.04 x 2,298.24
   * - lane utilization
     - 54% (placement report)
     - 54% (placement report), 53.0% (floorplan check)
   * - lane WNS / TNS after global placement (ns)
     - not recorded
     - -0.912 / -183.3 (another run of the same netlist: -0.619)
   * - lane WNS / TNS after repair (ns)
     - -1.389 / -339.0
     - -0.073 / -0.727, 36 endpoints
   * - lane worst hold, not yet repaired (ns)
     - -0.528
     - -0.715
   * - top die (um)
     - 1,905.6 x 9,506.7 (ratio 4.99)
     - 3,441.12 x 5,159.70 (ratio 1.499)
   * - top WNS / TNS after repair (ns)
     - -22.475 / -5,203.9
     - -0.082 / -0.082
   * - top worst hold, not yet repaired (ns)
     - -23.404
     - -0.168
   * - run time, lane global placement and repair (4 threads)
     - 547 s together
     - 543 s and 171 s

The lane's report after repair::

   Design area 2053916 um^2 54% utilization.
   tns max -0.727
   wns max -0.073

The remaining lane misses are long RTL paths, 35 to 45 cells between
registers with no stage above 0.4 ns, which want another pipeline stage:

.. list-table::
   :header-rows: 1

   * - module
     - from
     - to
     - worst slack (ns)
   * - ``analysis_bank`` (``u_analysis0``)
     - ``d_first``
     - ``x_odd_q[*]``
     - -0.073
   * - ``synthesis_bank`` (``u_synthesis0``)
     - ``o_first_coefficient[*]``
     - ``p_first_q[*]``, ``p_first_i[*]``
     - -0.053
   * - ``band_transform`` (``u_transform1``)
     - ``s_frequency[*]``
     - ``a_i[*]``
     - -0.046
   * - ``band_transform`` (both)
     - ``c_slot[*]``
     - ``gen_work[*].low_stored[*]``, ``gen_work[*].high_stored[*]``
     - 27 endpoints
   * - ``slicer`` (both)
     - ``d_code[*]``
     - ``error_i[*]``, ``error_q[*]``
     -

The top's one miss is ``u_frontend/reg_rdata[8]`` to ``apb_rdata[8]``
(-0.082 ns): the frontend drives its read data 4.47 ns after ``pclk``, and
it crosses the die from the southwest corner to the APB pins on the north
edge through a multiplexer and six buffers, against the 10 ns output
delay.

Not run or not judged here: hold repair, the clock tree, routing, and the
SRAM outputs. Those nets are held out of repair, and
``report_check_types`` shows up to 0.16 pF on some ``A_DOUT`` pins, so the
capturing registers are not yet beside the SRAM pins as the plan wants.
The netlist came from a copy of ``rtl/`` taken while the RTL was being
changed, and the scan chains are not stitched.
