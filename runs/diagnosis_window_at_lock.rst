Window written in the dwell that locks
======================================

Release 1.0 gives the tracking loop the wrong W when ``window`` is written
during the dwell that leads to lock. At the hand-over the loop loads W from
the ``window`` register (``track_window <= window`` at ``load`` in
``ppmd_tracking.sv``). The partitions scored that dwell, and found its peak
bin, with the W that was forwarded to them at the dwell end before it. The
pulse centre and the pulse window then belong to a W that the dwell was not
scored with. A throwaway run found the fault while the ``parameters`` run
was diagnosed (``runs/diagnosis_parameters.rst``, Not checked).

Failing case
------------

``eco/tb.patch`` adds the case to the ``parameters`` run. The last verifying
dwell is scored with W = 10. In the middle of it, after the verification
count, W = 14 is written, and the dwell locks. The bench checks that the
model holds W = 10 after the lock, then sends 40 symbol periods and requests
a status frame, whose tracking phase, rate and boundary are compared, as are
the symbols.

On the released RTL the run fails at seed 1::

   194752 ns: locked with W 10 held, W 14 written in the locking dwell
   MISMATCH at 212892 ns: status frame (request) word 4: got 8e0ac737, expected 8a020223 under mask ffffffff
   MISMATCH at 212892 ns: status frame (request) word 5: got 00400023, expected 0040001d under mask ffffffff

To see the hand-over, the bench was built again with a copy of
``ppmd_tracking.sv`` that prints what is loaded at ``load`` and the first
window tests after it, and run with ``+verbose``. That copy was kept in the
build folder only. The peak bin is 64, so the model's centre is
(64 x 2^25) + (10 x 2^24) = ``8a000000``, while the design forms its centre
with W = 14::

   rtl: 191194 ns: hand-over peak bin 64 window input W 14 centre 8e000000 phase 81000000 rate 00400000
   model: track delta 34816 slot 34 phase 81000000 centre 8a000000 error -150994944 photon 1 rate 00400000
   rtl: 207158 ns: track slots 34 error -218103808 held W 14 in_window 1

The first photon's phase error is -9 x 2^24 in the model and -13 x 2^24 in
the design, two bins apart. Each loop pulls its phase towards its own
centre, so the design's tracking phase in status word 4 ends about
``04000000`` above the model's, and the rate in word 5 differs with it.
Words 4 and 5 differ at every seed from 1 to 32. At seed 11 the symbol
boundary (word 6) and 21 symbols differ as well, and at seed 6 one symbol
differs. The cause at those two seeds was not traced.

Specification
-------------

The Interface specification decides the case. Its Registers section
forwards a scorer parameter written during acquisition to the partitions at
the next dwell end, so the locking dwell is scored with the W forwarded
before it, and its peak bin is the start of a window of that W. Decisions at
the dwell end puts the pulse centre at (peak bin + W/2) / 128 of a slot,
which is the middle of the peak window only with that same W. The reference
model takes it (``part_window`` in ``hand_over``), and a user expects the
centre of the peak window that was actually found. The design is therefore
wrong.
Decisions at the dwell end now says this directly: the centre and the
loop's pulse window use the W with which the partitions scored the locking
dwell, and a ``window`` write during that dwell takes effect from the next
acquisition.

Fix
---

The RTL of release 1.0 stays frozen. The fix is ``eco/rtl.patch``, which
applies to a copy of ``rtl/``:

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``ppmd_spine_head.sv``
     - A 5-bit register ``partition_window``, reset to 8 as the ``window``
       register is, is loaded with ``window`` when the parameters stage sends
       ``CFG_WINDOW`` to the partitions, and leaves the module as an output
       of the same name. The parameters stage is skipped at the dwell end
       that locks, so at the hand-over the register still holds the W of the
       locking dwell.
   * - ``ppmd_core.sv``
     - The tracking loop's ``window`` input takes ``partition_window`` in
       place of the ``window`` register.

``ppmd_tracking.sv`` is unchanged, so ``track_window`` keeps its name and is
loaded at ``load`` as before. The ECO adds five flip-flops,
``u_core.u_spine_head.partition_window[4:0]`` with bit 3 set at reset, and
changes only the data input of ``u_core.u_tracking.track_window[4:0]``. A
``window`` write cannot meet the parameters stage in one cycle, because the
spine head takes no packet word while it is in that stage.

Results
-------

The benches were built in ``build/ecopatch`` from copies of ``rtl/`` and
``tb/`` with the patches applied. "Kit models" is the build of
``scripts/bench_probes.sh`` (the kit's functional SRAM model and the
probes), and "regress" is ``make regress`` with ``REGRESS_RTL`` and
``REGRESS_TB`` set to those copies (the bench's own SRAM model).

.. list-table::
   :header-rows: 1

   * - Check
     - Released RTL
     - Patched RTL
   * - ``parameters``, patched bench, seeds 1 to 8, kit models
     - 8 of 8 fail (words 4 and 5 at every seed)
     - 8 of 8 pass
   * - ``parameters``, patched bench, seeds 1 to 32, regress
     - 32 of 32 fail
     - 32 of 32 pass
   * - Twelve runs, patched bench, seeds 1 to 32, regress
     - not run
     - 384 of 384 pass
   * - Twelve runs, released bench, seeds 1 to 32, regress
     - pass in ``runs/regress.rst``, not run here
     - 384 of 384 pass
   * - ``parameters``, patched bench, seeds 1 to 128, regress
     - not run
     - 128 of 128 pass
   * - Twelve runs, patched bench, the seed ranges of ``make regress``
     - not run
     - 2,175 of 2,176 pass. ``resets`` fails at seed 38 with the 17
       mismatches that ``signoff/pending`` lists for the released RTL
   * - ``bist``, ``idle`` and ``resets`` with ``+probes``, seed 1, kit models
     - not run
     - pass
   * - ``scripts/four_state.sh`` with the two patched files
     - not run
     - pass
   * - Reset of ``partition_window`` in four states
     - not run
     - ``01000`` in reset and 400 cycles after it
   * - Lint of the chip
     - exit 0, three warnings
     - exit 0, the same three warnings

The four-state script checks only control outputs, so the new register was
checked by a small bench in the build folder that reads it through the
hierarchy in reset and after the release. It reported ``xxxxx`` on a copy of
``ppmd_spine_head.sv`` without the register's reset.

Not checked
-----------

- Synthesis, equivalence, the ECO on the routed database, timing and the
  sign-off command were not run on the patched design. The register names
  above follow the naming of the release's routed netlist.
- Coverage, mutants and the netlist simulations were not run.
- The released bench was run on the patched RTL at seeds 1 to 32 only. The
  cause of the ``resets`` failure at seed 38 was not looked into here.
- The case uses even W (10 and 14), as every run does. An odd W in the
  locking dwell was not run.
- The probe runs were made at seed 1 only.

Status
------

The items above that were not checked here were run on ECO 1 in the release
1.1 run (``ppmd_chip_eco1.rst``, ``release_1_1_signoff.rst``): synthesis,
the ECO stage on the routed top, equivalence, timing, coverage, mutants and
the netlist simulations of the sign-off command, which gave SIGNOFF PASS for
the top with the ECO. The ``resets`` failure at seed 38 had its cause in the
bench (``diagnosis_resets.rst``). With that, the row
``eco1_window_at_lock`` was taken out of ``signoff/pending``. An odd W in the
locking dwell is still not run.
