Reset bypass, clock gates and idle power
========================================

The closure changes of commit 612c0d7 made the test bypass of every reset
synchronizer an instantiated ``sg13g2_mux2_1`` (``ppmd_reset_mux``), so that
the crossing check found no path from a raw reset past its synchronizer. A
rebuild on a new machine showed what that cost. Synthesis gates no register
whose clear comes out of a cell that the source places, and every register of
the top is cleared through the core reset's bypass. The top kept 60 inferred
clock gates over 348 bits (the spine branches), and its idle cell power rose
to 28.6% of full load.

The same rebuild found that the top's synthesis read the partition's timing
view only if an earlier target had written it. Without the view synthesis took
no enable of the top for a clock gate at all, and the routed top missed setup
by 0.86 ns. The Makefile now makes the top's synthesis wait for the view
(commit 1669a60).

Synthesis trials
----------------

Each trial synthesized the top alone with the partition's slow timing view,
and reads the count from the synthesis note on clock gates (SEQ-011).

.. list-table::
   :header-rows: 1

   * - RTL and synthesis settings
     - Clock gates
     - Gated bits
   * - RTL before 612c0d7 (commit 0f82706)
     - 482
     - 2,712
   * - Instantiated bypass cell (commit ef4ce4f)
     - 60
     - 348
   * - Same, with ``-shut_in_reset`` or ``-not_by_async_resets``
     - 60
     - 348
   * - Same, with the raw resets named as reset inputs
     - 60
     - 348
   * - Same, with instantiated cells read back as logic
     - 60
     - 348
   * - Plain multiplexer in ``ppmd_reset_mux``
     - 451
     - 2,531
   * - Plain multiplexer, module kept whole by name (commits 739cd97, 4dce1e9)
     - 451
     - 2,531

Kept whole, the module still comes out of synthesis with a consensus term
(raw reset and stage2) beside the multiplexer, so that no pulse appears while
``test_mode`` changes. The crossing check follows that term as a path from
the raw reset past the synchronizer, although case analysis holds
``test_mode``. On the first layout with the plain multiplexer it failed 13 of
14 items, with 3,570 reset endpoints, as it had before 612c0d7. The floorplan
stage therefore maps each bypass to one ``sg13g2_mux2_1``
(``flow/reset_bypass.tcl``, commit b5f3272). The cell is the same function,
and ``test_mode`` is static in every mode. The stage fails when a bypass does
not have exactly three inputs and one output, or when its raw input does not
share a source with stage2's clear.

Layout trials
-------------

Each trial rebuilt both levels from the named commit in a checkout of its
own. Power is ``make power-ppmd_chip`` (cell power, ``workload`` and ``idle``
runs, typical corner), and timing is the flow's final report at the slow
corner.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Idle over full load
     - Setup, hold (ns)
   * - ef4ce4f with 1669a60
     - instantiated bypass, partition view read
     - 28.6% (27.90 of 97.50 mW)
     - +0.01, +0.42
   * - f23fb96
     - plain bypass, 120 um clock leaves, ECO margin
     - 15.3% (12.40 of 81.28 mW)
     - -0.22, +0.41
   * - 1aa48a7
     - test-mode nets repaired, antennas, 0.3 ns margin at global route
     - 14.7% (11.90 of 80.75 mW), slow corner 14.8%
     - +0.11, +0.40
   * - bcb76f1 with b5f3272
     - bypass mapped to one multiplexer
     - not measured
     - +0.13, +0.37

With the gates back, the tracking multiplier lost 0.49 ns between the global
route's estimate and the routed extraction, and the ECO ended at -0.22 ns.
Repairing setup to a margin of 0.3 ns at global route left +0.04 ns after
routing and +0.11 ns after the ECO.

On the last trial, ``signoff run signoff/ppmd_chip.toml --only
crossings,structure,equiv,rtl,antenna,electrical,slack`` passed every item
(14 of 14 crossings), and the partition's crossings, structure, equiv and rtl
checks passed on its own layout.

Clock leaves
------------

With leaves of at most eight sinks within 60 um, most leaves of the top held
three or four sinks and the tree took 1,148 buffers. At 120 um most hold
eight, and a clock-tree stage run on the same placement built 855 buffers,
with setup +0.21 ns and hold +0.11 ns at that stage against +0.10 and +0.10.
The figures are from the clock-tree stage alone (commit 1669a60 with the
leaf span changed).

What was not checked
--------------------

- The trials were compared on one layout each. The idle figure of the final
  layout is in ``power.rst``.
- The mapped multiplexer has no consensus term, so in silicon a change of
  ``test_mode`` while a raw reset and its stage2 are both high can pulse the
  reset. The interface specification gives ``test_mode`` as a static input,
  low in mission operation, and the zero-delay simulations cannot show such
  a pulse.
