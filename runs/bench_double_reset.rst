Bench: a short core reset during the link's recovery from another
==================================================================

The chip's default draw of mutants holds ``test_mode`` stuck at 1 in the
reset synchronizer that takes the core reset into ``ev_clk`` for the link
FIFO's blocked-since-reset level (``u_core.u_link_fifo.u_core_reset_in_ev``),
and no run of the bench caught it. With the bypass, that level leaves reset
as the raw ``rst_n`` rises. A second ``rst_n`` pulse that falls after the
third ``ev_clk`` edge that follows a first release and rises before the
fourth lets the write side's blocked level drop for one ``ev_clk`` period
while that level is already set. The read side then leaves link reset for a
few ``clk`` cycles and enters it again, so the event FIFO stores two
time-break markers where the interface specification (Intake stops) allows
one for overlapping stops.

The case runs at the end of ``resets``, because a sign-off bench holds at
most twelve runs. ``tb/README.rst`` (Runs) describes it. ``clk`` stays at
6.45 ns. ``ev_clk`` is set to 10, 20 and 40 ns while both resets are
asserted, with the bench's new ``ev_period_ns``, and set back to 10 ns the
same way at the end. Each pair holds the first reset for four ``ev_clk``
edges and releases it 2 to 8 ns after the next. The second pulse's start and
width are swept in steps of P/9 at 10 ns and P/7 at 20 and 40 ns, each at a
random point from 0.05 to 0.45 of its step, so every pulse ends before the
fourth edge (45, 28 and 28 pairs). After 24 idle ``ev_clk`` cycles one
status request must give exactly one status frame, and its word 2 must
count one time break. The bench checks the count itself, because its model
does not count the marker of a core reset.

The markers do not show in the event stream. After a core reset the
arbiter is idle, and both markers are read before any start, so a marker
changes nothing at the pads but the count (and the sticky bit, which the
first marker sets anyway).

Formal trace
------------

``make mutant-trace`` (``scripts/mutant_trace.py``) found the difference
before the case was written. It puts ``ppmd_link_fifo`` and the mutant side
by side, each behind the reset synchronizers that ``ppmd_core`` gives it,
with ``test_mode`` at 0, every register at zero at the start and both clocks
free, and searches for a step at which an output differs. It found one at
step 26 of 28 (steps are half clock phases): the zero start blocks the write
side as a reset does, ``rst_n`` falls for one step at an ``ev_clk`` edge
while ``write_blocked`` is still high, ``write_blocked`` falls at the next
edge but one, the mutant's ``write_cleared`` sets there, and three ``clk``
edges later the mutant's ``link_reset`` falls while the RTL's stays high.
The same probe proves two copies of the RTL equal without bound, in about
five minutes in all. Five steps of its trace (``make mutant-trace``,
on the RTL of this record)::

   step ev_clk | clk | rst_n | write_blocked | write_cleared RTL | write_cleared mutant | link_reset RTL | link_reset mutant
      8      0 |   0 |     1 |             1 |                 0 |                    0 |              1 |                 1
     10      1 |   0 |     0 |             1 |                 0 |                    0 |              1 |                 1
     12      1 |   0 |     1 |             1 |                 0 |                    0 |              1 |                 1
     20      1 |   0 |     1 |             0 |                 0 |                    1 |              1 |                 1
     26      1 |   1 |     1 |             1 |                 0 |                    1 |              1 |                 0

Runs
----

The mutant is a copy of ``rtl/`` with one line changed::

   mkdir -p build/mutant_rtl
   cp rtl/*.sv build/mutant_rtl/
   sed -i '/u_core_reset_in_ev (/,/);/ s/\.test_mode(test_mode)/.test_mode(1'"'"'b1)/' \
     build/mutant_rtl/ppmd_link_fifo.sv

Each run is ``make regress`` with ``REGRESS_TESTS=resets`` and
``REGRESS_JOBS=4``, on ``rtl/`` or with ``REGRESS_RTL=build/mutant_rtl``.

.. list-table::
   :header-rows: 1

   * - RTL
     - Seeds
     - Result
   * - ``rtl/``
     - 1 to 8
     - 8 of 8 pass
   * - ``rtl/``
     - 1 to 128 (the regression's seeds), 71 s
     - 128 of 128 pass
   * - Mutant
     - 1 to 8
     - 0 of 8 pass
   * - Mutant
     - 1 to 32
     - 0 of 32 pass
   * - ``rtl/`` and mutant, seed 1 from a start of all ones
       (``+verilator+rand+reset+1``), as the mutant runs start
     - 1
     - passes on ``rtl/``, fails on the mutant
   * - ``rtl/``, ``make regress REGRESS_SEEDS=1-4``, every run
     - 1 to 4
     - 56 of 56 pass
   * - ``rtl/``, ``make bench-lanes``, every run
     - 1
     - 14 of 14 pass at two lanes and 14 of 14 at five
   * - ``rtl/``, ``scripts/bench_probes.sh`` with ``PROBES_TESTS=resets``
       (``+probes +cdc_jitter``)
     - 1
     - passes

First lines on the mutant at seed 1 (``BENCH FAIL: 40 mismatches``)::

   454530 ns: status frame state 0 hyp 0 count 0 sticky 80 dropped 0/0 breaks 2 bist 10
   MISMATCH at 454612 ns: second core reset 0.33 ns after the third ev_clk edge for 0.39 ns at ev_clk 10.0 ns: status counts 2 time breaks, expected 1
   MISMATCH at 455722 ns: second core reset 0.34 ns after the third ev_clk edge for 1.43 ns at ev_clk 10.0 ns: status counts 2 time breaks, expected 1

Every seed from 1 to 32 fails first at a pair of the 10 ns sweep with the
same line. On ``rtl/`` every status frame of the case counts one time break,
and the run ends::

   625902 ns: 28 pairs of overlapping core resets at ev_clk 40.0 ns, steps of 5.71 ns
   628012 ns: overlapping core resets took 176.5 us
   628012 ns: 174 frames, 17 dwell reports, 148 status frames, 9 symbol frames
   BENCH PASS

Pairs that count two time breaks on the mutant, with ``+mismatch_limit=2000``
so that the run goes to its end:

.. list-table::
   :header-rows: 1

   * - ``ev_clk``
     - Seeds 1 to 8
   * - 10 ns
     - 6 to 13 of 45 a seed
   * - 20 ns
     - 28 of 28 at every seed
   * - 40 ns
     - 28 of 28 at every seed

Every status request was answered on the mutant too, so only the
time-break count shows it. At 10 ns only a second pulse that rises by
about 6.3 ns after the third edge shows it, and then only at some phases of
``clk``, because a ``clk`` edge that the read side takes after its core
reset must fall inside the ``ev_clk`` period in which the blocked level is
low. At 20 and 40 ns such an edge always falls there.

Run times
---------

.. list-table::
   :header-rows: 1

   * - ``resets`` at seed 1
     - Before
     - After
   * - Simulated time
     - 451 us
     - 628 us
   * - Wall time alone, mean of five (fastest)
     - 1.38 s (1.05 s)
     - 1.76 s (1.32 s)

The wall times were taken on the shared machine, alternating the two
builds, at a load of about 2.7. The twelve seed-1 runs took 18.7 s one after
another with the case, against 20.1 s without it in the same pass, so the
difference is within the machine's noise. They take 7.66 ms of simulated
time together.

Sign-off runs, and what is open
-------------------------------

- The sign-off command's bench, coverage and mutant checks alone
  (``--only mutants,bench,coverage``) on this bench: the chip's default
  draw catches 26 of 30 (25 runs fail and mutant 9 hangs in ``restarts``)
  and 16 of 20 in control logic, and ``test=resets,seed=1`` catches mutant
  28. The partition's draws catch 28 of 30 and 18 of 20, with the survivors
  of release 1.5.2. Both benches pass, and coverage passes at both levels.
  The whole sign-off runs of this bench are recorded in
  ``runs/release_1_5_3_signoff.rst``.
- At ``ev_clk`` 10 ns a design whose fault showed only there could pass at a
  given seed, because the seeds draw the phases at random. No ``clk`` other
  than 6.45 ns is tried with two overlapping core resets, and no second
  pulse outside the span from the third to the fourth edge.
- Link resets that overlap a core reset in this way, and a BIST run that
  meets a core reset, are not swept.
