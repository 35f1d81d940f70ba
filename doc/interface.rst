Interface
=========

This page states what is seen at the suppressor's ports and registers and
at the lane's ports, fully enough to verify the block from outside. Where two
requests can meet on one address or resource, it gives the outcome or says
that the order is free (see `Where requests meet`_). The processing behind the
ports is in :doc:`specification`.

Sample word
-----------

The frontend port (``fe_*``) and the demodulator port (``dm_*``) carry the
same 31-bit word, one sample per ``clk`` cycle at most.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 11:0
     - ``i``
     - in-phase sample, signed 12 bit
   * - 23:12
     - ``q``
     - quadrature sample, signed 12 bit
   * - 26:24
     - ``channel``
     - channel number 0 to 7
   * - 27
     - ``valid``
     - the word carries a sample
   * - 28
     - ``on_time``
     - symbol-centre sample (every other sample inside a burst)
   * - 29
     - ``burst_start``
     - first sample of a burst
   * - 30
     - ``burst_end``
     - last sample of a burst

Each channel delivers at most one sample every 12 ``clk`` cycles (10.24 MS/s
against 11.46 MS/s of slots). A lane therefore sees one sample every 6
cycles at most.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``clk``
     - in
     - 1
     - north
     - core clock
   * - ``rst_n``
     - in
     - 1
     - north
     - core reset, active low, asynchronous assertion
   * - ``pclk``
     - in
     - 1
     - north
     - APB clock
   * - ``presetn``
     - in
     - 1
     - north
     - APB reset, active low, asynchronous assertion
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - north
     - APB3 control
   * - ``apb_addr``
     - in
     - 12
     - north
     - byte address, bits 1:0 ignored
   * - ``apb_wdata``
     - in
     - 32
     - north
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - north
     - read data, valid with ``apb_ready``
   * - ``apb_ready``, ``apb_slverr``
     - out
     - 1 each
     - north
     - transfer done, transfer failed
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - north
     - scan shift enable, test mode
   * - ``scan_in``
     - in
     - 20
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - north
     - scan chain outputs
   * - ``dm_valid``, ``dm_on_time``, ``dm_burst_start``, ``dm_burst_end``
     - out
     - 1 each
     - east
     - demodulator sample flags
   * - ``dm_channel``
     - out
     - 3
     - east
     - channel of the sample
   * - ``dm_i``, ``dm_q``
     - out
     - 12 each
     - east
     - cleaned sample
   * - ``AVDD``, ``AVSS``
     - supply
     - 1 each
     - west
     - frontend analog supply, layout pins only

Scan chains 0 to 2 hold the top's ``clk`` registers, chain 3 its ``pclk``
registers, and chains ``4k+4`` to ``4k+7`` are the four chains of lane
``k``. In the RTL ``scan_out`` is tied to 0 and the chains are stitched
after placement.

Frontend macro
--------------

The frontend is a black box of 600 x 450 um with every signal pin and its
``VDD``/``VSS`` pins on the east face, and ``AVDD``/``AVSS`` on the west
face. Its sample port is clocked by ``clk``, its register port by
``reg_clk``, which the top drives from ``pclk``.

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - width
     - timing at the pin
   * - ``clk``
     - in
     - 1
     - 1.4 ns internal insertion to its registers
   * - ``fe_valid``, ``fe_channel``, ``fe_i``, ``fe_q``, ``fe_on_time``,
       ``fe_burst_start``, ``fe_burst_end``
     - out
     - 31
     - valid 3.2 ns after ``clk`` rises, held 1.5 ns
   * - ``reg_clk``
     - in
     - 1
     - register port clock
   * - ``reg_sel``, ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[15:0]``
     - in
     - 26
     - 1.0 ns setup and 0.4 ns hold to ``reg_clk``
   * - ``reg_rdata``
     - out
     - 16
     - valid 4.0 ns after ``reg_clk`` rises, held 1.0 ns

The register port samples ``reg_sel``, ``reg_write``, ``reg_addr`` and
``reg_wdata`` at a rising ``reg_clk``. A write takes effect at that edge. A
read drives the addressed register on ``reg_rdata`` after that edge, so the
bridge captures it one ``pclk`` cycle after it presented the address. This
read timing is our assumption and must be confirmed by the frontend's
designers. The frontend has 256 registers of 16 bits and no reset pin.

The 4.0 ns output delay and 1.0 ns hold on ``reg_rdata`` are likewise our
assumptions, written into the frontend's Liberty views.

APB register map
----------------

The APB3 slave takes one setup cycle and at least one access cycle. It adds
wait states with ``apb_ready`` low, and reports failures with
``apb_slverr`` in the cycle where ``apb_ready`` is high. ``apb_addr[1:0]``
is ignored. While ``presetn`` is asserted ``apb_ready`` is 0.

.. list-table::
   :header-rows: 1

   * - byte address
     - window
     - domain
     - access
   * - 0x000 to 0x0FF
     - global registers, ``pclk``
     - ``pclk``
     - no wait state
   * - 0x100 to 0x3FF
     - global registers, ``clk``
     - ``clk``
     - through the configuration crossing
   * - 0x400 to 0x7FF
     - frontend window, register ``addr[9:2]``
     - ``pclk``
     - one wait state
   * - 0x800 to 0xFFF
     - lane ``addr[10:9]``, word ``addr[8:2]``
     - ``clk``
     - through the configuration crossing

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - description
   * - 0x000
     - ``ID``
     - 31:0
     - RO
     - 0x53550100
     - block identifier and version
   * - 0x004
     - ``SCRATCH``
     - 31:0
     - RW
     - 0
     - free for software
   * - 0x008
     - ``STATUS``
     - 0
     - RO
     - 0
     - ``core_ready``: the ``clk`` domain is out of reset and every lane has
       cleared its memories
   * - 0x100
     - ``MERGE_OVERFLOW``
     - 3:0
     - RW1C
     - 0
     - sticky, lane ``k``'s merge queue was full when the lane gave a sample

Any other address in 0x000 to 0x3FF completes with ``apb_slverr``, and a
read of it returns 0. Bits outside the listed fields read 0 and ignore
writes. The lanes' own status is read in their windows.

``core_ready`` falls as soon as ``rst_n`` asserts. Counting the first
``clk`` edge that sees ``rst_n`` released as edge 1, ``core_ready`` rises at
edge 82, and the first sample accepted is the one the frontend launches at
edge 81. That is 80 cycles after the top's own reset synchronizer releases,
which covers the lanes' synchronizers and their 64 clearing cycles with
margin.

Frontend window
~~~~~~~~~~~~~~~

An access to 0x400 to 0x7FF reaches frontend register ``apb_addr[9:2]``. A
write drives ``reg_sel``, ``reg_write``, ``reg_addr`` and
``reg_wdata = apb_wdata[15:0]`` for one ``pclk`` cycle and completes in the
next. A read drives ``reg_sel`` and ``reg_addr`` for one cycle and completes
in the next with ``apb_rdata = {16'b0, reg_rdata}``. ``reg_sel`` and
``reg_write`` are 0 whenever ``test_mode`` is 1, so that scan shift never
writes the frontend. The frontend window does not depend on the ``clk``
domain and works while it is in reset.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

Accesses to ``clk``-domain registers cross by a four-phase handshake. The
``pclk`` side loads its holding registers (target, word address, write flag,
16-bit data; no reset) and raises ``request``. The ``clk`` side synchronizes
``request``, performs the access on the target's ``cfg_*`` port, loads the
read data into its own holding register (no reset) and raises
``acknowledge``. The ``pclk`` side synchronizes ``acknowledge``, completes the
APB transfer, and lowers ``request``; the ``clk`` side then lowers
``acknowledge``. The ``pclk`` side starts no new request until it sees
``acknowledge`` low.

If ``presetn`` asserts during a transfer, ``request`` falls with the reset.
A transfer whose request the ``clk`` side has already seen completes on the
lane with the held address and data, which no reset touches. One whose
request it has not seen does not happen. Either way the lane holds either
its old value or the written one. An access whose request falls while the
``clk`` side is still performing it finishes on the lane without raising
``acknowledge``, so its read data can never answer a later transfer. After
``presetn`` is released the ``pclk`` side waits for ``acknowledge`` to be
low before it accepts a transfer.

If ``rst_n`` asserts during a transfer, ``core_ready`` falls, the APB
transfer completes with ``apb_slverr`` and reads 0, and the ``pclk`` side
lowers ``request``. After its reset the ``clk`` side ignores ``request``
until it has seen it low with ``core_ready`` at 1 (the synchronizer's own
reset value of 0 does not count), so a stale request is never performed.

Lane ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - clock, reset (the lane synchronizes the release)
   * - ``in_valid``, ``in_channel``, ``in_i``, ``in_q``, ``in_on_time``,
       ``in_burst_start``, ``in_burst_end``
     - in
     - 1, 1, 12, 12, 1, 1, 1
     - sample from the distribution; ``in_channel`` is the channel within
       the lane
   * - ``out_valid``, ``out_channel``, ``out_i``, ``out_q``, ``out_on_time``,
       ``out_burst_start``, ``out_burst_end``
     - out
     - 1, 1, 12, 12, 1, 1, 1
     - cleaned sample to the merge
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 7, 16
     - register request
   * - ``cfg_rdata``, ``cfg_ready``
     - out
     - 16, 1
     - register answer
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 1, 1, 4
     - scan controls
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs

Every input but the clock, the reset and the scan ports is registered at the
lane boundary, and every output comes from a register. The lane has no
backpressure on ``in_*``: the top never gives a lane more than one sample a
cycle and, per channel, one every 12 cycles.

The ``cfg`` port is a four-phase handshake. The requester raises
``cfg_valid`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable. The
lane performs the access, then raises ``cfg_ready`` with ``cfg_rdata``
valid and holds both until ``cfg_valid`` falls; it then lowers
``cfg_ready``. The requester raises ``cfg_valid`` again only after
``cfg_ready`` is low. While the lane clears its memories, ``cfg_ready``
stays 0.

Lane registers
~~~~~~~~~~~~~~

Channel ``c`` (0 or 1) has its registers at ``cfg_addr = 0x20*c + offset``.
Unlisted words read 0 and ignore writes. Bits outside the listed fields
read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - access
     - reset
     - description
   * - 0x00
     - ``CTRL``
     - 0
     - RW
     - 1
     - ``adapt_enable``: gains adapt during bursts with a matched profile
   * -
     -
     - 3:1
     - RW
     - 0
     - ``default_modulation`` for bursts without a matched profile
   * - 0x01
     - ``MU``
     - 3:0
     - RW
     - 6
     - ``mu_shift``, LMS step 2^-mu_shift
   * - 0x02
     - ``NOTCH_FLOOR``
     - 10:0
     - RW
     - 64
     - least gain magnitude, 2048 = 1.0
   * - 0x03
     - ``COMMIT_THRESHOLD``
     - 7:0
     - RW
     - 8
     - band error power at or below which a band always commits
   * - 0x04
     - ``PROFILE_START``
     - 15:0
     - RW
     - 0
     - scheduled start (sample count) of the next profile entry
   * - 0x05
     - ``PROFILE_PUSH``
     - 2:0
     - WO
     -
     - a write pushes ``{modulation = wdata[2:0], start = PROFILE_START}``
   * - 0x06
     - ``PROFILE_STATUS``
     - 1:0
     - RO
     - 0
     - entries in the profile queue
   * -
     -
     - 8
     - RW1C
     - 0
     - sticky: a burst started without a matching entry
   * -
     -
     - 9
     - RW1C
     - 0
     - sticky: a push found the queue full and was dropped
   * -
     -
     - 10
     - RW1C
     - 0
     - sticky: an expired entry was discarded
   * - 0x07
     - ``SAMPLE_COUNT``
     - 15:0
     - RO
     - 0
     - samples of this channel accepted since reset, modulo 2^16
   * - 0x08
     - ``PROFILE_WINDOW``
     - 15:0
     - RW
     - 256
     - start window of a profile entry, in samples
   * - 0x09
     - ``GAIN_SELECT``
     - 3:0
     - RW
     - 0
     - band whose gains word the next reads return; a write fetches it
   * - 0x0A
     - ``GAIN_WORKING_I``
     - 12:0
     - RO
     -
     - working gain, real part, of the fetched word
   * - 0x0B
     - ``GAIN_WORKING_Q``
     - 12:0
     - RO
     -
     - working gain, imaginary part
   * - 0x0C
     - ``GAIN_COMMITTED_I``
     - 10:0
     - RO
     -
     - committed gain, real part (512 = 1.0)
   * - 0x0D
     - ``GAIN_COMMITTED_Q``
     - 10:0
     - RO
     -
     - committed gain, imaginary part
   * - 0x0E
     - ``BAND_POWER``
     - 15:0
     - RO
     -
     - ``{power_start, power_recent}`` of the fetched word

Lane-wide registers:

.. list-table::
   :header-rows: 1

   * - cfg_addr
     - name
     - bits
     - access
     - reset
     - description
   * - 0x40
     - ``LANE_STATUS``
     - 1:0
     - RW1C
     - 0
     - sticky: channel ``c``'s input queue was full and a sample was dropped
   * -
     -
     - 2
     - RW1C
     - 0
     - sticky: a channel's burst-mark queue overflowed and a mark was lost
   * - 0x41
     - ``LANE_ID``
     - 15:0
     - RO
     - 0x1A4E
     - lane identifier

A ``GAIN_SELECT`` write completes once the word has been read from the
gains memory (the fetch waits for a free cycle of the gains port, at most
one block). The fetched copy is not refreshed until the next
``GAIN_SELECT`` write. Modulation codes are 0 QPSK, 1 8-QAM, 2 16-QAM,
3 32-QAM, 4 64-QAM; codes 5 to 7 act as 64-QAM.

Details at the ports
--------------------

These follow from the design and are checked by the bench where it can see
them.

* Writes to ``ID`` and ``STATUS`` are ignored and complete without an error.
  ``pclk`` registers take a write at the edge that ends the setup phase, and
  a transfer starts on ``apb_sel``, so ``apb_enable`` is not read.
* An APB access set up in the first ``pclk`` cycle after the release of
  ``presetn`` gets four extra wait states (4 on ``ID`` instead of 0, 5 in
  the frontend window instead of 1), one fewer for each later cycle, and none
  from the fifth cycle on, because the slave waits for two synchronizer
  stages and two startup states.
* A lane-window write answers with the register's old value on ``cfg_rdata``.
  ``PROFILE_PUSH`` reads 0. ``GAIN_*`` fields are zero-extended and read 0
  before the first fetch.
* ``dm_i``, ``dm_q`` and ``dm_channel`` hold the last sample while
  ``dm_valid`` is 0. A lane gives at most one sample every 4 cycles,
  taking turns between its channels when both have a sample waiting, which
  matches the merge's service of one lane in four cycles and its four-entry
  queues.
* A burst start's sample count ``n`` is the sample's own index, the value of
  ``SAMPLE_COUNT`` before that sample is counted. A sample dropped for a full
  input queue, or while the lane clears, is not counted and its flags are
  lost. A drop during clearing does not set ``LANE_STATUS``.
* A sample with both ``burst_start`` and ``burst_end`` is a one-sample burst
  and counts as one mark in flight. A start mark lost to a full mark queue
  leaves the profile queue untouched, and the lost mark is also missing from
  the output flags.
* When a push and a burst start meet in one cycle, the start sees the queue
  before the push, and the push is accepted if the start's pop made room.
  The expired flag is set once even when both entries expire.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - Both channels of a lane need the gains port in one cycle
     - Order free. The channels use different gains words and different
       halves of each regressor word (bit mask), so the results do not depend
       on the order. A channel's band updates finish within its block.
   * - A register fetch (``GAIN_SELECT``) and a band update of the same word
     - Order free. The fetched word is the gains word as it stands at one
       cycle between the ``GAIN_SELECT`` write's arrival at the lane and its
       completion: after every band update finished by then, before any not
       yet started, never a mixture.
   * - A setting (``MU``, ``NOTCH_FLOOR``, ``COMMIT_THRESHOLD``,
       ``CTRL.adapt_enable``) written while blocks are being updated
     - The write takes effect from a block update that starts after it.
       Which of two neighbouring blocks is first is free, so software changes
       settings between bursts.
   * - ``PROFILE_PUSH`` in the cycle of a burst start on that channel
     - The burst start sees the queue before the push. Software pushes each
       entry at least one ``PROFILE_WINDOW`` ahead of its start.
   * - A write of 1 to a sticky bit in the cycle where its event happens
     - The event wins and the bit stays set. This holds for
       ``MERGE_OVERFLOW``, ``PROFILE_STATUS`` and ``LANE_STATUS``.
   * - Samples of several lanes ready for ``dm_*`` in one cycle
     - Round robin among the lanes. The order within a channel is always
       kept; the interleaving of channels is free.
   * - An APB access while ``rst_n`` is asserted or the lanes are clearing
     - ``clk``-domain registers and lane windows complete at once with
       ``apb_slverr`` and read 0. ``pclk`` registers and the frontend window
       work normally.
   * - ``presetn`` during a lane-window transfer
     - The lane ends with its old or its new value (see `Configuration
       crossing`_). The APB transfer itself is lost with the reset.
   * - ``presetn`` during a frontend write
     - The write completes with its own address and data or does not
       happen, because the bridge's reset is synchronized to ``pclk`` and its
       address and data registers have no reset.
   * - ``rst_n`` during a lane-window transfer
     - The APB transfer completes with ``apb_slverr``; the access may or may
       not have reached the lane before its reset, which clears the lane's
       registers anyway.
   * - A sample at the frontend port while ``core_ready`` is 0
     - Dropped. The first sample accepted after ``core_ready`` rises is
       sample 0 of every lane's fresh history.
