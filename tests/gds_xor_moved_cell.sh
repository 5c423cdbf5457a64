#!/bin/bash
# GDS XOR on a moved cell

set -euo pipefail
gds=${1:-build/hyp_partition/final.gds}
top=${2:-hyp_partition}
work=${3:-}
klayout=${KLAYOUT:-klayout -zz}
script=$(cd "$(dirname "$0")/.." && pwd)/scripts/gds_xor.py

# Keep the copy out of the build tree
if [ -z "$work" ]; then
  work=$(mktemp -d)
  trap 'rm -rf "$work"' EXIT
fi
mkdir -p "$work"
moved=$work/moved_cell.gds
if [ ! -f "$gds" ]; then
  echo "FAIL  no GDS $gds"
  exit 1
fi

# Move the lowest standard cell with a gate by one site
# The reader keeps each placement as a single instance, so the move changes
# exactly one cell and leaves every wire where it was.
cat > "$work/move_cell.py" <<'EOF'
import sys

import pya

layout = pya.Layout()
layout.read(gds)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"FAIL  no cell {top} in {gds}")
    sys.exit(1)
gate = layout.find_layer(5, 0)
candidates = [instance for instance in top_cell.each_inst()
              if instance.cell.name.startswith("sg13g2_") and not instance.is_regular_array()
              and gate is not None and not instance.cell.bbox(gate).empty()]
if not candidates:
    print(f"FAIL  no standard cell with a gate in {top}")
    sys.exit(1)
instance = min(candidates, key=lambda item: (item.trans.disp.y, item.trans.disp.x))
before = instance.dcplx_trans.disp
instance.transform(pya.DTrans(0.48, 0.0))
print(f"Moved {instance.cell.name} from {before} to {instance.dcplx_trans.disp}")
layout.write(output)
EOF
echo "Moving one standard cell of $top in a copy of $gds"
$klayout -r "$work/move_cell.py" -rd gds="$gds" -rd top="$top" -rd output="$moved"
if [ ! -f "$moved" ] || cmp -s "$gds" "$moved"; then
  echo "FAIL  no moved copy written"
  exit 1
fi

passed=0
failed=0

# Expect a pass on the same file twice
echo "Comparing $gds with itself"
if $klayout -r "$script" -rd reference="$gds" -rd changed="$gds" -rd top="$top" -rd threads=4 \
    -rd report="$work/same.rpt" > "$work/same.log" 2>&1 \
    && [ "$(tail -1 "$work/same.rpt")" = "GDS XOR: PASS" ]; then
  echo "PASS  same file gives GDS XOR: PASS"
  passed=$((passed + 1))
else
  echo "FAIL  same file did not pass"
  tail -5 "$work/same.log"
  failed=$((failed + 1))
fi

# Expect a failure on the gate layer with the moved cell
echo "Comparing $gds with the moved copy"
if $klayout -r "$script" -rd reference="$gds" -rd changed="$moved" -rd top="$top" -rd threads=4 \
    -rd report="$work/moved.rpt" > "$work/moved.log" 2>&1; then
  echo "FAIL  the check passed a moved cell"
  failed=$((failed + 1))
elif tail -1 "$work/moved.rpt" | grep -q "^GDS XOR: FAIL (.*base layers\? differs\?: .*GatPoly.drawing 5/0"; then
  echo "PASS  moved cell gives $(tail -1 "$work/moved.rpt")"
  grep "^base" "$work/moved.rpt" | awk '$8 != 0'
  passed=$((passed + 1))
else
  echo "FAIL  the check failed, but not on the gate layer"
  tail -5 "$work/moved.log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
