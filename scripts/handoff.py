#!/usr/bin/env python3
# Hand-off collection and manifest

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

# Comment style of each text view, by file ending
COMMENTS = {
    ".lib": ("/* ", " */"),
    ".lef": ("# ", ""),
    ".sdc": ("# ", ""),
    ".v": ("// ", ""),
    ".spef": ("// ", ""),
}

# Kind of each view, by file ending
KINDS = {
    ".gds": "GDS",
    ".lef": "LEF",
    ".lib": "Liberty",
    ".v": "netlist",
    ".spef": "SPEF",
    ".sdc": "SDC",
}

HEADER_MARK = "hand-off:"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    # Leave the index alone, so that collecting never touches the checkout
    result = subprocess.run(["git", "--no-optional-locks", *words], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff: git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


def checkout_state():
    commit = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain", "--untracked-files=no")
    state = {"commit": commit, "uncommitted_changes": bool(changes.strip())}
    if state["uncommitted_changes"]:
        state["diff_sha256"] = hashlib.sha256(git("diff", "HEAD").encode()).hexdigest()
    return state


def header_lines(record):
    changes = "with uncommitted changes" if record["uncommitted_changes"] else "clean tree"
    return [
        f"{HEADER_MARK} {record['level']} {record['kind']} {record['file']}",
        f"commit {record['commit']} ({changes})",
        f"run: make {record['target']}, stage {record['stage']}, from {record['source']}",
    ]


def collect(args):
    ending = os.path.splitext(args.dest)[1]
    if ending not in KINDS:
        sys.exit(f"handoff: no view kind for {args.dest}")
    if not os.path.isfile(args.source):
        sys.exit(f"handoff: {args.source} is missing")

    record = {
        "file": os.path.basename(args.dest),
        "level": args.level,
        "kind": KINDS[ending],
        "source": args.source,
        "target": args.target,
        "stage": args.stage,
    }
    record.update(checkout_state())

    # Copy the view, with the header in front where the format has comments
    os.makedirs(os.path.dirname(args.dest), exist_ok=True)
    partial = args.dest + ".partial"
    if ending in COMMENTS:
        opening, closing = COMMENTS[ending]
        with open(partial, "w") as output:
            for line in header_lines(record):
                output.write(f"{opening}{line}{closing}\n")
            with open(args.source) as source:
                shutil.copyfileobj(source, output, 1 << 20)
    else:
        shutil.copyfile(args.source, partial)
    os.replace(partial, args.dest)

    record["sha256"] = sha256(args.dest)
    record["bytes"] = os.path.getsize(args.dest)
    os.makedirs(os.path.dirname(args.record), exist_ok=True)
    with open(args.record, "w") as output:
        json.dump(record, output, indent=2)
    state = "with uncommitted changes" if record["uncommitted_changes"] else "clean"
    print(f"handoff: {args.dest} from {args.source} ({args.target}, {record['commit'][:12]}, {state})")


def write_manifest(args):
    files = []
    for name in args.files:
        path = os.path.join(args.records, name + ".json")
        if not os.path.isfile(path):
            sys.exit(f"handoff: no record of {name} in {args.records}")
        with open(path) as stream:
            files.append(json.load(stream))
    manifest = {"level": args.level, "files": files}
    with open(os.path.join(args.dir, "manifest.json"), "w") as output:
        json.dump(manifest, output, indent=2)
        output.write("\n")
    print(f"handoff: manifest of {args.level} lists {len(files)} files")


def read_header(path, ending):
    opening, closing = COMMENTS[ending]
    with open(path, errors="replace") as stream:
        lines = [stream.readline().rstrip("\n") for _ in range(3)]
    return [line[len(opening):len(line) - len(closing)] for line in lines
            if line.startswith(opening) and line.endswith(closing)]


def check(args):
    failures = []
    manifest_path = os.path.join(args.dir, "manifest.json")
    if not os.path.isfile(manifest_path):
        print(f"FAIL  {manifest_path} is missing")
        return 1
    with open(manifest_path) as stream:
        manifest = json.load(stream)
    listed = {entry["file"]: entry for entry in manifest["files"]}
    print(f"handoff check: {args.dir}, {len(listed)} files listed")

    # Every expected view is listed, and nothing else lies in the folder
    for name in args.expect:
        if name not in listed:
            failures.append(f"{name} is not in the manifest")
    present = set(os.listdir(args.dir)) - {"manifest.json"}
    for name in sorted(present - set(listed)):
        failures.append(f"{name} lies in the folder but not in the manifest")

    # Each listed file has its run, commit and content
    for name, entry in sorted(listed.items()):
        path = os.path.join(args.dir, name)
        for key in ("target", "stage", "commit", "uncommitted_changes", "sha256"):
            if key not in entry:
                failures.append(f"{name} has no {key} in the manifest")
        if not os.path.isfile(path):
            failures.append(f"{name} is listed but missing")
            continue
        if sha256(path) != entry.get("sha256"):
            failures.append(f"{name} does not match its sha256")
            continue
        ending = os.path.splitext(name)[1]
        if ending in COMMENTS:
            header = read_header(path, ending)
            if len(header) < 2 or entry.get("commit", "") not in header[1]:
                failures.append(f"{name} has no header with commit {entry.get('commit')}")
                continue
        print(f"  ok  {name}  {entry['kind']}  make {entry['target']}  {entry['commit'][:12]}"
              f"{'+' if entry['uncommitted_changes'] else ''}")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"handoff check: FAIL, {len(failures)} faults")
        return 1
    print("handoff check: PASS")
    return 0


def interpolate(points, values, x):
    if x <= points[0]:
        return values[0]
    for left, right, low, high in zip(points, points[1:], values, values[1:]):
        if x <= right:
            return low + (high - low) * (x - left) / (right - left)
    return values[-1]


def latency(args):
    for path in args.libs:
        text = open(path).read()
        templates = {name: [float(value) for value in index.split(",")]
                     for name, index in re.findall(r'lu_table_template\((\w+)\)\s*{[^}]*?index_1\("([^"]*)"\)', text)}
        found = []
        pins = list(re.finditer(r'pin\("([^"]+)"\)', text))
        for pin, following in zip(pins, pins[1:] + [None]):
            block = text[pin.end():following.start() if following else len(text)]
            for side, template, values in re.findall(
                    r'timing_type : (min|max)_clock_tree_path;\s*cell_rise\((\w+)\)\s*{\s*values\("([^"]*)"\)', block):
                found.append((pin.group(1), side, template, values))
        if not found:
            sys.exit(f"handoff: {path} has no clock tree path")
        for pin, side, template, values in found:
            numbers = [float(value) for value in values.split(",")]
            delay = interpolate(templates[template], numbers, args.slew)
            print(f"{os.path.basename(path)}  {pin}  {side}  {delay:.3f} ns at {args.slew} ns input slew")


def main():
    parser = argparse.ArgumentParser(description="Collect hand-off views and check their manifest")
    commands = parser.add_subparsers(dest="command", required=True)

    collect_parser = commands.add_parser("collect")
    collect_parser.add_argument("--source", required=True)
    collect_parser.add_argument("--dest", required=True)
    collect_parser.add_argument("--record", required=True)
    collect_parser.add_argument("--level", required=True)
    collect_parser.add_argument("--target", required=True)
    collect_parser.add_argument("--stage", required=True)

    manifest_parser = commands.add_parser("manifest")
    manifest_parser.add_argument("--dir", required=True)
    manifest_parser.add_argument("--records", required=True)
    manifest_parser.add_argument("--level", required=True)
    manifest_parser.add_argument("files", nargs="+")

    check_parser = commands.add_parser("check")
    check_parser.add_argument("dir")
    check_parser.add_argument("--expect", nargs="*", default=[])

    latency_parser = commands.add_parser("latency")
    latency_parser.add_argument("libs", nargs="+")
    latency_parser.add_argument("--slew", type=float, default=0.0)

    args = parser.parse_args()
    if args.command == "collect":
        collect(args)
    elif args.command == "manifest":
        write_manifest(args)
    elif args.command == "latency":
        latency(args)
    else:
        sys.exit(check(args))


if __name__ == "__main__":
    main()
