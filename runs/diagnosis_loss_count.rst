Loss count across the symbol boundary
=====================================

The reference model in ``tb/ppmd_model.sv`` counted the empty symbol periods
of tracking on its own terms in two places. When it placed the symbol
boundary, ``find_boundary`` set ``last_photon_period`` to -1 and
``current_period`` moved its origin to the first symbol, so a run of empty
periods that began in the sync periods was forgotten. At the hand-over,
``last_photon_period`` started at 0, so the first period after the hand-over
was never counted. The design counts every period from the hand-over, and
no run of the bench reached either case. The review of ECO 1 found the first
one with a throwaway run, and ``signoff/pending`` listed it as
``model_loss_count`` until the fix below.

Case
----

The ``idle`` run now ends with the case. A new lock is made without noise,
pulses are sent in the first 8 of the 16 sync periods, and then one photon a
period a quarter slot after the pulse, which is far outside the window. After
every photon the bench waits 3 us and requires the status frame of the loss
to have come if the model has lost lock, while an earlier status frame from
the design is an unexpected frame. A status frame requested after the loss
compares the loss count.

With the old model the run fails at seed 1. The trace below comes from the
fixed model at the same seed, run with ``+verbose +verbose_tracking`` on the
released RTL. The last photon in the window is at slot 162, in sync
period 8. The boundary is 7, so the slots from 320 to 326 lie between the
last sync period and the first symbol at slot 327::

   model: track delta 21504 slot 162 phase 7ddcec97 centre 7e000000 error -2298729 photon 1 rate 003fff75
   model: track delta 24828 slot 186 phase bcb22b92 centre 7e000000 error 1051863954 photon 0 rate 003fff78
   ...
   model: track delta 22528 slot 325 phase bb8acb92 centre 7e000000 error 1032506258 photon 0 rate 003fff78
   model: symbol boundary 7, first symbol slot 327
   ...
   model: track delta 33792 slot 510 phase ba01ab92 centre 7e000000 error 1006742418 photon 0 rate 003fff78
   model: 281802 ns: lock lost at slot 510, 25 periods ended, empty from period 9
   282436 ns: status frame state 1 hyp 0 count 0 sticky c0 dropped 0/0 breaks 1 bist 00

The design's status frame of the loss follows the event that lands on slot
510. The empty periods are sync periods 9 to 15 and symbol periods 0 to 8,
and that event ends the last of them, the sixteenth (``loss symbols`` is 16
in the bench). With the same events the old model lets the design's frame
arrive unannounced and loses lock only at slot 648, 16 periods after the
first symbol (old model, ``+verbose``)::

   MISMATCH at 282436 ns: unexpected status frame
   model: 302872 ns: lock lost at slot 648, period 16, last photon period -1
   MISMATCH at 305882 ns: loss of lock: no status frame after photon 24 outside the window
   MISMATCH at 305882 ns: bench: lock lost at slot 648, first symbol at slot 327

Specification
-------------

Tracking in the Interface specification decides the case. Loss of lock is
declared after ``loss symbols`` consecutive symbol periods without a photon
in the window, counted from the hand-over with the sync periods included.
The count therefore runs on across the end of the sync periods and starts
with the first period after the hand-over. The specification was silent on
the slots between the last sync period and the first symbol, which are
shorter than a period. ``ppmd_symbol_decision.sv`` marks them as a partial
period (``partial``): an empty partial period neither adds to
``loss_count`` nor clears it, and a photon in it clears it. That is what a
user would expect, so Tracking now says it in two sentences.

Fix
---

In ``tb/ppmd_model.sv``, ``current_period`` and ``last_photon_period`` are
replaced by ``periods_ended``, which gives the number of whole periods ended
at a slot counted from the hand-over, with the partial period left out, and
``empty_from``, the value of that number where the run of empty periods
began. ``empty_from`` is 0 at the hand-over and is moved to the end of the
photon's period at every photon in the window, or to the first symbol for a
photon in the partial period. Lock is lost at the first event for which
``periods_ended`` less ``empty_from`` reaches ``loss symbols``, as before.
``find_boundary`` no longer touches the count. No check of the bench was
changed.

Results
-------

``make regress`` with ``REGRESS_TESTS=idle`` and the folders named below,
bench of this change unless stated. The RTL copy with the restarted count
has ``loss_count <= '0`` added at ``SEARCH_END`` in
``ppmd_symbol_decision.sv``.

.. list-table::
   :header-rows: 1

   * - Model and RTL
     - ``idle`` seeds
     - Result
   * - Old model, released RTL
     - 1 to 16
     - 16 fail, each first on ``unexpected status frame``
   * - Fixed model, released RTL
     - 1 to 16
     - 16 pass
   * - Fixed model, RTL copy whose count restarts at the boundary
     - 1 to 16
     - 16 fail, each first on ``no status frame after photon`` 16, 17 or 18
   * - Fixed model, no pulse after the lock (bench copy)
     - 1 to 8
     - 8 pass, loss at the end of the sync periods
   * - Fixed model with ``empty_from`` starting at 1, no pulse after the lock
     - 1 to 8
     - 7 fail on ``unexpected status frame``, 1 passes

The last two rows used throwaway copies of the bench in the build folder.
They settle that the first period after the hand-over counts in the design.

The whole regression then passed:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make regress``
     - 2,176 of 2,176 pass, the longest ``idle`` run 0.62 s
   * - ``make regress`` on copies of ``rtl/`` and ``tb/`` with
       ``eco/rtl.patch`` and ``eco/tb.patch``
     - 2,176 of 2,176 pass
   * - ``signoff run signoff/ppmd_chip.toml --only bench``, own ``--out``
     - bench passed, 17 of 17 items, SIGNOFF PARTIAL as expected for
       ``--only``. The ``idle`` run still prints 109751.9 and 176801.9 for
       ``FIGURE idle_start_ns`` and ``idle_end_ns`` at seed 1, as the
       regression of the release bench did

Over the 256 seeds of ``idle`` the loss came after 16 to 18 photons outside
the window, and the boundary was never 0, so every seed reached the partial
period.

Not checked
-----------

- A photon in the window inside the partial period, which clears the count,
  is not sent by any run. It was read in the RTL only.
- Loss with ``loss symbols`` above ``sync symbols``, and with a boundary of
  0, were not run.
- The probe runs, coverage, mutants and the netlist simulations were not
  run on the extended ``idle`` run.
- The twelve seed-1 runs' total of simulated time in ``tb/README.rst`` was
  not measured again.
