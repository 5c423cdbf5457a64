#!/bin/bash
# Bench runs with probes inside the chip
#
# Usage: scripts/bench_probes.sh [FILE.sv ...]
# SEED, PROBES_TESTS, PROBES_JOBS and PROBES_OUT set the seed, the runs, the
# build jobs and the output folder.
# The sign-off bench may not reach inside the design, so these runs build it
# again with tb/ppmd_tb_probes.sv: a stuck SRAM cell for each BIST engine,
# the clk_en level at each partition's root gate, and the reset levels, event
# FIFO entries and synchronizer jitter of the clock-domain crossings. A file
# given here replaces the RTL file of the same name, so that the runs can be
# seen to fail.
set -euo pipefail
cd "$(dirname "$0")/.."
out=${PROBES_OUT:-build/bench_probes}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
seed=${SEED:-1}
tests=${PROBES_TESTS:-bist idle resets}
jobs=${PROBES_JOBS:-4}

# List the RTL and the bench in the design file's order, with any replacements
rm -rf $out
mkdir -p $out
python3 - "$@" > $out/files.f <<'PY'
import json, os, sys
replace = {os.path.basename(path): os.path.abspath(path) for path in sys.argv[1:]}
design = json.load(open("designs/ppmd_chip.json"))
for path in design["files"]:
    print(replace.pop(os.path.basename(path), path))
if replace:
    sys.exit("no RTL file to replace: " + " ".join(replace))
for path in design["bench"]["files"]:
    if path.endswith("ppmd_tb.sv"):
        print("tb/ppmd_tb_probes.sv")
    print(path)
PY
for path in "$@"; do echo "bench_probes: using $path"; done

# Build as the sign-off builds the bench, with the kit's functional models
echo "bench_probes: building"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-ASSIGNIN -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique -j $jobs --Mdir $out/obj --top-module ppmd_tb -o bench -Itb -Irtl \
  $kit/sg13g2_io/verilog/sg13g2_io.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  -f $out/files.f > $out/build.log 2>&1 || {
  tail -20 $out/build.log
  echo "bench_probes: FAIL (build, see $out/build.log)"
  exit 1
}

# Run each probed test
failed=0
for test in $tests; do
  log=$out/$test.log
  $out/obj/bench +test=$test +seed=$seed +probes +cdc_jitter +period_ns=6.45 > $log 2>&1 || true
  grep -h "MISMATCH" $log | head -5 || true
  if grep -q "^BENCH PASS" $log && ! grep -q "BENCH FAIL" $log; then
    echo "bench_probes: $test passed"
  else
    echo "bench_probes: $test FAILED, see $log"
    failed=1
  fi
done
if [ $failed -ne 0 ]; then
  echo "bench_probes: FAIL"
  exit 1
fi
echo "bench_probes: PASS"
