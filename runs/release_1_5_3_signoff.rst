Whole sign-off and release 1.5.3
================================

Release 1.5.3 signs off the design of release 1.5.2 with a better bench.
Its RTL, constraints and flow are those of release 1.5.2 (d8e9146), and the
final DEF and GDS of both levels equal release 1.5.2's
(``make layout-digests LAYOUT_REFERENCE=runs/layout_digests_1_5_2.txt``:
4 digests equal). What changed:

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Record
   * - ``resets`` ends with two overlapping core resets: the second, a short
       ``rst_n`` pulse during the link's recovery from the first, swept at
       ``ev_clk`` 10, 20 and 40 ns. The status frame must count one time
       break (e880098)
     - The top's default mutant draw caught 25 of 30 against its bar of 26.
       Its mutant 28, the bypass of the link FIFO's reset synchronizer in
       ``ev_clk`` with ``test_mode`` stuck at 1, had been taken for one that
       changes no output at the pads. A formal trace on the link FIFO
       showed that it does, after a second short core reset, and the case
       catches it
     - ``runs/bench_double_reset.rst``
   * - ``make mutant-trace`` (3b346fe)
     - The formal search for that difference, with a proof that two copies
       of the RTL stay equal
     - ``runs/bench_double_reset.rst``, Formal trace
   * - ``signoff/pending`` is empty (aad7922)
     - The command reported the mutant row as one under which nothing fails
     - below, Runs

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``signoff run signoff/ppmd_chip.toml --only mutants,bench,coverage``
       and the same for ``hyp_partition``, in the working tree
     - ef8ec4a
     - chip: bench and coverage passed; mutants 26 of 30 and 16 of 20,
       mutant 28 caught by ``test=resets,seed=1``; the pending row reported
       as one under which nothing fails. Partition: 28 of 30 and 18 of 20,
       bench and coverage passed
   * - ``make regress REGRESS_JOBS=4``
     - ef8ec4a
     - 2,312 of 2,312 passed in 1,435 s (``runs/regress.rst``)
   * - ``make handoff-hyp_partition check-hyp_partition`` and ``make
       signoff-builds``, clean clone beside the lock, with the build folder
       of release 1.5.2's clone copied in (its stamps follow file contents,
       so no layout stage ran again)
     - aad7922
     - passed; the top's GDS was streamed again, because the stage's
       command names the clone's path; both levels' DEF and GDS digests
       equal release 1.5.2's
   * - ``signoff run signoff/hyp_partition.toml --record -j 6``
     - aad7922
     - SIGNOFF PASS, 29 passed, in 46 minutes, beside ``make ci``
   * - ``signoff run signoff/ppmd_chip.toml --record -j 6``, after the
       partition's run
     - aad7922
     - SIGNOFF PASS, 30 passed, in 61 minutes. ``mutants`` caught 26 of 30
       (25 runs fail, mutant 9 hangs in ``restarts``) and 16 of 20;
       ``goals`` passed 7 of 7
   * - ``--release``, ``hyp_partition``, same clone, beside the top's run
     - aad7922
     - SIGNOFF PASS, 30 passed, ``record`` 22 of 22
   * - ``--release``, ``ppmd_chip``, same clone
     - aad7922
     - SIGNOFF PASS, 31 passed, ``record`` 22 of 22, in 53 minutes;
       ``mutants`` 26 of 30 and 16 of 20 as in the record run
   * - The steps of ``make signoff-checks`` but ``make gatesim-seeds``, and
       the floorplan check, on the same clone
     - aad7922
     - every check passed, with the figures of release 1.5.2: flat drop
       0.833% (VDD) and 0.582% (VSS); flat setup +0.111 ns (slow) and hold
       +0.072 ns (fast); insertion 3.270 ns and skew 0.276 ns (slow); scan
       shift and the ``scan_en`` bound at both levels; idle cell power 12.6%
       (typical) and 12.7% (slow); four-state; probe runs; release goals;
       floorplan check of the top 147 passed, farthest cell 164.4 um from a
       spare
   * - ``make gatesim-seeds GATESIM_JOBS=3``, beside the sign-off runs, and
       its ``resets`` seeds in a second run beside it (``GATESIM_SEEDS``
       with the one line ``resets 1-8 38``, ``GATESIM_JOBS=2``), for an early
       result on the changed run
     - aad7922
     - 92 of 92 passed, 9,327 s of runs with 3 jobs (a ``parameters`` run
       took 285 to 434 s); the second run 18 of 18, 823 s of runs
   * - ``make ci`` (``.ci/run``), clean clone, beside the partition's run
     - aad7922
     - passed in 1,691 s
   * - ``make bench-lanes``
     - e880098 (bench as in aad7922)
     - 14 of 14 at two lanes and 14 of 14 at five (and again inside
       ``make ci``)

Figures
-------

The figures of every level equal release 1.5.2's, as the layouts do, and
``runs/signoff.csv`` is unchanged. Only the top's mutant figure moved: 26 of
30 in the default draw, against 25 of 30 in 1.5.2's run B.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5.3
   * - Top setup and hold slack (sign-off)
     - +0.152, +0.079 ns
   * - Flat setup and hold slack
     - +0.111, +0.072 ns
   * - Clock insertion and skew across the hierarchy (slow)
     - 3.27, 0.276 ns
   * - Power, virus workload
     - 172.92 mW
   * - Static drop, top (sign-off) and flat (VDD)
     - 0.637%, 0.833%
   * - Mutants, default draw, chip and partition
     - 26 of 30 and 16 of 20; 28 of 30 and 18 of 20
   * - Partition setup and hold
     - +0.425, +0.130 ns

Excerpts
--------

The verdicts of the partition's record and release runs and of the top's
record and release runs, then checks of the top's record run:

.. code-block:: text

   SIGNOFF PASS hyp_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hyp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ppmd_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS ppmd_chip: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  slack        90 of 90 items passed, 726 s
   PASS  power        5 of 5 items passed, 834 s
   PASS  ir           2 of 2 items passed, 1020 s
   PASS  lvs          26 of 26 items passed, 1480 s
   PASS  mutants      2 of 2 items passed, 3406 s
   PASS  drc          3 of 3 items passed, 3635 s
   PASS  goals        7 of 7 items passed, 0 s

In ``mutants/mutants.csv`` of both top runs, mutant 28 is caught by
``test=resets,seed=1``, and mutants 9 and 96 hang in ``restarts``, which the
command counts as caught.
