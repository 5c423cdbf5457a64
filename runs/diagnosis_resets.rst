Resets run: a symbol frame matched to the lock before
=====================================================

The seed regression found one failing run, ``resets`` at seed 38, on the
1.0 RTL with the bench of commit bd271e8. It failed with 17 mismatches,
and every other seed from 1 to 128 passed. The first lines were::

   MISMATCH at 329129 ns: symbol frame 4: symbol 1 was not decided by the model
   MISMATCH at 329490 ns: symbol frame 5: symbol 0 is 01, expected 0d (symbol 16 of the lock)
   MISMATCH at 329490 ns: symbol frame 5: symbol 1 is 02, expected 0e (symbol 17 of the lock)

You can reproduce it with
``make regress REGRESS_TESTS=resets REGRESS_SEEDS=38``.

Cause
-----

The run locks, lets the link reset end the lock while tracking, and locks
again. The symbol frames of the second lock are correct. The bench compared
them with the wrong part of the model's symbol log.

A throwaway copy of the bench printed every symbol decision of the model
and of the design (``symbol_valid`` of the symbol decision unit) and every
symbol frame with the bench's place in the model's log. At the end of the
first lock it shows::

   PROBE 221262 ns: model decides [15] 0d lock 1 slot 652
   PROBE 221323 ns: design decides 0c (15 decided)
   PROBE 221452 ns: model loses lock, 16 decided, frame fill 0
   PROBE 222201 ns: frame 3 count 3: 0a 0b 0c | pointer 12 episode 1 log size 16 locks 1

The first symbol of that lock starts at slot 335 with M = 16 and G = 4, so
symbol 15 holds slots 635 to 654 and slot 652 is one of its guard slots.
The model decides a symbol at the first event after its data slots and
took symbol 15 (``0d``) there. The design decides it when the period ends.
The time-break marker of the link reset ended tracking first, so the design
decided 15 symbols and sent the last frame with 3 of them. The bench accepts
that short frame, which leaves one model symbol of the first lock unsent.

The first frame of the second lock then arrived::

   PROBE 329129 ns: frame 4 count 4: 0d 0e 0f 00 | pointer 15 episode 1 log size 23 locks 2
   PROBE   model log: [14]0c/e1 [15]0d/e1 [16]0d/e2 [17]0e/e2 [18]0f/e2 [19]00/e2

The bench moved to the next lock only when the frame's first symbol
differed from the next unsent symbol of the old lock. Here both are ``0d``,
so it matched the frame to the first lock, ran out of that lock at symbol 1
and was then four symbols behind for every later frame. The design's
frames 4 to 8 are exactly the model's symbols 16 to 35.

Specification
-------------

The Interface specification (Tracking) decides the point. A symbol is
decided when its period, guard slots included, ends, and a time-break
marker read while tracking loses the lock. The Interface specification
(Resets) has ``ev_rst_n`` store that marker. The design therefore decides
exactly 15 symbols in the first lock, and the design is right. The model's
earlier decision is a reading that the bench allows for (the last frame of
a lock may be cut short), so the fault lies in the bench's check.

Fix
---

``check_symbols`` in ``tb/ppmd_tb.sv`` now matches a frame to a lock by
counting. The model never decides a symbol later than the design, so a
frame that holds more symbols than the model has left of an ended lock
belongs to the next lock. Only a frame that fits in that rest is still told
apart by its first symbol. No compare of a symbol, a frame number or a
frame count was removed. The RTL, the model and the stimulus are unchanged.

Other seeds
-----------

Of ``resets`` seeds 129 to 512 on the old bench, all 384 passed. A copy of
the fixed bench that prints every change of lock in the frame check was run
over ``resets`` seeds 1 to 512 and over the whole regression. In ``resets``,
74 of 512 seeds ended the first lock with one model symbol unsent, and only
at seed 38 was it equal to the first symbol of the next lock. In
``decisions`` every seed (128) ends a lock by empty periods with three model
erasures unsent. The old check passed there only because the next lock's
first symbol was not an erasure.

Results
-------

The regression builds the bench with the simulator as the sign-off does,
in ``build/diag2``.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - ``resets``, seed 38
     - fail, 17 mismatches
     - pass
   * - ``resets``, seeds 1 to 512
     - 511 pass, fail at 38
     - 512 pass
   * - ``make regress`` (the twelve runs, 2,176 runs at the usual seeds)
     - 2,175 pass (``runs/regress.rst``)
     - 2,176 pass
   * - ``bist``, ``idle`` and ``resets`` with ``+probes``, built as
       ``scripts/bench_probes.sh`` builds them, seeds 1 and 38
     - not run
     - pass
   * - ``signoff run signoff/ppmd_chip.toml --only bench``
     - not run
     - 17 of 17 items pass

The changed check was seen to fail on two bad inputs. A bench copy that
puts the first lock's unsent ``0d`` in front of frame 4 at seed 38 gives
``symbol frame 4: symbol 1 is 0d, expected 0e (symbol 17 of the lock)`` and
two more mismatches. An RTL copy that also decides the short period before
the first symbol fails ``resets`` and ``idle`` at seeds 1, 2 and 38, with
mismatches in the frames of both locks of ``resets``.

Not checked
-----------

- The specification does not say that a frame in progress is sent short
  when tracking ends, nor whether frame numbers go on across a lock. The
  bench keeps both open as before, and neither was decided here.
- The model still decides a symbol when its data slots end. That timing is
  seen only in the last frame of a lock and in the symbol count while
  tracking, which the bench does not compare.
- The patched copy of the ECO (``eco/rtl.patch``) was not run with this
  bench. Coverage, mutants and the netlist simulations were not rerun.
