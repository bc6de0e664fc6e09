Antenna ratios in the GDS, SRAM internals included
==================================================

Sign-off's antenna check runs ``check_antennas`` on the routed database, where each SRAM is its LEF
abstract. In the GDS, each SRAM input pin also carries the macro's own wire: on the line-buffer macro
(``RM_IHPSG13_1P_512x32_c2_bm_bist``), that wire is 7.8 to 13.9 um2 of Metal2 on the address pins, some with Metal3
as well, each on 0.20 um2 of gate. The LEF gives ``ANTENNAMAXAREACAR`` values of up to 70 for them,
against the technology LEF's cumulative limit of 200. A top-level net that the routed database passes can therefore
break the rule in the GDS. This record covers the project's GDS check, what it found on the layouts of
7b7a685, and the grade's SRAM input diodes that clear it.

The check
---------

``scripts/check_gds_antenna.py`` runs a stricter copy of the kit's KLayout antenna deck on a revision's
final GDS, with the macros' metal and gates in it. The kit's deck counts a net as guarded when any
diffusion of over 0.16 um2 lies on it, whichever metal joins that diffusion to the gate. The copy counts
a driver's or diode's diffusion on a layer only once the metal up to that layer joins it to the gate.
Until then, each layer's area adds to the cumulative ratio (rule Ant.b, limit 200 on every metal). The
copy is written at run time in the work folder, from the kit's deck, by four substitutions, and each
must apply exactly once.

The copy is pessimistic, and a cumulative metal ratio up to 220 may stand. A gate whose items are all of
Ant.b at 220 or less is listed as standing, with its figure. Every other item fails the check. So do a
deck that does not reach its last rule, a report that is missing or short of a rule, and a KLayout
error. Under OpenROAD's Python with ``--db``, each item names the instance whose outline holds the
marker. For a macro, it also names the nearest input pin: this is the nearest pin, not a traced net.

The check is an own check (``gds_antenna``) of every revision's sign-off, at 4 threads. It took 18
minutes on each GDS below. Sign-off's own antenna check cannot see these ratios, so a row of
``signoff/pending`` names that gap with the reason ``tool:``.

Self-test
---------

``make gds-antenna-selftest``, part of ``make test``, builds five small layouts with
``scripts/antenna_test_layouts.py``. Each has an ``sg13g2_inv_1`` (gate 0.24 um2) whose input is joined
by Via1 to a Metal2 plate. The cells come from the kit's GDS at run time.

========  =====================================================  =================  ======
layout    what it holds                                          figure             result
========  =====================================================  =================  ======
bare      a 142 um2 plate, no diode                              589 at Metal2      fail
late      the same, with an ``sg13g2_antennanp`` joined to the   589 at Metal2      fail
          plate only through Metal3 (the kit's own deck
          passes it)
guarded   the same diode joined by Via1                          no item            pass
marginal  a 50.7 um2 plate, no diode                             210 at Metal2      pass (stands)
over      a 55.6 um2 plate, no diode                             230 at Metal2      fail
========  =====================================================  =================  ======

The layouts of 7b7a685
----------------------

A clean clone of 7b7a685 rebuilt the grade and the base from empty build folders, at 8 threads each. Both
final databases repeated release 1.1.2's figures: the grade at setup +0.168 ns and hold +0.012 ns, the
base at +0.356 ns and +0.017 ns (the flow's final report, fast-corner hold). After post-route repair,
``check_antennas`` found no net over the ratio on either. The check of c0bb72e, which failed every item
at 200, then found:

=======  ========================================================  ====================  ===================
design   gate (the macro's nearest input pin and its net)          first rule, ratio     under the 220
                                                                                         allowance
=======  ========================================================  ====================  ===================
grade    line-buffer macro 4, ``A_ADDR[6]``, net16425, 2 gates     Ant.b_Metal4, 230     fails
grade    line-buffer macro 2, ``A_ADDR[6]``, net17301, 2 gates     Ant.b_Metal2, 211     stands
grade    histogram macro of lane 0, ``A_ADDR[2]``, net13148,       Ant.b_Metal2, 207     stands
         2 gates
base     ``place12813`` (``sg13g2_buf_1``), input net12813,        Ant.b_Metal4, 200     stands
         2 gates
base     histogram macro of lane 2, ``A_WEN``, net398, 2 gates     Ant.b_Metal4, 202     stands
=======  ========================================================  ====================  ===================

The grade's first row is the fault that the GDS showed outside this project's checks, at 232 on Metal4.
The check reads 230 there.

The grade's SRAM input diodes
-----------------------------

``flow/sat_engine_125/sram_diodes.tcl`` puts an ``sg13g2_antennanp`` in front of each SRAM input pin,
just outside the macro's halo (``SRAM_DIODE_REACH`` 2 um beyond the 40 um halo). This happens unless a
diode of the same net already lies within ``SRAM_DIODE_NEAR`` (60 um) of the pin. Legalization then
takes each diode to the nearest free site. A diode joins its net on Metal1, so it guards every layer
from the one that joins it to the pin. The step leaves out two kinds of pin:

* pins held by a tie cell, whose output diffusion (0.39 um2, on Metal1) already guards the net from
  Metal1 up;
* the clock pins, whose nets come from the clock tree's SRAM buffers.

The GDS check judges both kinds as routed. The step runs twice. In the global-route stage it runs after
the last design repair, in an incremental route of its own, and before ``repair_antennas``. In the
post-route stage it runs after hold repair, for the pins whose net the repair changed. The compact
derivative runs the grade's stage scripts, so it has the step too.

On the grade's CTS database of 7b7a685, a trial session added 472 diodes (1,676 tied and 28 clock pins
left out), and legalization moved no cell more than 20 um.

Run of c0bb72e: the grade
-------------------------

In a clean clone of c0bb72e, the grade ran from the 7b7a685 clone's CTS database onward; its build
folder was copied in, and the stamps of every earlier stage held. The global-route stage added 473
diodes (7 pins served already). The post-route stage added 96 more (384 served), and its antenna rounds
went 14, 2, 2, 1 and 0 nets. The flow's final report read setup +0.163 ns and hold +0.020 ns. The GDS
check of that layout found no item on any rule (deck 1,050 s at 4 threads).

The same clone then ran ``make signoff-grade SIGNOFF_ARGS=--record`` at 8 threads. It printed SIGNOFF
PASS (29 checks), with every own check passing, ``gds_antenna`` included. Its figures:

* setup +0.163 ns at the slow corner;
* hold +0.093 / +0.020 ns, slow / fast;
* 32,619 logic cells, 718,205 um2 of cell area;
* 99.4 mW, 0.056% static drop;
* clk_core skew 0.431 ns, with clk_ctrl +0.027 ns from clk_core;
* hold cells at 1.95% of cell area;
* mutants 26 of 30 (survivors 4, 8, 17 and 22) and 19 of 20 in control.

The final DEF holds 1,067 ``sg13g2_antennanp`` cells, against 508 in the layout of 7b7a685.

Runs of c0bb72e and 2223771: the base and the ECO revision
----------------------------------------------------------

The ECO revision's flow and sign-off (``make signoff-eco SIGNOFF_ARGS=--record``) ran in the same clone,
on the base's build folder from the 7b7a685 clone. It printed SIGNOFF PASS (30 checks). Its rows of
``runs/signoff.csv`` came out unchanged, so they equal release 1.1.2's. Every own check passed but
``gds_antenna``: in that run it still failed every item at 200, and it found the base's two nets. The
check of 2223771, with the allowance, then ran on its own on the base's and the ECO's GDS, with the
command of the own check (``--threads 4 --allowance 220``). Both pass, each with the same 4 gates
standing at 200 and 202. Neither layout has SRAM input diodes.

Run of 2223771: the compact derivative
--------------------------------------

The derivative runs the grade's stage scripts, so its layout has the SRAM input diodes as well. In a
clean clone of 2223771, ``make signoff-compact SIGNOFF_ARGS=--record`` built it from empty build folders,
at 6 threads. The global-route stage added 475 diodes and the post-route stage 129, and
``check_antennas`` found no net over the ratio at the end. Sign-off printed SIGNOFF PASS (30 checks):
setup +0.272 ns, hold +0.161 / +0.050 ns, 33,296 logic cells, 90.9 mW. The GDS check of its final GDS,
run on its own with the own check's command while the sign-off ran, found no item (0 gates).

Two own checks fail, as at 759401a: utilization is 68.8% (target 66% +- 2%), and ``clk_ctrl`` is 0.578
ns early on ``clk_core`` (limit 0.3). ``clk_core`` skew is 0.599 ns, within its 0.6 ns.
