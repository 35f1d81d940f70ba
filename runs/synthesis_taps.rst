Lane synthesis at TAPS = 4, 5 and 6
===================================

``TAPS`` may be set anywhere from 4 to 6, and the lane should come as
close to its planned 18,000 cells as it can. We synthesized the lane at
each value with its ORFS configuration (flat, ``ABC_AREA = 1``, clock gates
from ``flow/synth.tcl``), changing only ``VERILOG_TOP_PARAMS``, from the
same copy of ``rtl/``. The three runs went in parallel, one ABC process
each. To repeat one:

.. code-block:: sh

   make lane-synth LANE=build/lane-taps4 LANE_PARAMS="TAPS 4"

Logic cells leave out ABC's buffers and the tie cells, as the size check
counts them. The standard-cell area leaves out the buffers and the five
SRAMs.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - cells in the netlist
     - logic cells
     - flops
     - clock gates
     - standard-cell area (um2)
     - synthesis time
   * - 4
     - 180,875
     - 89,492
     - 14,735
     - 236
     - 1,430,525
     - 3 min 11 s
   * - 5
     - 182,061
     - 90,077
     - 14,757
     - 236
     - 1,434,864
     - 7 min 31 s
   * - 6
     - 183,070
     - 90,573
     - 14,773
     - 236
     - 1,440,014
     - 3 min 21 s

The tool's own lines (``synth_stat.txt``) at ``TAPS = 4`` and ``6``::

   180875 2.35E+06 cells
    90610 6.58E+05   sg13g2_buf_1
    14735 7.22E+05   sg13g2_dfrbpq_1
   Chip area for module '\lane': 2347377.343401

   183070 2.37E+06 cells
    91167 6.62E+05   sg13g2_buf_1
    14773 7.24E+05   sg13g2_dfrbpq_1
   Chip area for module '\lane': 2366065.587801

``TAPS = 4`` comes nearest to 18,000, but only by 1,081 cells (1.2%) over
``TAPS = 6``, so the tap count is not what makes the lane five times its
plan. Each bank takes its taps one memory word a cycle through a fixed set
of multipliers, so fewer taps only shorten the coefficient tables, the tap
counters and the ring addresses.

The run at 5 spent 351 s in ABC against 99 to 130 s for the others, nearly
all of it in the generic ``abc -fast`` pass of Yosys's ``synth`` rather
than in the mapping to cells, and we have not looked further.

At every value the lane is over the specification's limit of 54,000 logic
cells (1.5 times 36,000), so the size check fails whichever value is
chosen. A hierarchical run at ``TAPS = 6`` shows where the cells are,
counting ABC's buffers:

.. list-table::
   :header-rows: 1

   * - module
     - cells, each instance
   * - ``gain_update``
     - 12,166
   * - ``analysis_bank`` (two)
     - 11,567 and 11,585
   * - ``synthesis_bank`` (two)
     - 11,537 and 11,520
   * - ``band_transform`` (two)
     - 8,974 and 8,952, of which ``twiddle_multiplier`` 4,436 and 4,396
   * - ``ingress_channel`` (two)
     - 2,280 and 2,298
   * - ``slicer`` (two)
     - 1,439 and 1,428
   * - ``lane_registers``
     - 1,071
