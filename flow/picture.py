# Layout picture

import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
width_px = 1100

# Read the routed layout with the platform's layer map
# The LEF files are named by full path, because the technology file's own
# paths count from the DEF's folder.
macros = ("fakeregfile_32x46", "fakeram_256x64", "fakeram7_64x256")
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    *(f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")),
    *(f"{platform}/lef/{macro}.lef" for macro in macros),
]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(os.environ["INPUT"], options)
top = layout.top_cell()
print(f"picture: read {os.environ['INPUT']}")

# Read each SRAM's size from its LEF
# The reader leaves the SRAM cells empty, so their outlines come from SIZE.
sizes = {}
for macro in macros:
    text = open(f"{platform}/lef/{macro}.lef").read()
    found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    sizes[macro] = pya.DBox(0, 0, float(found.group(1)), float(found.group(2)))

# Name each SRAM by its function and index
# Banks and buffers are told apart by master, and the index comes from the
# instance path, as in the floorplan.
kinds = {"capture": "#7fa7d9", "reference": "#8cc98c", "buffer": "#e8b86a", "profile": "#c49bd6"}
srams = []
for instance in top.each_inst():
    master = instance.cell.name
    if master not in sizes:
        continue
    name = instance.property(options.lefdef_config.instance_property_name)
    index = re.findall(r"\[(\d+)\]", name)
    if master == "fakeregfile_32x46":
        kind, label = "buffer", f"lane {index[-1]}"
    elif master == "fakeram7_64x256":
        kind, label = "profile", "profile\nmemory"
    elif "capture" in name:
        kind, label = "capture", f"capture\nbank {index[-1]}"
    elif "reference" in name:
        kind, label = "reference", f"reference\nbank {index[-1]}"
    else:
        print(f"picture: error: cannot tell the function of {name}")
        sys.exit(1)
    box = instance.dcplx_trans * sizes[master]
    srams.append((kind, label, box))
    print(f"picture: {name} is {label.replace(chr(10), ' ')}")
if len(srams) != 13:
    print(f"picture: error: found {len(srams)} SRAMs, expected 13")
    sys.exit(1)

# Write a label as polygons, as large as fits in a box
# Text as polygons keeps its size in um at any picture width. The label is
# turned upright in a tall box where that makes it larger.
generator = pya.TextGenerator.default_generator()


def label_region(text, box, largest):
    region = pya.Region()
    for number, line in enumerate(text.split("\n")):
        shape = generator.text(line, layout.dbu, 1 / generator.dheight())
        region += shape.moved(-shape.bbox().center().x, -round(number * 1.4 / layout.dbu))
    region.move(-region.bbox().center().x, -region.bbox().center().y)
    fits = []
    for turn in (pya.Trans.R0, pya.Trans.R90):
        turned = region.transformed(pya.Trans(turn))
        size = turned.bbox().to_dtype(layout.dbu)
        fits.append((min(0.85 * box.width() / size.width(), 0.85 * box.height() / size.height(), largest), turned))
    scale, turned = fits[1] if fits[1][0] > 1.3 * fits[0][0] else fits[0]
    return turned.transformed(pya.ICplxTrans(scale)).moved(box.center().to_itype(layout.dbu) - pya.Point())


# Mark each spare-cell group
# The group's box spans its cells' origins, widened by a micron so that it
# shows at the picture's scale.
groups = {}
for instance in top.each_inst():
    name = instance.property(options.lefdef_config.instance_property_name)
    found = re.match(r"spare_g(\d+)_", name or "")
    if found:
        point = instance.dcplx_trans * pya.DPoint(0, 0)
        group = found.group(1)
        groups[group] = groups.get(group, pya.DBox()) + pya.DBox(point, point)
spare_layer = layout.layer(1020, 0)
for box in groups.values():
    top.shapes(spare_layer).insert(box.enlarged(1.0, 1.0))
print(f"picture: {len(groups)} spare groups marked")

# Mark the spares and wires of a metal-only change
# CHANGE_CELLS and CHANGE_NETS name files of one name a line; without them
# the picture is that of the base.
change_cells = set(open(os.environ["CHANGE_CELLS"]).read().split()) if os.environ.get("CHANGE_CELLS") else set()
change_nets = set(open(os.environ["CHANGE_NETS"]).read().split()) if os.environ.get("CHANGE_NETS") else set()
change_layer = layout.layer(1021, 0)
if change_cells:
    for instance in top.each_inst():
        name = instance.property(options.lefdef_config.instance_property_name)
        if name in change_cells:
            point = instance.dcplx_trans * pya.DPoint(0, 0)
            top.shapes(change_layer).insert(pya.DBox(point, point).enlarged(1.5, 1.5))
if change_nets:
    wires = 0
    for index in layout.layer_indexes():
        if not re.fullmatch(r"M[2-7]", layout.get_info(index).name or ""):
            continue
        for shape in top.shapes(index).each():
            if shape.property(options.lefdef_config.net_property_name) in change_nets:
                top.shapes(change_layer).insert(shape.dbbox().enlarged(0.4, 0.4))
                wires += 1
    print(f"picture: {len(change_cells)} changed cells and {wires} wire shapes of {len(change_nets)} nets marked")

# Draw SRAM outlines and labels on layers that the kit leaves free
label_layer = layout.layer(1000, 0)
for kind, label, box in srams:
    layer = layout.layer(1001 + list(kinds).index(kind), 0)
    top.shapes(layer).insert(box)
    top.shapes(label_layer).insert(label_region(label, box, 6))

# Group the elastic buffers under one label
buffers = pya.DBox()
for kind, label, box in srams:
    if kind == "buffer":
        buffers += box
backdrop = pya.DBox(buffers.right + 1, buffers.bottom, buffers.right + 8, buffers.top)
top.shapes(layout.layer(1010, 0)).insert(backdrop)
top.shapes(label_layer).insert(label_region("elastic buffers", backdrop, 6))

# Set up a view without grid, rulers or cell frames
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("ghost-cells-visible", "false")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.max_hier()
view.clear_layers()


def show(layer, fill, frame, dither=0):
    node = pya.LayerPropertiesNode()
    node.source = f"{layer.layer}/{layer.datatype}"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)


# Draw wires faintly, then SRAMs and labels on top
# A layer later in the list is drawn over the ones before it. The M8 and M9
# mesh would cover everything, so it is left out.
kit_layers = {layout.get_info(index).name: layout.get_info(index) for index in layout.layer_indexes()}
for metal, color in (("M2", "#dadada"), ("M3", "#dadada"), ("M4", "#dadada"),
                     ("M5", "#b4bccb"), ("M6", "#b4bccb"), ("M7", "#9aa6ba")):
    show(kit_layers[metal], color, color)
show(kit_layers["DIEAREA"], "#ffffff", "#606060", 1)
for number, kind in enumerate(kinds):
    show(pya.LayerInfo(1001 + number, 0), kinds[kind], "#303030")
show(pya.LayerInfo(1010, 0), "#ffffff", "#ffffff")
show(pya.LayerInfo(1020, 0), "#d62728", "#d62728")
if change_cells or change_nets:
    show(pya.LayerInfo(1021, 0), "#1a1a80", "#1a1a80")
show(pya.LayerInfo(1000, 0), "#202020", "#202020")

# Save the picture at the die's aspect ratio
die = top.dbbox()
height_px = round(width_px * die.height() / die.width())
view.save_image_with_options(os.environ["RESULT"], width_px, height_px, 0, 1, 0, die.enlarged(1, 1), False)
print(f"picture: wrote {os.environ['RESULT']} at {width_px} x {height_px}")
