Parameters run: window width written while tracking
====================================================

The ``parameters`` run of the testbench failed at seeds 11 and 17 with one
mismatch each, on a symbol decided after the first lock, and passed at seed
1. Of seeds 1 to 64, seeds 31, 38 and 48 fail in the same way::

   MISMATCH at 101178 ns: symbol frame 1: symbol 3 is 0c, expected 0b (symbol 19 of the lock)
   MISMATCH at 86537 ns: symbol frame 0: symbol 14 is 0f, expected 09 (symbol 14 of the lock)

The first line is seed 11 and the second seed 17. At seeds 1 to 32 the
other eleven runs pass.

Cause
-----

While tracking, the run writes the scorer parameters for the next
acquisition, among them W = 10, after a lock made with W = 6. The model
tested the pulse window against the ``window`` register at every event, so
its window widened to 10 at once. The design keeps the W that the tracking
loop loaded at the hand-over. A noise photon whose phase error lies between
6 x 2^24 and 10 x 2^24 is then in the window for the model only. The model
counts it in its data slot and corrects phase and rate with it, and the
symbol changes where that slot ties with the pulse.

The bench was built as ``scripts/bench_probes.sh`` builds it, with the kit's
functional models and a copy of ``ppmd_tracking.sv`` that prints every
window test, and run with ``+verbose +verbose_tracking``. At seed 11 the
first event that model and design treat differently is::

   model: track delta 20441 slot 714 phase 74359acf centre 7e000000 error -164259121 photon 1 rate 003ffffe
   rtl: 99172 ns: track slots 20 offset fc359acf error -164259121 held W 6 register W 10 in_window 0

The model counts this photon at offset 11 of symbol 19, where it ties with
the pulse at offset 12 and wins as the lower slot. The design leaves it out
and decides 12 (``0c``), the value that was sent. Every failing seed has the
same first difference:

.. list-table::
   :header-rows: 1

   * - Seed
     - First symbol that differs
     - Phase error of the photon
   * - 11
     - 19 of the lock
     - -9.79 x 2^24
   * - 17
     - 14 of the lock
     - +7.34 x 2^24
   * - 31
     - 20 of the lock
     - -9.11 x 2^24
   * - 38
     - 16 of the lock
     - +6.86 x 2^24
   * - 48
     - 14 of the lock
     - -7.09 x 2^24

At every one of them the design holds W = 6 while the register holds 10.

Specification
-------------

The Interface specification (Tracking) puts a photon in the pulse window
when \|e\| < W x 2^24, but does not say which W applies after a write while
tracking. Its Registers section covers only a scorer parameter written
during acquisition. The specification was therefore silent. The design's
behaviour is the one a user would expect, because the pulse centre is
derived from the W of the hand-over and the window is that same W around
it, while a scorer parameter written during tracking prepares the next
acquisition. This reading is now written into the specification (Tracking,
with a row in Requests that meet).

Fix
---

The fault is in the model. The design is unchanged.

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``tb/ppmd_model.sv``
     - The tracking loop takes the window width at the hand-over
       (``track_window``, the partitions' W that also gives the centre) and
       tests the phase error against it. The last phase error is kept
       (``track_error``) for the bench.
   * - ``tb/ppmd_tb_tests.svh``
     - After the writes while tracking, the run sends one photon in an empty
       symbol period, with its phase error halfway between the held and the
       new width, and then requests a status frame, whose tracking phase and
       rate are compared. Every seed now tests the rule, not only those
       whose noise falls there. The bench checks that the photon lies
       between the two widths.
   * - ``doc/interface.rst``
     - Tracking, and Requests that meet.

Results
-------

The runs were made on the bench built as above, without the print.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - ``parameters``, seeds 1 to 64
     - 59 pass, fail at 11, 17, 31, 38 and 48
     - 64 pass
   * - The twelve runs, seeds 1 to 32
     - 381 of 384 pass
     - 384 of 384 pass
   * - Other eleven runs, seeds 1 to 32
     - pass
     - same logs, line for line
   * - ``parameters`` at seeds 1, 11 and 17 from a start of all ones
     - not run
     - pass
   * - ``bist``, ``idle`` and ``resets`` with ``+probes``, seed 1
     - not run
     - pass
   * - ``signoff run signoff/ppmd_chip.toml --only bench`` and ``--only design``
     - not run
     - bench 17 of 17 items, design 14 of 14

The new photon is seen to fail on two bad inputs, at seeds 1, 2 and 3 each.
With the model's old reading, status word 4 (tracking phase) is ``83d2c10a``
where ``81de10c8`` is expected at seed 1, word 5 differs too, and symbol 14
of the lock is ``80`` where ``03`` is expected. A copy of
``ppmd_tracking.sv`` whose window follows the register gives the same three
mismatches from the design's side. The bench's check of the photon's
position failed at most seeds on a first version of the new step, which
took the phase distance in 64 bits and placed the photon far outside both
widths.

Not checked
-----------

- A W written in the dwell that leads to the lock. The design loads the
  register's W at the hand-over, for centre and window, and the model takes
  the W with which the partitions scored that dwell. A throwaway run that
  writes W = 10 in the middle of that dwell (W = 6 before) fails at seeds 1,
  2 and 3. With peak bin 59 the design's centre works out at ``80000000``
  and the model's is ``7c000000``, and status words 4 and 5 differ. The specification says that such a write
  takes effect from the next dwell, which favours the model, but it does not
  name the W of the centre. No run of the bench writes W there, and this is
  not resolved here.
- ``tb/README.rst`` still describes the ``parameters`` run without the photon
  between the two widths.
- Coverage, mutants and the netlist simulations were not rerun. Seeds above
  32 were run for ``parameters`` only.
