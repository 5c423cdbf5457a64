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
   * - ``--release``, ``ppmd_chip-eco2``, after ``make eco2-sources``
     - eb77cf2
     - started after the records of this commit; see the README's status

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
