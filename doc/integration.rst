Integration notes
=================

The demodulator sits between the photon time-tagger and the terminal's
controller. The time-tagger drives the event link, which carries both the
events and the controller's configuration packets, and the controller reads
symbols, dwell reports and status from the output link. A JTAG port starts the
memory self-test. The behaviour at every pad is given in the interface
specification, and the pad sides and die size in the plan. This note gives
what a board or system must do around the chip.

Supplies and pads
-----------------

.. list-table::
   :header-rows: 1

   * - Supply
     - Nominal
     - Timed over
     - Pads
   * - Core, VDD and VSS
     - 1.2 V
     - 1.08 to 1.32 V
     - 6 VDD and 6 VSS (two each on north and south, one each on east and
       west)
   * - I/O, IOVDD and IOVSS
     - 3.3 V
     - 3.0 to 3.6 V
     - one pair on each side

Every core supply pad must be connected, because the grid is sized for the
current to enter at all six. The power was measured on the routed netlists
of release 1.3.2 at the typical corner (1.20 V, 25 C) with the testbench's
own workloads (``make power-ppmd_chip`` in the release's sign-off run,
``runs/release_1_3_2_signoff.rst``):

.. list-table::
   :header-rows: 1

   * - Workload
     - Standard cells
     - SRAMs
     - Pad cells
   * - Full load (``workload``)
     - 77.4 mW
     - 37.0 mW
     - 8.2 mW
   * - Tracking with the partitions stopped (``idle``)
     - 9.6 mW
     - 1.1 mW
     - 6.7 mW

Idle cell power is 12.4% of full load at the typical corner and 12.5% at
the slow corner, against the 15% target. Over the virus window (the full
event rate) the chip draws 172.3 mW at the typical corner in the chip's
sign-off ``power`` check, about 144 mA at 1.2 V.

The die is 3,265.92 um square with 80 pads at a 90 um pitch. Pad timing
assumes 5 pF of board load on every pad and input edges no slower than those
of the kit's ``sg13g2_buf_4`` into that load. The output link and
``out_clk`` use 16 mA output pads, and ``tdo`` and ``scan_out`` use 4 mA pads.

The top's merged GDS holds a bond pad in front of every pad and the seal
ring round the die. Both are drawn by the GDS merge (``scripts/merge_gds.py``
with ``scripts/bond_pads.py`` and ``scripts/seal_ring.py``), as described
under `Pads`_ below.

Pads
----

Every pad cell, signal and supply alike, has a wire-bond pad in front of it,
between the pad row and the seal ring. The kit's I/O cells bring their pin
strip to the cell edge on every metal from Metal2 to TopMetal2 and leave the
pad opening to the chip. The GDS merge therefore draws each bond pad with the
kit's ``bondpad`` generator on TopMetal2 alone: an octagon of 64 um, with the
pad marker over it and a passivation opening 2.1 um inside its edge. A
TopMetal2 exit, as wide as the octagon's flat side (26.5 um) and 14 um long,
joins the octagon to the pin strip and overlaps the strip by 3 um. The exit
is longer than the TopMetal1 port stub that the layout draws 10 um past the
strip, so no routing metal reaches under the opening. The seal ring is the
kit's ``sealring`` generator, with its EdgeSeal boundary on the die edge.

The 140 um between the die edge and the west and south pad rows is shared
out as follows. The north and east rows stand 0.92 um further in, because the
pads are placed on a 1 um grid, and their figures are larger by that much.

.. list-table::
   :header-rows: 1

   * - From the die edge (um)
     - Contents
     - Rule it meets
   * - 0 to 25.0
     - edge box of the seal ring, empty
     -
   * - 25.0 to 36.4
     - seal ring: passivation ring, then the Activ, contact, via and metal rings
     - Seal.a, Seal.e
   * - 36.4 to 62.0
     - space from the seal ring to the pad opening (25.6 um)
     - Pad.dR, at least 25 um
   * - 62.0 to 126.0
     - bond pad
     - Pad.aR, Pad.a1
   * - 126.0 to 140.0
     - TopMetal2 exit (14 um)
     - Pad.fR, at least 7 um
   * - 140.0 to 320.0
     - pad cell
     -

Neighbouring bond pads are 26 um apart at the 90 um pad pitch (Pad.bR asks
for 8.4 um). Everything fits in the present die of 3,265.92 um square, so
the die area stays at 10.67 mm2. Metal, Activ and poly fill stay inside the
seal ring and 1.1 um clear of it, and they do reach under the bond pads,
because the kit's pad draws no fill exclusion and the global Activ and poly
densities need that area. The merge fails if a bond pad with its clearances
does not fit in front of its pad cell, or if two bond pads come closer than
Pad.bR.

The table gives every pad in order along its side (west to east on the north
and south sides, south to north on the west and east sides), with the centre
of its bond pad in die coordinates, the origin at the south-west corner. It
was generated from the routed DEF by ``scripts/bond_pads.py``::

   python3 scripts/bond_pads.py build/ppmd_chip/final.def \
       $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef

.. list-table::
   :header-rows: 1

   * - Pad
     - Signal
     - Side
     - Order
     - Bond pad x (um)
     - Bond pad y (um)
   * - ``u_pad_vdd_north_0``
     - ``VDD``
     - North
     - 1
     - 365.00
     - 3171.00
   * - ``u_pad_vss_north_0``
     - ``VSS``
     - North
     - 2
     - 455.00
     - 3171.00
   * - ``u_pad_test_mode``
     - ``test_mode``
     - North
     - 3
     - 545.00
     - 3171.00
   * - ``u_pad_scan_en``
     - ``scan_en``
     - North
     - 4
     - 635.00
     - 3171.00
   * - ``u_pad_scan_in_0``
     - ``scan_in[0]``
     - North
     - 5
     - 725.00
     - 3171.00
   * - ``u_pad_scan_in_1``
     - ``scan_in[1]``
     - North
     - 6
     - 815.00
     - 3171.00
   * - ``u_pad_scan_in_2``
     - ``scan_in[2]``
     - North
     - 7
     - 905.00
     - 3171.00
   * - ``u_pad_scan_in_3``
     - ``scan_in[3]``
     - North
     - 8
     - 995.00
     - 3171.00
   * - ``u_pad_scan_in_4``
     - ``scan_in[4]``
     - North
     - 9
     - 1085.00
     - 3171.00
   * - ``u_pad_scan_in_5``
     - ``scan_in[5]``
     - North
     - 10
     - 1175.00
     - 3171.00
   * - ``u_pad_scan_in_6``
     - ``scan_in[6]``
     - North
     - 11
     - 1265.00
     - 3171.00
   * - ``u_pad_scan_in_7``
     - ``scan_in[7]``
     - North
     - 12
     - 1355.00
     - 3171.00
   * - ``u_pad_scan_in_8``
     - ``scan_in[8]``
     - North
     - 13
     - 1445.00
     - 3171.00
   * - ``u_pad_scan_in_9``
     - ``scan_in[9]``
     - North
     - 14
     - 1535.00
     - 3171.00
   * - ``u_pad_vdd_north_1``
     - ``VDD``
     - North
     - 15
     - 1625.00
     - 3171.00
   * - ``u_pad_vss_north_1``
     - ``VSS``
     - North
     - 16
     - 1715.00
     - 3171.00
   * - ``u_pad_scan_out_0``
     - ``scan_out[0]``
     - North
     - 17
     - 1805.00
     - 3171.00
   * - ``u_pad_scan_out_1``
     - ``scan_out[1]``
     - North
     - 18
     - 1895.00
     - 3171.00
   * - ``u_pad_scan_out_2``
     - ``scan_out[2]``
     - North
     - 19
     - 1985.00
     - 3171.00
   * - ``u_pad_scan_out_3``
     - ``scan_out[3]``
     - North
     - 20
     - 2075.00
     - 3171.00
   * - ``u_pad_scan_out_4``
     - ``scan_out[4]``
     - North
     - 21
     - 2165.00
     - 3171.00
   * - ``u_pad_scan_out_5``
     - ``scan_out[5]``
     - North
     - 22
     - 2255.00
     - 3171.00
   * - ``u_pad_scan_out_6``
     - ``scan_out[6]``
     - North
     - 23
     - 2345.00
     - 3171.00
   * - ``u_pad_scan_out_7``
     - ``scan_out[7]``
     - North
     - 24
     - 2435.00
     - 3171.00
   * - ``u_pad_scan_out_8``
     - ``scan_out[8]``
     - North
     - 25
     - 2525.00
     - 3171.00
   * - ``u_pad_scan_out_9``
     - ``scan_out[9]``
     - North
     - 26
     - 2615.00
     - 3171.00
   * - ``u_pad_iovdd_north``
     - ``IOVDD``
     - North
     - 27
     - 2811.00
     - 3171.00
   * - ``u_pad_iovss_north``
     - ``IOVSS``
     - North
     - 28
     - 2901.00
     - 3171.00
   * - ``u_pad_out_data_0``
     - ``out_data[0]``
     - East
     - 1
     - 3171.00
     - 1003.00
   * - ``u_pad_out_data_1``
     - ``out_data[1]``
     - East
     - 2
     - 3171.00
     - 1093.00
   * - ``u_pad_out_data_2``
     - ``out_data[2]``
     - East
     - 3
     - 3171.00
     - 1183.00
   * - ``u_pad_out_data_3``
     - ``out_data[3]``
     - East
     - 4
     - 3171.00
     - 1273.00
   * - ``u_pad_iovdd_east``
     - ``IOVDD``
     - East
     - 5
     - 3171.00
     - 1363.00
   * - ``u_pad_vdd_east_0``
     - ``VDD``
     - East
     - 6
     - 3171.00
     - 1453.00
   * - ``u_pad_out_valid``
     - ``out_valid``
     - East
     - 7
     - 3171.00
     - 1543.00
   * - ``u_pad_out_clk``
     - ``out_clk``
     - East
     - 8
     - 3171.00
     - 1633.00
   * - ``u_pad_out_sof``
     - ``out_sof``
     - East
     - 9
     - 3171.00
     - 1723.00
   * - ``u_pad_vss_east_0``
     - ``VSS``
     - East
     - 10
     - 3171.00
     - 1813.00
   * - ``u_pad_iovss_east``
     - ``IOVSS``
     - East
     - 11
     - 3171.00
     - 1903.00
   * - ``u_pad_out_data_4``
     - ``out_data[4]``
     - East
     - 12
     - 3171.00
     - 1993.00
   * - ``u_pad_out_data_5``
     - ``out_data[5]``
     - East
     - 13
     - 3171.00
     - 2083.00
   * - ``u_pad_out_data_6``
     - ``out_data[6]``
     - East
     - 14
     - 3171.00
     - 2173.00
   * - ``u_pad_out_data_7``
     - ``out_data[7]``
     - East
     - 15
     - 3171.00
     - 2263.00
   * - ``u_pad_iovdd_south``
     - ``IOVDD``
     - South
     - 1
     - 365.00
     - 94.00
   * - ``u_pad_iovss_south``
     - ``IOVSS``
     - South
     - 2
     - 455.00
     - 94.00
   * - ``u_pad_tck``
     - ``tck``
     - South
     - 3
     - 1273.00
     - 94.00
   * - ``u_pad_tms``
     - ``tms``
     - South
     - 4
     - 1363.00
     - 94.00
   * - ``u_pad_tdi``
     - ``tdi``
     - South
     - 5
     - 1453.00
     - 94.00
   * - ``u_pad_vdd_south_1``
     - ``VDD``
     - South
     - 6
     - 1543.00
     - 94.00
   * - ``u_pad_clk``
     - ``clk``
     - South
     - 7
     - 1633.00
     - 94.00
   * - ``u_pad_vss_south_1``
     - ``VSS``
     - South
     - 8
     - 1723.00
     - 94.00
   * - ``u_pad_rst_n``
     - ``rst_n``
     - South
     - 9
     - 1813.00
     - 94.00
   * - ``u_pad_tdo``
     - ``tdo``
     - South
     - 10
     - 1903.00
     - 94.00
   * - ``u_pad_trst_n``
     - ``trst_n``
     - South
     - 11
     - 1993.00
     - 94.00
   * - ``u_pad_vdd_south_0``
     - ``VDD``
     - South
     - 12
     - 2811.00
     - 94.00
   * - ``u_pad_vss_south_0``
     - ``VSS``
     - South
     - 13
     - 2901.00
     - 94.00
   * - ``u_pad_ev_data_0``
     - ``ev_data[0]``
     - West
     - 1
     - 94.00
     - 598.00
   * - ``u_pad_ev_data_1``
     - ``ev_data[1]``
     - West
     - 2
     - 94.00
     - 688.00
   * - ``u_pad_ev_data_2``
     - ``ev_data[2]``
     - West
     - 3
     - 94.00
     - 778.00
   * - ``u_pad_ev_data_3``
     - ``ev_data[3]``
     - West
     - 4
     - 94.00
     - 868.00
   * - ``u_pad_ev_data_4``
     - ``ev_data[4]``
     - West
     - 5
     - 94.00
     - 958.00
   * - ``u_pad_ev_data_5``
     - ``ev_data[5]``
     - West
     - 6
     - 94.00
     - 1048.00
   * - ``u_pad_ev_data_6``
     - ``ev_data[6]``
     - West
     - 7
     - 94.00
     - 1138.00
   * - ``u_pad_ev_data_7``
     - ``ev_data[7]``
     - West
     - 8
     - 94.00
     - 1228.00
   * - ``u_pad_iovdd_west``
     - ``IOVDD``
     - West
     - 9
     - 94.00
     - 1318.00
   * - ``u_pad_vdd_west_0``
     - ``VDD``
     - West
     - 10
     - 94.00
     - 1408.00
   * - ``u_pad_ev_valid``
     - ``ev_valid``
     - West
     - 11
     - 94.00
     - 1498.00
   * - ``u_pad_ev_clk``
     - ``ev_clk``
     - West
     - 12
     - 94.00
     - 1588.00
   * - ``u_pad_ev_sow``
     - ``ev_sow``
     - West
     - 13
     - 94.00
     - 1678.00
   * - ``u_pad_vss_west_0``
     - ``VSS``
     - West
     - 14
     - 94.00
     - 1768.00
   * - ``u_pad_iovss_west``
     - ``IOVSS``
     - West
     - 15
     - 94.00
     - 1858.00
   * - ``u_pad_ev_rst_n``
     - ``ev_rst_n``
     - West
     - 16
     - 94.00
     - 1948.00
   * - ``u_pad_ev_data_8``
     - ``ev_data[8]``
     - West
     - 17
     - 94.00
     - 2038.00
   * - ``u_pad_ev_data_9``
     - ``ev_data[9]``
     - West
     - 18
     - 94.00
     - 2128.00
   * - ``u_pad_ev_data_10``
     - ``ev_data[10]``
     - West
     - 19
     - 94.00
     - 2218.00
   * - ``u_pad_ev_data_11``
     - ``ev_data[11]``
     - West
     - 20
     - 94.00
     - 2308.00
   * - ``u_pad_ev_data_12``
     - ``ev_data[12]``
     - West
     - 21
     - 94.00
     - 2398.00
   * - ``u_pad_ev_data_13``
     - ``ev_data[13]``
     - West
     - 22
     - 94.00
     - 2488.00
   * - ``u_pad_ev_data_14``
     - ``ev_data[14]``
     - West
     - 23
     - 94.00
     - 2578.00
   * - ``u_pad_ev_data_15``
     - ``ev_data[15]``
     - West
     - 24
     - 94.00
     - 2668.00

Hand-off views
--------------

``make handoff-hyp_partition`` copies the partition's views from its final
layout into ``build/handoff/hyp_partition``, and ``make handoff-ppmd_chip``
does the same for the top into ``build/handoff/ppmd_chip``. The top's target
hands off the partition first, because the top's views read the partition's.
Take the views from these folders, not from the build folders behind them.
From release 1.2 the top's views come from its own layout again, which
holds functional ECO 1 in its RTL. The partition's views are those of
release 1.0, since no release since has changed the partition.
The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``, and the modes ``func``, ``shift``, ``capture`` and
``bist``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Partition
     - Top
   * - GDS
     - ``LEVEL.gds``
     - merge of the final DEF with the kit's cells and SRAM, without density
       fill
     - merge of the final DEF with the partition's GDS, the kit's cells,
       SRAM and pads, the seal ring and the bond pads, then filled inside the
       seal ring
   * - LEF
     - ``LEVEL.lef``
     - abstract of the final layout
     - the die, with its pins at the pads
   * - Liberty
     - ``LEVEL_CORNER.lib``
     - one per corner, functional mode, propagated clocks and that corner's
       SPEF
     - as the partition, with the partition read as its own views
   * - Netlist
     - ``LEVEL.v``
     - final stage
     - final stage
   * - SPEF
     - ``LEVEL_CORNER.spef``
     - one per corner
     - one per corner, the typical one being the nominal extraction
   * - SDC
     - ``LEVEL_MODE.sdc``
     - one per mode, written by the timer on the final layout
     - one per mode, written by the timer on the final layout

The Liberty views hold the functional mode, with ``scan_en`` free, so they
also carry its setup and hold arcs into the partition's test-enable pins.
To time another mode, read the netlist and SPEF with that mode's SDC. The SDC files hold the
constraints as the timer resolved them on the final layout, with propagated
clocks.

The kit's extraction rules hold one nominal model. Each SPEF is that
extraction with its capacitance unit scaled for the corner (``*C_UNIT 1.12
PF`` at the slow corner and ``*C_UNIT 0.88 PF`` at the fast one), so the
reader you use must honour the unit line. The top's flow extracts no typical
corner, so the top's typical SPEF is its nominal extraction, at the scale of
1.0 that the partition's typical corner also uses. The top's typical Liberty
view is likewise the only place where the top is timed with the typical
libraries.

Headers and manifest
~~~~~~~~~~~~~~~~~~~~

Every text view begins with three comment lines that name the view, the
commit that it was built from, and the make target, stage and file that it
was copied from, for example in the netlist::

   // hand-off: hyp_partition netlist hyp_partition.v
   // commit <commit> (clean tree)
   // run: make final-hyp_partition, stage final, from build/hyp_partition/final.v

``with uncommitted changes`` in place of ``clean tree`` means that the view
does not match the commit alone. The GDS carries no header. ``manifest.json``
in each folder lists every view with the same record and its sha256 and size,
and with the sha256 of the uncommitted diff where there was one. The sha256
is that of the handed-off file, header included. The make target ends with a
check of the folder, which you can repeat on your copy:

.. code-block:: sh

   python3 scripts/handoff.py check build/handoff/ppmd_chip

The check fails when a listed view is missing, no longer matches its sha256
or has lost its header, and when the folder holds a file that the manifest
does not list. ``make handoff-tests`` shows it failing on each of these
faults with small views.

Partition pins and budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every partition port but ``clk``, ``rst_n`` and ``clk_en`` meets a register
inside the partition, so each top-level path across the boundary runs
between two registers in one period. The top (clock to output, the spine wire
and its buffers) may take 55% of that period, and the partition takes the
rest. The partition's sign-off configuration holds these budgets in every
mode, with the delays counted from the clock pin of the register nearest the
mean clock arrival, which only the routed tree can name.

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - Constraint
     - At 6.45 ns (40 ns in ``shift``)
   * - ``clk_en``, ``evt_valid``, ``evt_delta``, ``evt_flags``,
       ``evt_last``, ``evt_corrupt``, ``evt_restart``, ``cfg_*``,
       ``bist_start``, ``bist_inject``, ``scan_en``, ``scan_in``
     - in
     - input delay 0 to 55% of the period
     - 0 to 3.55 ns (22.0 ns)
   * - ``evt_ready``, ``scr_*``, ``bist_done``, ``bist_fail``, ``scan_out``
     - out
     - output delay 0 to 55% of the period
     - 0 to 3.55 ns (22.0 ns)
   * - ``rst_n``
     - in
     - 6.45 ns at most from the pin, no hold check
     -
   * - ``test_mode``
     - in
     - constant, 0 in ``func`` and ``bist``, 1 in ``shift`` and ``capture``
     -

Every input is driven by an ``sg13g2_buf_4`` and every output loaded with
20 fF. The Liberty views are written without that drive, because the top
adds its own drivers. ``clk_en`` is not registered inside. It reaches the
root clock gate at ``clk`` and is timed there as a clock-gating check with
0.1 ns of setup and 0.05 ns of hold margin, so drive it from a register on
the ungated clock beside the partition's pins. ``scan_en`` is held at 0
in every mode but ``shift``, where it is timed as an input at the shift
clock, because under launch on capture it changes only in slow cycles.

Partition clock latency
~~~~~~~~~~~~~~~~~~~~~~~

Each timing view of the partition is written from the final layout with
propagated clocks and that corner's SPEF, so it carries the partition's
tree, from the root gate at ``clk`` to its registers. The latency stands in
the view as minimum and maximum clock tree path arcs on ``clk``, which
depend on the input slew. The top's clock tree is balanced against these
arcs, and yours must be too. Put no latency of your own on the partition's
clock pin, because the view already holds it. You can read the arcs at a
given input slew (in ns) with:

.. code-block:: sh

   python3 scripts/handoff.py latency build/handoff/hyp_partition/hyp_partition_*.lib --slew 0.1

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Measured
     - Budget
     - Record
   * - Clock latency of the partition
     - 1.60 ns
     - 2.9 ns of the 5.9 ns insertion limit
     - ``runs/hyp_partition_signoff.rst``
   * - Clock skew of the partition
     - 0.116 ns
     - 0.4 ns of the 0.7 ns skew limit
     - ``runs/hyp_partition_signoff.rst``

A further 0.05 ns of the skew limit covers the difference between the
latency in the view and its extracted value in flat timing. The split is
derived under Clock tree in the design plan.

Supplies and IR drop
~~~~~~~~~~~~~~~~~~~~

The static drop limit is 2% per rail at 1.25 times the power of the virus
workload. The drops of the two levels add, so each level gets 1% (12.0 mV),
which is 0.8% of 1.2 V at the workload's own power (``ir_drop_pct`` in
``signoff/hyp_partition.limits.toml`` and ``signoff/ppmd_chip.limits.toml``).
The sum of both levels is checked once on the flat layout against the full
2% (24.0 mV). The figures below are those of ``runs/ir.rst``, scaled to 1.25
times the workload's power, and the top's are those after its grid repair.

.. list-table::
   :header-rows: 1

   * - Level
     - Supply pins
     - Share at 1.25 times
     - VDD
     - VSS
   * - ``hyp_partition``
     - ``VDD`` and ``VSS``, the partition's vertical TopMetal1 straps
     - 1% (12.0 mV)
     - 0.361 mV
     - 0.349 mV
   * - ``ppmd_chip``
     - six ``VDD`` and six ``VSS`` core pads, into the core ring
     - 1% (12.0 mV)
     - 6.60 mV
     - 4.08 mV
   * - Flat sum
     -
     - 2% (24.0 mV)
     - 6.96 mV
     - 4.43 mV

The partition's figure holds only when its TopMetal1 pins are fed where the
top's horizontal TopMetal2 straps cross them, at the top's 50 um strap pitch.
Its analysis takes its sources at those crossings (399 ``VDD`` and
418 ``VSS`` points in ``signoff/hyp_partition.toml``). If you place the
partition under another grid, feed every pin at that pitch or closer and run
its IR check again with the new crossings. The repaired top was not run
through DRC, LVS or the whole sign-off.

Figures that are estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's SRAM has Liberty views at the slow (1.08 V, 125 C), typical
(1.20 V, 25 C) and fast (1.32 V, -55 C) corners. The fast view stands in for
the fast corner at -40 C, because the kit has no closer one. Each view gives
the SRAM's power as fixed energies per clock and per pin toggle, without
slew or load tables, and one leakage figure. The IR analysis sees the SRAM
only through the supply pins of its abstract. The SRAM power and the IR
drop were measured at the typical corner alone. Treat these figures as
estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - Record
     - Basis
   * - SRAM power and the core current at full load, under `Supplies and
       pads`_
     - ``runs/power.rst``
     - the SRAM's typical view only
   * - Static IR drop of each level and the flat sum, above
     - ``runs/ir.rst``
     - typical corner only, with no drop computed inside the SRAMs
   * - Hold at the SRAM inputs at the fast corner (+0.091 ns)
     - ``runs/hyp_partition_signoff.rst``
     - the SRAM's view at -55 C

The IR figures also rest on the average activity of the whole ``workload``
run, which ``runs/power_virus.rst`` finds below the power of the virus
window. The top's analysis draws each partition copy's current at one node,
at the power of the partition's run (23.81 mW).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - ``clk``
     - 155 MHz at most
     - board oscillator
   * - ``ev_clk``
     - 100 MHz at most
     - forwarded by the time-tagger with its data
   * - ``tck``
     - 10 MHz at most
     - JTAG controller
   * - ``out_clk``
     - ``clk`` / 2
     - output, forwarded with the output-link data

The three input clocks may be fully asynchronous to each other. Capture the
output link on the rising edge of ``out_clk``. The data changes just after
each rising edge and is valid 6.0 ns before the next one.

Each reset is active low and may be asserted at any time. Its release takes
effect on the second rising edge of its own clock, so that clock must run
while the reset is released. ``rst_n`` and ``ev_rst_n`` may be released in
either order. ``trst_n`` may stay low when JTAG is not used, and ``tdo`` is
then not driven. Keep ``test_mode`` and ``scan_en`` low in mission operation.

Event link obligations
----------------------

The time-tagger must keep these rules, in addition to the word and packet
formats of the interface specification:

- Never leave 16 or more idle ``ev_clk`` cycles inside a configuration
  packet. The receiver treats the word after such a gap as the possible
  start of a packet and uses it to regain framing.
- After a core reset, a link reset or a BIST run, leave at least 16 idle
  cycles before the next word. Idle cycles during a memory test count
  toward the 16; those during a core reset or a link reset do not.
- Send at most one word every 3 ``clk`` cycles. At 100 MHz, words may
  follow back to back only while ``clk`` is at least 150 MHz. A word that is
  lost on a faster link is counted as a link error, and a lost payload word
  makes the next word a payload word.
- Between dwell ends the core takes one event every 8 core cycles (51.6 ns,
  19.4 million a second). While tracking it takes an event about every 8
  cycles, and about one cycle more for each symbol period that the event's
  time advance ends. After each dwell's last event it takes none for
  the dwell-end pause P. Keep the mean rate over each dwell of N events below
  N / (8N + P) of the clock rate.
- Keep the events that wait in the FIFO below 240 at all times. In practice,
  leave a gap of at least P after each dwell's last event, plus 51.6 ns for
  every event still queued at that point.

The pause depends on the window W and on the seeds replaced at the dwell end.
The testbench's ``workload`` run measures 1,377 cycles at W = 8 with no
replacement. Replacing seeds adds about 66 cycles plus one for each replaced
seed, so the worst case, with all 64 hypotheses replaced, is about 133
cycles longer. At 155 MHz:

.. list-table::
   :header-rows: 1

   * - W
     - Pause P, no replacement
     - Pause P, worst
     - Worst, time
     - Mean rate limit at N = 1,024
   * - 1
     - 1,321
     - 1,454
     - 9.4 us
     - 16.5 million a second
   * - 8
     - 1,377
     - 1,510
     - 9.7 us
     - 16.4 million a second
   * - 16
     - 1,441
     - 1,574
     - 10.2 us
     - 16.3 million a second

The link itself carries up to 50 million words a second, or one word every 3
``clk`` cycles, if that is fewer, so short bursts
above the mean rate are absorbed as long as the FIFO limit holds. Events and
configuration take effect in link order, so a configuration write always
applies between the events that surround it.

Start-up
--------

1. Apply the supplies with ``rst_n``, ``ev_rst_n`` and ``trst_n`` low, and
   ``test_mode`` and ``scan_en`` low. Start ``clk`` and ``ev_clk``.
2. Release the resets, and leave the link idle for at least 16 ``ev_clk``
   cycles.
3. Write all 128 seeds (addresses 0x0000 to 0x00FF). A packet carries at most
   15 payload words, so this takes 18 packets. The seed table is undefined
   after reset, and a start is refused until it has been written.
4. Write the parameters at 0x0101 to 0x010B, with ``tracking`` (0x0109) set
   for your slot length as described below. One packet of 11 payload words
   covers them all.
5. Write 1 to ``control`` (0x0100) to start acquisition.
6. Send events.

The chip sends a status frame on every change of the arbiter state, so the
first status frame after step 5 should show the acquiring state (1) and no
``start_refused`` bit. A stop (``control`` bit 1) returns the chip to idle at
the next event boundary.

Tracking gains
~~~~~~~~~~~~~~

Do not rely on the reset value of ``tracking``. For slots of 1,024 ticks and
symbols of 20 slots (M 16, G 4), write 0x1022_1402, which is KP 2, KI 20,
34 sync symbols (2M + 2) and 16 loss symbols. During the sync symbols, send
a preamble that cycles through the 16 values, so that every data slot gets
photons and the boundary is placed exactly (Interface specification,
Tracking).

Every testbench run that tracks writes 0x1010_1402 first, the same gains
with 16 sync symbols. Its model places the boundary by the same rule as the
chip, so the bench's checks hold whatever the boundary, but the setting is
shorter than 2M + 2 at M = 16. No run tracks with the reset value
0x1040_0C04 (KP 4, KI 12).

The loop's phase error is a fraction of a slot, and its rate is a fraction of
a slot per tick. A rate correction therefore moves the phase in proportion
to the ticks between photons, and keeping the loop's behaviour at another
slot length takes one step of KI for every doubling of the slot. For
example, slots of 128 ticks call for KI 17, and slots of 8,192 ticks for
KI 23, with KP 2 in both. By the same rule the reset value's KI of 12
matches the testbench's rate gain only for slots of about 4 ticks. This
scaling is derived, not simulated, so check your own gains with the
reference model against your slot length and photon rate before flight.

Reading status
--------------

Request a status frame at any time by writing 4 to ``control``. It follows
any frame in progress. Word 0 gives the arbiter state and the sticky bits,
words 1 to 3 the saturating counters, words 4 to 6 the tracking loop and
word 7 the BIST result. Write 8 to ``control`` to clear the sticky bits.
Check every frame's last byte, which is the XOR of all earlier bytes of the
frame. While ``report`` is 1, a dwell report follows each dwell while
acquiring or verifying and gives every hypothesis's state, peak and LLR.

A start in the idle state, a stop in any other state and a time-break
marker read while tracking wait while a status frame is owed, so that every
frame reports the state that it was sent for. Behind a long frame this can delay
the command by about 2,060 cycles (a symbol frame of 1,020 symbols), and
the words after it wait in the event FIFO.

Memory self-test over JTAG
--------------------------

The self-test runs March C- on all 20 SRAMs at once. It is accepted only in
the idle state.

1. Stop acquisition (``control`` bit 1) and confirm the idle state in a
   status frame.
2. Reset the TAP with ``trst_n`` or five ``tck`` cycles with ``tms`` high.
   IDCODE (0x0A5D0001) is then selected and can be read as a check.
3. Load the instruction BIST_CONTROL (1000), shift in the value 1 (or 3 to
   inject a failure) and pass Update-DR. This requests the run.
4. Wait for about 2,600 ``clk`` cycles (17 us at 155 MHz), or about 4,650
   if a buffer frame was being sent when the run was requested.
5. Load BIST_STATUS (1001) and shift out its 5 bits. Repeat until busy
   (bit 2) reads 0. The run passed when done (bit 0) is 1 and fail (bit 1)
   is 0. If refused is 1 and done is 0, the chip was not idle and nothing
   ran.
6. Leave the link idle for at least 16 cycles, then write all 128 seeds
   again before the next start, because the run leaves the SRAMs'
   contents undefined.

A run with the injected failure must report fail. That checks the comparators
and the result path. ``trst_n`` does not stop a run, and its result stays
readable afterwards.

Scan test
---------

Hold ``test_mode`` at 1 for the whole test. With ``scan_en`` at 1, shift all
three clocks (``clk``, ``ev_clk`` and ``tck``) at 25 MHz. Each of the ten
chains runs from ``scan_in[i]`` to ``scan_out[i]``, and no chain inverts its
data.

.. list-table::
   :header-rows: 1

   * - Chains
     - Shift clock
     - Flops
     - Shift cycles
   * - 0 to 7
     - ``clk``
     - 2,647 to 2,648
     - 2,647 to 2,648
   * - 8
     - ``ev_clk``
     - 342
     - 342
   * - 9
     - ``tck``
     - 61
     - 60

Chain 9 shifts in one cycle fewer than it has flops, because its two
falling-edge flops (``tdo`` and ``tdo_enable``) sit side by side. The
lengths are those of the routed netlist in ``runs/scan_shift.rst``, which
was made before the freeze, so take the final figures from the scan report
of the delivered layout. A load of the longest chain takes about 106 us.

Capture is launch on capture, with two pulses at the functional periods and
``scan_en`` at 0. Change ``scan_en`` only in slow cycles: lower it after the
last shift pulse and give the first capture pulse one shift period (40 ns)
or more after that pulse, then raise it after the second capture pulse and
give the first shift pulse of the unload one shift period or more after
that. Drive ``scan_en``, like the other test inputs, between the rising edge
of ``clk`` at the pads and 16 ns (40% of the shift period) after it. It then
settles at every test-enable pin within the remaining 24 ns. The delivered
layout meets the whole window: changed at the edge, ``scan_en`` holds by at
least 0.380 ns at the fast corner, and changed 16 ns after it, it settles
with at least 17.811 ns to spare at the slow corner, at all 5,431 test-enable
pins of the top and the partitions' ``scan_en`` pins
(``runs/release_1_5_4_signoff.rst``).

In ``test_mode`` the reset synchronizers are bypassed, so each reset pad acts
directly on its flops, and the SRAMs are disabled. The SRAMs are covered by
the self-test, not by scan.

ECO provision
-------------

From release 1.3 both levels hold spare cells, so that a fault found after
the base layers are made can be fixed with new metal and via masks alone.
The plan gives the mix and its derivation (``doc/plan.rst``, Spare cells).
Each cluster holds six scan flops with reset (``sg13g2_sdfrbpq_1``), one
clock gate with test enable (``sg13g2_slgcp_1``), one each of
``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``,
``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1`` and
``sg13g2_inv_1``, six hold delay cells (``sg13g2_dlygate4sd3_1``), one
``sg13g2_buf_4`` and seven ``sg13g2_tielo`` that hold the inputs low. Every
placed logic cell lies within 200 um of a spare of every kind.

.. list-table::
   :header-rows: 1

   * - Region
     - Clusters
     - Flops
     - Clock gates
     - Gates
     - Delay cells
     - Buffers
   * - Each partition: lanes 0 to 3 and the scorer
     - 25
     - 150
     - 25
     - 175
     - 150
     - 25
   * - Top band: ingest, spine head, arbiter, tracking loop, symbol
       buffers, output link and frame builder
     - 24
     - 144
     - 24
     - 168
     - 144
     - 24
   * - Chip
     - 124
     - 744
     - 124
     - 868
     - 744
     - 124

A cluster is named ``spare_UNIT_cCOLUMNrROW``, after the unit with the most
cells in its tile and its place in the grid, and its cells
``spare_UNIT_cCOLUMNrROW_CELL_INDEX``. In the partition's layout, that of
release 1.3.2, the clusters are named after lane 0 (5), lane 1 (6), lane 2
(5), lane 3 (4) and the scorer (5). In the top's layout of release 1.5.4
they are named after the tracking loop (7), the arbiter (6), the ingest
(3), the BIST controller (3), the symbol buffers (2), the frame builder (1),
the seed table (1) and the spine head (1).

A change uses the spares as follows:

1. Synthesize the changed RTL and take the fan-in cone of each changed
   register, as ECO 1 did (``runs/ppmd_chip_eco1.rst``).
2. Map each gate of the cone onto a spare of the same function, or onto
   NAND, NOR and inverter spares, in the cluster nearest to its loads.
3. Take each used spare's inputs off its tie, connect them to the new
   nets, and list the spare, under its own name, in the change's settings
   file. A spare flop also takes its clock from the nearest leaf of the
   tree with room under the fanout limit of 8, its reset from the reset
   tree of its domain, its test enable from ``scan_en``, and its scan data
   from a chain neighbour, so that it joins that chain. Delay cells serve
   hold, and the buffer a net that the change takes over its fanout limit.
4. Route the changed nets incrementally and extract, and sign the result off
   with a ``[frozen]`` table that keeps the base layers.

Only Metal1 to Metal5, TopMetal1 and TopMetal2 and the vias between them
may change. The wells, implants, Activ, GatPoly and Cont stay as released,
fill cells included, so no cell is added, removed or moved. A function that
the spares cannot build within reach, or a change that needs more flops
than the clusters near it hold, needs new base layers.

ECO 2
-----

ECO 2 took the ``symbol`` setting into its range, as the interface
specification (Settings outside their ranges) gives it, as a metal-only
change on the top of release 1.3.2 (release 1.4). Its change is part of
``rtl/`` since release 1.5, whose new layouts leave every spare unused, so
the inventory under ECO provision holds for the current top. The plan
(``doc/plan.rst``, ECO 2) and the record (``runs/ppmd_chip_eco2.rst``) give
how the spares were used, and ``eco/README.rst`` the commit at which its
scripts run.

A board that wrote only settings inside the ranges sees no difference. A
board that wrote an M outside 2 to 16 or a G outside 1 to 15 gets the
symbols of the nearest setting inside the ranges.

Not yet verified
----------------

In release 1.5.4 both levels give SIGNOFF PASS in their release runs on a
clean clone, and the partition in its record run. The top's record run, on
the same layout with the bench before its last case, failed only the mutant
bar, which that case meets (``runs/release_1_5_4_signoff.rst``). These
remain outside those runs:

- Only seed 1 of each testbench run is signed off. ``make regress`` runs
  every run at seeds 1 to 128 or 256 on the RTL and passes
  (``runs/regress.rst``). It starts every register at zero. The seeds that
  failed on release 1.0 also run on the routed netlists with
  ``make gatesim-seeds``, from a zero and a random start of the kit's flops,
  but without delays.
- Only the default draw of mutants is held to its bar. Two more draws fall
  below it, mostly on survivors that the pads cannot show
  (``runs/bench_1_2_1.rst``).
- The four-state check clears every register behind the top's and the
  partitions' clock gates from an unknown start
  (``runs/four_state_gated_registers.rst``) and checks the TAP's reset
  release in ``tck`` edges (``runs/four_state_tap_release.rst``). It shows
  the link FIFO entries to be loaded before use for one sequence only, and
  leaves the SRAM contents and the synchronizers known.
- Scan capture and shift timing are covered by the sign-off timing modes,
  but the scan shift simulation has no delays.
- Metastability itself is not simulated; the crossing check judges only the
  structure of each synchronizer, and the probe runs let a synchronizer
  take a change one clock late.
- The reset bypass is a plain multiplexer, so ``test_mode`` must not change
  while the chip is out of reset (``runs/ppmd_chip_reset_bypass.rst``).

The status of each covering test is kept in the design review.
