Whole sign-off and release 1.1
==============================

Release 1.1 is release 1.0 with functional ECO 1 on the top's released
layout (``ppmd_chip_eco1.rst``), the bench and model fixes that the seed
regression led to (``regress.rst`` and the ``diagnosis_*.rst`` records), and
``make lint`` and ``make regress``. The partition is the same as in 1.0.

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
aec2e17, with ``build`` empty. It built and signed off the partition, then
the released top, ran the project's checks of the top, then made ECO 1 on
the top's routed layout, proved it, signed it off and checked it, and wrote
its hand-off views. Every step passed:

.. code-block:: text

   SIGNOFF PASS hyp_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ppmd_chip: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS ppmd_chip-eco1: 30 passed; not applicable: lock, rebuilt, faults, record
   signoff: every step passed

The run took 1 h 42 min on 4 threads, from 01:40 to 03:22, while the CI run
below and a regression shared the machine for its first 25 minutes.

The release runs of the sign-off command (``signoff run
signoff/NAME.toml --release``, each with its own ``--out``) then ran on the
same builds, side by side, from 03:24 to 03:54, and the record check of
each passed against ``runs/signoff.csv`` as the run had left it:

.. code-block:: text

   SIGNOFF PASS hyp_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ppmd_chip: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS ppmd_chip-eco1: 31 passed; not applicable: lock, rebuilt, faults

How it ran
----------

The steps are those of the ``signoff`` target in the ``Makefile``, in this
order: the partition's hand-off and flow gate, its sign-off, the top's
hand-off, its sign-off, ``make ir-flat``, ``make flat-ppmd_chip``, ``make
clock-ppmd_chip``, ``make scan-hyp_partition scan-ppmd_chip``, ``make
power-ppmd_chip``, ``make four-state``, the top's floorplan check, ``make
eco1-ppmd_chip gds-ppmd_chip_eco1 equiv-ppmd_chip_eco1``, the ECO's
sign-off, ``make checks-ppmd_chip_eco1`` and ``make handoff-ppmd_chip_eco1``.
No step was run by hand.

With ``--record``, the partition's and the top's sign-off left their rows of
``runs/signoff.csv`` as they were, because their figures were those of
release 1.0. The ECO's sign-off added the 20 rows of ``ppmd_chip-eco1``.
That file was then copied into the repository. The record check is not
applicable on the first run of a name; the release runs above compare
against those rows.

The lock check is not applicable in the clone, which has no locked copy
beside it. ``signoff run signoff/NAME.toml --only lock`` passes for all
three configurations in the working repository.

Release 1.0 rebuilt
-------------------

Between 1.0's design commit 1e3d6cd and aec2e17, ``rtl/``,
``constraints/``, ``flow/``, ``designs/`` and the two released sign-off
configurations are unchanged. What changed is the bench and model in
``tb/``, the lint rule in ``tools/``, the new ``eco/`` folder with its
scripts and configuration, ``scripts/regress.py``, two settings that let
``scripts/power_ppmd_chip.sh`` read another build, and the ``Makefile``
targets that run them. The run above therefore rebuilt the 1.0 layouts as
its first part. Their sign-off figures equal those of
``ppmd_chip_final_signoff.rst`` (the ``--record`` rows did not change), so
this checkout rebuilds 1.0 as well as 1.0's own records commit does.

Figures
-------

Slow corner (1.08 V, 125 C) unless named; power and IR over the virus
window. The top's column is the shipped top, with ECO 1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top with ECO 1
   * - Setup slack, worst mode
     - +0.351 ns (all functional modes)
     - +0.088 ns (capture), +0.225 ns (func)
   * - Hold slack, worst (fast corner)
     - +0.103 ns
     - +0.137 ns
   * - Static IR drop, VDD (limit 0.8%)
     - 0.028%
     - 0.650%
   * - Power over the virus window, typical
     - 39.5 mW
     - 177.7 mW
   * - Mutants caught, all and control
     - 27 of 30 (90%), 90%
     - 26 of 30 (86.7%), 90%
   * - Coverage, lines and branches
     - 99.1%, 98.8%
     - 99.1%, 98.2%
   * - Cells at synthesis, placed
     - 23,350, 28,499
     - 22,849, 33,429 (110,901 logic cells over all levels)
   * - Die area
     - 1,151,095 um2
     - 10,666,233 um2
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - ECO cells added, removed, resized, moved
     - not applicable
     - 18, 0, 0, 0

Project checks
--------------

On the top with ECO 1 (``make checks-ppmd_chip_eco1``):

.. code-block:: text

   Setup WNS 0.065 ns, TNS 0.000 ns   (flat, slow)
   Hold WNS 0.093 ns, TNS 0.000 ns    (flat, fast)
   Insertion 3.143 ns (limit 5.9), skew 0.502 ns (limit 0.7)   (slow)
   Insertion 1.332 ns (limit 5.9), skew 0.215 ns (limit 0.7)   (fast)
   SCAN SHIFT PASS
   FOUR-STATE PASS
   typ_1p20V_25C: idle 11.710 mW over full load 81.544 mW is 14.4%
   slow_1p08V_125C: idle 9.502 mW over full load 66.005 mW is 14.4%
   flat: 8.138 mV at u_core.g_partition\[3\].u_partition/clkbuf_leaf_11__1209_ (1789.20, 889.91), x1.25 = 10.172 mV = 0.848% against 2% (24.0 mV)
   flat: 5.637 mV at u_core.g_partition\[2\].u_partition/clkbuf_leaf_110__1209_ (608.52, 1218.64), x1.25 = 7.046 mV = 0.587% against 2% (24.0 mV)
   pass  channels between partitions at most 30 um: 29.76, 29.76 um

The same checks on the released top gave the figures of release 1.0, but for
the clock tree (2.922 and 1.251 ns insertion, 0.281 and 0.134 ns skew). The
ECO's five new flops are the latest sinks; ``ppmd_chip_eco1.rst`` compares
the two tops figure by figure.

The regression
--------------

``make regress`` and ``make regress-eco1`` ran with 3 jobs on commit
d9b6600, which differs from aec2e17 only in the README and the integration
notes:

.. code-block:: text

   regress: 2176 runs, 2176 passed, 0 failed, 207 s of runs with 3 jobs, 318 s in all
   regress: PASS
   regress: 2176 runs, 2176 passed, 0 failed, 208 s of runs with 3 jobs, 330 s in all
   regress: PASS

CI
--

``.ci/run`` passed on a clean clone of aec2e17 with an empty home in 13
minutes (01:40 to 01:53) on 4 threads, with the ECO stage through detailed
routing, its equivalence proof and the ECO's ``--only lock,frozen`` run.

What was not checked
--------------------

- Sign-off runs each bench run at seed 1 and the default mutant draw.
  The other seeds run only in ``make regress``, on the RTL.
- The ECO's five new flops are outside the scan chains.
- The top's sign-off times each partition through its timing view. Flat
  timing across the hierarchy is the project's own check above.
- Everything listed in the integration notes under "Not yet verified".
