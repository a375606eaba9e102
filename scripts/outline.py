"""Derive the partition's and the top's outline from the measured content of both levels."""

import csv
import math
import os
import re
import sys

PLATFORM = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef")
SRAM_KIT = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef")
SETTINGS = {"search": "flow/search/settings.tcl", "acq": "flow/acq/settings.tcl"}

# Targets and margins
PARTITION_UTILIZATION = 0.53
TOP_UTILIZATION = 0.52
ASPECT = 4.0
ASPECT_TOLERANCE = 0.01
SETTINGS_TOLERANCE = 0.005
PARTITIONS = 4
CHANNEL = 40.0
TRUNK = 40.0
TOP_MARGIN_X = 20.16
TOP_MARGIN_Y = 22.68
PARTITION_MARGIN_X = 4.80
PARTITION_MARGIN_Y = 3.78
SRAM_HALO = 10.0
STRIP_MIN = 120.0
ROW = 3.78
SITE = 0.48

# Die-area goals of the limits
DIE_AREA_MAX = {"search": 2834000.0, "acq": 15470000.0}
# The floorplan check's window round each utilization target
UTILIZATION_WINDOW = 0.005


def lef_areas(paths):
    areas = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            areas[name] = float(width) * float(height)
    return areas


def sram_area(path, areas):
    masters = re.findall(r"^\s*(RM_\w+)\s+\S+\s*\(", open(path).read(), re.M)
    return sum(areas[master] for master in masters), len(masters)


def routed_cells(path):
    cells = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row["figure"] == "cell_area_um2":
                cells[row["name"]] = float(row["value"])
    return cells


def settings(path):
    text = open(path).read()
    return {name: float(value) for name, value in re.findall(r"^set (\w+) ([\d.]+)$", text, re.M)}


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def partition_for(core_height, partition_core):
    """The partition fills the top's core height less the trunk channel, in whole rows."""
    height = snap_down(core_height - TRUNK, ROW)
    width = snap_up(partition_core / (height - 2 * PARTITION_MARGIN_Y), SITE) + 2 * PARTITION_MARGIN_X
    return width, height


def sram_channel():
    """Channel between neighbouring SRAMs, which both levels must set alike."""
    channels = {level: settings(path).get("sram_channel") for level, path in SETTINGS.items()}
    if None in channels.values() or len(set(channels.values())) != 1:
        sys.exit(f"FAIL outline: sram_channel differs or is missing: {channels}")
    return channels["search"]


def free_area(die_height, partition):
    """The top's core less the partitions, each of the outline that partition(core height) gives."""
    core_height = die_height - 2 * TOP_MARGIN_Y
    core_width = ASPECT * die_height - 2 * TOP_MARGIN_X
    width, height = partition(core_height)
    return core_width * core_height - PARTITIONS * width * height


def strip_height(top_free, partition):
    """The 4:1 die's height, in whole rows, whose core less the partitions is top_free."""
    low, high = 1000.0, 4000.0
    for _ in range(60):
        middle = (low + high) / 2
        if free_area(middle, partition) < top_free:
            low = middle
        else:
            high = middle
    return round(high / ROW) * ROW


def main():
    lefs = [os.path.join(PLATFORM, "sg13g2_stdcell.lef")]
    lefs += [os.path.join(SRAM_KIT, name + ".lef") for name in
             ("RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist")]
    areas = lef_areas(lefs)
    cells = routed_cells(sys.argv[3])
    channel = sram_channel()
    sram_stack = 2 * 784.48 + channel
    ring_columns = (2 * 385.37 + channel, 2 * 685.49 + channel)

    # Content of each level
    partition_srams, partition_count = sram_area(sys.argv[1], areas)
    top_srams, top_count = sram_area(sys.argv[2], areas)
    partition_content = cells["search"] + partition_srams
    top_content = cells["acq"] + top_srams
    partition_core = partition_content / PARTITION_UTILIZATION
    top_free = top_content / TOP_UTILIZATION
    print(f"partition: cells {cells['search']:.0f} um2 as routed, {partition_count} SRAMs {partition_srams:.0f} um2, "
          f"core {partition_core:.0f} um2 at {PARTITION_UTILIZATION:.0%}")
    print(f"top: cells {cells['acq']:.0f} um2 as routed, {top_count} SRAMs {top_srams:.0f} um2, "
          f"core less partitions {top_free:.0f} um2 at {TOP_UTILIZATION:.0%}")

    # Strip height
    # The 4:1 die's height H sets the partition's height (H less the margins and the trunk
    # channel), its width follows from its core area, and the top's free area must then
    # equal its content over 52%. The free area grows with H, so H is found by bisection.
    # A hardened partition that still holds its content at 53% within the floorplan
    # check's window keeps its outline, and only the top is derived round it; the trunk
    # channel then takes what the core height leaves over the partition.
    fresh = strip_height(top_free, lambda core_height: partition_for(core_height, partition_core))
    fresh_width, fresh_height = partition_for(fresh - 2 * TOP_MARGIN_Y, partition_core)
    held = settings(SETTINGS["search"])
    held_outline = (held["die_width"], held["die_height"])
    held_core = (held["die_width"] - 2 * PARTITION_MARGIN_X) * (held["die_height"] - 2 * PARTITION_MARGIN_Y)
    held_utilization = partition_content / held_core
    keep = abs(held_utilization - PARTITION_UTILIZATION) <= UTILIZATION_WINDOW
    print(f"partition as hardened {held_outline[0]:.2f} x {held_outline[1]:.2f} um, "
          f"{100 * held_utilization:.1f}% of its core; derived afresh {fresh_width:.2f} x {fresh_height:.2f} um")
    if keep:
        print("the partition keeps its outline and the top is derived round it")
        die_height = strip_height(top_free, lambda core_height: held_outline)
    else:
        print("the partition must be hardened again on the outline derived afresh")
        die_height = fresh
    core_height = die_height - 2 * TOP_MARGIN_Y
    partition_width, partition_height = held_outline if keep else partition_for(core_height, partition_core)
    blocked = PARTITIONS * partition_width * partition_height

    # Strip width
    # With the height in whole rows, the 52% rule sets the width in whole sites.
    core_width = snap_up((top_free + blocked) / core_height, SITE)
    die_width = core_width + 2 * TOP_MARGIN_X
    front_width = core_width - PARTITIONS * (partition_width + CHANNEL)
    trunk = core_height - partition_height
    strip = partition_height - 2 * PARTITION_MARGIN_Y - sram_stack - SRAM_HALO
    partition_die = partition_width * partition_height
    partition_core_area = (partition_width - 2 * PARTITION_MARGIN_X) * (partition_height - 2 * PARTITION_MARGIN_Y)
    top_die = die_width * die_height
    aspect = die_width / die_height

    print(f"partition outline {partition_width:.2f} x {partition_height:.2f} um, die {partition_die:.0f} um2, "
          f"{100 * partition_content / partition_core_area:.1f}% of its core")
    print(f"partition feedthrough strip {strip:.1f} um under the SRAM stack of {sram_stack:.2f} um")
    print(f"top die {die_width:.2f} x {die_height:.2f} um, {aspect:.3f}:1, {top_die:.0f} um2")
    print(f"top core {core_width:.2f} x {core_height:.2f} um, trunk channel {trunk:.2f} um, "
          f"front end {front_width:.2f} um")
    print(f"top utilization {100 * top_content / (core_width * core_height - blocked):.1f}% "
          f"of the core less the partitions")
    print(f"search settings: die_width {partition_width:.2f} die_height {partition_height:.2f}")
    print(f"acq settings: die_width {die_width:.2f} die_height {die_height:.2f} front_end_width {front_width:.2f}")

    faults = []
    if abs(aspect / ASPECT - 1) > ASPECT_TOLERANCE:
        faults.append(f"the strip is {aspect:.3f}:1, not {ASPECT:.0f}:1 within {ASPECT_TOLERANCE:.0%}")
    if strip < STRIP_MIN:
        faults.append(f"the feedthrough strip of {strip:.0f} um is under {STRIP_MIN:.0f} um")
    if trunk < TRUNK - 1e-6:
        faults.append(f"the trunk channel of {trunk:.2f} um is under {TRUNK:.0f} um")
    if front_width < ring_columns[0] or core_height < ring_columns[1]:
        faults.append("the ring SRAM columns do not fit the front end")
    if partition_die > DIE_AREA_MAX["search"]:
        faults.append(f"the partition's die of {partition_die:.0f} um2 exceeds {DIE_AREA_MAX['search']:.0f} um2")
    if top_die > DIE_AREA_MAX["acq"]:
        faults.append(f"the top's die of {top_die:.0f} um2 exceeds {DIE_AREA_MAX['acq']:.0f} um2")

    # The flow's settings must hold the derived outline. The content is measured as routed, and
    # a layout on the new outline moves it a little, so each size may differ by 0.5%.
    derived = {"search": {"die_width": partition_width, "die_height": partition_height},
               "acq": {"die_width": die_width, "die_height": die_height, "front_end_width": front_width}}
    for level, values in derived.items():
        held = settings(SETTINGS[level])
        for name, value in values.items():
            if abs(held.get(name, -1.0) - value) > SETTINGS_TOLERANCE * value:
                faults.append(f"{SETTINGS[level]} has {name} {held.get(name)}, derived {value:.2f}")

    for fault in faults:
        print("FAIL", fault)
    if not faults:
        print("PASS outline")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
