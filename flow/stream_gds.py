# GDS merge

import re
import sys

import pya

platform = platform_dir

# Read the routed layout with the platform's layer map
# The LEF files are named by full path, because the technology file's own
# paths count from the DEF's folder and vias go missing without a warning.
lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    *(f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")),
    *(f"{platform}/lef/{macro}.lef" for macro in ("fakeregfile_32x46", "fakeram_256x64", "fakeram7_64x256")),
]
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
print(f"stream: read {def_file}")

# Empty every cell but the vias, then read the cells' own layouts
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
cell_gds = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL")]
for name in cell_gds:
    layout.read(name)
    print(f"stream: merged {name}")

# Keep the design's own tree
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# Check that every cell has a layout
# The SRAMs ship no GDS and stay empty, as the pattern allows.
allowed = re.compile(allow_empty)
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"stream: {cell.name} left empty")
        else:
            print(f"stream: error: {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: error: {cell.name} is not placed")
        errors += 1

merged.write(gds_file)
print(f"stream: wrote {gds_file} with {errors} errors")
sys.exit(1 if errors else 0)
