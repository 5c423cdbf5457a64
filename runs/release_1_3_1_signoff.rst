Whole sign-off and release 1.3.1
================================

Release 1.3 (design commit fb45a42) missed two release goals of the static
drop by a small margin: the top's drop was 0.652% against 0.651%, and the
flat drop 0.854% against 0.85% (``release_1_3_signoff.rst``). Release 1.3.1
keeps the RTL, bench, constraints, spare cells and the top's flow of 1.3,
and changes two settings of the partition's flow:

- The partition scales its wire estimates to extraction from the global
  route on, and places and builds its tree on the layers' own figures, as
  release 1.2.1 did (``layer_rc_scale_from_groute``). Its ECO repairs hold
  to 0.1 ns instead of 0.05 ns (commit f048408).
- A leaf of the partition's clock tree may span 120 um instead of 60 um, as
  at the top (commit 9553b50).

``doc/plan.rst`` (Repair margins) gives the reasons. No check failed on the
RTL, so the release holds no ECO.

Cause of the rise in power
--------------------------

Release 1.3 was rebuilt from its design commit on this machine. The final
DEF of both levels equals the digest in ``layout_digests_1_3.txt``, and the
partition's sign-off ``power`` check gave 39.872 mW, as in the release run.
The power of every instance, by kind, against release 1.2.1 (rebuilt the
same way from 226faeb, 39.513 mW):

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.2.1
     - Release 1.3
   * - SRAMs
     - 15.386 mW
     - 15.386 mW
   * - Flops (4,118; in 1.3 also 150 tied spare flops)
     - 8.971 mW
     - 8.958 mW
   * - Clock tree buffers
     - 6.484 mW (1,695)
     - 6.820 mW (1,694)
   * - Clock gates
     - 2.428 mW
     - 2.410 mW
   * - Placement and setup repair buffers (``rebuffer``)
     - 1.182 mW (4,007)
     - 1.332 mW (4,389)
   * - Hold cells
     - 0.196 mW (555)
     - 0.161 mW (508)
   * - Other logic
     - 4.860 mW
     - 4.800 mW

The rise is in the tree (+0.34 mW) and the repair buffers (+0.15 mW). The
tree holds as many buffers as before but larger ones (53 of
``sg13g2_buf_16`` against 34, 123 of ``sg13g2_buf_8`` against 108), and its
internal power rose while its switching power stayed at 2.91 mW. The
repair buffers were already there after the tree stage (4,389 against
3,667 in 1.2.1). Release 1.3 scaled the partition's wire estimates by 1.5
in capacitance from placement on, where 1.2.1 used the layers' own figures,
so the placement repairs and the tree were sized for heavier wires.

Attempts
--------

Each attempt was built to the final stage in a clone of its own, and judged
by the partition's sign-off ``power`` check (and ``ir``, ``slack``,
``clocks`` and ``electrical`` where it was carried further). A top run with
``--only`` counts a partition's power only from a whole partition run that
passed, so the trial top runs gave the partition's power as
``power.macro_mw`` in a scratch configuration that includes
``signoff/ppmd_chip.toml``. On the layout of 1.3 with 39.872 mW it gave
0.65217%, equal to the release run. The flat drop came from ``make ir-flat``
on those runs. None of these runs is a release record.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Partition power
     - Partition setup, hold (goals +0.30, +0.08 ns)
     - Top drop, flat drop (goals 0.651%, 0.85%)
   * - Release 1.3 as built
     - 39.87 mW
     - +0.391, +0.091 ns
     - 0.652%, 0.854%
   * - Leaves of 120 um, alone
     - 39.70 mW
     - not run
     - not run
   * - Power recovery (``repair_timing -recover_power 100``) in the ECO
       with the placed cells locked, and at the global route with a
       0.3 ns margin
     - unchanged
     - unchanged
     - unchanged
   * - Clock wires estimated at Metal4's own figures (a probe of the cause)
     - unchanged: the same layout
     - unchanged
     - unchanged
   * - Scaled estimates from the global route on
     - 39.09 mW
     - +0.393, +0.079 ns (hold under its goal)
     - not run
   * - The same, ECO hold margin 0.1 ns (commit f048408)
     - 39.15 mW
     - +0.370, +0.127 ns
     - 0.642%, 0.835%
   * - The same with leaves of 120 um (commit 9553b50)
     - 38.84 mW
     - +0.425, +0.130 ns
     - 0.637%, 0.834%

The power recovery changed no cell: in the ECO the placed cells are locked,
and at the global route the repair took back every move it tried. The hold
miss of the third row was at the SRAM enables (``g_lane[1]`` ``A_MEN`` at
the fast corner), where the ECO's own timing also read +0.08 ns with a
margin of 0.05 ns, so the ECO now repairs hold to 0.1 ns.

``make signoff`` ran on a clean clone of f048408. The partition signed off
(SIGNOFF PASS, 39.148 mW, setup +0.370 ns, hold +0.127 ns), and every chip
check passed but the release goals:

.. code-block:: text

   FAIL  goals        6 of 7 items passed
         fail placed_cells: 30779 (at most 30672)

The top built on that partition had its tree two levels deeper than in
1.3 (depth 5 to 15 against 3 to 13; partition 3's clock pin 1.64 ns
after the clock port against 1.24 ns), the insertion across the hierarchy
rose from 3.06 to 3.45 ns, and the global route's hold repair inserted 874
buffers against 411. The partition's timing views give about the same
clock latency in both (1.57 against 1.60 ns at the slow corner, largest
tree path). Synthesis rebuilds the top against the partition's views, and
why the tree builder made the top's tree deeper on that netlist was not
traced. The run was stopped after the chip's sign-off, and its project
steps were run only in part. With leaves of 120 um the partition's tree
takes 1,563 buffers where 1,685 served, and the top built on it has an
insertion of 3.04 ns and places fewer cells than its goal. That layout is
release 1.3.1.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
9553b50 beside the working repository, so that the lock was compared, with
``build`` empty. Both levels signed off, and every project step passed but
the release goals:

.. code-block:: text

   SIGNOFF PASS hyp_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ppmd_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
   make goals-ppmd_chip
   met     clock skew across the hierarchy at slow_1p08V_125C: 0.153 ns, goal at most 0.3 ns
   met     flat setup slack at slow_1p08V_125C: 0.097 ns, goal at least +0.065 ns
   met     flat hold slack at fast_1p32V_m40C: 0.066 ns, goal at least +0.05 ns
   met     flat static drop on VDD: 0.834 %, goal at most 0.85 %
   MISSED  idle cell power over full load at typ_1p20V_25C: 13.1 %, goal at most 13.0 %
   MISSED  idle cell power over full load at slow_1p08V_125C: 13.1 %, goal at most 13.0 %
   FAIL  goals missed and not listed open: idle_power
   signoff: failed steps:
     make goals-ppmd_chip

The chip's own goals, the top's static drop (0.637%) and its placed cells
(30,550) among them, all passed. The run took 110 min on 4 threads, from
00:09 to 01:59, beside a CI run and trial layouts. ``signoff/pending``
now lists the idle goal open with its figure and cause, and
``make goals-ppmd_chip`` on the same build then reports it open:

.. code-block:: text

   pending: OPEN goal_idle_power (listed in signoff/pending)
   PASS  release goals, open: idle_power

The records commit of 1.3.1 differs from 9553b50 only in
``signoff/pending``, documents and run records. The release runs (``signoff run signoff/NAME.toml --release``,
each with its own ``--out``) then ran on the same builds and passed at both
levels:

.. code-block:: text

   SIGNOFF PASS hyp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ppmd_chip: 31 passed; not applicable: frozen, rebuilt, faults

``runs/signoff.csv`` was written again by ``--record``, and
``layout_digests_1_3_1.txt`` holds the digests of the final DEF and GDS of
both levels from this build. The routed pictures with the spare clusters
marked (``hyp_partition_spares.png``, ``ppmd_chip_spares.png``) and the
plain ones were drawn again from it.

Idle power
~~~~~~~~~~

``make power-ppmd_chip`` on the build of release 1.3 (rebuilt from fb45a42)
and of 1.3.1, at the typical corner (mW):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.3.1
   * - Top, idle (clock part)
     - 8.991 (5.334)
     - 9.714 (6.052)
   * - Chip, idle
     - 9.490
     - 10.186
   * - Top, full load (clock part)
     - 8.861 (5.401)
     - 9.657 (6.197)
   * - Chip, full load
     - 80.776
     - 78.044
   * - Idle over full load
     - 11.7%
     - 13.1%

The partitions' full-load cell power fell by 0.9 mW each, which the release
aimed at, and the top's clock power rose by 0.7 mW. Its tree holds 1,160
buffers against 1,254, but 388 of them are ``sg13g2_buf_16`` where 1.3 had
207. The tree builder chose those on the top's new netlist with the same
settings. A trial top whose tree may use no ``sg13g2_buf_16`` below its root
(``-buf_list {sg13g2_buf_4 sg13g2_buf_8}``, on the partition of 1.3.1)
drew 11.9% idle at the typical corner and 12.0% at the slow one, with
an insertion of 3.01 ns and a skew of 0.187 ns, but placed about 30,800
cells (counted from its netlist), over the goal of 30,672. Its partial
sign-off run (``slack``, ``clocks``, ``electrical``, and ``power`` and
``ir`` with the partition's 38.84 mW given as ``power.macro_mw``) gave
setup +0.196 ns, hold +0.089 ns and a drop of 0.635%, and flat timing
+0.146 ns setup and +0.080 ns hold. It was not carried further in this
release, and where its extra cells come from was not traced.

The top's worst setup path
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's setup slack is +0.136 ns against +0.237 ns in release 1.2.1 and
+0.127 ns in 1.3. Its worst path is now ``scan_in[6]`` into partition 3's
``scan_in[0]`` in the func, capture and bist modes: four hold cells
(``sg13g2_dlygate4sd3_1``) that the fast corner needs stand on it, and the
port's budget starts it at 2.58 ns. In 1.3 the worst path was the seed
table's SRAM read into the memory test's capture register
(``u_core.u_bist_control.u_engine.captured``). In the top's own timing
after the final stage, that path lost 0.106 ns from 1.2.1 to 1.3: the
SRAM's clock came 0.09 ns later at the end of a 13-buffer branch
(3.165 against 3.076 ns), the capture register's clock stayed at 2.76 ns
behind the memory test's clock gate, and the logic after the SRAM took
0.06 ns more, less 0.04 ns of reconvergence credit.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2.1
     - Release 1.3
     - Release 1.3.1
   * - Partition setup and hold slack, worst mode (goals +0.30, +0.08 ns)
     - +0.351 ns, +0.103 ns
     - +0.391 ns, +0.091 ns
     - +0.425 ns, +0.130 ns
   * - Top setup and hold slack, worst mode (goal setup +0.088 ns)
     - +0.237 ns, +0.056 ns
     - +0.127 ns, +0.053 ns
     - +0.136 ns, +0.071 ns
   * - Flat setup (slow) and hold (fast) (goals +0.065, +0.050 ns)
     - +0.065 ns, +0.051 ns
     - +0.087 ns, +0.052 ns
     - +0.097 ns, +0.066 ns
   * - Clock insertion and skew across the hierarchy (goal skew 0.30 ns)
     - 3.089 ns, 0.196 ns
     - 3.059 ns, 0.189 ns
     - 3.044 ns, 0.153 ns
   * - Placed cells, partition (spares and ties apart)
     - 28,499
     - 29,449 (28,749 and 700)
     - 29,131 (28,431 and 700)
   * - Placed cells, top (goal 30,672)
     - 29,736
     - 30,031 (29,359 and 672)
     - 30,550 (29,878 and 672)
   * - Partition clock tree buffers
     - 1,695
     - 1,694
     - 1,563
   * - Partition utilization over the whole core
     - 62.2%
     - 64.1%
     - 64.0%
   * - Partition power at virus, chip power at virus
     - 39.51 mW, 174.15 mW
     - 39.87 mW, 177.14 mW
     - 38.84 mW, 172.92 mW
   * - Static drop, top (goal 0.651%)
     - 0.646%
     - 0.652%, missed
     - 0.637%
   * - Static drop, flat at 1.25 times (goal 0.85%)
     - 0.843%
     - 0.854%, missed
     - 0.834%
   * - Idle cell power against full load, typical and slow (goal 13.0%)
     - 11.9%, 12.0%
     - 11.7%, 11.9%
     - 13.1%, 13.1%, missed
   * - DRC (with density at the top) and LVS, both levels
     - pass
     - pass
     - pass
   * - Spare reach, farthest logic cell to a spare of every kind
     - no spares
     - 174.7 um (partition), 162.6 um (top)
     - 177.7 um (partition), 163.5 um (top), limit 200 um
   * - ``make signoff`` on a clean clone, 4 threads
     - 92 min
     - 99 min
     - 110 min

The partition's own static drop at virus power is 0.363 mV on VDD and
0.374 mV on VSS (0.377 and 0.311 mV in 1.3). Figures of 1.2.1 and 1.3 are
those of their records.

Other runs
----------

The RTL, bench, test cases and constraints are those of release 1.3, so
its regression (2,176 of 2,176 runs, ``regress.rst``) and its mutant draws
(``mutants_1_3.rst``) stand for 1.3.1 and were not run again.
``make gatesim-seeds`` ran in ``make signoff`` on the routed netlists of
1.3.1.

``.ci/run`` passed on a clean clone of 9553b50 in 28 minutes, with an
empty home, beside the sign-off run of the same commit.

What was not checked
--------------------

No metal-only change was made with the spares, so the rules for wiring one
in and the checks' handling of a used spare (``eco_spare_`` names) have not
been exercised, and no geometric XOR of the GDS was built. The second draw
of mutants at the chip and the third at the partition stay below the bar.
The trial runs above are partial sign-off runs; only the run on 9553b50
is the record of the release.
