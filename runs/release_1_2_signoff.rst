Whole sign-off and release 1.2
==============================

Release 1.2 lays out the top again. Its RTL holds functional ECO 1
(``partition_window`` in the spine head, ``diagnosis_window_at_lock.rst``)
and fourteen new clock gates for idle power (``ppmd_chip_idle_power_1_2.rst``),
and its flow keeps the placer's buffers out, scales the estimate to
extraction, takes its repair margins from the measured drift and balances the
partitions' clock pins (``ppmd_chip_area.rst``, ``doc/plan.rst``). The bench
is the locked bench of release 1.1. The partition is that of release 1.0.

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
16f081e beside the working repository, so that the lock was compared, with
``build`` empty. Every step passed, and the chip's one failed item is on the
pending list:

.. code-block:: text

   SIGNOFF PASS hyp_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN ppmd_chip (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
   signoff: every step passed

The run took 74 min on 4 threads, from 06:50 to 08:05, while a CI run of the
same commit and the end of a development run shared the machine for its first
15 minutes. Of that, the partition's build and sign-off took 23 min, the
top's build and sign-off 36 min, and the project's checks 15 min, 11 of them
in ``make gatesim-seeds``.

The steps are those of the ``signoff`` target in the ``Makefile``, in this
order: the partition's hand-off and flow gate, its sign-off, the top's
hand-off (which draws ``ppmd_chip_route.png``), its sign-off,
``make ir-flat``, ``make flat-ppmd_chip``, ``make clock-ppmd_chip``,
``make scan-hyp_partition scan-ppmd_chip``, ``make power-ppmd_chip``,
``make four-state``, ``make gatesim-seeds``, ``make goals-ppmd_chip`` and
the top's floorplan check. No step was run by hand. With ``--record`` the
partition's rows of ``runs/signoff.csv`` stayed as they were, since its
figures are those of release 1.0, and the chip's rows were renewed; that file
was then copied into the repository. Its ``ppmd_chip-eco1`` rows are release
1.1's, whose configuration stands at that release's records commit. The lock
was compared and passed at both levels.

Open item
---------

The chip's ``goals`` check fails on one goal, which ``signoff/pending``
lists:

.. code-block:: text

   OPEN  goals        6 of 7 items passed, 0 s
           fail branches_percent: 98.208 (at least 98.22) [open: ...]

The bench covers 1,096 of 1,116 branch points, against 1,107 of 1,127 in
release 1.1. The 20 points that it leaves are the same in both releases. The
exact-load gates took out branch points that were always taken, since a
group's load condition now opens its gate instead of choosing a branch, so
the same coverage reads lower. The locked bench cannot add a run. Lines are
covered at 99.124% against 99.122%.

The release runs (``signoff run signoff/NAME.toml --release``, each with its
own ``--out``) then ran on the same builds. The partition's passed, with its
record check against ``runs/signoff.csv`` as the run had left it:

.. code-block:: text

   SIGNOFF PASS hyp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

The chip's release run fails on the open goal alone, since a release run
admits no pending item. Every other check passed, its record check among
them:

.. code-block:: text

   FAIL  goals        6 of 7 items passed, 0 s
           fail branches_percent: 98.208 (at least 98.22)
   SIGNOFF FAIL ppmd_chip (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

The records commit gives the pending row's reason the exact counts above;
the runs read the design commit's wording, which gave the count of removed
conditions instead.

Figures
-------

Slow corner (1.08 V, 125 C) unless named; power and IR over the virus
window for sign-off, and the bench's ``idle`` and ``workload`` runs for the
idle ratio.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Chip (top)
     - Chip in release 1.1, with ECO 1
   * - Setup slack, worst mode
     - +0.351 ns
     - +0.237 ns (capture and func)
     - +0.088 ns (capture)
   * - Hold slack, worst mode and corner
     - +0.103 ns
     - +0.056 ns (fast)
     - +0.137 ns (fast)
   * - Placed cells
     - 28,499
     - 29,736
     - 33,429
   * - Logic cells, all levels
     - 22,301
     - 111,454
     - 110,901
   * - Cell area
     - 511,180 um2
     - 581,983 um2
     - 617,604 um2
   * - Utilization
     - 62.34%
     - 87.57%
     - 88.15%
   * - Clock latency, skew and slew (sign-off's own, the top with the partitions' views)
     - 1.591 ns, 0.144 ns, 55.6 ps
     - 3.820 ns, 0.552 ns, 74.2 ps
     - 3.907 ns, 0.510 ns, 111.8 ps
   * - Static IR drop (VDD)
     - 0.028%
     - 0.646%
     - 0.650%
   * - Power over the virus window, typical
     - 39.5 mW
     - 174.2 mW
     - 177.7 mW
   * - Mutants caught, all and control
     - 27 of 30, 18 of 20
     - 26 of 30, 16 of 20
     - 26 of 30, 18 of 20
   * - Lines and branches covered
     - 99.12%, 98.81%
     - 99.12%, 98.21%
     - 99.12%, 98.23%
   * - Event interval between dwell ends
     - 8.000 cycles
     - 8.000 cycles
     - 8.000 cycles
   * - DRC violations
     - 0
     - 0
     - 0

Mutant survivors
----------------

The chip's bench caught 26 of 30 mutants, the bar, and 16 of 20 control
mutants against 18 of 20 in release 1.1. The four survivors of the first
draw and two of the control draw are release 1.1's own
(``rtl/hyp_lane.sv`` line 201, ``rtl/ppmd_symbol_decision.sv`` line 298,
``rtl/hyp_window.sv`` line 68, ``rtl/ppmd_power_control.sv`` line 33,
``rtl/ppmd_arbiter.sv`` line 497 and ``rtl/hyp_control.sv`` line 70). Two
control survivors are new:

- ``rtl/ppmd_arbiter.sv`` line 327, ``compare_steps[0]`` stuck at 1 as the
  load condition of ``pair_taken``. The register then loads on every edge,
  but the pair registers read it only on the edge after step 0, when it holds
  the value of step 0, so the outputs do not change. The command's proof did
  not settle it.
- ``rtl/ppmd_track_multiplier.sv`` line 70, ``!rst_n`` stuck at 1 in the
  byte gate's enable. The gate then never closes, which costs power and
  changes no output.

The bench is locked for this release, so neither has a better test.

Worst paths
-----------

The worst setup path of the chip, in the functional and capture modes at the
slow corner, is an SRAM read into the BIST engine's capture register, the
path that the plan names as binding (``doc/plan.rst``, SRAM read):

.. code-block:: text

   Startpoint: u_core.u_seed_table.u_sram.u_macro (clocked by clk)
   Endpoint: u_core.u_bist_control.u_engine.captured[1][29]$_DFFE_PN0P_ (clocked by clk)
      3.0464 ^ u_core.u_seed_table.u_sram.u_macro/A_CLK (RM_IHPSG13_1P_256x32_c2_bm_bist)
      8.5004 ^ u_core.u_seed_table.u_sram.u_macro/A_DOUT[29]
      8.6851 ^ u_core.u_bist_control.u_engine.captured[1][29]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_2)
      9.2255 ^ u_core.u_bist_control.u_engine.captured[1][29]$_DFFE_PN0P_/CLK, behind u_engine_gate
     -0.2000   clock uncertainty
      0.2276   clock reconvergence pessimism
     -0.3311   library setup time
      0.2368   slack (MET)

The SRAM's clock-to-output of 5.45 ns takes most of the period. Release 1.1's
worst path, at +0.088 ns in the capture mode, was in the same class.

The worst hold path at the fast corner is the event FIFO's write strobe into
its SRAM, whose input hold is 0.3 ns (``doc/plan.rst``, SRAM input hold):

.. code-block:: text

   Startpoint: u_core.u_event_fifo.sram_write$_DFF_PN0_ (clocked by clk)
   Endpoint: u_core.u_event_fifo.u_sram.u_macro (clocked by clk)
      1.1436 ^ u_core.u_event_fifo.sram_write$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
      1.3174 v u_core.u_event_fifo.sram_write$_DFF_PN0_/Q
      1.4128 ^ hold71001/X (sg13g2_buf_1)
      1.4134 ^ u_core.u_event_fifo.u_sram.u_macro/A_REN
      1.2738 ^ u_core.u_event_fifo.u_sram.u_macro/A_CLK
      0.0500   clock uncertainty
     -0.1390   clock reconvergence pessimism
      0.1727   library hold time
      0.0559   slack (MET)

The ECO stage repairs hold to 0.02 ns on top of the specification's 0.05 ns
of hold uncertainty (``doc/plan.rst``, Repair margins). Release 1.1 repaired
to 0.1 ns and signed off with +0.137 ns.

The project's checks
--------------------

Each ran as a step of the run above, on its layouts.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Release 1.1, with ECO 1
   * - Flat timing, slow corner
     - setup +0.065 ns, hold +0.188 ns
     - setup +0.065 ns
   * - Flat timing, fast corner
     - setup +2.384 ns, hold +0.051 ns
     - setup +2.481 ns, hold +0.093 ns
   * - Clock across the hierarchy, slow corner
     - insertion 3.089 ns, skew 0.196 ns
     - 3.143 ns, 0.502 ns
   * - Clock across the hierarchy, fast corner
     - insertion 1.314 ns, skew 0.121 ns
     -
   * - Flat static IR drop at 1.25 times the workload's power
     - VDD 0.843%, VSS 0.584%
     - 0.848%, 0.59%
   * - Scan shift
     - every chain of both levels, 5,130 scan flops of the top on its chains
     - five flops outside the chains
   * - Idle cell power over full load
     - 11.9% typical (9.452 of 79.429 mW), 12.0% slow (7.736 of 64.350 mW)
     - 14.4%, 14.4%
   * - Four-state reset check
     - pass
     - pass
   * - Seeds of release 1.0's failures on the routed netlists
     - 92 of 92 runs pass (``parameters`` at 37 seeds, ``resets`` at 9, each
       from a zero and a random start)
     - 92 of 92, by hand on the ECO's netlist
   * - Release goals of the project's checks
     - all met
     - not judged
   * - Floorplan of the top
     - placed utilization 61.9% of the partitions' 62%, channels 29.76 um,
       139 items pass
     - pass

The flat setup slack at the slow corner is a path inside a partition, whose
layout is that of release 1.0, so it equals release 1.1's. CI (``.ci/run``)
passed on a clean clone of the same commit in 15 minutes.

Not checked
-----------

- The ``--release`` run of the chip cannot pass while an item is open.
- Sign-off's antenna check does not see nets that cross into a hardened
  block. A scratch copy of the kit's antenna deck with its diode exemption
  taken out ran on the top's final GDS of this run for 12 minutes and
  reported no violation. It is not part of ``make signoff``.
- Sign-off runs one seed of each bench run. ``make regress`` ran every seed
  on the RTL (``regress.rst``), and ``make gatesim-seeds`` the seeds that
  failed on release 1.0 on the routed netlists, without delays.
- The scan shift simulation and the gate-level runs have no delays; shift
  and capture timing is judged by sign-off's timing modes.
