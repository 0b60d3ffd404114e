#!/usr/bin/env python3
"""Clip condition taps"""

import argparse
import glob
import gzip
import re
import sys

PARTS = [
    ("result_i[0]", "sum_re[0]"),
    ("result_q[0]", "sum_im[0]"),
    ("result_i[1]", "sum_re[1]"),
    ("result_q[1]", "sum_im[1]"),
]
OUTPUT_BITS = 14
ROUND_SHIFT = 14
SUM_WIDTH = 31
OUTPUT_MAX = 8191
OUTPUT_MIN = -8192

failures = []


def fail(message):
    failures.append(message)
    print(f"clip_taps: FAIL {message}", flush=True)


def read_cells(platform):
    """Pin directions and output functions of the kit's cells and SRAMs, from the slow Liberty files."""
    functions = {}
    directions = {}
    paths = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*"))
    paths += sorted(glob.glob(f"{platform}/lib/NLDM/fake*.lib"))
    if not paths:
        sys.exit(f"clip_taps: FAIL no Liberty files under {platform}/lib/NLDM")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            cell = pin = None
            for line in library:
                match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    directions.setdefault(cell, {})
                    pin = None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions, directions


def read_netlist(path):
    """Cells of a flat netlist with their pin connections."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"clip_taps: FAIL cannot read {path}: {error}")
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", body):
            pins[pin.group(1)] = (pin.group(2) or "").strip()
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        sys.exit(f"clip_taps: FAIL no cells in {path}")
    return cells


def sequential(master):
    return "DFF" in master or master.startswith("SDF") or master.startswith("ICG") or master.startswith("fake")


def variable(index, count):
    """Bit vector over every input value whose bit INDEX is 1."""
    width = 1 << count
    pattern = ((1 << (1 << index)) - 1) << (1 << index)
    length = 1 << (index + 1)
    while length < width:
        pattern |= pattern << length
        length *= 2
    return pattern & ((1 << width) - 1)


def python_function(function):
    return function.replace("!", " ~").replace("*", " & ").replace("+", " | ")


def expected(count):
    """Bit vectors of the two compares of round_saturate over the sum's top bits."""
    above = below = 0
    for value in range(1 << count):
        top = value >> 1
        if top >= 1 << (count - 2):
            top -= 1 << (count - 1)
        rounded = top + (value & 1)
        if rounded > OUTPUT_MAX:
            above |= 1 << value
        if rounded < OUTPUT_MIN:
            below |= 1 << value
    return above, below


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    functions, directions = read_cells(arguments.platform)
    cells = read_netlist(arguments.netlist)

    # Index drivers
    driver = {}
    for name, (master, pins) in cells.items():
        if master not in directions:
            fail(f"{name}: cell {master} is not in the kit's Liberty files")
            continue
        for pin, net in pins.items():
            if net and directions[master].get(pin) == "output":
                driver[net] = (name, pin)

    # Prove each net of the rounding stage against the two compares
    # The sum's bits 30 to 13 are the only inputs of round_saturate, so the
    # cone of each result register is simulated over all 2^18 of their values.
    count = SUM_WIDTH - ROUND_SHIFT + 1
    mask = (1 << (1 << count)) - 1
    above, below = expected(count)
    conditions = {"above": above, "below": below}
    rows = []
    for result, sum_name in PARTS:
        print(f"clip_taps: proving the cone of u_drive_fir.{result}", flush=True)
        values = {}
        order = []
        stack = []
        for bit in range(OUTPUT_BITS):
            register = f"u_drive_fir.{result}[{bit}]$_DFF_P_"
            if register not in cells:
                fail(f"no register {register}")
                continue
            stack.append(cells[register][1].get("D", ""))
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in driver:
                fail(f"{result}: net {net!r} in the cone has no driver")
                continue
            name, pin = driver[net]
            master, pins = cells[name]
            if sequential(master):
                match = re.fullmatch(rf"u_drive_fir\.{re.escape(sum_name)}\[(\d+)\]\$_DFF_P_", name)
                if not match or pin != "QN" or not ROUND_SHIFT - 1 <= int(match.group(1)) < SUM_WIDTH:
                    fail(f"{result}: the cone reaches {name}/{pin}, not a bit {ROUND_SHIFT - 1} to {SUM_WIDTH - 1} of {sum_name}")
                    continue
                values[net] = variable(int(match.group(1)) - (ROUND_SHIFT - 1), count) ^ mask
                continue
            order.append(net)
            stack.extend(net for pin, net in pins.items() if directions[master].get(pin) == "input")
        if failures:
            break
        def evaluate(net):
            if net in values:
                return values[net]
            name, pin = driver[net]
            master, pins = cells[name]
            inputs = {input_pin: evaluate(input_net) for input_pin, input_net in pins.items()
                      if directions[master].get(input_pin) == "input"}
            values[net] = eval(python_function(functions[master][pin]), {}, inputs) & mask
            return values[net]
        sys.setrecursionlimit(10000)
        for net in order:
            evaluate(net)
        for condition, vector in conditions.items():
            found = 0
            for net in order:
                for polarity, target in (("true", vector), ("inverted", vector ^ mask)):
                    if values[net] == target:
                        name, pin = driver[net]
                        rows.append((result, condition, polarity, net, name, cells[name][0]))
                        found += 1
            if found:
                print(f"clip_taps: {result} {condition}: {found} nets proved over {1 << count} values", flush=True)
            else:
                fail(f"{result}: no net of the cone equals the {condition} compare in either polarity")

    if failures:
        sys.exit(1)

    # Write the proved nets
    with open(arguments.output, "w") as table:
        table.write("part\tcondition\tpolarity\tnet\tdriver\tcell\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
    print(f"clip_taps: wrote {len(rows)} proved nets to {arguments.output}")


if __name__ == "__main__":
    main()
