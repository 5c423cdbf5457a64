Whole sign-off and release 1.2.1
================================

Release 1.2.1 keeps the RTL, constraints, flow and layouts of release 1.2
and extends the bench (``bench_1_2_1.rst``). No new check failed on the
RTL, so the release holds no ECO.

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
11904bd beside the working repository, so that the lock was compared, with
``build`` empty. Both levels signed off and every project step passed:

.. code-block:: text

   SIGNOFF PASS hyp_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ppmd_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff: every step passed

The run took 92 min on 4 threads, from 12:41 to 14:12, while a CI run of the
same commit, a regression and two mutant draws shared the machine. The steps
are those of the ``signoff`` target in the ``Makefile``. Since release 1.2
they include ``make probes``. No step was run by hand. With ``--record``
the figures of ``runs/signoff.csv`` were written again and came out equal
to those of release 1.2, so the file did not change.

The release runs (``signoff run signoff/NAME.toml --release``, each with its
own ``--out``) then ran on the same builds and passed at both levels:

.. code-block:: text

   SIGNOFF PASS hyp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ppmd_chip: 31 passed; not applicable: frozen, rebuilt, faults

Same layouts
------------

``make layout-digests LAYOUT_REFERENCE=runs/layout_digests_1_2.txt`` on the
run's build compares the final DEF and GDS of both levels with those of
release 1.2's ``make signoff``:

.. code-block:: text

   layout_digest: hyp_partition def cdfd900b891ab793f4e7c790de483838369da58c465c92a468410f98fe1883f9
   layout_digest: hyp_partition gds e020306dc3d8c58f08c35c6f64fbad33d621cd6a0aa543dffa07e0ecb89cfc5b
   layout_digest: ppmd_chip def e86d2925b4dbfd7127ec9c076322417c83de48ab2f35787a58edb61330e15deb
   layout_digest: ppmd_chip gds 30a19e4b8da29abd0f9356b05f8fb9a42be6c722fd7cf9086e85077d662ed971
   layout_digest: PASS, 4 digests equal runs/layout_digests_1_2.txt

The DEF digests are plain SHA-256 sums and equal byte for byte. The GDS
files differ byte for byte, because they carry the date of writing and the
fill script writes its shapes in no fixed order. The GDS digest clears the
dates and sorts the elements of each structure. An element-by-element
comparison of the chip's GDS of both releases found the same 4,000,746
elements, 1,356,197 of them at other places in the file, all on the fill
datatype. The partition's GDS differs only in its dates.

Figures
-------

The sign-off figures equal those of release 1.2
(``release_1_2_signoff.rst``), apart from the bench's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Chip (top)
   * - Setup slack, worst mode
     - +0.351 ns
     - +0.237 ns
   * - Hold slack, worst mode and corner
     - +0.103 ns
     - +0.056 ns (fast)
   * - Placed cells
     - 28,499
     - 29,736
   * - Static IR drop (VDD)
     - 0.028%
     - 0.646%
   * - Lines and branches covered
     - 99.47%, 99.21% (1.2: 99.12%, 98.81%)
     - 99.29%, 99.01% (1.2: 99.12%, 98.21%)
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20 (1.2: 27, 18)
     - 26 of 30, 16 of 20 (1.2: 26, 16)
   * - Event interval between dwell ends
     - 8.000 cycles
     - 8.000 cycles

The project's own checks gave the figures of release 1.2:

.. code-block:: text

   make flat-ppmd_chip   slow: Setup WNS 0.065 ns   fast: Hold WNS 0.051 ns
   make clock-ppmd_chip  slow: Insertion 3.089 ns (limit 5.9), skew 0.196 ns (limit 0.7)
                         fast: Insertion 1.314 ns (limit 5.9), skew 0.121 ns (limit 0.7)
   make ir-flat          flat: 0.843% against 2% (VDD)
   make power-ppmd_chip  typ_1p20V_25C: idle 9.452 mW over full load 79.429 mW is 11.9%
                         slow_1p08V_125C: idle 7.736 mW over full load 64.350 mW is 12.0%
   make scan-*           SCAN SHIFT PASS (both levels, ten chains at the top)
   make four-state       FOUR-STATE PASS, now with every register behind the top's 39 clock gates
   make probes           bench_probes: PASS
   make gatesim-seeds    gatesim: 92 runs, 92 passed, 0 failed, 920 s of runs with 4 jobs
   make goals-ppmd_chip  PASS  release goals

Other runs
----------

- ``make regress`` passed 2,176 of 2,176 runs on 11904bd
  (``regress.rst``).
- ``.ci/run`` passed on a clean clone of 11904bd in 23 minutes on a loaded
  machine.
- The second draw of mutants ran at both levels on 11904bd
  (``bench_1_2_1.rst``).

What was not checked
--------------------

The second and third draws of mutants are not held to a bar, and the chip
falls below it in both. Six survivors of the third draw that the pads could
show have no test yet (``mutants_third_draw_1_2_1.rst``). The GDS digest
compares shapes as records, not by a geometric XOR.
