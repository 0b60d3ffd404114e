#!/usr/bin/env python3
"""Cell density and guide congestion by region of a global-route layout"""

import argparse
import collections
import math
import re
import sys
from pathlib import Path

import numpy

SKIPPED_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_PINS = {"CLK", "clk", "wclk", "rclk"}
SCAN_PINS = {"SE", "SI"}
ORIENTATIONS = ("N", "S", "FN", "FS")


class Failure(Exception):
    pass


def say(message):
    print(f"region_map: {message}", flush=True)


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{path} is missing")
    return path.read_text()


def layer_range(text, order):
    """Layers of a name such as M2-M7 or M4, in the technology's order."""
    first, _, last = text.partition("-")
    last = last or first
    if first not in order or last not in order or order.index(first) > order.index(last):
        raise Failure(f"unknown layer range {text}")
    return order[order.index(first):order.index(last) + 1]


# Read the routing layers of the technology
def read_technology(path):
    layers = {}
    order = []
    name = None
    for line in read_text(path).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            name = words[1]
            continue
        if name is None:
            continue
        if words[:2] == ["TYPE", "ROUTING"] and name not in layers:
            layers[name] = {}
            order.append(name)
        elif words[:1] == ["END"] and words[1:2] == [name]:
            name = None
        elif name in layers:
            found = re.match(r"^\s*(DIRECTION|WIDTH|SPACING)\s+(\S+)\s*;", line)
            if found and found.group(1).lower() not in layers[name]:
                key, value = found.group(1).lower(), found.group(2)
                layers[name][key] = value if key == "direction" else float(value)
    if not order:
        raise Failure(f"{path}: no routing layer")
    return layers, order


# Read sizes, pin directions and obstructions of the cells and SRAMs
def read_cells(paths):
    cells = {}
    for path in paths:
        name = pin = None
        in_obstruction = False
        obstruction_layer = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                name = words[1]
                cells[name] = {"size": None, "class": "", "outputs": set(), "obstructions": []}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and not cells[name]["class"]:
                cells[name]["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                if words[1] == "OUTPUT":
                    cells[name]["outputs"].add(pin)
            elif words[0] == "OBS":
                in_obstruction = True
            elif in_obstruction and words[0] == "LAYER":
                obstruction_layer = words[1]
            elif in_obstruction and words[0] == "RECT":
                cells[name]["obstructions"].append((obstruction_layer, *map(float, words[1:5])))
            elif words[0] == "END":
                if in_obstruction and len(words) == 1:
                    in_obstruction = False
                elif pin and words[1:2] == [pin]:
                    pin = None
                elif words[1:2] == [name]:
                    name = None
    for name, cell in cells.items():
        if cell["size"] is None:
            raise Failure(f"{name} has no SIZE")
    return cells


def section(content, title, path):
    found = re.search(rf"^{title} (\d+) ;(.*?)^END {title}\s*$", content, re.S | re.M)
    if not found:
        raise Failure(f"{path}: no {title} section")
    return int(found.group(1)), found.group(2)


def unescape(name):
    return name.replace("\\", "")


def placed_box(x, y, orientation, width, height, rect):
    """A rectangle of a cell's own frame placed at (x, y) in one of the row orientations."""
    left, bottom, right, top = rect
    if orientation in ("FN", "S"):
        left, right = width - right, width - left
    if orientation in ("FS", "S"):
        bottom, top = height - top, height - bottom
    return x + left, y + bottom, x + right, y + top


# Read the rows, tracks, components, nets and power wires of the layout
def read_layout(path, cells):
    content = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", content, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", content, re.M)
    if not units or not die:
        raise Failure(f"{path}: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    layout = {"scale": scale, "die": tuple(int(value) / scale for value in die.groups()), "rows": [],
              "tracks": collections.defaultdict(set), "components": [], "loads": collections.defaultdict(list), "drivers": {}, "power": [], "vias": 0}

    for found in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", content, re.M):
        site, x, y, columns, rows, step_x, step_y = found.groups()
        layout["rows"].append((site, int(x) / scale, int(y) / scale, int(columns), int(rows), int(step_x) / scale,
                               int(step_y) / scale))
    if not layout["rows"]:
        raise Failure(f"{path}: no rows")

    for found in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (.+?) ;", content, re.M):
        axis, start, count, step, names = found.groups()
        for name in names.split():
            layout["tracks"][name, axis].update((int(start) + index * int(step)) / scale for index in range(int(count)))

    # Components, each placed or fixed
    count, body = section(content, "COMPONENTS", path)
    statement = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                           re.S)
    for text in body.split(";")[:-1]:
        found = statement.match(text)
        if not found:
            raise Failure(f"{path}: unplaced or unparsed component: {' '.join(text.split())[:100]}")
        name, master, x, y, orientation = found.groups()
        if master not in cells:
            raise Failure(f"{path}: {master} of {name} has no LEF view")
        if orientation not in ORIENTATIONS:
            raise Failure(f"{path}: {name} has orientation {orientation}, which the map does not turn")
        layout["components"].append((unescape(name), master, int(x) / scale, int(y) / scale, orientation))
    if len(layout["components"]) != count:
        raise Failure(f"{path}: {len(layout['components'])} components read of {count}")
    layout["masters"] = {name: master for name, master, *_ in layout["components"]}

    # Net connections, without ports
    count, body = section(content, "NETS", path)
    nets = 0
    for text in body.split(";")[:-1]:
        head = text.split("+", 1)[0]
        if not re.match(r"^\s*-\s+\S+", head):
            raise Failure(f"{path}: unparsed net: {' '.join(text.split())[:100]}")
        nets += 1
        net = head.split()[1]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if instance == "PIN":
                continue
            instance = unescape(instance)
            if instance not in layout["masters"]:
                raise Failure(f"{path}: net {net} names no component {instance}")
            if pin in cells[layout["masters"][instance]]["outputs"]:
                layout["drivers"][net] = instance
            else:
                layout["loads"][net].append((instance, pin))
    if nets != count:
        raise Failure(f"{path}: {nets} nets read of {count}")

    # Power wires, as blockages of the routing tracks
    # Vias of the grid are counted and left out.
    _, body = section(content, "SPECIALNETS", path)
    segment = re.compile(r"^(?:\+\s+ROUTED|NEW)\s+(\S+)\s+(\d+)(?:\s+\+\s+SHAPE\s+\S+)?\s+"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(?:\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)|(\S+))\s*;?$")
    for number, line in enumerate(body.splitlines(), 1):
        line = line.strip()
        if not line or line == ";" or line.startswith("- ") or re.match(r"^\+\s+USE\s+\S+\s*;?$", line):
            continue
        found = segment.match(line)
        if not found:
            raise Failure(f"{path}: unparsed power wire: {line[:100]}")
        layer, width, x0, y0, x1, y1, via = found.groups()
        if via:
            layout["vias"] += 1
            continue
        x0, y0 = int(x0), int(y0)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        half = int(width) / 2
        if y0 == y1:
            rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
        elif x0 == x1:
            rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
        else:
            raise Failure(f"{path}: diagonal power wire: {line[:100]}")
        layout["power"].append((layer, *(value / scale for value in rect)))
    return layout


# Give each cell its unit
# A cell whose name has a hierarchy takes its top-level instance. Synthesis
# leaves most logic without one, so such a cell takes the unit of the
# nearest named cell that it feeds, through data pins only, as the power
# split does, and what feeds no named cell takes the unit of its driver.
# Cells that neither reaches, such as port buffers, stay 'other'.
def assign_units(layout, cells):
    unit_of = {}
    for name in layout["masters"]:
        if "." in name:
            unit_of[name] = name.split(".", 1)[0]
    named = len(unit_of)
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for net, loads in layout["loads"].items():
        for instance, pin in loads:
            inputs[instance].append((pin, net))
    for net, driver in layout["drivers"].items():
        outputs[driver].append(net)

    frontier = sorted(unit_of)
    while frontier:
        following = []
        for name in frontier:
            for pin, net in inputs[name]:
                source = layout["drivers"].get(net)
                if pin in CLOCK_PINS or pin in SCAN_PINS or source is None or source in unit_of:
                    continue
                unit_of[source] = unit_of[name]
                following.append(source)
        frontier = following
    backward = len(unit_of) - named

    frontier = sorted(unit_of)
    while frontier:
        following = []
        for name in frontier:
            for net in outputs[name]:
                for load, _ in layout["loads"][net]:
                    if load not in unit_of:
                        unit_of[load] = unit_of[name]
                        following.append(load)
        frontier = following
    forward = len(unit_of) - named - backward
    return unit_of, (named, backward, forward)


class Grid:
    """Tiles of one size from an origin, clipped to an outline."""

    def __init__(self, left, bottom, right, top, size):
        self.left, self.bottom, self.right, self.top, self.size = left, bottom, right, top, size
        self.columns = math.ceil((right - left) / size - 1e-9)
        self.rows = math.ceil((top - bottom) / size - 1e-9)
        self.x_edges = numpy.minimum(left + size * numpy.arange(self.columns + 1), right)
        self.y_edges = numpy.minimum(bottom + size * numpy.arange(self.rows + 1), top)

    def zeros(self):
        return numpy.zeros((self.columns, self.rows))

    def overlaps(self, low, high, edges):
        first = max(int(numpy.searchsorted(edges, low, side="right")) - 1, 0)
        last = min(int(numpy.searchsorted(edges, high, side="left")), len(edges) - 1)
        if last <= first:
            return first, numpy.zeros(0)
        lengths = numpy.minimum(edges[first + 1:last + 1], high) - numpy.maximum(edges[first:last], low)
        return first, numpy.maximum(lengths, 0.0)

    def add(self, grid, rect, weight=1.0):
        """Add the area of a rectangle that falls into each tile, times weight."""
        x0, y0, x1, y1 = rect
        column, widths = self.overlaps(x0, x1, self.x_edges)
        row, heights = self.overlaps(y0, y1, self.y_edges)
        if widths.size and heights.size:
            grid[column:column + widths.size, row:row + heights.size] += weight * numpy.outer(widths, heights)


# Spread cell area and free row area over the bins
def density_bins(layout, cells, unit_of, bin_size):
    rows = []
    for site, x, y, columns, count, step_x, step_y in layout["rows"]:
        if site not in cells:
            raise Failure(f"site {site} has no SIZE")
        width, height = cells[site]["size"]
        rows.append((x, y, x + (columns - 1) * step_x + width, y + (count - 1) * step_y + height))
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    grid = Grid(*core, bin_size)
    free = grid.zeros()
    for rect in rows:
        grid.add(free, rect)

    cell_area = grid.zeros()
    by_unit = collections.defaultdict(grid.zeros)
    srams = []
    counted = 0
    for name, master, x, y, orientation in layout["components"]:
        view = cells[master]
        width, height = view["size"]
        rect = placed_box(x, y, orientation, width, height, (0, 0, width, height))
        if view["class"] == "BLOCK":
            srams.append((name, master, rect, x, y, orientation))
        elif SKIPPED_CELLS.match(master):
            if master.startswith("TAPCELL"):
                grid.add(free, rect, -1.0)
        else:
            counted += 1
            grid.add(cell_area, rect)
            grid.add(by_unit[unit_of.get(name, "other")], rect)
    free = numpy.maximum(free, 0.0)
    return grid, free, cell_area, by_unit, srams, counted


# Read the route guides on the signal layers
# Each net is its name, an opening parenthesis, one rectangle and layer a
# line, and a closing parenthesis.
def read_guides(path, order, layers):
    rects = []
    nets = 0
    skipped = 0
    expect = "name"
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if expect == "name" and len(words) == 1 and words[0] not in ("(", ")"):
            nets += 1
            expect = "open"
        elif expect == "open" and words == ["("]:
            expect = "rect"
        elif expect == "rect" and words == [")"]:
            expect = "name"
        elif expect == "rect" and len(words) == 5 and all(re.fullmatch(r"-?\d+", word) for word in words[:4]):
            if words[4] not in order:
                raise Failure(f"{path}:{number}: unknown layer {words[4]}")
            x0, y0, x1, y1 = map(int, words[:4])
            if x1 <= x0 or y1 <= y0:
                raise Failure(f"{path}:{number}: empty guide: {line.strip()}")
            if words[4] in layers:
                rects.append((layers.index(words[4]), x0, y0, x1, y1))
            else:
                skipped += 1
        else:
            raise Failure(f"{path}:{number}: unparsed guide line: {line.strip()[:100]}")
    if expect != "name":
        raise Failure(f"{path}: guides end inside a net")
    if not rects:
        raise Failure(f"{path}: no guide on {', '.join(layers)}")
    return rects, nets, skipped


def guide_grid(rects, die, scale, path):
    """The gcell size and origin of the guides, in database units."""
    sizes = collections.Counter(min(x1 - x0, y1 - y0) for _, x0, y0, x1, y1 in rects)
    size = sizes.most_common(1)[0][0]
    origins = collections.Counter((x0 % size, y0 % size) for _, x0, y0, _, _ in rects)
    origin = origins.most_common(1)[0][0]
    low_x, high_x = round(die[0] * scale), round(die[2] * scale)
    low_y, high_y = round(die[1] * scale), round(die[3] * scale)
    for _, x0, y0, x1, y1 in rects:
        for value, low, high, offset in ((x0, low_x, high_x, origin[0]), (x1, low_x, high_x, origin[0]),
                                         (y0, low_y, high_y, origin[1]), (y1, low_y, high_y, origin[1])):
            if (value - offset) % size and value not in (low, high):
                raise Failure(f"{path}: guide corner {value} is off the gcell grid of {size} from {offset}")
    return size, origin


def guide_usage(rects, grid, size, origin, layers, technology):
    """Wire tracks per layer and gcell, and the count of guides that hold no wire."""
    usage = numpy.zeros((len(layers), grid.columns, grid.rows))
    landings = 0
    for layer, x0, y0, x1, y1 in rects:
        first_x = max((x0 - origin[0]) // size, 0)
        last_x = min(-(-(x1 - origin[0]) // size), grid.columns)
        first_y = max((y0 - origin[1]) // size, 0)
        last_y = min(-(-(y1 - origin[1]) // size), grid.rows)
        horizontal = technology[layers[layer]]["direction"] == "HORIZONTAL"
        length, width = (last_x - first_x, last_y - first_y) if horizontal else (last_y - first_y, last_x - first_x)
        if length < 2:
            landings += 1
            continue
        weights = numpy.ones(length)
        weights[0] = weights[-1] = 0.5
        weights /= width
        if horizontal:
            usage[layer, first_x:last_x, first_y:last_y] += weights[:, numpy.newaxis]
        else:
            usage[layer, first_x:last_x, first_y:last_y] += weights[numpy.newaxis, :]
    return usage, landings


# Tracks of each gcell after the power wires, the SRAMs and the adjustment
def track_capacity(grid, layers, technology, layout, obstructions, adjustments):
    capacity = numpy.zeros((len(layers), grid.columns, grid.rows))
    blocked_share = []
    for index, layer in enumerate(layers):
        rule = technology[layer]
        horizontal = rule["direction"] == "HORIZONTAL"
        axis = "Y" if horizontal else "X"
        tracks = numpy.array(sorted(layout["tracks"].get((layer, axis), ())))
        if not tracks.size:
            raise Failure(f"layer {layer} has no {axis} tracks in the layout")
        across_edges = grid.y_edges if horizontal else grid.x_edges
        along_edges = grid.x_edges if horizontal else grid.y_edges
        along_lengths = numpy.diff(along_edges)
        per_tile = numpy.histogram(tracks, bins=across_edges)[0].astype(float)
        free = numpy.repeat(per_tile[numpy.newaxis, :], grid.columns, 0) if horizontal else \
            numpy.repeat(per_tile[:, numpy.newaxis], grid.rows, 1)
        blocked = numpy.zeros_like(free)
        reach = rule["spacing"] + rule["width"] / 2
        for shape_layer, x0, y0, x1, y1 in obstructions:
            if shape_layer != layer:
                continue
            across = (y0 - reach, y1 + reach) if horizontal else (x0 - reach, x1 + reach)
            along = (x0 - rule["spacing"], x1 + rule["spacing"]) if horizontal else \
                (y0 - rule["spacing"], y1 + rule["spacing"])
            hit = tracks[(tracks > across[0]) & (tracks < across[1])]
            if not hit.size:
                continue
            counts = numpy.histogram(hit, bins=across_edges)[0].astype(float)
            start, lengths = grid.overlaps(*along, along_edges)
            if not lengths.size:
                continue
            shares = lengths / along_lengths[start:start + lengths.size]
            if horizontal:
                blocked[start:start + shares.size, :] += numpy.outer(shares, counts)
            else:
                blocked[:, start:start + shares.size] += numpy.outer(counts, shares)
        blocked = numpy.minimum(blocked, free)
        blocked_share.append(blocked.sum() / free.sum())
        capacity[index] = (free - blocked) * (1.0 - adjustments[layer])
    return capacity, blocked_share


def read_adjustments(path, order):
    adjustments = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or not re.fullmatch(r"0?\.\d+|0|1", words[1]):
            raise Failure(f"{path}:{number}: unparsed adjustment: {line}")
        for layer in layer_range(words[0], order):
            adjustments[layer] = float(words[1])
    return adjustments


# Read the router's resources and final report from its log
def read_route_log(path, layers):
    text = read_text(path)
    resources = {}
    final = {}
    block = re.search(r"Routing resources analysis:(.*?)\n\s*\n", text, re.S)
    report = re.search(r"Final congestion report:(.*?)\n\s*\n", text, re.S)
    if not block or not report:
        raise Failure(f"{path}: no resources analysis or final congestion report")
    for line in block.group(1).splitlines():
        found = re.match(r"^(\S+)\s+(Horizontal|Vertical)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s*$", line)
        if found:
            resources[found.group(1)] = (int(found.group(3)), int(found.group(4)))
    for line in report.group(1).splitlines():
        found = re.match(r"^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", line)
        if found:
            final[found.group(1)] = (int(found.group(2)), int(found.group(3)), int(found.group(7)))
    for layer in layers + ["Total"]:
        if layer not in final or (layer != "Total" and layer not in resources):
            raise Failure(f"{path}: no router figures for {layer}")
    return resources, final


def percent(value):
    return "-" if value is None or not numpy.isfinite(value) else f"{100 * value:.1f}"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def unit_key(unit):
    found = re.match(r"^(.*?)\[(\d+)\]$", unit)
    return (found.group(1), int(found.group(2))) if found else (unit, -1)


# Draw the density bins and the gcells side by side with the SRAMs and the marked unit
def draw(path, title, grid, density, gcells, gcell_map, sram_boxes, marked, mark_name, layer_names, die):
    import pya

    steps = [0.3, 0.4, 0.5, 0.6, 0.7, 0.8, 0.9, 1.0]
    colors = ["#e6eaee", "#dbe7f3", "#b7cfe8", "#8fb2d9", "#6694c6", "#3f76b0", "#f2c14e", "#e8772e", "#c0262d"]
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("region_map")
    width = die[2] - die[0]
    height = die[3] - die[1]
    gap = 14.0
    panels = {"density": (0.0, 0.0), "congestion": (width + gap, 0.0)}
    level_layers = [layout.layer(100 + level, 0) for level in range(len(colors))]
    frame_layer = layout.layer(1, 0)
    sram_layer = layout.layer(2, 0)
    mark_layer = layout.layer(3, 0)
    text_layer = layout.layer(4, 0)

    def level(value):
        return int(numpy.searchsorted(steps, value, side="right"))

    def box(x0, y0, x1, y1, dx, dy):
        return pya.DBox(x0 + dx, y0 + dy, x1 + dx, y1 + dy)

    generator = pya.TextGenerator.default_generator()

    def label(text, x, y, size):
        region = generator.text(text, layout.dbu, size / generator.dheight())
        top.shapes(text_layer).insert(region.moved(round(x / layout.dbu), round(y / layout.dbu)))

    for name, (dx, dy) in panels.items():
        regions = [pya.Region() for _ in colors]
        if name == "density":
            values, edges = density, (grid.x_edges, grid.y_edges)
        else:
            values, edges = gcell_map, (gcells.x_edges, gcells.y_edges)
        for column in range(values.shape[0]):
            for row in range(values.shape[1]):
                value = values[column, row]
                if not numpy.isfinite(value):
                    continue
                regions[level(value)].insert(box(edges[0][column], edges[1][row], edges[0][column + 1],
                                                 edges[1][row + 1], dx, dy).to_itype(layout.dbu))
        for index, region in enumerate(regions):
            top.shapes(level_layers[index]).insert(region.merged())
        top.shapes(frame_layer).insert(box(*die, dx, dy))
        for rect in sram_boxes:
            top.shapes(sram_layer).insert(box(*rect, dx, dy))
        outline = pya.Region()
        for column, row in marked:
            outline.insert(box(grid.x_edges[column], grid.y_edges[row], grid.x_edges[column + 1],
                               grid.y_edges[row + 1], dx, dy).to_itype(layout.dbu))
        top.shapes(mark_layer).insert(outline.merged())
    label(title, 0, height + 10, 5)
    label(f"cell density per {grid.size:g} um bin", panels["density"][0], height + 2.5, 4)
    label(f"guide demand over tracks per gcell, highest of {layer_names}", panels["congestion"][0], height + 2.5, 4)

    # Draw the scale under the panels
    key_x = 0.0
    for index, color in enumerate(colors):
        top.shapes(level_layers[index]).insert(pya.DBox(key_x, -14, key_x + 12, -8).to_itype(layout.dbu))
        text = "<30%" if index == 0 else f">{int(100 * steps[index - 1])}%"
        label(text, key_x, -21, 3.5)
        key_x += 16
    top.shapes(mark_layer).insert(pya.DBox(key_x + 8, -14, key_x + 20, -8).to_itype(layout.dbu))
    label(f"bins of {mark_name}", key_x + 23, -13, 3.5)
    top.shapes(sram_layer).insert(pya.DBox(key_x + 75, -14, key_x + 87, -8).to_itype(layout.dbu))
    label("SRAMs", key_x + 90, -13, 3.5)

    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()
    view.clear_layers()

    def show(index, fill, frame, dither, width_px=1):
        info = layout.get_info(index)
        node = pya.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}"
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(frame[1:], 16)
        node.dither_pattern = dither
        node.width = width_px
        view.insert_layer(view.end_layers(), node)

    for index, color in enumerate(colors):
        show(level_layers[index], color, color, 0)
    show(sram_layer, "#000000", "#000000", 1, 2)
    show(mark_layer, "#d0009c", "#d0009c", 1, 2)
    show(frame_layer, "#606060", "#606060", 1)
    show(text_layer, "#202020", "#202020", 0)
    extent = top.dbbox().enlarged(3, 3)
    width_px = 1400
    height_px = round(width_px * extent.height() / extent.width())
    view.save_image_with_options(str(path), width_px, height_px, 0, 1, 0, extent, False)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="global-route layout")
    parser.add_argument("--guides", required=True, help="route guides of the same layout")
    parser.add_argument("--adjustments", required=True, help="layer adjustments the guides were routed with")
    parser.add_argument("--route-log", required=True, help="log of the route that wrote the guides")
    parser.add_argument("--platform", required=True, help="kit folder with lef/")
    parser.add_argument("--layers", required=True, help="signal layers, such as M2-M7")
    parser.add_argument("--bin", type=float, default=5.0, help="bin edge in um")
    parser.add_argument("--min-free", type=float, default=0.25,
                        help="share of a full bin's area that must be free row area for the bin to count")
    parser.add_argument("--units", nargs="+", default=[], help="units that must own a bin")
    parser.add_argument("--mark", default="u_drive_fir", help="unit whose bins are outlined in the picture")
    parser.add_argument("--title", default="", help="title of the report and picture")
    parser.add_argument("--report", required=True, help="reStructuredText to write")
    parser.add_argument("--table", help="bins as tab-separated values")
    parser.add_argument("--picture", help="PNG to write")
    args = parser.parse_args()
    platform = Path(args.platform)

    # Read the views
    say(f"reading the LEF views under {platform / 'lef'}")
    technology, order = read_technology(platform / "lef/asap7_tech_1x_201209.lef")
    layers = layer_range(args.layers, order)
    for name in layers:
        missing = {"direction", "width", "spacing"} - set(technology[name])
        if missing:
            raise Failure(f"layer {name} has no {', '.join(sorted(missing))} in the technology LEF")
    cell_files = sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    cell_files += [platform / f"lef/{name}.lef" for name in ("fakeregfile_32x46", "fakeram_256x64", "fakeram7_64x256")]
    if len(cell_files) < 4:
        raise Failure(f"no cell LEF under {platform / 'lef'}")
    cells = read_cells(cell_files)

    say(f"reading {args.layout}")
    layout = read_layout(args.layout, cells)
    say(f"{len(layout['components'])} components, {len(layout['rows'])} rows, {len(layout['power'])} power wires, "
        f"{layout['vias']} power vias left out")

    # Give each cell its unit
    unit_of, (named, backward, forward) = assign_units(layout, cells)
    say(f"units: {named} cells by name, {backward} by the named cell they feed, {forward} by their driver")

    # Spread the cells over the bins
    grid, free, cell_area, by_unit, srams, counted = density_bins(layout, cells, unit_of, args.bin)
    say(f"{counted} standard cells over {grid.columns} x {grid.rows} bins of {args.bin:g} um, {len(srams)} SRAMs")
    full = args.bin * args.bin
    counts = free >= args.min_free * full
    with numpy.errstate(divide="ignore", invalid="ignore"):
        density = numpy.where(counts, cell_area / free, numpy.nan)
    names = sorted(by_unit, key=unit_key)
    stack = numpy.array([by_unit[name] for name in names])
    owner = numpy.where(cell_area > 0, stack.argmax(axis=0), -1)

    # Count the guides per gcell and layer
    say(f"reading {args.guides}")
    rects, nets, skipped = read_guides(args.guides, order, layers)
    scale = layout["scale"]
    size, origin = guide_grid(rects, layout["die"], scale, args.guides)
    die = layout["die"]
    gcells = Grid(origin[0] / scale, origin[1] / scale, die[2], die[3], size / scale)
    say(f"{nets} nets, {len(rects)} guides on {args.layers}, {skipped} on other layers, gcell {size / scale:g} um, "
        f"{gcells.columns} x {gcells.rows} gcells")
    usage, landings = guide_usage(rects, gcells, size, origin, layers, technology)
    say(f"{landings} guides of one gcell along their layer, pin access and via landings, hold no wire")

    # Work out the capacity of each gcell
    adjustments = read_adjustments(args.adjustments, order)
    missing = [layer for layer in layers if layer not in adjustments]
    if missing:
        raise Failure(f"{args.adjustments}: no adjustment for {', '.join(missing)}")
    obstructions = list(layout["power"])
    sram_boxes = []
    for name, master, rect, x, y, orientation in srams:
        sram_boxes.append(rect)
        width, height = cells[master]["size"]
        for layer, *shape in cells[master]["obstructions"]:
            obstructions.append((layer, *placed_box(x, y, orientation, width, height, shape)))
    capacity, blocked_share = track_capacity(gcells, layers, technology, layout, obstructions, adjustments)
    resources, final = read_route_log(args.route_log, layers)

    # Take the ratio where a layer has at least one track
    # A gcell with guides on a layer that keeps under one track, such as an
    # SRAM pin reached on M4 over the SRAM, is counted and left out.
    usable = capacity >= 1.0
    stranded = int(((usage > 0) & ~usable).sum())
    with numpy.errstate(divide="ignore", invalid="ignore"):
        ratio = numpy.where(usable, usage / capacity, numpy.nan)
    gcell_map = numpy.nanmax(numpy.where(numpy.isnan(ratio), -1.0, ratio), axis=0)
    gcell_map[gcell_map < 0] = numpy.nan

    # Sum guides and capacity per bin, by the gcell's centre
    centre_x = (gcells.x_edges[:-1] + gcells.x_edges[1:]) / 2
    centre_y = (gcells.y_edges[:-1] + gcells.y_edges[1:]) / 2
    bin_x = numpy.floor((centre_x - grid.left) / args.bin).astype(int)
    bin_y = numpy.floor((centre_y - grid.bottom) / args.bin).astype(int)
    inside_x = (bin_x >= 0) & (bin_x < grid.columns) & (centre_x < grid.right)
    inside_y = (bin_y >= 0) & (bin_y < grid.rows) & (centre_y < grid.top)
    bin_usage = numpy.zeros((len(layers), grid.columns, grid.rows))
    bin_capacity = numpy.zeros_like(bin_usage)
    bin_peak = numpy.full((grid.columns, grid.rows), numpy.nan)
    for column in numpy.nonzero(inside_x)[0]:
        for row in numpy.nonzero(inside_y)[0]:
            target = (bin_x[column], bin_y[row])
            keep = usable[:, column, row]
            bin_usage[(slice(None),) + target] += numpy.where(keep, usage[:, column, row], 0.0)
            bin_capacity[(slice(None),) + target] += numpy.where(keep, capacity[:, column, row], 0.0)
            value = gcell_map[column, row]
            if numpy.isfinite(value) and not value <= bin_peak[target]:
                bin_peak[target] = value
    with numpy.errstate(divide="ignore", invalid="ignore"):
        bin_layers = numpy.where(bin_capacity > 0, bin_usage / bin_capacity, numpy.nan)
    congestion = numpy.where(counts, numpy.nanmax(numpy.where(numpy.isnan(bin_layers), -1.0, bin_layers), axis=0),
                             numpy.nan)
    congestion[congestion < 0] = numpy.nan

    # Tabulate by unit
    def figures(selection, label, area):
        values = density[selection]
        jams = congestion[selection]
        peaks = bin_peak[selection]
        if not values.size:
            return [label, f"{area:,.1f}", "0"] + ["-"] * 9
        region = cell_area[selection].sum() / free[selection].sum()
        return [label, f"{area:,.1f}", str(values.size), percent(region), percent(values.mean()), percent(numpy.percentile(values, 95)),
                percent(values.max()), str(int((values > 0.9).sum())), str(int((values > 1.0).sum())),
                percent(numpy.nanmean(jams)), percent(numpy.nanmax(jams)), percent(numpy.nanmax(peaks))]

    rows = []
    owned = {}
    for index, name in enumerate(names):
        selection = counts & (owner == index)
        owned[name] = int(selection.sum())
        rows.append(figures(selection, name, by_unit[name].sum()))
    rows.append(figures(counts, "Whole core", cell_area.sum()))
    for name in args.units:
        if not owned.get(name):
            raise Failure(f"no bin of unit {name} found")
    marked = [] if args.mark not in names else \
        list(zip(*numpy.nonzero(counts & (owner == names.index(args.mark)))))
    if args.mark and not marked:
        raise Failure(f"no bin of unit {args.mark} found to mark")
    for row in rows:
        say(f"{row[0]:16} {row[1]:>9} um2  bins {row[2]:>4}  density {row[3]:>5}%  p95 {row[5]:>5}%  "
            f"largest {row[6]:>5}%  congestion mean {row[9]:>5}% largest {row[10]:>5}%")

    # Tabulate by layer, over the core and over the marked unit's bins
    marked_bins = numpy.zeros((grid.columns, grid.rows), dtype=bool)
    for column, row in marked:
        marked_bins[column, row] = True
    layer_rows = []
    for index, layer in enumerate(layers):
        values = ratio[index][numpy.isfinite(ratio[index])]
        original, derated = resources[layer]
        unit_share = bin_usage[index][marked_bins].sum() / bin_capacity[index][marked_bins].sum()
        layer_rows.append([layer, f"{adjustments[layer]:.2f}", f"{100 * blocked_share[index]:.1f}",
                           f"{capacity[index].sum():,.0f}", f"{derated:,}", f"{usage[index].sum():,.0f}",
                           f"{final[layer][1]:,}", percent(values.mean()), percent(values.max()),
                           str(int((values > 1.0).sum())), percent(unit_share)])
    all_values = gcell_map[numpy.isfinite(gcell_map)]

    # Find the gcells within one gcell of an SRAM edge
    # Wires reach the SRAMs' M4 pins there, over an obstruction that the
    # estimate takes as whole.
    near = gcells.zeros()
    deep = gcells.zeros()
    step = size / scale
    for x0, y0, x1, y1 in sram_boxes:
        gcells.add(near, (x0 - step, y0 - step, x1 + step, y1 + step))
        if x1 - x0 > 2 * step and y1 - y0 > 2 * step:
            gcells.add(deep, (x0 + step, y0 + step, x1 - step, y1 - step))
    areas = numpy.outer(numpy.diff(gcells.x_edges), numpy.diff(gcells.y_edges))
    straddling = (near > 0) & (deep < 0.99 * areas)
    over = numpy.isfinite(gcell_map) & (gcell_map > 1.0)

    # Write the report
    lines = [f".. Generated by scripts/region_map.py from {args.layout} and {args.guides}.", ""]
    if args.title:
        lines += [args.title, "=" * len(args.title), ""]
    lines += [
        f"Bins of {args.bin:g} um start at the core's lower left corner ({grid.left:g}, {grid.bottom:g} um). A bin "
        f"counts when its free row area is at least {100 * args.min_free:g}% of a full bin, and {int(counts.sum())} "
        f"of {counts.size} do. Density is the standard-cell area in a bin (taps, fill, decap and SRAMs left out) "
        f"over its row area less the taps. A bin belongs to the unit that holds the largest share of its cell area. "
        f"{named} cells took their unit from their name, {backward} from the nearest named cell that they feed and "
        f"{forward} from their driver, and the rest count as 'other'.",
        "",
        f"Congestion is the wire demand of a gcell on a layer over its tracks on that layer. A guide that runs "
        f"over k gcells along its layer's direction is taken as one wire from the centre of its first gcell to the "
        f"centre of its last, so it adds one track to each gcell between and half a track to the two at its ends, "
        f"and its demand summed over the gcells equals the k - 1 gcell edges that the router counts as demand. "
        f"Guides one gcell long ({landings} of them) are pin access and via landings and add nothing. The "
        f"tracks are the layout's own track grid, less those that the power wires and the SRAM obstructions block, "
        f"times one less the router's layer adjustment. The gcell is {size / scale:g} um, read from the guides. A "
        f"bin's congestion is the highest over the layers of its gcells' summed demand over their summed tracks, "
        f"and the largest gcell is the highest single gcell in the bins, over all layers.",
        "",
        f"This is an estimate, not the router's own measure. It leaves out the vias of the signal nets and the "
        f"{layout['vias']} via stacks of the power grid, pin access inside a gcell, the spacing of wide wires, "
        f"and the router's own capacity model, which counts tracks on gcell edges and gives fewer tracks than this "
        f"estimate does (the layer table sets the two side by side). {stranded} gcell layers with demand but "
        f"under one track are left out.",
        "",
    ]
    lines += list_table("Density and congestion by unit (percent)",
                        ["Unit", "Cell area (um2)", "Bins", "Region density", "Mean density", "95th percentile", "Largest bin",
                         "Bins over 90%", "Bins over 100%", "Mean congestion", "Largest bin congestion",
                         "Largest gcell"], rows)
    lines += list_table("Guides and capacity by layer",
                        ["Layer", "Adjustment", "Tracks blocked (%)", "Tracks", "Router's resources",
                         "Demand", "Router's demand", "Mean (%)", "Largest (%)", "Gcells over 100%",
                         f"Bins of {args.mark} (%)"], layer_rows)
    lines += [f"Over all gcells the highest layer reads {percent(all_values.mean())}% on average and at most "
              f"{percent(all_values.max())}%, and {int(over.sum())} of {all_values.size} gcells are over 100%, "
              f"{int((over & straddling).sum())} of which lie within one gcell of an SRAM edge. The router reports "
              f"{final['Total'][2]} gcells of overflow in its final report.", ""]
    Path(args.report).write_text("\n".join(lines))
    say(f"wrote {args.report}")

    # Write the bins
    if args.table:
        table = ["\t".join(["x_um", "y_um", "free_um2", "cell_um2", "density", "unit", "congestion", "largest_gcell"]
                           + layers)]
        for column in range(grid.columns):
            for row in range(grid.rows):
                unit = names[owner[column, row]] if owner[column, row] >= 0 else "none"
                table.append("\t".join([f"{grid.x_edges[column]:.2f}", f"{grid.y_edges[row]:.2f}",
                                        f"{free[column, row]:.3f}", f"{cell_area[column, row]:.3f}",
                                        f"{density[column, row]:.4f}", unit, f"{congestion[column, row]:.4f}",
                                        f"{bin_peak[column, row]:.4f}"]
                                       + [f"{bin_layers[index, column, row]:.4f}" for index in range(len(layers))]))
        Path(args.table).write_text("\n".join(table) + "\n")
        say(f"wrote {args.table}")

    if args.picture:
        draw(args.picture, args.title, grid, density, gcells, gcell_map, sram_boxes, marked, args.mark,
             f"{layers[0]} to {layers[-1]}", die)
        say(f"wrote {args.picture} ({Path(args.picture).stat().st_size // 1024} KB)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"region_map: FAIL {error}", flush=True)
        sys.exit(1)
