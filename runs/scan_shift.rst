Scan shift through every chain
==============================

``scripts/scan_shift.py`` traces every chain of a routed netlist from
``scan_in`` to ``scan_out`` through the ``SCD`` and ``Q`` pins, the buffers,
the inverters and the pads, and then shifts a pattern through all chains at
once in Verilator. You run it with ``make scan-hyp_partition`` or
``make scan-ppmd_chip``. It reads ``build/LEVEL/final.v``, or the netlist of
the latest stage when the level has no final netlist yet, and the chip run
binds each ``hyp_partition`` instance to ``build/hyp_partition/final.v``.

The cells are built from the kit's typical Liberty by Yosys
(``read_liberty``). The clock gate ``sg13g2_slgcp_1`` has no function in
the Liberty, so its model is ``tests/cases/scan/clock_gate.v``. The pads are the
stand-ins in ``tests/cases/scan/pads.v``, because the kit's pad models drive
their ``pad`` pin as an inout, which Verilator refuses on a top input. The
SRAMs are stand-ins with their outputs held low, since ``test_mode``
disables them.

The testbench holds ``test_mode`` and ``scan_en`` high, pulses every reset
once, and pulses ``clk``, ``ev_clk`` and ``tck`` together at 25 MHz. Each
chain gets a walking one followed by ``0011`` repeated, each part longer
than the chain. Every ``scan_out`` bit from the chain's latency onward must
equal the input of that many cycles earlier, inverted when the chain has an
odd number of inverters. A falling-edge flop behind rising-edge ones adds no
cycle, so the latency is found by walking the clock edges of the chain.
The "seen" column is the cycle at which the walking one arrived.

Results
-------

Partition, ``build/hyp_partition/final.v`` (sha256 ``08569c71407b``,
written 02:16 UTC):

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Inverters
     - Latency
     - Seen
     - Result
   * - 0
     - 2059
     - 40
     - 2059
     - 2059
     - pass, 6209 bits
   * - 1
     - 2059
     - 40
     - 2059
     - 2059
     - pass, 6209 bits

Chip, ``build/ppmd_chip/final.v`` (sha256 ``cca59cc83127``, written 02:34
UTC) with the partition netlist above. Chains 0 to 7 hold the top segment
and then one partition chain of 2059 flops and 40 inverters.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Top flops
     - Flops
     - Inverters
     - Latency
     - Seen
     - Result
   * - 0
     - clk
     - 589
     - 2648
     - 40
     - 2648
     - 2648
     - pass, 7976 bits
   * - 1
     - clk
     - 589
     - 2648
     - 46
     - 2648
     - 2648
     - pass, 7976 bits
   * - 2
     - clk
     - 589
     - 2648
     - 40
     - 2648
     - 2648
     - pass, 7976 bits
   * - 3
     - clk
     - 589
     - 2648
     - 44
     - 2648
     - 2648
     - pass, 7976 bits
   * - 4
     - clk
     - 589
     - 2648
     - 40
     - 2648
     - 2648
     - pass, 7976 bits
   * - 5
     - clk
     - 589
     - 2648
     - 52
     - 2648
     - 2648
     - pass, 7976 bits
   * - 6
     - clk
     - 589
     - 2648
     - 44
     - 2648
     - 2648
     - pass, 7976 bits
   * - 7
     - clk
     - 588
     - 2647
     - 46
     - 2647
     - 2647
     - pass, 7977 bits
   * - 8
     - ev_clk
     - 342
     - 342
     - 0
     - 342
     - 342
     - pass, 10282 bits
   * - 9
     - tck
     - 61
     - 61
     - 0
     - 60
     - 60
     - pass, 10564 bits

Every chain has an even number of inverters, so no output is inverted.
Chain 9 holds both falling-edge JTAG registers (``tdo`` and
``tdo_enable``) side by side, which is why it shifts in 60 cycles with 61
flops. The partition took 75 s (72 s of it building the model) and
the chip 195 s (185 s building, 6 s shifting 10,624 cycles).

The flow writes no ``SCANCHAINS`` section into its DEF, so there is no
chain report to compare with. The floorplan check, which traces the chains
in the final DEF on its own, gave the same flop and inverter counts for
every chain of both levels:

.. code-block:: text

   pass  chain 0 runs from scan_in[0] to scan_out[0]: 2059 flops, 40 inverters
   pass  chain 5 runs from scan_in[5] to scan_out[5]: 589 flops, 12 inverters

Broken copies
-------------

Three copies were broken on purpose, and each run failed:

.. list-table::
   :header-rows: 1

   * - Copy
     - Fault
     - Result
   * - Partition
     - ``SCD`` of ``g_lane[1].u_lane.rate[73]`` tied low (chain 0 cut)
     - trace fails, chain 0 ends after 117 flops
   * - Partition
     - ``SCE`` of ``g_lane[3].u_lane.lane_delta[16]`` tied low
     - trace passes, shift fails on chain 1
   * - Chip
     - first ``scan_out`` bit of ``u_core.g_partition[2].u_partition`` left open
     - trace fails, chain 5 ends at the partition

.. code-block:: text

   chain 0: BROKEN, after 117 flops (last g_lane[1].u_lane.rate[10]$_DFFE_PP0P_) the chain reaches nothing
   FAIL  chain 0 is broken: after 117 flops (last g_lane[1].u_lane.rate[10]$_DFFE_PP0P_) the chain reaches nothing

   chain  flops inverters latency  seen  result
       0   2059         0    2059  2059  pass, 6209 bits
       1   2059         0    2059   576  FAIL, 1779 of 6209 bits wrong from cycle 2059
   SCAN SHIFT FAIL

   FAIL  chain 5 is broken: after 2648 flops (last u_core.g_partition[2].u_partition) the chain reaches nothing

The stuck ``SCE`` case ran before inverters were counted one by one, so its
inverter column shows the parity. ``tests/scan/run.sh`` repeats these cases
on a six-flop netlist of its own (intact, cut, scan inputs swapped, one
``SCE`` tied low) in about 15 s.

Not checked
-----------

The simulation has no delays and two states, so it shows the connections
and the shift order, not shift timing or hold. Capture is not simulated,
and neither is the SRAM disable, because the SRAMs are stand-ins. The
clocks run in phase, which the chains allow because none of them changes
clock. The layouts were still changing during these runs, so the figures
hold for the netlists named above.
