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
     - ``flow/handoff_check.tcl`` in ``make views``: each generated SDC times every port group and the
       overall slack within 1 ps of the mode's own SDC, both revisions, modes and corners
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
