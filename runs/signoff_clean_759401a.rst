Sign-off of release 1.1.2 from clean checkouts (commits 15af391 and 759401a)
===========================================================================

These runs finish release 1.1.2: the base and the grade rebuilt from an empty build folder, and the ECO
revision on that base with the ECO script of 759401a. Each run is a per-design target of ``make signoff``
with ``SIGNOFF_ARGS=--record`` in a fresh clone of the named commit, made beside the locked limits so that
sign-off's lock check compared them. Nothing was changed in a clone while its run went on. Between
15af391 and 759401a only ``eco/eco.tcl`` differs, so the base's stamps hold in both clones.

=========  ==============================================  ===========================================
commit     what ran                                        result
=========  ==============================================  ===========================================
15af391    ``make signoff-base``, empty build folder, 8    base: SIGNOFF PASS (29), every own check
           threads; synthesis to GDS 58 minutes, views     passing, every figure that ``runs/signoff.csv``
           and sign-off with own checks 92                 holds equal to the 2b8254f run's
15af391    ``make signoff-grade`` beside it, empty build   grade: SIGNOFF PASS (29), every own check
           folder, 8 threads; to GDS 60 minutes, views     passing, every figure equal to the eeb8b6e
           and sign-off 108                                run's
759401a    ``make signoff-eco`` with the first run's base  ECO: no short or open; sign-off failed
           folder copied in (``cp -rp``); the ECO's two    routing and LVS only on two pending rows
           rounds 59 minutes                               with nothing under them
c9b8fac    the same clone, brought to c9b8fac (those two   ECO: SIGNOFF PASS (30), every own check
           rows removed), ``make signoff-eco`` again:      passing
           sign-off only, 54 minutes
759401a    ``make signoff-compact`` beside it, empty       derivative: SIGNOFF PASS (30); own checks
           build folders, 6 threads; the clone went to     ``check_floorplan`` and ``clock_report``
           c9b8fac during its views (only the ECO's        fail as at baa9754; ``make
           pending rows changed)                           handoff-compact`` then wrote its views
c9b8fac    ``make handoff`` with the grade's build folder  views of the three designs gathered; the
           copied in                                       equivalence proof passed (equiv, rtl,
                                                           frozen)
=========  ==============================================  ===========================================

The base and the grade came out of empty build folders with the figures of their earlier runs, so their
layouts repeat at their thread counts. The grade's stamps held ``flow/sat_engine_125/port_buffers.tcl``,
changed in 7bd121a inside a branch that the grade's default skips, so its flow ran again from placement;
it gave the same figures.

The ECO's clock shorts
----------------------

In the run of baa9754 (``runs/signoff_clean_2b8254f.rst``) the step that moves new cells off clock wires
found no free spot within 40 sites along the row for ``hold_eco1_67_16991`` and ``wire16896``. After the
check of the written layout moved the hold cell along its row, its output net came down Metal2 to
``u_pitch_interpolator/drift_x[9]_reg/D`` across a held clock leaf's wire 4.5 um above the pin, three
times.

759401a changes two things in ``eco/eco.tcl``:

- ``move_cell_near`` looks for the nearest free spot in any row within a given reach, with no pin at a
  clock wire; the cell takes the row's orientation. ``clear_clock_wires`` uses it within three rows
  when the row itself has no spot within 40 sites.
- In the check of the written layout, when a short with a clock net has no new cell's pin at its marker,
  it lies on the way to the nearest pin of the base on that net. The net's new cells then go to the
  nearest free spot beyond that pin from the marker, within six rows, so that the router reaches the pin
  from the other side. The check now tries four times.

Before the ECO ran, the procedure was run on the base's placed database with a cell of each side and a
made-up clock wire over a cell: it found legal spots in the row above, below and to either side, and
``check_placement`` passed.

In the ECO run the first round's step printed::

    eco: round 1, pass 1: 13 new cells with a pin at a clock wire, 13 moved along their row or to a row nearby
    eco: round 1, pass 2: 0 new cells with a pin at a clock wire, 0 moved along their row or to a row nearby

and the check of the written layout found, in both rounds::

    eco: round 1, 1 violations in the written layout, none on a clock net
    eco: round 2, 1 violations in the written layout, none on a clock net

The one marker is the router checker's minimum width on Metal2 of
``u_threshold_unit/u_threshold_sweep/running_sum[21]`` (0.20 x 0.20 um at 1786.48, 1056.25 um). So the
mend at a base pin did not run in this run; it was exercised only on the placed database as above. The
ECO ended with 247 added, 29 resized and 9 moved instances, 285 of 45,299 (0.63%, budget 4%), at
+0.381 ns setup and +0.152 / +0.050 ns hold (slow / fast) in its own timing on the extracted wires.

Sign-off
--------

::

    15af391   SIGNOFF PASS sat_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    15af391   SIGNOFF PASS sat_engine_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    759401a   SIGNOFF FAIL sat_engine_eco (not signed off): 28 passed; failed: routing, lvs; not applicable: rebuilt, levels, faults, record
    c9b8fac   SIGNOFF PASS sat_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The first ECO sign-off failed only on the pending rows of the earlier shorts::

    routing  pending/*       nothing fails under the pending row sat_engine_eco:routing:*: remove the row
    lvs      pending/shorts  nothing fails under the pending row sat_engine_eco:lvs:shorts: remove the row

with every other item of both checks passing (0 shorts, 0 opens, 0 router violations; LVS compared
158,314 instances, 45,606 nets and 250 ports). Its own checks all passed, and it counted 26 of 30
mutants; the second counted 27. The rows were removed in c9b8fac and the same layout signed off again.

Every own check passed on the ECO revision: ``scan_shift_sim``, ``four_state_sim``, ``check_floorplan``
(44,879 routed nets read), ``clock_report``, ``hold_share``, ``reset_clear_timing``, ``spef_compare``,
``lef_antenna``, ``model_correlation`` and ``check_frozen_layout`` (10 macros, 68,463 supply shapes and
1,381 clock nets with 45,472 shapes, all equal to the base's). The record check wrote the ECO's rows of
``runs/signoff.csv``; the base's and the grade's rows came out unchanged.

=====================================  ===================  ===================  ===================
figure                                 sat_engine           sat_engine_eco       sat_engine_125
=====================================  ===================  ===================  ===================
clock period                           8.696 ns             8.696 ns             8.000 ns
setup, slow corner                     +0.356 ns            +0.381 ns            +0.168 ns
hold, slow corner                      +0.083 ns            +0.152 ns            +0.089 ns
hold, fast corner                      +0.017 ns            +0.050 ns            +0.012 ns
changed instances (sign-off)           -                    0.61%                -
mutants, control mutants               90%, 95%             90%, 95%             90%, 95%
logic cells                            33,455               33,455               32,619
cell area                              712,651 um2          715,302 um2          715,314 um2
wire length                            2.44 m               2.44 m               2.50 m
clk_core skew (clock report)           0.434 ns             0.430 ns             0.494 ns
power on the workload run              91.2 mW              91.2 mW              99.3 mW
IR drop                                0.042%               0.043%               0.059%
DRC, LVS                               0, pass              0, pass              0, pass
=====================================  ===================  ===================  ===================

The derivative
--------------

The derivative's flow repeated its final database of baa9754 (the ECO stage started from setup
+0.051 ns and hold +0.133 / +0.005 ns, as then). Its ECO stage, now with 759401a's script, moved all 9
new cells that had a pin at a clock wire (``pass 1: 9 new cells with a pin at a clock wire, 9 moved``),
and its written layout had no violation. Sign-off passed 30 checks at setup +0.018 ns and hold
+0.138 / +0.050 ns, die 2,737,102 um2; its wire length came out 40 um shorter than at baa9754
(2,891,876 um). Two own checks fail as before and stay in ``signoff/pending``::

    FAIL utilization 68.7%, target 66% +- 2%
    clk_core     4523     14   2.349   2.606   2.972   0.622  u_threshold_unit/total[59]_reg/CLK
    clk_ctrl mean latency -0.567 ns from clk_core

Not run
-------

- No single clean-checkout ``make signoff`` of all four designs was made; the runs above share the base's
  stages as the stamps show.
- The ECO's mend of a short on the way to a base pin did not run, since no such short came up.
