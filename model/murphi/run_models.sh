#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../../build/model}
limit=300

if ! command -v rumur >/dev/null 2>&1; then
  echo "FAIL: rumur is not installed (apt-get install -y rumur)" >&2
  exit 1
fi
mkdir -p "$out"

failed=0

check() {
  local name=$1 source=$2 deadlock=$3
  local start status

  rumur --threads 2 --deadlock-detection "$deadlock" "$source" -o "$out/$name.c"
  gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  start=$SECONDS
  status=0
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
  if [ "$status" -eq 124 ]; then
    echo "FAIL: $name ran past $limit s"
    failed=1
  elif [ "$status" -ne 0 ] || ! grep -q "No error found" "$out/$name.log"; then
    echo "FAIL: $name (see $out/$name.log)"
    sed -n '/error trace for the error/{n;n;p}' "$out/$name.log"
    failed=1
  else
    echo "PASS: $name, $(grep -m1 'states,' "$out/$name.log" | sed 's/^[[:space:]]*//') ($((SECONDS - start)) s)"
  fi
}

# Messages: nothing ever waits forever, so a state without an enabled rule is a deadlock.
check tmu_messages "$here/tmu_messages.m" stuck

# Lookup, cycle by cycle: the clock always ticks, so progress is checked by the liveness property instead. The
# model sends misses one cycle after their compare, as the partition does. The second run sends them in the compare
# cycle, the other timing that a partition may use.
check tmu_pipe_lookup "$here/tmu_pipe_lookup.m" off
sed 's/^  SEND_DELAY: 1;/  SEND_DELAY: 0;/' "$here/tmu_pipe_lookup.m" > "$out/tmu_pipe_lookup_compare_cycle.m"
if cmp -s "$here/tmu_pipe_lookup.m" "$out/tmu_pipe_lookup_compare_cycle.m"; then
  echo "FAIL: SEND_DELAY not found in tmu_pipe_lookup.m"
  exit 1
fi
check tmu_pipe_lookup_compare_cycle "$out/tmu_pipe_lookup_compare_cycle.m" off

exit "$failed"
