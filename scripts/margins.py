#!/usr/bin/env python3
# Margins by path class

import argparse
import sys
from pathlib import Path

CLASSES = {
    "core": "Core register to register",
    "sram_read": "SRAM reads",
    "sram_input": "SRAM inputs",
    "gate_enable": "Clock-gate enables",
    "lane": "Lane domains",
    "fabric": "Fabric domain",
    "crossing": "Bounded crossings (700 ps)",
    "hresetn": "Bounded hresetn paths (700 ps)",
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
    ("hresetn", None, "hold"): "hold is cut on every reset input",
    ("scan_input", "func", None): "scan inputs are held at 0 by case analysis in func",
    ("scan_output", "func", None): "scan outputs are gated by scan_mode, so they are constant in func",
}

# Classes that may have no path where SRAM clock pins are unclocked
# Each SRAM read starts at a clock pin, and where a clock gate whose test
# enable is held at 1 feeds every read port, this timer gives none of them
# an edge. Tables that count no unclocked SRAM pin must have the paths.
UNCLOCKED_SRAMS = {"sram_read": "every SRAM read port is clocked through a clock gate whose test enable is held at 1, "
                                "which passes no rising edge in this timer"}

MODES = ("func", "shift")
CORNERS = (("slow", "SS"), ("fast", "FF"))
CHECKS = ("setup", "hold")
HEADER = ["class", "check", "slack_ps", "startpoint", "endpoint", "cells", "buffers", "cell_ps", "wire_ps",
          "longest_wire_ps", "longest_wire_pin", "launch_ps", "skew_ps", "check_ps"]
NUMBERS = ["slack_ps", "cells", "buffers", "cell_ps", "wire_ps", "longest_wire_ps", "launch_ps", "skew_ps", "check_ps"]
NEAR_ZERO_PS = 10.0

# Stands for a class that a table does not measure apart
# Tables written before the hresetn paths had a class of their own count
# those paths among the bounded crossings, and tables written before the
# clock-gate enables had one count each enable among the endpoints of the
# domain that clocks its gate. Both rows of such a class are then absent
# together, in all four tables of a layout.
MERGED = "merged"
MERGED_INTO = {"hresetn": ("crossing",), "gate_enable": ("core", "lane", "fabric")}
MERGED_TEXT = {"hresetn": "in crossings", "gate_enable": "in domains"}
META_KEYS = ("mode", "corner", "parasitics", "unclocked_registers", "unclocked_srams")
OPTIONAL_META = ("unclocked_srams",)


class Failure(Exception):
    pass


def no_path_reason(name, mode, check):
    for (rule_class, rule_mode, rule_check), reason in NO_PATH.items():
        if rule_class == name and rule_mode in (None, mode) and rule_check in (None, check):
            return reason
    return None


def unclocked_reason(name, meta):
    if name in UNCLOCKED_SRAMS and int(meta.get("unclocked_srams", "0")) > 0:
        return UNCLOCKED_SRAMS[name]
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
            if key not in META_KEYS or not value:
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
    for key in META_KEYS:
        if key not in meta and key not in OPTIONAL_META:
            raise Failure(f"{path}: no {key} line")
    for key in ("unclocked_registers", "unclocked_srams"):
        if key in meta and not meta[key].isdigit():
            raise Failure(f"{path}: unparsed clock pin count {meta[key]}")
    split = {name: any(row_name == name for row_name, check in rows) for name in MERGED_INTO}
    for name in CLASSES:
        for check in CHECKS:
            if (name, check) not in rows and name in MERGED_INTO and not split[name]:
                rows[(name, check)] = MERGED
                continue
            if (name, check) not in rows:
                raise Failure(f"{path}: no row for {name} {check}")
            if rows[(name, check)] is MERGED:
                continue
            reason = no_path_reason(name, meta["mode"], check)
            if rows[(name, check)] is None and reason is None and unclocked_reason(name, meta) is None:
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
        if name in ("crossing", "hresetn"):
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


def measured(row):
    return isinstance(row, dict)


def slack_text(row, name):
    if row is None:
        return "no path"
    if row is MERGED:
        return MERGED_TEXT[name]
    return f"{row['slack_ps']:.1f}"


def joined(items):
    items = list(items)
    return ", ".join(items[:-1]) + " and " + items[-1] if len(items) > 1 else "".join(items)


# Say where a layout's tables count the classes that they do not measure apart
def merged_sentences(tables, which):
    lines = []
    for name, into in MERGED_INTO.items():
        if not any(rows[(name, check)] is MERGED for meta, rows in tables.values() for check in CHECKS):
            continue
        titles = joined(CLASSES[other] for other in into)
        if name == "gate_enable":
            lines.append(f"{which} count the paths to the clock-gate enables among the endpoints of the domain "
                         f"that clocks each gate ({titles}), so {CLASSES[name]} reads '{MERGED_TEXT[name]}'.")
        else:
            lines.append(f"{which} count the paths from ``hresetn`` among the {titles}, so {CLASSES[name]} "
                         f"reads '{MERGED_TEXT[name]}'.")
        lines.append("")
    return lines


# Describe the clock pins that a mode's tables found unclocked
def unclocked_text(tables, mode):
    found = set()
    for corner, tag in CORNERS:
        meta = tables[(mode, corner)][0]
        found.add((int(meta["unclocked_registers"]),
                   int(meta["unclocked_srams"]) if "unclocked_srams" in meta else None))
    if all(registers == 0 and not srams for registers, srams in found):
        return None
    texts = []
    for registers, srams in sorted(found, key=lambda item: (item[0], item[1] or 0)):
        if srams is None:
            texts.append(f"{registers} clock pins of registers and SRAMs")
        else:
            texts.append(f"{registers} register clock pins and {srams} SRAM clock pins")
    return " or ".join(texts)


def worst_slacks(tables, columns):
    worst = {}
    for mode, check, corner, tag in columns:
        found = [row["slack_ps"] for (name, row_check), row in tables[(mode, corner)][1].items()
                 if row_check == check and measured(row)]
        worst[(mode, check, corner)] = min(found)
    return worst


def report(tables, floors, floor_classes, before=None, labels=("before", "after")):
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
    for name, title in CLASSES.items():
        body.append([title] + [slack_text(tables[(mode, corner)][1][(name, check)], name)
                               for mode, check, corner, tag in columns])
    worst = worst_slacks(tables, columns)
    body.append(["All classes"] + [f"{worst[(mode, check, corner)]:.1f}" for mode, check, corner, tag in columns])
    lines += ["Slack", "-----", ""]
    lines += list_table("Worst slack in ps", header, body)

    # State the classes without paths
    reasons = {}
    for (mode, corner), (meta, rows) in tables.items():
        for (name, check), row in rows.items():
            if row is None:
                reason = no_path_reason(name, mode, check)
                if reason is None:
                    reason = f"in {mode} mode {unclocked_reason(name, meta)}"
                reasons.setdefault(reason, set()).add(CLASSES[name])
    for reason, titles in sorted(reasons.items()):
        lines.append(f"No path is found for {', '.join(sorted(titles))}, because {reason}.")
    lines.append("")
    lines += merged_sentences(tables, "These tables")

    # Warn of registers and SRAMs that the timer left unclocked
    for mode in MODES:
        figures = unclocked_text(tables, mode)
        if figures:
            lines.append(f"In {mode} mode, no clock edge reaches {figures} in this timer, because a clock gate "
                         f"whose test enable is held at 1 passes no rising edge. Paths from and to those "
                         f"registers and SRAMs are missing from the {mode} figures here, and only the sign-off "
                         f"command's timing check times them.")
            lines.append("")

    # Give the floors and the classes that they bind
    if any(floor is not None for floor in floors.values()):
        names = list(CLASSES) if floor_classes is None else floor_classes
        body = []
        for name in names:
            cells = [CLASSES[name]]
            for check in CHECKS:
                found = [rows[(name, check)]["slack_ps"] for meta, rows in tables.values()
                         if measured(rows[(name, check)])]
                merged = any(rows[(name, check)] is MERGED for meta, rows in tables.values())
                floor = floors[check]
                cells.append("none" if floor is None else f"{floor:.1f}")
                cells.append(f"{min(found):.1f}" if found else MERGED_TEXT[name] if merged else "no path")
            body.append(cells)
        lines += ["Floors", "------", ""]
        if floor_classes is None:
            lines.append("The floors bind every class.")
        else:
            listed = joined(title for name, title in CLASSES.items() if name not in floor_classes)
            lines.append(f"The floors bind the classes below. The other classes ({listed}) are held to "
                         f"the sign-off limits alone.")
        lines.append("")
        lines += list_table("Floors and worst slack over both modes and corners, in ps",
                            ["Class", "Setup floor", "Worst setup", "Hold floor", "Worst hold"], body)

    # Set every class beside the earlier layout
    if before is not None:
        title = f"Against {labels[0]}"
        lines += [title, "-" * len(title), ""]
        sources = sorted({meta["parasitics"] for meta, rows in before[1].values()})
        lines.append(f"The earlier layout ({labels[0]}) is read from ``{before[0]}``, whose tables read "
                     f"``{'``, ``'.join(sources)}``, and this one ({labels[1]}) from the tables above.")
        lines.append("")
        lines += merged_sentences(before[1], f"The {labels[0]} tables")
        if any(rows[(name, check)] is MERGED for meta, rows in before[1].values() for name, check in rows
               if name == "gate_enable"):
            lines.append(f"The {labels[0]} figures of those domain classes may therefore be set by an enable "
                         f"path, while the {labels[1]} ones are not. The All classes row holds the same paths "
                         f"on both sides.")
            lines.append("")
        for mode in MODES:
            counts = [unclocked_text(side, mode) for side in (before[1], tables)]
            if any(counts):
                lines.append(f"In {mode} mode this timer reached no clock edge at "
                             f"{counts[0] or 'no clock pin'} in {labels[0]}, and at {counts[1] or 'no clock pin'} "
                             f"in {labels[1]}.")
                lines.append("")
        pairs = [(check, corner, tag) for check in CHECKS for corner, tag in CORNERS]
        for mode in MODES:
            header = ["Class"] + [f"{check} {tag} {label}" for check, corner, tag in pairs for label in labels]
            body = []
            for name, title in CLASSES.items():
                cells = [title]
                for check, corner, tag in pairs:
                    for side in (before[1], tables):
                        cells.append(slack_text(side[(mode, corner)][1][(name, check)], name))
                body.append(cells)
            cells = ["All classes"]
            mode_columns = [(mode, check, corner, tag) for check, corner, tag in pairs]
            worst_before = worst_slacks(before[1], mode_columns)
            worst_after = worst_slacks(tables, mode_columns)
            for check, corner, tag in pairs:
                cells += [f"{worst_before[(mode, check, corner)]:.1f}", f"{worst_after[(mode, check, corner)]:.1f}"]
            body.append(cells)
            lines += list_table(f"Worst slack in {mode} mode in ps, {labels[0]} and {labels[1]}", header, body)

    # Describe the worst path of each class and check
    near = []
    for mode in MODES:
        body = []
        for name, title in CLASSES.items():
            for check in CHECKS:
                found = [(tables[(mode, corner)][1][(name, check)], tag) for corner, tag in CORNERS]
                found = [(row, tag) for row, tag in found if measured(row)]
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


# Read the four tables of one layout
def read_tables(folder):
    tables = {}
    for mode in MODES:
        for corner, tag in CORNERS:
            path = folder / f"margins_{mode}_{corner}.tsv"
            print(f"margins: reading {path}")
            meta, rows = read_table(path)
            if (meta["mode"], meta["corner"]) != (mode, corner):
                raise Failure(f"{path} holds {meta['mode']} {meta['corner']}")
            tables[(mode, corner)] = (meta, rows)

    # Refuse a layout whose tables differ in the classes measured apart
    for name in MERGED_INTO:
        apart = {(mode, corner): rows[(name, "setup")] is not MERGED for (mode, corner), (meta, rows) in tables.items()}
        if len(set(apart.values())) > 1:
            split = [f"{mode} {corner}" for (mode, corner), value in apart.items() if value]
            raise Failure(f"{folder}: {CLASSES[name]} is measured apart in {joined(split)} alone")
    return tables


def main():
    parser = argparse.ArgumentParser(description="Tabulate the margins of each path class.")
    parser.add_argument("--dir", type=Path, required=True, help="folder of margins_MODE_CORNER.tsv")
    parser.add_argument("--out", type=Path, required=True, help="reStructuredText table to write")
    parser.add_argument("--setup-floor", type=float, help="least setup slack of a floored class, in ps")
    parser.add_argument("--hold-floor", type=float, help="least hold slack of a floored class, in ps")
    parser.add_argument("--floor-classes", help="comma-separated classes that the floors bind, every class if absent")
    parser.add_argument("--before", type=Path, help="folder of an earlier layout's tables to set beside these")
    parser.add_argument("--before-label", default="before", help="name of the earlier layout in the report")
    parser.add_argument("--after-label", default="after", help="name of this layout in the report")
    args = parser.parse_args()

    # Check the floored classes
    floor_classes = None
    if args.floor_classes is not None:
        floor_classes = [name for name in args.floor_classes.replace(",", " ").split()]
        unknown = [name for name in floor_classes if name not in CLASSES]
        if unknown or not floor_classes:
            print(f"margins: FAIL unknown floor classes {' '.join(unknown) or '(none given)'}; "
                  f"the classes are {' '.join(CLASSES)}")
            return 1
        if args.setup_floor is None and args.hold_floor is None:
            print("margins: FAIL --floor-classes needs --setup-floor or --hold-floor")
            return 1

    # Read the four tables, and those of the earlier layout
    before = None
    try:
        tables = read_tables(args.dir)
        if args.before is not None:
            before = (args.before, read_tables(args.before))
    except Failure as failure:
        print(f"margins: FAIL {failure}")
        return 1

    # Write and print the report
    floors = {"setup": args.setup_floor, "hold": args.hold_floor}
    text = report(tables, floors, floor_classes, before, (args.before_label, args.after_label))
    args.out.write_text(text)
    print(text)
    print(f"margins: wrote {args.out}")

    # Hold the floored classes to the floors
    # The table prints tenths of a picosecond, so the floors are judged on
    # the figures as printed. Where a table counts a class among others, a
    # floor on it alone can't be judged and fails.
    misses = []
    notes = []
    for (mode, corner), (meta, rows) in tables.items():
        for (name, check), row in rows.items():
            floor = floors[check]
            bound = floor_classes is None or name in floor_classes
            if floor is None or row is None:
                continue
            where = f"{CLASSES[name]} {mode} {check} at {dict(CORNERS)[corner]}"
            if row is MERGED:
                into = MERGED_INTO[name]
                if bound and floor_classes is not None and not all(other in floor_classes for other in into):
                    misses.append(f"{where} is not measured apart from the "
                                  f"{joined(CLASSES[other] for other in into)}")
                continue
            if round(row["slack_ps"], 1) >= floor:
                continue
            text = f"{where} is {row['slack_ps']:.1f} ps, under the floor of {floor:.1f} ps"
            (misses if bound else notes).append(text)
    for note in notes:
        print(f"margins: {note}, which does not bind it")
    for miss in misses:
        print(f"margins: FAIL {miss}")
    bound_titles = "every class" if floor_classes is None else ", ".join(CLASSES[name] for name in floor_classes)
    for check, floor in floors.items():
        if floor is not None and not misses:
            verb = "meet" if floor_classes is not None and len(floor_classes) > 1 else "meets"
            print(f"margins: {bound_titles} {verb} the {check} floor of {floor:.1f} ps")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
