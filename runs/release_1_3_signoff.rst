Whole sign-off and release 1.3
==============================

Release 1.3 adds spare cells to both levels (``doc/plan.rst``, Spare cells)
and extends the bench (``mutants_1_3.rst``). The RTL is that of release 1.2.
No new check failed on the RTL, so the release holds no ECO, and
``doc/integration.rst`` (ECO provision) says how a change would use the
spares.

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
fb45a42 beside the working repository, so that the lock was compared, with
``build`` empty:

.. code-block:: text

   SIGNOFF PASS hyp_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN ppmd_chip (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
   OPEN  goals  6 of 7 items passed
         open ir_drop_pct: 0.65217 (at most 0.651)
   make goals-ppmd_chip
   MISSED  flat static drop on VDD: 0.854 %, goal at most 0.85 %
   FAIL  goals missed and not listed open: flat_ir
   signoff: failed steps:
     make goals-ppmd_chip

Every other project step passed: flat timing, the clock tree, scan shift at
both levels, idle power, the four-state check, the probe runs,
``make gatesim-seeds`` (92 of 92 on the routed netlists with spares) and
the floorplan check with the spares' reach. The run took 99 min on 4
threads, from 18:10 to 19:49, beside a CI run, two release runs and the end
of a regression. The goal of the flat drop was missed and was not yet listed
when the run started. Commit ca0a677 lists it in ``signoff/pending``, and
``make goals-ppmd_chip`` on the same build then reports it open:

.. code-block:: text

   MISSED  flat static drop on VDD: 0.854 %, goal at most 0.85 %
   pending: OPEN goal_flat_ir (listed in signoff/pending)
   PASS  release goals, open: flat_ir

Commit ca0a677 differs from fb45a42 only in ``signoff/pending`` and run
records.

Spares and the sign-off checks
------------------------------

Before the layouts were closed, the ``logic`` and ``layout`` groups and
``lvs`` ran on trial layouts with spares at both levels
(``signoff run ... --only logic,layout,lvs,timing``, each with its own
``--out``). ``structure``, ``equiv``, ``rtl``, ``placement`` and ``lvs``
accepted the spares with no listing: ``structure`` reports no constant
output, because every spare output is open, ``equiv`` and ``rtl`` prove
every register of the synthesized netlist and the RTL and take the tied
spare flops as registers that no output reads, and ``lvs`` compares every
spare instance. The project's equivalence proofs of both routed netlists
(``make equiv-LEVEL``) also pass with the spares. No kind of spare was left
out.

The trial at the top failed ``parasitics`` on one spare tie net
(``spare_tracking_c2r1_low_4``). Routing, LVS and the flow's own extraction
connect it, but sign-off extracts from the DEF, whose reader joins a new
path only where a point on the same layer was read before, and the router
had written the net's paths so that the clock gate's branch came first.
The final stage now writes each net's paths in connected order
(``scripts/order_def_wires.py``), which leaves every shape as it was.
Extracted from the reordered DEFs, no net of either level is split.

The partition's scorer-to-lane paths read 0.65 ns better at the global
route than after extraction, and with the spare clusters among the lanes
they came out of routing 0.29 ns short, more than the ECO can repair with
the placed cells locked. The partition now scales its wire estimates to
extraction, as the top does, and repairs setup to 0.1 ns at the global
route and 0.15 ns in the ECO (``flow/hyp_partition/setup.tcl``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2.1
     - Release 1.3
   * - Partition setup and hold slack, worst mode (goals +0.30, +0.08 ns)
     - +0.351 ns, +0.103 ns
     - +0.391 ns, +0.091 ns
   * - Top setup and hold slack, worst mode (goal setup +0.088 ns)
     - +0.237 ns, +0.056 ns
     - +0.127 ns, +0.053 ns
   * - Flat setup (slow) and hold (fast) (goals +0.065, +0.050 ns)
     - +0.065 ns, +0.051 ns
     - +0.087 ns, +0.052 ns
   * - Clock insertion and skew across the hierarchy (goal skew 0.30 ns)
     - 3.089 ns, 0.196 ns
     - 3.059 ns, 0.189 ns
   * - Placed cells, partition (spares and ties apart)
     - 28,499
     - 29,449 (28,749 and 700)
   * - Placed cells, top (goal 30,672)
     - 29,736
     - 30,031 (29,359 and 672)
   * - Partition utilization over the whole core
     - 62.2%
     - 64.1%
   * - Partition power at virus, chip power at virus
     - 39.51 mW, 174.15 mW
     - 39.87 mW, 177.14 mW
   * - Static drop, top (goal 0.651%)
     - 0.646%
     - 0.652%, open
   * - Static drop, flat at 1.25 times (goal 0.85%)
     - 0.843%
     - 0.854%, open
   * - Idle cell power against full load, typical and slow (goal 13.0%)
     - 11.9%, 12.0%
     - 11.7%, 11.9%
   * - DRC (with density at the top) and LVS, both levels
     - pass
     - pass
   * - Layout flow from netlist to final stage, partition and top
     - about 20 s and 50 s
     - about 20 s and 50 s
   * - Spare reach, farthest logic cell to a spare of every kind
     - no spares
     - 174.7 um (partition), 162.6 um (top), limit 200 um

The routed pictures with the clusters and a 200 um ring round each are
``hyp_partition_spares.png`` and ``ppmd_chip_spares.png``.

The top gave up 0.110 ns of setup slack. Its worst path is now the seed
table's SRAM read into the memory test's capture register
(``u_core.u_bist_control.u_engine.captured``), in every mode. Why the
path lost slack was not traced. The partitions draw about 1% more power
under the virus, most of it clock power (+0.32 mW each). Their clock trees
hold as many buffers as before (1,694 against 1,695), so the rise is in the
wires, which the spares and the added repairs lengthen as they spread the
logic (utilization 64.1% against 62.2%). That rise took both static drops
just over their goals. They are listed in ``signoff/pending`` with their
figures and cause, and no layout aimed at the drop was tried in this release.

Release runs
------------

The release runs (``signoff run signoff/NAME.toml --release``, each with its
own ``--out``) then ran on the same builds:

.. code-block:: text

   SIGNOFF PASS hyp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL ppmd_chip (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults
   fail ir_drop_pct: 0.65217 (at most 0.651) [open: ...]

The chip's release run fails only on the open goal of the static drop,
because a release run takes no open item.

Other runs
----------

- ``make regress`` passed 2,176 of 2,176 runs on the bench of release 1.3
  (``regress.rst``).
- ``.ci/run`` passed on a clean clone of fb45a42 in 24 minutes, beside this
  sign-off run.
- The second and third draws of mutants are in ``mutants_1_3.rst``.

What was not checked
--------------------

No metal-only change was made with the spares, so the rules for wiring one
in (``doc/plan.rst``, Scan) and the checks' handling of a used spare
(``eco_spare_`` names) have not been exercised. A geometric XOR of the GDS
was not built, as no ECO was made. The second draw of mutants at the chip
and the third at the partition stay below the bar.
