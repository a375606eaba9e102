"""Derive the outline of the partition and the strip from the synthesized netlists."""

import math
import os
import re
import sys

PLATFORM = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef")
SRAM_KIT = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef")

# Targets and margins
PARTITION_UTILIZATION = 0.53
TOP_UTILIZATION = 0.52
CHANNEL = 40.0
TRUNK = 40.0
TOP_MARGIN = 20.16
TOP_MARGIN_Y = 22.68
PARTITION_MAX_HEIGHT = 1755.0
PARTITION_MARGIN_Y = 3.78
SRAM_STACK = 2 * 784.48
STRIP_MIN = 120.0
SRAM_HALO = 10.0
RING_COLUMNS = (771.0, 1371.0)
ROW = 3.78
SITE = 0.48

# Scan twins are counted exactly; clock tree and repair add 15 to 20% at this kit.
SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
GROWTH = 1.18


def lef_areas(paths):
    areas = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            areas[name] = float(width) * float(height)
    return areas


def netlist_areas(path, areas):
    cells = 0.0
    macros = 0.0
    for master in re.findall(r"^\s*(\w+)\s+\S+\s*\(", open(path).read(), re.M):
        if master not in areas:
            continue
        if master.startswith("RM_"):
            macros += areas[master]
        else:
            cells += areas[master]
            if master in SCAN_TWINS:
                cells += areas[SCAN_TWINS[master]] - areas[master]
    return cells * GROWTH, macros


def main():
    lefs = [os.path.join(PLATFORM, "sg13g2_stdcell.lef")]
    lefs += [os.path.join(SRAM_KIT, name + ".lef") for name in
             ("RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist")]
    areas = lef_areas(lefs)
    partition_cells, partition_macros = netlist_areas(sys.argv[1], areas)
    top_cells, top_macros = netlist_areas(sys.argv[2], areas)

    partition_area = (partition_cells + partition_macros) / PARTITION_UTILIZATION
    top_area = (top_cells + top_macros) / TOP_UTILIZATION

    # Utilization counts the channels beside and under the partitions as the top's
    # own core, so the front end holds the rest of the top's area at 52%.
    def channels(partition_width, partition_height):
        return 4 * CHANNEL * partition_height + TRUNK * 4 * (partition_width + CHANNEL)

    def front_end(height):
        core_height = height - 2 * TOP_MARGIN
        partition_height = core_height - TRUNK
        partition_width = partition_area / partition_height
        core_width = 4 * height - 2 * TOP_MARGIN
        width = core_width - 4 * (partition_width + CHANNEL)
        return width * core_height + channels(partition_width, partition_height) - top_area, \
            partition_height, partition_width, width

    low, high = 1000.0, 3000.0
    for _ in range(60):
        middle = (low + high) / 2
        if front_end(middle)[0] < 0:
            low = middle
        else:
            high = middle
    height = high
    _, partition_height, partition_width, front_width = front_end(height)
    width = 4 * height

    print(f"partition cells {partition_cells:.0f} um2 placed, SRAMs {partition_macros:.0f} um2")
    print(f"top cells {top_cells:.0f} um2 placed, SRAMs {top_macros:.0f} um2")
    print(f"partition area A {partition_area / 1e6:.3f} mm2 at {PARTITION_UTILIZATION:.0%}")
    print(f"strip {width:.0f} x {height:.0f} um (4H2 = {4 * height * height / 1e6:.3f} mm2)")

    if partition_height > PARTITION_MAX_HEIGHT:
        partition_height = PARTITION_MAX_HEIGHT
        partition_width = partition_area / partition_height
        height = partition_height + TRUNK + 2 * TOP_MARGIN
        core_height = height - 2 * TOP_MARGIN
        front_width = (top_area - channels(partition_width, partition_height)) / core_height
        width = front_width + 4 * (partition_width + CHANNEL) + 2 * TOP_MARGIN
        print(f"partition held to {PARTITION_MAX_HEIGHT:.0f} um: strip {width:.0f} x {height:.0f} um, "
              f"{width / height:.2f}:1")

    # Whole rows in height, whole sites in width, at the same area
    rows = math.floor(partition_height / ROW) - 2
    die_height = (rows + 2) * ROW
    die_width = math.ceil(partition_area / die_height / SITE) * SITE
    print(f"partition settings: die_width {die_width:.2f} die_height {die_height:.2f}")

    core_height = math.ceil((die_height + TRUNK) / ROW) * ROW
    front_width = math.ceil((top_area - channels(die_width, die_height)) / core_height / SITE) * SITE
    top_width = 2 * TOP_MARGIN + front_width + 4 * (die_width + CHANNEL)
    print(f"top settings: die_width {top_width:.2f} die_height {core_height + 2 * TOP_MARGIN_Y:.2f} "
          f"front_end_width {front_width:.2f}")

    strip = partition_height - 2 * PARTITION_MARGIN_Y - SRAM_STACK - SRAM_HALO
    print(f"partition {partition_width:.0f} x {partition_height:.0f} um, feedthrough strip {strip:.0f} um")
    print(f"front end {front_width:.0f} um wide, {height - 2 * TOP_MARGIN:.0f} um tall")

    faults = []
    if strip < STRIP_MIN:
        faults.append(f"the strip of {strip:.0f} um is under {STRIP_MIN:.0f} um")
    if front_width < RING_COLUMNS[0] or height - 2 * TOP_MARGIN < RING_COLUMNS[1]:
        faults.append("the ring SRAM columns do not fit the front end")
    for fault in faults:
        print("FAIL", fault)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
