Whole sign-off from a clean checkout (commit e620c7c), the run of record of release 1.0
=========================================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of the repository. The clone was made
at 5ca6e17 and the flow ran from synthesis to detailed routing there. At the post-route stage that
commit's choice of SRAM hold pins left one SRAM data input at -0.016 ns in a parallel trial (r5 in
runs/closure.rst), so the run was stopped, the clone was fast-forwarded to e620c7c, which changes only
``flow/post_route.tcl``, and ``make signoff`` was started again. The content stamps of every stage up to
detailed routing were unchanged, so make reran from the post-route stage on, exactly as a fresh clone of
e620c7c would have. The clone had no copy of the locked limits' originals beside it, so sign-off's lock
check had nothing to compare (N/A); the lock check passed in the working tree of ca690b6 with the same locked files.

Times at 8 threads: synthesis to detailed routing 31 minutes, post-route stage and final step 15, base
sign-off 39 (DRC 29 of it), the ECO's two rounds 27 alongside the base's sign-off, then the ECO's
sign-off.

Base revision, sat_engine
-------------------------

::

    SIGNOFF PASS sat_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

    PASS  design, size (33,494 cells), bench (16 of 16), structure, antenna, equiv, crossings, placement,
          coverage (99.2% lines, 98.8% branches), grid, parasitics, electrical (19 of 19), slack (39 of 39),
          corners, exceptions, constrained, clocks, sdc, power (91.3 mW), macros, routing (0 opens,
          0 violations), gatesim (24 of 24), rtl, ir (0.047%), lvs (11 of 11), mutants (27 of 30, 90%),
          drc (0 violations, 862 rules), goals (4 of 4)
    N/A   record       16 figures were written to runs/signoff.csv, not compared

    PASS scan_shift_sim, four_state_sim, check_floorplan, clock_report, hold_share, reset_clear_timing

==================================  ===========================  ===========================
figure                              run of record of 99d21bb     this run
==================================  ===========================  ===========================
verdict                             SIGNOFF OPEN                 SIGNOFF PASS
antenna                             12 nets, worst ratio 409     pass
slew, capacitance                   11 pins, 1 SRAM output       pass
setup, slow corner                  +0.252 ns                    +0.101 ns
hold, slow / fast corner            -0.070 / -0.034 ns           +0.061 / +0.010 ns
clk_core skew (own check)           0.511 ns                     0.430 ns
clk_ctrl less clk_core              +0.351 ns                    -0.027 ns
mutants                             25 of 30                     27 of 30
hold cells (share of cell area)     2.87%                        2.15%
cell area                           719,377 um2                  717,107 um2
wire length                         2.46 m                       2.46 m
power on the workload run           91.2 mW                      91.3 mW
IR drop                             0.046%                       0.047%
==================================  ===========================  ===========================

The own checks' figures: clk_core 2.093 to 2.523 ns (skew 0.430 ns), clk_ctrl 2.202 to 2.379 ns (skew
0.177 ns), clk_ctrl's mean latency -0.027 ns from clk_core; hold cells 2.15% of the standard-cell area
(40 ``sg13g2_dlygate4sd1_1``, 906 ``sg13g2_dlygate4sd3_1``); reset assertions through the clear arcs at
worst +0.508 ns of setup and +0.718 ns of hold; twelve chains shifted with no mismatch on the final
netlist.

Setup fell from +0.170 ns (r3) to +0.101 ns. The worst path is the histogram increment of the fourth
lane (``g_lane[3].u_histogram/stage3_read_data[1]_reg`` to ``write_data[4]_reg``). The post-route stage
differed from r3's by the delay cells at 40 SRAM inputs and the repairs after them; which of those cost
the 0.07 ns was not traced.

Starting figures of the ECO
---------------------------

``make eco-start-figures`` on this run's final database, with the base's constraints::

    eco_start slow: setup WNS +0.101 ns, hold WNS +0.061 ns, hold endpoints under 0.020 ns 0 (under 0 0),
                    pins over 1.0 ns 147 (worst 1.149 ns)
    eco_start fast: setup WNS +2.569 ns, hold WNS +0.011 ns, hold endpoints under 0.020 ns 11 (under 0 0),
                    pins over 1.0 ns 0 (worst 0.000 ns)

So the ECO starts at +0.101 ns of setup, with 147 pins over the stepping's 1.0 ns transition at the slow
corner (none at the fast one), and 11 hold endpoints under 20 ps at the fast corner (none at the slow
one) before the 20 ps of extra hold uncertainty.

ECO revision, sat_engine_eco
----------------------------

The first ECO of this run (eco/eco.tcl of 6894838, hold margin 0.02 ns) changed 142 instances in two
rounds and read every hold endpoint at +0.020 ns or more on its own extraction. Sign-off then failed::

    FAIL  slack        hold/func/fast_1p32V_m40C: -0.001637 ns (at least 0), d2d_data[4] to
                       u_threshold_unit/d2d_word_threshold[4]_reg/D; 2 of 10840 endpoints miss

The sign-off was stopped in DRC, the hold margin of the ECO was raised to 0.05 ns (60991ee), the clone
was fast-forwarded, and ``make signoff-eco SIGNOFF_ARGS=--record`` and ``make handoff`` ran the ECO's
two rounds and its sign-off again on the same base database. Why the script's timing of those port
paths reads about 22 ps more than sign-off's was not traced. The second ECO::

    eco: round 2, extracted: slow setup +0.101 hold +0.100, fast setup +2.627 hold +0.051 ns; 0 setup and
         0 hold endpoints under 0; slew 0, capacitance 0, fanout 29 pins over
    eco: round 2, extracted: 213 added, 36 resized, 13 moved, 0 removed; 262 of 45536 base instances

(the script's fanout count includes antenna diodes, which sign-off does not count). Its sign-off::

    SIGNOFF PASS sat_engine_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

    PASS  design, size, bench, structure, antenna, placement, parasitics, grid, electrical (1.0 ns
          transition), corners, slack (39 of 39), equiv, crossings, coverage, macros, exceptions,
          constrained, clocks, sdc, frozen (logic, ports, pins, pin_order, outline, clock_tree unchanged),
          gatesim (24 of 24), routing, power, rtl, mutants, ir, lvs (11 of 11), drc, goals (5 of 5,
          changed instances 0.56%)
    PASS scan_shift_sim, four_state_sim, check_floorplan, clock_report, hold_share, reset_clear_timing

==================================  ===================  ===================
figure                              sat_engine           sat_engine_eco
==================================  ===================  ===================
setup, slow corner                  +0.101 ns            +0.101 ns
hold, slow corner                   +0.061 ns            +0.100 ns
hold, fast corner                   +0.010 ns            +0.029 ns
hold uncertainty                    40 ps                60 ps
transition limit                    1.5 ns               1.0 ns
changed instances                   -                    205 added, 36 resized, 13 moved (0.56%)
hold cells (share of cell area)     2.15%                2.37%
cell area                           717,107 um2          719,386 um2
clk_core skew, clk_ctrl offset      0.430, -0.027 ns     0.434, -0.028 ns
reset clear arcs, worst             +0.508 / +0.718 ns   +0.591 / +0.599 ns
power, IR drop                      91.3 mW, 0.047%      91.3 mW, 0.047%
==================================  ===================  ===================

The equivalence proof (``build/handoff/sat_engine_eco/eco/equivalence.txt``)::

    equiv: pass   99 of 99 outputs, 5177 of 5177 registers' next states, clocks and resets, and 2184 of
                  2184 macro inputs proved equal to the synthesised netlist
    rtl: pass     99 of 99 outputs proved equal to the RTL; 0 differences in 64 random runs of 20000 cycles
    frozen: pass  logic, ports, pins, pin_order, outline, clock_tree: 0 changes

``make handoff`` wrote both revisions' views (GDS, abstract LEF, Liberty at the slow and fast corners,
netlist, SPEF per corner, SDC of each mode) and, beside the ECO's, its script and that proof.
