#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import glob
import os
import re
import sys
import tomllib

TARGETS = {
    "hyp_partition": {
        "utilization_pct": 62.0,
        "utilization_tolerance_pct": 3.0,
        "scan_chains": 2,
        "macro_halo_um": 40.0,
        "spare_reach_um": 200.0,
    },
    "ppmd_chip": {
        "utilization_pct": None,
        "utilization_tolerance_pct": None,
        "scan_chains": 10,
        "macro_halo_um": 40.0,
        "channel_um": 30.0,
        "spare_reach_um": 200.0,
    },
}

# Spare cells, named by their cluster (doc/plan.rst, Spare cells)
SPARE = re.compile(r"spare_(\w+)_c(\d+)r(\d+)_")

# Pins that a traced clock path passes through, and pins that it leaves alone
CLOCK_SIDE_INPUTS = {"GATE", "SCE", "S", "SCD", "D", "RESET_B", "SET_B"}
ALLOWED_ORIENTATIONS = {"N", "FS"}

# A pad passes a scan signal from the pin that it is read on to this one
PAD_THROUGH = {"pad": "p2c", "c2p": "pad"}

PAD_SIDES = {
    "west": [r"u_pad_ev_", r"u_pad_(vdd|vss)_west", r"u_pad_io(vdd|vss)_west"],
    "east": [r"u_pad_out_", r"u_pad_(vdd|vss)_east", r"u_pad_io(vdd|vss)_east"],
    "south": [r"u_pad_(clk|rst_n|tck|tms|tdi|tdo|trst_n)$", r"u_pad_(vdd|vss)_south",
              r"u_pad_io(vdd|vss)_south"],
    "north": [r"u_pad_(test_mode|scan_en|scan_in|scan_out)", r"u_pad_(vdd|vss)_north",
              r"u_pad_io(vdd|vss)_north"],
}


class Failures:
    def __init__(self):
        self.items = []
        self.passed = 0

    def check(self, name, ok, detail=""):
        status = "pass" if ok else "FAIL"
        print(f"  {status}  {name}" + (f": {detail}" if detail else ""), flush=True)
        if ok:
            self.passed += 1
        else:
            self.items.append(name)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}\"")
    return settings


def read_lefs(paths):
    masters = {}
    current = None
    pin = None
    for path in paths:
        current = None
        pin = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "END" and len(words) > 1 and current is not None and words[1] == current["name"]:
                    current = None
                    continue
                if words[0] == "MACRO":
                    current = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                    masters[words[1]] = current
                elif current is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    current["class"] = words[1]
                elif words[0] == "SIZE":
                    current["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    current["pins"][pin] = "INOUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    current["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def read_site_heights(paths):
    heights = {}
    site = None
    for path in paths:
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["SITE"] and len(words) == 2:
                    site = words[1]
                elif site and words[:1] == ["SIZE"]:
                    heights[site] = float(words[3])
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == site:
                    site = None
    return heights


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "wires": []}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                    design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            parse_statement(design, section, statement.strip())
            statement = ""
    return design


def parse_statement(design, section, text):
    if not text.startswith("-"):
        return
    if section == "COMPONENTS":
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", text)
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        design["components"][unescape(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "origin": (float(place.group(2)), float(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }
    elif section == "PINS":
        name = unescape(text.split()[1])
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        use = re.search(r"\+\s+USE\s+(\S+)", text)
        design["pins"][name] = {
            "layers": [layer[0] for layer in layers],
            "location": (float(place.group(2)), float(place.group(3))) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    elif section == "NETS":
        head = text.split("+")[0]
        name = unescape(head.split()[1])
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        design["nets"][name] = connections
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", text):
            design["wires"].append((name, layer))


def unescape(name):
    return name.replace("\\", "")


def component_box(design, masters, name):
    component = design["components"][name]
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    dbu = design["dbu"]
    x, y = component["origin"]
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def core_box(design):
    dbu = design["dbu"]
    boxes = []
    for row in design["rows"]:
        # ROW name site x y orient DO columns BY 1 STEP x_step y_step, with the row height from its site
        x, y = float(row[3]), float(row[4])
        count = int(row[7])
        step = float(row[11]) if len(row) > 11 else 0.0
        boxes.append((x, y, x + count * step, y + design["row_height"] * design["dbu"]))
    x_min = min(box[0] for box in boxes) / dbu
    y_min = min(box[1] for box in boxes) / dbu
    x_max = max(box[2] for box in boxes) / dbu
    y_max = max(box[3] for box in boxes) / dbu
    return x_min, y_min, x_max, y_max


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def build_connectivity(design, masters):
    drivers = {}
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("use") != "POWER":
                    drivers.setdefault(net, ("PIN", pin))
                continue
            master = masters.get(design["components"].get(inst, {}).get("master"), {})
            if master.get("pins", {}).get(pin) == "OUTPUT" and master.get("class") != "BLOCK":
                drivers[net] = (inst, pin)
    return drivers, net_of


class ClockTracer:
    """Finds the ports that a clock pin's net comes from, through buffers, gates and muxes."""

    def __init__(self, design, masters, drivers, net_of):
        self.design = design
        self.masters = masters
        self.drivers = drivers
        self.pins_of = {}
        for (inst, pin), net in net_of.items():
            self.pins_of.setdefault(inst, {})[pin] = net
        self.memo = {}

    def roots_of_pin(self, inst, pin):
        net = self.pins_of.get(inst, {}).get(pin)
        return {"unconnected:" + inst} if net is None else self.roots_of_net(net, set())

    def roots_of_net(self, net, seen):
        if net in self.memo:
            return self.memo[net]
        if net in seen:
            return set()
        seen.add(net)
        driver = self.drivers.get(net)
        if driver is None:
            roots = {"undriven:" + net}
        elif driver[0] == "PIN":
            roots = {driver[1]}
        else:
            source = driver[0]
            master = self.masters[self.design["components"][source]["master"]]
            if "CLK" in master["pins"]:
                inputs = ["CLK"]
            elif master["class"] == "PAD":
                inputs = [pin for pin, direction in master["pins"].items() if direction != "OUTPUT"]
            else:
                inputs = [pin for pin, direction in master["pins"].items()
                          if direction == "INPUT" and pin not in CLOCK_SIDE_INPUTS]
            roots = set()
            for pin in inputs:
                upstream = self.pins_of.get(source, {}).get(pin)
                if upstream is not None:
                    roots |= self.roots_of_net(upstream, seen)
        self.memo[net] = roots
        return roots


def read_spare_plan(path):
    """Cluster grid and the cells of one cluster, from the level's settings."""
    with open(path) as handle:
        text = handle.read()
    grid = re.search(r"^set spare_grid \{(\d+) (\d+)\}", text, re.M)
    cluster = re.search(r"^set spare_cluster \{([^}]*)\}", text, re.M)
    tie = re.search(r"^set spare_tie (\S+)", text, re.M)
    if not grid or not cluster or not tie:
        return None
    words = cluster.group(1).split()
    mix = {words[index]: int(words[index + 1]) for index in range(0, len(words), 2)}
    return int(grid.group(1)) * int(grid.group(2)), mix, tie.group(1)


def read_used_spares(paths):
    """Spares that a change's settings file wires in: the names that open its eco_spares entries."""
    used = set()
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        block = re.search(r"^set eco_spares \{(.*?)^\}", text, re.M | re.S)
        if block is None:
            print(f"FAIL  {path} has no eco_spares list")
            sys.exit(1)
        names = re.findall(r"^  (\S+) \{", block.group(1), re.M)
        if not names:
            print(f"FAIL  {path} lists no spare")
            sys.exit(1)
        used.update(names)
    return used


def check_spares(design, masters, failures, plan, reach, used_names=frozenset()):
    if plan is None:
        failures.check("spare plan in the settings", False, "no spare_grid, spare_cluster or spare_tie")
        return
    planned, mix, tie = plan
    clusters = {}
    for name, component in design["components"].items():
        match = SPARE.match(name)
        if match:
            clusters.setdefault(match.group(0), []).append(name)
    failures.check("spare clusters", len(clusters) == planned, f"{len(clusters)} of {planned}")
    if not clusters:
        return

    # Compare each cluster with the planned mix and its ties
    pins_per_cluster = 0
    for master, count in mix.items():
        pins_per_cluster += count * sum(1 for pin, direction in masters[master]["pins"].items()
                                        if direction == "INPUT")
    wanted = dict(mix)
    wanted[tie] = -(-pins_per_cluster // 8)
    wrong = []
    for prefix, names in sorted(clusters.items()):
        found = {}
        for master in [design["components"][name]["master"] for name in names]:
            found[master] = found.get(master, 0) + 1
        if found != wanted:
            wrong.append(prefix)
    failures.check("every cluster holds the planned cells", not wrong,
                   f"{len(wrong)} differ, such as {wrong[0]}" if wrong else
                   f"{sum(wanted.values())} cells each, {sum(len(names) for names in clusters.values())} in all")

    # Set apart the spares that a change wires in
    # They keep their names, and the change's settings file lists them.
    every_spare = {name for names in clusters.values() for name in names}
    missing = sorted(name for name in used_names if name not in every_spare)
    failures.check("every used spare of the change's list is a spare of this layout", not missing,
                   f"{len(missing)} are not, such as {missing[0]}" if missing else f"{len(used_names)} used")
    used = every_spare & set(used_names)
    if used:
        connected_pins = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                connected_pins[(inst, pin)] = net
        ties = {name for name in every_spare if design["components"][name]["master"] == tie}
        tied = []
        unloaded = []
        for name in sorted(used):
            for pin, direction in masters[design["components"][name]["master"]]["pins"].items():
                net = connected_pins.get((name, pin))
                if direction == "INPUT" and (net is None or any(inst in ties for inst, _ in design["nets"][net])):
                    tied.append(f"{name}/{pin}")
                if direction == "OUTPUT" and (net is None or len(design["nets"][net]) < 2):
                    unloaded.append(f"{name}/{pin}")
        failures.check("every input of a used spare is on a design net, not a tie", not tied,
                       f"{len(tied)} are not, such as {tied[0]}" if tied else "")
        failures.check("every output of a used spare drives a load", not unloaded,
                       f"{len(unloaded)} do not, such as {unloaded[0]}" if unloaded else "")

    # Keep the unused spares on nets of their own
    spares = every_spare - used
    shared = []
    undriven = []
    for net, connections in design["nets"].items():
        touched = [inst for inst, _ in connections if inst in spares]
        if not touched:
            continue
        if any(inst not in spares for inst, _ in connections):
            shared.append(net)
        drivers = [inst for inst, pin in connections if inst in spares
                   and masters[design["components"][inst]["master"]]["pins"].get(pin) == "OUTPUT"]
        if not any(design["components"][inst]["master"] == tie for inst in drivers):
            undriven.append(net)
    failures.check("no spare connects to a functional net", not shared,
                   f"{len(shared)} nets, such as {shared[0]}" if shared else "")
    failures.check("every spare input is held by a tie cell", not undriven,
                   f"{len(undriven)} nets, such as {undriven[0]}" if undriven else "")
    connected = {(inst, pin) for connections in design["nets"].values() for inst, pin in connections}
    driving = [f"{name}/{pin}" for name in sorted(spares)
               if design["components"][name]["master"] != tie
               for pin, direction in masters[design["components"][name]["master"]]["pins"].items()
               if direction == "OUTPUT" and (name, pin) in connected]
    failures.check("every spare output is left open", not driving,
                   f"{len(driving)} on a net, such as {driving[0]}" if driving else "")
    open_inputs = [f"{name}/{pin}" for name in sorted(spares)
                   for pin, direction in masters[design["components"][name]["master"]]["pins"].items()
                   if direction == "INPUT" and (name, pin) not in connected]
    failures.check("no spare input is left open", not open_inputs,
                   f"{len(open_inputs)}, such as {open_inputs[0]}" if open_inputs else "")

    # Measure the reach from every logic cell to the nearest spare of each kind
    # Antenna diodes, ties, fill and decap cells are not logic.
    kinds = {}
    for name in spares:
        master = design["components"][name]["master"]
        if master != tie:
            box = component_box(design, masters, name)
            kinds.setdefault(master, []).append(((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0))
    bin_size = 100.0
    binned = {}
    for master, points in kinds.items():
        for x, y in points:
            binned.setdefault(master, {}).setdefault((int(x // bin_size), int(y // bin_size)), []).append((x, y))
    worst = {master: (0.0, "") for master in kinds}
    reach_bins = int(reach // bin_size) + 2
    for name, component in design["components"].items():
        master = component["master"]
        if name in spares or masters[master]["class"] != "CORE" or \
                re.match(r"sg13g2_(fill|decap|antenna|tie)", master):
            continue
        box = component_box(design, masters, name)
        x, y = (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0
        column, row = int(x // bin_size), int(y // bin_size)
        for kind, bins in binned.items():
            nearest = float("inf")
            for dx in range(-reach_bins, reach_bins + 1):
                for dy in range(-reach_bins, reach_bins + 1):
                    for px, py in bins.get((column + dx, row + dy), ()):
                        nearest = min(nearest, ((x - px) ** 2 + (y - py) ** 2) ** 0.5)
            if nearest > worst[kind][0]:
                worst[kind] = (nearest, name)
    farthest = max(worst.items(), key=lambda item: item[1][0])
    failures.check(f"every logic cell within {reach:.0f} um of a spare of every kind", farthest[1][0] <= reach,
                   f"farthest {farthest[1][0]:.1f} um ({farthest[1][1]} to a {farthest[0]})"
                   if farthest[1][0] != float("inf") else f"none within {reach_bins * bin_size:.0f} um of "
                   f"{farthest[1][1]} ({farthest[0]})")


def check_gate_enables(design, masters, failures):
    drivers, net_of = build_connectivity(design, masters)
    tracer = ClockTracer(design, masters, drivers, net_of)
    gates = sorted(name for name, component in design["components"].items()
                   if {"GCLK", "SCE"} <= set(masters[component["master"]]["pins"]) and not SPARE.match(name))
    elsewhere = [name for name in gates if tracer.roots_of_pin(name, "SCE") != {"scan_en"}]
    failures.check("every clock gate's test enable comes from scan_en", bool(gates) and not elsewhere,
                   f"{len(elsewhere)} of {len(gates)} do not, such as {elsewhere[0]}" if elsewhere
                   else f"{len(gates)} gates")


def buffered_loads(design, masters, loads, net_of, net):
    """Loads of a net, seen through the buffers and inverters that repair put on it."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in loads.get(current, []):
            master_name = design["components"].get(inst, {}).get("master", "")
            match = re.match(r"sg13g2_(buf|dlygate|inv)", master_name)
            if masters.get(master_name, {}).get("class") == "PAD" and pin in PAD_THROUGH:
                output = net_of.get((inst, PAD_THROUGH[pin]))
                if output is not None:
                    pending.append((output, inversions))
            elif match:
                output = net_of.get((inst, "Y" if match.group(1) == "inv" else "X"))
                if output is not None:
                    pending.append((output, inversions + (match.group(1) == "inv")))
            else:
                found.append((inst, pin, inversions))
    return found


def trace_chains(design, masters, failures, expected, sync_pattern, block_master):
    drivers, net_of = build_connectivity(design, masters)
    tracer = ClockTracer(design, masters, drivers, net_of)
    loads = {}
    for net, connections in design["nets"].items():
        loads[net] = connections
    # Spare flops stay off the chains until a change wires them in
    scan_flops = {name for name, component in design["components"].items()
                  if "SCD" in masters.get(component["master"], {}).get("pins", {}) and not SPARE.match(name)}
    visited = set()
    chains_found = 0
    for index in range(expected):
        port_in = f"scan_in[{index}]"
        port_out = f"scan_out[{index}]"
        net = net_of.get(("PIN", port_in))
        if net is None:
            failures.check(f"chain {index} starts at {port_in}", False, "no net")
            continue
        length = 0
        inversions = 0
        roots = set()
        last = None
        ended = False
        for _ in range(len(design["nets"]) + 1):
            next_hop = None
            for inst, pin, parity in buffered_loads(design, masters, loads, net_of, net):
                if pin == "SCD" and inst in scan_flops:
                    inversions += parity
                    next_hop = (inst, "Q")
                    visited.add(inst)
                    length += 1
                    last = inst
                    roots |= tracer.roots_of_pin(inst, "CLK")
                    break
                match = re.match(r"scan_in\[(\d+)\]", pin)
                if match and design["components"].get(inst, {}).get("master") == block_master:
                    next_hop = (inst, f"scan_out[{match.group(1)}]")
                    roots |= tracer.roots_of_pin(inst, "clk")
                    last = inst + "/" + pin
                    break
                if inst == "PIN" and pin == port_out:
                    inversions += parity
                    ended = True
            if next_hop is None:
                break
            net = net_of.get(next_hop)
            if net is None:
                break
        chains_found += 1 if ended else 0
        failures.check(f"chain {index} runs from {port_in} to {port_out}", ended and length > 0,
                       f"{length} flops, {inversions} inverters")
        failures.check(f"chain {index} keeps one clock", len(roots) == 1, ",".join(sorted(roots)))
        failures.check(f"chain {index} ends off a synchronizer's first stage",
                       last is not None and not re.fullmatch(sync_pattern, last), last or "")
    missing = scan_flops - visited
    failures.check("every scan flop is on a chain", not missing,
                   f"{len(missing)} left out" if missing else f"{len(visited)} flops")
    failures.check("chain count", chains_found == expected, f"{chains_found} of {expected}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", help="placed DEF, default build/LEVEL/place.def")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files")
    parser.add_argument("--used-spares", action="append", default=[],
                        help="settings file of a change, whose eco_spares list names the spares that it wires in")
    args = parser.parse_args()

    target = TARGETS[args.level]
    failures = Failures()
    settings_path = f"flow/{args.level}/setup.tcl"
    def_path = args.def_file or f"build/{args.level}/place.def"
    for path in (settings_path, def_path, f"signoff/{args.level}.limits.toml"):
        if not os.path.exists(path):
            print(f"FAIL  missing {path}")
            return 1

    print(f"Settings of {args.level}", flush=True)
    settings = read_settings(settings_path)
    with open(f"signoff/{args.level}.limits.toml", "rb") as handle:
        limits = tomllib.load(handle)
    failures.check("top routing layer matches the limits",
                   settings.get("max_routing_layer") == limits["routing"]["top_layer"],
                   f"{settings.get('max_routing_layer')} against {limits['routing']['top_layer']}")
    failures.check("scan chains setting", int(settings.get("scan_chains", 0)) == target["scan_chains"],
                   settings.get("scan_chains", "unset"))
    failures.check("macro halo setting", float(settings.get("sram_halo", 0)) >= target["macro_halo_um"],
                   settings.get("sram_halo", "unset"))
    if target["utilization_pct"] is not None:
        failures.check("utilization setting",
                       abs(100.0 * float(settings.get("utilization", 0)) - target["utilization_pct"]) < 0.01,
                       settings.get("utilization", "unset"))

    print(f"Reading {def_path}", flush=True)
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
            os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef"),
            os.path.join(kit, "sg13g2_sram", "lef", settings["sram_master"] + ".lef")] + args.lef
    if args.level == "ppmd_chip":
        lefs += glob.glob("build/hyp_partition/hyp_partition.lef")
    for path in lefs:
        if not os.path.exists(path):
            print(f"FAIL  missing {path}")
            return 1
    masters = read_lefs(lefs)
    design = read_def(def_path)
    for key in ("dbu", "die"):
        if key not in design:
            print(f"FAIL  {def_path} has no {key.upper()} line")
            return 1
    for key in ("components", "pins", "nets", "rows"):
        if not design[key]:
            print(f"FAIL  {def_path} has no {key}")
            return 1
    heights = read_site_heights(lefs)
    sites = {row[2] for row in design["rows"]}
    if not sites <= set(heights):
        print(f"FAIL  no LEF gives the height of site {', '.join(sorted(sites - set(heights)))}")
        return 1
    design["row_height"] = max(heights[site] for site in sites)
    unknown = {component["master"] for component in design["components"].values()} - set(masters)
    if unknown:
        print(f"FAIL  masters without a LEF: {', '.join(sorted(unknown))}")
        return 1

    print("Placement", flush=True)
    unplaced = [name for name, component in design["components"].items() if component["status"] == "UNPLACED"]
    failures.check("every instance placed", not unplaced, f"{len(unplaced)} unplaced" if unplaced else "")
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] in ("CORE", "BLOCK") and not component["master"].startswith("sg13g2_fill"):
            box = component_box(design, masters, name)
            if overlaps(box, core):
                used += master["size"][0] * master["size"][1]
    utilization = 100.0 * used / core_area
    if target["utilization_pct"] is not None:
        failures.check("placed utilization",
                       abs(utilization - target["utilization_pct"]) <= target["utilization_tolerance_pct"],
                       f"{utilization:.1f}% against {target['utilization_pct']:.0f}%")
    else:
        print(f"  info  placed utilization {utilization:.1f}%")

    print("Macros", flush=True)
    halo = float(settings["sram_halo"])
    macros = [name for name, component in design["components"].items()
              if masters[component["master"]]["class"] == "BLOCK"]
    srams = [name for name in macros if design["components"][name]["master"] == settings["sram_master"]]
    die = [value / design["dbu"] for value in design["die"]]
    middle_y = (die[1] + die[3]) / 2.0
    for name in macros:
        component = design["components"][name]
        failures.check(f"{name} is R0 or MX", component["orient"] in ALLOWED_ORIENTATIONS, component["orient"])
        box = component_box(design, masters, name)
        centre_y = (box[1] + box[3]) / 2.0
        facing = (component["orient"] == "N") == (centre_y > middle_y)
        failures.check(f"{name} faces its pins to the centre line", facing,
                       f"{component['orient']} at y {box[1]:.1f}")
    if "channel_um" in target:
        blocks = sorted(component_box(design, masters, name) for name in macros
                        if design["components"][name]["master"] == settings.get("partition_master"))
        channels = []
        for index, left in enumerate(blocks):
            for right in blocks[index + 1:]:
                if left[1] < right[3] and right[1] < left[3] and right[0] >= left[2]:
                    channels.append(right[0] - left[2])
        failures.check(f"channels between partitions at most {target['channel_um']:.0f} um",
                       bool(channels) and max(channels) <= target["channel_um"] + 1e-6,
                       ", ".join(f"{gap:.2f}" for gap in channels) + " um" if channels else "no pair side by side")
    cells = [name for name, component in design["components"].items()
             if masters[component["master"]]["class"] == "CORE"]
    for name in srams:
        box = component_box(design, masters, name)
        keep_out = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        intruders = [cell for cell in cells if overlaps(component_box(design, masters, cell), keep_out)]
        failures.check(f"{name} keeps its {halo:.0f} um halo clear", not intruders,
                       f"{len(intruders)} cells inside, such as {intruders[0]}" if intruders else "")

    print("Pins", flush=True)
    if args.level == "hyp_partition":
        south = [box for box in (component_box(design, masters, name) for name in srams) if box[1] <= die[1]]
        if len(south) == 2:
            west = min(box[2] for box in south)
            east = max(box[0] for box in south)
        else:
            west, east = die[0], die[2]
        signal_pins = []
        misplaced = []
        for name, pin in design["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                failures.check(f"supply pin {name} on TopMetal1 alone",
                               bool(pin["layers"]) and set(pin["layers"]) == {"TopMetal1"},
                               ",".join(sorted(set(pin["layers"]))))
                continue
            signal_pins.append(name)
            if pin["location"] is None:
                misplaced.append(name)
                continue
            x, y = (value / design["dbu"] for value in pin["location"])
            if abs(y - die[1]) > 1.0 or not west <= x <= east:
                misplaced.append(name)
        failures.check("signal pins on the south edge between the SRAMs", signal_pins and not misplaced,
                       f"{len(misplaced)} elsewhere, such as {misplaced[0]}" if misplaced
                       else f"{len(signal_pins)} pins")
    else:
        pads = {name: component for name, component in design["components"].items()
                if masters[component["master"]]["class"] == "PAD" and name.startswith("u_pad_")}
        for name in pads:
            box = component_box(design, masters, name)
            centre = ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)
            distances = {"west": centre[0] - die[0], "east": die[2] - centre[0],
                         "south": centre[1] - die[1], "north": die[3] - centre[1]}
            side = min(distances, key=distances.get)
            wanted = [edge for edge, patterns in PAD_SIDES.items()
                      if any(re.match(pattern, name) for pattern in patterns)]
            failures.check(f"pad {name} on the {'/'.join(wanted) or 'unlisted'} side", side in wanted, side)

    print("Routing layers", flush=True)
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    top = order.index(settings["max_routing_layer"])
    high = [net for net, layer in design["wires"] if layer in order and order.index(layer) > top]
    failures.check(f"signal wires at or below {settings['max_routing_layer']}", not high,
                   f"{len(high)} above, such as {high[0]}" if high else "")

    print("Scan chains", flush=True)
    block_master = settings.get("partition_master", "")
    trace_chains(design, masters, failures, target["scan_chains"], settings.get("sync_first_stage", "")
                 .replace("*", ".*"), block_master)

    print("Clock gates", flush=True)
    check_gate_enables(design, masters, failures)

    print("Spare cells", flush=True)
    check_spares(design, masters, failures, read_spare_plan(settings_path), target["spare_reach_um"],
                 read_used_spares(args.used_spares))

    print(f"{failures.passed} passed, {len(failures.items)} failed")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
