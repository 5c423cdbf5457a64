#!/usr/bin/env python3
# Toggle rates of the lane banks and multipliers per event

import argparse
import json
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

# Registers of each unit, and the SRAM pins under the names of the SRAM wrapper
REGISTERS = {
    "bank": ["read_word", "forward_word", "address", "write", "upper"],
    "multiplier": ["partial_low", "partial_middle", "partial_high", "product"],
    "sram": ["enable", "write", "address", "write_data"],
}
MACRO_PINS = {"A_MEN": "enable", "A_WEN": "write", "A_ADDR": "address", "A_DIN": "write_data"}

# Each event updates four hypotheses, whose writes come as two pulses of the write pin
UPDATES_PER_EVENT = 4
WRITE_PULSES_PER_EVENT = 2

LANE = re.compile(r"g_lane\[(\d+)\]\.u_lane\.u_(bank|multiplier)\.(?:(u_sram)\.(?:u_macro\.)?)?(\w+)")
SIGNOFF_ENTRY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
SAIF_NET = re.compile(r"\((\S+)\s+\(T0 \d+\)\s*\(T1 \d+\)\s*(?:\(TX \d+\)\s*)?\(TC (\d+)\)")


def read_signoff_activity(path):
    """Toggles of each flop output and SRAM pin, per second, from the sign-off's activity file."""
    toggles = {}
    with open(path) as activity:
        for line in activity:
            match = SIGNOFF_ENTRY.match(line)
            if not match:
                continue
            pin = match.group(1).replace("\\", "")
            rate = float(match.group(2))
            if pin in ("clk", "evt_valid"):
                toggles[pin] = rate
            elif pin.endswith(".Q"):
                toggles[re.sub(r"\$[^.]*\.Q$", "", pin)] = rate
            elif ".u_macro.A_" in pin:
                head, pin_name = pin.rsplit(".", 1)
                base = re.split(r"\[", pin_name, maxsplit=1)[0]
                if base in MACRO_PINS:
                    toggles[head + "." + pin_name.replace(base, MACRO_PINS[base], 1)] = rate
    return toggles


def read_saif(path):
    """Toggle counts of every net, named by its dotted path below the SAIF's scope."""
    toggles = {}
    blocks = []
    with open(path) as saif:
        for line in saif:
            text = line.strip()
            match = SAIF_NET.match(text)
            if match:
                scope = [name for name in blocks if name]
                toggles[".".join(scope + [match.group(1).replace("\\", "")])] = float(match.group(2))
            elif text.startswith("(INSTANCE"):
                blocks.append(text.split()[1].replace("\\", ""))
            elif text.startswith("(") and text.count("(") > text.count(")"):
                blocks.append("")
            elif text == ")" and blocks:
                blocks.pop()
    return toggles


def partition_nets(toggles):
    """Keep the nets of the partition that the scope holds, with its clock and event strobe."""
    kept = {}
    for name, value in toggles.items():
        parts = name.split(".")
        if parts[-1] in ("clk", "evt_valid") and "u_partition" in parts[:-1] and parts[-2] == "u_partition":
            kept[parts[-1]] = value
        elif "g_lane[" in name:
            kept[name[name.index("g_lane["):]] = value
    return kept


def simulate(test, out):
    """Run a bench run of the chip with activity of partition 0 over its window, and return the SAIF."""
    design = json.load(open("designs/ppmd_chip.json"))
    runs = [run for run in design["bench"]["plusargs"] if ("+test=" + test + " ") in run + " "]
    if not runs:
        sys.exit("virus_rates: designs/ppmd_chip.json lists no %s run" % test)
    period = design["clocks"][0]["period_ns"]
    kit = Path(__import__("os").environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    sources = ["-Irtl"] + ["-I" + path for path in design["bench"]["inc"]] + design["files"] + [
        str(kit / "sg13g2_io/verilog/sg13g2_io.v"),
        str(kit / "sg13g2_stdcell/verilog/sg13g2_udp.v"),
        str(kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"),
        str(kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
        str(kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"),
    ] + design["bench"]["files"] + shlex.split(runs[0]) + ["+period_ns=%s" % period]
    top = design["bench"]["top"]
    out.mkdir(parents=True, exist_ok=True)

    # Run it whole to find its window
    print("virus_rates: %s run (%s), whole" % (test, runs[0]))
    whole = out / (test + "_bench.log")
    subprocess.run(["tools/power_sim.sh", str(whole), top, "-", "-", "-", "-", "--"] + sources, check=False)
    figures = {}
    for line in whole.read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            figures[words[1]] = float(words[2])
    if "BENCH PASS" not in whole.read_text():
        sys.exit("virus_rates: FAIL, the %s run did not pass, see %s" % (test, whole))
    start = figures.get(test + "_start_ns")
    end = figures.get(test + "_end_ns")
    if start is None or end is None:
        sys.exit("virus_rates: FAIL, the %s run prints no window" % test)
    print("virus_rates: window %.1f to %.1f ns" % (start, end))

    # Run it again with activity over the window
    saif = out / (test + ".saif")
    scope = top + ".dut.u_core.g_partition[0].u_partition"
    result = subprocess.run(["tools/power_sim.sh", str(out / (test + "_activity.log")), top, str(round(start * 1000)),
                             str(round(end * 1000)), str(saif), scope, "--"] + sources, check=False)
    if result.returncode != 0 or not saif.is_file():
        sys.exit("virus_rates: FAIL, no activity from the %s run" % test)
    return saif


def main():
    parser = argparse.ArgumentParser(description="Toggle rates of the lane banks and multipliers per event")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--activity", help="the sign-off command's activity file of the partition, or a SAIF")
    source.add_argument("--run", help="simulate this bench run over its window and take its activity")
    parser.add_argument("--out", default="build/virus_rates", help="folder for the simulation's files")
    parser.add_argument("--minimum", type=float, default=1.0,
                        help="toggles per update that every multiplier register must reach")
    parser.add_argument("--cycles", type=float, default=8.2,
                        help="core cycles per event that the activity may average, 8 at the full rate")
    arguments = parser.parse_args()

    # Read the activity, and name the run that gave it
    if arguments.run:
        path = simulate(arguments.run, Path(arguments.out))
    else:
        path = Path(arguments.activity or "build/signoff/hyp_partition/activity/activity.tcl")
        if not path.is_file():
            sys.exit("virus_rates: FAIL, no activity file at %s" % path)
        command = path.parent / "run.log.cmd"
        if command.is_file():
            words = [word for word in command.read_text().split() if word.startswith(("+test=", "+seed="))]
            print("virus_rates: activity of the bench run %s" % " ".join(words))
    print("virus_rates: reading %s" % path)
    if "::so::activity" in path.open().read(4096):
        toggles = read_signoff_activity(path)
    else:
        toggles = partition_nets(read_saif(path))

    # Count events from the partition's event strobe, high for one cycle per event
    if toggles.get("evt_valid", 0.0) <= 0.0:
        print("virus_rates: evt_valid never toggles")
        print("virus_rates: FAIL")
        return 1
    events = toggles["evt_valid"] / 2.0
    cycles = toggles.get("clk", 0.0) / 2.0 / events
    print("virus_rates: %.2f core cycles per event" % cycles)

    # Sum each register's toggles per lane
    per_event = defaultdict(float)
    bits = defaultdict(int)
    for name, value in toggles.items():
        match = LANE.match(name)
        if not match:
            continue
        lane, unit, in_sram, register = match.groups()
        unit = "sram" if in_sram else unit
        if register in REGISTERS[unit]:
            per_event[(int(lane), unit, register)] += value / events
            bits[(int(lane), unit, register)] += 1
    lanes = sorted({key[0] for key in per_event})
    if not lanes:
        print("virus_rates: no lane bank or multiplier in the activity")
        print("virus_rates: FAIL")
        return 1

    # Report per lane, and hold the virus to its definition
    print("%-6s %-11s %-15s %5s %10s %16s" % ("lane", "unit", "register", "bits", "per event", "per bit, update"))
    failed = []
    for lane in lanes:
        for unit, names in REGISTERS.items():
            for name in names:
                key = (lane, unit, name)
                if key not in per_event:
                    failed.append("lane %d has no %s %s" % (lane, unit, name))
                    continue
                per_update = per_event[key] / UPDATES_PER_EVENT
                print("%-6d %-11s %-15s %5d %10.2f %16.3f" % (lane, unit, name, bits[key], per_event[key],
                                                              per_update / bits[key]))
                if unit == "multiplier" and per_update < arguments.minimum:
                    failed.append("lane %d %s switches %.2f bits per update" % (lane, name, per_update))
        # Allow a little for the pulses that the window's ends cut
        if per_event.get((lane, "sram", "write"), 0.0) < 0.99 * 2.0 * WRITE_PULSES_PER_EVENT:
            failed.append("lane %d writes its bank on fewer than every update" % lane)
    if cycles > arguments.cycles:
        failed.append("%.2f core cycles per event, not the full rate" % cycles)
    for text in failed:
        print("virus_rates: %s" % text)
    if failed:
        print("virus_rates: FAIL")
        return 1
    print("virus_rates: PASS, every lane writes its bank and switches every multiplier register on every update")
    return 0


if __name__ == "__main__":
    sys.exit(main())
