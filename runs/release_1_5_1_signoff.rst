Whole sign-off and release 1.5.1
================================

Release 1.5.1 lays out the top of release 1.5 again. Its RTL is that of
release 1.5 (``runs/release_1_5_signoff.rst``), and so is the partition's
layout, whose final DEF and GDS digests equal those of releases 1.5 and
1.3.2 (``layout_digests_1_5_1.txt``). Three things changed:

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Record
   * - The top's setup repair after the clock tree leaves ends that miss by
       up to 0.07 ns to the global route (``cts_setup_options`` in the top's
       setup)
     - In 1.5 that repair buffered 2,531 nets of paths that met, and the top
       placed 32,808 cells against its goal of 30,672
     - below, The top's goal
   * - The bench's polled BIST_STATUS runs place a capture at a stepped
       offset after the end of each run and step through every set of held
       status bits
     - The status-crossing fault of 1.4 was caught only where the polls
       happened to land (5 of 48 runs, never the named capture)
     - ``runs/bench_crossings.rst``
   * - The first memory test of ``restarts`` is timed from the dwell
       report's length, and ``make ci`` runs ``make bench-lanes``
     - At two lanes the request missed the window where a report still had
       100 bytes to go, so ``restarts`` failed its own scenario check
     - ``runs/bench_lanes.rst``
   * - ``make gatesim-seeds`` stops a run after 900 s, not 300 s
     - A ``parameters`` run on the routed netlists now takes about 400 s
     - below, Project checks

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``make signoff`` steps with ``SIGNOFF_FLAGS=--record
       SIGNOFF_JOBS=8``, clean clone beside the lock: the partition's
       layout and run, the top's build, the top's run
     - 15ca637
     - SIGNOFF PASS ``hyp_partition`` (29). SIGNOFF OPEN ``ppmd_chip``: 29
       passed, ``goals`` open on ``placed_cells``, 30,730 against 30,672
   * - ``make signoff-checks GATESIM_JOBS=7``, same clone, beside the
       release runs
     - 15ca637
     - every check passed (below)
   * - ``--release``, ``ppmd_chip``, same clone
     - 15ca637
     - SIGNOFF FAIL: 30 passed, ``record`` among them (22 of 22 figures
       within reach of the renewed ``runs/signoff.csv``), ``goals`` failed
       on ``placed_cells`` alone
   * - ``--release``, ``hyp_partition``, same clone
     - 15ca637
     - SIGNOFF PASS, 30 passed
   * - ``make regress REGRESS_JOBS=5``
     - f860e6d (bench and RTL as in 15ca637)
     - 2,312 of 2,312 passed in 927 s
   * - ``make bench-lanes LANES_JOBS=2``
     - f860e6d
     - 14 of 14 at two lanes and 14 of 14 at five
   * - ``make probes``
     - f860e6d
     - ``bist``, ``idle`` and ``resets`` passed
   * - ``make ci`` (``.ci/run`` with an empty home), clean clone
     - 15ca637
     - passed in 1,361 s, beside the partition's release run
   * - ``make ci``, clean clone of the README commit after the records
     - 3699677
     - passed in 1,457 s

The sign-off runs took 26 minutes for the partition and 64 for the top
(its ``drc`` check alone 64), and the top's release run 73 minutes beside the
checks.

Project checks
--------------

``make signoff-checks`` on the clone:

.. code-block:: text

   PASS  flat drop within 2% of 1.2 V on VDD and VSS at 1.25 times the workload's power
   PASS  flat timing at slow_1p08V_125C      (setup +0.072 ns, hold +0.169 ns)
   PASS  flat timing at fast_1p32V_m40C      (setup +2.314 ns, hold +0.054 ns)
   PASS  clock tree at slow_1p08V_125C       (insertion 3.091 ns, skew 0.266 ns)
   SCAN SHIFT PASS                           (both levels)
   PASS  scan_en bound to every test-enable pin in shift (both levels, slow and fast)
   PASS  idle cell power is 12.6% of full load at typ_1p20V_25C, limit 15%
   FOUR-STATE PASS
   bench_probes: PASS
   gatesim: 92 runs, 92 passed, 0 failed, 4536 s of runs with 7 jobs, 4538 s in all
   PASS  release goals
   147 passed, 0 failed                      (floorplan check of the top)

``make gatesim-seeds`` passed all 92 runs on the routed netlists, each
``parameters`` run in 320 to 497 s and each ``resets`` run in 74 to 116 s,
with 7 jobs beside the release runs, within the new time-out of 900 s.

The top's goal
--------------

In release 1.5 the setup repair after the clock tree began at a worst
slack of +0.056 ns, at the seed table's SRAM read into the memory test's
capture register, and buffered 2,531 nets of paths that met. The path sits
low because the tree clocks that SRAM later than in 1.4 (3.19 ns against
3.12 ns with derates at the final layout) while its capture registers come
at 2.79 ns in both; the SRAM's access time is 5.46 ns of the 6.45 ns
period. Trials on the placement of 1.5, the top's stages from the clock
tree on, one change each (C to G on the flow of fafde92 with the change
named, A and B from ``runs/release_1_5_signoff.rst``):

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Placed cells
     - Worst setup, flow's final report
   * - 1.5
     - none
     - 32,808
     - +0.11 ns
   * - A
     - setup repair after the tree on no failing ends
     - about 33,000 (unchanged at the global route)
     -
   * - B
     - no buffering in that repair
     - about 31,400 (31,665 at the global route)
     -
   * - C
     - that repair changes only cells of failing paths, each change timed
     - 31,403
     - +0.09 ns
   * - D, released
     - that repair leaves ends that miss by up to 0.07 ns to the global
       route
     - 30,730
     - +0.07 ns (sign-off +0.108 ns)
   * - E
     - D, and hold repairs aim no further than their margin
     - 30,730 (the global route's result identical to D)
     - +0.07 ns
   * - F
     - D, and hold repairs pad only ends that miss the margin
     - 30,869 (48 hold buffers at the global route, 406 at the ECO)
     - +0.08 ns
   * - G
     - D, and no hold repair after the tree
     - 30,745
     - +0.04 ns

D removes the setup repair's buffers of 1.5 (``scripts/cell_kinds.py`` on
the final layouts counts none, against 2,337 in 1.5 and 193 in 1.4), and
comes within 58 cells of the goal. The cells above 1.4 (30,390) are the
placement's fanout, slew and capacitance buffers on the RTL of 1.5 (2,220
against 2,052, by their instance names) and hold cells (1,001 against
930), of which the top's branch registers behind partitions 0 and 2 take
79 at their data inputs against none in 1.4. Repairing hold less (F, G)
moved the cells to the ECO or cost setup. The goal stays listed in ``signoff/pending``
with this figure. The cells fit: placed utilization of the band is 87.9%,
every logic cell lies within 163.5 um of a spare of every kind, and
routing, DRC and LVS pass.

Excerpts
--------

The verdicts of the partition's record and release runs and of the top's
record and release runs, then the top's goals in its record run and four
checks of its release run:

.. code-block:: text

   SIGNOFF PASS hyp_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hyp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN ppmd_chip (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
   SIGNOFF FAIL ppmd_chip (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults
   OPEN  goals        6 of 7 items passed, 0 s
           fail placed_cells: 30730 (at most 30672) [open: 30,730
   PASS  slack        90 of 90 items passed, 916 s
   PASS  mutants      2 of 2 items passed, 3407 s
   PASS  drc          3 of 3 items passed, 4385 s
   PASS  record       22 of 22 items passed, 0 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5
     - 1.5.1
   * - Top setup and hold slack (sign-off)
     - +0.130, +0.057 ns
     - +0.108, +0.057 ns
   * - Flat setup and hold slack
     - +0.113, +0.052 ns
     - +0.072, +0.054 ns
   * - Clock insertion and skew across the hierarchy (slow)
     - 3.07, 0.238 ns
     - 3.09, 0.266 ns
   * - Placed cells, top
     - 32,808
     - 30,730
   * - Cell area, top
     - 621,238 um2
     - 604,939 um2
   * - Wire length, top
     - 2,157,170 um
     - 2,254,763 um
   * - Power, virus workload
     - 172.19 mW
     - 172.18 mW
   * - Static drop, top and flat (VDD)
     - 0.636%, 0.833%
     - 0.636%, 0.833%
   * - Mutants, default draw, chip
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - Coverage of the chip, lines and branches
     - 99.31%, 99.04%
     - 99.31%, 99.04%
   * - Partition setup and hold
     - +0.425, +0.130 ns
     - +0.425, +0.130 ns
   * - Idle cell power against full load, typical and slow
     - 12.6%, 12.7%
     - 12.6%, 12.7%
   * - ``scan_en`` setup and hold in shift, top, slow and fast
     - +14.737 / +1.013 ns, +20.370 / +0.242 ns
     - +14.665 / +1.200 ns, +20.348 / +0.301 ns at 5,443 pins
   * - ``scan_en`` setup and hold in shift, partition, slow and fast
     - +15.575 / +0.448 ns, +16.822 / +0.118 ns
     - the same, at 4,817 pins

The top's worst setup path at sign-off is the seed table's SRAM read into
the memory test's capture register, +0.108 ns at slow in every mode but
shift. ``runs/signoff.csv`` was written again by the two ``--record`` runs.
