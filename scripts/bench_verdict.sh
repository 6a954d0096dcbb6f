#!/bin/bash
# Judge one bench log, whose last line is "exit N" from the run. A pass needs exit 0, a BENCH PASS line, no
# BENCH FAIL line and no error report, because a failed check of the bench can still leave exit 0, and then the
# grade's core period (CORE_PERIOD_PS) in the bench's own line.
log=$1
name=$(basename "$log" .log)

if [ ! -s "$log" ]; then
  echo "FAIL $name: no log"; exit 1
fi
if ! tail -n 1 "$log" | grep -q '^exit 0$'; then
  echo "FAIL $name: $(tail -n 1 "$log")"; exit 1
fi
if grep -q 'BENCH FAIL' "$log"; then
  echo "FAIL $name: $(grep -m1 'BENCH FAIL' "$log")"; exit 1
fi
if grep -Eq '^(%Error|ERROR)' "$log"; then
  echo "FAIL $name: $(grep -m1 -E '^(%Error|ERROR)' "$log")"; exit 1
fi
if ! grep -q '^BENCH PASS' "$log"; then
  echo "FAIL $name: no BENCH PASS line"; exit 1
fi

# core period
# The bench prints the core_clk period that it runs, in whole ps, so it must be within 0.5 ps of the grade's.
if ! [[ "$CORE_PERIOD_PS" =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
  echo "FAIL $name core period: CORE_PERIOD_PS is not set to the grade's period"; exit 1
fi
period=$(sed -n 's/^test .* core_clk \([0-9][0-9]*\) ps .*/\1/p' "$log" | head -n 1)
if [ -z "$period" ]; then
  echo "FAIL $name core period: no core_clk line"; exit 1
fi
if ! awk -v run="$period" -v grade="$CORE_PERIOD_PS" 'BEGIN { exit !(run - grade <= 0.5 && grade - run <= 0.5) }'; then
  echo "FAIL $name core period: $period ps, not the grade's $CORE_PERIOD_PS ps"; exit 1
fi
echo "PASS $name: core_clk $period ps"
