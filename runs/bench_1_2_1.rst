Bench of release 1.2.1: coverage and mutants
============================================

Release 1.2 left 20 branch points of the chip uncovered, so branch coverage
read 98.21% against its goal of 98.22%. Release 1.2.1 keeps the RTL and the
layouts of 1.2 and extends the bench. Every uncovered point was first
classed as reachable from the pads or not by reading the RTL
(``runs/reachability_1_2.rst``). The new checks were then written from
``doc/interface.rst`` alone, which now says what a setting outside its range
is taken as. No new check fails on the RTL, so no fault of the design was
found and no ECO was needed.

Checks added
------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it now checks
   * - ``forwarding``
     - Every LLR taken to +8,388,607 at k1 = 255 and held there for a dwell,
       then taken down by k0
   * - ``intake``
     - The link-error count taken to 0xFFFF by 65,533 lone low halves, and
       held there by errors of both kinds
   * - ``bist``
     - Capture-IR and Capture-DR left for Exit1 without a shift, then
       Update or Pause, Exit2 and Shift
   * - ``decisions``
     - A lock on a lane-3 hypothesis whose phase has bits 31:28 set, scored
       with an odd W, with a photon half a bin inside the window edge
   * - ``frames``
     - Ten status requests behind a report (seven frames follow), frame
       lengths 0 to 3 and 65 to 67, both symbol buffers full with frames
       dropped, and a partial frame of 4k + 1 symbols
   * - ``idle``
     - A partial frame of 4k + 3 symbols at the stop
   * - ``parameters``
     - Unlisted register bits, zero sync and loss counts, G = 1 and
       M + G = 31, two locks with unsupported symbol settings, and a loss
       that cuts a frame at 4k + 2 symbols
   * - ``workload``
     - The reject threshold at LLRs of -3 and -4 against B = -4, and the
       dwell-end pause at W = 8 and 16 to within two cycles (1,377.0 and
       1,441.0 measured)
   * - ``resets``
     - Vetoed events and photons outside the window in every guard slot of
       the sync periods, which must not move the boundary

The twelve runs at seed 1 take about 5.3 ms of simulated time, against
3.1 ms in release 1.2, and about 7 s in the simulator. The positive LLR
limit and the link-error limit take 1.32 ms and 0.66 ms of the increase.
Each new check was seen to fail on a copy of an RTL file with the fault it
looks for, built by hand outside ``rtl/``. The probe runs gained two
checks, described in ``tb/README.rst`` (Probe runs).

Coverage
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Release 1.2
     - Release 1.2.1
   * - Chip
     - Lines
     - 99.124% (2,376 of 2,397)
     - 99.291% (2,380 of 2,397)
   * - Chip
     - Branches
     - 98.208% (1,096 of 1,116)
     - 99.014% (1,105 of 1,116)
   * - Partition
     - Lines
     - 99.123% (565 of 570)
     - 99.474% (567 of 570)
   * - Partition
     - Branches
     - 98.814% (250 of 253)
     - 99.209% (251 of 253)

Newly covered at the chip: ``hyp_scorer.sv:328``, ``ppmd_event_fifo.sv:499``,
``ppmd_jtag_tap.sv:73`` and ``:80``, ``ppmd_registers.sv:136``,
``ppmd_frame_builder.sv:85``, ``ppmd_symbol_buffers.sv:179`` and ``:239``
and ``ppmd_symbol_decision.sv:349``. The partition's ``hyp_scorer.sv:328``
is covered too. What is left is listed with its reason in
``tb/README.rst``.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Class
     - Release 1.2 bench
     - Release 1.2.1 bench
   * - Chip
     - default
     - all (bar 26)
     - 26 of 30
     - 26 of 30
   * - Chip
     - default
     - control (bar 14)
     - 16 of 20
     - 16 of 20
   * - Partition
     - default
     - all (bar 26)
     - 27 of 30
     - 28 of 30
   * - Partition
     - default
     - control (bar 14)
     - 18 of 20
     - 18 of 20
   * - Chip
     - second
     - all
     - 20 of 30
     - 21 of 30
   * - Chip
     - second
     - control
     - 18 of 20
     - 18 of 20
   * - Partition
     - second
     - all
     - 27 of 30
     - 27 of 30
   * - Partition
     - second
     - control
     - 18 of 20
     - 19 of 20
   * - Chip
     - third
     - all
     - not run
     - 25 of 30
   * - Chip
     - third
     - control
     - not run
     - 16 of 20
   * - Partition
     - third
     - all
     - not run
     - 23 of 30
   * - Partition
     - third
     - control
     - not run
     - 15 of 20

The default draw is the one that ``make signoff`` makes, and its figures
come from that run on commit 11904bd (``runs/release_1_2_1_signoff.rst``).
The second draw ran with
``signoff run signoff/LEVEL.toml --only design,bench,coverage,mutants --seed 2 -j 2``
on commit 11904bd, and on the bench of release 1.2 for the first column.
The third draw ran once, with ``--seed 1``, on commit 3ec7a50, whose bench
differs only in the stimulus of the guard-slot events in ``resets``.

.. code-block:: text

   ppmd_chip, default draw (make signoff on 11904bd)
   PASS  coverage     3 of 3 items passed
           lines 99.291 % (at least 90), 2380 of 2397 covered
           branches 99.014 % (at least 90), 1105 of 1116 covered
   PASS  mutants      2 of 2 items passed
           all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
           control 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
   hyp_partition, default draw
           lines 99.474 % (at least 90), 567 of 570 covered
           branches 99.209 % (at least 90), 251 of 253 covered
           all 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
           control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   ppmd_chip, second draw (--seed 2, 11904bd)
           all 70 % (at least 85), 21 of 30 caught (3 others proved equivalent)
           control 90 % (at least 70), 18 of 20 caught (6 others proved equivalent)
   hyp_partition, second draw
           all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
           control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The new tests catch the partition's lane-3 survivor of the default draw
(bit 124 of ``report_words``), and in the second draw the reject-threshold
bit (``ppmd_registers.sv:102``) and the drain length of the partition
(``hyp_control.sv:92``). The bench of commit 3ec7a50 also caught the slot
histogram written outside a photon (``ppmd_symbol_decision.sv:287``), in
``resets`` at seed 1, where the symbols after the lock differed. That
stimulus failed its own scenario check at 5 of 128 seeds, and the stimulus
that replaced it in 11904bd, with the pulses stepped through the data
slots, no longer catches the mutant. A third stimulus, with the pulses in a
few data slots no more than G apart, was built against the mutant and did
not catch it at seeds 1 to 6 either. The cause was not found, so the
mutant stands as a survivor of the second draw (22 of 30 on 3ec7a50, 21 of
30 on 11904bd). The other survivors of both draws change only
power, scan and test-mode paths, registers that are loaded before they are
read, or timing that the specification does not fix. Two of the second
draw show only at a partition's ``bist_fail`` port, which the probe runs now
check. The reasons are in ``runs/reachability_1_2.rst``.

What is open
------------

- The second draw catches 21 of 30 at the chip and the third 25 of 30 at
  the chip and 23 of 30 at the partition, below the bar of 26 that the
  default draw meets. Most survivors of these draws cannot be seen at the
  pads. The third draw has six that could be, each with its stimulus in
  ``runs/mutants_third_draw_1_2_1.rst``: a lane-3 product bit of a
  partition multiplier, a partial product bit of the tracking multiplier
  on a gap of about 1,024 slots, bit 16 of B stuck at 1 (a B with that bit
  clear), the event FIFO's word register when a waiting time-break marker
  is stored, the TAP's reset synchronizer, and bit 10 of the dwell number.
  They were found after the bench of this release was fixed, and are not
  yet tested. The last two need the specification to state the TAP's reset
  release in ``tck`` edges and the dwell number's origin.
- The second and third draws are not part of ``make signoff``, and their
  figures are not held to a bar.
