"""The DRC windows in which a metal-only fix changed the layout, and which
of them each sampled drc run checked, with its result.

    python3 scripts/fix_windows.py BASE.gds FIX.gds FIX.def SPARES.txt [DRC_OUT ...]

Each DRC_OUT is the out folder of a sign-off run that held drc. The run
ends with status 1 when a fix window was checked by none of them, holds a
marker of a judged rule, or when a report cannot be read.
"""

import argparse
import collections
import hashlib
import json
import math
import os
import re
import sys

import klayout.db as db

# The deck splits the die evenly into ceil(side / 10 um) columns and rows,
# so its windows are a little under 10 um.
WINDOW_UM = 10.0

# The run's folder keeps no list of its windows, so a window counts as
# checked when the deck left a marker (stock ones included) at least this
# far inside it. Each window is checked with a halo, and cells and wires
# that touch the halo come in whole, so markers spill into the neighbours
# (less than 0.3 um deep on this die). A checked window without a single
# marker would read as unchecked, which fails.
INSIDE_UM = 1.5

METALS = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9"}


def fail(message):
    print(f"fix_windows: {message}", file=sys.stderr)
    sys.exit(1)


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path}: {error}")
    return layout


class Grid:
    def __init__(self, width, height):
        self.columns = math.ceil(width / WINDOW_UM - 1e-9)
        self.rows = math.ceil(height / WINDOW_UM - 1e-9)
        self.width = width / self.columns
        self.height = height / self.rows

    def box(self, window):
        column, row = window
        return db.DBox(column * self.width, row * self.height, (column + 1) * self.width, (row + 1) * self.height)

    def windows_of(self, box):
        columns = range(max(0, math.floor(box.left / self.width)),
                        min(self.columns, math.ceil(box.right / self.width)))
        rows = range(max(0, math.floor(box.bottom / self.height)),
                     min(self.rows, math.ceil(box.top / self.height)))
        return {(column, row) for column in columns for row in rows}

    def inside(self, box):
        """The window that holds the box at least INSIDE_UM from its edges, or None."""
        center = box.center()
        window = (math.floor(center.x / self.width), math.floor(center.y / self.height))
        core = self.box(window).enlarged(-INSIDE_UM, -INSIDE_UM)
        return window if core.contains(box.p1) and core.contains(box.p2) else None


# fix windows

def changed_windows(base, fixed, grid):
    """Windows of the top cell's own shapes and placements that differ."""
    found = collections.defaultdict(set)

    # shapes, layer by layer
    infos = {(layout.get_info(index).layer, layout.get_info(index).datatype)
             for layout in (base, fixed) for index in layout.layer_indexes()}
    for number, datatype in sorted(infos):
        regions = []
        for layout in (base, fixed):
            index = layout.find_layer(number, datatype)
            regions.append(db.Region(layout.top_cell().shapes(index)) if index is not None else db.Region())
        name = METALS.get(number, f"{number}/{datatype}")
        for polygon in (regions[0] ^ regions[1]).each():
            for window in grid.windows_of(polygon.bbox().to_dtype(fixed.dbu)):
                found[window].add(name)

    # placements, vias included
    def placements(layout):
        counter = collections.Counter()
        boxes = {}
        for instance in layout.top_cell().each_inst():
            key = (instance.cell.name, str(instance.dcplx_trans))
            counter[key] += 1
            boxes[key] = instance.dbbox()
        return counter, boxes

    old, old_boxes = placements(base)
    new, new_boxes = placements(fixed)
    for key in (new - old) + (old - new):
        for window in grid.windows_of(new_boxes.get(key) or old_boxes[key]):
            found[window].add("via" if key[0].upper().startswith("VIA") else f"cell {key[0]}")
    return found


def spare_windows(def_text, spares_path, layout, grid):
    """Windows of the spare cells that the fix used, placed from the DEF."""
    try:
        with open(spares_path) as handle:
            names = [line.split()[0] for line in handle if line.strip()]
    except OSError as error:
        fail(str(error))
    if not names:
        fail(f"{spares_path}: no spares listed")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    boundary = layout.find_layer(100, 0)
    found = collections.defaultdict(set)
    for name in names:
        match = re.search(rf"-\s+{re.escape(name)}\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\S+\s*;", def_text)
        if not match:
            fail(f"spare {name} is not placed in the DEF")
        cell = layout.cell(match.group(1))
        if cell is None or boundary is None:
            fail(f"no cell boundary for {match.group(1)} in the layout")
        size = cell.dbbox_per_layer(boundary)
        x, y = int(match.group(2)) / units, int(match.group(3)) / units
        for window in grid.windows_of(db.DBox(x, y, x + size.width(), y + size.height())):
            found[window].add(name)
    return found, len(names)


# drc samples

def read_sample(folder, grid, digest):
    """Verdict, window count and markers by window of one drc run."""
    report_path = os.path.join(folder, "report.json")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        if digest not in report["inputs"].values():
            fail(f"{report_path}: the run read another GDS than the fix's")
        drc = report["checks"]["drc"]
        status = drc["status"]
        items = drc["items"]
        notes = drc.get("notes", [])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{report_path}: no drc check to read ({error})")
    if status not in ("pass", "fail"):
        fail(f"{report_path}: drc did not run to a verdict ({status})")

    sampled = None
    for note in notes:
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            sampled = int(match.group(1))
            if int(match.group(2)) != grid.columns * grid.rows:
                fail(f"{report_path}: the die has {match.group(2)} windows, "
                     f"not {grid.columns} x {grid.rows} as this script assumes")
    if sampled is None:
        fail(f"{report_path}: no note of the sampled windows")
    judged = {item["name"].split("/", 1)[1] for item in items
              if item.get("name", "").startswith("rule/") and item.get("status") != "pass"}
    if status == "fail" and not judged and all(item.get("status") == "pass" for item in items):
        fail(f"{report_path}: drc failed, but no failing item says why")

    markers = collections.defaultdict(lambda: [0, collections.Counter()])
    path = os.path.join(folder, "drc", "violations.txt")
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                box = db.DBox(*(float(value) for value in fields[1:5]))
            except (TypeError, ValueError):
                fail(f"{path}:{number}: cannot read the marker {line.strip()}")
            if len(fields) != 5:
                fail(f"{path}:{number}: cannot read the marker {line.strip()}")
            window = grid.inside(box)
            if window is None:
                continue
            if fields[0] in judged:
                markers[window][1][fields[0]] += 1
            else:
                markers[window][0] += 1
    return {"status": status, "sampled": sampled, "markers": markers}


def main():
    parser = argparse.ArgumentParser(description="DRC windows of a metal-only fix")
    parser.add_argument("base_gds")
    parser.add_argument("fix_gds")
    parser.add_argument("fix_def")
    parser.add_argument("spares")
    parser.add_argument("samples", nargs="*", help="out folders of drc runs")
    arguments = parser.parse_args()

    try:
        with open(arguments.fix_def) as handle:
            def_text = handle.read()
    except OSError as error:
        fail(str(error))
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)
    die = re.search(r"DIEAREA\s+\(\s*0\s+0\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)\s*;", def_text)
    if not units or not die:
        fail(f"{arguments.fix_def}: no units or die area from the origin")
    grid = Grid(int(die.group(1)) / float(units.group(1)), int(die.group(2)) / float(units.group(1)))

    base = load(arguments.base_gds)
    fixed = load(arguments.fix_gds)
    if base.top_cell().name != fixed.top_cell().name:
        fail(f"top cells differ: {base.top_cell().name} and {fixed.top_cell().name}")
    changes = changed_windows(base, fixed, grid)
    spares, spare_count = spare_windows(def_text, arguments.spares, fixed, grid)
    windows = sorted(set(changes) | set(spares))
    if not windows:
        fail("the fix changed no window")

    with open(arguments.fix_gds, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    samples = [(os.path.basename(os.path.normpath(folder)), read_sample(folder, grid, digest))
               for folder in arguments.samples]

    print(f"{len(windows)} fix windows of {grid.columns} x {grid.rows}, "
          f"each {grid.width:.3f} x {grid.height:.3f} um; {spare_count} spares")
    header = ["window", "x_um", "y_um", "changed"] + [name for name, _ in samples]
    rows = [header]
    unchecked = []
    failed = []
    for window in windows:
        box = grid.box(window)
        changed = sorted(changes.get(window, ()), key=lambda name: (len(name), name))
        if window in spares:
            count = len(spares[window])
            changed.append(f"{count} spare" + ("s" if count > 1 else ""))
        row = [f"{window[0]},{window[1]}", f"{box.left:.2f}-{box.right:.2f}", f"{box.bottom:.2f}-{box.top:.2f}",
               " ".join(changed)]
        checked = False
        for name, sample in samples:
            if window not in sample["markers"]:
                row.append("-")
                continue
            checked = True
            stock, judged = sample["markers"][window]
            if judged:
                row.append("FAIL " + " ".join(f"{rule}:{count}" for rule, count in sorted(judged.items())))
                failed.append(f"{row[0]} in {name}")
            else:
                row.append(f"clean ({stock} stock)")
        if not checked:
            unchecked.append(row[0])
        rows.append(row)
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())

    for name, sample in samples:
        hits = sum(1 for window in windows if window in sample["markers"])
        seen = len(sample["markers"])
        print(f"{name}: drc {sample['status']}, {sample['sampled']} windows sampled, "
              f"{seen} seen in its markers, {hits} of {len(windows)} fix windows checked")
        if seen > sample["sampled"]:
            fail(f"{name}: markers lie inside {seen} windows, more than the {sample['sampled']} sampled")

    if not samples:
        fail("no drc run given, so no fix window is checked")
    if failed:
        fail(f"markers of judged rules in fix windows: {', '.join(failed)}")
    if unchecked:
        fail(f"fix windows that no run checked: {' '.join(unchecked)}")
    print(f"every fix window checked by at least one of {len(samples)} runs")


if __name__ == "__main__":
    main()
