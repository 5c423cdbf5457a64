#!/usr/bin/env python3
# Seed regression of the testbench

import argparse
import hashlib
import json
import os
import re
import resource
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

# Seeds and normal wall time of each run
# The times are those of the seed-1 runs, four at a time. Runs under half a
# second get 256 seeds and the others 128.
RUNS = {
    "workload": (range(1, 129), 0.6),
    "idle": (range(1, 257), 0.3),
    "resets": (range(1, 129), 0.8),
    "forwarding": (range(1, 129), 1.2),
    "overflow": (range(1, 129), 0.6),
    "intake": (range(1, 257), 0.1),
    "decisions": (range(1, 129), 0.5),
    "parameters": (range(1, 129), 0.7),
    "bist": (range(1, 129), 1.2),
    "frames": (range(1, 257), 0.3),
    "restarts": (range(1, 257), 0.2),
    "virus": (range(1, 257), 0.2),
}

# Runs that an ECO's bench adds before a design file lists them
# Each is taken only when the bench under test holds it, so a regression of
# the released bench leaves it out. lanes draws nothing from its seed.
ECO_RUNS = {
    "symbol_range": (range(1, 129), 1.7),
    "lanes": (range(1, 9), 0.2),
}
SEED_RANGES = RUNS | ECO_RUNS

# Stop a run at ten times its normal time, but never before 30 s, because
# other jobs on the machine can slow a short run several times over.
TIMEOUT_FACTOR = 10
TIMEOUT_FLOOR = 30.0

DESIGNS = ["designs/ppmd_chip.json", "designs/hyp_partition.json"]
SIGNOFF_CONFIG = "signoff/ppmd_chip.toml"
SRAM_MACRO = "RM_IHPSG13_1P_256x32_c2_bm_bist"
KIT_MODELS = [
    "sg13g2_io/verilog/sg13g2_io.v",
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
]
MISMATCH = re.compile(r"^MISMATCH\b")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)\b")
HEADER = re.compile(r"^test (\S+) seed (\d+) ")
SELECTION = re.compile(r'^\s*if \(test_name == "(\w+)"\) begin\s*\n\s*test_\w+\s*\(', re.MULTILINE)


def fail(text):
    sys.exit(f"regress: {text}")


def parse_seeds(text):
    seeds = []
    for part in text.replace(",", " ").split():
        first, _, last = part.partition("-")
        if not first.isdigit() or (last and not last.isdigit()):
            fail(f"seed range {part} is not N or N-M")
        seeds.extend(range(int(first), int(last or first) + 1))
    if not seeds:
        fail(f"no seed in '{text}'")
    return sorted(set(seeds))


def bench_runs(tb_files):
    names = []
    for path in DESIGNS:
        for plusargs in json.load(open(path))["bench"]["plusargs"]:
            match = re.search(r"\+test=(\S+)", plusargs)
            if not match:
                fail(f"{path} lists a bench run without +test: {plusargs}")
            if match.group(1) not in names:
                names.append(match.group(1))
    missing = [name for name in names if name not in SEED_RANGES]
    if missing:
        fail("no seed range for " + " ".join(missing))
    unlisted = [name for name in RUNS if name not in names]
    if unlisted:
        fail("seed ranges for runs that no design lists: " + " ".join(unlisted))

    # Read the runs that the bench under test selects by +test
    held = []
    for path in tb_files:
        for name in SELECTION.findall(Path(path).read_text(errors="replace")):
            if name not in held:
                held.append(name)
    if not held:
        fail("found no run in the bench's run selection")
    absent = [name for name in names if name not in held]
    if absent:
        fail("the bench holds no run " + " ".join(absent))
    unknown = [name for name in held if name not in SEED_RANGES]
    if unknown:
        fail("no seed range for the bench's runs " + " ".join(unknown))
    added = [name for name in ECO_RUNS if name in held and name not in names]
    print(f"regress: the bench holds {len(held)} runs: " + " ".join(held), flush=True)
    print("regress: runs beyond the design files: " + (" ".join(added) or "none"), flush=True)
    return names + added


def read_list(path):
    lines = Path(path).read_text().splitlines()
    return [line.strip() for line in lines if line.strip() and not line.strip().startswith(("#", "//"))]


def take_files(source, wanted, what):
    # Take every wanted file by its name from a folder, or use a file list as it stands
    if Path(source).is_dir():
        files = [str(Path(source) / Path(name).name) for name in wanted]
    elif Path(source).is_file():
        files = read_list(source)
    else:
        fail(f"{what} {source} is neither a folder nor a file list")
    absent = [path for path in files if not Path(path).is_file()]
    if absent:
        fail(f"{what} files missing: " + " ".join(absent))
    return files


def bench_files(rtl, tb):
    design = json.load(open(DESIGNS[0]))
    rtl_files = take_files(rtl, design["files"], "RTL")
    macros = tomllib.load(open(SIGNOFF_CONFIG, "rb"))["macro"]
    sram_model = [macro["model"] for macro in macros if macro["name"] == SRAM_MACRO]
    if not sram_model:
        fail(f"{SIGNOFF_CONFIG} names no model for {SRAM_MACRO}")
    bench = design["bench"]["files"]
    wanted = bench[:1] + sram_model[0] + bench[1:]
    tb_files = take_files(tb, wanted, "bench")
    return rtl_files, tb_files


def build(out, rtl_files, tb_files, jobs):
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        fail("PDK_ROOT is not set")
    kit_files = [f"{kit}/ihp-sg13g2/libs.ref/{path}" for path in KIT_MODELS]
    absent = [path for path in kit_files if not Path(path).is_file()]
    if absent:
        fail("kit models missing: " + " ".join(absent))

    # List the sources in the order that the sign-off bench takes them
    files = rtl_files + kit_files + tb_files
    (out / "files.f").write_text("\n".join(files) + "\n")
    includes = []
    for path in tb_files + rtl_files:
        folder = "-I" + str(Path(path).parent)
        if folder not in includes:
            includes.append(folder)

    # Build as the sign-off builds the bench, with the kit's functional models
    command = [
        "verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
        "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-ASSIGNIN",
        "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
        "-j", str(jobs), "--Mdir", str(out / "obj"), "--top-module", "ppmd_tb", "-o", "bench",
        *includes, "-f", str(out / "files.f"),
    ]

    # Skip the build when the command and every source are as they were
    sources = files + sorted(str(path) for folder in includes for path in Path(folder[2:]).glob("*.sv*"))
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        digest.update(path.encode() + Path(path).read_bytes())
    stamp = out / "inputs.sha"
    if stamp.is_file() and stamp.read_text() == digest.hexdigest() and (out / "obj" / "bench").is_file():
        print(f"regress: the bench in {out}/obj is up to date", flush=True)
        return out / "obj" / "bench"
    stamp.unlink(missing_ok=True)

    print(f"regress: building the bench in {out}/obj from {len(rtl_files)} RTL files", flush=True)
    started = time.monotonic()
    with open(out / "build.log", "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print("".join(open(out / "build.log").readlines()[-20:]), end="")
        fail(f"FAIL, the bench did not build (exit {result.returncode}, see {out}/build.log)")
    stamp.write_text(digest.hexdigest())
    print(f"regress: built in {time.monotonic() - started:.0f} s", flush=True)
    return out / "obj" / "bench"


def judge(log_path, test, seed, returncode, timed_out, limit):
    lines = log_path.read_text(errors="replace").splitlines()
    mismatches = [line for line in lines if MISMATCH.match(line)]
    verdicts = [VERDICT.match(line).group(1) for line in lines if VERDICT.match(line)]
    headers = [HEADER.match(line).groups() for line in lines if HEADER.match(line)]
    if timed_out:
        reason = f"time-out after {limit:.0f} s"
    elif returncode < 0:
        reason = f"crashed on signal {-returncode}"
    elif returncode > 0:
        reason = f"exit {returncode}"
    elif not verdicts:
        reason = "neither BENCH PASS nor BENCH FAIL"
    elif len(verdicts) > 1:
        reason = f"{len(verdicts)} verdict lines"
    elif headers != [(test, str(seed))]:
        reason = f"the bench did not report test {test} seed {seed}"
    elif verdicts[0] == "FAIL":
        reason = "BENCH FAIL"
    elif mismatches:
        reason = "MISMATCH after BENCH PASS"
    else:
        reason = ""
    return reason, (mismatches[0] if mismatches else "")


def run_one(bench, logs, test, seed, period, limit):
    log_path = logs / f"{test}_{seed}.log"
    command = [str(bench), f"+verilator+seed+{seed}", f"+test={test}", f"+seed={seed}", f"+period_ns={period}"]
    started = time.monotonic()
    timed_out = False
    with open(log_path, "w") as log:
        try:
            returncode = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=limit).returncode
        except subprocess.TimeoutExpired:
            returncode = None
            timed_out = True
    seconds = time.monotonic() - started
    reason, first = judge(log_path, test, seed, returncode, timed_out, limit)
    return test, seed, reason, first, seconds


def main():
    parser = argparse.ArgumentParser(description="Run every testbench run over its seeds")
    parser.add_argument("--rtl", default="rtl", help="RTL folder, or a file list in compile order from the top folder")
    parser.add_argument("--tb", default="tb", help="bench folder, or a file list of the bench files")
    parser.add_argument("--out", default="build/regress")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--tests", default="", help="runs to take, by name")
    parser.add_argument("--seeds", default="", help="seeds for every run taken, such as 1-8,20")
    parser.add_argument("--timeout-factor", type=float, default=TIMEOUT_FACTOR,
                        help="stop a run at this many times its normal time, for a slower build")
    args = parser.parse_args()
    begun = time.monotonic()
    os.chdir(Path(__file__).resolve().parent.parent)
    if args.jobs < 1:
        fail("--jobs must be at least 1")

    # Choose the runs and their seeds
    rtl_files, tb_files = bench_files(args.rtl, args.tb)
    names = bench_runs(tb_files)
    if args.tests:
        chosen = args.tests.replace(",", " ").split()
        unknown = [name for name in chosen if name not in names]
        if unknown:
            fail("no bench run named " + " ".join(unknown))
        names = [name for name in names if name in chosen]
    override = parse_seeds(args.seeds) if args.seeds else None
    jobs = []
    for name in names:
        seeds, normal = SEED_RANGES[name]
        for seed in override or seeds:
            jobs.append((name, seed, max(args.timeout_factor * normal, TIMEOUT_FLOOR)))
    if not jobs:
        fail("no runs chosen")
    for name in names:
        seeds = override or list(SEED_RANGES[name][0])
        print(f"regress: {name} at {len(seeds)} seeds, {seeds[0]} to {seeds[-1]}")

    # Build the bench once
    if args.rtl != "rtl" or args.tb != "tb":
        print(f"regress: RTL from {args.rtl}, bench from {args.tb}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    bench = build(out, rtl_files, tb_files, args.jobs)
    logs = out / "logs"
    logs.mkdir(exist_ok=True)
    for old in logs.glob("*.log"):
        old.unlink()
    clock = [entry for entry in json.load(open(DESIGNS[0]))["clocks"] if entry["port"] == "clk"]
    period = clock[0]["period_ns"]

    # Keep a crashed run from leaving a core file
    resource.setrlimit(resource.RLIMIT_CORE, (0, 0))

    # Run the seeds, several at a time
    print(f"regress: {len(jobs)} runs, {args.jobs} at a time", flush=True)
    started = time.monotonic()
    results = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, bench, logs, name, seed, period, limit) for name, seed, limit in jobs]
        for future in as_completed(futures):
            test, seed, reason, first, seconds = future.result()
            results.append((test, seed, reason, first, seconds))
            verdict = "FAIL" if reason else "PASS"
            detail = first if reason == "BENCH FAIL" and first else ", ".join(filter(None, [reason, first]))
            print(f"{test:<12} {seed:>4} {verdict} {seconds:6.1f} s  {detail}".rstrip(), flush=True)
    wall = time.monotonic() - started

    # Record every run
    order = {name: index for index, name in enumerate(names)}
    results.sort(key=lambda entry: (order[entry[0]], entry[1]))
    with open(out / "results.csv", "w") as table:
        table.write("test,seed,result,seconds,reason,first_mismatch\n")
        for test, seed, reason, first, seconds in results:
            quoted = first.replace('"', '""')
            table.write(f'{test},{seed},{"FAIL" if reason else "PASS"},{seconds:.2f},{reason},"{quoted}"\n')

    # Summarize per run and overall
    failures = [entry for entry in results if entry[2]]
    print(f"\n{'test':<12} {'seeds':>5} {'passed':>6} {'failed':>6}")
    for name in names:
        mine = [entry for entry in results if entry[0] == name]
        failed = sum(1 for entry in mine if entry[2])
        print(f"{name:<12} {len(mine):>5} {len(mine) - failed:>6} {failed:>6}")
    print(f"\nregress: {len(results)} runs, {len(results) - len(failures)} passed, {len(failures)} failed, "
          f"{wall:.0f} s of runs with {args.jobs} jobs, {time.monotonic() - begun:.0f} s in all")
    for test, seed, reason, first, seconds in failures:
        print(f"  {test} seed {seed}: {reason}" + (f", {first}" if first else "")
              + f" ({logs}/{test}_{seed}.log)")
    if len(results) != len(jobs):
        fail(f"FAIL, {len(jobs) - len(results)} runs gave no result")
    if failures:
        print("regress: FAIL")
        sys.exit(1)
    print("regress: PASS")


if __name__ == "__main__":
    main()
