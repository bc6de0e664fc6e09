Speed grade sat_engine_125 through the layout flow
===================================================

The 125 MHz grade runs release 1.0's stages on its own netlist (``make -f flow/sat_engine_125.mk``, 4
threads), with grade-own copies of the scripts where the grade needed a different answer. Release 1.0's
own scripts and stamps are untouched. Every run below was made in one build folder outside the
repository, starting from the synthesized netlist and the placement of the trial in the path record
(the netlist synthesized again at 2ba32db came out byte for byte the same). Timing is at the slow corner
for setup and the fast corner for hold, on the placement estimate up to the tree, on the global-routing
estimate at global routing, and on extracted parasitics after detailed routing.

=====  ===========  =======================================================================================
run    commit       what changed
=====  ===========  =======================================================================================
r0     2ba32db      the    trial's placement through scan and the clock tree with the base's scripts
r1     2ba32db+     line-buffer capture flops at their pins; ``d2d_ready`` off the reset's buffer tree
r2     3a91b83      r1 with the histogram capture flops at their pins too and the SRAM clock 0.1 ns early;
                    carried to GDS
r3     3a91b83+     r2's tree, with SRAM inputs given their own delay cells ahead of hold repair at global
                    routing (the global-routing script of 64b7df7); carried to GDS
r4     64b7df7      r3's routed database, with the post-route stage's longer cell on SRAM inputs below
                    zero; carried to GDS. The build folder holds this run, and make finds nothing to
                    rebuild in it at 64b7df7
=====  ===========  =======================================================================================

Stage figures
-------------

=====  ==================  ==========  ==========  ==========  ========  =====  ============
run    stage               setup WNS   setup TNS   hold WNS    overflow  DRC    cell area
=====  ==================  ==========  ==========  ==========  ========  =====  ============
r0     placed              +0.309      0           -0.145      -         -      640,844 um2
r0     clock tree          +0.054      0           +0.044      -         -      706,424 um2
r1     placed              +0.405      0           -0.145      -         -      640,607 um2
r1     clock tree          +0.165      0           +0.043      -         -      707,059 um2
r1     global route        -0.062      -0.13       +0.030      0         -      709,839 um2
r2     placed              +0.449      0           -0.145      -         -      640,607 um2
r2     clock tree          +0.329      0           +0.045      -         -      705,765 um2
r2     global route        -0.075      -0.26       +0.022      0         -      709,360 um2
r2     routed, extracted   +0.212      0           -0.043      0         0      709,360 um2
r2     final               +0.032      0           +0.020      0         0      708,249 um2
r2     sign-off timing     +0.032      0           +0.013      -         -      -
r3     global route        -0.075      -0.25       +0.010      0         -      709,314 um2
r3     routed, extracted   +0.255      0           -0.070      0         0      709,314 um2
r3     final               +0.251      0           +0.001      0         0      708,988 um2
r3     sign-off timing     +0.251      0           +0.001      -         -      -
r4     final               +0.251      0           +0.020      0         0      709,020 um2
r4     sign-off timing     +0.251      0           +0.011      -         -      -
=====  ==================  ==========  ==========  ==========  ========  =====  ============

Figures in ns. The final cell area leaves out the filler cells (the flow's own metric counts them).
Hold before the tree is the ideal-clock figure that the tree stage repairs.

SRAM read paths
---------------

At 8.0 ns the SRAM read is the grade's structural limit: the line-buffer macros need 6.78 ns from clock to
``A_DOUT`` at the slow corner and the histogram macros 7.0 ns, which with 0.26 ns of uncertainty and
0.35 ns of flop setup leaves about 0.4 ns for wire and clock skew. On the trial's placement the
line-buffer capture flops lay a median 221 um from their pins (at most 526 um), pulled east by the row
select behind them, and after the tree the worst path was line-buffer macro 5 into its flop through a
wire buffer::

     1    0.025    0.084    6.763    6.763 ^ u_line_buffer/g_row[5].u_sram/u_macro/A_DOUT[5]
     1    0.089    0.159    0.240    7.007 ^ wire16791/X (sg13g2_buf_4)
                                     0.054   slack (MET)       (r0, after the tree)

The grade's placement script (``flow/sat_engine_125/place.tcl``) now puts each capture flop in front of its
DOUT pin, just outside the macro's 40 um halo, right after global placement and before legalization. In
r1 that was done for the line buffer only. Its flops then sat a median 44 um from the pins (59 um at
most) and none was behind a wire buffer, and the line-buffer reads went to +0.48 ns after the tree.
Global routing of r1 then showed the same cause on the histograms: six of the 32 flops of lanes 2 and 3
lay about 200 um away, and the 35% capacitance margin gave one of them a buffer (lane 2 ``A_DOUT[25]``,
+0.083 ns behind ``wire17379``). r2 treats every SRAM output the same way.

The rest of the histogram slack went to clock skew. The SRAM branch is balanced as a whole, and the
eastern group of its two (line-buffer macro 5 and the four histogram macros, driven from their common
centre) reached lanes 1 and 3 up to 0.08 ns after their capture flops at global routing, so the read
path lost that on top of the 5% early derate on the capture clock. The grade's balance script
(``flow/sat_engine_125/clock_balance.tcl``) aims the SRAM branch ``SRAM_CLOCK_LEAD`` (0.1 ns) ahead of the
register branches. The SRAM inputs had at least 1.47 ns of setup to spare at global routing, and the
SRAM hold cells of the tree stage went from 228 to 157. The lead stays inside the sinks' spread: on r4's
extracted database the SRAM clock pins see 2.18 to 2.35 ns and the registers 2.06 to 2.49 ns. Lane 1's
macro still arrives 0.04 ns after its capture flops, which makes its read the worst path of r4.

==================================  ==============  ==============  ==============  ==============
worst read slack                    r1, tree        r1, global      r2, global      r2, final
                                                    route           route           (extracted)
==================================  ==============  ==============  ==============  ==============
line buffer                         +0.480          +0.430          +0.561          +0.514
histogram lane 0                    +0.302          +0.251          +0.392          +0.406
histogram lane 1                    +0.249          +0.201          +0.315          +0.355
histogram lane 2                    +0.251          +0.083          +0.417          +0.478
histogram lane 3                    +0.165          +0.160          +0.315          +0.443
==================================  ==============  ==============  ==============  ==============

d2d_ready
---------

``d2d_ready`` is the synchronized core reset, and the reset's buffer tree (``flow/fanout_trees.py``) took
the port's buffer as one of its 1,011 sinks, on the third level. After the tree of r0 the leaf buffer
drove eight loads at 0.56 ns of slew::

     8    0.177    0.564    0.559    4.662 ^ tree_net7890_buffer_72/X (sg13g2_buf_2)
     1    0.022    0.159    0.360    5.102 ^ output16662/X (sg13g2_buf_1)
                                     0.153   slack (MET)       (r0; -0.077 ns on release 1.0's routed layout)

The grade's copy of the script (``flow/sat_engine_125/fanout_trees.py``) builds the tree over the reset
pins only and connects a buffer that drives an output port to the tree's source, so that the scan stage's
design repair buffers the wire from the reset multiplexer to the north edge. The port then had +1.07 ns
after the tree, +1.25 ns at global routing and +1.36 to +1.39 ns at sign-off. A second copy of the synchronizer's
last stage was not an option: the crossing rule wants the first stage to feed one flop alone, and a later
copy would move the port by a cycle.

Global routing
--------------

Neither r1 nor r2 overflowed (5 extra iterations), and the layer usage stayed well below the base's::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          192320         86272           44.86%             0 /  0 /  0
    Metal3          371083        138819           37.41%             0 /  0 /  0
    Metal4          473307         68883           14.55%             0 /  0 /  0
    Metal5          604631         43984            7.27%             0 /  0 /  0

The picture of r2 at global routing showed the capture flops as two thin columns along the line-buffer
pin edges and single rows under the histogram pin edges, with no crowding beside them. Repair took the
routing estimate from -0.573 ns and -14.3 ns of TNS to -0.075 ns over 15 endpoints, all in the
threshold sweep: the shared multiplier's product (``partial_product[24]`` to ``product[39]``, 31 cells,
most of them two-input NANDs in a ripple), the segment totals (``total_increment`` to ``total``) and the
multiplier's operand select. These are the area-mapped ripples that the path record left for a delay
target in synthesis. The base had -0.112 ns at the same point and +0.25 ns once extracted, so r2 went on
to detailed routing without a synthesis change. Once extracted, the sweep paths were no longer among the
20 worst of clk_core, which end at +0.363 ns.

Detailed routing, post-route repair and the final database
----------------------------------------------------------

Detailed routing of r2 took 17 minutes and ended clean after eight iterations (15,274, 2,446, 2,032, 77,
12, 11, 11 and 0 violations), with 2.50 m of signal wire against 2.46 m on the base. On the extracted
routed database setup was +0.212 ns, while hold at the fast corner was -0.043 ns (TNS -0.27 ns), 65 pins
were over the 1.0 ns transition limit (worst 1.233 ns at a buf_1 load near the line buffer) and 10 nets
broke the antenna ratio. The post-route stage gave 39 SRAM inputs a delay cell of their own, repaired 67
slew misses (45 cells resized, 19 buffers), inserted 35 hold cells, routed 222 nets again and added
diodes in two rounds (14 nets, then 1) until ``check_antennas`` was clean.

The final database reads +0.032 ns, and sign-off agrees to the picosecond. The worst path is histogram
lane 3's count, from the registered forwarding select to ``write_data[23]``, and it carries a 0.655 ns
delay cell that hold repair at global routing put into the count cone for ``B_DIN[21]``::

     6    0.097    0.505    0.692    3.094 v g_lane[3].u_histogram/stage3_forward_older_reg/Q
     8    0.128    0.821    0.891    3.994 ^ _36642_/Y (sg13g2_inv_1)
     1    0.004    0.063    0.655    5.705 v hold17416/X (sg13g2_dlygate4sd3_1)
     2    0.110    0.567    0.516    6.221 v place13551/X (sg13g2_buf_1)
     ...
     2    0.106    0.672    0.593    9.530 ^ place12928/X (sg13g2_buf_1)
                                     0.032   slack (MET)

That cone feeds ``write_data[21]`` to ``[31]`` as well as the SRAM's data pin, and on the final database
``B_DIN[21]`` is 0.46 ns over its hold at the fast corner, so the cell is no longer needed there. The same
path read +0.224 ns on the extracted routed database; the post-route stage's new routes around it added
about 8% of capacitance to three of its nets (``_36642_`` from 0.119 to 0.128 pF), which took 0.19 ns.
The other lanes' counts have +1.07 ns or more.

SRAM hold at global routing (r3)
--------------------------------

The tree stage and the post-route stage both give a short SRAM input its own delay cell at the pin, but
global routing left SRAM hold to plain hold repair, which puts its cells wherever the path allows. The
grade's copy of the stage (``flow/sat_engine_125/global_route.tcl``) runs the same step ahead of hold
repair, with the tree stage's cell and margins. In r3 it took 66 pins, after which hold repair found 8
endpoints in place of 74, and lane 3's counts went from +0.876 to +1.382 ns at global routing. The
histogram reads lost about 0.1 ns at the same point (lanes 1 and 3 at +0.214 and +0.191 ns), since the
new cells take sites along the same pin edges as the capture flops. Once routed and extracted the worst
path was a lane 1 read at +0.255 ns, and the count cones of r2 were gone from the top of the list.

Hold on the routed database of r3 was -0.070 ns (TNS -1.22 ns), nearly all at line-buffer macros 0 and 3,
whose data inputs had met hold on the routing estimate. The post-route stage gave 81 SRAM inputs a
delay cell, but its cell (``sg13g2_dlygate4sd1_1``) adds only 0.05 to 0.07 ns at the fast corner, and hold
repair leaves the pins alone afterwards, so sign-off found ``A_DIN[9]`` of macro 0 at +0.001 ns::

    PIN u_line_buffer/g_row[0].u_sram/u_macro/A_DIN[9]   routed -0.070   final +0.001
    PIN u_line_buffer/g_row[0].u_sram/u_macro/A_DIN[12]  routed -0.046   final +0.002
    PIN u_line_buffer/g_row[3].u_sram/u_macro/A_DIN[14]  routed -0.053   final +0.010

The grade's copy of the post-route stage (``flow/sat_engine_125/post_route.tcl``) gives a pin that is
already below zero the tree stage's cell (``sg13g2_dlygate4sd3_1``, about 0.24 ns at the fast corner) and
keeps the short cell for pins between zero and the 0.05 ns margin. The setup room of 1.0 ns that every
such pin must have covers the longer cell at the slow corner. r4 ran that stage on r3's routed database:
36 of the 81 pins took the longer cell, hold repair added 53 cells, and the worst hold moved off the SRAM
pins to a die-to-die input (``d2d_data[8]``, +0.011 ns at sign-off). Setup stayed at +0.251 ns.

==================================  ====================  ====================  ====================
final database                      r2                    r3                    r4
==================================  ====================  ====================  ====================
setup, slow (sign-off)              +0.032 ns             +0.251 ns             +0.251 ns
worst setup path                    lane 3 count          lane 1 read           lane 1 read
hold, fast (sign-off)               +0.013 ns             +0.001 ns             +0.011 ns
worst hold path                     ``pix_data[3]``       LB0 ``A_DIN[9]``      ``d2d_data[8]``
lane 3 count (``write_data``)       +0.032 ns             -                     +0.947 ns
line-buffer reads                   +0.514 ns             -                     +0.460 ns
histogram reads, worst lane         +0.355 ns             -                     +0.251 ns
hold cells, share of cell area      1.77%                 1.88%                 1.88%
clk_core skew                       0.409 ns              0.434 ns              0.434 ns
==================================  ====================  ====================  ====================

Sign-off and own checks
-----------------------

``signoff run signoff/sat_engine_125.toml -D build=BUILD --only timing -j 4`` on r4's final database passed
all eight checks of the group (parasitics, electrical, slack, corners, exceptions, clocks, constrained,
sdc)::

    PASS  electrical   19 of 19 items passed, 131 s
    PASS  slack        36 of 36 items passed, 131 s
    PASS  clocks       16 of 16 items passed, 200 s
    figures: period_ns=8 setup_slack_ns=0.25103 hold_slack_ns=0.010663 timed_endpoints=28764

=====================================  ===================================================  ==========
check, r4                              result                                               limit
=====================================  ===================================================  ==========
setup, func, slow                      +0.251 ns (lane 1 ``A_DOUT[5]`` to its flop)          0
hold, func, fast                       +0.011 ns (``d2d_data[8]`` to its register)           0
hold, func, slow                       +0.115 ns (lane 1 ``B_DIN[7]``)                       0
``d2d_ready``, slow                    +1.364 ns                                            0
worst slew, slow                       0.476 ns (lane 2 ``B_DIN[24]``)                      0.595 ns
clk_core insertion, skew               2.058 to 2.492 ns, 0.434 ns                          3.0, 0.6
clk_ctrl insertion, skew               2.219 to 2.393 ns, 0.174 ns                          3.0, 0.6
clk_ctrl mean less clk_core            +0.034 ns                                            0.3
hold cells                             1.88% of 709,020 um2 (778 dlygate4sd3, 45 sd1)       8%
=====================================  ===================================================  ==========

The clock figures are ``scripts/clock_report.py`` on the final database with its slow-corner parasitics
and constraints/sat_engine_125/func.sdc, the hold share ``scripts/hold_share.py``; both passed, as they
did on r2 and r3. Shift mode passed every check too (setup +12.1 ns, hold +0.011 ns). The timing group
passed on r2 and r3 as well, with the figures in the table above. ``scripts/check_floorplan.py`` passes
on r4's placed and final databases (no cell inside a macro halo, outline as frozen, every flop a scan
flop).

Stage times at 4 threads: placement to the tree 3.5 minutes, global routing 8 minutes (17 in r3, whose
66 cell insertions each re-timed the design), detailed routing 17 to 20 minutes, extraction and the
post-route stage 13 to 24 minutes, the final database 1 minute, GDS 20 seconds, and the timing group
3.5 minutes.

Whole sign-off of r4
--------------------

The whole sign-off (``signoff run signoff/sat_engine_125.toml -D build=<r4 folder> -j 6``, at 2b84e12's
configuration with the base's sparse power feed points) and the project's own checks were then run on
r4's final database, and ``make views`` of the grade built its views and checked its four hand-off SDC
files within 1 ps of the grade's own::

    SIGNOFF FAIL sat_engine_125 (not signed off): 29 passed; failed: record; not applicable: frozen,
                 rebuilt, levels, faults
    ERROR record  runs/signoff.csv has no row for sat_engine_125: run once with --record, and commit it

Every other check passed: lock, design, bench (16 of 16 at 8.0 ns), coverage, mutants (26 of 30, 86.7%;
19 of 20 in control), gatesim (24 of 24), equiv, rtl, structure, crossings, placement, macros, grid,
routing, antenna, parasitics, electrical (1.0 ns transition), corners, slack (setup +0.251 ns, hold
+0.011 ns at the fast corner and +0.116 ns at the slow one, shift setup +12.07 ns), exceptions,
constrained, clocks, sdc, power (99.4 mW), IR drop (0.088%), LVS (11 of 11), DRC (0 violations) and goals
(outline, throughput and latency). The record check fails only because the grade has no recorded row
yet; its run of record writes one.

Own checks on r4: ``scan_shift_sim`` (12 chains), ``four_state_sim``, ``check_floorplan``,
``clock_report``, ``hold_share``, ``reset_clear_timing`` (worst +0.528 ns setup, +0.746 ns hold),
``spef_compare`` and ``lef_antenna`` pass. ``model_correlation`` passes 122 of 124 rows and fails the
shift models' input setup at ``s_axi_araddr[4]``, 38.9 ps pessimistic at the slow corner and 25.0 ps at
the fast one, the same lumped-capacitance limit that the base shows on ``s_axi_awaddr[4]``. The mean
clock latency at the slow corner is 2.214 ns (``clk_core``) and 2.246 ns (``clk_ctrl``), and 0.968 and
0.960 ns at the fast corner.

These are the figures of a trial build, made in a build folder outside the repository by the stages of
3a91b83 and 64b7df7; the grade has no run of record yet.

Not run or still open
---------------------

- The whole sign-off and the own checks ran on r4 only, outside a clean checkout. The grade's run of
  record, one ``make signoff`` of all three designs from a clean clone, has not been made.
- Hold at the fast corner has 11 ps on r4, on a die-to-die input whose budget is 0 ns minimum delay.
  The SRAM inputs of the line buffer go short of hold between the routing estimate and extraction in
  every run (39 to 81 pins at post-route), so the final hold margin rests on the post-route stage.
- No delay target was given to synthesis: after the two layout fixes no SRAM-free logic path failed
  before global routing, and once extracted the threshold sweep's ripples had margin.
- The capture flops are moved by script after global placement rather than held in a placement
  region. Regions in this OpenROAD's global placer are hard constraints, newly introduced, with an open
  fault report around timing-driven rebuffering; legalization of the moved flops cost nothing visible.
- make warns that the grade's makefile overrides the base's recipes of five stages; that is how the
  grade-own scripts are chosen without touching flow/flow.mk.
