"""Derive the top's outline from the synthesized netlists and the partition's floorplan."""

import math
import os
import re
import sys

PLATFORM = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef")
SRAM_KIT = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef")
PARTITION_SETTINGS = "flow/search/settings.tcl"

# Targets and margins
PARTITION_UTILIZATION = 0.53
TOP_UTILIZATION = 0.52
PARTITIONS = 4
CHANNEL = 40.0
TRUNK = 40.0
TOP_MARGIN_X = 20.16
TOP_MARGIN_Y = 22.68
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
    """Synthesized cells, their scan twins' extra area, and SRAMs, in um2."""
    cells = 0.0
    scan = 0.0
    macros = 0.0
    for master in re.findall(r"^\s*(\w+)\s+\S+\s*\(", open(path).read(), re.M):
        if master not in areas:
            continue
        if master.startswith("RM_"):
            macros += areas[master]
        else:
            cells += areas[master]
            if master in SCAN_TWINS:
                scan += areas[SCAN_TWINS[master]] - areas[master]
    return cells, scan, macros


def partition_outline(path):
    text = open(path).read()
    values = dict(re.findall(r"^set (die_width|die_height) ([\d.]+)", text, re.M))
    return float(values["die_width"]), float(values["die_height"])


def main():
    lefs = [os.path.join(PLATFORM, "sg13g2_stdcell.lef")]
    lefs += [os.path.join(SRAM_KIT, name + ".lef") for name in
             ("RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist")]
    areas = lef_areas(lefs)

    # Partition
    # Its outline is the one in its floorplan settings; the 53% figure only shows how far it has moved.
    cells, scan, macros = netlist_areas(sys.argv[1], areas)
    partition_area = ((cells + scan) * GROWTH + macros) / PARTITION_UTILIZATION
    partition_width, partition_height = partition_outline(PARTITION_SETTINGS)
    print(f"partition cells {(cells + scan) * GROWTH:.0f} um2 as placed, SRAMs {macros:.0f} um2, "
          f"A {partition_area / 1e6:.3f} mm2 at {PARTITION_UTILIZATION:.0%}")
    print(f"partition outline {partition_width:.2f} x {partition_height:.2f} um "
          f"({partition_width * partition_height / 1e6:.3f} mm2) from {PARTITION_SETTINGS}")

    # Top content
    cells, scan, macros = netlist_areas(sys.argv[2], areas)
    placed = (cells + scan) * GROWTH
    content = placed + macros
    print(f"top cells {placed:.0f} um2 as placed ({cells:.0f} synthesized, {scan:.0f} scan, x{GROWTH} tree and repair), "
          f"ring SRAMs {macros:.0f} um2, content C {content / 1e6:.3f} mm2")

    # Outline by the utilization rule
    # Utilization is C over the core less the partitions, so the plain channels and the trunk
    # channel count as the top's own area: C / 0.52 holds the front end and every channel, and
    # nothing is added for them on top. The core is as tall as a partition and the trunk, in
    # whole rows, and the 52% rule alone sets its width, so the aspect ends above 4:1. A 4:1
    # strip of the same area would be about 1.93 mm tall, with a band along the partitions
    # that is far from the front end and of no use to its logic.
    free = content / TOP_UTILIZATION
    core_height = math.ceil((partition_height + TRUNK) / ROW) * ROW
    blocked = PARTITIONS * partition_width * partition_height
    core_width = math.ceil((free + blocked) / core_height / SITE) * SITE
    front_width = core_width - PARTITIONS * (partition_width + CHANNEL)
    die_width = core_width + 2 * TOP_MARGIN_X
    die_height = core_height + 2 * TOP_MARGIN_Y
    plain = PARTITIONS * CHANNEL * core_height
    trunk = PARTITIONS * partition_width * (core_height - partition_height)
    core = core_width * core_height
    print(f"core less partitions at {TOP_UTILIZATION:.0%}: C / {TOP_UTILIZATION} = {free / 1e6:.3f} mm2, channels included")
    print(f"core height: partition {partition_height:.2f} + trunk {TRUNK:.0f} um in whole rows = {core_height:.2f} um")
    print(f"core width: ({free / 1e6:.3f} + {PARTITIONS} x {partition_width * partition_height / 1e6:.3f} mm2) / "
          f"{core_height:.2f} um = {core_width:.2f} um")
    print(f"front end: {core_width:.2f} - {PARTITIONS} x ({partition_width:.2f} + {CHANNEL:.0f}) = {front_width:.2f} um")
    print(f"channels: plain {plain / 1e6:.3f} mm2, under the partitions {trunk / 1e6:.3f} mm2, "
          f"front end {front_width * core_height / 1e6:.3f} mm2")
    print(f"utilization: {content / 1e6:.3f} / ({core / 1e6:.3f} - {blocked / 1e6:.3f}) mm2 = "
          f"{100 * content / (core - blocked):.1f}%")
    print(f"top settings: die_width {die_width:.2f} die_height {die_height:.2f} front_end_width {front_width:.2f}")
    print(f"strip {die_width:.0f} x {die_height:.0f} um, {die_width / die_height:.2f}:1")

    strip = partition_height - 2 * PARTITION_MARGIN_Y - SRAM_STACK - SRAM_HALO
    print(f"partition feedthrough strip {strip:.0f} um")

    faults = []
    if strip < STRIP_MIN:
        faults.append(f"the strip of {strip:.0f} um is under {STRIP_MIN:.0f} um")
    if front_width < RING_COLUMNS[0] or core_height < RING_COLUMNS[1]:
        faults.append("the ring SRAM columns do not fit the front end")
    for fault in faults:
        print("FAIL", fault)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
