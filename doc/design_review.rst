Design review
=============

The plan was read against the customer's requirements by reviewers who had
no part in it, each looking for one kind of failure. A second reading of the
plan found six more cases (rows 15 to 20). Row 21 was found by the first
synthesis and row 27 by a bench run, not by a review, and their fixes have
not yet had a review of their own. Each row gives the failing case,
its severity, what the design does about it, and the test or run that covers
it. Bench runs are named by their ``+test=`` plusarg (see
:doc:`verification`).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Lane 0 stands over the frontend and its ring. With lane pins along the
       whole south edge, about 76 pins face a 25 um gap, and the crossings of
       the south row need more TopMetal1 tracks than 1.2 mm gives.
     - serious
     - All lane pins lie in the east 280 um of the lane's south edge. Nets
       from the north edge to the band come down the column channel on
       Metal2 and Metal4 with repeaters. Lane TopMetal1 straps leave 60% of
       the tracks free.
     - floorplan check (lane pin region); top global route without overflow
   * - 2
     - Error bands and stored regressors have no fixed phase relation: band
       ``k`` of block ``m`` turns by ``(-1)^(km)``, so with the wrong offset
       every odd band adapts the wrong way, and writing errors by arrival
       time moves band 5 by 112 degrees.
     - serious
     - Each error is written at the fixed ring offset ``c = 9`` from its
       output index and paired with the regressor of block ``m - L``,
       ``L = 2*TAPS + 1``, so that ``8L - (16*TAPS - 1) - c = 0``.
     - model convergence for a tone at every band centre; bench ``tone``
   * - 3
     - No SRAM is cleared. Gains start as X in simulation and random in
       silicon, and a reset in mid-traffic restarts the ring over old
       samples.
     - serious
     - Each lane writes every word of its five memories after its reset is
       released (gains to unity, the rest to zero) before it takes a sample.
     - bench ``reset_core``; gate simulation from random starts
   * - 4
     - Commit at the input-side burst end misses the burst's last updates,
       and a restore at the next start lets late updates land on the new
       burst's gains.
     - serious
     - Burst marks act at the update stage, two output blocks after the
       output that carries them, with the error stream. Working gains are
       never reset at a start.
     - bench ``guard``
   * - 5
     - The slicer had no per-burst modulation, so a QPSK request burst and a
       64-QAM data burst on one channel cannot both be sliced correctly.
     - serious
     - A two-entry burst-profile queue per channel, popped at each burst
       start; an unmatched burst uses the default modulation with
       adaptation off and sets a sticky bit.
     - bench ``profiles``
   * - 6
     - The gain-update lag was counted as one block past the group delays;
       stage by stage it is about 2.9 blocks against the limit of 3.
     - moderate
     - ``c = 9`` and ``L = 13`` put the update 1.125 blocks past the 95-sample
       bank delay, plus the pipeline latency from a block's last sample to
       its update. The bench measures the lag with both channels' blocks
       aligned.
     - bench ``lag`` (fails above 288 cycles)
   * - 7
     - A ``presetn`` pulse during a lane write clears request, address and
       data while the ``clk`` side samples them, and writes a wrong value.
     - moderate
     - Four-phase handshake; holding registers without reset; a transfer
       that the ``clk`` side has seen completes, one it has not seen does not
       happen.
     - bench ``reset_apb`` (``presetn`` 1 and 2 ``clk`` cycles into a lane
       write)
   * - 8
     - In scan shift the bridge's flops carry shift data, so ``reg_sel`` and
       ``reg_write`` pulse and write random words into the frontend.
     - moderate
     - ``reg_sel`` and ``reg_write`` are forced to 0 while ``test_mode`` is
       1.
     - scan shift simulation (asserts both stay 0)
   * - 9
     - The top logic cannot reach 57% in the whole south band.
     - moderate
     - The top logic is fenced to a region sized for 57%; the rest of the
       band holds repeaters, clock cells and lane pin access.
     - floorplan check (top-logic utilization)
   * - 10
     - SRAM input hold fails at the slow corner (about 1.05 ns on ``A_DIN``
       and ``A_BM``, 0.85 ns on ``A_ADDR``).
     - moderate
     - Hold is repaired with delay cells by the flow's hold repair at both
       corners, about 550 a lane, counted in the lane's area. Falling-edge
       launch registers were not chosen, because they would halve the setup
       time of every path into the memories and mix edges in the scan
       chains.
     - sign-off timing, hold at slow and fast
   * - 11
     - The APB map does not fit 12 address bits with 256-word lane windows.
     - moderate
     - Lane windows of 128 words; global at 0x000, frontend at 0x400, lanes
       at 0x800.
     - bench ``apb`` (every window and an unmapped address)
   * - 12
     - The gains SRAM was said to be turned yet lay along the north edge,
       and its word count was given as both 48 and 64.
     - minor
     - Gains SRAM in R0 along the north edge with a Metal5 grid and 15 um
       below it; words 0 to 47 used.
     - floorplan check (orientation)
   * - 13
     - The capture registers' clock branch carries 1.4 ns that the
       frontend's pin does not share, so OCV leaves about 0.1 ns of hold.
     - minor
     - The two branches divide as late as possible; delay cells on the
       sample nets where hold needs them.
     - sign-off timing, hold at fast on the capture registers
   * - 14
     - ``dm_*`` registers at a 3.6 ns clock arrival seemed to miss a 3.3 ns
       output delay.
     - not a fault
     - Port delays count from the mean clock arrival (``at_mean_arrival``),
       and the ``dm_*`` registers sit at the east pins.
     - sign-off timing, output delay on ``dm_*``
   * - 15
     - With restore at every burst end whose error power is over a
       threshold, a tone that needs longer than one burst to notch is never
       notched: every burst starts again from unity.
     - serious
     - Each band keeps the recent error power and a snapshot from its
       burst's block ``2T + 16``. At the delayed end a band commits if its error
       fell or is under the threshold, and restores only if it grew.
     - bench ``carry`` (channel 2: committed gain read after each of four
       short bursts, falling from 0.42 to 0.12)
   * - 16
     - Nothing stops adaptation between bursts, so in an idle gap the ring
       replays the last burst's errors against new regressors and the
       notches drift.
     - serious
     - Updates and power accumulation run only from the delayed start to the
       delayed end of an adapting burst, and the error field of every ring
       word outside such a burst is written with zero.
     - bench ``carry`` (channel 7: gains word read at both ends of a
       94-block idle gap with the tone and on-time flags present)
   * - 17
     - The error ring did not record which sample of a pair was on time, so
       a burst with odd on-time samples is analysed one sample off (band 5
       turns by 112 degrees).
     - serious
     - One phase flag per ring word selects the position of the error in
       the analysis.
     - bench ``phase`` (odd then even on-time phase in adjacent bursts)
   * - 18
     - One late profile entry or one missing burst shifts the profile queue
       for good, so later bursts are sliced with another burst's modulation
       while adapting.
     - serious
     - Every entry carries its scheduled start; at a burst start expired
       entries are discarded and only one whose window matches is used.
     - bench ``profiles`` (a late entry, a missing burst)
   * - 19
     - ``presetn`` asserted inside the frontend's setup window can clear the
       bridge's address and data bits at different times and write a wrong
       frontend register, which has no reset.
     - moderate
     - The bridge's reset comes from ``presetn`` through two ``pclk``
       synchronizer stages, and its address and data registers have no
       reset, so an interrupted write completes or does not happen.
     - sign-off crossings (reset scheme); bench ``reset_apb``
   * - 20
     - Updating each gain as its error bin leaves and applying it as the
       input bin leaves takes 100 gains-port cycles per 96-cycle block.
     - serious
     - The band transform delivers each band's input and error bins
       together, so each gains word is read and written once a block: 68 of
       96 port cycles for both channels.
     - bench ``workload`` (``FIGURE cycles_per_sample`` at the full rate)
   * - 21
     - The plan sized a lane at 18,000 cells with 20% flops. The throughput
       of one block per 96 cycles per channel needs about 20 multipliers, a
       16-point transform with three 1,024-bit buffers and 14,600 flops a
       lane, so the first synthesis gave 97,900 logic cells, over the size
       limit of 54,000, and the planned 1.90 x 2.85 mm die could not hold
       the lanes.
     - serious
     - Partly fixed: clock gates in synthesis and Booth multipliers bring the
       lane to about 78,000 logic cells with the fix of row 27; the die is
       re-derived at 3:2 for the real lane. The size limit is still missed and stays open;
       closing it needs a transform and filter-bank architecture with fewer
       buffers and shared multipliers.
     - sign-off size check (open); floorplan check (outline, utilization)
   * - 22
     - The two synthesis SRAMs stand back to back in the middle of the
       lane's north half, 784 um tall, and only Metal5 crosses them. Nets
       between the two channel columns that the global router cannot fit
       there go round the wall, up to 2 mm long, and repair on them moves
       other nets round it in turn.
     - serious
     - Fixed in the floorplan: each channel's analysis and synthesis SRAMs
       stand one above the other on its own core edge, and nothing stands
       between the two channel columns. On the lane of the two transform
       engines the first global route read -1.014 ns of setup with the SRAM
       columns on the edges, against -4.323 ns with the synthesis pair in
       the middle, where the gain logic's nets went round the wall.
     - floorplan check (SRAM columns); lane SRAM columns record; sign-off
       slack and routing
   * - 23
     - Clock insertion of 5.1 ns from the top's ``clk`` port to every
       register does not fit the present sizes: the routed lane's own tree
       takes 2.3 ns at the slow corner over its 1.6 x 2.2 mm, and the top's trunk
       across the 3.4 x 5.0 mm die adds more before the lanes' clock pins.
     - serious
     - The top's tree stage builds the trunk (``clock_trunk.tcl``): a
       buffer at the port, the south trunk across lane 1 on TopMetal1, the
       lanes fed from the trunk and levelled, each of the builder's delay
       chains set to its registers' target, the frontend's pin 1.4 ns
       ahead. On the present layout (RTL of commit b5dd734) flat
       insertion at the slow corner is 4.191 ns with 0.673 ns of skew; the
       lane's own tree spreads its registers over 0.473 ns of it. At the
       fast corner the skew is 0.917 ns, since the frontend's 1.4 ns does
       not scale with the corner; the check judges the slow corner only.
       Earlier: with the top's tree estimated and routed on Metal5 and
       TopMetal1, flat insertion at the slow corner was 5.45 ns with
       1.23 ns of skew (it had been up to 9.7 ns).
     - top clock trunk, top clock tree and spacing arbitration (run
       records); ``scripts/flat_timing.py insertion``
   * - 24
     - A register behind a clock gate whose asynchronous reset comes from a
       reset synchronizer is not cleared in simulation when the
       synchronizer's output starts at 0: the reset pin sees no falling edge
       and the gated clock no rising one. Silicon clears it by level, but
       the bench from a random start reads the register's random value
       (``SCRATCH`` after reset, in the ``apb`` run of the netlist runs).
     - moderate
     - Fixed for ``SCRATCH``, the only such register whose reset value the
       bench reads: its clock gate is enabled while its reset is asserted.
       The top's bench passes, and so do the gate-level runs of both
       levels on their synthesized and routed netlists.
     - sign-off gatesim (two of the random starts)
   * - 25
     - The platform's wire settings give Metal5 0.086 fF/um and TopMetal1
       none, where extraction reads 0.170 and 0.112 fF/um. Repair at global
       route then left long north-edge nets up to 35% over their
       capacitance limit at the top.
     - moderate
     - The top flow sets Metal4, Metal5 and TopMetal1 to the figures fitted
       over the first top route's extraction, and its ECO repairs on
       extraction. The lane flow sets Metal4 and Metal5 to the same fitted
       figures, not fitted on the lane's own extraction.
     - sign-off electrical, top's first route
   * - 26
     - The frontend's ``VDD`` stubs laid Via3 cuts at a 1 um pitch over
       the rails' own Via3 arrays on the same strap, so cuts overlapped or
       stood 10 nm apart.
     - minor
     - Stub cuts keep the cut spacing (0.22 um) from every rail cut. A
       query of the cut positions finds no close pair, and the kit's
       back-end deck, which holds the Via3 rules, finds nothing outside the
       black boxes on the present layout's GDS.
     - sign-off DRC tables, top's first route
   * - 27
     - A lane's channels at different spacings within the interface (13 and
       12 cycles a sample) share the gains port, which one channel's block
       holds for 34 cycles. The band transform kept a block's gained bands
       in its work buffer until its ``V`` transform, so the next block's
       bins left about 72 cycles after the last grant, and with the other
       channel's block in the way the faster channel fell behind by 8
       cycles a block until samples were dropped.
     - serious
     - A block whose source has waited 16 cycles or more for its band
       transform is marked late, and the gains port serves a late
       channel's bands ahead of a punctual channel's block (Lane units,
       last paragraphs).
     - bench ``lag`` (cases ``spacing``, ``spacing_reverse`` and
       ``drift``); ``make taps-probe`` at ``TAPS`` 4, 5 and 6
