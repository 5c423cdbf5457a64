Four-state check of the TAP reset release
=========================================

The TAP's reset is released through a two-stage synchronizer on ``tck``.
The interface specification now gives the count in edges: the TAP stays in
Test-Logic-Reset at the first two rising edges of ``tck`` after ``trst_n``
rises, whatever TMS is, and follows TMS from the third. ``tdo`` is driven
only in Shift-IR and Shift-DR. Mutant 31 of the third draw holds the first
stage of the synchronizer at 1, so its TAP follows TMS from the second edge.
It survived because no run could see the difference at the pads. The
testbench has two states and cannot tell an undriven ``tdo`` from a driven
one, so the check for it is in the four-state run (``make four-state``).

After the start sequence, the four-state bench pulses ``trst_n`` low for two
``tck`` periods and releases it after a falling edge, twice. The core keeps
running, and nothing but the TAP is reset.

.. list-table::
   :header-rows: 1

   * - Step
     - TMS at rising edges 1, 2, ... after the release
     - Specified TAP
     - TAP that follows TMS one edge early
   * - Ignored edges
     - 0, 0, 1, 0, 0 and eight more 0, then an IDCODE read
     - Test-Logic-Reset up to edge 3, then Run-Test/Idle. ``tdo`` stays
       undriven, and IDCODE reads 0x0A5D0001.
     - Shift-DR at edge 5, and ``tdo`` is driven from the falling edge
       that follows
   * - Third edge
     - 1, 1, 0, then an IDCODE read
     - Run-Test/Idle at edge 3, and IDCODE reads 0x0A5D0001
     - The same, because TMS 1 keeps it in Test-Logic-Reset

The TMS 0 at edges 1 and 2 also takes a TAP that follows TMS from the first
edge, as a strict reading of IEEE 1149.1 would have it, into Shift-DR. A TAP
that ignores the third edge as well is still in Test-Logic-Reset after the
1, 1, 0, so it never reaches Shift-DR and its IDCODE read gives
``zzzzzzzz``. The IDCODE read goes from Run-Test/Idle through Select-DR-Scan
and Capture-DR, shifts 32 bits and returns through Update-DR. ``tdo`` is
sampled at every rising edge, and from the first check in reset to the end
of the run any change of ``tdo`` to a driven value fails the check, except
while IDCODE is shifted out. The run prints:

::

   4112 ns: releasing trst_n with TMS 0, 0, 1, 0, 0 and 8 more 0
   9500 ns: IDCODE 0a5d0001 after the ignored edges
   9500 ns: releasing trst_n with TMS 1, 1, 0
   13900 ns: IDCODE 0a5d0001 from the third edge
   14100 ns: checking the control outputs after the TAP reads
   FOUR-STATE PASS

Each copy of ``rtl/ppmd_reset_sync.sv`` below was passed to
``scripts/four_state.sh`` as a replacement. That module serves every reset
synchronizer of the chip (core, link, TAP and each partition's), so a copy
changes all of them and not only the TAP's, as the mutant does.

.. list-table::
   :header-rows: 1

   * - Input
     - Before this change
     - After
   * - Released RTL
     - PASS
     - PASS
   * - ``stage1`` reset to 1 (the mutant's effect)
     - PASS
     - FAIL, ``FAULT tdo = 1 at 4900 ns, expected it undriven``, 11 faults
   * - ``stage1`` without a reset
     - FAIL, 26 gate faults
     - FAIL, the same 26 and 11 TAP faults
   * - Synchronizer bypassed (``raw_rst_n`` to the output)
     - PASS
     - FAIL, 11 TAP faults and 16 partition faults
   * - Three stages
     - PASS
     - FAIL, ``FAULT IDCODE read as zzzzzzzz from the third edge``, 3 faults

With ``stage1`` reset to 1 the core and partitions leave reset one cycle
early, which the rest of the check accepts, so only the TAP step fails.
Without a reset, the core synchronizers start unknown and the enables of 26
top gates are unknown at the release, which the check found before this
change. In the bypassed copy, the partitions leave reset with the raw pad
reset, and the bank ``read_word`` registers of all 16 lanes load unknown
SRAM data. That comes from the copy, not from the TAP. The three-stage TAP
is still in Shift-IR at the end of the run, where ``tdo`` is reported as
driven too.

The check adds 10 us of simulated time (4.1 us to 14.1 us) and, together
with the partition registers (``runs/four_state_gated_registers.rst``),
about 0.4 s of wall time (0.7 s to 1.1 s).

The sign-off command's mutant runs use the two-state testbench, not this
check, so mutant 31 still counts as a survivor of the third draw there. The
first release of ``trst_n`` after power-up is made with TMS held at 1 and
is not counted in edges. A release at a rising edge of ``tck`` or with
``tck`` stopped, the other instructions and the netlists are not checked
here.
