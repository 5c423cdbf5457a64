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
partition is proved on its own as well. The partition ran on commit
77ccbcf and the top on commit 701a152, four threads.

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
     - 14 s
   * - ``ppmd_chip``
     - working tree
     - equivalent (exit 0)
     - 17 s
   * - ``ppmd_chip``
     - 8010f20 (``ppmd_registers.sv`` differs)
     - undecided (exit 2), so the target fails
     - 274 s

Each whole target took under a minute, with 10 to 12 s of synthesis. The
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

The bench of 1936a6f passes at ``LANES`` = 4 on the RTL of commit a6876cd,
with ``make regress REGRESS_TESTS=workload,decisions,parameters,frames,restarts,resets,bist,idle
REGRESS_SEEDS=1 REGRESS_JOBS=4``: 8 runs, 8 passed. Building the bench took
1,403 s and the runs 10 s. The later change to the arbiter is covered at
``LANES`` = 4 by the proofs above.

The bench that takes ``LANES`` as a parameter (commit 1b22657 of the
testbench branch, ``scripts/bench_lanes.sh``, every run at seed 1, compiled
without optimization) was run on a copy of this RTL with ``LANES`` changed.

.. list-table::
   :header-rows: 1

   * - LANES
     - RTL
     - Runs passed
     - First failure
   * - 2
     - a6876cd
     - 2 of 14
     - ``dwell 1 hypothesis 0 score: got 3d000008, expected 1e800008``
   * - 2
     - 701a152
     - 13 of 14
     - ``overflow``: ``bench: 256 entries filled 5120 ns after the dwell
       closed``
   * - 3
     - 701a152
     - 14 of 14
     -
   * - 4
     - 701a152
     - 14 of 14
     -
   * - 5
     - 701a152
     - 14 of 14
     -
   * - 2, run ``lanes`` alone
     - 1936a6f
     - 0 of 1
     - ``dwell report with 129 words``

The first run found a fault that lint and the seed walk had missed. The
arbiter read each report record's state and peak bin at offsets that assumed
a 4-bit local index, so at ``LANES`` = 2 (a 3-bit index) both fields came one
bit too high. Commit 701a152 takes the offsets from the index width.

The ``overflow`` miss at ``LANES`` = 2 is in the bench's timing, not the
RTL. The run must fill all 256 FIFO entries within the dwell-end pause less
200 cycles, and it sends about 256 words after the dwell closes. At
``LANES`` = 2 and W = 3 the pause is 817 cycles, and 256 words take at least
768 cycles at one word every 3 cycles, so the fill (794 cycles) cannot meet
the 617-cycle bound.

Not run
-------

No run of the bench took more than one seed. No synthesis or layout was run at ``LANES`` other than 4, so their
cell counts and timing are not measured.
