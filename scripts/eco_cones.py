#!/usr/bin/env python3
# Fan-in cones of an ECO's changed registers
#
# Reads the netlist that synthesis made from the patched RTL and writes, for
# each register named as changed, the logic that drives it: new cells with
# their connections, and for every input of that logic where it meets the
# routed database (a register, macro, pad or port that keeps its name).
# Nets that the database buffers differently (clocks, resets) are given by
# the existing registers that share them, so the layout step can take the
# nearest of their nets.
import argparse
import fnmatch
import json
import re
import sys

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl|slgcp|lgcp)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
BUFFER = re.compile(r"^sg13g2_buf_")
MAX_CONE_CELLS = 400


def fail(message):
    sys.exit("eco_cones: " + message)


# Read pin directions of every master from LEF
def read_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    if not directions:
        fail("no LEF macro read")
    return directions


# Read a flat netlist of one module: ports, instances and pin connections
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    if len(re.findall(r"\bmodule\b", text)) != 1:
        fail(f"{path} must hold exactly one module")
    body = text[text.index(";", text.index("module")) + 1:text.index("endmodule")]
    inputs, outputs, instances = set(), set(), {}
    for statement in split_statements(body):
        words = statement.split(None, 1)
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            names = expand_declaration(words[1])
            (inputs if words[0] == "input" else outputs).update(names)
        elif words[0] in ("wire", "assign"):
            if words[0] == "assign":
                fail(f"unexpected assign in {path}: {statement[:80]}")
        else:
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                fail(f"cannot read the statement: {statement[:100]}")
            master, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
                if net.strip():
                    pins[pin] = unescape(net)
            instances[name] = (master, pins)
    if not instances:
        fail(f"no instance read from {path}")
    return inputs, outputs, instances


def split_statements(body):
    statement, escaped = [], False
    for char in body:
        if char == "\\":
            escaped = True
        elif escaped and char.isspace():
            escaped = False
        if char == ";" and not escaped:
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(char)


def expand_declaration(text):
    match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", text)
    names = []
    if match:
        high, low = int(match.group(1)), int(match.group(2))
        for name in match.group(3).split(","):
            name = name.strip()
            for bit in range(min(high, low), max(high, low) + 1):
                names.append(f"{name}[{bit}]")
    else:
        names = [name.strip() for name in text.split(",")]
    return names


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# Read the register table of a synthesis run
def read_registers(path):
    registers = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"{path}: cannot read the line {line.strip()}")
        source, fate, instance, pin, polarity, detail = fields
        registers[source] = {"fate": fate, "instance": instance, "gate": gate_of(detail)}
    if not registers:
        fail(f"{path} lists no register")
    return registers


def gate_of(detail):
    prefix = "behind the clock gate "
    return detail[len(prefix):] if detail.startswith(prefix) else None


# Tcl list form of the result, read by the layout step
def to_tcl(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{to_tcl(str(key))} {to_tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(to_tcl(item) for item in value) + "}"
    if isinstance(value, bool):
        return "1" if value else "0"
    text = str(value)
    if re.search(r"[{}\\]", text):
        fail(f"cannot write {text!r} as a Tcl word")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--released-registers", required=True)
    parser.add_argument("--changed", required=True, nargs="+", help="RTL names of changed registers (patterns)")
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    inputs, outputs, instances = read_netlist(args.netlist)
    registers = read_registers(args.registers)
    released = read_registers(args.released_registers)
    print(f"eco_cones: {len(instances)} instances, {len(registers)} registers in the patched netlist")

    # Changed registers, and every register that appeared or vanished
    kept = {source: entry for source, entry in registers.items() if entry["fate"] == "kept"}
    changed = {source for source in kept if any(fnmatch.fnmatchcase(source, pattern) for pattern in args.changed)}
    if not changed:
        fail("no register matches " + " ".join(args.changed))
    released_kept = {source for source, entry in released.items() if entry["fate"] == "kept"}
    appeared = set(kept) - released_kept
    vanished = released_kept - set(kept)
    if appeared - changed:
        fail("registers new in the patched netlist but not named as changed: " + " ".join(sorted(appeared - changed)))
    if vanished:
        fail("registers of the release missing from the patched netlist: " + " ".join(sorted(vanished)))
    for source in sorted(changed):
        print(f"eco_cones: {'new' if source in appeared else 'changed'} register {source}")

    # Instances that the database holds by the same name
    existing = {released[source]["instance"] for source in released_kept}
    for name, (master, pins) in instances.items():
        if master not in directions:
            fail(f"no LEF view of {master} ({name})")
        if not master.startswith("sg13g2_") or master.startswith("sg13g2_IOPad"):
            existing.add(name)
    changed_instances = {kept[source]["instance"]: source for source in changed}
    new_registers = {kept[source]["instance"] for source in appeared}

    # Drivers and loads of every net
    drivers, loads = {}, {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                fail(f"{master} has no pin {pin}")
            if direction == "OUTPUT":
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    # Members of each clock gate, by RTL name, to tell new gates from old ones
    def members(table, gate):
        return {source for source, entry in table.items() if entry["fate"] == "kept" and entry["gate"] == gate}

    cells = {}
    new_nets = set()

    # Nets that the database distributes through buffers: take an existing register's pin on them
    def by_loads(net, pin_kind):
        candidates = [[name, pin] for name, pin in loads.get(net, [])
                      if name in existing and name not in changed_instances and
                      SEQUENTIAL.match(instances[name][0]) and pin == pin_kind]
        if not candidates:
            fail(f"net {net} reaches no existing register's {pin_kind} pin")
        return {"loads": candidates}

    def resolve(net, depth=0):
        if net in inputs:
            return {"port": net}
        if net not in drivers:
            fail(f"net {net} has no driver")
        name, pin = drivers[net]
        master = instances[name][0]
        if name in new_registers:
            new_nets.add(net)
            return {"new": net}
        if name in existing or name in changed_instances:
            return {"driver": [name, pin]}
        if SEQUENTIAL.match(master):
            fail(f"the cone reaches {name} ({master}), which is neither kept nor changed")

        # Skip buffers, which the layout sizes and inserts for its own loads
        if BUFFER.match(master):
            return resolve(instances[name][1]["A"], depth + 1)
        if name not in cells:
            if len(cells) >= MAX_CONE_CELLS:
                fail(f"the cones pass {MAX_CONE_CELLS} cells")
            cells[name] = {"master": master, "pins": {}}
            for cell_pin, cell_net in instances[name][1].items():
                if directions[master][cell_pin] == "OUTPUT":
                    new_nets.add(cell_net)
                    cells[name]["pins"][cell_pin] = {"new": cell_net}
                else:
                    cells[name]["pins"][cell_pin] = resolve(cell_net, depth + 1)
        return {"new": net}

    # A new clock gate joins the cone with its enable; its clock comes from the existing tree
    def clock_of(register_name):
        net = instances[register_name][1]["CLK"]
        driver = drivers.get(net)
        if driver and CLOCK_GATE.match(instances[driver[0]][0]):
            gate = driver[0]
            gate_members = members(registers, gate)
            if gate_members and gate_members <= set(appeared):
                if gate not in cells:
                    master, pins = instances[gate]
                    cells[gate] = {"master": master, "pins": {}}
                    for pin, pin_net in pins.items():
                        if pin == "GCLK":
                            new_nets.add(pin_net)
                            cells[gate]["pins"][pin] = {"new": pin_net}
                        elif pin == "CLK":
                            cells[gate]["pins"][pin] = by_clock_loads(pin_net)
                        elif pin == "SCE":
                            cells[gate]["pins"][pin] = {"scan_enable": True}
                        else:
                            cells[gate]["pins"][pin] = resolve(pin_net)
                return {"new": net}
        return by_clock_loads(net)

    def by_clock_loads(net):
        return by_loads(net, "CLK")

    # Cones of the changed registers
    result = {"registers": [], "cells": [], "removed_loads": []}
    for instance in sorted(changed_instances):
        source = changed_instances[instance]
        master, pins = instances[instance]
        entry = {"name": instance, "source": source, "master": master, "new": instance in new_registers, "pins": {}}
        if instance in new_registers:
            for pin, net in pins.items():
                if pin == "Q" or pin == "Q_N":
                    new_nets.add(net)
                    entry["pins"][pin] = {"new": net}
                elif pin == "CLK":
                    entry["pins"][pin] = clock_of(instance)
                elif pin == "RESET_B":
                    entry["pins"][pin] = by_loads(net, "RESET_B")
                else:
                    entry["pins"][pin] = resolve(net)
        else:
            # An existing register keeps its clock and reset if its clock gate keeps its members
            gate_new = kept[source]["gate"]
            gate_old = released[source]["gate"]
            if (gate_new is None) != (gate_old is None) or \
                    (gate_new and members(registers, gate_new) != members(released, gate_old)):
                fail(f"the clock gate of {source} changed, which this ECO script does not handle")
            entry["pins"]["D"] = resolve(pins["D"])
        result["registers"].append(entry)

    # A new register's output must feed only the ECO's own logic
    # A copied cone cell may feed other logic in the patched netlist, whose
    # own copy the database already holds.
    ours = set(cells) | set(changed_instances)
    register_nets = {net for name in new_registers for pin, net in instances[name][1].items()
                     if directions[instances[name][0]][pin] == "OUTPUT"}
    for net in sorted(register_nets):
        for name, pin in loads.get(net, []):
            if name not in ours:
                fail(f"net {net} of the ECO also feeds {name}/{pin}, outside the changed cones")

    result["cells"] = [{"name": name, **cells[name]} for name in sorted(cells)]
    result["nets"] = sorted(new_nets)
    with open(args.out, "w") as output:
        json.dump(result, output, indent=1)
    with open(args.out.rsplit(".", 1)[0] + ".tcl", "w") as output:
        output.write("# generated by scripts/eco_cones.py from " + args.netlist + "\n")
        for key in ("registers", "cells", "nets"):
            output.write(f"set eco_{key} {to_tcl(result[key])}\n")
    kinds = {}
    for cell in cells.values():
        kinds[cell["master"]] = kinds.get(cell["master"], 0) + 1
    print(f"eco_cones: {len(changed)} registers, {len(cells)} cone cells, {len(new_nets)} new nets")
    for master in sorted(kinds):
        print(f"eco_cones:   {kinds[master]} x {master}")
    print(f"eco_cones: wrote {args.out}")


if __name__ == "__main__":
    main()
