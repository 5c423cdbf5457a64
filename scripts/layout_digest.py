#!/usr/bin/env python3
# Layout digests of the final DEF and GDS
#
# Usage: scripts/layout_digest.py [--check FILE] LEVEL ...
# Prints, for each level, the SHA-256 of build/LEVEL/final.def and a digest
# of build/LEVEL/final.gds that ignores the file's dates and the order of
# elements inside a structure. The fill is written in no fixed order, so two
# writes of the same layout differ byte for byte but not in this digest.
# With --check, every digest must equal the one that FILE gives for it.
import argparse
import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
STRNAME = 0x0606
ENDSTR = 0x0700
ENDLIB = 0x0400
ENDEL = 0x1100
ELEMENTS = {0x0800, 0x0900, 0x0A00, 0x0B00, 0x0C00, 0x2D00, 0x2E00}


def file_digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def gds_digest(path):
    data = open(path, "rb").read()
    library = hashlib.sha256()
    structure = None
    element = None
    offset = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"layout_digest: {path}: truncated record at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            sys.exit(f"layout_digest: {path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        offset += length

        # Clear the dates of the library and structure headers
        if kind in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(length - 4)

        if kind in ELEMENTS:
            if structure is None or element is not None:
                sys.exit(f"layout_digest: {path}: element out of place at byte {offset - length}")
            element = hashlib.sha256(record)
        elif element is not None:
            element.update(record)
            if kind == ENDEL:
                structure["elements"].append(element.digest())
                element = None
        elif kind == BGNSTR:
            structure = {"head": hashlib.sha256(record), "elements": []}
        elif structure is not None:
            if kind == ENDSTR:
                # Take the elements in sorted order
                for item in sorted(structure["elements"]):
                    structure["head"].update(item)
                library.update(structure["head"].digest())
                structure = None
            else:
                structure["head"].update(record)
        else:
            library.update(record)
        if kind == ENDLIB:
            ended = True
            break
    if not ended or structure is not None or element is not None:
        sys.exit(f"layout_digest: {path}: the library does not end")
    return library.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("--check")
parser.add_argument("levels", nargs="+")
args = parser.parse_args()

lines = []
for level in args.levels:
    def_path = f"build/{level}/final.def"
    gds_path = f"build/{level}/final.gds"
    for name, path, value in ((f"{level} def", def_path, None), (f"{level} gds", gds_path, None)):
        try:
            value = file_digest(path) if path.endswith(".def") else gds_digest(path)
        except OSError as error:
            sys.exit(f"layout_digest: {error}")
        lines.append((name, value))
        print(f"layout_digest: {name} {value}", flush=True)

if args.check:
    reference = {}
    for number, line in enumerate(open(args.check), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 3:
            sys.exit(f"layout_digest: {args.check}:{number}: three fields expected")
        reference[f"{words[0]} {words[1]}"] = words[2]
    failed = 0
    for name, value in lines:
        if name not in reference:
            print(f"layout_digest: {name} is not in {args.check}")
            failed += 1
        elif reference[name] != value:
            print(f"layout_digest: {name} differs from {args.check}")
            failed += 1
    if failed:
        sys.exit(f"layout_digest: FAIL, {failed} of {len(lines)} digests")
    print(f"layout_digest: PASS, {len(lines)} digests equal {args.check}")
