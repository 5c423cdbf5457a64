#!/bin/bash
# One bench run on routed netlists

set -euo pipefail

# Log, bench top, start state and seed, then the sources and plusargs
# The start is "zero" or "random", which sets or draws every flop and latch
# of the kit's cells. Memories and other registers start unknown in both.
log=$1
top=$2
start=$3
seed=$4
shift 4
[ "${1:-}" = "--" ] && shift

case $start in
  zero) state=(-initreg 0) ;;
  random) state=(-initreg "random:$seed") ;;
  *) echo "gatesim: no start state named $start" >&2; exit 2 ;;
esac

# Run the kit's cell models as plain logic, on one CPU a run
# Without --repeat each run adds a helper thread, which doubles the threads
# of a parallel job.
command=(poppy sim -nospecify --threads 1 --build-threads 1 --repeat --top "$top" --seed "$seed" "${state[@]}" "$@")
printf '%q ' "${command[@]}" > "$log.cmd"
echo >> "$log.cmd"
exec "${command[@]}" > "$log" 2>&1
