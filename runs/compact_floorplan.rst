Floorplan of sat_engine_compact through global routing
======================================================

sat_engine_compact is the base's released RTL (``design.json``, unchanged) in a die of 1,866.24 x
1,466.64 um (2,737,102 um2, 1.272:1), with the macros arranged as the specification's section
"Floorplan of sat_engine_compact" describes. Its settings are in ``flow/sat_engine_compact.mk``, which
includes the grade's makefile and so runs the grade's stage scripts: capture flops and port buffers at
their pins, the grade's reset trees, clock balance with the SRAM lead, global routing with the SRAM hold
cells and the port reference. Synthesis maps for delay with a target of 6,696 ps, the period less the
grade's 2 ns allowance. The constraints are the grade's with the derivative's clocks (8.696 and 17.392 ns,
260 ps setup and 60 ps hold uncertainty), and ``signoff/sat_engine_compact.toml`` includes the locked
limits.

The plan reaches the base's scripts as settings whose defaults keep the base and the grade as they were:

=====================  =========================================  ========================================
setting                derivative's value                         read by
=====================  =========================================  ========================================
``MACRO_ARRANGEMENT``  ``rows`` (default ``columns``)             core_size.py, place_macros.py,
                                                                  place_pins.py, pdn.tcl,
                                                                  check_floorplan.py
``LANE_BANDS``         south and north lane band (um)             core_size.py, place_macros.py
``DIE_SIZE``           1866.24 1466.64 (default: sized)           core_size.py
``PIN_PLACES``         ``clk_core`` at 903.36 and ``clk_ctrl``    place_pins.py
                       at 1,128.48 um on the south edge
``STRAP_OFFSET``       9.45 um (default 13.23)                    pdn.tcl
``GRID_VIAS``          vias per supply pin of each macro          check_floorplan.py
``SRAM_CLOCK_GROUPS``  {LB0 LB1 LB3 H0 H2} {LB2 LB4 LB5 H1 H3}    cts.tcl
                       (default: split at the median x)
=====================  =========================================  ========================================

The scripts still find the macros by master name and label them in name order (LB0 to LB5, H0 to H3).
In rows the line-buffer macros connect to the grid from Metal4 to Metal5 like the histograms, and the
pixel pins face the channel. A pin named in ``PIN_PLACES`` takes the slot of the even spread nearest its
place, so the other pins keep their order and pitch.

Every run below was made in scratch folders under /var/cache, outside the repository, from fd1f83b with
the derivative's files and settings that the commit of this record holds. Floorplan 1 and floorplan 2 up to the clock tree ran at 2 threads, beside a run
of record, and floorplan 2's global routing at 8. Setup is at the slow corner and hold at the fast one,
on the placement estimate up to the clock tree and on the global-routing estimate after it. Floorplan 2's
global-routing figures come from a session of the stage's own steps up to its setup repair and the
incremental route, for the reason given in its section.

=========  ===========================================  =======================================================
floorplan  outline                                      what changed
=========  ===========================================  =======================================================
fp1        south band 50 um, north band 51.24 um,       the plan as written
           channel 360.50 um
fp2        south band 76.46 um, north band 51.24 um,    seven rows from the channel to the south band, pixel
           channel 334.04 um                            pins over the channel's rows
=========  ===========================================  =======================================================

Both have the same die, core (10.08, 11.34) to (1,856.16, 1,455.30) um and macro x positions. Synthesis gave
33,497 cells and 593,431 um2 of scan netlist, 9,300 um2 (1.6%) above the base's, so
``flow/core_size.py`` reports 66.4% with the 16% growth against the plan's 66.0%.

====================================  ====================  ====================
figure                                fp1                   fp2
====================================  ====================  ====================
placed setup WNS                      +0.829 ns             +0.345 ns
placed hold WNS (ideal clocks)        -0.153 ns             -0.212 ns
clock tree setup / hold WNS           +0.557 / +0.040 ns    +0.286 / +0.039 ns
global-route overflow                 57 (failed)           0
global-route setup / hold WNS         -                     +0.078 / -0.114 ns
utilization, check_floorplan.py       65.2% placed,         65.2% placed,
                                      67.7% after the tree  67.6% after the tree
cell area, placed / after the tree    657,673 / 722,966     657,789 / 722,064 um2
====================================  ====================  ====================

Floorplan 1: the plan as written
--------------------------------

The macros came out at the plan's places (LB0 to LB2 at y 912.95 R0, LB3 to LB5 at y 361.11 MX, H0 and
H1 at y 1,235.53 R0, H2 and H3 at the core's lower edge MX), and the grid check found exactly the planned
vias on every macro (44, 64, 144 on LB0 to LB2, 48, 96, 144 on LB3 to LB5, 64, 96, 200 on H0 and H1, 64,
96, 160 on H2 and H3). ``check_floorplan.py`` passed after placement and after the clock tree.

Global placement did not keep the planned density. Padded by a site on each side and with the pin-density
allowance, the movable cells take 840,233 um2 against 1,150,634 um2 of free rows, so the placer raised
the target of 0.60 to the least feasible one and its timing-driven passes went higher still::

    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    Automatically adjusting to uniform density 0.7400.
    [INFO GPL-0110] Timing-driven: new target density: 0.7922878

The base ran at 0.60 with a least feasible density of 0.44. The rows are therefore filled evenly at about
three quarters, and the channel's share of the cells is whatever the placer chose.

Placement timing had margin. The worst paths were the pitch interpolator's drift sum into ``select_far``
(+0.829 ns) and the line-buffer reads of LB2 and LB5 (+0.848 and +0.869 ns), and after the tree the same
interpolator path at +0.557 ns.

Global routing did not converge. After 50 extra iterations Metal5 and Metal3 were still over, and the
stage stopped::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          135120         71311           52.78%             0 /  0 /  0
    Metal3          255540        136732           53.51%             1 /  0 /  1
    Metal4          331609         91908           27.72%             0 /  0 /  0
    Metal5          407990        114535           28.07%             1 /  0 / 56
    [ERROR GRT-0116] Global routing finished with congestion.

Every gcell of the congestion report lies in one place, x 1,202 to 1,332 um and y 259 to 346 um, where
the south band runs between H3 (from x 1,170.67) and LB5 (to x 1,340.00). Both macros block Metal1 to
Metal4, so that 130 um gap is the only way east for wires that must also turn north or south, and 212
nets on the tree database have pins both south-west of x 1,255 um (below the lower line-buffer row) and
east of it. 42 of them reach a lane's cells and 23 the threshold unit's by name, and most of the rest are
unnamed logic and repair buffers. The register file, whose configuration feeds the east region, was
placed beside the AXI pins in the south stretch rather than east of the mouth (32% of
``register_config`` east of x 1,380 um). The plan budgets the corridors and the mouth but not this gap.

.. image:: compact_fp1_congestion.png
   :alt: fp1, estimated routing congestion on the clock-tree database, macros grey, overflow rings black

The picture shows the estimated congestion (RUDY) of the clock-tree database, since the failed stage left
no routes, from light (50 to 70%) to dark red (over 100%), with the macros drawn over their tiles and the
overflowing gcells ringed. The base's clock-tree database on the same scale has 14,028 tiles over 100%
of 66,708, fp1 18,882 of 52,577.

Floorplan 2: a deeper south band
--------------------------------

We moved LB3 to LB5 up by seven rows (26.46 um), so that the south band is 76.46 um and the gap between
H3 and LB5 157 um, 20% more tracks on the horizontal layers there. The channel keeps 334.04 um and the
die stays as it is, so the six spare rows under the area limit are still free. The channel had no
overflow in fp1, and the placer fills every row to about 0.74 whatever the channel's height. Seven rows is the least
shift of more than two that keeps a VDD strap over the 38.8 um VDD! band at the pin edge of LB3 to LB5
(at y 576.45 um, 1.36 um inside the edge), and the grid check found the same via counts as in fp1.

The first run of fp2 stopped at placement, because ``pix_data[0]`` reached its port buffer 56.1 um away,
over the grade's 50 um. The pixel pins had started 10 um above LB3, a quarter halo as in the base, where
no rows lie. In rows they now span the channel's rows only, from LB3's halo to LB0's (y 618.91 to
872.95 um, 6.72 um apart), and the farthest port cell is 28.6 um from its pin.

Placement timing moved to the threshold sweep, whose segment select drives the shared multiplier's
operand multiplexer across the east region (+0.345 ns placed, +0.286 ns after the tree). The 20 worst
``clk_core`` paths after placement all end at those operands.

Global routing converged after 6 extra iterations, against 50 without success in fp1, and with less wire
(3.60 m against 3.87 m)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          134269         73633           54.84%             0 /  0 /  0
    Metal3          255594        129579           50.70%             0 /  0 /  0
    Metal4          330066         81809           24.79%             0 /  0 /  0
    Metal5          407046         95607           23.49%             0 /  0 /  0

The grade at the same stage used 44.9%, 37.4%, 14.6% and 7.3%. On the routed estimate the same sweep paths
failed by 0.910 ns before repair. The segment register drives 0.114 pF at 0.72 ns of slew, and four
buffers on the way each drive about 0.2 pF of wire, and the capture flop's clock arrives 0.30 ns before
the launch's::

     7    0.114    0.720    0.825    3.064 ^ u_threshold_unit/u_threshold_sweep/segment[1]_reg/Q
     5    0.213    0.256    0.283    3.584 v place14752/X (sg13g2_buf_4)
     5    0.200    0.158    0.298    4.494 ^ place14556/X (sg13g2_buf_8)
     8    0.241    0.378    0.438    5.040 ^ place14551/X (sg13g2_buf_4)
     1    0.197    0.322    0.437    6.738 ^ place13826/X (sg13g2_buf_4)
                                   -0.910   slack (VIOLATED)

Repair resized 7 cells and added 2 buffers on 30 endpoints, and after the incremental route the worst
setup path is ``segment[0]`` to ``operand_a[30]`` at +0.078 ns. Of the 20 worst, 17 are in the sweep and
three in the frame counter (``stage_frame[1]`` to ``frame_count[26]``, +0.227 ns).
Hold reads -0.114 ns before hold repair (``stage3_read_data[30]`` of lane 0 into the interpolator's
window), which the stage repairs next. ``check_floorplan.py`` passed after placement (65.2%) and after the
tree (67.6%).

The stage itself did not finish. Its step that gives each SRAM input short of hold its own delay cell
ahead of hold repair took about two minutes per pin at 2 threads (11 pins in 20 minutes) and was not
visibly faster at 8. The grade took 19 pins in its run of record. Between insertions the log shows a
legalization of all 45,280 cells, in rows that the placer had filled to about 0.78, and we did not find
which call runs it. The stage would have run past its one-hour limit, so it was stopped. The figures above are from a session of the stage's own steps up to its setup repair and the
incremental route (same initial route and same repair), without the SRAM delay cells, hold repair,
antenna diodes and fill. That session ran no ``global_connect`` after repair, so the grid test of
``check_floorplan.py`` flags the supply pins of its 71 new cells on its database.

.. image:: compact_fp2_congestion.png
   :alt: fp2, routing congestion of the global routes per gcell, macros grey

The picture shows the global router's own usage per gcell (``gui::dump_heatmap Routing``) on that
session's database, on the same scale as fp1's. The corridors N1, S1 and S2 and the mouth read 85 to
100%, darkest in S2 beside LB5 where the ``clk_core`` trunk runs, and the channel is busiest along the
line-buffer pin edges, where the capture flops sit. No gcell overflows, the gap between H3 and LB5
included.

Base and grade unchanged
------------------------

After the run of record had finished, the base and the grade were built through global placement into
scratch folders at 8 threads, one after the other, with their own settings::

    make -f flow/flow.mk RESULTS=<scratch>/base_check THREADS=8 global_place
    make -f flow/sat_engine_125.mk RESULTS=<scratch>/grade_check THREADS=8 global_place

``synth.v``, ``floorplan.odb``, ``pdn.odb`` and ``global_place.odb`` of each are byte for byte those of
the run of record at b6d65a8, so no DEF comparison was needed. Each was then carried on from copies of
those folders through placement, scan and the clock tree (``make ... cts``), and ``placed.odb``,
``scan.odb`` and ``cts.odb`` of both are byte for byte those of the run of record too, so the changed
``flow/cts.tcl`` leaves them as they were. Later stages were not rebuilt; no script they run changed.

Checks seen to fail
-------------------

``check_floorplan.py`` has two new tests. With ``GRID_VIAS`` planning 160 vias on VSS! of H0, the grid test
failed on fp1's power-grid database (``FAIL grid reaches H0: VDD! 64, VDDARRAY! 96, VSS! 200; planned 64,
96, 160``), and with LB3 turned to R0 on a copy of fp1's placed database the pin-side test for rows failed
(``FAIL macro LB3 R0 pins S: pins face S, planned N``). ``flow/place_pins.py`` stopped on fp2's floorplan
when ``PIN_PLACES`` put ``clk_ctrl`` at 903.84 um, beside ``clk_core`` (``clk_core at 903.36 um lies 0.48 um
from another pin of side S``).

Not run or still open
---------------------

The list below is as this record left it. ``runs/compact_route.rst`` takes it up: the global-route stage
now finishes, the density is set to 0.75, and a third floorplan builds a clock tree per region.

- Floorplan 2's global-route stage has not completed, so there is no ``global_route.odb``, hold repair,
  antenna repair or fill, and the figures at global routing are from the session above. The SRAM
  hold-cell step must become faster in this density before the stage can run, or the rows must be less
  full. A later session on the analysis database timed the step's ``insert_buffer -location``: with the
  placement estimate each insertion took 0 to 23 ms, and after a global route it went through
  ``insertBufferPostProcess`` into the detailed placer's ``legalCellPos`` (there it stopped on a
  floating-point exception, since that session had run no detailed placement). The legalization of each
  new cell is the likely cost, so inserting every cell first and legalizing once is the next thing to
  try.
- The placer raised the density from 0.60 to 0.74 at once, so ``PLACE_DENSITY`` does not hold in this
  die and the channel and bands are sized on a density the placer does not keep. The derivative should
  set its density explicitly, and a third floorplan was not tried.
- The register file was placed beside the AXI pins, not east of the mouth as the plan assumes, and its
  wires cross the corridors. The corridors and the mouth reach 85 to 100% in the router's map. No
  per-corridor count of nets was made.
- Detailed routing was not started. Setup at global routing has +0.078 ns, 0.9% of the period, on the
  threshold sweep.
- The congestion pictures were drawn by ``scripts/congestion_image.py`` from the heat map that
  ``scripts/congestion_dump.tcl`` writes with ``gui::dump_heatmap``. In this OpenROAD the dump works only
  in a ``-gui`` session, here offscreen. Floorplan 2's figures at global routing come from
  ``scripts/global_route_analysis.tcl``. fp1's picture is the
  placer's estimate (RUDY) on the tree database, since its failed stage left no routes.
- The base and the grade were rebuilt through the clock tree only.
- ``signoff/sat_engine_compact.toml`` names ``design.json``, the base's design file, for the RTL, and was
  checked with ``signoff validate`` only. Its power feed points were generated from floorplan 2's grid
  (252 VDD and 259 VSS, the plan's figures). No sign-off run was made.
- The three SDC files of the derivative read cleanly in ``flow/check_sdc.tcl`` on floorplan 2's global
  placement (no STA warning, empty ``check_setup``). The CI target ``ci-flow`` was not run.
- ``SRAM_CLOCK_GROUPS`` was not seen to fail on a bad group, and the clock tree's insertion and skew were
  not measured with ``scripts/clock_report.py``.
