Lane, third route
=================

The second route missed setup by 1.046 ns. Its worst path ended on a
``sg13g2_buf_1`` that drove 301 fF at 1.9 ns of slew once extracted::

     2  300.7847    1.8963    1.4144   10.0885 ^ place32622/X (sg13g2_buf_1)
                    1.9199    0.1793   10.2678 ^ u_transform1.bin_x_i[7]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                       -1.0463   slack (VIOLATED)

Two flow settings let that through. The lane flow estimated Metal4 and
Metal5 at the platform's capacitance, which the top's extraction had
already shown to be 0.78 and 0.5 times the real figure, and the 0.75 ns
slew bound that repair works to was set in the placement stage only, so
the tree and global-route stages repaired to Liberty's much looser
limits. Seven SRAM ``A_DIN`` slews over the SRAM's 0.595 ns came from hold
cells, which were added after the last slew repair.

This run (lane flow of commit 9886208, RTL unchanged, 8 threads) changes
three things and nothing else:

- every stage estimates Metal4 and Metal5 at the top's extracted figures
  (0.212 and 0.170 fF/um), since the lane's wires are the same rule-width
  wires; they were not fitted on the lane's own extraction,
- every stage repairs to the 0.75 ns slew bound,
- the second global-route stage repairs slew again after hold repair.

.. list-table::
   :header-rows: 1

   * - stage
     - second route (commit b768a14)
     - this run
   * - placement: WNS / TNS (ns)
     - -0.406 / -1.085
     - -0.098 / -0.099
   * - clock tree: WNS / TNS / hold (ns)
     - -0.069 / -0.301 / +0.060
     - -0.066 / -0.284 / +0.056
   * - global route, first repair: WNS / TNS (ns)
     - -1.100 / -24.7
     - -0.639 / -39.4
   * - global route, second repair: WNS / TNS / hold (ns)
     - -0.548 / -11.6 / +0.082
     - -0.361 / -9.3 / -0.013
   * - area after global route (um2), utilization
     - 2,147,817, 59%
     - 2,153,175, 59%

The first global-route repair sees more of the design as failing (TNS
-39.4 ns) because the estimates now carry the upper layers' real load. Its
worst path again ran through a chain of 21 ``sg13g2_buf_1`` from
``repair_timing``; the second stage removed 376 chained rebuffers and
repaired again without buffering, as before.

Detailed routing took 7,114 s with pin access and three antenna rounds.
Router violations after each iteration went 59,222, 26,314, 23,240, 1,557,
292, ..., 6, 4, 4, 1, 1, 0 (17th iteration). The antenna rounds found 53,
2 and 0 nets and routed clean each time (1,476 to 0, then 46 to 0).

Sign-off
--------

``signoff run signoff/lane.toml`` (a whole run, 6 jobs) on this route,
against the second route's sign-off:

.. list-table::
   :header-rows: 1

   * - check
     - second route
     - this run
   * - setup, func/slow (ns)
     - -1.046, 20 endpoints, TNS -4.09
     - -0.148, 4 endpoints, TNS -0.254
   * - hold (ns)
     - -0.023 at fast, 4 endpoints
     - -0.050 at fast (6 endpoints), -0.033 at typical (4)
   * - SRAM-input slew at slow (limit 0.595 ns)
     - 7 pins, up to 0.79 ns
     - 2 pins, 0.635 ns (``A_WEN``) and 0.600 ns (``A_ADDR[3]``)
   * - capacitance
     - 1 net, 338 fF against 300
     - passes
   * - ports with no buffer
     - ``scan_in[0]``, ``scan_out[1]``, ``scan_out[2]``
     - ``scan_in[0]``, ``scan_in[1]``, ``scan_in[2]``, ``scan_out[1]``
   * - clock-pin slew at typical (limit 150 ps)
     - 191.6 ps on 25 pins
     - 152.96 ps on 2 pins
   * - equivalence, LVS, antenna, routing, grid, placement
     - pass
     - pass

.. code-block:: text

   OPEN  slack        37 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.14769 ns (at least 0), u_transform1.s_frequency[0]$_DFF_PN0_/Q to u_transform1.a_i[16]$_DFF_PN0_/D; 4 of 29905 endpoints miss, by 0.2543 ns in all
         fail hold/func/fast_1p32V_m40C: -0.050306 ns (at least 0), u_synthesis0.u_synthesis_ram.read_data[52]$_DFF_PN0_/Q to u_synthesis0.u_synthesis_ram.u_macro/A_DIN[52]; 6 of 29904 endpoints miss, by 0.2042 ns in all
   OPEN  clocks       8 of 10 items passed
         fail slew/func/typ_1p20V_25C: 152.96 ps (at most 150), u_transform1.gen_work[13].low_stored[4]$_DFF_PN0_/CLK; 2 of 14557 pins over

The hold misses sit on SRAM address and data inputs, where the second
global-route stage ended at -0.013 ns on its estimates; the route did not
recover them. The tree stage is the second route's. Two scratch runs of
it from the second route's placement, measured on the built tree before
repair, did not narrow the registers' spread: ``-balance_levels`` gave the
same tree (arrivals 2.83 to 3.57 ns), and the clock wire estimated between
Metal3's and Metal4's figures gave 2.91 to 3.53 ns. So the tree stage was
left as it was.

Not done
--------

The top's signed-off database is still built on the second route's views,
and the flat timing and clock insertion figures in the README are from
that pair. A scratch build of the top on this lane's views (top flow of
commit dd4a3bb, 8 threads, in a copy of the repository) went through
routing and the three ECO rounds in 1 hour, but did not close: on the
flow's own extraction setup was -0.552 ns after routing, -0.163, -0.105
and -0.079 ns after each round, the last worst endpoint ``u_lane2/rst_n``
(the lane's reset input, whose requirement in the new views is later) and
before it ``u_merge.dm_q[4]`` from the lanes' outputs. No antenna net and
no capacitance miss were left. It was not signed off and is not used. The sign-off run was
made in a copy of the repository outside its usual folder, so its lock
check found no locked files to compare (N/A); the lock is compared by the
runs made in place.

The top was later built on this lane's views, with two changes to the top
flow; see ``runs/top_route4.rst``.
