RTL lint of both levels
=======================

You run the lint with ``make lint``. It reads the whole file list of each
level from ``designs/LEVEL.json`` (13 files for ``hyp_partition``, 35 for
``ppmd_chip``), so the chip's lint elaborates the four partitions from their
RTL as well. Both levels always run, each log is kept in
``build/lint/LEVEL.log``, and the target fails if either lint exits non-zero.
Warnings do not fail it. The full commands and the lines quoted below are in
``tools/lint_excerpts.txt``.

Cause and fix
-------------

The lint used to read the kit's standard-cell, pad and SRAM models as trusted
files, and it stopped in the standard-cell model before it reached the
project's RTL. The model of the clock gate holds a sequential user primitive
(``ihp_latch``, rule SV-018), which the lint cannot build. With that model
removed, the pad models stop it next, because the team's rules refuse inout
ports and every pin of the kit's pad models is declared inout.

The cells that the RTL instantiates are now declared by their signal pins in
``tests/cases/lint/kit_cells.sv`` and read as black boxes. These are the clock
gate ``sg13g2_slgcp_1``, the clock multiplexer ``sg13g2_mux2_2``, the four
signal pad types and the four supply pad types. Each pad pin takes the
direction of its timing arc in the kit's Liberty, and supply pins are left
out. The pins were compared by hand with the kit's Verilog and Liberty. The
clock gate is named to the lint as the design's clock gate, so an open input
of it is refused (seen once on a small case with ``SCE`` left open). The SRAM
is still read from the kit's own models, which parse and are not judged.

.. list-table::
   :header-rows: 1

   * - Run
     - Exit
     - Read
     - Warnings
   * - Before, ``make lint``
     - 2
     - stopped in the kit's standard-cell model, no project file
     - none reported
   * - After, ``hyp_partition``
     - 0
     - 13 files and the kit's SRAM models
     - 1
   * - After, ``ppmd_chip``
     - 0
     - 35 files and the kit's SRAM models
     - 4
   * - After, ``make lint``
     - 0
     - both levels
     - 5 lines, at 4 places in the RTL

Bad inputs
----------

A file that the lint cannot read must fail the run. Both cases were run once
on the partition's list.

.. list-table::
   :header-rows: 1

   * - Input
     - Command
     - Result
   * - Syntax error (``tests/cases/lint/syntax_error.sv``, a missing
       semicolon)
     - ``make lint RTL_hyp_partition="<the 13 files> tests/cases/lint/syntax_error.sv"``
     - Partition lint exit 1 (SV-001 at line 10), the chip's lint still ran
       and passed, ``make lint`` exit 2
   * - Missing file (``rtl/absent.sv``)
     - ``make --eval 'lint-absent: ; $(LINT) --top hyp_partition $(RTL_hyp_partition) rtl/absent.sv' lint-absent``
     - Lint exit 3 (UTIL-001, the file cannot be read), make exit 2

Note that ``make lint`` with a missing file in a level's list never reaches
the lint, because the Makefile refuses a missing source when it is read
(exit 2). The second case therefore calls the lint command of ``tools.mk``
directly.

Warnings
--------

Every warning was read against the RTL. None of them points at a fault of
the design, so no waiver is used and each one is listed here.

.. list-table::
   :header-rows: 1

   * - Rule
     - Count
     - Example
     - Reason
   * - SV-258, a register in a clock path (BIST mode)
     - 2 places, 3 lines (the partition's place is reported in both runs)
     - ``rtl/hyp_bist.sv`` line 14 (``mode``), also
       ``rtl/ppmd_bist_engine.sv`` line 10 (``sram_bist_mode``)
     - The kit's SRAM model selects its clock between ``A_CLK`` and
       ``A_BIST_CLK`` by ``A_BIST_EN``, so the BIST mode register lies in the
       model's clock path. ``ppmd_sram`` ties both clock pins to the same
       clock, so the selected clock is the same either way. Both engines
       change the mode only with every SRAM enable held low for a cycle on
       each side, as the SRAM datasheet requires. With the SRAM read as a black box
       instead, both warnings go away.
   * - SV-258, a register in a clock path (divided clock)
     - 1
     - ``rtl/ppmd_output_link.sv`` line 30 (``divider``)
     - The output port registers run on the divided clock, which the plan
       requires for a port on a divided clock. The byte registers that they
       read (``ppmd_frame_builder.sv`` lines 213 to 223) load only while
       ``slot`` (the divider) is high, that is, at the edge where the divided
       clock falls. At its rising edge the byte is unchanged, so simulation
       and the cells capture the same value. The hold check at that edge is
       timed by sign-off.
   * - SV-276, a read that can pass the end of an array
     - 1
     - ``rtl/ppmd_symbol_decision.sv`` line 269 (line 239 before release
       1.2), ``histogram[position]`` with 31 entries and a 5-bit index
     - ``position`` is loaded only from ``total`` in ``STEP`` while
       ``total`` is below ``symbol_slots``, which has 5 bits, so
       ``position`` stays at or below 30 for any register value. The same
       reads at lines 277, 353 and 354 (247, 323 and 324 before release 1.2)
       are not reported again. The search reads at lines 353 and 354 can reach entry 31 only when
       ``symbol_slots`` is 0 (M + G of 0 or 32), which the documented ranges
       of the ``symbol`` register exclude. The chip's equivalence job already
       lets the x of this read take any value (``runs/equivalence.rst``).
   * - BASE-008, a note
     - 1 a run
     - The inputs carry no stamp of a generating tool
     - The RTL is hand-written.

Note that the ``symbol`` register takes M and G as written, while
``dwell_events``, ``verify_dwells``, ``window`` and ``frame`` bound their
values. The specification gives the ranges of M and G but not the outcome
of a write outside them. This is not a fault against the specification, and
the RTL is not changed here.

What was not checked
--------------------

- The clock gate, the clock multiplexer and the pads are black boxes, so no
  logic through them is built, and the supply pins of the pads are not
  declared. The SRAM models are read but not judged.
- The testbench files are not linted.
- The lint covers neither clock-domain crossings nor timing nor function,
  which sign-off checks.
- The reasons above were found by reading the RTL. The bench runs
  ``bist`` and ``frames`` exercise the BIST entry and exit and the output
  link, but they were not run for this record.
- Stricter settings of the lint, and its lists of x compares, start values,
  divisors and signed indexes, were run once on both levels. They found
  nothing more in the project's RTL and are not part of ``make lint``.

On the RTL of release 1.2 (commit 16f081e) ``make lint`` gives the same
five warnings at the same four places, with the line numbers above.
