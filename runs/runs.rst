Runs
====

Partition runs at the slow corner (setup) and the worse of slow and fast
(hold), by the flow's own timing after extraction. From the run with wires
spread per corner on, the extraction is read at 1.12 times nominal wire
capacitance at the slow corner and 0.88 at the fast one, as sign-off reads
it. Area is the standard cell and SRAM area, utilization the same over the
core. Overflow is the global router's count before its last reroute pass.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist cells
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow (gcell edges)
     - Router DRC
     - Area (um2)
     - Utilization
     - Record
   * - Earlier flow
     - 28,950
     - ECO after final
     - +0.06
     - 0
     - +0.23
     - not recorded
     - 0
     - not recorded
     - 64.5% after the tree
     - ``hyp_partition_clock_tree.rst``
   * - SRAMs on the tree, two-corner ECO
     - 28,950
     - GDS, views
     - +0.04
     - 0
     - +0.31
     - 2
     - 0
     - 722,348
     - 65%
     - ``hyp_partition_eco.rst``, ``hyp_partition_signoff_layout.rst``
   * - Port buffers, port delays after the tree
     - 23,329
     - final, views
     - +0.02
     - 0
     - +0.34
     - 7
     - 0
     - 707,249
     - 67%
     - ``hyp_partition_scan_and_ports.rst``, ``hyp_partition_ir.rst``
   * - Wires spread per corner, outline for 62%
     - 23,329
     - final
     - -0.88
     - -96.8
     - +0.10
     - not recorded
     - 0
     - 699,893
     - 61%
     - ``hyp_partition_clock_gates.rst``
   * - Data edges under 0.6 ns, hold margin 0.05 ns
     - 23,329
     - GDS, views, sign-off
     - +0.04
     - 0
     - +0.09
     - 18
     - 0
     - 709,863
     - 62.4%
     - ``hyp_partition_clock_gates.rst``, ``hyp_partition_ir.rst``, ``hyp_partition_signoff.rst``

The routed partition of the last run is in ``hyp_partition_route.png``.

Top runs, with the same columns. Setup is at the slow corner and hold at the
fast one, by the flow's own timing (placement and global-route estimates up
to global route, extraction after). Area counts cells, SRAMs and partitions.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist cells
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow (gcell edges)
     - Router DRC
     - Area (um2)
     - Utilization
     - Record
   * - First placement on the real core
     - 21,115
     - place
     - -2.82
     - -19.12
     - not repaired
     - not run
     - not run
     - 5,024,556
     - 86%
     - ``ppmd_chip_placement.rst``
   * - Scan outputs cut from func, port nets protected
     - 21,115
     - place
     - +0.21
     - 0
     - not repaired
     - not run
     - not run
     - 5,018,013
     - 86%
     - ``ppmd_chip_placement.rst``
   * - Seed table SRAM with a row gap, extracted
     - 21,115
     - final
     - -0.30
     - -2.90
     - +0.26
     - 0
     - 9
     - 5,089,081
     - 87%
     - ``ppmd_chip_routing.rst``
   * - Clock wire estimate scaled to extraction
     - 21,115
     - route
     - +0.05 at global route
     - 0
     - +0.087 at global route
     - 0
     - 12
     - 5,381,463
     - 88%
     - ``ppmd_chip_routing.rst``
   * - Thinner SRAM grid, reset trees, two-corner ECO
     - 21,115
     - final, merged GDS
     - -0.27
     - -0.53
     - +0.13
     - 33
     - 0
     - 5,435,954
     - 88%
     - ``ppmd_chip_final.rst``
   * - Idle-power RTL, first placement
     - 22,970
     - global route, stopped
     - not timed
     - not timed
     - not timed
     - 206 edges short of free tracks
     - not routed
     - 5,392,621
     - 88%
     - ``ppmd_chip_frozen_rtl.rst``
   * - Band for all cells, density 0.75
     - 22,970
     - final
     - -0.06 (flat)
     - -0.08
     - +0.13
     - 0
     - 0
     - not recorded
     - 88%
     - ``ppmd_chip_frozen_rtl.rst``
   * - Band 489.2 um, density 0.68, supply ports
     - 22,970
     - filled GDS, whole sign-off
     - +0.09 (flat +0.045, sign-off +0.156)
     - 0
     - +0.13 (sign-off +0.134)
     - 0
     - 0
     - 5,430,557
     - 88%
     - ``ppmd_chip_frozen_rtl.rst``, ``ppmd_chip_signoff.rst``
   * - Clock gates lost (partition view read, instantiated bypass)
     - about 26,100
     - final
     - +0.01
     - 0
     - +0.42
     - not recorded
     - 0
     - not recorded
     - not recorded
     - ``ppmd_chip_reset_bypass.rst`` (idle 28.6%)
   * - Plain bypass, 120 um clock leaves, ECO margin (f23fb96)
     - not recorded
     - final
     - -0.22
     - -0.96
     - +0.41
     - not recorded
     - 0
     - not recorded
     - not recorded
     - ``ppmd_chip_reset_bypass.rst`` (idle 15.3%)
   * - Test-mode repair, antennas, 0.3 ns at global route (1aa48a7)
     - not recorded
     - final
     - +0.11
     - 0
     - +0.40
     - not recorded
     - 0
     - not recorded
     - not recorded
     - ``ppmd_chip_reset_bypass.rst`` (idle 14.7%)
   * - Release 1.0 (1e3d6cd)
     - 22,813
     - GDS, views, sign-off
     - +0.088 (sign-off)
     - 0
     - +0.137 (sign-off)
     - not recorded
     - 0
     - 617,195 cells
     - 89.7% placed
     - ``ppmd_chip_final_signoff.rst`` (idle 14.4%)
   * - Release 1.1, ECO 1 on the 1.0 layout (aec2e17)
     - 22,849
     - ECO, GDS, views, sign-off
     - +0.088 (sign-off)
     - 0
     - +0.137 (sign-off)
     - not applicable (incremental route of 39 nets)
     - 0
     - 617,604 cells
     - 88.1% (sign-off)
     - ``release_1_1_signoff.rst``, ``ppmd_chip_eco1.rst`` (idle 14.4%)
   * - ECO 1 folded into the RTL, flow of 1.1 (98d5ec2)
     - 22,877
     - final, sign-off timing
     - +0.135 (sign-off)
     - 0
     - +0.145 (sign-off)
     - not recorded
     - 0
     - 33,820 cells
     - not recorded
     - ``ppmd_chip_area.rst`` (run ``fold``)
   * - Placer keeps no buffers, scaled estimate, measured margins (906d692)
     - 22,877
     - final, sign-off timing
     - +0.211 (sign-off)
     - 0
     - +0.071 (sign-off)
     - not recorded
     - 0
     - 29,461 cells
     - not recorded
     - ``ppmd_chip_area.rst`` (run ``k3``, idle 14.9%)
   * - Release 1.2, clock gates, partition clock buffers (16f081e)
     - 23,565
     - GDS, views, sign-off
     - +0.237 (sign-off)
     - 0
     - +0.056 (sign-off)
     - not recorded
     - 0
     - 29,736 cells
     - 87.6% (sign-off)
     - ``release_1_2_signoff.rst`` (idle 11.9%)

Cells added by the layout flow
------------------------------

``scripts/cell_kinds.py`` counts the cells of each stage's DEF that the
synthesized netlist does not have, by the names that the flow gives them,
and puts a buffer into a reset or scan_en tree when every load below it is a
reset or scan enable pin. Fill, pad fillers and corners are left out, and
pads are counted. The figures are the final layouts of the last run of each
level above (partition "Data edges under 0.6 ns", top "Band 489.2 um").

.. code-block:: sh

   python3 scripts/cell_kinds.py --netlist build/hyp_partition/synth/netlist.v --build build/hyp_partition \
     --stages place cts groute route eco final

.. list-table::
   :header-rows: 1

   * - Kind
     - Partition
     - Top
   * - Synthesis
     - 23,329
     - 22,970
   * - Synthesized cells removed or replaced
     - -1,663
     - -1,582
   * - Clock tree buffers
     - 1,708
     - 2,001
   * - Hold buffers and delay cells
     - 496
     - 2,479
   * - Slew, capacitance and fanout repair
     - 132
     - 17
   * - Port buffers
     - 171
     - 0
   * - Setup repair buffers
     - 2,560
     - 5,466
   * - Setup repair, rebuilt logic
     - 146
     - 447
   * - Reset trees
     - 952
     - 912
   * - scan_en trees
     - 869
     - 939
   * - Tie cells
     - 1
     - 260
   * - Antenna diodes
     - 0
     - 5
   * - Final
     - 28,701 (+23.0%)
     - 33,914 (+47.6%)

The top's hold cells are the one kind that its own setting inflates. Its
repair keeps 0.1 ns of hold in hand, twice the partition's 0.05 ns, and the
ECO adds 1,446 of its 2,479 hold cells. A trial with 0.05 ns
(``build/be_chip_hold``, compared with ``build/be_chip_ref`` from the same
inputs) left 1,449 hold cells instead of 2,593 and 32,954 cells in all
instead of 33,975. Its sign-off slack was +0.225 ns setup and +0.089 ns hold
(fast), against +0.156 and +0.134 ns today, so the change costs 0.045 ns of
hold slack and leaves about what the partition signs off with (+0.091 ns).
The proposal is ``hold_margin 0.05`` in ``flow/ppmd_chip/setup.tcl``. It was
not made here.

The other kinds follow limits that sign-off needs. Fanout repair and the
trees keep to the kit's fanout of 8, which sign-off checks. The reset and
scan_en trees hold 952 and 869 buffers where a fanout-8 tree needs 591 and
691 (top 832 against 676 on the core reset, 939 against 805 on scan_en).
Removing the flow's setup check from scan_en in a partition trial took only
35 buffers off its tree, so its size comes from wire length and the 0.6 ns
edge limit, which has its own written reason in
``flow/hyp_partition/layout.sdc``. The top's 5,466 setup buffers were not
broken down further here. Release 1.2 traced them to the placer's timing
mode and took them out, with the hold margin taken from measurement
(``ppmd_chip_area.rst``).
