#!/bin/bash
# Compare the core period that a run printed with the grade's: core_period.sh NAME LOG PERIOD_PS
# The log must hold exactly one "core period: X ps" line, with X within 0.005 ps of PERIOD_PS.
name=$1
log=$2
grade=$3

if ! [[ "$grade" =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
  echo "FAIL $name core period: no grade period given"; exit 1
fi
if [ ! -s "$log" ]; then
  echo "FAIL $name core period: no log $log"; exit 1
fi
lines=$(grep '^core period:' "$log")
if [ -z "$lines" ]; then
  echo "FAIL $name core period: no 'core period' line in $log"; exit 1
fi
pattern='^core period: ([0-9]+(\.[0-9]+)?) ps$'
if [ "$(echo "$lines" | wc -l)" -ne 1 ] || ! [[ "$lines" =~ $pattern ]]; then
  echo "FAIL $name core period: unparsed line: $(echo "$lines" | head -n 1)"; exit 1
fi
period=${BASH_REMATCH[1]}

if awk -v run="$period" -v grade="$grade" 'BEGIN { exit !(run - grade <= 0.005 && grade - run <= 0.005) }'; then
  echo "PASS $name: core period $period ps, the grade's"
else
  echo "FAIL $name core period: $period ps, not the grade's $grade ps"; exit 1
fi
