Bench: BIST request, reset levels and status across clock domains
==================================================================

Three faults of release 1.4 sit at clock-domain crossings. A BIST request
needs two more TCK edges after Update-DR and is taken again after a core
reset. ``ev_rst_n`` and ``rst_n`` assert into the other domain's logic
without a synchronizer. BIST status crosses into TCK bit by bit. These cases
were added to the bench for them (``tb/README.rst``, Runs and Probe runs).

.. list-table::
   :header-rows: 1

   * - Case
     - Where it runs
     - What must hold
   * - Request, then TCK stopped after the edge into Run-Test/Idle
     - ``bist``, every build
     - A status frame 3,500 cycles later shows the run done
   * - Request with two edges, TCK stopped, ``rst_n`` 1,000 cycles into
       the run
     - ``bist``, every build
     - Seeds after the release are taken, the start is accepted,
       BIST_STATUS shows no run busy or done
   * - Eight ``ev_rst_n`` at random phases of full-rate bursts
     - ``resets``, every build
     - The status frame and two dwell reports that follow match the model
   * - Reset levels read across domains change only on the reader's edges
     - every probe run
     - ``link_reset`` at the event FIFO on ``clk``, ``write_blocked`` at the
       link receiver on ``ev_clk``
   * - Event FIFO scoreboard
     - every probe run
     - No entry is read again without a store
   * - 48 failing runs, BIST_STATUS polled with synchronizer jitter
     - ``bist`` in the probe build (``+cdc_jitter``)
     - A capture of busy 0 shows done 1 and fail 1

Zero-delay simulation with synchronizers of equal depth cannot show the
last three faults, so the probe build adds a jitter model to every
``ppmd_sync``. Each bit that changes at its input reaches the first stage
one clock later at random, about every second change, never twice in a row.
The model is bound from the bench and needs no change of ``rtl/``.

Before the mend
---------------

The probe runs (``make probes``) on ``rtl/`` of the release 1.5 base, seed 1:

.. code-block:: text

   MISMATCH at 556968 ns: status frame (request) word 7: got 00000010, expected 00000011 under mask 0000001f
   MISMATCH at 557162 ns: status BIST done with TCK stopped is 0, expected 1
   MISMATCH at 559163 ns: BIST status 10100 after TCK runs again, expected 10001
   562363 ns: BIST requested, TCK stopped after 2 rising edges in Run-Test/Idle
   568810 ns: core reset in the run
   MISMATCH at 568810 ns: probe: ppmd_tb.dut.u_core.u_link_rx.u_bench_core_reset changed to 1 at 568809.745 ns, between clock edges (last edge 568806.900 ns)
   MISMATCH at 601402 ns: missing output: 0 dwell reports, 2 status frames, 0 symbol frames
   MISMATCH at 601402 ns: status state after the seeds is 0, expected 1
   MISMATCH at 623863 ns: BIST status 10001 after the core reset, expected 00000
   MISMATCH at 703575 ns: BIST_STATUS capture after a failing run 3: busy 0 done 0 fail 1, expected busy 0 done 1 fail 1
   MISMATCH at 1113143 ns: BIST_STATUS capture after a failing run 24: busy 0 done 0 fail 0, expected busy 0 done 1 fail 1
   1562099 ns: 48 failing runs polled, 5 wrong captures, 184 bits held by the jitter model

and in ``resets``:

.. code-block:: text

   MISMATCH at 71672 ns: probe: ppmd_tb.dut.u_core.u_event_fifo.u_bench_link_reset changed to 1 at 71671.900 ns, between clock edges (last edge 71670.475 ns)
   MISMATCH at 123652 ns: probe: ppmd_tb.dut.u_core.u_link_rx.u_bench_core_reset changed to 1 at 123651.900 ns, between clock edges (last edge 123646.900 ns)
   405352 ns: 8 link resets at random phases, then 2 dwells compared

``bist`` failed with 13 mismatches and ``resets`` with 7 probe faults, one at
every link or core reset outside a reset of the reader's own domain.
``idle`` passed with the jitter model on (1,499 bits held). The five wrong
captures all came at the same offset of the polling loop, every seventh run,
because the end of a run falls a nearly fixed count of TCK periods after its
request. All five showed busy 0 with done 0. The capture of busy 0 with done
1 and fail 0 that the fault names was not among them at seed 1, since it
needs busy and done on time and fail late (one run in eight at that
offset). The run and capture counts are from seed 1 only.

The pads do not show a link reset that meets a store, so the link reset
case in ``resets`` passed before the mend. Its check is the scoreboard. A
copy of ``ppmd_event_fifo.sv`` in
``tests/cases/probe_mutants/commit_without_store``, whose commit pointer
takes a store that the link reset stops, serves as its bad input.

After the mend
--------------

The same probe runs with the four changed RTL files of the mended design
(commit afe253a of the crossing mend: ``ppmd_bist_control.sv``,
``ppmd_core.sv``, ``ppmd_jtag_tap.sv``, ``ppmd_link_fifo.sv``), seed 1:

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``bist`` (probe build, jitter on)
     - FAIL, 13 mismatches
     - PASS, 0 wrong captures in 48 polled runs, 2,781 bits held
   * - ``idle`` (probe build, jitter on)
     - PASS
     - PASS
   * - ``resets`` (probe build, jitter on)
     - FAIL, 7 probe faults
     - PASS, 0 probe faults

With the mend every case above passes: the run starts with TCK stopped after
the edge into Run-Test/Idle, no run follows the core reset, the seeds and
the start are taken, the reset levels change only on their reader's edges,
and every capture of busy 0 shows done 1 and fail 1. The jitter model took
12 synchronizers in the mended design against 7 before, because the mend
adds chains of ``ppmd_sync``. ``bist`` takes 1.53 ms of simulated time with
the polled runs, against about 0.63 ms without them (0.53 ms before these
cases), and about 5 s in the simulator.

The sign-off build of the bench (``make regress``, seed 1) with the whole
``rtl/`` of commit afe253a passed ``bist``, ``resets``, ``idle``,
``workload``, ``virus``, ``forwarding``, ``overflow``, ``decisions``,
``parameters``, ``frames`` and ``restarts``. ``intake`` failed there from its
first status frame on, with one link error more than the model:

.. code-block:: text

   MISMATCH at 3383 ns: status frame (request) word 2: got 00020001, expected 00010000 under mask 0000ffff

These bench changes leave ``intake`` as it was, and TCK keeps its edge times
in every run that does not stop or move it, so this miss belongs to that RTL.

Bad input of the scoreboard
---------------------------

``resets`` in the probe build with the mutant copy of ``ppmd_event_fifo.sv``
and the rest of ``rtl/`` from before the mend, seed 1, failed on the
scoreboard in the link reset case, beside the level probe faults of that
RTL:

.. code-block:: text

   MISMATCH at 349311 ns: probe: ppmd_tb.dut.u_core.u_event_fifo.u_bench_entries: entry 20 read again without a store since its last read

The status frame and dwell reports after the resets still matched the model,
so at the pads this case cannot tell the mutant apart.

Not run
-------

Only seed 1 was run. Later commits of the crossing mend were not run. The
sign-off build of the bench was not run on the RTL before the mend, whose
probe build runs the same stimulus. The four-state check was not run.
