Whole sign-off from a clean checkout (commit 2ed73c0), the run of record of release 1.1
======================================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in one fresh clone of 2ed73c0, made beside the locked
limits so that sign-off's lock check compared them, with its build folder empty. Nothing was changed in
the clone while the run went on. It built and signed off the base and the ECO revision at 8 threads and
the 125 MHz grade beside them at 4, and ended with ``make handoff``. It took two hours and eight
minutes: the base to detailed routing in 21 minutes and to GDS in 35, its views in 15 and its sign-off
with own checks in 40; the grade to GDS in 54 minutes beside it, its views in 16 and its sign-off in 40;
the ECO's two rounds after the base's GDS, then its views, and its sign-off with own checks in 41
minutes.

Two runs
--------

The run before it, of 574419b, also passed every check of all three designs and every own check, but its
base was not release 1.0.1's: the clock tree stage had mirrored one cell fewer (16,713 against 16,714),
from the same input database. Rerunning that stage showed that the mirroring chose at random between the
two results, at placement too. 2ed73c0 moves the mirroring into a single-threaded session of its own,
which repeats, and was checked to write the 574419b run's databases at all four mirroring stages
(``runs/flow_determinism.rst``). This run rebuilt the 574419b run exactly: the final DEF, netlist and
SPEF of both corners of all three designs are equal (date lines aside), and so are ``runs/signoff.csv``
and every own check's figures.

Sign-off
--------

::

    SIGNOFF PASS sat_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sat_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS sat_engine_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock check passed on all three. The record check wrote the figures to ``runs/signoff.csv``
instead of comparing them, the grade's rows for the first time. Against 1.0.1's rows the base's and the
ECO's slack, cell area, wire length, power and changed share moved with their new layout (setup
+0.101 to +0.170 ns on both, hold at the fast corner +0.0105 to +0.0109 ns on the base and +0.029 to
+0.026 ns on the ECO). The figures that come from the RTL, the floorplan and the constraints are
equal.

=====================================  ===================  ===================  ===================
figure                                 sat_engine           sat_engine_eco       sat_engine_125
=====================================  ===================  ===================  ===================
clock period                           8.696 ns             8.696 ns             8.000 ns
setup, slow corner                     +0.170 ns            +0.170 ns            +0.251 ns
hold, slow corner                      +0.065 ns            +0.057 ns            +0.115 ns
hold, fast corner                      +0.011 ns            +0.026 ns            +0.011 ns
shift setup, slow corner               +11.253 ns           +11.216 ns           +12.069 ns
mutants, control mutants               90%, 95%             90%, 95%             86.7%, 95%
cell area                              716,722 um2          719,137 um2          711,840 um2
wire length                            2.46 m               2.46 m               2.50 m
power on the workload run              91.3 mW              91.3 mW              99.4 mW
IR drop                                0.048%               0.048%               0.088%
DRC, LVS                               0, 11 of 11          0, 11 of 11          0, 11 of 11
changed instances                      -                    0.59%                -
=====================================  ===================  ===================  ===================

The ECO's second round ended with no broken wire and these changes::

    eco: round 2, extracted: slow setup +0.170 hold +0.057, fast setup +2.629 hold +0.035 ns; 0 setup and
         0 hold endpoints under 0; slew 0, capacitance 0, fanout 29 pins over
    eco: round 2, extracted: 220 added, 35 resized, 15 moved, 0 removed; 270 of 45515 base instances

Own checks
----------

::

    sat_engine      PASS scan_shift_sim, four_state_sim, check_floorplan, clock_report, hold_share,
                         reset_clear_timing, spef_compare, lef_antenna, model_correlation
    sat_engine_eco  PASS the same, and check_frozen_layout
    sat_engine_125  PASS the same as the base

The figures: clk_core 2.088 to 2.516 ns (skew 0.428 ns) and clk_ctrl -0.020 ns from it on the base,
2.083 to 2.515 ns (0.433 ns) and -0.021 ns on the ECO, 2.058 to 2.492 ns (0.434 ns) and +0.034 ns on
the grade; hold cells 2.10%, 2.34% and 1.88% of the standard-cell area; reset assertions through the
clear arcs at worst +0.539, +0.587 and +0.528 ns of setup and +0.708, +0.599 and +0.746 ns of hold.
Both SPEF files of each design equal sign-off's, all 248 signal pins of each LEF carry the database's
antenna values, and the ECO's 10 macros and 68,463 supply shapes (103 Metal5 straps) equal the base's.

The model correlation passed every row: 125 on the base and on the ECO and 124 on the grade, with
the flat side equal to sign-off's reported port paths. The largest difference between a model and flat
timing is 1.0 ps on the base and the ECO and 1.8 ps on the grade.

Hand-off
--------

``make handoff`` wrote the views of all three designs: GDS, netlist, abstract LEF with antenna data,
functional and shift models at both corners, four SDC files (mode and corner) that each timed within
1 ps of the mode's own SDC inside ``make views``, SPEF per corner and the reports; beside the ECO's views
its script, ``eco.mk`` and the equivalence proof.

What was not run
----------------

The grade's directed bench runs in sign-off's bench, coverage and mutant checks, but not in its
gate-level simulation, which takes the design's own bench only. It was run by hand on the grade's
netlists (``runs/grade_125_mutants.rst``).
