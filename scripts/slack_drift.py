#!/usr/bin/env python3
"""Slack drift of the top by path class"""

import argparse
import re
import statistics
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_kinds import OUTPUT_PINS, read_components, read_nets  # noqa: E402

COLUMNS = ["check", "endpoint", "end_cell", "end_clock", "startpoint", "start_cell", "start_clock", "slack"]

# Path classes in table order
CLASSES = (
    ("multiplier", "Tracking multiplier"),
    ("tracking", "Other tracking loop"),
    ("sram_read", "SRAM read (from RM_*)"),
    ("sram_input", "SRAM inputs (to RM_*)"),
    ("partition_out", "Partition outputs into the top"),
    ("partition_in", "Top into partition inputs"),
    ("pad_in", "Pads in"),
    ("pad_out", "Pads out"),
    ("output_link", "Output link and divided clock"),
    ("event_link", "Event link (ev_clk)"),
    ("jtag", "JTAG (tck)"),
    ("crossing", "Clock crossings (max delay)"),
    ("reset", "Resets (recovery, removal)"),
    ("scan", "Scan data and enable pins"),
    ("gating", "Clock gate enables"),
    ("top", "Other top register paths"),
)
LABELS = dict(CLASSES)
PARTITION = "hyp_partition"
DIVIDED_CLOCKS = {"clk_div2", "out_clk"}

# Cells that end a walk through the logic
SEQUENTIAL = re.compile(r"^(sg13g2_(s?df|s?dl(?!ygate)|slgcp)|RM_|hyp_partition)")
PAD_OUTPUTS = {"pad", "p2c"}
REPAIR = (
    ("setup", "Setup repair buffers", re.compile(r"^rebuffer\d+$")),
    ("remap", "Setup repair, rebuilt logic", re.compile(r"^remap\d+$")),
    ("hold", "Hold buffers and delay cells", re.compile(r"^hold\d+$")),
)


def fail(message):
    print(f"FAIL  {message}", flush=True)
    sys.exit(1)


def path_class(record):
    end, start = record["endpoint"], record["startpoint"]
    end_cell, start_cell = record["end_cell"], record["start_cell"]
    end_clock, start_clock = record["end_clock"], record["start_clock"]
    pin = end.rsplit("/", 1)[1] if "/" in end else ""
    if pin in ("RESET_B", "SET_B"):
        return "reset"
    if pin in ("SCD", "SCE"):
        return "scan"
    if end_clock in DIVIDED_CLOCKS or start_clock in DIVIDED_CLOCKS:
        return "output_link"
    if start_clock != end_clock and "-" not in (start_clock, end_clock):
        return "crossing"
    if start_cell == "port":
        return "pad_in"
    if end_cell == "port":
        return "pad_out"
    if start_cell.startswith("RM_"):
        return "sram_read"
    if end_cell.startswith("RM_"):
        return "sram_input"
    if start_cell == PARTITION:
        return "partition_out"
    if end_cell == PARTITION:
        return "partition_in"
    if ".u_tracking.u_multiplier." in end:
        return "multiplier"
    if ".u_tracking." in end:
        return "tracking"
    if end_clock == "ev_clk":
        return "event_link"
    if end_clock == "tck":
        return "jtag"
    if end_cell.startswith("sg13g2_slgcp"):
        return "gating"
    return "top"


def read_dump(path):
    """Worst slack of every endpoint, by check, from one dump of slack_drift.tcl."""
    if not path.is_file():
        fail(f"missing {path}")
    print(f"Reading {path}", flush=True)
    records = {"setup": {}, "hold": {}}
    header = None
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("# end "):
                ended = True
                continue
            if line.startswith("# "):
                continue
            fields = line.split("\t")
            if header is None:
                if fields != COLUMNS:
                    fail(f"{path}:{number}: header is not {' '.join(COLUMNS)}")
                header = fields
                continue
            if ended or len(fields) != len(COLUMNS) or fields[0] not in records:
                fail(f"{path}:{number}: unparsed line: {line[:120]}")
            record = dict(zip(COLUMNS, fields))
            try:
                record["slack"] = float(record["slack"])
            except ValueError:
                fail(f"{path}:{number}: slack is not a number: {record['slack']}")
            record["class"] = path_class(record)
            records[fields[0]][record["endpoint"]] = record
    if header is None or not ended:
        fail(f"{path}: no header or no end line, so the dump is cut short")
    for check, found in records.items():
        if not found:
            fail(f"{path}: no {check} endpoints")
    return records


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(round(fraction * (len(ordered) - 1))))]


def drift_table(check, corner, before, after, names, near):
    """One line a class: endpoints, worst and mean at both stages, and the change."""
    first, second = names
    lines = [f"\n{check} at {corner}: {first} to {second} (ns); loss is {first} minus {second} slack, "
             f"'near' takes endpoints under {near:.2f} ns at {first}",
             f"{'Class':34}{'Ends':>6}{'Worst':>8}{'Mean':>8}{'Worst':>8}{'Mean':>8}"
             f"{'dWorst':>8}{'dMean':>8}{'Loss95':>8}{'LossMax':>8}{'Near':>6}{'Near95':>8}{'NearMax':>8}",
             f"{'':34}{'':>6}{first:>8}{first:>8}{second:>8}{second:>8}"]
    common = set(before) & set(after)
    for key, label in CLASSES + (("all", "All classes"),):
        ends = [end for end in common if key == "all" or before[end]["class"] == key]
        if not ends:
            continue
        slack_before = [before[end]["slack"] for end in ends]
        slack_after = [after[end]["slack"] for end in ends]
        loss = [b - a for b, a in zip(slack_before, slack_after)]
        near_loss = [b - a for b, a in zip(slack_before, slack_after) if b < near]
        near_figures = (f"{len(near_loss):>6}{percentile(near_loss, 0.95):>8.3f}{max(near_loss):>8.3f}"
                        if near_loss else f"{0:>6}{'-':>8}{'-':>8}")
        lines.append(f"{label:34}{len(ends):>6}{min(slack_before):>8.3f}{statistics.fmean(slack_before):>8.3f}"
                     f"{min(slack_after):>8.3f}{statistics.fmean(slack_after):>8.3f}"
                     f"{min(slack_after) - min(slack_before):>+8.3f}{-statistics.fmean(loss):>+8.3f}"
                     f"{percentile(loss, 0.95):>8.3f}{max(loss):>8.3f}{near_figures}")
    only = len(set(before) ^ set(after))
    lines.append(f"{len(common)} endpoints in both, {only} in one stage only")
    return lines


def build_graph(def_path):
    """Masters, and the nets that each instance drives, of a DEF."""
    components = read_components(def_path)
    nets = read_nets(def_path)
    drives = {}
    for pins in nets:
        for name, term in pins:
            if name == "PIN":
                continue
            if term in OUTPUT_PINS or term in PAD_OUTPUTS:
                drives.setdefault(name, []).append(pins)
    return components, drives


def cone_endpoints(start, components, drives, limit):
    """Timing endpoints that one cell reaches through logic, as instance/pin or port."""
    found = set()
    seen = {start}
    queue = deque([start])
    while queue and len(seen) < limit:
        name = queue.popleft()
        for pins in drives.get(name, []):
            for load, term in pins:
                if load == name:
                    continue
                if load == "PIN":
                    found.add(term)
                    continue
                master = components.get(load)
                if master is None:
                    continue
                if SEQUENTIAL.match(master):
                    found.add(f"{load}/{term}")
                elif load not in seen:
                    seen.add(load)
                    queue.append(load)
    return found


def repair_breakdown(def_path, earlier_def, dumps, limit):
    """Repair cells by the class of the worst endpoint they reach."""
    components, drives = build_graph(def_path)
    earlier = read_components(earlier_def) if earlier_def else {}
    table = {}
    for kind, label, pattern in REPAIR:
        for name in sorted(components):
            if not pattern.match(name):
                continue
            stage = "earlier" if name in earlier else "later"
            check = "hold" if kind == "hold" else "setup"
            dump = dumps[stage]
            worst = None
            for end in cone_endpoints(name, components, drives, limit):
                for records in dump:
                    record = records[check].get(end)
                    if record and (worst is None or record["slack"] < worst["slack"]):
                        worst = record
            key = worst["class"] if worst else "untimed"
            table.setdefault(kind, {}).setdefault(key, {"earlier": 0, "later": 0})[stage] += 1
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dumps", type=Path, required=True, help="folder of slack_drift.tcl dumps")
    parser.add_argument("--before", default="groute", help="stage that repairs")
    parser.add_argument("--after", default="final", help="extracted stage")
    parser.add_argument("--setup-corners", nargs="+", default=["slow_1p08V_125C"])
    parser.add_argument("--hold-corners", nargs="+", default=["fast_1p32V_m40C", "slow_1p08V_125C"])
    parser.add_argument("--near", type=float, default=0.5, help="slack (ns) under which an endpoint counts as near")
    parser.add_argument("--def", dest="def_path", type=Path, help="DEF whose repair cells are broken down")
    parser.add_argument("--earlier-def", type=Path, help="DEF of the repairing stage, to tell its cells from later ones")
    parser.add_argument("--cone-limit", type=int, default=20000, help="cells walked from one repair cell at most")
    parser.add_argument("--report", type=Path, help="file to write the tables to as well")
    args = parser.parse_args()

    # Read the dumps of both stages
    corners = sorted(set(args.setup_corners) | set(args.hold_corners))
    dumps = {(stage, corner): read_dump(args.dumps / f"{stage}_{corner}.tsv")
             for stage in (args.before, args.after) for corner in corners}

    # Compare endpoint by endpoint
    lines = []
    for check, check_corners in (("setup", args.setup_corners), ("hold", args.hold_corners)):
        for corner in check_corners:
            lines += drift_table(check, corner, dumps[(args.before, corner)][check],
                                 dumps[(args.after, corner)][check], (args.before, args.after), args.near)
    for line in lines:
        print(line, flush=True)

    # Break the repair cells down by path class
    if args.def_path:
        print(f"\nRepair cells of {args.def_path} by the class of the worst endpoint they reach", flush=True)
        by_stage = {"earlier": [dumps[(args.before, corner)] for corner in corners],
                    "later": [dumps[(args.after, corner)] for corner in corners]}
        table = repair_breakdown(args.def_path, args.earlier_def, by_stage, args.cone_limit)
        keys = [key for key, _ in CLASSES] + ["untimed"]
        labels = dict(LABELS, untimed="No timed endpoint in the mode")
        block = [f"\nRepair cells by class, each timed at the stage that added it "
                 f"({args.before} or earlier, else {args.after})",
                 f"{'Class':34}" + "".join(f"{kind:>10}{'later':>8}" for kind, _, _ in REPAIR)]
        for key in keys + ["all"]:
            counts = [[table.get(kind, {}).get(name, {"earlier": 0, "later": 0})
                       for name in (keys if key == "all" else [key])] for kind, _, _ in REPAIR]
            sums = [(sum(c["earlier"] + c["later"] for c in cells), sum(c["later"] for c in cells))
                    for cells in counts]
            if not any(total for total, _ in sums):
                continue
            label = "All" if key == "all" else labels[key]
            block.append(f"{label:34}" + "".join(f"{total:>10}{later:>8}" for total, later in sums))
        for line in block:
            print(line, flush=True)
        lines += block
    if args.report:
        args.report.write_text("\n".join(lines) + "\n")
        print(f"Wrote {args.report}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
