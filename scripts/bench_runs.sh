#!/bin/bash
# Run every bench run of the sign-off list and of the extra bench once a seed: bench_runs.sh FOLDER "SEEDS"
# COMMAND... BENCH_CONFIG names the sign-off configuration that holds the extra bench. @SEED@ in the command
# takes the seed. Each log is judged by bench_verdict.sh, and the script fails if any run fails or the list is
# empty.
out=$1
seeds=$2
shift 2
limit=${BENCH_TIMEOUT:-600}
here=$(dirname "$0")
config=${BENCH_CONFIG:?BENCH_CONFIG must name the sign-off configuration}

mkdir -p "$out"
python3 "$here/bench_list.py" design.json "$config" > "$out/runs.txt" || exit 1
rm -f "$out/summary.txt"

while read -r name args; do
  for seed in $seeds; do
    log=$out/$name.log
    [ "$(echo $seeds | wc -w)" -gt 1 ] && log=$out/${name}_s$seed.log
    command=("${@//@SEED@/$seed}")
    timeout "$limit" "${command[@]}" $args < /dev/null > "$log" 2>&1
    echo "exit $?" >> "$log"
    bash "$here/bench_verdict.sh" "$log" | tee -a "$out/summary.txt"
  done
done < "$out/runs.txt"

passed=$(grep -c '^PASS' "$out/summary.txt")
failed=$(grep -c '^FAIL' "$out/summary.txt")
echo "bench: $passed passed, $failed failed" | tee -a "$out/summary.txt"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
