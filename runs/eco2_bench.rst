ECO 2 bench: symbol settings taken into their ranges
====================================================

ECO 2 makes the ``symbol`` register take each field into its range when it
is written. An M below 2 is taken as 2 and above 16 as 16, and a G of 0 is
taken as 1 and above 15 as 15 (Interface specification, Registers and
Settings outside their ranges). Release 1.3.2 stores M and G as written, and
its specification left the symbols and losses of lock of such a setting
unspecified, so the bench checked them only for their format.

``eco/tb.patch`` applies to a copy of ``tb/``. It changes the reference
model to take the rule at every write of ``symbol``, and removes the model's
and the bench's handling of unspecified symbols and status frames. It adds
the run ``symbol_range`` and changes the end of ``parameters``, whose locks
with M = 17 and M + G = 32 and with M below 2 and G = 0 are now compared in
full like any other lock. ``parameters`` then also runs the cases of
``symbol_range``, which is the run that the sign-off uses for them (see
below). Every other run is unchanged. At seed 1 the other eleven runs print
the same lines with the patched bench and RTL as with the released ones,
and so does ``parameters`` up to those locks.

The run
-------

``symbol_range`` writes every M of 0, 1, 2, 16, 17 and 31 with G = 4 and
with every G of 0, 1, 15, 16 and 31, which makes 36 settings. Each carries
random bits that no register lists, and the order is drawn from the seed.
Each setting is followed by a lock on hypothesis 0 in two dwells of 16
events. After the sync periods, which put one pulse a period in every data
slot in turn, twelve symbols with noise and erasures are sent. The symbols,
the erasures, and the boundary, phase and rate in a requested status frame
are compared with the model. Lock is then lost through empty periods marked
by vetoed events. The design must still track after the event in the slot
before the model's loss and must lose lock at the next event, with the
status frame and loss count compared. Every other setting is written while
the lock before it tracks, alternately in its sync periods and after them,
and that lock must keep its own setting. ``tb/README.rst`` (Runs) describes
the run in full. It takes about 1.02 ms of simulated time.

The sign-off run
----------------

The sign-off command takes a bench of twelve runs at most, and the design
file of the release already lists twelve. ``symbol_range`` therefore cannot
be a sign-off run of its own, and the sign-off runs its cases inside
``+test=parameters``. After the last lock of ``parameters`` has ended and
its frames are in, the bench resets the chip at its pads as at the start of
every run, with ``rst_n``, ``ev_rst_n`` and ``trst_n`` together. It builds
a new reference model and gives the stimulus and the checks their start
values, and then runs the steps of ``symbol_range``. The random generator
carries on, so the 36 settings come in another order than in
``symbol_range`` at the same seed. ``+test=symbol_range`` still selects the
cases alone, for the seed regression and the netlist seeds of the ECO. No
design file lists it.

At seed 1 the part of ``parameters`` before the reset prints the same lines
as the run did before it took the symbol range cases, and the reset comes at
466,842 ns, where that run ended. ``symbol_range`` alone and the other eleven
runs print the same lines as with that earlier version of the patch.

.. list-table:: ``parameters`` at seed 1
   :header-rows: 1

   * - Bench
     - RTL
     - Simulated time
     - Wall time
   * - Release 1.3.2
     - Release 1.3.2
     - 0.47 ms
     - 0.8 to 1.4 s
   * - ECO 2 patch without the symbol range cases
     - ECO 2
     - 0.47 ms
     - 0.7 to 1.4 s
   * - ECO 2 patch with them
     - ECO 2
     - 1.49 ms
     - 2.4 to 4.3 s

Wall times vary by a factor of about two between repeats on this machine,
and the table gives the range over several runs at seed 1. The twelve seed-1
runs of the sign-off on the RTL of ECO 2, one after another, took 11.7 s
before and 14.7 s with the change, and 6.7 ms of simulated time in all. The run stays well inside
the watchdog's 4 ms.

Commands
--------

The copies were made in a scratch folder outside the repository
(``$SCRATCH`` below), and the patches applied with ``patch -p1``::

   cp -r rtl tb $SCRATCH/released/
   cp -r rtl tb $SCRATCH/patched/
   (cd $SCRATCH/released && patch -p1) < eco/tb.patch
   (cd $SCRATCH/patched && patch -p1) < eco/tb.patch
   (cd $SCRATCH/patched && patch -p1) < eco/rtl.patch

The copy of ``tb/`` that ``parameters`` and the regression below ran on was
checked to be identical to a fresh copy with the present ``eco/tb.patch``
applied. The bench was built and run by the seed regression, which builds it
as the sign-off command does::

   make regress REGRESS_RTL=$SCRATCH/patched/rtl REGRESS_TB=$SCRATCH/patched/tb \
     REGRESS_SEEDS=1-4 REGRESS_OUT=$SCRATCH/regress_patched
   python3 scripts/regress.py --rtl $SCRATCH/patched/rtl --tb $SCRATCH/patched/tb \
     --tests "symbol_range resets" --seeds 5-8 --out $SCRATCH/regress_patched
   python3 scripts/regress.py --rtl $SCRATCH/released/rtl --tb $SCRATCH/released/tb \
     --tests symbol_range --seeds 1-8 --out $SCRATCH/regress_released
   make regress REGRESS_SEEDS=1 REGRESS_OUT=$SCRATCH/regress_main
   python3 scripts/regress.py --rtl $SCRATCH/patched/rtl --tb $SCRATCH/patched/tb \
     --tests parameters --seeds 1-8 --out $SCRATCH/regress_patched
   python3 scripts/regress.py --rtl $SCRATCH/released/rtl --tb $SCRATCH/patched/tb \
     --tests parameters --seeds 1-8 --out $SCRATCH/regress_released_rtl
   python3 scripts/regress.py --rtl $SCRATCH/released/rtl --tb $SCRATCH/released/tb \
     --seeds 1 --out $SCRATCH/regress_released

Each seed-1 run of the patched copy was also started by hand from a start of
all ones (``+verilator+rand+reset+1``). ``symbol_range`` at seeds 1 and 2
was run on both copies in the project's simulator as well, through
``tools/gatesim.sh`` with the RTL in place of the netlists, from a zero start.
With the present patch, every seed-1 run was started from all ones again,
and ``parameters`` ran in the project's simulator at seeds 1 and 2 on the
patched RTL and at seed 1 on the released RTL.

Failure on the released RTL
---------------------------

With the released RTL ``symbol_range`` fails at every seed from 1 to 8. At seed 1
the first setting is ``30fca161``, which is M = 1 and G = 1, taken as M = 2
and G = 1. The first mismatch lines are::

   MISMATCH at 37878 ns: symbol frame 0: symbol 0 was not decided by the model
   MISMATCH at 38149 ns: symbol frame 1: symbol 1 was not decided by the model
   MISMATCH at 38587 ns: symbol frame 2: symbol 0 is 80, expected 00 (symbol 1 of the lock)
   MISMATCH at 38587 ns: symbol frame 2: symbol 1 is 00, expected 80 (symbol 2 of the lock)
   MISMATCH at 38587 ns: symbol frame 2: symbol 3 is 80, expected 01 (symbol 4 of the lock)
   MISMATCH at 38781 ns: symbol frame 3: symbol 0 is 80, expected 00 (symbol 5 of the lock)
   MISMATCH at 38781 ns: symbol frame 3: symbol 1 is 80, expected 01 (symbol 6 of the lock)
   MISMATCH at 38781 ns: symbol frame 3: symbol 2 was not decided by the model

The status request and the loss of lock that follow show the same cause::

   MISMATCH at 39994 ns: status frame (request) word 6: got 0000001a, expected 0000020b under mask 00001f00
   MISMATCH at 40858 ns: unexpected status frame

The released RTL keeps M = 1 as written, so its symbol period is two slots
and not three. Its 18 sync periods end after 36 slots instead of 54, so it
sends symbol frames before the model has placed its boundary, and the
symbols that follow are cut on a different grid. Status word 6 shows
boundary 0 and 26 symbols decided, against the model's boundary 2 and 11
symbols, which fits periods of two slots over the same 88 or so slots.
Empty periods of two slots also reach the loss count sooner, so the design
loses lock among the vetoed events, before the model's slot. The model
takes the setting as M = 2 and G = 1, because the specification now
requires it. These causes are read from the outputs and the released
specification, and no signal inside the design was traced. The first
setting that fails at each seed is in the table. At seeds 5 and 6 the first
lock has a setting inside the ranges and passes, and the second, with
M = 31, loses lock less than a microsecond after its status frame for
tracking, in its first sync periods.

.. list-table:: Released RTL
   :header-rows: 1

   * - Seed
     - First failing lock and setting
     - M, G written
     - First mismatch
   * - 1
     - 1, ``30fca161``
     - 1, 1
     - symbol frame 0 before the model's boundary
   * - 2
     - 1, ``0272c0f1``
     - 17, 0
     - symbol frame 0, symbol 0 is 0f, expected 01
   * - 3
     - 1, ``830c6091``
     - 17, 0
     - symbol frame 0, symbol 0 is 0e, expected 80
   * - 4
     - 1, ``127944a0``
     - 0, 4
     - symbol frame 0 before the model's boundary
   * - 5
     - 2, ``10c121ff``
     - 31, 1
     - unexpected status frame (loss of lock)
   * - 6
     - 2, ``daee8f5f``
     - 31, 15
     - unexpected status frame (loss of lock)
   * - 7
     - 1, ``3345ffb1``
     - 17, 31
     - symbol frame 0 before the model's boundary
   * - 8
     - 1, ``0cb36471``
     - 17, 4
     - symbol frame 0, symbol 0 is 80, expected 00

Each failing run stops at 40 mismatches, after 0.4 to 0.8 s.

``parameters`` fails on the released RTL at every seed from 1 to 8. It
fails before its reset, at the lock with M = 17 and M + G = 32, so the
sign-off's run fails there too. At seed 1 the first mismatch lines are::

   MISMATCH at 370943 ns: unexpected status frame
   MISMATCH at 382140 ns: status frame (request) dwell number 23, expected 22 to 22
   MISMATCH at 382140 ns: status frame (request) word 0: got 800300c8, expected c0030108 under mask c0ff007f
   MISMATCH at 382140 ns: status frame (request) word 3: got 00170001, expected 00160000 under mask 0000ffff
   MISMATCH at 382140 ns: status frame (request) word 4: got 81400000, expected 8209c565 under mask ffffffff
   MISMATCH at 382140 ns: status frame (request) word 5: got 00400010, expected 00400004 under mask ffffffff

The released RTL keeps M = 17 and G = 15 as written, and loses lock about
1 us after the requested status frame for tracking. The frame at 370943 ns shows acquiring with
``lost_lock`` set, and the requested frame shows the next acquisition's
verification (dwell 23) where the model still tracks. As above, this is
read from the outputs, and no signal inside the design was traced. Every
seed's first
line is ``unexpected status frame``, at 370,943 to 384,914 ns, and each run
stops at 40 mismatches after 0.7 to 1.3 s. The same first mismatch lines
came at seed 1 in the project's simulator.

The 40-mismatch stop ends the run before its symbol range cases. A copy of
the bench with that stop raised, built only for this check, was run at
seed 1 on the released RTL. It gave 104 mismatches before the reset and 712
after it, across the 36 locks, and the first one after the reset is at the
first lock (``6e2380e2``, M = 2 and G = 0)::

   MISMATCH at 514301 ns: symbol frame 0: symbol 0 was not decided by the model
   MISMATCH at 514468 ns: symbol frame 1: symbol 1 is 80, expected 01 (symbol 1 of the lock)

Results on the patched RTL
--------------------------

The first four rows were run with the present patch. The others were run
with the earlier version of the patch, whose ``parameters`` did not yet
hold the symbol range cases, and whose other runs print the same lines at
seed 1.

.. list-table::
   :header-rows: 1

   * - Runs
     - Seeds
     - Result
     - Wall time a run
   * - The thirteen runs (``make regress``)
     - 1 to 4
     - 52 of 52 pass
     - 0.3 to 6.5 s, four at a time, ``parameters`` 2.9 to 4.6 s
   * - ``parameters``
     - 1 to 8
     - pass (fails on the released RTL at 1 to 8)
     - 2.3 to 2.7 s, four at a time
   * - All thirteen from a start of all ones
     - 1
     - pass
     - not recorded
   * - ``parameters`` in the project's simulator
     - 1 and 2
     - pass (fails on the released RTL at 1)
     - about 4.5 s
   * - ``symbol_range``
     - 1 to 8
     - pass
     - 1.6 to 1.8 s, four at a time
   * - The twelve runs of the release
     - 1 to 4
     - pass
     - 0.2 to 3.4 s
   * - ``resets``
     - 5 to 8
     - pass
     - 0.6 to 0.9 s
   * - All thirteen from a start of all ones, earlier patch
     - 1
     - pass
     - not recorded
   * - ``symbol_range`` in the project's simulator
     - 1 and 2
     - pass (fails on the released RTL)
     - about 3 s

In the project's simulator the run prints the same lines as in Verilator,
and the same ``MISMATCH`` lines on the released RTL. So does
``parameters`` with the present patch. The regression of the released bench
and RTL at seed 1 passed all twelve runs, once before this change of the
patch and once after it, which left ``tb/`` as released. The line of the
regression on the present patch was::

   regress: 52 runs, 52 passed, 0 failed, 19 s of runs with 4 jobs, 19 s in all

Regression script
-----------------

``scripts/regress.py`` takes its runs from the design files and its seed
ranges from ``RUNS``. A second table, ``ECO_RUNS``, now holds
``symbol_range`` with 128 seeds. The script reads the runs that the bench
under test selects by ``+test`` and adds each run of ``ECO_RUNS`` that it
holds. It fails before the build when the bench lacks a run that a design
file lists, or holds a run that neither table gives seeds for. It prints
what it found::

   regress: the bench holds 13 runs: workload virus idle resets forwarding overflow intake decisions parameters bist frames restarts symbol_range
   regress: runs beyond the design files: symbol_range

With the released ``tb/`` it finds the twelve runs and none beyond them. A
copy of the patched bench with an extra run named ``symbol_sweep`` failed
with ``no seed range for the bench's runs symbol_sweep``, and one without
``virus`` failed with ``the bench holds no run virus``.

Not run
-------

The full regression (128 seeds of ``symbol_range`` and ``parameters``)
was not run, and neither was the sign-off command or any netlist
simulation with the new bench. The probe runs were not repeated with the
patched bench. The patched copy's seeds 5 to 8 were run only for
``symbol_range``, ``parameters`` and ``resets``, and ``symbol_range`` and
``resets`` only with the earlier version of the patch. The regression's normal time of
``parameters`` (0.7 s) was not changed, and its time-out stays at the
30 s floor. The fault copy of the released register write in ``eco/faults``
was not applied here, since the released RTL itself was run.

The run cannot see the value that ``symbol`` stores, because no register is
read at the pads. A design that stored a setting as written and took it
into its ranges only at each lock would give the same outputs. The run also
loses each lock only through empty periods, never through a time break.

Seed 54 of ``symbol_range``
---------------------------

The seed regression of the patched bench on the patched RTL
(``make regress-eco2``, 2,304 runs) passed every run but ``symbol_range`` at
seed 54. Its mismatch lines were::

   MISMATCH at 996552 ns: bench: lock with symbol setting 0f10, boundary known 0, 0 erasures
   MISMATCH at 999572 ns: bench: no loss of lock in slot 95, with 3 loss symbols
   MISMATCH at 1023552 ns: bench: lock with symbol setting 0f10, boundary known 0, 0 erasures
   MISMATCH at 1034052 ns: bench: 37 locks and 37 losses of lock for 36 settings

Each is a check of the bench's own scenario, and no output of the chip
differed from the model. Lock 35 of 36 has the setting ``d1e7d091``
(M = 17 and G = 16, taken as M = 16 and G = 15). The chip and the model
locked on hypothesis 0 and lost lock together at slot 94, after three empty
periods, long before the 18 sync periods had ended and the boundary could be
placed. The model's trace (``+verbose +verbose_tracking``) shows every pulse
at phase ``00000000`` against a pulse centre of ``04000000``::

   model: track delta 30720 slot 30 phase 00000000 centre 04000000 error -67108864 photon 0 rate 00400000
   model: 980322 ns: lock lost at slot 94, 3 periods ended, empty from period 0

After a loss of lock, acquisition folds from the event that lost lock, at
phase 0 (Interface specification, Tracking). The bench places that event
about half a slot into the loop's slot, which is close to where the loop has
settled on the pulses. At seed 54 the pulses of the next lock came a whole
number of slots after it, so hypothesis 0, which has the true rate, folded
all of them onto the lower edge of bin 0. The peak windows that start at
bins 125 to 0 tie, and the lowest start bin wins, so the centre is bin 2.
The error is then exactly -W x 2^24, while a photon needs \|*e*\| < W x 2^24,
and not one pulse counted. The chip and the model follow the specification
here. The fault is in the stimulus, which keeps each pulse in the middle of
a bin only while the fold phase starts on the transmitter's slot grid, as it
does after a start.

``lose_lock_in_model_slot`` now moves the event that loses lock by 0 to 7
ticks, less than one bin of 8 ticks, onto the bin grid of the pulses. It
stays about half a slot from the loop's slot edges, so it still falls in
the model's loss slot. The pulses of the next lock then fold to the middle
of a bin, and stay inside the pulse window wherever the peak window starts
among the bins that hold them. At seed 54 lock 35 now tracks with its pulses
at phase ``ff000000`` against a centre of ``fc000000``, and places its
boundary at 18. No comparison was changed, and ``tb/README.rst`` (Runs)
says how the event is placed.

The regression below ran on a copy of ``tb/`` with the present patch, built
once for the patched RTL and once for the released RTL, four jobs at a time.

.. list-table::
   :header-rows: 1

   * - Runs
     - RTL
     - Seeds
     - Result
     - Wall time a run
   * - ``symbol_range``
     - ECO 2
     - 1 to 128
     - 128 of 128 pass
     - 1.6 to 3.6 s
   * - ``parameters``
     - ECO 2
     - 1 to 128
     - 128 of 128 pass
     - 2.5 to 4.6 s
   * - The other eleven runs
     - ECO 2
     - 1 to 4
     - 44 of 44 pass
     - 0.3 to 7.0 s
   * - ``parameters``
     - Release 1.3.2
     - 1
     - fails, first at 370943 ns with ``unexpected status frame``
     - about 1 s

The regression's lines were::

   regress: 256 runs, 256 passed, 0 failed, 177 s of runs with 4 jobs, 1007 s in all
   regress: 44 runs, 44 passed, 0 failed, 15 s of runs with 4 jobs, 15 s in all

The full ``make regress-eco2`` was not repeated with the present patch, and
the other eleven runs were not run beyond seed 4. Neither the sign-off
command, nor a netlist simulation, nor the project's simulator was run with
it.
