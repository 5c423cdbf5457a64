#!/bin/sh
# Hand-off manifest check on small views

set -u
cd "$(dirname "$0")/.."
cases=tests/cases/handoff
out=build/handoff/tests
handoff="python3 scripts/handoff.py"
views="small.lef small.v small.sdc"
rm -rf $out
mkdir -p $out
failed=0

# Run one case and compare its exit status with the expected one
check() {
  name=$1
  expected=$2
  shift 2
  echo "case $name: expect $expected"
  "$@" > $out/$name.log 2>&1
  status=$?
  grep -E "FAIL|ns input slew" $out/$name.log | sed 's/^/  /'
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

# Collect the small views and list them
echo "collecting $views"
for view in $views; do
  $handoff collect --source $cases/$view --dest $out/intact/$view --record $out/records/$view.json \
    --level small --target handoff-tests --stage test > /dev/null || failed=1
done
$handoff manifest --dir $out/intact --records $out/records --level small $views > /dev/null || failed=1

check intact pass $handoff check $out/intact --expect $views

# Change one view after the manifest was written
cp -r $out/intact $out/changed
echo " sg13g2_fill_1 spare ();" >> $out/changed/small.v
check changed fail $handoff check $out/changed --expect $views

# Leave a file in the folder that the manifest does not list
cp -r $out/intact $out/stray
cp $cases/small.lef $out/stray/old.lef
check stray fail $handoff check $out/stray --expect $views

# Lose one listed view
cp -r $out/intact $out/missing
rm $out/missing/small.sdc
check missing fail $handoff check $out/missing --expect $views

# Expect a view that was never collected
check unlisted fail $handoff check $out/intact --expect $views small.gds

# Strip the header but keep the sha256 in step
cp -r $out/intact $out/headless
tail -n +4 $out/intact/small.sdc > $out/headless/small.sdc
python3 - $out/headless <<'PY'
import hashlib, json, sys
path = sys.argv[1] + "/manifest.json"
manifest = json.load(open(path))
for entry in manifest["files"]:
    if entry["file"] == "small.sdc":
        entry["sha256"] = hashlib.sha256(open(sys.argv[1] + "/small.sdc", "rb").read()).hexdigest()
json.dump(manifest, open(path, "w"))
PY
check headless fail $handoff check $out/headless --expect $views

# Read the clock latency midway along the slew axis: 1.1 ns early, 1.6 ns late
check latency pass sh -c "$handoff latency $cases/clock_tree.lib --slew 0.1 | grep -q 'max  1.600 ns' && $handoff latency $cases/clock_tree.lib --slew 0.1"
check no_latency fail $handoff latency $out/intact/small.sdc

if [ $failed -ne 0 ]; then
  echo "handoff tests: FAIL"
  exit 1
fi
echo "handoff tests: pass"
