Slot histogram written outside a photon
=======================================

The second mutant draw of release 1.2.1 (``--seed 2``) holds one change at
``rtl/ppmd_symbol_decision.sv:287`` that is visible at the pads:
``histogram_write`` stuck at 1 in the write enable of one histogram
position. The bench of commit 3ec7a50 caught it in ``resets`` at seed 1.
The bench of commit 11904bd, whose only change is the stimulus of the
guard-slot events in the sync periods of ``resets``, does not. This record
gives the cause and the test that now catches it.

Cause
-----

A position's count is read when a photon is counted (``histogram_entry``
takes the count plus one) and written back a cycle later. With the enable
stuck, the position is written in every cycle of the sync periods in which
the last event lies at that position. A photon there is still counted
correctly. An event that is not counted (vetoed, or outside the pulse
window) makes the position take ``histogram_entry``, which is the count of
the last photon's position. Each such event overwrites the one before.

Only the boundary reads the histogram. Every data slot holds at least one
photon and the guard positions hold none, so a data position that takes a
count of 1 or more cannot make another run of G positions quieter than the
guard run. The mutant can only be seen when the position lies in the guard
run, and the copy must then make the guard run busier than a run that it
overlaps. On a tie the lowest start wins, so the run that starts one
position earlier wins at equal counts and the runs that start later must be
strictly quieter.

In the stimulus of 11904bd the pulse steps through the data slots, so each
of the 16 data slots is hit once in the 16 sync periods. Noise photons fall
at random times and seldom inside the window. At seed 1 every data slot
ends with a count of 1, so every copy is 1. The guard run then sums to 1, as do
the runs one position earlier and one position later. The copy moves the
boundary only when the position is the last guard position. At seed 1 the
boundary is 6, the guard positions are 2 to 5, and the mutated position 2
is the first of them::

   counts, no mutant   1 1 0 0 0 0 1 1 1 1 1 1 1 1 1 1 1 1 1 1   boundary 6
   counts, mutant      1 1 1 0 0 0 1 1 1 1 1 1 1 1 1 1 1 1 1 1   boundary 6

The stimulus of 3ec7a50 sent each pulse to a random data slot and noise
anywhere in the period. At seed 1 data positions 5 and 6 received no
photon, so positions 1 to 6 formed a quiet run of six and the boundary came
from the tie rule. The mutant's copies into position 2 (last at 337,230 ns,
a count of 1) left positions 3 to 6 as the first quiet run::

   counts, no mutant   4 0 0 0 0 0 0 2 0 2 1 0 2 1 1 0 1 0 0 2   boundary 5
   counts, mutant      4 0 1 0 0 0 0 2 0 2 1 0 2 1 1 0 1 0 0 2   boundary 7
   MISMATCH at 340094 ns: symbol frame 4: symbol 0 is 0e, expected 80 (symbol 16 of the lock)

The old stimulus therefore caught the mutant through empty data slots
beside the guard run. That is the same property that made its own scenario
check fail at 5 of 128 seeds, and the replacement removed it on purpose.

Evidence
--------

A copy of the RTL file in ``build/diag`` applied the change to one position
chosen by a plusarg, and printed every write of the histogram and the counts
at the end of the search. Both benches ran over positions 0 to 19 (the runs
use M = 16 and G = 4, so positions 20 to 30 are never used) at seeds 1 to
32. The bench of 11904bd caught the last guard position of the second lock
of ``resets`` at 31 of the 32 seeds (not at seed 8), often the last guard
position of the first lock too, and at a few seeds one or two positions
more. At seed 1 it caught positions 5 and 6 (the last guard positions of
the second and first lock), and the bench of 3ec7a50 caught positions 2
and 6. Position 2 is the only one that the old
bench caught and the new one did not, so it is the drawn position. The
sign-off command names no position, but its run of the mutant below gives
exactly the 21 mismatch lines of the copy with position 2.

The third stimulus (pulses in a few data slots no more than G apart) was not
kept, so it was not run again. By the cause above it catches the mutant
only at a seed where position 2 is a guard position and the copied count
beats the neighbouring runs. With the 11904bd alignment, position 2 is a
guard position only at seeds 1 and 4 of seeds 1 to 6.

Test
----

The specification (Interface, Tracking) fixes every step: photons in the
window are counted by slot position modulo M + G, vetoed events and photons
outside the window are not, and the boundary follows the quietest G
positions with the lowest start on a tie. The model follows it, so a test
at the pads can be checked at every seed. Each sync period of ``resets`` now
carries a second pulse in its last data slot, sent after the stepped pulse.
That slot ends with a count of about 16 and its photon is the last one
before the guard events. A copy into any guard position then makes the
guard run busier than the run that starts one position later, which holds
only G - 1 guard positions and a data slot with a count of 1.

The bench records, for every event that is not counted, the count of the
last counted photon's position. It then checks that giving any one of the
G guard positions that count would move the model's boundary, and prints
``bench:`` in a mismatch line if not. All four guard positions move it at
every seed from 1 to 32.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Positions caught, ``resets`` seeds 1 to 32
     - the last guard position of a lock, and a few more
     - every guard position of the second lock at every seed
   * - Drawn position 2, seeds 1 to 32
     - caught at 18 and 30
     - caught at 1, 4, 7, 15, 18 and 30
   * - Drawn position 2, seed 1 from a start of all ones
     - not caught
     - caught, 21 mismatches, boundary 7 against 6
   * - ``resets`` on the RTL, seeds 1 to 32
     - 32 pass
     - 32 pass
   * - ``resets`` on the RTL, seed 1 from a start of all ones
     - pass
     - pass
   * - ``resets``, seed 1, simulated time and wall time
     - 345 us, 0.5 s
     - 346 us, 0.5 s

The second draw was run once on the changed bench with
``signoff run signoff/ppmd_chip.toml --only design,bench,coverage,mutants --seed 2 -j 4``.
Mutant 4 is now caught, and the draw goes from 21 to 22 of 30. Coverage is
unchanged at 99.291% of lines and 99.014% of branches::

   PASS  bench        17 of 17 items passed, 85 s
   PASS  coverage     3 of 3 items passed, 88 s
   FAIL  mutants      1 of 2 items passed, 940 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (3 others proved equivalent)
   4,all,caught,"test=resets,seed=1","rtl/ppmd_symbol_decision.sv:287: u_core.u_tracking.u_decision.histogram_write stuck at 1 in 'histogram_write && position == 5'(i)', ..."
   MISMATCH at 341719 ns: symbol frame 4: symbol 0 is 0e, expected 0f (symbol 16 of the lock)

The control draw stays at 18 of 20. The other eight survivors of the main
draw are those of 11904bd.

The new scenario check was seen to fail on a bench copy without the second
pulse, which is the stimulus of 11904bd. It gave ``bench: a guard event that
took over the last photon's count would not move the boundary`` at seeds 1
to 4, with 1 of 4 guard positions moving the boundary.

What is open
------------

The histogram position that a lock's guard run covers depends on the slot
of the phase handed over, so it changes with the seed. The drawn position 2
is caught at seed 1, which the sign-off command runs, and at 5 of the other
31 seeds. A fault that writes into a position lying in data slots, or at
M + G or above, is not seen by any run, because the boundary cannot move
while the guard run is empty and every copy is at least 1.
