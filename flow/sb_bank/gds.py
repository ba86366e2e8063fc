# sb_bank GDS from the routed DEF

import os
import re
import sys

import klayout.db as db

build_dir = os.environ["BUILD_DIR"]
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = "sb_bank"
definition = os.path.join(build_dir, "final.def")
output = os.path.join(build_dir, "final.gds")

# Take layers and options from the kit's technology file
technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# Name the LEFs by absolute path, since the reader counts relative ones
# from the DEF's folder and drops vias it cannot find with only a warning
lef_dir = os.path.join(platform_dir, "lef")
options.lefdef_config.lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(lef_dir, "fakeregfile_128x64.lef"),
]

print(f"Reading {definition}", flush=True)
layout = db.Layout()
layout.read(definition, options)
top_index = layout.cell(design).cell_index()

# Empty every cell that the LEFs made, so the kit's GDS fills them
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for flavour in ("L", "SL", "R"):
    cells = os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds")
    print(f"Reading {cells}", flush=True)
    layout.read(cells)

# Copy the design's tree alone into the output
merged = db.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

# Fail on a cell without layout, except the register file, which the kit
# ships as an abstract only
errors = 0
allowed_empty = re.compile(r"fakeregfile_.*")
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed_empty.match(cell.name):
            print(f"Cell {cell.name} has no layout and stays a black box")
        else:
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
merged.write(output + ".new", save_options)
os.replace(output + ".new", output)
print(f"Wrote {output} with {merged.cells()} cells")
