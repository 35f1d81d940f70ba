Top clock tree
==============

The top was placed again with its scan chains on the lane's views from
global routing (``LANE_VIEW_SOURCE=5_1_grt.odb``). Those views keep the
lane's clock tree arcs: 3.44 ns of insertion at the slow corner and 1.76 ns
at the fast one, with 0.167 pF on the clock pin. The tree was then built
with the lane's settings (a ``sg13g2_buf_16`` root, ``sg13g2_buf_4`` and
``sg13g2_buf_8`` below it, 8 sinks a cluster, a buffer every 200 um).

An earlier trial on the placed lane's views, which have an ideal clock and
the whole clock net's 10.7 pF on the pin, gave the top's registers 26 ns of
latency. Views with the tree are therefore needed before the top's tree is
built, and the Makefile takes the routed lane's by default.

What the tree gave
------------------

The builder read the lanes' insertion and balanced the top's registers
against the lanes' own::

   Clock clk
     3.796         network latency u_crossing.u_request_sync.data_out$_DFF_PN0_/CLK
             8.547 network latency u_merge.dm_i[5]$_DFF_PN0_/CLK

A lane's clock pin came out at about 4.0 ns, so its registers sit near
7.4 ns. The specification asks for every register within 5.1 ns of the
port and 0.8 ns of each other. The lane's own 3.4 ns leaves the top's
trunk about 1.7 ns to reach four clock pins up to 4 mm from the port,
which this tree does not do. The miss stands in ``signoff/pending``
(``clock_insertion``) and in the design review.

The worst setup path after repair runs from ``scan_in[10]`` into
``u_lane1/scan_in[2]`` in ``func``, where the port's input delay counts
from the top's mean arrival of 8.4 ns. Hold was repaired at both corners.

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - after the tree and repair
   * - WNS / TNS (ns), slow corner
     - +0.041 / 0 (ideal clocks)
     - -1.180 / -4.409
   * - worst hold (ns)
     - -0.673 (ideal clocks)
     - +0.060
   * - ``clk`` latency at the top's registers (ns)
     -
     - 3.80 to 8.55
   * - ``pclk`` latency (ns)
     -
     - 2.32 to 4.09
   * - area (um2), lanes included
     - 15,030,645
     - 15,056,639

On the routed lane's views
--------------------------

Once the lane was routed, its views (2.32 ns of insertion at the slow
corner, against 3.44 ns from global routing) were written and the top was
placed and given its tree again with the committed flow's defaults. The
top's registers then sat 3.24 to 7.15 ns after the port, setup after
repair was -0.115 ns (TNS -0.115 ns) and hold +0.061 ns, on 15,051,732 um2.
The insertion is shorter by the lane's 1.1 ns but still misses the target,
and the spread of 3.9 ns shows that the builder balanced the top's own
registers against the lanes' registers through long delay chains.

Global routing
--------------

With the stock-like adjustments (0.65 and 0.5 on Metal2 and Metal3) the
top's global route had not removed its overflow after 26 extra rounds and
was stopped. With the lane's lower adjustments it still had overflow after
50 extra rounds, took the non-default rules off ``clk``, ``pclk`` and the
nets of their port buffers, and began the rounds again. It was stopped
there, after about 35 minutes. Two runs of ten rounds with
``-allow_congestion`` meant to show where the overflow lies were stopped by
their 15-minute time-out before they wrote a report (the stage's own
report folder was missing as well, which the Makefile now makes), so the
congestion has not been located yet. That the router gave up the clock
nets' rules first points at the clock roots near the ports or in the
channels between the lanes, which is where the next run should look.
