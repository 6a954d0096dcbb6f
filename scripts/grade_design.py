"""Write a speed grade's design description from design.json, with its own core_clk period.

usage: python3 scripts/grade_design.py PERIOD_NS OUTPUT.json [--check]

The grade's description is design.json with the core_clk period and target set to PERIOD_NS, since sign-off
passes that period to the bench. With --check, nothing is written, and the run fails when OUTPUT.json differs
from what would be written.
"""
import json
import sys


def main():
    args = [arg for arg in sys.argv[1:] if arg != "--check"]
    if len(args) != 2:
        sys.exit("usage: grade_design.py PERIOD_NS OUTPUT.json [--check]")
    period = float(args[0])
    with open("design.json") as handle:
        design = json.load(handle)
    core = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(core) != 1:
        sys.exit("design.json: no single core_clk entry")
    core[0]["period_ns"] = period
    core[0]["target_ns"] = period
    text = json.dumps(design, indent=2) + "\n"
    if "--check" in sys.argv:
        with open(args[1]) as handle:
            if handle.read() != text:
                sys.exit(f"FAIL grade design: {args[1]} is not design.json at {period} ns; run scripts/grade_design.py")
        print(f"grade design: {args[1]} is design.json at {period} ns")
        return
    with open(args[1], "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
