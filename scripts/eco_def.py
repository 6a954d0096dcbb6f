"""DEF edits of a metal-only ECO trial: spare groups for a scratch base, a trial patch between spare cells,
the splice of routed patch wiring, the net-by-net wiring comparison and the end-by-end slack comparison.

usage:
  eco_def.py spares BASE.def LEFS.. --centers X,Y[,REGION] .. --out OUT.def --spares-out SPARES.txt \
      --nets-out NETS.txt
  eco_def.py patch BASE.def SPARES.txt --group N --out OUT.def --nets-out NETS.txt
  eco_def.py splice PATCHED.def ROUTED.def NETS.txt --out OUT.def
  eco_def.py compare BASE.def PATCHED.def NETS.txt --report REPORT.txt
  eco_def.py rects DEF --out RECTS.txt
  eco_def.py slacks BASE.tsv PATCHED.tsv --limit PS
  eco_def.py nearest SPARES.txt X,Y ..

Coordinates in the files are DEF units, in spares.txt microns.
"""

import argparse
import math
import re
import sys
from collections import defaultdict

GROUP_KINDS = [
    ("dff", "SDFHx1_ASAP7_75t_R", 2), ("xor2", "XOR2x2_ASAP7_75t_R", 2), ("oa22", "OA22x2_ASAP7_75t_R", 2),
    ("ao22", "AO22x1_ASAP7_75t_R", 2), ("nand2", "NAND2x1_ASAP7_75t_R", 4), ("nor2", "NOR2x1_ASAP7_75t_R", 4),
    ("buf", "BUFx2_ASAP7_75t_R", 2), ("inv", "INVx1_ASAP7_75t_R", 2), ("tie", "TIELOx1_ASAP7_75t_R", 1),
]
OUTPUT_PINS = {"Y", "QN", "L", "H"}
INPUT_PINS = {
    "SDFHx1_ASAP7_75t_R": ["CLK", "D", "SE", "SI"], "XOR2x2_ASAP7_75t_R": ["A", "B"],
    "OA22x2_ASAP7_75t_R": ["A1", "A2", "B1", "B2"], "AO22x1_ASAP7_75t_R": ["A1", "A2", "B1", "B2"],
    "NAND2x1_ASAP7_75t_R": ["A", "B"], "NOR2x1_ASAP7_75t_R": ["A", "B"], "BUFx2_ASAP7_75t_R": ["A"],
    "INVx1_ASAP7_75t_R": ["A"], "TIELOx1_ASAP7_75t_R": [],
}

# trial patch of the lock's size: the lock register and nine gates as the lock's ECO joins them, with each
# input that the ECO takes from the design left on the tie net, and two buffers standing for the loads of
# the accept net and of the read data bit
TRIAL_NETS = [
    ("lock_n", ("dff", 0, "QN"), [("oa22", 0, "B1"), ("oa22", 0, "B2"), ("nor2", 1, "A"), ("nor2", 2, "A")]),
    ("hold", ("oa22", 0, "Y"), [("nor2", 0, "A")]),
    ("lock_next", ("nor2", 0, "Y"), [("dff", 0, "D")]),
    ("region_bits", ("xor2", 0, "Y"), [("nand2", 0, "A")]),
    ("table_n", ("nand2", 0, "Y"), [("nor2", 1, "B")]),
    ("locked", ("nor2", 1, "Y"), [("ao22", 0, "A1"), ("ao22", 0, "A2")]),
    ("refused", ("ao22", 0, "Y"), [("buf", 0, "A")]),
    ("ctrl_read_n", ("nand2", 1, "Y"), [("nor2", 2, "B")]),
    ("lock_read", ("nor2", 2, "Y"), [("ao22", 1, "A1"), ("ao22", 1, "A2")]),
    ("read_bit", ("ao22", 1, "Y"), [("buf", 1, "A")]),
]


class DefError(Exception):
    pass


def section(lines, name):
    """First and last line index of a DEF section, its header and END lines included."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and line.startswith(name + " "):
            start = index
        elif start is not None and line.startswith("END " + name):
            end = index
            break
    if start is None or end is None:
        raise DefError(f"no {name} section")
    return start, end


def read_def(path):
    with open(path) as stream:
        return stream.read().split("\n")


def entries(lines, start, end):
    """Entries of a section as (name, first index, last index), each ending at a line that ends with ';'."""
    result = []
    index = start + 1
    while index < end:
        line = lines[index]
        match = re.match(r"\s*-\s+(\S+)", line)
        if not match:
            if line.strip():
                raise DefError(f"unparsed line {index + 1}: {line[:80]}")
            index += 1
            continue
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise DefError(f"entry {match.group(1)} not closed")
        result.append((match.group(1), first, index))
        index += 1
    return result


def split_net(text):
    """Connections and attributes of a net entry, and its wiring as a list of paths."""
    body = text.rstrip().rstrip(";")
    position = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b", body)
    if not position:
        return body, []
    head, wiring = body[:position.start()], body[position.start():]
    paths = []
    for part in re.split(r"\s+NEW\s+", re.sub(r"^\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\s+", "", wiring.strip())):
        paths.append(" ".join(part.split()))
    return head, paths


def connections(head):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0]))


def unescape(name):
    return name.replace("\\", "")


# spare groups for a scratch base

def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
    return sizes


def add_spares(arguments):
    lines = read_def(arguments.base)
    sizes = lef_sizes(arguments.lefs)
    component_start, component_end = section(lines, "COMPONENTS")
    net_start, net_end = section(lines, "NETS")

    # filler runs per row
    placed = re.compile(r"\s*-\s+(\S+)\s+(\S+)\s.*PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    fillers = defaultdict(list)
    for index in range(component_start + 1, component_end):
        match = placed.match(lines[index])
        if match and match.group(2).startswith("FILLER"):
            x, y = int(match.group(3)), int(match.group(4))
            fillers[y].append((x, x + sizes[match.group(2)][0], index, match.group(5)))

    # Signal wiring on M1 and M2, and the cuts that land on them, may pass over filler sites. A new cell there
    # would short it or find no pin access, so such sites are left out.
    row_height = 270
    blocked = defaultdict(list)
    point = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"
    for _, first, last in entries(lines, net_start, net_end):
        for line in lines[first:last + 1]:
            match = re.search(r"(?:ROUTED|NEW)\s+(M1|M2)\s+" + point + r"(?:\s+" + point + r")?(?:\s+(\S+))?", line)
            if not match:
                continue
            x1, y1 = int(match.group(2)), int(match.group(3))
            x2 = x1 if match.group(4) in (None, "*") else int(match.group(4))
            y2 = y1 if match.group(5) in (None, "*") else int(match.group(5))
            low_y, high_y = min(y1, y2) - 60, max(y1, y2) + 60
            hard = match.group(1) == "M1" or match.group(6) in ("VIA12", "VIA23") or (x1, y1) == (x2, y2)
            for row in range(low_y // row_height, high_y // row_height + 1):
                blocked[row].append((min(x1, x2) - 60, max(x1, x2) + 60, hard))
    runs = []
    for y, cells in fillers.items():
        cells.sort()
        near = blocked[y // row_height]
        run = None
        for x0, x1, index, orient in cells:
            if run and run["x1"] == x0:
                run["x1"] = x1
                run["cells"].append((x0, x1, index))
            else:
                run = {"y": y, "x0": x0, "x1": x1, "orient": orient, "cells": [(x0, x1, index)], "near": near}
                runs.append(run)

    # one M2 wire across a cell leaves its pins the other tracks
    def free(run, x0, x1):
        crossing = [hard for low, high, hard in run["near"] if low < x1 and high > x0]
        return not any(crossing) and len(crossing) <= 1

    removed = set()
    new_components = []
    new_nets = []
    spares_lines = []
    tie_nets = []
    for number, center in enumerate(arguments.centers):
        fields = center.split(",")
        cx, cy = round(float(fields[0]) * 1000), round(float(fields[1]) * 1000)
        region = fields[2] if len(fields) > 2 else "core"
        spares_lines.append(f"group {number} {cx / 1000:.3f} {cy / 1000:.3f} {region}")
        pins = []
        tie_name = None
        for kind, master, count in GROUP_KINDS:
            width = sizes[master][0]
            for index in range(count):
                best = None
                for run in runs:
                    if abs(run["y"] - cy) > 20000:
                        continue
                    cursor = run["x0"]
                    if run["x1"] - cursor < width or not free(run, cursor, cursor + width):
                        continue
                    distance = math.hypot(cursor + width / 2 - cx, run["y"] + row_height / 2 - cy)
                    if best is None or distance < best[0]:
                        best = (distance, run, cursor)
                if best is None:
                    raise DefError(f"no free filler run for {master} near {center}")
                _, run, x = best
                name = f"spare_{number}_{kind}" if kind == "tie" else f"spare_{number}_{kind}_{index}"
                new_components.append(f"    - {name} {master} + SOURCE DIST + PLACED ( {x} {run['y']} ) {run['orient']} ;")
                spares_lines.append(f"cell {name} {master} {number}")
                # the run's fillers under the cell go; a filler that reaches past it is cut back into the run
                keep = []
                end = x + width
                for x0, x1, filler in run["cells"]:
                    if x0 < x + width:
                        removed.add(filler)
                        if x1 > end:
                            if (x1 - end) % 54:
                                raise DefError("spare cell ends off the site grid")
                            for position in range(end, x1, 54):
                                new_components.append(f"    - FILLER_{name}_{position} FILLERxp5_ASAP7_75t_R "
                                                      f"+ SOURCE DIST + PLACED ( {position} {run['y']} ) {run['orient']} ;")
                            end = x1
                    else:
                        keep.append((x0, x1, filler))
                run["cells"] = keep
                run["x0"] = end
                if kind == "tie":
                    tie_name = name
                else:
                    pins += [(name, pin) for pin in INPUT_PINS[master]]
        net = f"spare_{number}_tie_lo"
        tie_nets.append(net)
        terms = " ".join(f"( {name} {pin} )" for name, pin in [(tie_name, "L")] + pins)
        new_nets.append(f"    - {net} {terms} + USE SIGNAL ;")

    output = []
    for index, line in enumerate(lines):
        if index in removed:
            continue
        if index == component_start:
            count = int(line.split()[1]) - len(removed) + len(new_components)
            output.append(f"COMPONENTS {count} ;")
        elif index == component_end:
            output.extend(new_components)
            output.append(line)
        elif index == net_start:
            output.append(f"NETS {int(line.split()[1]) + len(new_nets)} ;")
        elif index == net_end:
            output.extend(new_nets)
            output.append(line)
        else:
            output.append(line)
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(output))
    with open(arguments.spares_out, "w") as stream:
        stream.write("\n".join(spares_lines) + "\n")
    with open(arguments.nets_out, "w") as stream:
        stream.write("\n".join(tie_nets) + "\n")
    print(f"{len(arguments.centers)} spare groups, {len(new_components)} cells on {len(removed)} filler cells, "
          f"tie nets {' '.join(tie_nets)}")


# trial patch

def read_spares(path):
    groups, cells = {}, defaultdict(dict)
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "group" and len(words) == 5:
                groups[int(words[1])] = (float(words[2]), float(words[3]), words[4])
            # the group is the last field, after the cell's place where the file gives it
            elif words[0] == "cell" and len(words) in (4, 7):
                match = re.fullmatch(r"spare_\d+_([a-z0-9]+?)(?:_(\d+))?", unescape(words[1]))
                if not match:
                    raise DefError(f"{path}:{number}: spare name {words[1]} not spare_<group>_<kind>_<n>")
                cells[int(words[-1])][(match.group(1), int(match.group(2) or 0))] = (words[1], words[2])
            else:
                raise DefError(f"{path}:{number}: unparsed line '{line.strip()}'")
    return groups, cells


def make_patch(arguments):
    lines = read_def(arguments.base)
    _, cells = read_spares(arguments.spares)
    group = cells.get(arguments.group)
    if not group:
        raise DefError(f"no spare group {arguments.group}")
    net_start, net_end = section(lines, "NETS")
    net_entries = entries(lines, net_start, net_end)

    def term(kind, index, pin):
        if (kind, index) not in group:
            raise DefError(f"group {arguments.group} has no {kind} {index}")
        return group[(kind, index)][0], pin

    moved = {}
    drivers = set()
    new_nets = []
    for suffix, driver, loads in TRIAL_NETS:
        name = f"eco_trial_{suffix}"
        terms = [term(*driver)] + [term(*load) for load in loads]
        drivers.add((unescape(terms[0][0]), terms[0][1]))
        for inst, pin in terms[1:]:
            moved[(unescape(inst), pin)] = name
        new_nets.append((name, terms))

    # inputs leave their tie nets; outputs were open
    touched = {}
    for name, first, last in net_entries:
        text = "\n".join(lines[first:last + 1])
        head, paths = split_net(text)
        terms = connections(head)
        if any((unescape(inst), pin) in moved for inst, pin in terms):
            kept = [(inst, pin) for inst, pin in terms if (unescape(inst), pin) not in moved]
            if not kept:
                raise DefError(f"net {name} would lose every pin")
            attributes = "+" + head.split("+", 1)[1] if "+" in head else ""
            touched[first] = (name, last, f"    - {name} " + " ".join(f"( {i} {p} )" for i, p in kept)
                              + (" " + " ".join(attributes.split()) if attributes else "") + " ;")
        for inst, pin in terms:
            if (unescape(inst), pin) in drivers:
                raise DefError(f"spare output {inst} {pin} is not open")

    output = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if index in touched:
            output.append(touched[index][2])
            index = touched[index][1] + 1
            continue
        if index == net_start:
            output.append(f"NETS {int(line.split()[1]) + len(new_nets)} ;")
        elif index == net_end:
            for name, terms in new_nets:
                output.append(f"    - {name} " + " ".join(f"( {i} {p} )" for i, p in terms) + " + USE SIGNAL ;")
            output.append(line)
        else:
            output.append(line)
        index += 1
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(output))
    names = [name for name, _ in new_nets] + sorted(entry[0] for entry in touched.values())
    with open(arguments.nets_out, "w") as stream:
        stream.write("\n".join(names) + "\n")
    cells_used = sorted({inst for _, terms in new_nets for inst, _ in terms})
    print(f"trial patch in group {arguments.group}: {len(cells_used)} cells, {len(new_nets)} new nets, "
          f"{len(touched)} tie nets broken and left unrouted")


# splice

def net_table(lines):
    start, end = section(lines, "NETS")
    table = {}
    for name, first, last in entries(lines, start, end):
        table[name] = (first, last)
    return start, end, table


def via_table(lines):
    try:
        start, end = section(lines, "VIAS")
    except DefError:
        return None, None, {}
    return start, end, {name: (first, last) for name, first, last in entries(lines, start, end)}


def splice(arguments):
    patched = read_def(arguments.patched)
    routed = read_def(arguments.routed)
    names = [line.strip() for line in open(arguments.nets) if line.strip()]
    _, _, patched_nets = net_table(patched)
    _, _, routed_nets = net_table(routed)
    via_start, via_end, patched_vias = via_table(patched)
    _, _, routed_vias = via_table(routed)

    replace = {}
    used_vias = set()
    for name in names:
        if name not in patched_nets or name not in routed_nets:
            raise DefError(f"patch net {name} missing from {'patched' if name not in patched_nets else 'routed'} DEF")
        first, last = patched_nets[name]
        head, paths = split_net("\n".join(patched[first:last + 1]))
        if paths:
            raise DefError(f"patch net {name} already has wiring in the patched DEF")
        routed_head, routed_paths = split_net("\n".join(routed[slice(routed_nets[name][0], routed_nets[name][1] + 1)]))
        if connections(head) != connections(routed_head):
            raise DefError(f"patch net {name} has other pins in the routed DEF")
        if not routed_paths:
            raise DefError(f"patch net {name} was not routed")
        for path in routed_paths:
            used_vias.update(re.findall(r"\)\s+(\S+)(?=\s|$)", path))
        text = head.rstrip() + "\n      + ROUTED " + "\n      NEW ".join(routed_paths) + " ;"
        replace[first] = (last, text)

    # vias that the router generated for the patch
    extra = [name for name in sorted(used_vias) if name in routed_vias and name not in patched_vias]
    output = []
    index = 0
    while index < len(patched):
        if index in replace:
            output.append(replace[index][1])
            index = replace[index][0] + 1
            continue
        line = patched[index]
        if extra and index == via_start:
            output.append(f"VIAS {int(line.split()[1]) + len(extra)} ;")
        elif extra and index == via_end:
            for name in extra:
                first, last = routed_vias[name]
                output.extend(routed[first:last + 1])
            output.append(line)
        else:
            output.append(line)
        index += 1
    if extra and via_start is None:
        raise DefError("the patched DEF has no VIAS section for the router's vias")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(output))
    print(f"spliced the wiring of {len(replace)} patch nets, {len(extra)} via definitions added")


# net-by-net comparison

def compare(arguments):
    base = read_def(arguments.base)
    patched = read_def(arguments.patched)
    names = {line.strip() for line in open(arguments.nets) if line.strip()}
    _, _, base_nets = net_table(base)
    _, _, patched_nets = net_table(patched)
    report = []
    changed = []
    outside = []
    for name in sorted(set(base_nets) | set(patched_nets)):
        if name not in base_nets or name not in patched_nets:
            kind = "added" if name in patched_nets else "removed"
            changed.append(name)
            report.append(f"{kind} {name}")
            if name not in names:
                outside.append(name)
            continue
        old = split_net("\n".join(base[base_nets[name][0]:base_nets[name][1] + 1]))
        new = split_net("\n".join(patched[patched_nets[name][0]:patched_nets[name][1] + 1]))
        pins = connections(old[0]) != connections(new[0])
        wires = sorted(old[1]) != sorted(new[1])
        if pins or wires:
            changed.append(name)
            report.append(f"changed {name} pins {'yes' if pins else 'no'} wiring {'yes' if wires else 'no'} "
                          f"paths {len(old[1])} -> {len(new[1])}")
            if name not in names:
                outside.append(name)
    for kind in ("SPECIALNETS", "COMPONENTS", "PINS", "BLOCKAGES", "VIAS"):
        old = base[slice(*section(base, kind))]
        new = patched[slice(*section(patched, kind))]
        same = old == new
        report.append(f"section {kind} {'unchanged' if same else 'changed'}")
        # the router may add via definitions for the patch, which no other net uses
        if not same and kind != "VIAS":
            outside.append(kind)
    report.append(f"nets compared {len(set(base_nets) | set(patched_nets))}")
    report.append(f"nets changed {len(changed)}, patch nets {len(names)}, changed outside the patch {len(outside)}")
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(report[-6:]))
    missing = sorted(names - set(changed))
    if missing:
        print(f"note: {len(missing)} patch nets kept their wiring: {' '.join(missing[:5])}")
    if outside:
        print(f"FAIL wiring compare: {len(outside)} changes outside the patch, first {outside[0]}")
        return 1
    return 0


# patches of regular wiring, which the router's scratch session holds as special wiring and can't read
# back from the database

def rects(arguments):
    lines = read_def(arguments.defname)
    start, end = section(lines, "NETS")
    count = 0
    with open(arguments.out, "w") as stream:
        for name, first, last in entries(lines, start, end):
            for line in lines[first:last + 1]:
                for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+"
                                         r"\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", line):
                    layer = match.group(1)
                    x, y = int(match.group(2)), int(match.group(3))
                    x1, y1, x2, y2 = (int(match.group(index)) for index in range(4, 8))
                    stream.write(f"{name} {layer} {x + x1} {y + y1} {x + x2} {y + y2}\n")
                    count += 1
    print(f"{count} wiring patches written to {arguments.out}")
    return 0


# slack of every end, base against patched

def read_slack_table(path):
    header, table = {}, {}
    with open(path) as stream:
        lines = stream.read().splitlines()
    if "endpoint\tsetup_ps\thold_ps" not in lines:
        raise DefError(f"{path}: no table")
    start = lines.index("endpoint\tsetup_ps\thold_ps")
    for line in lines[:start]:
        key, value = line.split("\t")
        header[key] = value
    for number, line in enumerate(lines[start + 1:], start + 2):
        fields = line.split("\t")
        if len(fields) != 3:
            raise DefError(f"{path}:{number}: unparsed line '{line}'")
        table[fields[0]] = tuple(None if value == "none" else float(value) for value in fields[1:])
    return header, table


def slacks(arguments):
    base_header, base = read_slack_table(arguments.base)
    patched_header, patched = read_slack_table(arguments.patched)
    if base_header != patched_header:
        raise DefError(f"mode or corner differ: {base_header} against {patched_header}")
    label = f"{base_header.get('mode')} {base_header.get('corner')}"
    common = sorted(set(base) & set(patched))
    failed = False
    for column, name in ((0, "setup"), (1, "hold")):
        worst_base = min((base[end][column] for end in common if base[end][column] is not None), default=None)
        worst_patched = min((patched[end][column] for end in common if patched[end][column] is not None), default=None)
        differences = []
        timed = 0
        for end in common:
            old, new = base[end][column], patched[end][column]
            if (old is None) != (new is None):
                differences.append((math.inf, end))
            elif old is not None:
                timed += 1
                differences.append((abs(new - old), end))
        differences.sort(reverse=True)
        over = [item for item in differences if item[0] > arguments.limit]
        largest = differences[0] if differences else (0.0, "-")
        print(f"{label} {name}: {timed} ends timed in both, worst {worst_base:.3f} -> {worst_patched:.3f} ps, "
              f"largest difference {largest[0]:.4f} ps at {largest[1]}, {len(over)} over {arguments.limit} ps")
        failed |= bool(over)
    only_base = sorted(set(base) - set(patched))
    only_patched = sorted(set(patched) - set(base))
    print(f"{label}: {len(common)} ends in both, {len(only_base)} only in the base, {len(only_patched)} only in the "
          f"patched layout{' (' + ' '.join(only_patched[:4]) + ')' if only_patched else ''}")
    if only_base:
        failed = True
    if failed:
        print(f"FAIL slack compare {label}")
        return 1
    return 0


# nearest groups

def nearest(arguments):
    groups, _ = read_spares(arguments.spares)
    for point in arguments.points:
        x, y = (float(value) for value in point.split(","))
        ranked = sorted((math.hypot(gx - x, gy - y), number) for number, (gx, gy, _) in groups.items())
        print(f"point {x:.3f} {y:.3f}: " + ", ".join(f"group {number} {distance:.1f} um" for distance, number in ranked[:3]))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("spares")
    command.add_argument("base")
    command.add_argument("lefs", nargs="+")
    command.add_argument("--centers", nargs="+", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--spares-out", required=True)
    command.add_argument("--nets-out", required=True)
    command = commands.add_parser("patch")
    command.add_argument("base")
    command.add_argument("spares")
    command.add_argument("--group", type=int, required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--nets-out", required=True)
    command = commands.add_parser("splice")
    command.add_argument("patched")
    command.add_argument("routed")
    command.add_argument("nets")
    command.add_argument("--out", required=True)
    command = commands.add_parser("compare")
    command.add_argument("base")
    command.add_argument("patched")
    command.add_argument("nets")
    command.add_argument("--report", required=True)
    command = commands.add_parser("rects")
    command.add_argument("defname")
    command.add_argument("--out", required=True)
    command = commands.add_parser("slacks")
    command.add_argument("base")
    command.add_argument("patched")
    command.add_argument("--limit", type=float, default=0.1)
    command = commands.add_parser("nearest")
    command.add_argument("spares")
    command.add_argument("points", nargs="+")
    arguments = parser.parse_args()
    try:
        result = {"spares": add_spares, "patch": make_patch, "splice": splice, "compare": compare,
                  "rects": rects, "slacks": slacks, "nearest": nearest}[arguments.command](arguments)
    except (DefError, OSError, KeyError, ValueError) as error:
        print(f"FAIL eco_def {arguments.command}: {error}")
        return 1
    return result or 0


if __name__ == "__main__":
    sys.exit(main())
