#!/bin/bash
# Judge one bench log, whose last line is "exit N" from the run. A pass needs exit 0, a BENCH PASS line, no
# BENCH FAIL line and no error report, because a failed check of the bench can still leave exit 0.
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
echo "PASS $name"
