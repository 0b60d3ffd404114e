#!/usr/bin/env python3
"""Power by unit and part, workload phases and enable groups"""

import argparse
import collections
import gzip
import json
import math
import os
import re
import statistics
import sys
import tomllib
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ["SRAM views", "fixed SRAM", "clock trees and gates", "registers", "other logic", "leakage"]
PHASES = ["reset", "host_setup", "full_rate_drive", "recording", "training", "playback"]
PHASE_TITLES = {"reset": "Reset", "host_setup": "Host set-up and lane alignment", "full_rate_drive": "Full-rate drive",
                "recording": "Recording and read-back", "training": "Training", "playback": "Playback"}
CLOCK_PORTS = ["core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "hclk"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out", "rdata_out"}
SIDE_PINS = {"CLK", "SE", "SI", "clk", "wclk", "rclk"}

# Units by instance name, first match wins
UNITS = [
    ("reference banks", r"u_recorder\.banks\[\d\]\.reference_bank\."),
    ("capture banks", r"u_recorder\.banks\[\d\]\.capture_bank\."),
    ("recorder control", r"u_recorder\."),
    ("elastic buffers", r"g_lane\[\d\]\.u_buffer\."),
    ("lane write sides", r"g_lane\[\d\]\.(u_lane_rx|u_rx_reset)\."),
    ("lane read sides", r"g_lane\[\d\]\.(u_lane_read|u_read_gate)\."),
    ("deskew", r"u_deskew\."),
    ("drive FIR", r"u_drive_fir\."),
    ("profile store", r"u_profile_store\."),
    ("trainer", r"u_trainer\."),
    ("registers block", r"u_regs\."),
    ("AHB slave", r"u_ahb_slave\."),
    ("reset synchronizers", r"u_(core|host)_reset\."),
]
CLOCK_UNITS = {"core_clk": "core clock tree", "hclk": "hclk tree"}


def fail(message):
    sys.exit(f"power_units: FAIL {message}")


def say(message):
    print(f"power_units: {message}", flush=True)


def shown(path):
    """A path as the report names it, from the checkout where it lies inside."""
    checkout = os.path.abspath(Path(__file__).resolve().parent.parent)
    absolute = os.path.abspath(path)
    if os.path.commonpath([checkout, absolute]) == checkout:
        return os.path.relpath(absolute, checkout)
    return str(path)


def read_text(path):
    try:
        if str(path).endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        return Path(path).read_text()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("signoff", help="folder of a sign-off run (power/, activity/, layout/, report.json)")
parser.add_argument("--config", required=True, help="sign-off configuration, for the fixed SRAM power")
parser.add_argument("--phases", required=True, help="log of the workload run with the phase monitor")
parser.add_argument("--hold-buffers", required=True, help="hold-buffer table of the same layout")
parser.add_argument("--report", help="reStructuredText tables to write")
parser.add_argument("--groups", type=int, default=20, help="enable groups to list")
arguments = parser.parse_args()
signoff = Path(arguments.signoff)

# Read the per-instance power
say(f"reading {signoff / 'power/instances.tsv'}")
instances = {}
text = read_text(signoff / "power/instances.tsv").splitlines()
if not text or text[0].split("\t") != COLUMNS:
    fail(f"{signoff / 'power/instances.tsv'}: header is not {' '.join(COLUMNS)}")
for number, line in enumerate(text[1:], start=2):
    row = line.split("\t")
    if len(row) != len(COLUMNS):
        fail(f"{signoff / 'power/instances.tsv'}:{number}: {len(row)} fields")
    try:
        instances[row[0]] = (row[1], [float(value) * 1e3 for value in row[2:6]])
    except ValueError:
        fail(f"{signoff / 'power/instances.tsv'}:{number}: unparsed power {row[2:6]}")

# Read the fixed SRAM power of the configuration and its includes
def macro_power(path, seen):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{path}: {error}")
    found = dict(config.get("power", {}).get("macro_mw", {}))
    for name in [config["include"]] if isinstance(config.get("include"), str) else config.get("include", []):
        if name not in seen:
            seen.add(name)
            found.update(macro_power(name, seen))
    return found


fixed_mw = macro_power(arguments.config, set())
if not fixed_mw:
    fail(f"{arguments.config}: no power.macro_mw in it or its includes")

# Read the workload's activity
say(f"reading {signoff / 'activity/activity.tcl'}")
activity = {}
activity_line = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
for number, line in enumerate(read_text(signoff / "activity/activity.tcl").splitlines(), start=1):
    if not line.startswith("set \"::so::activity("):
        continue
    match = activity_line.match(line)
    if not match:
        fail(f"{signoff / 'activity/activity.tcl'}:{number}: unparsed activity line")
    activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
if not activity:
    fail(f"{signoff / 'activity/activity.tcl'}: no activity")

# Read the netlist
say(f"reading {signoff / 'layout/final.v'}")
cells = {}
loads = collections.defaultdict(list)
driver = {}
statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")
body = read_text(signoff / "layout/final.v")
module = re.search(r"^module .*?;(.*)^endmodule", body, re.S | re.M)
if not module:
    fail(f"{signoff / 'layout/final.v'}: no module")
for text_statement in module.group(1).split(";"):
    text_statement = text_statement.strip()
    if not text_statement or text_statement.split()[0] in ("input", "output", "inout", "wire", "assign"):
        continue
    match = statement.match(text_statement)
    if not match:
        fail(f"{signoff / 'layout/final.v'}: unparsed statement '{text_statement[:80]}'")
    cell, name, connections = match.groups()
    name = name.lstrip("\\")
    pins = dict((pin, net.strip().lstrip("\\").strip()) for pin, net in pin_pattern.findall(connections))
    cells[name] = (cell, pins)
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            driver[net] = (name, pin)
        else:
            loads[net].append((name, pin))
missing = [name for name in instances if name not in cells and not instances[name][0].startswith(("FILLER", "TAPCELL"))]
if missing:
    fail(f"{len(missing)} instances of the power table are not in the netlist, first {missing[0]}")


def is_register(cell):
    return re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", cell) is not None


# Trace the clock networks from their ports
# Buffers, inverters and gates on a clock net are the clock part, and each
# register and SRAM clock pin takes the clock and the gates above it.
clock_of = {}
gates_above = {}
for port in CLOCK_PORTS:
    stack = [(port, ())]
    while stack:
        net, gates = stack.pop()
        for name, pin in loads.get(net, []):
            cell = cells[name][0]
            if cell.startswith("ICG") and pin == "CLK":
                clock_of[name] = port
                stack.append((cells[name][1]["GCLK"], gates + (name,)))
            elif re.match(r"(BUF|INV|CKINV|HB)", cell) and pin == "A":
                clock_of[name] = port
                stack.append((cells[name][1]["Y"], gates))
            elif pin in SIDE_PINS or pin in ("wclk", "rclk", "clk"):
                gates_above[(name, pin)] = (port, gates)

# Give every named instance its unit
unit_of = {}
for name, (cell, pins) in cells.items():
    if name in clock_of and not cell.startswith("ICG"):
        unit_of[name] = CLOCK_UNITS.get(clock_of[name], "lane clock trees")
        continue
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            unit_of[name] = unit
            break

# Give unnamed logic the unit of the nearest register or SRAM that it feeds
frontier = sorted(name for name in unit_of if name not in clock_of)
while frontier:
    following = []
    for name in frontier:
        for pin, net in cells[name][1].items():
            if pin in OUTPUT_PINS or pin in SIDE_PINS or net not in driver:
                continue
            source = driver[net][0]
            if source not in unit_of:
                unit_of[source] = unit_of[name]
                following.append(source)
    frontier = following

# Give what feeds only ports the unit that drives it
frontier = sorted(unit_of)
while frontier:
    following = []
    for name in frontier:
        for pin, net in cells[name][1].items():
            if pin not in OUTPUT_PINS:
                continue
            for load, _ in loads.get(net, []):
                if load not in unit_of:
                    unit_of[load] = unit_of[name]
                    following.append(load)
    frontier = following


def part_of(name, cell):
    if cell.startswith("fake"):
        return "SRAM views"
    if name in clock_of:
        return "clock trees and gates"
    if is_register(cell):
        return "registers"
    return "other logic"


# Sum by unit and part
say("splitting by unit and part")
table = collections.defaultdict(lambda: collections.defaultdict(float))
unit_cells = collections.Counter()
hold_by_unit = collections.Counter()
for name, (cell, power) in instances.items():
    if cell.startswith(("FILLER", "TAPCELL")):
        if power[3] != 0.0:
            fail(f"{name} ({cell}) draws {power[3]:.6f} mW")
        continue
    unit = unit_of.get(name, "ports and scan")
    table[unit][part_of(name, cell)] += power[0] + power[1]
    table[unit]["leakage"] += power[2]
    unit_cells[unit] += 1
    if name.startswith("hold"):
        hold_by_unit[unit] += 1
    if cell.startswith("fake"):
        base = cell.split("_ASAP7")[0]
        if base not in fixed_mw:
            fail(f"no fixed power for {base} in {arguments.config}")
        table[unit]["fixed SRAM"] += fixed_mw[base]

total = sum(sum(parts.values()) for parts in table.values())
report_path = signoff / "report.json"
try:
    recorded = json.loads(read_text(report_path))["figures"]["power_mw"]
except (KeyError, json.JSONDecodeError) as error:
    fail(f"{report_path}: no figures.power_mw ({error})")
if abs(total - recorded) > 0.001 * recorded:
    fail(f"the split sums to {total:.2f} mW, the sign-off run gives {recorded:.2f} mW")
say(f"split sums to {total:.2f} mW, the sign-off run gives {recorded:.2f} mW")

# Read the workload phases
say(f"reading {arguments.phases}")
phase_cycles = {}
phase_drive = {}
phase_training = {}
port_counts = collections.defaultdict(dict)
port_clock = {}
window = None
for number, line in enumerate(read_text(arguments.phases).splitlines(), start=1):
    if not line.startswith("workload_phases:"):
        continue
    fields = line.split()[1:]
    try:
        if fields[0] == "window" and len(fields) == 3:
            window = (float(fields[1]), float(fields[2]))
        elif fields[0] == "phase" and len(fields) == 5 and fields[1] in PHASES:
            phase_cycles[fields[1]], phase_drive[fields[1]], phase_training[fields[1]] = map(int, fields[2:])
        elif fields[0] == "port" and len(fields) == 6 and fields[3] in PHASES:
            port_counts[fields[1]][fields[3]] = (int(fields[4]), int(fields[5]))
            port_clock[fields[1]] = fields[2]
        else:
            raise ValueError
    except (ValueError, IndexError):
        fail(f"{arguments.phases}:{number}: unparsed line '{line}'")
if window is None or set(phase_cycles) != set(PHASES) or len(port_counts) != 17:
    fail(f"{arguments.phases}: no complete phase report (window, {len(PHASES)} phases, 17 ports)")
if any(set(counts) != set(PHASES) for counts in port_counts.values()):
    fail(f"{arguments.phases}: a port lacks a phase")
cycles_total = sum(phase_cycles.values())
signoff_cycles = None
for line in read_text(signoff / "activity/run.log").splitlines():
    match = re.match(r"SIGNOFF clock core_clk \S+ (\d+)", line)
    if match:
        signoff_cycles = int(match.group(1))
if signoff_cycles is None:
    fail(f"{signoff / 'activity/run.log'}: no core_clk edge count")
say(f"workload {cycles_total} core cycles in the phase run, {signoff_cycles} in the sign-off run")

# Price a clock edge at each SRAM pin
# The views charge the same energy at every clock edge, so the energy per
# edge comes from each SRAM's internal power and its clock pins' rates.
sram_ports = {}
for name, (cell, power) in instances.items():
    if not cell.startswith("fake"):
        continue
    pins = [pin for pin in ("clk", "rclk", "wclk") if f"{name}.{pin}" in activity]
    if not pins:
        fail(f"no clock pin activity of {name}")
    edges = sum(activity[f"{name}.{pin}"][0] / 2 for pin in pins)
    for pin in pins:
        sram_ports[(name, pin)] = power[0] * activity[f"{name}.{pin}"][0] / 2 / edges
port_pins = {}
for port in port_counts:
    base = port.rsplit(".", 1)[0] if port.endswith((".read", ".write")) else port
    if port.endswith(".read"):
        port_pins[port] = (f"{base}.memory", "rclk", "ren_in")
    elif port.endswith(".write"):
        port_pins[port] = (f"{base}.memory", "wclk", "wen_in")
    else:
        port_pins[port] = (f"{port}.memory", "clk", "ce_in")
for port, (memory, clock_pin, enable_pin) in port_pins.items():
    if (memory, clock_pin) not in sram_ports or f"{memory}.{enable_pin}" not in activity:
        fail(f"no SRAM pin {memory}/{clock_pin} or {enable_pin} for the port {port}")

# Read the hold buffers by endpoint
say(f"reading {arguments.hold_buffers}")
hold_at = collections.defaultdict(set)
hold_rows = [line for line in read_text(arguments.hold_buffers).splitlines() if not line.startswith("#")]
if not hold_rows or "buffer" not in hold_rows[0].split("\t") or "endpoints" not in hold_rows[0].split("\t"):
    fail(f"{arguments.hold_buffers}: no buffer and endpoints columns")
header = hold_rows[0].split("\t")
for number, line in enumerate(hold_rows[1:], start=2):
    row = line.split("\t")
    if len(row) != len(header):
        fail(f"{arguments.hold_buffers}: row {number} has {len(row)} fields")
    record = dict(zip(header, row))
    for endpoint in record["endpoints"].split(","):
        hold_at[endpoint.strip().rpartition("/")[0]].add(record["buffer"])
hold_power = statistics.mean(instances[name][1][3] for name in instances if name.startswith("hold"))

# Price a register clock pin
# A register whose data input hardly moves draws only its clock pin's
# internal power, so the median of those per cell is taken as that power,
# and the pin's capacitance charged at each edge adds its share of the tree.
say("pricing register clock pins")
supply = None
pin_capacitance = {}
libraries = re.findall(r'"([^"]*SEQ[^"]*TT[^"]*)"', read_text(signoff / "power/power.tcl"))
for library in libraries:
    text = read_text(library)
    match = re.search(r"voltage_map \(VDD, ([\d.]+)\)", text)
    supply = float(match.group(1)) if match else supply
    for cell_match in re.finditer(r"cell \((\w+)\)(.*?)(?=\n  cell \(|\Z)", text, re.S):
        clock_pin = re.search(r"pin \(CLK\)\s*\{.*?\bcapacitance : ([\d.]+);", cell_match.group(2), re.S)
        if clock_pin:
            pin_capacitance[cell_match.group(1)] = float(clock_pin.group(1))
if supply is None or not pin_capacitance:
    fail("no supply or register clock pin capacitance in the sequential Liberty of power/power.tcl")
core_rate = activity["core_clk"][0] / 2
quiet = collections.defaultdict(list)
for name, (cell, pins) in cells.items():
    if not is_register(cell) or name not in instances:
        continue
    port, gates = gates_above.get((name, "CLK"), (None, ()))
    data = activity.get(f"{name}.D", (math.inf, 0))[0]
    if port == "core_clk" and not gates and data < 1e6:
        quiet[cell].append(instances[name][1][0])
clock_pin_mw = {}
clock_pin_net = collections.defaultdict(float)
for cell in set(cell for cell, _ in cells.values() if is_register(cell)):
    if cell not in quiet or cell not in pin_capacitance:
        continue
    net = pin_capacitance[cell] * 1e-15 * supply ** 2 * core_rate * 1e3
    clock_pin_mw[cell] = statistics.median(quiet[cell]) + net
    clock_pin_net[cell] = net

# Count the hold buffers behind the existing gates
# The extra buffers per register behind a gate, over an ungated core
# register, are charged to each new gate.
gated = [name for (name, pin), (port, gates) in gates_above.items()
         if pin == "CLK" and gates and port == "core_clk" and is_register(cells[name][0])]
ungated = [name for (name, pin), (port, gates) in gates_above.items()
           if pin == "CLK" and not gates and port == "core_clk" and is_register(cells[name][0])]
gated_hold = sum(len(hold_at.get(name, ())) for name in gated) / len(gated)
ungated_hold = sum(len(hold_at.get(name, ())) for name in ungated) / len(ungated)
extra_hold = max(gated_hold - ungated_hold, 0.0)
gate_power = statistics.mean(power[3] for cell, power in instances.values() if cell.startswith("ICG"))
say(f"{len(gated)} gated core registers draw {gated_hold:.3f} hold buffers each, {len(ungated)} ungated {ungated_hold:.3f}")

# Find the enable groups
# A register mapped with an enable keeps its value through a feedback term
# in the cell that drives its data input. The other inputs of that term
# give the hold probability: an AND term holds while all are 1, an OR term
# while all are 0.
say("finding enable groups")
groups = collections.defaultdict(list)
for name, (cell, pins) in cells.items():
    match = re.match(r"(.+?)(\[\d+\])?\$_S?DFF[A-Z]*E_", name)
    if match and is_register(cell):
        port, gates = gates_above.get((name, "CLK"), (None, ()))
        if not gates:
            groups[match.group(1)].append(name)


def feedback_cell(name):
    pins = cells[name][1]
    feedback = {pins.get("QN"), pins.get("Q")} - {None}
    for load, pin in [item for net in list(feedback) for item in loads.get(net, [])]:
        if re.match(r"INV|BUF", cells[load][0]) and pin == "A":
            feedback.add(cells[load][1]["Y"])
    net = pins["D"]
    while net in driver and re.match(r"BUF|hold", cells[driver[net][0]][0] + " " + driver[net][0]):
        net = cells[driver[net][0]][1]["A"]
    if net not in driver:
        return None, None
    source = driver[net][0]
    kind = re.match(r"(AOI|OAI|AO|OA)\d", cells[source][0])
    if not kind:
        return source, None
    terms = collections.defaultdict(list)
    for pin, connected in cells[source][1].items():
        if pin not in OUTPUT_PINS:
            terms[pin[0]].append((pin, connected in feedback))
    for members in terms.values():
        if any(is_feedback for _, is_feedback in members):
            others = [activity.get(f"{source}.{pin}", (0, None))[1] for pin, is_feedback in members if not is_feedback]
            if not others or None in others:
                return source, None
            hold = min(others) if kind.group(1) in ("AO", "AOI") else 1 - max(others)
            return source, 1 - hold
    return source, None


rows = []
for group, members in groups.items():
    members.sort()
    flops = sum(instances[name][1][3] for name in members)
    clock_saved = sum(min(clock_pin_mw.get(cells[name][0], 0.0), instances[name][1][0] + clock_pin_net[cells[name][0]])
                      for name in members)
    muxes = set()
    duties = []
    for name in members:
        source, duty = feedback_cell(name)
        if duty is not None:
            muxes.add(source)
            duties.append(duty)
    duty = statistics.mean(duties) if len(duties) >= 0.75 * len(members) else None
    mux = sum(instances[source][1][3] for source in muxes)
    holds = set().union(*(hold_at.get(name, set()) for name in members))
    row = {"group": group, "width": len(members), "found": len(duties), "flops": flops, "mux": mux,
           "duty": duty, "holds": len(holds), "new_holds": len(members) * extra_hold}
    if duty is not None:
        row["saving"] = clock_saved * (1 - duty) + mux
        row["cost"] = gate_power + row["new_holds"] * hold_power
        row["net"] = row["saving"] - row["cost"]
    rows.append(row)
rows.sort(key=lambda row: -(row["flops"] + row["mux"]))
say(f"{len(rows)} enable groups, {sum(row['width'] for row in rows)} registers, "
    f"{sum(row['flops'] + row['mux'] for row in rows):.3f} mW with their feedback cells")


# Write the tables
def list_table(title, header, body, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {widths}")
    lines.append("")
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}" for value in row[1:]]
    return lines + [""]


units = sorted(table, key=lambda unit: -sum(table[unit].values()))
part_totals = {part: sum(table[unit][part] for unit in table) for part in PARTS}
unit_rows = [[unit, f"{unit_cells[unit]:,}"] + [f"{table[unit][part]:.2f}" for part in PARTS]
             + [f"{sum(table[unit].values()):.2f}"] for unit in units]
unit_rows.append(["All", f"{sum(unit_cells.values()):,}"] + [f"{part_totals[part]:.2f}" for part in PARTS]
                 + [f"{total:.2f}"])
for unit in units:
    say(f"{unit:22} {sum(table[unit].values()):8.2f} mW")
for part in PARTS:
    say(f"{part:22} {part_totals[part]:8.2f} mW")

phase_rows = []
for phase in PHASES:
    cycles = phase_cycles[phase]
    phase_rows.append([PHASE_TITLES[phase], f"{cycles:,}", f"{100 * cycles / cycles_total:.1f}",
                       f"{100 * phase_drive[phase] / max(cycles, 1):.0f}",
                       f"{100 * phase_training[phase] / max(cycles, 1):.0f}"])
    say(f"phase {phase:16} {cycles:6d} cycles {100 * cycles / cycles_total:5.1f}%")
phase_rows.append(["All", f"{cycles_total:,}", "100.0",
                   f"{100 * sum(phase_drive.values()) / cycles_total:.0f}",
                   f"{100 * sum(phase_training.values()) / cycles_total:.0f}"])

port_rows = []
gated_saving = 0.0
for port in port_counts:
    memory, clock_pin, enable_pin = port_pins[port]
    enabled = sum(count for count, _ in port_counts[port].values())
    edges = sum(edges for _, edges in port_counts[port].values())
    duty = enabled / edges
    busiest = max(PHASES, key=lambda phase: port_counts[port][phase][0] / max(port_counts[port][phase][1], 1))
    busy_duty = port_counts[port][busiest][0] / max(port_counts[port][busiest][1], 1)
    pin_mw = sram_ports[(memory, clock_pin)]
    saving = pin_mw * (1 - duty)
    if port_clock[port] == "core_clk":
        gated_saving += saving
    port_rows.append([f"``{port}``", port_clock[port], f"{100 * duty:.1f}",
                      f"{100 * activity[f'{memory}.{enable_pin}'][1]:.1f}",
                      f"{PHASE_TITLES[busiest].lower()}, {100 * busy_duty:.0f}", f"{pin_mw:.2f}", f"{saving:.2f}"])
    say(f"port {port:42} {port_clock[port]:8} duty {100 * duty:5.1f}%")
say(f"gates on the core clock ports would save {gated_saving:.2f} mW of the SRAM views")

# Gate only wide groups that save clearly more than they cost
GATE_WIDTH = 16
GATE_NET_MW = 0.020
group_rows = []
for row in rows[:arguments.groups]:
    known = row["duty"] is not None
    verdict = "keep the enable"
    if not known:
        verdict = "not judged"
    elif row["width"] >= GATE_WIDTH and row["net"] >= GATE_NET_MW:
        verdict = "gate"
    group_rows.append([f"``{row['group']}``", row["width"], f"{1000 * row['flops']:.1f}", f"{1000 * row['mux']:.1f}",
                       f"{100 * row['duty']:.1f} ({row['found']})" if known else f"not found ({row['found']})",
                       row["holds"],
                       f"{1000 * row['saving']:.1f}" if known else "", f"{1000 * row['cost']:.1f}" if known else "",
                       f"{row['new_holds']:.0f}", f"{1000 * row['net']:+.1f}" if known else "", verdict])
chosen = [row for row in rows if row["duty"] is not None and row["width"] >= GATE_WIDTH and row["net"] >= GATE_NET_MW]
chosen_summary = (f"Gating the {len(chosen)} groups marked gate ({sum(row['width'] for row in chosen)} registers) saves "
                  f"{1000 * sum(row['net'] for row in chosen):.0f} uW net and draws about "
                  f"{sum(row['new_holds'] for row in chosen):.0f} new hold buffers where the tree does not balance "
                  f"through the gates.")
say(chosen_summary)
rest = rows[arguments.groups:]
if rest:
    group_rows.append([f"{len(rest)} more groups", sum(row["width"] for row in rest),
                       f"{1000 * sum(row['flops'] for row in rest):.1f}", f"{1000 * sum(row['mux'] for row in rest):.1f}",
                       "", sum(row["holds"] for row in rest), "", "", "", "", "keep the enables"])

if arguments.report:
    lines = [f".. Generated by make power-units (scripts/power_units.py) from the sign-off run in {shown(signoff)},",
             f"   the workload run again with scripts/workload_phases.sv, and {shown(arguments.hold_buffers)}. "
             f"Do not edit.", ""]
    lines += list_table(f"Power in mW by unit and part, {recorded:.1f} mW in all",
                        ["Unit", "Cells", *PARTS, "Total"], unit_rows)
    lines += list_table("Workload phases, in core clock cycles",
                        ["Phase", "Cycles", "Share (%)", "Drive valid (%)", "Trainer busy (%)"], phase_rows)
    lines += list_table("SRAM port enables in the workload",
                        ["Port", "Clock", "Enable duty (%)", "Sign-off activity (%)", "Busiest phase (%)",
                         "Clock pin (mW)", "Idle edges (mW)"], port_rows)
    lines += list_table("Enable groups by power, with the saving and cost of a clock gate in uW",
                        ["Register group", "Width", "Registers", "Feedback cells", "Load duty (%) (bits read)",
                         "Hold buffers", "Saving", "Cost", "New hold buffers", "Net", "Verdict"], group_rows)
    lines += [f"The saving counts each register's clock pin at {1000 * statistics.mean(clock_pin_mw.values()):.2f} uW "
              f"on average over the cells used, times the share of cycles without a load, plus the feedback cells. "
              f"The cost is one gate at {1000 * gate_power:.3f} uW and {extra_hold:.3f} new hold buffers per register "
              f"at {1000 * hold_power:.3f} uW each, since a gated core register carries {gated_hold:.3f} and an "
              f"ungated one {ungated_hold:.3f}. A group is gated at {GATE_WIDTH} bits or more and a net saving of "
              f"{1000 * GATE_NET_MW:.0f} uW or more. {chosen_summary}", ""]
    Path(arguments.report).write_text("\n".join(lines))
    say(f"wrote {arguments.report}")
