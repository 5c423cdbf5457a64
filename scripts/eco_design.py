#!/usr/bin/env python3
# Design file of an ECO's patched copy
#
# Writes the design description of a level with its RTL and bench files
# taken from the ECO's patched copies, so that the sign-off command builds
# and tests the patched design.
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--design", required=True, help="released design file")
parser.add_argument("--copy", required=True, help="folder that holds the patched rtl/ and tb/")
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.load(open(args.design))


def moved(path):
    for folder in ("rtl/", "tb/"):
        if path.startswith(folder):
            new = os.path.join(args.copy, path)
            if not os.path.exists(new):
                sys.exit(f"eco_design: {new} is missing")
            return new
    return path


# Point every RTL, bench and model path at the copy
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path + "/").rstrip("/") for path in design["bench"]["inc"]]
if "model" in design:
    design["model"] = moved(design["model"])
with open(args.out, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
print(f"eco_design: wrote {args.out} with {len(design['files'])} RTL files from {args.copy}")
