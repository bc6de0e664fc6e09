sat_engine_compact from global routing to GDS
=============================================

This record carries floorplan 2 of ``runs/compact_floorplan.rst`` through global routing and on to GDS.
Several things had to change on the way: the global-route stage's two hold steps, which could not finish
in the derivative's rows, the clock trees, which crossed the line-buffer rows, and the port buffers' places.
The third floorplan is the second one with a clock tree per region. Every flow run below was made in build
folders under /var/cache, outside the repository, at 6 threads, from the commits named with each figure; each took the earlier
record's synthesized netlist, whose inputs had not changed. Setup is at the slow corner and hold at the
fast one.

Placement density
-----------------

``flow/sat_engine_compact.mk`` now sets ``PLACE_DENSITY`` to 0.75. The free rows outside the 40 um halos
take the cells at 0.74 at least, which the placer had chosen by itself in both earlier runs (GPL-0302), so
the setting states what the placer does rather than changing it. Its timing-driven passes still raise the
target to about 0.80. Placed setup is +0.683 ns on the threshold sweep.

Hold steps at global routing
----------------------------

The stage's SRAM hold cells took about two minutes each in floorplan 2. After a global route,
``insert_buffer -location`` legalizes each new cell, and the log showed a legalization of all 45,280
cells before each cell at a line-buffer pin, which lies 40 um from the nearest row because the rows are
cut under the halos. The cells at the histogram pins went in at once; why was not looked into.
``SRAM_HOLD_REACH`` now moves the place 41 um out from the macro's edge at the pin, just past the halo. It
is 0 for the grade, whose cells start at the pin as before. With it the 26 cells of floorplan 2 went in
with no legalization of the block between them.

Hold repair was next. After 22 minutes in ``repair_timing -hold``, 416 endpoints at -0.370 ns, it had not
printed its first pass. A stack sample showed why::

    grt::FastRouteCore::findNetsNearPosition
    grt::FastRouteCore::getCongestionNets
    grt::GlobalRouter::updateDirtyRoutes
    est::EstimateParasitics::updateParasitics
    rsz::RepairHold::makeHoldDelay

With parasitics from the global routes, every hold cell reroutes the nets it touches, and near full
corridors the router looks for congested nets around each one. ``HOLD_REPAIR_PARASITICS`` set to ``spef``
writes the routes' parasitics to a file and reads them back, so that repair times the existing nets on
their routes and the nets it makes on Steiner trees, and the incremental route that follows routes them.
On the same routes this repair took 11 s for 516 endpoints (60 cells, -0.363 to +0.050 ns). The grade keeps
``routes``. Its global-route database came out byte for byte as in its run of record with both settings at
their defaults.

The file's parasitics are those before the incremental route, so a few endpoints come out short again once
the new cells are routed: hold read -0.093 ns at the end of floorplan 2's stage. The post-route stage
repairs them on extracted wires.

Clock skew on the global routes
-------------------------------

Floorplan 2's clock trees were balanced on the placement estimate, and missed skew badly on the global
routes. ``scripts/clock_report.py`` on its tree database with the global routes' parasitics (slow corner)::

    clock       sinks  srams  min_ns mean_ns  max_ns skew_ns  latest sink
    clk_core     4521     14   1.969   2.241   2.915   0.945  u_pitch_interpolator/window[36]_reg/CLK
    clock_report: FAIL: clk_core skew 0.945 ns over 0.6 ns

The latest sinks were registers of the pitch interpolator's window. Their branch ran from the window's
clock gate in the channel (672, 858 um) to the tree's root buffer in the north band (669, 1,145 um), and
back down to the channel through a corridor. The ungated branch zigzagged as well::

    clkbuf_1_0_0_clk_core_ungated_net   883, 619   channel
    clkbuf_1_0_1_clk_core_ungated_net   883, 340   south band
    clkbuf_2_1_0_clk_core_ungated_net   798, 340   south band
    clkbuf_2_1_1_clk_core_ungated_net   798, 665   channel

The tree builder sets its branch points over the whole branch without regard to the macros and moves one
that lands on a macro to the nearest free row. At 0.75 the placer spreads most units over several regions
(window registers 130 in the channel, 46 in the north band and 80 between H0 and H1, and the threshold
unit's registers north, south, in the channel and east), so many branch points fell on a line-buffer row, and their wires crossed it through a
corridor up to four times. The placement estimate takes the straight line over the macro, so the balance
step could not see the detour.

Moving such buffers to their sinks' side of the row helped little, since a branch point's sinks lie on
both sides; the trial moved two buffers. ``CLOCK_REGIONS`` instead names the regions that the line-buffer
rows separate (south, channel, north and the east region beyond the halos at x 1,380 um). A branch with
sinks in more than one gets a ``sg13g2_buf_16`` at its root and one per region on the region's sink
nearest their centre, the tree builder works below each, and the balance step balances each region's
tree. Of the 10 branches, 8 were split, into 22 trees.

Floorplan 3: a clock tree per region
------------------------------------

Floorplan 3 is floorplan 2 with ``CLOCK_REGIONS`` (commit a1cda32). Its placement is floorplan 2's, byte for
byte up to the tree.

=================================================  ====================  ====================
figure                                             fp2                   fp3
=================================================  ====================  ====================
clock tree setup / hold WNS                        +0.656 / +0.040 ns    +0.599 / +0.039 ns
balance buffers, clock antenna diodes              53, 369               91, 284
clk_core on the global routes, min to max          1.969 to 2.915 ns     1.790 to 2.248 ns
clk_core skew on the global routes                 0.945 ns              0.458 ns
clk_ctrl skew, mean offset from clk_core           0.251, -0.207 ns      0.213, -0.226 ns
global-route overflow                              0                     0
SRAM hold cells, hold cells at global routing      30, 59                43, 178
global-route stage setup / hold WNS                +0.069 / -0.093 ns    +0.133 / +0.040 ns
cells, utilization after global routing            46,250, 68.1%         45,447, 67.8%
wire at global routing                             3.57 m                3.51 m
=================================================  ====================  ====================

The clock figures on the global routes come from ``scripts/clock_report.py`` on each tree database with
the parasitics of a global route of it (an analysis session of the stage's first steps). Floorplan 3's
worst setup paths at global routing are still the threshold sweep's segment select into the multiplier's
operands (+0.133, +0.158 and +0.177 ns to ``operand_a[21]``, ``[23]`` and ``[19]``).

.. image:: compact_fp3_congestion.png
   :alt: fp3, routing congestion of the global routes per gcell, macros grey

The picture is the global router's usage per gcell on floorplan 3's global-route database, on the scale of
floorplan 2's. The corridors and the mouth are the busiest, as before, with 7,016 tiles at 85 to 100%
against 7,396 in floorplan 2. The tiles at 100% (21,635) are mostly those under the macros (about 20,850).

Detailed routing and post-route repair
--------------------------------------

Floorplan 3 routed in 30 minutes with no violation left after seven iterations (12,348 after the first).
On the extracted wires setup was +0.006 ns and hold -0.053 ns, and 191 pins were over the 1.0 ns
transition limit, up to 1.608 ns::

    Pin                                     Limit     Slew    Slack
    place14896/A                            1.000    1.608   -0.608 (VIOLATED)
    _52490_/A_N                             1.000    1.399   -0.399 (VIOLATED)
    u_window_clock_gate/u_cell/SCE          1.000    1.284   -0.284 (VIOLATED)

The post-route stage gave 48 SRAM inputs and one register behind an input port a delay cell of its own,
added 18 hold cells and routed 437 nets again. Its antenna rounds found 22, 2, 1 and 1 nets over the
ratio. The last two were the same pin, ``_51230_/A0`` on ``u_pitch_interpolator/group_near[4]``, at a
Metal2 ratio of 220.12 in both rounds, so the diodes of round 3 changed nothing there. Each round reroutes
for about 7 minutes, and the stage ran into its one-hour limit in round 5 and was stopped. The derivative
now keeps three rounds and a stage limit of 90 minutes (b2ca550), and the ECO stage and sign-off judge
what is left.

With three rounds the stage ran about 50 minutes, left that one net over the ratio, and then stopped on its own
check of the port nets::

    post_route: 1 nets over the ratio at the end
    check_port_nets: farthest cell 66.0 um from its pin, reach 50 um
    Error: post_route.tcl, 249 check_port_nets: s_axi_wstrb[1] reaches input17329 at 66.0 um

The buffer of ``s_axi_wstrb[1]`` was 12.9 um from its pin after placement and 64.0 um after the
global-route stage, whose 43 SRAM delay cells and 178 hold cells go in unlegalized and are legalized
together; many of them sit on the AXI inputs in the south pin stretch, and the legalizer moved the port
buffer out of their way. ``PORT_BUFFERS_FIRM`` now fixes every port buffer in place from the clock tree
on (c91a32a); the grade's default leaves them as they were. In the first run with it, design repair at
global routing resized ``input17324`` in place over its neighbour, and the legalizer, which may not move
a fixed cell, stopped the stage::

    [WARNING DPL-0005] Overlap check failed (1).
     input17324 (sg13g2_buf_1) overlaps input17323 (sg13g2_buf_2)
    [ERROR DPL-0033] detailed placement checks failed.

So the fixed port buffers keep their size as well (7b7b265).

With the mended row index
-------------------------

The RTL change that stops the row index at 4,096 (commit db9edc4) gave a new synthesis, so the derivative
was built again from its netlist in the clean-checkout run of eeb8b6e, beside the released designs. Its
global-route stage stopped in design repair::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '_55665_/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net register_config\[164\]

``_55665_`` is the buffer of ``scan_out[11]``, and ``register_config[164]`` is the last flop of that chain,
which drives five other loads. A held load takes no buffer in front of it, so only the input port buffers
are fixed and held now (7bd121a); output buffers move and resize as in the grade. From the same placement
(the run's databases, copied to a build folder of their own) the stage passed with no overflow, 96 SRAM
delay cells and 247 hold cells, setup +0.102 ns and hold -0.201 ns. The worst setup path is now
``pix_valid`` into ``u_pixel_input/row_p0[12]``, the carry of the wider row counter.

Detailed routing left no violation. On the extracted wires setup was -0.081 ns on the same path and hold
-0.297 ns. The post-route stage gave 28 SRAM inputs and 3 registers behind input ports a delay cell, added
342 hold cells and routed 824 nets again, and its antenna rounds went 26, 1 and 0, so the net that three
rounds had not mended before is gone with the new placement. Its port-net check passed (farthest cell
44.2 um from its pin, reach 50 um). The final database read +0.051 ns of setup and +0.005 ns of hold.

The ECO stage then stopped twice:

- In round 1, ``repair_design`` could not buffer after the driver of ``net17385`` (RSZ-3003), one of
  the held input port buffers. The ECO script now frees every cell that the flow held before it starts
  (70678c4); round 1 then freed 129 cells and ended at setup +0.064 ns and hold +0.050 ns (qualification
  constraints), with no slew or capacitance pin over, 95 changed instances of 46,912 (0.20%) and no
  violation in its written layout.
- Round 2 reads round 1's database, and its check of the written layout found two Metal2 shorts between
  ``clknet_4_8_0_clock_region_3_net`` and ``hold_eco1_33_net19770``, a first-round hold cell's net.
  A clock net in a violation stops the ECO. The check now runs in a session of its own on the written
  database (05645b3) and routes the signal nets of such a violation afresh, up to three times (c03b624).
  With that, round 1 found the short itself, and three reroutes left it: the hold cell's pin lay under the
  clock wire. A cell that the ECO added with a pin at such a marker is now moved along its row
  (4522114, baa9754). Round 1 then moved ``hold_eco1_33_19772`` by -18.24 um and ended with no violation
  in its written layout; round 2 found nothing to repair.

Sign-off of that layout ran in the same build folder, not from a clean checkout::

    SIGNOFF FAIL sat_engine_compact (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
    error run: runs/signoff.csv has no row for sat_engine_compact: run once with --record, and commit it

DRC (0), LVS, routing, antenna, electrical, frozen and the goals passed, with setup +0.018 ns at the slow
corner, hold +0.138 ns slow and +0.050 ns fast, 33,296 logic cells, 2.892 m of wire, 90.9 mW and a die of
2,737,102 um2. The own checks passed but two::

    FAIL utilization 68.7%, target 66% +- 2%
    clock_report: FAIL: clk_core skew 0.622 ns over 0.6 ns (u_line_buffer/near_select[5]_reg/CLK 2.349 to u_threshold_unit/total[59]_reg/CLK 2.972)
    clock_report: FAIL: clk_ctrl mean latency -0.567 ns from clk_core, over 0.3 ns

A second run of the command on the same layout with ``--record`` printed ``SIGNOFF PASS sat_engine_compact:
30 passed`` and wrote the derivative's rows of ``runs/signoff.csv``, which are committed.

The floorplan check holds the final database to the placed target, and repair, the hold cells and the
ECO added 2.7 points. The mean latencies are 2.482 ns on ``clk_core`` and 1.942 ns on ``clk_ctrl`` at
the slow corner: the per-region trees of ``clk_core`` grew after the clock-tree stage's balance
(-0.226 ns on the global routes), and that balance was not repeated after routing.

Not run or still open
---------------------

- The two own checks above fail, so the derivative is not signed off. No clean-checkout run of the derivative to the end was made.
- The runs of this section's first paragraphs went on from the eeb8b6e run's databases in a build folder
  of their own, at 6 threads; the ECO stage reran from the flow's final database after each script
  change.
- Setup on the extracted wires before post-route repair was -0.081 ns, on ``pix_valid`` into the row
  counter's carry; the final database read +0.051 ns and the ECO's first round +0.064 ns.
- The fixed port buffers of 7b7b265 gave -0.170 ns of setup at the global-route stage in the earlier
  run; why was not looked into before the RTL changed.
- The SPEF-based hold repair leaves short endpoints once the new cells are routed (-0.201 ns with the
  mended RTL); the post-route stage repairs them on extracted wires.
- Early sign-off of the derivative passed lock, constrained, exceptions and sdc on its placed database,
  with placement not applicable (``make early-compact``, also part of ``make test``). An early run does
  not judge the goals, so ``die_area_um2`` has no sign-off figure yet.
