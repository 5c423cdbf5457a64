#!/bin/bash
# Floorplan check on spares that a change wires in

set -euo pipefail
layout=${1:-build/eco2/build/ppmd_chip/final.def}
settings=${2:-eco/eco2.tcl}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# Expect the check to fail with the log matching a pattern
expect_failure() {
  local title=$1 pattern=$2
  shift 2
  echo "Running the check $title"
  if python3 scripts/check_floorplan.py --level ppmd_chip --def "$layout" "$@" > "$work/log"; then
    echo "FAIL  the check passed $title"
    failed=$((failed + 1))
  elif grep -q "$pattern" "$work/log"; then
    grep "FAIL" "$work/log" | head -3
    passed=$((passed + 1))
  else
    echo "FAIL  the check failed $title, but not on: $pattern"
    grep "FAIL" "$work/log" | head -5
    failed=$((failed + 1))
  fi
}

# Leave out the change's list of used spares
expect_failure "without the list of used spares" "FAIL  no spare connects to a functional net"

# List one more spare, which is still tied and drives nothing
awk '/^set eco_spares \{/ {print; print "  spare_bist_c5r0_xor2_1_0 {"; print "    A tied"; print "  }"; next} {print}' \
  "$settings" > "$work/settings.tcl"
expect_failure "with a tied spare listed as used" "FAIL  every input of a used spare is on a design net" \
  --used-spares "$work/settings.tcl"

# List a cell that is not a spare
awk '/^set eco_spares \{/ {print; print "  u_core.u_registers._0590_ {"; print "    B1 none"; print "  }"; next} {print}' \
  "$settings" > "$work/settings.tcl"
expect_failure "with a design cell listed as a spare" "FAIL  every used spare of the change's list is a spare" \
  --used-spares "$work/settings.tcl"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
