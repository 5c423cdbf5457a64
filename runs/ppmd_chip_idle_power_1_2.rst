Idle power of release 1.2
=========================

Release 1.1 spent 14.4% of full-load cell power while tracking with the
partitions stopped, against the specification's 15%. Release 1.2 aims at
13.0% at the typical and slow corners. The idle power was lowered at its
cause, the clock tree that runs at the full rate while the loop tracks.

Cause
-----

The top's idle cell power was split by unit on release 1.1's routed netlist
under the bench's ``idle`` activity, with each clock tree buffer charged to
the units whose sinks it feeds. Nearly all of the tree's power was the
ungated part from the clock root down to the inferred gates and the ungated
registers. In mW at the typical corner:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Gates
     - Registers and gates
     - Tree
     - Idle total
   * - Tracking loop
     - 1,220
     - 202
     - 1.548
     - 1.777
     - 3.507
   * - Event FIFO
     - 305
     - 42
     - 0.601
     - 0.502
     - 1.134
   * - Arbiter
     - 1,164
     - 37
     - 0.441
     - 0.535
     - 0.976
   * - Spine head
     - 249
     - 37
     - 0.371
     - 0.473
     - 0.847
   * - Output link
     - 422
     - 27
     - 0.425
     - 0.358
     - 0.803
   * - Top, all units
     -
     -
     -
     -
     - 11.121

Synthesis infers one gate for each enable of four bits or more, so each
unit had dozens of small gates, and the tree reached every one of their clock
pins at 155 MHz all the time. In the tracking loop these were 202 gates and
62 ungated registers.

Change
------

Fourteen register groups now have explicit gates through
``ppmd_clock_gate``, each opening on exactly the group's old load condition,
on ``scan_en`` and in reset. Each group then loads on every edge of its gated
clock. The change was reviewed before its layout (``doc/design_review.rst``,
Review of the idle-power clock gates).

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
   * - ``u_tracking.u_multiplier.u_partial_gate``
     - partial products (144)
     - ``in_valid``
   * - ``u_tracking.u_multiplier.u_byte_gate``
     - byte products (120)
     - ``partial_valid``
   * - ``u_tracking.u_multiplier.u_product_gate``
     - product (56)
     - ``byte_valid``
   * - ``u_tracking.u_input_gate``
     - ``input_delta``, ``input_veto`` (25)
     - ``accept``
   * - ``u_tracking.u_advance_gate``
     - ``advance_slots``, ``advance_phase``, ``advance_window`` (88)
     - ``product_valid``
   * - ``u_tracking.u_correct_gate``
     - ``correct_photon``, ``phase_step``, ``rate_step`` (65)
     - ``advance_valid``
   * - ``u_tracking.u_loop_gate``
     - ``phase``, ``rate`` (64)
     - ``load`` or ``correct_valid``
   * - ``u_tracking.u_offset_gate``
     - ``window_offset`` (32)
     - ``state == PREPARE`` or ``update_valid``
   * - ``u_tracking.u_decision.u_statistics_gate``
     - histogram and boundary search (about 470)
     - a start, sync, a histogram write, the search, or one settle cycle after these
   * - ``u_spine_head.u_event_gate``
     - ``evt_delta``, ``evt_flags`` (31)
     - ``take_broadcast``
   * - ``u_spine_head.u_config_gate``
     - ``cfg_addr``, ``cfg_data`` (40)
     - ``stage == STAGE_PARAMS`` or ``seed_cfg_valid``
   * - ``u_arbiter.u_pair_gate``
     - ``pair_*`` (66)
     - ``compare_steps[1]``
   * - ``u_arbiter.u_load_gate``
     - ``load_phase``, ``load_rate``, ``load_peak_bin`` (71)
     - ``decide``
   * - ``u_arbiter.u_report_gate``
     - ``report_address``, ``report_data`` (40)
     - a granted report claim, or either writer

A first version put one gate over each whole unit. Synthesis then inferred
no gates below it and also dropped the gates of other units' registers whose
enables came from registers under it, so the symbol buffers and the event
FIFO lost 186 gated bits. The groups above avoid that. The BIST controller,
the arbiter's control registers and the spine head's counters stay as they
were, because gating them cost other units their inferred gates in the same
way.

In an RTL simulation of the ``idle`` run (seed 1, the window of the power
check), the clock pins that see every edge changed as follows, per cycle:

.. list-table::
   :header-rows: 1

   * - Unit
     - Register clock pins, before and after
     - Gate clock pins, before and after
   * - Tracking loop
     - 118.0, 75.0
     - 202, 36
   * - Arbiter
     - 53.0, 53.0
     - 37, 10
   * - Spine head
     - 39.2, 39.2
     - 38, 28
   * - Whole top
     - 489.2, 446.2
     - 474.2, 271.2

Synthesis gives 23,565 cells against 22,877, with 274 gate cells against
477. Most of the added cells hold the statistics registers, which now carry
their own enables as multiplexers under the group's gate.

Results
-------

``make power-ppmd_chip`` as described in ``power.rst``, on trial layouts
with the flow of release 1.2 (``ppmd_chip_area.rst``, runs ``k3`` and
``p1``) and in the release run (``release_1_2_signoff.rst``), whose layout
adds the partition clock buffers to ``p1``:

.. list-table::
   :header-rows: 1

   * - Layout
     - Corner
     - Full load, cells (mW)
     - Idle, cells (mW)
     - Ratio
   * - 1.1, with ECO 1
     - typical
     - 81.544
     - 11.710
     - 14.4%
   * - ``k3``, flow of 1.2, RTL without the gates
     - typical
     - 82.435
     - 12.318
     - 14.9%
   * - ``k3``
     - slow
     - 66.719
     - 9.987
     - 15.0%
   * - ``p1``, with the gates
     - typical
     - 79.389
     - 9.424
     - 11.9%
   * - ``p1``
     - slow
     - 64.319
     - 7.715
     - 12.0%
   * - Release 1.2 (16f081e)
     - typical
     - 79.429
     - 9.452
     - 11.9%
   * - Release 1.2
     - slow
     - 64.350
     - 7.736
     - 12.0%

The flow of release 1.2 alone raised the top's idle clock power from 7.1 to
7.8 mW, since its tree, balanced with no skew on purpose, has more large
buffers (250 ``sg13g2_buf_16`` and 400 ``sg13g2_buf_8`` against 215 and 272).
The gates took the top's idle clock power to 5.2 mW and its idle cells from
11.7 to 8.8 mW. Full load fell by 3.0 mW as well, since the same groups are
gated under load.

What was not checked
--------------------

- The split by unit was made by a scratch script on release 1.1's netlist and
  activity, and is not repeated by make.
- The clock-pin counts are from an RTL simulation without a clock tree, at
  seed 1 only.
- As in ``power.rst``, the simulations have no delays, so glitches are not
  counted.
