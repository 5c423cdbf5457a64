#!/usr/bin/env python3
# Registers behind the clock gates
#
# Usage: scripts/four_state_registers.py --rtl RTL.f --work DIR
# Writes DIR/four_state_registers.svh and DIR/four_state_list.svh for
# tests/cases/ppmd_four_state_tb.sv from the RTL files named in RTL.f.
import argparse
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--loaded", default="tests/cases/four_state/loaded.txt")
parser.add_argument("--values", default="tests/cases/four_state/reset_values.txt")
parser.add_argument("--boxes", default="tests/cases/lint/kit_cells.sv")
args = parser.parse_args()

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sram_model = os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_256x32_c2_bm_bist.v")
faults = []


def fail(message):
    faults.append(message)
    print("four_state_registers: " + message)


def glob_pattern(text):
    return re.compile("^" + re.escape(text).replace(r"\*", r"[^.]*") + "$")


def read_table(path, fields):
    rows = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split(None, fields - 1)
        if len(words) < fields:
            sys.exit(f"four_state_registers: {path}:{number}: {fields} fields expected")
        rows.append((number, words))
    return rows


# Declare the SRAM macro by its pins, because its model has timing checks
# that the elaboration cannot read
model = open(sram_model).read()
header = re.search(r"module\s+RM_IHPSG13_1P_256x32_c2_bm_bist\b.*?\);", model, re.S).group(0)
ports = re.findall(r"^\s*(?:input|output)\b[^;]*;", model, re.M)
with open(os.path.join(args.work, "sram_pins.v"), "w") as box:
    box.write(header + "\n" + "\n".join(ports) + "\nendmodule\n")


# Elaborate one module and flatten it
def elaborate(top, blackbox=None):
    netlist = os.path.join(args.work, f"elaborated_{top}.json")
    boxing = f"--blackboxed-module {blackbox}" if blackbox else ""
    script = f"""
read_verilog -lib -sv {args.boxes}
read_verilog -lib {os.path.join(args.work, "sram_pins.v")}
read_slang -I rtl --top {top} {boxing} {" ".join(rtl)}
hierarchy -top {top}
proc
flatten
opt_clean
write_json {netlist}
"""
    log = os.path.join(args.work, f"elaborate_{top}.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"four_state_registers: elaboration of {top} failed, see {log}")
    return json.load(open(netlist))["modules"][top]


# List the gates and registers of an elaborated module under an instance path
def collect(module, prefix):

    # Name every net by its shortest public name
    net_name = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for offset, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            if bit not in net_name or name.count(".") < net_name[bit][0].count("."):
                net_name[bit] = (name, offset, len(net["bits"]))

    def signal(bit):
        name, offset, width = net_name[bit]
        return prefix + (name if width == 1 else f"{name}[{offset}]")

    # Find the gates by their kit cell, which only ppmd_clock_gate instantiates
    gate_of_clock = {}
    for name, cell in module["cells"].items():
        if cell["type"] == "sg13g2_slgcp_1":
            gate_of_clock[cell["connections"]["GCLK"][0]] = prefix + re.sub(r"\.u_cell$", "", name)

    # Collect every register with its clock and reset
    found = []
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if not kind.startswith("$") or "CLK" not in cell["connections"]:
            continue
        pins = cell["connections"]
        register = prefix + name.split("$driver$", 1)[1] if "$driver$" in name else signal(pins["Q"][0])
        clock = pins["CLK"][0]
        value = None
        reset = None
        if kind in ("$aldff", "$aldffe") and all(isinstance(bit, str) and bit in "01" for bit in pins["AD"]):
            value = "".join(reversed(pins["AD"]))
            reset = signal(pins["ALOAD"][0])
        elif kind in ("$adff", "$adffe"):
            value = cell["parameters"]["ARST_VALUE"][-len(pins["Q"]):]
            reset = signal(pins["ARST"][0])
        found.append({
            "name": register,
            "gate": gate_of_clock.get(clock),
            "clock": signal(clock) if isinstance(clock, int) else clock,
            "width": len(pins["Q"]),
            "value": value,
            "reset": reset,
            "loaded": None,
        })
    return sorted(gate_of_clock.values()), found


# Elaborate the top with the partitions as black boxes
rtl = open(args.rtl).read().split()
print("four_state_registers: elaborating ppmd_chip with the partitions as black boxes")
top = elaborate("ppmd_chip", "hyp_partition")
gates, registers = collect(top, "")
if not gates:
    fail("no clock gate found in the elaborated top")

# Elaborate the partition once and list it under each of its instances
# Every instance is the same module without parameters, so one elaboration
# gives the registers of all four.
partitions = sorted(name for name, cell in top["cells"].items() if cell["type"] == "hyp_partition")
if not partitions:
    fail("no hyp_partition instance found in the elaborated top")
print(f"four_state_registers: elaborating hyp_partition for {len(partitions)} instances")
partition = elaborate("hyp_partition")
for instance in partitions:
    found_gates, found = collect(partition, instance + ".")
    if not found_gates:
        fail(f"no clock gate found in {instance}")
    gates += found_gates
    registers += found
gates.sort()
registers.sort(key=lambda entry: (entry["gate"] or "~", entry["name"]))
gated = [entry for entry in registers if entry["gate"]]

# Mark the registers that are loaded before use
loaded = []
for number, (pattern, read_when, read_value, reason) in read_table(args.loaded, 4):
    matcher = glob_pattern(pattern)
    matched = [entry for entry in gated if matcher.match(entry["name"])]
    if not matched:
        fail(f"{args.loaded}:{number}: {pattern} matches no gated register")
    for entry in matched:
        entry["loaded"] = len(loaded)
    loaded.append((pattern, read_when, read_value, reason, len(matched)))

# Hold the reset values to the specification
for number, (name, text, field) in read_table(args.values, 3):
    entry = next((entry for entry in gated if entry["name"] == name), None)
    if entry is None:
        fail(f"{args.values}:{number}: {name} is no gated register")
    elif entry["value"] is None:
        fail(f"{name} has no reset, the specification gives {field} = {text}")
    elif int(entry["value"], 2) != int(text, 0):
        fail(f"{name} resets to 0x{int(entry['value'], 2):X}, the specification gives {field} = {text}")

# Refuse a gated register without a reset that no reason covers
for entry in gated:
    if entry["value"] is None and entry["loaded"] is None:
        fail(f"{entry['name']} behind {entry['gate']} has no asynchronous reset and is not "
             f"listed as loaded before use in {args.loaded}")
for gate in gates:
    if not any(entry["gate"] == gate for entry in gated):
        fail(f"{gate} clocks no register")

# Write the list for the bench
resets = sorted({entry["reset"] for entry in gated if entry["reset"]})
with open(os.path.join(args.work, "four_state_registers.svh"), "w") as out:
    out.write(f"`define FOUR_STATE_GATE_COUNT {len(gates)}\n")
    out.write(f"`define FOUR_STATE_REGISTER_COUNT {len(registers)}\n")
    out.write(f"`define FOUR_STATE_GATED_COUNT {len(gated)}\n")
    out.write(f"`define FOUR_STATE_LOADED_COUNT {max(len(loaded), 1)}\n")
    out.write(f"`define FOUR_STATE_RESET_COUNT {max(len(resets), 1)}\n")
with open(os.path.join(args.work, "four_state_list.svh"), "w") as out:
    for index, gate in enumerate(gates):
        out.write(f'`FOUR_STATE_GATE({index}, "{gate}", {gate})\n')
    for index, name in enumerate(resets):
        out.write(f'`FOUR_STATE_RESET({index}, "{name}", {name})\n')
    for index, (pattern, read_when, read_value, reason, count) in enumerate(loaded):
        out.write(f'`FOUR_STATE_LOADED({index}, "{pattern}", {read_when}, {read_value})\n')
    for index, entry in enumerate(registers):
        gate = gates.index(entry["gate"]) if entry["gate"] else -1
        reset = resets.index(entry["reset"]) if entry["gate"] and entry["reset"] else -1
        value = f"{entry['width']}'b{entry['value']}" if entry["value"] else "'x"
        loaded_index = -1 if entry["loaded"] is None else entry["loaded"]
        out.write(f'`FOUR_STATE_REGISTER({index}, {gate}, "{entry["name"]}", {entry["name"]}, '
                  f'{int(entry["value"] is not None)}, {value}, {reset}, {loaded_index})\n')

# Report the groups
print(f"four_state_registers: {len(gates)} gates clock {len(gated)} registers "
      f"({sum(entry['width'] for entry in gated)} bits), {len(registers) - len(gated)} registers ungated")
print(f"  {'gate':60} {'registers':>9} {'bits':>5} {'no reset':>8} {'loaded':>6}")
for gate in gates:
    group = [entry for entry in gated if entry["gate"] == gate]
    print(f"  {gate:60} {len(group):9} {sum(entry['width'] for entry in group):5} "
          f"{sum(entry['value'] is None for entry in group):8} "
          f"{sum(entry['loaded'] is not None for entry in group):6}")
for pattern, read_when, read_value, reason, count in loaded:
    print(f"  loaded before use: {pattern} ({count} registers, read as {read_value} "
          f"while {read_when}): {reason}")
if faults:
    sys.exit(f"four_state_registers: FAIL ({len(faults)} faults)")
