Functional ECO on a released layout
===================================

This folder holds what a functional ECO on the top's released routed layout
needs. No ECO is in the default build: ``make`` builds the top from ``rtl/``.

``functional_eco.tcl`` is the ECO stage. It opens a released routed
database, takes the fill out, copies the fan-in cones of the changed
registers from a synthesis of the patched RTL into the database, places and
clocks the new registers from the nearest leaf nets with room under the
kit's fanout limit, pads their hold, routes the changed nets incrementally
and fills again. It reads three files, named by environment variables:

``ECO_START``
   The released routed database, such as ``build/ppmd_chip/final.odb``.
``ECO_SETTINGS``
   A Tcl file of the ECO's settings: ``eco_name``, ``eco_hold_target`` (ns),
   ``eco_hold_cell``, ``eco_max_fanout`` and ``eco_fanout_cell``.
``ECO_CONES``
   The cones, written by ``scripts/eco_cones.py`` from the patched
   synthesis and the released one. ``scripts/eco_design.py`` writes the
   design file of a patched copy of the sources, and ``scripts/eco_map.py``
   maps the ECO's nets for the equivalence proof.

Release 1.1 applied functional ECO 1 in this way. Its make rules
(``eco/eco1.mk``), settings (``eco/eco1.tcl``), patches and sign-off
configuration stand at the records commit of release 1.1, from which that
release is rebuilt; ECO 1 itself is part of ``rtl/`` since release 1.2.
