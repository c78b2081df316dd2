import os

import pya

# klayout -zz -rd def_file=... -rd gds_file=... -rd tech_file=... -rd lef_files="..." -rd cell_gds="..." -r merge_gds.py
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options

# The technology's LEF and map paths would count from the DEF's folder, so they are given in full.
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.map_file = os.path.join(os.path.dirname(tech_file), lefdef.map_file)
lefdef.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell layouts replace the LEF views
library = pya.Layout()
for path in cell_gds.split():
    library.read(path)
names = {cell.name: cell for cell in library.each_cell()}

missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    source = names.get(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)

if missing:
    raise RuntimeError(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

# cells that only the library brought in and nothing uses
layout.cleanup()
layout.write(gds_file)
print(f"wrote {gds_file}: {layout.cells()} cells")
