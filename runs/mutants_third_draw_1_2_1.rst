Surviving mutants of the third draw (``--seed 1``), release 1.2.1
=================================================================

This note covers the mutants that survive the extended testbench in the
draw that the sign-off command makes with ``--seed 1``, on the bench of
commit 3ec7a50, which differs from release 1.2.1 only in the stimulus of the
guard-slot events in ``resets``. Line numbers are those of ``rtl/`` in
release 1.2.1. Nothing in it was simulated beyond those two runs. The chip run catches 25 of 30
(83 %) and the partition run 23 of 30 (77 %), against a bar of 85 %. The
control draws pass (chip 16 of 20, partition 15 of 20, bar 70 %), but their
survivors are listed too.

Each mutant was traced to the one cell that it changes in the mutated
netlist (``mutants/mutated.v``, the bit of ``signoff_select`` with the
mutant's number), because several descriptions name a net that many
instances share. "Pads" means that a stimulus at the chip's pads, as
``doc/interface.rst`` describes it, gives a different output. "Spec, not
pads" means that the difference is one that the specification fixes, but
that no output at the pads shows. Costs are simulated time at 6.45 ns, with
a link word every 20 ns, a dwell-end pause of 1,377 cycles (8.9 us) at
W = 8 and a dwell report of 6.7 us.

Chip
----

.. list-table::
   :header-rows: 1
   :widths: 6 18 18 8 50

   * - Mutant
     - Place
     - Change
     - Visible
     - Reason, or stimulus and expected outcome
   * - 0
     - ``rtl/ppmd_tracking.sv:267`` (``u_offset_gate``)
     - Enable stuck at 1
     - no
     - Power only. ``window_offset`` then loads on every edge from
       ``phase`` and ``window_start``. Its only reader is
       ``advance_window``, at an event's ``product_valid``. ``phase``
       changes only at a load (the offset follows in ``PREPARE``, as in
       the original) or at an update, after which the original loads the
       offset on ``update_valid`` (t + 7 for an event taken at t). The next
       event is taken at t + 6 at the earliest, when ``loop_busy`` falls,
       and its ``product_valid`` comes at t + 10. Both versions then hold
       the same offset.
   * - 6
     - ``rtl/hyp_multiplier.sv:58`` (``product``, partition 3, lane 3)
     - Bit 4 of the register output inverted
     - pads
     - Every event moves the fold phase of hypotheses 60 to 63 by 16 or
       -16 (of 2^32), which changes a bin only within 16 per event of a bin
       edge and so is not seen in dwell reports. It reaches the pads
       through the phase handed over at a lock. Write seed 63 with the true
       slot rate, with bits 4:0 of the rate 0 so that every product has
       bit 4 clear and the error grows by 16 per event, and the other seeds
       far from it. Acquire with ``dwell_events`` = 64 and ``verify_dwells``
       = 1 until lock, and request a status frame right after the locking
       dwell's last event, ahead of any further event. Expected: word 4 is
       the model's fold phase of hypothesis 63 after that event. The mutant
       gives it 16 x (events folded since the seed was loaded) too high.
       About 40 us. A chip mutant sits in one instance, so a lock on a
       lane-3 hypothesis of each partition (12, 28, 44 and 63) covers
       every instance of this kind for about 160 us.
   * - 14
     - ``rtl/ppmd_track_multiplier.sv:47`` (``partial_high[1]``)
     - Bit 18 stuck at 0
     - pads
     - Bit 18 of ``delta[15:8] x rate[31:16]`` weighs 2^42 in the
       product, which is bit 10 of the whole-slot count. When it is set,
       the mutant advances the loop 1,024 slots too few, and the phase
       itself is unchanged. No run sends a tracking event with that bit
       set, as the mutant's survival of every run shows. While tracking with
       M = 16, G = 4 and loss symbols = 16, after the sync periods, send one
       photon in the window whose ``delta`` spans about 1,024 slots,
       chosen by the bench from the exact tracking rate so that bit 18 of
       that partial product is 1 (at a rate of exactly 1/16 slot per tick,
       ``delta`` = 0x004000 gives exactly 1,024 slots and sets it). Expected: lock
       is lost at that event (51 empty periods), with a status frame for
       acquiring, ``lost_lock`` set and the loss count up by one. The
       mutant stays locked. With loss symbols = 255 in place of 16, the
       symbol frame must instead hold 51 erasures, and the later symbols
       are shifted by 4 slot positions in the mutant. About 5 us on top of
       an existing lock, for example at the end of ``idle``.
   * - 30
     - ``rtl/ppmd_power_control.sv:33`` (``clk_en[0]``)
     - Stop term stuck at 1, so the enable never falls
     - spec, not pads
     - Partition 0's clock never stops, which the specification states for
       tracking and idle. As for draw 1 mutant 28 (partition 3), the branch
       outputs are idle whenever a clock would stop, and the parameters are
       resent after every restart, so only power changes. The probe run
       ``idle`` (``scripts/bench_probes.sh``) checks every partition's
       ``clk_en`` while tracking and catches it. The sign-off build has no
       probes.
   * - 31
     - ``rtl/ppmd_reset_sync.sv:13`` (``u_jtag_tap.u_reset_sync.stage1``)
     - Stuck at 1
     - pads, not spec
     - The TAP leaves reset one ``tck`` edge after ``trst_n`` rises
       instead of two, so it follows TMS from the second rising edge
       instead of the third. The specification says only that the reset is
       released synchronously, not after how many edges. A strict reading
       of IEEE 1149.1 would have the TAP follow TMS at the first edge,
       which neither version does. Once the count is stated (two ignored
       edges for this RTL), raise ``trst_n`` and drive TMS = 0 at the
       second rising edge of ``tck``, then 1, 0, 0 and 32 edges with TMS =
       0. Expected (two ignored edges): the TAP goes from
       Test-Logic-Reset to Run-Test/Idle and stays there, so ``tdo`` is
       never driven. The mutant reaches Shift-DR at the fifth edge and
       drives IDCODE on ``tdo``. The testbench has two states and cannot
       see an undriven ``tdo``, so this check belongs in the four-state
       run. Under 10 us.
   * - 90 (control)
     - ``rtl/ppmd_spine_head.sv:340`` (``dwell_number``)
     - Bit 10 of the incremented value stuck at 1
     - pads, origin not specified
     - The first dwell end after a core reset gives 0x0401 instead of 1,
       then 0x0402 and so on, so the numbers count up by one as the bench's
       reading asks. They differ in step only where bit 10 carries, from
       0x07FF to 0x0C00 instead of 0x0800, which needs 1,023 dwell ends
       after the reset. Stimulus under the present reading: after a core
       reset, acquire with ``dwell_events`` = 1, W = 1, A and B at reset
       and ``k0`` = 0, so that no hypothesis accepts or rejects, reports
       off, and request a status frame after dwell ends 1,022, 1,023 and
       1,024. Expected: word 3 bits 31:16 rise by one each time. About
       8.8 ms, beyond the present 4 ms watchdog. If the specification gave
       the origin (0 after a core reset, one more at every dwell end), one
       dwell and one status request would catch it in about 25 us.
   * - 94 (control)
     - ``rtl/ppmd_spine_head.sv:277`` (``replace_pending``)
     - Register output inverted (its own hold path included)
     - no
     - While it holds, the register now toggles on every edge. It is read
       only in ``STAGE_PARAMS`` at ``param_index`` = 4 (the choice of the
       seed walk and ``seed_replace``), which comes a fixed number of
       cycles after ``dwell_decided`` loads it. Both the decision and
       ``all_ready`` are fixed delays from the end of the partitions'
       scoring, which all four partitions reach in step, whatever W and the
       dwell length. At that cycle the toggled value equals the loaded one.
       The runs that replace seeds (``workload``, ``decisions``) and the
       pause of 1,377 cycles without a replacement in ``workload`` both
       pass with this mutant, which confirms the parity. Dwell ends that
       lock, stop or go idle leave ``STAGE_HOLD`` for ``STAGE_RUN`` and do
       not read it.
   * - 97 (control)
     - ``rtl/ppmd_sram.sv:28`` (``A_REN`` of partition 1, lane 1)
     - ``write`` stuck at 0 in ``~write``, so the read enable is always 1
     - no
     - On a write the macro now also drives the written word on
       ``A_DOUT``. The read register loads every cycle, but its value is
       used only in the cycle after the read that it belongs to. In an
       event the reads of a pair come before its writes (read, read, write,
       write), the scorer reads back to back and the clear only writes, so
       no used cycle follows a write. BIST uses the test port. Power only.
   * - 100 (control)
     - ``rtl/ppmd_event_fifo.sv:146`` (``word_load``)
     - ``word_ready`` stuck at 1, so the word loads whenever the link FIFO
       is filled
     - pads
     - A word takes 3 cycles, and link words come at least 3 cycles apart,
       so ``word`` is overwritten only when the word in flight is held up.
       Only a time-break marker holds it up, and only a marker that waits
       on a full FIFO meets a word in flight: the word then loses 3
       cycles, the next link word replaces it and is decoded twice. At the
       start of a dwell-end pause, with reports on and ``dwell_events`` =
       256, send 240 events and one 16-word packet (seed writes), which fill
       all 256 entries, then pulse ``ev_rst_n``. Keep the link idle until
       the pause ends, then send a word sync word S (an event) directly
       followed by more events, and about 1 us later a packet that writes
       ``control`` = 0x4. Time S to be in flight when the spine head takes
       its first word after the pause, which frees an entry and stores the
       marker. Expected: S is taken (intake resumes), so the status frame
       comes. The mutant loses S, stays unsynchronized and drops every word
       up to the next word sync, so no status frame comes. Because the
       pads give the pause end only to about 2 cycles, repeat with S moved
       by one core cycle at a time over 8 cycles around it. About 30 us per
       try, 250 us in all.

Tests for mutants 6 and 14 would take the main draw to 27 of 30 (90 %).
Mutant 0 is equivalent at every output, 30 is caught only by the probe
runs, and 31 needs the specification to state the release first.

Partition
---------

The partition mutants are in the ``hyp_partition`` module, which the chip
bench runs in all four partitions.

.. list-table::
   :header-rows: 1
   :widths: 6 18 18 8 50

   * - Mutant
     - Place
     - Change
     - Visible
     - Reason, or stimulus and expected outcome
   * - 1
     - ``rtl/hyp_scorer.sv:357`` (reject compare)
     - Bit 16 of ``reject_level`` stuck at 1
     - pads
     - The scorer rejects at LLR <= B + 2^16 whenever bit 16 of B is clear.
       The only run that moves B near an LLR uses B = -4 (0xFFFFFC), whose
       bits 2 to 23 are all 1, so it catches stuck-at-0 faults of those
       bits and stuck-at-1 faults of bits 0 and 1, and no others. Write
       all 128 seeds, B = 0x800000 (its reset value), ``k1`` = 0, ``k0`` =
       0x7FFFFF, A at reset, ``dwell_events`` = 1, reports on, and start.
       Expected: the first dwell report shows every LLR 0x800001 (B + 1)
       and every state 0 (continue). The mutant takes B as -8,323,072 and
       shows state 2 (reject). Any stuck-at-1 bit from 0 to 22, and bit 23
       stuck at 0, also gives a reject. About 20 us after an existing run
       that has written the seeds (for example ``parameters``).
   * - 7
     - ``rtl/hyp_multiplier.sv:31`` (``partial_valid``, lane 2)
     - ``~flush`` stuck at 1
     - spec, not pads
     - It differs only when a restart reaches the lane while an event's
       operand is in the multiplier, 2 to 6 cycles after the event enters
       the partition. Then the product survives the flush and is added to
       a cleared phase. The specification has the restart clear every
       pipeline stage, so a restart 3 cycles after an event at the
       partition ports would show it (phase beat after the next dwell). At
       the pads a restart needs a change to acquiring, which comes at
       least 12 cycles after the last broadcast event, as for the
       ``bank_start`` mutants of the earlier draws.
   * - 9
     - ``rtl/ppmd_reset_sync.sv:13`` (partition ``stage1``)
     - Not reset
     - no
     - ``stage1`` loads 1 on every edge of the ungated clock, so after the
       first edge the partition leaves reset one cycle after the top's
       synchronized reset instead of two. The core has just left reset
       and needs a word sync and a start before it drives any partition
       input. The specification does not give the partition's release
       latency.
   * - 10
     - ``rtl/ppmd_reset_mux.sv:10`` (partition reset bypass)
     - ``test_mode`` stuck at 1
     - no
     - The same change as draw 1 partition mutant 7. The partition takes
       the top's synchronized reset directly and leaves reset 2 cycles
       earlier, with nothing to receive. Under ``test_mode`` both versions
       take the raw reset.
   * - 11
     - ``rtl/ppmd_sram.sv:24`` (``A_ADDR`` of lane 1)
     - Address bit 1 inverted at the macro pin
     - no
     - A fixed permutation of the words on the functional port, which
       every histogram access, scorer read and clear uses alike. A restart
       clears all 256 words before any event. BIST uses the test port,
       whose address is unchanged. This is the class that the sign-off
       command's rule sets aside as order of words, though it did not set
       this one aside.
   * - 23
     - ``rtl/hyp_control.sv:102`` (``corrupt``)
     - Load condition ``(state == STATE_EVENTS) & event_last`` inverted
     - no
     - ``corrupt`` now loads ``event_corrupt`` in every cycle but the one
       with the last event, and so takes the same value one cycle later.
       ``event_corrupt`` loads only with ``evt_valid``, and no event reaches
       the partition between the dwell's last event and the end of
       scoring, so the value holds. The scorer reads ``corrupt`` only in
       result steps 1 and 2, at least 130 cycles later. (Draw 2 chip
       mutant 96, which inverts only ``state == STATE_EVENTS``, never loads
       the mark and is caught by ``overflow``.)
   * - 25
     - ``rtl/hyp_scorer.sv:343`` (LLR clear of hypothesis 13 only)
     - ``cfg_addr[6]`` stuck at 0 in ``cfg_addr[7:5] == CFG_KIND_RATE``
     - no
     - The mutated ``$logic_not`` is the copy in ``g_llr[13]``
       (``mutated.v``: the compare with 5'd13). It is not the decode of all
       scorer writes, so parameter writes at a dwell end do not clear any
       LLR. The clear of hypothesis 13 now also fires on a kind-2 write
       with index 13. The top sends kind 2 only with ``param_index`` 0 to 4
       (``ppmd_spine_head.sv:473``), and the specification lists scorer
       indexes 0 to 4 only, so no specified write reaches it.
   * - 100 (control)
     - ``rtl/hyp_bank.sv:87`` (``request``, lane 3)
     - ``clear_write`` stuck at 1 for ``request`` only
     - no
     - The same outcome as draw 2 partition mutant 108. ``request`` is 1
       in every cycle, so the macro reads at the held address whenever
       nothing else is due, with ``write``, ``upper``, ``forward`` and
       ``clear`` loaded as 0. An event's eight accesses and the scorer's
       reads run back to back, so no extra read falls between a read and
       the write that uses it. Power only.
   * - 101 (control)
     - ``rtl/hyp_bank.sv:111`` (``enable``, lane 2)
     - ``~flush`` stuck at 1
     - no
     - An access is made in the restart cycle when a request is due then.
       At the pads that is only a clear write, when a partition stopped
       mid-clear (after seed exhaustion) is restarted. That writes zeros to
       one word, and the clear that the restart starts writes zeros to all
       256.
   * - 105 (control)
     - ``rtl/hyp_bist.sv:81`` (``busy``)
     - Stuck at 0
     - no (macro rule only)
     - Functional accesses are no longer held off during a run. Only a
       clear can be due then: exhaust the seeds, so the partitions stop
       mid-clear, and request BIST at once. The clear then writes zeros
       through the functional port in the cycles next to each
       ``A_BIST_EN`` change, which breaks the macro's rule of a cycle
       without access on each side. The data is unchanged (the March run
       ends with zeros, and every start clears), and neither SRAM model
       checks that rule. An assertion in ``tb/ppmd_sram_model.sv`` that
       ``MEN`` is low in the cycle before and after each change of
       ``A_BIST_EN`` would catch it with that stimulus, in about 20 us
       after the exhaustion in ``decisions``.
   * - 107 (control)
     - ``rtl/hyp_bank.sv:149`` (``forward_word``, lane 3)
     - Load condition stuck at 1
     - no
     - ``forward_word`` is read only by the odd write of a pair, in the
       cycle right after the even write, when both versions hold that
       write's data.
   * - 108 (control)
     - ``rtl/hyp_partition.sv:102`` (``config_valid``)
     - Stuck at 1
     - no
     - The partition repeats its last configuration write in every cycle.
       The seed table sends each hypothesis's rate before its step, and the
       parameter writes end with B, so the last write is always a step or a
       scorer write, and repeating it leaves the register as it was. The
       reset value (a rate write of 0 to hypothesis 0) repeats only until
       the first restart's parameter writes, and that restart clears
       hypothesis 0.

Of the seven partition survivors only mutant 1 is visible at the pads.
With a test for it the draw reaches 24 of 30 (80 %), still below 85 %.
Mutants 9, 10, 11, 23 and 25 are not observable in mission operation, and 7
only at the partition ports. Meeting the bar on this draw therefore needs
equivalence proofs, or the sign-off command's rule, for them. Better tests
alone cannot do it.

Draw 2 on the extended bench
----------------------------

The extended bench catches three of the draw-2 survivors listed in the
earlier note:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - Chip 4, ``ppmd_symbol_decision.sv:287`` (``histogram_write`` stuck
       at 1)
     - ``resets``: the vetoed events and the out-of-window photons in the
       guard slots of the sync periods
   * - Chip 8, ``ppmd_registers.sv:102`` (``reject`` bit 2 stuck at 0)
     - ``workload``: B = -4 with every LLR falling by 1 a dwell
   * - Partition 106, ``hyp_control.sv:92`` (``DRAIN_CYCLES`` of 14)
     - ``workload``: the dwell-end pause of 1,377 cycles within 2

The chip run goes from 20 to 22 of 30 (67 % to 73 %) and the partition's
control draw from 18 to 19 of 20. The partition's main draw stays at 27 of
30 with mutant 10 set aside by the command's rule, as before. The remaining
survivors (chip 6, 12, 17, 19, 21, 25, 26, 29, 97 and 114, partition 11, 16,
17 and 108) keep the verdicts of the earlier note. None of them is visible
at the pads, and chip 19 and partition 16 only at a partition's
``bist_fail`` port.
