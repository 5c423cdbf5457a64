Idle and full-load power
========================

The requirements set idle standard-cell power (tracking, partitions stopped)
to at most 15% of full load, both taken from the testbench's own runs at the
same corner. ``make power-ppmd_chip`` measures it on the routed netlists:
the top's latest stage with the four partitions bound in as the partition's
final netlist. The first measurement misses the target. Idle is 22.4% of full
load at the typical corner, because the top alone spends about as much in
tracking as it does under the power virus.

How the figures are made
------------------------

``scripts/power_ppmd_chip.sh`` copies the netlists and parasitics into
``build/power/inputs/`` first, so a layout that is rewritten during the run
cannot mix two versions. It runs the ``workload`` and ``idle`` runs of the
design file (seed 1) on the netlists twice each in the simulator
(``tools/power_sim.sh``). The first run must end in ``BENCH PASS`` and gives
the window from the run's ``FIGURE`` lines. The second writes net activity
from the window's start and is stopped exactly at its end. The check fails if
the window moves between the two runs or the activity file does not span it.

OpenROAD's ``read_saif`` annotates only pins that it finds under instances,
and the simulator writes nets. ``scripts/power_saif.py`` therefore gives each
net's toggle count and high time to every pin on the net, and writes one file
for the top and one for each partition instance. ``scripts/power_report.tcl``
then reads each level with its extracted parasitics and the functional
constraints, reads each file and writes ``report_power`` by group. The top's
partitions are read as their timing view, which carries no power, so each
partition is measured in its own netlist under its own activity. SRAMs and
pads are reported apart from the cells. ``scripts/power_check.py`` adds up
the levels and fails when any of these holds:

- a report is missing or cannot be read,
- fewer than 90% of a level's pins (clock pins included) have activity, or
  fewer pins were annotated than the conversion wrote,
- idle cell power (sequential, combinational and clock) is above the limit
  at the typical corner.

The slow corner is reported as well. Give ``--limit-pct`` or
``--annotation-pct`` after the script to change a bar, and ``POWER_CORNERS``
to change the corners.

Inputs of the first run
-----------------------

.. list-table::
   :header-rows: 1

   * - Input
     - Source
   * - Top netlist
     - ``build/ppmd_chip/final.v`` (sha256 ``c0a1d20c2264``)
   * - Top parasitics
     - ``final.spef`` (nominal, taken as typical), ``final_slow_1p08V_125C.spef``
   * - Partition netlist
     - ``build/hyp_partition/final.v`` (sha256 ``08569c71407b``)
   * - Partition parasitics
     - ``final_typ_1p20V_25C.spef``, ``final_slow_1p08V_125C.spef``
   * - ``workload`` run
     - ``+test=workload +seed=1``, window 13,471.9 to 197,621.9 ns, ``BENCH PASS``
       on the netlists, ``FIGURE event_interval_cycles 8.000``
   * - ``idle`` run
     - ``+test=idle +seed=1``, window 109,751.9 to 176,801.9 ns, ``BENCH PASS``
       on the netlists

Every pin of every level had activity in both runs: 115,003 at the top and
102,609 in each partition, clock pins included.

Results
-------

Power at the typical corner (1.20 V, 25 C) in mW. The four partitions gave
the same figures to within 0.06 mW, so one row stands for each.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Sequential
     - Combinational
     - Clock
     - Cells
     - SRAM
     - Pads
   * - workload
     - top
     - 6.200
     - 0.448
     - 12.279
     - 18.927
     - 1.180
     - 8.058
   * - workload
     - each partition
     - 6.50
     - 2.34
     - 8.973
     - 17.81
     - 8.967
     - 0
   * - workload
     - chip
     - 32.187
     - 9.807
     - 48.171
     - 90.165
     - 37.048
     - 8.058
   * - idle
     - top
     - 6.484
     - 0.827
     - 12.335
     - 19.646
     - 1.068
     - 7.128
   * - idle
     - each partition
     - 0.016
     - 0.003
     - 0.128
     - 0.147
     - 0.000
     - 0
   * - idle
     - chip
     - 6.550
     - 0.838
     - 12.847
     - 20.236
     - 1.069
     - 7.128

.. list-table:: Idle over full load
   :header-rows: 1

   * - Corner
     - Idle cells (mW)
     - Full-load cells (mW)
     - Ratio
     - Limit
   * - typical, 1.20 V, 25 C
     - 20.236
     - 90.165
     - 22.4%
     - 15%
   * - slow, 1.08 V, 125 C
     - 16.313
     - 72.910
     - 22.4%
     - 15%

Cause
-----

The partitions do what the plan asks. Stopped, each keeps 0.147 mW, of which
0.128 mW is in its clock group, which still sees the ungated clock. The top
does not change between the runs. Its clock group is 12.3 mW in both, and in
both about 1,400 of its 5,758 clock pins toggle at the full 155 MHz. The
largest sets are the arbiter (296 of 1,349), the event FIFO (289 of 307), the
tracking loop (221 of 1,373), the symbol buffers (106 of 241) and each spine
branch (31 of 194 in idle, 36 under load). The top alone is 21.8% of full
load, so the target cannot be met by the partitions. Idle cells must come down
by at least 6.7 mW, for example by gating the arbiter and FIFO registers that
hold while tracking.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - The real runs
     - ``FAIL  idle cell power is 22.4% of full load at typ_1p20V_25C, limit 15%``
   * - The two runs swapped (``--workload idle --idle workload``)
     - ``FAIL  idle cell power is 445.6% of full load at typ_1p20V_25C, limit 15%``
   * - The idle file of partition 0 cut at half its length
     - ``FAIL  typ_1p20V_25C idle partition_0: activity on 51.0% of pins, 90% needed``
       and ``52370 pins annotated, 102609 written``
   * - The real runs with ``--limit-pct 25``
     - ``PASS  idle cell power is 22.4% of full load at typ_1p20V_25C, limit 25%``

The whole target took 381 s on 4 threads.

What was not checked
--------------------

- The simulation has no delays, so glitches are not counted, as in the
  sign-off power check.
- Only seed 1 of each run was measured.
- The router's own timer gave about half the sequential internal power of
  OpenROAD for one partition under the same idle activity. The figures here are
  OpenROAD's, which the sign-off power check also uses.
- The top's typical parasitics are the stage's nominal extraction, which the
  flow scales by 1.0 for the typical corner.

After the idle-power RTL change
-------------------------------

The change recorded in ``ppmd_chip_idle_power.rst`` gates the top's SRAM
read registers, the arbiter's result store, the link FIFO entries and the
spine branches. ``make power-ppmd_chip`` on the top laid out from the frozen
RTL (7d58f12) and the signed-off partition gives:

.. list-table::
   :header-rows: 1

   * - Corner
     - Full load (mW)
     - Idle (mW)
     - Ratio
   * - typ_1p20V_25C
     - 84.673
     - 14.297
     - 16.9%
   * - slow_1p08V_125C
     - 68.512
     - 11.556
     - 16.9%

.. code-block:: text

   typ_1p20V_25C idle, top from final (mW)
     level         sequential  combinational     clock     cells     SRAM     pads  activity
     top                3.665          0.569     9.474    13.708    1.068    7.155   100.00%
     partition_0        0.016          0.003     0.128     0.147    0.000    0.000   100.00%
   FAIL  idle cell power is 16.9% of full load at typ_1p20V_25C, limit 15%

The top's idle cells fell from 19.6 to 13.7 mW, and its clock group from
12.3 to 9.5 mW, but the target still misses by 1.6 mW. The rest of the top's
idle clock power is its tree down to the gates and the registers that still
run while tracking: the tracking loop (270 clock pins at full rate), the BIST
controller (73) and the spine head (72). The next step is to gate the BIST
controller and the spine head while tracking and the tracking loop's symbol
statistics between photons, which needs an RTL change after the freeze.

Final layouts
-------------

The reset bypass of commit 612c0d7 had cost the top most of its inferred
clock gates, and idle rose to 28.6% (``ppmd_chip_reset_bypass.rst``). With the
gates restored, ``make power-ppmd_chip`` on the layouts of the whole sign-off
(``ppmd_chip_final_signoff.rst``, commit 1e3d6cd) gives, in mW:

.. code-block:: text

   typ_1p20V_25C workload, top from final (mW)
     level         sequential  combinational     clock     cells     SRAM     pads  activity
     top                3.486          0.286     7.061    10.833    1.180    8.270   100.00%
     partition_0        6.473          2.325     8.846    17.645    8.967    0.000   100.00%
     chip              29.407          9.686    42.445    81.539   37.048    8.270   100.00%
   typ_1p20V_25C idle, top from final (mW)
     top                3.495          0.513     7.109    11.116    1.068    7.155   100.00%
     partition_0        0.016          0.003     0.128     0.147    0.000    0.000   100.00%
     chip               3.560          0.524     7.620    11.705    1.069    7.155   100.00%
   PASS  idle cell power is 14.4% of full load at typ_1p20V_25C, limit 15%

.. list-table::
   :header-rows: 1

   * - Corner
     - Full load cells (mW)
     - Idle cells (mW)
     - Ratio
     - SRAM, full and idle (mW)
     - Pads, full and idle (mW)
   * - typ_1p20V_25C
     - 81.539
     - 11.705
     - 14.4%
     - 37.05, 1.07
     - 8.27, 7.16
   * - slow_1p08V_125C
     - 66.001
     - 9.498
     - 14.4%
     - 31.01, 0.99
     - 6.75, 5.85

Full load here is the ``workload`` run. Over the virus window the sign-off
power check gives 177.7 mW for the whole chip at the typical corner (cells,
SRAMs and pads), so the ratio against the virus is lower still. The margin to
the limit is 0.6%, about 0.5 mW of idle power.
