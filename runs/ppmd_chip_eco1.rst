Functional ECO 1: the window at lock
====================================

Release 1.0 gives the tracking loop the ``window`` register's W at the
hand-over. When W is written during the dwell that locks, the loop centres
its pulse window with that new W, although the partitions scored the dwell,
and found its peak bin, with the W sent to them before it
(``diagnosis_window_at_lock.rst``). ECO 1 fixes this on the released routed
layout of the top. The partition is unchanged.

The change
----------

``eco/rtl.patch`` adds a 5-bit register ``partition_window`` to the spine
head, loaded with ``window`` when the parameters are sent to the partitions,
and gives it to the tracking loop in place of ``window``. ``eco/tb.patch``
writes W in the locking dwell in the ``parameters`` run, which then fails on
the released RTL at seeds 1 to 32 and passes on the patched RTL. The patch
was reviewed before its layout (``doc/design_review.rst``, Review of ECO 1),
and no fault was found in it.

How the ECO is made
-------------------

``make eco1-ppmd_chip`` applies both patches to copies of ``rtl/`` and
``tb/`` in ``build/ppmd_chip_eco1`` and synthesizes the patched RTL with the
release's own synthesis script and constraints. ``scripts/eco_cones.py`` then
takes from that netlist the fan-in cone of every changed register, down to
registers, macros, pads and ports that keep their names in the routed
database. It checks that no register outside the list appeared or vanished.
``eco/functional_eco.tcl`` opens the release's final layout of the top and:

- takes the fill out and starts an incremental global route,
- adds the new registers and the cone's gates, each placed between the cells
  it connects to, and moves the changed registers' data pins,
- joins a new register's clock and reset to the nearest existing leaf of
  that net with room under the fanout limit of 8, and a new clock gate's
  test enable to the nearest gate's scan enable,
- buffers a released net that the new loads take over the fanout limit,
- removes the gates that then drive nothing (none here),
- legalizes the new cells with every released cell locked,
- routes the changed nets again, extracts both corners, and pads hold with
  delay cells at the ECO's own registers where it is under 0.2 ns at the
  fast corner,
- repairs antennas, fills, and writes the layout, netlist and SPEF.

``make gds-ppmd_chip_eco1`` merges, seals and fills the GDS as for the
release, and ``make equiv-ppmd_chip_eco1`` proves the ECO's netlist equal to
the patched RTL. ``signoff/ppmd_chip_eco1.toml`` signs it off with the top's
locked limits, a ``[frozen]`` table and the ECO's own targets.

.. list-table::
   :header-rows: 1

   * - Cells added
     - Kind
   * - 5
     - ``partition_window`` flops (``sg13g2_dfrbpq_1``)
   * - 1
     - clock gate of those flops (``sg13g2_slgcp_1``)
   * - 6
     - gates of the load condition and the inverter of bit 3, which resets to 1
   * - 5
     - hold delay cells ahead of the new flops (``sg13g2_dlygate4sd3_1``)
   * - 1
     - fanout buffer on the spine head's ``stage[2]``, which the new logic reads

No cell was removed, resized or moved.

First sign-off and its fix
--------------------------

The first sign-off of the ECO passed every check but two:

.. code-block:: text

   FAIL  electrical   25 of 37 items passed
         fail fanout/func/slow_1p08V_125C: 2 pins over; worst reset_tree17851/X 9 (at most 8),
              u_core.u_spine_head.stage[2]$_DFFE_PN0P_/Q 9 (at most 8)
   FAIL  record       runs/signoff.csv has no row for ppmd_chip-eco1

A new flop had joined a reset leaf that already had eight loads, and a new
gate read ``stage[2]``, which had eight. The flow's own repair of slew and
fanout was tried on the whole design and added eight buffers on nets far
from the change, so the stage now picks the nearest leaf with room and
buffers only the nets that its loads take over. The record check needs the
first run with ``--record``.

Results
-------

The figures come from the release 1.1 run: ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone of commit aec2e17, with ``build``
empty (``release_1_1_signoff.rst``). "Release 1.0" is the top's own sign-off
in that run, which rebuilt release 1.0 from the same commit; "with ECO 1" is
the sign-off of ``signoff/ppmd_chip_eco1.toml`` in the same run. The ECO's
layout in that run was the same, byte for byte, as in a second build of the
same commit in another folder (the SHA-256 of ``final.def`` agreed).

.. code-block:: text

   SIGNOFF PASS ppmd_chip: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS ppmd_chip-eco1: 30 passed; not applicable: lock, rebuilt, faults, record

Slow corner (1.08 V, 125 C) unless named; power and IR over the virus
window.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - With ECO 1
   * - Setup slack, worst (capture), and func
     - +0.088042, +0.225040 ns
     - +0.088042, +0.225040 ns
   * - Setup slack, shift
     - +0.710 ns
     - +0.714 ns
   * - Hold slack, worst (shift, fast), and func (fast)
     - +0.136850, +0.136851 ns
     - +0.136850, +0.136851 ns
   * - Cells placed, logic cells at synthesis
     - 33,411, 21,688
     - 33,429, 21,697
   * - Registers
     - 5,124
     - 5,129
   * - Cells added, removed, resized, moved (goals: 18, 0, 0, 0)
     - not applicable
     - 18, 0, 0, 0
   * - Nets routed again
     - not applicable
     - 39
   * - Wire length, vias
     - 2,143,457 um, 269,841
     - 2,143,818 um, 269,989
   * - Router violations, DRC markers
     - 0, 0
     - 0, 0
   * - Power over the virus window, typical
     - 177.651 mW
     - 177.656 mW
   * - Static IR drop, VDD (limit 0.8%)
     - 0.650% (7.80 mV)
     - 0.650% (7.80 mV)
   * - Worst clock slew at a sink
     - 74.7 ps
     - 111.8 ps
   * - Mutants caught, all and control
     - 26 of 30, 90%
     - 26 of 30, 90%
   * - Coverage, lines and branches
     - 99.12%, 98.22%
     - 99.12%, 98.23%

The project's checks of the top, run by ``make signoff`` on each layout
(``flat-ppmd_chip``, ``clock-ppmd_chip`` and the others on the release;
``checks-ppmd_chip_eco1`` on the ECO):

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - With ECO 1
   * - Flat setup (slow), hold (fast)
     - +0.065, +0.093 ns
     - +0.065, +0.093 ns
   * - Clock insertion and skew across the hierarchy, slow
     - 2.922 ns, 0.281 ns
     - 3.143 ns, 0.502 ns (limits 5.9, 0.7)
   * - Clock insertion and skew across the hierarchy, fast
     - 1.251 ns, 0.134 ns
     - 1.332 ns, 0.215 ns
   * - Idle against full-load cell power, typical
     - 14.4% (11.705 of 81.539 mW)
     - 14.4% (11.710 of 81.544 mW)
   * - Flat IR drop at 1.25 times, VDD and VSS (limit 2%)
     - 0.848%, 0.587%
     - 0.848%, 0.587%
   * - Scan shift, four-state, channels
     - pass, pass, 29.76 um
     - pass, pass, 29.76 um

The clock tree across the hierarchy is the one figure that the ECO moves
noticeably. The latest sinks are the five new flops, at 3.143 ns, behind
their new clock gate on a leaf of the spine head's clock. The latest released
sink is still at 2.922 ns
(``build/ppmd_chip_eco1/reports/clock_tree_slow_1p08V_125C.rpt``). The skew
across the hierarchy grows from 0.281 to 0.502 ns, inside its 0.7 ns. The
paths of those flops are in the sign-off's slack, whose worst paths are
unchanged, and the stage's own timing gives their data pins at least
0.204 ns of hold at the fast corner after padding. The worst clock slew at a
sink rises from 74.7 to 111.8 ps, on the same new branch.

``make equiv-ppmd_chip_eco1`` proved the ECO's netlist equal to the patched
RTL in 9 s (``EQUIVALENT``, scan held off as in the release's proof). In
development the released netlist was given to the same proof against the
patched RTL as a bad input: the checker found no proof (``INCONCLUSIVE``,
exit 2), and the target failed. The sign-off's ``equiv`` and ``rtl`` checks
of the ECO passed. The ``rtl`` check left 100 of 16,270 compare points in
the tracking loop's multiplier resting on 20,000 random cycles rather than a
proof, where the release's top had 101 of 16,255. The ``gatesim`` check ran
the patched bench on the ECO's netlist and passed. ``make regress-eco1``
passed all 2,176 runs on the patched RTL and bench (``regress.rst``), the
seeds that failed on release 1.0 among them.

The failing seeds were also run on the ECO's routed netlist, with the
simulator build that the ``gatesim`` check of this run made
(``build/signoff/ppmd_chip-eco1/gatesim/final/obj/bench``, the patched
bench on ``final.v`` with the kit's cell models), each from a zero start
and from a random start (``+verilator+rand+reset+2``):

.. list-table::
   :header-rows: 1

   * - Run
     - Seeds
     - Result
   * - ``parameters``
     - 1 to 32, and 38, 48, 102, 114, 122
     - 74 of 74 pass (37 seeds, two starts)
   * - ``resets``
     - 1 to 8, and 38
     - 18 of 18 pass

No run printed a ``MISMATCH`` line. These runs were made by hand with
``xargs`` over the seed list; they are not a make target.

The picture ``ppmd_chip_eco1_cells.png`` shows the ECO's region of the top
(x 1300 to 1480 um, y 1540 to 1640 um) in the layout of this build: the
released cells in grey, the eighteen added cells in red, and blue lines from
each added cell to the cells that it connects to. It was drawn with::

   python3 scripts/eco_map.py --start build/ppmd_chip/final.def \
     --def build/ppmd_chip_eco1/final.def \
     --lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
     --area 1300 1540 1480 1640 --pixel-um 0.2 --png runs/ppmd_chip_eco1_cells.png

The partition
-------------

The partition is unchanged: the patch touches only the spine head and the
tracking loop, which lie in the top. So there is no partition ECO and no new
partition view, and the top with the ECO reads the release's partition
views. The top's own layout is the one that changed.

Not checked
-----------

- The five new flops are plain flops outside the scan chains. Scan shift
  and capture do not test them or the six gates that load them.
- The regression starts every register at zero and simulates no netlist.
  The ECO's netlist is simulated only by the sign-off's ``gatesim`` runs at
  seed 1.
- The hand-off manifest in ``build/handoff/ppmd_chip_eco1`` records the
  clone as having uncommitted changes. The only one was ``runs/signoff.csv``,
  which ``--record`` had written earlier in the same run.
