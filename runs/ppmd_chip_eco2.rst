ECO 2: the symbol setting taken into its range
==============================================

Release 1.3.2 stored the ``symbol`` setting as written, and its interface
specification left the symbols and losses of lock of an M outside 2 to 16 or
a G outside 1 to 15 unspecified. Every other field already had a stated
outcome. The specification now takes each field into its range (Settings
outside their ranges), and ECO 2 makes the top of release 1.3.2 do so with
new metal and vias alone. The plan is ``doc/plan.rst`` (ECO 2), its review
``doc/design_review.rst`` (Review of ECO 2), and the bench's side
``runs/eco2_bench.rst``.

Cause
-----

``ppmd_registers`` loads bits 4:0 and 12:8 of the written word into
``data_slots`` and ``guard_slots`` unchanged. A write of M = 1 gives a
symbol period of M + G slots with one data slot, and the patched bench's
run ``parameters`` fails on the RTL of 1.3.2 at every seed it was given
(seeds 1 to 8, first line ``unexpected status frame`` at the lock with
M = 17 and M + G = 32).

Change
------

``eco/rtl.patch`` takes M and G into their ranges on the write. In the
layout, eleven spare gates and the buffer ``load_slew60526``, which bit 0 of
M no longer needs, build the clamp in front of the existing AOI cells of the
register bits. ``eco/eco2.tcl`` lists every pin and net. The stage
(``eco/metal_eco.tcl``) moves 13 design pins and wires in the 11 spares,
creates 12 nets and routes the 42 nets that gained or lost a pin. The router
rewired 61 nets in all, as the sign-off's frozen check counts them, the
others to clear its own violations on the way.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Spares used
     - Distance to the registers
   * - ``spare_bist_c5r0``
     - NOR2, O21AI, MUX2, A21OI (the M logic)
     - 472 to 520 um
   * - ``spare_tracking_c1r0``
     - MUX2, inverter, NAND2, NOR2, O21AI (the G logic)
     - 360 to 417 um
   * - ``spare_arbiter_c6r0``
     - NAND2
     - 713 um
   * - ``spare_ingest_c0r1``
     - NAND2, feeding the O21AI of ``spare_tracking_c1r0``
     - 373 um to its load

The nearer clusters would leave cells 232 to 268 um from an unused spare of
a used kind. With these, the farthest logic cell lies 195.9 um from an
unused spare of its farthest kind (O21AI), against 162.8 um in 1.3.2. The
spares left at the top are given by kind in ``doc/integration.rst`` (ECO 2).
The routed picture ``runs/ppmd_chip_eco2.png`` marks the used spares in
yellow and the wires of their nets in cyan.

.. image:: ppmd_chip_eco2.png
   :width: 480
   :alt: Routed top with the eleven used spares and their nets marked

Base layers
-----------

The stage starts from the filled, routed database of 1.3.2 and ends with
the same 61,547 instances, each with its name, master, place and
orientation (the stage compares them and the frozen check keeps
``placement`` and ``base_layers``). The GDS is merged by the release's
script, and the fill script carries the Activ and GatPoly fill of the
released GDS over unchanged. Without that, one Activ fill square moved
where a via went away (review finding E2-1). ``make xor-ppmd_chip_eco2``
then compares the two GDS files by a geometric XOR:

::

   Metal stack XOR polygons by layer: Via1 122, Metal2 1785, Via2 333, Metal3 1535, Via3 199, Metal4 1896, Via4 276, Metal5 1276
   Base layers compared: 20, differing: 0
   GDS XOR: PASS

The 20 base layers and datatypes include the wells, implants, Activ,
GatPoly, Cont, the Activ and GatPoly fill and the SRAMs' and pads' marker
layers. Metal1, TopVia1, TopMetal1, TopVia2 and TopMetal2 have no changed
shape. The counts on Metal2 to Metal5 include the metal fill, which the fill
script makes again around every changed wire. The XOR script fails on a copy
of the partition's GDS with one cell moved by a site
(``tests/gds_xor_moved_cell.sh``: Activ, GatPoly, Cont, pSD and NWell
differ).

Timing and power
----------------

Figures of the sign-off runs of release 1.3.2 (``ppmd_chip``) and of this
release (``ppmd_chip-eco2``), and of the project's checks on each layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3.2
     - ECO 2
     - Goal
   * - Top setup slack, slow corner
     - +0.2068 ns
     - +0.2070 ns
     - at least +0.187 ns
   * - Top hold slack, fast corner
     - +0.0812 ns
     - +0.0812 ns
     - at least +0.061 ns
   * - Flat setup and hold slack
     - +0.169, +0.071 ns
     - +0.170, +0.071 ns
     - at least +0.149, +0.051 ns
   * - Clock insertion and skew across the hierarchy
     - 3.078, 0.244 ns
     - 3.079, 0.244 ns
     - 5.9 ns, goal 0.30 ns
   * - Chip power under the virus workload
     - 172.312 mW
     - 172.314 mW
     -
   * - Idle cell power, typical and slow corners
     - 12.4%, 12.5%
     - 12.4%, 12.5%
     - goal 13.0%
   * - Static drop of the top, and flat
     - 0.636%, 0.833%
     - 0.636%, 0.833%
     - goals 0.651%, 0.85%
   * - Signal wire and vias of the top
     - 2,185,914 um, 270,252
     - 2,195,856 um, 270,544
     -
   * - Placed cells; added, removed, resized, moved
     - 30,390
     - 30,390; 0, 0, 0, 0
     - 30,672; 0, 0, 0, 0

The worst path through an ECO cell runs from
``u_core.u_spine_head.reg_address[4]`` through the hold select, the NOR2 of
``spare_bist_c5r0`` and the AOI cell of ``data_slots[2]``, with a setup
slack of +0.46 ns at the slow corner in the stage's own timing. The NOR2
drives four register inputs about 500 um away in 1.7 ns. The worst hold
slack through an ECO cell is +0.40 ns at the fast corner, into
``guard_slots[2]``, so no hold cell was needed. The top's worst paths are
those of 1.3.2 (the seed table's SRAM read into the memory test's capture
register).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
47ce70b (2 h 54 min, beside other runs). It rebuilt release 1.3.2 and ECO 2
on it and gave:

::

   SIGNOFF PASS hyp_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ppmd_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS ppmd_chip-eco2: 32 passed; not applicable: rebuilt, record
   signoff: every step passed

The ECO's run passed ``frozen`` (no cell added, removed, resized or moved;
ports, pins, outline, placement, base layers, clock tree and TopVia1 to
TopMetal2 unchanged), ``equiv`` against the synthesis of the patched RTL,
``rtl``, ``drc`` with the density deck, ``lvs``, ``faults`` (the released
write planted in the patched copy fails ``parameters``) and ``mutants``
(26 of 30 and 16 of 20, as in 1.3.2). Every project step passed on the ECO's
layout: flat timing, the clock across the hierarchy, scan shift through the
ten chains, idle power, the four-state check, the probe runs, 108 chosen
seeds on the ECO's netlist, the flat drop, the release goals and the
floorplan check with its used spares. The ``--release`` runs of
``hyp_partition`` (30 passed) and ``ppmd_chip`` (31 passed) passed in the
same clone.

One run of the seed regression of the patched bench on the patched RTL then
failed at one seed of 2,304 (``symbol_range`` seed 54), on the run's own
scenario check, with the chip and the model in agreement. The cause was the
bench's stimulus, and commit eb77cf2 changes only ``eco/tb.patch``
(``runs/eco2_bench.rst``, Seed 54). The ECO configuration's ``--release``
run was started again on eb77cf2 in the same clone; its result is given in
the release record, ``runs/release_1_4_signoff.rst``.

Run time
--------

On this machine the ECO stage takes about half a minute, the merge and fill
of its GDS two and a half minutes, the XOR four to nine minutes on one core,
the equivalence proof of its netlist against the patched RTL ten seconds,
and the sign-off run of ``ppmd_chip-eco2`` about 35 minutes on 6 threads.

Not checked
-----------

- Crosstalk on the new nets of 0.4 to 1.2 mm, which neither the stage nor
  the sign-off times.
- The value that ``symbol`` stores cannot be seen at the pads, so a design
  that took the setting into range only at each lock would pass the bench
  (``runs/eco2_bench.rst``).
- No spare flop or clock gate was used, so design review SP9 stays open.
- The XOR's text layers are compared by count and a digest of position and
  string; the metal stack's marker datatypes may change with the metal.
