Whole sign-off and release 1.5.2
================================

Release 1.5.2 mends two faults of release 1.5.1 and lays out the top again.
The partition's RTL and layout are those of release 1.5.1, and its final DEF
and GDS digests equal those of releases 1.5.1 and 1.3.2
(``layout_digests_1_5_2.txt``). What changed:

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Record
   * - The link FIFO keeps, in ``ev_clk``, a level that the core reset
       clears at once and the write side's blocked level sets, and ``clk``
       reads that level before the read side leaves link reset. The core
       reset reaches ``ev_clk`` through a reset synchronizer of its own
       (c028930, 9a3e2cf)
     - After a core reset the link never took a word again when ``clk`` was
       below about 90 MHz: the blocked level was over before ``clk``'s
       synchronizer left reset
     - ``runs/bench_link_reset.rst``
   * - A flush writes into the buffer of the frame it ends (f7a711a)
     - A frame that closed just before a loss of lock was overwritten by the
       next frame, which was flushed into its buffer, and the other buffer
       stayed taken
     - ``runs/bench_frame_flush.rst``
   * - The bench runs both faults' cases, at the ends of ``resets`` and
       ``frames``
     - Each fails on the RTL of 1.5.1 and passes on 1.5.2
     - the two records above
   * - The top's ECO pads each end below 0.06 ns of hold at the fast corner
       with one buffer (a262fd4)
     - Flat hold came out at +0.044 ns on the first layout of the mends,
       below its goal of +0.05 ns
     - below, Layouts
   * - The top builds a buffer tree on ``scan_en`` (ceaf96e)
     - The placement's repair had made it chains of up to 27
       ``sg13g2_buf_1``, 938 buffers where 780 serve
     - below, Layouts
   * - One buffer ahead of the memory test engine's clock gate (64193e4)
     - The SRAM reads into the engine's capture registers missed setup by
       0.05 ns on the layout with the scan enable tree
     - below, Layouts

Layouts
-------

Each layout is the top's flow at 4 threads from its floorplan, on the
partition of 1.3.2. Figures are the flow's ECO report at the slow corner,
the placed cells as sign-off counts them, and, where it was run,
``signoff run --only slack`` and ``make flat-ppmd_chip``.

.. list-table::
   :header-rows: 1

   * - Layout
     - RTL and flow
     - Placed cells
     - Setup after the ECO
     - Other figures
   * - L1
     - the two mends (f7a711a), flow of 1.5.1
     - 30,605
     - +0.12 ns
     - sign-off setup +0.175, hold +0.050 ns; flat hold +0.044 ns at the
       fast corner, on the event FIFO SRAM's ``A_DIN[22]``, below its goal
   * - L2
     - L1, ECO hold margin 0.06 ns at both corners
     - 31,054
     - +0.13 ns
     - the ECO padded 488 ends, most of them at the slow corner
   * - L3
     - L1, fast-corner hold pads (a262fd4)
     - 30,606
     - +0.12 ns
     - flat setup +0.125, hold +0.068 ns. Sign-off's ``crossings`` failed:
       the level was a register that the raw core reset cleared in
       ``ev_clk``, which the check takes as the first stage of a
       synchronizer
   * - L4
     - the reset synchronizer in ``ev_clk`` (9a3e2cf)
     - 30,936
     - +0.04 ns
     - sign-off setup +0.091, hold +0.088 ns
   * - L5
     - L4, scan enable tree
     - 30,796
     - -0.05 ns
     - the top SRAM's read into ``u_engine.captured[1][15]``: the SRAM is
       clocked at 3.08 ns, the capture register at 2.64 ns
   * - L6, released
     - L5, one buffer ahead of the engine's clock gate (64193e4)
     - 30,522
     - +0.11 ns
     - sign-off setup +0.152, hold +0.079 ns; flat +0.111 / +0.072 ns;
       skew across the hierarchy 0.276 ns
   * - L7
     - L5, two buffers there
     - 30,965
     - +0.21 ns
     -

L6's first run had its scan enable tree fed straight from the last delay
cell, and sign-off's ``electrical`` found 309.6 fF on that cell's output in
the shift mode at the slow corner, against its limit of 300 fF: the route to
the tree's two first branches crosses half the die. The ECO now adds an
``sg13g2_buf_16`` beside the delay cells, which changed no stage before it,
and ``electrical`` passes. The placed cells of these layouts range over 450
on small changes of the RTL: the repairs after placement and the tree place
a different set of buffers each time (L1 and L4 differ by four registers and
a multiplexer in the link FIFO).

The mutants
-----------

The chip's default draw of mutants comes from each expression's own text, and
the link FIFO's reset synchronizer in ``ev_clk`` added one: mutant 28, the
synchronizer's bypass with ``test_mode`` stuck at 1, which takes the place
of one that ``virus`` had caught in 1.5.1. It lets ``write_cleared`` leave
reset as the raw core reset rises, two ``ev_clk`` edges before the
synchronizer would. The read side leaves link reset only when it has seen
``write_cleared`` set and ``write_blocked`` low, and ``write_blocked`` falls
about four edges after the release, after ``write_cleared`` has set in both
versions. So the read side leaves link reset in the same cycle, and no
output at the pads changes. The command's proof did not decide it within its
time, so it counts as a survivor: 25 of 30 caught against the bar of 26. The
other four survivors, and the four of the control draw, are those of
release 1.5.1 (``tb/README.rst``, Coverage and mutants). The miss stays
listed in ``signoff/pending``, and neither the design nor the draw was
changed to remove it.

That argument covers a single core reset only. A second, short core reset
during the link's recovery from a first one makes ``write_blocked`` fall for
one ``ev_clk`` period, and the mutant then stores a second time-break
marker, which the status frame counts. Release 1.5.3's bench catches it
(``runs/bench_double_reset.rst``).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``make handoff-hyp_partition check-hyp_partition``, clean clone
       beside the lock
     - d8e9146
     - passed; both levels' final DEF and GDS digests in
       ``layout_digests_1_5_2.txt``, the partition's equal to 1.5.1's
   * - ``signoff run signoff/hyp_partition.toml --record -j 4``
     - d8e9146
     - SIGNOFF PASS, 29 passed
   * - ``--release``, ``hyp_partition``, same clone
     - d8e9146
     - SIGNOFF PASS, 30 passed, ``record`` 22 of 22
   * - ``make signoff-builds``, beside the partition's run
     - d8e9146
     - the top places 30,522 cells; its final DEF equals that of layout L6
   * - ``signoff run signoff/ppmd_chip.toml --record -j 6`` (run A),
       started beside the partition's run
     - d8e9146; ``signoff/pending`` of 1b7cb71 in place from its 80th
       minute
     - SIGNOFF FAIL: 26 passed; failed ``mutants`` (25 of 30), ``drc``
       (its ``extra0`` deck was stopped by the machine's memory limit, with
       run B's ``drc`` beside it), ``lvs`` and ``levels`` (each found no
       run of the partition's own that had judged its GDS, since that run
       was in progress). Its ``power`` and ``ir`` checks ran before the
       partition's run had written its power, so they took each partition
       at 0 mW (the top alone drew 17.6 mW): those two figures are not the
       chip's, and its ``runs/signoff.csv`` was not kept
   * - ``signoff run signoff/ppmd_chip.toml --record -j 8`` (run B), after
       the partition's run
     - 1b7cb71 (design as in d8e9146)
     - SIGNOFF OPEN: 29 passed; open ``mutants`` (25 of 30, listed in
       ``signoff/pending``). ``goals`` passed 7 of 7, placed cells
       included. Each partition counts with the 38.84 mW of its own run:
       172.92 mW over the virus window, and a static drop of 0.637% on VDD
       (0.43% on VSS). ``drc`` took 4,118 s
   * - The steps of ``make signoff-checks`` but ``make gatesim-seeds``,
       and the floorplan check, on the same clone
     - d8e9146
     - every check passed (below); ``make ir-flat`` and ``make
       goals-ppmd_chip`` again with ``IR_TOP_RUN`` on run B
   * - ``make gatesim-seeds GATESIM_JOBS=4``, beside the sign-off runs
     - d8e9146
     - FAIL: 90 of 92 passed, and ``parameters`` seed 48 timed out at
       900 s from both starts, at 1.33 of its 1.49 ms, on a machine loaded
       by three other runs
   * - ``make gatesim-seeds`` with the one seed ``parameters 48``,
       ``GATESIM_JOBS=2``
     - d8e9146
     - 2 of 2 passed, 366 s of runs
   * - ``make regress REGRESS_JOBS=5``
     - 9a3e2cf (RTL and bench as in d8e9146)
     - 2,312 of 2,312 passed in 1,127 s
   * - ``make bench-lanes LANES_JOBS=3``
     - 9a3e2cf
     - 14 of 14 at two lanes and 14 of 14 at five
   * - ``make ci`` (``.ci/run``), clean clone
     - 1b7cb71
     - passed in 2,008 s, beside the sign-off runs

``make signoff`` runs the partition's sign-off beside the top's build and
the top's sign-off after both. Here the top's first run was started beside
the partition's run to save time, which the top's run cannot take: its
``power`` check reads each partition's power from the partition's own run,
and ``lvs`` and ``levels`` read that run's verdict on the partition's GDS.
The top's ``drc`` ran 3 hours and 47 minutes in run A under that load, and
ended when the machine stopped one of its decks for memory.

Project checks
--------------

On the clone, after the top's build:

.. code-block:: text

   PASS  flat drop within 2% of 1.2 V on VDD and VSS at 1.25 times the workload's power  (0.833%, 0.582%; run B)
   PASS  flat timing at slow_1p08V_125C      (setup +0.111 ns, hold +0.203 ns)
   PASS  flat timing at fast_1p32V_m40C      (setup +2.379 ns, hold +0.072 ns)
   PASS  clock tree at slow_1p08V_125C       (insertion 3.270 ns, skew 0.276 ns)
   PASS  clock tree at fast_1p32V_m40C       (insertion 1.371 ns, skew 0.135 ns)
   SCAN SHIFT PASS                           (both levels)
   PASS  scan_en bound to every test-enable pin in shift (both levels, slow and fast)
   PASS  idle cell power is 12.6% of full load at typ_1p20V_25C, limit 15%
   FOUR-STATE PASS
   bench_probes: PASS
   PASS  release goals
   147 passed, 0 failed                      (floorplan check of the top)

Every logic cell of the top lies within 164.4 um of a spare of every kind,
and the band's placed utilization is 88.0%.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5.1
     - 1.5.2
   * - Top setup and hold slack (sign-off, run A)
     - +0.108, +0.057 ns
     - +0.152, +0.079 ns
   * - Flat setup and hold slack
     - +0.072, +0.054 ns
     - +0.111, +0.072 ns
   * - Clock insertion and skew across the hierarchy (slow)
     - 3.09, 0.266 ns
     - 3.27, 0.276 ns
   * - Placed cells, top
     - 30,730
     - 30,522
   * - Power, virus workload (run B)
     - 172.18 mW
     - 172.92 mW
   * - Cell area and wire length, top (run B)
     - 604,939 um2, 2,254,763 um
     - 606,336 um2, 2,286,360 um
   * - Static drop, top and flat (VDD, run B)
     - 0.636%, 0.833%
     - 0.637%, 0.833%
   * - Mutants, default draw, chip (run A)
     - 26 of 30, 16 of 20
     - 25 of 30, 16 of 20
   * - Coverage of the chip (run A)
     - 99.31% of lines, 99.04% of branches
     - passed; the same 11 branch points uncovered
   * - Partition setup and hold
     - +0.425, +0.130 ns
     - +0.425, +0.130 ns
   * - Idle cell power against full load, typical and slow
     - 12.6%, 12.7%
     - 12.6%, 12.7%
   * - ``scan_en`` setup and hold in shift, top, slow and fast
     - +14.665 / +1.200 ns, +20.348 / +0.301 ns at 5,443 pins
     - +17.802 / +0.572 ns, +21.436 / +0.294 ns at 5,447 pins
   * - ``scan_en`` setup and hold in shift, partition, slow and fast
     - +15.575 / +0.448 ns, +16.822 / +0.118 ns at 4,817 pins
     - the same

``runs/signoff.csv`` holds the figures of run B and of the partition's
record run; run A's were overwritten by run B's.

Excerpts
--------

The verdicts of the partition's record and release runs and of the top's runs
A and B, then seven checks of run B:

.. code-block:: text

   SIGNOFF PASS hyp_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hyp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL ppmd_chip (not signed off): 26 passed; failed: mutants, drc, lvs, levels; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN ppmd_chip (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   PASS  slack        90 of 90 items passed, 298 s
   PASS  power        5 of 5 items passed, 886 s
   PASS  ir           2 of 2 items passed, 1325 s
   PASS  lvs          26 of 26 items passed, 1878 s
   OPEN  mutants      1 of 2 items passed, 2218 s
   PASS  drc          3 of 3 items passed, 4118 s
   PASS  goals        7 of 7 items passed, 0 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent) [open: ...]
