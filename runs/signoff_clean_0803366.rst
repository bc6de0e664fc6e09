Whole sign-off from a clean checkout (commit 0803366), the run of record of release 1.0.1
==========================================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in one fresh clone of 0803366, made beside the locked
limits so that sign-off's lock check compared them, with its build folder empty. Nothing was changed
in the clone while the run went on. It took two hours at 8 threads: synthesis to detailed routing
22 minutes, to GDS 37, the base's views 12, its sign-off 31 and own checks 10, the ECO's two rounds 32
alongside, then the ECO's views, sign-off and own checks, and ``make handoff``. The grade's trial flow
ran beside it at 4 threads.

``make signoff`` ended with ``Error 1`` because one own check failed on each revision (the model
correlation, below); every other check passed.

The base rebuilt exactly
------------------------

The base's flow files are those of release 1.0, and only the shift constraints changed among its
inputs, which the layout flow does not read. Its final DEF and netlist are identical to release 1.0's
(file digests equal, date lines aside), and its SPEF of both corners passes ``scripts/spef_compare.py``
against release 1.0's. The ECO's two rounds reported the same changes as in release 1.0, and the DEF
scan found no broken wire::

    eco: round 2, 0 nets written with a broken wire
    eco: round 2, extracted: slow setup +0.101 hold +0.100, fast setup +2.627 hold +0.051 ns; 0 setup and
         0 hold endpoints under 0; slew 0, capacitance 0, fanout 29 pins over
    eco: round 2, extracted: 213 added, 36 resized, 13 moved, 0 removed; 262 of 45536 base instances

Sign-off
--------

::

    SIGNOFF PASS sat_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sat_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Both lock checks passed (``0 of 27 locked files are missing or changed``). The ECO's frozen check passed
8 of 8 items, TopMetal1 and TopVia1 among them. The record check wrote the figures to
``runs/signoff.csv`` instead of comparing them. Against release 1.0's rows, every figure of both
revisions is equal except four that follow the shift constraints: exceptions 5 to 6, excepted
endpoints 3,380 to 8, longest max delay 48.696 to 8.696 ns and timed endpoints 30,450 to 28,764. The
reset pins no longer carry the exception in shift, and their recovery and removal endpoints are held
by case analysis there.

=====================================  ===================  ===================
figure                                 sat_engine           sat_engine_eco
=====================================  ===================  ===================
setup, slow corner                     +0.101 ns            +0.101 ns
hold, slow corner                      +0.061 ns            +0.100 ns
hold, fast corner                      +0.010 ns            +0.029 ns
shift setup, slow corner               +11.207 ns           +11.214 ns
mutants, control mutants               90%, 95%             90%, 95%
cell area                              717,107 um2          719,386 um2
wire length                            2.46 m               2.46 m
power on the workload run              91.3 mW              91.3 mW
IR drop                                0.047%               0.047%
DRC, LVS                               0, 11 of 11          0, 11 of 11
changed instances                      -                    0.56%
=====================================  ===================  ===================

Own checks
----------

::

    sat_engine      PASS scan_shift_sim, four_state_sim, check_floorplan, clock_report, hold_share,
                         reset_clear_timing, spef_compare, lef_antenna
                    FAIL model_correlation
    sat_engine_eco  PASS the same, and check_frozen_layout
                    FAIL model_correlation

The figures: clk_core 2.093 to 2.523 ns (skew 0.430 ns) and clk_ctrl -0.027 ns from it on the base,
2.088 to 2.522 ns (0.434 ns) and -0.028 ns on the ECO; hold cells 2.15% and 2.37% of the standard-cell
area; reset assertions through the clear arcs at worst +0.508 ns of setup and +0.718 ns of hold on the
base. Both SPEF files of each revision equal sign-off's, all 248 signal pins of each LEF carry the
database's antenna values, and the ECO's 10 macros and 68,463 supply shapes (103 Metal5 straps) equal
the base's.

The model correlation passed 127 of 129 rows on the base and 125 of 127 on the ECO. The two failed rows
of each are the known shift-mode miss on ``s_axi_awaddr[4]``::

    sat_engine      slow  shift input  setup    12.7024   12.6799    -22.5  MISS    s_axi_awaddr[4] -> register_config[411]_reg/D
    sat_engine      fast  shift input  setup    17.2266   17.2113    -15.3  MISS    s_axi_awaddr[4] -> register_config[105]_reg/D
    sat_engine_eco  slow  shift input  setup    12.8338   12.8114    -22.4  MISS    s_axi_awaddr[4] -> register_config[105]_reg/D
    sat_engine_eco  fast  shift input  setup    17.2243   17.2091    -15.3  MISS    s_axi_awaddr[4] -> register_config[105]_reg/D

The cause is in ``runs/handoff_views.rst``; the row stands in ``signoff/pending``. Every functional row
of both revisions is within 5 ps.

Hand-off
--------

``make handoff`` wrote each revision's GDS, netlist, abstract LEF with antenna data, functional and
shift models at both corners, four SDC files (mode and corner) that each timed within 1 ps of the
mode's own SDC inside ``make views``, SPEF per corner and the two reports; beside the ECO's views its
script, ``eco.mk`` and the equivalence proof (equiv, rtl and frozen pass, with ``layer/TopMetal1`` and
``layer/TopVia1`` at 0 changes).
