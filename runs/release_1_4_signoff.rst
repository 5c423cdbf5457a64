Whole sign-off and release 1.4
==============================

Release 1.4 is release 1.3.2 with metal-only ECO 2 on its top
(``runs/ppmd_chip_eco2.rst``). The partition and the top's base layers are
those of 1.3.2: make rebuilds 1.3.2 from the same ``rtl/``, ``flow/`` and
constraints, and builds the ECO on its routed top. The layout digests of
the rebuilt 1.3.2 equal ``runs/layout_digests_1_3_2.txt``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``make signoff SIGNOFF_FLAGS=--record``, clean clone
     - 47ce70b
     - SIGNOFF PASS ``hyp_partition`` (29), ``ppmd_chip`` (30) and
       ``ppmd_chip-eco2`` (32); every project step passed; 2 h 54 min
   * - ``--release``, ``hyp_partition``, same clone
     - 47ce70b
     - SIGNOFF PASS, 30 passed
   * - ``--release``, ``ppmd_chip``, same clone
     - 47ce70b
     - SIGNOFF PASS, 31 passed
   * - ``make regress-eco2`` (patched bench on patched RTL)
     - 47ce70b
     - 2,303 of 2,304 passed; ``symbol_range`` seed 54 failed on the
       run's scenario check
   * - bench fix, ``symbol_range`` and ``parameters`` at seeds 1 to 128
     - eb77cf2
     - 256 of 256 passed (``runs/eco2_bench.rst``)
   * - ``make ci``, clean clone, beside the sign-off
     - 47ce70b
     - passed in 19 minutes
   * - ``make regress-eco2``
     - eb77cf2
     - 2,304 of 2,304 passed
   * - ``--release``, ``ppmd_chip-eco2``, clean clone of the records
       commit's successor 8010f20, after its partition run and
       ``make signoff-builds``
     - 8010f20 (design of eb77cf2)
     - SIGNOFF PASS, 33 passed, ``rebuilt`` not applicable; 64 min

The partition and the top are not affected by eb77cf2, which changes only
``eco/tb.patch``, so their runs on 47ce70b stand for the release.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ppmd_chip`` (1.3.2)
     - ``ppmd_chip-eco2``
   * - Setup and hold slack
     - +0.2068, +0.0812 ns
     - +0.2070, +0.0812 ns
   * - Power, virus workload
     - 172.312 mW
     - 172.314 mW
   * - Static drop, top and flat
     - 0.636%, 0.833%
     - 0.636%, 0.833%
   * - Mutants, default draw
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - Coverage, lines and branches
     - 99.29%, 99.01%
     - 99.29%, 99.02%
   * - Cells added, removed, resized, moved; nets rerouted
     - 
     - 0, 0, 0, 0; 61

``runs/signoff.csv`` holds the figures of the three runs of 47ce70b.

Release run of the ECO configuration
------------------------------------

The ECO configuration's ``--release`` run ran after these records were first
written, on a clean clone of 8010f20, whose design files are those of
eb77cf2. The partition's run and the builds of the top and of ECO 2 came
first, as in ``make signoff``. Its last lines::

   PASS  frozen       11 of 11 items passed, 227 s
   PASS  faults       1 of 1 items passed, 171 s
   PASS  record       22 of 22 items passed, 0 s
   figures: ... power_mw=172.31 period_ns=6.45 setup_slack_ns=0.20696 hold_slack_ns=0.081168 ...
   SIGNOFF PASS ppmd_chip-eco2: 33 passed; not applicable: rebuilt
