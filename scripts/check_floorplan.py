#!/usr/bin/env python3
"""Floorplan and scan targets"""

import argparse
import csv
import glob
import os
import re
import sys

import frozen_core

KEEP_OUT_UM = 2.0
ROW_HEIGHT_UM = 0.27
CHAIN_CLOCKS = ["core_clk", "core_clk", "core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "hclk"]
SRAM_PINS_FACE = {"fakeregfile_32x46": "east", "fakeram7_64x256": "east"}

failures = []


def fail(message):
    failures.append(message)
    print(f"check_floorplan: FAIL {message}")


def read_lef_cells(platform):
    """Size, class and pin directions of every cell and SRAM of the kit."""
    cells = {}
    files = glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef")
    files += [f"{platform}/lef/{name}.lef" for name in ("fakeregfile_32x46", "fakeram_256x64", "fakeram7_64x256")]
    for path in files:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"size": (0.0, 0.0), "class": "", "outputs": set()}
                elif name and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and not cells[name]["class"]:
                    cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    cells[name]["outputs"].add(pin)
    return cells


def read_def(path):
    """Die, rows, components, pins and nets of a DEF file."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units, y / units + ROW_HEIGHT_UM))

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return [item.strip() for item in found.group(1).split(";") if item.strip().startswith("-")] if found else []

    components = {}
    for item in section("COMPONENTS"):
        words = item.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", item)
        components[words[1]] = {
            "master": words[2],
            "location": (float(placed.group(2)) / units, float(placed.group(3)) / units) if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    pins = {}
    for item in section("PINS"):
        words = item.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \)", item)
        layer = re.search(r"\+ LAYER (\S+)", item)
        use = re.search(r"\+ USE (\S+)", item)
        pins[words[1]] = {
            "location": (float(placed.group(2)) / units, float(placed.group(3)) / units) if placed else None,
            "layer": layer.group(1) if layer else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    nets = {}
    for item in section("NETS"):
        words = item.split()
        nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", item)
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


def check_utilization(design, cells, core, grade):
    area = {"cell": 0.0, "sram": 0.0}
    for component in design["components"].values():
        cell = cells[component["master"]]
        counted = frozen_core.kind(cell["class"])
        if counted:
            area[counted] += cell["size"][0] * cell["size"][1]
    utilization, line = frozen_core.describe(area["cell"], area["sram"])
    print(f"check_floorplan: utilization {line} at the floorplan")

    # Hold the outline of the first freeze
    # The core was sized at 53% for the netlist of the first freeze and stays
    # fixed for every grade, so a netlist is held to its grade's limit on
    # that core rather than sized to a target.
    fault = frozen_core.fault(core)
    if fault:
        fail(fault)
        return
    limit = frozen_core.LIMITS[grade]
    print(f"check_floorplan: utilization limit {100 * limit:.0f}% for the {grade} grade")
    if utilization > limit:
        fail(f"utilization {100 * utilization:.2f}% is over {100 * limit:.0f}% for the {grade} grade")
    width, height = core[2] - core[0], core[3] - core[1]
    if abs(width / height - 1.8) > 0.02:
        fail(f"core aspect {width / height:.3f} is not 1.8")


def macro_boxes(design, cells):
    boxes = {}
    for name, component in design["components"].items():
        cell = cells[component["master"]]
        if not cell["class"].startswith("BLOCK"):
            continue
        x, y = component["location"]
        width, height = cell["size"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
    return boxes


def check_keep_outs(design, boxes):
    for name, box in boxes.items():
        for row in design["rows"]:
            if (row[0] < box[2] + KEEP_OUT_UM and box[0] - KEEP_OUT_UM < row[2] and
                    row[1] < box[3] + KEEP_OUT_UM and box[1] - KEEP_OUT_UM < row[3]):
                fail(f"a row lies within {KEEP_OUT_UM} um of {name}")
                break
    print(f"check_floorplan: keep-outs of {len(boxes)} SRAMs checked")


def pin_edge(location, die):
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def expected_edge(name):
    if re.match(r"rx_(clk|rst_n|data)[0-3]", name):
        return "west"
    if name.startswith("seq_"):
        return "north"
    if name.startswith("dac_") or name in ("core_clk", "core_rst_n"):
        return "east"
    if name.startswith("h") or name in ("irq", "scan_en", "scan_mode") or name.startswith("scan_"):
        return "south"
    return None


def check_pins(design):
    die = design["die"]
    lane_heights = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != "M9":
                fail(f"supply pin {name} is on {pin['layer']}, not M9")
            continue
        base = name.replace("\\", "")
        edge = expected_edge(base)
        if edge is None:
            fail(f"pin {base} has no edge in the pin list")
            continue
        if pin["location"] is None:
            fail(f"pin {base} is not placed")
            continue
        found = pin_edge(pin["location"], die)
        if found != edge:
            fail(f"pin {base} is on the {found} edge, not the {edge}")
        lane = re.match(r"rx_(?:clk|rst_n|data)([0-3])", base)
        if lane:
            lane_heights.setdefault(int(lane.group(1)), []).append(pin["location"][1])
    middle = (die[1] + die[3]) / 2
    clock = design["pins"].get("core_clk")
    if clock and clock["location"] and abs(clock["location"][1] - middle) > 1.0:
        fail(f"core_clk is {clock['location'][1] - middle:+.2f} um from mid edge")
    for lane in range(3):
        if lane in lane_heights and lane + 1 in lane_heights and min(lane_heights[lane]) < max(lane_heights[lane + 1]):
            fail(f"lane {lane} pins are not all north of lane {lane + 1}")
    print(f"check_floorplan: {len(design['pins'])} pins checked")


def pins_face(orient, master):
    """Edge that an SRAM's pins face; the kit puts them on its west side at N."""
    return {"N": "west", "FS": "west", "FN": "east", "S": "east"}.get(orient, "north or south")


def clock_port(net, design, pins_of, drivers):
    """Port behind a clock net, through clock gates."""
    for _ in range(8):
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN":
                return pin
        driver = drivers.get(net)
        if driver is None:
            return None
        gate_pins = pins_of[driver[0]]
        net = gate_pins.get("CLK", gate_pins.get("A"))
    return None


def check_srams(design, cells, boxes, core):
    middle = (core[0] + core[2]) / 2
    lane_buffers = {}
    for name, box in boxes.items():
        component = design["components"][name]
        master = component["master"]
        faces = pins_face(component["orient"], master)
        wanted = SRAM_PINS_FACE.get(master, "east" if (box[0] + box[2]) / 2 < middle else "west")
        if faces != wanted:
            fail(f"{name} pins face {faces}, not {wanted} toward its logic")
        if master == "fakeram_256x64" and box[1] - core[1] > 0.5:
            fail(f"{name} does not stand on the south edge")
        if master == "fakeregfile_32x46":
            if box[0] - core[0] > 0.5:
                fail(f"{name} does not stand on the west edge")
            lane_buffers[name] = box
        if master == "fakeram7_64x256" and (core[3] - box[3] > 0.5 or box[2] > middle):
            fail(f"{name} is not at the north edge left of centre")
    for name, box in lane_buffers.items():
        clock = None
        for net, members in design["nets"].items():
            if (name, "wclk") in members:
                clock = next((pin for instance, pin in members if instance == "PIN"), None)
        lane = re.match(r"rx_clk([0-3])$", clock or "")
        if not lane:
            fail(f"{name} is not written on a lane clock")
            continue
        lane_buffers[name] = (int(lane.group(1)), box)
    ordered = sorted((value for value in lane_buffers.values() if isinstance(value[0], int)), key=lambda item: -item[1][1])
    if [lane for lane, _ in ordered] != sorted(lane for lane, _ in ordered):
        fail("elastic buffers are not in lane order from the north")
    print(f"check_floorplan: {len(boxes)} SRAM places and orientations checked")


def check_chains(design, cells, chains_file):
    drivers = {}
    pins_of = {}
    for net, members in design["nets"].items():
        for instance, pin in members:
            if instance == "PIN":
                continue
            pins_of.setdefault(instance, {})[pin] = net
            master = design["components"].get(instance, {}).get("master")
            if master and pin in cells[master]["outputs"]:
                drivers[net] = (instance, pin)

    def source_of(net):
        """Driver of a net, through buffers and inverters."""
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            master = design["components"][driver[0]]["master"]
            if not re.match(r"(BUF|HB|INV|CKINV)", master):
                return driver
            net = pins_of[driver[0]]["A"]
        return None

    def root_net(net):
        """Net behind the buffers and inverters that drive a net."""
        while net in drivers and re.match(r"(BUF|HB|INV|CKINV)", design["components"][drivers[net][0]]["master"]):
            net = pins_of[drivers[net][0]]["A"]
        return net

    scan_flops = {name for name, component in design["components"].items() if component["master"].startswith("SDFH")}
    seen = set()
    for chain, wanted in enumerate(CHAIN_CLOCKS):
        output = f"scan_out[{chain}]"
        net = next((net for net, members in design["nets"].items() if ("PIN", output) in members or ("PIN", output.replace("[", "\\[").replace("]", "\\]")) in members), None)
        gate = source_of(net) if net else None
        if gate is None or not design["components"][gate[0]]["master"].startswith("AND2"):
            fail(f"scan chain {chain} does not end in a gate on {output}")
            continue
        gate_pins = pins_of[gate[0]]
        mode_net = [n for p, n in gate_pins.items()
                    if p in ("A", "B") and any(i == "PIN" and q == "scan_mode" for i, q in design["nets"][root_net(n)])]
        if not mode_net:
            fail(f"scan chain {chain} output is not gated by scan_mode")
        data = [n for p, n in gate_pins.items() if p in ("A", "B") and n not in mode_net]
        driver = source_of(data[0]) if data else None
        length = 0
        clocks = set()
        first = None
        while driver is not None and driver[0] in scan_flops:
            if driver[0] in seen:
                fail(f"scan chain {chain} meets {driver[0]} twice")
                break
            seen.add(driver[0])
            length += 1
            clocks.add(clock_port(pins_of[driver[0]]["CLK"], design, pins_of, drivers))
            first = driver[0]
            driver = source_of(pins_of[first].get("SI", ""))
        head = root_net(pins_of[first].get("SI", "")) if first else ""
        if not any(instance == "PIN" and pin.replace("\\", "") == f"scan_in[{chain}]"
                   for instance, pin in design["nets"].get(head, [])):
            fail(f"scan chain {chain} does not start at scan_in[{chain}]")
        if clocks != {wanted}:
            fail(f"scan chain {chain} runs on {sorted(c or '?' for c in clocks)}, not {wanted}")
        print(f"check_floorplan: scan chain {chain} on {wanted}, {length} flops")
    left = scan_flops - seen
    if left:
        fail(f"{len(left)} scan flops are on no chain, such as {sorted(left)[0]}")
    if chains_file:
        with open(chains_file) as handle:
            listed = {row["instance"] for row in csv.DictReader(handle)}
        if len(listed) != len(scan_flops):
            fail(f"the chain list holds {len(listed)} flops, the layout {len(scan_flops)}")


def check_settings(flow_dir):
    with open(f"{flow_dir}/wires.tcl") as script:
        text = script.read()
    found = re.search(r"^set_routing_layers -signal M(\d)-M(\d) -clock M(\d)-M(\d)", text, re.M)
    if not found:
        fail("the wire settings give no signal and clock routing layers")
        return
    low, high, clock_low, clock_high = (int(value) for value in found.groups())
    if low < 1 or high > 7 or clock_low < 1 or clock_high > 7:
        fail(f"routing layers M{low}-M{high} and clock M{clock_low}-M{clock_high} leave M1 to M7")
    model = re.search(r"^set_wire_rc -clock -layer M(\d)", text, re.M)
    if not model or not clock_low <= int(model.group(1)) <= clock_high:
        fail(f"the clock wire model is not one of the clock layers M{clock_low}-M{clock_high}")
    print(f"check_floorplan: routing layers M{low}-M{high}, clock M{clock_low}-M{clock_high}, "
          f"clock wires estimated on M{model.group(1) if model else '?'}")

    # Hold every stage to the one wire model
    for stage in ["place", "check", "cts", "route", "eco", "finish"]:
        with open(f"{flow_dir}/{stage}.tcl") as script:
            text = script.read()
        if "wires.tcl" not in text:
            fail(f"{stage}.tcl does not read the wire settings")
        if re.search(r"^\s*(set_routing_layers|set_wire_rc|source \S*setRC\.tcl)", text, re.M):
            fail(f"{stage}.tcl sets its own wire model or routing layers")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--floorplan", required=True, help="DEF with the scan flops, before repair")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--grade", default=os.environ.get("SPEED_GRADE"),
                        help="speed grade, by default that of the SPEED_GRADE variable")
    arguments = parser.parse_args()
    if arguments.grade not in frozen_core.LIMITS:
        print(f"check_floorplan: FAIL speed grade {arguments.grade!r} is not one of {', '.join(frozen_core.LIMITS)}")
        return 1

    cells = read_lef_cells(arguments.platform)
    print(f"check_floorplan: reading {arguments.floorplan}")
    floorplan = read_def(arguments.floorplan)
    core = frozen_core.box(floorplan["die"], arguments.flow)
    check_utilization(floorplan, cells, core, arguments.grade)
    if core is None:
        print(f"check_floorplan: {len(failures)} failed")
        return 1

    print(f"check_floorplan: reading {arguments.def_file}")
    design = read_def(arguments.def_file)
    boxes = macro_boxes(design, cells)
    check_keep_outs(design, boxes)
    check_pins(design)
    check_srams(design, cells, boxes, core)
    check_chains(design, cells, arguments.chains)
    check_settings(arguments.flow)

    if failures:
        print(f"check_floorplan: {len(failures)} failed")
        return 1
    print("check_floorplan: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
