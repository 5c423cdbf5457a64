#!/bin/bash
# Testbench at other lane counts
#
# Usage: scripts/bench_lanes.sh [RTL_FOLDER]
# Each count in LANES_LIST gets a copy of the RTL folder (rtl/ unless given)
# with LANES changed in ppmd_pkg.sv, and the seed regression runs the bench on
# it. Every count is run, and the script fails if any run failed.
set -uo pipefail
cd "$(dirname "$0")/.."
source=${1:-rtl}
lanes_list=${LANES_LIST:-2 5}
tests=${LANES_TESTS:-}
seeds=${LANES_SEEDS:-1}
jobs=${LANES_JOBS:-4}
out=${LANES_OUT:-build/bench_lanes}
package=$source/ppmd_pkg.sv

if [ ! -f "$package" ]; then
  echo "bench_lanes: FAIL, no $package"
  exit 1
fi
if [ "$(grep -cE '^\s*localparam int LANES = [0-9]+;' "$package")" != 1 ]; then
  echo "bench_lanes: FAIL, no single LANES setting in $package"
  exit 1
fi

failed=""
for lanes in $lanes_list; do
  # Copy the RTL and set the lane count
  copy=$out/rtl_lanes_$lanes
  rm -rf "$copy"
  mkdir -p "$copy"
  cp "$source"/*.sv "$copy"/
  sed -i -E "s/^(\s*localparam int LANES = )[0-9]+;/\1$lanes;/" "$copy/ppmd_pkg.sv"
  echo "bench_lanes: $source with $(grep -E '^\s*localparam int LANES = ' "$copy/ppmd_pkg.sv" | sed 's/^ *//')"

  # Run the bench on the copy
  started=$(date +%s)
  python3 scripts/regress.py --rtl "$copy" --tb tb --out "$out/lanes_$lanes" --jobs "$jobs" \
    --tests "$tests" --seeds "$seeds"
  result=$?
  echo "bench_lanes: $lanes lanes exit $result after $(( $(date +%s) - started )) s"
  if [ $result -ne 0 ]; then
    failed="$failed $lanes"
  fi
done

if [ -n "$failed" ]; then
  echo "bench_lanes: FAIL at LANES$failed"
  exit 1
fi
echo "bench_lanes: PASS at LANES $lanes_list"
