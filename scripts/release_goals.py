#!/usr/bin/env python3
"""Release goals that the project's own checks measure"""

import argparse
import re
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL  {message}", flush=True)
    sys.exit(1)


def read_figure(path, pattern, label):
    """The one figure that pattern finds in a report, else a failure."""
    if not path.is_file():
        fail(f"missing {path} ({label})")
    found = re.findall(pattern, path.read_text(), re.MULTILINE)
    if len(found) != 1:
        fail(f"{path}: {len(found)} lines give {label}, one expected")
    return found[0]


def is_open(key):
    """A goal listed in signoff/pending stays open instead of failing."""
    result = subprocess.run(["sh", "scripts/pending_open.sh", key], capture_output=True, text=True)
    print(result.stdout.strip(), flush=True)
    return result.returncode == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", type=Path, default=Path("build/ppmd_chip/reports"))
    parser.add_argument("--power", type=Path, default=Path("build/power/summary.txt"))
    parser.add_argument("--skew-corner", default="slow_1p08V_125C")
    parser.add_argument("--skew-max", type=float, required=True, help="clock skew across the hierarchy, ns")
    parser.add_argument("--flat-corners", nargs="+", default=["slow_1p08V_125C", "fast_1p32V_m40C"])
    parser.add_argument("--flat-setup-min", type=float, required=True, help="flat setup slack, ns")
    parser.add_argument("--power-corners", nargs="+", default=["typ_1p20V_25C", "slow_1p08V_125C"])
    parser.add_argument("--flat-hold-corner", default="fast_1p32V_m40C")
    parser.add_argument("--flat-hold-min", type=float, required=True, help="flat hold slack, ns")
    parser.add_argument("--idle-max-pct", type=float, required=True, help="idle cell power over full load")
    parser.add_argument("--flat-ir", type=Path, default=Path("build/ir/flat.txt"))
    parser.add_argument("--flat-ir-max-pct", type=float, required=True, help="flat static drop, % of the supply")
    args = parser.parse_args()

    # Read every figure first, so that a missing report fails before any verdict
    figures = []
    skew = float(read_figure(args.reports / f"clock_tree_{args.skew_corner}.rpt", r"^skew (\S+) ns$", "the skew"))
    figures.append(("clock_skew", f"clock skew across the hierarchy at {args.skew_corner}", skew, "ns",
                    skew <= args.skew_max, f"at most {args.skew_max}"))
    for corner in args.flat_corners:
        setup = float(read_figure(args.reports / f"flat_timing_{corner}.rpt", r"^setup WNS (\S+) ns", "setup WNS"))
        figures.append(("flat_setup", f"flat setup slack at {corner}", setup, "ns",
                        setup >= args.flat_setup_min, f"at least {args.flat_setup_min:+}"))
    hold = float(read_figure(args.reports / f"flat_timing_{args.flat_hold_corner}.rpt", r"^hold WNS (\S+) ns",
                             "hold WNS"))
    figures.append(("flat_hold", f"flat hold slack at {args.flat_hold_corner}", hold, "ns",
                    hold >= args.flat_hold_min, f"at least {args.flat_hold_min:+}"))
    for net in ("VDD", "VSS"):
        drop = float(read_figure(args.flat_ir, rf"^{net}\n(?:.*\n)*?  flat: .* = (\S+)% against",
                                 f"the flat drop on {net}"))
        figures.append(("flat_ir", f"flat static drop on {net}", drop, "%",
                        drop <= args.flat_ir_max_pct, f"at most {args.flat_ir_max_pct}"))
    for corner in args.power_corners:
        ratio = float(read_figure(args.power, rf"^{re.escape(corner)}: idle \S+ mW over full load \S+ mW is (\S+)%$",
                                  f"the idle ratio at {corner}"))
        figures.append(("idle_power", f"idle cell power over full load at {corner}", ratio, "%",
                        ratio <= args.idle_max_pct, f"at most {args.idle_max_pct}"))

    # Judge each goal
    missed = []
    for key, label, value, unit, met, bound in figures:
        verdict = "met" if met else "MISSED"
        print(f"{verdict:6}  {label}: {value:g} {unit}, goal {bound} {unit}", flush=True)
        if not met and key not in missed:
            missed.append(key)
    failed = [key for key in missed if not is_open(f"goal_{key}")]
    if failed:
        fail(f"goals missed and not listed open: {', '.join(failed)}")
    print("PASS  release goals" + (f", open: {', '.join(missed)}" if missed else ""), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
