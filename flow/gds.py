import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
out = os.environ.get("FLOW_DIR", "build/flow")
top = "guava_ulc"

# layer map and DEF options of the platform's technology, with the LEF files given by full path
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef",
    )
]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(os.path.join(out, "final.def"), options)
top_index = layout.cell(top).cell_index()

# cell bodies come from the libraries' GDS, so the abstracts that DEF reading made are emptied
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

final = db.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(layout.cell(top))

# The macro has no GDS in the platform, so it stays an empty cell of its own name, to be
# replaced by the memory compiler's layout.
errors = []
empty_allowed = re.compile(r"fakeram_256x128$")
for cell in final.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        errors.append(f"cell {cell.name} has no layout")
    if cell.name != top and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is not placed under {top}")
if errors:
    print("\n".join(errors[:20]))
    sys.exit(f"gds: {len(errors)} errors")

final.write(os.path.join(out, "final.gds"))
print(f"gds: {final.cells()} cells written to {out}/final.gds")
