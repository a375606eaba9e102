"""Seam check: the kit's DRC deck on windows round every kit SRAM as placed.

usage: sram_seams.py --kit SRAM_DIR --deck RUN_DRC --out DIR [--bare DIR] [--jobs N] LEVEL=GDS ...

LEVEL is the top cell of GDS.
"""
import argparse
import collections
import concurrent.futures
import hashlib
import os
import re
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as tree
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

parser = argparse.ArgumentParser()
parser.add_argument("--kit", required=True, type=Path)
parser.add_argument("--deck", required=True, type=Path)
parser.add_argument("--out", required=True, type=Path)
parser.add_argument("--bare", type=Path)
parser.add_argument("--jobs", type=int, default=4)
# A window reaches this far round its SRAM; markers within the band of its edge are cut by it.
parser.add_argument("--margin", type=float, default=5.0)
parser.add_argument("--band", type=float, default=1.0)
# Windows over this area take the main rules only. On one bare SRAM the extra rules took
# 15 minutes, the main rules 3.
parser.add_argument("--extra_max_um2", type=float, default=50000.0)
parser.add_argument("--timeout", type=float, default=7200.0)
parser.add_argument("levels", nargs="+")
args = parser.parse_args()

started = time.time()
failures = []
args.out.mkdir(parents=True, exist_ok=True)
bare_dir = args.bare or args.out / "bare"
bare_dir.mkdir(parents=True, exist_ok=True)

kit_srams = {path.stem: path for path in (args.kit / "gds").glob("*.gds")}
if not kit_srams:
    sys.exit(f"FAIL sram seams: no kit SRAM layout in {args.kit}/gds")

# Layer names from the kit's layer properties
layer_names = {}
layer_file = args.deck.parent.parent / "sg13g2.lyp"
for entry in tree.parse(layer_file).getroot().iter("properties"):
    name, source = entry.findtext("name"), entry.findtext("source") or ""
    match = re.match(r"(\d+)/(\d+)", source)
    if name and match:
        layer_names[(int(match.group(1)), int(match.group(2)))] = name


def layer_name(layout, index):
    info = layout.get_info(index)
    return layer_names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")


def um(value):
    return value / 1000.0


# Placements
def array_members(inst):
    base = inst.cplx_trans
    if not inst.is_regular_array():
        return [base]
    return [db.ICplxTrans(inst.a * i + inst.b * j) * base for i in range(inst.na) for j in range(inst.nb)]


def placements(layout, top_index):
    """Returns a function that gives every placement of a cell under the top, as (transform, instance path)."""
    memo = {top_index: [(db.ICplxTrans(), ())]}

    def find(cell_index):
        if cell_index in memo:
            return memo[cell_index]
        found = []
        for parent in layout.cell(cell_index).each_parent_inst():
            above = find(parent.parent_cell_index())
            if not above:
                continue
            inst = parent.child_inst()
            for member in array_members(inst):
                # The DEF's instance names come as property 1, except inside the merged partitions.
                name = inst.property(1)
                if name is None:
                    corner = layout.cell(cell_index).bbox().transformed(member).p1
                    name = f"{layout.cell(cell_index).name} at ({um(corner.x):.2f}, {um(corner.y):.2f})"
                for trans, names in above:
                    found.append((trans * member, names + (str(name),)))
        memo[cell_index] = found
        return found

    return find


def orientation(trans):
    return str(trans).split()[0]


def key(box):
    return (box.left, box.bottom, box.right, box.top)


def box_text(corners):
    left, bottom, right, top = (um(value) for value in corners)
    return f"({left:.3f}, {bottom:.3f}) to ({right:.3f}, {top:.3f})"


# Deck runs
deck_files = sorted(args.deck.parent.rglob("*.drc")) + sorted(args.deck.parent.rglob("*.json")) + [args.deck]


def deck_stamp(*parts):
    digest = hashlib.sha256()
    for path in deck_files:
        digest.update(path.read_bytes())
    digest.update(" ".join(parts).encode())
    return digest.hexdigest()


def run_deck(gds, top, run_dir, extra):
    """Runs the kit's deck on one layout and returns its report, or raises on any sign that it did not run whole."""
    run_dir.mkdir(parents=True, exist_ok=True)
    for old in run_dir.glob("*"):
        old.unlink()
    command = [sys.executable, str(args.deck), f"--path={gds}", f"--topcell={top}", f"--run_dir={run_dir}",
               "--mp=1", "--density_thr=1", "--no_density"]
    if not extra:
        command.append("--disable_extra_rules")
    begin = time.time()
    with open(run_dir / "run.log", "w") as log:
        # The runner starts the decks in a shell of their own, so a run that hangs is ended as a group.
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            returncode = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise RuntimeError(f"deck timed out after {args.timeout:.0f} s on {gds}")
    seconds = time.time() - begin
    text = (run_dir / "run.log").read_text(errors="replace")
    # The runner exits 1 on violations too, so only a missing report or log line tells a crash.
    if returncode not in (0, 1) or "Traceback" in text or "generated an exception" in text:
        raise RuntimeError(f"deck crashed (exit {returncode}) on {gds}, see {run_dir}/run.log")
    stem = Path(gds).name.split(".")[0]
    logs = {"main": run_dir / f"{stem}_{top}_main.log"}
    if extra:
        logs["extra"] = run_dir / f"{stem}_{top}_sg13g2_maximal.log"
    for deck, path in logs.items():
        if not path.is_file() or "completed in" not in path.read_text(errors="replace"):
            raise RuntimeError(f"the {deck} rules did not finish on {gds}, see {path}")
    report = run_dir / f"{stem}_{top}_{'full' if extra else 'main'}.lyrdb"
    if not report.is_file():
        raise RuntimeError(f"no report {report}")
    return report, seconds


def read_markers(report, layout, top_index):
    """Flattens a report into (rule, box) pairs of the top cell, in database units."""
    database = rdb.ReportDatabase("")
    database.load(str(report))
    if database.top_cell_name != layout.cell(top_index).name:
        raise RuntimeError(f"{report} is of cell {database.top_cell_name}")
    if not any(True for _ in database.each_category()):
        raise RuntimeError(f"{report} lists no rule")
    find = placements(layout, top_index)
    markers = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name().strip("'")
        cell = database.cell_by_id(item.cell_id())
        box = db.DBox()
        for value in item.each_value():
            if value.is_box():
                box += value.box()
            elif value.is_polygon():
                box += value.polygon().bbox()
            elif value.is_edge_pair():
                box += value.edge_pair().bbox()
            elif value.is_edge():
                box += value.edge().bbox()
            elif value.is_path():
                box += value.path().bbox()
            elif value.is_text():
                box += db.DBox(value.text().position(), value.text().position())
        if box.empty():
            raise RuntimeError(f"unparsed marker of {rule} in {report}")
        # Deep mode files a marker once in a cell, under a variant named by the orientation
        # that the cell's placements share. Where the main and extra rules' reports are
        # merged, a cell that one of them holds without variants is renamed NAME:org.
        name = re.sub(r":org$", "", cell.name())
        layout_cell = layout.cell(name)
        if layout_cell is None:
            raise RuntimeError(f"marker of {rule} in cell {cell.name()}, which {report}'s layout lacks")
        variant = cell.variant()
        if not variant:
            transforms = [trans for trans, _ in find(layout_cell.cell_index())]
        elif re.fullmatch(r"[rm](0|45|90|135|180|270)", variant):
            transforms = [trans for trans, _ in find(layout_cell.cell_index()) if orientation(trans) == variant]
        else:
            # A numbered variant is placed where its references say.
            transforms = referenced(database, cell, layout.dbu)
        if not transforms:
            raise RuntimeError(f"marker of {rule} in {cell.qname()}, placed nowhere in {report}")
        local = box.to_itype(layout.dbu)
        for trans in transforms:
            markers.append((rule, local.transformed(trans)))
    return markers


def referenced(database, cell, dbu):
    transforms = []
    for reference in cell.each_reference():
        parent = database.cell_by_id(reference.parent_cell_id)
        step = reference.trans.to_itrans(dbu)
        if parent.name() == database.top_cell_name:
            transforms.append(step)
        else:
            transforms += [above * step for above in referenced(database, parent, dbu)]
    return transforms


# Kit SRAMs of each level
levels = []
for spec in args.levels:
    name, _, gds = spec.partition("=")
    if not gds:
        sys.exit(f"FAIL sram seams: level {spec} names no GDS")
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(name)
    if top is None:
        sys.exit(f"FAIL sram seams: no cell {name} in {gds}")
    find = placements(layout, top.cell_index())
    srams = []
    for cell in layout.each_cell():
        if cell.name in kit_srams:
            for trans, names in find(cell.cell_index()):
                srams.append({"cell": cell, "trans": trans, "name": "/".join(names) or cell.name,
                              "box": cell.bbox().transformed(trans)})
    srams.sort(key=lambda sram: (sram["box"].left, sram["box"].bottom))
    print(f"{name}: {len(srams)} kit SRAMs in {gds}")
    if not srams:
        failures.append(f"no kit SRAM at {name}")
    levels.append({"name": name, "gds": gds, "layout": layout, "top": top, "srams": srams})

# Shapes of two SRAMs that touch or overlap
touches = collections.defaultdict(list)
for level in levels:
    layout, srams = level["layout"], level["srams"]
    for first_index, first in enumerate(srams):
        for second in srams[first_index + 1:]:
            zone = first["box"].enlarged(1, 1) & second["box"].enlarged(1, 1)
            if zone.empty():
                continue
            zone = zone.enlarged(1, 1)
            for index in layout.layer_indexes():
                shapes = []
                for sram in (first, second):
                    inverse = sram["trans"].inverted()
                    local = zone.transformed(inverse)
                    region = db.Region(sram["cell"].begin_shapes_rec_touching(index, local))
                    shapes.append(region.transformed(sram["trans"]))
                if shapes[0].is_empty() or shapes[1].is_empty():
                    continue
                overlap = shapes[0] & shapes[1]
                touching = shapes[0].interacting(shapes[1])
                if not overlap.is_empty() or not touching.is_empty():
                    kind = "overlaps" if not overlap.is_empty() else "touches"
                    touches[(level["name"], first["name"], second["name"])].append(
                        f"{layer_name(layout, index)} {kind}")

# Windows round every SRAM, and seam windows where two SRAMs come within two margins
windows = []
margin = round(args.margin * 1000 / 10) * 10


def add_window(level, box, name, label):
    box = db.Box(box.left // 10 * 10, box.bottom // 10 * 10, -(-box.right // 10) * 10, -(-box.top // 10) * 10)
    layout = level["layout"]
    clip = layout.clip(level["top"].cell_index(), box)
    layout.rename_cell(clip, name)
    options = db.SaveLayoutOptions()
    options.select_cell(clip)
    path = args.out / level["name"] / f"{name}.gds"
    layout.write(str(path), options)
    layout.prune_cell(clip, -1)
    windows.append({"level": level["name"], "label": label, "box": box, "gds": path, "top": name,
                    "inside": [sram for sram in level["srams"] if sram["box"].touches(box)],
                    "extra": box.width() * box.height() / 1e6 <= args.extra_max_um2,
                    "run_dir": args.out / level["name"] / name})


for level in levels:
    (args.out / level["name"]).mkdir(exist_ok=True)
    srams = level["srams"]
    for number, sram in enumerate(srams):
        add_window(level, sram["box"].enlarged(margin, margin), f"{level['name']}_sram_{number}", sram["name"])
    # A seam window spans the gap and reaches two margins into both SRAMs and beyond their ends.
    seams = 0
    seen = set()
    for first_index, first in enumerate(srams):
        for second in srams[first_index + 1:]:
            a, b = first["box"], second["box"]
            if (a.enlarged(margin, margin) & b.enlarged(margin, margin)).empty():
                continue
            x = sorted([max(a.left, b.left), min(a.right, b.right)])
            y = sorted([max(a.bottom, b.bottom), min(a.top, b.top)])
            box = db.Box(x[0], y[0], x[1], y[1]).enlarged(2 * margin, 2 * margin)
            if key(box) in seen:
                continue
            seen.add(key(box))
            add_window(level, box, f"{level['name']}_seam_{seams}", f"{first['name']} and {second['name']}")
            seams += 1
    level_windows = [window for window in windows if window["level"] == level["name"]]
    extra = sum(window["extra"] for window in level_windows)
    print(f"{level['name']}: {len(srams)} SRAM windows and {seams} seam windows; the extra rules run on {extra} "
          f"and are left out on {len(level_windows) - extra} of over {args.extra_max_um2:,.0f} um2")

# Each SRAM type alone, kept while the kit's layout and deck are unchanged
bare_jobs = {}
for level in levels:
    for sram in level["srams"]:
        name = sram["cell"].name
        if name in bare_jobs:
            continue
        run_dir = bare_dir / name
        stamp = deck_stamp(hashlib.sha256(kit_srams[name].read_bytes()).hexdigest(), "extra")
        bare_jobs[name] = {"gds": kit_srams[name], "run_dir": run_dir, "stamp": stamp,
                           "kept": (run_dir / "stamp").is_file() and (run_dir / "stamp").read_text() == stamp}

print("density rules left out: the kit's density deck judges a whole die, not a window")

with concurrent.futures.ThreadPoolExecutor(max_workers=min(args.jobs, 4)) as pool:
    futures = {}
    for name, job in bare_jobs.items():
        if not job["kept"]:
            futures[pool.submit(run_deck, job["gds"], name, job["run_dir"], True)] = ("bare", name)
    for window in windows:
        futures[pool.submit(run_deck, window["gds"], window["top"], window["run_dir"], window["extra"])] = \
            ("window", window["top"])
    results = {}
    for future in concurrent.futures.as_completed(futures):
        kind, name = futures[future]
        try:
            results[(kind, name)] = future.result()
            print(f"deck on {name}: {results[(kind, name)][1]:.0f} s", flush=True)
        except Exception as error:
            failures.append(f"{name}: {error}")
            print(f"FAIL deck on {name}: {error}", flush=True)

# Markers of the bare SRAMs, at their own origin
bare_markers = {}
for name, job in bare_jobs.items():
    report = job["run_dir"] / f"{name}_{name}_full.lyrdb"
    if not job["kept"] and ("bare", name) not in results:
        continue
    layout = db.Layout()
    layout.read(str(job["gds"]))
    try:
        markers = read_markers(report, layout, layout.cell(name).cell_index())
    except Exception as error:
        failures.append(f"bare {name}: {error}")
        continue
    (job["run_dir"] / "stamp").write_text(job["stamp"])
    bare_markers[name] = markers
    counts = collections.Counter(rule for rule, _ in markers)
    print(f"bare {name}: {len(markers)} markers, " + (", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())) or "none"))

# Markers of each window, sorted into the SRAMs' own, the window's cuts and faults
faults = {level["name"]: {} for level in levels}
kept = {level["name"]: set() for level in levels}
cut = {level["name"]: set() for level in levels}
band = round(args.band * 1000)
for window in windows:
    if ("window", window["top"]) not in results:
        continue
    missing = [sram["cell"].name for sram in window["inside"] if sram["cell"].name not in bare_markers]
    if missing:
        failures.append(f"{window['top']}: no bare markers of {', '.join(sorted(set(missing)))}")
        continue
    layout = db.Layout()
    layout.read(str(window["gds"]))
    try:
        markers = read_markers(results[("window", window["top"])][0], layout, layout.cell(window["top"]).cell_index())
    except Exception as error:
        failures.append(f"{window['top']}: {error}")
        continue
    own = set()
    for sram in window["inside"]:
        for rule, box in bare_markers[sram["cell"].name]:
            own.add((rule, key(box.transformed(sram["trans"]))))
    inner = window["box"].enlarged(-band, -band)
    level = window["level"]
    for rule, box in markers:
        marker = (rule, key(box))
        if not box.inside(inner):
            cut[level].add(marker)
        elif marker in own:
            kept[level].add(marker)
        else:
            faults[level].setdefault(marker, window["label"])

# Results by level
for level in levels:
    name = level["name"]
    counts = collections.Counter(rule for rule, _ in faults[name])
    rules = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())) or "none"
    print(f"{name} faults by rule: {rules}; {len(kept[name])} markers of the kit SRAMs' own, "
          f"{len(cut[name] - set(faults[name]))} cut by window edges")
    with open(args.out / f"{name}_faults.txt", "w") as listing:
        for (rule, box), label in sorted(faults[name].items()):
            listing.write(f"{rule} {box_text(box)} near {label}\n")
    for (level_name, first, second), layers in sorted(touches.items()):
        if level_name == name:
            print(f"{name} SRAMs touch: {first} and {second}: {', '.join(layers)}")
    if counts:
        failures.append(f"{sum(counts.values())} faults at {name}")
pairs = len(touches)
if pairs:
    failures.append(f"{pairs} SRAM pairs touch")

print(f"time {time.time() - started:.0f} s with {min(args.jobs, 4)} deck runs at once")
if failures:
    print(f"FAIL sram seams: {'; '.join(failures)}")
    sys.exit(1)
print(f"PASS sram seams: {sum(len(level['srams']) for level in levels)} SRAMs, no fault, no SRAM touching another")
