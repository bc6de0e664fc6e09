Integration notes
=================

These notes are for the chip team that places sat_engine. The block is one flat level with its own
supply grid up to TopMetal1 and signals on Metal1 to Metal5.

Clocks and resets
-----------------

``clk_ctrl`` must be ``clk_core`` divided by two with its rising edges on every other rising edge of
``clk_core``, from the same generator, because every path between the two domains is timed as a
single-cycle synchronous path and none has a synchronizer. The edges of the two clocks may arrive
up to 150 ps apart at the block's pins, in either direction; the block's constraints allow for that
on every path between them. The two reset pins may be driven
asynchronously; each is synchronized in its own domain, and ``d2d_ready`` shows when the core is out
of reset. Outside scan mode a reset pin must stay low for at least one full period of its clock,
because a shorter pulse may be missed. After a core reset the engine is disabled until software writes ``COMMIT``, and beats in
the first 512 cycles are not compared while the histogram banks are cleared.

Clock latency and port budgets
------------------------------

The port budgets are the neighbours' delays outside the block: pixels 3.5 ns in, results 3.9 ns out,
die-to-die 4.7 ns each way, AXI 7.0 ns each way on ``clk_ctrl``, and scan half the period each way.
They count from the clock arrival at the block's registers, so the block's insertion delay belongs to
the block and the chip's clock tree should deliver ``clk_core`` and ``clk_ctrl`` to the block's clock
pins at the same time as to the neighbours' registers.

The mean clock latency from the clock pin to the register clock pins (SRAM macros and clock gates
aside) is, in ns, as sign-off measured it in the clean-clone runs of release 1.1.2 (the base and the
grade at commit 15af391, equal to their runs at 2b8254f and eeb8b6e; the ECO revision at 759401a):

==============  ======  ========  ========
revision        corner  clk_core  clk_ctrl
==============  ======  ========  ========
base            slow    2.211     2.180
base            fast    0.972     0.929
sat_engine_eco  slow    2.208     2.178
sat_engine_eco  fast    0.970     0.929
sat_engine_125  slow    2.212     2.239
sat_engine_125  fast    0.962     0.953
==============  ======  ========  ========

These include the delay of the ``sg13g2_buf_4`` that the constraints assume as the clock pins' driver,
9 to 55 ps of each figure. The sign-off timer counts a budget from one register near that mean, at its
late arrival for setup and its early arrival for hold, which lie about 0.11 ns either side of the mean
at the slow corner with the 5% derates. The delivered SDC files therefore give every port delay as a
plain number against the clock port, the budget plus the reference register's arrival for an input and
minus it for an output, and each file's header states the mean, the early and late arrival and the
register. For example, the base's functional SDC at the slow corner has ``pix_sof`` at
``-max 5.821`` (3.5 + 2.321) and ``-min 2.100``.

Pins
----

Pixel pins lie on the west edge, result pins on the east edge, die-to-die pins on the north edge
between the two northern histogram macros, and the AXI, scan, clock and reset pins on the south edge
between the two southern histogram macros.

Supply
------

VDD and VSS are TopMetal1 straps running north to south. The chip's TopMetal2 grid connects to them
where it crosses them; TopMetal2 is not used inside the block. The chip's grid must cross the block
with at least one VDD and one VSS strap, running east to west, in every 200 um of its height. The
block's IR drop is judged with feed points only at such crossings, a VDD strap 50 um above the core's
lower edge and every 200 um from there and a VSS strap 100 um above each, which is the sparsest grid
this allows. ``scripts/power_sources.py`` writes those points into the sign-off configuration. The
static IR drop limit of 3% per rail is shared between the chip's grid and the block's, since their
drops add.

Test
----

Twelve scan chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 9 in ``clk_core`` and 10
and 11 in ``clk_ctrl``, each at most about 600 flip-flops. In shift both clocks run at 40 ns with
``scan_mode`` and ``scan_en`` high. ``scan_mode`` opens every clock gate while ``scan_en`` is high and
makes the reset pins bypass the synchronizers, so the tester must hold ``rst_core_n`` and ``rst_ctrl_n``
high (inactive) through shift. A release near a shift edge would let the flip-flops leave reset in
different cycles. The shift constraints hold both reset pins at 1 and ``scan_mode`` at 1, and time
``scan_en`` like every other shift input, with half the shift period outside the block. Both scan
controls are low in functional operation.

Antenna
-------

The abstract LEF gives every signal pin its antenna gate area and, where the block has some, its
diffusion area, with the block's own wire area per layer, all from the final layout. The chip's antenna
check must read these values, since without them it sees no gate behind the block's pins. Each
die-to-die input ends on one 0.18 um2 gate with no diode inside the block. At the kit's cumulative
ratio of 200, a top-level wire can put only about 33 um2 of metal (about 160 um at minimum width) on
such a pin before it also joins its driver. A longer wire into a die-to-die pin needs a diode placed
next to the pin, or must reach the pin on a layer no lower than the one on which it joins its driver.

Inside the block, every design's GDS is checked for antenna ratios with the SRAMs' own metal and gates
in it, by a stricter copy of the kit's antenna deck that counts a diffusion only from the layer that
joins it to the gate (``runs/gds_antenna.rst``). In the grade, every SRAM input that is neither tied nor
a clock pin has a diode just outside the macro's halo. The base and the ECO revision have none there;
their few figures between 200 and 220 are those that such a strict copy lets stand. A chip that reads the
block as its abstract sees none of this, and needs no action for it.

No input diode is added in the ECO revision. The base revision has none and is frozen, so the chip
must protect these pins anyway, and a diode that the chip places just outside a pin protects the gate
as well as one inside, since the block's own wire on each die-to-die pin is only about 2.8 um2. Diodes
inside would also re-route every die-to-die port net and move the die-to-die input hold paths, the
tightest hold endpoints of the ECO revision.

Revisions
---------

Two revisions are delivered from one frozen design. ``sat_engine`` is the base revision.
``sat_engine_eco`` is the qualification stepping, built from the base's routed
database by the ECO script in ``eco/``. The stepping raises the hold uncertainty from 40 to 60 ps on
every clock (210 ps on paths between ``clk_core`` and ``clk_ctrl``, which also carry the 150 ps port
skew) and tightens the maximum transition on the block's nets from 1.5 to 1.0 ns. Setup stays at
115 MHz with 260 ps of uncertainty.

The ECO only resizes, adds and moves standard cells, within 4% of the base's instances, and routes the
nets it changed again. Its sign-off proves the netlist equivalent to the base's synthesized netlist and
checks against the base's final database, in its frozen check, the logic, the ports, their pins and
their order, the outline, the clock tree's cells, places and sinks, and every wire, via and fill shape
on TopMetal1 and TopVia1, which only the supply grid uses. The project's own
``scripts/check_frozen_layout.py`` compares every macro (master, location, orientation, placement
status) and every supply wire and via on all layers, the Metal5 straps included, with the base's.
Neither check compares the clock nets' wires. They are kept because the ECO script never routes a
clock net again: a router stop on a clock net, or a clock net written with a broken wire, ends the ECO
with an error that names the net. A cell that the ECO adds with a pin at a clock wire is moved along its
row, or to a row nearby, before the route. A short between a held clock wire and a signal net, found by a
check of the written layout in a session of its own, has the cell that the ECO added there moved along
its row, or, where the short lies on the way to a pin of the base, the net's new cells moved beyond that
pin, and the signal net routed again; a short that stays ends the ECO.

The chip must re-read the ECO revision's GDS, netlist, Liberty models, SDC and SPEF. Its abstract LEF
is unchanged in pins, outline and blockages. In release 1.1.1 its antenna data equalled the base's,
since the ECO touched no port net.

The base revision's layout is new in release 1.1.2. Rows past the 4,096th of a frame are no longer
compared, which changed the netlist, so the base is no longer the layout of release 1.0.1 on the
engineering samples. The chip must read every view of the base again: GDS, netlist, abstract LEF,
Liberty models, SDC and SPEF. Release 1.0.1's base is rebuilt by make at commit b6d65a8, whose sign-off
compares its digests with those of 1.0.1's run of record.

Hand-off views
--------------

``make handoff`` gathers each revision's views in a folder of its own under ``build/handoff/``:

* GDS, the final Verilog netlist and the abstract LEF with antenna data;
* Liberty timing models for the functional and the shift mode at the slow and fast corners;
* one self-contained SDC per mode and corner, as described above;
* SPEF per corner, the same files that sign-off times with;
* the models' correlation with flat timing, the pins' antenna data and the comparison of each view
  with the signed-off one but for the cell name (``view_names.txt``), under ``reports/``;
* beside the ECO revision's views, the ECO script and its equivalence proof.

Each model is written in a session with one corner, from the constraints without the port driving cell
and output load, so that the chip's own driver and load are not counted twice. Its setup and hold arcs
carry the 5% derates, since a top derates a model's clock-to-output arcs but not its checks, and its
input pins the slew of that driving cell. For the base and the ECO, each input check is then set so
that the SDC's driving cell (``sg13g2_buf_4``) into the pin's lumped capacitance gives the flat slack,
which matters on their long AXI address nets (over 100 fF). Each revision's sign-off compares the worst five input and output
paths of each model, for setup and hold, with flat timing of the layout; they agree within 5 ps in
both modes.

Their input checks hold for that driving cell only, because the model's checks are scalars and do not
follow the slew at the pin. On ``s_axi_awaddr[4]`` and ``s_axi_awaddr[2]`` a ``sg13g2_buf_1`` driver
makes the model up to 0.13 ns optimistic in setup, and a ``sg13g2_buf_16`` up to 51 ps pessimistic,
with hold moving the other way. The chip should drive the AXI address pins with at least
``sg13g2_buf_4``, or time them from the netlist and SPEF. The reset pins, timed only by a maximum delay
without clock latency, are not represented in the models.

Sign-off's slow and fast parasitics scale every capacitance by 1.12 and 0.88 from one nominal
extraction and leave the resistance nominal, with the kit's via resistances; the delivered SPEF has
exactly that. A chip that times with its own extraction corners should expect the block's
resistance-dominated nets to differ from these files.

``make signoff`` builds the views for both revisions and the grade, and the README gives the state of
sign-off and the run that made them.

Speed grade sat_engine_125
--------------------------

The 125 MHz grade drops into the same place as the base: the same ports, pins and pin order, outline,
macros, supply grid and 10-cycle latency, and the same behaviour at its pins. What differs is timing.
``clk_core`` runs at 8.0 ns and ``clk_ctrl`` at 16.0 ns, with the qualification stepping's 60 ps of hold
uncertainty (210 ps between the clocks) and 1.0 ns maximum transition from the start. The port budgets
are the same numbers in ns, since they are the neighbours' delays. The grade's hand-off views name
their cell ``sat_engine_125`` in every file (GDS, LEF, Liberty, netlist, SPEF and SDC), so a chip
database can hold the base and the grade side by side. Sign-off judges the grade's layout under the
bench's name ``sat_engine``; the views are renamed as they are written, and a check fails the build if
a renamed file differs from its original in anything but that name (``reports/view_names.txt``). The
ECO revision keeps the cell name ``sat_engine``, because it replaces the base in place.

Its mean clock latency is in the table above, and the workload draws 99.3 mW against the base's
91.2 mW in the runs of release 1.1.2.

Every input port of the grade has its own buffer beside its pin (at most 50 um of port net), so a
chip's driver sees one gate and a short wire. The grade's models therefore carry no fit to a driving
cell. Each input check is a table over the transition at the pin, from 0.01 to 0.6 ns, and the grade's
sign-off correlates the models with flat timing for ``sg13g2_buf_1``, ``sg13g2_buf_4`` and
``sg13g2_buf_16`` on every data input, within 5 ps (3.3 ps at most in release 1.1.2). The base's rule
on the driver does not apply to the grade.

Derivative sat_engine_compact
-----------------------------

The compact derivative has the base's function, ports, pin sides, clocks, resets, port budgets and
10-cycle latency in a smaller outline, under the qualification stepping's rules from the start (60 ps of
hold uncertainty, 1.0 ns maximum transition). Its views name their cell ``sat_engine_compact``. The pin
places below are read from the third floorplan's database (``runs/compact_route.rst``).

=====================  ============================================================================
item                   value
=====================  ============================================================================
die                    1,866.24 x 1,466.64 um (2,737,102 um2, 1.272:1)
core                   (10.08, 11.34) to (1,856.16, 1,455.30) um
macros                 LB0 to LB2 and LB3 to LB5 in two rows around the pixel channel, H0 and H1 on
                       the north edge, H2 and H3 on the south edge
west pins              37 ``pix_`` on Metal3, centres y 624.96 to 866.88 um
east pins              57 ``res_`` on Metal3, centres y 462.84 to 1,003.80 um
north pins             18 ``d2d_`` on Metal2, centres x 851.52 to 1,014.72 um
south pins             106 ``s_axi_``, 2 ``rst_``, 26 ``scan_`` and the clocks on Metal2, centres x
                       738.72 to 1,128.48 um, ``clk_core`` at 903.36 um and ``clk_ctrl`` at 1,128.48 um
=====================  ============================================================================

The base's supply rule applies unchanged. The chip's grid crosses the block with at least one VDD and
one VSS strap in every 200 um of its height, and the derivative's sign-off judges IR drop with feed points
at those crossings only (252 VDD and 259 VSS points on its 36 VDD and 37 VSS TopMetal1 straps).

The derivative's mean clock latency, as sign-off measured it at commit 759401a, is in ns:

==================  ======  ========  ========
revision            corner  clk_core  clk_ctrl
==================  ======  ========  ========
sat_engine_compact  slow    2.482     1.942
sat_engine_compact  fast    1.224     0.872
==================  ======  ========  ========

``clk_ctrl`` arrives 0.54 ns (slow) and 0.35 ns (fast) before ``clk_core`` here, against the base's
0.03 and 0.04 ns, and the project's clock report fails its 0.3 ns limit on this layout (the README gives
the state of the derivative). The delivered SDC files of its views give each port delay against the clock
port in the same way as the base's.
