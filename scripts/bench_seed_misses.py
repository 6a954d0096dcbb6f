#!/usr/bin/env python3
"""Compare a seed sweep's verdicts with the listed misses of the grade's period.

usage: bench_seed_misses.py SUMMARY MISSES PERIOD_PS

Passes only when the failing runs are exactly the listed ones: a new failure fails, and so does a listed
miss that now passes, since its entry would then hide nothing.
"""
import re
import sys

summary, misses, period = sys.argv[1], sys.argv[2], float(sys.argv[3])

verdicts = {}
for line in open(summary):
    line = line.rstrip('\n')
    match = re.match(r'(PASS|FAIL) (\S+?)_s(\d+)\b(.*)', line)
    if not match:
        sys.exit(f'FAIL bench seeds: unparsed verdict line: {line}')
    verdicts[(match.group(2), int(match.group(3)))] = (match.group(1), match.group(4).lstrip(': '))
if not verdicts:
    sys.exit('FAIL bench seeds: no verdicts')

listed = {}
for number, line in enumerate(open(misses), 1):
    line = line.strip()
    if not line or line.startswith('#'):
        continue
    fields = line.split(None, 3)
    if len(fields) < 4:
        sys.exit(f'FAIL bench seeds: {misses}:{number} needs run, seed, period and reason')
    run, seed, miss_period, reason = fields
    if abs(float(miss_period) - period) < 0.005:
        listed[(run, int(seed))] = reason

failed = {key for key, (verdict, _) in verdicts.items() if verdict == 'FAIL'}
swept = {key for key in listed if key in verdicts}
new = sorted(failed - set(listed))
mended = sorted(key for key in swept if verdicts[key][0] == 'PASS')

for run, seed in new:
    print(f'FAIL bench seeds: {run} seed {seed} fails and is not listed: {verdicts[(run, seed)][1]}')
for run, seed in mended:
    print(f'FAIL bench seeds: {run} seed {seed} is listed as a miss and passes')
for run, seed in sorted(failed & swept):
    print(f'miss {run} seed {seed} at {period:g} ps, listed: {listed[(run, seed)]}')
if new or mended:
    sys.exit(1)
print(f'PASS bench seeds: {len(verdicts)} runs at {period:g} ps, {len(failed)} failed'
      + (', each a listed miss' if failed else ''))
