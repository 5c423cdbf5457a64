Scan enable bound
=================

The top's constraints held ``scan_en`` by case analysis in both test modes,
at 1 in shift and at 0 in capture, so no mode of the top timed it from its
pad to the test-enable pins. The partition still timed it in capture as an
at-speed input. Capture is launch on capture: ``scan_en`` falls after the
last shift pulse and rises after the second capture pulse, each time in a
slow cycle of one shift period or more. It is therefore bounded in the shift
mode, which needs no exception, and held at 0 in capture:

- Both levels hold ``scan_en`` at 0 in func, capture and bist and leave it
  free in shift, as an input at the 40 ns shift clock. At the top the tester
  takes 40% of the period (16 ns), as for the other test inputs, which
  leaves 24 ns to settle at every test-enable pin. The partition counts 55%
  of the period outside, as for its other ports.
- At the top, ``scan_en`` also reaches chains 8 (``ev_clk``) and 9
  (``tck``). A maximum delay of one shift period replaces the 6.45 ns
  crossing bound on those paths, and an early input delay on ``ev_clk`` and
  ``tck`` keeps their hold check.
- The partition's timing views had no arc on ``scan_en``, because they were
  written from the func mode with ``scan_en`` held at 0. They are now
  written with ``scan_en`` free (``flow/hyp_partition/view.sdc``), which
  adds its setup and hold arcs and moves no other figure by more than
  0.4 ps. The top then times all four partition pins.
- The partition's layout constraints lift the new case analysis in capture,
  so the flow times and repairs the same paths as before.

Measurement
-----------

The release 1.4 layouts, rebuilt on a clean clone, were timed with the new
constraints by ``scripts/scan_enable_timing.tcl``, run through the router
as ``scripts/flat_timing.tcl`` is, on copies of the final databases and
extractions (``LEVEL``, ``MODE``, ``CORNER``, ``BUILD_DIR`` and, at the top,
``PARTITION_BUILD_DIR`` with views written as above). It counts the
test-enable pins (the ``SCE`` pins of scan flops and clock gates, and at the
top each partition's ``scan_en`` pin), requires a setup and a hold check
from ``scan_en`` at each, and times the mode's other paths with those from
``scan_en`` cut. Tied spare flops and gates are counted apart (175 in the
partition, 168 at the top).

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Pins bound, before
     - Pins bound, after
     - ``scan_en`` setup / hold (ns)
     - Other paths setup / hold (ns)
   * - Partition, shift, slow
     - 0 of 4,817 (held at 1)
     - 4,817 of 4,817
     - +15.575 / +0.448
     - +3.928 / +0.360
   * - Partition, shift, fast
     - 0 of 4,817 (held at 1)
     - 4,817 of 4,817
     - +16.822 / +0.118
     - +5.420 / +0.099
   * - Partition, capture, slow
     - 4,817 of 4,817 (at speed)
     - held at 0
     - not timed
     - +0.284 / +0.360
   * - Partition, capture, fast
     - 4,817 of 4,817 (at speed)
     - held at 0
     - not timed
     - +1.969 / +0.099
   * - Top, shift, slow
     - 0 of 5,408 (held at 1)
     - 5,408 of 5,408
     - +17.057 / -1.028
     - +1.424 / +0.281
   * - Top, shift, fast
     - 0 of 5,408 (held at 1)
     - 5,408 of 5,408
     - +21.363 / -0.540
     - +3.716 / +0.057
   * - Top, capture, slow
     - held at 0
     - held at 0
     - not timed
     - +0.169 / +0.281
   * - Top, capture, fast
     - held at 0
     - held at 0
     - not timed
     - +2.145 / +0.057

The other paths of each mode have the same worst slack as with the earlier
constraints. At the top the slack of ``scan_en`` splits by clock as follows
(slow corner):

.. list-table::
   :header-rows: 1

   * - Capturing clock
     - Test-enable pins
     - Setup (ns)
     - Hold (ns)
   * - ``clk``, top flops and the four partition pins
     - 4,997
     - +17.355
     - -1.028
   * - ``ev_clk``
     - 350
     - +18.597
     - +0.562
   * - ``tck``
     - 61
     - +17.057
     - +2.221

The partition pins take +17.355 to +20.653 ns of setup and +0.498 to
+3.763 ns of hold at the slow corner, and +21.363 to +22.590 ns and +0.007
to +1.203 ns at the fast corner. The earlier constraints fail the check at
both levels, and the new constraints with the earlier views fail it at the
four partition pins:

.. code-block:: text

   FAIL  the shift mode must time scan_en, and no other mode does
   FAIL  4 of 5408 test-enable pins have no setup check from scan_en

Sign-off's timing group on the same layouts (build folder of this branch,
with the new views) passes every check of the partition (setup +0.425 ns,
hold +0.130 ns over all modes) and every check of the top but slack:

.. code-block:: text

   fail hold/shift/slow_1p08V_125C: -1.0061 ns (at least 0), scan_en to u_core.u_event_fifo.word[27]$_DFFE_PN0P_/SCE; 282 of 16146 endpoints miss, by 82.03 ns in all
   fail hold/shift/typ_1p20V_25C: -0.69351 ns (at least 0), scan_en to u_core.u_event_fifo.word[27]$_DFFE_PN0P_/SCE; 489 of 16146 endpoints miss, by 84.26 ns in all
   fail hold/shift/fast_1p32V_m40C: -0.52336 ns (at least 0), scan_en to u_core.u_event_fifo.word[27]$_DFFE_PN0P_/SCE; 841 of 16146 endpoints miss, by 116.3 ns in all

Open
----

The settling bound is met with 17.06 ns to spare, but the top misses hold
from ``scan_en`` in the shift mode, and the miss stands in
``signoff/pending``. The top's flow times only the func mode, where
``scan_en`` is held at 0, so nothing repaired its tree. From the pad it
reaches the event FIFO flops nearest it in 1.82 ns, while ``clk`` reaches
them in 3.11 ns. A delay right after the pad of more than 1.01 ns at slow
and 0.52 ns at fast, or hold repair of ``scan_en`` in the top's flow, would
close it in the next top layout. Until then the integration notes ask the
tester to change ``scan_en`` no earlier than 2 ns after the edge.

Not run: the whole sign-off of either level, and a layout of either level
with the new constraints. The partition's layout constraints are unchanged
in effect (written out by the timer on the final layout they are identical
before and after, and both leave ``scan_en`` and ``test_mode`` free), but
the stages stamp the constraint files, so the partition will be laid out
again. The views of a new layout will carry the ``scan_en``
arcs. Sign-off's figures ``exceptions`` and ``max_delays_ns`` differ from
``runs/signoff.csv`` (partition 4 against 5, top 9 against 8 and 46.45
against 6.45 ns), which takes them at the next whole run.
