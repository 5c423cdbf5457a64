Equivalence of the routed netlists
==================================

Each level's routed netlist (``build/LEVEL/final.v``) is proved equal to its
RTL by ``make equiv-LEVEL``. The partition is proved alone. The top is proved
with each partition as a box compared at its pins, and with the four
SRAMs, the three-state ``tdo`` pad and the supply pads as boxes as well. Both
jobs hold ``scan_en`` and ``test_mode`` at 0, take ``scan_out`` off the
reference and off a copy of the netlist, and give the checker the inner
stages and hints of the synthesis run that made the netlist. The setup is
described in ``tools/README.rst``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Result
     - Time
   * - ``hyp_partition``
     - routed, 07:40 build
     - equivalent (exit 0)
     - 6 s
   * - ``ppmd_chip``
     - routed, 07:57 build
     - equivalent (exit 0)
     - 8 s
   * - ``hyp_partition``
     - routed, one ``nand2`` changed to ``nor2``
     - not equivalent (exit 1), the changed cell named as suspect
     - 19 s
   * - ``ppmd_chip``
     - routed, one ``nand2`` changed to ``nor2``
     - not equivalent (exit 1)
     - 18 s

The top's pass line reads::

  Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants:
  scan_en=0, test_mode=0; the golden powers up in whatever state serves;
  golden_x: dont_care (an x in the golden may be any value);
  control_rule: off (glitches on clocks and resets are not looked for);
  clock_gates: as_enables ...

What failed first
-----------------

The first job on the top ended with 10,784 registers without a partner and
differences at ``out_clk``, ``out_valid``, ``out_sof`` and ``out_data``. A
rerun on the same netlist narrowed the cause to four faults of the job, none
of the design.

.. list-table::
   :header-rows: 1

   * - Cause
     - Seen as
     - Fix
   * - The checker takes every pad cell for a box, so the held ``scan_en``
       and ``test_mode`` and all three clocks stopped at the pad ring
     - 5,122 points differ, every scan flop free, the output link among them
     - The pads are read as models written from the IO library
   * - The synthesis stages name the partition and the pads but define
       neither
     - "ladder left out", the stages unused
     - The box and pad definitions are appended to a copy of each stage
   * - The RTL reads ``histogram`` past its 31 entries
       (``ppmd_symbol_decision.sv`` line 239), which gives x
     - Histogram entries and slot counts of the symbol decision differ
     - ``golden_x: dont_care`` for the top
   * - The old stitching fed each partition chain from top flops
     - The partitions' ``scan_in`` pins differ
     - The layout's scan step now enters each partition chain straight from
       its pad, as the RTL does

The divided output clock was first suspected. The checker accepts only top
inputs as clocks, so neither the divided clock nor ``out_clk`` can be listed.
Once the pads were read as logic, the divider, the clock multiplexer and the
port registers are compared as they stand, and ``out_clk`` is compared as an
output. A netlist with one port register moved from the divided clock to
``clk`` did not pass. It ended undecided (exit 2) after 451 s, which fails,
but slowly.

What stays unchecked
--------------------

The proofs cover the functional mode only. The scan path, the reset
bypass and the test clock of the output link (``test_mode`` at 1) are left
to the scan shift simulation. Glitches on clocks and resets are not checked,
because the control rule is off. Where the top's RTL gives x, the netlist
may hold any value.
