Reachability of open branches and surviving mutants of release 1.2
==================================================================

This record covers the RTL of release 1.2, which release 1.2.1 keeps
unchanged, as the bench of release 1.2 left it. It was written by reading
the RTL, with the three small cycle models named below, and nothing in it
was simulated on the design. A
point is reachable when a stimulus at the pads, as ``doc/interface.rst``
describes it, can take it. Where it is reachable, the stimulus is given in
the terms of that document, so that a testbench can be written from the
specification alone. Where it is not, the reason is short enough to check
against the RTL.

The argument for the record queue uses a cycle model of the queues and the
writer (``tests/cases/reachability/queue_check.py``). It pushes two records per
partition 5 cycles apart in every pass of 127 + W cycles, for W = 1 to 16,
with the four partitions in step and with random offsets between them. No
push ever finds a full queue, and no queue holds more than 2 records.
The hit counts of every point in the release run, summed over the twelve
runs, show, for example, that the open arm at
``ppmd_symbol_buffers.sv:179`` is the second condition (2 symbols in the
last word), while a cut frame with 1 symbol in its last word was seen once.

Uncovered branch points
-----------------------

The chip run leaves 20 points open. The partition run leaves 3, and all
three are also open in the chip run, because both use the same testbench.
They are marked "chip and partition" below.

.. list-table::
   :header-rows: 1
   :widths: 14 10 20 6 50

   * - Point
     - Module
     - Condition
     - Reachable
     - Reason, or stimulus and expected outcome
   * - ``rtl/hyp_bist.sv:123`` (chip and partition)
     - ``hyp_bist``
     - Default of the state case
     - no
     - The state is a 3-bit enum with 7 values (0 to 6). Reset loads
       ``BIST_IDLE`` and every arm assigns a named value, so code 7 never
       appears. Only a scan load could set it, and ``test_mode`` and
       ``scan_en`` must be low in mission operation.
   * - ``rtl/hyp_scorer.sv:118`` (chip and partition)
     - ``hyp_scorer``
     - Scorer write (kind 2) with an index other than 0 to 4
     - no
     - The top sends kind 2 only in the spine head's ``STAGE_PARAMS``,
       with ``cfg_addr`` = {2, 00, ``param_index``}. ``param_index`` is set
       to 0 on entry and the stage ends when it reaches 4 (``CFG_REJECT``).
       Seed writes carry kind 0 or 1 only (``ppmd_seed_table.sv:137``). The
       spine branch passes ``cfg_addr`` unchanged, so indexes 5 to 31 of
       kind 2 are never sent.
   * - ``rtl/hyp_scorer.sv:328`` (chip and partition)
     - ``hyp_scorer``
     - LLR sum above +8,388,607 (positive saturation)
     - yes
     - Write every seed with slot rate 0 and rate step 0, so that every
       event falls in bin 0 of every hypothesis. Set ``k1`` = 255, ``k0`` =
       0, keep A and B at reset and reports on. Start, and send one dwell of
       ``dwell_events`` = 33,000 events without veto or gap, paced at one
       event every 8 clock cycles or slower (about 1.7 ms). LLR growth is at
       most 255 per event, so any split into dwells needs at least 32,897
       events in all. Expected: the dwell report shows peak bin 0, peak sum
       33,000, LLR 0x7FFFFF and state 1 (accept) for every hypothesis. The
       unsaturated sum would wrap to 0x806898, which is a reject.
   * - ``rtl/ppmd_arbiter.sv:510``
     - ``ppmd_arbiter``
     - Report cancelled because a record found its partition queue full
     - no
     - With reports off, ``report_wanted`` is 0 and no record is pushed.
       With reports on, ``report_wanted`` is 1 only while ``report_open``
       is 1 (apart from the claim cycle, which carries no result), so the
       writer runs whenever records arrive. Each scorer gives two score
       beats per pass, 5 cycles apart, and a pass lasts 127 + W cycles
       (128 or more at any W from 1 to 16). The four partitions score in
       step, because one broadcast of the last event reaches them through
       branches of equal depth. That is 8 records per pass, which the
       writer drains at one every 2 cycles in about 16 cycles. A third push
       into one queue would need that partition's next pass, at least 123
       cycles later. The dwell length changes none of this, because scoring
       starts only after the last event. See the cycle model above.
   * - ``rtl/ppmd_bist_engine.sv:118``
     - ``ppmd_bist_engine``
     - Default of the state case
     - no
     - 3-bit enum with 5 values. Reset loads ``IDLE`` and every arm assigns
       a named value, so codes 5 to 7 never appear in mission operation.
   * - ``rtl/ppmd_event_fifo.sv:499``
     - ``ppmd_event_fifo``
     - Link-error count saturates at 0xFFFF
     - yes
     - After a word sync, send 65,600 beats with ``ev_valid`` = 1 and
       ``ev_sow`` = 0 and no high half before them. Each is a low half
       without a pending high half, so each is one link error (about 656
       us at 100 MHz). Then leave 16 idle cycles and write ``control`` =
       0x4. Expected: status word 2 bits 15:0 read 0xFFFF, and stay 0xFFFF
       after 100 more lone low halves and a second request.
   * - ``rtl/ppmd_frame_builder.sv:85``
     - ``ppmd_frame_builder``
     - Eight status frames owed, so the count saturates at 7
     - yes
     - Acquire with reports on and choose a dwell in which no hypothesis
       accepts, so the state does not change. Right after the dwell's last
       event, send 10 packets that each write ``control`` = 0x4. They wait
       in the FIFO during the dwell-end pause and are taken, about one
       every 7 cycles, while the 129-word dwell report is on the link
       (about 1,040 cycles). Expected: after the report exactly 7 status
       frames follow, back to back, and no more. The other 3 requests are
       merged.
   * - ``rtl/ppmd_frame_builder.sv:148``
     - ``ppmd_frame_builder``
     - Default of the byte-slot case
     - no
     - 3-bit enum with 6 values. Reset loads ``IDLE`` and every arm of the
       sequence assigns a named value, so codes 6 and 7 never appear.
   * - ``rtl/ppmd_frame_builder.sv:171``
     - ``ppmd_frame_builder``
     - A frame with a payload count of 0
     - no
     - ``frame_count`` is 8 for a status frame. A buffer frame starts only
       when its buffer is full, and the buffer's word count is loaded in
       the same cycle: 129 for a dwell report, and 1 + (symbols + 3) / 4
       for a symbol frame, which is at least 1 for word 0.
   * - ``rtl/ppmd_frame_builder.sv:196``
     - ``ppmd_frame_builder``
     - Default of the sequence case
     - no
     - Same enum as line 148. Codes 6 and 7 never appear.
   * - ``rtl/ppmd_jtag_tap.sv:73``
     - ``ppmd_jtag_tap``
     - TMS high in Capture-DR (to Exit1-DR, no shift)
     - yes
     - With IDCODE selected, go Run-Test/Idle, Select-DR, Capture-DR, then
       TMS = 1 to Exit1-DR, TMS = 0 to Pause-DR, TMS = 1 to Exit2-DR, TMS =
       0 to Shift-DR, and shift 32 bits. Expected: ``tdo`` gives
       0x0A5D0001, because the captured value is kept across the pause.
   * - ``rtl/ppmd_jtag_tap.sv:80``
     - ``ppmd_jtag_tap``
     - TMS high in Capture-IR (to Exit1-IR, no shift)
     - yes
     - Go Select-IR, Capture-IR, then TMS = 1 to Exit1-IR and TMS = 1 to
       Update-IR. The instruction becomes the captured 0101, an unused code,
       so a following DR scan must show a 1-bit bypass register (captures
       0, then ``tdi`` one cycle late). A variant through Pause-IR and
       Exit2-IR into Shift-IR must shift out 1, 0, 1, 0 first.
   * - ``rtl/ppmd_registers.sv:136``
     - ``ppmd_registers``
     - ``frame`` written with a value below 4
     - yes
     - The specification now fixes the outcome. Write ``frame`` = 0 (and in
       a second case 3) in idle, then acquire and lock. Expected: every
       symbol frame holds 4 symbols (word 0 count 4, 2 payload words),
       exactly as with ``frame`` = 4.
   * - ``rtl/ppmd_spine_head.sv:244``
     - ``ppmd_spine_head``
     - ``STAGE_ENABLE`` finds a partition clock still off
     - no
     - A restart comes only from a change to acquiring (from idle or
       tracking). ``state`` and ``restart_request`` are loaded on the same
       edge, so on the next edge the power control loads every ``clk_en``
       with 1 (``wanted`` is true while acquiring) and the spine head enters
       ``STAGE_ENABLE``. Nothing can leave acquiring in that cycle: a
       control write or marker needs ``STAGE_RUN`` and no restart pending,
       a loss needs tracking, and no decision is in flight. The history
       (stops, BIST runs, resets, clocks already stopped) does not matter,
       because the enables are loaded from the state, not from their old
       value.
   * - ``rtl/ppmd_spine_head.sv:271``
     - ``ppmd_spine_head``
     - Default of the stage case
     - no
     - 3-bit stage with 6 values (0 to 5). Reset and every arm assign named
       stages, so 6 and 7 never appear.
   * - ``rtl/ppmd_symbol_buffers.sv:179``
     - ``ppmd_symbol_buffers``
     - A frame cut short with 2 symbols in its last word (count mod 4 = 2)
     - yes
     - The runs cut frames only at a count of 1 modulo 4. Lock with
       ``frame`` = 256 and one photon per symbol, then write ``control`` =
       0x2 (stop) after the event that decides symbol 4k + 2 of a frame
       (for example 66) and before the end of the next symbol period.
       Repeat with a loss of lock by a 24-bit gap in place of the stop.
       Expected, when the bench's reading takes the partial frame: word 0
       count 4k + 2, and the last word holds the last two symbols in bits
       31:24 and 23:16. The specification does not say whether the partial
       frame is sent, so the bench may only check it when it comes.
   * - ``rtl/ppmd_symbol_buffers.sv:207``
     - ``ppmd_symbol_buffers``
     - Buffer freed by a cancelled report
     - no
     - ``report_cancel`` needs ``report_broken``, which only
       ``queue_overflow`` sets (``ppmd_arbiter.sv:510``). That is
       unreachable, as shown above.
   * - ``rtl/ppmd_symbol_buffers.sv:239``
     - ``ppmd_symbol_buffers``
     - Both buffers full at once (send the one filled first)
     - yes
     - Lock with M = 2, G = 1, ``frame`` = 4 and loss symbols = 255.
       After the sync periods, with no frame on the link or waiting, write
       ``control`` = 0x4, then send events that end at least 9 symbol
       periods within the 74 cycles that the status frame holds the link
       (one event whose phase step spans 27 or more slots does it). Two
       4-symbol frames fill while the status frame is sent. Expected: after
       the status frame, the two symbol frames in order (frame number n,
       then n + 1), and ``frame_dropped`` set in the next status frame,
       because a third frame finds no free buffer. The
       specification does not say whether a dropped frame uses a frame
       number, so frame numbers after the drop should not be compared.
   * - ``rtl/ppmd_symbol_decision.sv:141``
     - ``ppmd_symbol_decision``
     - Default of the decision state case
     - no
     - 3-bit enum with 6 values. Reset and every arm assign named states,
       so 6 and 7 never appear.
   * - ``rtl/ppmd_symbol_decision.sv:349``
     - ``ppmd_symbol_decision``
     - Boundary search preloaded for G = 1
     - yes
     - No run locks with G = 1. Write ``symbol`` with G = 1 (for example
       M = 16, G = 1, 0x0110), then acquire and lock. During the sync
       periods put photons in every slot position except one, including at
       least one photon at position 0 (the slot of the phase handed over),
       so that the preloaded count of position 0 is not 0. Repeat with the
       empty position at 0, in the middle and at M. Expected: the boundary
       in status word 6 is the position after the empty one, modulo M + 1,
       and the symbols that follow decode against it.

Surviving mutants
-----------------

Survivors are the rows whose verdict is ``survived``. The first draw is that of
release 1.2, the default draw that ``make signoff`` makes. Seed 2 ran on
the same RTL and the bench of release 1.2. "Pads" below means the chip's pads. "Spec" means a behaviour
that ``doc/interface.rst`` fixes, partition ports included.

.. list-table::
   :header-rows: 1
   :widths: 8 16 18 8 50

   * - Draw
     - Place
     - Change
     - Visible
     - Reason, or stimulus and expected outcome
   * - 1, chip, 0
     - ``rtl/hyp_lane.sv:201`` (``bank_start``, partition 2, lane 1)
     - ``~flush`` stuck at 1
     - no
     - Not reachable. It differs only when a restart reaches the lane in
       the cycle of the lane's first product, which comes 4 cycles after
       an event enters the partition. Events reach the partitions only
       while acquiring, and a restart needs a change to acquiring from idle
       or tracking. From acquiring that takes a stop packet, 5 settling
       cycles, a start packet, the restart request and ``STAGE_ENABLE``,
       so the restart reaches the partitions at least 12 cycles after the
       last event.
   * - 1, chip, 3
     - ``rtl/ppmd_symbol_decision.sv:298`` (``head_last``)
     - ``symbol_slots - 1`` becomes ``symbol_slots``
     - no
     - Timing only. The search takes one more step, at head = M + G,
       whose start position is 0 again, so even a win there gives boundary
       G, as position 0 would. A cycle model of the search (``tests/cases/reachability/search_check.py``)
       gives the same boundary as the original, and as the specification's
       rule, in 90,000 random histograms at every M from 2 to 16 and G from
       1 to 15. The loop then takes the next event one cycle later. That
       cannot change which event is first tracked (FIFO order at the
       hand-over), any symbol (same boundary and slots) or any loss (same
       events). It can move a frame's start by one cycle, and the
       specification fixes no cycle timing of the output link.
   * - 1, chip, 7
     - ``rtl/hyp_window.sv:68`` (``peak_bin``)
     - Not reset
     - no
     - Loaded at the first window position of every pass, and read
       (``hold_bin``) only at that pass's end. A flush clears the tags, so
       no pass ends without that load.
   * - 1, chip, 28
     - ``rtl/ppmd_power_control.sv:33`` (``wanted``)
     - Stuck at 1
     - spec, not pads
     - The partition clocks never stop, which the specification states
       for a stop and after the hand-over. Only power changes at the pads,
       because the branch outputs are idle whenever a clock would stop and
       parameter writes are resent after every restart. The probe run
       ``idle`` catches it (``clk_en`` of partition 3 high in tracking).
   * - 1, chip, 91 (control)
     - ``rtl/ppmd_arbiter.sv:497`` (``report_wanted``)
     - ``report_enable && (acquiring or verifying)`` stuck at 1
     - no
     - Differs only in a dwell that ends with reports off (every dwell end
       is in acquiring or verifying). The records are then queued, and the
       third push into a queue sets ``report_broken``, but the writer runs
       only with ``report_open``, which only a granted claim sets, and a
       claim is made only at a dwell end. That same dwell end clears every
       queue count and ``report_broken``. Switching reports on after the
       dwell end, a refused claim (the claim sets ``report_wanted`` to the
       grant, as in the original), a buffer taken for symbols, a lock, a
       stop or a start all leave the queued records unread. Power only.
   * - 1, chip, 92 (control)
     - ``rtl/hyp_control.sv:70`` (``clear_write``)
     - Match of ``STATE_SCORE`` stuck at 1 for ``clear_write``
     - no
     - In the netlist the ``STATE_CLEAR`` arm still takes priority, so
       ``clear_write`` differs only if ``score_done`` rises outside
       ``STATE_SCORE``. It rises only at the end of scoring, which only
       ``STATE_SCORE`` starts. A restart moves the control to
       ``STATE_CLEAR`` and clears the scorer's ``done`` on the same edge,
       and the restart arm has priority over a ``done`` of that cycle.
   * - 1, chip, 95 (control)
     - ``rtl/ppmd_arbiter.sv:327`` (``pair_taken``)
     - Load condition ``compare_steps[0]`` stuck at 1
     - no
     - Equivalent at every output. ``pair_taken`` is read only by the pair
       registers, which load on ``compare_steps[1]``, the cycle after
       ``compare_steps[0]``. In that cycle both versions hold the value
       loaded at the end of the ``compare_steps[0]`` cycle.
   * - 1, chip, 97 (control)
     - ``rtl/ppmd_track_multiplier.sv:70`` (``u_byte_gate``)
     - ``!rst_n`` stuck at 1, so the gate is always open
     - no
     - Power only. ``byte_product`` then loads on every edge, but
       ``partial_low`` and ``partial_high`` change only with ``in_valid``,
       and ``product`` reads ``byte_product`` only in the cycle after
       ``partial_valid``, when both versions hold the same value.
   * - 1, partition, 7
     - ``rtl/ppmd_reset_mux.sv:10`` (partition reset bypass)
     - ``test_mode`` stuck at 1
     - no
     - The partition takes the top's synchronized reset directly. It is
       asserted at the same time as before and released 2 cycles earlier,
       at the same edge as the core. No input can carry a transfer in those
       2 cycles, because the core has just left reset and needs a word sync
       and a start first.
   * - 1, partition, 11
     - ``rtl/ppmd_clock_gate.sv:10`` (partition root gate)
     - Test enable (``SCE``) stuck at 1
     - spec, not pads
     - The partition clock always runs, so it never stops as the
       specification states. Only power changes at the pads. A partition
       whose clock stops in idle mid-clear finishes the clear instead, and
       every start restarts it. The probe runs take the gate's enable, not
       its clock, so they do not see it. A probe that checks ``SCE`` equal
       to ``scan_en`` would.
   * - 1, partition, 31
     - ``rtl/hyp_scorer.sv:405`` (``report_words`` bit 124)
     - Stuck at 0
     - yes
     - Bit 124 is bit 28 of lane 3's phase and rate beats. It reaches the
       pads through the hand-over. Put the true slot rate in a lane-3
       hypothesis (any of 12 to 15, 28 to 31, 44 to 47, 60 to 63), for
       example hypothesis 15 with slot rate 0x1234_5678 (bit 28 set) and
       rate step 0, and let it lock. Send a packet that writes
       ``control`` = 0x4 right after the locking dwell's last event, ahead
       of any further event. Expected: in the status frame that it asks
       for, word 5 reads 0x1234_5678 and word 4 the fold phase after the
       locking dwell's last event. The mutant gives
       0x0234_5678, and the symbols that follow drift.
   * - 1, partition, 96 (control)
     - ``rtl/hyp_bank.sv:115`` (``write``)
     - Not reset
     - no
     - ``write`` reaches the SRAM and ``forward_word`` only together with
       ``enable``. ``enable`` is reset, and it rises only on a request,
       which loads ``write`` on the same edge.
   * - 1, partition, 102 (control)
     - ``rtl/hyp_scorer.sv:405`` (``scr_data``)
     - Loaded in every cycle
     - no
     - On phase and rate beats ``scr_data`` holds the same value in both
       versions. It differs only on score beats and between beats, and the
       branch takes it only with ``scr_valid``, while the arbiter uses it
       only on phase and rate beats.
   * - 2, partition, 11
     - ``rtl/ppmd_reset_mux.sv:10`` (partition reset bypass)
     - ``raw_rst_n`` inverted
     - no
     - The bypass selects ``raw_rst_n`` only when ``test_mode`` is 1, which
       the specification excludes in mission operation. Under scan it holds
       every partition in reset while ``rst_n`` is high, which the
       project's scan-shift simulation would show, not a test at the pads.
   * - 2, partition, 16
     - ``rtl/hyp_bist.sv:70`` (``op_value``)
     - ``element == 1`` becomes ``element == 0``
     - spec, not pads
     - The partition engines never apply the injected failure, because
       element 0 only writes. At the pads the run still fails, because the
       top engine's own injection sets the shared fail bit. Each
       partition's ``bist_fail`` port, which the specification lists, would
       stay 0 after a run with inject. Only a probe on that port can see
       it.
   * - 2, partition, 17
     - ``rtl/hyp_lane.sv:185`` (``step``)
     - Not reset
     - no
     - ``step`` is read only when the rate steps at a dwell end. Every
       start and every loss of lock loads all 64 seeds, rate and step,
       before the first event, and the walk cannot be cut while acquiring
       (no stop or BIST is taken in ``STAGE_SEEDS``).
   * - 2, partition, 106 (control)
     - ``rtl/hyp_control.sv:92`` (``DRAIN_CYCLES``)
     - Bit 2 inverted (10 becomes 14)
     - yes
     - Scoring starts 4 cycles later, so the dwell-end pause grows from
       2 x 4 x (127 + W) + 297 to that plus 4 cycles. The bench derives the
       event interval from the difference of report spacings, in which the
       pause cancels. Send back-to-back dwells of N events at W = 8 with
       the FIFO never empty and no reject. Expected: dwell reports every
       8 (N - 1) + 1,377 cycles (1,881 at N = 64, as the ``workload`` run
       measures on the original), within the 2-cycle step of ``out_clk``.
       The mutant gives 1,885. Checking W = 1 (1,321) and W = 16 (1,441)
       also ties the pause to W.
   * - 2, partition, 108 (control)
     - ``rtl/hyp_bank.sv:92`` (``request``)
     - ``score_read`` stuck at 1 for ``request``
     - no
     - Power only. In every cycle without an access the bank reads the
       SRAM at the held address, with ``write``, ``upper``, ``forward`` and
       ``clear`` loaded as 0. Every event's read-modify-write reads its own
       words first, so the extra reads change no bin. The enable still
       falls one cycle after ``bist_busy`` rises, as before.
   * - 2, chip, 4
     - ``rtl/ppmd_symbol_decision.sv:287`` (slot histogram)
     - ``histogram_write`` stuck at 1
     - yes
     - While syncing, every cycle writes the last photon's count into the
       position of the current event, so an event that is not a counted
       photon copies that count into its own position. The runs send only
       photons in the sync periods. Lock with M = 16, G = 4, pulses in the
       data slots of every sync period, and in every sync period also send
       a vetoed event (``flags`` bit 0) that lands in a guard slot, and one
       photon outside the window in another guard slot. Expected: the
       boundary in status word 6, and the symbols after it, are those of
       the same stimulus without these events, because vetoed events and
       photons outside the window are not counted. The mutant fills the
       guard positions and moves the boundary.
   * - 2, chip, 6
     - ``rtl/hyp_window.sv:35`` (``line``)
     - Not reset
     - no
     - ``line[W - 1]`` is read only from the W-th sample of a pass on, when
       the first W samples of that pass have shifted in. The reset value is
       never read.
   * - 2, chip, 8
     - ``rtl/ppmd_registers.sv:102`` (``reject``)
     - Bit 2 stuck at 0
     - yes
     - No run writes a B with bit 2 set and an LLR between the two
       readings. Write all 128 seeds, B = 0xFFFFFC (-4), ``k1`` = 0, ``k0``
       = 4, A at reset, reports on, and start. Expected: in the first
       dwell report every LLR is -4 and every state 2 (reject). In the
       second every LLR is -4 again, because the replacements start from 0,
       and the seeds run out (``exhausted`` set, state idle). The mutant
       takes B as -8, so the first report shows state 0 (continue) and the
       second LLR -8.
   * - 2, chip, 12
     - ``rtl/ppmd_seed_table.sv:145`` (``done``)
     - ``!read_valid[1]`` stuck at 1
     - no
     - ``done`` comes one cycle early, with the last step write still one
       register short of the spine head. That write still reaches every
       partition 2 cycles ahead of the first event, so only the seed walk's
       end moves by one cycle. The specification gives the walk only as
       about 132 cycles, so this timing is not fixed.
   * - 2, chip, 17
     - ``rtl/ppmd_link_fifo.sv:121`` (entry 7)
     - Not reset
     - no
     - An entry is read only while the read pointer trails the synchronized
       write pointer, that is after a push has written it. A reset of
       either side clears both pointers before any entry is read again.
   * - 2, chip, 19
     - ``rtl/hyp_bist.sv:153`` (``inject_armed``, partition 0)
     - Stuck at 0
     - spec, not pads
     - Partition 0's engine never applies the injected failure. At the pads
       the run still fails, because the other engines, the top engine
       among them, set the shared fail bit. Only partition 0's
       ``bist_fail`` port shows it, so only a probe on that port can catch
       it.
   * - 2, chip, 21
     - ``rtl/ppmd_core.sv:209`` (``bist_active_delayed``)
     - Not reset
     - no
     - It loads ``bist_active`` (0 in reset) on every edge. It can differ
       only in the first cycle after a reset during which the clock did not
       run, and an extra cycle of ``sram_blocked`` there leaves every
       register it touches at its reset value (pointers 0, a marker still
       pending, buffers free, no walk).
   * - 2, chip, 25
     - ``rtl/ppmd_clock_gate.sv:10`` (``SCE`` of the tracking loop's
       ``u_advance_gate``)
     - Test enable stuck at 0
     - no
     - ``scan_en`` is low in mission operation, where ``SCE`` has no
       effect. Scan shift would stop that gate's registers, which the
       project's scan-shift simulation, not the bench, can see.
   * - 2, chip, 26
     - ``rtl/ppmd_link_rx.sv:50`` (``idle_count``)
     - Bit 3 of the register output inverted
     - no
     - Equivalent at the pads. After a beat or a reset the value read runs
       8, 1, 10, 3, ... and reaches 15 after exactly 15 idle cycles, as the
       original does, and never again before the next beat, so the word
       sync comes after exactly 16 idle cycles in both (``tests/cases/reachability/idle_check.py``).
   * - 2, chip, 29
     - ``rtl/ppmd_reset_mux.sv:10`` (partition 0 reset bypass)
     - ``test_mode`` inverted
     - no
     - In mission operation partition 0 takes the top's synchronized reset
       directly, as partition mutant 7 of seed 1 does, and leaves reset 2
       cycles earlier with nothing to receive. With ``test_mode`` high it
       uses its synchronizer, whose stages the raw reset still clears at
       once, so the resets run sees the same clearing.
   * - 2, chip, 97 (control)
     - ``rtl/hyp_partition.sv:102`` (``config_valid``, partition 3)
     - Not reset
     - no
     - The root gate is open while the core reset is asserted, so every
       edge before the partition leaves reset loads ``cfg_valid``, which
       the branch holds at 0. After a reset without clock edges under
       ``test_mode``, the first edge could apply one write with the reset
       address and data, which is a rate write of 0 to hypothesis 0, its
       reset state. Every start rewrites it.
   * - 2, chip, 114 (control)
     - ``rtl/hyp_lane.sv:201`` (``bank_start``, partition 2, lane 3)
     - ``restart`` stuck at 0 in ``~flush``
     - no
     - The same change as seed 1 mutant 0, in another lane. Not reachable
       for the same reason.
