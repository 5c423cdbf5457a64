Engineering changes on a released layout
========================================

This folder holds the changes made to a released layout after its sign-off.
Release 1.5 is a new layout run with ECO 2's change in ``rtl/``, so make no
longer builds any ECO, and the scripts and patches here are kept as the
record of release 1.4. They run at commit 8010f20 (release 1.4's records),
where ``make signoff`` builds release 1.3.2 and then ECO 2 on its top. Check
that commit out in a clean clone beside the repository's lock to rebuild
them.

ECO 2
-----

ECO 2 takes the ``symbol`` setting into its range (interface
specification, Settings outside their ranges). It is a metal-only change on
the routed top of release 1.3.2, built from the top's spare gates, and
``doc/plan.rst`` (ECO 2) gives its plan.

``rtl.patch`` and ``tb.patch``
   The RTL change, and the reference model's rule with the bench's new
   cases. They form the run ``symbol_range``, which the sign-off bench runs
   inside ``parameters`` because it holds twelve runs at most. make applies
   both patches to a copy of the project in ``build/eco2``, so ``rtl/`` and
   ``tb/`` stay as released.
``eco2.tcl``
   The spares that the change wires in, each pin with its net, and the
   design's pins that move to new nets. Its list of spares is also the
   record of the used spares, which the floorplan check reads.
``metal_eco.tcl``
   The stage. It opens a routed database, wires in the spares, which keep
   their names, moves the pins, routes every net that gained or lost a pin
   again and extracts the result. It stops if a cell was added, removed,
   moved or resized, or if an antenna violation is left.
``eco2.mk``
   The make rules: the patched copy, the synthesis of the patched RTL, the
   stage (``make eco2-ppmd_chip``), the GDS and its XOR against the
   release's (``make xor-ppmd_chip_eco2``), the equivalence proof
   (``make equiv-ppmd_chip_eco2``), the hand-off views, the picture, the seed
   regression (``make regress-eco2``) and the project's checks on the ECO
   layout (``make checks-ppmd_chip_eco2``).
``faults/released_symbol_write.patch``
   The register write of release 1.3.2, which the sign-off configuration
   ``signoff/ppmd_chip-eco2.toml`` plants in the patched copy to show that
   ``parameters`` catches it.
``route_check.tcl``
   The count of the router's remaining violations and open nets, with which
   the stage stops (``tests/eco_stage_checks.sh`` shows it failing).
``gatesim_seeds.txt``
   The release's chosen seeds and the new run, for the ECO's netlist.

The copy in ``build/eco2`` holds the project's scripts and a ``build``
folder of its own. There ``build/ppmd_chip`` is the ECO's layout and
``build/hyp_partition`` a link to the partition's, so the project's checks
run in it as they run on the release.

ECO 1
-----

ECO 1 took the pulse window at lock into tracking on the top of release
1.0. It added cells, so it was not metal-only. Its make rules, settings,
patches, sign-off configuration and stage (``functional_eco.tcl``, still
here) stand at the records commit of release 1.1, from which that release is
rebuilt. ECO 1 itself is part of ``rtl/`` since release 1.2.
``functional_eco.tcl`` copies the fan-in cones of the changed registers
from a synthesis of the patched RTL into a routed database, places and
clocks new registers, pads their hold and routes the changed nets.
