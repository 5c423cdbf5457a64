Whole sign-off and release 1.5
==============================

Release 1.5 is a new layout run of both levels. Its RTL is that of release
1.4 (1.3.2 with ECO 2's change, now in ``rtl/``) with eight faults mended:
hypothesis numbering for any ``LANES``, the closing word of a shortened
symbol frame, the order of frames and reports, a memory test over a frame
on the link, the BIST request, the reset levels read across the link FIFO,
the BIST status crossing and the bound on ``scan_en``. Each mend has a case
in the bench that fails on the RTL of 1.4 and passes on 1.5:

.. list-table::
   :header-rows: 1

   * - Fault
     - Mend
     - Record of the cases
   * - ``LANES`` other than 4
     - numbering, widths, seed counts and report length from ``LANES``,
       proved unchanged at ``LANES`` = 4
     - ``runs/bench_lanes.rst``, ``runs/lanes_equivalence.rst``
   * - Shortened frame, frames out of order, memory test over a frame
     - the closing word aligned by the count, the first buffer to fill
       sent first, the builder's choice kept, the run waits for the frame
       on the link
     - ``runs/bench_frames.rst``
   * - BIST request, reset levels, BIST status
     - a request held until taken and updated on the falling edge of
       ``tck``, a second synchronizer on the reading clock for each reset
       level, a held status word with a toggle
     - ``runs/bench_crossings.rst``
   * - ``scan_en`` unbounded
     - timed in the shift mode at both levels, three delay cells after the
       pad
     - ``runs/scan_enable_bound.rst``

The partition's layout is that of release 1.3.2: its final DEF and GDS
digests equal ``layout_digests_1_3_2.txt`` (``layout_digests_1_5.txt``
holds those of both levels). The top is new.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6``, clean
       clone, up to the partition's run and the top's build
     - 18e57da
     - SIGNOFF PASS ``hyp_partition`` (29). The top's run failed in
       ``crossings`` on an entry that named the write-blocked level by a
       name that the netlist does not hold; the run was stopped
   * - the top's run again, ``--record``, same clone and build, after the
       entry was mended
     - 7e74cf5
     - SIGNOFF FAIL ``ppmd_chip``: 29 passed, ``goals`` failed on
       ``placed_cells``, 32,808 against 30,672
   * - ``make signoff-checks``, same clone
     - 7e74cf5
     - see below
   * - ``--release``, ``hyp_partition``, same clone
     - 18e57da
     - SIGNOFF PASS, 30 passed
   * - ``--release``, ``ppmd_chip``, same clone
     - 7e74cf5
     - SIGNOFF FAIL: 30 passed, ``record`` among them (22 of 22 figures
       within reach of the renewed ``runs/signoff.csv``), ``goals`` failed
       on ``placed_cells``, 32,808 against 30,672
   * - ``make regress``
     - 18e57da
     - 2,312 of 2,312 passed (``runs/regress.rst``)
   * - ``make bench-lanes``
     - 18e57da
     - 14 of 14 at five lanes, 13 of 14 at two (``restarts``, a limit of
       the bench; ``runs/bench_lanes.rst``)
   * - ``make ci`` (``.ci/run`` with an empty home), clean clone, beside
       the sign-off
     - 18e57da
     - passed in 1,098 s
   * - ``make ci``, clean clone of the README commit after the records,
       beside the top's release run
     - 88b52f6
     - passed in 1,155 s

Between 18e57da and 7e74cf5 only ``signoff/ppmd_chip.toml`` (the crossing
entry) and documents changed, so the layouts of the clone are those of
7e74cf5 and the partition's runs stand for it.

Project checks
--------------

``make signoff-checks`` ran on the clone after the top's run, beside the
top's release run:

.. code-block:: text

   PASS  flat drop within 2% of 1.2 V on VDD and VSS at 1.25 times the workload's power
   PASS  flat timing at slow_1p08V_125C      (setup +0.113 ns, hold +0.182 ns)
   PASS  flat timing at fast_1p32V_m40C      (setup +2.370 ns, hold +0.052 ns)
   PASS  clock tree at slow_1p08V_125C       (insertion 3.067 ns, skew 0.238 ns)
   SCAN SHIFT PASS                           (both levels)
   PASS  scan_en bound to every test-enable pin in shift (both levels, slow and fast)
   PASS  idle cell power is 12.6% of full load at typ_1p20V_25C, limit 15%
   FOUR-STATE PASS
   bench_probes: PASS
   gatesim: FAIL, stopped by signal 15
   PASS  release goals
   147 passed, 0 failed                      (floorplan check of the top)

``make gatesim-seeds`` failed. Its first eight runs, ``parameters`` on the
routed netlists from a zero and a random start, each reached the 300 s
time-out, and the target was stopped after them, because its 74
``parameters`` runs would have taken about 90 minutes at that rate. The run
``parameters`` now also holds the cases of ECO 2 and sends enough dwells to
use up the seeds at any ``LANES``, so it is longer than in release 1.3.2,
whose netlists passed all 92 runs. Whether a run ends inside a
longer time-out was not tried, so the netlists of 1.5 have no gate-level
bench result beyond the sign-off command's own ``gatesim`` check, which
passed at both levels (24 of 24 items each).

The top's goal
--------------

The top places 32,808 cells against the goal of 30,672 and 30,390 in 1.4,
while synthesis gives it 23,445 cells against 23,556. The extra cells are
repair buffers: 1,197 ``rebuffer`` cells in the final layout against 70,
and more ``sg13g2_buf_4`` (1,861 against 1,466). They come from the setup
repair after the clock tree. It began at a worst slack of +0.056 ns, at the
seed table's SRAM read into the memory test's capture register, which is
below the margin that the repair keeps, and its buffering step inserted
2,531 buffers where that of 1.4 inserted 271::

   Iter | Removed | Resized | Inserted | ... |  WNS  | ... | Worst Endpt
      0 |       0 |       0 |        0 | ... | 0.056 | ... | u_core.u_bist_control.u_engine.captured\[1\]\[10\]$_DFFE_PN0P_/D
    2b? |     238 |    2260 |     2531 | ... | 0.085 | ... | u_core.u_bist_control.u_engine.captured\[1\]\[10\]$_DFFE_PN0P_/D
  final |     238 |    2583 |     2531 | ... | 0.137 | ... | u_core.u_bist_control.u_engine.captured\[1\]\[27\]$_DFFE_PN0P_/D

Why that path starts below the margin in this placement was not traced.
After the sign-off run, two trials on the same placement ran the top's
clock-tree and global-route stages again with one change to that repair,
for the top only. Neither was signed off or committed:

.. list-table::
   :header-rows: 1

   * - Repair after the clock tree
     - Buffers inserted there
     - Buffers and hold buffers at the global route
     - Instances at the global route (other than fill, decap, antenna, tap)
   * - as released (1.5)
     - 2,531
     - 265 and 556
     - 33,016
   * - ``-repair_tns 0``
     - 2,531
     - 265 and 556
     - 33,016
   * - ``-skip_buffering``
     - 386
     - 679 and 673
     - 31,665
   * - release 1.4, for comparison
     - 271
     -
     - 30,581

Without buffering at that stage the global route's repairs take back about
half of the saving, and the top would still place about 31,400 cells, over
the goal. The goal is therefore missed by the release and by one trial that
aimed at it. It is listed in ``signoff/pending``. The cells fit: placed utilization of
the band is 88.2%, every logic cell lies within 186.0 um of a spare of
every kind, and routing, DRC and LVS pass.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4
     - 1.5
   * - Top setup and hold slack (sign-off)
     - +0.207, +0.081 ns
     - +0.130, +0.057 ns
   * - Flat setup and hold slack
     - +0.170, +0.071 ns
     - +0.113, +0.052 ns
   * - Clock insertion and skew across the hierarchy (slow)
     - 3.08, 0.244 ns
     - 3.07, 0.238 ns
   * - Placed cells, top
     - 30,390
     - 32,808
   * - Power, virus workload
     - 172.31 mW
     - 172.19 mW
   * - Static drop, top and flat (VDD)
     - 0.636%, 0.833%
     - 0.636%, 0.833%
   * - Mutants, default draw, chip
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - Coverage of the chip, lines and branches
     - 99.29%, 99.02%
     - 99.31%, 99.04%
   * - Partition setup and hold
     - +0.425, +0.130 ns
     - +0.425, +0.130 ns
   * - Idle cell power against full load, typical and slow
     - 12.4%, 12.5%
     - 12.6%, 12.7%
   * - ``scan_en`` setup and hold in shift, top, slow and fast
     - not timed
     - +14.737 / +1.013 ns, +20.370 / +0.242 ns at 5,443 pins
   * - ``scan_en`` setup and hold in shift, partition, slow and fast
     - not timed
     - +15.575 / +0.448 ns, +16.822 / +0.118 ns at 4,817 pins

The 1.4 column is that of ``ppmd_chip-eco2`` (``runs/release_1_4_signoff.rst``).

The top's worst setup path at sign-off is in the capture and shift modes
(+0.130 ns at slow); func gives +0.153 ns. ``runs/signoff.csv`` was written
again by the two ``--record`` runs.
