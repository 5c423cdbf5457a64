Seed regression of the testbench
================================

The sign-off command runs each of the twelve testbench runs at seed 1 only.
``make regress`` builds the bench once and runs every run on the RTL over a
range of seeds, so that a seed on which the design and the model disagree is
found before it matters. It is not part of ``make ci``.

Running the regression
----------------------

``scripts/regress.py`` builds the bench with Verilator into
``build/regress/obj`` as the sign-off command builds it. The kit's pad and
cell models are read with ``FUNCTIONAL``, the SRAM is the model that
``signoff/ppmd_chip.toml`` names for the macro, and every register starts
from ``--x-initial unique`` at its zero value, as in sign-off. A later call
builds again only when a source or the build command has changed. Each run
is then started with ``+test``, ``+seed``, the same number as
``+verilator+seed``, and ``+period_ns=6.45``. The runs are those that the
chip's and the partition's design files list, which are the same twelve.

You can narrow or redirect a regression with these make variables:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``REGRESS_JOBS``
     - 4
     - Runs at a time, also the build's job count
   * - ``REGRESS_TESTS``
     - every run
     - Runs to take, by name (``"idle resets"``)
   * - ``REGRESS_SEEDS``
     - the ranges below
     - Seeds for every run taken (``1-8,20``)
   * - ``REGRESS_RTL``
     - ``rtl``
     - A folder that holds every RTL file of ``designs/ppmd_chip.json`` by
       name, or a file list in compile order
   * - ``REGRESS_TB``
     - ``tb``
     - The same for the bench files
   * - ``REGRESS_OUT``
     - ``build/regress``
     - Build and log folder

To run the regression on the patched copy of an ECO, give its folders.
``make regress-eco1`` does this for ECO 1, with ``REGRESS_RTL`` and
``REGRESS_TB`` at ``build/ppmd_chip_eco1/rtl`` and ``build/ppmd_chip_eco1/tb``.

The seed ranges stand in one table (``RUNS``) at the top of the script. A run
that took under half a second at seed 1 gets seeds 1 to 256, and the others
get 1 to 128. A failing seed stays in its range. The seed ranges of the
runs that an ECO's bench adds stand in a second table (``ECO_RUNS``), and
are taken only when the bench under test holds them.

A run fails in any of these cases:

- It is stopped by the time-out, ends on a signal, or exits non-zero.
- It prints no ``BENCH PASS`` or ``BENCH FAIL`` line, or more than one.
- Its first line names another test or seed than it was given.
- It prints ``BENCH FAIL`` or any ``MISMATCH`` line.

The time-out is ten times the run's time at seed 1, but never less than 30 s,
because other jobs on the machine can slow a short run several times over.
It is therefore 30 s for all twelve runs. The longest run in the regression
below took 1.87 s.

Each run prints one line as it ends, with its test, seed, verdict, time and
first ``MISMATCH`` line. A table per run and a list of the failures follow,
and the target exits non-zero if any run failed. The log of each run is kept
in ``build/regress/logs/TEST_SEED.log``, every result in
``build/regress/results.csv`` and the build log in
``build/regress/build.log``.

Results on the 1.0 RTL
----------------------

The RTL and bench of the 1.0 release (commit b599112) were exported with
``git archive`` into ``build/regress/v1.0``, which keeps the run clear of
changes that are made in the working tree meanwhile. That ``rtl/`` is the
same as the current one. The command was::

   make regress REGRESS_RTL=build/regress/v1.0/rtl REGRESS_TB=build/regress/v1.0/tb

.. list-table::
   :header-rows: 1

   * - Run
     - Seeds
     - Passed
     - Failed
     - Longest (s)
   * - ``workload``
     - 1 to 128
     - 128
     - 0
     - 0.58
   * - ``idle``
     - 1 to 256
     - 256
     - 0
     - 0.52
   * - ``resets``
     - 1 to 128
     - 127
     - 1
     - 1.02
   * - ``forwarding``
     - 1 to 128
     - 128
     - 0
     - 1.87
   * - ``overflow``
     - 1 to 128
     - 128
     - 0
     - 0.82
   * - ``intake``
     - 1 to 256
     - 256
     - 0
     - 0.12
   * - ``decisions``
     - 1 to 128
     - 128
     - 0
     - 0.67
   * - ``parameters``
     - 1 to 128
     - 120
     - 8
     - 1.12
   * - ``bist``
     - 1 to 128
     - 128
     - 0
     - 1.62
   * - ``frames``
     - 1 to 256
     - 256
     - 0
     - 0.47
   * - ``restarts``
     - 1 to 256
     - 256
     - 0
     - 0.32
   * - ``virus``
     - 1 to 256
     - 256
     - 0
     - 0.48

Of 2,176 runs, 2,167 passed and 9 failed. With 4 jobs the runs took 258 s of
wall time, and the whole target 401 s, of which the build took 143 s. Every
failure printed ``BENCH FAIL``, and none crashed or timed out. The failing
seeds are these:

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Mismatches
     - First ``MISMATCH`` line
   * - ``resets``
     - 38
     - 17
     - ``MISMATCH at 329129 ns: symbol frame 4: symbol 1 was not decided by the model``
   * - ``parameters``
     - 11
     - 1
     - ``MISMATCH at 101178 ns: symbol frame 1: symbol 3 is 0c, expected 0b (symbol 19 of the lock)``
   * - ``parameters``
     - 17
     - 1
     - ``MISMATCH at 86537 ns: symbol frame 0: symbol 14 is 0f, expected 09 (symbol 14 of the lock)``
   * - ``parameters``
     - 31
     - 1
     - ``MISMATCH at 101269 ns: symbol frame 1: symbol 4 is 0a, expected 03 (symbol 20 of the lock)``
   * - ``parameters``
     - 38
     - 1
     - ``MISMATCH at 101088 ns: symbol frame 1: symbol 0 is 09, expected 07 (symbol 16 of the lock)``
   * - ``parameters``
     - 48
     - 1
     - ``MISMATCH at 99772 ns: symbol frame 0: symbol 14 is 04, expected 02 (symbol 14 of the lock)``
   * - ``parameters``
     - 102
     - 2
     - ``MISMATCH at 101269 ns: symbol frame 1: symbol 0 is 0a, expected 02 (symbol 16 of the lock)``
   * - ``parameters``
     - 114
     - 1
     - ``MISMATCH at 86537 ns: symbol frame 0: symbol 14 is 09, expected 04 (symbol 14 of the lock)``
   * - ``parameters``
     - 122
     - 1
     - ``MISMATCH at 101539 ns: symbol frame 1: symbol 5 is 0d, expected 0a (symbol 21 of the lock)``

An earlier run of the same command on the same sources failed at the same
nine seeds with the same first lines. The failures are not diagnosed in this
record.

Commit bd271e8 then changed the reference model in ``tb/`` (the tracking
window is the one held from the lock) and left the RTL as it was. The same
regression on the RTL and bench of that commit, exported in the same way
(logs in ``build/regress/bench_bd271e8``), passed 2,175 of 2,176 runs. Only ``resets`` at
seed 38 failed, with 17 mismatches and the same first line as above. Its runs
took 221 s with 4 jobs, and the whole target 364 s.

Check on bad input
------------------

The regression was run on a copy of the 1.0 RTL in
``build/regress_bad/rtl`` with two files changed:

- In ``hyp_bank.sv``, line 132 became ``assign base_word = read_word;``,
  which removes same-bin forwarding.
- ``ppmd_chip.sv`` got an ``initial`` block that, 20 us into the run, sends
  the simulation ``SIGSEGV`` through ``$system("kill -SEGV $PPID")`` in
  ``bist``, enters a loop without delay in ``idle``, and calls ``$finish``
  in ``intake``.

::

   make regress REGRESS_RTL=build/regress_bad/rtl REGRESS_TB=build/regress/v1.0/tb \
     REGRESS_OUT=build/regress_bad REGRESS_TESTS="forwarding workload frames bist idle intake" \
     REGRESS_SEEDS=1-2

Every one of the 12 runs failed, and the target exited non-zero. Some of the
lines it printed::

   workload      1 FAIL    0.3 s  MISMATCH at 34060 ns: dwell 1 hypothesis 2 score: got 38000008, expected 38000009
   forwarding    1 FAIL    1.0 s  MISMATCH at 33208 ns: dwell 1 hypothesis 2 score: got 00000000, expected 0d80000a
   intake        1 FAIL    0.1 s  neither BENCH PASS nor BENCH FAIL
   bist          1 FAIL    0.1 s  crashed on signal 11
   frames        1 FAIL    0.5 s  MISMATCH at 32641 ns: dwell 1 hypothesis 2 score: got 0c800003, expected 1d800004
   idle          1 FAIL   30.0 s  time-out after 30 s
   regress: 12 runs, 0 passed, 12 failed, 30 s of runs with 4 jobs, 183 s in all

The script also stops with an error, and the target fails, before any run on
these inputs:

.. list-table::
   :header-rows: 1

   * - Input
     - Message
   * - ``REGRESS_RTL`` at a folder that holds only ``ppmd_pkg.sv``
     - ``regress: RTL files missing: ...``
   * - ``hyp_bank.sv`` with the semicolon of line 132 removed
     - ``regress: FAIL, the bench did not build (exit 1, ...)``
   * - ``REGRESS_TESTS=worklaod``
     - ``regress: no bench run named worklaod``
   * - ``REGRESS_SEEDS=x``
     - ``regress: seed range x is not N or N-M``

A file list was also given as ``REGRESS_RTL`` (the 1.0 RTL files in the
design file's order), with ``intake`` and ``virus`` at seeds 1 to 4 and 9.
All 10 runs passed.

What was not run
----------------

- Every register started at zero, as in sign-off. Random start states
  (``+verilator+rand+reset+2``) were not run.
- The probe runs (``+probes``) need the probe build of
  ``scripts/bench_probes.sh`` and are not part of this regression.
- The kit's own SRAM model was not used, and no netlist was simulated.

After the bench fixes
---------------------

The two failures had causes in the testbench, not in the design. The
``parameters`` seeds came from the model's tracking window
(``diagnosis_parameters.rst``) and ``resets`` at seed 38 from the way the
bench matched a symbol frame to its lock (``diagnosis_resets.rst``). With both
fixes the whole regression passes, on the released RTL and on the RTL of
ECO 1 with its bench patch::

   make regress
   regress: 2176 runs, 2176 passed, 0 failed, 224 s of runs with 4 jobs, 383 s in all
   make regress-eco1
   regress: 2176 runs, 2176 passed, 0 failed, 225 s of runs with 4 jobs, 387 s in all

The review of ECO 1 found a third disagreement that no run reaches. The
model restarts its count of empty symbol periods when it places the symbol
boundary, where the specification counts them from the hand-over with the
sync periods included. The design follows the specification. A throwaway
run of the review that stops and starts the chip while tracking, with every
later photon on the edge of the window, fails on it at most seeds. The
model was then fixed and the ``idle`` run extended to reach the case at
every seed (``diagnosis_loss_count.rst``). With that bench the whole
regression again passes all 2,176 runs, on the released RTL and on the RTL of
ECO 1.

The release 1.1 run
-------------------

On commit d9b6600, whose RTL, bench and scripts are those of the 1.1 design
commit aec2e17, both targets ran again with 3 jobs, while
the release run shared it:

.. code-block:: text

   make regress REGRESS_JOBS=3
   regress: 2176 runs, 2176 passed, 0 failed, 207 s of runs with 3 jobs, 318 s in all
   make regress-eco1 REGRESS_JOBS=3
   regress: 2176 runs, 2176 passed, 0 failed, 208 s of runs with 3 jobs, 330 s in all

Release 1.2
-----------

Release 1.2 has ECO 1 in its RTL, the locked bench of release 1.1 in
``tb/``, and the idle-power clock gates. On commit f97c53b, whose RTL and
bench are those of the 1.2 design, the target ran with 3 jobs beside a
sign-off run:

.. code-block:: text

   make regress REGRESS_JOBS=3
   regress: 2176 runs, 2176 passed, 0 failed, 240 s of runs with 3 jobs, 355 s in all

The seeds that failed on release 1.0 also run on the routed netlists through
``make gatesim-seeds`` (``release_1_2_signoff.rst``).

Release 1.2.1
-------------

Release 1.2.1 keeps the RTL of 1.2 and extends the bench
(``runs/bench_1_2_1.rst``). On commit 653a8d0 the regression failed
``resets`` at seeds 12, 35, 41, 67 and 92, each with the bench's own
scenario check ``counting the vetoed events would not move the boundary``:
at those seeds a quiet run of data slots, not the guard slots, decided the
boundary. The stimulus was changed so that the guard slots are the only
quiet run (commit 11904bd), ``resets`` then passed at seeds 1 to 128, and
the whole regression ran again on 11904bd with 3 jobs beside a sign-off run:

.. code-block:: text

   make regress REGRESS_JOBS=3
   regress: 2176 runs, 2176 passed, 0 failed, 441 s of runs with 3 jobs, 830 s in all

The runs are longer than in 1.2 (441 s against 240 s of runs), mostly
``forwarding`` with its positive LLR limit.

Release 1.3
-----------

Release 1.3 keeps the RTL of 1.2 and adds pads-level checks to ``decisions``,
``idle``, ``frames``, ``overflow`` and ``resets`` and the dwell number's
origin to every run (``runs/mutants_1_3.rst``). The regression ran on the
bench of commit 289b92b, whose ``rtl/`` and ``tb/`` are those of release 1.3,
with 3 jobs beside two mutant draws and a sign-off run:

.. code-block:: text

   make regress REGRESS_JOBS=3
   regress: 2176 runs, 2176 passed, 0 failed, 486 s of runs with 3 jobs, 1029 s in all

The bench build took 543 s of that on the loaded machine.

Release 1.5
-----------

Release 1.5 mends eight faults of release 1.4 and adds their cases to
``frames``, ``restarts``, ``bist``, ``resets`` and ``decisions``, and the run
``lanes``, which the regression runs alone at 8 seeds. Each run now waits in
a process of its own, which took the bench's build from 2,203 s to about
two minutes. The regression ran on commit 18e57da, whose ``rtl/`` and
``tb/`` are those of release 1.5, with 4 jobs beside a sign-off run:

.. code-block:: text

   make regress REGRESS_JOBS=4 REGRESS_OUT=build/regress_full
   test         seeds passed failed
   workload       128    128      0
   idle           256    256      0
   resets         128    128      0
   forwarding     128    128      0
   overflow       128    128      0
   intake         256    256      0
   decisions      128    128      0
   parameters     128    128      0
   bist           128    128      0
   frames         256    256      0
   restarts       256    256      0
   virus          256    256      0
   symbol_range   128    128      0
   lanes            8      8      0
   regress: 2312 runs, 2312 passed, 0 failed, 1010 s of runs with 4 jobs, 1131 s in all

Release 1.5.1
-------------

Release 1.5.1 changes two cases of the bench: the polled BIST_STATUS runs
of ``bist`` in the probe build, and the time of the first memory test in
``restarts``. The regression ran on commit f860e6d, whose ``rtl/`` and
``tb/`` are those of release 1.5.1, with 5 jobs:

.. code-block:: text

   make regress REGRESS_JOBS=5
   test         seeds passed failed
   workload       128    128      0
   idle           256    256      0
   resets         128    128      0
   forwarding     128    128      0
   overflow       128    128      0
   intake         256    256      0
   decisions      128    128      0
   parameters     128    128      0
   bist           128    128      0
   frames         256    256      0
   restarts       256    256      0
   virus          256    256      0
   symbol_range   128    128      0
   lanes            8      8      0

   regress: 2312 runs, 2312 passed, 0 failed, 831 s of runs with 5 jobs, 927 s in all

Release 1.5.2
-------------

Release 1.5.2 mends the link FIFO and the symbol buffers and adds a case at
the end of ``resets`` and of ``frames``. The regression ran on commit 9a3e2cf,
whose ``rtl/`` and ``tb/`` are those of release 1.5.2, with 5 jobs:

.. code-block:: text

   make regress REGRESS_JOBS=5
   test         seeds passed failed
   workload       128    128      0
   idle           256    256      0
   resets         128    128      0
   forwarding     128    128      0
   overflow       128    128      0
   intake         256    256      0
   decisions      128    128      0
   parameters     128    128      0
   bist           128    128      0
   frames         256    256      0
   restarts       256    256      0
   virus          256    256      0
   symbol_range   128    128      0
   lanes            8      8      0

   regress: 2312 runs, 2312 passed, 0 failed, 1005 s of runs with 5 jobs, 1127 s in all

Release 1.5.3
-------------

Release 1.5.3 adds the overlapping core resets at the end of ``resets``.
The regression ran on commit ef8ec4a, whose ``rtl/`` and bench files are
those of release 1.5.3, with 4 jobs, beside the mutant checks of both
levels:

.. code-block:: text

   make regress REGRESS_JOBS=4 REGRESS_OUT=build/regress153
   test         seeds passed failed
   workload       128    128      0
   idle           256    256      0
   resets         128    128      0
   forwarding     128    128      0
   overflow       128    128      0
   intake         256    256      0
   decisions      128    128      0
   parameters     128    128      0
   bist           128    128      0
   frames         256    256      0
   restarts       256    256      0
   virus          256    256      0
   symbol_range   128    128      0
   lanes            8      8      0

   regress: 2312 runs, 2312 passed, 0 failed, 1232 s of runs with 4 jobs, 1435 s in all

Release 1.5.4
-------------

Release 1.5.4 mends the tracking loop's slot count and adds, at the end of
``idle``, three locks whose pulse lies near fold phase 0
(``runs/bench_slot_count.rst``). The regression ran on commit 07a65ec,
whose ``rtl/`` and bench files are those of release 1.5.4, with 4 jobs,
beside a layout run of the top:

.. code-block:: text

   make regress REGRESS_JOBS=4
   test         seeds passed failed
   workload       128    128      0
   idle           256    256      0
   resets         128    128      0
   forwarding     128    128      0
   overflow       128    128      0
   intake         256    256      0
   decisions      128    128      0
   parameters     128    128      0
   bist           128    128      0
   frames         256    256      0
   restarts       256    256      0
   virus          256    256      0
   symbol_range   128    128      0
   lanes            8      8      0

   regress: 2312 runs, 2312 passed, 0 failed, 1267 s of runs with 4 jobs, 1476 s in all

``make bench-lanes`` on the same commit passed 14 of 14 runs at two lanes
and 14 of 14 at five.

The release's bench adds a second long-delta lock to ``idle``. On it
(commit da9b21f, bench as in 2e7f5ff), ``make regress REGRESS_TESTS=idle
REGRESS_SEEDS=1-256 REGRESS_JOBS=3`` passed 256 of 256 runs (191 s of runs,
346 s in all). The other runs are those above.
