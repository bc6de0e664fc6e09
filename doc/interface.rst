sat_engine interface
====================

This page gives what is seen at the ports and registers of sat_engine, fully enough to verify the
block from outside. The behaviour behind it is in the specification (doc/specification.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - die edge
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - south
     - core clock, 115 MHz
   * - ``clk_ctrl``
     - in
     - 1
     -
     - south
     - control clock, ``clk_core`` divided by two, rising edges aligned within 150 ps at the pins
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - south
     - core reset, active low
   * - ``rst_ctrl_n``
     - in
     - 1
     - asynchronous
     - south
     - control reset, active low
   * - ``pix_valid``
     - in
     - 1
     - ``clk_core``
     - west
     - beat present
   * - ``pix_data``
     - in
     - 32
     - ``clk_core``
     - west
     - four pixels, lane k in bits 8k+7 to 8k
   * - ``pix_sof``, ``pix_eof``, ``pix_sol``, ``pix_eol``
     - in
     - 1 each
     - ``clk_core``
     - west
     - frame and row marks
   * - ``res_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - result beat present
   * - ``res_data``
     - out
     - 52
     - ``clk_core``
     - east
     - lane k in bits 13k+12 to 13k: flag, segment[2:0], difference[8:0]
   * - ``res_sof``, ``res_eof``, ``res_sol``, ``res_eol``
     - out
     - 1 each
     - ``clk_core``
     - east
     - marks of the result beat
   * - ``d2d_valid``
     - in
     - 1
     - ``clk_core``
     - north
     - die-to-die word present
   * - ``d2d_data``
     - in
     - 16
     - ``clk_core``
     - north
     - segment in bits 15 to 13, threshold in bits 8 to 0
   * - ``d2d_ready``
     - out
     - 1
     - ``clk_core``
     - north
     - high whenever the core is out of reset
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - ``clk_ctrl``
     - south
     - AXI4-Lite slave: 12-bit address, 32-bit data, ``wstrb[3:0]``, no PROT signals
   * - ``scan_en``
     - in
     - 1
     - test
     - south
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - test
     - south
     - test mode: opens clock gates during shift, bypasses reset synchronizers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12 each
     - test
     - south
     - scan chains 0 to 9 in ``clk_core``, 10 and 11 in ``clk_ctrl``

Pixel and result streams
------------------------

A beat sampled on the ``pix_`` port at rising edge t is sampled on the ``res_`` port at edge t+10,
with the same valid and marks. There is no back-pressure in either direction. During a core reset
the ``pix_`` port accepts nothing and ``res_valid`` is low; the first beat after the reset ends is
accepted normally and comes out 10 cycles later. Results of beats sampled within 512 cycles after
the release are 0 (not compared); the order between cycles 512 and 530 is free.

Die-to-die port
---------------

A word transfers at each rising edge of ``clk_core`` with ``d2d_valid`` and ``d2d_ready`` high.
``d2d_ready`` is low while the core is in reset and from the first edge after the reset ends it is
high, so a word offered in the first cycle after the reset is accepted. A word for a segment that
already holds one replaces it. Which frame's thresholds a word affects is given in the
specification (threshold unit).

AXI4-Lite slave
---------------

The slave serves one transaction at a time. A write is taken when ``s_axi_awvalid`` and
``s_axi_wvalid`` are both high: one cycle later ``s_axi_awready`` and ``s_axi_wready`` are high
together for one cycle, and ``s_axi_bvalid`` rises in the cycle after that and holds until
``s_axi_bready``. A read is taken when ``s_axi_arvalid`` is high and no write is waiting:
``s_axi_arready`` is high one cycle later for one cycle, and ``s_axi_rvalid`` rises in the cycle after
that, holding ``s_axi_rdata`` until ``s_axi_rready``. A write waits once ``s_axi_awvalid`` and
``s_axi_wvalid`` are both high, and a read offered while only one of them is high is taken first.
When a read and a write are both offered in the same cycle the write is served first and the read
afterwards. No new request is taken while a
response waits.

Byte strobes are honoured; an out-of-range value is clamped after the bytes are merged. Bits [1:0]
of the address are ignored. An access to an address not in the map returns SLVERR (``2'b10``), a read
returning 0, and changes nothing. A write to a read-only register returns OKAY and changes nothing.
While ``COMMIT`` reads 1, a write to a configuration register (``CTRL`` and every register from
``REGION_X0`` on that is not read-only) or to ``COMMIT`` returns SLVERR and changes nothing. A write
to ``STATUS`` and every read are served as usual.
During a control reset all ready and valid outputs are low; a request offered in the first cycle
after the reset ends is served normally.

Registers
---------

Every register is 32 bits wide; unlisted bits read 0 and ignore writes. Defaults are the values after
a control reset, and for ``STATUS``, ``FRAME_COUNT`` and ``THR_CURRENT``, which belong to the core, after
a core reset. A control reset leaves these three alone.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - default
   * - 0x000
     - ``CTRL``
     - RW
     - [0] ENABLE, [1] AUTO
     - 0
   * - 0x004
     - ``COMMIT``
     - RW
     - [0] writing 1 requests the copy; reads 1 until the core has copied
     - 1
   * - 0x008
     - ``STATUS``
     - RO, W1C on [2:0]
     - [0] PITCH_SATURATED, [1] FRAME_SKIPPED, [2] SWEEP_OVERRUN (sticky); [8] CLEAR_BUSY,
       [9] SWEEP_BUSY, [10] BANK0_CLEAN, [11] BANK1_CLEAN, [12] SET_VALID, [23:16] LOW_COUNT
     - 0
   * - 0x00C
     - ``FRAME_COUNT``
     - RO
     - [31:0] frame ends since the last core reset
     - 0
   * - 0x010
     - ``REGION_X0``
     - RW
     - [10:0]
     - 0
   * - 0x014
     - ``REGION_X1``
     - RW
     - [10:0]
     - 2047
   * - 0x018
     - ``REGION_Y0``
     - RW
     - [11:0]
     - 0
   * - 0x01C
     - ``REGION_Y1``
     - RW
     - [11:0]
     - 4095
   * - 0x020
     - ``PITCH_X``
     - RW
     - [22:0] Q7.16, clamped to 1.0 to WINDOW_DEPTH - 4
     - 0x010000 (1.0)
   * - 0x024
     - ``DRIFT_X``
     - RW
     - [15:0] signed, LSB 2^-16
     - 0
   * - 0x028
     - ``PITCH_Y``
     - RW
     - [10:0] Q3.8, clamped to 1.0 to 5.0
     - 0x100 (1.0)
   * - 0x02C
     - ``MIN_COUNT``
     - RW
     - [31:0]
     - 16
   * - 0x030
     - ``PARAMETERS``
     - RO
     - [7:0] WINDOW_DEPTH
     - WINDOW_DEPTH
   * - 0x040 + 4j, j = 0 to 6
     - ``BREAKPOINT[j]``
     - RW
     - [7:0]
     - 32 (j + 1)
   * - 0x100 + 4s, s = 0 to 7
     - ``PCT[s]``
     - RW
     - [15:0] Q0.16
     - 0xFD71 (0.99)
   * - 0x140 + 4s
     - ``GAIN[s]``
     - RW
     - [11:0] Q4.8
     - 0x100 (1.0)
   * - 0x180 + 4s
     - ``OFFSET[s]``
     - RW
     - [8:0] signed
     - 0
   * - 0x1C0 + 4s
     - ``BLEND[s]``
     - RW
     - [8:0], clamped to 256
     - 256
   * - 0x200 + 4s
     - ``THR_INIT[s]``
     - RW
     - [8:0], clamped to 256
     - 256
   * - 0x240 + 4s
     - ``THR_CURRENT[s]``
     - RO
     - [8:0] working threshold of segment s
     - 256 after a core reset

The ``STATUS`` sticky bits, ``FRAME_COUNT``, ``THR_CURRENT``, ``LOW_COUNT`` and the busy and clean bits
belong to the core and read their reset values during a core reset. A read returns the value of the
core register one control cycle before ``s_axi_rvalid`` rises. ``FRAME_COUNT`` changes 2 core cycles
after the edge that samples the ``pix_eof`` beat, and ``PITCH_SATURATED`` is set 2 cycles after the beat
that saturates. ``THR_CURRENT`` loads, and ``FRAME_SKIPPED`` and ``SWEEP_OVERRUN`` are set, 8 cycles after
the edge that samples the ``pix_sof`` beat.

``CLEAR_BUSY`` shows the clear of both banks after a core reset. It is 1 for the 520 cycles from the
first ``clk_core`` edge after the release, and 0 during the reset and during the clear of a dirty bank.
``SWEEP_BUSY`` is 1 while a sweep waits or runs, from the end of a histogrammed frame until its sweep
completes.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two updates of one histogram word one or two beats apart
     - both counted; the later reads the earlier's result through forwarding
   * - the sweep against live updates
     - the sweep uses only cycles without a beat in the update stage and a different bank; both
       complete, the sweep later
   * - AXI read and write offered in the same cycle
     - the write is served first, then the read; a read of the written register returns the new
       value
   * - a die-to-die word for a segment that already holds one
     - the newer word replaces the older
   * - a die-to-die word near a frame end
     - accepted up to the cycle of the ``pix_eof`` beat: counts for that frame; 12 or more cycles
       later: for the next; in between the order is free
   * - a configuration written during a frame
     - no effect until ``COMMIT`` and the next frame gap after it
   * - a configuration or ``COMMIT`` write while ``COMMIT`` reads 1
     - SLVERR and no change; the pending set is copied as it was when ``COMMIT`` was written
   * - ``COMMIT`` written in the control cycle in which the core's copy clears it
     - the write sees ``COMMIT`` still at 1 and returns SLVERR; software writes it again after
       reading 0
   * - ``COMMIT`` written during a frame
     - the copy happens in the gap after the frame once its sweep has finished, and applies from the
       next frame
   * - a sticky bit set by the core in the cycle of its W1C write
     - the bit stays set (the set wins)
