Closure of the base revision
============================

The run of record of 99d21bb ended ``SIGNOFF OPEN`` with antenna, slew, capacitance, hold and the
clock balance of the project's own check open, and the post-route stage that came after it left a
clock trunk open. This record takes each class to its cause. The runs, all ``make final`` at 8 threads
from the floorplan on unless noted:

=========  ===========  ====================================================================
run        commit       what changed
=========  ===========  ====================================================================
r1         ca690b6      the committed flow with the post-route stage, the starting point
r3         2c28bb2      clock estimate on the clock layers, trunks at default width, diodes on
                        long clock wires, 35% capacitance margin (post-route stage without the
                        SRAM hold step)
r4         2c28bb2+     r3's post-route database through a second pass of the stage, on its own
                        extraction (tried and dropped)
r5         5ca6e17      r3's routed database through the committed stage at 4 threads: SRAM
                        inputs short of hold get delay cells before any repair
=========  ===========  ====================================================================

Sign-off figures come from ``signoff run signoff/sat_engine.toml --only ...`` on each final database,
the clock figures from ``scripts/clock_report.py`` on its extracted slow-corner parasitics.

Routing: the open clock trunk
-----------------------------

The routed database of r1 passed sign-off's routing check. After the post-route stage, the same
trunk net as in the earlier clean-checkout run of 9b7184a was open::

    fail opens: 1 of 45391 signal nets open: clk_core_trunk_3_net (clock_balance_41/A on Metal1 at
         1113.628 281.820 um does not reach clock_balance_14/A)
    fail rules/Min_Area/Metal4: 1 ...: clk_core_trunk_3_net at 1113.120 834.960 um
    fail rules/Min_Area/Metal5: 1 ...: clk_core_trunk_3_net at 1112.640 731.220 um

None of the net's pins had changed in the stage (same eight pins, two of them the diodes placed at
global routing), and no cell on it was resized or moved, so its wire was not destroyed by the stage's
own edits. The detailed router broke it while it routed neighbouring nets again. The net carried the
trunks' non-default rule (double width and spacing on Metal4 and Metal5). In both runs that broke, the
broken net was a trunk with that rule, while the stage re-routed hundreds of default-width nets without
a fault. The trunks now keep the default width (``flow/cts.tcl``). A buf_16 drives each 400 um trunk
segment, so the wider wire bought little; the estimate also counts the trunks at default width now.

The same rule hid the trunks' antenna ratio from global routing, whose estimate counts a wire at its
default width: ``clk_ctrl_trunk_1_net`` reached a ratio of 286 on Metal4 at the clock gate's CLK pin
once routed, and the post-route stage then gave it a diode and routed it again. Every input of a clock
net more than 150 um from its driver now gets a diode when the tree is built
(``flow/clock_balance.tcl``, 291 diodes), so that no later antenna round needs to touch a clock net.

After the change (r3) the post-route stage re-routed 170 nets and the antenna rounds 17 and 1 more, and
routing passed::

    PASS  routing      6 of 6 items passed, 196 s

Antenna, slew and hold on the routed base
-----------------------------------------

With the post-route stage in the flow, the misses of the run of record are repaired where the
extracted wires show them. On r3 and r5:

======================  =========================  ===========================  ============
check                   run of record, 99d21bb     r3                           r5
======================  =========================  ===========================  ============
antenna                 12 nets, worst 409         pass                         pass
slew                    11 pins, up to 1.962 ns    pass                         pass
hold, fast corner       -0.034 ns                  -0.018 ns, 3 endpoints       pass
hold, slow corner       -0.070 ns                  pass                         -0.016 ns
setup, slow corner      +0.252 ns                  +0.170 ns                    +0.170 ns
======================  =========================  ===========================  ============

The three hold endpoints of r3 are line-buffer SRAM address pins driven by ``buffer_column[1]_reg``
through one buf_2 (line-buffer macro 3 ``A_ADDR[1]`` at -0.018 ns; the SRAM's hold time is 0.274 ns).
They read -0.011 ns on the routed database already, yet the stage's hold repair ended with every
endpoint at its 0.02 ns margin and put no cell on that path. Replaying the stage showed why: the pin
read -0.011 ns after design repair and +0.048 ns after hold repair, with the same cells on the path.
Hold repair had added cells on other loads of ``buffer_column[1]``, and the session then timed that
net on its Steiner estimate instead of the extracted wire, which made the path 0.06 ns slower than
it is. A second pass of the stage on the first pass's own extraction (r4) met the same estimate: it
started at -0.018 ns on the pin, put its ten cells on other paths and ended at -0.018 ns again, so
it was dropped. That pass also reported no net to route again after adding its cells, which was not
traced.

The stage now times every SRAM input on the extracted wires before any repair, and each one under
``POST_ROUTE_SRAM_HOLD_MARGIN`` (0.05 ns) with at least ``SRAM_HOLD_SETUP_ROOM`` (1.0 ns) of setup
slack gets a ``sg13g2_dlygate4sd1_1`` of its own at the pin. On r5 that was 33 pins, and then::

    post_route: 33 SRAM inputs with a delay cell of their own
    [INFO RSZ-0046] Found 129 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 129 hold buffers.
    post_route: 181 nets to route again

The first version made those cells in OpenDB, after which design repair stopped with ``EST-0104``
(inconsistent parasitics state); ``insert_buffer`` keeps the estimator's state. On r5 the fast corner
passed, but line-buffer macro 5 ``A_DIN[25]`` was left at -0.016 ns at the slow corner (the SRAM's hold
time there is 0.718 ns). It had read 0.003 ns on the extracted wires, but the stage judged each pin
after the cells on the pins before it, and a cell on another pin of the same net had the session time
that net on its Steiner estimate again. The stage now chooses every short pin first and then inserts
the cells (e620c7c).

SRAM output capacitance
-----------------------

The flow reads the same limit as sign-off. The SRAM views put ``max_capacitance : 0.064`` on the
``A_DOUT`` bus group, and OpenSTA applies it to every bit. The post-route repair found the net
(``Found 3 capacitance violations``) but left it as it was, since its buffering follows the net's
Steiner estimate, and that put 260 um of wire at about 48 fF. The flow's report left it out because
``report_check_types -violators`` printed nothing with both corners loaded, while ``-verbose`` shows
the pin::

    Pin u_line_buffer/g_row[4].u_sram/u_macro/A_DOUT[23] ^ (corner slow)
    max capacitance    0.0640
    capacitance        0.0646
    Slack             -0.0006 (VIOLATED)

The cause is the margin at global routing. Over the 195 SRAM output nets with more than 20 fF, the
extracted slow-corner capacitance of r1 was 0.55 to 1.43 times the global-route estimate (median
0.83). The highest ratios are nets that the router detoured near the macro pins, for example 1.43 on
line-buffer macro 5 ``A_DOUT[16]`` and 1.28 on the net above. A 20% margin covers a ratio of 1.25 only.
Design repair at global routing and after it now keeps a 35% capacitance margin, which covers 1.54.
At global routing of r3 it then buffered 135 nets (96 capacitance misses against the margin), and no
SRAM output exceeds its limit on r3. The final report of the flow now adds the ``-verbose`` listing.

Clock balance on routed trees
-----------------------------

The trees were balanced on the placement estimate with the platform's clock wire values, which give a
clock wire about four times the resistance of Metal4. The clock nets are routed on Metal4 and Metal5,
so the longer clk_core tree came out faster than estimated. On r1 the placement estimate of the tree
with both values, and the extracted result:

==================================  ================  ================  ===========
r1, slow corner, mean latency       platform values   Metal4, Metal5    extracted
==================================  ================  ================  ===========
clk_core                            2.539 ns          2.219 ns          2.246 ns
clk_ctrl                            2.651 ns          2.547 ns          2.636 ns
clk_ctrl less clk_core              +0.112 ns         +0.329 ns         +0.390 ns
==================================  ================  ================  ===========

Every stage now sets ``set_wire_rc -clock`` to the clock routing layers (``flow/setup.tcl``), so the
tree builder and the hand balance see close to the routed delays. On r3, extracted:

==================================  ==============  ==============
slow corner, every sink             r1              r3
==================================  ==============  ==============
clk_core latency, min to max        1.978 to 2.407  2.099 to 2.520
clk_core skew                       0.429 ns        0.421 ns
clk_ctrl skew                       0.177 ns        0.177 ns
clk_ctrl less clk_core              +0.390 ns       -0.028 ns
==================================  ==============  ==============

In r1 the skew came from whole branches: the threshold unit's gate (2,052 sinks, mean 2.200 ns) and
the third and first histogram lanes (means 2.075 and 2.079 ns) against the line buffer's 2.342 ns. In
r3 the branch means lie within 0.12 ns (2.291 to 2.406 ns), 98% of the sinks within 0.27 ns, and
the skew is set by a few sinks early on their own branch (``u_pitch_interpolator/y_base[2]_reg`` at
2.099 ns, ``u_line_buffer/read_data_registered[150]_reg`` at 2.124 ns). Taking those down would need
a per-leaf balance; at 0.42 ns against the 0.6 ns limit we leave it. The remaining step from the
estimate to extraction is about 0.03 ns for clk_core and 0.09 ns for clk_ctrl.

Scan enable in shift mode
-------------------------

The shift mode's constraints now leave ``scan_en`` free and give it half the shift period like every
other shift input, keeping the case analysis on ``scan_mode``. Sign-off on the final database of r1
(``--only sdc,constrained,exceptions,slack,clocks,electrical``) timed it and found nothing to fix. Its
tightest paths are the gating checks at the clock gates (+14.36 ns at the threshold unit's, +14.73 ns
at the first histogram lane's), and its tree met every slew limit::

    Startpoint: scan_en (input port clocked by clk_core)
    Endpoint: u_threshold_unit/u_clock_gate/u_cell (rising clock gating-check end-point clocked by clk_core)
    ...  14.3595   slack (MET)
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed

Not checked here
----------------

DRC and LVS ran only in the whole sign-off runs named in the README, not on r1, r3 or r4.
