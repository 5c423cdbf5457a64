Design review
=============

Before design work began, the plan was reviewed against the requirements by
working concrete cases through it. Each row below is a fault that such a case
showed, with the fix that the plan now carries and the test or check that
covers it. Rows R1 to R10 come from the first review of the plan, and rows S1
to S5 from a second review of the revised plan. No requirement was eased.

A high fault breaks ordinary operation. A medium fault breaks the design at a
limit, after an error or in one of its checks. Testbench runs are named as
selected by ``+test=NAME``. The status stays open until the covering run or
check has passed, and the run that passed it is then named in its place.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 20 8

   * - ID
     - Severity
     - Failing case
     - Fix in the design
     - Covered by
     - Status
   * - R1
     - high
     - At lock the tracking loop needs the candidate's phase and rate, but a
       score result carried only its state, peak bin, peak sum and LLR. The
       phase and the stepped rate stayed in lane registers whose clock then
       stopped, so tracking began at an arbitrary slot phase.
     - Each score result carries the fold phase after the dwell's last event
       and the rate after the step. The arbiter latches the candidate's
       values and hands over inside the dwell-end pause, and tracking starts
       with the next event in the FIFO.
     - ``decisions``, which checks the first symbols after hand-over against
       the model
     - passed, ``decisions`` at 7d58f12
   * - R2
     - high
     - ``clk_en`` was registered behind the partition's own root gate. Once
       it captured 0 it could never capture 1, so a partition never restarted
       after loss of lock and the spine head waited forever for its
       ``evt_ready``.
     - ``clk_en`` runs from an ungated top register straight to the gate and
       is timed as a gating check. It is high in acquisition, verification,
       restart and BIST, and falls only when every partition is ready with
       nothing in flight. The spine head ignores disabled partitions, a
       restart clears histograms, LLRs, phases and pipelines, and the reset
       synchronizer runs on the ungated clock.
     - ``decisions`` (lock, loss of lock, second lock), ``bist`` (a run
       after tracking stops)
     - passed, ``decisions`` and ``bist`` at 7d58f12
   * - R3
     - high
     - A BIST start at the full event rate changed ``A_BIST_EN`` next to
       functional accesses, which the SRAM datasheet forbids. It fed March
       data to the spine head as events, left the seed table zeroed, and was
       aborted or lost its result on ``trst_n``.
     - A run is accepted only while the arbiter is idle and is refused
       otherwise. Intake halts and dropped words are counted, every ``MEN``
       is low for a cycle on each side of an ``A_BIST_EN`` change, and
       ``clk_en`` is forced high. Done and fail are sticky in the ``clk``
       domain and read by the TAP through synchronizers, and
       ``seeds_invalid`` is set after the run.
     - ``bist`` (pass while idle, injected failure, refusal during
       acquisition), ``resets`` (``trst_n`` during a run)
     - passed, ``bist`` and ``resets`` at 7d58f12
   * - R4
     - medium
     - A dropped event lost its time delta, which shifted every later fold
       phase. The corrupt mark went to the dwell at the spine head rather than
       to the dwell that lost the event, the scorer still updated the LLR, and
       ``ev_rst_n`` in mid-traffic marked nothing.
     - A gap register adds dropped deltas into the next stored event, whose
       gap flag travels in order with the data. The dwell that holds it is
       corrupt and no LLR is updated. A saturated gap or a link reset stores a
       time-break marker, and tracking treats a break as loss of lock.
     - ``overflow`` (phases and dwell marks against the model),
       ``resets``
     - passed, ``overflow`` and ``resets`` at 7d58f12
   * - R5
     - medium
     - With the FIFO at 248 entries, a seed update of several words overran
       the 8 reserved entries. Words were lost one by one, and the decoder
       could take a payload word as a header.
     - Packets are self-delimiting and at most 16 words long, 16 entries are
       reserved, and a packet is stored or dropped whole with a sticky status
       bit. The decoder expects a header again after a link reset.
     - ``overflow`` (a packet into a nearly full FIFO), ``resets`` (a
       packet cut by ``ev_rst_n``), ``intake``
     - passed, ``overflow``, ``resets`` and ``intake`` at 7d58f12
   * - R6
     - high
     - Output data launched from ``clk`` every second cycle is timed against
       every ``clk`` edge. That leaves 6.45 - 6.0 - 0.2 ns less about 0.4 ns
       of derate on 4 ns of pad and wire delay outside the common clock path,
       about -0.15 ns at the slow corner.
     - The port registers run on the divided clock and launch where
       ``out_clk`` rises at the pad, and the receiver captures 12.9 ns later.
       The data path keeps enough delay for the receiver's 0.0 ns hold. No
       multicycle path is used.
     - sign-off slack on ``out_*`` in every mode and corner, ``frames``
     - passed, slack on ``out_*`` in every mode and corner in the top's
       whole sign-off (``runs/ppmd_chip_final_signoff.rst``), ``frames``
   * - R7
     - medium
     - At the full event rate each dwell-end pause leaves about 200 events
       that the lanes can never work off, so the second pause overflows the
       event entries during the run that gives the power and throughput
       figures.
     - The workload sends at the full rate between dwell ends and leaves a
       link gap after each dwell, long enough for the pause and any backlog.
       The figure is measured between dwell ends, and the run asserts no drop
       and no corrupt dwell. The sustainable mean rate is stated in the plan.
     - ``workload``, with ``bench_event_interval_cycles`` at most 8.0
     - passed, ``workload`` gives 8.000 at 7d58f12
   * - R8
     - medium
     - The first outline (1,085 x 870 um at 62%) left about 15.5 um2 a cell.
       About 3,400 scan flops of 69 um2 and the other cells at about 10 um2
       need about 18 um2 a cell, which gives about 69%.
     - The outline is derived from the cell area by the formula in the plan
       (estimate 1,134 x 922 um). The final outline comes from the first
       synthesis at 62%, and the departure from the 5.2 mm2 core estimate is
       stated.
     - first synthesis record in runs/, utilization script
     - passed, ``runs/first_synthesis.rst`` and 62.35% in the partition sign-
       off
   * - R9
     - medium
     - Over a partition the top owns only horizontal TopMetal2, so current
       reaches the cells through the partition's TopMetal1 pins, which the
       partition's own analysis took as ideal sources. That lateral drop was
       counted at neither level.
     - The partition's drop is computed with sources only at the top's
       TopMetal2 crossings. North and south supply pads sit where the top owns
       vertical TopMetal1, the plan budgets each pad's and strap's current,
       and one flat check of both levels is binding.
     - partition IR drop with sources at the TopMetal2 crossings, flat drop
       check of both levels
     - passed, the partition's ``ir`` check with sources at the crossings
       and ``make ir-flat`` under the virus window
       (``runs/ppmd_chip_final_signoff.rst``)
   * - R10
     - medium
     - With the size figure at 50,000 cells, the size check (which allows
       1.5 times the figure) passed 75,000 cells a level, three times the
       planned 25,000.
     - The figure is 33,334 at each level, so the check stops at twice the
       planned size.
     - sign-off size check at each level
     - passed at both levels in their whole sign-off runs
       (``runs/ppmd_chip_final_signoff.rst``)
   * - S1
     - high
     - A scorer parameter written while the partitions' clocks were stopped
       was lost, so an acquisition could run with the reset values, whose
       accept threshold never accepts.
     - The scorer parameters are held in top registers and written to every
       partition after each restart and at each dwell end.
     - ``parameters`` (scorer parameters written in idle and while
       tracking take effect at the next acquisition)
     - passed, ``parameters`` at 7d58f12
   * - S2
     - medium
     - A core reset or a BIST run that began inside a configuration packet
       lost the packet framing, and after intake resumed a payload word
       could be taken as a header.
     - A packet is committed whole, and a cut packet is rolled back. Intake
       resumes at a word sync after an idle gap of 16 ``ev_clk`` cycles, which
       the time-tagger never places inside a packet.
     - ``intake``, ``resets``, ``bist``
     - passed, ``intake``, ``resets`` and ``bist`` at 7d58f12
   * - S3
     - medium
     - A reset of one side of the link FIFO while the other side ran could
       hand the running side a pointer that jumps, so it read or overwrote
       entries that were not valid.
     - Each side's reset is synchronized into the other domain as a level
       that blocks access there, and the synchronized pointer is delayed
       behind it. The running side clears its own pointer synchronously.
     - ``resets`` (each reset alone in mid-traffic, with an access in the
       first cycle after its release), ``intake``
     - passed, ``resets`` at 7d58f12; metastability itself is not simulated
   * - S4
     - medium
     - The gap plus the next event's delta could exceed 24 bits, and the
       stored event word had no bit for the gap flag.
     - A time-break marker is stored whenever the sum exceeds 24 bits. Flag
       bit 6 of the link word is reserved for the gap flag and cleared on
       arrival.
     - ``overflow``
     - passed, ``overflow`` at 7d58f12
   * - S5
     - medium
     - The output-link port registers on the divided clock shifted only on
       every second ``clk`` cycle, out of step with the rest of their scan
       chain.
     - In ``test_mode`` the port registers are clocked from ``clk`` through
       ``ppmd_clock_mux``.
     - scan shift simulation through every chain, sign-off timing in the
       ``shift`` mode
     - passed, scan shift through all ten chains (``runs/scan_shift.rst``);
       shift timing open until the top's sign-off

Review of ECO 1
---------------

The patch of ECO 1 (``eco/rtl.patch``), which gives the tracking loop the W
that the locking dwell was scored with, changes what is seen at the ports.
It was reviewed before its layout against the requirements and the interface
specification, by one reviewer who had no part in it, who worked concrete
cases through the patched RTL and reported only faults shown by a failing
case. The reviewer found no fault in the patch.

Fifteen cases were worked. Twelve were simulated on the patched RTL with a
throwaway run that checks the loop's W at ten hand-overs against the model,
against the value worked out by hand and against all four partitions'
scorers: W written in idle, as 0 and above 16, in an acquiring dwell (three
writes in one dwell), in a verifying dwell that does not lock, in the pause
before the locking dwell, in the locking dwell, while tracking before a loss
of lock, while tracking before a stop and start, in acquisition before a stop
and start, before ``rst_n``, and before a BIST run. Three were traced by hand
in the RTL: a restart while the parameters are sent (cannot happen), W in the
same packet as a start, and a dwell end that exhausts the seeds. The same run
on the released RTL fails at the locking dwell, as expected.

.. list-table::
   :header-rows: 1

   * - Finding
     - Kind
     - Test that covers it
   * - W written in the locking dwell reaches the tracking loop (the fault
       that ECO 1 fixes)
     - fault of release 1.0
     - ``parameters`` with ``eco/tb.patch``, which fails on the released RTL at
       seeds 1 to 32 and passes on the patched RTL
   * - The reference model restarts its count of empty symbol periods at the
       symbol boundary, where the specification counts from the hand-over
     - fault of the model, outside the patch
     - ``idle``, which now ends with a lock whose empty periods span the end
       of the sync periods (``runs/diagnosis_loss_count.rst``)

Review of the idle-power clock gates
------------------------------------

Release 1.2 puts fourteen register groups of the tracking loop, the spine
head and the arbiter behind clock gates of their own, so that they are
clocked only on the edges where they load (``runs/ppmd_chip_idle_power_1_2.rst``).
Each gate changes the registers and states of its unit, so the change was
reviewed before its layout as a change of the architecture: one reviewer
who had no part in it, given the requirements, the interface specification
and the change, worked concrete cases through it and reported only faults
shown by a failing case. The reviewer found no fault.

The cases ran in a throwaway bench that holds the released RTL and the gated
RTL side by side, driven by the same pad inputs from a zero start. It compares
``out_clk``, ``out_valid``, ``out_sof``, ``out_data``, ``scan_out`` and
``tdo`` after every change and at every falling edge of ``clk``, and every
register under a new gate at every falling edge. Every run below reported no
difference at the ports or in a gated register.

.. list-table::
   :header-rows: 1

   * - Case
     - How it was run
   * - Entering tracking with about 50 events waiting, and leaving it by a
       link reset, a long gap, and a stop and start with events streaming
     - ``lockedge`` at seeds 1 to 9, six rounds each, sync 1 to 6 symbols,
       loss 2 to 5, guard lengths 1 and 4; bench runs ``idle``,
       ``restarts`` and ``decisions`` at seeds 1 and 2
   * - A reset of each domain alone, in mid-activity, and a release on the
       edge where an enable rises
     - ``trackreset`` at 12 seeds (96 resets aimed at tracking, raw core
       releases under ``test_mode`` on a ``clk`` edge and at random phases,
       link resets), ``resetstorm`` at 15 seeds (``rst_n``, ``ev_rst_n`` and
       ``trst_n`` pulses of 0.3 to 300 ns), bench run ``resets``
   * - BIST: a run with stuck-at and coupling faults, ``trst_n`` in mid-run,
       a request refused while tracking, a run right after a stop, then
       acquisition and lock
     - bench run ``bist`` at seeds 1 to 6, ``bistmix`` at seeds 1 to 9
   * - Scan capture (``test_mode`` high, ``scan_en`` low) with traffic and raw
       resets; scan shift
     - ``scanmodes`` at seeds 1 to 9; shift by inspection, since every new
       gate opens on ``scan_en``
   * - Every enable against its group's old load conditions, the groups with
       several conditions among them
     - read in the RTL; bench runs ``workload``, ``virus``, ``forwarding``,
       ``overflow``, ``intake``, ``parameters`` and ``frames``

The harness was seen to catch wrong gates. Three deliberately narrowed
enables each gave a difference: without the statistics settle flag (a search
register at 220 ns), without ``state == PREPARE`` on the window offset gate
(``out_data`` in ``decisions``) and without ``seed_cfg_valid`` on the
configuration gate (the ports in ``lockedge``). A gate without its reset term
(``!rst_n`` on the tracking input gate) gave no difference in these runs, so
the reason for opening every gate in reset, that the simulator clears a
register only on an edge, was not shown to matter here. The four-state reset
check (``make four-state``) passes with the gates.

Not checked by the review: starts from unknown or random values (the two
copies would start apart), scan on a netlist with its chains, and the timing
of the enables, which the layout and its sign-off judge. With ``scan_en``
high in the RTL, the gated groups load on every edge and differ inside from
the released RTL, while no port differs. In the netlist every register
shifts in both designs, so this is not a fault.

Review of the spare cells
-------------------------

Release 1.3 adds spare cells at both levels for metal-only changes (``doc/plan.rst``,
Spare cells). The plan's section, ``flow/spares.tcl`` and its call in
``flow/place.tcl``, the spare settings of both levels, the spare checks in
``scripts/check_floorplan.py`` and ``scripts/scan_shift.py``, and the top's
placed-cell goal were reviewed by one reviewer who had no part in them. The
cases were worked on the routed layouts of both levels built with the spares
(``final.def`` and ``final.v``), measured with throwaway scripts, and the two
check scripts were run on those layouts and on edited copies of them.

The following held. Each level has its planned clusters (25 and 24), each
with 13 spares and 4 ties, and 425 and 408 cells in all. Every tie drives
exactly 8 pins, which is the kit's fanout limit, and the routed tie nets are 13
to 69 um long. No spare is on a functional net, and every spare output is open.
Each spare flop has its clock, data, scan data, scan enable and reset on a tie,
so it is held in reset and its output stays 0. A tied clock gate's output stays
low. The scan shift simulation passed through all ten chains of the top, with
50 spare flops of the partition and 48 of the top set apart by name, and it
failed when one spare's clock pin was moved onto a clock net. Both die areas are
unchanged. Over the whole partition core the spares take 0.67%, which moves
the utilization from 62.24% to 62.91%. The built top has 30,313 placed cells
against the goal of 30,408, which is 30,000 plus the 408 planned spares. The
spares leak about 4 nW a cluster at the typical corner (0.5 uW for the chip) and
18 nW at the slow corner, which leaves the idle-power ratio unchanged.
The cluster count is fixed by the grid, and the stage stops rather than
change it. ECO 1's six gates (three NOR2, one NAND2, one AND2 and one inverter)
fit the gates of three clusters.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 20 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - SP1
     - medium
     - A change of ECO 1's size (five flops with reset, a clock gate and five
       hold delay cells) needs three clusters, because each holds two flops
       and two delay cells. At the south-west corner of the top's band
       (410, 1400 um) the three nearest clusters lie 171, 293 and 322 um away.
       At the middle of the partition's pin edge (590, 6 um) they lie 101, 284
       and 291 um away. For 15,568 of the top's 29,892 logic cells and 10,255
       of the partition's 28,379, the fifth-nearest spare flop is beyond
       200 um (at most 345 and 338 um). The plan's claim that three clusters
       cover such a change within one tile holds only in the middle of a level.
     - Give each cluster six flops, six delay cells and seven ties, so that one
       cluster covers a change of ECO 1's size. A cluster is then 645.9 um2,
       and the partition's utilization becomes about 63.7%, inside the band.
       The alternative is to state the reach of the third cluster in the plan
       and derive the grid from it.
     - a reach figure for the third-nearest cluster in the floorplan check
     - fixed in 270fce7: six flops and six delay cells a cluster
   * - SP2
     - medium
     - The floorplan check reads the I/O LEF after the cell LEF without
       closing the last macro, so the SITE lines of the I/O LEF give
       ``sg13g2_xor2_1`` a size of 180 x 180 um and the class PAD. Each
       cluster centre then moves about 5 um in x and in y, and the 589
       functional XOR2 cells of the partition and 523 of the top are left out
       of the reach, halo and utilization measurements. The check reports
       173.5 um in the partition where the true figure is 166.2 um, and
       178.7 um at the top where it is 171.7 um.
     - End a macro at ``END LIBRARY`` and at the start of every file, and let
       the check fail when a cell master changes its class.
     - floorplan check on a copy of the layout with one cluster's XOR2 moved
       250 um away, which must fail
     - fixed in 270fce7; a copy with one cluster's XOR2 moved 250 um fails
       the reach (200.3 um)
   * - SP3
     - medium
     - The floorplan check takes the Y step of a DEF row (0) as its X step, so
       the core box ends at the origin of the last row. In the partition the
       box is x 2.4 to 459.4 um, the west strip with two of the SRAMs, and its
       62.3% is not the utilization of the core. The check therefore cannot
       show that the spares keep the partition inside 59 to 65%. The whole
       core gives 62.91% with the spares.
     - Take the step from field 11 of the ROW statement, and add the row
       height to the top edge.
     - floorplan check, which should report 62.9% on this layout
     - fixed in 270fce7; the check reads 64.1% over the whole core
   * - SP4
     - medium
     - The spare checks do not test that outputs are open. A copy of the
       partition layout with a spare inverter's output joined to its own tie
       net passed every spare check (37 passed, 0 failed), although the tie
       and the inverter then drive the same net. The scan check does not read
       a spare flop's Q either.
     - Fail when any spare output other than a tie's is on a net, in both
       checks.
     - both checks on that edited copy, which must fail
     - fixed in 270fce7; the floorplan check fails on the copy with the
       output on its tie net, and scan shift on a netlist whose spare flop
       drives a spare inverter
   * - SP5
     - medium
     - The checks cannot pass the layout of a metal-only change that uses a
       spare. A spare that keeps its name and is wired in fails "every
       cluster holds the planned cells", "no spare connects to a functional
       net" and the scan check's tie test. A stitched spare flop breaks the
       floorplan check's chain trace, which skips spare flops, and the scan
       check's count of flops on the chains. A used spare clock gate is still
       exempt from the test that its test enable comes from ``scan_en``. The
       plan does not say how a used spare is named or recorded.
     - State that a change renames each spare that it uses to the function's
       name, or lists the used spares in its own file. Make the checks accept
       a cluster that lacks only those cells and give the used cells the
       design's tests.
     - the first metal-only change, whose checks then pass
     - closed by ECO 2, the first metal-only change: a used spare keeps its
       name, the change's settings file lists it, and the floorplan and scan
       shift checks read that list (``--used-spares``) and pass on the ECO's
       layout
   * - SP6
     - low
     - ``flow/spares.tcl`` creates the spares without connecting their supply
       pins. All 850 supply pins of the partition's spares are on no supply net
       in the placed database, and they stay so until the final stage runs
       ``global_connect``. The flow gate runs on the final stage, so no check
       fails now, but a gate or drop analysis of an earlier stage would count
       them.
     - Run ``global_connect`` after the clusters are added.
     - flow gate at the placement stage
     - fixed in 270fce7
   * - SP7
     - low
     - The plan says that legalization moves each cluster by a few microns. In
       the partition, 8 of the 25 box centres lie inside an SRAM or its halo
       (the centre of ``c1r0`` is inside lane 0's SRAM), and those clusters
       moved 10 to 66 um. Clusters spread up to 37 um from their centres. The
       farthest cells after routing lie 166 and 172 um from a cluster, not the
       152 and 156 um that the plan gives. The top's logic box is
       2,457 x 472 um, not 2,476 x 490 um.
     - Place each cluster at the free site nearest the box centre, outside
       every halo, and give the figures of the routed layouts.
     - floorplan check's reach figure
     - fixed in 270fce7; the plan gives the routed figures
   * - SP8
     - low
     - The plan requires every logic cell to be within 200 um of a cluster,
       but the check measures to the mean of the cluster's cells and counts
       antenna diodes as logic (``ANTENNA_3`` is the top's farthest cell). The
       nearest spare of a needed kind lies farther than the mean, for example
       the nearest NAND2 at 184.5 um where the centre is at 171.7 um.
     - Measure from each cell to the nearest spare of every kind, leave out
       antenna, fill and decap cells, and state this measure in the plan.
     - floorplan check
     - fixed in 270fce7
   * - SP9
     - low
     - To wire in a spare flop, its clock, reset, scan enable, scan data and
       data pins must all be moved off the ties. The clock and reset must come
       from the function's own domain, after the ``test_mode`` bypass of the
       reset synchronizer. The flop must join a chain of the same clock, and
       the chain-length table and the DEF's scan chains must change with it.
       Within 200 um of ``spare_ingest_c0r0`` lie flops of the link FIFO, the
       link receiver (``ev_clk``) and the event FIFO (``clk``). The plan says
       only that the flop can join the nearest chain.
     - Give these rules in the plan's Scan paragraph.
     - the first metal-only change that uses a spare flop
     - rules in the plan (Scan); open until the first change that uses a
       spare flop

Not checked by the review: a whole sign-off of the top with the spares, and
the timing checks of either level. OpenSTA lists the partition's 50 spare
flops as unclocked registers because their clock pins are tied, and how the
sign-off treats them was not seen. The project's own equivalence proof of the
netlists with spares was not run, and neither was a rebuild of ECO 1 on the
spared top. No metal-only change was made with a spare, so the wire delay to a
spare 200 to 345 um away and the clock skew behind a spare clock gate were
not computed. Reset and scan-enable leaves with room for one more load were
counted near the clusters but not tried. The layouts were built from the
working copy that was then committed, and the reviewed files did not change
in that commit.

The findings were taken into the flow, the checks and the plan before the
layouts of release 1.3 were signed off (commit 270fce7). SP5 and SP9 give
rules for a change that does not exist yet, so they stay open until one is
made.

Review of ECO 2
---------------

ECO 2 takes the ``symbol`` setting into its range with eleven spare gates and
new metal on the routed top of release 1.3.2 (the plan, ECO 2). The plan,
``eco/rtl.patch``, ``eco/eco2.tcl``, ``eco/metal_eco.tcl``, ``eco/eco2.mk``
and ``signoff/ppmd_chip-eco2.toml`` were reviewed before the final layout,
against the plan's Spare cells section and the interface specification
(Registers, Settings outside their ranges). The cases were worked on the
trial layout of the plan in ``build/eco2/build/ppmd_chip`` (netlist
``268a1d7f``, DEF ``1d749a4f`` and GDS ``9ebfb223`` by their SHA-256) and on
the released top, with throwaway scripts kept outside the repository.

The following held. Each of the ten register bits was evaluated from the
netlists over all 4,096 combinations of the hold select (``net60687``), the
bit's own output and the written M and G, which are bits 4:0 and 12:8 of the
spine head's ``reg_data``. In the released netlist every bit loads the
written value and holds while the hold select is high. In the ECO's netlist
every bit loads the clamped M and G of the specification for each of the 32
values of each field, and holds as before. ``data_slots[4]`` and
``guard_slots[2]`` reset to 1, so they store their bit inverted and have no
inverter after their AOI cell, and their mapping is right all the same. The
same evaluation against the written value fails on nine bits, as it must.
The inverted bits that the change takes are what the plan says
(``u_core._2583_``, ``_2585_``, ``_2587_`` and ``_2589_`` are ~d0 to ~d3,
``net64248``, ``net64185`` and ``u_core.u_registers._0218_`` are ~g1, ~g4
and ~g2). The two netlists hold the same 61,547 instances with the same names
and masters, and differ in 48 pin connections, all of them listed in
``eco/eco2.tcl``. No clock, reset, scan data or scan enable pin moved. The
equivalence script of the project, run into a scratch folder, proves the
trial netlist equal to the patched RTL and finds no proof against the
released RTL.

The floorplan check with ``--used-spares eco/eco2.tcl`` passes 149 items on
the trial, with the farthest logic cell 195.9 um from an unused O21AI
(162.8 um on release 1.3.2). Measured apart, the farthest cells lie 195.9,
194.3, 191.9, 190.1, 187.7 and 179.0 um from an unused O21AI, inverter, NOR2,
MUX2, NAND2 and A21OI. Taking one gate of a used kind from
``spare_tracking_c3r0`` leaves cells 232.0 to 237.3 um from that kind, and
from ``spare_spine_c4r0`` up to 267.7 um, as the plan gives. Every net that
the change touches has at most 7 loads, every tie keeps 2 to 7 unused spare
pins, and no input of a used spare stays on a tie. The check fails without
the list, and ``tests/check_floorplan_used_spares.sh`` passed (3 of 3).

The trial database was timed with the stage's extraction in the ``func``,
``capture``, ``shift`` and ``bist`` modes at the slow and fast corners. The
worst setup slack through a new net is 0.447 ns (``guard_slots[1]`` through
``spare_arbiter_c6r0_nand2_1_0``) and the worst hold slack 0.386 ns at the
fast corner (``guard_slots[2]`` through the MUX2 of
``spare_tracking_c1r0``), the same in ``func``, ``capture`` and ``bist``. The
top's worst slacks (0.17 ns setup, 0.06 ns hold) lie on paths that the change
does not touch. The NOR2 that drives W takes 1.69 ns at a slew of 1.77 ns, as
the plan gives. The sign-off's ``frozen``, ``structure`` and ``electrical``
checks passed when run alone (11 of 11, 6 of 6 and 37 of 37 items, no cell
added, removed, resized or moved). The stage's antenna check found no
violation. In the trial database the unused spares other than flops, their
ties and the 168 tie nets keep their don't-touch marks, and the eleven used
spares lose theirs like the design's own cells. The router exits with an
error status when the stage raises one. The eleven new nets are 9.5 to 732 um long, 4.30 mm
together, and the signal wire grows by 9.85 mm, as the plan gives.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 20 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - E2-1
     - high
     - The trial GDS changes a base layer. ``scripts/gds_xor.py`` on it
       against the released GDS reports ``1 base layer differs:
       Activ.filler 1/22``, one Activ fill square at (1400.3, 1535.5) to
       (1404.3, 1539.5) um that only the ECO has. ``scripts/fill_gds.py``
       keeps front-end fill clear of every instance in the top, and the DEF's
       via cells are instances there (370,999 outlines in the release,
       371,279 in the ECO). The reroute of ``net60533`` took away a Via4 at
       (1402.77, 1540.56) um and freed the site. The plan's statement that
       Activ and GatPoly fill come out as released is therefore wrong, and
       this GDS needs a new Activ mask. GatPoly fill was equal only because
       no changed via lay near a free GatPoly site.
     - Carry the released Activ and GatPoly fill (1/22 and 5/22) into the
       ECO's GDS unchanged and fill only the metal layers again, or build the
       front-end keep-out from cell, macro and pad instances alone, which
       changes the release's own fill. Say in the plan which.
     - ``make xor-ppmd_chip_eco2``, which must pass with every base layer
       equal
     - fixed: the fill script carries the Activ and GatPoly fill over from the
       released GDS (``front_end``), and the XOR finds all 20 base layers equal
   * - E2-2
     - high
     - ``eco/eco2.mk`` applies ``eco/tb.patch`` and ``eco/README.rst``
       describes it, but the file is not in the repository, and the bench has
       no run ``symbol_range``. ``make eco2-sources`` stops at the patch
       step, and with it ``eco2-ppmd_chip``, ``ci-checks`` (which now builds
       ECO 2) and ``make signoff``. The fault ``released_symbol_write`` of the
       ECO's sign-off configuration, ``eco/gatesim_seeds.txt`` and the design
       file name that run. The trial was built with ``eco/rtl.patch`` alone,
       so no simulation of the patched RTL or netlist has checked a clamped
       setting, and the plan names neither the run nor its cases.
     - Add ``eco/tb.patch`` with the run ``symbol_range`` and the model's
       rule. Let it write M of 0, 1, 2, 16, 17 and 31 and G of 0, 1, 15, 16
       and 31, M and G of 31 together, and a write while tracking, and check
       the symbols after each next lock against the model. Name the run and
       its cases in the plan.
     - ``symbol_range`` on the patched RTL and on the ECO's netlist, and the
       fault ``released_symbol_write``, which must fail it
     - fixed: ``eco/tb.patch`` adds ``symbol_range``, which the sign-off runs
       inside ``parameters`` (``runs/eco2_bench.rst``); the fault fails
       ``parameters``
   * - E2-3
     - medium
     - The stage writes the router's markers to ``reports/eco_drc.rpt`` but
       never reads them, and stops only on cells and antennas. No flow gate
       runs on the ECO's database, in make or in ``ci-checks``, although CI
       must fail on a router DRC violation, an unrouted net or negative
       slack. In the trial the detailed router's first pass left 35
       violations (shorts and spacing on Metal2 to Metal5), which its second
       pass cleared. A run that ends with markers or an unrouted net saves
       ``final.odb`` and passes make and CI.
     - Count the markers of ``eco_drc.rpt`` and the signal nets with more
       than one pin and no wire in the stage, and stop on either. Run the
       flow gate on the ECO's final database in ``ci-checks``, with
       ``--drc`` on ``eco_drc.rpt``.
     - the gate on the ECO's database, seen to fail once on a copy with the
       wire of one new net removed
     - fixed: the stage stops on router markers and open nets
       (``eco/route_check.tcl``, seen to fail in
       ``tests/eco_stage_checks.sh``), and ``ci-checks`` runs the flow gate on
       the ECO's layout
   * - E2-4
     - low
     - The plan says that the stage routes the 40 nets that gain or lose a
       pin and that metal fill differs only where the new wires cross. The
       detailed router also rewired 24 nets that the change does not touch.
       64 nets differ in their wiring between the two DEFs, and the
       sign-off's frozen check counts 63 rerouted. Among them are
       ``reset_tree57492``, ``u_core.u_bist_control._002_``,
       ``u_core.u_spine_head._0219_`` and three histogram nets of the symbol
       decision. None of them is in the stage's list or in
       ``eco_paths.rpt``.
     - Record every net whose wiring changed, from a compare of the two
       DEFs, and let the plan say that the router may rewire neighbouring
       nets and that metal fill follows every changed wire.
     - the frozen check's ``nets_rerouted`` and the run record of ECO 2
     - fixed: the record counts every rerouted net, and the plan says that the
       router may rewire neighbours
   * - E2-5
     - low
     - The stage routes signals on Metal2 to TopMetal1, the top's own range,
       while the frozen check holds TopVia1 to TopMetal2 unchanged and the
       plan says that Metal1 to TopMetal2 may change. The released top has
       9.5 mm of signal wire on TopMetal1. A reroute that takes TopMetal1
       passes the stage and fails sign-off. The trial used none.
     - Limit the stage's signal routing to Metal2 to Metal5, and say Metal1
       to Metal5 and Via1 to Via4 in the plan, as the sign-off configuration
       does.
     - the frozen check on the ECO's layout
     - answered in the plan: the stage keeps the top's layers, and the frozen
       check holds TopVia1 to TopMetal2
   * - E2-6
     - low
     - ``load_slew60526`` (``sg13g2_buf_4`` at 1372.8, 1557.4 um) keeps its
       input on d0 and drives ``net60527``, which has neither load nor wire,
       so the router warns of a net with guides and no wire. The buffer
       switches with every change of d0, serves no function and cannot be
       observed in test. The sign-off's structure check accepts it. It lies
       between ``spare_arbiter_c6r0`` (x 1722 um) and the registers
       (x 1072 um), where the longest new net, ``eco2_guard_slots_1``
       (732 um), gives the change's largest slew, 1.84 ns after 2.16 ns in a
       NAND2, and where ``net64185`` grew from 35 to 1,148 um, so that its
       ``sg13g2_inv_1`` drives 0.26 pF of its 0.30 pF limit.
     - Reuse the buffer as a repeater on ``eco2_guard_slots_1`` or on the
       branch of ``net64185`` to ``spare_arbiter_c6r0``, with its pins in
       ``eco/eco2.tcl``. Otherwise state in the plan that it stays as a dead
       cell.
     - ``eco_paths.rpt``, and the sign-off's structure and electrical checks
     - fixed: the buffer repeats ~g4 to the far NAND2s
   * - E2-7
     - low
     - Now that a used spare keeps its name, the stage cannot tell it from
       an unused one. Its test that the spare exists only catches a missing
       name. A spare listed twice, or a later change that starts from ECO 2's
       database and lists one of its spares, moves the spare's pins off
       their design nets without an error.
     - Before wiring a spare, require every input on a tie net of its own
       cluster and its output open, and stop otherwise.
     - the stage run on ECO 2's own ``final.odb`` with ``eco/eco2.tcl``,
       which must stop
     - fixed: the stage stops on a listed spare with an input off its tie, seen
       in ``tests/eco_stage_checks.sh``
   * - E2-8
     - low
     - The records do not follow the new naming rule. The status of SP5
       still says that the floorplan check counts ``eco_spare_`` cells, which
       it no longer does. The plan says that the checks read the list of
       used spares, but ``scripts/scan_shift.py`` still sets apart every
       flop named ``spare_*_c*r*_`` and would fail on the first used spare
       flop (SP9). The inventory after ECO 2 that the plan places in the
       integration notes is not there.
     - Update the status of SP5, give ``scripts/scan_shift.py`` the option
       ``--used-spares``, and add the inventory.
     - the floorplan and scan shift checks on the ECO's layout
     - fixed: SP5's status, ``--used-spares`` in the scan shift check, and the
       inventory in ``doc/integration.rst``
   * - E2-9
     - low
     - Some figures and descriptions of the plan differ from the layouts.
       Taking one gate from ``spare_tracking_c2r0`` leaves cells at most
       239.9 um from that kind, not 243 um. Four clusters at the east end
       (``spare_buffers_c10r0``, ``spare_frames_c10r1``,
       ``spare_bist_c11r0`` and ``spare_buffers_c11r1``, 159 to 172 um) can
       also give up any gate, and ``spare_ingest_c0r1`` also a NOR2 or an
       inverter. ``data_slots[4]`` and ``guard_slots[2]`` have no inverter
       after their AOI cell, contrary to the plan's description of the cone.
     - Correct the figures, and describe the inverted storage of the two
       bits that reset to 1.
     - the floorplan check's reach figure
     - fixed in the plan
   * - E2-10
     - low
     - The specification's new sentence says that every register stores the
       value that an out-of-range field is taken as. The RTL stores
       ``sync_symbols`` and ``loss_symbols`` as written, so a 0 stays 0,
       although the loop then acts as with 1. No status word reads a
       register back, so the sentence cannot be verified either.
     - Limit the sentence to ``symbol`` and to the fields that the RTL
       clamps when written, or state that a 0 in the sync or loss symbols
       acts as 1.
     - a reading of the interface specification against ``ppmd_registers``
     - fixed in the interface specification

Not checked by the review: the whole sign-off of ECO 2. Of its checks only
``frozen``, ``structure`` and ``electrical`` were run, each alone, so DRC,
LVS, the sign-off's own routing and antenna checks, slack with its derates,
clocks, power and IR drop were not seen on the trial. No bench or netlist
simulation ran, since the run ``symbol_range`` does not exist, and neither the
scan shift simulation nor the four-state check ran on the ECO's netlist. The
new nets of 0.4 to 1.15 mm on the smallest drivers were not analysed for
crosstalk, which neither the stage nor the sign-off times. Test coverage of
the logic that the change leaves redundant (the second AND of
``guard_slots[4]``'s AOI cell and the dead buffer) was not assessed. The
timing figures above come from the stage's own extraction, not from the
sign-off's.
