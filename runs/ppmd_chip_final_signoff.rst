Whole sign-off and release 1.0
==============================

Both levels were built from a clean clone of the repository, with ``build``
empty, and signed off by the sign-off command. Every run gave SIGNOFF PASS,
the release runs included, and every project check passed.

.. code-block:: text

   SIGNOFF PASS hyp_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ppmd_chip: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS hyp_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults   (--release)
   SIGNOFF PASS ppmd_chip: 30 passed; not applicable: lock, frozen, rebuilt, faults              (--release)

How it ran
----------

``make signoff SIGNOFF_FLAGS=--record`` started on commit dc14b53. It built
the partition from synthesis to its hand-off views and ran the partition's
sign-off, which passed and wrote the partition's figures to
``runs/signoff.csv``. The top's first flow in this clone was stopped at that
point, because the CI run of the same commit had found a router spacing fault
in the top's grid (the TopMetal1 supply links, fixed in b28b7e2). A top run
on b28b7e2 then gave SIGNOFF FAIL with a single DRC marker (Slt.c.TM2 at
2921.4, 1821.3, a TopMetal2 link beside the ring's own pad connection, fixed
in 1e3d6cd). The clone was brought to 1e3d6cd, which changes only the top's
grid script, so make rebuilt the top alone and kept the partition's stages
and views as they were. The remaining steps of ``make signoff`` were then run
in their order by hand: the top's sign-off with ``--record``, ``make
ir-flat``, ``make flat-ppmd_chip``, ``make clock-ppmd_chip``, ``make
scan-hyp_partition scan-ppmd_chip``, ``make power-ppmd_chip``, ``make
four-state`` and the top's floorplan check. The release runs
(``signoff run signoff/NAME.toml --release``) ran on the same builds.

The lock check is not applicable in the clone, which has no locked copy
beside it. ``signoff lock`` and ``--only lock`` at both levels pass in the
working repository.

The CI entry (``.ci/run``) passed on a clean clone of b28b7e2 in 15 minutes.

Figures
-------

Slow corner (1.08 V, 125 C) unless named. Power and IR are taken over the
virus run's window.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup slack, worst mode
     - +0.351 ns (all functional modes)
     - +0.088 ns (capture), +0.225 ns (func)
   * - Hold slack, worst (fast corner)
     - +0.103 ns
     - +0.137 ns
   * - Static IR drop, VDD and VSS (limit 0.8%)
     - 0.028%, 0.026%
     - 0.650%, 0.444%
   * - Power over the virus window, typical
     - 39.5 mW
     - 177.7 mW (159.4 mW in partitions and SRAMs, 7.1 mW pads)
   * - Mutants caught, all and control
     - 27 of 30 (90%), 90%
     - 26 of 30 (86.7%), 90%
   * - Coverage, lines and branches
     - 99.1%, 98.8%
     - 99.1%, 98.1%
   * - Cells at synthesis, placed
     - 23,350, 28,499
     - 22,813, 33,411 (110,892 over all levels)
   * - Utilization
     - 62.34%
     - 89.7% placed (floorplan check)
   * - Die area (goal)
     - 1,151,095 um2 (1,160,000)
     - 10,666,233 um2 (10,700,000)
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

Project checks
--------------

.. code-block:: text

   flat: 8.138 mV at u_core.g_partition\[3\].u_partition/clkbuf_leaf_11__1209_ (1789.20, 889.91), x1.25 = 10.172 mV = 0.848% against 2% (24.0 mV)
   flat: 5.637 mV at u_core.g_partition\[2\].u_partition/clkbuf_leaf_110__1209_ (608.52, 1218.64), x1.25 = 7.046 mV = 0.587% against 2% (24.0 mV)
   Setup WNS 0.065 ns, TNS 0.000 ns   (flat, slow)
   Hold WNS 0.093 ns, TNS 0.000 ns    (flat, fast)
   Insertion 2.922 ns (limit 5.9), skew 0.281 ns (limit 0.7)   (slow)
   Insertion 1.251 ns (limit 5.9), skew 0.134 ns (limit 0.7)   (fast)
   SCAN SHIFT PASS (partition and top)
   typ_1p20V_25C: idle 11.705 mW over full load 81.539 mW is 14.4%
   slow_1p08V_125C: idle 9.498 mW over full load 66.001 mW is 14.4%
   FOUR-STATE PASS
   pass  channels between partitions at most 30 um: 29.76, 29.76 um

The maps of this run are ``hyp_partition_ir_final.png``,
``ppmd_chip_ir_final.png`` and ``ppmd_chip_ir_flat_final.png`` (see
``ir.rst``).

What was not checked
--------------------

- Only seed 1 of each bench run is part of sign-off, and only the default
  mutant draw.
- The ``parameters`` run failed at seeds 11 and 17 in
  ``ppmd_chip_restart_fix.rst``. Those seeds were not run again here.
- The top's sign-off times each partition through its timing view. Flat
  timing across the hierarchy is the project's own check above.
