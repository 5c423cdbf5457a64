Whole sign-off and release 1.3.2
================================

Release 1.3.1 (design commit 9553b50) signed off at both levels but missed
one release goal: idle cell power was 13.1% of full load at the typical and
slow corners, against 13.0% (``release_1_3_1_signoff.rst``). Release 1.3.2
keeps the RTL, bench, constraints, spare cells and the partition's layout
of 1.3.1, and changes one setting of the top's flow: the top's clock tree
drives its leaves with ``sg13g2_buf_4`` (``-sink_clustering_buffer``,
commit 745b90c). ``signoff/pending`` is empty again (commit 62841a4, the
design commit of the release). No check failed on the RTL, so the release
holds no ECO.

Cause
-----

The routed top of 1.3.1 holds 412 ``sg13g2_buf_16``, 846 ``sg13g2_buf_8``
and 772 ``sg13g2_buf_4`` (every buffer of the top, counted from the final
DEF). In the tree as the tree stage left it, 255 of the ``sg13g2_buf_16``
drive a leaf of registers and nothing else, 252 of them four to eight
registers (1.3: 68 such leaves), against 276 leaves on ``sg13g2_buf_4``
(1.3: 618). The tree builder picks the leaf cell itself unless it is named,
and on the netlist of 1.3.1 it picked the largest cell for nearly a third of
the leaves. (The comment in the top's clock script says 255 leaves of four
to eight registers; three of them hold one to three.) A leaf of at most eight register
clock pins within 120 um needs no such drive: the leaves on
``sg13g2_buf_4`` in the same tree reach their registers with slews under
0.1 ns.

Attempts
--------

The tree stage of the top takes 9 s, so each setting was tried on the
placement of 1.3.1 (the top's ``place.odb`` of the release build), with the
tree, the port-delay reread and the setup and hold repair of the flow's
tree stage. The clock power below is the stage's own ``report_power`` at
the slow corner with the default activity of the clocks, after repair; it
ranks settings but is not the idle figure. Cells are the top's instances
after the stage (1.3.1: 30,095).

.. list-table::
   :header-rows: 1

   * - Setting against 1.3.1
     - Tree buffers (``clk``)
     - Clock power, stage estimate
     - Cells after the stage
     - Setup, hold after the stage
   * - None (1.3.1 reproduced)
     - 1,054
     - 14.9 mW
     - 30,095
     - +0.11, +0.11 ns
   * - Leaves on ``sg13g2_buf_4``
     - 1,238
     - 12.4 mW
     - 30,114
     - +0.18, +0.12 ns
   * - Leaves on ``sg13g2_buf_4`` or ``sg13g2_buf_8``
     - 1,171
     - 14.0 mW
     - 30,088
     - +0.18, +0.12 ns
   * - Leaves on ``sg13g2_buf_2``
     - 1,070
     - 10.5 mW
     - 30,131
     - +0.19, +0.12 ns
   * - ``sg13g2_buf_2`` added to the cells, leaves on ``sg13g2_buf_4``
     - 1,263
     - 12.8 mW
     - 30,114
     - +0.15, +0.12 ns
   * - Leaves on ``sg13g2_buf_2``, trunk on ``sg13g2_buf_8``
     - 1,311
     - 12.1 mW
     - 30,355
     - +0.16, +0.12 ns
   * - Leaves on ``sg13g2_buf_4``, trunk on ``sg13g2_buf_8``
     - 1,238
     - 12.7 mW
     - 30,152
     - +0.14, +0.12 ns

Two settings went on to the final stage in clones of their own:

- Leaves on ``sg13g2_buf_2``: the final top held 410 more cells than
  1.3.1 (31,204 instances other than fill, decap, antenna and tap cells,
  against 30,794), most of them ``sg13g2_buf_1`` from the repairs at the
  global route, which is over the placed-cell goal of 30,672. Its largest
  slew at a register was 0.19 ns. It was not carried further.
- Leaves on ``sg13g2_buf_4``: 199 fewer cells than 1.3.1, flow setup
  +0.15 ns against +0.10 ns. ``make power-ppmd_chip`` on that build gave
  12.4% idle at the typical corner and 12.5% at the slow one (top idle
  clock part 5.49 mW against 6.05 mW). A partial sign-off of the top
  (``power``, ``ir``, ``slack``, ``clocks``, ``electrical``, with the
  partition's 38.84 mW given as ``power.macro_mw`` in a scratch
  configuration) passed with setup +0.188 ns, hold +0.072 ns and a drop of
  0.636%, and ``make flat-ppmd_chip clock-ppmd_chip`` gave flat setup
  +0.149 ns, hold +0.065 ns and skew 0.242 ns. This setting is release
  1.3.2.

The trial of release 1.3.1's record, a tree with no ``sg13g2_buf_16`` below
its root, is the first attempt at this goal; this is the second, and it met
the goal. The clean-clone build below differs from the trial build in
detail (its top placed 30,390 cells and has setup +0.207 ns); only the
clean-clone run is the record of the release.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
62841a4 beside the working repository, so that the lock was compared, with
``build`` empty. Both levels signed off, and every project step passed:

.. code-block:: text

   SIGNOFF PASS hyp_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ppmd_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
   make goals-ppmd_chip
   met     clock skew across the hierarchy at slow_1p08V_125C: 0.244 ns, goal at most 0.3 ns
   met     flat setup slack at slow_1p08V_125C: 0.169 ns, goal at least +0.065 ns
   met     flat hold slack at fast_1p32V_m40C: 0.071 ns, goal at least +0.05 ns
   met     flat static drop on VDD: 0.833 %, goal at most 0.85 %
   met     idle cell power over full load at typ_1p20V_25C: 12.4 %, goal at most 13.0 %
   met     idle cell power over full load at slow_1p08V_125C: 12.5 %, goal at most 13.0 %
   PASS  release goals
   signoff: every step passed

The chip's own goals all passed: placed cells 30,390 (goal 30,672), setup
+0.207 ns (goal +0.088 ns), static drop 0.636% (goal 0.651%) and coverage.
``make gatesim-seeds`` passed 92 of 92 runs, and scan, four-state, probes
and the floorplan check (spare reach 162.8 um at the top) passed. The run
took 135 min on 4 threads, from 03:21 to 05:37, beside a CI run, the probe
runs of the mutant copies below and, from the partition's sign-off on, the
release runs.

The release runs (``signoff run signoff/NAME.toml --release``, each with
its own ``--out``) then ran on the same builds:

.. code-block:: text

   SIGNOFF PASS hyp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ppmd_chip: 31 passed; not applicable: frozen, rebuilt, faults

The partition's layout is that of 1.3.1: its final DEF and GDS digests
equal those of ``layout_digests_1_3_1.txt``, and its figures are
unchanged. ``layout_digests_1_3_2.txt`` holds the digests of both levels
from this build, and the routed pictures of the top
(``ppmd_chip_route.png``, ``ppmd_chip_spares.png``) were drawn again from
it. ``runs/signoff.csv`` was written again by ``--record``.

Static drop maps
~~~~~~~~~~~~~~~~

Drawn with ``scripts/ir_map.py`` from the voltage files of this sign-off
run under the virus window, VDD left and VSS right, as in ``ir.rst``: the
partition (0 to 0.4 mV; its worst 0.374 mV on VSS), the top (0 to 10 mV,
each partition painted with the drop at its pins; worst 7.63 mV on VDD)
and the flat sum from ``make ir-flat`` (0 to 10 mV; worst 8.00 mV on VDD
at partition 3, 0.833% at 1.25 times).

.. image:: hyp_partition_ir_1_3_2.png

.. image:: ppmd_chip_ir_1_3_2.png

.. image:: ppmd_chip_ir_flat_1_3_2.png

.. code-block:: sh

   python3 scripts/ir_map.py --def build/hyp_partition/final.def --sources signoff/hyp_partition.toml \
     --vdd build/signoff/hyp_partition/ir/VDD.voltage.csv --vss build/signoff/hyp_partition/ir/VSS.voltage.csv \
     --scale-mv 0.4 --png runs/hyp_partition_ir_1_3_2.png
   python3 scripts/ir_map.py --def build/ppmd_chip/final.def --block-lef build/hyp_partition/hyp_partition.lef \
     --vdd build/signoff/ppmd_chip/ir/VDD.voltage.csv --vss build/signoff/ppmd_chip/ir/VSS.voltage.csv \
     --scale-mv 10 --pixel-um 10 --zoom 1 --png runs/ppmd_chip_ir_1_3_2.png
   python3 scripts/ir_map.py --def build/ppmd_chip/final.def --vdd build/ir/VDD.flat.csv --vss build/ir/VSS.flat.csv \
     --scale-mv 10 --pixel-um 10 --zoom 1 --png runs/ppmd_chip_ir_flat_1_3_2.png

Idle power
~~~~~~~~~~

``make power-ppmd_chip`` in the sign-off run, at the typical corner (mW),
against release 1.3.1 (``release_1_3_1_signoff.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3.1
     - Release 1.3.2
   * - Top, idle (clock part)
     - 9.714 (6.052)
     - 9.147 (5.491)
   * - Chip, idle
     - 10.186
     - 9.620
   * - Top, full load (clock part)
     - 9.657 (6.197)
     - 9.037 (5.585)
   * - Chip, full load
     - 78.044
     - 77.423
   * - Idle over full load, typical and slow
     - 13.1%, 13.1%
     - 12.4%, 12.5%

The partitions' figures are unchanged. The top's tree holds 1,238
buffers on ``clk`` against 1,054, and the top's final layout 176
``sg13g2_buf_16``, 498 ``sg13g2_buf_8`` and 1,466 ``sg13g2_buf_4`` against
412, 846 and 772 in 1.3.1. The idle ratio is still above 1.3's 11.7%,
since the partitions' full-load power fell in 1.3.1.

The top's worst setup path
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's setup slack is +0.207 ns, in the func, capture and bist modes.
The worst path is again the seed table's SRAM read into the memory test's
capture register (``u_core.u_bist_control.u_engine.captured[1][13]``), as
in 1.3: the SRAM's clock pin sees the clock at 3.099 ns (1.3: 3.165 ns)
and the capture register at 2.80 ns behind the memory test's clock gate.
The scan input path that was worst in 1.3.1 is no longer the worst.

Probe runs against two survivors
--------------------------------

The second draw's chip mutant 19 (``inject_armed`` stuck at 0 in
partition 0's memory test engine) and partition mutant 16 (the injected
failure's element 1 read as element 0) show only at the partitions'
``bist_fail`` ports (``reachability_1_2.rst``), and whether the probe runs
catch them had not been run. With the copies of ``hyp_bist.sv`` in
``tests/cases/probe_mutants``, ``scripts/bench_probes.sh FILE`` fails in
``bist`` and passes ``idle`` and ``resets``:

.. code-block:: text

   chip_19:       MISMATCH at 380163 ns: probe: bist_fail of partition 0 is 0 after a run with inject 1 and fault 0
                  MISMATCH at 530252 ns: probe: 1 faults found inside the chip
                  bench_probes: FAIL (712 s)
   partition_16:  MISMATCH at 380163 ns: probe: bist_fail of partition N is 0 ... (N = 0 to 3)
                  MISMATCH at 530252 ns: probe: 4 faults found inside the chip
                  bench_probes: FAIL (695 s)

On the unchanged RTL the same runs pass. The copy for chip mutant 19 picks
partition 0's engine by its instance path in a simulation-only block, since
the module has no parameter that tells the instances apart; the change was
written from the survivor's description in ``reachability_1_2.rst``, not
taken from the sign-off command's own mutant file. The sign-off command's
mutant runs still count both as survivors, since they do not run the probes.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2.1
     - Release 1.3.1
     - Release 1.3.2
   * - Partition setup and hold slack, worst mode (goals +0.30, +0.08 ns)
     - +0.351 ns, +0.103 ns
     - +0.425 ns, +0.130 ns
     - +0.425 ns, +0.130 ns (same layout)
   * - Top setup and hold slack, worst mode (goal setup +0.088 ns)
     - +0.237 ns, +0.056 ns
     - +0.136 ns, +0.071 ns
     - +0.207 ns, +0.081 ns
   * - Flat setup (slow) and hold (fast) (goals +0.065, +0.050 ns)
     - +0.065 ns, +0.051 ns
     - +0.097 ns, +0.066 ns
     - +0.169 ns, +0.071 ns
   * - Clock insertion and skew across the hierarchy (goal skew 0.30 ns)
     - 3.089 ns, 0.196 ns
     - 3.044 ns, 0.153 ns
     - 3.078 ns, 0.244 ns
   * - Placed cells, partition (spares and ties apart)
     - 28,499
     - 29,131 (28,431 and 700)
     - 29,131 (28,431 and 700)
   * - Placed cells, top (goal 30,672)
     - 29,736
     - 30,550 (29,878 and 672)
     - 30,390 (29,718 and 672)
   * - Partition utilization over the whole core
     - 62.2%
     - 64.0%
     - 64.0%
   * - Top clock tree buffers on ``clk``
     - not recorded
     - 1,054
     - 1,238
   * - Chip power at virus
     - 174.15 mW
     - 172.92 mW
     - 172.31 mW
   * - Static drop, top (goal 0.651%)
     - 0.646%
     - 0.637%
     - 0.636%
   * - Static drop, flat at 1.25 times (goal 0.85%)
     - 0.843%
     - 0.834%
     - 0.833%
   * - Idle cell power against full load, typical and slow (goal 13.0%)
     - 11.9%, 12.0%
     - 13.1%, 13.1%, missed
     - 12.4%, 12.5%
   * - DRC (with density at the top) and LVS, both levels
     - pass
     - pass
     - pass
   * - Spare reach at the top, farthest logic cell to a spare of every kind
     - no spares
     - 163.5 um
     - 162.8 um, limit 200 um
   * - ``make signoff`` on a clean clone, 4 threads
     - 92 min
     - 110 min
     - 135 min, beside other runs

Figures of 1.2.1 and 1.3.1 are those of their records. The skew across the
hierarchy rose because the two sides of the tree moved apart
(``make clock-ppmd_chip``, slow corner, no derates): the partitions'
registers see the clock from 2.841 to 3.001 ns (1.3.1: 2.899 to 3.044 ns)
and the top's registers from 2.910 to 3.078 ns (1.3.1: 2.893 to 3.012 ns).
The branches to the partitions' clock pins came out about 0.05 ns earlier
and the top's latest leaves 0.07 ns later.

Other runs
----------

The RTL, bench, and constraints are those of release 1.3, so its
regression (2,176 of 2,176 runs, ``regress.rst``) and its mutant draws
(``mutants_1_3.rst``) stand for 1.3.2 and were not run again.
``make gatesim-seeds`` ran in ``make signoff`` on the routed netlists of
1.3.2.

``.ci/run`` passed on a clean clone of f31b2c5, which is 62841a4 with
``make ci``'s function groups run beside the flow, in 24 min with an empty
home, beside the sign-off run. On a clean clone of fb58374, the README
commit that names this record, with the probe runs beside the flow as
well, it passed in 16 min with nothing else running.

What was not checked
--------------------

No metal-only change was made with the spares, so the rules for wiring one
in and the checks' handling of a used spare (``eco_spare_`` names) have not
been exercised, and no geometric XOR of the GDS was built. The second draw
of mutants at the chip and the third at the partition stay below the bar.
The trial runs above are partial runs; only the run on 62841a4 is the record
of the release.
