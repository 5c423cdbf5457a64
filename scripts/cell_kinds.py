#!/usr/bin/env python3
"""Cells added by the layout flow, by kind"""

import argparse
import re
import sys
from pathlib import Path

# Kinds in table order, each with the instance names that the flow gives it
NAMED_KINDS = (
    ("clock", "Clock tree buffers and inverters", re.compile(r"^(clkbuf|clkinv|clkload|clkgate_buf)")),
    ("hold", "Hold buffers and delay cells", re.compile(r"^hold\d")),
    ("electrical", "Slew, capacitance and fanout repair", re.compile(r"^(load_slew|max_length|fanout|split)\d")),
    ("port", "Port buffers", re.compile(r"^(input|output)\d")),
    ("setup_buffer", "Setup repair buffers", re.compile(r"^rebuffer\d")),
    ("setup_logic", "Setup repair, rebuilt logic", re.compile(r"^remap\d")),
    ("reset_tree", "Reset trees", re.compile(r"^reset_tree\d")),
)
TREE_KINDS = (
    ("reset_tree", "Reset trees", {"RESET_B", "SET_B"}),
    ("scan_tree", "scan_en trees", {"SCE"}),
)
LABELS = dict([(key, label) for key, label, _ in NAMED_KINDS] + [(key, label) for key, label, _ in TREE_KINDS]
              + [("tie", "Tie cells"), ("antenna", "Antenna diodes"), ("other", "Other added cells")])
ORDER = ("clock", "hold", "electrical", "port", "setup_buffer", "setup_logic", "reset_tree", "scan_tree",
         "tie", "antenna", "other")

# Pads and blocks, counted apart from the logic whether synthesis or the flow put them in
HARD_KINDS = (
    ("pad", "Pads", re.compile(r"^sg13g2_IOPad")),
    ("block", "SRAMs and partitions", re.compile(r"^(RM_|hyp_partition$)")),
)

# Cells left out of every count
LEFT_OUT = re.compile(r"^sg13g2_(fill|decap|Filler|Corner)")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "A_DOUT"}


def fail(message):
    print(f"FAIL  {message}", flush=True)
    sys.exit(1)


def read_netlist(path):
    """Instance names of a gate-level netlist."""
    if not path.is_file():
        fail(f"missing {path}")
    print(f"Reading {path}", flush=True)
    names = set()
    statement = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|[A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            found = statement.match(line)
            if found and found.group(1) not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                names.add(found.group(2).lstrip("\\"))
    if not names:
        fail(f"{path}: no instances")
    return names


def read_components(path):
    """Instance name and master of every component of a DEF."""
    if not path.is_file():
        fail(f"missing {path}")
    components = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "-":
                    components[fields[1].replace("\\", "")] = fields[2]
    if not components:
        fail(f"{path}: no COMPONENTS section")
    return components


def read_nets(path):
    """Pins of every signal net of a DEF, as lists of (instance, pin)."""
    print(f"Reading nets of {path}", flush=True)
    nets = []
    inside = False
    collecting = False
    pin = re.compile(r"\( (\S+) (\S+) \)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                nets.append([])
                collecting = True
                stripped = stripped[2:]
            elif stripped.startswith("+"):
                collecting = False
            if collecting:
                # Wire points look like pins, so only the part before any option counts
                nets[-1].extend((name.replace("\\", ""), term)
                                for name, term in pin.findall(stripped.split(" + ")[0]))
                if " + " in stripped or stripped.endswith(";"):
                    collecting = False
    if not nets:
        fail(f"{path}: no NETS section")
    return nets


def buffer_trees(nets, components):
    """For each buffer or inverter, the pin names of the non-buffer loads below
    it, and the cell that drives it."""
    loads = {}
    drivers = {}
    for pins in nets:
        driver = next((name for name, term in pins if name in components and term in OUTPUT_PINS), None)
        if driver is None:
            continue
        loads[driver] = [(name, term) for name, term in pins if name != driver and name in components]
        for name, term in loads[driver]:
            if BUFFER.match(components[name]) and term in ("A", "A_N"):
                drivers[name] = driver
    leaves = {}

    def walk(name, seen):
        if name in leaves:
            return leaves[name]
        found = []
        for load, term in loads.get(name, []):
            if BUFFER.match(components[load]) and load not in seen:
                found += walk(load, seen | {load})
            else:
                found.append(term)
        leaves[name] = found
        return found

    sys.setrecursionlimit(100000)
    for name, master in components.items():
        if BUFFER.match(master):
            walk(name, {name})
    return {"leaves": leaves, "drivers": drivers, "loads": loads}


def smallest_tree(pins, fanout):
    """Buffers that a tree of the given fanout needs below a root that drives fanout loads itself."""
    count = 0
    while pins > fanout:
        pins = -(-pins // fanout)
        count += pins
    return count


def tree_report(components, synthesized, trees, fanout):
    """Loads, buffers and the smallest tree of each reset and scan_en tree, by root."""
    for key, label, pins in TREE_KINDS:
        roots = {}
        for name, master in components.items():
            if name in synthesized or LEFT_OUT.match(master) or kind_of(name, master, trees) != key:
                continue
            root = name
            while root in trees["drivers"] and BUFFER.match(components[trees["drivers"][root]]):
                root = trees["drivers"][root]
            root = trees["drivers"].get(root, root)
            roots.setdefault(root, []).append(name)
        for root, buffers in sorted(roots.items(), key=lambda item: -len(item[1])):
            below = [term for term in trees["leaves"].get(root, []) if term in pins]
            if not below:
                below = [term for load, term in trees["loads"].get(root, []) if term in pins]
                below += [term for name in buffers if trees["drivers"].get(name) == root
                          for term in trees["leaves"][name] if term in pins]
            least = smallest_tree(len(below), fanout)
            print(f"{label}: tree below {root} reaches {len(below)} pins through {len(buffers)} added buffers, "
                  f"{least} at the least for fanout {fanout}", flush=True)


def kind_of(name, master, trees):
    if master.startswith("sg13g2_antenna"):
        return "antenna"
    if master in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie"
    named = next((key for key, _, pattern in NAMED_KINDS if pattern.match(name)), None)
    if named in ("clock", "reset_tree"):
        return named
    if trees is not None and BUFFER.match(master) and trees["leaves"].get(name):
        for key, _, pins in TREE_KINDS:
            if set(trees["leaves"][name]) <= pins:
                return key
    return named or "other"


def count(components, synthesized, trees):
    kinds = dict.fromkeys(ORDER, 0)
    hard = dict.fromkeys([key for key, _, _ in HARD_KINDS], 0)
    kept = 0
    logic = 0
    for name, master in components.items():
        if LEFT_OUT.match(master):
            continue
        hard_kind = next((key for key, _, pattern in HARD_KINDS if pattern.match(master)), None)
        if hard_kind:
            hard[hard_kind] += 1
        if name in synthesized:
            kept += 1
            logic += hard_kind is None
        else:
            kinds["other" if hard_kind else kind_of(name, master, trees)] += 1
    hard["logic"] = logic
    return kept, kinds, hard


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True, help="synthesized netlist")
    parser.add_argument("--build", type=Path, required=True, help="build folder of one level")
    parser.add_argument("--stages", nargs="+", default=["place", "cts", "groute", "route", "final"])
    parser.add_argument("--run", default="", help="run name for the table")
    parser.add_argument("--fanout", type=int, default=8, help="fanout limit of the sign-off")
    args = parser.parse_args()

    synthesized = read_netlist(args.netlist)
    print(f"{len(synthesized)} synthesized cells", flush=True)

    # Count each stage by name, and by the loads of its buffer trees
    columns = []
    for stage in args.stages:
        path = args.build / f"{stage}.def"
        print(f"Reading {path}", flush=True)
        components = read_components(path)
        trees = buffer_trees(read_nets(path), components)
        kept, kinds, hard = count(components, synthesized, trees)
        columns.append((stage, kept, kinds, hard))

    # Print the table, stages across
    stage_names = [stage for stage, _, _, _ in columns]
    width = max(len(label) for label in LABELS.values()) + 2
    print(f"\nCells of {args.build} {args.run}".rstrip())
    print(f"{'':{width}}" + "".join(f"{stage:>9}" for stage in stage_names))
    print(f"{'Synthesis':{width}}" + "".join(f"{len(synthesized):>9}" for _ in columns))
    print(f"{'Removed or replaced':{width}}" + "".join(f"{kept - len(synthesized):>9}" for _, kept, _, _ in columns))
    for key, label in [("logic", "Logic kept from synthesis")] + [(key, label) for key, label, _ in HARD_KINDS]:
        print(f"{label:{width}}" + "".join(f"{hard[key]:>9}" for _, _, _, hard in columns))
    for key in ORDER:
        if any(kinds[key] for _, _, kinds, _ in columns):
            print(f"{LABELS[key]:{width}}" + "".join(f"{kinds[key]:>9}" for _, _, kinds, _ in columns))
    totals = [kept + sum(kinds.values()) for _, kept, kinds, _ in columns]
    print(f"{'Cells':{width}}" + "".join(f"{total:>9}" for total in totals))
    growth = 100.0 * (totals[-1] - len(synthesized)) / len(synthesized)
    print(f"\n{args.build}: {len(synthesized)} synthesized, {totals[-1]} at {stage_names[-1]} ({growth:+.1f}%), "
          f"fill, decap, pad fillers and corners left out", flush=True)
    tree_report(components, synthesized, trees, args.fanout)
    print(f"{args.build}: {columns[-1][3]['logic']} synthesized logic cells kept at {stage_names[-1]}, "
          f"pads, SRAMs and partitions counted apart", flush=True)
    if columns[-1][2]["other"]:
        print(f"note: {columns[-1][2]['other']} added cells match no kind", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
