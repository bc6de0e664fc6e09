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
of reset. After a core reset the engine is disabled until software writes ``COMMIT``, and beats in
the first 512 cycles are not compared while the histogram banks are cleared.

Port budgets
------------

Input and output delays are counted from the mean clock arrival at the block's port registers, as in
``constraints/ports_func.sdc``: pixels 3.5 ns in, results 3.9 ns out, die-to-die 4.7 ns each way, AXI
7.0 ns each way on ``clk_ctrl``, scan half the period each way. The top's clock tree should deliver
its clocks to the block's clock pins with the block's insertion delay in mind (planned 2.0 to
2.5 ns), matching the sensor-interface and detector neighbours register to register.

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
``scan_mode`` and ``scan_en`` high; ``scan_mode`` opens every clock gate while ``scan_en`` is high and
makes the reset pins bypass the synchronizers. Both are low in functional operation. The shift mode's
constraints hold ``scan_mode`` at 1 and time ``scan_en`` like every other shift input, with half the
shift period outside the block.

Revisions
---------

Two revisions are delivered from one frozen design. ``sat_engine`` is the base revision, which ships on
the engineering samples. ``sat_engine_eco`` is the qualification stepping, built from the base's routed
database by the ECO script in ``eco/``. The stepping raises the hold uncertainty from 40 to 60 ps on
every clock (210 ps on paths between ``clk_core`` and ``clk_ctrl``, which also carry the 150 ps port
skew) and tightens the maximum transition on the block's nets from 1.5 to 1.0 ns. Setup stays at
115 MHz with 260 ps of uncertainty.

The ECO only resizes, adds and moves standard cells, within 4% of the base's instances, and routes the
nets it changed again. The RTL, the logic, the ports and their pins, the outline, the macros, the supply
grid and the clock tree are those of the base; its sign-off proves the netlist equivalent to the base's
synthesized netlist and checks the frozen items against the base's database. The chip must re-read the
ECO revision's GDS, netlist, Liberty models and SPEF. Its abstract LEF is unchanged in pins, outline and
blockages, and its SDC files are the base's with the two limits above added.

Hand-off views
--------------

``make handoff`` gathers each revision's views in a folder of its own under ``build/handoff/``: GDS,
abstract LEF, Liberty timing models at the slow and fast corners (each written in a session of its own,
from the constraints without the port driving cell, so the chip's own driver is not counted twice), the
final Verilog netlist, SPEF per corner and the SDC of each mode. Beside the ECO revision's views lie the
ECO script and its equivalence proof. ``make signoff`` builds them for both revisions; the README gives
the state of sign-off and the run that made them.
