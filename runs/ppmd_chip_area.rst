Top area recovery for release 1.2
=================================

Release 1.1 placed 33,429 cells in the top, as sign-off counts them, from
22,877 cells of synthesis. Release 1.2 aims at 30,000 at most without any
loss of setup slack. The cells were taken out at their causes, in the order
below, each judged on a run of the top from the same floorplan.

Causes and fixes
----------------

The placer's timing mode buffers and sizes the netlist while it spreads the
cells, and keeps those changes once the density overflow falls below a
limit. In release 1.1 this left about 5,300 buffers in the top before the
clock tree was built, and the repair after placement then found one slew
miss. With ``place_keep_buffers 0`` the placer leaves the netlist alone, and
the repairs after placement buffer what the placed cells need. That alone
took the global route from 31,699 to 29,015 cells (runs ``fold`` and ``k0``).

The global route's estimate took the layers' figures from the technology
LEF, and extraction gave the signal nets 1.76 times that capacitance
(``make drift-ppmd_chip`` on release 1.1, ``doc/plan.rst``, Repair
margins). Release 1.1 had covered part of the loss with a 0.3 ns setup
margin and a 0.1 ns hold margin, and the ECO stage repaired the rest on the
extracted layout: 498 setup buffers and 1,435 hold cells. With the layers
scaled to extraction, and the margins taken from the measured loss (setup
0.05 ns at the global route, hold 0.05 ns and 0.02 ns in the ECO), the ECO
adds a few dozen cells.

The tree builder had spent skew on purpose, which put the top's registers
0.2 ns behind the partitions' and bought hold cells at the partition
outputs. With no skew on purpose and one buffer ahead of each partition's
clock pin the two ranges overlap (``doc/plan.rst``, Clock tree).

Runs
----

``fold`` is ``make final-ppmd_chip`` on commit 98d5ec2, the RTL of release
1.1 with ECO 1 folded in and the flow of release 1.1. ``k3`` is
``make final-ppmd_chip`` on commit 906d692, whose final DEF and netlist were
identical to those of the trial of the same settings. The other runs are
trials of the stage scripts from the floorplan of ``fold`` (``p1`` and
``d1`` from the floorplan of the gated RTL under review), in a build folder
of their own, with one change each:

.. list-table::
   :header-rows: 1

   * - Run
     - Change against the run before
   * - ``fold``
     - ECO 1 in the RTL, flow of release 1.1
   * - ``k0``
     - The placer keeps no buffers (to the global route only)
   * - ``k1``
     - Layers at 1.76 times the LEF capacitance, margins 0.1 ns (setup at the
       global route), 0.05 ns (hold), 0.02 ns (hold in the ECO)
   * - ``k2``
     - No skew on purpose, tree skew aim 0.15 ns instead of 0.25 ns
   * - ``k3``
     - Layers at 1.5 times, setup margin 0.05 ns (commit 906d692)
   * - ``p1``
     - The gated RTL of the idle-power change (``ppmd_chip_idle_power_1_2.rst``)
   * - ``d1``
     - One ``sg13g2_buf_4`` ahead of each partition's clock pin (commit f9b04d2)

Cells by class, from ``scripts/cell_kinds.py`` on each run's final DEF
(``k0`` at the global route). Release 1.1 is the top with ECO 1. The last
row leaves out the 80 pads and the 8 SRAMs and partitions, as sign-off does.

.. code-block:: text

   class                                        1.1    fold      k0      k1      k2      k3      p1      d1
   Synthesis                                  22877   22877   22877   22877   22877   22877   23565   23565
   Removed or replaced                        -1958   -1797    -360   -1126   -1084   -1030   -1062   -1308
   Logic kept from synthesis                  20831   20992   22429   21663   21705   21759   22415   22169
   Clock tree buffers and inverters            1451    1516    1515    1557    1531    1571    1282    1286
   Hold buffers and delay cells                2258    2605    1178    1145    1157    1033     974     981
   Slew, capacitance and fanout repair           57      23     969    1173    1240    1084    1066    1057
   Setup repair buffers                        5474    5676     175     332     269     329     565     432
   Setup repair, rebuilt logic                  913     891     466    2160    1835    1454    1499    1669
   Reset trees                                 1064     883     888     946    1159     963     913     914
   scan_en trees                                950     964     937     955     972     945     891     890
   Tie cells                                    260     260     263     263     263     263     263     263
   Antenna diodes                                 4       7       0      15       8      12      15      11
   Other added cells                            167       3     107      80      80      48      65      64
   Cells with pads, SRAMs and partitions      33517   33908   29015   30377   30307   29549   30036   29824
   As sign-off counts them                    33429   33820   28927   30289   30219   29461   29948   29736

Setup and hold are from ``signoff run --only timing`` on each run, worst over
the modes, and the skew from ``make clock-ppmd_chip`` at the slow corner.
``k0`` was judged at the global route and not signed off.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup slack (ns)
     - Hold slack (ns)
     - Skew across the hierarchy (ns)
   * - 1.1
     - +0.088
     - +0.137
     - 0.502
   * - ``fold``
     - +0.135
     - +0.145
     - 0.348
   * - ``k1``
     - +0.152
     - +0.084
     - 0.387
   * - ``k2``
     - +0.199
     - +0.074
     - 0.230
   * - ``k3``
     - +0.211
     - +0.071
     - 0.259
   * - ``p1``
     - +0.196
     - +0.055
     - 0.378
   * - ``d1``
     - +0.237
     - +0.056
     - 0.196

The fold alone moved the skew from 0.502 to 0.348 ns, since
``partition_window`` is now an ordinary register of the balanced tree. The
hold cells fell from 2,605 to about 1,000, and the setup buffers from 5,676
to a few hundred, while the setup slack rose. Slew and fanout repair now
buffers the long nets that the placer's buffers used to carry (about 1,100
cells), and setup repair rebuilds more logic in place (about 1,500 to 2,200
cells against 900), but these are far fewer than the buffers they replace.

The final DEF of ``d1`` is identical to that of the release run on commit
16f081e (``release_1_2_signoff.rst``), whose sign-off counts 29,736 placed
cells.

What was not checked
--------------------

- The trials ran the stage scripts by hand in scratch build folders. Only
  ``fold``, ``k3`` and the release were made by make, and ``k3`` and ``d1``
  were compared with them.
- The hold cells that stand (about 1,000) were not all traced: about 440
  serve the SRAMs' 0.3 ns input hold and about 330 the partition outputs
  (``make drift-ppmd_chip`` on ``k3``).
- Power was measured on ``k3``, ``p1`` and the release only (``ppmd_chip_idle_power_1_2.rst``).
