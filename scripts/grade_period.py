"""Print the core_clk period in ps that a sign-off configuration gives its constraints.

usage: python3 scripts/grade_period.py signoff/NAME.toml

Every [[mode]] of the configuration must set CORE_PERIOD_PS among its variables, all to one value; anything
else stops with an error and prints nothing.
"""
import sys
import tomllib


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: grade_period.py CONFIG.toml")
    with open(sys.argv[1], "rb") as handle:
        config = tomllib.load(handle)
    modes = config.get("mode", [])
    if not modes:
        sys.exit(f"{sys.argv[1]}: no [[mode]]")
    periods = {mode.get("vars", {}).get("CORE_PERIOD_PS") for mode in modes}
    if None in periods or len(periods) != 1:
        sys.exit(f"{sys.argv[1]}: every [[mode]] must set CORE_PERIOD_PS to one value, found {sorted(map(str, periods))}")
    period = periods.pop()
    if float(period) <= 0:
        sys.exit(f"{sys.argv[1]}: CORE_PERIOD_PS {period} is not a period")
    print(period)


if __name__ == "__main__":
    main()
