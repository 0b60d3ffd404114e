#!/usr/bin/env python3
"""SLVT share and utilization"""

import argparse
import glob
import os
import re

from figures import finish

SLVT_LIMIT = 0.25
# Utilization at the floorplan for each speed grade
# The released grade keeps the band of the first freeze, 53% with a point
# either way. The 1.25 GHz grade carries its pipeline flops on the same core
# and is held under 58%.
UTILIZATION = {"1g125": (0.52, 0.54), "1g25": (0.0, 0.58)}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--platform", required=True, help="platform folder of the kit")
parser.add_argument("--def", dest="final", required=True, help="final layout")
parser.add_argument("--floorplan", required=True, help="floorplan layout")
parser.add_argument("--grade", default=os.environ.get("SPEED_GRADE"),
                    help="speed grade, by default that of the SPEED_GRADE variable")
arguments = parser.parse_args()

failures = []
if arguments.grade not in UTILIZATION:
    print(f"check_cells: FAIL speed grade {arguments.grade!r} is not one of {', '.join(UTILIZATION)}")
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
                    sizes[name][2] = words[1]
    if not sizes:
        failures.append(f"no cell sizes under {platform}/lef")
    return sizes


def read_layout(path):
    """Masters of the components and the core box from the rows."""
    with open(path) as layout:
        text = layout.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not units or not components or not rows:
        failures.append(f"{path}: no units, components or rows")
        return [], 0.0
    scale = float(units.group(1))
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", components.group(2), re.M)
    if len(masters) != int(components.group(1)):
        failures.append(f"{path}: {len(masters)} components read of {components.group(1)}")
    left = min(int(x) for x, _, _, _, _, _ in rows) / scale
    bottom = min(int(y) for _, y, _, _, _, _ in rows) / scale
    right = max(int(x) + int(count) * int(step) for x, _, count, _, step, _ in rows) / scale
    top = max(int(y) for _, y, _, _, _, _ in rows) / scale + 0.27
    return masters, (right - left) * (top - bottom)


def utilization(masters, core_area, sizes, path):
    """Standard cells and SRAMs over the core area, without fill, taps and decap."""
    area = 0.0
    for master in masters:
        if master not in sizes:
            failures.append(f"{path}: {master} has no LEF size")
            continue
        if not PHYSICAL.match(master):
            width, height, _ = sizes[master]
            area += width * height
    return area / core_area if core_area else 0.0


sizes = read_sizes(arguments.platform)

# Count SLVT cells among the placed standard cells
masters, core_area = read_layout(arguments.final)
cells = [master for master in masters if master in sizes and sizes[master][2] == "CORE" and not PHYSICAL.match(master)]
slvt = [master for master in cells if master.endswith("_SL")]
share = len(slvt) / len(cells) if cells else 1.0
print(f"check_cells: {len(cells)} standard cells, {len(slvt)} SLVT ({100 * share:.1f}%, "
      f"limit {100 * SLVT_LIMIT:.0f}%)")
if not cells:
    failures.append(f"{arguments.final}: no standard cell")
elif share > SLVT_LIMIT:
    failures.append(f"SLVT share {100 * share:.1f}% over {100 * SLVT_LIMIT:.0f}%")
final = utilization(masters, core_area, sizes, arguments.final)
print(f"check_cells: utilization {100 * final:.1f}% on the final layout")

# Judge utilization at the floorplan
masters, core_area = read_layout(arguments.floorplan)
start = utilization(masters, core_area, sizes, arguments.floorplan)
low, high = UTILIZATION[arguments.grade]
print(f"check_cells: utilization {100 * start:.1f}% at the floorplan, "
      f"{100 * low:.0f} to {100 * high:.0f}% for the {arguments.grade} grade")
if not low <= start <= high:
    failures.append(f"utilization {100 * start:.1f}% at the floorplan")
finish("check_cells", failures)
