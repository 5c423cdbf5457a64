#!/bin/bash
# Idle and full-load power of the chip

set -euo pipefail
cd "$(dirname "$0")/.."
out=${POWER_OUT:-build/power}
top_build=${TOP_BUILD:-build/ppmd_chip}
corners=${POWER_CORNERS:-typ_1p20V_25C slow_1p08V_125C}
openroad=${OPENROAD:-openroad -exit -no_splash -threads 4}
export THREADS=${THREADS:-4}
started=$(date +%s)

fail() {
  echo "FAIL  $*"
  exit 1
}

# Take the partition's final netlist and the top's latest stage
top_stage=
for stage in final route groute cts; do
  if [ -f $top_build/$stage.v ]; then
    top_stage=$stage
    break
  fi
done
[ -n "$top_stage" ] || fail "no netlist of ppmd_chip in $top_build"
[ -f build/hyp_partition/final.v ] || fail "no final netlist of hyp_partition"
echo "power: top from $top_stage, partition from final"

# Copy the inputs first, because the layouts can change during the run
rm -rf $out
mkdir -p $out/inputs
cp $top_build/$top_stage.v $out/inputs/ppmd_chip.v
cp build/hyp_partition/final.v $out/inputs/hyp_partition.v
for corner in $corners; do
  partition_spef=build/hyp_partition/final_$corner.spef
  [ -f $partition_spef ] || fail "missing $partition_spef"
  cp $partition_spef $out/inputs/hyp_partition_$corner.spef

  # The stage's own extraction is the nominal, typical one
  top_spef=$top_build/${top_stage}_$corner.spef
  [ -f $top_spef ] || [ $corner != typ_1p20V_25C ] || top_spef=$top_build/$top_stage.spef
  if [ -f $top_spef ]; then
    cp $top_spef $out/inputs/ppmd_chip_$corner.spef
  else
    echo "power: no parasitics of ppmd_chip at $corner, wire loads are estimated"
  fi
done
(cd $out/inputs && sha256sum *.v) > $out/inputs.sha

# Bench sources from the design file
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
bench_top=$(python3 -c 'import json; print(json.load(open("designs/ppmd_chip.json"))["bench"]["top"])')
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/ppmd_chip.json"))["bench"]["files"]))')
bench_includes=$(python3 -c 'import json; print(" ".join("-I" + path for path in json.load(open("designs/ppmd_chip.json"))["bench"]["inc"]))')
plusargs() {
  python3 -c 'import json, sys
runs = [run for run in json.load(open("designs/ppmd_chip.json"))["bench"]["plusargs"] if "+test=" + sys.argv[1] + " " in run + " "]
print(runs[0] if runs else "")' "$1"
}
sources=(-Irtl $bench_includes rtl/ppmd_pkg.sv $out/inputs/ppmd_chip.v $out/inputs/hyp_partition.v
  $kit/sg13g2_io/verilog/sg13g2_io.v
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $bench_files)

for run in workload idle; do
  arguments=$(plusargs $run)
  [ -n "$arguments" ] || fail "designs/ppmd_chip.json lists no $run run"

  # Run the bench whole to find its window
  echo "power: $run run on the netlists ($arguments)"
  tools/power_sim.sh $out/${run}_bench.log $bench_top - - - - -- "${sources[@]}" $arguments ||
    fail "the $run run did not complete, see $out/${run}_bench.log"
  grep -q "^BENCH PASS" $out/${run}_bench.log || fail "the $run run did not pass on the netlists, see $out/${run}_bench.log"
  window_start=$(awk -v name=${run}_start_ns '$1 == "FIGURE" && $2 == name {print $3}' $out/${run}_bench.log)
  window_end=$(awk -v name=${run}_end_ns '$1 == "FIGURE" && $2 == name {print $3}' $out/${run}_bench.log)
  [ -n "$window_start" ] && [ -n "$window_end" ] || fail "the $run run printed no window"
  from=$(python3 -c "print(round($window_start * 1000))")
  to=$(python3 -c "print(round($window_end * 1000))")
  echo "power: $run window $window_start to $window_end ns"

  # Run it again to write the window's activity
  echo "power: $run activity"
  tools/power_sim.sh $out/${run}_activity.log $bench_top $from $to $out/$run.saif $bench_top.dut -- "${sources[@]}" $arguments ||
    fail "no activity from the $run run, see $out/${run}_activity.log"
  repeat_start=$(awk -v name=${run}_start_ns '$1 == "FIGURE" && $2 == name {print $3}' $out/${run}_activity.log)
  [ "$repeat_start" = "$window_start" ] || fail "the $run window moved from $window_start to ${repeat_start:-nothing} ns"
  grep -q "(DURATION $((to - from)))" $out/$run.saif || fail "$out/$run.saif does not span the window"

  # Move the activity from nets to the pins of each level
  python3 scripts/power_saif.py --saif $out/$run.saif --scope $bench_top/dut \
    --top $out/inputs/ppmd_chip.v --partition $out/inputs/hyp_partition.v --out $out/$run
done

# Report each level at each corner
for corner in $corners; do
  top_spef=$out/inputs/ppmd_chip_$corner.spef
  [ -f $top_spef ] || top_spef=none
  echo "power: ppmd_chip at $corner"
  POWER_LEVEL=ppmd_chip CORNER=$corner NETLIST=$out/inputs/ppmd_chip.v SPEF=$top_spef OUT_DIR=$out/$corner \
    ACTIVITY="workload_top $out/workload/top.saif idle_top $out/idle/top.saif" \
    $openroad -log $out/${corner}_ppmd_chip.log scripts/power_report.tcl > /dev/null ||
    fail "the report of ppmd_chip at $corner stopped, see $out/${corner}_ppmd_chip.log"
  grep -E "^(power:|Annotated)" $out/${corner}_ppmd_chip.log

  activity=
  for run in workload idle; do
    for saif in $out/$run/partition_*.saif; do
      activity="$activity ${run}_$(basename $saif .saif) $saif"
    done
  done
  echo "power: hyp_partition at $corner"
  POWER_LEVEL=hyp_partition CORNER=$corner NETLIST=$out/inputs/hyp_partition.v \
    SPEF=$out/inputs/hyp_partition_$corner.spef OUT_DIR=$out/$corner ACTIVITY="$activity" \
    $openroad -log $out/${corner}_hyp_partition.log scripts/power_report.tcl > /dev/null ||
    fail "the report of hyp_partition at $corner stopped, see $out/${corner}_hyp_partition.log"
  grep -E "^(power:|Annotated)" $out/${corner}_hyp_partition.log
done

# Judge the ratio
echo "power: $(( $(date +%s) - started )) s"
python3 scripts/power_check.py --reports $out --corners $corners --top-stage $top_stage "$@"
