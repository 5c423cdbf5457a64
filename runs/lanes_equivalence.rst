LANES from 2 to 5, and equivalence at LANES = 4
===============================================

The top numbered hypotheses as a 2-bit partition and a 4-bit local index
whatever ``LANES`` was, counted 2 x ``HYPS`` seeds where the seed table holds
128, and fixed the dwell report at 129 words. At ``LANES`` = 2 seeds 8 to 15
and 24 to 31 were never loaded, half of the report's entries belonged to
lanes that do not exist, and the unseeded hypotheses won acquisition. At
``LANES`` = 5 the 80 hypotheses did not fit the 6-bit indexes and seed
addresses wrapped past 127.

The RTL now splits hypothesis *h* into partition *h* / (4 x ``LANES``) and
local index *h* mod (4 x ``LANES``) through two functions of ``ppmd_pkg``,
which the spine head (seed writes) and the arbiter (candidate partition)
share. Global indexes are clog2(16 x ``LANES``) bits wide, report records are
addressed at 2 x *h* + 1, the report has 1 + 2 x 16 x ``LANES`` words, and
the seed count is 128 at every ``LANES``. The change was meant to leave the
logic at ``LANES`` = 4 as it was, and the runs below show that it does.

Equivalence at LANES = 4
------------------------

``make equiv-base-LEVEL EQUIV_BASE=1936a6f`` synthesizes the working tree's
RTL of the level and proves that netlist against the RTL of commit 1936a6f
and against the working tree's own RTL. Both proofs must end in exit 0. The
top is proved with the partitions as boxes compared at their pins, so the
partition is proved on its own as well. Runs on commit 77ccbcf, four
threads.

.. list-table::
   :header-rows: 1

   * - Level
     - Golden RTL
     - Result
     - Proof time
   * - ``hyp_partition``
     - 1936a6f
     - equivalent (exit 0)
     - 19 s
   * - ``hyp_partition``
     - working tree
     - equivalent (exit 0)
     - 19 s
   * - ``ppmd_chip``
     - 1936a6f
     - equivalent (exit 0)
     - 19 s
   * - ``ppmd_chip``
     - working tree
     - equivalent (exit 0)
     - 18 s
   * - ``ppmd_chip``
     - 8010f20 (``ppmd_registers.sv`` differs)
     - undecided (exit 2), so the target fails
     - 274 s

Each whole target took about a minute, with 12 to 18 s of synthesis. The
pass lines read::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
  mode replace, with registers free (not paired one to one), assuming inputs
  held at constants: scan_en=0, test_mode=0; ... control_rule: off

The top's proofs take ``golden_x: dont_care``, as ``make equiv-ppmd_chip``
does, because the reference has an x where ``ppmd_symbol_decision`` reads its
histogram past the last entry. That x is the same in both RTLs.

The first proofs of the top ended undecided after about 270 s, against the
base RTL and against the tree's own RTL alike, with "ladder left out: no stage
is read ... module hyp_partition is defined twice". Synthesis without the
partition's timing view writes the partition box into every hint stage, and
the proof adds it again. The script now takes the boxes out of the hint
stages, and each proof of the top takes under 20 s.

The proof against 8010f20 is the bad input: that commit's register file
differs from 1936a6f. The checker found no difference trace in its budget and
ended undecided, which the target counts as a failure. It was not seen to
end in exit 1 (not equivalent).

Lint and elaboration at each LANES
----------------------------------

``make lint`` ran on copies of ``rtl/`` with ``LANES`` changed in
``ppmd_pkg.sv``. Both levels elaborate and pass at every value.

.. list-table::
   :header-rows: 1

   * - LANES
     - Hypotheses
     - ``hyp_partition``
     - ``ppmd_chip``
   * - 2
     - 32
     - pass
     - pass
   * - 3
     - 48
     - pass
     - pass
   * - 4
     - 64
     - pass
     - pass
   * - 5
     - 80
     - pass
     - pass

Before the padding of the scorer's lane and LLR arrays and the seed table's
mask, lint warned at ``LANES`` = 3 and 5 that an index could read past the
end of ``read_words``, ``llr``, ``report_words`` and ``replace_mask``
(SV-276), where simulation gives x. Those warnings are gone. The warning
on ``ppmd_symbol_decision.sv`` line 269 stays at every ``LANES``, as at the
base commit.

Seed walk at each LANES
-----------------------

A short simulation of the seed table alone wrote seed *i* as its own number,
started a load, then replaced every hypothesis five times. It checked that
every partition, local index and half got exactly one write at the load,
that hypothesis *h* took seed *h*, and that the seeds ran out at 128 with no
seed number past 127.

.. list-table::
   :header-rows: 1

   * - LANES
     - Seed table
     - Next seed after the load
     - After the replacements
     - Result
   * - 2
     - 1936a6f
     - 32
     - 64
     - fail (64 seeds used)
   * - 5
     - 1936a6f
     - 16 (wrapped)
     - 96
     - fail, 240 missing writes
   * - 2, 3, 4, 5
     - this change
     - 32, 48, 64, 80
     - 128
     - pass

That simulation is not part of the testbench and is not kept.

Testbench
---------

The existing bench passes at ``LANES`` = 4 on the new RTL, with
``make regress REGRESS_TESTS=workload,decisions,parameters,frames,restarts,resets,bist,idle
REGRESS_SEEDS=1 REGRESS_JOBS=4``: 8 runs, 8 passed. Building the bench took
1,403 s and the runs 10 s.

Not run
-------

The testbench was not run at ``LANES`` = 2 or 5, because the bench that
takes ``LANES`` as a parameter had no commit yet, and the bench of 1936a6f
models 64 hypotheses. No synthesis or layout was run at ``LANES`` other than
4, so their cell counts and timing are not measured.
