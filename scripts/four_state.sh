#!/bin/bash
# Four-state reset check
#
# Usage: scripts/four_state.sh [FILE.sv ...]
# A file given here replaces the RTL file of the same name, so that the check can be seen to fail
# on a copy of a module with a reset taken out.
set -euo pipefail
cd "$(dirname "$0")/.."

# Take the simulator command from the tool include
sim=$(make -s --no-print-directory -f tools/tools.mk --eval 'print-sim: ; @echo $(SIM)' print-sim)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# List the chip RTL in the design file's order, with any replacements
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
python3 - "$@" > "$work/rtl.f" <<'PY'
import json, os, sys
replace = {os.path.basename(path): os.path.abspath(path) for path in sys.argv[1:]}
for path in json.load(open("designs/ppmd_chip.json"))["files"]:
    print(replace.pop(os.path.basename(path), path))
if replace:
    sys.exit("no RTL file to replace: " + " ".join(replace))
PY
cp "$work/rtl.f" "$work/files.f"
cat >> "$work/files.f" <<LIST
$kit/sg13g2_io/verilog/sg13g2_io.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
tests/cases/ppmd_four_state_tb.sv
LIST
for path in "$@"; do echo "four_state: using $path"; done

# List the registers behind every clock gate
python3 scripts/four_state_registers.py --rtl "$work/rtl.f" --work "$work" || {
    echo "four_state: FAIL (register list)"
    exit 1
}

# Run from an all-unknown start
echo "four_state: simulating ppmd_chip in four states"
status=0
$sim -f "$work/files.f" -Irtl -I"$work" --top ppmd_four_state_tb > "$work/sim.log" 2>&1 || status=$?
grep -v "warning:" "$work/sim.log" || true
if [ $status -ne 0 ] || ! grep -q "^FOUR-STATE PASS" "$work/sim.log"; then
    echo "four_state: FAIL (simulator exit $status)"
    exit 1
fi
echo "four_state: PASS"
