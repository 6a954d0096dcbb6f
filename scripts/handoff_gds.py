import argparse
import collections
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--layers", required=True, help="the kit's layer properties file")
parser.add_argument("--tech-lef", required=True)
args = parser.parse_args()

failed = 0


def verdict(passed, item, text):
    global failed
    print(f"{'PASS' if passed else 'FAIL'} gds {item}: {text}")
    if not passed:
        failed += 1


layout = db.Layout()
layout.read(args.gds)

# top cell
tops = [cell.name for cell in layout.top_cells()]
verdict(tops == [args.top], "top", f"top cells {', '.join(tops) or 'none'}")
top = layout.cell(args.top)
if top is None:
    sys.exit(1)

# components of the DEF, and its vias and the kit's, whose cells the GDS may place as well
components = collections.Counter()
vias = set()
section = None
with open(args.def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "VIAS") and len(words) > 1 and words[1].isdigit():
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            if words[1] == "COMPONENTS":
                break
            continue
        if section == "COMPONENTS" and words[0] == "-":
            components[words[2]] += 1
        elif section == "VIAS" and words[0] == "-":
            vias.add(words[1])
with open(args.tech_lef) as stream:
    for line in stream:
        match = re.match(r"^VIA\s+(\S+)", line)
        if match:
            vias.add(match.group(1))
if not components:
    verdict(False, "instances", f"no COMPONENTS in {args.def_file}")
    sys.exit(1)

# instances of the top cell, by the cell that each places
placed = collections.Counter()
for instance in top.each_inst():
    placed[instance.cell.name] += instance.size()
via_instances = 0
strangers = []
for name, count in placed.items():
    if name in components:
        continue
    if name.startswith("VIA_") and name[4:] in vias:
        via_instances += count
    else:
        strangers.append(name)
differences = [f"{name} {placed.get(name, 0)} against {count}"
               for name, count in sorted(components.items()) if placed.get(name, 0) != count]
cells = sum(components.values())
verdict(not differences and not strangers, "instances",
        f"{sum(placed[name] for name in components)} of the DEF's {cells} components in {len(components)} masters"
        f" placed as the DEF has them, {len(differences)} masters differ"
        + (f" (first {differences[0]})" if differences else "")
        + f", {len(strangers)} other cells" + (f" ({', '.join(strangers[:3])})" if strangers else "")
        + f", and {via_instances} via instances")

# layers
kit_layers = set()
with open(args.layers) as stream:
    for match in re.finditer(r"<source>(\d+)/(\d+)@\d+</source>", stream.read()):
        kit_layers.add((int(match.group(1)), int(match.group(2))))
used = set()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
        used.add((info.layer, info.datatype))
foreign = sorted(used - kit_layers)
verdict(bool(kit_layers) and not foreign, "layers",
        f"{len(used)} layers drawn, {len(foreign)} outside the kit's {len(kit_layers)}"
        + (f" ({', '.join(f'{layer}/{datatype}' for layer, datatype in foreign)})" if foreign else ""))

sys.exit(1 if failed else 0)
