Interface specification
=======================

The demodulator receives photon time tags on a 16-bit event link, folds every
event into 64 slot-rate hypotheses, scores them at each dwell end, locks onto
the verified hypothesis, tracks slot timing and sends decided symbols on an
8-bit output link. This document gives everything that is seen at the pads
and at the partition ports, so that you can verify the design from it alone.
``LANES`` in ``ppmd_pkg`` sets the lanes of each partition, 2 to 5, and the
chip has H = 16 x ``LANES`` hypotheses. Sizes are given for any ``LANES``
where they depend on it, and figures are those of the delivered
configuration (``LANES`` = 4, H = 64). All counts wrap or saturate only where
stated.

Pads
----

Every signal pad is a 3.3 V I/O cell of the kit. Core supplies are 1.2 V.

.. list-table::
   :header-rows: 1

   * - Pad
     - Direction
     - Clock
     - Function
   * - ``clk``
     - in
     - itself
     - Core clock, 155 MHz (6.45 ns)
   * - ``rst_n``
     - in
     - async
     - Core reset, active low
   * - ``ev_clk``
     - in
     - itself
     - Event-link clock forwarded by the time-tagger, 100 MHz
   * - ``ev_rst_n``
     - in
     - async
     - Event-link reset, active low
   * - ``ev_valid``
     - in
     - ``ev_clk``
     - Beat valid
   * - ``ev_sow``
     - in
     - ``ev_clk``
     - Start of word: the beat is the high half of a word
   * - ``ev_data[15:0]``
     - in
     - ``ev_clk``
     - Beat data
   * - ``out_clk``
     - out
     - itself
     - Forwarded output clock, ``clk`` divided by 2 (12.9 ns)
   * - ``out_valid``
     - out
     - ``out_clk``
     - Byte valid
   * - ``out_sof``
     - out
     - ``out_clk``
     - Start of frame: the byte is a frame's type byte
   * - ``out_data[7:0]``
     - out
     - ``out_clk``
     - Byte data
   * - ``tck``, ``tms``, ``tdi``
     - in
     - ``tck``
     - JTAG, 10 MHz
   * - ``tdo``
     - out
     - ``tck``
     - JTAG data out, driven only in Shift-IR and Shift-DR
   * - ``trst_n``
     - in
     - async
     - JTAG reset, active low
   * - ``test_mode``
     - in
     - static
     - Scan test mode
   * - ``scan_en``
     - in
     - static
     - Scan shift enable
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - in, out
     - ``clk`` (chains 0 to 7), ``ev_clk`` (8), ``tck`` (9)
     - Scan chains (inserted by the flow)

The three source clocks are asynchronous to each other. ``test_mode`` and
``scan_en`` must be low in mission operation.

Port timing
~~~~~~~~~~~

The time-tagger launches each event-link input on a rising edge of
``ev_clk``, and the input may change from 0.0 to 4.5 ns after that edge at the
pads (input delay 0.0 to 4.5 ns against ``ev_clk``). It is sampled on the next
rising edge.

The output-link data changes just after each rising edge of ``out_clk`` at
the pads. The receiver captures it on the next rising edge, 12.9 ns later.
Data is valid at the receiver at least 6.0 ns before that edge and holds 0.0
ns after it (output delay 0.0 to 6.0 ns against ``out_clk``), with a 5 pF
board load.

Event link
----------

A word is sent as two beats: the high half (``ev_sow`` = 1) and then the low
half (``ev_sow`` = 0), each with ``ev_valid`` = 1. The two beats of a word may
be separated by idle cycles (``ev_valid`` = 0). The receiver handles these
cases:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Low half without a pending high half
     - The beat is dropped and counted as a link error
   * - High half while a high half is pending
     - The pending half is dropped and counted, the new one is kept
   * - ``ev_valid`` = 0 for 16 or more ``ev_clk`` cycles
     - The next word is marked as following an idle gap (word sync)

The time-tagger must never leave a gap of 16 or more idle cycles inside a
configuration packet. A word that follows such a gap is therefore always an
event or a packet header, and the receiver uses it to regain packet framing
after any intake stop (see `Intake stops`_).

Link words
~~~~~~~~~~

Bit 31 of a word selects its kind.

.. list-table:: Event word (bit 31 = 0)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - kind
     - 0
   * - 30:24
     - ``flags[6:0]``
     - Pixel flags. Bit 0 (veto) marks an event that advances the time base
       but is not counted in any histogram or slot. Bits 5:1 are carried and
       not used. Bit 6 is reserved for the gap flag and is cleared on arrival.
   * - 23:0
     - ``delta``
     - Time since the previous event, in time-tag ticks (unsigned)

.. list-table:: Packet header (bit 31 = 1)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - kind
     - 1
   * - 30:28
     - type
     - 0 (register write). Every other type is invalid on the link.
   * - 27:24
     - length
     - Number of payload words that follow, 1 to 15
   * - 23:16
     - reserved
     - 0
   * - 15:0
     - address
     - Register address of the first payload word

A configuration packet is a header followed by ``length`` payload words, 16
words at most. Payload word *i* is written to register ``address`` + *i*,
modulo 2^16.
Payload words may take any value, bit 31 included. A header of another type
or with a length of 0 is invalid: it is dropped, counted as a dropped packet,
and the receiver regains framing at the next word sync.

Event FIFO
----------

Words that pass the link FIFO are stored in the 256-word event FIFO in link
order, so configuration takes effect in order with events.

- An event is stored while fewer than 240 entries are in use. The top 16
  entries are reserved for configuration packets and time-break markers. A
  word is in use from when it is stored until the spine head takes it, and no
  word is taken during a dwell-end pause.
- A packet is stored whole when its header finds room for all its words
  (header and payload), or it is dropped whole. A dropped packet sets the
  sticky status bit ``packet_dropped`` and increments the dropped-packet
  count. A stored packet becomes visible to the reader only after its last
  word is stored. A packet that is cut (by an intake stop or a link reset) is
  removed and counted as dropped.
- An event that finds no free event entry is dropped and counted
  (``events_dropped`` sticky bit and the dropped-event count). Its ``delta``
  is added to the gap register. The next stored event then carries
  ``delta`` + gap and the gap flag (``flags[6]`` = 1), so the time base stays
  exact and the mark travels in order with the data.
- When ``delta`` + gap would not fit in 24 bits, a time-break marker is
  stored in place of that event, and the gap register is cleared.
- Every intake stop and every link reset stores a time-break marker before
  the next stored word. A marker waits for a free entry if the FIFO is full.
  Every time-break marker clears the gap register.

A time-break marker is a header word of type 1 (``0x9000_0000``). It is never
valid on the link.

Registers
---------

Registers are written only by configuration packets. They are read through
status frames on the output link. Writes to unlisted addresses are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x0000 to 0x00FF
     - seed table
     - 31:0
     - undefined
     - Seed *s* is the pair at 2\ *s* (slot rate) and 2\ *s* + 1 (rate step)
   * - 0x0100
     - ``control``
     - 3:0
     - 0
     - Write 1 to act: bit 0 start acquisition, bit 1 stop, bit 2 send a
       status frame, bit 3 clear the sticky status bits
   * - 0x0101
     - ``dwell_events``
     - 15:0
     - 1024
     - Events per dwell, 1 to 65,535 (0 is taken as 1)
   * - 0x0102
     - ``verify_dwells``
     - 3:0
     - 2
     - Dwells that a candidate must accept in a row after it is chosen, 1 to
       15 (0 is taken as 1)
   * - 0x0103
     - ``window``
     - 4:0
     - 8
     - Peak window width W in bins, 1 to 16 (0 is taken as 1, above 16 as 16)
   * - 0x0104
     - ``k1``
     - 7:0
     - 1
     - LLR gain per photon in the peak window
   * - 0x0105
     - ``k0``
     - 23:0
     - 0
     - LLR cost per dwell, unsigned
   * - 0x0106
     - ``accept``
     - 23:0
     - 0x7FFFFF
     - Accept threshold A, signed
   * - 0x0107
     - ``reject``
     - 23:0
     - 0x800000
     - Reject threshold B, signed
   * - 0x0108
     - ``symbol``
     - 12:0
     - M = 16, G = 4
     - Bits 4:0 data slots per symbol M (2 to 16; 0 and 1 are taken as 2,
       17 to 31 as 16), bits 12:8 guard slots G (1 to 15; 0 is taken as 1,
       16 to 31 as 15), so M + G is at most 31
   * - 0x0109
     - ``tracking``
     - 31:0
     - 0x1040_0C04
     - Bits 4:0 phase gain shift KP, bits 12:8 rate gain shift KI, bits
       23:16 sync symbols (1 to 255, 0 is taken as 1), bits 31:24 loss
       symbols (1 to 255, 0 is taken as 1)
   * - 0x010A
     - ``frame``
     - 9:0
     - 256
     - Symbols per symbol frame, 4 to 1,020 in steps of 4 (bits 1:0 are
       ignored, and a value below 4 is taken as 4)
   * - 0x010B
     - ``report``
     - 0
     - 1
     - Send a dwell report after every dwell while acquiring or verifying

A write to ``dwell_events`` or ``verify_dwells`` takes effect from the next
dwell, so the dwell in progress keeps its length and count.

The tracking loop takes M, G and the sync symbols at each lock and keeps
them until the next one. It uses KP, KI, the loss symbols and the frame
length as they stand.

The scorer parameters (W, ``k1``, ``k0``, A, B) are held in the top and
written to every partition after each restart, before the first event of an
acquisition. A write to them during acquisition is forwarded to the
partitions at the next dwell end, before the next dwell starts. A write is
therefore never lost, whether or not the partitions are clocked.

Settings outside their ranges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bits that a register does not list are ignored. The table gives what a
value outside a field's range is taken as. For ``symbol``, each field is
taken into its range on its own: an M of 0 or 1 is taken as 2 and an M of
17 to 31 as 16, a G of 0 is taken as 1 and a G of 16 to 31 as 15. M + G is
therefore at most 31, and every write of ``symbol`` gives a setting inside
the ranges. A write of ``symbol`` while tracking takes effect at the next
lock, as a write inside the ranges does.

Seed table
~~~~~~~~~~

The seed table holds 128 seeds. Slot rate and rate step are unsigned 32-bit
fractions of a slot per tick. After reset and after every memory BIST run
its contents are undefined, and the status bit ``seeds_invalid`` is set. The
first write to the seed table clears it. A start of acquisition while
``seeds_invalid`` is set is refused and sets ``start_refused``. You must
therefore write all 128 seeds after each reset or BIST run.

Acquisition
-----------

A start (``control`` bit 0) in the idle state begins acquisition:

1. Every partition clock is enabled and every partition is restarted, which
   clears every histogram, LLR, fold phase and pipeline stage.
2. The scorer parameters are written to every partition.
3. Seed *i* (0 to H - 1) is loaded into hypothesis *i*, with fold phase 0
   and LLR 0. The next unused seed is H. Replacements use the seeds from H
   up to 127, so all 128 seeds are used at any ``LANES``.
4. Events are broadcast from the FIFO, one every 8 clock cycles at most.

Hypothesis *h* lives in partition *h* / (4 x ``LANES``), lane
(*h* mod (4 x ``LANES``)) / 4, local slot *h* mod 4. A start in any other state is ignored. A stop (``control``
bit 1) returns to idle from any state at the next event boundary, and
stops the partition clocks.

Folding
~~~~~~~

Each hypothesis keeps a fold phase *p* and a slot rate *r* (32-bit fractions
of a slot). For every broadcast event:

- *p* = (*p* + *delta* x *r*) mod 2^32, and
- unless the event is vetoed, bin *p*\ [31:25] of the hypothesis's 128-bin
  histogram is incremented.

Dwell end and scoring
~~~~~~~~~~~~~~~~~~~~~

A dwell is ``dwell_events`` broadcast events. The last one closes the dwell
in every hypothesis at once. A dwell is corrupt if any of its events carried
the gap flag or a time-break marker was read during it. For every
hypothesis:

1. The peak window is the circular window of W bins with the largest sum.
   Its start bin is the peak bin, and on a tie the lowest start bin wins.
2. Unless the dwell is corrupt, LLR = LLR + ``k1`` x peak sum - ``k0``,
   saturated to the signed 24-bit range.
3. The state is accept when LLR >= A, reject when LLR <= B, accept when
   both hold, and continue otherwise. In a corrupt dwell the LLR is unchanged and the state is
   skipped.
4. The slot rate steps: *r* = *r* + rate step.
5. The histograms are cleared.

The dwell-end pause lasts from the broadcast of the last event until the
next dwell may start. It is 2 x ``LANES`` x (127 + W) + 297 cycles of
draining, scoring, clearing and result handling. A dwell end that replaces
seeds adds about 66 cycles plus one for each replaced seed. At W = 8 the
pause is 1,377 cycles with no replacement and about 1,510 cycles with 64.
Events
keep arriving in the FIFO during the pause. The sustained event rate
between dwell ends is one event every 8 clock cycles, so the mean rate over
a whole dwell of N events must stay below N / (8N + pause) of the clock
rate, or the FIFO overflows and events are dropped.

Decisions at the dwell end
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Case
     - Outcome
   * - acquiring
     - One or more hypotheses accept
     - The candidate is the accepting hypothesis with the highest LLR, and
       on a tie the lowest index. The state becomes verifying.
   * - acquiring or verifying
     - A hypothesis rejects
     - It is replaced by the next unused seed, with fold phase 0 and LLR 0.
       Replacements are made in hypothesis order.
   * - acquiring or verifying
     - A reject finds no unused seed
     - Seed exhaustion: the sticky bit ``exhausted`` is set and the state
       becomes idle. This holds in the dwell of a first accept too. In the
       dwell that locks, the lock wins and ``exhausted`` is not set.
   * - verifying
     - The candidate accepts
     - The verification count increments. When it reaches
       ``verify_dwells``, the state becomes tracking (lock).
   * - verifying
     - The candidate continues or rejects
     - Verification fails and the state returns to acquiring. Other
       hypotheses are not considered until the next dwell.
   * - verifying
     - The dwell is corrupt
     - Nothing counts and nothing fails.

The hand-over to tracking takes place inside the dwell-end pause. The
tracking loop starts with the next event in the FIFO at the candidate's fold
phase after the dwell's last event, its stepped rate, and a pulse centre of
(peak bin + W/2) / 128 of a slot, exactly, so an odd W puts the centre in
the middle of a bin. The partition clocks stop after that.
Both the centre and the loop's pulse window use the W with which the
partitions scored the locking dwell. A write to ``window`` during that dwell
is not forwarded at the dwell end that locks, so it takes effect from the
next acquisition.

Tracking
--------

The tracking loop keeps phase *p*, rate *r*, the pulse centre *c* and a
slot count. For each event the phase advances by *delta* x *r*. Slots are
counted between boundaries half a slot from the pulse centre, so each pulse
lies in the middle of its slot: the slot count advances by the integer part
of (*q* + *delta* x *r*) / 2^32, where *q* = (*p* - *c* + 2^31) modulo 2^32
before the advance. Slot 0 is the slot that holds the phase handed over,
and slot positions count from it. The phase error is
*e* = *p* - *c* as a signed 32-bit number. A photon is in the pulse window
when \|*e*\| < W x 2^24 and the event is not vetoed. For each photon in the
window:

- *p* = *p* - (*e* >>> KP), and
- *r* = *r* - (*e* >>> KI),

with arithmetic shifts. The loop takes W at the hand-over, together with
the pulse centre, and keeps it until the next lock. A write to ``window``
while tracking therefore takes effect from the next acquisition.

Each symbol is M data slots followed by G guard slots. During the first
``sync symbols`` symbol periods after lock, photons in the window are
counted by slot position modulo M + G. The symbol boundary
is then placed after the G consecutive positions (circularly) with the
smallest count, and on a tie the lowest starting position wins. From then
on, each symbol's value is the data slot with the most photons, the lowest
slot on a tie. A symbol with no photon in its data slots is an erasure. A
symbol is decided when its period, guard slots included, ends.

A data slot that gets no photon in the sync periods ties with the guard
run, and the lowest start wins, so the boundary is then placed one slot
early and every symbol decodes as its value + 1. The time-tagger must
therefore send, in the sync periods, a preamble that cycles through the M
values, and the sync symbols must be at least 2M + 2.

Loss of lock is declared after ``loss symbols`` consecutive symbol periods
without a photon in the window, counted from the hand-over with the sync
periods included, or when a time-break marker is read while
tracking. Acquisition then restarts as after a start, with seeds 0 to
H - 1. The event whose time advance completes the loss count is taken by
the loop and is not broadcast to the new acquisition.

Until the boundary is placed, the periods of this count follow the slot
count from the hand-over. The slots between the last sync period and the
first symbol are not counted as a period, but a photon in the window there
starts the count again.

Output link
-----------

One byte is sent per ``out_clk`` cycle. A frame is a type byte (with
``out_sof`` = 1), a 16-bit payload word count N (high byte first), N
payload words of 4 bytes each (high byte first) and a check byte, the XOR of
every earlier byte of the frame. ``out_valid`` is 1 on every byte of a frame,
and frames are separated by at least one idle cycle. A status frame is sent
before a waiting buffer frame.

.. list-table::
   :header-rows: 1

   * - Type
     - Frame
     - Payload
   * - 0xA1
     - Symbol frame
     - Word 0: frame number (bits 31:16) and symbol count (bits 15:0). Then
       the symbols, four to a word, the first in bits 31:24. A symbol byte is
       {erasure, 000, value[3:0]}.
   * - 0xA2
     - Status frame
     - Eight words, below
   * - 0xA3
     - Dwell report
     - Word 0: dwell number (bits 31:16), the state in which the dwell ran
       (bits 3:2), corrupt (bit 0). Then two words for each hypothesis in
       index order: {state[1:0], peak bin[6:0], 0000000, peak sum[15:0]}
       and {00000000, LLR[23:0]}. 1 + 2H words (129 at H = 64).

Score states in reports are 0 continue, 1 accept, 2 reject and 3 skipped.
Arbiter states are 0 idle, 1 acquiring, 2 verifying and 3 tracking.

.. list-table:: Status frame words
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - Bits 31:30 arbiter state, bits 23:16 locked or candidate hypothesis,
       bits 15:8 verification count, bits 7:0 sticky bits
   * - 1
     - Dropped events (31:16), dropped packets (15:0)
   * - 2
     - Time breaks (31:16), link errors (15:0)
   * - 3
     - Dwell number (31:16), losses of lock (15:0)
   * - 4
     - Tracking phase
   * - 5
     - Tracking rate
   * - 6
     - Symbol boundary position (12:8), the position of the first data
       slot, and symbols decided (7:0)
   * - 7
     - BIST done (0), fail (1), busy (2), refused (3), ``seeds_invalid`` (4)

The dwell number is 0 after a core reset. It increments by one when the last
event of each dwell is broadcast and saturates at 0xFFFF. A start, a stop or a
change of arbiter state does not reset it. The first dwell report after a core
reset therefore carries dwell number 1, and status word 3 reads the number of
dwells ended since the reset.

Counters are 16 bits and saturate. The sticky bits are, from bit 0:
``packet_dropped``, ``events_dropped``, ``start_refused``, ``exhausted``,
``report_dropped``, ``frame_dropped``, ``lost_lock`` and ``time_break``.
They are cleared only by reset or ``control`` bit 3.

A status frame is sent on request (``control`` bit 2) and on every change of
the arbiter state. Its words hold the values at the cycle the frame starts,
which is later than the request when another frame is being sent. While the
loop decides the symbols of one event, words 4 and 5 already hold the phase
and rate after that event. Dwell reports and symbol frames use the two symbol
buffers alternately. The tracking loop fills one buffer while the other is
sent. A report or symbol frame that finds no free buffer is dropped and sets
``report_dropped`` or ``frame_dropped``.

JTAG and memory BIST
--------------------

The TAP follows IEEE 1149.1 without a boundary-scan register. The
instruction register has 4 bits and captures 0101. Its reset is released
through a two-stage synchronizer on ``tck``, so the TAP stays in
Test-Logic-Reset at the first two rising edges of ``tck`` after ``trst_n``
rises, whatever TMS is, and follows TMS from the third.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001
     - 32 bits, 0x0A5D0001 (selected after reset)
   * - BIST_CONTROL
     - 1000
     - 2 bits: bit 0 start, bit 1 inject a failure. Capture-DR loads 0 into
       bit 0 and the inject setting into bit 1.
   * - BIST_STATUS
     - 1001
     - 5 bits as status word 7 (done, fail, busy, refused, ``seeds_invalid``)
   * - BYPASS
     - 1111 and every other code
     - 1 bit

An Update-DR of BIST_CONTROL with bit 0 set requests a run. The register is
updated on the falling edge of ``tck`` in Update-DR, so the request needs no
later ``tck`` edge, and busy or ``refused`` is set two to three ``clk``
cycles after that edge. A core reset never starts a run: after ``rst_n`` no
run is busy, and none starts until a new Update-DR requests one. The request
is accepted only in the idle state. Otherwise it sets ``refused`` and nothing
else happens, and a request during a run leaves the run going, so
``refused`` can stand beside ``done``. An accepted run clears done, fail and refused, halts event
intake (an intake stop), enables every partition clock and runs March C- on
all 20 SRAMs at once. The inject bit makes every engine invert one expected
value, so the run must report a failure. After the run, done is set, fail
tells the result, the FIFO and buffers are empty, ``seeds_invalid`` is set
and intake resumes. A frame that is being sent on the output link when the
run is accepted is sent whole: the run stops intake and reads busy at once,
but tests the SRAMs only after that frame's last word has been read. Buffer
frames that wait are dropped, and status frames that are owed are sent. A
run takes about 2,600 clock cycles, and up to about 2,050 more when it waits
for a frame (1,020 symbols). Done and fail
are held in the ``clk`` domain, so ``trst_n`` neither stops a run nor loses
its result. BIST_STATUS captures a copy of status word 7 that crosses into
``tck`` whole, so a capture that shows busy 0 also shows the run's done and
fail. While ``tck`` runs, the copy follows the core within about eight
``tck`` cycles.

Intake stops
------------

An intake stop is a core reset, a link reset or a BIST run. During it, the
words that arrive are dropped, a packet in progress is dropped whole, and
then a time-break marker is stored. Stops that overlap store one marker. Intake resumes at the first word that
follows a word sync, so packet framing is always regained.

Resets
------

Each reset is asserted asynchronously and released synchronously in its own
domain. No port accepts a transfer while the logic behind it is in reset.
``rst_n`` and ``ev_rst_n`` also reach the other clock domain of the link FIFO
as a level. The raw reset clears a first two-stage synchronizer at once, so
a pulse of any width is kept, and a second one on the reading clock gives
the level that blocks the other side. That level changes only on an edge of
the reading clock, two or three edges after the raw reset falls, and always
ahead of the pointers that the reset clears. After a core reset the link
side takes words again about four ``ev_clk`` cycles after the release, and
intake then resumes at the first word sync, as it does after a link reset.
Every partition's root
clock gate is open while the core reset is asserted, so the partitions see
clock edges in reset, and it closes once the spine is quiet after release.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it resets
     - What the other domains see
   * - ``rst_n``
     - The whole core domain and the partitions: the FIFOs are emptied,
       the arbiter is idle, registers take their reset values,
       ``seeds_invalid`` is set, the output link is idle.
     - The link receiver drops every beat until the core has left reset and
       a word sync is seen. The TAP keeps its state. A BIST result is lost.
   * - ``ev_rst_n``
     - The link receiver and the write side of the link FIFO.
     - The core empties the read side, drops a packet in progress, stores a
       time-break marker and resumes at the first word sync after the link
       leaves reset. While acquiring, the dwell is marked corrupt. While
       tracking, lock is lost. The words of the last few ``ev_clk`` cycles
       before the reset, still in the link FIFO, are lost with the read
       side, and a packet lost whole there is not counted as dropped.
   * - ``trst_n``
     - The TAP: Test-Logic-Reset, IDCODE selected, ``tdo`` not driven.
     - Nothing else. A BIST run goes on and its result stays readable.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two hypotheses of one lane fall in the same bin for one event
     - Both increments are kept (same-bin forwarding). The bin grows by 2.
   * - A configuration write and events in the FIFO
     - Applied in link order: the write takes effect between the events
       that surround it.
   * - A seed-table write during acquisition
     - Takes effect for seeds loaded later. Seeds already loaded are not
       changed.
   * - A ``dwell_events`` write during a dwell
     - Takes effect from the next dwell.
   * - Scorer parameter write during acquisition
     - Takes effect from the next dwell (see `Registers`_).
   * - A ``window`` write while tracking
     - Takes effect from the next acquisition (see `Tracking`_).
   * - Two accepts in one dwell
     - The higher LLR wins, then the lower index.
   * - BIST request while acquiring, verifying or tracking
     - Refused (``refused`` set), nothing else changes.
   * - A start while idle with ``seeds_invalid`` set
     - Refused (``start_refused`` set).
   * - A status request while a frame is being sent
     - The status frame follows that frame. Up to seven status frames can
       wait, and further requests while seven wait are merged.
   * - A start in the idle state, a stop in any other state, or a
       time-break marker read while tracking, while a status frame waits
     - The command or marker waits until that frame starts, so each frame
       reports the state that it was sent for. Later words wait in the FIFO.
   * - A status request in the same ``control`` write as a start or stop
     - The command acts first, so the frame shows the new state.
   * - Start and stop in one ``control`` write
     - The stop is taken and the start is ignored.

Partition ports
---------------

Each partition serves 16 hypotheses. Every input except ``clk``, ``rst_n`` and
``clk_en`` is registered at the partition's edge, and every output comes
from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Ungated core clock and core reset. The top drives ``rst_n`` from its
       own reset synchronizer, and the partition synchronizes it again on the
       ungated clock.
   * - ``clk_en``
     - in
     - Root clock-gate enable, from a top register on the ungated clock,
       high while the core reset is asserted
   * - ``evt_valid``, ``evt_delta[23:0]``, ``evt_flags[6:0]``
     - in
     - An event, at most one every 8 cycles
   * - ``evt_last``, ``evt_corrupt``
     - in
     - With an event: it closes the dwell, which is corrupt
   * - ``evt_restart``
     - in
     - One-cycle pulse: clear every histogram, phase, LLR and pipeline stage
   * - ``evt_ready``
     - out
     - Low from the second cycle after ``evt_last`` or ``evt_restart`` until
       scoring and clearing are done, and after reset until the first
       restart
   * - ``cfg_valid``, ``cfg_addr[7:0]``, ``cfg_data[31:0]``
     - in
     - Write: bits 7:5 kind (0 rate, 1 rate step, 2 scorer), bits 4:0 index.
       A rate write also clears the hypothesis's phase and LLR. Scorer
       indexes are 0 W, 1 ``k1``, 2 ``k0``, 3 A, 4 B.
   * - ``scr_valid``, ``scr_beat[1:0]``, ``scr_hyp[4:0]``
     - out
     - Three beats for each hypothesis: 0 score, 1 phase, 2 rate
   * - ``scr_state[1:0]``, ``scr_peak_bin[6:0]``, ``scr_peak_sum[15:0]``,
       ``scr_llr[23:0]``
     - out
     - The score, on beat 0
   * - ``scr_data[31:0]``
     - out
     - Fold phase after the dwell's last event (beat 1), stepped rate (beat 2)
   * - ``bist_start``, ``bist_inject``
     - in
     - Start the local March C- engine, with an injected failure
   * - ``bist_done``, ``bist_fail``
     - out
     - Result of the local engine
   * - ``test_mode``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - Scan
