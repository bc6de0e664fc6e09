Design review
=============

The plan was reviewed once before design work, by reviewers who had no part in it and who worked
concrete cases through it. Each finding below gives the failing case, its severity, the fix now in the
specification, and the bench run (``+test=NAME``) or flow run that shows it. Rows whose run needs a
routed database name the script that will measure it; the state of each is in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - row
     - failing case
     - severity
     - fix
     - test or run
   * - D1
     - After power-up or a core reset both histogram banks hold arbitrary counts. Frame 0 adds to
       them, the sweep finds bin 0 past every percentile, and the next thresholds are wrong. A missing
       frame end, a reset in a sweep or two short gaps bring a dirty bank back.
     - serious
     - A clean bit per bank, set only by a complete clear. Both banks are cleared after every core
       reset before any frame is counted. A frame counts only into a clean bank, otherwise it runs
       unhistogrammed, keeps the thresholds and sets ``FRAME_SKIPPED``.
     - ``core_reset`` (reset in a frame and in a sweep), ``dirty_bank`` (frame without an end mark,
       two short gaps); thresholds after each must match the model
   * - D2
     - The first bin map gave 28 bins: 255 went to bin 27 and bins 28 to 31 were never written.
     - serious
     - Bin = m below 16, else 4 floor(log2 m) plus the two bits below the leading one (16 to bin 16,
       255 to bin 31).
     - ``bins``: every magnitude 0 to 255, all 32 bin edges of a segment read back through the
       computed thresholds
   * - D3
     - An empty segment reached its percentile at bin 0 and got ``OFFSET`` alone as its threshold, so
       noise in that band was flagged in the next frame.
     - serious
     - A segment whose total is below ``MIN_COUNT`` keeps its previous threshold and sets its
       ``LOW_COUNT`` bit.
     - ``empty_segment``: one frame leaves a segment empty, the next fills it
   * - D4
     - The turned line-buffer SRAMs have their Metal4 supply stripes parallel to the horizontal
       Metal5 straps, so they can be left unpowered.
     - serious
     - A macro grid over each turned SRAM that drops the TopMetal1 straps crossing it to its Metal4
       stripes by stacked vias. The macro grid uses the core's own TopMetal1 straps, because
       separate straps left rails in the channel between the columns unconnected.
     - CI floorplan check (no unconnected supply pin on any SRAM); sign-off's macros and grid checks
   * - D5
     - An early SRAM clock branch uses up the 0.6 ns skew limit, and derate on a path that splits
       near the root adds about 0.5 ns.
     - serious
     - SRAM clock pins on ordinary leaves with no lead; SRAM input hold met by delay cells, budgeted
       per pin group from the slow Liberty.
     - clock tree script measuring insertion delay and skew over all sinks, SRAM pins included; hold
       cell share script (both after clock tree synthesis)
   * - D6
     - At x pitch 8.0 the reference test dropped a reference inside the region; at the maximum x
       pitch the zero-weight tap indexed past the window; at y pitch 5.0 the zero-weight row was the
       SRAM being written.
     - minor
     - At a zero fraction both interpolator inputs take tap n (row y-i), and the region test uses
       x-n (y-i).
     - ``pitch_limits``: x pitch 1.0, 8.0 and WINDOW_DEPTH-4, y pitch 1.0, 2.0 and 5.0, region edges
       at those offsets; the four-state simulation shows no unknown output
   * - D7
     - A 150 um gap centred in a line-buffer column left room for one turned macro on each side, not
       one and a half.
     - minor
     - Each column flush with the north and south core edges, the gap between its first and second
       macro.
     - floorplan script and CI floorplan check (legal macros, keep-outs, pin sides)
   * - D8
     - Software writes seven registers for a new setup; a gap after the third write ran a frame with
       new pitches in the old region. A control reset during the copy could leave a mixed working
       copy.
     - minor
     - The copy happens only after ``COMMIT`` and clears it; each reset synchronizer asserts and
       releases on its own clock edge, so the copy is one clock edge.
     - ``commit`` (configuration across a gap without and then with ``COMMIT``), ``ctrl_reset``
       (control reset in traffic, AXI access in the first cycle after)
   * - D9
     - The two-port SRAM data inputs need 1.03 ns of hold at the slow corner, not 0.85 ns.
     - minor
     - Hold budgeted per pin group (see D5).
     - hold cell share script after routing (under 8% of cell area)
   * - D10
     - From the south pin stretch to the far corner of the line buffer is about 3 mm of wire, which
       estimates at 2.3 to 2.7 ns of insertion delay against the 3.0 ns limit.
     - minor
     - Clock root at the pin stretch between the south histogram macros, about 300 um from the
       middle; a double-width trunk on Metal4 and Metal5 to the core centre before branching.
     - insertion delay script on the clock tree at the slow corner (at most 3.0 ns)

Second review
-------------

A second reading of the plan against the requirements found six more cases. Each has a bench phase
or a timing check that ran on the design as it stood; where the check showed the case, the design was
changed at the cause.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - row
     - failing case
     - outcome
     - fix or reason for none
     - test or run
   * - S1
     - A ``COMMIT`` set late in a frame could be copied while the frame's last beats are still in the
       pipeline, or in the middle of the sweep, so a frame or its thresholds would use two sets.
     - already handled
     - The copy waits until the last beat has drained (16 cycles after ``pix_eof``) and no sweep is
       running or about to start. The specification now says that every beat and the sweep of a
       frame use that frame's configuration.
     - ``commit``: ``COMMIT`` in the last rows of a frame (14 of its last 16 beats would differ
       under the new set), and ``COMMIT`` about 150 cycles into a long gap while the sweep runs
   * - S2
     - Writes of the next set while ``COMMIT`` is pending land in the register file, so the copy can
       mix two sets; a ``COMMIT`` written in the cycle in which the core clears it can be lost.
     - fixed
     - While ``COMMIT`` reads 1, configuration and ``COMMIT`` writes return SLVERR and change nothing
       (register file, commit 26656c1). Software polls ``COMMIT`` before the next set.
     - ``registers``: every configuration register and ``COMMIT`` written while pending, values
       read back, the next frame runs the committed set; ``ctrl_reset``: writes refused until the
       defaults are copied. The write in the exact clearing cycle cannot be placed with a fixed
       outcome in the bench and is not tested.
   * - S3
     - After a reset of one domain alone, the working copy and the register file disagree, so frames
       can go silently uninspected or stay enabled.
     - already handled
     - A core reset returns the working copy to the defaults (disabled) and one ``COMMIT`` resumes
       inspection with the register file's values; a control reset sets ``COMMIT``, so the defaults
       are copied in the next gap.
     - ``core_reset``: reset in a gap, a whole frame not compared while ``CTRL`` reads 3, then
       ``COMMIT`` alone; ``ctrl_reset``: the frame after the copy is not compared
   * - S4
     - After a core reset in mid-frame, the rest of the frame would be compared with restarted row and
       column counters, and its frame end would start a sweep.
     - already handled
     - Beats are frame beats only from the first ``pix_sof`` after the reset, so the rest of the frame
       is not compared and its ``pix_eof`` is ignored, even when a ``COMMIT`` is copied before it.
     - ``core_reset``: reset in mid-frame, ``COMMIT`` copied at once, the rest of the frame with its
       ``pix_eof`` all zero, ``FRAME_COUNT`` and the thresholds unchanged
   * - S5
     - A reset's clear reaches flip-flops that feed the running domain through the reset tree and
       RESET_B to Q, which the standard timing analysis does not follow.
     - already handled
     - The assertion is launched on a clock edge and the two clocks are timed together, so these are
       ordinary single-cycle paths. They meet setup and hold with the clear arcs timed.
     - ``scripts/reset_clear_timing.py`` on the routed design, both directions, both corners
   * - S6
     - The two clock ports come from separate branches of the chip's clock network, and their skew was
       not allowed for on paths between the clocks.
     - fixed
     - A limit of 150 ps between the clock pins in the interface, added to the uncertainty of every
       path between the clocks (0.41 ns setup, 0.19 ns hold) in both modes.
     - sign-off's slack check with the changed constraints

Release review
--------------

Release 1.0 was read as a chip team reads a hand-off. Five findings sent views or constraints back;
the layout of neither revision changed for them. The run record of the hand-off views
(``runs/handoff_views.rst``) and of the antenna data (``runs/lef_antenna.rst``) give the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - row
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - The delivered SDC sourced the sign-off helper and its neighbours by relative paths, and picked
       an internal register as the port budgets' reference when read. A chip STA stops at the first
       ``source``, and with the block's model the reference lands on the chip's own registers. The
       mean latency was stated nowhere.
     - serious
     - One SDC per revision, mode and corner, written by ``flow/handoff_sdc.tcl`` from the final
       database, with plain port delays against the clock ports and the latency in its header and
       in the integration notes.
     - ``flow/handoff_check.tcl`` in ``make views``: each generated SDC times every port and the
       overall slack within 1 ps of the mode's own SDC, every design, mode and corner (each port
       group's worst until release 1.1.1, row S7)
   * - R2
     - The models and SPEF were never compared with flat sign-off, and the ECO's own timing of port
       hold read 11 to 22 ps better than sign-off's without a known cause.
     - serious
     - The SPEF is shown equal to sign-off's. The models carry derated checks, no double output load
       and the ports' real slew; a shift model is added. The port hold difference is traced to the
       SDC being read before the SPEF.
     - Own checks ``spef_compare`` and ``model_correlation`` in each revision's sign-off; the
       correlation table and the trace in the run record. The shift models of 1.0.1 missed the 5 ps
       on one AXI pin; their input checks are now set for the SDC's driving cell, and every row
       passes.
   * - R3
     - The abstract LEF had no antenna data, so the chip's antenna check passed a long top-level wire
       into a die-to-die pin.
     - serious
     - ``flow/lef_antenna.py`` writes gate, diffusion and the block's own wire area on every signal
       pin of both revisions. No diode is added in the ECO revision; the notes give the reason and
       what the chip must do.
     - Own check ``lef_antenna`` in each revision's sign-off; a test top whose check flags a 1.1 mm
       wire into ``d2d_data[0]`` with the new LEF and passed it with the old one
   * - R4
     - In shift, the functional reset exception removed every recovery and removal check while the
       reset pins reach the flip-flops directly.
     - serious
     - Shift holds both reset pins inactive by case analysis, and the tester holds them so; the
       exception stays in functional mode only.
     - Sign-off's timing, constrained and crossings checks in shift mode
   * - R5
     - The ECO re-routed a clock net on a router stop and still passed its freeze, the DEF scan for
       broken wires had been reverted, and the macros and the supply grid were not checked.
     - serious
     - The ECO stops on a clock net, the DEF scan is back, ``[frozen] layers`` holds TopMetal1 and
       TopVia1, and an own check compares the macros and every supply shape with the base.
     - Sign-off's frozen check and own check ``check_frozen_layout`` in the ECO's sign-off; the ECO
       run again on release 1.0's base gives its result exactly

Review of release 1.1
---------------------

Release 1.1 was read as a whole (README, integration notes, run records, the grade's RTL, constraints
and flow, the ECO script and the layout pictures), without running a flow. Its nine findings are
below. The base's layout and scripts stay frozen for all of them but the first, which restores them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - row
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - The single-threaded mirroring of 1.1 built the base with ``_55686_`` mirrored the other way
       after the clock tree, so the base was no longer the layout on the engineering samples, and the
       ECO revision differed from those masks in every routed layer.
     - serious
     - The clock tree stage pins that cell to its released orientation, which rebuilds release 1.0.1's
       base exactly. The ECO runs on that base.
     - Own check ``layout_digests`` in the base's sign-off, against digests of 1.0.1's run of record;
       it fails on 1.1's base. It ran in every base sign-off up to commit b6d65a8 (release 1.1.1). The
       base of release 1.1.2 is a new layout, so the check and the pinned orientation are out of the
       build
   * - S2
     - The layout sessions read the SDC before the parasitics, so the port budgets counted from a
       reference register picked on estimated wires, and post-route hold repair kept its margin on
       port hold that read better than sign-off's at the die-to-die inputs.
     - serious
     - The grade's global-route, post-route and final sessions and the ECO's set each port budget's
       reference after the parasitics, from the register nearest the mean at the check's own corner.
       The base's frozen scripts keep the old order.
     - Worst five ``d2d`` hold paths against sign-off's by ``scripts/port_hold_compare.py``: the grade's
       final session and the ECO's last timing within 0.1 ps, the grade's repair session within
       1.1 ps on the paths it left alone and 69 to 72 ps off on the two it edited, timed on estimates
       (``runs/grade_125_ports.rst``, ``runs/eco.rst``)
   * - S3
     - Synthesis gave ABC no delay target, so every cone was mapped for area and the grade's
       histogram instantiated kit gates to meet 8.0 ns. An edit to either histogram could break
       their equivalence unseen.
     - moderate
     - The grade maps against the clock period less an allowance, and its count increment is plain
       RTL again. The base's synthesis is unchanged.
     - ``make histogram-equivalence`` in ``make test``, which fails on three broken copies; worst
       paths before and after in ``runs/grade_125_synthesis.rst``
   * - S4
     - The grade's views named their cell ``sat_engine``, so a chip database or GDS merge holding both
       designs collided on the cell, and a mix-up of the two passed chip LVS.
     - serious
     - The hand-off copy of each view names the grade's cell ``sat_engine_125``; sign-off still judges
       the layout under the bench's name.
     - ``flow/rename_views.py compare`` when the views are written, which fails on a renamed view
       with one other change
   * - S5
     - The grade's models were fitted to one driving cell. A chip driving ``s_axi_araddr`` with a
       ``sg13g2_buf_1`` read up to 0.13 ns of setup that was not there.
     - serious
     - Every input port of the grade has its first buffer at its pin, and its models' input checks
       are tables over the pin's transition, with no fit to a driver. The base keeps its fit and the
       rule on the driver.
     - Own check ``model_correlation`` on the grade with ``sg13g2_buf_1``, ``buf_4`` and ``buf_16``,
       within 5 ps
   * - S6
     - No check compared the ECO's clock wires with the base's, and the ECO's detailed routing did
       reroute clock leaf nets.
     - serious
     - The ECO holds the clock nets' wires fixed through its routing, and the project's frozen check
       compares every clock net's wires and vias.
     - Own check ``check_frozen_layout`` in the ECO's sign-off; it fails on a copy with one clock
       segment moved and on release 1.0.1's ECO
   * - S7
     - The hand-off SDC check compared only each port group's worst slack, so a wrong delay on
       another port of the group passed.
     - moderate
     - Every port's setup and hold slack is compared in each mode and corner, and the header lists
       ``electrical.sdc``.
     - ``flow/handoff_check.tcl`` in each design's views; it fails on one port delay changed by 10 ps
   * - S8
     - The README called every surviving mutant of the grade unobservable, which was an argument, and
       one survivor breaks scan shift on a scan-inserted netlist.
     - moderate
     - Each survivor is listed as caught, proved or argued, with the proof or the reason.
     - ``make mutant-proofs`` in ``make test`` (fails without its environment), ``make
       mutant-scan-check`` on the mutated scan netlist, and the record in ``runs/grade_125_mutants.rst``
   * - S9
     - CI built only the base, so a change to the shared port or reset SDC that broke the grade passed.
     - moderate
     - ``make test`` carries the grade through global placement with the base's checks and runs its
       early sign-off.
     - ``make ci-flow-125`` and ``make early-125`` in CI

Review of the sat_engine_compact floorplan
------------------------------------------

The floorplan and clocking plan of sat_engine_compact was checked against its limits, the requirements
and the kit's macro, technology and Liberty views, without running a flow. Its eight findings are below,
with the fix now in the specification's section on the derivative. The last column says which of the
tests have run, on the floorplans of ``runs/compact_floorplan.rst`` and ``runs/compact_route.rst``. Rows
C9 to C11 are risks that the layout runs found, not the review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - row
     - failing case
     - severity
     - fix
     - test or run
   * - C1
     - ``clk_core`` entered at x 1,056 um and its trunk ran straight north over LB5 (x 923.36 to
       1,340.00). Both SRAMs leave no signal track free across them on Metal1 to Metal4 and Metal5 runs
       east to west, so the trunk could not be routed as drawn, and the plan called Metal2 and Metal4
       blocked only in part.
     - moderate
     - ``clk_core`` enters at x 903.36, the middle of the gap between LB4 and LB5, and its trunk runs
       north through that gap to the tap at the core centre, 0.75 mm with one ``sg13g2_buf_16`` at
       each end (trunk spacing 600 um). The specification states that no signal crosses a macro north
       to south.
     - The derivative's flow through the clock tree and global route: floorplan 2 routes with no
       overflow, S2 included (``runs/compact_floorplan.rst``). ``clock_report`` on the global routes gave
       2.915 ns of insertion on floorplan 2 and 2.248 ns on floorplan 3 (``runs/compact_route.rst``); not
       yet measured on a routed layout
   * - C2
     - The gaps between line-buffer macros and the east mouth are the only ways across the
       line-buffer rows, and the plan gave them no budget. The gap between LB4 and LB5 alone was to
       carry the trunk, the reset tree, scan hops and 130 to 170 configuration wires, against about
       166 tracks.
     - moderate
     - The four gaps are corridors N1, N2, S1 and S2 with a budget per line-buffer row (about 28 scan
       hops, 40 at most, 12 clock and 8 reset and scan-enable nets) against 99 router tracks per
       corridor. The register file sits east of the mouth, so no configuration wire needs a corridor,
       and the Metal5 escape is gone from the risks.
     - Global route of floorplan 2: no overflow, the corridors and the mouth at 85 to 100% in the
       router's map. The register file was placed beside the AXI pins, not east of the mouth, and no
       count of nets per corridor was made
   * - C3
     - The channel held 165,000 um2 of placed cells at exactly the placer's 0.60, so routed growth
       filled it to about 66%, and neither the flag unit nor the line buffer's hold cells were counted.
       Sized for them at 0.60 it needed eight more rows, which broke the die limit.
     - moderate
     - The channel is sized from routed area, 197,355 um2 placed (output registers included) x 1.12
       plus 8,600 um2 of hold cells, 279.37 um of rows at 0.60, so 360.50 um. The flag unit moves to
       the east region, the lane bands take 50 um from a lane's routed area, and the die is 1,866.24 x
       1,466.64 um (2,737,102 um2), 1.5% and six rows under the limit.
     - Floorplans 1 and 2: ``check_floorplan.py`` passes after placement (65.2%) and the tree
       (67.6 and 67.7%). The placer raised the density from 0.60 to 0.74, so the sizing at 0.60 does not
       hold; the derivative now places at 0.75. Early sign-off passes, but an early run judges no goals
   * - C4
     - Five VSS straps crossed H2 and H3, so their VSS! pins take 200 vias, not the 160 that the plan
       expected.
     - minor
     - Counts recomputed for the new outline and a strap offset of 9.45 um, with no strap straddling a
       stripe end of its own net. H0 and H1 now take 200 on VSS!, H2 and H3 160, and the line-buffer
       rows 44, 64, 144 (LB0 to LB2) and 48, 96, 144 (LB3 to LB5) on VDD!, VDDARRAY! and VSS!.
     - The grid check of ``scripts/check_floorplan.py`` (``GRID_VIAS``) found exactly these counts on
       both floorplans and failed with 160 planned on H0
   * - C5
     - The plan said a long route to the SRAM inputs costs only hold margin, which is backwards, and
       it named only the block's 1.0 ns transition limit for the 1.5 mm routes, while every SRAM
       address, data, enable and clock input allows 0.5952 ns in both Liberty files.
     - minor
     - The sentence is corrected (a long route spends setup margin, which is there, and adds hold
       margin), and the repeaters on the write bus (1.50 mm) and the lane addresses (1.53 mm) are
       planned for 0.595 ns at the pins.
     - Sign-off's slew check at the SRAM pins in the derivative's early sign-off and after routing.
       Not run yet
   * - C6
     - LB1 and LB4 have the same clock-pin x (669.33 um), so splitting the ten SRAM clock buffers at
       the median x leaves the two groups to the sort order.
     - minor
     - The derivative's settings name the groups, LB0, LB1, LB3, H0, H2 and LB2, LB4, LB5, H1, H3,
       with the farthest SRAM 0.68 mm and 0.86 mm from its group buffer.
     - The clock tree stage of all three floorplans ran with the named groups, and ``clock_report`` ran
       on the global routes (row C9). Not yet seen to fail on a bad group
   * - C7
     - The plan gave no pin layers or spans, so the pin counts could not be checked against the edges
       nor the east pins against H1 and H3, which are flush east.
     - minor
     - Layers and spans are tabled: ``pix_`` on Metal3 over y 562.45 to 902.95, ``res_`` on Metal3
       over y 271.11 to 1,195.53, ``d2d_`` and the 136 south pins on Metal2 over x 735.57 to 1,130.67,
       ``clk_core`` at x 903.36.
     - The pin-side check for rows in ``scripts/check_floorplan.py`` passes on both floorplans and
       failed with LB3 turned; ``flow/place_pins.py`` stopped on two pins 0.48 um apart
   * - C8
     - No run was named for scan shift through every chain, the four-state simulation, reset timing or
       the base's unchanged results.
     - minor
     - The specification names them: own checks ``scan_shift_sim``, ``four_state_sim``,
       ``reset_clear_timing``, ``clock_report`` and ``hold_share`` in the derivative's sign-off. The
       base's own check ``layout_digests`` against release 1.0.1's digests served until release 1.1.2,
       whose base is a new layout.
     - Those own checks in the derivative's sign-off. Not run yet
   * - C9
     - The layout runs found that the placer spreads most units over several of the regions that the
       line-buffer rows separate, and that the tree builder then put branch points on those rows and
       moved them to the nearest free row. On floorplan 2's global routes the window registers' branch
       ran from its gate in the channel to the north band and back, and ``clk_core`` skew was 0.945 ns.
     - serious
     - A clock tree per region (``CLOCK_REGIONS``): each branch with sinks in more than one region gets
       a root buffer and one buffer per region, the tree builder works below each, and the balance step
       balances the regions' trees.
     - ``clock_report`` on the tree database with the global routes' parasitics: 0.945 ns on floorplan 2,
       0.458 ns on floorplan 3 (``runs/compact_route.rst``). Sign-off's own ``clock_report`` on the
       routed layout is in the derivative's sign-off
   * - C10
     - In the derivative's rows the global-route stage's hold steps did not finish: each SRAM delay cell
       at a line-buffer pin legalized the whole block (two minutes a cell), and hold repair on the
       routes rerouted the nets around every cell it added (no pass done after 22 minutes).
     - moderate
     - The SRAM delay cells start 41 um out from the macro, past the halo (``SRAM_HOLD_REACH``), and hold
       repair times the nets on the routes' parasitics read back from a file
       (``HOLD_REPAIR_PARASITICS``). Both settings keep the grade as it was.
     - Floorplans 2 and 3 through the global-route stage, 17 and 19 minutes at 6 threads; the grade's
       global-route, routed and post-route databases byte for byte those of its run of record
   * - C11
     - The global-route stage's hold cells crowded the south pin stretch, and their legalization pushed
       the buffer of ``s_axi_wstrb[1]`` from 12.9 to 64.0 um from its pin, over the 50 um that the
       models' lumped port net allows, so the post-route stage stopped on its port-net check.
     - moderate
     - Port buffers are fixed in place from the clock tree on (``PORT_BUFFERS_FIRM``); the grade keeps
       its default.
     - Floorplan 3's flow with the setting, started from placement; not finished
