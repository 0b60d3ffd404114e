#!/usr/bin/env python3
"""Spare cell checks, report and map"""

import argparse
import csv
import glob
import re
import sys
import time

REACH_UM = 20.0
CLOCKS = ["core_clk", "hclk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
KINDS = ["dff", "nand2", "nor2", "inv", "aoi22", "oai22", "xor2", "ao21", "buf"]
CELLS = {
    "dff": "SDFHx1_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_L",
    "nor2": "NOR2x1_ASAP7_75t_L",
    "inv": "INVx1_ASAP7_75t_L",
    "aoi22": "AOI22x1_ASAP7_75t_L",
    "oai22": "OAI22x1_ASAP7_75t_L",
    "xor2": "XOR2x1_ASAP7_75t_L",
    "ao21": "AO21x1_ASAP7_75t_L",
    "buf": "BUFx2_ASAP7_75t_L",
    "tiehi": "TIEHIx1_ASAP7_75t_L",
    "tielo": "TIELOx1_ASAP7_75t_L",
}
FULL_GROUP = {"dff": 2, "nand2": 2, "nor2": 2, "inv": 2, "aoi22": 1, "oai22": 1, "xor2": 1, "ao21": 1, "buf": 1,
              "tiehi": 1, "tielo": 1}
LANE_GROUP = {"dff": 2, "tielo": 1}
SPARE_NAME = re.compile(r"spare_g(\d{2,})_(?:(tiehi|tielo)|(" + "|".join(KINDS) + r")_(\d+))$")
BUFFER = re.compile(r"(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"(INV|CKINV)")
CLOCK_GATE = re.compile(r"ICG")

# Scan inputs end the forward walk without giving a domain, so the scan-in
# port buffers, the scan enable tree and hold buffers between chain flops
# are held to the core rule alone.
SCAN_PINS = ("SI", "SE")

# Spare area budget and logic area of the specification
SPARE_AREA_LIMIT_UM2 = 150.0
LOGIC_AREA_LIMIT_UM2 = 7500.0

# A group spans at most twice the width of its own cells, which leaves room
# for a tap cell or a short gap from legalization but not for a split group.
CLUSTER_SPREAD = 2.0

# Distance within which a group counts as lying at an edge or SRAM flank
SIDE_UM = 10.0

command = "spares"
failures = []
limit = 100


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def say(message):
    print(f"{command}: {message}", flush=True)


def fail(message):
    failures.append(message)
    say(f"FAIL {message}")


def stop(message):
    say(f"FAIL {message}")
    sys.exit(1)


def read_lef(platform):
    """Size, class and pin directions of every cell and SRAM of the kit."""
    paths = [path for path in sorted(glob.glob(f"{platform}/lef/*.lef")) if "_tech_" not in path]
    if not paths:
        stop(f"no LEF views under {platform}/lef")
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    cells[name] = {"size": None, "class": "", "inputs": [], "outputs": [], "clock": None}
                    pin = None
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None and not cells[name]["class"]:
                    cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                elif pin and words[0] == "DIRECTION":
                    if words[1] == "INPUT":
                        cells[name]["inputs"].append(pin)
                    elif words[1] == "OUTPUT":
                        cells[name]["outputs"].append(pin)
                elif pin and words[:2] == ["USE", "CLOCK"]:
                    cells[name]["clock"] = pin
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    for name, cell in cells.items():
        if cell["size"] is None:
            stop(f"LEF view of {name} gives no size")
    return cells


class Design:
    """Components, ports and nets of a DEF file."""

    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.components = {}
        self.ports = {}
        self.port_direction = {}
        self.nets = {}
        self.rows = []
        self.units = None
        start = time.time()
        say(f"reading {path}")
        try:
            self.read(path)
        except OSError as error:
            stop(f"cannot read {path}: {error}")
        if self.units is None:
            stop(f"{path} gives no distance units")
        if not self.components or not self.nets:
            stop(f"{path} holds no components or no nets")
        say(f"{len(self.components)} components, {len(self.nets)} nets in {time.time() - start:.0f} s")
        self.link()

    def read(self, path):
        section = None
        statement = []
        options = False
        declared = {}
        ended = set()
        with open(path) as handle:
            for number, line in enumerate(handle, start=1):
                text = line.strip()
                if section is None:
                    header = re.match(r"(COMPONENTS|PINS|NETS) (\d+) ;", text)
                    if header:
                        section = header.group(1)
                        declared[section] = int(header.group(2))
                    elif text.startswith("UNITS DISTANCE MICRONS"):
                        self.units = float(text.split()[3])
                    elif text.startswith("ROW "):
                        self.read_row(text, number)
                    continue
                if text == f"END {section}":
                    ended.add(section)
                    section = None
                    continue
                if not text:
                    continue
                if section == "NETS":
                    if options:
                        pass
                    elif " + " in f" {text} ":
                        statement.append(f" {text} ".split(" + ")[0])
                        options = True
                    else:
                        statement.append(text)
                else:
                    statement.append(text)
                if text.endswith(";"):
                    whole = " ".join(statement).rstrip(" ;")
                    statement = []
                    options = False
                    self.read_statement(section, whole, number)

        # Hold each section to the count that it declares
        found = {"COMPONENTS": len(self.components), "PINS": len(self.ports), "NETS": len(self.nets)}
        for section, count in found.items():
            if section not in ended:
                stop(f"{path} has no complete {section} section")
            if count != declared[section]:
                stop(f"{path} holds {count} {section.lower()} but declares {declared[section]}")

    def read_row(self, text, number):
        words = text.split()
        try:
            x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
        except (IndexError, ValueError):
            stop(f"{self.path}:{number}: unparsed row")
        site = self.cells.get(words[2])
        height = site["size"][1] if site else 0.27
        self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units, y / self.units + height))

    def read_statement(self, section, text, number):
        words = text.split()
        if not words or words[0] != "-" or len(words) < 2:
            stop(f"{self.path}:{number}: unparsed {section.lower()} statement")
        name = words[1]
        if section == "COMPONENTS":
            if len(words) < 3 or words[2] not in self.cells:
                stop(f"{self.path}:{number}: component {name} of unknown cell {words[2] if len(words) > 2 else ''}")
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            self.components[name] = {
                "master": words[2],
                "status": placed.group(1) if placed else "UNPLACED",
                "location": (int(placed.group(2)) / self.units, int(placed.group(3)) / self.units) if placed else None,
                "orient": placed.group(4) if placed else None,
            }
        elif section == "PINS":
            net = re.search(r"\+ NET (\S+)", text)
            direction = re.search(r"\+ DIRECTION (\S+)", text)
            if not net:
                stop(f"{self.path}:{number}: pin {name} names no net")
            self.ports[name] = net.group(1)
            self.port_direction[name] = direction.group(1) if direction else "INPUT"
        else:
            members = re.findall(r"\( (\S+) (\S+) \)", text)
            leftover = re.sub(r"\( \S+ \S+ \)", "", " ".join(words[2:])).strip()
            if leftover:
                stop(f"{self.path}:{number}: unparsed connection of net {name}: {leftover[:60]}")
            self.nets[name] = members

    def link(self):
        """Pins of every instance, and the driver and loads of every net."""
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        for net, members in self.nets.items():
            for instance, pin in members:
                if instance == "PIN":
                    if self.port_direction.get(pin) == "INPUT":
                        self.drivers[net] = ("PIN", pin)
                    continue
                component = self.components.get(instance)
                if component is None:
                    stop(f"net {net} connects {instance}, which is no component")
                self.pins.setdefault(instance, {})[pin] = net
                if pin in self.cells[component["master"]]["outputs"]:
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def cell(self, name):
        return self.cells[self.components[name]["master"]]

    def box(self, name):
        component = self.components[name]
        width, height = self.cell(name)["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["location"]
        return (x, y, x + width, y + height)

    def trace_clock(self, net, clocks):
        """Port behind a clock net, through buffers, inverters and clock gates.

        Returns the port (or None), whether a clock gate lies on the way, the
        number of inversions and the cells passed."""
        start = net
        if start in clocks:
            return clocks[start]
        cells = []
        gated = False
        inversions = 0
        result = (None, gated, inversions, cells)
        for _ in range(256):
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "PIN":
                result = (driver[1] if driver else None, gated, inversions, cells)
                break
            master = self.components[driver[0]]["master"]
            if CLOCK_GATE.match(master):
                gated = True
                net = self.pins[driver[0]].get("CLK")
            elif BUFFER.match(master):
                inversions += bool(INVERTER.match(master))
                net = self.pins[driver[0]].get("A")
            else:
                result = (None, gated, inversions, cells)
                break
            cells.append(driver[0])
        clocks[start] = result
        return result

    def clock_of(self, instance, pin, clocks=None):
        net = self.pins.get(instance, {}).get(pin)
        if net is None:
            return None, False, 0, []
        return self.trace_clock(net, clocks if clocks is not None else {})

    def source_of(self, net):
        """Driver of a net through buffers and inverters."""
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "PIN":
                return driver
            if not BUFFER.match(self.components[driver[0]]["master"]):
                return driver
            net = self.pins[driver[0]].get("A")
        return None


def spare_groups(design):
    """Spare cells by group, with the faults of each group."""
    groups = {}
    for name, component in design.components.items():
        if not name.startswith("spare_"):
            continue
        found = SPARE_NAME.match(name)
        if not found:
            fail(f"spare instance {name} does not follow spare_gNN_KIND_N")
            continue
        number, tie, kind, index = found.groups()
        kind = tie or kind
        group = groups.setdefault(number, {"number": number, "members": {}, "faults": [], "role": None})
        group["members"].setdefault(kind, {})[int(index) if index is not None else 0] = name
    for number, group in sorted(groups.items()):
        judge_group(design, group)
    return groups


def judge_group(design, group):
    members = group["members"]
    counts = {kind: len(names) for kind, names in members.items()}
    shape = FULL_GROUP if counts.get("nand2") or counts.get("tiehi") or len(counts) > 2 else LANE_GROUP
    label = f"group {group['number']}"
    for kind in sorted(set(shape) | set(counts)):
        present = set(members.get(kind, {}))
        wanted = set(range(shape.get(kind, 0)))
        single = kind in ("tiehi", "tielo")
        for index in sorted(wanted - present):
            group["faults"].append(f"{label} lacks its {kind}" + ("" if single else f"_{index}"))
        for index in sorted(present - wanted):
            group["faults"].append(f"{label} has an extra {kind}" + ("" if single else f"_{index}"))
    names = [name for kinds in members.values() for name in kinds.values()]
    group["names"] = sorted(names)
    for name in group["names"]:
        component = design.components[name]
        kind = SPARE_NAME.match(name).group(2) or SPARE_NAME.match(name).group(3)
        if component["master"] != CELLS[kind]:
            group["faults"].append(f"{name} is {component['master']}, not {CELLS[kind]}")
        if component["status"] not in ("FIXED", "FIRM"):
            group["faults"].append(f"{name} is {component['status']}, not FIXED or FIRM")
    if any(design.components[name]["location"] is None for name in names):
        group["faults"].append(f"{label} is not placed")
        group["area"] = sum(design.cell(name)["size"][0] * design.cell(name)["size"][1] for name in names)
        return
    boxes = [design.box(name) for name in names]
    group["box"] = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    group["area"] = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
    if len({round(b[1], 4) for b in boxes}) > 1:
        group["faults"].append(f"{label} lies in more than one row")
    width = sum(b[2] - b[0] for b in boxes)
    if group["box"][2] - group["box"][0] > CLUSTER_SPREAD * width + 1e-6:
        group["faults"].append(f"{label} spans {group['box'][2] - group['box'][0]:.2f} um for {width:.2f} um of cells")

    # Name the group by the clock of its flops
    clocks = set()
    for name in members.get("dff", {}).values():
        port, gated, inversions, _ = design.clock_of(name, "CLK")
        clocks.add(port if port and not gated and inversions % 2 == 0 else None)
    group["clock"] = next(iter(clocks)) if len(clocks) == 1 else None
    if group["clock"] is None:
        found = " and ".join(sorted(clock or "no ungated clock port" for clock in clocks)) or "absent"
        group["faults"].append(f"{label} flops are on {found}, not one ungated clock port")
    elif shape is FULL_GROUP and group["clock"] in ("core_clk", "hclk"):
        group["role"] = "core" if group["clock"] == "core_clk" else "hclk"
    elif shape is LANE_GROUP and group["clock"].startswith("rx_clk"):
        group["role"] = "lane" + group["clock"][-1]
    else:
        group["faults"].append(f"{label} of {sum(counts.values())} cells has its flops on {group['clock']}")
    if group["faults"]:
        group["role"] = None


def report_groups(groups):
    complete = [group for group in groups.values() if not group["faults"]]
    for group in groups.values():
        for fault in group["faults"]:
            fail(fault)
    roles = {}
    for group in complete:
        roles[group["role"]] = roles.get(group["role"], 0) + 1
    say(f"{len(groups)} spare groups, {len(complete)} complete: " +
        (", ".join(f"{count} {role}" for role, count in sorted(roles.items())) or "none"))
    return complete


def distance(point, box):
    x, y = point
    return max(box[0] - x, 0.0, x - box[2]) + max(box[1] - y, 0.0, y - box[3])


def sram_clock(cell, pin):
    """Clock pin of an SRAM input, wclk or rclk on the two-clock buffers."""
    for clock in ("wclk", "rclk"):
        if pin.startswith(clock[0]) and clock in cell["inputs"]:
            return clock
    return "clk"


def classify(design):
    """Domain of every standard cell, and the cells on clock paths.

    A register takes the clock port behind its clock pin, and an SRAM input
    the port behind the clock of its own port (wclk for the write pins of the
    two-clock buffers, rclk for the read pins). A combinational cell takes
    the domains of every register and SRAM input that it reaches forward."""
    cells = design.cells
    clocks = {}
    clock_cells = set()
    endpoint_domain = {}
    untraced = []
    for name, component in design.components.items():
        cell = cells[component["master"]]
        if cell["class"].startswith("BLOCK"):
            for clock_pin in {sram_clock(cell, pin) for pin in cell["inputs"]}:
                port, _, _, passed = design.clock_of(name, clock_pin, clocks)
                clock_cells.update(passed)
                endpoint_domain[(name, clock_pin)] = port
            continue
        if cell["clock"] is None:
            continue
        port, _, _, passed = design.clock_of(name, cell["clock"], clocks)
        clock_cells.update(passed)
        if port is None:
            untraced.append(name)
        endpoint_domain[(name, None)] = port
    for name in untraced[:10]:
        fail(f"the clock of {name} reaches no port")
    if len(untraced) > 10:
        fail(f"{len(untraced)} registers have a clock that reaches no port")

    def endpoint(instance, pin):
        cell = cells[design.components[instance]["master"]]
        if cell["class"].startswith("BLOCK"):
            return endpoint_domain.get((instance, sram_clock(cell, pin))) if pin in cell["inputs"] else None
        if not cell["clock"]:
            return False
        return None if pin in SCAN_PINS else endpoint_domain.get((instance, None))

    # Carry the domains back from the endpoints, deepest cells first
    domains = {}
    for start in design.components:
        cell = cells[design.components[start]["master"]]
        if start in domains or cell["clock"] or start in clock_cells or not cell["class"].startswith("CORE"):
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in domains and not expanded:
                continue
            outputs = [design.pins.get(name, {}).get(pin) for pin in cells[design.components[name]["master"]]["outputs"]]
            loads = [load for net in outputs if net for load in design.loads.get(net, [])]
            if not expanded:
                domains[name] = None
                stack.append((name, True))
                for instance, pin in loads:
                    if endpoint(instance, pin) is False and instance not in domains and instance not in clock_cells:
                        stack.append((instance, False))
                continue
            found = set()
            for instance, pin in loads:
                domain = endpoint(instance, pin)
                if domain is False:
                    found |= domains.get(instance) or set()
                elif domain:
                    found.add(domain)
            domains[name] = found
    return domains, clock_cells, endpoint_domain


def core_box(design):
    if not design.rows:
        stop(f"{design.path} holds no rows")
    return (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[3] for row in design.rows))


def place_of(box, core, srams):
    """Channel between two near sides, SRAM flank, core edge or interior."""
    edges = {"west": box[0] - core[0], "east": core[2] - box[2], "south": box[1] - core[1], "north": core[3] - box[3]}
    flanks = {side: float("inf") for side in edges}
    for sram in srams:
        beside = sram[1] < box[3] and box[1] < sram[3]
        above = sram[0] < box[2] and box[0] < sram[2]
        if beside and sram[2] <= box[0]:
            flanks["west"] = min(flanks["west"], box[0] - sram[2])
        if beside and sram[0] >= box[2]:
            flanks["east"] = min(flanks["east"], sram[0] - box[2])
        if above and sram[3] <= box[1]:
            flanks["south"] = min(flanks["south"], box[1] - sram[3])
        if above and sram[1] >= box[3]:
            flanks["north"] = min(flanks["north"], sram[1] - box[3])
    near = {side for side in edges if min(edges[side], flanks[side]) <= SIDE_UM}
    if {"west", "east"} <= near or {"south", "north"} <= near:
        return "channel"
    if any(gap <= SIDE_UM for gap in flanks.values()):
        return "flank"
    if near:
        return "edge"
    return "interior"


def run_reach(arguments):
    cells = read_lef(arguments.platform)
    design = Design(arguments.def_file, cells)
    groups = spare_groups(design)
    complete = report_groups(groups)
    used = read_used(arguments.used, design)

    # Leave out the groups that a change has taken cells from
    if used:
        taken = sorted(group["number"] for group in complete if used & set(group["names"]))
        complete = [group for group in complete if group["number"] not in taken]
        say(f"{counted(len(taken), 'group')} with used cells left out: {' '.join(taken)}")
    judge = fail if not arguments.report_only else lambda message: say(f"reported, not judged: {message}")
    domains, clock_cells, endpoints = classify(design)

    # Gather the cells that each rule holds
    members = {name: group for group in groups.values() for name in group["names"]}
    rules = {"core": []}
    for role in ["hclk", "lane0", "lane1", "lane2", "lane3"]:
        rules[role] = []
    counts = {"clock tree": 0, "several domains": 0, "no domain": 0}
    unplaced = []
    for name, component in design.components.items():
        cell = cells[component["master"]]
        if not cell["class"].startswith("CORE") or cell["class"] in ("CORE WELLTAP", "CORE SPACER"):
            continue
        if component["location"] is None:
            unplaced.append(name)
            continue
        box = design.box(name)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        group = members.get(name)
        if not (group and group["role"] == "core"):
            rules["core"].append((name, centre))
        if name in clock_cells:
            counts["clock tree"] += 1
            continue
        if cell["clock"]:
            found = {endpoints.get((name, None))}
        else:
            found = domains.get(name) or set()
        if len(found) > 1:
            counts["several domains"] += 1
        elif not found or None in found:
            counts["no domain"] += 1
        else:
            port = next(iter(found))
            role = "hclk" if port == "hclk" else f"lane{port[-1]}" if port.startswith("rx_clk") else None
            if role:
                rules[role].append((name, centre))
    for name in unplaced[:10]:
        fail(f"{name} is not placed")
    if len(unplaced) > 10:
        fail(f"{len(unplaced)} standard cells are not placed")
    say(f"{counts['clock tree']} clock tree cells, {counts['several domains']} cells of several domains and "
        f"{counts['no domain']} of none, held to the core rule alone")

    # Measure each rule against its own groups
    core = core_box(design)
    srams = [design.box(name) for name, component in design.components.items()
             if cells[component["master"]]["class"].startswith("BLOCK")]
    table = []
    sole = {group["number"]: {} for group in complete}
    for role, population in rules.items():
        own = [group for group in complete if group["role"] == role]
        say(f"{role} rule: {counted(len(population), 'cell')}, {counted(len(own), 'group')}")
        if not population:
            continue
        if not own:
            judge(f"{role} rule: {len(population)} cells and no complete {role} group")
        worst = (-1.0, None, None)
        missed = []
        for name, centre in population:
            near = []
            best = (float("inf"), None)
            for group in own:
                gap = distance(centre, group["box"])
                if gap < best[0]:
                    best = (gap, group["number"])
                if gap <= REACH_UM + 1e-9:
                    near.append(group)
            if best[0] > worst[0]:
                worst = (best[0], name, best[1])
            if not near:
                missed.append((name, best))
            elif len(near) == 1 and name not in near[0]["names"]:
                sole[near[0]["number"]].setdefault(role, []).append(name)
        if own:
            say(f"{role} rule: worst {worst[0]:.2f} um at {worst[1]} (group {worst[2]})")
        for name, (gap, number) in missed[:limit or None]:
            where = f"{gap:.2f} um from group {number}" if number else "with no group"
            judge(f"{role} rule: {name} lies {where}, beyond {REACH_UM:.0f} um")
        if missed:
            judge(f"{role} rule: {counted(len(missed), 'cell')} out of reach" +
                 (f", {limit} listed" if limit and len(missed) > limit else ""))

    # Print and write each group's sole cover
    say(f"{'group':>5} {'role':6} {'place':9} {'box (um)':31} sole cover")
    for group in sorted(complete, key=lambda group: group["number"]):
        box = group["box"]
        place = place_of(box, core, srams)
        covered = sole[group["number"]]
        text = ", ".join(f"{len(names)} {role}" for role, names in sorted(covered.items())) or "0"
        say(f"{group['number']:>5} {group['role']:6} {place:9} "
            f"({box[0]:6.2f} {box[1]:6.2f}) ({box[2]:6.2f} {box[3]:6.2f}) {text}")
        for role in sorted(covered) or [group["role"]]:
            names = covered.get(role, [])
            table.append([group["number"], group["role"], place, role, len(names), " ".join(names)])
    if arguments.groups:
        with open(arguments.groups, "w", newline="") as handle:
            writer = csv.writer(handle, delimiter="\t")
            writer.writerow(["group", "role", "place", "rule", "sole_cover", "cells"])
            writer.writerows(table)
        say(f"groups written to {arguments.groups}")


def read_used(path, design):
    """Spare cells that a metal-only change connects, one name a line."""
    if not path:
        return set()
    try:
        with open(path) as handle:
            names = {line.strip() for line in handle if line.strip()}
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    for name in sorted(names):
        if name not in design.components or not SPARE_NAME.match(name):
            fail(f"{path}: {name} is not a spare cell of the layout")
    say(f"{counted(len(names), 'spare cell')} used by the change in {path}")
    return names


def read_chains(path):
    chains = {}
    try:
        with open(path) as handle:
            reader = csv.reader(handle)
            if next(reader, None) != ["chain", "position", "clock", "instance"]:
                stop(f"{path}: header is not chain,position,clock,instance")
            for number, row in enumerate(reader, start=2):
                if len(row) != 4 or not row[0].isdigit() or not row[1].isdigit():
                    stop(f"{path}:{number}: unparsed chain entry")
                chains.setdefault(int(row[0]), []).append((int(row[1]), row[2], row[3]))
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    places = {}
    for chain, entries in chains.items():
        entries.sort()
        if [entry[0] for entry in entries] != list(range(len(entries))):
            stop(f"{path}: chain {chain} positions are not 0 to {len(entries) - 1}")
        for position, clock, instance in entries:
            places[instance] = (chain, position, clock)
    return chains, places


def run_connections(arguments):
    cells = read_lef(arguments.platform)
    design = Design(arguments.def_file, cells)
    chains, places = read_chains(arguments.chains)
    say(f"{len(places)} flops on {len(chains)} chains in {arguments.chains}")
    groups = spare_groups(design)
    report_groups(groups)
    if not groups:
        fail(f"{arguments.def_file} holds no spare cells")
    used = read_used(arguments.used, design)
    checked = {"gate inputs": 0, "gate outputs": 0, "flops": 0, "used": 0}
    for number, group in sorted(groups.items()):
        ties = {kind: group["members"].get(kind, {}).get(0) for kind in ("tiehi", "tielo")}
        tie_nets = {}
        for kind, name in ties.items():
            net = design.pins.get(name, {}).get("H" if kind == "tiehi" else "L") if name else None
            if net:
                tie_nets[net] = name
                for instance, pin in design.loads.get(net, []):
                    if instance not in group["names"]:
                        fail(f"{name} holds {instance} {pin}, outside group {number}")

        # Tie every gate input to its own group
        # A cell that the change uses keeps only the rules of its clock and
        # chain.
        for kind in KINDS[1:]:
            for name in group["members"].get(kind, {}).values():
                if name in used:
                    checked["used"] += 1
                    continue
                cell = design.cell(name)
                for pin in cell["inputs"]:
                    checked["gate inputs"] += 1
                    net = design.pins.get(name, {}).get(pin)
                    if net is None:
                        fail(f"{name} {pin} is open")
                        continue
                    driver = design.drivers.get(net)
                    if net not in tie_nets:
                        fail(f"{name} {pin} is on {driver[0] if driver else net}, not a tie cell of group {number}")
                for pin in cell["outputs"]:
                    checked["gate outputs"] += 1
                    net = design.pins.get(name, {}).get(pin)
                    loads = design.loads.get(net, []) if net else []
                    if loads:
                        fail(f"{name} {pin} drives {loads[0][0]} {loads[0][1]}")

        # Hold each flop to its domain and chain
        for name in group["members"].get("dff", {}).values():
            checked["flops"] += 1
            pins = design.pins.get(name, {})
            low = ties["tielo"]
            if name in used:
                checked["used"] += 1
            elif pins.get("D") is None or design.drivers.get(pins.get("D")) != (low, "L"):
                driver = design.drivers.get(pins.get("D"))
                fail(f"{name} D is on {driver[0] if driver else 'no driver'}, not {low}")
            port, gated, inversions, _ = design.clock_of(name, "CLK")
            if port not in CLOCKS or gated or inversions % 2:
                fail(f"{name} CLK reaches {port or 'no port'}" + (" through a clock gate" if gated else "") +
                     (" inverted" if inversions % 2 else ""))
            enable = design.source_of(pins.get("SE")) if pins.get("SE") else None
            if enable != ("PIN", "scan_en"):
                fail(f"{name} SE comes from {enable[0] if enable else 'no driver'}, not scan_en")
            place = places.get(name)
            if place is None:
                fail(f"{name} is on no scan chain in {arguments.chains}")
                continue
            chain, position, clock = place
            if clock != port:
                fail(f"{name} is on chain {chain} of {clock}, but clocked by {port}")
            if position == 0:
                wanted = ("PIN", f"scan_in[{chain}]")
            else:
                wanted = (chains[chain][position - 1][2], "QN")
            source = design.source_of(pins.get("SI")) if pins.get("SI") else None
            if source != wanted:
                fail(f"{name} SI comes from {' '.join(source) if source else 'no driver'}, not {' '.join(wanted)}")
            if position + 1 < len(chains[chain]):
                following = chains[chain][position + 1][2]
                net = design.pins.get(following, {}).get("SI")
                if not net or design.source_of(net) != (name, "QN"):
                    fail(f"{name} QN does not feed the SI of {following}")
            elif not design.loads.get(pins.get("QN")):
                fail(f"{name} QN, the end of chain {chain}, feeds nothing")
    missing = [name for name in places if name.startswith("spare_") and name not in design.components]
    for name in missing:
        fail(f"{name} is on chain {places[name][0]} but not in the layout")
    say(f"{checked['gate inputs']} gate inputs, {checked['gate outputs']} gate outputs and {checked['flops']} flops checked"
        + (f", {checked['used']} used cells held to their clock and chain alone" if used else ""))


def area_of(design, names):
    return sum(design.cell(name)["size"][0] * design.cell(name)["size"][1] for name in names)


def run_report(arguments):
    cells = read_lef(arguments.platform)
    design = Design(arguments.def_file, cells)
    groups = spare_groups(design)
    report_groups(groups)
    if not groups:
        fail(f"{arguments.def_file} holds no spare cells")
    spares = {name for group in groups.values() for name in group["names"]}
    used = read_used(arguments.used, design)
    logic = [name for name, component in design.components.items()
             if name not in spares and cells[component["master"]]["class"] not in ("CORE WELLTAP", "CORE SPACER")
             and cells[component["master"]]["class"].startswith("CORE")]
    logic_area = area_of(design, logic)
    spare_area = area_of(design, spares)
    say(f"logic {len(logic)} cells, {logic_area:.1f} um2; spares {len(spares)} cells, {spare_area:.2f} um2")
    if spare_area > SPARE_AREA_LIMIT_UM2:
        fail(f"spares take {spare_area:.2f} um2, over {SPARE_AREA_LIMIT_UM2:.0f} um2")
    if logic_area > LOGIC_AREA_LIMIT_UM2:
        fail(f"logic takes {logic_area:.1f} um2, over {LOGIC_AREA_LIMIT_UM2:.0f} um2")

    # Read the power of every instance
    power = {}
    total = [0.0, 0.0, 0.0, 0.0]
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    try:
        with open(arguments.power) as table:
            reader = csv.reader(table, delimiter="\t")
            if next(reader, None) != columns:
                stop(f"{arguments.power}: header is not {' '.join(columns)}")
            for number, row in enumerate(reader, start=2):
                if len(row) != len(columns):
                    stop(f"{arguments.power}:{number}: {len(row)} fields")
                try:
                    values = [float(value) * 1e3 for value in row[2:]]
                except ValueError:
                    stop(f"{arguments.power}:{number}: unparsed power figure")
                if not cells.get(row[1], {}).get("class", "").startswith("CORE"):
                    continue
                total = [sum + value for sum, value in zip(total, values)]
                if row[0] in spares:
                    power[row[0]] = values
    except OSError as error:
        stop(f"cannot read {arguments.power}: {error}")
    absent = sorted(spares - set(power))
    if absent:
        fail(f"{len(absent)} spare cells are not in {arguments.power}, such as {absent[0]}")
    spare_power = [sum(values[index] for values in power.values()) for index in range(4)]
    share = 100 * spare_power[3] / total[3] if total[3] else 0.0
    say(f"spares {spare_power[3]:.3f} mW of the standard cells' {total[3]:.2f} mW ({share:.2f}%)")

    # Tabulate by kind and by group
    by_kind = {}
    for name in spares:
        found = SPARE_NAME.match(name)
        kind = found.group(2) or found.group(3)
        entry = by_kind.setdefault(kind, [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += area_of(design, [name])
        entry[2] += power.get(name, [0.0] * 4)[3]
    lines = [
        ".. Generated by make spare-report (scripts/spares.py); do not edit.",
        "",
        "Spare cells",
        "===========",
        "",
        f"Read from ``{arguments.def_file}`` and the power table ``{arguments.power}``.",
        "The logic is every standard cell other than the spares, taps, fill and decap cells.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Part",
        "     - Cells",
        "     - Area (um2)",
        "     - Limit (um2)",
        "   * - Logic",
        f"     - {len(logic):,}",
        f"     - {logic_area:,.1f}",
        f"     - {LOGIC_AREA_LIMIT_UM2:,.0f}",
        "   * - Spares",
        f"     - {len(spares):,}",
        f"     - {spare_area:,.2f}",
        f"     - {SPARE_AREA_LIMIT_UM2:,.0f}",
        "   * - All standard cells",
        f"     - {len(logic) + len(spares):,}",
        f"     - {logic_area + spare_area:,.1f}",
        "     - ",
        "",
        f"The spares draw {spare_power[3]:.3f} mW of the standard cells' {total[3]:.2f} mW in the power "
        f"table ({share:.2f}%), of which {spare_power[2]:.4f} mW is leakage. The SRAMs are left out of that "
        "sum, since the table gives them their Liberty power alone. The sign-off holds the whole "
        "standard-cell area to its own goal.",
        "",
    ]
    if used:
        used_power = sum(power.get(name, [0.0] * 4)[3] for name in used)
        lines += [
            f"A metal-only change uses {len(used)} of the spares ({area_of(design, used):.2f} um2), "
            f"which draw {used_power:.3f} mW. They stay in the spare count above.",
            "",
        ]
    if failures:
        lines += ["This report failed on:", ""] + [f"* {failure}" for failure in failures] + [""]
    lines += [
        "By kind",
        "-------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Kind",
        "     - Cell",
        "     - Count",
        "     - Area (um2)",
        "     - Power (mW)",
    ]
    for kind in KINDS + ["tiehi", "tielo"]:
        if kind in by_kind:
            count, area, watts = by_kind[kind]
            lines += [f"   * - {kind}", f"     - {CELLS[kind]}", f"     - {count}", f"     - {area:.3f}",
                      f"     - {watts:.4f}"]
    lines += ["", "By group", "--------", "", ".. list-table::", "   :header-rows: 1", "",
              "   * - Group", "     - Role", "     - Clock", "     - Cells", "     - Area (um2)", "     - Power (mW)"]
    for number, group in sorted(groups.items()):
        watts = sum(power.get(name, [0.0] * 4)[3] for name in group["names"])
        lines += [f"   * - {number}", f"     - {group['role'] or 'incomplete'}", f"     - {group.get('clock') or ''}",
                  f"     - {len(group['names'])}", f"     - {area_of(design, group['names']):.3f}",
                  f"     - {watts:.4f}"]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"report written to {arguments.report}")


def run_map(arguments):
    cells = read_lef(arguments.platform)
    design = Design(arguments.def_file, cells)
    chains, places = read_chains(arguments.chains)
    groups = spare_groups(design)
    report_groups(groups)
    if not groups:
        fail(f"{arguments.def_file} holds no spare cells")
    used = read_used(arguments.used, design)
    rows = []
    for number, group in sorted(groups.items()):
        for name in group["names"]:
            component = design.components[name]
            found = SPARE_NAME.match(name)
            kind = found.group(2) or found.group(3)
            clock = chain = position = ""
            if kind == "dff":
                clock = design.clock_of(name, "CLK")[0] or ""
                if name not in places:
                    fail(f"{name} is on no scan chain in {arguments.chains}")
                else:
                    chain, position, _ = places[name]
            x, y = component["location"] or (None, None)
            if x is None:
                fail(f"{name} is not placed")
                continue
            rows.append([name, number, kind, component["master"], f"{x:.3f}", f"{y:.3f}", component["orient"],
                         clock, chain, position] + (["yes" if name in used else ""] if arguments.used else []))
    if failures:
        say(f"{arguments.output} not written")
        return
    with open(arguments.output, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "group", "kind", "cell", "x_um", "y_um", "orientation", "clock", "chain",
                         "position"] + (["used"] if arguments.used else []))
        writer.writerows(rows)
    say(f"{len(rows)} spare cells written to {arguments.output}")


def main():
    global command, limit
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name, text in [("reach", "reach of the spare groups"), ("connections", "spare pins and chains"),
                       ("report", "spare count, area and power"), ("map", "spare map for the views")]:
        sub = commands.add_parser(name, help=text)
        sub.add_argument("--def", dest="def_file", required=True)
        sub.add_argument("--platform", required=True, help="kit folder that holds lef/")
        sub.add_argument("--limit", type=int, default=100, help="cells out of reach to list in each rule, 0 for all")
        if name == "reach":
            sub.add_argument("--groups", help="table of the groups and the cells that each alone covers")
        if name in ("connections", "map"):
            sub.add_argument("--chains", required=True, help="scan chain list (chain,position,clock,instance)")
        if name == "report":
            sub.add_argument("--power", required=True, help="power/instances.tsv of a sign-off run")
            sub.add_argument("--report", required=True, help="reStructuredText report to write")
        if name == "map":
            sub.add_argument("--output", required=True, help="CSV to write")
        if name in ("reach", "connections", "map", "report"):
            sub.add_argument("--used", help="spare cells that a metal-only change connects, one a line")
        if name == "reach":
            sub.add_argument("--report-only", action="store_true",
                             help="print the cells out of reach without failing, for a change on a fixed base")
    arguments = parser.parse_args()
    command = f"spare_{arguments.command}"
    limit = arguments.limit
    start = time.time()
    {"reach": run_reach, "connections": run_connections, "report": run_report, "map": run_map}[arguments.command](arguments)
    if failures:
        say(f"{len(failures)} failed")
        return 1
    say(f"passed in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
