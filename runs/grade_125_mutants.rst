Surviving mutants of sat_engine_125
===================================

Sign-off's mutant draw on the grade's RTL catches 26 of 30 over all modules and 19 of 20 in control
logic with the locked bench, which meets the bars (26 and 14) with nothing to spare in the first. Five
mutants survive. We wrote a directed bench for them, ``tests/sat_engine_directed_tb.sv``, which runs as
an ``[[extra_bench]]`` of ``signoff/sat_engine_125.toml`` only, so the base's and the ECO's recorded
figures do not move.

The bench follows the specification, not the RTL. Over three short frames (3,457 core cycles) it
checks every result beat against a reference model and reads back the threshold registers, frame
count and status after each sweep. Its cases are a segment whose die-to-die word arrives only after the
frame (the threshold must be the automatic one alone), two words for one segment (the newer wins), a
segment with a word but no pixels (it keeps ``THR_INIT``), beats spaced so that one histogram word is
updated one to four beats apart, and the clamp at 256 with ``BLEND`` at 0 and 256.

It catches none of the five. Each of them was traced by hand and found unable to change an output
under any legal input. This is an argument, not a proof: the tool's equivalence analysis did not
finish on them.

===================================================  ==============================================
survivor                                             why no output changes
===================================================  ==============================================
lane 2 histogram, ``issue_read`` stuck at 1          only adds SRAM reads in idle and clear cycles,
                                                     whose data nothing uses then
lane 2 clock gate, ``SCE`` inverted                  in function mode the lane's clock runs freely;
                                                     the extra edges load only invalid stages
sweep, no die-to-die value gives 8 instead of 0      the weight is then 256, so 8 + (256 (auto - 8)
                                                     + 128) >> 8 equals auto over its whole range
sweep, segment not cleared on load                   a load is taken only in idle, where the segment
                                                     has already wrapped to 0 or been reset
shared multiplier, ``operand_a`` loaded every cycle  the partial products take it one cycle after
                                                     start, and starts are at least four cycles apart
===================================================  ==============================================

The directed bench was seen to fail on broken copies of the RTL: with the blend applied without a
die-to-die value (``THR_CURRENT[1] is 5, expected 20``, 2 errors), with the sweep's histogram reads
lost (5 errors), and with its own latency set to 11 (39 errors).

With the extra bench, sign-off's RTL checks of the grade give mutants 26 of 30 and 19 of 20, line
coverage 99.2% and branch coverage 98.8% (``--only design,bench,coverage,mutants`` on commit 3a6ed4b
with the bench added). Sign-off's gatesim runs only the design's own bench; the directed bench was run
by hand on the grade's trial r4 synthesis and final netlists from three random starts and from all
ones, and passed all eight runs. At a release sign-off counts only the design's own bench.
