#!/bin/sh
# Scan shift simulation on a small netlist

set -u
cd "$(dirname "$0")/../.."
out=build/scan/tests
mkdir -p $out
failed=0

# Run one case and compare its exit status with the expected one
check() {
  name=$1
  expected=$2
  netlist=$3
  echo "case $name: expect $expected"
  python3 scripts/scan_shift.py --netlist $netlist --chains 2 --out $out/$name > $out/$name.log 2>&1
  status=$?
  grep -E "chain [0-9]|^ +[0-9]+ |FAIL|SCAN SHIFT" $out/$name.log | sed 's/^/  /'
  result=pass
  if [ $status -ne 0 ]; then
    result=fail
  fi
  if [ $result = "$expected" ]; then
    echo "case $name: ok"
  else
    echo "case $name: WRONG, exit $status"
    failed=1
  fi
}

check intact pass tests/cases/scan/mini_block.v

# Cut chain 0 after its second flop
sed 's/\.SCD(q1)/.SCD(data_in)/' tests/cases/scan/mini_block.v > $out/mini_cut.v
check cut fail $out/mini_cut.v

# Swap the two scan inputs
sed 's/scan_in\[0\]/scan_in[9]/; s/scan_in\[1\]/scan_in[0]/; s/scan_in\[9\]/scan_in[1]/' \
  tests/cases/scan/mini_block.v > $out/mini_swapped.v
check swapped fail $out/mini_swapped.v

# Hold one flop out of shift, which the trace cannot see
sed '/count\[1\]/,/SCE/s/\.SCE(scan_en)/.SCE(1'"'"'b0)/' tests/cases/scan/mini_block.v > $out/mini_no_shift.v
check no_shift fail $out/mini_no_shift.v

if [ $failed -ne 0 ]; then
  echo "scan tests: FAIL"
  exit 1
fi
echo "scan tests: pass"
