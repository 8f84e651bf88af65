import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = True

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell layouts take the place of the LEF abstracts
replaced = set()
for path in gds.split(","):
    library = pya.Layout()
    library.read(path)
    for library_cell in library.each_cell():
        if not layout.has_cell(library_cell.name) or library_cell.name == top.name:
            continue
        cell = layout.cell(layout.cell_by_name(library_cell.name))
        cell.clear()
        cell.copy_tree(library_cell)
        replaced.add(library_cell.name)

# every standard cell and macro of the LEF files needs a layout, unless it may stay empty
masters = set()
for path in lefs.split(","):
    with open(path) as handle:
        masters.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))
empty = re.compile(allow_empty)
missing = []
for cell in top.each_child_cell():
    name = layout.cell(cell).name
    if name in masters and name not in replaced and not empty.match(name):
        missing.append(name)
if missing:
    print(f"no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")
    sys.exit(1)

# Zero dates in the library and structure headers and a fixed library name, so that the same DEF always gives the
# same bytes and a rebuild can be compared with the release by its hash.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
save_options.gds2_libname = "LIB"
layout.write(out, save_options)
print(f"wrote {out} with {len(replaced)} cells from the kit")
