Bench: link intake after a core reset at a slow core clock
==========================================================

On the RTL of release 1.5.1 the event link never takes a word again after a
core reset when ``clk`` is slower than about 90 MHz. The read side of the
link FIFO waits for the write side's blocked level to be seen in ``clk``.
That level is a pulse of a few ``ev_clk`` cycles, and the ``clk``
synchronizer that must catch it leaves reset only after the pulse has ended
when ``clk`` is slow. The mend keeps a level in ``ev_clk``, cleared by the
raw core reset and set by the blocked level, and ``clk`` reads that level.

The case runs at the end of ``resets``, because a sign-off bench holds at
most twelve runs. ``tb/README.rst`` (Runs) describes it. At each of 12, 13.5,
15, 20 and 25 ns, set while ``rst_n`` is low, it makes two core resets:

- ``rst_n`` and ``ev_rst_n`` asserted together, ``ev_rst_n`` released 15
  ``clk`` cycles later and ``rst_n`` 2 to 8 ``ev_clk`` cycles after that
  (drawn from the seed, with a random fraction of a cycle), on an idle link;
- ``rst_n`` alone, asserted while a status frame is sent and events stream
  in, with one to three events sent during the reset and the release on an
  idle link.

After each release the link idles 24 ``ev_clk`` cycles, and two status
requests must each give a status frame. Every word is paced at the integration
notes' bound of one word every 3 ``clk`` cycles, plus 0 to 2 ``ev_clk``
cycles drawn from the seed. The bench checks its own scenario with
``bench:`` lines: the period of ``clk``, the word spacing, the gap from
``ev_rst_n`` to ``rst_n``, an idle link at each release, and a status frame
in progress at the reset in traffic. A reset at the pads then returns to the
run's period, and one more status request must be answered. The case takes
46.8 to 48.0 us of simulated time at seeds 1 to 8, and the run takes 0.45 ms
where it took 0.40 ms.

Runs
----

Each run is ``python3 scripts/regress.py --tests resets --jobs 3`` with
``--rtl`` and ``--seeds`` as given. The mended RTL is a copy of ``rtl/`` at
f7a711a.

.. list-table::
   :header-rows: 1

   * - RTL
     - LANES
     - Seeds
     - Result
   * - 27b85fd (release 1.5.1)
     - 4
     - 1 to 3
     - 0 of 3 pass
   * - 27b85fd
     - 4
     - 1 to 32
     - 0 of 32 pass
   * - f7a711a (mended)
     - 4
     - 1 to 8
     - 8 of 8 pass
   * - f7a711a
     - 4
     - 1 to 128 (the regression's seeds), 59 s with three jobs
     - 128 of 128 pass
   * - f7a711a, ``make bench-lanes LANES_TESTS=resets LANES_SEEDS="1 2 3"
       LANES_JOBS=3``
     - 2
     - 1 to 3
     - 2 of 3 pass, seed 3 fails an older step (below)
   * - f7a711a, the same
     - 5
     - 1 to 3
     - 3 of 3 pass
   * - f7a711a and 27b85fd, the bench from a start of all ones
       (``+verilator+rand+reset+1``), as the mutant runs start
     - 4
     - 1
     - passes on f7a711a, fails on 27b85fd (26 mismatches)
   * - f7a711a, ``scripts/bench_probes.sh`` with the mended link FIFO and
       symbol buffers, ``PROBES_TESTS=resets``
     - 4
     - 1
     - passes, with ``+probes +cdc_jitter``

First lines of the failures on 27b85fd:

.. list-table::
   :header-rows: 1

   * - Seed
     - First lines
   * - 1
     - ``MISMATCH at 425872 ns: missing output: 0 dwell reports, 1 status
       frames, 0 symbol frames``;
       ``MISMATCH at 425872 ns: core reset in traffic at clk 13.5 ns:
       request 1 gave 0 status frames, expected 1``
   * - 2
     - ``MISMATCH at 442152 ns: missing output: 0 dwell reports, 1 status
       frames, 0 symbol frames``;
       ``MISMATCH at 442152 ns: core and link reset at clk 15.0 ns: request 1
       gave 0 status frames, expected 1``
   * - 3
     - ``MISMATCH at 448592 ns: missing output: 0 dwell reports, 1 status
       frames, 0 symbol frames``;
       ``MISMATCH at 448592 ns: core and link reset at clk 13.5 ns: request 1
       gave 0 status frames, expected 1``

Each run ends with ``BENCH FAIL`` (26, 27 and 31 mismatches). A case that
fails leaves the link blocked, so the reset in traffic after it also finds
no status frame to cut. The reset at the pads at the run's own period takes
words again on 27b85fd.

Cases that miss the first request on 27b85fd, over seeds 1 to 32:

.. list-table::
   :header-rows: 1

   * - ``clk``
     - Both resets
     - ``rst_n`` in traffic
   * - 12.0 ns
     - 2 of 32
     - 4 of 32
   * - 13.5 ns
     - 12 of 32
     - 10 of 32
   * - 15.0 ns
     - 17 of 32
     - 24 of 32
   * - 20.0 ns
     - 32 of 32
     - 32 of 32
   * - 25.0 ns
     - 32 of 32
     - 32 of 32

Not run, and open
-----------------

- At 12 to 15 ns the fault shows only at some phases of the release against
  the two clocks, and the seeds draw those phases at random. The run fails
  at every seed through its 20 and 25 ns cases, but a design whose fault
  showed only at 12 ns could pass at a given seed. No ``clk`` between 25 ns
  and 6.45 ns other than these five is tried, and ``ev_clk`` stays at 10 ns.
- At two lanes, seed 3 fails ``bench: no report in progress at the core
  reset`` at 120,252 ns, in the core reset while a dwell report is sent,
  long before this case, which passes in that run. The bench of 27b85fd gives
  the same line on the same RTL, so that step's scenario does not hold at two
  lanes at that seed. Its cause was not looked into.
- The other eleven runs, the mutant and coverage runs and the sign-off
  command were not run with this bench. The probe run was made at seed 1
  only, and not on 27b85fd.
