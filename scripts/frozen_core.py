"""Frozen core and the utilization on it"""

import re

# Frozen core in um
FROZEN_CORE_UM = (218.7, 121.5)
CORE_AREA_UM2 = FROZEN_CORE_UM[0] * FROZEN_CORE_UM[1]

# Highest utilization at the floorplan by speed grade
# Both bounds are taken on the frozen core with the scan flops in. The
# 1.125 GHz grade keeps a point over the 53% of the first freeze, and the
# 1.25 GHz grade carries its added pipeline flops on the same core.
LIMITS = {"1g125": 0.54, "1g25": 0.58}

# Leave out tap, fill and decap cells
# Taps stand at a fixed pitch from the floorplan on, and fill and decap
# cells only take the sites left over, so none of them measures the netlist.
UNCOUNTED_CLASSES = ("CORE WELLTAP", "CORE SPACER")


def kind(lef_class):
    """'sram' or 'cell' for a counted master of this LEF class, else None."""
    if lef_class.startswith("BLOCK"):
        return "sram"
    if lef_class.startswith("CORE") and lef_class not in UNCOUNTED_CLASSES:
        return "cell"
    return None


def box(die, flow_dir):
    """Core of a die inside the floorplan script's margin, or None."""
    with open(f"{flow_dir}/floorplan.tcl") as script:
        found = re.search(r"^set core_margin (\S+)", script.read(), re.M)
    if not found:
        return None
    margin = float(found.group(1))
    return (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)


def fault(core):
    """Why a core is not the frozen one, or None."""
    if core is None:
        return "no core margin in the floorplan script"
    width, height = core[2] - core[0], core[3] - core[1]
    if abs(width - FROZEN_CORE_UM[0]) > 0.01 or abs(height - FROZEN_CORE_UM[1]) > 0.01:
        return f"core {width:.2f} x {height:.2f} um is not the frozen {FROZEN_CORE_UM[0]} x {FROZEN_CORE_UM[1]} um"
    return None


def describe(cell_area, sram_area):
    """Utilization with the areas behind it."""
    share = (cell_area + sram_area) / CORE_AREA_UM2
    return (share, f"{100 * share:.2f}% (cells {cell_area:,.0f} um2, SRAMs {sram_area:,.0f} um2, "
                   f"core {CORE_AREA_UM2:,.0f} um2)")
