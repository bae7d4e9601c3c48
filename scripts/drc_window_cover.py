#!/usr/bin/env python3
# usage: drc_window_cover.py changed_windows.tsv DRAW_DIR... [--tech asap7.lyt]
import argparse
import glob
import json
import math
import os
import re
import sys

sys.dont_write_bytecode = True
from mask_compare import Failure, db, layer_names, sha256

# A drawn window holds every shape that reaches into its grid window grown
# by about 0.6 um on each side. This was measured on the 2.1 draws against
# the full GDS, and is not a documented value of the sign-off command.
HALO_UM = 0.6
TOLERANCE_UM = 0.1
CUT_LAYERS = {f"V{level}" for level in range(1, 10)}


def read_windows(path):
    meta, rows = {}, []
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    header = None
    for line in lines:
        fields = line.split("\t")
        if line.startswith("#"):
            meta[fields[0][1:]] = fields[1:]
        elif header is None:
            header = fields
        elif line.strip():
            rows.append(dict(zip(header, fields)))
    for key in ("layout", "top", "die", "grid"):
        if key not in meta:
            raise Failure(f"{path} has no #{key} line")
    if header is None or "index" not in header:
        raise Failure(f"{path} has no column header")
    return meta, rows


class Grid:
    def __init__(self, meta):
        self.left, self.bottom, self.right, self.top = (float(value) for value in meta["die"])
        self.columns, self.rows = int(meta["grid"][0]), int(meta["grid"][1])
        self.pitch_x, self.pitch_y = float(meta["grid"][2]), float(meta["grid"][3])

    def candidates(self, low, high, origin, pitch, count):
        """Grid positions whose window, grown by the halo, reaches a shape
        spanning low..high on this axis."""
        reach = HALO_UM + TOLERANCE_UM
        first = math.ceil((low - origin - reach) / pitch - 1)
        last = math.floor((high - origin + reach) / pitch)
        return max(first, 0), min(last, count - 1)


def identify(path, grid, cut_layers, die_layers):
    """The column and row of a drawn window, from the cuts it holds: each cut
    must reach the grown window, so each one narrows the range of both."""
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    for number, (layer, datatype) in enumerate(cut_layers + die_layers):
        options.layer_map.map(db.LayerInfo(layer, datatype), number)
    options.create_other_layers = False
    layout = db.Layout()
    try:
        layout.read(path, options)
    except Exception as error:
        raise Failure(f"cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        raise Failure(f"{path} has {len(layout.top_cells())} top cells")
    top = layout.top_cell()

    die = db.Region()
    for layer, datatype in die_layers:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            die.insert(db.Region(top.begin_shapes_rec(index)))
    if die.is_empty():
        raise Failure(f"{path} has no DIEAREA shape")
    box = die.bbox().to_dtype(layout.dbu)
    expected = (grid.left, grid.bottom, grid.right, grid.top)
    if max(abs(a - b) for a, b in zip((box.left, box.bottom, box.right, box.top), expected)) > 0.001:
        raise Failure(f"{path} is a window of the die {box}, not of {' '.join(f'{v:g}' for v in expected)}")

    columns, rows, cuts = [0, grid.columns - 1], [0, grid.rows - 1], 0
    for layer, datatype in cut_layers:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shape_box = iterator.shape().dbbox().transformed(iterator.dtrans())
            first, last = grid.candidates(shape_box.left, shape_box.right, grid.left, grid.pitch_x, grid.columns)
            columns = [max(columns[0], first), min(columns[1], last)]
            first, last = grid.candidates(shape_box.bottom, shape_box.top, grid.bottom, grid.pitch_y, grid.rows)
            rows = [max(rows[0], first), min(rows[1], last)]
            cuts += 1
            iterator.next()
    return columns, rows, cuts


def read_draw(folder, meta, grid, cut_layers, die_layers):
    problems, checked, unknown = [], {}, []
    report_path = os.path.join(folder, "report.json")
    try:
        with open(report_path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        return [f"{folder}: cannot read {report_path}: {error}"], checked, unknown, False

    layout_hash = meta["layout"][1] if len(meta["layout"]) > 1 else None
    other_layout = layout_hash not in report.get("inputs", {}).values()
    if other_layout:
        gds = [path for path in report.get("inputs", {}) if path.endswith(".gds")]
        problems.append(f"{folder} checked {' '.join(gds) or 'no GDS'}, not {meta['layout'][0]} as it is now, "
                        "so its windows count for nothing")
    if report.get("top") != meta["top"][0]:
        problems.append(f"{folder} checked the top cell {report.get('top')}, not {meta['top'][0]}")
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        problems.append(f"{folder} has no DRC result")
    elif drc.get("status") != "pass":
        problems.append(f"{folder}: DRC {drc.get('status')}")

    paths = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    sample = [re.search(r"ran on (\d+) of the die's (\d+) windows", note) for note in (drc or {}).get("notes", [])]
    sample = [match for match in sample if match]
    if not sample:
        problems.append(f"{folder} states no window count, so the grid cannot be confirmed")
    else:
        ran, total = int(sample[0][1]), int(sample[0][2])
        if total != grid.columns * grid.rows:
            problems.append(f"{folder} ran on a grid of {total} windows, not {grid.columns} x {grid.rows}")
        if ran != len(paths):
            problems.append(f"{folder} ran on {ran} windows but holds {len(paths)} window layouts")

    for path in sorted(paths, key=lambda path: int(re.findall(r"(\d+)\.gds$", path)[0])):
        log = path[:-len(".gds")] + ".log"
        try:
            with open(log) as file:
                finished = "DECK FINISHED" in file.read()
        except OSError:
            finished = False
        if not finished:
            problems.append(f"{path}: the deck did not finish ({log})")
            continue
        try:
            columns, rows, cuts = identify(path, grid, cut_layers, die_layers)
        except Failure as error:
            problems.append(str(error))
            continue
        if columns[0] != columns[1] or rows[0] != rows[1]:
            unknown.append(f"{os.path.basename(path)} ({cuts} cuts: columns {columns[0]}..{columns[1]}, rows {rows[0]}..{rows[1]})")
            continue
        checked[rows[0] * grid.columns + columns[0]] = os.path.basename(path)
    return problems, checked, unknown, not other_layout


def main():
    parser = argparse.ArgumentParser(description="Lists the DRC draws that checked each changed window.")
    parser.add_argument("windows", help="changed windows written by mask_compare.py")
    parser.add_argument("draws", nargs="+", help="output folders of DRC draws")
    parser.add_argument("--tech", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "KLayout", "asap7.lyt"))
    options = parser.parse_args()

    try:
        meta, changed = read_windows(options.windows)
        names = layer_names(options.tech, [])
    except Failure as error:
        print(f"FAIL {error}")
        return 1
    grid = Grid(meta)
    cut_layers = sorted(key for key, name in names.items() if name in CUT_LAYERS)
    die_layers = sorted(key for key, name in names.items() if name == "DIEAREA")
    if not cut_layers or not die_layers:
        print(f"FAIL {options.tech} names no cut layers or no DIEAREA")
        return 1

    failures, coverage = [], {}
    layout_path, layout_hash = meta["layout"][0], meta["layout"][1] if len(meta["layout"]) > 1 else ""
    if not os.path.isfile(layout_path) or sha256(layout_path) != layout_hash:
        failures.append(f"{options.windows} was written for another version of {layout_path}; compare again")
    print(f"windows of {meta['layout'][0]} ({meta['top'][0]}): {grid.columns} x {grid.rows}, "
          f"{grid.pitch_x:.4f} x {grid.pitch_y:.4f} um, {len(changed)} changed")
    for folder in options.draws:
        problems, checked, unknown, counted = read_draw(folder.rstrip("/"), meta, grid, cut_layers, die_layers)
        failures += problems
        listed = " ".join(f"{index}({index % grid.columns},{index // grid.columns})" for index in sorted(checked))
        print(f"draw {folder}: {len(checked)} windows identified: {listed}")
        for line in unknown:
            print(f"  not identified, so counted as checking nothing: {line}")
        for index in checked if counted else []:
            coverage.setdefault(index, []).append(os.path.basename(folder.rstrip("/")))

    unchecked = []
    for row in changed:
        index = int(row["index"])
        draws = coverage.get(index, [])
        print(f"window {index} column {row['column']} row {row['row']} ({row['layers']}): "
              + (f"checked by {' '.join(draws)}" if draws else "not checked"))
        if not draws:
            unchecked.append(f"{index}({row['column']},{row['row']})")
    if unchecked:
        failures.append(f"{len(unchecked)} of {len(changed)} changed windows were checked by no draw: {' '.join(unchecked)}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS every one of the {len(changed)} changed windows was checked by a draw")
    return 0


if __name__ == "__main__":
    sys.exit(main())
