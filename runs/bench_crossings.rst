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
   * - 49 failing runs, BIST_STATUS polled with synchronizer jitter, one
       capture of each of 48 runs placed after the end of the run at an
       offset swept across the polling loop, with every set of held busy,
       fail and done bits
     - ``bist`` in the probe build (``+cdc_jitter``)
     - A capture of busy 0 shows done 1 and fail 1, and at least one
       capture falls inside the status change at the TAP

Zero-delay simulation with synchronizers of equal depth cannot show the
last three faults, so the probe build adds a jitter model to every
``ppmd_sync``. Each bit that changes at its input reaches the first stage
one clock later at random, about every second change, never twice in a row.
In the polled runs of ``bist`` the bench sets which bits are held instead.
A probe in the TAP gives the times at which busy, fail and done change at
its status input and in the word that Capture-DR loads. The model and the
probes are bound from the bench and need no change of ``rtl/``.

Before the mend
---------------

The probe runs (``make probes``) on ``rtl/`` of the release 1.5 base
(commit 1936a6f), ``bist`` at seed 1 with the bench of commit d642a4f:

.. code-block:: text

   MISMATCH at 556968 ns: status frame (request) word 7: got 00000010, expected 00000011 under mask 0000001f
   MISMATCH at 557162 ns: status BIST done with TCK stopped is 0, expected 1
   MISMATCH at 559163 ns: BIST status 10100 after TCK runs again, expected 10001
   562363 ns: BIST requested, TCK stopped after 2 rising edges in Run-Test/Idle
   568810 ns: core reset in the run
   MISMATCH at 568810 ns: probe: ppmd_tb.dut.u_core.u_link_rx.u_bench_core_reset changed to 1 at 568809.745 ns, between clock edges (last edge 568806.900 ns)
   MISMATCH at 601402 ns: missing output: 0 dwell reports, 2 status frames, 0 symbol frames
   MISMATCH at 601402 ns: status state after the seeds is 0, expected 1
   MISMATCH at 621822 ns: missing output: 0 dwell reports, 1 status frames, 0 symbol frames
   MISMATCH at 623863 ns: BIST status 10001 after the core reset, expected 00000
   644863 ns: a failing run takes 16602.30 ns from busy to its end at the TAP
   MISMATCH at 999088 ns: BIST_STATUS capture after a failing run 17 (held 001, 259.4 ns after the end): busy 0 done 0 fail 1, expected busy 0 done 1 fail 1
   MISMATCH at 1018278 ns: BIST_STATUS capture after a failing run 18 (held 010, 273.9 ns after the end): busy 0 done 1 fail 0, expected busy 0 done 1 fail 1
   MISMATCH at 1037494 ns: BIST_STATUS capture after a failing run 19 (held 011, 288.5 ns after the end): busy 0 done 0 fail 0, expected busy 0 done 1 fail 1
   1581302 ns: 49 failing runs polled, 19 captures inside the status change, 3 wrong captures, 192 bits held by the jitter model
   1581302 ns: run end placed within 0.00 ns, status change at the TAP took up to 298.9 ns

and in ``resets``, with the bench of the crossing mend, whose ``resets`` is
unchanged:

.. code-block:: text

   MISMATCH at 71672 ns: probe: ppmd_tb.dut.u_core.u_event_fifo.u_bench_link_reset changed to 1 at 71671.900 ns, between clock edges (last edge 71670.475 ns)
   MISMATCH at 123652 ns: probe: ppmd_tb.dut.u_core.u_link_rx.u_bench_core_reset changed to 1 at 123651.900 ns, between clock edges (last edge 123646.900 ns)
   405352 ns: 8 link resets at random phases, then 2 dwells compared

``bist`` failed with 11 mismatches and ``resets`` with 7 probe faults, one at
every link or core reset outside a reset of the reader's own domain.
``idle`` passed with the jitter model on (1,499 bits held, bench of the
crossing mend).

The first bench of these cases polled its 48 runs from a random TCK phase
and started the polling loop at the run's number modulo 7. On the base it
found 5 wrong captures at seed 1, all at one offset of the loop (every
seventh run), because the end of a run falls a nearly fixed count of TCK
periods after its request. All five showed busy 0 with done 0, and the
capture that the fault names never came. The bench now measures the run
length once, places one capture of each of the next 48 runs at an offset
from the end that grows by 7/48 of a TCK period (14.58 ns) across the whole
loop, and holds a different set of busy, fail and done in every run of
eight. On the base, a capture is wrong exactly when it falls in the third
TCK period after the change at the TAP's input, where the second stage has
taken the bits that were not held and not yet the held ones, with busy not
held and done or fail held. Three runs meet that at any seed: runs 17, 18
and 19, with held sets 001, 010 and 011 (busy, fail, done). Run 18 gives the
named capture of busy 0, done 1 and fail 0.

.. list-table:: ``bist`` in the probe build with the bench of commit d642a4f
   :header-rows: 1

   * - RTL
     - Seed
     - Result
     - Captures inside the change
     - Wrong captures
     - Longest change at the TAP
     - Simulated time
   * - base (1936a6f)
     - 1
     - FAIL, 11 mismatches
     - 19
     - 3, runs 17 to 19
     - 298.9 ns
     - 1.581 ms
   * - base (1936a6f)
     - 2
     - FAIL, 11 mismatches
     - 20
     - 3, runs 17 to 19
     - 299.6 ns
     - 1.582 ms
   * - base (1936a6f)
     - 3
     - FAIL, 11 mismatches
     - 19
     - 3, runs 17 to 19
     - 298.0 ns
     - 1.581 ms
   * - mended (d642a4f)
     - 1
     - PASS
     - 37
     - 0
     - 709.4 ns
     - 1.551 ms
   * - mended (d642a4f)
     - 2
     - PASS
     - 40
     - 0
     - 722.5 ns
     - 1.553 ms
   * - mended (d642a4f)
     - 3
     - PASS
     - 38
     - 0
     - 708.4 ns
     - 1.552 ms

At every seed the base gave the same three wrong captures, at offsets from
251.7 to 288.5 ns after the end, and the run length of 16,602.30 ns was met
to 0.00 ns in every placed run. The mended design holds the status word in ``clk``
and loads it whole into ``tck`` after a handshake, so its change at the TAP
lasts longer (up to 722.5 ns) and more captures fall inside it, all of them
showing either the old word or the new one.

The pads do not show a link reset that meets a store, so the link reset
case in ``resets`` passed before the mend. Its check is the scoreboard. A
copy of ``ppmd_event_fifo.sv`` in
``tests/cases/probe_mutants/commit_without_store``, whose commit pointer
takes a store that the link reset stops, serves as its bad input.

After the mend
--------------

The same probe runs with the four changed RTL files of the mended design
(commit afe253a of the crossing mend: ``ppmd_bist_control.sv``,
``ppmd_core.sv``, ``ppmd_jtag_tap.sv``, ``ppmd_link_fifo.sv``), seed 1, and
``bist`` with the placed polls of commit d642a4f on that commit's ``rtl/``:

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``bist`` (probe build, jitter on), bench of afe253a
     - FAIL, 13 mismatches
     - PASS, 0 wrong captures in 48 polled runs, 2,781 bits held
   * - ``bist`` (probe build, jitter on), bench of d642a4f
     - FAIL, 11 mismatches, 3 wrong captures
     - PASS, 0 wrong captures in 49 polled runs, 37 captures inside the
       change, 2,465 bits held
   * - ``idle`` (probe build, jitter on)
     - PASS
     - PASS (d642a4f: 2,416 bits held)
   * - ``resets`` (probe build, jitter on)
     - FAIL, 7 probe faults
     - PASS, 0 probe faults (d642a4f: 3,151 bits held)

With the mend every case above passes: the run starts with TCK stopped after
the edge into Run-Test/Idle, no run follows the core reset, the seeds and
the start are taken, the reset levels change only on their reader's edges,
and every capture of busy 0 shows done 1 and fail 1. The jitter model took
12 synchronizers in the mended design against 7 before, because the mend
adds chains of ``ppmd_sync``. In the probe build ``bist`` takes 1.551 ms of
simulated time with the placed polls (1.53 ms with the first bench's polls),
about 5 s in the simulator. The sign-off build has no polled runs, and its
``bist`` at seed 1 (``make regress``) passes in 586,463 ns on ``rtl/`` of
commit d642a4f with that commit's bench and with the bench before it.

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

Bad input of the capture count
------------------------------

A copy of the bench of commit d642a4f, outside the tree, placed the capture
of every one of the 48 runs 400 ns after the end (``offset_ns`` set to four
TCK periods in ``bist_status_polled_at_phases``), which is after the base's
status change at the TAP. ``bist`` in the probe build on the base, seed 1,
then found no wrong capture and failed on the count alone:

.. code-block:: text

   1572272 ns: 49 failing runs polled, 0 captures inside the status change, 0 wrong captures, 192 bits held by the jitter model
   MISMATCH at 1572272 ns: bench: no capture fell while the status word changed at the TAP

Not run
-------

The bench of the crossing mend ran at seed 1 only, and so did ``idle`` and
``resets`` with the bench of d642a4f. ``bist`` of d642a4f ran in the probe
build at seeds 1 to 3 and in the sign-off build at seed 1. Later commits of
the crossing mend were not run. The sign-off build of the bench was not run
on the RTL before the mend, whose probe build runs the same stimulus. The
four-state check was not run.
