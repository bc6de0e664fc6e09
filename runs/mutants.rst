Mutants
=======

Runs of ``signoff run signoff/sat_engine.toml --only lock,design,bench,coverage,mutants`` on the RTL,
default draw. Bench and coverage pass in every run below.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - all modules
     - control logic
     - change
   * - first
     - 3fc963c
     - 22 of 30 (73%)
     - passed
     - first complete testbench
   * - second
     - 6cce891
     - 24 of 30 (80%)
     - 18 of 20
     - every byte strobe on every register; BLEND bit patterns against die-to-die values
   * - third
     - 6cce891, patience 12
     - 24 of 30 (80%)
     - 18 of 20
     - longer proof time, to see whether the equivalent survivors get proved and redrawn; they
       did not
   * - fourth
     - 8a2f5c1
     - 25 of 30 (83%)
     - 19 of 20
     - a frame that runs between the clears of bank 0 and bank 1 after a core reset; its sweep
       must wait for the clear and then complete
   * - fifth
     - ca690b6
     - 26 of 30 (87%)
     - 19 of 20
     - no bench change; ``x_product[4]`` was proved equivalent this time and its replacement was
       caught
   * - sixth
     - 0f6789c
     - 27 of 30 (90%)
     - 19 of 20
     - the long frame at the end of the ``bins`` run catches ``target_odd[21]``

The bar is 26 of 30. The sixth run was repeated with the mutants row removed from signoff/pending,
and the check passed with the same figures and the same survivors (318 s at two threads). The
second run caught two survivors of the first with better stimulus: bit 7
of ``PITCH_X`` in the strobe merge (the old case wrote ``PITCH_X`` without byte 0 only when the
result clamped) and bit 4 of the working ``BLEND[1]`` (no case had that bit set against a
die-to-die value).

Survivors
---------

In the sixth run three survivors remain in the draw over all modules, and none of them changes an
output for any input. They are listed below with the earlier ones. ``x_product[4]`` survived the
fourth run and was proved equivalent in the fifth and sixth, so whether it counts depends on the
proof finishing in its time. The 26 of the fifth run therefore met the bar only through that proof,
and the sixth run has one mutant to spare. The ``sof_pin`` mutant belongs to the earlier draws,
since the draw moves slightly as the RTL text changes. The design is never changed to remove a
mutant, so the RTL stays as it is.

``u_pixel_input.sof_pin`` never reset
  It differs from the reset flop only when a ``pix_sof`` beat arrives in the last reset cycle, and
  then only for one cycle, in which ``valid_pin`` is still 0. Every use of ``sof_pin`` is gated by
  the valid flop, directly or through a register that loads only on a beat. The ``core_reset`` case
  drives exactly this situation and the mutant passes it.

``x_product[4]`` stuck at 1 (pitch interpolator)
  The low byte of the rounding sum is 0x80 plus the product's low byte, and the subtracted term's
  low byte is 0, so the carry into bit 8 is product bit 7 alone. Bits 0 to 6 of the product never
  reach the reference; an exhaustive check over all 2^16 products agrees.

``issue_read`` stuck at 1 (histogram lane 2)
  Port A of the two-port macro only reads, so an extra read changes only ``A_DOUT``. The H3 stage
  always holds the read data of its own H1 read, because a later read changes ``A_DOUT`` only after
  the edge that captures it.

Reference for a segment without a die-to-die value (bit 3 of the constant)
  Without a die-to-die value the blend weight is 256, and the result is reference + ((256 (auto -
  reference) + 128) >>> 8), which is auto for any reference. An exhaustive check over every auto
  value the sweep can form (-256 to 3,838) with references 0 and 8 agrees.

Segment register not cleared on load (threshold sweep)
  The segment counter is reset to 0 and wraps to 0 after segment 7, and a load only happens in the
  idle state, so the segment is already 0 whenever a load arrives.

``target_odd[21]`` stuck at 0 (threshold sweep)
  Caught since the sixth run (see below). Before that it survived, because no case had a segment
  total near 2^21.

Control-logic survivors (the control bar passes)
  The bin-0 test stuck at 1 in ``bin_found`` changes no output, because the running sum only grows
  within a segment while its target is fixed. ``init_busy`` ignored by the sweep's issue gate was a
  survivor of the first three runs: a frame that runs between about 260 and 500 cycles after a core
  reset is counted into bank 0, and in the mutant its sweep's reads are swallowed by the clear of
  bank 1 and the sweep never ends. The ``core_reset`` case now drives that frame and reads
  ``STATUS`` after it (expected 0x00FF1C00; the mutant gave 0x00000A00), which catches it. In the
  fourth run ``start`` stuck at 1 in the shared multiplier survived with an empty proof log; an
  earlier run had proved the same mutant equivalent and redrawn it.

The long frame
--------------

The sweep's target is (total x ``PCT``) >> 16, so bit 21 is set only when one segment counts at
least 2,097,185 compared pixels in one frame (with ``PCT`` 0xFFFF). The ``bins`` run now ends with
such a frame. It runs at a pitch of 4.0 by 1.0 and repeats a four-pixel cell pattern in which
every pixel lies in segment 7, so all differences are 0 except at 64 defects of magnitude 90 in
row 1. The frame has 1,026 rows of 2,048 pixels (525,312 beats), and 1,023 identical rows are
held once in the case files as a ``REPEAT`` block. The testbench checks every pass of the block
against its one set of expected beats.

Segment 7 then counts 2,101,244 pixels, 2,101,180 of them in bin 0, and its target is 2,101,211.
The sweep reports bin 25, which gives a threshold of 80. With bit 21 of the target lost, the target
becomes 4,059 and the search ends in bin 0, which gives a threshold of 0. A short frame after the
long one takes the new threshold and carries four defects of magnitude 45, and the gap after it
reads ``THR_CURRENT[7]``. In the sixth run the mutant gave four flagged defects and this read::

    MISMATCH cycle 540535 (540521 after reset) beat 8517 (input cycle 540525): expected marks 0000 data 7003801c00e2d, actual marks 0000 data 7003801c01e2d
    ERROR cycle 541130 (541116 after reset): read 0x25c (command 8803): rdata 0x00000000 rresp 00, expected 0x00000050 mask 0xffffffff rresp 00
    BENCH FAIL 5 errors

The frame is part of a release bench run, so no ``[[extra_bench]]`` entry is used. We timed each
run with the binaries that the sign-off built, before (ca690b6) and after (0f6789c), and took the
best of three on the shared machine (load 4 to 8 on 15 cores). The earlier estimate of 12 s for
``bins`` on a mutant build was too high.

.. list-table::
   :header-rows: 1

   * - build
     - ``bins`` before
     - all twelve before
     - ``bins`` after
     - all twelve after
   * - RTL, plain (bench, coverage)
     - 0.16 s
     - 1.51 s
     - 1.39 s
     - 2.81 s
   * - RTL, mutant build, no mutant on
     - 0.13 s
     - 1.93 s
     - 2.15 s
     - 4.04 s
   * - RTL, mutant build, survivor ``issue_read`` on
     - 0.31 s
     - 3.46 s
     - 4.78 s
     - 7.81 s
   * - synthesized netlist (gatesim), one start
     - 0.38 s
     - 6.19 s
     - 12.96 s
     - 17.98 s

Every figure is inside the 40 s budget, the gate-level one with the least room. The time per run
varies with the machine's load, and the slowest ``bins`` run we saw on the plain build took 3.06 s
(bench check of 0f6789c, 4.03 s for all twelve). The sign-off's CPU limit for ``bins`` on the
mutant build rose from 10 s to 21 s. The whole mutants check took 280 s at two threads, against
303 s before, because a mutant is mostly caught by the shortest run (``ctrl_reset`` caught 33 of
the 52 in the sixth run) and only survivors and late catches reach ``bins``. Gatesim ran on the
synthesized netlist of the main build alone, since the final netlist was not built. It passed every
run from all four starts, and each start's ``bins`` run took 13.6 to 15.1 s there. The gate-level
figures before the change come from the same binary on the earlier cases, which hold no
``REPEAT`` block.

Two gaps remain. Only the odd segments' target reaches bit 21, and no case reaches bit 22 of
either target or bit 21 of the even one, so a mutant drawn there would survive. The long frame is
a flat cell pattern with a few defects and exercises nothing of the datapath beyond counting.
