Four-state reset check of the gated registers
=============================================

Release 1.2 added fourteen clock gates to the top for idle power. Their review
compared the old and new RTL only from a zero start. The four-state check now
covers every register behind every clock gate of the top and of the four
partitions, so you can see that each group leaves reset at its reset value
from an unknown start. You run it with ``make four-state``, and it takes
about 1.1 s wall.

``scripts/four_state_registers.py`` elaborates the chip RTL with Yosys and
the slang front end, with the partitions as black boxes. It finds the gates
by their kit cell and lists the registers whose clock pin each gated clock
drives. It runs before each simulation on the same files, so the list
follows the RTL and its replacements and cannot go stale. A hand list in the
bench would miss a new gate. A scan of the RTL text would have to follow
generate loops and port connections by itself. The simulator can enumerate
variables through VPI, but it cannot tell which clock loads each one. In the
top, the script found 39 gates clocking 280 registers (3,428 bits), 312
ungated registers, and no gated register without an asynchronous reset:

::

   four_state_registers: 39 gates clock 280 registers (3428 bits), 312 registers ungated
     u_core.u_tracking.u_decision.u_statistics_gate   42   468   0   0
     u_core.u_tracking.u_input_gate                    2    25   0   0
     u_core.u_link_fifo.g_entry[0].u_entry_gate        1    33   0   1

The first bench run showed that the check could not fail on a gate without
its ``|| !rst_n`` term. Every gated register is reset asynchronously, and
the pad model gives the reset an edge at time 0 that clears them all. The
bench therefore forces every gated register unknown forty cycles into the
reset, after that edge. Each register must then be cleared by its gated
clock, as after a reset that starts low without an edge, which the comments
in the RTL give as the reason for opening each gate in reset. The bench then
checks each register at its own reset's release, and again on every core
cycle for 400 cycles. It also checks every gate's enable and gated clock.
An idle-then-start sequence follows, after which every register of the top
must be known. The link FIFO entries stay shut in reset and are listed in
``tests/cases/four_state/loaded.txt``. The sequence reads them in 12 cycles,
never while unknown, and writes all eight.

.. list-table::
   :header-rows: 1

   * - Input
     - Before this change
     - After
   * - Released RTL
     - PASS
     - PASS, ``31 of 39 gates open in reset``
   * - ``u_input_gate`` without ``|| !rst_n``
     - PASS
     - FAIL, ``u_tracking.input_delta ... is xxxxxx at the release of u_core.core_rst_n``
   * - The same term taken out of each of the 22 top enables that have it
     - 22 PASS
     - 21 FAIL, 1 PASS (spine branch outbound gate)
   * - ``statistics_open`` without ``|| !rst_n``
     - PASS
     - FAIL, ``gate ... u_statistics_gate: enable 1, gated clock x``
   * - ``statistics_settle`` or ``input_delta`` without its reset
     - PASS
     - FAIL, ``has no asynchronous reset and is not listed``
   * - ``window`` resetting to 9
     - PASS
     - FAIL, ``resets to 0x9, the specification gives window = 8``
   * - Link FIFO ``read_valid`` without ``read_filled``
     - PASS
     - FAIL, unknown entries read, 474 faults

The copies and their logs were written to ``build/four_state_bad/``, which
is not kept. The "before" column was run with the bench and script of the
branch head on the same copies. The outbound gate of a
spine branch passes without the term, because ``clk_en`` is high in reset.
Without its term, the statistics gate's registers are still cleared, because
the simulator takes the unknown gated clock as an edge. The gate check catches
it.

Partition registers
-------------------

Release 1.3 extends the list into the partitions. The script elaborates
``hyp_partition`` once on its own and lists its registers under each of the
four instances that the top's elaboration shows. One elaboration serves all
four, because the module has no parameters. Each partition has one clock
gate, its root gate ``u_clock_gate``, and every register of the partition
except the two stages of its reset synchronizer is behind it:

::

   four_state_registers: elaborating hyp_partition for 4 instances
   four_state_registers: 43 gates clock 1532 registers (19896 bits), 320 registers ungated
     u_core.g_partition[0].u_partition.u_clock_gate                     313  4117   0   0
   429 ns: 313 gated registers checked at the release of u_core.g_partition[0].u_partition.reset_n

.. list-table::
   :header-rows: 1

   * - Count
     - Release 1.2.1
     - Release 1.3
   * - Clock gates
     - 39
     - 43
   * - Gated registers (bits)
     - 280 (3,428)
     - 1,532 (19,896)
   * - Ungated registers
     - 312
     - 320
   * - Reset domains checked at their release
     - 2
     - 6

The partition registers go through the same steps as those of the top.
They are forced unknown forty cycles into the reset, cleared by their gated
clock, and checked at the release of the partition's own reset
(``reset_n``), which comes two cycles after the core's because the
partition synchronizes the core reset again. The check on every cycle
after the release now starts for each register at its own reset's release,
so a partition register is not reported in the cycles between the two.

The force stands for a reset that is low from the start without a falling
edge, as a simulation from power-up can give. Then a register's reset
branch runs only at an edge of its clock, and a register behind a shut
gate keeps whatever it held. The force does not stand for the silicon, in
which an asynchronous reset clears a flip-flop by its level whatever the
clock does. It does not make the reset synchronizers, the top's
``clk_en`` registers or the gates' latches unknown, since these are
ungated and take the reset edge at time 0. The SRAM contents are left as
the model starts them.

.. list-table::
   :header-rows: 1

   * - Input
     - Before this change
     - After
   * - Released RTL
     - PASS
     - PASS, ``35 of 43 gates open in reset``
   * - ``hyp_partition.sv`` without ``restart <= 1'b0`` in reset
     - PASS
     - FAIL, ``u_partition.restart behind ... u_clock_gate has no asynchronous reset``, 4 faults
   * - ``ppmd_power_control.sv`` with ``clk_en`` reset to ``'0``
     - PASS
     - FAIL, ``config_addr ... is xx at the release of ...u_partition.reset_n``, 1,261 faults
   * - ``hyp_partition.sv`` with the root gate's enable ``clk_en && reset_n``
     - PASS
     - FAIL, the same 1,261 faults

The root gate's enable has no reset term inside the partition. Its term is
the reset value of ``clk_en`` in the top, so the second row removes it
there and the third shuts the gate inside the partition. In both, each
partition's 313 registers stay unknown at their release, and the four root
gates are reported as shut in reset.

Not covered
-----------

The check leaves some things out. Only the gated registers are forced
unknown, and the rest take the time-0 reset edge. The partition list comes
from one elaboration of ``hyp_partition``, so a partition instance that
differs from the module on its own (by a parameter, say) would need its own.
The partitions are released once with the core and are never reset while
the core runs. The loaded-before-use claim is shown for one sequence, which
neither fills the link FIFO nor resets one domain alone, and is not proved.
Scan, netlists and the timing of the gates are not checked.
