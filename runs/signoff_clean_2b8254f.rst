Sign-off of release 1.1.2 from clean checkouts (commits eeb8b6e and 2b8254f)
===========================================================================

Release 1.1.2 stops the row index at 4,096, which changes the netlist, so every released design was laid
out again. Each run below is ``make signoff`` (or its per-design targets) with ``THREADS=8`` and
``SIGNOFF_ARGS=--record`` in a fresh clone of the named commit, made beside the locked limits so that
sign-off's lock check compared them. Nothing was changed in a clone while its run went on.

===========  ===================================================  ====================================
commit       what ran                                             result
===========  ===================================================  ====================================
eeb8b6e      ``make signoff``, all four designs, empty build      grade: SIGNOFF PASS; base: slew
             folder, 2 hours and 51 minutes                       fail; ECO: routing and LVS fail;
                                                                  derivative: stopped at global route
2b8254f      ``make signoff-base signoff-eco`` with the first     base: SIGNOFF PASS (29), every own
             run's base folder copied in; post-route, final,      check passing; its ECO was stopped
             views and sign-off ran again (1 hour and 16 min)     for the next script
05645b3      ``make signoff-eco`` with the second run's base      ECO stopped in round 1: the same
             folder                                               shorts after three reroutes
4522114      ``make signoff-eco`` with the second run's base      stopped for the next script: its
             folder                                               round 1 found no free spot for the
                                                                  two cells
baa9754      the same                                             stopped in round 1 on one short
                                                                  that three mends left
===========  ===================================================  ====================================

The build stamps hold each stage's input content, so a copied folder reruns exactly the stages whose
inputs changed. In the second run the stamps of synthesis to detailed routing matched and
``post_route.inputs`` changed (``flow/post_route.tcl``, ``SLEW_LIMIT``); in the later ones only
``eco.inputs`` changed (``eco/eco.tcl``). After eeb8b6e the grade's scripts changed only inside a branch that its
default skips (``flow/sat_engine_125/port_buffers.tcl`` in 7bd121a, for the derivative), so its sign-off
there stands. Its stamps hold that file, so a build at a later commit runs its stages again from
placement; that rebuild was not made.

The base's slew
---------------

The first run's base failed the electrical check at the slow corner::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst row_far[5]_reg/D 1.706 ns (at most 1.5), _50022_/Y 1.706 ns (at most 1.5)

``_50022_`` is a ``sg13g2_nand3_1`` of the line buffer's read select. It drove about 300 um
(0.12 pF of wire) to ``row_far[5]_reg`` in the pitch interpolator, and ``row_far[6]`` had the same at
1.509 ns. The post-route stage's report before its repair listed six such nets, at up to 1.889 ns.
``repair_design`` ended with ``Remaining 0`` and left three of them as they were: a session that ran
the stage up to the repair and then ``report_check_types`` showed ``row_far[5,6,7]`` still at 1.854,
1.523 and 1.889 ns. The repair judges a net on its Steiner estimate, while the extracted wire is what
sign-off times. The stage now buffers, after the repair, every driver whose slew on the extracted
wires is still over the limit less ``SLEW_MARGIN`` (1.20 ns). On the first run's routed database this
put a ``sg13g2_buf_4`` beside the twelve read-select drivers over 1.20 ns, and the report then listed
no pin over the limit. In the second run the final report lists no slew violator, and sign-off's
electrical check passed (19 of 19).

The ECO's shorts
----------------

The first run's ECO revision failed the routing and LVS checks on the same two places::

    fail shorts: 2 shorts: _01872_ to clknet_leaf_222_clk_core_ungated_net on Metal2 at 1195.680 417.480 um,
      _11081_ to clknet_leaf_52_u_control_regs/register_clk on Metal2 at 1471.200 622.020 um

The ECO's own check of its written layout had counted one minimum-width marker and no short, in its
own session after routing. ``drt::check_drc`` on a fresh read of the same ``final.odb`` found four short
markers at those places and the minimum-width one (56 s at 4 threads). The check now runs in a new
session on the written database (05645b3), and the signal nets of a violation on a clock net are
routed again around the held clock wires, at most three times (c03b624).

On the new base the ECO's first round found the same two nets shorted, and three reroutes gave the
same markers, so the round stopped. In the eeb8b6e run's ECO database both nets end at a cell that the
ECO had added: ``_01872_`` at ``hold_eco1_65_16982`` (a hold cell at 1195.2, 415.8 um) and ``_11081_`` at
``wire16889`` (a slew buffer at 1468.32, 619.92 um), whose pin A lies under a clock leaf's Metal2 wire. Before the nets are routed again,
such a cell is now moved along its row to the nearest free spot clear of the marker and of the clock
wires (4522114). In that run's first round the ECO's own step that moves new cells off clock wires
reported::

    eco: round 1, no free spot along the row for hold_eco1_67_16991, wire16896; the check of the written layout judges them

so the mend looks up to 200 sites either way, first for a spot clear of every clock wire and then for
one clear of the marker alone (baa9754). In that run the mend moved ``hold_eco1_67_16991`` by 28.8 um
and ``wire16896`` by 12.48 um, and the short of ``_11081_`` went away. The short near ``_01872_`` moved to
the hold cell's output net, ``hold_eco1_67_net16989``, on Metal2 at 1195.58 to 1195.78, 414.82 to
415.11 um, about 4.5 um above the pin D of ``u_pitch_interpolator/drift_x[9]_reg`` (1195.40 to 1195.82,
410.10 to 410.62 um). The hold cell now sits above the flop, so its net comes down to the pin across
the leaf wire of ``clknet_leaf_222_clk_core_ungated_net``, which the ECO holds; in the base the net came
from the mux below. Three reroutes gave the same marker and the round stopped. Moving a base cell, or
choosing a spot on the driver's side of the load, was not tried. So the ECO revision of release 1.1.2
has no sign-off, and its misses of the eeb8b6e run stand in ``signoff/pending``.

Sign-off
--------

::

    eeb8b6e   SIGNOFF PASS sat_engine_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    eeb8b6e   SIGNOFF FAIL sat_engine (not signed off): 28 passed; failed: electrical
    eeb8b6e   SIGNOFF FAIL sat_engine_eco (not signed off): 28 passed; failed: routing, lvs
    2b8254f   SIGNOFF PASS sat_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed on the grade (eeb8b6e) and on the base (2b8254f): ``scan_shift_sim``,
``four_state_sim``, ``check_floorplan``, ``clock_report``, ``hold_share``, ``reset_clear_timing``,
``spef_compare``, ``lef_antenna`` and ``model_correlation``. ``check_floorplan`` read 44,637 routed nets
of the base and 44,020 of the grade. The record check wrote each design's figures to
``runs/signoff.csv``; the rows of the base are the 2b8254f run's and those of the grade the eeb8b6e run's.

=====================================  ===================  ===================
figure                                 sat_engine           sat_engine_125
=====================================  ===================  ===================
clock period                           8.696 ns             8.000 ns
setup, slow corner                     +0.356 ns            +0.168 ns
hold, slow corner                      +0.083 ns            +0.089 ns
hold, fast corner                      +0.017 ns            +0.012 ns
shift setup, slow corner               +11.540 ns           +12.869 ns
mutants, control mutants               90%, 95%             90%, 95%
logic cells                            33,455               32,619
cell area                              712,651 um2          715,314 um2
wire length                            2.44 m               2.50 m
power on the workload run              91.2 mW              99.3 mW
IR drop                                0.042%               0.059%
DRC, LVS                               0, pass              0, pass
=====================================  ===================  ===================

The worst setup paths of both now start at ``pix_valid``, ``pix_sol`` or ``pix_sof`` and end at
``u_pixel_input/row_p0[12]``, the carry of the wider row counter; the models hold them within 1.5 ps
(base) and 0.7 ps (grade).

Not run
-------

- The derivative's flow stopped in the first run; it is carried on in ``runs/compact_route.rst``.
- No single clean-checkout ``make signoff`` of the release commit was made; the runs above share their
  stages as the stamps show.
- ``make handoff`` of the release's three designs has not run, since it needs the ECO revision's views.
