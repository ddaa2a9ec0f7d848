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

layout = db.Layout()
layout.read(args.def_file, options)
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
