Top clock trunk in the tree stage
=================================

RTL of commit f44dc1a; lane of the SRAM columns on the core edges (record
of the lane SRAM columns), its tree-stage views (``LANE_VIEW_SOURCE=4_cts.odb``);
top flow at 6 threads. Figures are OpenSTA's ``arrival_max_rise`` at the
clock pins (slow corner, late derate), on placement parasitics unless
marked.

What the builder left
---------------------

The top's flow of commit f722c61 rebuilt the trunk of ``clk`` by hand in
its eighth ECO round, by instance names and coordinates of that layout.
On the new die the tree stage alone gave the same shape again (traced on
the routed top of an early run of this pass): the port's net ran 2.5 mm
down the column channel to a repeater between the lane rows and on to the
builder's root in the band; lane 2's clock came back up from the band
behind 24 delay buffers; the top's registers hung behind chains of up to
41 delay buffers, balanced against the lanes' 2.94 to 3.54 ns of insertion
(slow view): they sat at 5.995 ns on average, and the frontend's clock pin
behind 18 delay buffers.

The stage
---------

``flow/suppressor/clock_trunk.tcl``, sourced by the tree stage once the
tree is built and every block clock pin has its buffer:

- the four lanes' clock pin buffers are taken off the builder's tree, and
  the branches that fed only them go (2 buffers here);
- a ``sg13g2_buf_16`` at the port, in the column channel's top row (the
  stage gives that row up from the channel's placement blockage);
- ``clock_lanes_north`` in the channel between the lane rows, midway
  between the pin buffers of lanes 2 and 3, feeds them;
- ``clock_trunk_repeater`` in that channel, above the builder's first
  buffer, drives the trunk down to the builder's tree and to
  ``clock_lanes_south``, midway between the pin buffers of lanes 0 and 1
  under the south lanes, which feeds them;
- delay buffers after ``clock_lanes_north`` until lanes 2 and 3 come level
  with lanes 0 and 1 (3 buffers; 0.357 ns early before them, 0.055 after);
- each of the builder's delay chains on ``clk`` is shortened, or
  lengthened at its head, by its own count, from the mean arrival of the
  registers behind it against the target (the lanes' pins plus the middle
  of the lane view's insertion), 0.7 of the way a round, until no chain
  is off by more than half a buffer;
- the frontend's clock pin buffer hangs from the point upstream on its
  own branch where the clock comes nearest 1.4 ns before the target, since
  its registers sit 1.4 ns behind its pin (specification, Clock tree).

Two earlier forms failed on the way, both at the tree stage: the same
count off every chain left the registers behind short chains up to
5.52 ns; and counting the frontend among its chain's registers either
took the frontend's pin past the target by 1.0 ns (chain judged by its
mean) or put the capture registers 1 ns early (chain judged by the
frontend).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - builder's tree alone
     - with the trunk stage
   * - lanes' clock pins (ns)
     - not measured on this die (2.24 to 2.33 on the die of commit
       f722c61, routed, before its eighth round)
     - 1.115 to 1.172
   * - top's registers (ns)
     - 5.995 on average
     - 4.325 to 4.474 (752 registers), target 4.383
   * - frontend's clock pin (ns), and plus 1.4
     - 3.69 (early path, after the chains' first shortening)
     - 3.070, 4.470
   * - delay buffers on ``clk``
     - chains of 1 to 41
     - 97 removed, 4 added, 3 before lanes 2 and 3
   * - tree stage: setup, hold, hold buffers
     - not kept
     - +1.110 ns, +0.060 ns, 89

With the lanes' view insertion on top of their pins this puts every
register of the flat design between about 4.06 and 4.71 ns at the tree
stage: within 5.1 ns of insertion and 0.8 ns of skew, before routing, and
before the lane's own tree is judged in its routed form. The flat check
(``make clock-insertion``) needs the final lane and top and has not run on
this pass.

Routed
------

The top's flow then ran on the lane's views from its routed database
(``LANE_VIEW_SOURCE=5_route.odb``; its slow view gives 2.941 to 3.537 ns
of insertion, as the tree-stage view did) through global and detailed
routing (0 router violations) and its first ECO round. On the extraction
that round reads before it repairs (same figures as above):

.. list-table::
   :header-rows: 1

   * - figure
     - routed, extracted
   * - lanes' clock pins (ns)
     - 1.166 to 1.223
   * - top's registers (ns)
     - 4.382 to 4.718
   * - frontend's clock pin (ns), and plus 1.4
     - 3.093, 4.493
   * - top setup / hold (ns) before and after ECO round 1
     - -1.695 / -0.041, then -0.124 / +0.041

With the view's insertion added to the lanes' pins, the lanes' registers
would fall between about 4.11 and 4.76 ns, so every sink between 4.11 and
4.76 ns: 4.76 ns of insertion and 0.65 ns of skew against 5.1 and 0.8.
That is an estimate from the view, not the flat check, which needs the
lane's final netlist and extraction and has not run.

The later rounds on the same views: the second round read -0.124 ns of
setup and left +0.022 ns (hold +0.024 ns); the third (593 s) left setup
+0.126 ns and hold +0.057 ns with 0 router violations; the fourth found no
short in the third round's router report, and the fifth no net over the
antenna rule and no output over its capacitance limit. The sixth needs the
lane's final netlist and the extraction of its fast view, and did not run.

.. image:: suppressor_trunk_eco5.png
