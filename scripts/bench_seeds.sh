#!/bin/bash
# Run every bench run of the sign-off list and of the extra bench with each stimulus seed, BENCH_SEED_JOBS at a
# time (8 unless set): bench_seeds.sh FOLDER "SEEDS" COMMAND... The sweep's +seed=N goes ahead of a run's own
# plusargs, and the bench takes the first one. Each log is judged by bench_verdict.sh; the verdicts go to
# FOLDER/summary.txt.
out=$1
seeds=$2
shift 2
limit=${BENCH_TIMEOUT:-600}
jobs=${BENCH_SEED_JOBS:-8}
[[ "$jobs" =~ ^[1-9][0-9]*$ ]] || { echo "FAIL bench seeds: BENCH_SEED_JOBS is '$jobs', not a job count"; exit 1; }
here=$(dirname "$0")
config=${BENCH_CONFIG:?BENCH_CONFIG must name the sign-off configuration}

rm -rf "$out"
mkdir -p "$out/logs"
python3 "$here/bench_list.py" design.json "$config" > "$out/runs.txt" || exit 1
[ -s "$out/runs.txt" ] || { echo "FAIL bench seeds: no runs"; exit 1; }

for seed in $seeds; do
  while read -r name args; do
    echo "$seed $name $args"
  done < "$out/runs.txt"
done > "$out/jobs.txt"

BENCH_SEED_RUN="$*"
export out limit here BENCH_SEED_RUN
xargs -P "$jobs" -L 1 -a "$out/jobs.txt" bash -c '
  seed=$0; name=$1; shift
  log=$out/logs/${name}_s$seed.log
  timeout "$limit" $BENCH_SEED_RUN +seed=$seed "$@" < /dev/null > "$log" 2>&1
  echo "exit $?" >> "$log"
  bash "$here/bench_verdict.sh" "$log" > "$log.verdict"
  exit 0'

cat "$out"/logs/*.verdict | sort > "$out/summary.txt"
runs=$(wc -l < "$out/jobs.txt")
judged=$(wc -l < "$out/summary.txt")
[ "$runs" -eq "$judged" ] || { echo "FAIL bench seeds: $judged verdicts for $runs runs"; exit 1; }
echo "bench seeds: $(grep -c '^PASS' "$out/summary.txt") passed, $(grep -c '^FAIL' "$out/summary.txt") failed of $runs runs"
