Mutant draws of release 1.3
===========================

Release 1.3 adds pads-level checks for the survivors that the earlier notes
(``mutants_third_draw_1_2_1.rst``, ``bench_1_2_1.rst``) found visible at the
pads. Each was written from ``doc/interface.rst`` by an author who did not
write the RTL, and each was seen to fail on a copy of the RTL file with the
mutant's change. The interface specification first gained the TAP's reset
release in ``tck`` edges and the dwell number's origin after a core reset.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Check
   * - Third draw, chip 6: bit 4 of a lane-3 product inverted
     - ``decisions`` locks on a lane-3 hypothesis of every partition and
       compares the phase handed over (status word 4) right after the
       locking dwell
   * - Third draw, chip 14: bit 18 of the tracking multiplier's partial
       product stuck at 0
     - ``idle`` sends one photon after a delta of 1,024 slots that sets the
       bit, and expects the loss of lock
   * - Third draw, chip 31: the TAP's reset synchronizer one edge short
     - ``make four-state`` releases ``trst_n`` alone and fails if ``tdo`` is
       driven before the third edge (``four_state_tap_release.rst``)
   * - Third draw, chip 90 (control): bit 10 of the dwell number
     - every run compares dwell numbers from 0 after each core reset
   * - Third draw, chip 100 (control): the event FIFO's word load
     - ``overflow`` stores a marker on a full FIFO with a word sync in flight
   * - Third draw, partition 1: bit 16 of the reject level stuck at 1
     - ``frames`` compares every LLR and state at B + 1 against
       B = 0x800000
   * - Second draw, chip 4: the slot histogram written outside a photon
     - ``resets`` now has a busiest data slot before the guard events, so a
       copy into any guard position moves the boundary
       (``diagnosis_histogram_write.rst``)

``frames`` also checks ``report_dropped``, which no run set before: dwell
reports come faster than the link sends them, the reports that arrive must
equal the model's, and the bit must set, hold and clear with ``control``
bit 3.

Results
-------

The default draw is the one that ``make signoff`` makes
(``release_1_3_signoff.rst``). The other draws ran with
``signoff run signoff/LEVEL.toml --only design,bench,coverage,mutants --seed N``,
the second with ``--seed 2`` and the third with ``--seed 1``. "Before" is
the bench of release 1.2.1 (commit 11904bd; its third draw ran again on that
commit for this table), and "after" the bench of commit 289b92b, which
release 1.3 carries unchanged.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Class (bar)
     - Before
     - After
   * - Chip
     - default
     - all (26)
     - 26 of 30
     - 26 of 30
   * - Chip
     - default
     - control (14)
     - 16 of 20
     - 16 of 20
   * - Partition
     - default
     - all (26)
     - 28 of 30
     - 28 of 30
   * - Partition
     - default
     - control (14)
     - 18 of 20
     - 18 of 20
   * - Chip
     - second
     - all
     - 21 of 30
     - 22 of 30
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
     - 19 of 20
     - 19 of 20
   * - Chip
     - third
     - all
     - 25 of 30
     - 27 of 30
   * - Chip
     - third
     - control
     - 16 of 20
     - 18 of 20
   * - Partition
     - third
     - all
     - 23 of 30
     - 24 of 30
   * - Partition
     - third
     - control
     - 15 of 20
     - 15 of 20

The third draw now meets the bar at the chip. The second draw at the chip
and the third at the partition stay below it.

Survivors
---------

The default draw keeps the survivors of release 1.2.1, whose reasons are in
``tb/README.rst``: at the chip 0, 3, 7 and 28, control 91, 92, 95 and 97,
and at the partition 7 and 11, control 96 and 102.

Every survivor of the other draws has a reason in the earlier notes, and none of
them is visible at the pads in a way the specification fixes, except where
stated:

- Third draw, chip: 0 (the offset gate's enable, power only), 30 (a
  partition clock that never stops, which only the probe runs see; they run
  in ``make signoff`` and CI, not in the command's mutant runs) and 31 (the
  TAP release, which ``make four-state`` catches, and which the command's
  two-state mutant runs cannot see). Control: 94 and 97.
- Third draw, partition: 7, 9, 10, 11, 23 and 25, control 100, 101, 105,
  107 and 108 (``mutants_third_draw_1_2_1.rst``). Mutant 7 is visible only
  at the partition's ports, the others nowhere.
- Second draw, chip: 6, 12, 17, 19, 21, 25, 26 and 29, control 97 and 114;
  partition 11, 16 and 17, control 108 (``bench_1_2_1.rst``). The resets
  check catches chip 4 at seed 1, but the guard positions follow the slot
  handed over at lock, so at other seeds the copied position can fall in
  the data slots, where it cannot move the boundary.

Chip 19 and partition 16 show only at a partition's ``bist_fail`` port,
which the probe runs now compare with the injected fault. Whether the probe
runs catch them was not run.
