#!/usr/bin/env python3
"""SLVT share and utilization"""

import argparse
import glob
import os
import re

from figures import finish
import frozen_core

SLVT_LIMIT = 0.25

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--platform", required=True, help="platform folder of the kit")
parser.add_argument("--def", dest="final", required=True, help="final layout")
parser.add_argument("--floorplan", required=True, help="layout at the floorplan with the scan flops in")
parser.add_argument("--flow", default="flow", help="folder of the flow scripts, for the core margin")
parser.add_argument("--grade", default=os.environ.get("SPEED_GRADE"),
                    help="speed grade, by default that of the SPEED_GRADE variable")
arguments = parser.parse_args()

failures = []
if arguments.grade not in frozen_core.LIMITS:
    print(f"check_cells: FAIL speed grade {arguments.grade!r} is not one of {', '.join(frozen_core.LIMITS)}")
    raise SystemExit(1)


def read_sizes(platform):
    """Width, height and class of every cell and SRAM."""
    sizes = {}
    files = glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef")
    files += [f"{platform}/lef/{name}.lef" for name in ("fakeregfile_32x46", "fakeram_256x64", "fakeram7_64x256")]
    for path in files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                    sizes[name] = [0.0, 0.0, ""]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name][:2] = float(words[1]), float(words[3])
                elif name and words[:1] == ["CLASS"] and not sizes[name][2]:
                    sizes[name][2] = " ".join(words[1:]).rstrip(" ;")
    if not sizes:
        failures.append(f"no cell sizes under {platform}/lef")
    return sizes


def read_layout(path):
    """Masters of the components, after checking that the die holds the frozen core."""
    with open(path) as layout:
        text = layout.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not die or not components:
        failures.append(f"{path}: no units, die area or components")
        return []
    scale = float(units.group(1))
    fault = frozen_core.fault(frozen_core.box([float(value) / scale for value in die.groups()], arguments.flow))
    if fault:
        failures.append(f"{path}: {fault}")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", components.group(2), re.M)
    if len(masters) != int(components.group(1)):
        failures.append(f"{path}: {len(masters)} components read of {components.group(1)}")
    return masters


def utilization(masters, sizes, path):
    """Share of the frozen core that the counted cells and SRAMs take, and its line."""
    area = {"cell": 0.0, "sram": 0.0}
    for master in masters:
        if master not in sizes:
            failures.append(f"{path}: {master} has no LEF size")
            continue
        width, height, lef_class = sizes[master]
        counted = frozen_core.kind(lef_class)
        if counted:
            area[counted] += width * height
    return frozen_core.describe(area["cell"], area["sram"])


sizes = read_sizes(arguments.platform)

# Count SLVT cells among the placed standard cells
masters = read_layout(arguments.final)
cells = [master for master in masters if master in sizes and frozen_core.kind(sizes[master][2]) == "cell"]
slvt = [master for master in cells if master.endswith("_SL")]
share = len(slvt) / len(cells) if cells else 1.0
print(f"check_cells: {len(cells)} standard cells, {len(slvt)} SLVT ({100 * share:.1f}%, "
      f"limit {100 * SLVT_LIMIT:.0f}%)")
if not cells:
    failures.append(f"{arguments.final}: no standard cell")
elif share > SLVT_LIMIT:
    failures.append(f"SLVT share {100 * share:.1f}% over {100 * SLVT_LIMIT:.0f}%")
_, line = utilization(masters, sizes, arguments.final)
print(f"check_cells: utilization {line} on the final layout")

# Judge utilization at the floorplan
masters = read_layout(arguments.floorplan)
start, line = utilization(masters, sizes, arguments.floorplan)
limit = frozen_core.LIMITS[arguments.grade]
print(f"check_cells: utilization {line} at the floorplan, limit {100 * limit:.0f}% for the {arguments.grade} grade")
if start > limit:
    failures.append(f"utilization {100 * start:.2f}% at the floorplan is over {100 * limit:.0f}% for the {arguments.grade} grade")
finish("check_cells", failures)
