Static IR drop under the virus workload
=======================================

The chip is fed from six VDD and six VSS pads into the top's TopMetal1 and
TopMetal2 mesh. Over each of the four partition copies the top has only its
horizontal TopMetal2 straps, which reach the partition through vias onto the
partition's vertical TopMetal1 pins. Each level is analysed by its own
sign-off run at the typical corner (1.20 V) under the workload's activity.
The partition run feeds the partition only at the crossings of the top's
TopMetal2 straps with its TopMetal1 pins (399 VDD and 418 VSS points in
``signoff/hyp_partition.toml``). The top run feeds the core ring from the
core-side pins of the supply pads and draws each partition copy's current
(23.81 mW, the partition run's own power figure) at that copy's pins.

Every figure was inside its limit before repair, with the top's VDD the
closest at 74% of its share. The top was then repaired (see `Repair`_), and
the partition was kept as built.

Figures of each level
---------------------

Both sign-off ``ir`` checks pass against 0.8% at the workload's power. The
figures below are scaled by 1.25 for the limit, because static drop scales
with current. Each level's share is 1% of the supply at 1.25 times the power,
or 12.0 mV. The top's analysis carries 109.8 mW, its 117.7 mW less the pads'
own 7.9 mW.

.. code-block:: text

   hyp_partition  drop/VDD  0.024083 % (at most 0.8), 0.289 mV at clkbuf_leaf_1_g_lane_1__u_lane_u_multiplier__0009_ (695.5, 196.068)
   hyp_partition  drop/VSS  0.02325 % (at most 0.8), 0.279 mV at rebuffer7085 (719.965, 812.487)
   ppmd_chip      drop/VDD  0.5895 % (at most 0.8), 7.07 mV at u_core.g_partition[1].u_partition (2248.4, 2366.03)
   ppmd_chip      drop/VSS  0.35042 % (at most 0.8), 4.21 mV at u_core.g_partition[2].u_partition (1009.36, 899.894)

.. list-table::
   :header-rows: 1

   * - Level and rail
     - At the workload's power
     - At 1.25 times
     - Share used
   * - Partition, VDD
     - 0.289 mV (0.024%)
     - 0.361 mV (0.030%)
     - 3%
   * - Partition, VSS
     - 0.279 mV (0.023%)
     - 0.349 mV (0.029%)
     - 3%
   * - Top, VDD
     - 7.07 mV (0.59%)
     - 8.84 mV (0.74%)
     - 74%
   * - Top, VSS
     - 4.21 mV (0.35%)
     - 5.26 mV (0.44%)
     - 44%

The top's worst drop on either rail lies at a partition copy's pins, not
among its own cells (5.39 mV VDD in the band below the centre channel,
3.63 mV VSS at the west pads). The east and west VDD pads sit level with the
lower half of the band and the VSS pads level with its upper half, so VDD is
worst at the upper copies and VSS at the lower ones.

Flat sum
--------

``make ir-flat`` runs ``scripts/ir_flat.py`` on the sign-off runs in
``build/signoff/``. For every pin of every copy it adds the partition's own
drop at that pin to the top's drop at the copy's pins, scales the sum by 1.25
and fails if it is above 2% of the supply (24.0 mV). The partition's pins are placed at each copy's origin from
``build/ppmd_chip/final.def`` and mirrored for the FS copies. The top's own
cells count with the top's drop alone. The script also prints each level
against its 1% and writes the summed drop of every pin to
``build/ir/VDD.flat.csv`` and ``VSS.flat.csv``. The figures here come from
the partition's recorded run, which ended in SIGNOFF PASS, and from the top's
run:

.. code-block:: sh

   make ir-flat IR_BLOCK_RUN=build/signoff/hyp_partition_record

.. code-block:: text

   flat: 7.363 mV at u_core.g_partition\[1\].u_partition/clkbuf_leaf_1_g_lane_1__u_lane_u_multiplier__0009_ (2339.50, 2073.63), x1.25 = 9.204 mV = 0.767% against 2% (24.0 mV)
   flat: 4.484 mV at u_core.g_partition\[2\].u_partition/FILLER_213_1457 (1134.96, 575.66), x1.25 = 5.605 mV = 0.467% against 2% (24.0 mV)
   PASS  flat drop within 2% of 1.2 V on VDD and VSS at 1.25 times the workload's power

.. list-table::
   :header-rows: 1

   * - Copy
     - Placed
     - Top at its pins, VDD and VSS
     - Sum at 1.25 times, VDD
     - Sum at 1.25 times, VSS
   * - ``g_partition[0]``
     - N
     - 6.78 and 3.47 mV
     - 8.83 mV (0.74%)
     - 4.69 mV (0.39%)
   * - ``g_partition[1]``
     - N
     - 7.07 and 3.62 mV
     - 9.20 mV (0.77%)
     - 4.88 mV (0.41%)
   * - ``g_partition[2]``
     - FS
     - 5.91 and 4.21 mV
     - 7.75 mV (0.65%)
     - 5.61 mV (0.47%)
   * - ``g_partition[3]``
     - FS
     - 6.21 and 4.01 mV
     - 8.12 mV (0.68%)
     - 5.36 mV (0.45%)

The worst sum is 38% of the limit on VDD and 23% on VSS.

Maps
----

``scripts/ir_map.py`` draws the worst drop in each square of the layout at the
workload's power, VDD on the left and VSS on the right. Grey squares hold no
supply pin, mostly SRAMs. The colour bar runs from no drop (blue) to the
map's top value (red).

The partition (8 um squares, 0 to 0.3 mV). The dots are the supply sources
at the strap crossings. The drop is highest in the centre column between the
SRAMs, at lane 1's multiplier beside the south SRAMs on VDD and at the scorer
beside the north SRAMs on VSS, 0.29 mV at most.

.. image:: hyp_partition_ir_virus.png

The top (10 um squares, 0 to 8 mV). Each copy is filled with the top's drop
at its pins, which the top run gives as one value a copy and rail.

.. image:: ppmd_chip_ir_virus.png

The flat sum (10 um squares, 0 to 8 mV), from the files that ``ir-flat``
writes. It differs from the top's map by the partition's own 0.3 mV at most.

.. image:: ppmd_chip_ir_flat_virus.png

You can redraw the maps after ``make ir-flat`` with:

.. code-block:: sh

   python3 scripts/ir_map.py --def build/hyp_partition/final.def --sources signoff/hyp_partition.toml \
     --vdd build/signoff/hyp_partition/ir/VDD.voltage.csv --vss build/signoff/hyp_partition/ir/VSS.voltage.csv \
     --scale-mv 0.3 --png runs/hyp_partition_ir_virus.png
   python3 scripts/ir_map.py --def build/ppmd_chip/final.def --block-lef build/hyp_partition/hyp_partition.lef \
     --vdd build/signoff/ppmd_chip/ir/VDD.voltage.csv --vss build/signoff/ppmd_chip/ir/VSS.voltage.csv \
     --scale-mv 8 --pixel-um 10 --zoom 1 --png runs/ppmd_chip_ir_virus.png
   python3 scripts/ir_map.py --def build/ppmd_chip/final.def --vdd build/ir/VDD.flat.csv --vss build/ir/VSS.flat.csv \
     --scale-mv 8 --pixel-um 10 --zoom 1 --png runs/ppmd_chip_ir_flat_virus.png

Repair
------

The top's drop came mostly from the way into the core. The ring's pad
connections reach the pad bus only on the east and west sides, one 13.33 um
TopMetal2 strap a pad, and none lands on a supply pad itself. The four
north and south VDD pads, and the four VSS pads there, fed the core only
through the pad bus around the corners. Every band cell therefore sat 4.2 to
5.4 mV low on VDD, and the signal pads' supply pins beside the west VDD pad
were already 2.1 mV low.

``flow/ppmd_chip/pdn.tcl`` now links every core supply pad straight to its
own ring over the width of its core-side pin (55 um on the north and south
sides). The VSS links of the north and south pads run on TopMetal1 under the
outer VDD ring and step 5 um clear of the VDD straps. The TopMetal2 straps
are also 15 um wide instead of 10 um, at the same centres, so the
partitions' sources in ``signoff/hyp_partition.toml`` still lie on them, and
TopMetal2 stays at 60% density against its 70% limit. Widening alone
(layout ``be_chip_a``) raised VDD at the partitions from 7.07 to 7.94 mV,
because more current then crossed the same pad bus, so it is kept only
together with the links. Links alone (``be_chip_c``) gave 4.93 and 3.53 mV
but lost up to 21 ps of setup at the slow corner, so that layout was not
kept.

The partition's hot spots are single trunk buffers of the root-gated clock
(``sg13g2_buf_16`` on ``_1210_``, up to 57 uA) halfway along a Metal1 rail
between two TopMetal1 stacks 56 um apart. A TopMetal1 strap every 28 um
would halve that rail length, but in a trial it blocked Metal2 and Metal4
tracks at the lanes and left the partition at -0.83 ns setup after the ECO
(against +0.04 ns), so the partition keeps its grid. Spreading the clock
buffers does not help here, since each spot is one buffer alone.

Each layout was judged on the flow's global route and then carried through
the ECO and the final stage. The sign-off ``ir``, ``grid``, ``slack`` and
``routing`` checks were run on the repaired top (all pass):

.. code-block:: text

   drop/VDD  0.43975 % (at most 0.8), 5.277 mV at u_core.g_partition[1].u_partition (2248.4, 2366.03)
   drop/VSS  0.27192 % (at most 0.8), 3.263 mV at u_core.g_partition[2].u_partition (1009.36, 899.894)
   figures: setup_slack_ns=0.25211 hold_slack_ns=0.14294

.. list-table::
   :header-rows: 1

   * - Rail, at 1.25 times the workload's power
     - Before repair
     - After repair
     - Limit
   * - Partition VDD (lane 1 multiplier clock leaf)
     - 0.361 mV
     - same layout
     - 12.0 mV
   * - Partition VSS (scorer, north SRAM edge)
     - 0.349 mV
     - same layout
     - 12.0 mV
   * - Top VDD (pins of ``g_partition[1]``)
     - 8.84 mV (74% of share)
     - 6.60 mV (55%)
     - 12.0 mV
   * - Top VDD, own cells (band below the centre channel)
     - 6.74 mV
     - 4.61 mV
     - 12.0 mV
   * - Top VSS (pins of ``g_partition[2]``)
     - 5.26 mV (44%)
     - 4.08 mV (34%)
     - 12.0 mV
   * - Flat sum VDD (``g_partition[1]``, lane 1 multiplier)
     - 9.20 mV (0.77%)
     - 6.96 mV (0.58%)
     - 24.0 mV
   * - Flat sum VSS (``g_partition[2]``, scorer)
     - 5.61 mV (0.47%)
     - 4.43 mV (0.37%)
     - 24.0 mV

Sign-off slack of the top, before (``build/signoff/ppmd_chip``) and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup, slow corner (worst mode, capture)
     - +0.156 ns
     - +0.252 ns
   * - Hold, fast corner (every mode)
     - +0.134 ns
     - +0.143 ns

Every mode and corner kept or gained slack but one: setup in shift mode at
the fast corner fell from 3.788 to 3.763 ns. The repaired maps, on the same
8 mV scale as those above:

.. image:: ppmd_chip_ir_repaired.png

.. image:: ppmd_chip_ir_flat_repaired.png

The flat sum after repair comes from:

.. code-block:: sh

   python3 scripts/ir_flat.py --top-def build/be_chip_b/final.def --block-lef build/hyp_partition/hyp_partition.lef \
     --top-run build/be_sig_chip_b --block-run build/signoff/hyp_partition_record \
     --block-config signoff/hyp_partition.toml --flat-dir build/be_ir_after

The repaired top was not run through DRC, LVS or the whole sign-off. The
links and wider straps passed the router's own check and the sign-off
``routing`` check, but TopMetal2 density and the pad-ring rules were not
checked by the DRC decks.

The check on a bad input
------------------------

The check was run once on a copy of the partition's VDD file in which one
pin (``FILLER_105_2448``) was made 30 mV low. It fails at every copy:

.. code-block:: text

   partition level: 30.039 mV, x1.25 = 37.549 mV = 3.129% of 1.2 V, over its 1% (12.0 mV)
   flat: 37.113 mV at u_core.g_partition\[1\].u_partition/FILLER_105_2448 (2821.92, 2278.24), x1.25 = 46.391 mV = 3.866% against 2% (24.0 mV)
   FAIL  VDD 3.866% at u_core.g_partition\[1\].u_partition/FILLER_105_2448 (2821.92, 2278.24) over 2%

It also fails on a missing file, a file without pins, a line it cannot read,
the other net's file, a partition pin outside the partition's outline, and a
copy that the top's voltage file lacks or places outside its outline.

What was not checked
--------------------

- The top run draws each copy's current at one node, joined through a small
  fixed resistance to the middle of each of its TopMetal1 pins. Its drop at
  a copy is therefore one value for all of that copy's pins, measured at
  their middle, and the sum counts part of the drop along the pins at both
  levels.
- The top run takes each copy at the partition run's power, not from the
  copy's own activity in the top's testbench.
- The supply pads' own resistance and current are left out. The sources are
  the pads' core-side pins.
- The partition's sources follow the top's strap pitch (50 um) and lie on
  the straps of the FS copies. The top's TopMetal2 straps are not symmetric
  about the band's centre line (1632.96 um), where the nearest strap is a VSS
  strap at 1627.96 um. Over the N copies every source therefore lies
  4.84 um outside its strap, and the real crossings there are 9.84 um lower
  in the partition's frame. At 0.94 mA a pin, the drop along a 6 um
  TopMetal1 pin for that shift is a few microvolts (an estimate). The
  partition was not run with the N copies' crossings. ``ir-flat`` prints the
  offset for each copy.
- Only static drop at the typical corner was analysed. Dynamic drop, current
  density and the slow corner's power were not.

Final layouts under the virus window
------------------------------------

Both configurations now take power and IR over the virus run's window, the
full event rate with random arrival times (``power_virus.rst``), where the
figures above took the whole ``workload`` run. The layouts are those of the
whole sign-off (``ppmd_chip_final_signoff.rst``, commit 1e3d6cd). The maps
above are the "before" state at the workload's power. The section after
this one gives the layout before repair, rebuilt under the virus window.

.. code-block:: text

   hyp_partition  drop/VDD  0.028083 % (at most 0.8), 0.337 mV at clkbuf_leaf_11__1209_ (146.16, 498.452)
   hyp_partition  drop/VSS  0.026083 % (at most 0.8), 0.313 mV at clkbuf_leaf_110__1209_ (175.564, 169.723)
   ppmd_chip      drop/VDD  0.65008 % (at most 0.8), 7.8 mV at u_core.g_partition[3].u_partition (2247.44, 899.894)
   ppmd_chip      drop/VSS  0.44367 % (at most 0.8), 5.32 mV at u_core.g_partition[2].u_partition (1009.36, 899.894)

.. list-table::
   :header-rows: 1

   * - Level and rail
     - At the virus power
     - At 1.25 times
     - Share used (1%)
   * - Partition, VDD
     - 0.337 mV
     - 0.42 mV (0.035%)
     - 4%
   * - Partition, VSS
     - 0.313 mV
     - 0.39 mV (0.033%)
     - 3%
   * - Top, VDD
     - 7.80 mV
     - 9.75 mV (0.81%)
     - 81%
   * - Top, VSS
     - 5.32 mV
     - 6.65 mV (0.55%)
     - 55%
   * - Flat sum, VDD
     - 8.14 mV at partition 3
     - 10.17 mV (0.85%)
     - 42% of 2%
   * - Flat sum, VSS
     - 5.64 mV at partition 2
     - 7.05 mV (0.59%)
     - 29% of 2%

The top's VDD now uses 81% of its share at 1.25 times the virus power, and
its worst point has moved from partition 1 to partition 3, the lower east
copy. The west VSS pad lost its TopMetal2 link, since the pieces left beside
its pad connection were under 5 um, and VSS is worst at the lower west copy.
No further repair was made, because every figure is inside its limit.

The partition (0 to 0.4 mV), the top (0 to 10 mV) and the flat sum (0 to
10 mV), VDD left and VSS right:

.. image:: hyp_partition_ir_final.png

.. image:: ppmd_chip_ir_final.png

.. image:: ppmd_chip_ir_flat_final.png

Before and after repair under the virus window
----------------------------------------------

The "before" maps further up were drawn at the workload's power. To compare
both grids under the virus window, the top was rebuilt as it stood before the
grid repair: release 1.0 (commit b599112) with the top's grid script of
commit 8a461aa, the last before the repair (79a0c7e), in a build folder of
its own. Both layouts were built from committed files and run through the
sign-off ``power`` and ``ir`` checks with the released partition's whole
sign-off run (SIGNOFF PASS, 0.337 mV VDD, the same figures as release 1.0) in
``build/signoff/hyp_partition`` of each folder, so that every copy counts with
its run's 39.51 mW. The "after" layout is release 1.0 rebuilt in the same way,
and its figures equal those of the release's own run.

.. code-block:: sh

   # the released partition and the top after repair
   git worktree add --detach ../rel10 b599112
   cd ../rel10
   make final-ppmd_chip handoff-hyp_partition check-hyp_partition
   signoff run signoff/hyp_partition.toml -j 4 --out build/signoff/hyp_partition
   signoff run signoff/ppmd_chip.toml --only power,ir -j 4 --out build/signoff/ppmd_chip

   # the top before repair, beside it
   git worktree add --detach ../before_repair b599112
   cd ../before_repair
   git show 8a461aa:flow/ppmd_chip/pdn.tcl > flow/ppmd_chip/pdn.tcl
   make final-ppmd_chip
   cp ../rel10/build/hyp_partition/final.gds build/hyp_partition/
   cp -a ../rel10/build/signoff/hyp_partition build/signoff/
   signoff run signoff/ppmd_chip.toml --only power,ir -j 4 --out build/signoff/ppmd_chip

   # flat sums, each against the released partition run
   python3 scripts/ir_flat.py --top-def TOP/build/ppmd_chip/final.def \
     --block-lef ../rel10/build/hyp_partition/hyp_partition.lef --top-run TOP/build/signoff/ppmd_chip \
     --block-run ../rel10/build/signoff/hyp_partition --block-config signoff/hyp_partition.toml --flat-dir FLAT

The maps were drawn with ``scripts/ir_map.py`` as above, at 10 um squares and
on one scale of 0 to 12 mV for both layouts.

.. code-block:: text

   before  ppmd_chip  drop/VDD  0.91125 % (at most 0.8), 10.9 mV at u_core.g_partition[1].u_partition (2247.44, 2366.03)   FAIL
   before  ppmd_chip  drop/VSS  0.56075 % (at most 0.8), 6.73 mV at u_core.g_partition[2].u_partition (1009.36, 899.894)
   after   ppmd_chip  drop/VDD  0.65008 % (at most 0.8), 7.8 mV at u_core.g_partition[3].u_partition (2247.44, 899.894)
   after   ppmd_chip  drop/VSS  0.44367 % (at most 0.8), 5.32 mV at u_core.g_partition[2].u_partition (1009.36, 899.894)
   before  flat: 11.272 mV at u_core.g_partition\[1\].u_partition/clkbuf_leaf_11__1209_, x1.25 = 14.090 mV = 1.174% against 2%
   after   flat:  8.138 mV at u_core.g_partition\[3\].u_partition/clkbuf_leaf_11__1209_, x1.25 = 10.172 mV = 0.848% against 2%

At 1.25 times the virus power:

.. list-table::
   :header-rows: 1

   * - Level and rail
     - Before repair
     - After repair
     - Limit
   * - Partition VDD (lane clock leaf ``clkbuf_leaf_11__1209_``)
     - 0.42 mV (0.035%)
     - same layout
     - 12.0 mV (1%)
   * - Partition VSS (``clkbuf_leaf_110__1209_``)
     - 0.39 mV (0.033%)
     - same layout
     - 12.0 mV (1%)
   * - Top VDD, worst copy
     - 13.67 mV (1.139%) at ``g_partition[1]``, over its share
     - 9.75 mV (0.813%) at ``g_partition[3]``
     - 12.0 mV (1%)
   * - Top VSS, worst copy
     - 8.41 mV (0.701%) at ``g_partition[2]``
     - 6.66 mV (0.555%) at ``g_partition[2]``
     - 12.0 mV (1%)
   * - Flat sum VDD
     - 14.09 mV (1.174%) at ``g_partition[1]``
     - 10.17 mV (0.848%) at ``g_partition[3]``
     - 24.0 mV (2%)
   * - Flat sum VSS
     - 8.80 mV (0.734%) at ``g_partition[2]``
     - 7.05 mV (0.587%) at ``g_partition[2]``
     - 24.0 mV (2%)

Under the virus window the grid before repair fails the top's own limit on
VDD, both in the sign-off ``ir`` check (0.911% against 0.8%) and against its
1% share at 1.25 times the power. The sum of both levels stays within 2%
either way. The repair takes the worst top VDD drop from the upper copies,
which the north pads fed only through the pad bus, to the lower east copy.

The top before and after repair, then the flat sums before and after, each
with VDD on the left and VSS on the right:

.. image:: ppmd_chip_ir_virus_before.png

.. image:: ppmd_chip_ir_virus_after.png

.. image:: ppmd_chip_ir_flat_virus_before.png

.. image:: ppmd_chip_ir_flat_virus_after.png

Only the grid script differs between the two builds, but the grid changes
the layout's starting point, so placement, the tree and repair differ too.
Of 21,246 cells after repair (21,303 before, fill not counted), 12,958 have
the same place and size in both, 8,215 stand elsewhere and 204 have another
size, and 100 repair buffers of the "before" layout and 43 of the "after"
layout have no counterpart. Total power is the same (177.66 and 177.65 mW),
so these moves shift where current is drawn inside the band by little, and
the drop at the partition copies, where it is worst, follows the grid. The
flow's own figures after its ECO were +0.08 ns setup before and +0.13 ns
after, with hold at +0.13 ns in both.
