#!/usr/bin/env python3
# Tables of the 1.25 GHz trial

import argparse
import math
import re
import sys
from pathlib import Path

from margins import CLASSES, no_path_reason

MODES = ("func", "shift")
SCENES = {"setup": "slow", "hold": "fast"}
TAGS = {"slow": "SS", "fast": "FF"}
TIMING_META = ("mode", "corner", "check", "layout", "parasitics")
BIN_PS = 10.0
OPEN_BIN_PS = 150.0

# Units by endpoint
# Output ports go with the unit that drives them, and the reset
# synchronizers of the fabric domain with the host.
UNITS = [
    ("Drive FIR", re.compile(r"^(u_drive_fir\.|dac_)")),
    ("Trainer", re.compile(r"^u_trainer\.")),
    ("Recorder", re.compile(r"^u_recorder\.")),
    ("Profile store", re.compile(r"^u_profile_store\.")),
    ("Deskew", re.compile(r"^u_deskew\.")),
    ("Lanes", re.compile(r"^g_lane\[")),
    ("Host", re.compile(r"^(u_ahb_slave\.|u_regs\.|u_host_reset\.|hreadyout$|hresp$|hrdata\[|irq$)")),
    ("Other", re.compile(r"")),
]
SYNTH_UNITS = {"u_drive_fir": "Drive FIR", "u_trainer": "Trainer", "u_recorder": "Recorder",
               "u_profile_store": "Profile store", "u_deskew": "Deskew", "g_lane": "Lanes",
               "u_ahb_slave": "Host", "u_regs": "Host", "u_host_reset": "Host"}

# SRAM pins by port and group
PIN_GROUPS = {"addr_in": ("clk", "address"), "wd_in": ("clk", "data"), "ce_in": ("clk", "enables"),
              "we_in": ("clk", "enables"), "raddr_in": ("rclk", "address"), "ren_in": ("rclk", "enables"),
              "waddr_in": ("wclk", "address"), "wdata_in": ("wclk", "data"), "wmask_in": ("wclk", "data"),
              "wen_in": ("wclk", "enables")}
GROUPS = ("address", "data", "enables")
SLACK_BINS = (60.0, 100.0, 200.0)


class Failure(Exception):
    pass


def read_tsv(path, header, meta_keys=()):
    """Comment lines as a dictionary and rows as dictionaries, the header exactly as given."""
    if not path.is_file():
        raise Failure(f"{path} is missing")
    meta = {}
    rows = []
    seen = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if line.startswith("# "):
            key, _, value = line[2:].partition(" ")
            if key not in meta_keys or not value or key in meta:
                raise Failure(f"{path}:{number}: unparsed line: {line}")
            meta[key] = value
        elif not seen:
            if fields != header:
                raise Failure(f"{path}:{number}: unparsed header: {line}")
            seen = True
        elif len(fields) != len(header):
            raise Failure(f"{path}:{number}: unparsed line: {line}")
        else:
            rows.append(dict(zip(header, fields), where=f"{path}:{number}"))
    if not seen:
        raise Failure(f"{path}: no header")
    for key in meta_keys:
        if key not in meta:
            raise Failure(f"{path}: no {key} line")
    return meta, rows


def number(row, name):
    if row[name] == "none":
        return None
    try:
        return float(row[name])
    except ValueError:
        raise Failure(f"{row['where']}: unparsed number {row[name]!r} in {name}")


def unit_of(name):
    for title, pattern in UNITS:
        if pattern.match(name):
            return title
    return "Other"


def text(value, digits=1):
    return "none" if value is None else f"{value:.{digits}f}"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def section(title):
    return [title, "-" * len(title), ""]


def read_timing(folder, kind, mode, corner, header):
    path = folder / f"trial_{kind}_{mode}_{corner}.tsv"
    print(f"trial_report: reading {path}")
    meta, rows = read_tsv(path, header, TIMING_META)
    if (meta["mode"], meta["corner"]) != (mode, corner):
        raise Failure(f"{path} holds {meta['mode']} {meta['corner']}")
    return meta, rows


def figures(slacks, floor):
    """Worst, total negative and the counts under 0 and under the floor."""
    if not slacks:
        return None
    return (min(slacks), sum(value for value in slacks if value < 0), sum(1 for value in slacks if value < 0),
            sum(1 for value in slacks if round(value, 1) < floor))


def figure_cells(found):
    if found is None:
        return ["no path", "-", "-", "-"]
    worst, total, negative, under = found
    return [f"{worst:.1f}", f"{total:.1f}", str(negative), str(under)]


# Read the cell sizes of the kit and the components of a layout
def read_sizes(platform):
    sizes = {}
    files = sorted(platform.glob("lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    files += [platform / f"lef/{name}.lef" for name in ("fakeregfile_32x46", "fakeram_256x64", "fakeram7_64x256")]
    for path in files:
        if not path.is_file():
            raise Failure(f"{path} is missing")
        name = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                sizes[name] = [0.0, 0.0, ""]
            elif name and words[:1] == ["SIZE"]:
                sizes[name][:2] = float(words[1]), float(words[3])
            elif name and words[:1] == ["CLASS"] and not sizes[name][2]:
                sizes[name][2] = words[1]
    if not sizes:
        raise Failure(f"no cell sizes under {platform}/lef")
    return sizes


def layout_cells(path, sizes):
    """Standard cells as the cell check counts them: core cells without fill, taps or decap."""
    if not path.is_file():
        raise Failure(f"{path} is missing")
    content = path.read_text()
    found = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", content, re.S | re.M)
    if not found:
        raise Failure(f"{path}: no components")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", found.group(2), re.M)
    if len(components) != int(found.group(1)):
        raise Failure(f"{path}: {len(components)} components read of {found.group(1)}")
    stats = {"cells": 0, "area": 0.0, "hold": 0, "hold_area": 0.0, "vt": {}}
    for name, master in components:
        if master not in sizes:
            raise Failure(f"{path}: {master} has no size")
        width, height, kind = sizes[master]
        if kind != "CORE" or re.match(r"^(FILLER|TAPCELL|DECAP)", master):
            continue
        area = width * height
        vt = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if not vt:
            raise Failure(f"{path}: {master} has no threshold voltage in its name")
        stats["cells"] += 1
        stats["area"] += area
        entry = stats["vt"].setdefault(vt.group(1), [0, 0.0])
        entry[0] += 1
        entry[1] += area
        if re.match(r"^(hold\d+|eco_hold)", name):
            stats["hold"] += 1
            stats["hold_area"] += area
    return stats


# Read a synthesis folder
# The cell report must add up to the totals of the results, so that no cell
# line goes unread.
def read_synthesis(folder):
    results = folder / "results.txt"
    cells = folder / "cells.txt"
    for path in (results, cells):
        if not path.is_file():
            raise Failure(f"{path} is missing")
    totals = {}
    for line in results.read_text().splitlines():
        found = re.match(r"^(cells|registers|area) (\d+(?:\.\d+)?)$", line)
        if found:
            if found.group(1) in totals:
                raise Failure(f"{results}: {found.group(1)} given twice")
            totals[found.group(1)] = float(found.group(2))
    for key in ("cells", "registers", "area"):
        if key not in totals:
            raise Failure(f"{results}: no {key} line")
    stats = {"cells": 0, "area": 0.0, "macros": 0, "macro_area": 0.0, "vt": {}}
    for line in cells.read_text().splitlines():
        found = re.match(r"^\s+(\d+)\s+(\d+\.\d+)\s+(\S+)$", line)
        if not found:
            continue
        count, area, name = int(found.group(1)), float(found.group(2)), found.group(3)
        if name == "cells":
            continue
        vt = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
        if name.startswith("fake"):
            stats["macros"] += count
            stats["macro_area"] += area
        elif vt:
            entry = stats["vt"].setdefault(vt.group(1), [0, 0.0])
            entry[0] += count
            entry[1] += area
        else:
            raise Failure(f"{cells}: unparsed cell line: {line}")
        stats["cells"] += count
        stats["area"] += area
    if stats["cells"] != totals["cells"] or abs(stats["area"] - totals["area"]) > 0.05:
        raise Failure(f"{cells}: {stats['cells']} cells of {stats['area']:.1f} um2 read, "
                      f"the results give {totals['cells']:.0f} of {totals['area']:.1f}")
    stats["registers"] = int(totals["registers"])
    return stats


def vt_share(stats, vt):
    count, area = stats["vt"].get(vt, [0, 0.0])
    cells = sum(entry[0] for entry in stats["vt"].values())
    total = sum(entry[1] for entry in stats["vt"].values())
    return count, area, 100.0 * count / cells, 100.0 * area / total


# Name the likely cause of a setup path
def cause(row):
    kinds = {}
    for item in row["cells"].split(","):
        if item:
            count, _, kind = item.partition(" ")
            kinds[kind] = int(count)
    depth = int(row["depth"])
    buffers = int(row["buffers"])
    adders = sum(kinds.get(kind, 0) for kind in ("FA", "HA", "MAJ"))
    data = float(row["data_ps"])
    wire = float(row["wire_ps"])
    skew = float(row["skew_ps"])
    if re.search(r"/(rd_out|rdata_out)\[", row["startpoint"]):
        text = f"SRAM read to register, {float(row['launch_ps']):.0f} ps clock-to-output"
    elif data > 0 and wire / data >= 0.25:
        text = f"long wires, {wire:.0f} ps over {row['distance_um']} um"
    elif depth >= 4 and 2 * buffers >= depth:
        text = f"buffer chain, {buffers} of {depth} cells"
    elif adders >= 3:
        text = f"multiplier partial product tree, {depth} cells with {adders} adders"
    else:
        text = f"logic depth, {depth} cells"
    if skew >= 30:
        text += f", launch {skew:.0f} ps after capture"
    return text


def main():
    parser = argparse.ArgumentParser(description="Tabulate the timing, cells and clocks of the trial.")
    parser.add_argument("--dir", type=Path, required=True, help="folder of the trial's session tables")
    parser.add_argument("--layout", type=Path, required=True, help="trial layout (DEF)")
    parser.add_argument("--platform", type=Path, required=True, help="platform folder of the kit")
    parser.add_argument("--before-layout", type=Path, required=True, help="released final layout (DEF)")
    parser.add_argument("--synth", type=Path, required=True, help="synthesis folder of the trial")
    parser.add_argument("--synth-before", type=Path, required=True, help="synthesis folder of the released grade")
    parser.add_argument("--setup-floor", type=float, required=True)
    parser.add_argument("--hold-floor", type=float, required=True)
    parser.add_argument("--report", type=Path, required=True, help="reStructuredText report to write")
    args = parser.parse_args()
    floors = {"setup": args.setup_floor, "hold": args.hold_floor}
    folder = args.dir

    try:
        # Read the timing sessions
        classes = {}
        endpoints = {}
        for mode in MODES:
            for check, corner in SCENES.items():
                meta, rows = read_timing(folder, "classes", mode, corner, ["class", "endpoint", "slack_ps", "startpoint"])
                if meta["check"] != check:
                    raise Failure(f"{folder}: classes of {mode} {corner} hold {meta['check']}")
                for row in rows:
                    if row["class"] not in CLASSES:
                        raise Failure(f"{row['where']}: unknown class {row['class']}")
                    row["slack"] = number(row, "slack_ps")
                classes[(mode, check)] = rows
                meta, rows = read_timing(folder, "endpoints", mode, corner,
                                         ["endpoint", "slack_ps", "startpoint", "clock", "kind"])
                for row in rows:
                    row["slack"] = number(row, "slack_ps")
                    if (row["slack"] is None) != (row["kind"] in ("unclocked", "unchecked")):
                        raise Failure(f"{row['where']}: slack and kind disagree")
                    if row["kind"] not in ("clocked", "bounded", "unclocked", "unchecked"):
                        raise Failure(f"{row['where']}: unknown kind {row['kind']}")
                endpoints[(mode, check)] = rows
        meta, paths = read_timing(folder, "paths", "func", "slow",
                                  ["rank", "start_group", "end_group", "endpoints", "under_floor", "slack_ps",
                                   "startpoint", "endpoint", "launch_clock", "depth", "buffers", "cells", "launch_ps",
                                   "cell_ps", "wire_ps", "data_ps", "skew_ps", "distance_um", "kind"])
        if not paths:
            raise Failure(f"{folder}: no setup paths")
        meta, through = read_timing(folder, "buffers", "func", "slow", ["buffer", "cell", "slack_ps"])
        through = {row["buffer"]: number(row, "slack_ps") for row in through}
        meta, sram_clocks = read_timing(folder, "sram_clocks", "func", "slow",
                                        ["sram", "clock_pin", "clock", "arrival_ps", "registers", "earliest_ps",
                                         "mean_ps", "latest_ps"])
        meta, logic = read_timing(folder, "cells", "func", "slow", ["cell", "master", "vt", "slack_ps", "unit", "group"])

        # Read the hold buffer census and the clock sinks
        path = folder / "hold_buffers" / "hold_chains_func_fast.tsv"
        print(f"trial_report: reading {path}")
        meta, chains = read_tsv(path, ["buffer", "cell", "next", "endpoints"], ("mode", "corner", "layout"))
        if set(row["buffer"] for row in chains) != set(through):
            raise Failure(f"{path}: the census and the timing sessions list different hold buffers")
        path = folder / "sinks_func_slow.tsv"
        print(f"trial_report: reading {path}")
        meta, sinks = read_tsv(path, ["clock", "pin", "early_ps", "late_ps"])

        # Read the synthesis sessions and reports
        synth_paths = {}
        for tag in ("1g125", "1g25"):
            path = folder / f"synth_paths_{tag}.tsv"
            print(f"trial_report: reading {path}")
            meta, rows = read_tsv(path, ["unit", "endpoints", "slack_ps", "arrival_ps", "depth", "startpoint", "endpoint"],
                                  ("netlist", "constraints"))
            synth_paths[tag] = (meta, rows)
        synthesis = {"1g125": read_synthesis(args.synth_before), "1g25": read_synthesis(args.synth)}

        # Count the cells of both layouts
        sizes = read_sizes(args.platform)
        layouts = {"trial": layout_cells(args.layout, sizes), "before": layout_cells(args.before_layout, sizes)}
    except Failure as failure:
        print(f"trial_report: FAIL {failure}")
        return 1

    lines = ["1.25 GHz trial", "==============", "",
             "Generated by ``make trial-report`` from the trial's global routes. Do not edit.", ""]
    lines.append(f"Setup is timed at SS and hold at FF, on ``{args.layout}`` with its global-route parasitics. "
                 f"The floors are +{floors['setup']:.1f} ps setup and +{floors['hold']:.1f} ps hold.")
    lines.append("")

    # Tabulate every class in both modes
    lines += section("Path classes")
    for mode in MODES:
        untimed = {check: [row for row in endpoints[(mode, check)] if row["kind"] == "unclocked"] for check in SCENES}
        body = []
        notes = []
        for name, title in CLASSES.items():
            cells = [title]
            for check in SCENES:
                slacks = [row["slack"] for row in classes[(mode, check)] if row["class"] == name]
                found = figures(slacks, floors[check])
                if found is None:
                    reason = no_path_reason(name, mode, check)
                    if reason is None and untimed[check]:
                        reason = ("its paths start or end behind clock gates whose test enable is held at 1, "
                                  "which pass no rising edge in this timer")
                    if reason is None:
                        print(f"trial_report: FAIL no {check} path found for {title} in {mode}")
                        return 1
                    notes.append(f"{title} has no {check} path in {mode}, because {reason}.")
                cells += figure_cells(found)
            body.append(cells)
        header = ["Class", "Setup worst", "Setup TNS", "Setup under 0", f"Setup under {floors['setup']:.1f}",
                  "Hold worst", "Hold TNS", "Hold under 0", f"Hold under {floors['hold']:.1f}"]
        lines += list_table(f"Path classes in {mode} mode, slack in ps, endpoints counted", header, body)
        lines += notes + [""] if notes else []

    # Tabulate every unit in both modes
    lines += section("Units")
    lines.append("Each endpoint counts once, under its unit, with its worst path of any class. An untimed endpoint "
                 "is either unclocked (no clock edge reaches the pin that checks it) or without a check "
                 "(hold cut on a crossing or a reset input, or nothing constrains it).")
    lines.append("")
    for mode in MODES:
        body = []
        for title, pattern in UNITS:
            cells = [title]
            for check in SCENES:
                rows = [row for row in endpoints[(mode, check)] if unit_of(row["endpoint"]) == title]
                slacks = [row["slack"] for row in rows if row["slack"] is not None]
                cells += figure_cells(figures(slacks, floors[check]))
                cells.append(f"{sum(1 for row in rows if row['kind'] == 'unclocked')} / "
                             f"{sum(1 for row in rows if row['kind'] == 'unchecked')}")
            cells.insert(1, str(len([row for row in endpoints[(mode, 'setup')] if unit_of(row["endpoint"]) == title])))
            body.append(cells)
        header = ["Unit", "Endpoints", "Setup worst", "Setup TNS", "Setup under 0", f"Setup under {floors['setup']:.1f}",
                  "Untimed in setup", "Hold worst", "Hold TNS", "Hold under 0", f"Hold under {floors['hold']:.1f}",
                  "Untimed in hold"]
        lines += list_table(f"Units in {mode} mode, slack in ps, untimed as unclocked / without a check", header, body)
        for check in SCENES:
            rows = endpoints[(mode, check)]
            print(f"trial_report: {mode} {check}: {len(rows)} endpoints, "
                  f"{sum(1 for row in rows if row['kind'] == 'unclocked')} unclocked, "
                  f"{sum(1 for row in rows if row['kind'] == 'unchecked')} without a check")

    # Count core_clk setup slack in bins
    lines += section("Core clock setup slack")
    slacks = sorted(row["slack"] for row in endpoints[("func", "setup")]
                    if row["clock"] == "core_clk" and row["kind"] == "clocked")
    if not slacks:
        print("trial_report: FAIL no core_clk endpoint")
        return 1
    start = math.floor(slacks[0] / BIN_PS) * BIN_PS
    body = []
    low = start
    while low < OPEN_BIN_PS:
        high = min(low + BIN_PS, OPEN_BIN_PS)
        body.append([f"{low:.0f} to {high:.0f}", str(sum(1 for value in slacks if low <= value < high))])
        low = high
    body.append([f"{OPEN_BIN_PS:.0f} and over", str(sum(1 for value in slacks if value >= OPEN_BIN_PS))])
    under_zero = sum(1 for value in slacks if value < 0)
    under_floor = sum(1 for value in slacks if round(value, 1) < floors["setup"])
    lines.append(f"The {len(slacks)} endpoints captured by core_clk in func mode, bounded crossings left out, have "
                 f"a worst setup slack of {slacks[0]:.1f} ps at SS. {under_zero} are under 0 and {under_floor} under "
                 f"+{floors['setup']:.1f} ps.")
    lines.append("")
    lines += list_table("Endpoints by setup slack at SS, in ps", ["Slack", "Endpoints"], body)
    print(f"trial_report: core_clk {len(slacks)} endpoints, worst {slacks[0]:.1f} ps, {under_zero} under 0, "
          f"{under_floor} under {floors['setup']:.1f}")

    # List the worst paths of distinct register groups
    lines += section("Worst setup paths")
    lines.append("One path per pair of start and end register groups, at its worst endpoint. The data path runs "
                 "from the launch clock pin, with the clock-to-output, and the wire share is its wire delay over "
                 "the whole data path. Skew is launch minus capture clock arrival, before the common path credit, so "
                 "it holds the on-chip variation of the tree.")
    lines.append("")
    body = []
    for row in paths:
        data = float(row["data_ps"])
        share = 100.0 * float(row["wire_ps"]) / data if data > 0 else 0.0
        body.append([row["rank"], f"``{row['start_group']}``", f"``{row['end_group']}``",
                     f"{row['under_floor']} of {row['endpoints']}", row["slack_ps"], row["depth"], row["cells"],
                     f"{data:.0f}", f"{share:.1f}%", row["skew_ps"], cause(row)])
    lines += list_table("Worst setup paths in func mode at SS", ["Rank", "Start", "End", "Ends under floor",
                                                                  "Slack (ps)", "Depth", "Cells", "Data path (ps)",
                                                                  "Wire share", "Skew (ps)", "Cause"], body)

    # Give each SRAM port its slacks and hold buffers
    lines += section("SRAM inputs")
    pins = {}
    for mode, check in (("func", "setup"), ("func", "hold"), ("shift", "hold")):
        for row in endpoints[(mode, check)]:
            sram, _, pin = row["endpoint"].partition("/")
            base = re.sub(r"\[\d+\]$", "", pin)
            if base in PIN_GROUPS and sram.endswith(".memory"):
                port, group = PIN_GROUPS[base]
                pins.setdefault((sram, port), {}).setdefault(group, {}).setdefault((mode, check), []).append(row)
    buffers_of = {}
    for chain in chains:
        for end in chain["endpoints"].split(","):
            sram, _, pin = end.partition("/")
            base = re.sub(r"\[\d+\]$", "", pin)
            if base in PIN_GROUPS:
                buffers_of.setdefault((sram, PIN_GROUPS[base][0]), set()).add(chain["buffer"])
    body = []
    ports = sorted({(row["sram"], row["clock_pin"].rpartition("/")[2]) for row in sram_clocks})
    if len({sram for sram, port in ports}) != 13:
        print(f"trial_report: FAIL {len({sram for sram, port in ports})} SRAMs found, not 13")
        return 1
    for sram, port in ports:
        groups = pins.get((sram, port), {})
        cells = [f"``{sram}``", port]
        for group in GROUPS:
            for key in (("func", "setup"), ("func", "hold")):
                found = [row["slack"] for row in groups.get(group, {}).get(key, []) if row["slack"] is not None]
                cells.append(text(min(found)) if found else "-")
        shift = [row["slack"] for group in groups.values() for row in group.get(("shift", "hold"), [])
                 if row["slack"] is not None]
        cells.append(text(min(shift)) if shift else "untimed")
        buffers = buffers_of.get((sram, port), set())
        slacks = [through[name] for name in buffers if through[name] is not None]
        cells.append(str(len(buffers)))
        cells.append(str(sum(1 for value in slacks if value < floors["setup"])))
        cells.append(text(min(slacks)) if slacks else "-")
        body.append(cells)
    header = ["SRAM", "Port"] + [f"{group.capitalize()} {check}" for group in GROUPS for check in ("setup SS", "hold FF")] \
        + ["shift hold FF", "Hold buffers", f"Of them under {floors['setup']:.1f} setup", "Least setup through them"]
    lines.append("A port is the set of inputs that one clock pin checks. The slacks are the worst at the port's "
                 "pins in func mode. A hold buffer counts for every port that it reaches, and it sits on a path "
                 "under the setup floor when the worst setup slack through it at SS is under the floor.")
    lines.append("")
    lines += list_table("SRAM inputs, slack in ps", header, body)
    body = []
    for row in sram_clocks:
        arrival = number(row, "arrival_ps")
        mean = number(row, "mean_ps")
        body.append([f"``{row['sram']}``", row["clock_pin"].rpartition("/")[2], row["clock"], text(arrival),
                     row["registers"], f"{row['earliest_ps']} to {row['latest_ps']}", text(mean),
                     text(arrival - mean) if arrival is not None and mean is not None else "none"])
    lines.append("Each arrival is taken midway between the early and late arrival at SS in func mode. The feeding "
                 "registers launch the paths into the inputs that the clock pin checks.")
    lines.append("")
    lines += list_table("Clock arrival at the SRAM clock pins and at their feeding registers, in ps",
                        ["SRAM", "Pin", "Clock", "Arrival", "Feeding registers", "Their range", "Their mean",
                         "SRAM minus mean"], body)

    # Give the insertion and skew of every clock
    lines += section("Clock trees")
    delays = {}
    for row in sinks:
        early, late = number(row, "early_ps"), number(row, "late_ps")
        if early is None or late is None:
            print(f"trial_report: FAIL {row['pin']} is reached by no clock")
            return 1
        delays.setdefault(row["clock"], []).append(((early + late) / 2, row["pin"]))
    body = []
    for clock in sorted(delays):
        values = [value for value, pin in delays[clock]]
        body.append([clock, str(len(values)), f"{min(values):.1f}", f"{max(values):.1f}",
                     f"{sum(values) / len(values):.1f}", f"{max(values) - min(values):.1f}"])
        print(f"trial_report: {clock} {len(values)} sinks, {min(values):.1f} to {max(values):.1f} ps, "
              f"skew {max(values) - min(values):.1f} ps")
    srams = [value for value, pin in delays.get("core_clk", []) if ".memory/" in pin]
    if srams:
        body.append(["core_clk SRAM pins", str(len(srams)), f"{min(srams):.1f}", f"{max(srams):.1f}",
                     f"{sum(srams) / len(srams):.1f}", f"{max(srams) - min(srams):.1f}"])
    lines.append("Insertion is taken midway between early and late arrival, in func mode at SS.")
    lines.append("")
    lines += list_table("Insertion delay and skew, in ps", ["Clock", "Sinks", "Earliest", "Latest", "Mean", "Skew"],
                        body)

    # Count the cells, threshold voltages and hold buffers
    lines += section("Cells and hold buffers")
    body = []
    for label, stats in (("Trial", layouts["trial"]), ("Released layout", layouts["before"])):
        count, area, share, area_share = vt_share(stats, "SL")
        body.append([label, str(stats["cells"]), f"{stats['area']:.1f}", f"{count} ({share:.1f}%)",
                     f"{area:.1f} ({area_share:.1f}%)", f"{stats['hold']} ({stats['hold_area']:.1f} um2)"])
        print(f"trial_report: {label}: {stats['cells']} cells, {stats['area']:.1f} um2, SLVT {share:.1f}% of cells "
              f"and {area_share:.1f}% of area, {stats['hold']} hold buffers")
    lines.append(f"Standard cells without fill, tap and decap cells, as the cell check counts them. The released "
                 f"layout is ``{args.before_layout}``.")
    lines.append("")
    lines += list_table("Cells", ["Layout", "Cells", "Area (um2)", "SLVT cells", "SLVT area (um2)", "Hold buffers"], body)
    body = []
    bins = [("none", lambda value: value is None),
            (f"under {floors['setup']:.1f}", lambda value: value is not None and value < floors["setup"])]
    edges = (floors["setup"],) + SLACK_BINS
    for low, high in zip(edges, edges[1:]):
        bins.append((f"{low:.1f} to {high:.0f}", lambda value, low=low, high=high: value is not None and low <= value < high))
    bins.append((f"{SLACK_BINS[-1]:.0f} and over", lambda value: value is not None and value >= SLACK_BINS[-1]))
    for row in logic:
        row["slack"] = number(row, "slack_ps")
        if row["vt"] not in ("SL", "L", "R"):
            print(f"trial_report: FAIL {row['where']}: unknown threshold voltage {row['vt']}")
            return 1
    for label, test in bins:
        found = [row for row in logic if test(row["slack"])]
        body.append([label, str(len(found))] + [str(sum(1 for row in found if row["vt"] == vt)) for vt in ("SL", "L", "R")])
    lines.append("Logic cells, hold buffers among them, by the worst setup slack through their output in func mode "
                 "at SS. Registers, clock gates and tree cells are left out.")
    lines.append("")
    lines += list_table("Logic cells by setup slack, in ps", ["Slack", "Cells", "SLVT", "LVT", "RVT"], body)
    body = []
    titles = [title for title, pattern in UNITS] + ["Several units", "No endpoint"]
    for title in titles:
        found = [row for row in logic if SYNTH_UNITS.get(row["unit"], {"mixed": "Several units", "none": "No endpoint"}
                                                        .get(row["unit"], "Other")) == title]
        slvt = [row for row in found if row["vt"] == "SL"]
        body.append([title, str(len(found))] + [str(sum(1 for row in found if row["vt"] == vt)) for vt in ("SL", "L", "R")]
                    + [str(sum(1 for row in slvt if row["slack"] is not None and row["slack"] < SLACK_BINS[0]))])
    lines.append("The same cells by the unit of the endpoints that they reach.")
    lines.append("")
    lines += list_table("Logic cells by unit", ["Unit", "Cells", "SLVT", "LVT", "RVT",
                                                f"SLVT under {SLACK_BINS[0]:.0f} ps"], body)
    groups = {}
    for row in logic:
        if row["vt"] == "SL" and row["group"] != "-":
            groups[row["group"]] = groups.get(row["group"], 0) + 1
    body = [[f"``{group}``", str(count)] for group, count in sorted(groups.items(), key=lambda item: -item[1])[:12]]
    single = sum(groups.values())
    lines.append(f"{single} of the SLVT cells reach the registers of one group alone. The groups that hold most are:")
    lines.append("")
    lines += list_table("SLVT cells by the one register group that they reach", ["Group", "SLVT cells"], body)

    # Set the two syntheses side by side
    lines += section("Synthesis")
    body = []
    for label, key in (("Cells", "cells"), ("Registers", "registers"), ("SRAMs", "macros")):
        body.append([label, str(synthesis["1g125"][key]), str(synthesis["1g25"][key])])
    body.append(["Area (um2)", f"{synthesis['1g125']['area']:.1f}", f"{synthesis['1g25']['area']:.1f}"])
    body.append(["Standard-cell area (um2)", f"{synthesis['1g125']['area'] - synthesis['1g125']['macro_area']:.1f}",
                 f"{synthesis['1g25']['area'] - synthesis['1g25']['macro_area']:.1f}"])
    for vt, name in (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")):
        cells = [f"{name} cells (area)"]
        for tag in ("1g125", "1g25"):
            count, area, share, area_share = vt_share(synthesis[tag], vt)
            cells.append(f"{count} ({share:.1f}%), {area:.1f} um2 ({area_share:.1f}%)")
        body.append(cells)
    lines.append(f"``{args.synth_before}`` is synthesized at 888.9 ps and ``{args.synth}`` at 800 ps. The "
                 f"synthesized netlist has no scan flops, tree or repair buffers.")
    lines.append("")
    lines += list_table("Synthesis at the two periods", ["Figure", "888.9 ps", "800 ps"], body)
    worst = {}
    for tag, (meta, rows) in synth_paths.items():
        for row in rows:
            title = SYNTH_UNITS.get(row["unit"], "Other")
            slack = number(row, "slack_ps")
            if slack is None:
                continue
            if (tag, title) not in worst or slack < worst[(tag, title)][0]:
                worst[(tag, title)] = (slack, number(row, "arrival_ps"), row["depth"], row["endpoint"])
    body = []
    for title, pattern in UNITS:
        cells = [title]
        for tag in ("1g125", "1g25"):
            if (tag, title) in worst:
                slack, arrival, depth, end = worst[(tag, title)]
                cells += [f"{slack:.1f}", f"{arrival:.0f}", depth, f"``{end}``"]
            else:
                cells += ["no path", "-", "-", "-"]
        body.append(cells)
    lines.append(f"Each netlist is timed under ``{synth_paths['1g25'][0]['constraints']}`` with ideal clocks and "
                 f"no wires, and the table gives the latest path into each unit.")
    lines.append("")
    lines += list_table("Latest path into each unit at 800 ps, ideal clocks",
                        ["Unit", "888.9 ps netlist slack", "Arrival", "Depth", "Endpoint",
                         "800 ps netlist slack", "Arrival", "Depth", "Endpoint"], body)

    text_out = "\n".join(lines)
    args.report.write_text(text_out)
    print(f"trial_report: wrote {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
