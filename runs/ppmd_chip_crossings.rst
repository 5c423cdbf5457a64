Crossings at the top
====================

The top's whole sign-off on the frozen RTL (7d58f12) failed the crossings
check in the func, capture and bist modes:

.. code-block:: text

   fail unlisted/func: 268 crossings with no [[crossing]] entry:
        u_core.u_core_reset.stage2 (clk) to u_core.u_link_fifo.u_read_reset_in_ev.stage2 (ev_clk),
        u_core.u_link_fifo.g_entry[7].entry[9] (ev_clk) to u_core.u_event_fifo.word[9] (clk),
        u_core.u_link_reset.stage2 (ev_clk) to u_core.u_link_fifo.u_write_reset_in_clk.stage2 (clk)
   fail reset/rst_n: ev_rst_n to u_core.u_event_fifo.break_count: stage 1 of 2
        (u_core.u_event_fifo.break_count) must feed one flip-flop of its own clock
        and nothing else ... and 3629 more

Causes
------

Four faults lay behind these items.

1. The link FIFO entries are read into the event FIFO's word register under
   the synchronized Gray write pointer. They are held data, but had no entry.
2. Each side's reset reached the other clock as a level through a
   ``ppmd_reset_sync``, whose clear was the other side's already synchronized
   reset. A register output was then the raw reset of a second chain.
3. Synthesis merged the reset synchronizer's test bypass
   (``test_mode ? raw_rst_n : stage2``) with the logic around it. The
   netlist drove ``link_rst_n`` from an ``a21o`` whose inputs held the raw
   ``ev_rst_n`` next to ``stage2``, so the case analysis on ``test_mode``
   could not cut the raw reset off. Every register on ``link_rst_n`` and on
   the reset level then counted as a first synchronizer stage
   (``read_gray_delay``, ``commit_ptr``, ``break_count`` and the gates that
   they enable).
4. Once those were gone, the last item showed: the raw ``rst_n`` reached the
   four partitions' ``rst_n`` pins, where the check cannot follow it into the
   hardened block's own synchronizer.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Fault
     - Change
   * - 1
     - A ``qualified`` entry from ``u_core.u_link_fifo.g_entry[*].entry`` to
       ``u_core.u_event_fifo.word``, behind the listed ``u_write_gray_sync``
   * - 2
     - The link FIFO takes the raw ``rst_n`` and ``ev_rst_n`` and passes each
       through a plain ``ppmd_sync`` in the other clock. These chains have no
       test bypass, because their level is read as data and drives no reset
       pin.
   * - 3
     - The bypass is an instantiated multiplexer cell (``ppmd_reset_mux``)
       inside ``ppmd_reset_sync``, which synthesis keeps whole. The SDC's
       search for the output clock multiplexer now skips these cells by name.
   * - 4
     - The top drives each partition's ``rst_n`` from ``core_rst_n``. The
       partition still synchronizes it on its ungated clock, so its reset is
       released two cycles later than before, long before any restart.

The resets run of the bench (each reset alone in mid-traffic, and an access
in the first cycle after it) passes on the changed RTL.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run (``--only crossings``)
     - Unlisted
     - Reset items failing
   * - Frozen RTL, whole sign-off
     - 268 in each of func, capture, bist
     - 3,632
   * - Fixes 1 and 2 (``build/sig_cross2``)
     - 0
     - 3,570 (fault 3)
   * - Fixes 1 to 3 (``build/sig_cross3``)
     - 0
     - 4 (fault 4)
   * - Fixes 1 to 4 (``build/sig_cross4``)
     - 0
     - 0

The last run passes all 14 items in every searched mode. The only entry of
scheme ``other`` is the test modes' reset bypass (shift and capture), which
lies on no functional path. The pending row was removed.

Equivalence after the scan order change
---------------------------------------

With each partition chain entered straight from its ``scan_in`` pad in the
RTL, the synthesized netlist and the routed netlist, the sign-off command's
equiv and rtl checks compare the partitions' inputs without exceptions.
``signoff run --only equiv,rtl`` on the top laid out from commit 612c0d7
(out folder ``build/sig_eqrtl1``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 12 s
   FAIL  rtl          7 of 8 items passed, 210 s
         fail pending/registers: nothing fails under the pending row ppmd_chip:rtl:registers: remove the row
         note: not a full proof: 96 of 16255 compare points rest on 20000 random cycles
               (u_core.u_tracking.u_multiplier.partial_high[10] ...)

The 125 undecided next states of the symbol decision are decided now, so the
random runs were not at fault: the differing partition inputs had left them
open. The two 'tool:' rows and the registers row were removed. The 96 points
that rest on random cycles are the tracking multiplier's restructured partial
products, as the command's note says.
