#!/bin/bash
# Judge one run of the bench with the latency monitor bound in: latency_check.sh LOG LIMIT
# The run must pass as a bench run, and the monitor's figure must count at least one hit on an idle engine,
# none of them above LIMIT core cycles.
log=$1
limit=$2
here=$(dirname "$0")
name=$(basename "$log" .log)

if ! [[ "$limit" =~ ^[0-9]+$ ]]; then
  echo "FAIL $name: no limit given"; exit 1
fi
if [ ! -s "$log" ]; then
  echo "FAIL $name: no log"; exit 1
fi
verdict=$(bash "$here/bench_verdict.sh" "$log")
bench=$?

figures=$(grep '^FIGURE fifo_to_port_cycles' "$log" 2> /dev/null)
pattern='^FIGURE fifo_to_port_cycles min ([0-9]+) max ([0-9]+) hits ([0-9]+)$'
if [ -z "$figures" ]; then
  echo "FAIL $name: no fifo_to_port_cycles figure"; exit 1
fi
if [ "$(echo "$figures" | wc -l)" -ne 1 ] || ! [[ "$figures" =~ $pattern ]]; then
  echo "FAIL $name: unparsed figure: $(echo "$figures" | head -n 1)"; exit 1
fi
highest=${BASH_REMATCH[2]}
hits=${BASH_REMATCH[3]}
echo "$name: $figures"

# every reason to fail is listed
rc=0
if [ "$hits" -eq 0 ]; then
  echo "FAIL $name: no hit measured on an idle engine"; rc=1
fi
if [ "$highest" -gt "$limit" ]; then
  echo "FAIL $name: max $highest core cycles above the limit of $limit"; rc=1
fi
if [ "$bench" -ne 0 ]; then
  echo "$verdict"; rc=1
# An assertion's error line starts with the time, which bench_verdict.sh does not look for, and a run kept
# going past its errors ends with exit 0.
elif grep -q '%Error' "$log"; then
  echo "FAIL $name: $(grep -m1 '%Error' "$log")"; rc=1
fi
[ "$rc" -eq 0 ] && echo "PASS $name: at most $limit core cycles, ${verdict#PASS $name: }"
exit $rc
