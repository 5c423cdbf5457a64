Power virus activity
====================

The power virus is acquisition at the full event rate with random arrival
times, so that every bank and every phase multiplier switches on every
update. The sign-off command's power and IR checks take the bench run whose
name holds ``workload`` (neither ``signoff/ppmd_chip.toml`` nor
``signoff/hyp_partition.toml`` has a ``[power]`` table), and they take the
whole run, from time 0 to its end. The activity file that the partition's
last whole sign-off left in ``build/signoff/hyp_partition/activity/`` names
that run in the command beside it::

   ... /activity/obj/bench +verilator+seed+1 +test=workload +seed=1 +period_ns=6.45

``scripts/virus_rates.py`` reads such a file, or simulates a bench run of the
RTL over the window that the run prints, and reports per lane of partition 0
the toggles of the bank's read-modify-write registers, of the SRAM pins and
of the multiplier's pipeline registers per event. Events are counted from the
partition's ``evt_valid``, which is high for one cycle per event. The script
fails when a lane does not write its bank on every update, when a multiplier
register switches less than one bit per update, or when the activity averages
more than 8.2 core cycles per event. It was seen to fail on the top's activity
file, which holds no lane::

   virus_rates: evt_valid never toggles
   virus_rates: FAIL

Results
-------

Figures are means over the four lanes of partition 0. Toggles are per event,
and each event updates four hypotheses.

.. list-table::
   :header-rows: 1

   * - Activity
     - Sign-off file, ``workload``, whole run (netlist)
     - ``workload`` window (RTL)
     - ``virus`` window (RTL)
   * - Core cycles per event
     - 26.71
     - 24.78
     - 8.05
   * - Bank write pin (two pulses per event)
     - 4.02
     - 4.02
     - 4.00
   * - Bank address register
     - 41.6
     - 41.6
     - 30.0
   * - Bank read word register (32 bits)
     - 8.1
     - 8.1
     - 14.2
   * - Bank forwarding word register (32 bits)
     - 2.4
     - 2.4
     - 7.3
   * - SRAM write data (32 bits)
     - 23.0
     - 23.0
     - 29.5
   * - Multiplier low partial product (32 bits)
     - 61.8
     - 61.8
     - 61.4
   * - Multiplier product register (32 bits)
     - 62.2
     - 62.2
     - 62.4
   * - Script's verdict
     - FAIL (26.71 cycles per event)
     - FAIL (24.78 cycles per event)
     - PASS

Per event, ``workload`` is a virus. Deltas, seeds and rate steps are random,
every update writes its bank (four write edges per event), and each
multiplier register switches about half of its bits on every update. The
product register switches 62 bits per event, about 16 of its 32 bits on each
of the four updates. The bank registers switch few bits
because the counts stay small: a 64-event dwell spreads over 128 bins.

Over time it is not. Each dwell of 64 or 128 events takes 512 or 1,024 cycles
and is followed by a dwell-end pause of about 1,400 cycles, and the run also
holds the seed writes and the final frames. The lanes see one event every
26.7 cycles on average over the run that the power check takes, so the
switching of the lane datapath per cycle is about 8 / 26.7, or 30%, of the
virus. The IR figures in ``runs/ir.rst`` rest on that average and are
therefore below virus power.

Fix
---

The bench has a twelfth run, ``virus``. It writes random seeds and steps,
sets one dwell of 2,048 events, sends 32 events at once and then one word
every 50 ns, a little faster than the lanes take them (8 cycles, 51.6 ns),
so the FIFO never runs empty and never fills. It prints
``FIGURE virus_start_ns`` 1 us after the burst and ``FIGURE virus_end_ns``
at the last word, while the lanes still have a backlog. Over that window of
99.75 us the lanes see one event every 8.05 cycles. The run checks the dwell
report, no dropped event and no corrupt dwell.

IR power should come from the ``virus`` run over its window. In the sign-off
configurations of both levels that is::

   [power]
   workload = "test=virus"
   from_ns = "virus_start_ns"
   to_ns = "virus_end_ns"

This change to ``signoff/`` is not made here, and neither level's power and
IR checks have been run on the ``virus`` run. ``make power-ppmd_chip`` still
takes its full-load figure from the ``workload`` window.

Commands::

   python3 scripts/virus_rates.py
   python3 scripts/virus_rates.py --run workload
   python3 scripts/virus_rates.py --run virus
