Top ECO round 7: the stricter antenna deck's gates, and the top's DRC
=====================================================================

Lane unchanged (``runs/lane_eco.rst``: four post-route ECO rounds, same
GDS, views and whole sign-off run). Top flow of commit 290feff: the chain
of ``runs/top_eco_flat.rst`` with a seventh ECO round. Threads: 4 for the
OpenROAD stages, ``-j 8`` (and ``-j 6``) for sign-off, 8 for the antenna
probe.

What the pass before left
-------------------------

The stricter antenna deck of ``signoff help closing`` (the kit's
``antenna.drc`` with the help's ``sed`` line, written to ``/tmp``, a
probe and not a committed check) had marked the top's GDS. Read again by
the report database's cells this time, its 80 marked gate shapes were 74
in the top's cell and 6 in the lane's (three gates, each in all four
lanes); the record before had counted 10 "at the lanes' south edges",
taking lane-cell coordinates for the top's. Traced in the database:

- 34 gates on nets that the frontend drives (32 ``hold36xx``/``hold37xx``
  delay cells on ``fe_i``, ``fe_q``, ``fe_channel``, ``fe_valid``,
  ``fe_on_time`` and ``fe_burst_*``, and the muxes ``_1383_`` and
  ``_1384_`` on ``reg_rdata[11:10]``), ratios 257 to 500. The frontend's
  placeholder layout has no devices, so these nets have no diffusion at
  all; the flow's check reads the frontend's LEF and does not see that.
- 3 gates inside the lanes behind the inputs ``u_lane0/in_i[1]``,
  ``u_lane1/in_i[9]`` and ``u_lane1/cfg_wdata[3]`` (the lanes' own delay
  cells and input buffer at the pins), 822, 832 and 310. In the top's DEF
  the last 435 um of ``lane_in_i[1]`` run on Metal2 into the lane's
  Metal2 pin, and both its driver (``u_distribute...held_i[1]``) and the
  diode beside the pin (``lane_diode_50``) join that trunk through Metal3,
  so on Metal2 the lane's gate had the trunk alone.
- 4 at up to 220, which the help lets stand: ``hold3640`` in the top
  (201.7) and three lane-cell gates (200.3 to 204.0: an SRAM-internal gate,
  a scan flop of ``u_transform1`` and the output buffer ``output94``).

Seventh round (``flow/suppressor/eco7.tcl``)
--------------------------------------------

An ``sg13g2_antennanp`` beside each input that a frontend output drives
(47, one on each of the frontend's output nets), and a ``sg13g2_buf_2``
repeater in the row below each of the three lane pins, so that the lane's
gate sees a short stub and the trunk ends on a gate that the flow's
antenna check sees. Unchanged cells locked, only the changed nets routed,
global route at the global-route stage's layer settings, as in the fifth
and sixth rounds.

Result (``make build/suppressor/5_9_eco.odb``, 248 s): 5,663 cells locked;
detailed route 64 → 21 → 17 → 0 violations; the flow's antenna check
then found the three repeaters' trunks and one more net over the rule
(4 nets), its repair added 5 diodes, and the route after it went 15 → 7 → 5 → 0
violations and 0 antenna nets. Flow extraction after it: setup +0.039 ns,
hold +0.057 ns (unchanged), the three lane inputs at setup +4.331,
+4.308 and +3.838 ns and hold +0.878 to +0.961 ns.

The probe again on the new GDS (2,382 s, 6.3 GB): 8 gate shapes, 4 gates,
all four that stood at up to 220 before (200.3 to 204.0); none of the 37
mended gates is marked, and no new one.

Sign-off and own checks
-----------------------

.. list-table::
   :header-rows: 1

   * - check
     - top (seven ECO rounds)
   * - every group but ``drc``, one run (``--record``)
     - SIGNOFF PARTIAL: 29 passed, levels open (the lane's size), drc not
       run; ``runs/top_eco7_signoff.txt``
   * - setup, hold (sign-off)
     - +0.039 ns, +0.057 ns
   * - antenna, electrical, LVS
     - pass, pass, pass (11 of 11)
   * - power, IR drop
     - 446.0 mW, 1.57% (18.9 mV)
   * - mutants
     - 26 of 30 (86.7%), 17 of 20 in control logic (85%)
   * - flat timing (``make flat-timing``, this run's SPEFs)
     - pass: setup +0.026 ns (func, slow, the lane's paths), hold +0.067 ns
       at slow and +0.029 ns at fast in both modes
   * - clock insertion and skew, flat (``make clock-insertion``)
     - 6.089 ns and 1.176 ns at slow, 3.379 ns and 1.253 ns at fast, as
       before (no clock net changed); fail
   * - scan flush (``make scan-flush-suppressor``)
     - pass, all 20 chains, ``reg_sel`` and ``reg_write`` held at 0
       (189 s)

A first run of the same groups without ``--record`` read FAIL on the
record group alone: ``runs/signoff.csv`` still held the top's power of
before the lanes were counted (25.654 mW). The run above wrote this
pass's figures there.

The top's DRC
-------------

Why ``signoff``'s ``drc`` group gives no verdict: it holds
``decks.extra_rules = false`` only for designs of over 10,000 cells and
counts for that the top's own instances with a signal pin, 5,668 here
(``odb`` count of this database), not the cells inside the four lanes
whose layout it checks with them. It therefore runs the kit's extra rules,
split into six parts that each run flat on one thread over the whole
17 mm2 die. On the lane alone (3.7 mm2) those parts took 81, 22, 22, 20,
37 and 12 minutes (``build/signoff/lane/drc``, the lane's run); at the
top two of them were killed by the kernel at 20.4 and 19.9 GB resident
(previous pass). This stands in ``signoff/pending`` as a ``tool:`` row.

Stand-in: ``scripts/kit_drc.py`` (``make kit-drc``) on the same GDS,
the kit's decks unedited, in the modes their own switches give:

.. list-table::
   :header-rows: 1

   * - part
     - mode, threads
     - time, peak memory
     - markers outside the black boxes
     - inside (not counted)
   * - main deck, whole, first try
     - tiling, 6
     - stopped after 65 min (26 GB), a third of the way through the
       front-end tables (Gat.d alone 17 min, flat on one thread)
     - (no verdict)
     -
   * - main deck, front-end rules
     - deep, 3
     - 3,387 s, 7.3 GB
     - 0
     - 0
   * - main deck, back-end, grid, angle, pin and forbidden-layer rules
     - tiling, 6
     - 5,456 s, 23.6 GB
     - 0
     - 20,480 ``metal1_pin_Offgrid`` (1,024 in each SRAM)
   * - the same
     - deep, 4
     - 3,654 s, 11.7 GB
     - 0
     - 24 (deep mode reports each once in the SRAM's cell)
   * - maximal deck (extra rules), whole GDS
     - deep, 3
     - stopped after 3.7 h (5.5 GB), no rule reported yet
     - (no verdict)
     -
   * - maximal deck, the top's cell with the lanes left empty (``--empty lane``)
     - flat, 1
     - stopped after 2.4 h (3.4 GB), no rule reported yet
     - (no verdict)
     -

The maximal deck derives every layer that its rules need before it
reports the first rule, and neither run got that far; the lane's own
sign-off run had passed these rules on the lane's GDS (six parts, the
longest 81 minutes).

The black boxes are the 20 SRAM macros and the frontend's placeholder, as
sign-off takes them. The first version of the script placed every marker
by its position; deep mode reports a marker in the coordinates of the
cell where it lies, and the 24 SRAM-cell markers had fallen inside the
frontend's box by chance. The script now places only the top cell's
markers by position, takes a black box's own cells as inside, and counts
a marker in any other cell; the three reports above read the same under
it.

CI
--

A clean ``.ci/run`` of commit e419415 (a clone, empty ``HOME``) passed in
2,588 s beside two of the stand-in's runs: ``test-bench-lane`` 188 s,
``test-bench-suppressor`` 195 s, ``test-mutants-lane`` 402 s,
``test-mutants-suppressor`` 1,017 s, ``test-early-lane`` 57 s,
``test-kit-drc`` 24 s.

Not done
--------

The lane's size, its clock tree for the flat insertion and skew limits,
the kit's extra rules on the top's GDS, and a top DRC verdict from
``signoff`` itself. The front-end and back-end runs of the stand-in were
made with the script of commit beb0885 (back end tiled) and
``--mode deep`` (back end deep); the reading of their reports by cell
(commit e419415) was checked on the same reports and gives the same
counts.
