"""Compare the flow's hold slack with sign-off's, end by end, and hold the difference to the routed repair's guard.

usage: python3 scripts/hold_guard.py [--settings flow/settings.tcl] --mode NAME FLOW.tsv SIGNOFF.tsv [--mode ...]

The files come from flow/hold_compare.tcl. The difference is flow minus sign-off, so a positive one means that
the flow reads hold kinder. The guard is the largest difference over every mode given, rounded up to a whole
ps, and must not exceed routed_hold_guard.
"""

import argparse
import math
import re
import sys

END_LIMIT = 3000
HEADER = ("mode", "corner", "side", "hold_ends_seen")


class CheckError(Exception):
    pass


def read_slacks(path, mode, side, corner):
    """Header values and the slack of each end, in file order."""
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise CheckError(f"can't read {path}: {error.strerror}")
    header = {}
    slacks = {}
    table = False
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if table:
            if len(fields) != 2 or not fields[0] or not re.fullmatch(r"-?\d+\.\d+", fields[1]):
                raise CheckError(f"{path}:{number}: unparsed line '{line}'")
            if fields[0] in slacks:
                raise CheckError(f"{path}:{number}: end {fields[0]} listed twice")
            slacks[fields[0]] = float(fields[1])
        elif line == "endpoint\tslack_ps":
            table = True
        elif len(fields) == 2 and fields[0] in HEADER and fields[0] not in header:
            header[fields[0]] = fields[1]
        else:
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
    missing = [key for key in HEADER if key not in header]
    if missing or not table:
        raise CheckError(f"{path}: no {', '.join(missing) or 'table'} in the header")
    expected = {"mode": mode, "side": side, "corner": corner}
    for key, value in expected.items():
        if header[key] != value:
            raise CheckError(f"{path}: {key} is {header[key]}, not {value}")
    if not header["hold_ends_seen"].isdigit():
        raise CheckError(f"{path}: hold_ends_seen is {header['hold_ends_seen']}")
    return int(header["hold_ends_seen"]), slacks


def percentile(values, fraction):
    """Linear interpolation between the closest ranks."""
    ordered = sorted(values)
    rank = fraction * (len(ordered) - 1)
    low = math.floor(rank)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (rank - low)


def compare(mode, flow_path, signoff_path, corner):
    seen, signoff = read_slacks(signoff_path, mode, "signoff", corner)
    _, flow = read_slacks(flow_path, mode, "flow", corner)
    expected = min(END_LIMIT, seen)
    if not expected:
        raise CheckError(f"{mode}: no hold ends in {signoff_path}")
    if len(signoff) != expected:
        raise CheckError(f"{mode}: {len(signoff)} ends on the sign-off side, where {expected} were due "
                         f"({seen} hold ends seen)")
    absent = [end for end in signoff if end not in flow]
    if absent:
        raise CheckError(f"{mode}: {len(absent)} sign-off ends missing on the flow side, first {absent[0]}")
    extra = [end for end in flow if end not in signoff]
    if extra:
        raise CheckError(f"{mode}: {len(extra)} flow ends not on the sign-off side, first {extra[0]}")
    return {end: round(flow[end] - signoff[end], 3) for end in signoff}


def row(label, differences):
    values = list(differences.values())
    worst = max(differences, key=differences.get)
    return (f"{label:<6} {len(values):>6} {percentile(values, 0.5):>+7.2f} {percentile(values, 0.99):>+7.2f} "
            f"{differences[worst]:>+7.2f}  {worst}")


def set_guard(settings):
    try:
        with open(settings) as stream:
            text = stream.read()
    except OSError as error:
        raise CheckError(f"can't read {settings}: {error.strerror}")
    found = re.findall(r"^\s*set\s+routed_hold_guard\s+(\S+)\s*$", text, re.MULTILINE)
    if len(found) != 1 or not re.fullmatch(r"\d+(\.\d+)?", found[0]):
        raise CheckError(f"{settings}: no single numeric routed_hold_guard ({found})")
    return float(found[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--corner", default="fast")
    parser.add_argument("--mode", nargs=3, action="append", required=True, metavar=("NAME", "FLOW_TSV", "SIGNOFF_TSV"))
    arguments = parser.parse_args()

    try:
        guard_set = set_guard(arguments.settings)
        by_mode = {}
        for mode, flow_path, signoff_path in arguments.mode:
            if mode in by_mode:
                raise CheckError(f"mode {mode} given twice")
            by_mode[mode] = compare(mode, flow_path, signoff_path, arguments.corner)
    except CheckError as error:
        print(f"FAIL hold guard: {error}")
        return 1

    print(f"hold slack at {arguments.corner}, flow minus sign-off in ps (positive: the flow reads hold kinder)")
    print(f"{'mode':<6} {'ends':>6} {'median':>7} {'p99':>7} {'max':>7}  end at the max")
    for mode, differences in by_mode.items():
        print(row(mode, differences))
    both = {f"{mode}:{end}": value for mode, differences in by_mode.items() for end, value in differences.items()}
    if len(by_mode) > 1:
        print(row("all", both))

    largest = max(both.values())
    measured = max(0, math.ceil(largest))
    print(f"measured guard {measured} ps (largest difference {largest:+.3f} ps rounded up), "
          f"set routed_hold_guard {guard_set:g} ps")
    if measured <= guard_set:
        print(f"PASS hold guard: measured {measured} ps at or below the set {guard_set:g} ps")
        return 0
    print(f"FAIL hold guard: measured {measured} ps above the set {guard_set:g} ps")
    return 1


if __name__ == "__main__":
    sys.exit(main())
