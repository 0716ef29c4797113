import os
import subprocess
import sys

import klayout.db as db


def settings(*names):
    script = "source flow/settings.tcl\n" + "".join(f'puts "{name}=[join ${name}]"\n' for name in names)
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return {name: value.split() for name, value in (line.split("=", 1) for line in text.splitlines())}


found = settings("tech_lef", "cell_lefs", "macro_lefs", "cell_gds", "layer_map", "macro_masters", "design")
design = found["design"][0]

# the platform's layer map, with every LEF named by its full path so that vias resolve wherever the DEF lies
technology = db.Technology()
technology.load(found["layer_map"][0])
options = technology.load_layout_options
options.lefdef_config.lef_files = found["tech_lef"] + found["cell_lefs"] + found["macro_lefs"]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(os.environ["FINAL_DEF"], options)
top = layout.cell(design)

# the cells' own layouts replace their abstracts and stay instances under the top cell; the vias stay as read
masters = set()
for lef in found["cell_lefs"] + found["macro_lefs"]:
    with open(lef) as text:
        masters.update(line.split()[1] for line in text if line.startswith("MACRO "))
used = {layout.cell(index).name for index in top.each_child_cell()} & masters
for name in used:
    layout.cell(name).clear()
for gds in found["cell_gds"]:
    library = db.LoadLayoutOptions()
    library.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    layout.read(gds, library)

# library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# the SRAMs come with no layout from the platform, so they stay empty cells
empty = sorted(name for name in used if layout.cell(name).is_empty())
missing = [name for name in empty if name not in found["macro_masters"]]
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")

layout.write(os.environ["FINAL_GDS"])
print(f"streamed {design}: {len(used)} cells, {top.child_instances()} instances, empty: {' '.join(empty)}")
