"""Sort the failing setup ends of a timing trial into the classes of the 1.2 GHz plan.

usage: python3 scripts/trial_classes.py ENDPOINTS.tsv [MARKS.txt]

ENDPOINTS.tsv comes from flow/trial_report.tcl: the worst path to each setup end. Prints each class with its
worst slack, failing ends and total negative slack, the failing rest by start and end unit, and the histogram
of the worst 2,000 ends. MARKS.txt gets the failing ends' cells with the index of their class,
for flow/trial_picture.tcl.
"""
import csv
import re
import sys
from collections import defaultdict

CLASSES = [
    ("xb_ready", "xb_ready to the payload read enables"),
    ("iotlb", "IOTLB read, four-way compare and hit select"),
    ("walk", "walk-response match broadcast to the scoreboard"),
    ("payload", "payload macros to the egress registers"),
    ("credit", "S1 credit loop and window check"),
    ("bounds", "divider crossings and one-period bounds"),
]


def unit(name):
    if "/" not in name and "." not in name:
        return "port " + re.sub(r"\[\d+\]$", "", name)
    head = re.match(r"[^./\\]+", name).group(0)
    return head


def sort_end(row):
    start, end = row["startpoint"], row["endpoint"]
    if start == "xb_ready":
        return "xb_ready"
    if re.search(r"u_s1\.park_credit|u_acl\.s5_win_match", end):
        return "credit"
    if row["start_clock"] != row["end_clock"] or re.match(r"(core|cfg|pcie)_rst_n$|scan_en$|test_mode$", start):
        return "bounds"
    if re.match(r"u_iotlb\.g_way\[\d+\]\.u_(tag|data)\.u_macro/", start):
        return "iotlb"
    if end.startswith("u_sb.") and (start.startswith("ptw_rsp") or start.startswith("u_miss.")):
        return "walk"
    if start.startswith("u_payload.") and "u_macro" in start and end.startswith("u_egress."):
        return "payload"
    return "other"


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: trial_classes.py ENDPOINTS.tsv [MARKS.txt]")
    with open(sys.argv[1]) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"{sys.argv[1]}: no ends")
    for row in rows:
        row["slack"] = float(row["slack_ps"])
    failing = [row for row in rows if row["slack"] < 0]

    groups = defaultdict(list)
    worst_of = {}
    others = defaultdict(list)
    for row in rows:
        name = sort_end(row)
        worst_of[name] = min(worst_of.get(name, row["slack"]), row["slack"])
        if row["slack"] >= 0:
            continue
        groups[name].append(row["slack"])
        if name == "other":
            others[f"{unit(row['startpoint'])} -> {unit(row['endpoint'])}"].append(row["slack"])

    probes = {}
    try:
        with open(sys.argv[1] + ".classes") as handle:
            for line in handle:
                name, slack, start, end = line.rstrip("\n").split("\t")
                probes[name] = (float(slack), start, end)
    except (OSError, ValueError) as error:
        sys.exit(f"{sys.argv[1]}.classes: {error}")
    for name in ("iotlb", "walk", "payload"):
        if name not in probes:
            sys.exit(f"{sys.argv[1]}.classes: no line for {name}")
        worst_of[name] = min(worst_of.get(name, probes[name][0]), probes[name][0])

    print(f"{'class':<52} {'worst ps':>9} {'failing':>8} {'tns ps':>10}")
    for name, title in CLASSES + [("other", "other ends")]:
        slacks = groups.get(name, [])
        worst = f"{worst_of[name]:.1f}" if name in worst_of else "-"
        print(f"{title:<52} {worst:>9} {len(slacks):>8} {sum(slacks):>10.1f}")
    print(f"{'all ends':<52} {min(r['slack'] for r in rows):>9.1f} {len(failing):>8} "
          f"{sum(r['slack'] for r in failing):>10.1f}")
    print(f"{len(rows)} setup ends")
    print("\nworst path from each class's own start points")
    for name in ("iotlb", "walk", "payload"):
        slack, start, end = probes[name]
        print(f"  {name:<8} {slack:>9.1f}  {start} -> {end}")
    if others:
        print("\nother ends by start and end unit")
        for key, slacks in sorted(others.items(), key=lambda item: min(item[1])):
            print(f"  {key:<50} {len(slacks):>6} {min(slacks):>9.1f} {sum(slacks):>10.1f}")

    worst = sorted(row["slack"] for row in rows)[:2000]
    print(f"\nworst {len(worst)} setup ends, slack in 10 ps bins")
    bins = defaultdict(int)
    for slack in worst:
        bins[int(slack // 10) * 10] += 1
    for low in sorted(bins):
        print(f"  {low:>5} to {low + 10:>5} ps {bins[low]:>6} {'#' * max(1, bins[low] * 60 // len(worst))}")

    if len(sys.argv) == 3:
        with open(sys.argv[2], "w") as handle:
            names = [name for name, _ in CLASSES] + ["other"]
            for row in failing:
                end = row["endpoint"]
                if "/" in end:
                    handle.write(f"{end.rsplit('/', 1)[0]} {names.index(sort_end(row))}\n")


if __name__ == "__main__":
    main()
