Runs
====

Timing is at the slow corner with ideal clocks and placement parasitics
until the clock tree is built, then with propagated clocks, and from
global routing on with its parasitics. Hold is the worst of the slow and
fast corners once the tree is built. Area is the placement report's design
area, macros included, or for synthesis the standard-cell area without
ABC's buffers. Overflow is global routing's after its last round, or after
ten rounds where marked.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - lane, first full placement, 900 um core
     - placement
     - -1.389
     - -339.0
     - -0.528
     -
     -
     - 2,159,926
     -
   * - top, first placement on those views
     - placement
     - -22.475
     - -5,203.9
     - -23.404
     -
     -
     - 16,661,625
     -
   * - lane at ``TAPS`` 4, 5 and 6
     - synthesis
     -
     -
     -
     -
     -
     - 1,430,525 to 1,440,014
     - :doc:`synthesis_taps`
   * - lane with clock gates
     - synthesis
     -
     -
     -
     -
     -
     - 1,440,014
     - :doc:`lane_clock_gating`
   * - lane, 3:2 outline, repair at placement
     - placement
     - -0.073
     - -0.727
     - -0.715
     -
     -
     - 2,053,916
     - :doc:`lane_placement`
   * - top on the lane's ideal-clock views
     - placement
     - -0.082
     - -0.082
     - -0.168
     -
     -
     - 15,800,293
     - :doc:`lane_placement`
   * - lane, scan chains and two-row SRAM vias
     - placement
     - -0.205
     - -0.705
     - -0.648
     -
     -
     - 1,931,883
     -
   * - lane, first clock tree
     - clock tree
     - -0.383
     - -15.613
     - +0.045
     -
     -
     - 2,155,363
     - :doc:`lane_clock_tree`
   * - lane, small tree buffers, chained rebuffers removed
     - clock tree
     - -0.151
     - -3.306
     - +0.061
     - 833 (ten rounds, stock adjustments); 132 (ten rounds, lower)
     -
     - 2,081,138
     - :doc:`lane_clock_tree`, :doc:`lane_global_route`
   * - lane with scan chains, same tree settings
     - clock tree
     - -0.187
     - -0.521
     - +0.058
     -
     -
     - 2,105,899
     - :doc:`lane_global_route`
   * - lane, global route with lower adjustments
     - global route
     - -1.679
     - -55.750
     - +0.041
     - 0
     -
     - 2,128,559
     - :doc:`lane_global_route`
   * - lane, repair after global route
     - global route
     - -1.223
     - -28.796
     - +0.060
     - 0
     -
     - 2,135,053
     - :doc:`lane_global_route`
   * - top on the lane's views from global routing
     - placement
     - +0.041
     - 0
     - -0.673
     -
     -
     - 15,030,645
     - :doc:`top_clock_tree`
   * - top, first tree
     - clock tree
     - -1.180
     - -4.409
     - +0.060
     - overflow left after 50 rounds (stopped)
     -
     - 15,056,639
     - :doc:`top_clock_tree`
   * - top tree on the routed lane's views
     - clock tree
     - -0.115
     - -0.115
     - +0.061
     -
     -
     - 15,051,732
     - :doc:`top_clock_tree`
   * - lane, detailed route, fill and GDS; sign-off
     - GDS
     - -0.927 (sign-off, extracted)
     - -19.16
     - -0.047 (fast)
     - 0
     - 0 (router); kit DRC and LVS clean
     - 1,883,102 cells and 252,446 of SRAM (sign-off)
     - :doc:`lane_route`
   * - top, global-route floorplan changes, tree on the first routed lane's views
     - global route
     - -0.084 (after the tree)
     - -0.319
     - -1.177 (fast)
     - 37 after 50 rounds (stage stops)
     -
     -
     - :doc:`top_global_route`
   * - lane, second route: SRAM read buffers, ties at their pins, clock splits, rebuffer chains removed
     - detailed route (2 violations left at the 45th iteration)
     - -0.548 (global route)
     - -11.6
     - +0.082
     - 0
     - 2 (router, not finished)
     - 2,147,817
     - :doc:`lane_route2`
   * - lane, second route again from the same global route; sign-off
     - GDS
     - -1.046 (sign-off, extracted)
     - -4.09
     - -0.023 (fast)
     - 0
     - 0 (router, 0 antenna); kit DRC and LVS clean
     - 1,895,861 cells and 252,446 of SRAM (sign-off)
     - :doc:`lane_route2`
   * - top, straps as drawn, TopMetal1 at 3.28 um, clock on Metal5 and TopMetal1 (first routed lane's views)
     - global route
     - -5.655 (50 rounds), -0.199 (5 rounds)
     -
     -
     - 102 (50 rounds), 535 (5 rounds)
     - 441 after 4 iterations, 161 after 23 (trials)
     -
     - :doc:`top_route`
   * - top, north pins spread (first routed lane's views)
     - global route
     - -0.360
     - -0.360
     - +0.061
     - 0 after 5 rounds
     -
     -
     - :doc:`top_route`
   * - top, first full run on the second route's views (commit 3658836); sign-off
     - GDS
     - -0.094 (sign-off, extracted)
     - -0.120
     - -0.108 (fast)
     - 0
     - 0 (router, 0 antenna); 3 shorts at sign-off
     -
     - :doc:`top_route`
   * - top, rows clear of the lanes, stub vias, repair margins (commit bf53959); sign-off
     - GDS
     - +0.020 (sign-off, extracted)
     - 0
     - +0.007 (fast)
     - 0
     - 0 (router, 0 antenna); kit DRC errored (memory); its finished tables: 6 Via3 violations at the frontend stubs; LVS 11 of 12 (lane macro)
     - 15,034,949 (global route, lanes included)
     - :doc:`top_route`
   * - lane, post-route ECO on the second route (scratch, not adopted)
     - GDS database
     - -0.814 (extracted, scaled)
     - -16.076
     - +0.026
     -
     - 0 (router, 0 antenna) after 28 iterations and 2 antenna rounds
     -
     - :doc:`eco`
   * - top, Via3 clearance, fitted layer capacitance, lane-edge diodes, two ECO rounds (commit 33b989b); sign-off
     - GDS
     - +0.157 (sign-off, extracted)
     - 0
     - +0.014 (fast)
     - 0
     - 0 (router); 1 antenna net at sign-off; LVS passes; DRC not finished
     - 15,038,332 (ECO, lanes included)
     - :doc:`eco`
   * - top, third ECO round: a repeater beside the last antenna gate, buffers over three quarters of their limit upsized (commit dd4a3bb); sign-off
     - GDS
     - +0.128 (sign-off, extracted)
     - 0
     - +0.036 (fast)
     - 0
     - 0 (router, 0 antenna); LVS passes; DRC see the record
     - 15,038,516 (ECO, lanes included)
     - :doc:`eco`
   * - lane, third route: upper-layer capacitance as extracted at the top, 0.75 ns slew bound at every stage, slew repair after hold (commit 9886208); sign-off
     - GDS
     - -0.148 (sign-off, extracted)
     - -0.254
     - -0.050 (fast)
     - 0
     - 0 (router, 0 antenna) after 17 iterations and 3 antenna rounds
     - 2,153,175 (global route, SRAMs included)
     - :doc:`lane_route3`
   * - top, scratch on views from the lane's global route, committed top flow (not adopted)
     - GDS database, three ECO rounds
     - -1.957 (global route); +0.036 (ECO 3, extracted)
     - -
     - +0.185 (global route)
     - 0
     - 0 (router)
     - -
     - :doc:`top_route4`
   * - top, scratch as above with a buffer at each block's clock pin (not adopted)
     - GDS database, three ECO rounds
     - -0.422 (global route); +0.108 (ECO 3, extracted)
     - -
     - +0.191 (global route)
     - 0
     - 0 (router)
     - -
     - :doc:`top_route4`
   * - top on the lane's third-route views: clock-pin buffers (commit 7adaae2), fourth ECO round for router shorts (commit 69f4fca); sign-off
     - GDS
     - +0.169 (sign-off, extracted)
     - 0
     - +0.041 (fast)
     - 0
     - 0 (router, 0 antenna) after the fourth ECO round; LVS passes; DRC not finished
     - 15,038,928 (ECO round 2, lanes included)
     - :doc:`top_route4`
   * - lane, post-route ECO on the third route, views read back from SPEF (this commit); flow extraction, no sign-off yet
     - GDS
     - -0.005 (ECO stage, extracted)
     - -0.005
     - -0.017 (fast)
     - 0
     - 0 (router, 0 antenna) after 7 iterations and 1 antenna round
     - 2,154,654 (ECO, SRAMs included)
     - :doc:`lane_eco`
   * - top on the corrected lane views, committed top flow; flow extraction, no sign-off yet
     - GDS
     - +0.068 (ECO 3, extracted)
     - 0
     - +0.040 (ECO 3, extracted)
     - 0
     - 0 (router, 0 antenna)
     - -
     - :doc:`lane_eco`
   * - lane, four post-route ECO rounds (flow as committed with this row); sign-off
     - GDS
     - +0.026 (sign-off)
     - 0
     - +0.029 (fast, sign-off)
     - 0
     - 0 (router, 0 antenna); sign-off DRC without a verdict
     - -
     - :doc:`lane_eco`
   * - top on those lane views, four ECO rounds; sign-off all but DRC and mutants
     - GDS
     - +0.045 (sign-off)
     - 0
     - +0.031 (sign-off)
     - 0
     - 0 (router); 1 antenna net, 1 capacitance miss
     - -
     - :doc:`lane_eco`
   * - top, fifth ECO round routing only its changed nets, sixth round repairing flat hold (commit 10abf9c); sign-off by groups
     - GDS
     - +0.039 (sign-off)
     - 0
     - +0.057 (fast, sign-off)
     - 0
     - 0 (router, 0 antenna) after the sixth round; antenna, electrical and LVS pass; DRC without a verdict (deck parts killed by memory)
     - 125,470 (sign-off cell area, lanes not counted)
     - :doc:`top_eco_flat`
   * - lane, same four ECO rounds; whole sign-off run alone
     - GDS
     - +0.026 (sign-off)
     - 0
     - +0.029 (fast, sign-off)
     - 0
     - 0 (sign-off DRC, 5,023 s, then 5,369 s); every group passed but size; FAIL on two stale pending rows, then SIGNOFF OPEN
     - 1,902,400 (sign-off cell area)
     - :doc:`top_eco_flat`
   * - top, seventh ECO round: diodes on the frontend's nets, repeaters at three lane pins (commit 290feff); sign-off of every group but DRC
     - GDS
     - +0.039 (sign-off)
     - 0
     - +0.057 (fast, sign-off)
     - 0
     - 0 (router, 0 antenna); stricter antenna probe: 4 gates at up to 204.0 (40 up to 832.3 before); DRC by the kit's decks as a stand-in (``tool:`` row)
     - 125,778 (sign-off cell area, lanes not counted)
     - :doc:`top_eco7`
   * - top, eighth ECO round: the trunk of ``clk`` rebuilt, flat insertion 4.678 ns and skew 0.757 ns at slow (6.089 and 1.176 before); ninth round: setup on one path out of lane 2 (commit 813d6dc); sign-off of every group but DRC
     - GDS
     - +0.218 (sign-off)
     - 0
     - +0.137 (fast, sign-off)
     - 0
     - 0 (router, 0 antenna); stricter antenna probe: the same 4 gates at up to 204.0; DRC by the kit's decks as a stand-in (``tool:`` row)
     - 123,194 (sign-off cell area, lanes not counted)
     - :doc:`top_eco8`
   * - lane and top rebuilt from synthesis in clean clones of commit 1df7e32 (8 threads each, side by side)
     - GDS and views
     - lane +0.026, top +0.218 (identical databases)
     - 0
     - lane +0.029, top +0.137 (identical databases)
     - 0
     - 0 (router, 0 antenna); every database, netlist, abstract and Liberty view identical to those of the lane's fourth ECO round and the top's ninth, each GDS apart from its header dates
     - unchanged
     - :doc:`rebuild`
   * - lane, RTL of commit 5fbf7a2 (two gained buffers, one shared transform engine)
     - global route
     - -8.138 after the first global route
     - -1,067.0
     - -0.753
     - 0 after the first global route; the repair's incremental route stopped on ``GRT-0232``
     -
     - 1,858,238 (standard cells, floorplan check; utilization 52.7%)
     - :doc:`spacing_fix`
   * - lane, RTL of commit f44dc1a (gained buffers and an inverse engine of its own)
     - global route; the incremental route after setup and hold repair stopped on ``GRT-0116`` (congestion)
     - -4.323 after the first global route, -2.389 after slew repair, -1.587 after setup repair
     - -1,022.6
     - -0.063
     - 0 after the first global route (18 extra rounds)
     -
     - 2,307,763
     - :doc:`spacing_fix`
   * - lane, RTL of commit f44dc1a, SRAM columns on the core edges
     - global route and its repair stage
     - -1.014 after the first global route, -0.396 after setup repair, -0.475 at the end of the stage
     - -52.4
     - +0.095
     - 0 after the first global route; the incremental routes after repair without overflow
     -
     - 2,555,150 (59%)
     - :doc:`lane_edge_columns`
   * - top on the lane's tree-stage views, clock trunk built in the tree stage (RTL of commit f44dc1a)
     - tree stage
     - +1.110
     - 0
     - +0.060
     -
     -
     -
     - :doc:`top_clock_trunk`
   * - lane, RTL of commit f44dc1a, SRAM columns on the edges: detailed route and first ECO round
     - first ECO round
     - +0.041 (flow's extraction)
     - 0
     - +0.034
     - 0
     - 0 (router, 0 antenna)
     - 2,558,312 (59%)
     - :doc:`lane_edge_columns`
   * - top on the lane's routed views, trunk in the tree stage (RTL of commit f44dc1a)
     - fifth ECO round (the fourth and fifth changed nothing)
     - +0.126 (flow's extraction, after the third round)
     - 0
     - +0.057
     - 0
     - 0 (router)
     -
     - :doc:`top_clock_trunk`
   * - lane, present RTL (gains port serves a late channel first): placement
     - placement
     - -0.124
     - -0.188
     - -0.659 (ideal clocks)
     -
     -
     - 1,923,454 (54%)
     - :doc:`spacing_arbitration`
   * - lane, present RTL: tree stage
     - tree stage
     - +0.003
     - 0
     - +0.058
     -
     -
     - 2,090,598 (58%)
     - :doc:`spacing_arbitration`
   * - top, present RTL, on the lane's tree-stage views: placement
     - placement
     - +1.411
     - 0
     - -0.831 (ideal clocks)
     -
     -
     - 14,833,795
     - :doc:`spacing_arbitration`
   * - lane, present RTL: first global route, then the global-route stage (stopped on EST-0005 after its antenna repair; the stage now routes every net again before it)
     - global route
     - -0.859 first route, -0.535 at the stage's end
     - -1,162.8 first route, -198.2 at the end
     - +0.036
     - 0 (first route)
     -
     - 2,116,742 (59%)
     - :doc:`spacing_arbitration`
   * - lane, present RTL: repair stage on a fresh global route
     - global route, repaired
     - -0.482
     - -25.4
     - +0.056
     - 0
     -
     - 2,122,187 (59%)
     - :doc:`spacing_arbitration`
   * - top, present RTL, on the lane's tree-stage views: tree stage with its trunk (lane pins 1.135 to 1.163 ns, top registers 3.943 ns on average)
     - tree stage
     - +1.124
     - 0
     - +0.061
     -
     -
     -
     - :doc:`spacing_arbitration`
   * - top, present RTL, on the lane's tree-stage views: global route and detailed route
     - detailed route
     - +0.069 (global route)
     - 0
     - +0.175
     - 0
     - 0 (router, 0 antenna)
     -
     - :doc:`spacing_arbitration`
   * - lane, present RTL: detailed route and its extraction
     - detailed route
     - -0.038 (flow's extraction)
     - -0.051
     - -0.047
     - 0
     - 0 (router, 0 antenna)
     -
     - :doc:`spacing_arbitration`
   * - lane, present RTL: first ECO round
     - first ECO round
     - -0.093 (flow's extraction, one endpoint, ``boundary_cfg_wdata[4]``)
     - -0.093
     - +0.040
     - 0
     - 0 (router, 0 antenna)
     - 2,122,913 (59%)
     - :doc:`spacing_arbitration`
   * - lane, present RTL: second ECO round (passed its input on)
     - second ECO round
     - -0.093
     - -0.093
     - +0.040
     - 0
     - 0
     - 2,122,913 (59%)
     - :doc:`spacing_arbitration`
   * - lane, present RTL: third ECO round (one hold delay cell swapped at ``cfg_wdata[4]``); fourth passed its input on
     - third and fourth ECO rounds
     - +0.021 (flow's extraction)
     - 0
     - +0.041
     - 0
     - 0 (router, 0 antenna)
     - 2,122,943 (59%)
     - :doc:`spacing_arbitration`
   * - lane, present RTL: fifth ECO round (two delay cells on ``rst_n`` for removal in shift mode), final stage, GDS, views
     - GDS
     - +0.021 (flow's extraction)
     - 0
     - +0.041
     - 0
     - 0 (router, 0 antenna)
     - 2,122,943 (59%)
     - :doc:`spacing_arbitration`
   * - top, present RTL, on the lane's final views: placement to GDS, six ECO rounds
     - GDS
     - +0.081 (flow's extraction after round 6)
     - 0
     - +0.063
     - 0
     - 0 (router, 0 antenna)
     - 119,740 cells' area (sign-off)
     - :doc:`spacing_arbitration`
   * - lane, present RTL: whole sign-off run on the final database and GDS (SIGNOFF OPEN, size open)
     - sign-off
     - +0.024 (sign-off, func, slow)
     - 0
     - +0.040 (fast, sign-off)
     - 0
     - 0 (sign-off DRC, 10,560 s for the run)
     - 1,870,498 (sign-off cell area)
     - :doc:`spacing_arbitration`
   * - top, present RTL: sign-off of every group but DRC (SIGNOFF PARTIAL, levels open on the lane's size); flat timing, insertion, scan flush, stricter antenna probe, kit decks
     - sign-off
     - +0.081 (sign-off, func, slow); flat +0.025
     - 0
     - +0.063 (slow, sign-off); flat +0.040 (fast)
     - 0
     - 0 (router, 0 antenna); kit's main deck 0 outside the black boxes; stricter antenna probe: 3 lane gates at 657 to 808
     - 119,740 (sign-off cell area)
     - :doc:`spacing_arbitration`
