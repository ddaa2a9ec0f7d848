# ----------------------------------------------------------------------------
# stream.py - final GDS from the routed DEF and cell layouts
# ----------------------------------------------------------------------------
# Usage: stream.py DEF GDS TOP --lef FILE... --gds FILE... [--empty REGEX]
import argparse
import collections
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("top")
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--empty", default="")
parser.add_argument("--lyt-lefs", action="store_true", help="keep the .lyt's own LEF paths, to show the via check failing")
args = parser.parse_args()

# The platform's .lyt names its LEF files relative to the DEF's folder, and
# KLayout drops every via it cannot resolve with only a warning. The LEF
# files are therefore given by absolute path here.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
if not args.lyt_lefs:
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

# A wire that ends in a stub shorter than its half width, written as a last
# point with an extension of 0, is joined by KLayout into one path that ends
# at the stub, so the segment before it loses the extension that the database
# gives it (9 M2 slivers of 6 nm on the slice of run slice-eco-8). The stub
# lies inside that extension, so its point is dropped from a copy of the DEF.
def half_widths(paths):
    widths = {}
    layer = None
    for path in paths:
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "LAYER":
                    layer = words[1]
                elif len(words) >= 2 and words[0] == "WIDTH" and layer and layer not in widths:
                    widths[layer] = float(words[1]) / 2
    return widths


def drop_stubs(def_file, copy_file, widths, units):
    token = re.compile(r"\(([^()]*)\)|(;)|(\S+)")
    dropped = 0
    with open(def_file) as text:
        lines = text.read()
    start = lines.find("\nNETS ")
    end = lines.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"stream.py: no NETS section in {def_file}")
    keep = []
    layer = None
    x = y = None
    previous = None
    cut = start
    matches = list(token.finditer(lines, start, end))
    for index, match in enumerate(matches):
        point, semicolon, word = match.groups()
        if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(matches):
            layer = matches[index + 1].group(3)
            previous = None
            continue
        if word == "-" or semicolon:
            previous = None
            continue
        if point is None:
            via = re.match(r"VIA(\d)(\d)", word or "")
            if via and layer:
                lower, upper = f"M{via.group(1)}", f"M{via.group(2)}"
                layer = upper if layer == lower else lower
            if word and word != "+":
                previous = None
            continue
        values = point.split()
        if len(values) not in (2, 3) or not re.fullmatch(r"[-\d*]+", values[0]):
            previous = None
            continue
        new_x = x if values[0] == "*" else int(values[0])
        new_y = y if values[1] == "*" else int(values[1])
        following = matches[index + 1].groups() if index + 1 < len(matches) else (None, ";", None)
        ends_wire = following[1] == ";" or following[2] in ("NEW", "+")
        if (len(values) == 3 and previous is not None and ends_wire and layer in widths
                and abs(new_x - previous[0]) + abs(new_y - previous[1]) < widths[layer] * units):
            keep.append(lines[cut:match.start()])
            cut = match.end()
            dropped += 1
            continue
        x, y = new_x, new_y
        previous = (x, y)
    keep.append(lines[cut:])
    with open(copy_file, "w") as text:
        text.write(lines[:start] + "".join(keep))
    return dropped


units_match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", open(args.def_file).read(4096))
if not units_match:
    sys.exit(f"stream.py: no UNITS DISTANCE MICRONS in {args.def_file}")
def_copy = args.gds_file + ".def"
dropped = drop_stubs(args.def_file, def_copy, half_widths(args.lef), int(units_match.group(1)))
print(f"stubs: {dropped} wire end stubs shorter than their half width dropped")

layout = db.Layout()
layout.read(def_copy, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream.py: no cell {args.top} in {args.def_file}")

# Cells from the LEF abstracts are emptied and marked as ghosts, so that the
# first GDS that holds a cell fills it and later files skip it. The slice's
# GDS comes first at the top, so its own cells are not drawn twice.
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    cell.clear()
    cell.ghost_cell = True

merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in args.gds:
    print(f"reading {path}")
    layout.read(path, merge)

# Empty cells
allowed = re.compile(args.empty) if args.empty else None
errors = 0
for index in top.called_cells():
    cell = layout.cell(index)
    if not cell.is_empty():
        continue
    if allowed and allowed.fullmatch(cell.name):
        print(f"note: {cell.name} has no layout and stays an empty cell")
    else:
        print(f"error: {cell.name} has no layout in any GDS file")
        errors += 1


# Vias: every via that the DEF's routed nets place must be in the GDS
def via_names(paths):
    names = set()
    for path in paths:
        with open(path) as text:
            for line in text:
                found = re.match(r"\s*VIA\s+(\S+)", line)
                if found and not line.rstrip().endswith(";"):
                    names.add(found.group(1))
    return names


names = via_names(args.lef)
def_vias = collections.Counter()
with open(args.def_file) as text:
    section = None
    for line in text:
        words = line.split()
        if not words:
            continue
        if words[0] in ("VIAS", "NETS", "SPECIALNETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "VIAS" and words[0] == "-":
            names.add(words[1])
        elif section == "NETS":
            def_vias.update(word for word in words if word in names)

gds_vias = collections.Counter()
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA_") and not instance.cell.is_empty():
        gds_vias[instance.cell.name[4:]] += instance.size()
missing = {name: count - gds_vias[name] for name, count in def_vias.items() if gds_vias[name] < count}
print(f"vias: {sum(def_vias.values())} in the DEF's routed nets, {sum(gds_vias.values())} in the GDS top cell")
if not def_vias or missing:
    for name, count in sorted(missing.items()):
        print(f"error: {count} vias {name} of the routed nets are missing from the GDS")
    if not def_vias:
        print("error: the DEF has no routed vias")
    errors += 1

if errors:
    sys.exit(f"stream.py: {errors} errors, no GDS written")

save = db.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(args.gds_file, save)
print(f"wrote {args.gds_file}")
