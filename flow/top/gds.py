# Streams the final DEF with the cells' own layouts: every cell that a GDS
# file holds replaces its LEF view, and a cell missing from them stops the
# merge unless its name matches the allowed pattern. Vias that the DEF
# reader makes are kept as they are.
import re
import sys

import pya

tech = pya.Technology()
tech.load(lyt)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

sources = []
for path in gds.split():
    source = pya.Layout()
    source.read(path)
    sources.append((path, source))

allowed = re.compile(allow_empty) if allow_empty else None
missing = []
replaced = 0
for index in list(top.each_child_cell()):
    cell = layout.cell(index)
    name = cell.name
    if name.startswith("VIA_"):
        continue
    found = None
    for path, source in sources:
        if source.has_cell(name):
            found = source.cell(name)
            break
    if found is None:
        if not (allowed and allowed.fullmatch(name)):
            missing.append(name)
        continue
    cell.clear()
    cell.copy_tree(found)
    replaced += 1

if missing:
    print("no layout for %d cells: %s" % (len(missing), " ".join(sorted(missing)[:20])), flush=True)
    sys.exit(1)
layout.write(out)
print("wrote %s: %d cells from GDS" % (out, replaced))
