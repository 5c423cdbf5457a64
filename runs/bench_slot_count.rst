Bench: slot count of locks whose pulse lies near fold phase 0
=============================================================

A start inside a running photon stream, and the restart after a loss of
lock, fold the first event from phase 0 with its delta from a photon of the
same pulse train. The pulse then lies near fold phase 0, and the centre
handed over lies within a bin or two of it. The tracking loop of release
1.5.3 counted slots by the integer part of its phase, so its slot boundary
lay at phase 0 whatever the centre, and the photons of one pulse fell into
two adjacent slots. The symbol boundary and the decisions then took the
neighbouring slot or none. The loop now counts slots between boundaries half
a slot from the pulse centre (RTL commit 875a01e), as the interface's
Tracking section states.

The reference model counts slots by the same rule (commit 845d9d5). Every
earlier lock of the bench hands over a centre near the middle of a slot,
where both counts agree, so no existing stimulus had to change: with the new
model and the old runs, every run passed at seeds 1 to 4 on the mended loop
(56 of 56, ``symbol_range`` and ``lanes`` included).

The cases run at the end of ``idle``, after its power window, so no run is
added and the ``FIGURE idle_start_ns`` and ``idle_end_ns`` lines stay as they
were (109,751.9 and 176,801.9 ns at seed 1). ``tb/README.rst`` describes them
in its run table. Three locks hand over a centre near phase 0:

.. list-table::
   :header-rows: 1

   * - Lock
     - Signal
     - First event of the lock
     - Centres at seeds 1 to 256
   * - Start in the stream, W = 8
     - M = 4, G = 4, pulse 397 ticks into the slot, two photons within 16
       ticks, 20 periods sent in the idle state
     - After the later photon of a pulse, which lies 8 ticks before to 4
       ticks after it
     - 0xFC00_0000 to 0x0000_0000
   * - Start in the stream, W = 3
     - As above, photons within 4 ticks
     - Between the two photons of a pulse, the earlier 1 to 4 ticks after it
     - 0xFF00_0000
   * - Restart after a fade, W = 8
     - M = 8, G = 3, pulse 538 ticks into the slot, sync symbols 18; a first
       lock started before the first photon, 60 data symbols, 12 periods
       without a photon
     - The photon after the one that loses lock, which lies 8 ticks before to
       4 ticks after its pulse
     - 0xFC00_0000 to 0x0000_0000

All three use slots of 1,024 ticks, the true seed at rate 0x0040_0000 with
step 0 and every other seed 4,096 or more away, dwells of 64 events, two
verification dwells, ``k1`` 1, ``k0`` 24, A = 40, B = -60, KP 2, KI 20, loss
symbols 8, frames of 16 and reports off. The sync symbols are 10 at M = 4
and 18 at M = 8, because the interface asks for at least 2M + 2. Each lock
then gets 200 random data symbols, and the first lock of the restart case 60.
Every data symbol must be decoded to the value sent. The bench finds the data
in the symbol frames at their best alignment and checks, every 32 symbols,
the data whose frames must have come, so the check shows before the
mismatch limit of 40. The model is compared as usual. The bench also checks
that each centre lies within 4 bins of phase 0 and the tracking phase in a
status frame within 6 bins, that the fade loses lock at its first photon,
and that the chip locks again.

The first version took the photon before the first event from 8 ticks before
to 8 ticks after the pulse. At seed 32 the restart then handed over
0xFA00_0000, and the loop of release 1.5.3 decoded all 200 data symbols of
that lock correctly. The range now ends 4 ticks after the pulse (commit
b485c34), which is the bench these figures come from.

Every run was built as the sign-off builds the bench, through
``make regress``. The 1.5.3 loop is ``rtl/ppmd_tracking.sv`` of aad7922 in a
copy of ``rtl/`` (the other RTL files are the same in both releases)::

   make regress REGRESS_RTL=build/rtl_1_5_3 REGRESS_TESTS=idle REGRESS_SEEDS=1-64 REGRESS_OUT=build/regress_1_5_3
   build/regress_1_5_3/obj/bench +test=idle +seed=N +period_ns=6.45 +mismatch_limit=100000
   make regress REGRESS_TESTS=idle REGRESS_OUT=build/regress_new
   make regress REGRESS_SEEDS=1-4 REGRESS_OUT=build/regress_new
   make bench-lanes LANES_TESTS=idle LANES_SEEDS=1-4 LANES_JOBS=4
   PROBES_TESTS=idle make probes

Each ran with 4 jobs.

Before: the tracking loop of release 1.5.3
------------------------------------------

``idle`` failed at seeds 1 to 64, 64 of 64, and each of the 64 runs shows the
sent-value check failing in the first lock, before the mismatch limit ends
the run. The earlier cases of ``idle`` pass. At seed 1 the first lines are::

   MISMATCH at 393260 ns: status frame (request) word 6: got 00000100, expected 00000000 under mask 00001f00
   MISMATCH at 396253 ns: symbol frame 34: symbol 0 is 80, expected 02 (symbol 532 of the lock)
   ...
   MISMATCH at 399222 ns: start in the stream at W = 8: data symbol 2 was sent as 1 and decoded as 02
   MISMATCH at 399222 ns: start in the stream at W = 8: 3 of 8 data symbols not decoded to the value sent (0 erasures, 32 symbols received)
   BENCH FAIL: 40 mismatches in test idle

The boundary in status word 6 is 1 where the model places 0, so the sync
count had already taken photons of one pulse in two positions. With
``+mismatch_limit=100000`` every lock runs to its end:

.. list-table::
   :header-rows: 1

   * - Lock (seeds 1 to 64)
     - Failed
     - Data symbols wrong, of 200
     - Of them erasures
   * - Start in the stream, W = 8
     - 64 of 64
     - 39 to 173
     - 4 to 120
   * - Start in the stream, W = 3
     - 64 of 64
     - 144 to 175
     - 67 to 127
   * - Restart after a fade, W = 8
     - 64 of 64
     - 57 to 176
     - 7 to 71
   * - First lock of the restart case, centre mid-slot
     - 0 of 64
     - 0
     - 0

No ``bench:`` line came in these runs, so every lock made its scenario on the
old loop too.

After: the mended tracking loop
-------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Lanes
     - Seeds
     - Passed
   * - ``idle``, its regression seeds
     - 4
     - 1 to 256
     - 256 of 256, 146 s of runs with 4 jobs
   * - Every run the bench holds
     - 4
     - 1 to 4
     - 56 of 56
   * - ``idle`` (``make bench-lanes``)
     - 2 and 5
     - 1 to 4
     - 4 of 4 at each count
   * - ``idle`` with probes (``make probes``)
     - 4
     - 1
     - 1 of 1
   * - ``idle``, with ``rtl/ppmd_tracking.sv`` of e3be7bd
     - 4
     - 1 to 64
     - 64 of 64
   * - Every run the bench holds, with that file
     - 4
     - 1 to 4
     - 56 of 56

Each lock reports its 200 data symbols (60 for the first lock of the
restart case) decoded to the values sent. At seed 1 ``idle`` ends at
0.639 ms at two lanes and 0.789 ms at five, with the same centres as at four
lanes (0xFE00_0000, 0xFF00_0000 and 0xFC00_0000). Commit e3be7bd, which
came after the bench was branched, shares one sum between the phase and the
slot count in the tracking loop, and the bench passes on it too.

Cost
----

.. list-table::
   :header-rows: 1

   * - ``idle`` at four lanes
     - Simulated time
     - Wall time of one run
   * - Before the cases, seeds 1 to 4
     - 0.307 to 0.320 ms (0.319 ms at seed 1)
     - 1.0 to 1.3 s
   * - With the cases, seeds 1 to 256
     - 0.723 to 0.753 ms (0.739 ms at seed 1)
     - 1.5 to 2.7 s, 2.2 s on average

The cases add about 0.42 ms of simulated time and 1.1 s of wall time to each
``idle`` run, four jobs sharing the machine with other work. The sign-off
command runs ``idle`` once for the bench and once for each mutant.

Open points
-----------

- The locks use one slot length, an exact true seed and no noise or veto.
  A first event that follows a noise photon, a rate error at the hand-over
  and other pulse positions are not tried.
- At W = 8 only centres from two bins below phase 0 to phase 0 are made. A
  centre three bins below (0xFA00_0000) did not show the fault on release
  1.5.3, and a centre above phase 0 is not made.
- On a faulty design the run ends at the mismatch limit in the first of
  these locks, so at the sign-off seed the W = 3 lock and the restart are
  seen only with a higher ``+mismatch_limit``, as above.
- The sent-value check finds the data at their best alignment, so symbols
  dropped or repeated outside the data are left to the model comparison.
- The scenario check reads the centre from the model. The chip shows it only
  through the tracking phase in a status frame, which is checked within 6
  bins of phase 0.
- Not run: the sign-off command, its mutants and coverage, the netlist
  simulations, ``idle`` on release 1.5.3 at two and five lanes, and the
  probe runs ``bist`` and ``resets``. The other runs ran at seeds 1 to 4
  only.

Long delta over bit 17 of the advance
-------------------------------------

The sign-off command's mutant check on the top caught 25 of 30 with the
bench above, against its bar of 26. Survivor 13 holds bit 17 of the slot
advance at 0, so an advance of 131,072 slots or more loses 131,072 of them
when that bit is set. The 1,024-slot case at the end of ``idle`` never sets
it.

``idle`` now runs that case a second time with one photon after a delta of
0x40_0060 ticks. At 1/32 slot per tick this is exactly 131,075 slots, and
bit 17 of the advance comes from delta bits 23:16. The interface's Tracking
section asks for the loss of lock at that photon, so the status frame for
acquiring must show ``lost_lock`` and the loss count one higher. The mutant
sees an advance of 3 slots instead and keeps tracking. The slot count is
past the sync periods after the delta, so both cases now check that no
symbol was decided before the loss. The earlier check that no boundary was
placed cannot hold there and was dropped, so the 1,024-slot case no longer
shows that its empty periods stay inside the sync periods. The mutant is
``rtl/ppmd_tracking.sv`` with ``product[49]`` replaced by 0 in the sum that
gives the slot advance, in a copy of ``rtl/``::

   make regress REGRESS_RTL=build/rtl_m13 REGRESS_TESTS=idle REGRESS_SEEDS=1-8 REGRESS_OUT=build/regress_m13
   make regress REGRESS_TESTS=idle REGRESS_SEEDS=1-64
   make regress REGRESS_SEEDS=1-2
   make bench-lanes LANES_TESTS=idle LANES_SEEDS=1 LANES_JOBS=2
   PROBES_TESTS=idle PROBES_JOBS=1 make probes
   signoff run signoff/ppmd_chip.toml --only mutants -j 3 --out build/mutants_chip

The mutant failed ``idle`` at seeds 1 to 8, 8 of 8, each with 39 mismatches.
At seed 1 the first lines are::

   322432 ns: lock lost over a delta of 131075 slots
   MISMATCH at 362432 ns: missing output: 0 dwell reports, 1 status frames, 0 symbol frames
   MISMATCH at 363242 ns: status frame (request) word 0: got c0000100, expected 40000040 under mask c000007f
   MISMATCH at 363242 ns: status frame (request) word 3: got 000d0002, expected 000d0003 under mask 0000ffff
   MISMATCH at 363252 ns: status state is 3, expected 1
   MISMATCH at 363252 ns: status lost_lock is 0, expected 1
   MISMATCH at 363252 ns: status losses of lock is 2, expected 3

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Seeds
     - Passed
   * - ``idle``
     - Survivor 13
     - 1 to 8
     - 0 of 8
   * - ``idle``
     - RTL
     - 1 to 64
     - 64 of 64
   * - Every run the bench holds
     - RTL
     - 1 to 2
     - 28 of 28
   * - ``idle`` at 2 and 5 lanes (``make bench-lanes``)
     - RTL
     - 1
     - 1 of 1 at each count
   * - ``idle`` with probes (``make probes``)
     - RTL
     - 1
     - 1 of 1
   * - Mutant check on the top
     - RTL
     - Sign-off draw
     - 26 of 30, survivor 13 caught by ``idle`` at seed 1

The mutant check took 1,094 s. Its draw of all logic now catches 26 of 30
(86.7 %, at least 85 %) with one more proved equivalent, and its control
draw 16 of 20 (80 %, at least 70 %). Survivors 0, 3, 7 and 29 of the first
draw remain. The regression runs ran with 3 jobs, the mutant ``idle`` runs
with 1. The power window stays at 109,751.9 to 176,801.9 ns at seed 1. The
case adds about 31 us of simulated time to ``idle`` (0.739 to 0.770 ms at
seed 1), because the delta costs one link word and only the lock and the
status frames take time. The runs took 2.1 to 3.2 s each (2.7 s on average)
with 3 jobs on a busy machine, which is not comparable with the figures
above.

At two lanes the case loses lock at 268,732 ns and ``idle`` ends at
0.659 ms, at five lanes 349,172 ns and 0.826 ms. Not run: ``idle`` beyond
seed 64, other runs beyond seed 2, the lane counts beyond seed 1, and the
netlist simulations. The delta is one value, so bit 17 is only tried
with bits 16 to 0 of the advance small and the phase fraction 0.
