sat_engine specification
========================

sat_engine is one of the four array-mode segmented auto-threshold engines of the wafer-inspection
image processor. It takes four 8-bit pixels per core clock from one sensor tap, compares every pixel
of a memory-array region with the points one cell pitch away in x and in y, and returns a 13-bit
result per pixel (difference, segment and flag) with a fixed latency. Per-lane histograms of the
kept difference feed a threshold unit that computes the segment thresholds of the next frame. The
block is built flat in IHP SG13G2 as one level, ``sat_engine``, with ten SRAM macros, and runs at
115 MHz at the slow corner (1.08 V, 125 C).

The window depth WINDOW_DEPTH is the block's only sizing parameter (32 to 96 in steps of 4). It is
32 in this implementation, the value whose trial synthesis came nearest the planned 32,000 cells, so
the largest x pitch is 28 pixels.

This document is the reference for the RTL, the Python reference model and the testbench. Ports and
registers are tabulated in the interface description (doc/interface.rst).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - use
   * - ``clk_core``
     - 115 MHz (8.696 ns)
     - pixel datapath, histograms, threshold unit, working configuration
   * - ``clk_ctrl``
     - 57.5 MHz (17.392 ns)
     - AXI4-Lite slave and register file

``clk_ctrl`` is ``clk_core`` divided by two in the chip's clock generator, and its rising edges
coincide with every other ``clk_core`` rising edge. The two clocks are timed together, so every path
between them is an ordinary single-cycle path of one core period and needs no synchronizer. The
two clock ports come from separate branches of the chip's clock network, so their edges may arrive
up to 150 ps apart at the block's pins, in either direction. The constraints add these 150 ps to
the setup and hold uncertainty of every path between the two clocks (0.41 ns for setup and 0.19 ns
for hold), in every revision of the block. In scan shift both clock ports are driven at 40 ns.

Each clock has its own active-low reset pin. A two-flop synchronizer in each domain samples the pin,
so the internal reset both asserts and releases on a clock edge of its domain (two cycles after the
pin changes). While ``scan_mode`` is high the synchronizer is bypassed and the pin drives the reset
directly.

The reset's assertion is launched on a clock edge of its own domain, and the clear reaches each
flip-flop through the reset tree and the flip-flop's asynchronous clear. Where such a flip-flop
feeds the other domain, which keeps running, the path from the synchronizer through the clear pin
(RESET_B to Q) to the register in the other domain is an ordinary single-cycle path between the two
clocks. It must meet setup and hold at both corners like any other path between them. The standard
timing analysis does not follow clear arcs, so a timing check of the project's own times these
paths on the routed design.

A core reset alone clears the pixel pipeline, the frame tracking, the histogram bank state, the
threshold unit, the die-to-die holding registers and the status counters, and returns the working
copy of the configuration to the register defaults, so the engine is disabled until software writes
``COMMIT`` again. The register file keeps its values, so writing 1 to ``COMMIT`` is enough to
resume inspection with them. While it is held, the
pixel port drops every beat, ``res_valid`` stays low and ``d2d_ready`` stays low. After release the
histogram banks are cleared (see `Histograms`_) before any frame is counted. The AXI slave keeps
working during a core reset and status reads return the reset values.

A control reset alone returns every register to its default and holds ``s_axi_awready``,
``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` low. The core keeps its
working copy of the configuration until the next frame gap and then copies the defaults, which
disable the engine (a control reset leaves ``COMMIT`` pending, see `Configuration and COMMIT`_).

Pixel stream
------------

A beat is one cycle with ``pix_valid`` high. It carries four pixels, lane k in ``pix_data[8k+7:8k]``.
Beat b of a row (b counted from 0 at the beat marked ``pix_sol``) holds the pixels x = 4b + k, so
lane 0 is the leftmost. Rows are at most 512 beats (2,048 pixels) and all rows of a frame have the
same length. The marks are read only on beats:

.. list-table::
   :header-rows: 1

   * - mark
     - meaning
   * - ``pix_sof``
     - first beat of a frame; it also starts row 0 (a ``pix_sof`` beat counts as ``pix_sol`` too)
   * - ``pix_sol``
     - first beat of a row; the row index y counts from 0 at ``pix_sof`` and increases by one at
       every later ``pix_sol`` of the frame; rows past 4,095 lie outside every region and are not
       compared
   * - ``pix_eol``
     - last beat of a row (carried through to ``res_eol`` only)
   * - ``pix_eof``
     - last beat of a frame

A frame runs from its ``pix_sof`` beat to its ``pix_eof`` beat. Beats outside a frame (before the
first ``pix_sof`` after a core reset, or after a ``pix_eof``) pass through as not compared. A
``pix_sof`` inside a frame abandons the frame in progress and starts a new one; the abandoned frame
gives no thresholds. Frames are separated by at least 1,024 cycles without beats. The engine never
stalls the stream; ``pix_valid`` may drop between beats at any time.

Results
-------

Every beat comes out on the ``res_`` port exactly **10 cycles** after it was on the ``pix_`` port:
a beat sampled at rising edge t is driven on ``res_`` after edge t+9 and sampled by the receiver at
edge t+10. ``res_valid``, ``res_sof``, ``res_eof``, ``res_sol`` and ``res_eol`` are the input's
valid and marks delayed by that latency, with marks low on cycles without a beat. The latency does
not depend on configuration, reset history or frame state, because the detector aligns results with
the die-to-die stream.

Lane k of ``res_data`` is bits 13k+12 to 13k: ``{flag, segment[2:0], difference[8:0]}``. A pixel that
is not compared gives 0 (difference 0, segment 0, flag 0). On cycles without a beat ``res_data`` is
0.

Datapath
--------

The datapath has ten register stages, P0 to P9. A beat moves one stage every cycle.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - P0
     - input registers at the west pins; the beat's marks are qualified and its row, column and
       line-buffer slot are formed in front of them, so the line-buffer macros are driven straight
       from flip-flops
   * - P1
     - frame, row and column tracking; line-buffer write of the beat and read of the same column of
       the other five rows; window shift; x pitch accumulator and tap-select registers
   * - P2
     - line-buffer read data registered at the macro pins; first level of the x tap multiplexers
   * - P3
     - row select (five rows to rows y-i and y-i-1); second level of the x tap multiplexers
   * - P4, P5
     - linear interpolation per lane in y and in x, rounded to 8 bits
   * - P6
     - differences and magnitudes
   * - P7
     - arbitration and segment
   * - P8
     - flag against the segment threshold
   * - P9
     - result registers at the east pins

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - range
   * - ``PITCH_X``
     - unsigned Q7.16 (23 bits)
     - 1.0 to WINDOW_DEPTH - 4; writes outside are clamped
   * - ``DRIFT_X``
     - signed, 16 bits, LSB 2^-16 pixel per beat
     - -0.5 to +0.5 - 2^-16
   * - ``PITCH_Y``
     - unsigned Q3.8 (11 bits)
     - 1.0 to 5.0; writes outside are clamped
   * - ``BREAKPOINT[0..6]``
     - unsigned 8 bits
     - 0 to 255
   * - ``PCT[s]``
     - unsigned Q0.16
     - 0 to 65,535/65,536
   * - ``GAIN[s]``
     - unsigned Q4.8 (12 bits)
     - 0 to 4,095/256
   * - ``OFFSET[s]``
     - signed 9 bits
     - -256 to 255
   * - ``BLEND[s]``
     - unsigned 9 bits (weight of the automatic threshold, in 1/256)
     - 0 to 256; writes above are clamped
   * - ``MIN_COUNT``
     - unsigned 32 bits
     - any
   * - thresholds (``THR_INIT[s]``, working, computed)
     - unsigned 9 bits
     - 0 to 256; ``THR_INIT`` writes above 256 are clamped
   * - die-to-die threshold
     - unsigned 9 bits
     - 0 to 511
   * - difference
     - signed 9 bits
     - -255 to 255

Region
~~~~~~

A pixel (x, y) lies in the region when ``REGION_X0`` <= x <= ``REGION_X1`` and ``REGION_Y0`` <= y <=
``REGION_Y1``. Only pixels in the region of a frame are compared.

x reference
~~~~~~~~~~~

The window holds the last WINDOW_DEPTH pixels of the stream in flip-flops, the current beat
included, and shifts by four pixels on every beat. The x pitch accumulator p (Q7.16) loads
clamp(``PITCH_X``) on the ``pix_sol`` beat of each row and, on every other beat of the row, becomes
p + ``DRIFT_X`` saturated to the range 1.0 to WINDOW_DEPTH - 4. A saturation on a beat of a frame
sets the sticky status bit ``PITCH_SATURATED``. All four lanes of a beat use the same p.

With n the integer part of p and fx its fraction bits 15 to 8 (an 8-bit weight), lane k's x
reference is

    ref_x = ((256 - fx) * P(x - n) + fx * P(x - n - 1) + 128) >> 8

where P(x) is the pixel at column x of the current row. When fx is 0 both inputs of the interpolator
take P(x - n), so no tap outside the window is ever selected at the maximum pitch. The x reference
is valid when x - n - 1 >= ``REGION_X0`` (x - n >= ``REGION_X0`` when fx is 0).

y reference
~~~~~~~~~~~

Six line-buffer SRAMs hold one row each. Row y is written into SRAM y mod 6 while the other five are
read at the same column, so rows y-1 to y-5 are available. With i the integer part of ``PITCH_Y``
(1 to 5) and fy its 8-bit fraction, lane k's y reference is

    ref_y = ((256 - fy) * R(y - i) + fy * R(y - i - 1) + 128) >> 8

where R(r) is the pixel at column x of row r. At 5.0, fy is 0 and row y - 6 (the SRAM being
written) is never used. The y reference is valid when y - i - 1 >= ``REGION_Y0`` (y - i >=
``REGION_Y0`` when fy is 0). Rows of an earlier frame and pixels of an earlier row in the window are
therefore never used, because the region starts at or after column 0 and row 0 of the frame.

Arbitration, segment and flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each valid reference the difference d = pixel - reference (signed 9 bits) and its magnitude ``|d|``
(0 to 255) are formed. With both references valid the one of smaller magnitude is kept, the x
reference on a tie. With one valid reference that one is kept. With none the pixel is not compared.
So a defect is flagged only if it differs from both neighbours.

The segment is the number of breakpoints ``BREAKPOINT[0..6]`` that are at or below the kept
reference, 0 to 7. The breakpoints are meant to ascend, but the count is defined for any values.
The flag is set when ``|d|`` is greater than the working threshold of the segment.

A pixel is compared only when the engine is enabled (``CTRL.ENABLE`` of the working
configuration), the beat is inside a frame, the pixel lies in the region, at least one reference is
valid, and the histogram clear after a core reset has finished.

Histograms
----------

Each lane owns one two-port 512 x 32 SRAM. The word address is ``{bank, segment[2:0], bin[4:0]}``
and the word is a 32-bit count that saturates at 2^32 - 1. Every compared pixel of a histogrammed
frame adds one to the word of its bank, segment and bin. The bin of a magnitude m is

- m, for m below 16;
- 4 * floor(log2 m) + ((m >> (floor(log2 m) - 2)) & 3), for m from 16 to 255.

That gives exactly 32 bins: 16 maps to bin 16 and 255 to bin 31. The lower edge of bin b is b for b
below 16, and 2^o + s * 2^(o-2) for b = 4o + s with o from 4 to 7.

Each update is a read-modify-write over three cycles (read, registered read data, add and write).
Updates to the same word one and two cycles apart are forwarded from the later pipeline registers,
and no read relies on the macro's behaviour when it is written in the same cycle, because the macro
has no collision handling. The pipeline serves the sweep and the clears described below the same
way, so forwarding holds for every access.

Banks
~~~~~

The two banks alternate by frame (ping-pong). Each bank has a clean bit, set only by a complete clear
of its 256 words, and cleared when a frame starts counting into it.

- After a core reset both banks are dirty and are cleared one after the other, bank 0 first (512
  cycles). Beats sampled during the first 512 cycles after the reset is released are not compared;
  from cycle 530 on they are compared normally. The first histogrammed frame after a core reset
  counts into bank 0.
- At a frame start the engine switches to the other bank if it is clean, and the frame is
  histogrammed. Otherwise the frame runs unhistogrammed, gives no new thresholds, keeps the bank,
  and sets the sticky status bit ``FRAME_SKIPPED``. A frame that starts with the engine disabled is
  unhistogrammed and sets neither ``FRAME_SKIPPED`` nor ``SWEEP_OVERRUN``.
- At the end of a histogrammed frame the threshold unit sweeps the retired bank, reading and
  clearing every word. A completed sweep sets the bank's clean bit.
- A dirty bank that is neither in use nor waiting for a sweep (after a missing frame end, a frame
  abandoned by a new ``pix_sof``, or a sweep cut short by a reset) is cleared as soon as the
  histogram pipelines are free.

The sweep and the clears use the histogram pipelines only in cycles in which no beat occupies the
update stage, so they yield to the live frame. They work on the bank that the frame does not use, so
no data is shared. A sweep takes at most 330 free cycles after the frame end and a clear at most 260.
Sweeps and clears run one at a time in the order they arise, and a job that waits behind another
takes up to that job's remaining cycles longer. A sweep queued behind the clear of an abandoned bank,
for example, ends up to 590 free cycles after its frame end. Both still finish inside the 1,024-cycle
frame gap. If a frame starts while a sweep
is still running or waiting, the sticky status bit ``SWEEP_OVERRUN`` is set, the sweep finishes
later, and its thresholds load at the frame start after it finishes.

Threshold unit
--------------

The threshold unit counts, in flip-flops, the total of each segment over all four lanes during a
histogrammed frame (the sum of that segment's histogram words). At the frame end it takes a snapshot
of these totals and of the die-to-die thresholds. Die-to-die words accepted up to the cycle of the
``pix_eof`` beat on the pins count for the frame, words accepted 12 or more cycles later count for
the next one, and the order in between is free.

The sweep reads bins 0 to 31 of segments 0 to 7 in that order from all four lanes, writes zero
behind itself, and adds the four counts. For each segment s:

1. target = (total[s] * ``PCT[s]``) >> 16, and the percentile bin b is the first bin whose running
   sum (bins 0 to b of segment s, all lanes) is at least target.
2. If total[s] is below ``MIN_COUNT`` the segment keeps its previous computed threshold
   (``THR_INIT[s]`` before the first computed set) and its bit in ``LOW_COUNT`` is set. An empty
   segment would otherwise reach its percentile at bin 0 and get ``OFFSET[s]`` alone.
3. Otherwise auto = ((edge(b) * ``GAIN[s]`` + 128) >> 8) + ``OFFSET[s]`` (signed).
4. If the segment holds a die-to-die threshold t, blended = (``BLEND[s]`` * auto + (256 -
   ``BLEND[s]``) * t + 128) >> 8, an arithmetic shift (floor). Without one, blended = auto.
5. The computed threshold is blended clamped to 0 to 256.

``LOW_COUNT`` holds the bits of the last completed sweep. The computed set replaces the previous one
when the sweep completes, and the threshold unit then holds a computed set until the next core
reset.

Working thresholds
~~~~~~~~~~~~~~~~~~

The eight working thresholds load at every frame start and hold for the whole frame. They take the
latest computed set when ``CTRL.AUTO`` is set and a set exists, and ``THR_INIT`` otherwise. After a
core reset they are 256 until the first frame start. They can be read in ``THR_CURRENT``.

Die-to-die input
----------------

Each ``d2d_`` transfer (``d2d_valid`` and ``d2d_ready`` high at a rising edge) carries one segment's
threshold: bits 15 to 13 segment, bits 8 to 0 threshold, bits 12 to 9 ignored. The engine keeps the
newest value of each segment and a valid bit. A second word for a segment replaces the first.
``d2d_ready`` is high whenever the core is out of reset, and a core reset clears every value.

Configuration and COMMIT
------------------------

Software writes the registers in the ``clk_ctrl`` domain and then writes 1 to ``COMMIT``. The core
copies the whole register set into its working copy in one cycle, in the first frame gap after
``COMMIT`` is set in which the last beat of the previous frame has left the pipeline (16 cycles
after its ``pix_eof``) and no sweep is running or about to start. ``COMMIT`` then reads 0 again.
Every beat of a frame, including the last ones still in the pipeline at its ``pix_eof``, is
segmented and flagged with that frame's configuration, and the thresholds computed from a frame use
that frame's ``PCT``, ``GAIN``, ``OFFSET``, ``BLEND`` and ``MIN_COUNT``. A ``COMMIT`` that is set at
least 40 core cycles before a frame's ``pix_sof`` (counted from the ``clk_ctrl`` edge at which the
``COMMIT`` write's ``s_axi_awready`` and ``s_axi_wready`` are high), in a gap whose sweep has finished,
applies to that frame. Registers written without ``COMMIT`` take no effect.

While ``COMMIT`` reads 1, the register set is held for the copy. A write to a configuration register
or to ``COMMIT`` is then answered with SLVERR and changes nothing, so a copy never mixes two sets and
a ``COMMIT`` is never lost. Software polls ``COMMIT`` until it reads 0 before it writes the next set.
Writes to ``STATUS`` and every read are served as usual. ``COMMIT`` is 1 after a control reset, so
the defaults are copied in the next gap, and configuration writes are refused until then. The copy
needs the core out of reset, so configuration writes are also refused while a core reset holds a
pending ``COMMIT``.

Status
------

The sticky bits ``PITCH_SATURATED``, ``FRAME_SKIPPED`` and ``SWEEP_OVERRUN`` are set by the core, cleared
by a core reset, and cleared by writing 1 to them. ``FRAME_COUNT`` counts the ``pix_eof`` beats of
frames since the last core reset (modulo 2^32).

Floorplan
---------

The block is a 1.6:1 rectangle. Its core is sized from the cell area of the scan netlist with an
allowance of 16% for the clock trees and repair, for 52% utilization of cells and macros over the
core, and is fixed at RTL freeze. For the current netlist the die is 2,358.72 x 1,474.20 um and the
core 2,338.56 x 1,451.52 um, with margins of 10.08 um and 11.34 um (whole sites and rows). The ten
macros take 1.081 mm2.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - west
     - line buffer: LB0 to LB2 flush with the west core edge, LB3 to LB5 in a second column, all turned
       so that their pin edges face the channel between the columns. Each column is flush with the
       north and south core edges, with a 150 um gap between its first and second macro that passes
       the pixel bus in and the two y-reference rows out. The channel takes the width the core has
       beyond the macro row, at least 150 um (185 um now)
   * - north and south rows
     - H0 and H1 flush with the north edge, pins facing south; H2 and H3 mirrored and flush with the
       south edge, pins facing north. Each row leaves a 320 um pin stretch between its two macros.
       Each lane's read-modify-write logic lies along its macro's pin edge
   * - centre band
     - pitch window and interpolators east of the line buffer, flagging in the centre, threshold unit
       between the histogram pin edges, result registers at the east edge
   * - pin stretches
     - d2d pins north, between H0 and H1; AXI, scan, clock and reset pins south, between H2 and H3

The width of the macro row is 2 x 191.34 (turned line-buffer macros) + channel + 40 (halo) + 2 x
685.49 (histogram macros) + 320 (pin stretch) + 40 (halo) um, so 2,303.66 um at the least channel.
The height of a line-buffer column is 3 x 416.64 + 150 (gap) + 40 (halo) = 1,439.92 um. At 1.6:1 the
height sets a floor of 2,304 um on the width, which the 52% core (2,338.56 um) clears. Macros keep a
40 um halo and sit on the manufacturing grid; soft blockages cover the gaps between stacked
line-buffer macros, where their wires leave the channel.

Power grid
~~~~~~~~~~

Metal1 rails carry the rows, Metal5 straps (2.2 um every 52.92 um, midway between two rails so that
no strap covers a rail's via stack) run east to west over the whole core, and TopMetal1 straps (4.0 um
every 50.4 um) run north to south and carry the block's VDD and VSS pins. The histogram macros keep
their Metal4 supply stripes upright, so the Metal5 straps cross them. The turned line-buffer macros
have their Metal4 stripes east to west, along the Metal5 straps, so the TopMetal1 straps crossing
each of them are dropped to its stripes by stacked vias. Nothing is drawn on TopMetal2, which belongs
to the chip; its crossings of the TopMetal1 straps are the block's feed points. Static IR drop must
stay under 3% per rail.

Clock tree
~~~~~~~~~~

Both clocks enter at the south pin stretch. The ``clk_core`` tree starts there, about 300 um from the
middle of the die, with a trunk to the centre of the core before it branches, and respects the kit's
fanout limit of 8. The SRAM clock pins hang on ordinary leaves with no intended lead, because a lead
would use up the 0.6 ns skew limit; the SRAM read path closes without it. The ``clk_ctrl`` tree is
balanced to the insertion delay of ``clk_core`` within 0.3 ns, so that the paths between the domains
need few hold cells. Insertion delay is planned at 2.0 to 2.5 ns (limit 3.0 ns) and skew under
0.3 ns (limit 0.6 ns). SRAM input hold is met with delay cells, about 0.85 ns on addresses, 0.91 ns on
the single-port data inputs and 1.03 ns on the two-port data inputs at the slow corner.

Timing budgets
~~~~~~~~~~~~~~

Setup at the slow corner leaves 8.696 - 0.26 = 8.44 ns less 5% derate. The SRAM read path (6.62 ns,
6.95 ns derated) leaves about 1.2 ns for wire and setup, which is why its data is registered at the
macro pins. Port budgets count from the mean clock arrival at the registers: inputs pix 3.5 ns,
d2d 4.7 ns and AXI 7.0 ns, outputs res 3.9 ns, ``d2d_ready`` 4.7 ns and AXI 7.0 ns, minimum 0 on every
port, scan ports half the period each way, every port driven by sg13g2_buf_4 into 20 fF. Hold cells
stay under 8% of cell area.

Floorplan of sat_engine_compact
-------------------------------

sat_engine_compact is the base's released RTL (WINDOW_DEPTH 32, all ten SRAMs, 10 cycles of latency)
with the base's clocks, ports, pin sides and own targets, under the qualification stepping's rules
(60 ps hold uncertainty, 1.0 ns maximum transition), in a die of at most 2,780,000 um2. The base's
line-buffer columns need 1,440 um of height and its macro row 2,304 um of width, already 3.40 mm2 at
1.6:1, so we place the macros again from the data flow. Cell areas are the base's, and every figure here
is an estimate until the derivative has runs of its own.

Both SRAMs have every signal pin on Metal2 along one long edge, the bits of a word in order over the
whole edge with address and control in the middle (read data bit 0 at 10.8 um and bit 31 at 405.9 um of
the 416.64 um single-port macro, 19.1 and 666.3 um of the 685.49 um two-port macro). They obstruct
Metal1 and Metal3 entirely, and on Metal2 and Metal4, the vertical layers, they leave no track free from
edge to edge, so no signal can cross a macro north to south. Metal5 runs east to west over them.

=================================  ===================  ======  ===========  ===========  =============
arrangement                        die (um)             aspect  macros/core  utilization  longest route
=================================  ===================  ======  ===========  ===========  =============
base, release 1.0 (for reference)  2,358.72 x 1,474.20  1.600   31.8%        51.8%        1.3 mm
A: turned columns, no pixel gap    2,174.40 x 1,353.24  1.607   37.7%        61.4%        1.2 mm
B1: unturned rows, 150 um channel  2,081.76 x 1,315.44  1.583   40.6%        66.0%        1.44 mm
B2: unturned rows, 360 um channel  1,866.24 x 1,466.64  1.272   40.5%        66.0%        1.53 mm
=================================  ===================  ======  ===========  ===========  =============

Utilization is cells with the 16% allowance and macros over the core, as ``flow/core_size.py`` gives it,
and the longest route is the datapath's. A misses both limits (2.94 mm2, 1.607), because the south
stretch must hold 136 pins at 0.96 um between two halos (211 um) beside the turned columns. B1's channel
leaves 70 um of rows, a quarter of what the line buffer and the interpolator need, so we take B2.

Outline and regions
~~~~~~~~~~~~~~~~~~~

The die is 1,866.24 x 1,466.64 um (2,737,102 um2) and the core runs from (10.08, 11.34) to (1,856.16,
1,455.30) um, 3,846 sites by 382 rows, with the base's margins. Every macro is unturned and keeps the
base's 40 um halo, with which the base routed without overflow.

====================================  ================================================================
region (die coordinates, um)          contents
====================================  ================================================================
north row, y 1,235.53 to 1,455.30     H0 flush west and H1 flush east, R0, pins south, with the d2d
                                      pins and registers and the adder for lanes 0 and 1 between them
north band, y 1,144.29 to 1,195.53    read-modify-write logic of lanes 0 and 1 along their pin edges
LB0 to LB2, y 912.95 to 1,104.29      x 10.08, 466.72 and 923.36, R0, pins south
pixel channel, y 552.45 to 912.95     x 10.08 to 1,380.00. Pixel pins and P0 at its west end, write
                                      bus, read-data capture at each DOUT edge, window and
                                      interpolation (P0 to P5), the ``clk_core`` tap at the core centre
LB3 to LB5, y 361.11 to 552.45        the same x, MX, pins north
south band, y 271.11 to 321.11        read-modify-write logic of lanes 2 and 3 along their pin edges
south row, y 11.34 to 231.11          H2 and H3, MX, pins north, with the AXI, scan, clock and reset
                                      pins, the reset synchronizers and the adder for lanes 2 and 3
east region, x 1,380.00 to 1,856.16   y 271.11 to 1,195.53. Flag unit (P6 to P8) at the channel's
                                      mouth, threshold sweep, totals, multiplier and blend, result
                                      registers at the pins, and the register file at its south end
====================================  ================================================================

The height of the core is 2 x 219.77 (histogram macros) + 4 x 40 (halos) + 2 x 50 (lane bands) + 2 x
191.34 (line-buffer macros) + 359.37 (channel) = 1,441.59 um, rounded up to 382 rows (1,443.96 um). Of
the 2.37 um left, 1.24 um go to the north band so that no Metal5 strap straddles a macro edge, and the
channel takes the rest (360.50 um).

At global routing this outline overflowed in the south band between H3 and LB5, the only way east for
the south pins' wires below the lower line-buffer row. The second floorplan moves LB3 to LB5 up by seven
rows, so the south band is 76.46 um and the channel 334.04 um, with the die, the grid's via counts and
the rest as above (``runs/compact_floorplan.rst``). The third keeps that outline and builds a clock
tree per region, as the clock section below says (``runs/compact_route.rst``).

The channel holds P0 to P5, 197,355 um2 of the base's cells as placed at b6d65a8 (each unnamed cell
counted with the registers it drives), 32,150 um2 of it in registers such as ``reference_x`` that the
flat netlist names without their module. Routed cells are 1.12 times placed ones (719,137 um2 for the
ECO revision, under the derivative's rules, against 642,116 um2), which gives 221,027 um2, and we add
the line buffer's hold cells again (264 inputs at two 16.33 um2 ``sg13g2_dlygate4sd3_1``, 8,600 um2),
because they gather at LB0 and LB3. At the placer's density of 0.60 the 229,627 um2 need 279.37 um of
rows over 1,369.92 um, hence 359.37 um with two halos, and the rows end 59.8% full routed. The flag unit
(34,586 um2 with its result registers) moves east to keep the channel to this size. A lane (at most
20,210 um2 routed) needs 49.1 um of rows at 0.60 along its 685.49 um pin edge, hence the 50 um bands.
The ring of bands, stretches and east region holds the rest, 498,110 um2 in 784,133 um2 of rows (63.5%).

The width comes from the utilization target, (584,558 um2 of scan netlist x 1.16 + 1,080,920 um2 of
macros) / 0.66 = 2,665,163 um2, or 3,846 sites (1,846.08 um), enough for the 1,581.98 um of histograms
and south pins. The die is then 42,898 um2 (1.5%) under the limit and 21.3% under release 1.0, a margin
of six rows at this width (2,779,429 um2) for the channel. ``flow/core_size.py`` reports 66.0%, and
``scripts/check_floorplan.py`` should read about 64.6% placed and 67.5% routed (base 51.0% and 53.0%).
Cells fill 55.0% of the 1,168,395 um2 of rows outside the halos placed and 61.5% routed (base 34% and
37%). The base's scripts take the derivative's settings and find the macros by master name.

Pins keep the base's layers and tracks and are spread evenly, at most 10 um apart.

=====  ====================================================  ======  ====================  =======
side   ports                                                 layer   span (die, um)        pitch
=====  ====================================================  ======  ====================  =======
west   37 ``pix_``                                           Metal3  y 618.91 to 872.95    6.72 um
east   57 ``res_``                                           Metal3  y 271.11 to 1,195.53  9.66 um
north  18 ``d2d_``                                           Metal2  x 735.57 to 1,130.67  9.60 um
south  106 ``s_axi_``, 26 ``scan_``, 2 ``clk_``, 2 ``rst_``  Metal2  x 735.57 to 1,130.67  2.88 um
=====  ====================================================  ======  ====================  =======

Crossings
~~~~~~~~~

Wires between the channel and the bands pass through the four 40 um gaps between line-buffer macros,
which we keep as corridors, or leave by the channel's east mouth. A corridor has 83 tracks on each of
Metal2 and Metal4, 29 + 70 = 99 for the global router after the flow's adjustments (0.65 and 0.15).

==========  ====================  ====================  ==============================================
corridor    x (die, um)           y (die, um)           planned crossings
==========  ====================  ====================  ==============================================
N1          426.72 to 466.72      872.95 to 1,144.29    scan, clock tree, SRAM group net to H0
N2          883.36 to 923.36      872.95 to 1,144.29    scan, clock tree
S1          426.72 to 466.72      321.11 to 592.45      scan, clock tree, SRAM group net to H2, resets
S2          883.36 to 923.36      321.11 to 592.45      ``clk_core`` trunk, scan, clock tree, resets
east mouth  1,340.00 to 1,380.00  552.45 to 912.95      P5 to P6, configuration, status, clock tree
==========  ====================  ====================  ==============================================

The scan stitcher runs each chain as a serpentine of full-height columns, here about four 40 um columns
in a strip of 185 um, so the seven or so ``clk_core`` chains west of the mouth cross each line-buffer
row about 28 times (40 at most). With up to 12 clock nets and 8 of the reset and scan-enable trees, a
row carries at most about 60 nets, 30 per corridor (30% of 99), or 61% if one corridor took them all. No
configuration or datapath wire is planned through a corridor. The register file sits east of the mouth,
so the shortest path of its 96 pitch and region bits runs north through the east region and into the
mouth, and the flag unit reaches the lanes through the east region and the bands. The mouth has 858
tracks on each of Metal3 and Metal5 (1,158 to the router) for about 230 nets.

Power grid
~~~~~~~~~~

The grid keeps the base's rails and straps. Every macro's Metal4 stripes now run north to south under
the Metal5 straps, so the line-buffer macros need no TopMetal1 drop. VDD! has 4 full-height stripes and
32 that cover only the 38.8 um next to the pin edge (8 and 32 over 47.0 um on the two-port macro), so
each macro needs a VDD strap across that band, and the Metal5 straps move one row down, to 9.45 um (VSS)
and 35.91 um (VDD) above the core's lower edge (at the base's 13.23 um the strap over LB0 to LB2 would
lie 0.01 um inside their band). A VDD strap then crosses the band at y 206.01 (H2, H3), 523.53 (LB3 to
LB5), 946.89 (LB0 to LB2) and 1,264.41 um (H0, H1), at least 3.8 um inside it, and no strap straddles
the end of a stripe of its own net (the nearest clears one by 0.26 um), so each via count, the straps
wholly over a stripe times the stripes, is exact.

The grid check should find 44, 64 and 144 vias on VDD!, VDDARRAY! and VSS! of LB0 to LB2, 48, 96 and 144
on LB3 to LB5, 64, 96 and 200 on H0 and H1 (five VSS straps) and 64, 96 and 160 on H2 and H3. The 36 VDD
and 37 VSS TopMetal1 straps and the sparsest chip grid that the integration notes allow give 252 VDD and
259 VSS feed points (base 368 and 329), which ``scripts/power_sources.py`` writes into the derivative's
sign-off configuration. Each VDD point carries 1.46 times the base's current, so the static drop should
stay near 0.07% (base 0.048%) against 3%.

Clock tree
~~~~~~~~~~

``clk_core`` enters at x 903.36, the middle of corridor S2, and ``clk_ctrl`` at the east end of the
south span. The ``clk_core`` trunk runs north through S2 and then 29.76 um east to the tap at the core
centre (933.12, 733.32 um), 0.75 mm in all, at the default width as in the base. LB4, LB5 and their
halos leave y 321.11 to 592.45 without a site, and the middle buffer at the base's 400 um spacing would
land there (y 389.7), so the derivative's trunk spacing is 600 um and the trunk has a ``sg13g2_buf_16``
at each end only, as has ``clk_ctrl``'s 0.85 mm trunk to the register file. Each SRAM has a
``sg13g2_buf_4`` at its clock pins, hung in two groups of five. LB1 and LB4 share an x, so a split at
the median x would leave them to the sort order, and the derivative's settings name the groups: LB0,
LB1, LB3, H0 and H2 on a buffer at (360, 769 um), the farthest 0.68 mm away (H2, through S1), and LB2,
LB4, LB5, H1 and H3 on one at (1,190, 697 um), the farthest 0.86 mm away (H1, through the mouth). The
farthest register is 1.65 mm from the tap against 1.90 mm in the base, whose 1,060 um trunk gave 2.09 to
2.52 ns, so we plan insertion at 1.8 to 2.3 ns and skew under 0.45 ns, with ``clk_ctrl`` within 0.3 ns
of ``clk_core``.

The placer spreads most units over several of the regions that the line-buffer rows separate, and a tree
built over a whole branch puts branch points on those rows, which then move to the nearest free row. Its
wires then cross a row through a corridor up to four times, a detour that the placement estimate does not
see (0.945 ns of ``clk_core`` skew on the second floorplan's global routes). Each branch with sinks in
more than one region therefore gets a ``sg13g2_buf_16`` at its root and one per region (south of LB3 to
LB5, the channel, north of LB0 to LB2, and east of x 1,380 um), with a tree below each, and the balance
step balances the regions' trees. Only the root's wire to each region buffer crosses a row.

Timing budgets across the distances
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup leaves 8.44 ns less 5% derate. We estimate wires at about 0.4 ns per mm at the slow corner, from a
``sg13g2_buf_8`` every 500 um (0.13 ns plus 0.61 ns per pF in the kit's slow Liberty) and 0.63 ohm and
0.17 fF per um of Metal4 (the flow's per-layer estimates).

==================================================  ============  =============  =======
route                                               stages        length         wire
==================================================  ============  =============  =======
P0 to the data and address pins of LB2 and LB5      P0 to SRAM    1.50 mm        0.6 ns
capture to row select and y interpolation           P2 to P3      0.8 mm         0.3 ns
interpolators to the flag unit at the mouth         P5 to P6      0.7 mm         0.3 ns
flag unit to the address pins of lanes 0 and 2      P8 to SRAM    1.53 mm        0.6 ns
flag unit to the result registers at the east pins  P8 to P9      0.74 mm        0.3 ns
lane read data to pair adders, pairs to bin sum     sweep         1.06, 1.30 mm  0.5 ns
register file to the pitch and region bits          copy          1.9 mm         0.8 ns
==================================================  ============  =============  =======

The SRAM read (6.95 ns derated) leaves about 1.2 ns for wire and setup, and the macro's 64 fF output
limit less the flow's 35% margin allows about 240 um of wire, so each row's capture registers stay 40 to
140 um from its DOUT edge. SRAM address and data inputs have negative setup at the slow corner and the
enables need at most about 1 ns, so a long route to them spends setup margin that is there and adds hold
margin, and LB0 and LB3, nearest to P0, will take most of the line buffer's delay cells. Every SRAM
address, data, enable and clock input allows at most 0.595 ns of transition in both Liberty files, so
the repeaters on the P0 and P8 routes are planned for 0.595 ns at the pins rather than the block's
1.0 ns.

Checks and risks
~~~~~~~~~~~~~~~~

The runs so far are in ``runs/compact_floorplan.rst`` and ``runs/compact_route.rst``.
``scripts/check_floorplan.py`` shows the outline, utilization, macros, keep-outs, pins and grid vias in
its CI flow through global placement and in its sign-off. Its early sign-off gives ``die_area_um2``, and
the congestion report of its global route the load of the corridors and the mouth. The own checks of its sign-off cover the rest:
``clock_report``, ``hold_share``, ``scan_shift_sim`` through every chain, ``four_state_sim`` and
``reset_clear_timing``, with sign-off's slew check at the SRAM pins. The risks we see are these:

- Rows 55% full placed and 61.5% routed (base 34% and 37%), so the base's placement density of 0.60
  leaves little room, and Metal2 and Metal3 will be busier than the base's 49.6% and 38.4%. In the runs
  the rows outside the halos took the cells at 0.74 at least, so the derivative places at 0.75.
- The channel's size rests on an attribution of the base's placement, and the six spare rows are for it.
- The crossing budget holds only while the register file stays east of the mouth. West of it, the
  shortest path of its 96 bits runs through S2, which they would nearly fill. In the runs the placer put
  it beside the AXI pins, and global routing still had no overflow.
- The placer spreads units across the line-buffer rows, so a tree per region is what keeps the clock
  wires out of the corridors. Data paths that cross a row take the same detours, unseen until global
  routing.

Scan and test
-------------

Every flip-flop is a scan flip-flop. Twelve chains are stitched after placement, ten in ``clk_core``
and two in ``clk_ctrl``, each at most about 600 flip-flops, none ending on a synchronizer's first
stage. ``scan_mode`` forces every clock gate open while ``scan_en`` is high and makes the reset pins
bypass the synchronizers. ``scan_en`` and ``scan_mode`` are 0 in functional operation.

Limits
------

.. list-table::
   :header-rows: 1

   * - case
     - behaviour
   * - x pitch 1.0, 8.0, WINDOW_DEPTH - 4
     - taps n and n+1; at a fraction of 0 only tap n, and the region test uses x - n
   * - y pitch 1.0, 2.0, 5.0
     - rows y-i and y-i-1; at a fraction of 0 only row y-i, and the region test uses y - i
   * - accumulator beyond 1.0 or WINDOW_DEPTH - 4
     - saturates and sets ``PITCH_SATURATED``
   * - magnitude 0 to 255
     - 32 bins, 16 to bin 16, 255 to bin 31
   * - histogram count at 2^32 - 1
     - stays at 2^32 - 1
   * - segment total below ``MIN_COUNT`` (an empty segment)
     - keeps the previous threshold, sets its ``LOW_COUNT`` bit
   * - computed threshold below 0 or above 256
     - clamped to 0 or 256
   * - frame without ``pix_eof``, or two short gaps
     - the next frame start finds no clean bank or a dirty one, runs unhistogrammed and sets
       ``FRAME_SKIPPED``; the dirty bank is cleared in the next gap
   * - core reset in a frame or in a sweep
     - pipeline cleared, both banks cleared again, beats of the rest of the frame not compared, and
       its ``pix_eof`` ignored (no frame count, no sweep), even when a ``COMMIT`` is copied before
       it; the working copy returns to the defaults until the next ``COMMIT``
   * - ``pix_eof``, ``pix_sol`` or ``pix_eol`` outside a frame
     - ignored by the engine and carried to the ``res_`` marks; the beat is not compared
   * - configuration written without ``COMMIT``
     - no effect on the core
   * - configuration or ``COMMIT`` written while ``COMMIT`` reads 1
     - SLVERR, no register changes
   * - ``PITCH_X``, ``PITCH_Y``, ``BLEND``, ``THR_INIT`` written out of range
     - clamped by the register file; reads return the clamped value
   * - row longer than 512 beats
     - not supported; the column counter wraps and results are undefined
