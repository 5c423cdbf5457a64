Testbench at two and five lanes
===============================

The requirements accept 2 to 5 lanes per partition, but the bench and its
model were written for 64 hypotheses. The report length of 129 words, the
next unused seed of 64, the wait of 1,900 cycles after a dwell, the 20 SRAM
models and several hypotheses named by number (55, lane 3 as 12 to 15) held
only at four lanes. The bench now takes every size from ``LANES`` in
``ppmd_pkg`` (``tb/README.rst``, Lane counts), and the new case ``lanes``
gives the numbering of every hypothesis at the pads: it writes all 128 seeds
with rate (i + 1) << 25 and rate step 0 for seed i, then ``dwell_events`` 1,
``window`` 1, ``report`` 1 and a start, and sends one event of delta 1. Each
hypothesis h must then report peak bin h + 1 in a report of 1 + 2H words.
The case goes on to replace the even hypotheses with seeds H onwards and to
make hypothesis H - 1 the only one that accepts, which the status frame must
show as the candidate. The sign-off runs it at the end of ``decisions``, and
``+test=lanes`` runs it alone.

``make bench-lanes`` copies the RTL once for each count (2 and 5), sets
``LANES`` in the copy and runs the seed regression on it with all 14 runs
that the bench holds, at seed 1, 4 at a time. The runs below up to the
release's own were made with a build without optimization, because the
chip's evaluation code was then one C++ function that took 1,180 s to build
at the default level on the loaded machine. Since each run has a process of
its own (commit 3e036cb), the target builds at the simulator's own level in
about two minutes.

Before: the RTL of this release
-------------------------------

Every run but ``intake`` and ``symbol_range`` fails at two lanes, and every
run but ``intake`` at five. The first lines of ``lanes`` at two lanes show
the report length, the entries from hypothesis 8 on, which the design gives
to lanes 2 and 3 of partition 0 that do not exist, and a candidate outside
the 32 hypotheses::

   1363 ns: 2 lanes, 32 hypotheses
   MISMATCH at 24591 ns: dwell report with 129 words, expected 65
   MISMATCH at 24591 ns: dwell 1 hypothesis 8 score: got 00000000, expected 04800001
   MISMATCH at 24591 ns: dwell 1 hypothesis 8   llr: got 00000000, expected 00000001
   MISMATCH at 24591 ns: dwell 1 hypothesis 9 score: got 00000000, expected 05000001
   MISMATCH at 24591 ns: dwell 1: 32 report words differ in all
   MISMATCH at 67632 ns: status candidate is 32, expected 31

At five lanes::

   1363 ns: 5 lanes, 80 hypotheses
   MISMATCH at 29338 ns: dwell report with 129 words, expected 161
   MISMATCH at 29338 ns: dwell 1 hypothesis 0 score: got 00000001, expected 00800001
   MISMATCH at 29338 ns: dwell 1: 52 report words differ in all
   MISMATCH at 89832 ns: status candidate is 0, expected 79

At four lanes the same RTL passes all 14 runs at seeds 1 to 3 in the same
build (``make bench-lanes LANES_LIST=4 LANES_SEEDS=1-3``, 42 of 42).

After: the RTL of the lanes mend
--------------------------------

The RTL of the lanes mend (branch ``lanes``, commit a6876cd, whose ``rtl/``
is unchanged up to 4128451) was copied and run the same way. The report
length, every LLR word and the candidate now agree with the model at both
counts, but every score word differs: the peak bin and state come out one
bit higher at two lanes and one bit lower at five. At two lanes::

   1363 ns: 2 lanes, 32 hypotheses
   21289 ns: dwell report word 0 00010004
   MISMATCH at 21289 ns: dwell 1 hypothesis 0 score: got 01000001, expected 00800001
   MISMATCH at 21289 ns: dwell 1 hypothesis 1 score: got 02000001, expected 01000001
   MISMATCH at 21289 ns: dwell 1: 32 report words differ in all

The report writer of that RTL (``ppmd_arbiter.sv``, line 599) still takes
the state at ``RECORD_W-5`` and the peak bin at ``RECORD_W-7``, as if the
record's local hypothesis index were 4 bits wide, while the record now
holds ``LOCAL_INDEX_W`` bits (3 at two lanes, 5 at five). This is a fault
of the RTL, not of the bench. Commit 701a152 of the lanes mend takes both
fields below a ``LOCAL_INDEX_W``-bit index, and with it ``make bench-lanes``
passes all 14 runs at five lanes and 13 of 14 at two, where ``overflow``
fails for the bench's own reason given below. The target took 4 min 7 s::

   bench_lanes: 2 lanes exit 1 after 119 s
   bench_lanes: 5 lanes exit 0 after 128 s
   bench_lanes: FAIL at LANES 2

.. list-table::
   :header-rows: 1

   * - RTL
     - Lanes
     - Runs passed
     - First failure
   * - This release
     - 4
     - 14 of 14
     -
   * - This release
     - 2
     - 2 of 14 (``intake``, ``symbol_range``)
     - ``dwell report with 129 words, expected 65``
   * - This release
     - 5
     - 1 of 14 (``intake``)
     - ``dwell report with 129 words, expected 161``
   * - Lanes mend (a6876cd)
     - 4
     - 14 of 14
     -
   * - Lanes mend (a6876cd)
     - 2
     - 2 of 14 (``intake``, ``symbol_range``)
     - ``dwell 1 hypothesis 0 score: got 3d000008, expected 1e800008``
   * - Lanes mend (a6876cd)
     - 5
     - 2 of 14 (``intake``, ``symbol_range``)
     - ``dwell 1 hypothesis 0 score: got 0f000008, expected 1e800008``
   * - Lanes mend (701a152)
     - 2
     - 13 of 14
     - ``overflow``: ``bench: 256 entries filled 5120 ns after the dwell
       closed``
   * - Lanes mend (701a152)
     - 5
     - 14 of 14
     -

``intake`` sends no event to the partitions, and ``symbol_range`` runs with
dwell reports off, so neither can see the score words of a6876cd. With
a6876cd the target took 3 min 55 s, and at four lanes 3 min 33 s.

After: ``overflow`` filled across two pauses
--------------------------------------------

The last step of ``overflow`` now sends the next dwell's event, the four
tries' events and 236 words of seed writes in one dwell-end pause, and the
last 16 words once that pause has ended and its event is taken. The FIFO is
full 673 cycles before the next pause end at two lanes, 1,194 at four and
1,453 at five, where the step needs 200. On the RTL of this release (``rtl/``
at 3b8cb36, with the lanes mend) ``make bench-lanes`` passes ``overflow`` at
both counts and all 14 runs at five lanes, but fails at two on ``restarts``,
whose first memory test comes 493 cycles after the type byte of a report of
65 words, when less than 100 bytes of it are left (open points). The target
took 4 min 59 s with 2 jobs, and ``overflow`` alone then passed seeds 1 to 8
at both counts::

   MISMATCH at 83163 ns: bench: no frame a3 with 100 bytes to go on the link at the BIST request
   bench_lanes: 2 lanes exit 1 after 140 s
   bench_lanes: 5 lanes exit 0 after 159 s
   bench_lanes: FAIL at LANES 2

At four lanes ``make regress`` with ``overflow`` at seeds 1 to 8, in the
build of the sign-off bench, passed 8 of 8 (a build of 1,955 s and runs of 1.0
to 1.7 s), and so did the build without optimization.

With ``word_ready`` tied to 1 in the word load of ``ppmd_event_fifo.sv``,
the change that the step was written to catch, ``overflow`` fails at all
three counts at seed 1, and at four lanes at seeds 1 to 8: a word sync that
meets the stored marker is lost, and the events after it are not counted::

   4 lanes: MISMATCH at 320932 ns: status dropped events is 67, expected 79
   2 lanes: MISMATCH at 219172 ns: status dropped events is 9, expected 25
   5 lanes: MISMATCH at 372412 ns: status dropped events is 63, expected 79

The release
-----------

On commit 18e57da (release 1.5), with the optimized build and 2 jobs beside a
sign-off run, ``make bench-lanes`` passes all 14 runs at five lanes (224 s)
and 13 of 14 at two, where ``restarts`` still fails on its own scenario
check, as above::

   restarts        1 FAIL    0.9 s  MISMATCH at 83163 ns: bench: no frame a3 with 100 bytes to go on the link at the BIST request
   bench_lanes: 5 lanes exit 0 after 224 s
   bench_lanes: FAIL at LANES 2

After: the memory test over a report timed from its length
-----------------------------------------------------------

The first memory test of ``restarts`` came 500 cycles after the type byte
of the report at every count. A report of 1 + 2H words is 4 + 4 x (1 + 2H)
bytes long, one byte every two cycles: 264 bytes at two lanes, 520 at four
and 648 at five. A request is accepted only in the idle state, which the
stop that waits in the FIFO gives at the end of the dwell-end pause. With a
probe on the arbiter state in a copy of the bench, outside the repository,
the state turned idle 252 to 254 cycles after the type byte, with 127 bytes
of the report sent, at two, four and five lanes alike. At two lanes the
request must therefore come between 127 bytes after the type byte and the
last byte with 100 bytes to go, a window of 37 bytes. A request at half the
report (132 bytes sent) comes only 5 bytes after the stop, and the update
lands 1 to 16 cycles before the time that the bench aims at, so the phase of
TCK can put it ahead of the stop, where it is refused.

The bench now takes the report length from ``LANES`` and aims the update at
the middle of that window: 291 cycles after the type byte at two lanes, 547
at four and 675 at five. The check that the report is on the link with more
than 100 bytes to go at the request is unchanged, and a refused request
still fails the run on its BIST status. On commit f2e009c, with
``LANES_TESTS=restarts`` and ``LANES_SEEDS=1-2``, ``restarts`` passes at
every count:

.. list-table::
   :header-rows: 1

   * - Lanes
     - Report bytes
     - Request after the type byte
     - Bytes to go at the request
     - Seeds passed
   * - 2
     - 264
     - 291 cycles
     - 118
     - 2 of 2
   * - 4
     - 520
     - 539 cycles
     - 250
     - 2 of 2
   * - 5
     - 648
     - 681 cycles
     - 307
     - 2 of 2

The request lines at two lanes::

   81863 ns: BIST requested 291 cycles after the type byte of a dwell report, with 118 bytes to go
   bench_lanes: 2 lanes exit 0 after 174 s

The same bench on ``rtl/`` of commit 1936a6f, before the memory test mend,
at four lanes fails ``restarts`` at seeds 1 and 2 with the garbled report of
the memory test fault, and with the symbol frame of its second memory
test::

   110963 ns: BIST requested 539 cycles after the type byte of a dwell report, with 250 bytes to go
   MISMATCH at 114181 ns: dwell 6 hypothesis 34   llr: got 34000007, expected 00fffffb
   MISMATCH at 114181 ns: dwell 6 hypothesis 35 score: got 34000007, expected 02800004
   MISMATCH at 114181 ns: dwell 6: 59 report words differ in all
   MISMATCH at 272722 ns: symbol frame 0: symbol 192 is 08, expected 02 (symbol 192 of the lock)

A copy of the bench aimed at 200 cycles after the type byte, ahead of the
stop, fails at two lanes on the refused request::

   81263 ns: BIST requested 198 cycles after the type byte of a dwell report, with 164 bytes to go
   MISMATCH at 241263 ns: BIST status 01000, expected 10001

At four lanes the copy of ``rtl/`` is unchanged, since ``ppmd_pkg`` sets 4.
At two lanes ``restarts`` also passes seeds 1 to 32, but every seed gives
the same request time (291 cycles, 118 bytes to go), because the stimulus of
that step and the phase of TCK do not depend on the seed.

On the same commit, ``make bench-lanes LANES_JOBS=2`` passes all 14 runs at
both counts, in 6 min 49 s, beside a build of one job of this bench::

   restarts        1 PASS    0.9 s
   bench_lanes: 2 lanes exit 0 after 196 s
   bench_lanes: 5 lanes exit 0 after 213 s
   bench_lanes: PASS at LANES 2 5

.. list-table::
   :header-rows: 1

   * - Lanes
     - Runs passed
     - Build
     - Runs
   * - 2
     - 14 of 14
     - 188 s
     - 8 s
   * - 5
     - 14 of 14
     - 196 s
     - 17 s

Open points
-----------

- The stop's read 127 bytes after the type byte is a property of this
  design, found with the probe. The specification gives the pause but not
  where in it a report starts. At two lanes the update lands about 21 to 38
  cycles after the state turns idle and the check is made 30 to 46 cycles
  before the report has 100 bytes to go, depending on the phase of TCK, so a
  design that reads the stop more than about 20 cycles later gets its
  request refused there. Every seed meets the same phase of TCK, so those
  margins are computed from the TAP sequence, and only one phase was run.
- Each count runs at seed 1 only in ``make bench-lanes``.
- Above 64 hypotheses the unused seeds cannot replace every hypothesis, so
  ``workload`` checks the reject at -4, 48 replacements and the exhaustion
  but no score with a replacement seed, and the report stream of
  ``frames`` never rejects at the negative limit.
- At two lanes the first burst of ``overflow`` drops 6 events instead of 60,
  so that it ends inside the shorter pause.
- ``decisions`` at five lanes starts hypotheses 48 to 79 on drifting seeds.
  They stayed above the reject threshold until the lock at seed 1, but their
  margin at other seeds is not known.
