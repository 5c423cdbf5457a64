#!/usr/bin/env python3
# Chosen bench seeds on the routed netlists

import argparse
import hashlib
import json
import os
import re
import resource
import shutil
import signal
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import regress  # noqa: E402

DESIGN = "designs/ppmd_chip.json"
TOP = "ppmd_chip"
PARTITION = "hyp_partition"
PARTITIONS = 4
STARTS = ["zero", "random"]
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", re.M)
RUNNING = set()


def fail(text):
    sys.exit(f"gatesim: FAIL, {text}")


def parse_seeds(words, where):
    seeds = []
    for word in words:
        first, _, last = word.partition("-")
        if not first.isdigit() or (last and not last.isdigit()) or int(last or first) < int(first):
            fail(f"{where}: seed range {word} is not N or N-M")
        seeds.extend(range(int(first), int(last or first) + 1))
    return sorted(set(seeds))


def read_seed_list(path, known):
    # Read lines of a run name and its seeds, such as "resets 1-8 38"
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read the seed list {path}: {error}")
    runs = {}
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        where = f"{path} line {number}"
        name = words[0]
        if name not in known:
            fail(f"{where}: no bench run named {name}")
        if len(words) < 2:
            fail(f"{where}: {name} has no seeds")
        runs[name] = sorted(set(runs.get(name, []) + parse_seeds(words[1:], where)))
    if not runs:
        fail(f"the seed list {path} names no run")
    return runs


def module_ports(text, module):
    match = re.search(rf"^module\s+{module}\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        return None
    return {name: kind for kind, name in PORT.findall(match.group(1))}


def check_netlists(top, partition):
    for path, what in [(top, "top"), (partition, "partition")]:
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            fail(f"the {what} netlist {path} is missing or empty")
    top_text = Path(top).read_text(errors="replace")
    partition_text = Path(partition).read_text(errors="replace")

    # Check that each file holds its own level and the top holds every partition
    top_ports = module_ports(top_text, TOP)
    if top_ports is None:
        fail(f"{top} defines no module {TOP}")
    if module_ports(partition_text, PARTITION) is None:
        fail(f"{partition} defines no module {PARTITION}")
    if module_ports(top_text, PARTITION) is not None:
        fail(f"{top} defines {PARTITION} itself")
    instances = len(re.findall(rf"^\s*{PARTITION}\s+\S+\s*\(", top_text, re.M))
    if instances != PARTITIONS:
        fail(f"{top} holds {instances} instances of {PARTITION}, not {PARTITIONS}")

    # Refuse top inputs that the bench cannot drive
    # The bench connects the RTL's ports only, so an input that only the
    # netlist has would float. The scan inputs are RTL ports, tied low by the
    # bench.
    rtl_ports = module_ports(Path(f"rtl/{TOP}.sv").read_text(), TOP)
    extra = sorted(name for name, kind in top_ports.items() if name not in rtl_ports)
    if extra:
        fail(f"{top} has ports that the RTL of {TOP} lacks, which the bench leaves undriven: " + " ".join(extra))
    return instances


def copy_inputs(out, top, partition):
    # Copy the netlists, because a layout can be rebuilt during the runs
    inputs = out / "inputs"
    inputs.mkdir(parents=True, exist_ok=True)
    copies = []
    lines = []
    for path, name in [(top, TOP), (partition, PARTITION)]:
        copy = inputs / f"{name}.v"
        shutil.copyfile(path, copy)
        digest = hashlib.sha256(copy.read_bytes()).hexdigest()
        lines.append(f"{digest}  {Path(path).resolve()}")
        copies.append(copy)
    (out / "inputs.sha").write_text("\n".join(lines) + "\n")
    return copies


def source_list(out, netlists):
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        fail("PDK_ROOT is not set")
    kit_files = [f"{kit}/ihp-sg13g2/libs.ref/{path}" for path in regress.KIT_MODELS]
    design = json.load(open(DESIGN))
    packages = [path for path in design["files"] if path.endswith("_pkg.sv")]
    macros = tomllib.load(open(regress.SIGNOFF_CONFIG, "rb"))["macro"]
    sram_model = [macro["model"] for macro in macros if macro["name"] == regress.SRAM_MACRO]
    if not sram_model:
        fail(f"{regress.SIGNOFF_CONFIG} names no model for {regress.SRAM_MACRO}")
    bench = design["bench"]["files"]
    bench_files = bench[:1] + sram_model[0] + bench[1:]
    files = packages + [str(path) for path in netlists] + kit_files + bench_files
    absent = [path for path in files if not Path(path).is_file()]
    if absent:
        fail("sources missing: " + " ".join(absent))
    includes = [f"-I{folder}" for folder in ["rtl"] + design["bench"]["inc"]]
    (out / "files.f").write_text("\n".join(includes + files) + "\n")
    period = design["clocks"][0]["period_ns"]
    return design["bench"]["top"], out / "files.f", period


def run_one(simulator, logs, bench_top, files, period, test, seed, start, limit):
    log_path = logs / f"{test}_{seed}_{start}.log"
    command = [simulator, str(log_path), bench_top, start, str(seed), "--", "-f", str(files),
               f"+test={test}", f"+seed={seed}", f"+period_ns={period}"]
    started = time.monotonic()
    timed_out = False

    # Start each run in its own group, so that a time-out stops the whole simulator
    process = subprocess.Popen(command, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, start_new_session=True)
    RUNNING.add(process.pid)
    try:
        returncode = process.wait(timeout=limit)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        returncode = None
        timed_out = True
    RUNNING.discard(process.pid)
    seconds = time.monotonic() - started

    if not log_path.is_file():
        return test, seed, start, f"no log (exit {returncode})", "", seconds
    reason, first = regress.judge(log_path, test, seed, returncode, timed_out, limit)
    lines = [line for line in log_path.read_text(errors="replace").splitlines() if line.strip()]
    if not reason and lines[-1] != "BENCH PASS":
        reason = "the last line is not BENCH PASS"
    return test, seed, start, reason, first, seconds


def stop(number, frame):
    # Stop the running simulations with the script, which they would outlive
    for pid in list(RUNNING):
        try:
            os.killpg(pid, signal.SIGKILL)
        except ProcessLookupError:
            pass
    print(f"gatesim: FAIL, stopped by signal {number}", flush=True)
    os._exit(1)


def main():
    parser = argparse.ArgumentParser(description="Run chosen bench seeds on the routed top and partition netlists")
    parser.add_argument("--top", required=True, help="routed netlist of the top")
    parser.add_argument("--partition", required=True, help="routed netlist of the partition")
    parser.add_argument("--seeds", required=True, help="seed list: one bench run a line, then its seeds")
    parser.add_argument("--simulator", required=True, help="script that runs one bench run on netlists")
    parser.add_argument("--out", default="build/gatesim")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=300.0, help="seconds a run")
    args = parser.parse_args()
    begun = time.monotonic()
    os.chdir(Path(__file__).resolve().parent.parent)
    if args.jobs < 1:
        fail("--jobs must be at least 1")

    # Check the inputs before any run
    runs = read_seed_list(args.seeds, regress.bench_runs(regress.bench_files("rtl", "tb")[1]))
    instances = check_netlists(args.top, args.partition)
    if not Path(args.simulator).is_file():
        fail(f"no simulator script {args.simulator}")
    print(f"gatesim: top {args.top}")
    print(f"gatesim: partition {args.partition}, in {instances} instances")
    for name, seeds in runs.items():
        print(f"gatesim: {name} at {len(seeds)} seeds from {args.seeds}")

    # Prepare the output folder
    out = Path(args.out)
    logs = out / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    for old in list(logs.glob("*.log")) + list(logs.glob("*.cmd")):
        old.unlink()
    (out / "results.csv").unlink(missing_ok=True)
    netlists = copy_inputs(out, args.top, args.partition)
    bench_top, files, period = source_list(out, netlists)
    resource.setrlimit(resource.RLIMIT_CORE, (0, 0))
    signal.signal(signal.SIGTERM, stop)
    signal.signal(signal.SIGINT, stop)

    # Run every seed from both starts, several at a time
    jobs = [(name, seed, start) for name, seeds in runs.items() for seed in seeds for start in STARTS]
    print(f"gatesim: {len(jobs)} runs, {args.jobs} at a time, each stopped after {args.timeout:.0f} s", flush=True)
    started = time.monotonic()
    results = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, args.simulator, logs, bench_top, files, period, name, seed, start, args.timeout)
                   for name, seed, start in jobs]
        for future in as_completed(futures):
            test, seed, start, reason, first, seconds = future.result()
            results.append((test, seed, start, reason, first, seconds))
            verdict = "FAIL" if reason else "PASS"
            detail = first if reason == "BENCH FAIL" and first else ", ".join(filter(None, [reason, first]))
            print(f"[{len(results):>3}/{len(jobs)}] {test:<10} {seed:>4} {start:<6} {verdict} {seconds:6.1f} s  {detail}".rstrip(),
                  flush=True)
    wall = time.monotonic() - started

    # Record every run
    order = {name: index for index, name in enumerate(runs)}
    results.sort(key=lambda entry: (order[entry[0]], entry[1], STARTS.index(entry[2])))
    with open(out / "results.csv", "w") as table:
        table.write("test,seed,start,result,seconds,reason,first_mismatch\n")
        for test, seed, start, reason, first, seconds in results:
            quoted = first.replace('"', '""')
            table.write(f'{test},{seed},{start},{"FAIL" if reason else "PASS"},{seconds:.2f},{reason},"{quoted}"\n')

    # Summarize per run and start, then overall
    failures = [entry for entry in results if entry[3]]
    print(f"\n{'test':<10} {'start':<6} {'seeds':>5} {'passed':>6} {'failed':>6}")
    for name in runs:
        for start in STARTS:
            mine = [entry for entry in results if entry[0] == name and entry[2] == start]
            failed = sum(1 for entry in mine if entry[3])
            print(f"{name:<10} {start:<6} {len(mine):>5} {len(mine) - failed:>6} {failed:>6}")
    for test, seed, start, reason, first, seconds in failures:
        print(f"  {test} seed {seed} {start}: {reason}" + (f", {first}" if first else "")
              + f" ({logs}/{test}_{seed}_{start}.log)")
    print(f"gatesim: {len(results)} runs, {len(results) - len(failures)} passed, {len(failures)} failed, "
          f"{wall:.0f} s of runs with {args.jobs} jobs, {time.monotonic() - begun:.0f} s in all")
    if len(results) != len(jobs):
        fail(f"{len(jobs) - len(results)} runs gave no result")
    if failures:
        print("gatesim: FAIL")
        sys.exit(1)
    print("gatesim: PASS")


if __name__ == "__main__":
    main()
