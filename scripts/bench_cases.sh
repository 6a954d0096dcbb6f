#!/bin/bash
# Run each run of the extra bench on its own case copy of the RTL, where it must fail with the failure that
# tests/cases/bench_extra_cases.txt gives it: bench_cases.sh FOLDER FILELIST COMMAND...
# FILELIST holds one bench file a line, and @FILES@ in the command takes the case copy's list. BENCH_CONFIG
# names the sign-off configuration. The script fails where a run passes or fails for another reason, and
# where a run of the extra bench has no case or a case names no run of it.
out=$1
files=$2
shift 2
limit=${BENCH_TIMEOUT:-600}
here=$(dirname "$0")
config=${BENCH_CONFIG:?BENCH_CONFIG must name the sign-off configuration}
table=tests/cases/bench_extra_cases.txt

mkdir -p "$out"
python3 "$here/bench_list.py" design.json "$config" --extra > "$out/runs.txt" || exit 1
if [ ! -s "$out/runs.txt" ]; then
  echo "FAIL bench case: no extra bench in $config"; exit 1
fi
grep -Ev '^(#|$)' "$table" > "$out/cases.txt" || { echo "FAIL bench case: no case in $table"; exit 1; }
: > "$out/summary.txt"

# cases without a run, and runs with two cases
while read -r name rest; do
  if ! awk -v name="$name" '$1 == name { found = 1 } END { exit !found }' "$out/runs.txt"; then
    echo "FAIL bench case $name: no such run in the extra bench" | tee -a "$out/summary.txt"
  fi
  if [ "$(awk -v name="$name" '$1 == name' "$out/cases.txt" | wc -l)" -gt 1 ]; then
    echo "FAIL bench case $name: more than one case in $table" | tee -a "$out/summary.txt"
  fi
done < "$out/cases.txt"

while read -r name args; do
  if ! read -r _ script rtl failure < <(awk -v name="$name" '$1 == name' "$out/cases.txt"); then
    echo "FAIL bench case $name: no case in $table" | tee -a "$out/summary.txt"
    continue
  fi

  # case copy
  mkdir -p "$out/$name"
  copy=$out/$name/$(basename "$rtl")
  sed -f "$script" "$rtl" > "$copy" || { echo "FAIL bench case $name: $script does not apply" | tee -a "$out/summary.txt"; continue; }
  if cmp -s "$rtl" "$copy"; then
    echo "FAIL bench case $name: $script changes nothing in $rtl" | tee -a "$out/summary.txt"
    continue
  fi
  sed "s#^$rtl\$#$copy#" "$files" > "$out/$name/files.f"
  if ! grep -qx "$copy" "$out/$name/files.f"; then
    echo "FAIL bench case $name: $rtl is not in $files" | tee -a "$out/summary.txt"
    continue
  fi

  log=$out/$name.log
  command=("${@//@FILES@/$out/$name/files.f}")
  timeout "$limit" "${command[@]}" $args < /dev/null > "$log" 2>&1
  echo "exit $?" >> "$log"
  if bash "$here/bench_verdict.sh" "$log" > /dev/null; then
    echo "FAIL bench case $name: the run passed on its case copy" | tee -a "$out/summary.txt"
  elif ! grep -Eq -- "$failure" "$log"; then
    echo "FAIL bench case $name: $(bash "$here/bench_verdict.sh" "$log" | cut -c1-160), not the failure of $table" \
      | tee -a "$out/summary.txt"
  else
    echo "bad case shown: $name: $(grep -m1 -E -- "$failure" "$log" | cut -c1-160)" | tee -a "$out/summary.txt"
  fi
done < "$out/runs.txt"

shown=$(grep -c '^bad case shown' "$out/summary.txt")
failed=$(grep -c '^FAIL' "$out/summary.txt")
echo "bench cases: $shown shown, $failed failed" | tee -a "$out/summary.txt"
[ "$failed" -eq 0 ] && [ "$shown" -gt 0 ]
