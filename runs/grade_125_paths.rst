Speed grade sat_engine_125: where the slack comes from
======================================================

The 125 MHz grade keeps release 1.0's function, ports, pins, macros, outline and latency, and closes
``clk_core`` at 8.0 ns with ``clk_ctrl`` at 16.0 ns. Its constraints are in constraints/sat_engine_125/
(clocks, hold uncertainty of 60 ps, 210 ps between the clocks, transition limit 1.0 ns); the port budgets
and reset bounds are the base's own files, read against the new clocks. To find the paths that must
give up 0.7 ns, we timed release 1.0's routed database against them, then changed the RTL of the one
path that needs it and carried the grade through placement.

Release 1.0 at 8.0 ns
---------------------

Database and parasitics are those of the run of record of release 1.0 (base flow e620c7c):
``final.odb`` with ``final_slow.spef`` and ``final_fast.spef``, one corner per OpenROAD session,
propagated clocks, ``::clock_tree_built`` set, and constraints/sat_engine_125/func.sdc (commit f26cd94).
The sessions were short scripts of ``report_checks`` and endpoint slacks, which the repository does not
keep.

=====================  ===========  ===========  ====================
corner                 setup WNS    setup TNS    hold WNS
=====================  ===========  ===========  ====================
slow                   -0.595 ns    -17.44 ns    +0.041 ns
fast                   +1.87 ns     0            -0.009 ns (11 ends)
=====================  ===========  ===========  ====================

63 endpoints fail setup at the slow corner. The database before the post-route stage
(``routed.odb``) gives -0.548 ns and -15.96 ns, so that stage costs 0.05 ns of WNS here. The hold
misses at the fast corner come from the 60 ps uncertainty (five d2d threshold registers, four
configuration registers behind the 210 ps between the clocks, one scan input and one histogram SRAM input,
all above -0.010 ns), and 147 pins are over the 1.0 ns transition limit at the slow corner. Both are the
qualification stepping's known repairs and are left to the grade's own build.

Worst path of each group at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 22 66 12

   * - group
     - worst path
     - slack
   * - register to register, core
     - ``g_lane[3].u_histogram/stage3_read_data[1]`` to ``write_data[4]``
     - -0.595 ns
   * - to SRAM
     - same start, to lane 3's ``B_DIN[10]``
     - -0.481 ns
   * - from SRAM
     - line-buffer macro 4 ``A_DOUT[14]`` to ``read_data_registered[142]``
     - -0.201 ns
   * - outputs
     - ``u_reset_sync_core/sync_second`` to ``d2d_ready``
     - -0.077 ns
   * - inputs, AXI
     - ``s_axi_araddr[3]`` to ``s_axi_rdata[0]``
     - +0.207 ns
   * - inputs, pixels
     - ``pix_sof`` to ``u_pixel_input/row_p0[8]``
     - +0.840 ns
   * - core to control
     - ``status[27]`` to ``s_axi_rdata[0]``
     - +2.070 ns
   * - control to core
     - ``commit_request`` to ``u_threshold_unit/core_config[67]``
     - +2.858 ns
   * - control to control
     - ``u_reset_sync_ctrl/sync_second`` to ``register_config[330]``
     - +12.79 ns
   * - recovery (1,678 pins)
     - ``u_reset_sync_core/sync_second`` to ``buffer_column[0]/RESET_B``
     - +4.158 ns

The histogram count goes from the read-data register through 25 gates and three placement buffers,
nearly all of them two- and three-input NAND and NOR cells in a chain::

     4    0.030    0.205    0.451    2.738 ^ g_lane[3].u_histogram/stage3_read_data[1]_reg/Q
     3    0.015    0.183    0.232    2.972 v _43669_/Y (sg13g2_nand2_1)
     ...
     8    0.080    0.154    0.353    9.624 ^ place12400/X (sg13g2_buf_4)
     2    0.012    0.212    0.208   10.222 ^ _43980_/Y (sg13g2_a21oi_1)
                                    10.223   data arrival time
                                    -0.595   slack (VIOLATED)

The same count reaches the write port through two of the clock-tree stage's SRAM hold cells::

     1    0.002    0.050    0.583   10.693 ^ sram_hold_127/X (sg13g2_dlygate4sd3_1)
     1    0.011    0.100    0.641   11.334 ^ sram_hold_309/X (sg13g2_dlygate4sd3_1)
                            0.829   10.854   library setup time
                                    -0.481   slack (VIOLATED)

The line-buffer read data leaves the macro 6.78 ns after its clock and crosses three wire buffers to a
far flop::

     1    0.021    0.090    6.775    9.122 ^ u_line_buffer/g_row[4].u_sram/u_macro/A_DOUT[14]
     1    0.043    0.090    0.186    9.763 ^ wire16533/X (sg13g2_buf_4)
                                    -0.201   slack (VIOLATED)

``d2d_ready`` is the synchronized core reset, and the port hangs on the third level of the reset's
buffer tree::

     2    0.225    0.720    0.749    3.691 ^ _33424_/X (sg13g2_mux2_2)
     8    0.131    0.420    0.480    5.137 ^ tree_net8078_buffer_69/X (sg13g2_buf_2)
                           -4.700    5.403   output external delay
                                    -0.077   slack (VIOLATED)

Failing endpoints by slack and by register:

=============================  ======  ======  ======  ======  ======  ======  =====
endpoints                      -0.6    -0.5    -0.4    -0.3    -0.2    -0.1    all
=============================  ======  ======  ======  ======  ======  ======  =====
lane 3 count (``write_data``)  8       12      6       3       0       0       29
lane 3 SRAM ``B_DIN``          0       4       1       1       5       15      26
line-buffer read data          0       0       0       1       1       4       6
lane 2 count (``write_data``)  0       0       0       0       0       1       1
``d2d_ready``                  0       0       0       0       0       1       1
all                            8       16      7       5       6       21      63
=============================  ======  ======  ======  ======  ======  ======  =====

Each column holds the endpoints from its heading up to the next one (the last up to 0). The other
histogram lanes pass, lane 2 by +0.007 ns on its SRAM read data and lanes 0 and 1 by +0.1 ns or more
on the count. Next in line after the failing groups are the sweep's segment totals (+0.147 ns), the
32-bit frame counter (+0.168 ns) and the AXI read data (+0.207 ns).

The earlier records' candidates
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - candidate
     - verdict
     - figures at 8.0 ns on release 1.0
   * - count increment, a 32-bit ripple with its forwarding select, arriving at about 7.5 ns
     - confirmed
     - 25 gates, data 7.94 ns after the launching clock pin, -0.595 ns; 56 of the 63 failing endpoints
   * - ``pix_sof`` into the row counter, 3.9 ns of logic after its budget
     - refuted
     - 2.9 ns of logic after the 3.5 ns budget, +0.840 ns
   * - synchronized core reset into about 5,500 flops through buffer chains
     - refuted
     - 1,678 reset pins through the reset's buffer tree, worst recovery +4.158 ns; the tree does cost
       ``d2d_ready`` its budget (-0.077 ns)
   * - SRAM read-data flops a median 169 um from their pins
     - confirmed for the line buffer
     - line buffer: 192 flops, median 214 um, at most 469 um, 189 beyond 100 um, 90 behind wire
       buffers, worst -0.201 ns; histograms: 128 flops, median 54 um
   * - 0.07 ns of setup lost to post-route SRAM hold cells
     - refuted
     - 40 cells of about 0.3 ns, and every path through one has +0.425 ns or more; the SRAM delay cells
       on the failing ``B_DIN`` paths are the clock-tree stage's (1.22 ns on the worst)

Cause and fix of the count path
-------------------------------

The flow's ABC script maps with no delay target, so ABC takes its own worst arrival as the required time
everywhere and recovers area up to it. That arrival is 337,036 ps in release 1.0's synthesis log
(``Delay =``). A probe run with ``stime -p`` added to a copy of the script names its path: the working
configuration's copy enable (from ``u_working_config/lockout[1]``), which one NAND4 drives into 1,147
multiplexers before any buffering. Every other cone is therefore mapped for area. The incrementer came out
as a ripple, and ``CLOCK_PERIOD_PS`` changes nothing: the netlists synthesized at 8,696 and 8,000 ps are
byte for byte the same.

A Kogge-Stone prefix written as plain RTL was rebuilt into a ripple of 28 cells, so the grade's histogram
(rtl/sat_engine_125/histogram.sv, commit daa52bd) places the carries as five levels of kit AND gates
(129 per lane), which synthesis leaves alone. The registered forwarding select now comes ahead of one
incrementer, in place of three incrementers behind it, which keeps the cell area below the base's
(504,709 um2 against 508,941 um2 before scan). A Yosys equivalence proof of the base's and the grade's
histogram module passed on all 431 points, and failed on one point with a carry bit altered on purpose.

Paths into the count registers, on the synthesized netlist with ideal clocks and no wires (OpenSTA,
slow corner; the paths into ``B_DIN`` are the same cones). The placed trial below gives the slack:

=====================================  ===========================  ===========================
path                                   release 1.0 RTL              grade RTL (daa52bd)
=====================================  ===========================  ===========================
read data to count, lane 0             26 cells, 5.447 ns           11 cells, 2.459 ns
read data to count, lane 1             29 cells, 5.508 ns           11 cells, 2.459 ns
read data to count, lane 2             27 cells, 5.760 ns           11 cells, 2.459 ns
read data to count, lane 3             25 cells, 5.204 ns           11 cells, 2.459 ns
any start to count, worst              26 cells, 5.998 ns           12 cells, 3.593 ns
=====================================  ===========================  ===========================

The grade's worst count path now starts at the forwarding select, whose 32 loads are buffered by
placement. The row counter (9 cells, 4.994 ns) and the frame counter (33 cells) were left as they are.

Bench, coverage and mutants
---------------------------

``signoff run signoff/sat_engine_125.toml`` on commit daa52bd: lock, design and bench pass (bench 16 of 16
items, every run at +period_ns=8.0; 4 pixels per cycle, latency 10 cycles, 41,193 cycles). Coverage reaches 99.2% of
lines and 98.8% of branches. Mutants: 26 of 30 caught over all modules, which meets the bar with none to
spare, and 19 of 20 in control logic (one more mutant was proved equivalent and redrawn). The survivors
are those of the base's record, bar one that is new to this draw:

- histogram lane 2: ``issue_read`` stuck at 1 (an extra read on the read-only port)
- clock gate of histogram lane 2: test enable inverted at ``SCE``, so the gate stays open (new here)
- threshold sweep: bit 3 of the constant reference of a segment without a die-to-die value
- threshold sweep: the segment register not cleared on a load
- shared multiplier: ``start`` stuck at 1 (control draw)

Trial through placement
-----------------------

flow/sat_engine_125.mk (commit ed4c606) runs the base's stages on design_125.json, with 17% of area
growth so that the floorplan sizes release 1.0's outline from the grade's smaller scan netlist. With the
base's 16% the die came out one row lower (2,352.48 x 1,470.42 um). For the comparison the release's
RTL went through the same settings with design.json and 16% of growth, which gives the same outline.
Both ran at 4 threads, from synthesis to the placed database, with ideal clocks:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - slow corner, 8.0 ns, placed
     - release 1.0 RTL
     - grade RTL
   * - setup WNS, TNS
     - -0.020 ns, -0.025 ns
     - +0.309 ns, 0
   * - worst path
     - sweep segment to multiplier operand
     - line-buffer macro 5 ``A_DOUT[5]`` to its flop
   * - histogram count, worst lane
     - +0.058 ns (lane 1)
     - +1.298 ns (lane 3)
   * - histogram ``B_DIN``, worst lane
     - +0.617 ns (lane 1)
     - +2.125 ns (lane 3)
   * - histogram SRAM read, worst lane
     - +0.349 ns
     - +0.405 ns
   * - line-buffer read
     - +0.317 ns
     - +0.309 ns
   * - ``pix_sof`` to the row counter
     - +1.186 ns
     - +0.646 ns
   * - multiplier operand select
     - -0.020 ns
     - +0.649 ns
   * - cells, cell area
     - 41,658, 647,980 um2
     - 41,228, 640,844 um2

Both trials hold release 1.0's outline, pins and macro places exactly. On the grade's trial,
``make -f flow/sat_engine_125.mk ci-flow`` passes (its three SDC files read clean, no unconnected supply
or illegal cell, and every ``check_floorplan.py`` item), ``signoff run --early`` on the placed database
passes lock, sdc (23 of 23), constrained and exceptions, and gatesim passes all 12 bench runs on the
synthesized netlist from all four starts (its final-netlist item fails, since there is none yet). The multiplier's operand select and the row counter
move by 0.5 to 0.7 ns between the two placements with the same RTL, so those figures are placement
noise, not a result of the change.

What is left, and what was not run
----------------------------------

- Line-buffer read data: the capture flops sit far from DOUT and the path misses by 0.2 ns on the routed
  base. No RTL change helps, since the data already goes straight into a flop; the flops need a
  placement region beside each macro's pin edge.
- ``d2d_ready``: a second copy of the synchronizer's last stage would break the crossing rule that a
  first stage feeds one flop alone, and any later copy moves the port by a cycle, which the testbench
  forbids. The port must come off the reset's buffer tree in layout.
- The area-only mapping still leaves the frame counter, the sweep totals and the multiplier's operand
  select as ripples. They read -0.02 to +0.65 ns in the two placements, and the first two +0.15 to
  +0.17 ns on the routed base. A delay target in synthesis would reach all of them at once.
- Not run for the grade: the clock tree, routing, hold and slew repair under the 60 ps and 1.0 ns rules,
  gate-level simulation of a final netlist, equivalence of the netlists, and every layout check of
  sign-off.
