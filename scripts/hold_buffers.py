#!/usr/bin/env python3
# Hold buffers by stage, class and chain

import argparse
import re
import sys
from pathlib import Path

from margins import CLASSES, CORNERS, MODES

SCENES = [(mode, corner, tag) for mode in MODES for corner, tag in CORNERS]
CHECKS = ("setup", "hold")
COLUMNS = [(mode, check, corner, tag) for mode in MODES for check in CHECKS for corner, tag in CORNERS]
STAGE_HEADER = ["buffer", "cell", "area_um2"]
CHAIN_HEADER = ["buffer", "cell", "next", "endpoints"]
ENDPOINT_HEADER = ["endpoint", "setup_ps", "hold_ps", "class", "startpoint", "through_hold_ps", "clock", "gate"]
LONGEST_CHAINS = 10
LANES = 4
UNGATED = "Not gated"


class Failure(Exception):
    pass


def number(text, where):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: unparsed number {text}")


# Read one table of hold_buffers.tcl
# Returns its comment lines as a dictionary and its rows keyed by the first
# column.
def read_table(path, keys, header):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    meta = {}
    rows = {}
    header_seen = False
    for count, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{count}"
        fields = line.split("\t")
        if line.startswith("# "):
            key, _, value = line[2:].partition(" ")
            if key not in keys or not value or key in meta:
                raise Failure(f"{where}: unparsed line: {line}")
            meta[key] = value
        elif not header_seen:
            if fields != header:
                raise Failure(f"{where}: unparsed header: {line}")
            header_seen = True
        elif len(fields) != len(header) or not fields[0]:
            raise Failure(f"{where}: unparsed line: {line}")
        elif fields[0] in rows:
            raise Failure(f"{where}: {fields[0]} given twice")
        else:
            rows[fields[0]] = dict(zip(header, fields), where=where)
    if not header_seen:
        raise Failure(f"{path}: no header")
    for key in keys:
        if key not in meta:
            raise Failure(f"{path}: no {key} line")
    return meta, rows


def read_stage(folder, stage):
    path = folder / f"hold_buffers_{stage}.tsv"
    print(f"hold_buffers: reading {path}")
    meta, rows = read_table(path, ("stage", "layout"), STAGE_HEADER)
    if meta["stage"] != stage:
        raise Failure(f"{path} holds stage {meta['stage']}")
    for row in rows.values():
        row["area_um2"] = number(row["area_um2"], row["where"])
        if row["area_um2"] is None:
            raise Failure(f"{row['where']}: no area")
    return meta, rows


# Read the chains and endpoint slacks of one mode and corner
def read_scene(folder, mode, corner):
    path = folder / f"hold_chains_{mode}_{corner}.tsv"
    print(f"hold_buffers: reading {path}")
    chain_meta, chains = read_table(path, ("mode", "corner", "layout"), CHAIN_HEADER)
    path = folder / f"hold_endpoints_{mode}_{corner}.tsv"
    print(f"hold_buffers: reading {path}")
    meta, endpoints = read_table(path, ("mode", "corner", "parasitics"), ENDPOINT_HEADER)
    for found in (chain_meta, meta):
        if (found["mode"], found["corner"]) != (mode, corner):
            raise Failure(f"{path} holds {found['mode']} {found['corner']}")
    for row in chains.values():
        row["next"] = row["next"].split(",") if row["next"] else []
        row["endpoints"] = row["endpoints"].split(",")
    for row in endpoints.values():
        for name in ("setup_ps", "hold_ps", "through_hold_ps"):
            row[name] = number(row[name], row["where"])
        if row["class"] not in CLASSES and row["class"] != "-":
            raise Failure(f"{row['where']}: unknown class {row['class']}")
        if (row["class"] == "-") != (row["clock"] == "-"):
            raise Failure(f"{row['where']}: a class without a clock, or a clock without a class")
    served = {end for row in chains.values() for end in row["endpoints"]}
    if served != set(endpoints):
        missing = sorted(served - set(endpoints)) or sorted(set(endpoints) - served)
        raise Failure(f"{path}: endpoints differ from the chains at {missing[0]}")
    return chain_meta["layout"], meta["parasitics"], chains, endpoints


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def text(value):
    return "none" if value is None else f"{value:.1f}"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def class_title(names):
    return ", ".join(CLASSES[name] for name in names) if names else "No timed path"


# Name a group of clock gates after the instance of one, without its indices
def gate_group(gate):
    if gate == "-":
        return UNGATED
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"\.gate$", "", gate))


# Name the register or SRAM of an endpoint without its bit indices
def cell_group(endpoint):
    cell = endpoint.rpartition("/")[0] or endpoint
    return re.sub(r"\[\d+\]", "[*]", cell.split("$")[0])


def name_list(names, most=3):
    names = sorted(names)
    shown = ", ".join(f"``{name}``" for name in names[:most])
    return shown + (f" and {len(names) - most} more" if len(names) > most else "")


def main():
    parser = argparse.ArgumentParser(description="Count the hold buffers of a layout by stage, class and chain.")
    parser.add_argument("--dir", type=Path, required=True, help="folder of the tables of hold_buffers.tcl")
    parser.add_argument("--stages", nargs="+", required=True, help="stages in flow order")
    parser.add_argument("--report", type=Path, required=True, help="reStructuredText report to write")
    parser.add_argument("--table", type=Path, required=True, help="table of every buffer to write")
    parser.add_argument("--limit", type=int, help="most hold buffers that the final layout may hold")
    args = parser.parse_args()

    # Read every stage and scene
    try:
        stages = {stage: read_stage(args.dir, stage) for stage in args.stages}
        scenes = {}
        for mode, corner, tag in SCENES:
            scenes[(mode, corner)] = read_scene(args.dir, mode, corner)
    except Failure as failure:
        print(f"hold_buffers: FAIL {failure}")
        return 1

    # Check that every scene read the same layout, chains and gates
    first = scenes[SCENES[0][:2]]
    layout, chains = first[0], first[2]
    for (mode, corner), (scene_layout, parasitics, scene_chains, endpoints) in scenes.items():
        if scene_layout != layout:
            print(f"hold_buffers: FAIL {mode} {corner} read {scene_layout}, not {layout}")
            return 1
        for end, row in endpoints.items():
            if row["gate"] != first[3][end]["gate"]:
                print(f"hold_buffers: FAIL {mode} {corner} puts {end} behind {row['gate']}, "
                      f"{SCENES[0][0]} {SCENES[0][1]} behind {first[3][end]['gate']}")
                return 1
        if {name: (row["cell"], row["next"], row["endpoints"]) for name, row in scene_chains.items()} != \
                {name: (row["cell"], row["next"], row["endpoints"]) for name, row in chains.items()}:
            print(f"hold_buffers: FAIL the chains of {mode} {corner} differ from those of {SCENES[0][0]} {SCENES[0][1]}")
            return 1

    # Give each buffer the stage that added it
    # The final layout must hold exactly the last stage's buffers, since the
    # finish stage repairs nothing.
    last = stages[args.stages[-1]][1]
    if set(last) != set(chains):
        extra = sorted(set(chains) - set(last)) or sorted(set(last) - set(chains))
        print(f"hold_buffers: FAIL the final layout and the {args.stages[-1]} stage differ in "
              f"{len(extra)} hold buffer{'s' if len(extra) > 1 else ''}, {extra[0]} first")
        return 1
    added = {}
    removed = {stage: 0 for stage in args.stages}
    previous = set()
    for stage in args.stages:
        present = set(stages[stage][1])
        for name in present - previous:
            added.setdefault(name, stage)
        removed[stage] = len(previous - present)
        previous = present
    for stage in args.stages:
        count = sum(1 for name in chains if added[name] == stage)
        print(f"hold_buffers: {stage} added {count} of the final hold buffers and took out {removed[stage]} earlier ones")

    # Build the chains
    # Each buffer has one driver, so the buffers that feed one another form
    # trees, each with one root on the original net.
    upstream = {}
    for name, row in chains.items():
        for load in row["next"]:
            if load not in chains:
                print(f"hold_buffers: FAIL {name} drives {load}, which is not a listed hold buffer")
                return 1
            if load in upstream:
                print(f"hold_buffers: FAIL {load} is driven by both {upstream[load]} and {name}")
                return 1
            upstream[load] = name
    root = {}
    depth = {}
    for name in chains:
        step = name
        count = 1
        while step in upstream:
            step = upstream[step]
            count += 1
            if count > len(chains):
                print(f"hold_buffers: FAIL the hold buffers around {name} form a loop")
                return 1
        root[name] = step
        depth[name] = count
    groups = {}
    for name in chains:
        groups.setdefault(root[name], []).append(name)

    # Class each buffer by the hold paths through it
    # A class found in any scene counts, since a mode can leave a path untimed.
    def classes(ends):
        found = {scenes[(mode, corner)][3][end]["class"] for mode, corner, tag in SCENES for end in ends}
        return sorted(found - {"-"}, key=list(CLASSES).index)

    def slacks(ends):
        return [worst(scenes[(mode, corner)][3][end][f"{check}_ps"] for end in ends)
                for mode, check, corner, tag in COLUMNS]

    # Write one row per buffer
    slack_columns = [f"{mode}_{check}_{tag}_ps" for mode, check, corner, tag in COLUMNS]
    with args.table.open("w") as table:
        table.write("# Generated by make hold-buffers. Do not edit.\n")
        table.write(f"# layout {layout}\n")
        table.write("\t".join(["buffer", "cell", "area_um2", "stage", "chain", "chain_buffers", "position",
                               "class", "endpoints"] + slack_columns) + "\n")
        for name in sorted(chains, key=lambda item: (root[item], depth[item], item)):
            row = chains[name]
            table.write("\t".join([name, row["cell"], f"{last[name]['area_um2']:.4f}", added[name], root[name],
                                   str(len(groups[root[name]])), str(depth[name]),
                                   ",".join(classes(row["endpoints"])) or "-", ",".join(row["endpoints"])]
                                  + [text(value) for value in slacks(row["endpoints"])]) + "\n")
    print(f"hold_buffers: wrote {args.table}")

    # Gather the chains
    # A chain serves the endpoints of its root, which every other buffer of
    # the chain drives through it.
    chain_rows = []
    for top, members in groups.items():
        ends = chains[top]["endpoints"]
        chain_rows.append({"root": top, "buffers": len(members), "ends": ends, "classes": classes(ends),
                           "stages": sorted({added[name] for name in members}, key=args.stages.index),
                           "slacks": slacks(ends)})

    lines = ["Hold buffers", "============", "",
             "Generated by ``make hold-buffers`` from the stage layouts. Do not edit.", ""]
    total_area = sum(last[name]["area_um2"] for name in chains)
    endpoints_served = {end for row in chains.values() for end in row["endpoints"]}
    lines.append(f"The final layout ``{layout}`` holds {len(chains)} hold buffers of {total_area:.1f} um2 in "
                 f"{len(groups)} chains, which serve {len(endpoints_served)} endpoints. The slacks are read with "
                 f"``{'``, ``'.join(sorted({scene[1] for scene in scenes.values()}))}``.")
    lines.append("")

    # Count the buffers by stage and cell
    cells = sorted({row["cell"] for row in chains.values()})
    body = []
    for stage in args.stages:
        names = [name for name in chains if added[name] == stage]
        body.append([stage, str(len(names)), str(removed[stage]),
                     f"{sum(last[name]['area_um2'] for name in names):.1f}"]
                    + [str(sum(1 for name in names if chains[name]["cell"] == cell)) for cell in cells])
    body.append(["All", str(len(chains)), str(sum(removed.values())), f"{total_area:.1f}"]
                + [str(sum(1 for row in chains.values() if row["cell"] == cell)) for cell in cells])
    lines += ["By stage", "--------", ""]
    lines.append("A buffer belongs to the first stage whose layout holds it. Buffers that a stage took out "
                 "again are counted under that stage as removed.")
    lines.append("")
    lines += list_table("Hold buffers in the final layout by the stage that added them",
                        ["Stage", "Buffers", "Removed", "Area (um2)"] + cells, body)

    # Count the buffers and give the slack by class
    by_class = {}
    for chain in chain_rows:
        entry = by_class.setdefault(class_title(chain["classes"]), {"chains": 0, "buffers": 0, "ends": set(),
                                                                   "stages": {}, "slacks": []})
        entry["chains"] += 1
        entry["buffers"] += chain["buffers"]
        entry["ends"].update(chain["ends"])
        for name in groups[chain["root"]]:
            entry["stages"][added[name]] = entry["stages"].get(added[name], 0) + 1
        entry["slacks"].append(chain["slacks"])
    body = []
    for title, entry in sorted(by_class.items(), key=lambda item: -item[1]["buffers"]):
        body.append([title, str(entry["chains"]), str(entry["buffers"]), str(len(entry["ends"]))]
                    + [str(entry["stages"].get(stage, 0)) for stage in args.stages])
    lines += ["By class", "--------", ""]
    lines.append("A chain takes the classes of the worst hold path through it to each of its endpoints, in "
                 "any mode and corner.")
    lines.append("")
    lines += list_table("Hold buffers by path class", ["Class", "Chains", "Buffers", "Endpoints"]
                        + [f"From {stage}" for stage in args.stages], body)

    # Count the buffers by the clock gate in front of their endpoints
    # A chain whose endpoints sit behind several groups of gates is counted
    # under each of them, and the last row counts every chain once.
    gate_of = {end: row["gate"] for end, row in first[3].items()}
    func_hold_fast = COLUMNS.index(("func", "hold", "fast", "FF"))
    by_group = {}
    for chain in chain_rows:
        for group in {gate_group(gate_of[end]) for end in chain["ends"]}:
            entry = by_group.setdefault(group, {"gates": set(), "cells": set(), "chains": 0, "buffers": 0,
                                                "ends": set(), "stages": {}, "hold": []})
            ends = [end for end in chain["ends"] if gate_group(gate_of[end]) == group]
            entry["gates"].update(gate_of[end] for end in ends)
            entry["cells"].update(cell_group(end) for end in ends)
            entry["chains"] += 1
            entry["buffers"] += chain["buffers"]
            entry["ends"].update(ends)
            for name in groups[chain["root"]]:
                entry["stages"][added[name]] = entry["stages"].get(added[name], 0) + 1
            entry["hold"].append(chain["slacks"][func_hold_fast])
    body = []
    order = sorted(by_group.items(), key=lambda item: (item[0] == UNGATED, -item[1]["buffers"], item[0]))
    for group, entry in order:
        gates = "-" if group == UNGATED else str(len(entry["gates"]))
        cells = "-" if group == UNGATED else name_list(entry["cells"])
        body.append([group if group == UNGATED else f"``{group}``", gates, cells, str(entry["chains"]),
                     str(entry["buffers"]), str(len(entry["ends"]))]
                    + [str(entry["stages"].get(stage, 0)) for stage in args.stages] + [text(worst(entry["hold"]))])
    gated = [chain for chain in chain_rows if any(gate_of[end] != "-" for end in chain["ends"])]
    body.append(["Behind any gate", str(len({gate_of[end] for chain in gated for end in chain["ends"]} - {"-"})),
                 "-", str(len(gated)), str(sum(chain["buffers"] for chain in gated)),
                 str(len({end for chain in gated for end in chain["ends"] if gate_of[end] != "-"}))]
                + [str(sum(1 for chain in gated for name in groups[chain["root"]] if added[name] == stage))
                   for stage in args.stages] + [text(worst(chain["slacks"][func_hold_fast] for chain in gated))])
    lines += ["By clock gate", "-------------", ""]
    lines.append("An endpoint is gated when a clock gate drives its clock pin through tree buffers alone, and "
                 "each gate is named by its instance with the indices left out. An SRAM input goes with the "
                 "clock pin that checks it, so the write pins of an elastic buffer are not gated.")
    lines.append("")
    lines += list_table("Hold buffers by the clock gate in front of their endpoints",
                        ["Gate", "Gates", "Registers or SRAMs", "Chains", "Buffers", "Endpoints"]
                        + [f"From {stage}" for stage in args.stages] + ["func hold FF"], body)

    # Set each lane's port buffers beside its write pin buffers
    # The lane comes from the capture clock of the worst hold path, which
    # any scene that times the endpoint gives.
    def lane_of(end):
        for mode, corner, tag in SCENES:
            found = re.fullmatch(r"rx_clk(\d+)", scenes[(mode, corner)][3][end]["clock"])
            if found:
                return int(found.group(1))
        return None

    part_class = {"port": "lane_input", "write": "sram_input"}

    def in_part(chain, part, lane):
        return any(lane_of(end) == lane and part_class[part] in
                   {scenes[(mode, corner)][3][end]["class"] for mode, corner, tag in SCENES}
                   for end in chain["ends"])

    body = []
    totals = {"port": set(), "write": set()}
    for lane in range(LANES):
        cells = [f"{lane}"]
        both = set()
        for part in ("port", "write"):
            found = [chain for chain in chain_rows if in_part(chain, part, lane)]
            both.update(chain["root"] for chain in found)
            totals[part].update(chain["root"] for chain in found)
            cells += [str(sum(chain["buffers"] for chain in found)),
                      str(len({end for chain in found for end in chain["ends"]})),
                      text(worst(chain["slacks"][func_hold_fast] for chain in found))]
        cells.append(str(sum(len(groups[root]) for root in both)))
        body.append(cells)
    cells = ["All"]
    for part in ("port", "write"):
        found = [chain for chain in chain_rows if chain["root"] in totals[part]]
        cells += [str(sum(chain["buffers"] for chain in found)),
                  str(len({end for chain in found for end in chain["ends"]})),
                  text(worst(chain["slacks"][func_hold_fast] for chain in found))]
    cells.append(str(sum(len(groups[root]) for root in totals["port"] | totals["write"])))
    body.append(cells)
    lines += ["By lane", "-------", ""]
    lines.append(f"Each lane's buffers on the {CLASSES['lane_input']} are set beside those on the write pins of "
                 f"its elastic buffer ({CLASSES['sram_input']} captured by the lane clock), because a tree that "
                 f"clocks the port registers earlier moves buffers from the one to the other. The last column "
                 f"counts a chain that serves both once.")
    lines.append("")
    lines += list_table("Hold buffers of each lane at its ports and at its write pins",
                        ["Lane", "Port buffers", "Port endpoints", "Port func hold FF", "Write pin buffers",
                         "Write pin endpoints", "Write pin func hold FF", "Together"], body)

    # Give the worst slack at the served endpoints
    header = ["Class"] + [f"{mode} {check} {tag}" for mode, check, corner, tag in COLUMNS]
    body = []
    for title, entry in sorted(by_class.items(), key=lambda item: -item[1]["buffers"]):
        body.append([title] + [text(worst(values)) for values in zip(*entry["slacks"])])
    body.append(["All"] + [text(worst(values)) for values in zip(*[chain["slacks"] for chain in chain_rows])])
    lines += ["Slack at the served endpoints", "-----------------------------", ""]
    lines.append("Each figure is the worst endpoint slack of a class, over every path to those endpoints, "
                 "whether it passes a hold buffer or not. An endpoint that a mode leaves untimed reads none.")
    lines.append("")
    lines += list_table("Worst slack in ps at the endpoints behind the hold buffers", header, body)

    # Count the endpoints that each mode leaves untimed
    # In shift mode this timer passes no edge through a clock gate whose test
    # enable is held at 1, so the registers behind such gates are untimed here.
    untimed = []
    for mode, corner, tag in SCENES:
        count = sum(1 for end in endpoints_served if scenes[(mode, corner)][3][end]["hold_ps"] is None)
        if count:
            untimed.append(f"{count} in {mode} mode at {tag}")
    if untimed:
        listed = ", ".join(untimed[:-1]) + " and " + untimed[-1] if len(untimed) > 1 else untimed[0]
        lines.append(f"Of the {len(endpoints_served)} endpoints, the timer leaves {listed} without a "
                     f"hold check. In shift mode a register behind a clock gate whose test enable is held at 1 "
                     f"gets no clock edge in this timer, and in func mode the scan inputs are held at 0.")
        lines.append("")

    # Count the chains by length
    columns = [(mode, check, tag) for mode, check, corner, tag in COLUMNS]
    func_setup_slow = columns.index(("func", "setup", "SS"))
    shift_hold_fast = columns.index(("shift", "hold", "FF"))
    body = []
    for length in sorted({chain["buffers"] for chain in chain_rows}):
        found = [chain for chain in chain_rows if chain["buffers"] == length]
        body.append([str(length), str(len(found)), str(length * len(found)),
                     str(len({end for chain in found for end in chain["ends"]})),
                     text(worst(chain["slacks"][func_hold_fast] for chain in found)),
                     text(worst(chain["slacks"][func_setup_slow] for chain in found)),
                     text(worst(chain["slacks"][shift_hold_fast] for chain in found))])
    lines += ["By chain length", "---------------", ""]
    lines += list_table("Chains by the number of buffers in them",
                        ["Buffers in chain", "Chains", "Buffers", "Endpoints", "func hold FF", "func setup SS",
                         "shift hold FF"], body)

    # List the longest chains
    body = []
    for chain in sorted(chain_rows, key=lambda item: (-item["buffers"], item["root"]))[:LONGEST_CHAINS]:
        ends = chain["ends"]
        shown = f"``{ends[0]}``" + (f" and {len(ends) - 1} more" if len(ends) > 1 else "")
        body.append([f"``{chain['root']}``", str(chain["buffers"]), ", ".join(chain["stages"]),
                     class_title(chain["classes"]), shown, text(chain["slacks"][func_hold_fast]),
                     text(chain["slacks"][func_setup_slow]), text(chain["slacks"][shift_hold_fast])])
    lines += ["Longest chains", "--------------", ""]
    lines += list_table(f"The {LONGEST_CHAINS} longest chains", ["First buffer", "Buffers", "Stages", "Class",
                                                                   "Endpoints", "func hold FF", "func setup SS",
                                                                   "shift hold FF"], body)

    # Hold the total to the limit
    if args.limit is not None:
        lines.append(f"The limit is {args.limit} hold buffers, and the final layout holds {len(chains)}.")
        lines.append("")

    text_out = "\n".join(lines)
    args.report.write_text(text_out)
    print(text_out)
    print(f"hold_buffers: wrote {args.report}")
    print(f"hold_buffers: {len(chains)} hold buffers in the final layout, {total_area:.1f} um2")
    if args.limit is not None and len(chains) > args.limit:
        print(f"hold_buffers: FAIL {len(chains)} hold buffers in the final layout, over the limit of {args.limit} "
              f"by {len(chains) - args.limit}")
        return 1
    if args.limit is not None:
        print(f"hold_buffers: within the limit of {args.limit} hold buffers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
