Design plan
===========

The demodulator is one chip top, ``ppmd_chip``, which is the pad ring over
``ppmd_core``. The core holds four copies of one hardened hypothesis
partition, ``hyp_partition``. The top takes photon events from the event link,
stores them in the event FIFO and broadcasts each one to the partitions, which
fold it into 64 slot-rate hypotheses. At each dwell end the partitions score
their hypotheses. The top's lock arbiter picks the verified hypothesis and
hands it to the tracking loop, whose symbol decisions leave on the output
link. The process is IHP SG13G2, the core clock ``clk`` runs at 155 MHz
(6.45 ns), and the design holds 115,849 cells at its first synthesis, about
149,000 as placed, and 20 SRAMs of 256x32.

What is seen at the pads and partition ports is given in the interface
specification. This document gives the structure, floorplan, clocking and
budgets that the implementation follows, and what the layouts measured.

The RTL is frozen. Both levels have been taken through detailed routing to a
GDS. The partition passes every check of its sign-off run
(``build/signoff/hyp_partition/report.json``), whose verdict still fails
only because the run is not yet recorded. Each measured figure below names
the record in ``runs/`` or the sign-off report that gave it. The rest are derived from the kit's data or
marked as estimates. The top's layouts were made from the RTL before the
freeze, and its whole sign-off has not been run (see `Verification
status`_).

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Placed
     - Cells at first synthesis
     - Cells as routed
     - SRAMs
   * - Chip top
     - ``ppmd_chip`` over ``ppmd_core``
     - once
     - 22,533
     - about 34,600, without fill and pads
     - 4 (event FIFO, seed table, two symbol buffers)
   * - Hypothesis partition
     - ``hyp_partition``
     - 4 copies, upper pair R0, lower pair MX
     - 23,329 each
     - 28,697 each
     - ``LANES`` (4), one per lane

Synthesis figures are from ``runs/first_synthesis.rst``, and the frozen RTL's
top synthesizes to 22,970 cells (``runs/ppmd_chip_restart_fix.rst``). The
routed partition's count is from its sign-off report and the top's from
``runs/first_synthesis.rst``.

The partition is hardened once and placed as a hard macro. ``LANES`` in
``ppmd_pkg`` sets the lanes per partition (accepted 2 to 5) and is never
overridden at an instance. The first synthesis gave these chip totals:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Total cells
     - SRAMs
   * - 3
     - 96,311
     - 16
   * - 4
     - 115,849
     - 20
   * - 5
     - 136,024
     - 24

``LANES`` stays at 4, whose total is nearest to the requirements' 125,000
cells. Note that the requirements give that figure as placed, while here it
is met only at synthesis. The layout adds the clock trees (about 1,700
buffers in each partition), hold and port buffers and the top's reset trees,
so the chip holds about 149,000 cells as placed, 19% above the requirements'
figure.

Units
-----

The top's units sit in a horizontal band across the middle of the core, from
the event link on the west to the output link on the east.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``ppmd_link_rx``
     - ``ev_clk``
     - Assembles two 16-bit beats into a word and writes it into the link
       FIFO.
   * - ``ppmd_link_fifo``
     - ``ev_clk`` to ``clk``
     - Eight entries with Gray pointers.
   * - ``ppmd_event_fifo``
     - ``clk``
     - 256x32 SRAM with the gap register, the configuration reserve,
       whole-packet commit and roll-back, time-break markers and word sync.
   * - ``ppmd_spine_head``
     - ``clk``
     - Reads the FIFO, decodes configuration, holds the registers, counts
       dwells and broadcasts at most one event every 8 cycles.
   * - ``ppmd_spine_branch``
     - ``clk``, gated with its partition
     - One register stage per partition, beside that partition's pins.
   * - ``ppmd_seed_table``
     - ``clk``
     - 256x32 SRAM with 128 seeds, loads and replacements.
   * - ``ppmd_arbiter``
     - ``clk``
     - Candidate choice, verification, hand-over, dwell reports and status
       words.
   * - ``ppmd_power_control``
     - ``clk``, ungated
     - One ``clk_en`` register per partition.
   * - ``ppmd_tracking``
     - ``clk``
     - Second-order slot loop, symbol boundary and decisions.
   * - ``ppmd_symbol_buffers``
     - ``clk``
     - Two 256x32 SRAMs used as a ping-pong pair.
   * - ``ppmd_output_link``
     - ``clk`` and ``clk``/2
     - Frame builder, clock divider and port registers.
   * - ``ppmd_jtag_tap``
     - ``tck``
     - IDCODE, BYPASS, BIST control and BIST status.
   * - ``ppmd_bist_control``
     - ``clk``
     - Accepts a run, drives the top SRAMs' March C- engine and collects the
       partitions' results.

A partition contains the event input register, ``LANES`` lanes, the scorer
that the lanes share, a local BIST engine, the root clock gate
(``sg13g2_slgcp_1`` behind ``ppmd_clock_gate``) and a reset synchronizer on
the ungated clock. A lane holds four hypotheses (h0 to h3), each with a 32-bit
fold phase, rate and rate step. It has one pipelined 24x32 multiplier and its
own SRAM as the histogram bank.

Every SRAM is reached only through ``ppmd_sram``, every clock gate through
``ppmd_clock_gate`` and every synchronizer through ``ppmd_sync`` or
``ppmd_reset_sync``.

Lane schedule
-------------

SRAM word ``{pair, bin}`` holds bin ``bin`` of hypothesis 2 x ``pair`` in bits
15:0 and of hypothesis 2 x ``pair`` + 1 in bits 31:16. Every write is a whole
word. One event takes exactly 8 cycles of the lane's SRAM:

.. list-table::
   :header-rows: 1

   * - Cycle
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - SRAM
     - read h0
     - read h1
     - write h0
     - write h1
     - read h2
     - read h3
     - write h2
     - write h3

The SRAM samples the read of h0 at the edge that starts cycle 0. Its data is
registered at the SRAM's ``A_DOUT`` pins at the next edge, and the increment
runs from that register to the write data within cycle 1, so the write is
sampled at the start of cycle 2. A vetoed event advances every phase and
leaves the SRAM idle for its 8 cycles.

When h0 and h1 fall in the same bin, the read of h1 is sampled one edge before
the write of h0 and returns the old word. The write of h1 must then start from
the word that h0 wrote. That word is held in a register, and an address
compare selects it in place of the read data. This is the same-bin forwarding
path, and h2 with h3 use it in the same way. Reads and writes of the two pairs
never share a word, and every write of one event is sampled before the first
read of the next, so no other forwarding is needed. A bin cannot overflow
because a dwell has at most 65,535 events.

Event path latency
------------------

Every lane must receive each event within 5 cycles of the event FIFO's
read-data register, and in the same number of cycles for every lane, because
all hypotheses close a dwell on the same event. The plan uses 4 stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Place
     - Distance to the next stage (estimate)
   * - 1
     - spine head
     - band centre
     - about 0.8 mm
   * - 2
     - spine branch
     - band, beside the partition's pins
     - under 0.1 mm
   * - 3
     - partition input register
     - partition pin region
     - up to about 1.1 mm, to the north lanes
   * - 4
     - lane phase stage
     - in front of the lane's SRAM
     -

A buffered leg of about 1 mm takes well under half of the 6.45 ns period at
the slow corner, so no stage is critical. The fifth stage is kept in reserve
for a floorplan change, and if it is used it must be added for every lane. The
floorplan keeps every leg clear of the SRAMs. If a leg must still cross one,
it routes over it on Metal5 or TopMetal1, because the SRAMs block Metal1 to
Metal4.

Both levels meet setup on these legs as laid out. The partition's input
registers pass sign-off, and flat timing of the routed top with the routed
partitions leaves +0.035 ns of setup slack at the slow corner on its worst
path (``runs/ppmd_chip_signoff.rst``).

Dwell end and throughput
------------------------

The dwell-end pause P runs from the broadcast of a dwell's last event to the
broadcast of the first event of the next dwell. It has three parts:

.. math::

   P = 2 \cdot \mathrm{LANES} \cdot (127 + W) + 297 + R

The first term is the scorer's reads (128 + W - 1 for each pair of each
lane). The constant holds the 256 cycles in which every lane clears its SRAM,
the scorer parameter writes and the handshakes. R is the top's seed
replacement, which runs after the partitions are ready again.

The partition alone takes 2 x ``LANES`` x (127 + W) + 287 cycles from its
last event to ``evt_ready``, which a simulation of the partition RTL measured
at ``LANES`` 4 and 5 and at W from 1 to 16 (1,367 cycles at ``LANES`` = 4 and
W = 8). The top adds 10 cycles. The testbench's ``workload`` run (W = 8, no
replacement) sends dwell reports every 1,881.0 cycles at 64 events a dwell
and every 2,393.0 cycles at 128, which is 8 (N - 1) + 1,377. The seed
table needs about 2 cycles for each seed that it loads. After a start, seeds
0 to 63 load in 132 cycles (``runs/ppmd_chip_restart_fix.rst``), so R is at
most about 132 cycles.

.. list-table::
   :header-rows: 1

   * - W
     - Scoring
     - P, no replacement
     - P, 64 replacements
     - Events arriving in P at the full rate
   * - 1
     - 1,024
     - 1,321 (derived)
     - 1,453 (estimate)
     - 182
   * - 8
     - 1,080
     - 1,377 (``workload`` run)
     - 1,509 (estimate)
     - 189
   * - 16
     - 1,144
     - 1,441 (derived)
     - 1,573 (estimate)
     - 197

Events keep arriving during the pause and wait in the event FIFO. The FIFO
has 256 entries. An event is stored only while fewer than 240 are in use,
which leaves 16 entries for configuration packets and time-break markers. A
packet is at most 16 words, so a whole packet always fits even when the
event entries are full. The 240 event entries absorb one pause at the full
rate (197 events at worst) with 43 to spare.

Between dwell ends the lanes take one event every 8 cycles, which is also the
full rate, so they can never work off the events that arrived during a pause.
The mean rate over a dwell of N events, in events per clock cycle, must
therefore stay below

.. math::

   \frac{N}{8N + P}

or the backlog grows with every pause until the FIFO drops events. For
example, at ``dwell_events`` = 1,024 and W = 8, with 64 replacements, the
mean rate must stay below 1,024 / (8,192 + 1,509) = 0.106 events a cycle,
which is 16.4 million events a second, against 19.4 million between dwell
ends. At N = 65,535 the limit is 19.3 million.

The throughput figure is ``bench_event_interval_cycles``, the mean spacing of
events into the lanes between dwell ends with the FIFO never empty. It is
printed by the ``workload`` run, and its limit is 8.0. The run sends at the
full rate between dwell ends and leaves a link gap after each dwell's last
event. Because the event link is asynchronous, a sender cannot match one
event every 8 core cycles exactly, and it must send slightly faster to keep
the FIFO from running empty. The gap must then be at least P plus 8 cycles
for every event still waiting in the FIFO at the dwell end. The run asserts
that no event is dropped and no dwell is marked corrupt. It gives 8.000 on
the frozen RTL (design review, R7) and on the routed netlists of
``runs/power.rst``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Period in shift
     - Domain
   * - ``clk``
     - south pad
     - 6.45 ns
     - 40 ns
     - core, partitions, SRAMs, BIST
   * - ``ev_clk``
     - west pad, forwarded by the time-tagger
     - 10.0 ns
     - 40 ns
     - link receiver, write side of the link FIFO
   * - ``tck``
     - south pad
     - 100 ns
     - 40 ns
     - JTAG TAP
   * - ``out_clk``
     - generated, ``clk`` divided by 2, leaves on an east pad
     - 12.9 ns
     - 80 ns
     - output-link timing reference

The three source clocks are asynchronous to each other. Every crossing goes
through ``ppmd_sync`` or a Gray-pointer FIFO and is bound by a maximum delay
that ignores clock latency, with its hold check removed. No crossing is
covered by clock groups or a full false path.

.. list-table::
   :header-rows: 1

   * - Reset
     - Pad
     - Resets
   * - ``rst_n``
     - south
     - the core domain and the partitions, each of which synchronizes its own
       release on its ungated clock
   * - ``ev_rst_n``
     - west
     - the link receiver and the write side of the link FIFO
   * - ``trst_n``
     - south
     - the TAP

Each reset is asserted asynchronously and released synchronously in its own
domain. The link FIFO carries each side's reset into the other domain through
a synchronizer, where it blocks access as a level, and the synchronized
pointer is delayed two stages behind that level. The running
side then clears its own pointer synchronously, and the write side accepts no
beat while the read side is in reset. What each reset does at the ports is
given in the interface specification.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clock periods
     - Purpose
   * - ``func``
     - 0
     - 0
     - functional
     - mission operation
   * - ``shift``
     - 1
     - timed as an input
     - 40 ns on every clock
     - scan load and unload at 25 MHz
   * - ``capture``
     - 1
     - 0
     - functional
     - at-speed scan capture, launch on capture
   * - ``bist``
     - 0
     - 0
     - functional
     - memory BIST through the SRAMs' BIST ports

Capture is launch on capture, and ``scan_en`` changes only in slow cycles.
It falls after the last shift pulse, and the first of the two capture pulses
follows that pulse by one shift period or more. It rises after the second
capture pulse, and the first shift pulse of the unload follows by one shift
period or more. The capture mode therefore holds it at 0. The shift mode
times it as an input from its pad to every test-enable pin, which are the
``SCE`` pins of the scan flops and clock gates, at the top through the
partitions' timing views. The tester takes up to 40% of the 40 ns period
(16 ns) after the rising edge of ``clk`` at the pads, as for the other test
inputs, so ``scan_en`` has 24 ns to settle at every pin. The partition
counts 55% of the period outside, as for its other ports. At the top, three
``sg13g2_dlygate4sd3_1`` after the pad hold ``scan_en`` back for hold at the
pins nearest it, and a buffer tree at the kit's fanout of 8 takes it to the
5,445 test-enable pins: 780 buffers, leaves of ``sg13g2_buf_2`` and branches
of ``sg13g2_buf_4``, fed by an ``sg13g2_buf_16`` beside the delay cells that
the ECO adds. Left to the placement's repair, it had been chains of up to 27
``sg13g2_buf_1``, 938 buffers.

Clock tree
~~~~~~~~~~

The specification limits insertion from the ``clk`` pad to every sink,
across the hierarchy, to 5.9 ns, and skew to 0.7 ns. The partition's root gate
sits at its clock pin, so the partition's whole tree lies below the top's.
The top's tree is balanced against the latency that the partition's timing
views report, and the top's own sinks are balanced to the same total.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget
     - Measured at the slow corner
     - Record
   * - ``clk`` pad and top tree, to the four partition clock pins
     - 3.0 ns
     - about 1.4 ns, by difference
     -
   * - Partition root gate and tree
     - 2.9 ns
     - 1.60 ns
     - ``runs/hyp_partition_signoff.rst``
   * - Insertion across the hierarchy
     - 5.9 ns
     - 2.96 to 3.01 ns
     - ``runs/ppmd_chip_final.rst``, ``runs/ppmd_chip_signoff.rst``

The skew limit is divided into 0.4 ns inside the partition, 0.25 ns at the top
(between its own sinks and the partitions' pin arrival plus latency) and
0.05 ns for the difference between the partition's reported latency and its
extracted value in flat timing. Partition sign-off gives 0.116 ns of skew, and
flat timing of the routed top gives 0.30 to 0.39 ns across the hierarchy. At
the fast corner the insertion is 1.35 to 1.37 ns with 0.17 to 0.20 ns of
skew. These flat figures come from ``make clock-ppmd_chip`` on the layouts
named in the records.

Inside the partition each SRAM's clock leads its read registers, which
helps both the read path and the SRAM input hold below. The partition's
clock script takes the SRAM clock pins off the clock net before the tree is
built, so the tree builder cannot spend skew on the SRAM read paths. It then
hangs each SRAM on the finished tree through a buffer of its own, tapped one
level above the leaves that feed most of that SRAM's read registers
(``sram_clock_tap_levels``). The SRAM clock then leads by about one buffer
stage, 0.23 ns in the tree estimate, within the 0.25 ns that the budget
allows (``runs/hyp_partition_clock_tree.rst``).

The top's tree estimates clock wires at Metal4's resistance and 1.5 times
its capacitance per micron (``clock_wire_rc``), which is the ratio that
extraction gave the routed clock nets. With the layer's own figure the top's
deep leaves came out 0.35 ns later than the partitions' registers after
routing, and the skew limit was missed (``runs/ppmd_chip_routing.rst``).

Release 1.2 aims at 0.30 ns of skew across the hierarchy at the slow corner.
The tree builder had spent skew on purpose on the top's data paths, which
left the top's registers about 0.2 ns behind the partitions' and bought hold
cells at every partition output. The top's tree now spends none
(``-useful_skew 0``) and aims at 0.15 ns. After routing, the top's registers
still came about 0.2 ns after the partitions' at the slow corner and 0.08 ns
at the fast corner, more than the builder foresaw from the partitions' timing
views. One ``sg13g2_buf_4`` ahead of each partition's clock pin, inserted
after the tree and kept out of repairs, moves the partitions' registers into
the top's range. On one placement of the gated RTL the flat skew at the slow
corner was:

.. list-table::
   :header-rows: 1

   * - Buffers ahead of each partition's clock pin
     - Partition registers (ns)
     - Top registers (ns)
     - Skew across the hierarchy (ns)
   * - None
     - 2.657 to 2.818
     - 2.860 to 3.036
     - 0.378
   * - One ``sg13g2_buf_4``
     - 2.928 to 3.089
     - 2.892 to 3.052
     - 0.196
   * - One ``sg13g2_buf_8``
     - 2.812 to 2.977
     - 2.893 to 3.084
     - 0.272
   * - Two ``sg13g2_buf_4``
     - 3.044 to 3.227
     - 2.875 to 3.054
     - 0.352

The top's memory test engine captures the read data of the top's four
SRAMs, whose access takes 5.50 ns of the 6.45 ns period at the slow corner.
Where the tree clocks those SRAMs well after the engine's registers, buffers
ahead of the engine's clock gate, inserted after the tree and kept out of
repairs, move the engine towards them (``engine_clock_buffers``). The tree
of release 1.5.4 clocks the engine's registers with the SRAMs, and one
``sg13g2_buf_4`` made them the latest sinks, 0.341 ns after the earliest
partition sink. The top therefore has none: its skew across the hierarchy
is 0.199 ns, and the SRAM reads keep +0.118 ns of setup at sign-off
(``runs/release_1_5_4_signoff.rst``).

The top's tree drives its leaves with ``sg13g2_buf_4``
(``-sink_clustering_buffer``). A leaf holds at most eight register clock
pins within 120 um, which that cell drives with slews under 0.1 ns. Left to
pick the cell, the tree builder drove a third of the leaves with
``sg13g2_buf_16`` on the top's netlist of release 1.3.1, and the top's idle
clock power rose by 0.7 mW. With the leaf cell named, release 1.3.2 has
idle cell power of 12.4% of full load at the typical corner, and a flat skew
of 0.244 ns at the slow corner (0.153 ns in 1.3.1), inside the 0.30 ns
that it aims at (``runs/release_1_3_2_signoff.rst``).

Timing budgets
--------------

The derivations in this section use the kit's Liberty files at the slow
corner (1.08 V, 125 C) with 0.2 ns setup uncertainty, 0.05 ns hold
uncertainty and 5% derate, unless marked as estimates. The SRAM's fast view is
characterized at -55 C and is used for the fast corner (1.32 V, -40 C)
because the kit has no closer one. The layouts measured:

.. list-table::
   :header-rows: 1

   * - Level and run
     - Setup WNS, slow
     - Hold WNS
     - Record
   * - Partition, sign-off, every mode
     - +0.283 ns
     - +0.091 ns (fast)
     - ``runs/hyp_partition_signoff.rst``
   * - Chip, flat timing, functional mode
     - +0.035 ns
     - -0.664 ns (slow), -0.300 ns (fast), on one path
     - ``runs/ppmd_chip_signoff.rst``
   * - Top, sign-off timing group, capture mode
     - -7.998 ns
     - -2.177 ns
     - ``runs/ppmd_chip_signoff.rst``
   * - Chip, sign-off, every mode, release 1.2
     - +0.237 ns
     - +0.056 ns (fast)
     - ``runs/release_1_2_signoff.rst``
   * - Chip, flat timing, functional mode, release 1.2
     - +0.065 ns
     - +0.051 ns (fast)
     - ``runs/release_1_2_signoff.rst``

The first three rows are early layouts. In them the functional hold miss was
the output link's clock divider, which the scan stitch placed in front of
``out_valid``, so one net drove both the flop's scan input and, through the
clock multiplexer, its clock. It was closed before release 1.0. The capture
misses came from ``scan_en``, which the capture mode of those layouts timed
as an input that falls at speed just before the capture pulses. Under
launch on capture it changes only in slow cycles, so the capture mode holds it at 0
and the shift mode bounds it to the shift period, as described under Clocks,
resets and modes.

SRAM read
~~~~~~~~~

Clock to ``A_DOUT`` is 5.13 to 5.43 ns across the Liberty table, and
5.43 ns derated by 5% is 5.70 ns. The read-data register's setup
(``sg13g2_sdfrbp_1``, with the SRAM's sharp output edge) is about 0.3 ns.
Against 6.45 - 0.2 = 6.25 ns this leaves 0.25 ns at the corner of the table
and about 0.5 ns at the real load of one flop pin. Nothing but that register
may follow ``A_DOUT``, and it must sit at the pins. The early SRAM clock adds
to this slack. With the SRAM clock 0.5 ns early, the read path had 0.94 ns of
slack, against 0.44 ns with the tree balanced
(``runs/hyp_partition_clock_tree.rst``).

SRAM input hold
~~~~~~~~~~~~~~~

The SRAM's address and data hold is about 0.9 ns at the slow corner and
0.36 ns at the fast corner, at ordinary slews. A launching flop gives about
0.41 ns (slow) and 0.19 ns (fast) of clock to output. Hold repair must
therefore add about 0.55 ns at the slow corner, which is unusual because the
slow corner binds. One ``sg13g2_dlygate4sd3_1`` (0.71 ns slow, 0.32 ns fast)
on each input is enough. Each SRAM has about 86 such inputs on its functional
and BIST ports, which is about 5,600 um2 of delay cells in a partition. The
routed partition holds 496 hold cells of 5,320 um2 in all
(``runs/hyp_partition_clock_gates.rst``).

Multiplier
~~~~~~~~~~

The 24x32 product is pipelined in registers. It is never a multicycle path.

Output link
~~~~~~~~~~~

The specification holds ``out_*`` to an output delay of 0.0 to 6.0 ns against
``out_clk`` at its pad, with a 5 pF board load. The port registers are clocked
by the divided clock and launch on the edge where ``out_clk`` rises at the
pad. The receiver captures on the next rising edge, 12.9 ns later. Data and
``out_clk`` leave through the same pad type (``sg13g2_IOPadOut16mA``, about
3.4 ns into 5 pF at the slow corner), so the pad delays cancel but for their
derate. Measured from the divider's output (estimates):

.. list-table::
   :header-rows: 1

   * - Path
     - Delay
   * - ``out_clk`` at its pad (buffer, wire, pad)
     - about 3.9 ns
   * - Data at its pad (divided-clock tree, clock to output, wire, pad)
     - about 4.6 ns
   * - Setup slack, 3.9 x 0.95 + 12.9 - 6.0 - 0.2 - 4.6 x 1.05
     - about +5.6 ns
   * - Hold slack, 4.6 x 0.95 - 3.9 x 1.05 - 0.05
     - about +0.2 ns

Hold at the receiver is the side to watch. The data path must keep at least
the extra delay of the port registers' tree and clock to output over the
``out_clk`` path, and the router's hold repair adds delay where it does not.
Launching from ``clk`` every second cycle was rejected because such a path is
timed against every ``clk`` edge and fails setup by about 0.15 ns. The byte
stream is built in the ``clk`` domain and reaches the port registers by a
plain register-to-register path of one ``clk`` period. No multicycle path is
used.

In ``test_mode`` the port registers are clocked from ``clk`` through
``ppmd_clock_mux`` so that they shift once per clock with the rest of their
chain.

In the routed top the divided clock reaches the port registers 4.63 ns after
the ``clk`` pad at the slow corner, with 0.013 ns of skew among them, and the
output delays are met in the functional mode
(``build/sig_chip_timing2``).

Event link
~~~~~~~~~~

The specification holds ``ev_*`` to an input delay of 0.0 to 4.5 ns against
``ev_clk`` at its pad. Data that changes 4.5 ns after an edge at the pad
has 10 - 4.5 = 5.5 ns, plus the ``ev_clk`` insertion, to reach its capture
flop. That leaves more than 2 ns at the slow corner, even through the pad's
slow falling edge (up to 2.6 ns). With 0.0 ns of input hold, every
nanosecond of ``ev_clk`` insertion must be matched by delay on all 18 data
inputs, so the ``ev_clk`` tree is kept short, next to the west pads. In the
routed top ``ev_clk`` reaches the receiver's port registers 2.05 ns after
its pad at the slow corner (0.89 ns fast), pad included, and the input hold
is met at every corner (``build/sig_chip_timing2``).

Clock enable
~~~~~~~~~~~~

``clk_en`` runs from a register on the ungated clock straight to the
partition's root gate and is timed as a clock-gating check. The launch sees
the full balanced insertion (about 3.0 ns) and the capture only the arrival
at the partition's clock pin (about 1.4 ns), so the check loses about 1.6 ns
of the period. The slack is then about 3.2 ns (estimate from the measured
latencies), provided that the register sits beside the partition's pins with
its spine branch.

Repair margins
~~~~~~~~~~~~~~

The top repairs setup and hold on estimated parasitics at the clock tree and
at the global route, and again on the extracted routed layout in its ECO
stage. A margin at the global route must cover what a path loses between
that estimate and extraction, and no more, because every picosecond beyond
it is paid in buffers. You measure the loss endpoint by endpoint with
``make drift-ppmd_chip``, which times the global route, the routed layout and
the final layout one corner a session in the functional mode and compares
them by path class.

On the release 1.1 layout the top's signal nets had 1.76 times the estimated
wire capacitance after extraction (197 pF estimated, 346 pF extracted), and
0.89 times the resistance. The estimate took the layers' figures from the
technology LEF, which leave out coupling to neighbouring wires, and applied
no corner scale, while sign-off reads the slow corner at 1.12 times the
nominal capacitance. Setup at the slow corner then lost, from the global
route to the routed layout:

.. list-table::
   :header-rows: 1

   * - Path class
     - Endpoints
     - Worst at global route (ns)
     - Worst routed (ns)
     - Loss, 95% (ns)
     - Loss, largest (ns)
   * - Tracking multiplier
     - 377
     - +0.646
     - -0.156
     - 0.796
     - 0.899
   * - Other tracking loop
     - 1,042
     - +0.603
     - +0.153
     - 0.833
     - 0.942
   * - SRAM read
     - 256
     - +0.220
     - -0.200
     - 0.065
     - 0.453
   * - Other top register paths
     - 2,796
     - +0.918
     - +0.094
     - 0.746
     - 1.002
   * - All classes
     - 16,433
     - +0.220
     - -0.200
     - 0.678
     - 1.002

No margin below about 0.9 ns would have covered that loss, and the 0.3 ns
margin of release 1.1 did not: the ECO stage added 498 setup buffers, 293 of
them in the tracking multiplier. The estimate had to be corrected rather than
the margin raised. The multiplier is placed compactly (about 210 by 100 um)
beside its operand registers, so its placement was not the cause. Its wide
operand nets, each into 32 partial products, lose most because the loss grows
with wire load.

The flow now scales each routing layer's LEF figures before every estimate
(``layer_rc_scale`` and ``set_wire_estimates``): resistance by 0.89 and
capacitance by 1.5 and by the corner's own scale (1.12 slow, 0.88 fast). The
factor of 1.5 rather than 1.76 keeps the paths near the clock unbiased. On
the folded RTL (``make final-ppmd_chip`` at commit 906d692), setup at the
slow corner from the global route to the routed layout was:

.. list-table::
   :header-rows: 1

   * - Path class
     - Endpoints
     - Worst at global route (ns)
     - Worst routed (ns)
     - Loss, 95% (ns)
     - Loss, largest (ns)
   * - Tracking multiplier
     - 377
     - +0.318
     - +0.430
     - 0.042
     - 0.103
   * - SRAM read
     - 256
     - +0.141
     - +0.156
     - 0.020
     - 0.038
   * - Other top register paths
     - 2,802
     - +0.532
     - +0.690
     - 0.104
     - 0.336
   * - All classes
     - 16,449
     - +0.141
     - +0.156
     - 0.081
     - 0.403
   * - Endpoints within 0.5 ns of the clock
     - 284
     - +0.141
     - +0.156
     - 0.019
     - 0.038

The largest losses now fall on paths with over 0.5 ns in hand. The global
route therefore repairs setup to 0.05 ns, which covers the 0.038 ns that a
path near the clock lost. The ECO keeps its 0.06 ns, because the routes that
it changes come out up to 0.06 ns slower than its own estimate.

Hold at the fast corner moves little between the two stages. On release 1.1
the largest loss was 0.046 ns (scan data inputs), and on the run above the
95th percentile was 0.019 ns. The clock tree and the global route repair hold
to 0.05 ns, and the ECO repairs it to 0.02 ns on the extracted layout, where
its own changes moved hold by a few picoseconds. The ECO then pads each end
that stays below 0.06 ns at the fast corner with one buffer at its pin, so
that flat hold meets its goal of +0.05 ns; a repair margin of 0.06 ns at both
corners padded 488 ends, most of them at the slow corner. Release 1.1 repaired hold
to 0.1 ns in every stage with no reason written.

The setup repair after the clock tree keeps no margin of its own. Left
without one, the router's repair aims past zero on placement estimates, by
about 1 to 1.5% of the period. On the release 1.5 RTL the worst end after the
tree, the seed table's SRAM read into the memory test's capture register, had
+0.056 ns, and the repair resized and buffered paths that met: 2,531 buffers,
and 32,808 placed cells in the final layout against 30,390 in release 1.4.
The tree stage now leaves ends that miss by up to 0.07 ns to the global
route, which repairs them to its measured margin. On the same placement the
final layout of release 1.5.1 has 30,730 placed cells, and its sign-off
reads +0.108 ns of setup and +0.057 ns of hold
(``runs/release_1_5_1_signoff.rst``). Where an end misses by more, the top's
repair after the tree changes only cells of failing paths, a few at a time,
each timed (``tools/README.rst``, Layout settings). On the RTL of release
1.5.4 one clock gate's enable in the symbol logic missed by 0.765 ns after
the tree, and the full repair buffered 3,228 nets of paths that met, for
32,407 placed cells.

The partition scales its wire estimates by the same factors from release
1.3 on, because its scorer-to-lane paths read 0.65 ns better at the global
route than after extraction. It scales them only from the global route on
(``layer_rc_scale_from_groute``), and places and builds its tree on the
layers' own figures, as release 1.2.1 did. Scaled from placement on, the
placement repairs took 4,389 buffers where 3,600 serve, and the tree took 53
of the largest clock buffers where 16 serve. The partition then drew 39.87 mW
under the virus workload instead of 39.15 mW, which took the top's static
drop over its release goal (``runs/release_1_3_1_signoff.rst``). From
release 1.3.1 a leaf of the partition's tree may also span 120 um, as at the
top (``Clock tree``), which takes 1,563 buffers where 60 um leaves took
1,685, and the partition draws 38.84 mW. The partition repairs setup to 0.1 ns at the global route and to 0.15 ns in its
ECO, and hold to 0.05 ns before the ECO and to 0.1 ns in it. Its SRAM
enables came out of an ECO at 0.05 ns with +0.08 ns by its own timing and
+0.079 ns at sign-off, under the release goal of +0.08 ns.

Cells placed by the flow
~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.1 the top placed 33,429 cells, as sign-off counts them, from
22,877 cells of synthesis. The largest share was 5,474 setup buffers, of
which about 5,300 stood before the clock tree was built. They came from the
placer's timing mode, which buffers and sizes the netlist as it spreads it
and keeps those changes once the density overflow falls below a limit. The
repairs after placement then found almost nothing left to do. The top now
sets ``place_keep_buffers`` to 0, so the placer leaves the netlist alone and
the repairs after it buffer only what the placed cells need. The partition
does not set it, and its layout is unchanged. ``runs/ppmd_chip_area.rst``
gives the cells by class for each run that decided a setting.

Floorplan
---------

The core is square, with two partitions above and two below a horizontal band
that spans the full core width. The band holds the ingest at the west end, the
spine head, seed table, arbiter, TAP and BIST controller in the centre, and
the tracking loop, symbol buffers and output link at the east end. The
partitions' pin edges face the band. The figures in the drawing are those of
the routed top (``runs/ppmd_chip_final.rst``).

::

                                north pads (28)
          +------------------------------------------------------------+
          | ring, 40 um margin                                         |
          |  +------------------------+    +------------------------+  |
          |  | SRAM 2          SRAM 3 |    | SRAM 2          SRAM 3 |  |
          |  |    partition 0 (R0)    |29.8|    partition 1 (R0)    |  |
          |  | SRAM 0   pins   SRAM 1 | um | SRAM 0   pins   SRAM 1 |  |
          |  +------------------------+    +------------------------+  |
      W   |  event FIFO,    spine head, seed     tracking, symbol      |   E
     pads |  link rx        table, arbiter,      buffers, output link  |  pads
     (24) |                 TAP, BIST                                  |  (15)
          |                       band, 489.2 um                       |
          |  +------------------------+    +------------------------+  |
          |  | SRAM 0   pins   SRAM 1 |    | SRAM 0   pins   SRAM 1 |  |
          |  |    partition 2 (MX)    |    |    partition 3 (MX)    |  |
          |  | SRAM 2          SRAM 3 |    | SRAM 2          SRAM 3 |  |
          |  +------------------------+    +------------------------+  |
          +------------------------------------------------------------+
                                south pads (13)

Partition outline
~~~~~~~~~~~~~~~~~

The partition is sized at 62% utilization of its routed area, SRAMs included,
with every flop counted at the area of its scan twin. The floorplan script
takes the cell area S (standard cells with scan twins) and the SRAM area M
from the synthesized netlist and adds the growth from the scan netlist to the
routed layout, which was 8.4% in the run before the outline was set
(``area_growth`` = 1.08). Because the core is square with two partitions side
by side over two more, 2W + channel = 2H + band, so
W = H + (band - channel) / 2. With the planned band of 460 um and channel of
30 um:

.. math::

   A = \frac{(S + \mathrm{LANES} \cdot M) \cdot 1.08}{0.62}, \qquad
   d = \frac{460 - 30}{2} = 215, \qquad
   H = \frac{\sqrt{d^2 + 4A} - d}{2}, \qquad
   W = \frac{A}{H}

H is rounded up to whole rows (3.78 um) and W to whole sites (0.48 um). The
die adds 2.4 um on the west and east and 3.78 um on the north and south, so
that the rails stay one row off the die edge, where the supply via stacks
would otherwise short to the pins. For the frozen RTL
(``runs/hyp_partition_clock_gates.rst``):

.. list-table::
   :header-rows: 1

   * - Item
     - Basis
     - Size
   * - Cells with scan twins
     - synthesized netlist, 23,329 cells
     - 455,340 um2
   * - SRAMs
     - 4 at 49,490 um2 (416.64 x 118.78 um)
     - 197,950 um2
   * - Netlist area
     - S + 4M, as the floorplan script reports it
     - 653,292 um2
   * - Routed allowance
     - x 1.08
     - 705,556 um2
   * - Core at 62%
     - H and W above
     - 1,176.48 x 967.68 um (1.14 mm2)
   * - Die
     - core and rail margins
     - 1,181.28 x 975.24 um
   * - Routed area, utilization
     - partition sign-off
     - 709,863 um2, 62.35%

The routed layout grew by 8.7% over the netlist, slightly more than the
allowance, which puts the utilization 0.35 points above its target.
Sign-off holds it to 62% +/- 3%.

Inside the partition the SRAMs sit at the four corners, never rotated. The
north pair is R0 and the south pair MX, so every SRAM's pin edge faces the
partition's horizontal centre line. Each SRAM keeps a 40 um halo on its logic
sides. Each lane's logic lies in front of its own SRAM's pins, and the scorer
fills the middle. The pins lie in the middle of the south edge, between the
two south SRAMs, where 1,176.48 - 2 x 416.64 = 343.2 um are free. Less 10 um
of clearance beside each SRAM, the 179 signal pins take part of the
remaining 323 um, on Metal2 and Metal4 at least two tracks apart.

Band and core
~~~~~~~~~~~~~

The top's floorplan script derives the core from the partition's outline.
Two partitions side by side, the channel and the 40 um margins set the core
side, which is rounded up to 30.24 um, the common step of the site and row
grids. The band takes the height that is left between the two rows of
partitions. The east pair is rounded down to the site grid so that the
channel never exceeds 30 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Size
   * - Core side
     - 2 x (1,181.28 + 40) + 30 = 2,472.56, rounded up
     - 2,479.68 um, 6.15 mm2
   * - Band
     - 2,479.68 - 2 x (975.24 + 20)
     - 489.2 um
   * - Channel
     - east pair rounded down to the site grid
     - 29.76 um
   * - Core offset
     - 140 pad offset + 180 pad + 60 to the core, rounded up
     - 393.12 um
   * - Die
     - 2,479.68 + 2 x 393.12
     - 3,265.92 um, 10.67 mm2

The core is 18% larger than the requirements' estimate of 5.2 mm2. The
difference comes from the area of the scan flops, the routed allowance and
the band, channel and margins that the square core needs. The east and west
margins between partitions and core edge are 40 um and hold the pad signals.
The north and south margins are 20 um, because they carry only pad nets, and
placement blockages keep every cell out of the margins and channels
(``runs/ppmd_chip_frozen_rtl.rst``), so the band takes the 40 um they give
up.
Clock, reset and JTAG reach the band through the channel between the lower
partitions, and the scan ports of the north side through the channel between
the upper ones.

The top's SRAMs face their pins into the band. The event FIFO sits at the
west end, the symbol buffers at the east end and the seed table in the
centre, over the mouth of the lower channel. A row gap of 22.68 um below the
seed table lets the clock, reset and JTAG signals turn along the band. Flush
with either band edge the SRAM closed a channel mouth to all but Metal5 and
TopMetal1, and global routing overflowed there
(``runs/ppmd_chip_routing.rst``). The routed top has a design area of
5,470,176 um2, 89% of the core with the partitions and SRAMs
(``runs/ppmd_chip_signoff.rst``).

Pads
~~~~

Pads are 80 x 180 um and corners 180 x 180 um. The pad row starts 140 um
inside the die edge, which leaves room for the bond pads and the seal ring.
Pads stand at a 90 um pitch, because some supply pads break the kit's rules
where they abut another pad and at least one filler must stay between pads.
Each side has 3,265.92 - 2 x 320 = 2,625.92 um between its corners, which
holds 29 pads.

.. list-table::
   :header-rows: 1

   * - Side
     - Signal pads
     - Supply pads
     - Pads
     - Length used
   * - North
     - ``test_mode``, ``scan_en``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - 2 VDD, 2 VSS, IOVDD, IOVSS
     - 28
     - 2,520 um
   * - West
     - ``ev_clk`` (at band height), ``ev_rst_n``, ``ev_valid``, ``ev_sow``,
       ``ev_data[15:0]``
     - VDD, VSS, IOVDD, IOVSS
     - 24
     - 2,160 um
   * - East
     - ``out_clk``, ``out_valid``, ``out_sof``, ``out_data[7:0]``
     - VDD, VSS, IOVDD, IOVSS
     - 15
     - 1,350 um
   * - South
     - ``clk``, ``rst_n``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``,
       near the centre
     - 2 VDD, 2 VSS, IOVDD, IOVSS
     - 13
     - 1,170 um

The north side is nearly full. On the north and south sides one VDD and VSS
pair sits beside the centre channel and the other pair at a core corner
(north-west on the north side, south-east on the south side), because there
the top owns the vertical TopMetal1. The west and east pad groups are
centred on the band, so ``ev_clk``, ``out_clk`` and those sides' supply pads
sit at band height.

The kit's I/O library has no bond-pad cell. Each port is drawn as a TopMetal2
stub that overlaps its pad's pin strip and reaches 10 um past it towards the
die edge (``port_stub_depth``), where the bond pad is to join. The stub is
under 35 um long, so it needs no slits. A port drawn exactly on the strip
lies inside the pad's own pin, which the sign-off extraction refuses
(``runs/ppmd_chip_signoff.rst``). The GDS holds no bond pads and no seal
ring yet.

Power grid
----------

Partitions route Metal1 to Metal5, and the top routes to TopMetal1. The grids
as built (``flow/hyp_partition/pdn.tcl``, ``flow/ppmd_chip/pdn.tcl``):

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Direction
     - Width
     - Pitch per rail pair
   * - Partition
     - Metal1 rails
     - horizontal
     - 0.44 um
     - every row
   * - Partition
     - Metal5 straps
     - horizontal
     - 2.2 um
     - 37.8 um (10 rows)
   * - Partition, over each SRAM
     - Metal5 straps, crossing the SRAM's Metal4 supply pins
     - horizontal
     - 2.2 um
     - 18.9 um
   * - Partition
     - TopMetal1 straps, which are the partition's supply pins
     - vertical
     - 6.0 um
     - 56 um
   * - Top
     - TopMetal1 straps, in the band, channels and margins
     - vertical
     - 10 um
     - 50 um, one pair in the centre channel
   * - Top
     - TopMetal2 straps over the whole core
     - horizontal
     - 10 um
     - 50 um
   * - Top, over each band SRAM
     - Metal5 straps, crossing the SRAM's Metal4 supply pins
     - horizontal
     - 2.2 um
     - 37.8 um, none within 8 um of an SRAM edge
   * - Top
     - core ring, TopMetal1 and TopMetal2, joined to the pads
     - around the core
     - 15 um
     -

Over a partition the top owns only the horizontal TopMetal2. It reaches the
partition by vias onto the partition's TopMetal1 pins, so the current reaches
the partition's cells only through its own TopMetal1 straps. A TopMetal2 VDD
strap lies on the band's centre line, so the R0 and MX copies see the same
crossings relative to their pin edges.

The Metal5 straps over the band SRAMs are half as dense as over the
partition's SRAMs. Over an SRAM the band's traffic has only Metal5 across
and TopMetal1 up, and a strap every 9.45 um cut Metal5 into lanes too
narrow for two wires to change places. A strap on an SRAM's edge also
blocked the turn into the band, and the router left 12 Metal5 shorts there
(``runs/ppmd_chip_final.rst``). At one strap every 18.9 um, none within 8 um
of an edge, a VDD strap still lands on the VDD pins and two on the VDDARRAY
pins in both orientations. The top's grid script also removes every Metal1
to TopMetal1 rail stack that ends in a single TopVia1 cut, which the router
reports as a cut violation. The rail still reaches the grid through its other
straps.

Power at full load
~~~~~~~~~~~~~~~~~~

The grid was sized from an estimate of 144 mW of standard cells and 100 mW of
SRAMs at full load. The ``workload`` run on the routed netlists measured about
half of that (``runs/power.rst``), at the typical corner (1.20 V, 25 C):

.. list-table::
   :header-rows: 1

   * - Part
     - Standard cells
     - SRAMs
     - Pads
     - Current at 1.25 times this power, 1.2 V
   * - One partition
     - 17.81 mW
     - 8.97 mW
     - 0
     - 28 mA
   * - Top
     - 18.93 mW
     - 1.18 mW
     - 8.06 mW
     - 21 mA, pads apart
   * - Chip
     - 90.17 mW
     - 37.05 mW
     - 8.06 mW
     - 133 mA, pads apart

At the slow corner the standard cells draw 72.9 mW. The top's layout in that
measurement predates the idle-power RTL change, which lowers the top's clock
power under load as well (see `Power workloads`_).

Current budget
~~~~~~~~~~~~~~

The current densities are the kit's technology LEF averages (TopMetal1
15 mA/um, TopMetal2 16 mA/um, Metal5 2 mA/um). The kit gives no current rating
for its supply pads, so the pad figure is a planning value. The measured
column scales the sizing estimate by the measured power.

.. list-table::
   :header-rows: 1

   * - Item
     - At 1.25 x estimated power
     - At 1.25 x measured power
     - Capacity
   * - Core supply pad, 6 a rail
     - 43 mA average, budget 60 mA
     - 22 mA average
     - core-side pin 65 um wide on TopMetal2, about 1 A
   * - Core ring side, 15 um
     - at most one pad's current
     - at most one pad's current
     - 225 mA
   * - Top TopMetal2 strap, 10 um
     - about 2.7 mA
     - about 1.4 mA
     - 160 mA
   * - Partition TopMetal1 strap, 6 um
     - about 2.7 mA for its own column
     - about 1.4 mA
     - 90 mA
   * - Partition Metal5 strap over an SRAM, 2.2 um
     - about 1 mA
     - about 0.4 mA
     - 4.4 mA

IR drop
~~~~~~~

The specification allows 2% static drop per rail at 1.25 times virus power.
The drops of the two levels add, so each level gets 1%, and because static
drop scales with current this is 0.8% at the workload's own power (9.6 mV).

The partition's drop is computed with its sources only where the top's
TopMetal2 straps cross its TopMetal1 pins, so its share includes the lateral
drop along its own TopMetal1. In the flat layout the partitions' TopMetal1
straps also carry current from the north and south pads toward the band,
which neither level's own analysis contains. The sum of both levels is
therefore checked once on the flat layout, and that check is binding.

Two measurements exist, both of the partition alone. The first, before
repair, used a vectorless estimate of 79.0 mW at the typical corner, about
three times the partition's 26.8 mW under the virus workload, and placed the
sources at a 100 um strap pitch, which takes every second crossing of the
real 50 um grid (``runs/hyp_partition_ir.rst``). Both make it pessimistic.
The partition's sign-off then measured the drop under the workload's own
activity (23.8 mW), but with ideal supplies over the whole length of its
TopMetal1 pins, so the lateral drop along those pins is not counted there.

.. list-table::
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Limit
     - Source
   * - Partition, vectorless, sources at strap crossings
     - 1.03 mV (0.09%)
     - 1.33 mV (0.11%)
     - 9.6 mV (0.8%)
     - ``runs/hyp_partition_ir.rst``
   * - Partition, workload, sources on the whole pins
     - 0.29 mV (0.02%)
     - 0.28 mV (0.02%)
     - 9.6 mV (0.8%)
     - partition sign-off report
   * - Top, spreading from the pads
     - about 6 mV (0.5%) at 1.25 times the estimated power
     -
     - 9.6 mV (0.8%)
     - estimate

The top's estimate takes each pad's 43 mA spreading from a 70 um pin into a
mesh whose sheet resistance is about 0.07 ohm per square along TopMetal2 and
0.2 along the partitions' TopMetal1 (about 0.12 combined). The spreading drop
out to about 1 mm, (0.12 x 43 mA / pi) x ln(1,000 / 35), is about 5.5 mV,
and the load along the straps adds little to it. At the measured power it
halves.

Drop is expected to peak at the lanes beside the SRAM pin edges and under the
large gated clock branches. In the partition's map it peaks in the lane rows
midway between strap rows and in the pin area between the south SRAMs. Hot
spots are cleared with added straps and vias and by spreading clock buffers,
with no loss of slack.

Test
----

Full scan covers every flop. Flops are swapped to their scan twins
(``sg13g2_sdfrbp`` and ``sg13g2_sdfrbpq``) after the floorplan, and the
chains are stitched by location after a first global placement. Every clock
gate, inferred or instantiated, takes its test enable from ``scan_en``, and
the floorplan step joins the ``SCE`` pins that synthesis tied low (698 in the
partition). In ``test_mode`` the reset synchronizers are bypassed and the
SRAMs are disabled. The scan ports stand in the RTL. Each of ``scan_in[0]``
to ``scan_in[7]`` enters one partition chain, whose ``scan_out`` the RTL
passes to the matching scan output, and the flow adds the top's own flops
between the partition chain and the pad. The RTL ties ``scan_out[8]`` and
``scan_out[9]`` low. Every partition input is then the same in the RTL, the
synthesized netlist and the routed netlist, so equivalence checks compare
the partitions' pins without exceptions.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Contents
     - Flops
   * - Partition chains 0 and 1
     - ``clk``, gated
     - half of the partition's flops each
     - 2,059
   * - Top chains 0 to 7
     - ``clk``
     - one partition chain, then a top segment of 588 or 589 flops
     - 2,647 to 2,648
   * - Top chain 8
     - ``ev_clk``
     - link receiver and the link FIFO's write side
     - 342
   * - Top chain 9
     - ``tck``
     - TAP
     - 61

No chain changes clock or ends on a synchronizer's first stage, and
``scan_en`` is buffered as a tree. The scan shift simulation passed a
pattern through every chain of the routed netlists (``runs/scan_shift.rst``).
Chain 9 shifts in 60 cycles, because its two falling-edge flops (``tdo`` and
``tdo_enable``) sit side by side. A load of the longest chain takes about
106 us at 25 MHz. The top's chain lengths are those of its netlist before
the idle-power change and the freeze, so its segments will move by a few
flops in the next layout.

Spare cells
-----------

Both levels carry spare cells so that a change found after the base layers
are made can be wired in with new metal and via masks alone. The spares
serve functional fixes, such as ECO 1 of release 1.1, and timing fixes, such
as hold delay cells or a fanout buffer. No spare is connected to a
functional net until such a change wires it in.

Mix
~~~

The cluster is sized from the changes that this design has needed. ECO 1
(``runs/ppmd_chip_eco1.rst``) took five flops with reset, one clock gate,
six gates, five hold delay cells and one buffer, all in one region of the
band. The idle-power gates of release 1.2 took clock gates and their load
logic, which are small AND, OR and multiplexer functions. Each cluster
holds the cells below, so that a change of ECO 1's size fits one cluster,
within 200 um of every cell that it touches.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``sg13g2_sdfrbpq_1``
     - 6
     - register with reset, a scan flop so that a change can also stitch it
       into a chain
   * - ``sg13g2_slgcp_1``
     - 1
     - clock gate with test enable, as the RTL's gates
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``,
       ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``,
       ``sg13g2_inv_1``
     - 1 each
     - load conditions, compares and select logic
   * - ``sg13g2_dlygate4sd3_1``
     - 6
     - hold delay, the cell that the flow's hold repair uses
   * - ``sg13g2_buf_4``
     - 1
     - fanout buffer
   * - ``sg13g2_tielo``
     - 7
     - ties for the 56 input pins, eight to a tie

A cluster has 21 spare cells and 7 ties, 28 cells and 645.9 um2.

Count and spacing
~~~~~~~~~~~~~~~~~

Every placed logic cell of a level must lie within 200 um of a spare of
every kind, so that a change reaches a spare over a short wire. The flow
splits a box into a fixed grid of tiles and puts one cluster in each, at the
centre of the box that the tile's cells span. In the partition the box is
that of its placed standard cells. At the top it is the band's free rows
(``spare_grid_over_rows``), because the repairs after placement put hold
and length buffers between the east SRAMs, where no cell stood at
placement. A centre that falls on an SRAM or its 40 um halo is
moved to the nearest edge outside it. The count therefore follows from the
floorplan alone, and the stage stops if a tile holds no cell.

.. list-table::
   :header-rows: 1

   * - Level
     - Logic box
     - Grid
     - Tile
     - Clusters
     - Cells
   * - Partition
     - 1,169 x 944 um, the core less its outer rows
     - 5 x 5
     - 234 x 189 um
     - 25
     - 700
   * - Top
     - 2,480 x 480 um, the band's free rows
     - 12 x 2
     - 207 x 240 um
     - 24
     - 672

The half-diagonal of a tile is 150 um in the partition and 158 um at the
top. Where SRAMs and their halos fill part of a tile, the box of its cells is
smaller than the tile and its centre moves. On the placed cells of release
1.2.1 the farthest cell lay 152 um (partition) and 156 um (top) from the
nearest box centre. A grid of 4 x 4 in the partition gave 190 um, and 11 x 2
at the top 162 um. The grids keep the farthest cell at least 20 um inside
the limit, because each cluster spreads over some 30 um when it is
legalized. In the layouts of release 1.3 the farthest logic cell lies
174.7 um (partition) and 162.6 um (top) from the nearest spare of its
farthest kind, in those of release 1.3.1 177.7 um and 163.5 um, and in
those of release 1.3.2 177.7 um and 162.8 um. At the top of release 1.5.4
the farthest cell lies 197.1 um away, a hold buffer between the east SRAMs,
so that 20 um no longer holds there. Taken over the cells that stood at
placement, the grid ended 83 um short of the band's east end, and that
buffer's neighbours lay 222.5 um from the last column's clusters.

In the partition the clusters fall among the four lanes and the scorer, and
at the top among the ingest (link receiver, link FIFO and event FIFO), the
spine head, seed table and arbiter, the tracking loop, the symbol buffers
and the output link with its frame builder. Each cluster is named after the
unit with the most cells in its tile, as
``spare_UNIT_cCOLUMNrROW_CELL_INDEX``. The chip holds 4 x 700 + 672 = 3,472
spare cells and ties, counted apart from the design's cells.

Stage
~~~~~

The clusters are added in the placement stage, after the second global
placement, when the scan chains are stitched and before the ports are
buffered, the nets repaired and the cells legalized. The cells' positions
are then known, so each tile's centre can be found, and the chains are
already closed, so the spares stay off them. The legalizer then places the
spares together with every other cell, and the repairs, the clock tree and
the router treat them as ordinary placed cells. Added after routing, they
would need free sites among the logic that fill has taken, and added before
placement they would have no positions to follow.

Ties
~~~~

Every spare input is tied low through the kit's ``sg13g2_tielo``, eight
pins to a tie, as the kit's fanout limit is 8, and every spare output is
left open. A spare flop has its data, scan data, scan enable, clock and
reset tied low, so it is held in reset, its output stays 0 and it never
toggles. A spare clock gate has its clock, enable and test enable tied low.
Spares other than flops, their ties and the tie nets are marked so that no
repair changes them. The flops are left unmarked, because the tree builder
stops on a register that it may not touch. They have no timing path, so no
repair changes them either, and the timer lists them as unclocked.

Scan
~~~~

Every functional flop stays on a chain. The spare flops are scan flops left
off the chains. The floorplan check (``scripts/check_floorplan.py``) and the
scan shift check (``scripts/scan_shift.py``) set them apart by their name
pattern ``spare_*_c*r*_`` and fail if any of their inputs is not held by a
tie or their output is not open.

A change that wires a spare flop in takes its clock from a leaf of the tree
of its own clock domain, with room under the fanout limit, its reset from
the same domain's reset tree after the ``test_mode`` bypass, and its test
enable from ``scan_en``. It stitches the flop into a chain of the same
clock, between two chain neighbours, and updates the chain lengths in
``doc/integration.rst`` and the layout's scan chain list. A cluster can sit
among flops of two domains (``spare_ingest_c0r0`` lies among ``ev_clk`` and
``clk`` flops), so the domain is chosen per flop. A spare that a change
wires in keeps its name, because the sign-off's comparison with the
released layout counts a renamed cell as one removed and one added. The
change's settings file lists the spares that it uses (``eco_spares`` in
``eco/eco2.tcl``), and the checks read that list
(``--used-spares``). They then count each listed spare as used in its
cluster, require its inputs on design nets and its output on a load, apply
the design's own rules to it (scan chains, the clock gates' test enable)
and keep the ties and open outputs of the rest.

Area
~~~~

The spares fit the locked outlines, and neither level's die changes. In the
partition the 25 clusters take 16,148 um2, 1.42% of the core. With the
repairs and hold cells of release 1.3.1, the placed utilization is 64.0%
against 62.2% in release 1.2.1, inside the floorplan check's band of 59 to
65%. At the top the 24 clusters take 15,502 um2 of the band.

Checks
~~~~~~

The floorplan check measures the reach from every placed logic cell (antenna
diodes, ties, fill and decap aside) to the nearest spare of every kind,
counts the clusters and their cells against this plan, and checks that
every spare input is held by a tie, every spare output is open and no spare
shares a net with the design. It fails on a layout without spares. What the
sign-off checks make of the spares is given in the release record of 1.3.

ECO 2
-----

ECO 2 takes the ``symbol`` setting into its range as the interface
specification (Settings outside their ranges) gives it: an M below 2 is
taken as 2 and above 16 as 16, and a G of 0 as 1 and above 15 as 15. It is
a metal-only change on the routed top of release 1.3.2. Only Metal1 to
TopMetal2 and their vias change, and the partition does not change. The RTL
change is ``eco/rtl.patch`` and the layout change is ``eco/eco2.tcl``, which
the stage ``eco/metal_eco.tcl`` applies (``make eco2-ppmd_chip``).

Changed registers
~~~~~~~~~~~~~~~~~

Only the write of ``data_slots[3:0]`` and ``guard_slots[4:0]`` in
``ppmd_registers`` changes. ``data_slots[4]`` keeps its input, because bit 4
of the clamped M equals bit 4 of the written M. The settings clock is gated
by the write strobe, so each register bit has the same cone in the released
netlist: an ``sg13g2_a22oi_1`` and an inverter give D = H & Q | E & B1,
where H is the hold select (not a write of ``symbol``), E its inverse and B1
the written bit. ``data_slots[4]`` and ``guard_slots[2]`` reset to 1, so
they store their bit inverted, with no inverter after the AOI cell, and the
same pins serve. The change uses H and E as they stand and changes only the
B1 and E pins of these cells.

.. list-table::
   :header-rows: 1

   * - Register bit
     - Value written
     - Change at the register's AOI cell
   * - ``data_slots[3]``, ``[2]``
     - bit & ~d4
     - E pin to W = ~(H | d4), one NOR2 for bits 0 to 3
   * - ``data_slots[1]``
     - (d1 | ~(d2 | d3)) & ~d4
     - E pin to W, B1 pin to an O21AI of d2, d3 and ~d1
   * - ``data_slots[0]``
     - d0 & (d1 | d2 | d3) & ~d4
     - E pin to W, B1 pin to an A21OI of ~d1, ~d2 & ~d3 and ~d0
   * - ``guard_slots[3]`` to ``[1]``
     - bit | g4
     - B1 pin to an OR of the bit and g4
   * - ``guard_slots[0]``
     - g0 | g4 | ~(g1 | g2 | g3)
     - B1 pin to an O21AI of g1, g2 | g3 and ~(g0 | g4)
   * - ``guard_slots[4]``
     - 0
     - B1 pin to H, so that a write loads H & E = 0

Here d and g are the bits of M and G as written. The inverted data bits
~d0 to ~d3 and the inverted bits ~g1, ~g2 and ~g4 exist in the released
netlist, as the inputs of its buffers and of other registers' logic, so the
change takes them from there. ``guard_slots[4]`` keeps its flop, which stays
0 from reset, as the synthesis of the patched RTL keeps it.

Spares
~~~~~~

Eleven gates build the change. Each cluster holds one gate of each kind, and
the clusters of the top lie 205 um apart in a row and 233 um between the
rows. A used gate therefore leaves the cells round its cluster without an
unused spare of that kind nearer than the next cluster. Taking the gates
from ``spare_tracking_c3r0``, 53 um from the registers, would leave logic
cells up to 237 um from an unused spare of the used kinds (232 to 237 um for
NOR2, A21OI, O21AI, inverter, MUX2 and NAND2), and ``spare_spine_c4r0`` or
``spare_tracking_c2r0`` up to 268 and 240 um. Near the registers only
``spare_bist_c5r0`` and ``spare_arbiter_c6r0`` to the east and
``spare_tracking_c1r0``, ``spare_ingest_c1r1`` and (for NAND2, NOR2 and the
inverter) ``spare_ingest_c0r1`` to the west can each give up a gate and keep
every cell within 200 um, and each kind can be taken from at most one
cluster on each side. The four clusters at the east end of the band can give
up any gate too, but lie 1.5 to 1.7 mm from the registers. The M logic is therefore built
in ``spare_bist_c5r0``, next to the inverted data bits, and the G logic in
``spare_tracking_c1r0``, with one NAND2 each from ``spare_arbiter_c6r0`` and
``spare_ingest_c0r1``. A MUX2 serves as an AND (S and A0 on one input) or an
OR (S and A1 on one input).

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Output net
     - To its load
   * - ``spare_bist_c5r0_nor2_1_0``
     - W = ~(H | d4)
     - ``eco2_data_slots_write``
     - 472 to 520 um
   * - ``spare_bist_c5r0_o21ai_1_0``
     - d1 | ~(d2 | d3)
     - ``eco2_data_slots_1``
     - 517 um
   * - ``spare_bist_c5r0_mux2_1_0``
     - ~d2 & ~d3
     - ``eco2_data_slots_high_clear``
     - 14 um
   * - ``spare_bist_c5r0_a21oi_1_0``
     - d0 & (d1 | d2 | d3)
     - ``eco2_data_slots_0``
     - 476 um
   * - ``spare_arbiter_c6r0_nand2_1_0``
     - g1 | g4
     - ``eco2_guard_slots_1``
     - 713 um
   * - ``spare_tracking_c1r0_mux2_1_0``
     - g2 | g4
     - ``eco2_guard_slots_2``
     - 394 um
   * - ``spare_tracking_c1r0_inv_1_0``
     - ~g3
     - ``eco2_guard_3_low``
     - 1 and 360 um
   * - ``spare_tracking_c1r0_nand2_1_0``
     - g3 | g4
     - ``eco2_guard_slots_3``
     - 417 um
   * - ``spare_tracking_c1r0_nor2_1_0``
     - ~(g0 | g4)
     - ``eco2_guard_0_4_clear``
     - 9 um
   * - ``spare_ingest_c0r1_nand2_1_0``
     - g2 | g3
     - ``eco2_guard_2_3_set``
     - 373 um
   * - ``spare_tracking_c1r0_o21ai_1_0``
     - guard bit 0
     - ``eco2_guard_slots_0``
     - 415 um

The distances are the Manhattan ones from the spare to its loads. After the
change the farthest logic cell of the top lies 195.9 um from an unused
spare of its farthest kind (O21AI), against 162.8 um in release 1.3.2. Every
input of a used gate joins a design net, and none stays on a tie, so the
tie nets keep only unused spares. Each input takes the copy of its signal
with room under the kit's fanout limit of 8: the hold select from its buffer
``u_core.u_registers._0593_`` and g4 from the flop itself for the MUX2 and
from its buffer for the NOR2.

Nets
~~~~

The change cuts the B1 pins of the AOI cells of ``data_slots[1:0]`` and
``guard_slots[4:0]`` and the E pins of ``data_slots[3:0]`` from their nets
and joins them to the new nets (``eco2_...``) or, for ``guard_slots[4]``,
to the hold select. Bit 0 of M then reaches its register only through the
A21OI, so the released buffer that drove it, ``load_slew60526``
(``sg13g2_buf_4``), is free. The change takes it to repeat ~g4 from its
``sg13g2_inv_1`` to the two far NAND2s, which would otherwise load that
inverter with 1.1 mm of wire. Twelve nets are new.

The stage takes the wires of every net that gains or loses a pin (42 nets,
the spares' tie nets among them) and routes them again with the global
route held open for the change and the detailed router. The detailed router
may also rewire neighbouring nets to clear its own violations, so the
record counts every net whose wiring changed. The stage stops before the
change if a listed spare has an input off its tie, which means that a change
uses it already, and after routing if a cell was added, removed, moved or
resized, if the router left a violation or an open net, or if an antenna
violation is left, since a metal-only change can add no diode. It routes on
the top's own layers, Metal2 to TopMetal1. The sign-off configuration holds
TopVia1 to TopMetal2 as released, so a route that took TopMetal1 would fail
it.

Wire and delay
~~~~~~~~~~~~~~

The twelve new nets are 10 to 1,166 um long, 5.5 mm together, and the
change adds 9.9 mm to the top's 2,186 mm of signal wire. The longest new
net is the repeated ~g4, which the ``sg13g2_buf_4`` drives to both far
NAND2s. At the slow corner the NOR2 that drives W to four registers 500 um
away takes 1.7 ns at a slew of 1.7 ns, under the kit's limit of 2.5 ns. The
ECO's paths run from the spine head's address and data registers to the
settings, with a setup slack of at least 0.46 ns at the slow corner against
the top's worst of 0.207 ns elsewhere, and a hold slack of at least 0.40 ns
at the fast corner. These figures are from the layout of this plan in the
stage's own timing (``reports/eco_paths.rpt``), and the record gives the
sign-off's. No hold cell is needed, so no delay spare is used.

Naming and records
~~~~~~~~~~~~~~~~~~

Each used spare keeps its name, and ``eco/eco2.tcl`` lists it, as the
Spare cells section gives. The floorplan check reads that list, counts each
listed spare as used in its cluster, and measures the reach over the unused
spares only. The record
of the change, ``runs/ppmd_chip_eco2.rst``, lists the used spares and the
spares left by kind, and ``doc/integration.rst`` the inventory after ECO 2.
No spare flop or clock gate is used, so design review SP9 stays open.

Fill
~~~~

The fill cells of release 1.3.2 stay in place, since the stage starts from
its filled, routed database and moves no cell. The GDS is merged by the
release's own script. The fill script keeps new Activ and GatPoly fill
clear of every cell instance of the top, and the DEF's vias are instances
there, so a changed via would move that fill. For the ECO it therefore
carries the Activ and GatPoly fill over from the released GDS unchanged
(``front_end``) and fills only the metal layers again. Metal fill keeps
clear of each layer's own shapes, tile by tile, so it differs where the
wiring changed. A geometric XOR of the two GDS files shows this
(``make xor-ppmd_chip_eco2``): every layer below Metal1 must be equal, and
the changed shapes are counted on each metal and via layer.

Power workloads
---------------

The power virus is the testbench's ``workload`` run, which is acquisition at
the full event rate between dwell ends with random arrival times, so every
bank and multiplier switches on every update. Its power window lies between
dwell ends. The ``idle`` run is tracking with the partitions' clocks stopped.
The specification limits idle standard-cell power, from the ``idle`` run's
activity at the same corner, to 15% of the full-load standard-cell power.

``make power-ppmd_chip`` measured 20.24 mW idle against 90.17 mW at full
load at the typical corner, or 22.4%, so the first layout misses the target
(``runs/power.rst``). Each stopped partition draws 0.15 mW, as planned. The
top drew about as much in tracking as under the virus, because about 1,400
of its 5,758 clock pins toggled at the full clock rate in both runs.

The top's RTL was then changed to gate those registers: SRAM read registers
load only after a read, the arbiter and the settings sit behind instantiated
gates, each link FIFO entry has its own gate, and the spine branch's outbound
stage stops with its partition (``runs/ppmd_chip_idle_power.rst``). On the
synthesized netlists the top's clock pins running in idle fell from 1,475 to
850, and the estimate for the chip is 13.7 to 14.7% of full load. That
margin is small, and the figure has not yet been measured on a layout.

Verification status
-------------------

.. list-table::
   :header-rows: 1

   * - Item
     - State
     - Record
   * - Testbench runs on the frozen RTL, each at its listed seed
     - passed
     - design review
   * - ``parameters`` run at seeds 11 and 17
     - fails on a symbol value after lock
     - ``runs/ppmd_chip_restart_fix.rst``
   * - Partition sign-off, every check
     - passed, the run not yet recorded
     - ``build/signoff/hyp_partition/report.json``
   * - Scan shift through every chain
     - passed
     - ``runs/scan_shift.rst``
   * - Top layout on the frozen RTL
     - not run, the first attempt stopped at global routing with congestion
       at the east end of the band
     - ``runs/ppmd_chip_signoff.rst``
   * - Top sign-off timing group
     - failed, capture mode and one functional hold path
     - ``runs/ppmd_chip_signoff.rst``
   * - Top whole sign-off (DRC, density, LVS, levels)
     - not run
     -
   * - Static IR drop under the virus workload, partition
     - passed, lateral drop in the TopMetal1 pins not counted
     - ``build/signoff/hyp_partition/report.json``
   * - Static IR drop under the virus workload, at the top and flat
     - not run
     -
   * - Idle power after the idle-power RTL change
     - estimated only
     - ``runs/ppmd_chip_idle_power.rst``
   * - Bond pads and seal ring
     - not in the GDS
     -
   * - Metal density of the filled top
     - estimated by the fill script only
     - ``runs/ppmd_chip_signoff.rst``
