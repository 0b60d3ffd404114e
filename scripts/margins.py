#!/usr/bin/env python3
# Margins by path class

import argparse
import sys
from pathlib import Path

CLASSES = {
    "core": "Core register to register",
    "sram_read": "SRAM reads",
    "sram_input": "SRAM inputs",
    "lane": "Lane domains",
    "fabric": "Fabric domain",
    "crossing": "Bounded crossings (700 ps)",
    "sequencer_input": "Sequencer inputs",
    "dac_output": "DAC outputs",
    "lane_input": "Lane data inputs",
    "ahb_input": "AHB inputs",
    "ahb_output": "AHB outputs",
    "scan_input": "Scan inputs",
    "scan_output": "Scan outputs",
}
INPUT_PORTS = {"sequencer_input", "lane_input", "ahb_input", "scan_input"}
OUTPUT_PORTS = {"dac_output", "ahb_output", "scan_output"}

# Input delay of each port group in func, in ps
# Every port in shift gets half of the 10 ns period.
INPUT_BUDGET = {"sequencer_input": 320.0, "lane_input": 800.0, "ahb_input": 1375.0}
SHIFT_BUDGET = 5000.0

# Classes that have no path by design
# Each entry is (class, mode or None, check or None) and its reason.
NO_PATH = {
    ("crossing", None, "hold"): "hold is cut on every bounded crossing",
    ("scan_input", "func", None): "scan inputs are held at 0 by case analysis in func",
    ("scan_output", "func", None): "scan outputs are gated by scan_mode, so they are constant in func",
}

MODES = ("func", "shift")
CORNERS = (("slow", "SS"), ("fast", "FF"))
CHECKS = ("setup", "hold")
HEADER = ["class", "check", "slack_ps", "startpoint", "endpoint", "cells", "buffers", "cell_ps", "wire_ps",
          "longest_wire_ps", "longest_wire_pin", "launch_ps", "skew_ps", "check_ps"]
NUMBERS = ["slack_ps", "cells", "buffers", "cell_ps", "wire_ps", "longest_wire_ps", "launch_ps", "skew_ps", "check_ps"]
NEAR_ZERO_PS = 10.0


class Failure(Exception):
    pass


def no_path_reason(name, mode, check):
    for (rule_class, rule_mode, rule_check), reason in NO_PATH.items():
        if rule_class == name and rule_mode in (None, mode) and rule_check in (None, check):
            return reason
    return None


# Read one table of measure_margins.tcl
def read_table(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    meta = {}
    rows = {}
    header_seen = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        fields = line.split("\t")
        if line.startswith("# "):
            key, _, value = line[2:].partition(" ")
            if key not in ("mode", "corner", "parasitics", "unclocked_registers") or not value:
                raise Failure(f"{where}: unparsed line: {line}")
            meta[key] = value
        elif not header_seen:
            if fields != HEADER:
                raise Failure(f"{where}: unparsed header: {line}")
            header_seen = True
        elif len(fields) != len(HEADER):
            raise Failure(f"{where}: unparsed line: {line}")
        else:
            row = dict(zip(HEADER, fields))
            key = (row["class"], row["check"])
            if row["class"] not in CLASSES or row["check"] not in CHECKS:
                raise Failure(f"{where}: unknown class or check: {line}")
            if key in rows:
                raise Failure(f"{where}: {row['class']} {row['check']} given twice")
            if row["slack_ps"] == "none":
                rows[key] = None
                continue
            try:
                for name in NUMBERS:
                    row[name] = float(row[name])
            except ValueError:
                raise Failure(f"{where}: unparsed number: {line}")
            rows[key] = row
    for key in ("mode", "corner", "parasitics", "unclocked_registers"):
        if key not in meta:
            raise Failure(f"{path}: no {key} line")
    if not meta["unclocked_registers"].isdigit():
        raise Failure(f"{path}: unparsed register count {meta['unclocked_registers']}")
    for name in CLASSES:
        for check in CHECKS:
            if (name, check) not in rows:
                raise Failure(f"{path}: no row for {name} {check}")
            reason = no_path_reason(name, meta["mode"], check)
            if rows[(name, check)] is None and reason is None:
                raise Failure(f"{path}: no {check} path found for {CLASSES[name]}")
            if rows[(name, check)] is not None and reason is not None:
                raise Failure(f"{path}: {CLASSES[name]} has a {check} path, where none was expected ({reason})")
    return meta, rows


def count(number, word):
    return f"{number} {word}" if number == 1 else f"{number} {word}s"


# Name what limits a path and what the next layout could change
# Where buffers and inverters make up most of a path, distance or fanout
# limits it rather than logic.
def limit(name, mode, check, row):
    cells = count(int(row["cells"]), "cell")
    inside = row["cell_ps"] + row["wire_ps"]
    path = row["launch_ps"] + inside
    skew = row["skew_ps"]
    buffered = row["cells"] >= 4 and 2 * row["buffers"] >= row["cells"]
    if name == "sram_read":
        return (f"SRAM access time {row['launch_ps']:.0f} ps, then {inside:.0f} ps over {cells}",
                "placement, with the first register next to the SRAM pins")
    if check == "setup":
        if name in INPUT_PORTS:
            outside = SHIFT_BUDGET if mode == "shift" else INPUT_BUDGET[name]
            return (f"port budget, {outside:.0f} ps outside and {inside:.0f} ps over {cells} inside",
                    "placement, with the port register next to its pin")
        if name in OUTPUT_PORTS:
            return (f"port budget, {row['check_ps']:.0f} ps outside and {path:.0f} ps inside",
                    "placement, with the port register next to its pin")
        if buffered:
            return (f"buffer chain, {path:.0f} ps over {cells} of which {int(row['buffers'])} are buffers "
                    f"or inverters", "placement or fanout, with both ends closer together or the load split")
        if name == "crossing":
            return (f"{path:.0f} ps of the bound over {cells}", "sizing, with faster cells on the path")
        if skew > 0.5 * inside:
            return f"clock skew, launch {skew:.0f} ps after capture", "the tree, with the capture clock later"
        if row["wire_ps"] > 0.5 * row["cell_ps"]:
            return (f"wire, {row['wire_ps']:.0f} ps in total and {row['longest_wire_ps']:.0f} ps "
                    f"into {row['longest_wire_pin']}",
                    "placement, with the cells of the path closer together")
        text = f"logic depth, {cells} and {row['cell_ps']:.0f} ps"
        if skew > 20:
            text += f", with launch {skew:.0f} ps after capture"
        return text, "sizing, with faster cells on the path"
    if name in INPUT_PORTS or name in OUTPUT_PORTS:
        return (f"port hold against 0 ps outside, {path:.0f} ps over {cells} inside",
                "sizing, with a delay cell after the port")
    if -skew > 20 and -skew > 0.5 * path:
        return (f"clock skew, capture {-skew:.0f} ps after launch, against {path:.0f} ps of path",
                "the tree, with launch and capture balanced")
    if row["check_ps"] >= 30:
        return (f"hold time {row['check_ps']:.0f} ps at the pin, against {path:.0f} ps of path",
                "sizing, with a delay cell before the pin")
    return (f"short path, {cells} and {path:.0f} ps from the clock",
            "sizing, with a delay cell on the path")


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def report(tables):
    lines = ["Margins by path class", "=====================", "",
             "Generated by ``make margins`` from the final layout. Do not edit.", ""]

    # Name the parasitics of each corner
    for corner, tag in CORNERS:
        sources = sorted({tables[(mode, corner)][0]["parasitics"] for mode in MODES})
        lines.append(f"The {corner} corner ({tag}) reads ``{'``, ``'.join(sources)}``.")
    lines.append("")

    # Tabulate the worst slack of every class
    columns = [(mode, check, corner, tag) for mode in MODES for check in CHECKS for corner, tag in CORNERS]
    header = ["Class"] + [f"{mode} {check} {tag}" for mode, check, corner, tag in columns]
    body = []
    worst = {}
    for name, title in CLASSES.items():
        cells = [title]
        for mode, check, corner, tag in columns:
            row = tables[(mode, corner)][1][(name, check)]
            if row is None:
                cells.append("no path")
                continue
            cells.append(f"{row['slack_ps']:.1f}")
            key = (mode, check, corner)
            if key not in worst or row["slack_ps"] < worst[key]:
                worst[key] = row["slack_ps"]
        body.append(cells)
    body.append(["All classes"] + [f"{worst[(mode, check, corner)]:.1f}" for mode, check, corner, tag in columns])
    lines += ["Slack", "-----", ""]
    lines += list_table("Worst slack in ps", header, body)

    # State the classes without paths
    reasons = {}
    for (mode, corner), (meta, rows) in tables.items():
        for (name, check), row in rows.items():
            if row is None:
                reasons.setdefault(no_path_reason(name, mode, check), set()).add(CLASSES[name])
    for reason, titles in sorted(reasons.items()):
        lines.append(f"No path is found for {', '.join(sorted(titles))}, because {reason}.")
    lines.append("")

    # Warn of registers that the timer left unclocked
    for mode in MODES:
        counts = {int(tables[(mode, corner)][0]["unclocked_registers"]) for corner, tag in CORNERS}
        if counts != {0}:
            figures = " and ".join(str(number) for number in sorted(counts))
            lines.append(f"In {mode} mode, no clock edge reaches {figures} register clock pins in this timer, "
                         f"because a clock gate whose test enable is held at 1 passes no rising edge. Paths "
                         f"from and to those registers are missing from the {mode} figures here, and only "
                         f"the sign-off command times them.")
            lines.append("")

    # Describe the worst path of each class and check
    near = []
    for mode in MODES:
        body = []
        for name, title in CLASSES.items():
            for check in CHECKS:
                found = [(tables[(mode, corner)][1][(name, check)], tag) for corner, tag in CORNERS]
                found = [(row, tag) for row, tag in found if row is not None]
                if not found:
                    continue
                row, tag = min(found, key=lambda item: item[0]["slack_ps"])
                text, change = limit(name, mode, check, row)
                body.append([title, f"{check} {tag}", f"{row['slack_ps']:.1f}",
                             f"``{row['startpoint']}``", f"``{row['endpoint']}``", text])
                if row["slack_ps"] < NEAR_ZERO_PS:
                    near.append(f"* {title}, {mode} {check} at {tag} ({row['slack_ps']:.1f} ps): {change}.")
        lines += [f"Worst paths in {mode} mode", "-" * len(f"Worst paths in {mode} mode"), ""]
        lines += list_table(f"Worst path of each class in {mode} mode, at the corner where it is worst",
                            ["Class", "Check", "Slack (ps)", "Startpoint", "Endpoint", "Limited by"], body,
                            [14, 8, 7, 25, 25, 21])

    # List what the next layout could change
    lines += [f"Within {NEAR_ZERO_PS:.0f} ps of zero", "-" * len(f"Within {NEAR_ZERO_PS:.0f} ps of zero"), ""]
    if near:
        lines.append("The next layout could change the following.")
        lines.append("")
        lines += near
    else:
        lines.append(f"No class is within {NEAR_ZERO_PS:.0f} ps of zero.")
    lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Tabulate the margins of each path class.")
    parser.add_argument("--dir", type=Path, required=True, help="folder of margins_MODE_CORNER.tsv")
    parser.add_argument("--out", type=Path, required=True, help="reStructuredText table to write")
    parser.add_argument("--setup-floor", type=float, help="least setup slack of any class, in ps")
    parser.add_argument("--hold-floor", type=float, help="least hold slack of any class, in ps")
    args = parser.parse_args()

    # Read the four tables
    tables = {}
    try:
        for mode in MODES:
            for corner, tag in CORNERS:
                path = args.dir / f"margins_{mode}_{corner}.tsv"
                print(f"margins: reading {path}")
                meta, rows = read_table(path)
                if (meta["mode"], meta["corner"]) != (mode, corner):
                    raise Failure(f"{path} holds {meta['mode']} {meta['corner']}")
                tables[(mode, corner)] = (meta, rows)
    except Failure as failure:
        print(f"margins: FAIL {failure}")
        return 1

    # Write and print the report
    text = report(tables)
    args.out.write_text(text)
    print(text)
    print(f"margins: wrote {args.out}")

    # Hold every class to the floors
    # The table prints tenths of a picosecond, so the floors are judged on
    # the figures as printed.
    floors = {"setup": args.setup_floor, "hold": args.hold_floor}
    misses = []
    for (mode, corner), (meta, rows) in tables.items():
        for (name, check), row in rows.items():
            floor = floors[check]
            if floor is not None and row is not None and round(row["slack_ps"], 1) < floor:
                misses.append(f"{CLASSES[name]} {mode} {check} at {dict(CORNERS)[corner]} is "
                              f"{row['slack_ps']:.1f} ps, under the floor of {floor:.1f} ps")
    for miss in misses:
        print(f"margins: FAIL {miss}")
    for check, floor in floors.items():
        if floor is not None and not misses:
            print(f"margins: every class meets the {check} floor of {floor:.1f} ps")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
