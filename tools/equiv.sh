#!/bin/bash
# Equivalence of a netlist with the RTL

set -euo pipefail

usage="usage: equiv.sh --top T --netlist N --hints DIR --out DIR --files 'RTL..' --clocks 'C..'
       [--blackboxes 'M..'] --libs 'LIB..' [--pad-libs 'LIB..'] [--golden-x free|dont_care]"
blackboxes=""
pad_libs=""
golden_x=free
while [ $# -gt 0 ]; do
    case $1 in
        --top) top=$2 ;;
        --netlist) netlist=$2 ;;
        --hints) hints=$2 ;;
        --out) out=$2 ;;
        --files) files=$2 ;;
        --clocks) clocks=$2 ;;
        --blackboxes) blackboxes=$2 ;;
        --libs) libs=$2 ;;
        --pad-libs) pad_libs=$2 ;;
        --golden-x) golden_x=$2 ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
    shift 2
done
for name in top netlist hints out files clocks libs; do
    if [ -z "${!name:-}" ]; then
        echo "equiv: --$name is missing" >&2
        echo "$usage" >&2
        exit 2
    fi
done
threads=${THREADS:-4}
budget=${EQUIV_BUDGET_S:-300}
memory=${EQUIV_MEMORY_GB:-8}

# Check the inputs
for file in $netlist $files $libs $pad_libs $hints/hints.lec $hints/ladder.txt; do
    if [ ! -f "$file" ]; then
        echo "equiv: missing $file" >&2
        exit 2
    fi
done
if ls "$hints" | grep -q '\.gz$'; then
    echo "equiv: $hints holds packed stages, which the checker of this version does not read" >&2
    exit 2
fi

# Work in the real folder, with every input one folder below it
# The checker refuses paths through a symbolic link (build is one) and inputs
# in its working folder. The stamp that make keeps here stays.
mkdir -p "$out"
out=$(realpath "$out")
find "$out" -mindepth 1 -maxdepth 1 ! -name inputs.sha -exec rm -rf {} +
mkdir -p "$out/in" "$out/src"
echo "equiv: $top, $netlist against the RTL in $out"

# Copy the inputs, since the flow may rebuild them during the proof
cp "$netlist" "$out/in/netlist_as_built.v"
cp -r "$hints" "$out/in/stages"
sources=""
for file in $files; do
    mkdir -p "$out/src/$(dirname "$file")"
    cp "$file" "$out/src/$file"
    sources="$sources $out/src/$file"
done

# Write the reference without the scan outputs
echo "equiv: writing the reference"
lib_options=""
for lib in $libs $pad_libs; do lib_options="$lib_options --lib $lib"; done
box_options=""
for box in $blackboxes; do box_options="$box_options --blackbox $box"; done
gatesyn ref --top "$top" $lib_options $box_options --remove-port scan_out \
    --threads "$threads" --findings "$out/ref_findings.txt" -o "$out/in/ref.v" $sources \
    > "$out/ref.log" 2>&1 || { tail -20 "$out/ref.log"; exit 2; }
grep "^\(x\|undriven\|full_case\|parallel_case\|latch\|z\) " "$out/ref_findings.txt" \
    | sed 's/^/equiv: reference finding: /' || true

# Model the pads as the logic that their library gives
# The checker takes a pad cell for a box, which would cut every clock and
# constant at the pad ring. Three-state and supply pads stay boxes, so the
# pins of tdo's pad are compared as they are.
design_inputs="'in/ref.v.boxes'"
if [ -n "$pad_libs" ]; then
    echo "equiv: writing the pad models"
    gatesyn models $(for lib in $pad_libs; do printf -- "--lib %s " "$lib"; done) \
        -o "$out/pad_models.v" > "$out/models.log" 2>&1 || { tail -20 "$out/models.log"; exit 2; }
    python3 - "$out/pad_models.v" "$out/in/pads.v" <<'EOF'
import re, sys
source, target = sys.argv[1:]
modules = re.findall(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", open(source).read(), re.M | re.S)
if not modules:
    sys.exit(f"equiv: no pad model in {source}")
with open(target, "w") as models:
    for name, ports, body in modules:
        if "'bz" in body or not ports.strip():
            declarations = "".join(line + "\n" for line in body.splitlines() if re.match(r"\s*(input|output)\b", line))
            models.write(f"(* blackbox *)\nmodule {name}({ports});\n{declarations}endmodule\n")
        else:
            models.write(f"module {name}({ports});{body}endmodule\n")
EOF
    design_inputs="$design_inputs, 'in/pads.v'"
fi

# Copy the netlist with scan_out turned into an inner wire
echo "equiv: copying the netlist without scan_out"
python3 - "$out/in/netlist_as_built.v" "$out/in/net.v" "$top" <<'EOF'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
match = re.search(rf"^module\s+{top}\s*\(", text, re.M)
if not match:
    sys.exit(f"equiv: no module {top} in {source}")
start = match.start()
header_end = text.index(");", start)
header = text[start:header_end]
new_header = re.sub(r",\s*scan_out\b", "", header)
if new_header == header:
    sys.exit(f"equiv: no scan_out port in {source}")
body_end = text.index("endmodule", header_end)
body = text[header_end:body_end]
new_body, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", body, flags=re.M)
if count != 1:
    sys.exit(f"equiv: no declaration of scan_out in {source}")
open(target, "w").write(text[:start] + new_header + new_body + text[body_end:])
EOF
rm "$out/in/netlist_as_built.v"

# Give the stages the boxes and pads of the reference
# Each stage names the boxes as the netlist does, but defines none of them,
# and the checker leaves out a ladder whose stages it cannot read.
for stage in "$out"/in/stages/*.v; do
    cat "$out/in/ref.v.boxes" >> "$stage"
    if [ -f "$out/in/pads.v" ]; then cat "$out/in/pads.v" >> "$stage"; fi
done

# Write the job
lib_list=$(for lib in $libs; do printf "'%s', " "$(realpath "$lib")"; done)
clock_list=$(for clock in $clocks; do printf "'%s', " "$clock"; done)
{
    echo "input_paths:"
    echo "  - ['in/ref.v', $design_inputs]"
    echo "  - ['in/net.v', $design_inputs]"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [${lib_list%, }]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [${clock_list%, }]"
    echo "constants: {scan_en: 0, test_mode: 0}"
    # Turn the pulse rule off, so glitches on clocks and resets go unchecked
    # It can't run with several clocks, and with one it finds no partner for
    # registers that feed inferred clock gates (u_scorer.window[3] first).
    echo "control_rule: off"
    sed -n 's/^# the job needs //p' "$out/in/stages/hints.lec"
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
    echo "budget_rss_gb: $memory"
    echo "report_json: 'report.json'"
    echo "log_file: 'equiv.log'"
} > "$out/job.yaml"

# Run the checker under a hard stop past its own budget
# Only exit 0 is a proof. 2 (undecided) and a stop by the time limit fail.
echo "equiv: running the checker (budget $budget s)"
start=$(date +%s)
status=0
(cd "$out" && timeout $((budget + 120)) eqcheck --config job.yaml > run.log 2>&1) || status=$?
seconds=$(( $(date +%s) - start ))
grep -h "Verdict\|Found difference\|diagnosis" "$out/run.log" | cut -c1-400 | tail -8 || true
case $status in
    0) echo "equiv: $top equivalent ($seconds s)" ;;
    1) echo "equiv: $top NOT equivalent ($seconds s)" ;;
    2) echo "equiv: $top undecided ($seconds s)" ;;
    124) echo "equiv: $top stopped after $seconds s" ;;
    *) echo "equiv: $top check failed to run, exit $status ($seconds s)" ;;
esac
exit $status
