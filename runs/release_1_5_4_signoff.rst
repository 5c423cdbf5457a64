Whole sign-off and release 1.5.4
================================

Release 1.5.4 mends the tracking loop's slot count. A start inside a
running photon stream, and the restart after a loss of lock, fold the first
event from phase 0 with its delta from a photon of the same pulse train, so
the pulse lies near fold phase 0 and the centre handed over lies within a
bin or two of it. The loop of release 1.5.3 counted slots by the integer
part of its phase, so its slot boundary lay at phase 0 whatever the centre,
the photons of one pulse fell into two adjacent slots, and the sync count
and the decisions took the neighbouring slot or none. The loop now counts
slots between boundaries half a slot from the pulse centre, and the
interface's Tracking section states the rule. The partition's RTL and
layout are unchanged: its final DEF and GDS equal those of release 1.5.2
(``make layout-digests``). The top is laid out again. What changed:

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Record
   * - The slot count advances by the integer part of (*q* + *delta* x *r*)
       / 2^32 with *q* = *p* - *c* + 2^31 (875a01e). The phase, the window
       offset and *q* share one sum of their low 24 bits (e3be7bd)
     - The fault above. The first form added a second 56-bit sum and its
       layout missed the placed-cell goal (M1 below)
     - ``runs/bench_slot_count.rst``
   * - The reference model counts slots by the same rule (845d9d5), and
       ``idle`` ends with three locks whose pulse lies near fold phase 0:
       two starts inside a running stream (W = 8 and W = 3) and a restart
       after a fade (48fed20 to 539e171)
     - Each decodes 200 random data symbols and checks them against the
       values sent. The cases fail on release 1.5.3 at every seed tried and
       pass on the mend
     - ``runs/bench_slot_count.rst``
   * - ``idle`` then loses lock at a photon 131,072 slots after the last
       one
     - The sign-off command's default draw at the top holds a mutant of the
       new sum, bit 17 of the slot advance stuck at 0, which the bench did
       not catch: 25 of 30 against the bar of 26
     - ``runs/bench_slot_count.rst``, Long advance
   * - Interface: status words 4 and 5 hold the phase and rate after an
       event while the loop decides that event's symbols (f116c78); status
       word 6 names the boundary as the position of the first data slot
     - The documents did not give that order
     - ``doc/interface.rst``
   * - The top's setup repair after the clock tree changes only cells of
       failing paths, a few at a time (07a65ec, ``tools/README.rst``,
       Layout settings)
     - M2 below
     - below, Layouts
   * - The top's spare grid spans the band's free rows
       (``spare_grid_over_rows``), and no buffer delays the memory test
       engine's clock (846bf51)
     - M5 and M6 below
     - below, Layouts; ``doc/plan.rst``, Spare cells and Clock tree

Layouts
-------

Each layout is the top's flow at 4 threads from its floorplan, on the
partition of 1.3.2. Placed cells are counted as sign-off counts them
(``signoff run --only placement``); setup and hold are the flow's final
report at the slow corner, with ``make flat-ppmd_chip``, ``make
clock-ppmd_chip`` and the floorplan check where they were run.

.. list-table::
   :header-rows: 1

   * - Layout
     - RTL and flow
     - Placed cells
     - Other figures
   * - M1
     - first form of the mend (875a01e), flow of 1.5.3
     - 30,702
     - setup +0.16, hold +0.26 ns; flat +0.159 / +0.064 ns; skew 0.281 ns.
       The placement repair rebuilt 756 cones of logic (597 in 1.5.3), and
       the global route met the tracking multiplier's partial products at
       -0.389 ns, whose repair added 327 buffers
   * - M2
     - shared low sum (e3be7bd)
     - 32,407
     - after the tree, the enables of two clock gates in the symbol logic
       missed setup by 0.765 ns behind a NOR3 driving 0.227 pF at a slew of
       2.2 ns; the repair's buffering step then buffered 3,228 nets and
       removed 609, all on paths that met
   * - M3
     - M2, the top's repair after the tree limited to failing paths,
       set at both levels
     - 30,106
     - the partition's layout changed, so the setting was kept to the top
   * - M4
     - M2, that setting at the top only (07a65ec)
     - 29,969
     - setup +0.13, hold +0.26 ns; flat +0.135 / +0.077 ns; skew 0.280 ns.
       The floorplan check failed: hold and length buffers between the
       east SRAMs lay 222.5 um from the last column's spares, because the
       grid, taken over the cells that stood at placement, ended at
       x = 2,781 um, 83 um short of the band's east end
   * - M5
     - M4, spare grid over the band's free rows
     - 30,598
     - farthest cell 197.1 um from a spare; flat +0.151 / +0.081 ns; skew
       0.341 ns against the goal of 0.30 ns: the engine's capture registers,
       behind the buffer ahead of its clock gate, were the latest sinks at
       3.500 ns, and partition 2's earliest at 3.159 ns
   * - M6, released
     - M5, no buffer ahead of the engine's clock gate (846bf51)
     - 30,255
     - setup +0.09, hold +0.27 ns; sign-off ``slack`` +0.118 / +0.088 ns
       over every mode and corner; flat +0.093 / +0.076 ns; skew 0.199 ns,
       insertion 3.362 ns; farthest cell 197.1 um from a spare

A first form of the repair setting in M3 set it in the scope of the stage
hook only and changed nothing; its run gave M2's layout again. Between M1
and M2 the synthesis netlist lost 173 cells (23,396 against 23,569) and 24
registers, because the phase and the window offset now share their low
bits. The released layout's final DEF equals M6's in the release clone.

Runs
----

The release's design commit is 2e7f5ff. Its RTL, constraints and flow are
those of 065e03a; only ``idle`` gained the 131,075-slot case. The sign-off
ran on clean clones beside the lock, each with the build folder of the
layout clone copied in, whose stamps follow file contents, so no layout
stage ran again and both levels' DEF and GDS digests equal those of M6
(``runs/layout_digests_1_5_4.txt``).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``make regress REGRESS_JOBS=4`` and ``make bench-lanes``
     - 07a65ec (``rtl/`` and bench as in 065e03a)
     - 2,312 of 2,312, and 14 of 14 at two and at five lanes
       (``runs/regress.rst``)
   * - ``make regress REGRESS_TESTS=idle REGRESS_SEEDS=1-256``
     - da9b21f (bench as in 2e7f5ff)
     - 256 of 256
   * - ``signoff run signoff/hyp_partition.toml --record -j 6``
     - 065e03a
     - SIGNOFF PASS, 29 passed
   * - ``signoff run signoff/ppmd_chip.toml --record -j 6``, after the
       partition's run
     - 065e03a
     - SIGNOFF FAIL, 29 passed, failed only ``mutants``: 25 of 30 against
       the bar of 26, with bit 17 of the slot advance stuck at 0 among the
       survivors. ``goals`` passed 7 of 7; the top's rows of
       ``runs/signoff.csv`` come from this run. ``make ci`` on a clean clone
       of 065e03a failed on the same mutant row
   * - The steps of ``make signoff-checks`` but ``make gatesim-seeds``, and
       the floorplan check, on that clone
     - 065e03a
     - every check passed but ``make goals-ppmd_chip``, which missed the
       idle-power goal (below, Figures); the goal is listed in
       ``signoff/pending``, with which the check reports it open
   * - ``make gatesim-seeds GATESIM_JOBS=3``, beside the sign-off runs
     - 065e03a (it runs ``parameters`` and ``resets`` only, whose bench is
       that of 2e7f5ff)
     - 92 of 92 passed, 10,992 s of runs with 3 jobs
   * - ``signoff run signoff/ppmd_chip.toml --only mutants -j 3``, in the
       bench case's worktree
     - f198c65
     - 26 of 30 and 16 of 20; mutant 13 caught by ``test=idle,seed=1``
   * - ``signoff run signoff/hyp_partition.toml --record -j 6``
     - 2e7f5ff
     - SIGNOFF PASS, 29 passed; mutants 28 of 30 and 18 of 20
   * - ``signoff run signoff/ppmd_chip.toml --only mutants,bench,coverage
       --record -j 3``, beside the partition's run
     - 2e7f5ff
     - bench, coverage and mutants passed: 26 of 30 and 16 of 20, the
       survivors those listed in ``tb/README.rst``; lines 99.31%, branches
       99.04%. Its bench figures equal those of the run on 065e03a
   * - ``--release``, ``hyp_partition``, beside the partition's record run
     - 2e7f5ff
     - SIGNOFF PASS, 30 passed, ``record`` 22 of 22
   * - ``--release``, ``ppmd_chip``, after the partition's record run
     - 2e7f5ff
     - SIGNOFF PASS, 31 passed, ``record`` 22 of 22, in 52 minutes;
       ``mutants`` 26 of 30 and 16 of 20, ``goals`` 7 of 7, placed cells
       30,255
   * - ``make ci`` (``.ci/run``), clean clone
     - 2e7f5ff
     - passed in 30 minutes, beside the top's release run; it runs the
       probe runs and the bench at two and five lanes too

Figures
-------

The layout figures come from the top's record run on 065e03a and the
project's checks on its clone; the release runs on 2e7f5ff read the same
layout. In parentheses, releases 1.5.2 and 1.5.3, which share one layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5.4
   * - Top setup and hold slack (sign-off)
     - +0.118, +0.088 ns (+0.152, +0.079)
   * - Flat setup and hold slack
     - +0.093, +0.076 ns (+0.111, +0.072)
   * - Clock insertion and skew across the hierarchy (slow)
     - 3.362, 0.199 ns (3.270, 0.276)
   * - Placed cells, top
     - 30,255 (30,522), goal 30,672
   * - Power, virus workload
     - 173.38 mW (172.92)
   * - Static drop, top (sign-off) and flat (VDD)
     - 0.638%, 0.835% (0.637%, 0.833%)
   * - Idle cell power against full load, typical and slow
     - 13.4%, 13.5% (12.6%, 12.7%), goal 13.0%: missed
   * - ``scan_en`` in the shift mode, top
     - 5,431 pins; setup +17.811 ns (slow), hold +0.380 ns (fast)
   * - Farthest logic cell from a spare of every kind, top
     - 197.1 um (164.4)
   * - Mutants, default draw, chip and partition
     - 26 of 30 and 16 of 20; 28 of 30 and 18 of 20
   * - Coverage of the chip's RTL, lines and branches
     - 99.31%, 99.04%
   * - Partition setup and hold
     - +0.425, +0.130 ns (the same)
   * - ``make gatesim-seeds``
     - 92 of 92; a ``parameters`` run took 314 to 508 s

The idle cell power misses its goal. In the idle window the top's clock
tree draws 6.35 mW at the typical corner against 5.56 mW in 1.5.3, with the
registers' own power unchanged: on the new placement the tree holds 214
``sg13g2_buf_16`` and 177 ``sg13g2_buf_8`` where 1.5.3's held 196 and 157,
and its insertion delay is 0.09 ns longer. The tree was not tuned in this
release. ``signoff/pending`` lists the goal, so ``make goals-ppmd_chip``
reports it open; the sign-off command does not measure it.

Excerpts
--------

The verdicts of the partition's record runs on 065e03a and 2e7f5ff, the
top's record run on 065e03a, and the release runs of both levels on
2e7f5ff, then checks of the top's release run:

.. code-block:: text

   SIGNOFF PASS hyp_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hyp_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL ppmd_chip (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, faults, record
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF PASS hyp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ppmd_chip: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  placement    3 of 3 items passed, 28 s
   PASS  slack        90 of 90 items passed, 999 s
   PASS  power        5 of 5 items passed, 1213 s
   PASS  ir           2 of 2 items passed, 1767 s
   PASS  lvs          26 of 26 items passed, 1802 s
   PASS  mutants      2 of 2 items passed, 2674 s
   PASS  drc          3 of 3 items passed, 3114 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s

The top's release run leaves survivors 0, 3, 7 and 29 of the default draw
and 91, 92, 95 and 97 of its control draw, those listed with their reasons
in ``tb/README.rst``. ``make goals-ppmd_chip`` on the layout:

.. code-block:: text

   met     clock skew across the hierarchy at slow_1p08V_125C: 0.199 ns, goal at most 0.3 ns
   met     flat setup slack at slow_1p08V_125C: 0.093 ns, goal at least +0.065 ns
   met     flat hold slack at fast_1p32V_m40C: 0.076 ns, goal at least +0.05 ns
   met     flat static drop on VDD: 0.835 %, goal at most 0.85 %
   MISSED  idle cell power over full load at typ_1p20V_25C: 13.4 %, goal at most 13.0 %
   MISSED  idle cell power over full load at slow_1p08V_125C: 13.5 %, goal at most 13.0 %
   pending: OPEN goal_idle_power (listed in signoff/pending)
