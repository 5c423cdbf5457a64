#!/usr/bin/env python3
"""Formal trace of the top's mutant 28 against the link FIFO's RTL.

The sign-off command's default draw of the top holds the bypass of
u_core.u_link_fifo.u_core_reset_in_ev with test_mode stuck at 1. This probe
puts ppmd_link_fifo and that mutant side by side, each behind the reset
synchronizers that ppmd_core gives it and with test_mode at 0, as in the
functional mode, with every register at
zero at the start, as in the command's own proof, and every input free, both
clocks included, so that clk and ev_clk run at any rate and phase. It asks
for a step at which an output of the two copies differs:

- the mutant must give such a step, and the probe prints the trace's reset,
  clock and link-reset levels up to it;
- the two copies of the RTL (SAME_COPY) must be proved equal without bound.

Any other outcome, or a tool that can't run, fails the probe.

Usage: scripts/mutant_trace.py [--out build/mutant_trace]
"""

import argparse
import os
import re
import shutil
import subprocess
import sys

CASES = "tests/cases/mutant_trace"
FILES = [
    "tests/cases/scan/clock_gate.v",
    "rtl/ppmd_sync.sv",
    "rtl/ppmd_reset_mux.sv",
    "rtl/ppmd_reset_sync.sv",
    "rtl/ppmd_clock_gate.sv",
    "rtl/ppmd_link_fifo.sv",
    f"{CASES}/link_fifo_pair.sv",
]

# Trace columns: heading, signal path in the trace
COLUMNS = [
    ("ev_clk", "miter.in_ev_clk"),
    ("clk", "miter.in_clk"),
    ("rst_n", "miter.in_rst_n"),
    ("write_blocked", "miter.gold.u_side.u_fifo.write_blocked"),
    ("write_cleared RTL", "miter.gold.u_side.u_fifo.write_cleared"),
    ("write_cleared mutant", "miter.gate.u_side.u_fifo.write_cleared"),
    ("link_reset RTL", "miter.gold.u_side.u_fifo.link_reset"),
    ("link_reset mutant", "miter.gate.u_side.u_fifo.link_reset"),
]


def write_job(path, define, mode, engine):
    reads = " ".join(os.path.basename(name) for name in FILES)
    option = f" -D {define}" if define else ""
    lines = [
        "[options]",
        f"mode {mode}",
        "multiclock on",
        "depth 40" if mode == "bmc" else "",
        "",
        "[engines]",
        engine,
        "",
        "[script]",
        f"read_slang{option} {reads} --top link_fifo_gold --top link_fifo_mutant",
        "proc",
        "setundef -zero -init",
        "miter -equiv -flatten -make_assert link_fifo_gold link_fifo_mutant miter",
        "hierarchy -top miter",
        "",
        "[files]",
    ] + [os.path.abspath(name) for name in FILES]
    with open(path, "w") as job:
        job.write("\n".join(line for line in lines) + "\n")


def run_job(out, name, define, mode, engine):
    job = os.path.join(out, f"{name}.sby")
    work = os.path.join(out, name)
    write_job(job, define, mode, engine)
    shutil.rmtree(work, ignore_errors=True)
    with open(os.path.join(out, f"{name}.log"), "w") as log:
        try:
            subprocess.run(["sby", "-f", "-d", work, job], stdout=log, stderr=subprocess.STDOUT,
                           timeout=1200, check=False)
        except subprocess.TimeoutExpired:
            return "TIMEOUT", work
    status_file = os.path.join(work, "status")
    if not os.path.exists(status_file):
        return "ERROR", work
    with open(status_file) as status:
        words = status.read().split()
    return (words[0] if words else "ERROR"), work


def read_vcd(path):
    """Values of every signal at each time of a trace."""
    ids = {}
    scope = []
    state = {}
    steps = []
    time = None
    with open(path) as vcd:
        in_definitions = True
        for raw in vcd:
            line = raw.strip()
            if in_definitions:
                if line.startswith("$scope"):
                    scope.append(line.split()[2])
                elif line.startswith("$upscope"):
                    scope.pop()
                elif line.startswith("$var"):
                    fields = line.split()
                    ids.setdefault(fields[3], []).append(".".join(scope + [fields[4]]))
                elif line.startswith("$enddefinitions"):
                    in_definitions = False
                continue
            if line.startswith("#"):
                if time is not None:
                    steps.append((time, dict(state)))
                time = int(line[1:])
            elif line.startswith("b"):
                value, code = line[1:].split()
                for name in ids.get(code, []):
                    state[name] = value
            elif line and line[0] in "01xz":
                for name in ids.get(line[1:], []):
                    state[name] = line[0]
            elif line and not line.startswith("$"):
                raise SystemExit(f"mutant-trace: unparsed trace line: {line}")
    if time is not None:
        steps.append((time, dict(state)))
    return steps


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="build/mutant_trace")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for tool in ("sby", "yosys", "yosys-abc"):
        if shutil.which(tool) is None:
            raise SystemExit(f"mutant-trace: {tool} not found")
    for name in FILES:
        if not os.path.exists(name):
            raise SystemExit(f"mutant-trace: missing {name}")

    failed = False

    status, work = run_job(args.out, "mutant28", "", "bmc", "smtbmc")
    print(f"mutant-trace: mutant 28 against the RTL, first difference search: {status}")
    if status != "FAIL":
        print("mutant-trace: the mutant must give a difference")
        failed = True
    else:
        trace = os.path.join(work, "engine_0", "trace.vcd")
        if not os.path.exists(trace):
            raise SystemExit("mutant-trace: the search failed without a trace")
        steps = read_vcd(trace)
        names = {name for _, values in steps for name in values}
        missing = [path for _, path in COLUMNS if path not in names]
        if missing:
            raise SystemExit(f"mutant-trace: trace lacks {', '.join(missing)}")
        print("step " + " | ".join(heading for heading, _ in COLUMNS))
        for number, (_, values) in enumerate(steps):
            print(f"{number:4d} " + " | ".join(values[path].rjust(len(heading)) for heading, path in COLUMNS))

    status, _ = run_job(args.out, "same_copy", "SAME_COPY", "prove", "abc pdr")
    print(f"mutant-trace: the RTL against itself, unbounded proof: {status}")
    if status != "PASS":
        print("mutant-trace: two copies of the RTL must be proved equal")
        failed = True

    if failed:
        print("mutant-trace: FAIL")
        return 1
    print("mutant-trace: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
