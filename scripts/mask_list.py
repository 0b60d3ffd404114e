#!/usr/bin/env python3
"""Mask list of a metal-only change"""

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL = re.compile(r"M\d+$")
VIA = re.compile(r"V\d+$")
CLASSES = ["metal", "via", "other"]
PURPOSES = {"drawing", "pin", "label", "net", "blockage"}

failures = []
start = time.time()


def say(text):
    print(f"mask_list: {text}", flush=True)


def fail(text):
    failures.append(text)
    say(f"FAIL {text}")


def short_path(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def read_layer_map(platform):
    """Name and purpose of every GDS layer and datatype of the platform."""
    technology_file = os.path.join(platform, "KLayout", "asap7.lyt")
    technology = ElementTree.parse(technology_file).getroot()
    properties_file = os.path.join(platform, "KLayout", technology.findtext("layer-properties_file"))
    names = {}

    # Take the layer properties first, whose names carry the purpose
    for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        text = re.match(r"\s*\d+\s*/\s*\d+\s+(.+?)\s*$", entry.findtext("name") or "")
        if not source or not text:
            continue
        words = text.group(1).split()
        if len(words) > 1 and words[-1].lower() in PURPOSES:
            name, purpose = " ".join(words[:-1]), words[-1].lower()
        else:
            name, purpose = " ".join(words), "drawing"
        names[(int(source.group(1)), int(source.group(2)))] = (name, purpose)

    # Add the layers that only the LEF and DEF reader writes
    layer_map = technology.findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", layer_map):
        base, _, suffix = name.partition(".")
        names.setdefault((int(layer), int(datatype)), (base, suffix.lower() or "drawing"))
    say(f"{len(names)} layers in the map of {short_path(properties_file)} and {short_path(technology_file)}")
    return names


def layer_class(name):
    if METAL.match(name):
        return "metal"
    if VIA.match(name):
        return "via"
    return "other"


def mask_order(name):
    level = re.sub(r"\D", "", name)
    return CLASSES.index(layer_class(name)), int(level) if level else 0, name


def read_layout(path, top_name):
    layout = db.Layout()
    began = time.time()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {short_path(path)}: {str(error).splitlines()[0]}")
        return None, None
    top = layout.cell(top_name)
    if top is None:
        fail(f"{short_path(path)} has no cell {top_name}")
        return layout, None
    say(f"read {short_path(path)} in {time.time() - began:.1f} s: {layout.cells()} cells, "
        f"{top.child_instances()} instances in {top_name}")
    return layout, top


def layer_indexes(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def shape_key(shape):
    if shape.is_box():
        return ("box", str(shape.box))
    if shape.is_path():
        return ("path", str(shape.path))
    if shape.is_text():
        return ("text", str(shape.text))
    if shape.is_polygon() or shape.is_simple_polygon():
        return ("polygon", str(shape.polygon))
    return ("other", str(shape))


def instance_key(names, instance):
    key = (names[instance.cell_index], str(instance.trans))
    if instance.is_complex():
        key += (str(instance.cplx_trans),)
    if instance.is_regular_array():
        key += (str(instance.a), str(instance.b), instance.na, instance.nb)
    return key


def cell_names(layout):
    return {cell.cell_index(): cell.name for cell in layout.each_cell()}


def master_layers(names, cell, indexes, cache):
    """Layers of a master's own shapes, keyed by GDS number, with the
    content on each, and its child instances."""
    name = cell.name
    if name not in cache:
        shapes = {}
        for number, index in indexes.items():
            keys = sorted(shape_key(shape) for shape in cell.shapes(index).each())
            if keys:
                shapes[number] = keys
        children = sorted(instance_key(names, instance) for instance in cell.each_inst())
        cache[name] = (shapes, children)
    return cache[name]


def used_layers(layout, cell, indexes):
    return {number for number, index in indexes.items() if not cell.bbox(index).empty()}


def master_differences(base, change, base_top, change_top, base_indexes, change_indexes):
    """GDS layers on which a master placed under both tops differs."""
    began = time.time()
    base_cache, change_cache = {}, {}
    base_names, change_names = cell_names(base), cell_names(change)
    layers = collections.defaultdict(list)
    base_masters = {base.cell_name(index) for index in base_top.called_cells()}
    change_masters = {change.cell_name(index) for index in change_top.called_cells()}
    for name in sorted(base_masters & change_masters):
        base_cell, change_cell = base.cell(name), change.cell(name)
        base_shapes, base_children = master_layers(base_names, base_cell, base_indexes, base_cache)
        change_shapes, change_children = master_layers(change_names, change_cell, change_indexes, change_cache)
        differing = {number for number in set(base_shapes) | set(change_shapes)
                     if base_shapes.get(number) != change_shapes.get(number)}
        if base_children != change_children:
            differing |= used_layers(base, base_cell, base_indexes) | used_layers(change, change_cell, change_indexes)
        for number in differing:
            layers[number].append(name)
    say(f"compared {len(base_masters & change_masters)} masters placed in both, "
        f"{len(layers)} layers hold a master that differs, in {time.time() - began:.1f} s")
    return layers


def instance_windows(top, indexes, keys, wanted, windows):
    """Add the bounding box on each layer of the top's instances in wanted."""
    wanted = collections.Counter(wanted)
    if not wanted:
        return
    for key, instance in zip(keys, top.each_inst()):
        if wanted[key] <= 0:
            continue
        wanted[key] -= 1
        for number, index in indexes.items():
            box = instance.bbox(index)
            if not box.empty():
                windows[number].append(box)


def own_shape_windows(base_top, change_top, base_index, change_index):
    """Boxes around the top's own shapes that differ on one layer."""
    base_keys = collections.Counter(shape_key(shape) for shape in base_top.shapes(base_index).each()) \
        if base_index is not None else collections.Counter()
    change_keys = collections.Counter(shape_key(shape) for shape in change_top.shapes(change_index).each()) \
        if change_index is not None else collections.Counter()
    windows = []
    for top, index, keys in ((base_top, base_index, base_keys - change_keys),
                             (change_top, change_index, change_keys - base_keys)):
        if not keys:
            continue
        for shape in top.shapes(index).each():
            key = shape_key(shape)
            if keys[key] > 0:
                keys[key] -= 1
                windows.append(shape.bbox().enlarged(1, 1))
    return windows


def flat_contents(layout, top, index, window):
    """Merged polygons and sorted labels of one layer inside the window."""
    if index is None:
        return db.Region(), []
    polygons = db.Region(db.RecursiveShapeIterator(layout, top, index, window, False)) & window
    texts = db.Texts(db.RecursiveShapeIterator(layout, top, index, window, False)).interacting(window)
    labels = [(text.string, text.x, text.y) for text in texts.each()]
    return polygons, sorted(labels)


def compare_layer(base, change, base_top, change_top, base_index, change_index, windows):
    window = db.Region()
    for box in windows:
        window.insert(box)
    window.merge()
    base_polygons, base_labels = flat_contents(base, base_top, base_index, window)
    change_polygons, change_labels = flat_contents(change, change_top, change_index, window)
    added = change_polygons - base_polygons
    removed = base_polygons - change_polygons
    labels_added = collections.Counter(change_labels) - collections.Counter(base_labels)
    labels_removed = collections.Counter(base_labels) - collections.Counter(change_labels)
    return {
        "shapes added": added.count() + sum(labels_added.values()),
        "shapes removed": removed.count() + sum(labels_removed.values()),
        "area added": added.area(),
        "area removed": removed.area(),
    }


def write_report(path, arguments, names, changed, equal_count):
    square_um = arguments.dbu * arguments.dbu
    columns = ["Layer", "GDS", "Class", "Shapes added", "Shapes removed", "Added (um2)", "Removed (um2)"]
    rows = []
    for number, result in changed:
        name, purpose = names.get(number, ("unmapped", ""))
        rows.append([f"{name} {purpose}".strip(), f"{number[0]}/{number[1]}", layer_class(name),
                     str(result["shapes added"]), str(result["shapes removed"]),
                     f"{result['area added'] * square_um:.4f}", f"{result['area removed'] * square_um:.4f}"])
    widths = [max([len(column)] + [len(row[position]) for row in rows]) for position, column in enumerate(columns)]
    rule = " ".join("=" * width for width in widths)

    lines = ["Mask list", "=========", ""]
    lines += [f"The layout {short_path(arguments.change)} was compared with the base layout "
              f"{short_path(arguments.base)} on every GDS layer and datatype that either file holds. The top cell "
              f"{arguments.top} was flattened, and each layer was compared as merged polygons and its labels by "
              "text and position. A shape in the table is a merged polygon of the added or removed area, or a "
              "label.", ""]
    if rows:
        lines += [rule, " ".join(column.ljust(width) for column, width in zip(columns, widths)).rstrip(), rule]
        lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
        lines += [rule, ""]
        masks = sorted({names[number][0] for number, _ in changed if number in names}, key=mask_order)
        if len(masks) == 1:
            lines += [f"The changed mask is {masks[0]}.", ""]
        else:
            lines += [f"The changed masks are {', '.join(masks[:-1])} and {masks[-1]}.", ""]
    lines += [f"Of the {len(changed) + equal_count} layers compared, {equal_count} are equal "
              f"and {len(changed)} {'differs' if len(changed) == 1 else 'differ'}.", ""]
    base_layers = [row[0] + " " + row[1] for row in rows if row[2] == "other"]
    if base_layers:
        lines += [f"The change is not metal-only, because {', '.join(base_layers)} "
                  f"{'differs' if len(base_layers) == 1 else 'differ'}.", ""]
    elif rows:
        lines += ["Every changed layer is a metal or via layer.", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    say(f"wrote {short_path(path)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="GDS of the released layout")
    parser.add_argument("--change", required=True, help="GDS of the metal-only change")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--platform", required=True, help="platform folder with KLayout/asap7.lyt")
    parser.add_argument("--report", required=True, help="reStructuredText mask list to write")
    arguments = parser.parse_args()

    try:
        names = read_layer_map(arguments.platform)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the platform layer map: {error}")
        return 1
    base, base_top = read_layout(arguments.base, arguments.top)
    change, change_top = read_layout(arguments.change, arguments.top)
    if base_top is None or change_top is None:
        say(f"{len(failures)} failed")
        return 1
    if base.dbu != change.dbu:
        fail(f"database units differ: {base.dbu} and {change.dbu} um")
        say(f"{len(failures)} failed")
        return 1
    arguments.dbu = base.dbu

    # Name every layer of either file
    base_indexes, change_indexes = layer_indexes(base), layer_indexes(change)
    numbers = sorted(set(base_indexes) | set(change_indexes))
    for number in numbers:
        if number not in names:
            fail(f"layer {number[0]}/{number[1]} is not in the platform layer map")
    say(f"{len(numbers)} layers in the two files")

    # Compare the masters placed under both tops
    master_layers_differing = master_differences(base, change, base_top, change_top, base_indexes, change_indexes)

    # Find the instances of the top that only one file holds
    began = time.time()
    base_names, change_names = cell_names(base), cell_names(change)
    base_keys = [instance_key(base_names, instance) for instance in base_top.each_inst()]
    change_keys = [instance_key(change_names, instance) for instance in change_top.each_inst()]
    base_instances, change_instances = collections.Counter(base_keys), collections.Counter(change_keys)
    removed_instances = base_instances - change_instances
    added_instances = change_instances - base_instances
    windows = collections.defaultdict(list)
    instance_windows(base_top, base_indexes, base_keys, removed_instances, windows)
    instance_windows(change_top, change_indexes, change_keys, added_instances, windows)
    say(f"{sum(removed_instances.values())} instances removed and {sum(added_instances.values())} added "
        f"in {time.time() - began:.1f} s")

    # Compare each layer where its own shapes, its instances or a master differ
    # A master that differs is placed anywhere, so its layers are compared
    # over the whole top. Elsewhere only the boxes around the differing shapes
    # and instances can differ, and the flattened layer is compared there.
    whole = base_top.bbox() + change_top.bbox()
    changed = []
    equal_count = 0
    for number in numbers:
        began = time.time()
        base_index, change_index = base_indexes.get(number), change_indexes.get(number)
        boxes = windows.get(number, []) + own_shape_windows(base_top, change_top, base_index, change_index)
        if number in master_layers_differing:
            say(f"{number[0]}/{number[1]}: masters differ ({', '.join(master_layers_differing[number][:3])}), "
                "comparing the whole top")
            boxes = [whole]
        if not boxes:
            equal_count += 1
            continue
        result = compare_layer(base, change, base_top, change_top, base_index, change_index, boxes)
        name = names.get(number, ("unmapped", ""))[0]
        if result["shapes added"] or result["shapes removed"]:
            changed.append((number, result))
            say(f"{number[0]}/{number[1]} ({name}) differs: {result['shapes added']} shapes added, "
                f"{result['shapes removed']} removed, in {len(boxes)} windows, {time.time() - began:.1f} s")
            if number in names and layer_class(name) == "other":
                fail(f"{name} {number[0]}/{number[1]} differs, and a metal-only change may alter only "
                     "metal and via layers")
        else:
            equal_count += 1
            say(f"{number[0]}/{number[1]} ({name}) is equal in {len(boxes)} windows, {time.time() - began:.1f} s")

    if not changed:
        fail("the two files are equal in every layer")
    write_report(arguments.report, arguments, names, changed, equal_count)
    if failures:
        say(f"{len(failures)} failed")
        return 1
    say(f"{len(changed)} changed layers, all metal or via, in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
