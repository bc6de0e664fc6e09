ECO revision sat_engine_eco: the qualification stepping on the routed base
==========================================================================

The qualification stepping raises the hold uncertainty from 40 to 60 ps (210 ps between clk_core and
clk_ctrl, with the 150 ps port skew) and lowers the transition limit from 1.5 to 1.0 ns. The RTL,
macros, pins and clock tree of the base stay as they are. ``make eco`` (``eco/eco.mk``, ``eco/eco.tcl``)
reads the base's final database and its extracted parasitics and runs two rounds of repair, legalization
of the changed cells and rerouting of their nets; the second round starts from the first one's extracted
layout. The ECO's constraints are ``eco/constraints/func.sdc`` and ``shift.sdc`` (the base's mode SDC,
then ``qualification.sdc``), and it is signed off with ``signoff/sat_engine_eco.toml``.

Base database
-------------

Every figure ahead of the last section comes from one base database: ``build/sat_engine/final.odb``
with ``final_slow.spef`` and ``final_fast.spef`` from ``make final THREADS=8`` of commit ca690b6 with the
uncommitted edits that its checkout held at the time (the clock wire estimate on the clock routing layers
in ``flow/setup.tcl``, a capacitance report line in ``flow/final.tcl``, ``scan_en`` free in
``constraints/shift.sdc``; stamp ``final.inputs`` 17fe32b3). We copied it to ``/var/cache/h_eco/base``
and ran each ECO there with::

    make eco ECO_BASE=/var/cache/h_eco/base ECO_RESULTS=/var/cache/h_eco/eco
    signoff run signoff/sat_engine_eco.toml \
        --only placement,routing,antenna,parasitics,slack,electrical,frozen,goals \
        -D base=/var/cache/h_eco/base -D eco=/var/cache/h_eco/eco -j 4 --out /var/cache/h_eco/so_NAME

Sign-off of the base under the ECO's constraints (``-D eco=/var/cache/h_eco/base``)::

    FAIL  routing      fail opens: 1 of 45391 signal nets open: clk_core_trunk_3_net (clock_balance_41/A on
                       Metal1 at 1113.628 281.820 um does not reach clock_balance_14/A)
                       fail rules/Min_Area/Metal4: 1 ... clk_core_trunk_3_net at 1113.120 834.960 um
    FAIL  electrical   fail slew/func/slow_1p08V_125C: 113 pins over; worst _49691_/A 1.234 ns (at most 1)
                       fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
                       u_line_buffer/g_row[4].u_sram/u_macro/A_DOUT[23] 64.57 fF (at most 64)
    FAIL  parasitics   1 of 45115 loaded nets have no or partial parasitics: clk_core_trunk_3_net
    PASS  antenna, slack (hold +0.0118 ns at the fast corner, d2d_data[5] to d2d_word_threshold[5]_reg)

So the new hold uncertainty costs the base nothing at sign-off: its post-route stage left 32 ps at the fast
corner, and 12 ps remain. The work of the ECO is the transition limit (113 pins between 1.0 and 1.23 ns,
most of them loads of long nets around the line-buffer macros), plus two misses that the base already
had: the open clock trunk and the SRAM output 0.57 fF over its limit.

The fixes and why
-----------------

Slew and capacitance. ``repair_design`` runs first with 10% margins (0.9 ns), on the base's extracted
parasitics with the placement estimate under them for the nets it changes. In round 1 it reported::

    [INFO RSZ-0034] Found 69 slew violations.
    [INFO RSZ-0039] Resized 41 instances.
    [INFO RSZ-0038] Inserted 27 buffers in 44 nets.

It passes over one net that its own estimate finds within the limit while the extracted wire is not
(``u_line_buffer/read_data_registered[137]``, a flop driving 156 fF across line-buffer macro 4 at
1.04 ns), so every net still over the limit gets an ``sg13g2_buf_4`` beside its driver. The SRAM output
does not show in the list of capacitance violators with both corners loaded, only in the verbose report of
the worst pin, so that report is read until no pin fails; ``A_DOUT[23]`` of macro 4 got one buffer. Its
net ran 260 um from the west pin edge to a capture flop in the gap below the macro.

Hold. Most new misses are the 20 ps step of the uncertainty, and ``sg13g2_buf_1`` gives about 60 ps at
the fast corner for half the area of the smallest delay cell (7.3 against 14.5 um2). So each endpoint
short of the hold margin gets a cell of its own at its pin, on a branch that delays no other load. The
cell grows through ``sg13g2_dlygate4sd1_1`` to ``sd3_1`` while the endpoint still fails, and shrinks or
goes where setup at the slow corner drops under 20 ps. ``repair_timing -hold`` then takes what is left,
and it found nothing in either round.

The margin is 50 ps (60991ee) because sign-off reads some port paths lower than the script's own timing
of the same extracted layout. On this base, d2d_data[5] into d2d_word_threshold[5]_reg reads +0.0118 ns at
sign-off and +0.023 ns in the script, and on another base the same kind of path read -0.002 ns against
+0.020 ns. With a 20 ps margin (runs 2 and 3) the ECO added 11 hold cells and sign-off hold stayed at
+0.0117 ns. With 50 ps it adds 105 and reads +0.0226 ns.

The script's +0.023 ns did not come back in later runs of the same base, where the script reads
+0.016 ns for that path. The difference from sign-off was traced later to the order in which the
script reads the SDC and the SPEF (``runs/handoff_views.rst``).

We did not move hold-critical nets to other layers, as the reference on layer assignment for hold on SADP
layers does. Its gain comes from the two- to threefold sheet resistance of the double-patterned layers,
while the kit's Metal2 to Metal5 all have 0.103 ohm per square in the technology LEF, so a layer change
adds no delay here.

The clock tree. Clock nets are held through the repair, their buffers are held, and the masters of every
clocked cell (the scan flops, the clock gate and the SRAMs) are out of use, so that no register is resized
and moves its clock pin off a wire that is not routed again. Holding the registers whole stopped design
repair with RSZ-3006 (ODB-1211 on a load pin that is dont_touch), and holding the clock gates whole
stopped it on their enable net, so only the masters are held. ``frozen`` finds no change in the tree.

Routing. Unchanged cells are LOCKED through ``detailed_placement``, and only nets whose pins changed or
moved lose their wires. Three router traps needed handling:

- The base's open trunk stops every detailed route at its end::

      Error: checkConnectivity break, net clk_core_trunk_3_net
      [ERROR DRT-0206] checkConnectivity error.

  The router names the net on standard output only, so the script reads it from its own log, destroys the
  net's wires and routes again. This is the one clock net whose wires the ECO replaces, since it is open
  in the start.
- The router writes a net that it tore up and routed again back to the database without some segments,
  while its own check in the same session passes. The base's trunk came out of the post-route stage so,
  and the ECO's trunk, routed whole in round 1, came out of round 2 so twice (runs 2 and 3 below)::

      NEW Metal4 ( 1112160 792000 200 ) ( 1113120 * 200 )
      NEW Metal4 ( 1113120 734400 200 )

  A wire path of a single point stands where the Metal4 segment from y = 734.4 to 792.0 um had been. The
  script of ffc792a scans the written DEF for such paths and routes those nets afresh, which came out
  whole every time we tried. The repository keeps the script of 60991ee (186037f), which built the
  release on a base without a broken net, so that scan stays in the history for an ECO on a base that
  has one.
- Round 1 ends with six or seven Metal5 shorts over line-buffer macro 4 between net17054 (a new buffer's
  net) and three other rerouted nets, the same in every run. Destroying the four nets and routing them
  again, and a plain second route, left the same markers (run 3). Round 2 changes cells next to that macro,
  and its route clears them (111 violations in its first iteration, 0 after the third). We left them to
  round 2 and did not find the cause.

Antenna rounds (``repair_antennas`` and a detailed route) follow each route. One diode went in.

Runs
----

=========  ========  ============================================================================
run        commit    result
=========  ========  ============================================================================
1          (work)    development runs: a path object read after the next search (segmentation fault),
                     fill removed after the parasitics (EST-0104), registers and clock gates held
                     whole (RSZ-3006), DRT-0206 on the trunk, a detailed route given an unsubstituted
                     file name (ODB-0269)
2          20865dc   38 min; routing open (trunk), capacitance 64.57 fF; slew, slack, frozen, antenna pass
3          6894838   57 min; electrical passes; routing open (trunk, broken again in round 2 after an
                     in-session check route had passed); equiv, rtl and frozen pass
4          ffc792a   38 min; every check run passes (below), DRC and LVS too
=========  ========  ============================================================================

Run 4, round by round (``make eco`` of ffc792a with the hold margin of 60991ee, 4 threads):

- Round 1 (23 min). Design repair as quoted above, one net buffered at its driver for slew and one SRAM
  output for capacitance, then 58 ``sg13g2_buf_1`` at hold endpoints (the script's fast-corner hold went
  from +0.016 to +0.050 ns). 185 nets lost their wires. The first detailed route stopped on DRT-0206 for
  the trunk, the second routed it with 7 shorts left over macro 4, and one antenna round added a diode.
  Extracted: setup +0.251 ns, hold +0.020 ns slow and +0.002 ns fast, 2 pins at 1.001 ns.
- Round 2 (15 min). Design repair found 6 slew violations (4 buffers, 1 resize), and 47 more hold cells
  went in (45 ``buf_1``, grown to ``dlygate4sd1_1``, ``sd2_1`` and ``sd3_1`` on four endpoints); 49 nets
  were routed again with 0 markers left. The DEF then showed the trunk broken again::

      eco: round 2, clk_core_trunk_3_net written with a broken wire, routed afresh
      eco: eco_2_mend_1, 0 router markers

  Extracted: setup +0.253 ns, hold +0.071 ns slow and +0.035 ns fast, no slew, capacitance or setup
  miss. GDS 8 s.

Before and after
----------------

Sign-off figures under the ECO's constraints, base against run 4, functional mode (shift mode gives the
same hold figures and 11.4 ns of setup or more):

==============================  ============================  ============================
figure (limit)                  base                          ECO, run 4
==============================  ============================  ============================
setup, slow / typ / fast        +0.186 / +1.982 / +2.645 ns   +0.253 / +2.006 / +2.660 ns
hold, slow / typ / fast         +0.108 / +0.071 / +0.012 ns   +0.071 / +0.076 / +0.023 ns
worst hold endpoint, fast       d2d_word_threshold[5]_reg/D   write_address[0]_reg/SCD from
                                from d2d_data[5]              scan_in[1] (lane 2)
slew, slow (1.0 ns)             113 pins, worst 1.234 ns      0 pins; worst 0.513 ns of 0.595
                                                              at an SRAM input
capacitance, slow (64 fF)       64.57 fF, LB4 A_DOUT[23]      50.63 fF, H2 A_DOUT[17]
routing                         1 open, 2 Min_Area (trunk)    0 opens, 0 violations
parasitics                      trunk partial                 pass
antenna                         pass                          pass
clocks (port skew, clock slew)  not run                       pass; clk_core skew 0.489 ns
hold cells (under 8% of area)   2.88%                         2.98% (``scripts/hold_share.py``)
==============================  ============================  ============================

Shift mode reads the same hold figures. ``scripts/clock_report.py`` with ``eco/constraints/func.sdc``
gives clk_core 1.978 to 2.491 ns with 0.514 ns of skew (base, with its open trunk: 2.407 ns, 0.429 ns),
and clk_ctrl's mean +0.352 ns after clk_core's (base +0.390, limit 0.3), which stays open.

Instance counts
---------------

Against the base's 45,500 instances (fill aside), the budget of 4% is 1,820. Sign-off counts 138
added, 0 removed, 42 resized and 16 moved, ``eco_changed_pct`` 0.43; the script's own count is 139
added (with the diode), the same 42 and 16.

=================================  =====  ===================================================
cells                              count  kind
=================================  =====  ===================================================
hold cells at endpoints            105    101 ``buf_1``, 2 ``dlygate4sd1_1``, 1 ``sd2_1``, 1
                                          ``sd3_1``; they feed 53 scan inputs (SCD), 10 D pins,
                                          37 SRAM inputs (20 B_DIN, 11 A_DIN, 6 A_ADDR) and 5
                                          hold cells of round 1
design repair buffers              31     ``buf_2`` to ``buf_8`` on long nets
buffers at drivers                 2      ``buf_4``, one for slew and one for capacitance
antenna diode                      1
resized                            42     26 ``buf_1`` to ``buf_2``, 16 gates to drive 2
moved                              16     resized cells shifted by legalization
=================================  =====  ===================================================

Sign-off counts 431 nets rerouted; the routed wire went from 2.4635 to 2.4629 m.

Equivalence
-----------

The sign-off run of run 4 (the ``--only`` list above with equiv, rtl, structure, crossings, sdc,
constrained, exceptions, clocks, corners, grid and macros added)::

    PASS  equiv        6 of 6 items passed, 54 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
    PASS  frozen       6 of 6 items passed, 105 s
    PASS  rtl          7 of 7 items passed, 234 s
            note: not a full proof: 2 of 17797 compare points rest on 20000 random cycles
            (u_pitch_interpolator.accumulator[21], u_pitch_interpolator.accumulator[22])

``frozen`` keeps logic, ports, pins, pin_order, outline and clock_tree, each with 0 changes.

Decks and simulation
--------------------

DRC and LVS ran on the GDS that ``make eco`` streamed, and bench and gatesim on the ECO's netlist::

    PASS  lvs          11 of 11 items passed, 828 s
    PASS  drc          3 of 3 items passed, 1647 s
            note: density was not checked
    PASS  bench        16 of 16 items passed, 12 s
    PASS  gatesim      24 of 24 items passed, 214 s

The goals on the bench's figures (4 pixels a cycle, latency 10 cycles) passed in that run, and the goals
on the outline and the changed-instance share in the run above.

Open and unchecked
------------------

- Not run on run 4: coverage and mutants (the RTL is the base's), power and ir (the grid is the base's,
  and the ECO adds 0.1% of cell area), lock, design, size, rebuilt, levels, faults and record.
- ``scripts/clock_report.py`` fails on clk_ctrl's mean latency, +0.352 ns after clk_core's (limit
  0.3), as the base does. The ECO routed one clock net afresh, the trunk that the base left open, and
  clk_core's skew reads 0.514 ns against the base's 0.429 ns, which was timed with that net open. The
  other scripts of ``make signoff`` (scan shift, four-state simulation, floorplan, reset clear arcs) were
  not run on the ECO's database.
- The cause of the Metal5 shorts over line-buffer macro 4 after round 1 is not known; the ECO relies
  on its second round to clear them. With ``ECO_ROUNDS=1`` they would stay.
- The router's write-back that drops segments of the trunk is worked around, not understood. Neither the
  base's post-route stage nor the ECO script in the repository (60991ee) scans for it, so on a base like
  this one both leave the trunk open; the script of ffc792a mends it.
- Hold cells of round 2 go in series behind a round-1 cell where the endpoint is still short (5 of them)
  rather than growing that cell, since each round keeps its own list of branches.
- Hold at the fast corner is the tightest figure (+0.023 ns on a scan input port path), and sign-off reads
  such port paths lower than the script does; the 50 ps margin covers the 11 to 22 ps seen so far.

Run of record
-------------

The figures above come from development databases. The release's run of record ran the ECO on the base
database of the clean-checkout run of e620c7c, with the script and the 0.05 ns hold margin of 60991ee
(runs/signoff_clean_e620c7c.rst). There, on the base's final database with the base's constraints, the
ECO started from setup +0.101 ns, 147 pins over 1.0 ns of transition at the slow corner and 11 hold
endpoints under 20 ps at the fast corner. After two rounds it had added 205 instances, resized 36 and
moved 13 (0.56% of the placed cells by sign-off's count), and sign-off of every check, the bench,
gatesim, DRC, LVS and the project's own checks included, passed::

    SIGNOFF PASS sat_engine_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

with setup +0.101 ns, hold +0.100 ns at the slow corner and +0.029 ns at the fast one, and the clock
report at clk_core skew 0.434 ns and clk_ctrl -0.028 ns from clk_core. The base there had no open net,
so the notes above on the open trunk do not apply to the release.

Release 1.1.1
-------------

Release 1.1 built its ECO revision on a base that was no longer 1.0.1's layout (``_55686_`` mirrored the
other way after the tree, and every routed layer after it different). From release 1.1.1 the base is
1.0.1's again, its digests equal to 1.0.1's run of record, and the ECO runs on it. Two more changes came
with it, both in ``eco/eco.tcl`` and both seen in the run of record of b6d65a8
(``runs/signoff_clean_b6d65a8.rst``).

**Port budgets after the parasitics.** The script read the SDC before the SPEF, so its port budgets
counted from a register picked on arrivals without wire delay, 26.3 ps after the fast corner's mean on
the extracted wires, and its port hold read about 25 ps better than sign-off's
(``runs/handoff_views.rst``). It now reads the SDC after the SPEF and points every port budget at the
register nearest the fast corner's mean, so hold repair sees port hold as sign-off does. Setup at the
slow corner is then counted from a register 34.1 ps after that corner's mean for ``clk_core`` and
44.8 ps before it for ``clk_ctrl``, which the log states each round and which the 0.093 ns of setup
covers. The worst five die-to-die hold paths of the script's last extracted timing against sign-off's
(``scripts/port_hold_compare.py``, fast corner):

==============================================  =========  =========  =======
endpoint (from ``d2d_valid`` and ``d2d_data``)  script     sign-off   diff
==============================================  =========  =========  =======
``d2d_word_valid_reg/D``                        +0.0511    +0.0511    0.0 ps
``d2d_word_segment[2]_reg/D``                   +0.0522    +0.0522    0.0 ps
``d2d_word_threshold[1]_reg/D``                 +0.0604    +0.0604    0.0 ps
``d2d_word_threshold[7]_reg/D``                 +0.0729    +0.0729    0.0 ps
``d2d_word_threshold[6]_reg/D``                 +0.0731    +0.0731    0.0 ps
==============================================  =========  =========  =======

Both pick ``g_lane[2].u_histogram/older_write_data[17]_reg`` for ``clk_core`` at the fast corner. In
release 1.0 sign-off read ``d2d_data[4]`` at -0.002 ns where the script read +0.020 ns, which is why the
margin went to 0.05 ns; it stays there, so the stepping keeps the hold room it was released with.

**Clock wires held.** The router had rerouted clock leaf nets around the ECO's cells, and nothing
compared the clock wires, so the base-to-ECO skew moved from 0.428 to 0.433 ns in release 1.1 without a
known cause. The script now records every clock net's wires at the start and marks them FIXED around
each detailed route. After each route it compares them with the start, writes back any that changed, and
stops if a clock net is gone or changed in the last route of a round::

    eco: round 1, 1417 clock nets marked FIXED with the wires of the start; 0 written again
    eco: round 1, 1417 clock nets marked FIXED with the wires of the start; 1 written again: clknet_leaf_126_pipeline_clk
    eco: round 2, 1417 clock nets marked FIXED with the wires of the start; 0 written again

The net written again in round 1 was rerouted by the antenna round's detailed route. ``scripts/
check_frozen_layout.py`` now compares every clock net's segments, vias and patches with the base's, as
well as the macros and supply shapes. It failed on a copy of this run's ECO database with the wires of
``clknet_leaf_126_pipeline_clk`` removed (41 shapes only in the base), and in development on a copy with
one clock segment moved 0.48 um and on an ECO database built by release 1.1's script on 1.0.1's base,
where detailed routing had rerouted four clock leaf nets.

**No pin buffers.** The grade now puts each input port's first buffer at its pin
(``runs/grade_125_ports.rst``), so that its models hold for any driving cell. The ECO does not. A buffer
at each of the 248 pins would change every port net and the LEF's antenna data that the chip already
holds from 1.0.1, on a stepping that must keep the base's pins and blockages. The ECO keeps the base's
models and their rule on the driving cell (``sg13g2_buf_4`` or stronger on the AXI address pins).

=============================  =====================  ========================================
figure                         release 1.1            b6d65a8
=============================  =====================  ========================================
base                           1.1's                  1.0.1's (digests equal)
changed instances              0.59% (220, 35, 15)    0.62% (240 added, 36 resized, 13 moved)
setup, slow corner             +0.170 ns              +0.093 ns
hold, fast corner              +0.026 ns              +0.050 ns
worst die-to-die hold          not compared           +0.051 ns, script and sign-off alike
clk_core skew, base and ECO    0.428 and 0.433 ns     0.430 and 0.434 ns
clk_ctrl from clk_core, ECO    -0.021 ns              -0.054 ns
=============================  =====================  ========================================

The figures are sign-off's and the project's own checks' in the runs of record of 2ed73c0 and b6d65a8.
``clk_ctrl`` arrives 25 ps earlier in the ECO with its clock wires equal to the base's. The ECO rerouted
``net15998``, which ran beside the ``clk_ctrl`` trunk in the base, and the extracted coupling on
``clk_ctrl_trunk_0_net`` fell from 29.7 to 11.8 fF, which sign-off's extraction counts to ground. Holding
the clock wires does not hold their neighbours, so an ECO can still move clock arrivals by some tens of
picoseconds. Nothing checks that, beyond the clock report's limits.

Release 1.1.2
-------------

Release 1.1.2's base is a new layout (the row index is one bit wider), and the ECO runs on it with the
same limits. Two places of the new layout failed the ECO until 759401a: a new cell whose pins lay under
a held clock leaf's Metal2 found no free spot within 40 sites of its row, and the router, told to keep the
clock wire, connected the pin across it. Sign-off found the shorts; the ECO's own check of the written
layout, in its routing session, did not. The script now checks the written layout in a session of its
own, routes a signal net shorted with a clock wire again, moves a new cell off a clock wire to a row
nearby where its own row has no spot, and, where the short lies on the way to a pin of the base, moves
the net's new cells beyond that pin. The runs, and the lines that decided each step, are in
``runs/signoff_clean_2b8254f.rst`` and ``runs/signoff_clean_759401a.rst``.

=============================  ========================================
figure                         release 1.1.2 (759401a, on 15af391's base)
=============================  ========================================
changed instances              0.63% (247 added, 29 resized, 9 moved)
setup, slow corner             +0.381 ns (base +0.356 ns)
hold, slow and fast corner     +0.152 and +0.050 ns
clk_core skew, base and ECO    0.434 and 0.430 ns
clk_ctrl from clk_core, ECO    -0.031 ns (base -0.032 ns)
=============================  ========================================

The figures are sign-off's and the clock report's in the sign-off of 759401a's layout.
