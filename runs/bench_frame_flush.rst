Bench: a symbol frame closed one symbol before a loss of lock
=============================================================

A symbol frame that closes just before a loss of lock was overwritten by the
next frame. The frame closes in one buffer, the next symbol starts a frame in
the other buffer while the closed frame's header write is still pending, and
in the next cycle the loss flushes the new frame through a buffer select that
still names the closed frame's buffer. The closed frame is then never sent,
or sent with a wrong word 0, and the other buffer stays in its fill state.
The mend sets the buffer select in the flush branch (RTL commit f7a711a).

The case runs at the end of ``frames``, a sign-off run, so no run is added
(``tb/README.rst``, Runs). Each of three locks at M = 4, G = 2, frames of
eight and reports off fills the second frame and then writes the loss
symbols, so that one vetoed event closes that frame one symbol before the
loss count completes:

.. list-table::
   :header-rows: 1

   * - Try
     - Symbols in the second frame
     - Loss symbols
     - Event after the last pulse
   * - 1
     - 4
     - 4
     - 6 periods
   * - 2
     - 5
     - 3
     - 5 periods
   * - 3
     - 3
     - 5
     - 8 periods

The frames of each lock must equal the model's frames word for word: the
closed frame whole with its own word 0, and the flushed frame with its one
symbol. At the next lock, and at a fourth one after the last try, two frames
of four are decided behind seven status frames, and both must come with
``frame_dropped`` clear. The model now ends a lock's symbols at the period
that completes the loss count, so it gives the flushed frame's exact count.
Before that change it decided every period of the event's advance, two
symbols in the flushed frame of try 1. The case adds 0.125 ms of simulated
time to ``frames`` at seed 1 at four lanes (0.352 to 0.477 ms).

The bench is that of commit a44b35a. Every run was built as sign-off builds
it, through ``scripts/regress.py``.

Before: the RTL of 27b85fd
--------------------------

Commands::

   python3 scripts/regress.py --tests frames --seeds 1-3 --jobs 3 --out build/base4
   LANES_OUT=build/base_lanes LANES_TESTS=frames LANES_SEEDS="1 2 3" LANES_JOBS=3 \
       bash scripts/bench_lanes.sh rtl

``frames`` failed at seeds 1 to 3 at two, four and five lanes, 9 of 9 runs.
The first failing lines come from the case, after the earlier cases of the
run have passed:

.. list-table::
   :header-rows: 1

   * - Lanes
     - Seed
     - First lines
   * - 4
     - 1
     - ``symbol frame of 257 symbols has 3 words``;
       ``symbol frame 1 of the loss case, word 0: got 03020101, expected
       013b0008``
   * - 4
     - 2
     - ``symbol frame of 2 symbols has 3 words``;
       ``symbol frame 1 of the loss case, word 0: got 02000002, expected
       013b0008``
   * - 4
     - 3
     - ``symbol frame number 316, expected 315``;
       ``2 symbol frames came around a frame closed before the loss, expected
       3``; ``symbol frame 1 of the loss case, word 0: got 013c0001, expected
       013b0008``
   * - 2
     - 1, 2, 3
     - ``symbol frame number 316, expected 315``;
       ``2 symbol frames came around a frame closed before the loss, expected
       3``; ``symbol frame 1 of the loss case, word 0: got 013c0001, expected
       013b0008``
   * - 5
     - 1
     - ``symbol frame of 257 symbols has 3 words``;
       ``symbol frame 1 of the loss case, word 0: got 03020101, expected
       013b0008``
   * - 5
     - 2
     - ``symbol frame number 316, expected 315``;
       ``2 symbol frames came around a frame closed before the loss, expected
       3``
   * - 5
     - 3
     - ``symbol frame of 2 symbols has 3 words``;
       ``symbol frame 1 of the loss case, word 0: got 03000002, expected
       013b0008``

Frame 1 of try 1 is either missing, with frame 2 sent in its buffer as
``013c0001 80000000``, or sent with a word 0 taken from symbol words. A run
stops at 40 mismatches, so each of the nine was also run with
``+mismatch_limit=2000``. Every try then reports two wrong words in each of
the nine runs, and each of the three checks of the free buffers reports
``1 of 2 symbol frames came behind the status frames`` and ``status
frame_dropped is 1, expected 0``. The runs end with 54 to 58 mismatches.

After: the RTL of f7a711a
-------------------------

Commands, with ``build/mended/rtl`` taken from f7a711a by ``git archive``::

   python3 scripts/regress.py --rtl build/mended/rtl --tests frames --seeds 1-8 --jobs 3 --out build/mended4
   make bench-lanes LANES_RTL=build/mended/rtl LANES_TESTS=frames LANES_SEEDS="1 2 3" LANES_JOBS=3
   python3 scripts/regress.py --rtl build/mended/rtl --tests frames --jobs 3 --out build/mended4
   python3 scripts/regress.py --rtl build/mended/rtl --seeds 1-3 --jobs 3 --out build/mended4

.. list-table::
   :header-rows: 1

   * - Run
     - Lanes
     - Seeds
     - Passed
   * - ``frames``
     - 4
     - 1 to 8
     - 8 of 8
   * - ``frames`` (``make bench-lanes``)
     - 2 and 5
     - 1 to 3
     - 3 of 3 at each count
   * - ``frames``, its regression seeds
     - 4
     - 1 to 256
     - 256 of 256, 165 s of runs with 3 jobs
   * - Every run the bench holds
     - 4
     - 1 to 3
     - 42 of 42

Each try reports 3 frames and 0 words wrong. ``frames`` at seed 1 ends at
0.364 ms at two lanes, 0.477 ms at four and 0.525 ms at five, and also
passes at four lanes from a start of all ones (``+verilator+rand+reset+1``).

Open points
-----------

- Only frames of eight are closed before a loss, one symbol ahead of it.
  Whether the close, the next frame's start and the loss fall in consecutive
  cycles is not seen at the pads. That the tries reach that cycle is shown
  only by their failure on the RTL of 27b85fd.
- The checks of the free buffers follow all earlier tries, so on a failing
  design they cannot tell which try left a buffer taken.
- The frame number of a lock's first frame is taken as it comes, because
  the interface does not fix where numbering starts.
- The other runs were run at seeds 1 to 3 at four lanes only, and not at two
  or five lanes or over their regression seeds.
