Partition clock enables in reset
================================

The top's whole sign-off on the frozen RTL (7d58f12) failed the gate-level
simulation in all 22 cases, from every random start state:

.. code-block:: text

   FAIL  gatesim      0 of 22 items passed
         fail synth/test=bist,seed=1: fails from seed1 (BIST fail bit set)
         fail final/test=decisions,seed=1: fails from seed2, seed3 (wrong partition reports)

Cause
-----

In those runs the partitions are simulated as RTL inside the top's netlist.
``ppmd_power_control`` cleared every ``clk_en`` bit in reset, so each
partition's root gate was closed while the core reset was asserted. A
partition whose reset synchronizer started at 0 saw neither a clock edge nor
a falling reset edge, and its registers kept their random start values. In
silicon the asynchronous clear is a level and resets them, but any register
that is cleared on a clock edge would keep its value there too.

Fix
---

``clk_en`` now resets to all ones, so every root gate is open while the core
reset is asserted. After release the power control closes each gate once the
spine is quiet, as it did before, because the arbiter is idle. The
specification's reset section and the partition port table say so.

R2 (root-gate deadlock) is untouched: ``clk_en`` still comes from an
ungated top register, and its terms outside reset are the same. The
``decisions`` run (lock, loss of lock, second lock) and the ``bist`` run
pass. The idle power run measures a window long after reset, so its figure
does not move.

Result
------

``signoff run --only gatesim`` on the top laid out from the changed RTL (the
link FIFO reset levels, the scan order and the BIST engine gate of the same
series were in it too), out folder ``build/sig_gsim1``:

.. code-block:: text

   pass synth/test=workload,seed=1 passes from seed1, seed2, seed3, ones
   ...
   pass final/test=restarts,seed=1 passes from seed1, seed2, seed3, ones
   FAIL  gatesim      22 of 23 items passed, 154 s
         fail pending/*: nothing fails under the pending row ppmd_chip:gatesim: remove the row

.. list-table::
   :header-rows: 1

   * - Netlist
     - Before
     - After
   * - Synthesized top, 11 runs from 3 random starts and all ones
     - 0 of 11
     - 11 of 11
   * - Final top, the same
     - 0 of 11
     - 11 of 11

The pending row was removed. The partition's own gate-level simulation is
judged in its sign-off run.
