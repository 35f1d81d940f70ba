Top route
=========

The top's global route had stopped at 37 overflows after 50 rounds (see
the top's global-route record), with a trimmed copy of the lane abstract
and TopMetal1 tracks at the kit's 2.28 um pitch. This record follows the
top from there to detailed routing. Scratch runs were made on the first
routed lane's views (commit 61edd75); the flow run at the end is on the
second route's views.

Lane abstract and TopMetal1 pitch
---------------------------------

``write_abstract_lef`` merged the lane's TopMetal1 straps, and the gaps
between them, into three blockages over 85% of the lane. With
``-bloat_factor 0`` each of the 47 straps stands in the obstruction as
drawn (2.2 um wide), Metal1 to Metal5 stay blocked by the abstract stage's
own blockages, and the pins are unchanged. The top now reads the lane's
LEF as it is.

The kit's technology LEF gives TopMetal1 a pitch of 2.28 um, but a 1.64 um
width and 1.64 um of spacing, so two wires on neighbouring tracks short.
A detailed route on those tracks had ended with 179 TopMetal1 shorts. The
top's TopMetal1 tracks are now laid at 3.28 um.

The fence of the top logic was sized for 1.04 times the synthesized area;
with the column channel closed to cells more repair buffers land in it
(60.3% at placement). At 1.10 times it reads 57.4%.

Clock trees
-----------

The tree builder estimated clock wire at the platform's clock figure, 2.49
ohm/um, a lower metal. A 3.9 mm trunk segment then took 2.0 ns of wire
delay at 3.8 ns of slew, and the builder balanced the rest against it with
chains of ``sg13g2_buf_16``: the top's registers sat 4.03 to 9.67 ns after
the ``clk`` port. The trees are now estimated at Metal5's figures across and
TopMetal1's up and down, and the global router keeps the clock nets on
Metal5 to TopMetal1 (``set_routing_layers -clock``).

.. list-table::
   :header-rows: 1

   * - figure, after the tree and its repair (placement parasitics)
     - clock at 2.49 ohm/um
     - clock on Metal5 and TopMetal1
   * - ``clk`` latency at the top's registers (ns)
     - 4.032 to 9.668
     - 1.748 to 4.984
   * - ``clk`` at the lanes' clock pins (ns)
     -
     - 1.84 to 2.01
   * - ``pclk`` latency (ns)
     - 3.002 to 4.718
     - 0.660 to 1.867
   * - WNS / worst hold (ns)
     - -0.327 / -1.186
     - +0.834 / +0.062

With the lanes' own 2.32 ns (their slow view), their registers would sit
near 4.2 to 4.3 ns, and the top's 752 registers lie between 4.0 and 5.0 ns
bar one. The spread inside the top is about 1 ns, more than the 0.8 ns of
skew allowed over the whole design.

Global route
------------

On the new abstract and pitch, 50 rounds left 102 overflows (48 on Metal5,
54 on TopMetal1, each one track over), all horizontal jogs over the east
edge of lane 0 between x = 1,584 and 1,713 um. The rounds had sent nets
round long detours: after repair WNS was -5.655 ns, with 1.38 pF on one net
from the band to lane 3 (8.1 ns of wire delay) and 0.46 pF on the clock
net of lane 3. Five rounds left 535 overflows but WNS -0.199 ns. Detailed
routes on the five-round guides came down slowly: 251 violations after 13
iterations in one (224 of them TopMetal1 shorts), 161 after 23 in another. Of the 441 violations of a
four-iteration route, 420 lay in one corner, x 1,400 to 1,700 um and y
2,400 to 3,100 um, at lane 2's pins and the column channel: 90 against the
lanes' straps (``VDD``, ``VSS``), the rest between nets such as
``apb_addr[10]`` and ``apb_rdata[29]``.

That corner took three streams at once: lane 2's 112 pin nets, which rise
from the band over lane 0's east part; the 127 north-edge nets, whose pins
stood within 200 um of the column channel; and the column channel's own
nets. The north pins, bar ``clk`` and ``pclk``, are now spread over two
spans on the north edge, over the west part of lane 2 and over lane 3, each
stopping 340 um short of the lane's east edge, so that their nets come down
over the lanes away from the lanes' pins. Five rounds then left no
overflow at all (TopMetal1 17% used), and after repair WNS was -0.360 ns
and hold +0.061 ns.

With overflow left, ``repair_antennas`` stopped the stage with GRT-0232
(its incremental route), with or without allowed congestion. Both antenna
repairs now take their new diodes out again if that happens, and say so in
the log.

Flow run
--------

The flow then ran in full on the second route's lane views, twice. The
first run (commit 3658836) routed with no router or antenna violation,
and its sign-off found two kinds of layout faults and some timing and
electrical misses:

- two shorts of the ``VSS`` rail with the Metal1 blockage of lanes 0 and 1:
  the rows of the channel between the lane rows began on the south lanes'
  north edge, so the first rail lay half on the lane;
- a ``VDD`` to ``VSS`` short on Metal3 where the frontend's ``VDD`` stub
  passed a ``VSS`` strap, on the via stack from the ``VSS`` rail;
- setup -0.094 ns (3 endpoints), hold -0.108 ns at fast (42 endpoints,
  from the lanes' outputs into ``u_merge``), capacitance over the limit on
  28 pins at slow (up to 734 fF against 600 fF), and 2.35% of ``VSS`` drop
  at the east end of that first row;
- three APB inputs that the design does not read (``apb_addr[1:0]``,
  ``apb_enable``; see the interface document), not yet allowed.

The second run (commit bf53959) leaves out the rows that meet a lane's
edge, takes the rail vias up to Metal4 out from under the stubs (15 vias
in all), repairs at global route with 30% slew and capacitance margins and
0.2 ns of setup and hold margin, and allows the three inputs.

.. list-table::
   :header-rows: 1

   * - stage, second run
     - figures
   * - tree: ``clk`` latency at the top's registers, WNS, hold (ns)
     - 1.611 to 4.375, +1.328, +0.061
   * - global route: overflow, WNS, hold after repair (ns)
     - 0, -0.242, +0.163
   * - detailed route
     - 4,626 violations after the first iteration, 0 after the 13th; antenna
       violations on 16 nets, then 2, then none; 484 s
   * - sign-off timing, extracted, 5% OCV
     - setup +0.020 ns, hold +0.007 ns, in both modes at all three corners
   * - sign-off electrical
     - 8 capacitance misses at slow, 2 at typical, 1 at fast, 1 slew miss;
       worst ``output82`` (405.7 fF against 300 fF), a ``sg13g2_buf_1`` port
       buffer of a north-edge output in the channel between the lane rows
   * - sign-off clocks
     - ``clk`` mean arrival 4.34 ns at slow, skew 0.32 ns, port skew
       0.17 ns, clock-pin slew 112 ps at typical
   * - IR drop, power on the workload
     - 1.52% (18.3 mV), 23.9 mW with the lanes' power as their Liberty
       states it
   * - routing, grid, antenna, placement, macros, equivalence, crossings,
       gate-level bench, scan flush
     - pass

The lanes' inputs have no antenna data in the abstract, so sign-off's
antenna check notes that it skipped them.

Flat timing and clock insertion
-------------------------------

``make flat-timing`` and ``make clock-insertion`` read both levels' final
netlists, with sign-off's SPEF of the top and of the lane on each lane
instance, in OpenSTA, one mode and corner a session.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - setup WNS, func / shift (ns)
     - -1.051 / +4.804
     - +2.857 / +6.402
   * - hold WNS, func / shift (ns)
     - +0.046 / +0.046
     - -0.024 / -0.024
   * - ``clk`` insertion, latest sink (ns)
     - 5.452 (limit 5.1)
     - 2.599
   * - skew over all 59,001 sinks (ns)
     - 1.227 (limit 0.8)
     - 0.736
   * - top's registers (752): earliest to latest (ns)
     - 4.420 to 4.709
     - 1.863 to 2.031
   * - frontend, clock pin plus 1.4 ns (ns)
     - 4.225
     - 2.599
   * - lanes' flops, mean (ns): lanes 0, 1, 2, 3
     - 4.825, 4.900, 4.849, 5.094
     - 2.047, 2.051, 2.053, 2.236

The worst timing paths are the lane's own (the same endpoints and slack
as the lane's sign-off). The report lists only the worst endpoints of
each group, so the paths between the levels are judged by the top's
sign-off on the lane's views, where they pass. The
first insertion run also counted the frontend's bare clock pin (2.825 ns)
as a flop, since its Liberty has registers, which made the skew 2.627 ns;
the check now counts that pin once, with its 1.4 ns.

DRC and LVS
-----------

The first decks' run on the top's GDS, with three jobs beside the lane's
decks, was stopped by the machine running out of memory: the kernel killed
one KLayout DRC deck at about 10 GB. Run again with two jobs, LVS took 25
minutes and passed 11 of its 12 items: it takes the lane macro as not
shown clean until the lane passes a whole sign-off run of its own (or its
SPICE netlist is given). The frontend is a black box with no transistors
drawn. The DRC run errored: the
machine ran out of memory again and killed the kit's maximal deck at
22.5 GB. The main deck's tables finished: the well rules (46 minutes) and
the front-end rules (60 minutes, up to 17.6 GB) found no violation, and
the back-end rules (49 minutes, 12.3 GB) found 3 ``V3.a`` and 3 ``V3.b``
violations, all at the Via3 cuts of the frontend's ``VDD`` stubs (x 637.4
and 662.6 um, where the stubs cross a ``VSS`` strap and land on their
``VDD`` strap), and 20,480 ``metal1_pin_Offgrid`` markers, which the lane's
tables do not have. Sign-off did not judge these tables, since its run
had errored.
