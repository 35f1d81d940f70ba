Floorplan
=========

Both levels are placed by our own Tcl stages after an ORFS synthesis. The
lane is hardened once and placed four times in the top. Every size below is
computed by the floorplan scripts from the synthesized netlist, so a change of
the RTL moves the core and the die with it. The floorplan log prints the
figures (``build/<level>/logs/2_1_floorplan.log``), and
``scripts/check_floorplan.py`` measures them again on the placed DEF.

Lane
----

Columns and SRAMs
~~~~~~~~~~~~~~~~~

The five ``RM_IHPSG13_1P_64x64_c2_bm_bist`` macros are 784.48 x 64.36 um with
all signal pins on their long south edge. Four of them are turned 90 degrees,
so they stand 784.48 um tall and Metal5, which runs east to west, crosses
them. They stand in two columns, one on each core edge, and nothing stands
between the two channel columns. Seen from the west, the core holds:

.. list-table::
   :header-rows: 1

   * - item
     - orientation
     - pins face
     - width with halos (um)
   * - ``u_analysis0`` SRAM on the west core edge, ``u_synthesis0`` SRAM
       below it, 20 um apart
     - R90, R90
     - east
     - 64.36 + 20 = 84.36
   * - channel 0 column
     -
     -
     - (W - 168.72) / 2, 800.04 for the present lane
   * - channel 1 column
     -
     -
     - the same
   * - ``u_analysis1`` SRAM on the east core edge, ``u_synthesis1`` SRAM
       below it, 20 um apart
     - R270, R270
     - west
     - 84.36

Each channel's logic sits in its own column beside the two SRAMs that it
reads, with their pins facing it: the analysis SRAM on top and the
synthesis SRAM below, nearer the egress in the south strip. The gains SRAM
lies in R0 along the north edge, centred, with its pins facing south, and
the shared gain logic fills the middle of the lane under it, where the two
columns meet with no SRAM between them. The tops of the turned SRAMs stand
30 um below the gains SRAM's band (their 10 um halo and its 20 um pin-side
halo). The south strip under the turned SRAMs holds ingress, egress and
registers beside the pins.

Halos are 10 um, and 20 um on the pin side. They are hard placement
blockages, and ``cut_rows`` removes the rows under the SRAMs. The rows
beside the gains SRAM are removed as well. On the 900 um core of the plan
these were two pockets of about 48 x 84 um, too small to be worth a strap.
On the present core they are about 432 x 84 um each (2% of the core), which
could hold cells once the grid reaches them.

Core size
~~~~~~~~~

The lane's width is not fixed by its SRAMs. We choose it so that the die of
the top, two lanes wide and two lanes tall over the band, comes out at 3:2,
and the height then follows from the area.

With ``A`` the synthesized cell area, ABC buffers removed and every flop at
the size of its scan twin, the cells need ``1.09 A / 0.53`` of placeable
area. The factor 1.09 covers the port buffers, tie cells and repair buffers
that placement adds, as measured on the lane with clock gates (1,801,471
um2 placed against 1,654,315 um2 synthesized). The turned SRAMs with their
halos block ``168.72 x 1,608.96 = 271,464 um2`` whatever the width, and the
gains SRAM's band takes the top 84.36 um of the core. The area below that
band is therefore

``L = 1.09 A / 0.53 + 271,464 um2``

and a core ``W`` wide is ``H = L / W + 84.36`` tall.

The top adds a fixed amount to each direction: 2 x 20 um of margin and a
40 um channel across, and the 500 um band, a 40 um channel and a 20 um
north margin up, on top of the lanes' own 4.8 um and 3.78 um die margins.
For a die of 3:2 the core must be ``H = 1.5 W - 213.16`` tall, so ``W`` is
the positive root of

``1.5 W^2 - 297.52 W - L = 0``

rounded up to whole sites of 0.48 um and never less than 900 um, the plan's
width, which leaves each channel column 366 um. ``H`` is rounded up to whole
rows of 3.78 um, and the south strip ``H - 1,683.32`` is never made smaller
than 120 um.

For the present lane (``A = 1,893,958 um2``) this gives ``L = 4,166,585
um2``, a core of 1,768.80 x 2,441.88 um and a die of 1,778.40 x 2,449.44
um, with a south strip of 758.56 um. For the plan's estimate of 0.34 mm2
of cells the same rule gives 910 um, close to the plan's 900 um.

Pins
~~~~

All 112 signal pins lie within the east 280 um of the south edge (the
constraint region is 5 um inside each end), on Metal2 or Metal4. Their
order follows the placed logic: the pins are placed again after a first
global placement. Lane 0 stands over the frontend and its keep-out ring, and
this span is what puts its pins over the band, east of the ring.

Power grid
~~~~~~~~~~

The rails on Metal1 connect to TopMetal1 straps through stacked vias. The
TopMetal1 straps are the lane's ``VDD`` and ``VSS`` pins, and the top joins
them from TopMetal2.

Over each turned SRAM, the straps come from the SRAM's own position. Its
Metal4 supply bars run east to west, with ``VDD!`` over one part of the
macro's width and ``VDDARRAY!`` over the other (0 to 18.9 um and 25.5 to
64.36 um from the west edge in R90, the other way round in R270). A VDD strap
at 12.2 um and another at 52.2 um from the west edge, with a VSS strap
between them, land on both parts in either orientation, with about 5 um to
spare on each side. A macro grid with only a Metal4 to TopMetal1 connection
then drops stacked vias onto every bar that a strap crosses. The vias are
two cuts tall, so that most of the Metal5 tracks over the SRAMs stay free
for signals.

The cell columns get their own TopMetal1 pairs at a 75.6 um pitch, starting
20 um clear of the SRAM straps. Metal5 straps, 2 um wide on a 52.92 um
pitch, tie the TopMetal1 straps together. Metal5 runs along the rails, so
each of its straps lies halfway between two rails: a strap over a rail of
the other net would stop that rail's stacked vias wherever the two cross.
The gains SRAM, whose Metal4 bars stand upright, takes Metal5 straps on a
20 um pitch across them, and the TopMetal1 straps above pick them up.

The top crosses the south lanes on TopMetal1 between these straps. Of the
TopMetal1 tracks over a lane (717 on the present lane), a track is lost
where a 1.64 um wire on it would come within 1.64 um of a strap. The check
counts the free tracks and asks for at least 60%.

Views for the top
~~~~~~~~~~~~~~~~~

The abstract (``flow/lane/abstract.tcl``) blocks Metal1 to Metal5 over
the whole lane, bar a 1 um strip along the pin span, and keeps each
TopMetal1 strap as drawn: ``write_abstract_lef`` runs with no bloat, since
by default it merged the straps and the gaps between them into three
blockages over 85% of the lane and left the top no TopMetal1 track across
it.

The top is built against an abstract and a Liberty view of the routed
lane at each corner, each view written in a session of its own. Views from
a database with the clock tree keep the two clock tree path arcs, which
give the top's tree builder the lane's insertion delay. Views of the placed
lane, which CI uses, are written with ideal clocks: ``write_timing_model``
times the clock pin through the unbuffered clock net even then (20 to
41 ns), so ``flow/lane/views.tcl`` drops those arcs and the top times the
lane's registers at its clock pin. Such a view still carries the whole
clock net's capacitance at the pin (10.7 pF), so the top's tree is built
only against views with the tree.

Top level
---------

Die
~~~

The die follows from the lane's size, and the lane's width was chosen for
it (see `Core size`_). With a 20 um edge margin and the lanes' origins on a
9.12 um grid, on which the x tracks of Metal1 to Metal5 of the top and of
the lane coincide, the column channel comes out between 31 and 40 um. For the
present lane it is 36.48 um:

``W = 27.36 + 1,778.40 + 36.48 + 1,778.40 + 20 = 3,640.64 um``

rounded up to a site, 3,640.80 um. The band along the south edge is as tall
as the frontend, its 25 um ring and 25 um of clearance (500 um, or more if
the top-logic fence needs it). The rows of lanes follow, with a channel of
at most 40 um between them, and a 20 um margin at the north edge:

``H = 502.74 + 2 x 2,449.44 + 37.8 + 20 = 5,459.42 um``

rounded up to a row, 5,462.10 um, a ratio of 1.500. The north lanes stand on
the 0.42 um track grid rather than on a row, which makes the channel between
the rows 39.9 um and gave the global route room at the north lanes' pins. This is 19.9 mm2
against the plan's 5.4 mm2 (1.90 x 2.85 mm), because the lane holds about
five times the plan's cells.

Frontend and keep-out ring
~~~~~~~~~~~~~~~~~~~~~~~~~~

The frontend (600 x 450 um) sits in R0 at the die origin, its west face on
the die edge. The ring, 25 um on its north and east sides, carries a hard
placement blockage and routing blockages on every layer from Metal1 to
TopMetal2. The east part of the ring is left open only in straight corridors
on the layer of each east-face pin, 0.5 um beyond the pin on either side.
The ring has no rows. The frontend's ``VDD`` and ``VSS`` pins on its east
face are reached by straight Metal3 stubs through these corridors to the
first Metal4 strap of their net east of the ring. Where a stub passes a Metal4
strap of the other net, the vias from the rails up to that strap are left
out under the stub, since their Metal2 and Metal3 pads shorted it. On its
own strap a stub drops through Via3 cuts at a 1 um pitch, each kept 0.22 um
(the cut spacing) from the rails' own Via3 arrays there. ``AVDD`` and ``AVSS`` are
layout pins on the frontend's own TopMetal2 pins at the west edge and stay
separate nets.

Lanes and channels
~~~~~~~~~~~~~~~~~~

The lanes stand in R0 in two rows, lanes 0 and 1 to the south, with lane 0
over the frontend. The nets to the north lanes cross the south lanes on
TopMetal1 and drop to the north lanes' pins in the channel between the rows. The
top's TopMetal1 tracks lie at 3.28 um, the layer's width and spacing,
rather than at the kit's 2.28 um pitch, on which the global router counted
more tracks than fit and a detailed route ended with TopMetal1 shorts.
The north-edge nets for the band come down the column channel. The column
channel carries a placement blockage over its whole length but keeps its
rows, so that the grid's rails stay whole. Repeaters legalized into it had
pinned their nets to its 32 um of vertical tracks, where they should cross
the lanes on TopMetal1 (see the top's global-route run record). The top's
tree stage gives up the blockage over the channel's top row for one cell,
the buffer on ``clk`` at its port (``flow/suppressor/clock_trunk.tcl``;
record of the top's clock trunk). The clock trunk then crosses lane 1 on
TopMetal1, since the column channel's TopMetal1 is full.

Top logic
~~~~~~~~~

The top's own cells are fenced into an exclusive region in the band, from the
east side of the ring to the east margin and up from the south margin. Its
height gives 57% utilization for 1.10 times the synthesized area with scan
flops, and its east end is trimmed to that area, since whole rows would move
it in steps of about 4%. Tie cells join the fence's group with the cells that they tie, and so
do the repair buffers that land inside it, because the legalizer otherwise
finds no site for them. Port buffers and the other repair buffers go in the 20
um strip under the south lanes or in the channel between the rows. Rows exist
only in the band east of the ring, in the channel between the rows and in the
column channel, so every cell of the top lies in one of them. The row that
would meet a south lane's edge is left out on both sides, since its rail,
centred on that edge, overlapped the lane's Metal1 blockage.

Pins
~~~~

``clk``, ``rst_n``, ``pclk``, ``presetn``, ``apb_*``, ``scan_*`` and
``test_mode`` lie on the north edge. ``clk`` and ``pclk`` stand over the
column channel, where their trunks come down. The others are spread evenly,
in the order that ``place_pins`` gives them, over two spans: from 300 um
east of lane 2's west edge to 340 um short of its east edge, and from 40 um
east of lane 3's west edge to 340 um short of its east edge. Their nets come
down on TopMetal1 over the lanes, clear of the lanes' pin spans. Spread
over 400 um above the column channel, they had met lane 2's pin nets and
the column channel's nets in one corner, where global routing overflowed
and detailed routing left TopMetal1 shorts (see the top's route record).
The ``dm_*`` pins lie on the east edge beside the fence, next to their
registers.

Power grid
~~~~~~~~~~

TopMetal2 carries power only, in 5 um straps on a 40 um pitch, which divides
the 200 um bump pitch. TopMetal2 straps are the top's supply pins. Metal4
straps (1.2 um on a 50.4 um pitch) tie the rails to them wherever rows
exist. Both are placed from the lanes' positions, so that each 40 um
channel holds a strap of each net: Metal4 at 7 and 32.2 um into the column
channel, TopMetal2 at 10 and 30 um into the row channel. Each lane is joined
by a macro grid that only connects its TopMetal1 pins to the TopMetal2
straps above.

Utilization
-----------

Utilization counts standard-cell area (no fill, decap or tap) over a level's
own placeable area.

.. list-table::
   :header-rows: 1

   * - level
     - placeable area
     - target
     - the check accepts
   * - lane
     - rows less hard placement blockages, which is the core less the SRAMs,
       their halos and the north band
     - 53%
     - 51 to 55%
   * - top
     - the fence less hard placement blockages, with the cells whose outline
       lies inside it
     - 57%
     - 54 to 60%

Floorplan check
---------------

``scripts/check_floorplan.py LEVEL DEF`` reads the placed DEF, the kit's and
the views' LEF files, and the flow scripts. ``make test`` runs it on the
placed lane, and ``make check-floorplan`` on both levels. It prints the
figures and exits with 1 on any miss, or 2 if an input can't be read. At
both levels it asks for:

* every instance placed,
* ``set_routing_layers -signal`` in the floorplan and placement scripts set
  to Metal2-Metal5 for the lane and Metal2-TopMetal1 for the top, and no
  signal pin above that layer,
* ``set_dft_config -max_chains 4`` in the scan script, and 4 (lane) or 20
  (top) ``scan_in`` and ``scan_out`` ports.

In the lane it checks:

* the outline, which must give a top die with a height over width between
  1.4 and 1.6 once two lanes, the 500 um band, the 40 um channels and the
  20 um margins are put together,
* utilization, as above,
* the orientation and pin face of each SRAM, found by instance name, and the
  two SRAM columns: each channel's analysis and synthesis SRAMs on their own
  core edge, the analysis SRAM above the synthesis SRAM,
* the gains SRAM on the north edge, at least 15 um above the others,
* no placeable area inside any halo,
* every signal pin on the south edge within the east 280 um, and the supply
  pins on TopMetal1 only,
* the grid on Metal1, Metal5 and TopMetal1 only, with at least 60% of the
  TopMetal1 tracks free.

At the top it checks:

* height over width between 1.4 and 1.6,
* the frontend in R0 at the origin,
* no instance and no core supply shape on the frontend or its ring, the
  stubs aside,
* the ring fully under a hard placement blockage and, stub corridors aside,
  under routing blockages on every layer,
* four lanes in R0 in two rows, with channels of at most 40 um,
* utilization of the fence,
* each pin on its edge, and ``AVDD`` and ``AVSS`` on the west edge within
  the frontend's span,
* only ``VDD`` and ``VSS`` on TopMetal2.
