#!/bin/bash
# Build and run unit benches: unit_runs.sh FOLDER "TOPS" FILES...
# Each top is built from FILES and its own file under tests/unit, then run once a seed with the grade's core
# period, +core_period_ps=$CORE_PERIOD_PS. A run passes with exit 0, its pass line, no failure line and the
# grade's core period in its log, and the script fails if a build or run fails or nothing ran.
out=$1
tops=$2
shift 2
limit=${UNIT_TIMEOUT:-300}
here=$(dirname "$0")

if ! [[ "$CORE_PERIOD_PS" =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
  echo "FAIL unit: CORE_PERIOD_PS is not set to the grade's core period in ps"; exit 1
fi

declare -A pass_line=(
  [tb_front]='^PASS$'
  [clkrst_tb]='^PASS clkrst_tb$'
  [counters_tb]='^PASS counters_tb$'
  [csr_tb]='^PASS csr_tb$'
  [ingress_tb]='^PASS ingress_tb$'
  [top_smoke_tb]='^PASS top_smoke: '
  [egress_tb]='^PASS egress_tb$'
  [miss_tb]='^PASS miss_tb$'
)

# the front bench draws its traffic from the seed, the others ignore it
declare -A seeds=([tb_front]="1 2 3 4 5 6 7 8")

# The front bench's clock only counts cycles, so it models no core period.
declare -A period_free=([tb_front]=1)

failure='^(FAIL|ERROR)|%(Error|Fatal)|BENCH FAIL'

mkdir -p "$out"
: > "$out/summary.txt"

verdict() {
  local log=$1 name=$2 pattern=$3 top=$4
  if [ ! -s "$log" ]; then
    echo "FAIL $name: no log"
  elif ! tail -n 1 "$log" | grep -q '^exit 0$'; then
    echo "FAIL $name: $(grep -m1 -E "$failure" "$log" || tail -n 1 "$log")"
  elif grep -qE "$failure" "$log"; then
    echo "FAIL $name: $(grep -m1 -E "$failure" "$log")"
  elif ! grep -qE "$pattern" "$log"; then
    echo "FAIL $name: no pass line"
  elif [ -n "${period_free[$top]}" ]; then
    echo "PASS $name: no core period, the clock counts cycles"
  else
    bash "$here/core_period.sh" "$name" "$log" "$CORE_PERIOD_PS"
  fi
}

for top in $tops; do
  bench=$(find tests/unit -name "$top.sv")
  if [ -z "${pass_line[$top]}" ] || [ "$(echo $bench | wc -w)" -ne 1 ]; then
    echo "FAIL $top: no single bench file or no pass line for it" | tee -a "$out/summary.txt"
    continue
  fi

  rm -rf "$out/$top"
  mkdir -p "$out/$top"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
      --top-module "$top" -Mdir "$out/$top/obj" "$@" "$bench" > "$out/$top/build.log" 2>&1; then
    echo "FAIL $top: build, $(grep -m1 '%Error' "$out/$top/build.log")" | tee -a "$out/summary.txt"
    continue
  fi

  list=${seeds[$top]:-1}
  for seed in $list; do
    name=$top
    [ "$(echo $list | wc -w)" -gt 1 ] && name=${top}_s$seed
    log=$out/$top/$name.log
    timeout "$limit" "$out/$top/obj/V$top" +seed=$seed +core_period_ps=$CORE_PERIOD_PS < /dev/null > "$log" 2>&1
    echo "exit $?" >> "$log"
    verdict "$log" "$name" "${pass_line[$top]}" "$top" | tee -a "$out/summary.txt"
  done
done

passed=$(grep -c '^PASS' "$out/summary.txt")
failed=$(grep -c '^FAIL' "$out/summary.txt")
echo "unit: $passed passed, $failed failed" | tee -a "$out/summary.txt"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
