#!/usr/bin/env python3
"""Scan shift simulation of a routed netlist."""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import threading
import time

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_MODELS = os.path.join(KIT, "sg13g2_sram", "verilog")
HERE = os.path.dirname(os.path.abspath(__file__))
CLOCK_GATE_MODEL = os.path.join(HERE, "..", "tests", "cases", "scan", "clock_gate.v")
PAD_MODELS = os.path.join(HERE, "..", "tests", "cases", "scan", "pads.v")

STAGES = ["final", "route", "groute", "cts", "place", "floorplan"]
LEVELS = {
    "hyp_partition": {"chains": 2, "partition": None},
    "ppmd_chip": {"chains": 10, "partition": "hyp_partition"},
}

# Shift cycle of 40 ns (25 MHz): scan_in changes at 0, scan_out is sampled
# at 8, every clock rises at 10 and falls at 30.
PERIOD = 40
DRIVE_AT = 0
SAMPLE_AT = 8
EDGE_AT = {0: 10, 1: 30}

# Spare cells, named by their cluster (doc/plan.rst, Spare cells)
SPARE = re.compile(r"spare_\w+_c\d+r\d+_")

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "p2c"}
RESET_PORTS = {"rst_n", "ev_rst_n", "trst_n"}
HIGH_PORTS = {"test_mode", "scan_en"}


class NetlistError(Exception):
    pass


def describe(path):
    with open(path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()[:12]
    stamp = time.strftime("%Y-%m-%d %H:%M", time.gmtime(os.path.getmtime(path)))
    return f"{path} (sha256 {digest}, written {stamp} UTC)"


def log(text):
    print(text, flush=True)


# Netlist reading

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{},.;:=]))")


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    length = len(text)
    while True:
        match = TOKEN.match(text, position)
        if match is None:
            rest = text[position:]
            if rest.strip() == "":
                break
            skipped = len(rest) - len(rest.lstrip())
            line += text.count("\n", position, position + skipped)
            raise NetlistError(f"{path}:{line}: unparsed text '{rest.lstrip()[:40]}'")
        line += text.count("\n", position, match.start(match.lastindex))
        escaped, word, constant, number, punct = match.groups()
        if escaped:
            tokens.append(("id", escaped[1:], line))
        elif word:
            tokens.append(("id", word, line))
        elif constant:
            tokens.append(("const", constant, line))
        elif number:
            tokens.append(("num", number, line))
        else:
            tokens.append(("p", punct, line))
        position = match.end()
        if position >= length:
            break
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_netlist(path):
    with open(path) as handle:
        tokens = tokenize(strip_comments(handle.read()), path)
    modules = {}
    index = 0

    def fail(message):
        line = tokens[min(index, len(tokens) - 1)][2]
        raise NetlistError(f"{path}:{line}: {message}")

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index][1] != value:
            fail(f"expected '{value}'")
        index += 1

    def statement():
        nonlocal index
        start = index
        while index < len(tokens) and tokens[index][1] != ";":
            index += 1
        if index >= len(tokens):
            fail("statement without ';'")
        index += 1
        return tokens[start:index - 1]

    def bits_of(module, words):
        # One connection expression as a list of bit names, most significant first
        if not words:
            return []
        if words[0][1] == "{" and words[-1][1] == "}":
            bits = []
            depth = 0
            part = []
            for word in words[1:-1]:
                if word[1] == "," and depth == 0:
                    bits += bits_of(module, part)
                    part = []
                    continue
                depth += word[1] in "{[" and word[0] == "p"
                depth -= word[1] in "}]" and word[0] == "p"
                part.append(word)
            return bits + bits_of(module, part)
        if words[0][0] == "const":
            size, value = words[0][1].lower().split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0]]
            number = int(value[1:].replace("_", ""), base)
            return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(size)))]
        if words[0][0] == "id" and len(words) == 1:
            name = words[0][1]
            if name in module.widths:
                high, low = module.widths[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]
        if words[0][0] == "id" and len(words) == 4 and words[1][1] == "[" and words[3][1] == "]":
            return [f"{words[0][1]}[{words[2][1]}]"]
        fail("unparsed connection " + " ".join(word[1] for word in words))

    while index < len(tokens):
        if tokens[index][1] != "module":
            fail(f"unexpected '{tokens[index][1]}' outside a module")
        index += 1
        module = Module(tokens[index][1])
        modules[module.name] = module
        statement()
        while True:
            if index >= len(tokens):
                fail("module without endmodule")
            word = tokens[index][1]
            if word == "endmodule" and tokens[index][0] == "id":
                index += 1
                break
            words = statement()
            head = words[0][1]
            if head in ("input", "output", "inout", "wire"):
                width = None
                rest = words[1:]
                if rest and rest[0][1] == "[":
                    if len(rest) < 5 or rest[2][1] != ":" or rest[4][1] != "]":
                        fail("unparsed range")
                    width = (int(rest[1][1]), int(rest[3][1]))
                    rest = rest[5:]
                for name in [word[1] for word in rest if word[1] != ","]:
                    if width is not None:
                        module.widths[name] = width
                    if head != "wire":
                        module.ports[name] = head
            elif head == "assign":
                split = [position for position, word in enumerate(words) if word[1] == "="]
                if len(split) != 1:
                    fail("unparsed assign")
                left = bits_of(module, words[1:split[0]])
                right = bits_of(module, words[split[0] + 1:])
                if len(left) != len(right):
                    fail("assign of unequal widths")
                module.assigns += list(zip(left, right))
            elif len(words) >= 3 and words[0][0] == "id" and words[1][0] == "id" and words[2][1] == "(" \
                    and words[-1][1] == ")":
                master, name = head, words[1][1]
                pins = {}
                body = words[3:-1]
                position = 0
                while position < len(body):
                    if body[position][1] == ",":
                        position += 1
                        continue
                    if body[position][1] != "." or body[position + 2][1] != "(":
                        fail(f"unparsed pin list of {name}")
                    pin = body[position + 1][1]
                    depth = 0
                    end = position + 2
                    while True:
                        depth += body[end][1] == "(" and body[end][0] == "p"
                        depth -= body[end][1] == ")" and body[end][0] == "p"
                        if depth == 0:
                            break
                        end += 1
                    pins[pin] = bits_of(module, body[position + 3:end])
                    position = end + 1
                module.instances[name] = (master, pins)
            else:
                fail("unparsed statement " + " ".join(word[1] for word in words[:6]))
    return modules


# Connectivity

class Design:
    """Nets of one module, with each pin named by instance and bit."""

    def __init__(self, module, port_directions):
        self.module = module
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.assigns:
            parent[find(left)] = find(right)
        self.find = find
        self.loads = {}
        self.driver = {}
        self.pin_net = {}
        for name, (master, pins) in module.instances.items():
            directions = port_directions.get(master, {})
            for pin, bits in pins.items():
                for offset, bit in enumerate(bits):
                    pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    net = find(bit)
                    self.pin_net[(name, pin_name)] = net
                    direction = directions.get(pin, "output" if pin in OUTPUT_PINS else "input")
                    if direction == "output":
                        self.driver[net] = (name, pin_name)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_name))
        for port, direction in module.ports.items():
            for bit in port_bits(module, port):
                if direction == "input":
                    self.driver[find(bit)] = ("PORT", bit)
                else:
                    self.loads.setdefault(find(bit), []).append(("PORT", bit))

    def master(self, name):
        return self.module.instances[name][0]


def port_bits(module, port):
    if port not in module.widths:
        return [port]
    high, low = module.widths[port]
    step = -1 if high >= low else 1
    return [f"{port}[{bit}]" for bit in range(high, low + step, step)]


def through(master, pin):
    """Output pin and inversion of a cell that passes a scan or clock signal, if it does."""
    if re.fullmatch(r"sg13g2_(buf|dlygate)\w*", master) and pin == "A":
        return "X", 0
    if re.fullmatch(r"sg13g2_inv_\d+", master) and pin == "A":
        return "Y", 1
    if master.startswith("sg13g2_IOPadIn") and pin == "pad":
        return "p2c", 0
    if re.fullmatch(r"sg13g2_IOPad(Tri)?Out\w*", master) and pin == "c2p":
        return "pad", 0
    return None


def is_scan_flop(master):
    return re.fullmatch(r"sg13g2_sdf\w+", master) is not None


def is_plain_flop(master):
    return re.fullmatch(r"sg13g2_df\w+", master) is not None


# Chain tracing

class Chain:
    def __init__(self, index):
        self.index = index
        self.elements = []
        self.inversions = 0
        self.roots = set()
        self.segments = []
        self.error = None

    @property
    def flops(self):
        return len(self.elements)

    def latency(self):
        # Walk the edges, because a falling-edge flop behind rising-edge ones
        # adds no cycle, the way a lock-up latch does.
        time_now = DRIVE_AT
        for edge in self.elements:
            phase = EDGE_AT[edge]
            cycles = (time_now - phase) // PERIOD + 1
            time_now = cycles * PERIOD + phase
        sample = (time_now - SAMPLE_AT) // PERIOD + 1
        return sample


def clock_of(design, instance, pin, cache):
    """Root port and inversion of the clock on one pin."""
    net = design.pin_net.get((instance, pin))
    inversions = 0
    for _ in range(10000):
        if net is None:
            raise NetlistError(f"{instance}/{pin}: clock pin unconnected")
        if net in cache:
            root, parity = cache[net]
            return root, parity ^ inversions
        driver = design.driver.get(net)
        if driver is None:
            raise NetlistError(f"{instance}/{pin}: clock net {net} has no driver")
        if driver[0] == "PORT":
            return driver[1], inversions
        source, source_pin = driver
        master = design.master(source)
        if re.fullmatch(r"sg13g2_(buf|dlygate)\w*", master):
            net = design.pin_net.get((source, "A"))
        elif re.fullmatch(r"sg13g2_inv_\d+", master):
            net = design.pin_net.get((source, "A"))
            inversions ^= 1
        elif re.fullmatch(r"sg13g2_s?lgcp_\d+", master):
            net = design.pin_net.get((source, "CLK"))
        elif master.startswith("sg13g2_IOPadIn"):
            net = design.pin_net.get((source, "pad"))
        elif re.fullmatch(r"sg13g2_mux2_\d+", master):
            select = constant_of(design, design.pin_net.get((source, "S")))
            if select is None:
                raise NetlistError(f"{instance}/{pin}: clock mux {source} is not set by test_mode")
            net = design.pin_net.get((source, "A1" if select else "A0"))
        else:
            raise NetlistError(f"{instance}/{pin}: clock passes {master} {source}")
    raise NetlistError(f"{instance}/{pin}: clock path loops")


def constant_of(design, net):
    """Value of a net in shift, where it follows test_mode or scan_en through buffers."""
    inversions = 0
    for _ in range(10000):
        driver = design.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "PORT":
            return (1 ^ inversions) if driver[1] in HIGH_PORTS else None
        master = design.master(driver[0])
        if re.fullmatch(r"sg13g2_(buf|dlygate)\w*", master):
            net = design.pin_net.get((driver[0], "A"))
        elif re.fullmatch(r"sg13g2_inv_\d+", master):
            net = design.pin_net.get((driver[0], "A"))
            inversions ^= 1
        elif master.startswith("sg13g2_IOPadIn"):
            net = design.pin_net.get((driver[0], "pad"))
        else:
            return None
    return None


def trace_chain(design, index, partition_chains, partition_master):
    """Follow scan_in[index] through SCD and Q pins and scan buffers to scan_out[index]."""
    chain = Chain(index)
    start = design.find(f"scan_in[{index}]")
    end = f"scan_out[{index}]"
    clock_cache = {}
    net = start
    seen = set()
    top_flops = 0
    last = f"scan_in[{index}]"
    while True:
        if net in seen:
            chain.error = f"loops back to net {net}"
            return chain
        seen.add(net)
        pending = [(net, 0)]
        found = []
        while pending:
            current, inverters = pending.pop()
            for instance, pin in design.loads.get(current, []):
                if instance == "PORT":
                    if pin == end:
                        found.append(("end", None, None, inverters))
                    elif pin.startswith("scan_out"):
                        found.append(("port", pin, None, inverters))
                    continue
                master = design.master(instance)
                hop = through(master, pin)
                if hop is not None:
                    output = design.pin_net.get((instance, hop[0]))
                    if output is not None:
                        pending.append((output, inverters + hop[1]))
                elif pin == "SCD" and is_scan_flop(master):
                    found.append(("flop", instance, None, inverters))
                elif master == partition_master and pin.startswith("scan_in["):
                    found.append(("partition", instance, pin, inverters))
        if len(found) != 1:
            names = ", ".join(f"{kind} {name}" for kind, name, _, _ in found) or "nothing"
            chain.error = f"after {chain.flops} flops (last {last}) the chain reaches {names}"
            return chain
        kind, instance, pin, inverters = found[0]
        last = instance
        chain.inversions += inverters
        if kind == "end":
            if top_flops or not chain.segments:
                chain.segments.append(("own", top_flops))
            return chain
        if kind == "port":
            chain.error = f"after {chain.flops} flops the chain reaches {instance}, not {end}"
            return chain
        if kind == "flop":
            root, edge = clock_of(design, instance, "CLK", clock_cache)
            chain.elements.append(edge)
            chain.roots.add(root)
            top_flops += 1
            net = design.pin_net.get((instance, "Q"))
        else:
            inner_index = int(re.search(r"\[(\d+)\]", pin).group(1))
            inner = partition_chains[inner_index]
            root, edge = clock_of(design, instance, "clk", clock_cache)
            chain.segments.append(("own", top_flops))
            chain.segments.append((f"{instance} chain {inner_index}", inner.flops))
            top_flops = 0
            chain.elements += [element ^ edge for element in inner.elements]
            chain.inversions += inner.inversions
            chain.roots.add(root)
            net = design.pin_net.get((instance, f"scan_out[{inner_index}]"))
        if net is None:
            chain.error = f"{instance} leaves the chain unconnected"
            return chain


def trace_all(design, count, partition_chains=None, partition_master=None):
    chains = []
    for index in range(count):
        try:
            chain = trace_chain(design, index, partition_chains, partition_master)
        except NetlistError as error:
            chain = Chain(index)
            chain.error = str(error)
        chains.append(chain)
        if chain.error:
            log(f"  chain {index}: BROKEN, {chain.error}")
        else:
            parts = " + ".join(f"{count} ({name})" for name, count in chain.segments)
            falling = sum(chain.elements)
            edges = f", {falling} on the falling edge" if falling else ""
            log(f"  chain {index}: {chain.flops} flops [{parts}]{edges}, {chain.inversions} inverters, "
                f"clock {','.join(sorted(chain.roots))}, shift latency {chain.latency()}")
    return chains


# Spares that a change wires in, which keep their names and join the chains
USED_SPARES = set()


def is_spare(name):
    name = name.lstrip("\\")
    return SPARE.match(name) is not None and name not in USED_SPARES


def check_spare_flops(design, failures):
    """Spare flops are left off the chains, so each must hold every input at a tie cell and leave Q open."""
    spares = sorted(name for name, (master, _) in design.module.instances.items()
                    if is_spare(name) and (is_scan_flop(master) or is_plain_flop(master)))
    loose = []
    for name in spares:
        for pin in ("D", "SCD", "SCE", "CLK", "RESET_B"):
            driver = design.driver.get(design.pin_net.get((name, pin)))
            if driver is None or driver[0] == "PORT" or not design.master(driver[0]).startswith("sg13g2_tie"):
                loose.append(f"{name}/{pin}")
        net = design.pin_net.get((name, "Q"))
        if net is not None and design.loads.get(net):
            loose.append(f"{name}/Q")
    if loose:
        failures.append(f"{len(loose)} pins of spare flops are not tied or not open, such as {loose[0]}")
    if spares:
        log(f"  {len(spares)} spare flops of {design.module.name} are left off the chains, each tied so that it never "
            "changes; a metal-only change that wires one in stitches it into a chain")
    return set(spares)


def check_scan_flops(design, chains, failures):
    """Every functional scan flop lies on exactly one chain, and each chain keeps one clock."""
    if any(chain.error for chain in chains):
        return
    spares = check_spare_flops(design, failures)
    plain = sorted(name for name, (master, _) in design.module.instances.items()
                   if is_plain_flop(master) and name not in spares)
    if plain:
        shown = ", ".join(plain[:5]) + (", ..." if len(plain) > 5 else "")
        failures.append(f"{len(plain)} flops of {design.module.name} are not scan flops, so no chain holds them: {shown}")
    flops = sum(1 for name, (master, _) in design.module.instances.items()
                if is_scan_flop(master) and name not in spares)
    on_chains = sum(segment[1] for chain in chains for segment in chain.segments if segment[0] == "own")
    if flops != on_chains:
        failures.append(f"{flops} scan flops in {design.module.name}, {on_chains} on its chains")
    for chain in chains:
        if len(chain.roots) > 1:
            failures.append(f"chain {chain.index} mixes clocks {','.join(sorted(chain.roots))}")


def def_chain_lengths(path):
    """Flop count of each chain in a DEF's SCANCHAINS section, or None without one."""
    lengths = {}
    inside = False
    text = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("SCANCHAINS"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END SCANCHAINS"):
                break
            text += line
    if not inside:
        return None
    for statement in text.split(";"):
        start = re.search(r"\+\s+START\s+PIN\s+scan_in\[(\d+)\]", statement)
        if not start:
            continue
        count = 0
        for part in re.findall(r"\+\s+(?:FLOATING|ORDERED)([^+]*)", statement):
            count += len(re.findall(r"(?:^|\s)([^\s()]+)(?=\s*\()", part))
        lengths[int(start.group(1))] = lengths.get(int(start.group(1)), 0) + count
    return lengths


# Models and testbench

def run(command, timeout, log_path):
    with open(log_path, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def write_cell_models(out):
    path = os.path.join(out, "cells.v")
    log(f"Cell models from {os.path.basename(CELL_LIBERTY)}")
    status = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIBERTY}; "
                  f"write_verilog -noattr {path}"], 300, os.path.join(out, "cells.log"))
    if status != 0 or not os.path.exists(path):
        raise NetlistError("the cell models could not be written, see cells.log")
    return path


def write_macro_stubs(out, masters):
    """Stand-ins with outputs held low for the SRAMs, which test_mode disables."""
    path = os.path.join(out, "macros.v")
    with open(path, "w") as handle:
        for master in sorted(masters):
            source = os.path.join(SRAM_MODELS, master + ".v")
            if not os.path.exists(source):
                raise NetlistError(f"no model for {master}")
            with open(source) as model:
                text = strip_comments(model.read())
            body = re.search(r"module\s+%s\b(.*?)endmodule" % re.escape(master), text, re.S).group(1)
            ports = re.findall(r"^\s*(input|output)\s*(\[[^\]]+\])?\s*(\w+)\s*;", body, re.M)
            handle.write(f"module {master} ({', '.join(name for _, _, name in ports)});\n")
            for direction, width, name in ports:
                handle.write(f"  {direction} {width or ''} {name};\n")
            for direction, _, name in ports:
                if direction == "output":
                    handle.write(f"  assign {name} = '0;\n")
            handle.write("endmodule\n\n")
    return path


def pattern(latency):
    """Walking one, then 0011 repeated, each longer than the chain."""
    walking = [1] + [0] * (2 * latency + 15)
    alternating = [(position >> 1) & 1 for position in range(latency + 16)]
    return walking + alternating


def write_testbench(out, module, chains, clocks, cycles):
    inputs = {port: direction for port, direction in module.ports.items()}
    count = len(chains)
    stimulus = [[0] * count for _ in range(cycles)]
    for chain in chains:
        bits = pattern(chain.latency())
        for cycle, bit in enumerate(bits):
            stimulus[cycle][chain.index] = bit
    with open(os.path.join(out, "stimulus.mem"), "w") as handle:
        for row in stimulus:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")

    lines = ["module scan_shift_tb;"]
    connections = []
    for port, direction in inputs.items():
        width = module.widths.get(port)
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {declared}{port};")
        connections.append(f".{port}({port})")
    lines.append(f"  logic [{count - 1}:0] stimulus [0:{cycles - 1}];")
    lines.append("  integer response;")
    lines.append("")
    lines.append(f"  {module.name} dut ({', '.join(connections)});")
    lines.append("")
    lines.append("  initial begin")
    lines.append('    $readmemb("stimulus.mem", stimulus);')
    lines.append('    response = $fopen("response.txt", "w");')
    held = [port for port, direction in inputs.items() if direction == "input"]
    for port in held:
        value = "'1" if port in HIGH_PORTS else "'0"
        lines.append(f"    {port} = {value};")
    lines.append("")
    lines.append("    // Reset every flop, then leave reset")
    lines.append(f"    #{PERIOD * 2};")
    for port in held:
        if port in RESET_PORTS:
            lines.append(f"    {port} = 1'b1;")
    lines.append(f"    #{PERIOD * 2};")
    lines.append("")
    lines.append("    // Shift every chain at once")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append("      scan_in = stimulus[cycle];")
    lines.append(f"      #{SAMPLE_AT - DRIVE_AT};")
    lines.append('      $fwrite(response, "%b\\n", scan_out);')
    lines.append(f"      #{EDGE_AT[0] - SAMPLE_AT};")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b1;")
    lines.append(f"      #{EDGE_AT[1] - EDGE_AT[0]};")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b0;")
    lines.append(f"      #{PERIOD - EDGE_AT[1] + DRIVE_AT};")
    lines.append("      if (cycle % 1000 == 999)")
    lines.append(f'        $display("shift cycle %0d of {cycles}", cycle + 1);')
    lines.append("    end")
    lines.append("    $fclose(response);")
    lines.append('    $display("shift done");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path = os.path.join(out, "scan_shift_tb.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def compare(out, chains, cycles):
    """Check each scan_out against its chain's input, delayed by the chain's latency."""
    path = os.path.join(out, "response.txt")
    if not os.path.exists(path):
        return {chain.index: "no response" for chain in chains}, {}
    with open(path) as handle:
        rows = [line.strip() for line in handle if line.strip()]
    count = len(chains)
    if len(rows) != cycles or any(not re.fullmatch("[01]{%d}" % count, row) for row in rows):
        return {chain.index: f"response has {len(rows)} of {cycles} valid rows" for chain in chains}, {}
    results = {}
    observed = {}
    for chain in chains:
        latency = chain.latency()
        bits = pattern(latency)
        invert = chain.inversions % 2
        output = [int(row[count - 1 - chain.index]) ^ invert for row in rows]

        # Find the walking one, the last one before the 0011 pattern can arrive
        window = output[:2 * latency + 16]
        observed[chain.index] = max((cycle for cycle, bit in enumerate(window) if bit), default=None)
        mismatches = []
        for cycle in range(latency, cycles):
            expected = bits[cycle - latency] if cycle - latency < len(bits) else 0
            if output[cycle] != expected:
                mismatches.append(cycle)
        checked = cycles - latency
        if mismatches:
            results[chain.index] = f"FAIL, {len(mismatches)} of {checked} bits wrong from cycle {mismatches[0]}"
        else:
            results[chain.index] = f"pass, {checked} bits"
    return results, observed


# Main

def latest_netlist(level):
    for stage in STAGES:
        path = f"build/{level}/{stage}.v"
        if os.path.exists(path):
            return path
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(LEVELS), help="take the netlists from build/LEVEL")
    parser.add_argument("--netlist", help="netlist of the top module")
    parser.add_argument("--top", help="top module, by default the netlist's last")
    parser.add_argument("--chains", type=int, help="scan chain count")
    parser.add_argument("--partition", help="netlist of the hardened partition that the top instantiates")
    parser.add_argument("--partition-master", default="hyp_partition")
    parser.add_argument("--partition-chains", type=int, default=2)
    parser.add_argument("--out", help="work folder, default build/scan/LEVEL")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each of build and run")
    parser.add_argument("--used-spares", action="append", default=[],
                        help="settings file of a change, whose eco_spares list names the spares that it wires in")
    args = parser.parse_args()
    if args.used_spares:
        sys.path.insert(0, HERE)
        from check_floorplan import read_used_spares
        USED_SPARES.update(read_used_spares(args.used_spares))
        log(f"{len(USED_SPARES)} spares are wired in by a change and count as design cells")

    started = time.time()
    netlist = args.netlist
    partition = args.partition
    chains_expected = args.chains
    if args.level:
        netlist = netlist or latest_netlist(args.level)
        chains_expected = chains_expected or LEVELS[args.level]["chains"]
        if LEVELS[args.level]["partition"]:
            partition = partition or latest_netlist(LEVELS[args.level]["partition"])
    out = os.path.abspath(args.out or f"build/scan/{args.level or 'netlist'}")
    if not netlist or not chains_expected:
        parser.error("give --level, or --netlist and --chains")
    for path in [netlist] + ([partition] if partition else []):
        if not path or not os.path.exists(path):
            log(f"FAIL  missing netlist {path}")
            return 1
    os.makedirs(out, exist_ok=True)
    failures = []

    # Read the netlists
    try:
        log(f"Reading {describe(netlist)}")
        modules = read_netlist(netlist)
        top = args.top or list(modules)[-1]
        if top not in modules:
            raise NetlistError(f"{netlist} has no module {top}")
        partition_chains = None
        partition_modules = {}
        directions = {}
        if partition:
            log(f"Reading {describe(partition)}")
            partition_modules = read_netlist(partition)
            if args.partition_master not in partition_modules:
                raise NetlistError(f"{partition} has no module {args.partition_master}")
            inner = partition_modules[args.partition_master]
            directions[args.partition_master] = inner.ports

            log(f"Tracing the chains of {args.partition_master}")
            inner_design = Design(inner, {})
            partition_chains = trace_all(inner_design, args.partition_chains)
            check_scan_flops(inner_design, partition_chains, failures)
            if any(chain.error for chain in partition_chains):
                failures.append(f"{args.partition_master} has a broken chain")

        log(f"Tracing the chains of {top}")
        design = Design(modules[top], directions)
        chains = trace_all(design, chains_expected, partition_chains, args.partition_master)
        check_scan_flops(design, chains, failures)
        extra = [port for port in modules[top].ports if port.startswith("scan_in")]
        bits = sum(len(port_bits(modules[top], port)) for port in extra)
        if bits != chains_expected:
            failures.append(f"{top} has {bits} scan inputs for {chains_expected} chains")
    except NetlistError as error:
        log(f"FAIL  {error}")
        return 1
    # Compare with the chain report of the placed DEF, where the flow writes one
    placed = re.sub(r"\.v$", ".def", netlist)
    reported = def_chain_lengths(placed) if placed != netlist and os.path.exists(placed) else None
    if reported is None:
        log(f"No chain report in {placed}, so the trace stands alone")
    else:
        for chain in chains:
            own = sum(segment[1] for segment in chain.segments if segment[0] == "own")
            if reported.get(chain.index) != own:
                failures.append(f"chain {chain.index}: {own} flops traced, {reported.get(chain.index)} in {placed}")
        log(f"Chain lengths checked against {placed}")

    broken = [chain for chain in chains if chain.error]
    for chain in broken:
        failures.append(f"chain {chain.index} is broken: {chain.error}")
    if failures:
        for failure in failures:
            log(f"FAIL  {failure}")
        log("Scan shift not simulated, because the chains do not trace")
        return 1

    # Build the simulation
    try:
        cells = write_cell_models(out)
        masters = {master for module in list(modules.values()) + list(partition_modules.values())
                   for master, _ in module.instances.values()}
        macros = {master for master in masters if master.startswith("RM_IHPSG13")}
        stubs = write_macro_stubs(out, macros)
    except NetlistError as error:
        log(f"FAIL  {error}")
        return 1
    clocks = sorted({root for chain in chains for root in chain.roots})
    cycles = max(len(pattern(chain.latency())) + chain.latency() for chain in chains)
    bench = write_testbench(out, modules[top], chains, clocks, cycles)
    sources = [os.path.abspath(path) for path in [cells, CLOCK_GATE_MODEL, stubs, bench, netlist]
               + ([partition] if partition else [])]
    if any(master.startswith("sg13g2_IOPad") for master in masters):
        sources.insert(2, PAD_MODELS)
    build = os.path.join(out, "obj")
    shutil.rmtree(build, ignore_errors=True)
    log(f"Building the simulation of {top} (clocks {', '.join(clocks)}, {cycles} shift cycles)")
    built = time.time()
    command = ["verilator", "--binary", "--timing", "-j", "4", "--build-jobs", "4",
               "--top-module", "scan_shift_tb", "--timescale", "1ns/1ps",
               "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "-Wno-PINMISSING", "-Mdir", build] + sources
    status = run(command, args.timeout, os.path.join(out, "build.log"))
    if status != 0:
        log(f"FAIL  the simulation did not build ({'time-out' if status is None else 'exit ' + str(status)}),"
            f" see {os.path.join(out, 'build.log')}")
        return 1
    log(f"Built in {time.time() - built:.0f} s")

    # Run the shift
    log("Shifting")
    shifted = time.time()
    response = os.path.join(out, "response.txt")
    if os.path.exists(response):
        os.remove(response)
    with open(os.path.join(out, "run.log"), "w") as handle:
        process = subprocess.Popen([os.path.join(build, "Vscan_shift_tb"), "+verilator+rand+reset+2",
                                    "+verilator+seed+7"], cwd=out, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        watchdog = threading.Timer(args.timeout, process.kill)
        watchdog.start()
        done = False
        for line in process.stdout:
            handle.write(line)
            if line.startswith("shift"):
                log("  " + line.strip())
            done = done or line.startswith("shift done")
        status = process.wait()
        timed_out = not watchdog.is_alive()
        watchdog.cancel()
    if timed_out:
        log("FAIL  the shift timed out")
        return 1
    if status != 0 or not done:
        log(f"FAIL  the simulation ended with exit {status} before the shift was done, see run.log")
        return 1
    log(f"Shifted in {time.time() - shifted:.0f} s")

    # Check every chain
    results, observed = compare(out, chains, cycles)
    log("")
    log(f"Scan shift of {top} from {netlist}" + (f" with {partition}" if partition else ""))
    log(f"{'chain':>5} {'flops':>6} {'inverters':>9} {'inverted':>8} {'latency':>7} {'seen':>5}  result")
    passed = True
    for chain in chains:
        result = results[chain.index]
        passed = passed and result.startswith("pass")
        seen = observed.get(chain.index)
        inverted = "yes" if chain.inversions % 2 else "no"
        log(f"{chain.index:>5} {chain.flops:>6} {chain.inversions:>9} {inverted:>8} {chain.latency():>7} "
            f"{'-' if seen is None else seen:>5}  {result}")
    log(f"Run time {time.time() - started:.0f} s")
    log("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
