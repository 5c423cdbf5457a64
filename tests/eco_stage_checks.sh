#!/bin/bash
# ECO stage checks on bad inputs

set -euo pipefail
eco_build=${1:-build/eco2/build/ppmd_chip}
settings=${2:-eco/eco2.tcl}
pnr=$(make -s --no-print-directory -f tools/tools.mk --eval 'print-pnr: ; @echo $(PNR)' print-pnr THREADS=2)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# Expect a run to fail with its log matching a pattern
expect_failure() {
  local title=$1 pattern=$2
  shift 2
  echo "Running $title"
  if "$@" > "$work/log" 2>&1; then
    echo "FAIL  $title passed"
    failed=$((failed + 1))
  elif grep -q "$pattern" "$work/log"; then
    grep -m 1 "$pattern" "$work/log"
    passed=$((passed + 1))
  else
    echo "FAIL  $title failed, but not on: $pattern"
    tail -5 "$work/log"
    failed=$((failed + 1))
  fi
}

# Run the stage again on its own result, whose spares are in use
expect_failure "the stage on a layout whose spares are used" "is not on a tie, so the spare is in use" \
  env LEVEL=ppmd_chip BUILD_DIR="$work/stage" ECO_SETTINGS="$settings" ECO_START="$eco_build/final.odb" \
  $pnr eco/metal_eco.tcl

# Take the wire of one new net away, and give the router's report one violation
cat > "$work/route.tcl" <<TCL
source flow/load.tcl
read_libraries
read_db $eco_build/final.odb
source eco/route_check.tcl
set block [ord::get_db_block]
odb::dbWire_destroy [[\$block findNet eco2_guard_slots_1] getWire]
set report [open $work/drc.rpt w]
puts \$report "  violation type: Short"
close \$report
lassign [route_problems \$block $work/drc.rpt] violations unrouted
puts "route check: \$violations violations, unrouted [join \$unrouted]"
if {\$violations > 0 || [llength \$unrouted] > 0} {
  error "routes not clean"
}
TCL
expect_failure "the route check on a layout with an open net and a violation" \
  "route check: 1 violations, unrouted eco2_guard_slots_1" \
  env LEVEL=ppmd_chip BUILD_DIR="$work/route" $pnr "$work/route.tcl"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
