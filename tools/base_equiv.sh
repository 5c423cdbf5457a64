#!/bin/bash
# Equivalence of the RTL with a base commit

set -euo pipefail

usage="usage: base_equiv.sh --level L --base COMMIT --out DIR --clocks 'C..' --libs 'LIB..'
       [--pad-libs 'LIB..'] [--blackboxes 'M..'] [--golden-x free|dont_care]"
blackboxes=""
pad_libs=""
golden_x=free
while [ $# -gt 0 ]; do
    case $1 in
        --level) level=$2 ;;
        --base) base=$2 ;;
        --out) out=$2 ;;
        --clocks) clocks=$2 ;;
        --libs) libs=$2 ;;
        --pad-libs) pad_libs=$2 ;;
        --blackboxes) blackboxes=$2 ;;
        --golden-x) golden_x=$2 ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
    shift 2
done
for name in level base out clocks libs; do
    if [ -z "${!name:-}" ]; then
        echo "base_equiv: --$name is missing" >&2
        echo "$usage" >&2
        exit 2
    fi
done
threads=${THREADS:-4}
design_files() {
    python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))'
}

# Take the base commit's RTL and file list
rm -rf "$out"
mkdir -p "$out/base"
git archive "$base" rtl designs | tar -x -C "$out/base"
base_files=$(git show "$base:designs/$level.json" | design_files)
base_paths=""
for file in $base_files; do base_paths="$base_paths $out/base/$file"; done
files=$(design_files < "designs/$level.json")
echo "base_equiv: $level of the working tree against $base"
grep -h "localparam int LANES" rtl/ppmd_pkg.sv "$out/base/rtl/ppmd_pkg.sv" | sed 's/^ */base_equiv: /'

# Synthesize the working tree's RTL
# The stages and hints of this run guide both proofs.
echo "base_equiv: synthesizing"
start=$(date +%s)
gatesyn tools/synth.tcl threads "$threads" top "$level" out "$out/synth" sdc "constraints/${level}_func.sdc" \
    files "$files" blackboxes "$blackboxes" macro_libs "" macro_lefs "" \
    > "$out/synth.log" 2>&1 || { tail -20 "$out/synth.log"; exit 2; }
echo "base_equiv: synthesized in $(( $(date +%s) - start )) s"
if [ ! -f "$out/synth/netlist.v" ]; then
    echo "base_equiv: synthesis wrote no netlist" >&2
    exit 2
fi

# Take the black boxes out of the hint stages
# Without a timing view of a box, synthesis writes its ports into every
# stage, and equiv.sh adds them again, so the checker would drop the ladder
# for a module defined twice.
for box in $blackboxes; do
    python3 - "$box" "$out"/synth/hints/*.v <<'EOF'
import re, sys
box, stages = sys.argv[1], sys.argv[2:]
for stage in stages:
    text = open(stage).read()
    text, count = re.subn(rf"^\(\* blackbox \*\)\nmodule {box}\(.*?^endmodule\n", "", text, flags=re.M | re.S)
    if count > 1:
        sys.exit(f"base_equiv: {count} definitions of {box} in {stage}")
    open(stage, "w").write(text)
EOF
done

# Prove the netlist against the base RTL, then against the working tree's
# Each proof must pass, so the two RTLs are equal through the netlist.
status=0
for golden in base tree; do
    if [ "$golden" = base ]; then sources=$base_paths; else sources=$files; fi
    result=0
    tools/equiv.sh --top "$level" --netlist "$out/synth/netlist.v" --hints "$out/synth/hints" \
        --out "$out/against_$golden" --files "$sources" --clocks "$clocks" --blackboxes "$blackboxes" \
        --libs "$libs" --pad-libs "$pad_libs" --golden-x "$golden_x" || result=$?
    echo "base_equiv: netlist against the $golden RTL, exit $result"
    if [ $result -ne 0 ]; then status=1; fi
done
if [ $status -eq 0 ]; then
    echo "base_equiv: $level equals $base"
else
    echo "base_equiv: $level NOT proved equal to $base"
fi
exit $status
