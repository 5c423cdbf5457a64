Bench: symbol frame packing and order, memory tests over a frame
================================================================

Three faults of release 1.4 meet the symbol buffers: a frame shortened below
its symbols gets a right-aligned last word, frames decided faster than the
link come out of order or with another buffer's words, and a memory test
accepted while a frame is on the output link garbles that frame. The bench
now has a case for each. ``tb/README.rst`` (Runs) describes them.

.. list-table::
   :header-rows: 1

   * - Fault
     - Case
     - Run
   * - Shortened frame
     - Frame of 40 at M = 4, G = 2, shortened at 5, 9, 4, 6, 10 and 7
       symbols (closing counts 6, 10, 5, 7, 11, 8)
     - ``frames``, after a pad reset at its end
   * - Frames faster than the link
     - Frames of four, loss symbols 255, 40 events 9 and then 40 events 20
       symbol periods apart, on a pulse
     - ``frames``, after the shortened frames
   * - Memory test over a frame
     - Request about 500 cycles into a dwell report (20 events, W = 16) with
       the stop's status frame owed; during a frame of 1,020 symbols with a
       partial frame waiting; after the idle status frame, during the
       partial frame that follows it
     - ``restarts``, at its end

Both runs are sign-off runs (``designs/ppmd_chip.json``), so the sign-off
bench runs the cases and no run is added. The model marks the symbol that
closes each frame, so the bench checks every frame's count for any frame
length. Which frames find no free buffer depends on the output link's
timing, which the interface does not fix, so the second case accepts any
drop pattern and requires order, each frame's own words, a drop, and
``frame_dropped``.

Before: the RTL of release 1.4
------------------------------

``make regress REGRESS_SEEDS=1-2 REGRESS_JOBS=2`` with ``rtl/`` of the base
commit: 26 runs, 22 passed, and ``frames`` and ``restarts`` failed at both
seeds. A run stops at 40 mismatches, so the bench was also run at seed 1
with ``+mismatch_limit=2000`` to see every case. First lines of each:

.. list-table::
   :header-rows: 1

   * - Case
     - Mismatches
     - First lines
   * - Shortened at 5, 9, 4, 6, 10
     - 1, 2, 1, 2, 3
     - ``symbol frame 0: symbol 4 is 00, expected 02 (symbol 4 of the lock)``;
       ``symbol frame 3: symbol 8 is 02, expected 03``
   * - Shortened at 7 (closing count 8, a whole last word)
     - 0
     - none, as expected
   * - Events 9 periods apart
     - 18
     - ``symbol frame of 32896 symbols has 2 words``;
       ``symbol frame 21 sent after frame 43``
   * - Events 20 periods apart
     - 18
     - ``symbol frame number 98, expected 96``;
       ``symbol frame of 32896 symbols has 2 words``
   * - Memory test over a dwell report (request 493 cycles after the type
       byte)
     - 5
     - ``dwell 6 hypothesis 32 score: got 00fffffa, expected 12000006``;
       ``dwell 6: 52 report words differ in all``
   * - Memory test over a frame of 1,020 symbols (843 bytes to go)
     - 5
     - ``symbol frame 0: symbol 192 is 08, expected 02 (symbol 192 of the
       lock)``
   * - Memory test after the idle status frame (422 bytes to go)
     - 5
     - ``symbol frame 2: symbol 192 is 01, expected 02 (symbol 1216 of the
       lock)``

The 18 mismatches after the 9-period stream include frames that the
out-of-order ones left unmatched. ``frames`` ended with 66 mismatches and
``restarts`` with 15. At seed 2 both runs failed at the same first lines.

After: the mended symbol buffers and memory test
------------------------------------------------

The same regression with the RTL of the symbol buffer and memory test
mends (``REGRESS_RTL`` set to that RTL, at its commit "Memory test: the
frame on the output link is sent whole before the run takes the SRAMs"):
26 runs, 26 passed. At seed 1:

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - Shortened frames
     - Six frames of 6, 10, 5, 7, 11 and 8 symbols, left-aligned, with the
       model's counts
   * - Events 9 periods apart
     - 65 frame numbers of 93 dropped, the rest in order and whole,
       ``frame_dropped`` set
   * - Events 20 periods apart
     - 158 of 203 dropped, the rest in order and whole, ``frame_dropped``
       set
   * - Memory tests
     - Requested 493 cycles into the report, with 842 and 423 bytes of a
       symbol frame to go. Each frame whole, the owed status frames sent,
       the waiting partial frame not sent, each run passed (BIST status
       10001)

Seed 2 gave the same figures. The twelve seed-1
runs pass with that RTL and take 7.1 ms of simulated time together.

Open points
-----------

- Word 7 of a status frame that waits at an accepted request is not
  compared, and neither is ``frame_dropped`` after the run drops a waiting
  frame, because the interface does not fix them.
- The drop pattern of the streams is not predicted. A design that dropped
  more frames than it must would pass.
- The bench was run at seeds 1 and 2 only, not at the regression's 128 or
  256 seeds.
