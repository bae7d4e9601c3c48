#!/usr/bin/env python3
# usage: mask_compare.py START.gds CHANGED.gds [--top CELL] [--allow M1,V1,...]
#          [--tech asap7.lyt] [--name 31/0=NAME ...] [--windows changed_windows.tsv]
import argparse
import hashlib
import math
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

try:
    import klayout.db as db
except ImportError:
    import pya as db

DEFAULT_ALLOWED = "M1 V1 M2 V2 M3"
ALLOWED_PURPOSES = ("", "PIN", "LABEL")
PURPOSES = ("drawing", "pin", "label", "net", "blockage")
WINDOW_UM = 10.0
LIST_LIMIT = 20


class Failure(Exception):
    pass


# layer names
def layer_names(technology_file, extra):
    """Layer/datatype to name: the LEF/DEF layer map of the .lyt first, then the
    layer properties file it names, then names given on the command line."""
    names = {}
    try:
        technology = ElementTree.parse(technology_file).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read the technology {technology_file}: {error}")

    properties_file = technology.findtext("layer-properties_file")
    if properties_file:
        path = os.path.join(os.path.dirname(technology_file), properties_file)
        try:
            properties = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise Failure(f"cannot read the layer properties {path}: {error}")
        for entry in properties.iter("properties"):
            source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").split()
            if not source or not label:
                continue
            purpose = label[-1].lower() if label[-1].lower() in PURPOSES else "drawing"
            base = "_".join(label[:-1] if label[-1].lower() in PURPOSES else label).upper()
            names[(int(source[1]), int(source[2]))] = base if purpose == "drawing" else f"{base}.{purpose.upper()}"

    # the LEF/DEF map holds the names the flow streams with, so they win
    mapped = 0
    for element in technology.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", element.text or ""):
            names[(int(layer), int(datatype))] = name
            mapped += 1
    if not mapped:
        raise Failure(f"{technology_file} maps no layer")

    for item in extra:
        match = re.fullmatch(r"(\d+)/(\d+)=(\S+)", item)
        if not match:
            raise Failure(f"cannot parse the layer name {item} (LAYER/DATATYPE=NAME)")
        names[(int(match[1]), int(match[2]))] = match[3]
    return names


def allowed_layers(allowed, names):
    bases = set(allowed)
    return {name for name in names.values()
            if name.partition(".")[0] in bases and name.partition(".")[2] in ALLOWED_PURPOSES}


# inputs
def read_layout(path):
    """The layout and the SHA-256 of the file it was read from."""
    layout = db.Layout()
    try:
        digest = sha256(path)
        layout.read(path)
        if sha256(path) != digest:
            raise Failure(f"{path} was rewritten while it was read")
    except Failure:
        raise
    except Exception as error:
        raise Failure(f"cannot read {path}: {error}")
    return layout, digest


def top_cell(layout, path, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise Failure(f"{path} has no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path} has {len(tops)} top cells ({' '.join(cell.name for cell in tops)}); give --top")
    return tops[0]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# placements
def is_via(cell):
    return cell.name.startswith("VIA")


def placement(inst):
    key = [inst.cell.name, str(inst.dcplx_trans)]
    if inst.is_regular_array():
        key += [str(inst.da), str(inst.db), str(inst.na), str(inst.nb)]
    return tuple(key)


def placements(cell):
    named, unnamed = {}, Counter()
    for inst in cell.each_inst():
        if is_via(inst.cell):
            continue
        name = inst.property(1)
        if name is None or name in named:
            unnamed[placement(inst)] += 1
        else:
            named[name] = placement(inst)
    return named, unnamed


def compare_placements(start, changed, start_top, changed_top):
    """Every non-via instance of every cell under the top must keep its child
    cell and transformation. Instances are matched by the instance name the
    streaming writes as property 1, and by placement where they have none."""
    differences, compared, cells = [], 0, 0
    queue, seen = [(start_top.name, changed_top.name)], set()
    while queue:
        start_name, changed_name = queue.pop()
        if start_name in seen:
            continue
        seen.add(start_name)
        cells += 1
        start_named, start_unnamed = placements(start.cell(start_name))
        changed_named, changed_unnamed = placements(changed.cell(changed_name))
        compared += len(start_named) + sum(start_unnamed.values())

        for name in sorted(start_named.keys() | changed_named.keys()):
            before, after = start_named.get(name), changed_named.get(name)
            if before == after:
                continue
            if after is None:
                differences.append(f"{name} ({before[0]}) at {before[1]} in {start_name} is gone")
            elif before is None:
                differences.append(f"{name} ({after[0]}) at {after[1]} in {changed_name} is new")
            elif before[0] != after[0]:
                differences.append(f"{name} in {start_name} changed from {before[0]} to {after[0]} at {after[1]}")
            else:
                differences.append(f"{name} ({before[0]}) in {start_name} moved from {' '.join(before[1:])} to {' '.join(after[1:])}")
        for key in sorted((start_unnamed - changed_unnamed).keys()):
            differences.append(f"unnamed {key[0]} at {' '.join(key[1:])} in {start_name} is gone")
        for key in sorted((changed_unnamed - start_unnamed).keys()):
            differences.append(f"unnamed {key[0]} at {' '.join(key[1:])} in {changed_name} is new")

        children = {key[0] for key in start_named.values()} | {key[0] for key in start_unnamed}
        children &= {key[0] for key in changed_named.values()} | {key[0] for key in changed_unnamed}
        queue.extend((child, child) for child in sorted(children) if child not in seen)
    return differences, compared, cells


# window grid
class Grid:
    def __init__(self, die, size):
        self.die = die
        self.columns = max(1, math.ceil(die.width() / size - 1e-9))
        self.rows = max(1, math.ceil(die.height() / size - 1e-9))
        self.pitch_x = die.width() / self.columns
        self.pitch_y = die.height() / self.rows

    def box(self, column, row):
        left, bottom = self.die.left + column * self.pitch_x, self.die.bottom + row * self.pitch_y
        return db.DBox(left, bottom, left + self.pitch_x, bottom + self.pitch_y)

    def span(self, box):
        first_column = max(0, math.floor((box.left - self.die.left) / self.pitch_x))
        last_column = min(self.columns - 1, math.floor((box.right - self.die.left) / self.pitch_x))
        first_row = max(0, math.floor((box.bottom - self.die.bottom) / self.pitch_y))
        last_row = min(self.rows - 1, math.floor((box.top - self.die.bottom) / self.pitch_y))
        return [(column, row) for column in range(first_column, last_column + 1)
                for row in range(first_row, last_row + 1)]


def die_area(layout, cell, names, path):
    boxes = db.Region()
    for (layer, datatype), name in names.items():
        if name == "DIEAREA":
            index = layout.find_layer(layer, datatype)
            if index is not None:
                boxes.insert(db.Region(cell.shapes(index)))
    if boxes.is_empty():
        raise Failure(f"the top cell of {path} has no DIEAREA shape to place the window grid on")
    return boxes.bbox().to_dtype(layout.dbu)


# layer comparison
def local_texts(cell, index):
    texts = Counter()
    for shape in cell.shapes(index).each(db.Shapes.STexts):
        texts[(shape.text_string, str(shape.text_trans))] += 1
    return texts


def has_texts(layout, index):
    if index is None:
        return False
    return any(next(iter(cell.shapes(index).each(db.Shapes.STexts)), None) is not None for cell in layout.each_cell())


def compare_layer(start, changed, start_top, changed_top, info, store):
    """Polygons by XOR of the flattened layer. Texts by XOR of small markers
    at their positions, and by their strings cell by cell, since a marker
    cannot see a renamed label."""
    start_index = start.find_layer(info)
    changed_index = changed.find_layer(info)

    def region(layout, top, index):
        return db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region()

    def texts(layout, top, index):
        return db.Texts(top.begin_shapes_rec(index), store) if index is not None else db.Texts()

    xor = region(start, start_top, start_index) ^ region(changed, changed_top, changed_index)
    area = xor.area() * start.dbu * start.dbu

    text_xor = db.Region()
    renamed = []
    if has_texts(start, start_index) or has_texts(changed, changed_index):
        start_texts = texts(start, start_top, start_index)
        changed_texts = texts(changed, changed_top, changed_index)
        text_xor = start_texts.polygons(2) ^ changed_texts.polygons(2)
        for cell in start.each_cell():
            other = changed.cell(cell.name)
            if other is None or start_index is None or changed_index is None:
                continue
            if local_texts(cell, start_index) != local_texts(other, changed_index):
                renamed.append(cell.name)
    return xor, area, text_xor, renamed


def changed_windows(grid, region, dbu, windows, name, polygons):
    flattened = region.dup()
    flattened.flatten()
    flat = db.Region()
    for polygon in flattened.each():
        flat.insert(polygon)
    candidates = set()
    for polygon in flat.each():
        candidates.update(grid.span(polygon.bbox().to_dtype(dbu)))
    for column, row in sorted(candidates):
        window = db.Region(grid.box(column, row).to_itype(dbu))
        inside = flat & window
        if inside.is_empty():
            continue
        entry = windows.setdefault((column, row), {})
        entry[name] = entry.get(name, 0.0) + (inside.area() * dbu * dbu if polygons else 0.0)


def main():
    parser = argparse.ArgumentParser(description="Compares two layouts layer by layer.")
    parser.add_argument("start")
    parser.add_argument("changed")
    parser.add_argument("--top", help="top cell of both layouts (default: their only top cell)")
    parser.add_argument("--allow", default=DEFAULT_ALLOWED,
                        help="layers that may change, with their pin and label datatypes (default: %(default)s)")
    parser.add_argument("--tech", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "KLayout", "asap7.lyt"))
    parser.add_argument("--name", action="append", default=[], help="extra layer name, LAYER/DATATYPE=NAME")
    parser.add_argument("--windows", help="TSV of the changed windows to write")
    parser.add_argument("--window", type=float, default=WINDOW_UM, help="largest window edge in um")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()
    began = time.time()
    failures = []

    try:
        names = layer_names(options.tech, options.name)
        allowed = allowed_layers(options.allow.replace(",", " ").split(), names)
        if not allowed:
            raise Failure(f"no layer of {options.tech} matches the allowed list {options.allow}")
        (start, start_digest), (changed, changed_digest) = read_layout(options.start), read_layout(options.changed)
        start_top = top_cell(start, options.start, options.top)
        changed_top = top_cell(changed, options.changed, options.top or start_top.name)
        if start_top.name != changed_top.name:
            raise Failure(f"the top cells differ: {start_top.name} and {changed_top.name}")
        if abs(start.dbu - changed.dbu) > 1e-12:
            raise Failure(f"the database units differ: {start.dbu} and {changed.dbu}")
        grid = Grid(die_area(changed, changed_top, names, options.changed), options.window)
        start_die = die_area(start, start_top, names, options.start)
        if start_die != grid.die:
            failures.append(f"the die changed from {start_die} to {grid.die}")
    except Failure as error:
        print(f"FAIL {error}")
        return 1

    print(f"mask comparison of {start_top.name}: {options.start} against {options.changed}")
    print(f"allowed to change: {' '.join(sorted(allowed))}")

    # placements
    differences, compared, cells = compare_placements(start, changed, start_top, changed_top)
    if differences:
        print(f"placements: {len(differences)} differ among {compared} instances in {cells} cells")
        for line in differences[:LIST_LIMIT]:
            print(f"  {line}")
        if len(differences) > LIST_LIMIT:
            print(f"  ... and {len(differences) - LIST_LIMIT} more")
        failures.append(f"{len(differences)} cell placements differ, first {differences[0]}")
    else:
        print(f"placements: equal, {compared} instances in {cells} cells (vias left to the layer comparison)")

    # layers
    store = db.DeepShapeStore()
    store.threads = options.threads
    keys = {(info.layer, info.datatype) for layout in (start, changed)
            for info in (layout.get_info(index) for index in layout.layer_indexes())}
    windows, mask_list, unmapped = {}, [], []
    print(f"{'layer':<14}{'GDS':<9}{'state':<9}{'XOR um2':>12}")
    for key in sorted(keys):
        name = names.get(key)
        if name is None:
            unmapped.append(f"{key[0]}/{key[1]}")
            name = f"{key[0]}/{key[1]}"
        xor, area, text_xor, renamed = compare_layer(start, changed, start_top, changed_top, db.LayerInfo(*key), store)
        state = "equal" if xor.is_empty() and text_xor.is_empty() and not renamed else "changed"
        notes = []
        if not text_xor.is_empty():
            notes.append(f"{text_xor.count()} label markers differ")
        if renamed:
            notes.append(f"labels differ in {' '.join(renamed[:5])}")
        print(f"{name:<14}{key[0]}/{key[1]:<{8 - len(str(key[0]))}}{state:<9}{area:>12.4f}"
              + (f"  ({'; '.join(notes)})" if notes else ""))
        if state == "changed":
            mask_list.append(name)
            changed_windows(grid, xor, start.dbu, windows, name, True)
            changed_windows(grid, text_xor, start.dbu, windows, name, False)
            if name not in allowed:
                failures.append(f"layer {name} ({key[0]}/{key[1]}) changed, outside the allowed list")
        del xor, text_xor
    if unmapped:
        failures.append(f"layers without a name in {options.tech}: {' '.join(unmapped)}")

    print(f"mask list: {' '.join(mask_list) if mask_list else 'none, every layer is equal'}")

    # windows
    print(f"windows: {grid.columns} x {grid.rows} of {grid.pitch_x:.4f} x {grid.pitch_y:.4f} um on the die "
          f"{grid.die.left:g} {grid.die.bottom:g} {grid.die.right:g} {grid.die.top:g}, {len(windows)} hold changes")
    rows = []
    for (column, row), layers in sorted(windows.items(), key=lambda item: (item[0][1], item[0][0])):
        box = grid.box(column, row)
        index = row * grid.columns + column
        listed = " ".join(f"{name}:{area:.4f}" for name, area in sorted(layers.items()))
        print(f"  window {index} column {column} row {row} box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}: {listed}")
        rows.append(f"{index}\t{column}\t{row}\t{box.left:.4f}\t{box.bottom:.4f}\t{box.right:.4f}\t{box.top:.4f}\t"
                    + ",".join(sorted(layers)) + "\t" + ",".join(f"{layers[name]:.5f}" for name in sorted(layers)))
    located = {name for layers in windows.values() for name in layers}
    for name in mask_list:
        if name not in located:
            print(f"  {name} changed in no window (label strings alone, or outside the die)")

    if options.windows:
        with open(options.windows, "w") as file:
            file.write(f"#layout\t{options.changed}\t{changed_digest}\n")
            file.write(f"#start\t{options.start}\t{start_digest}\n")
            file.write(f"#top\t{changed_top.name}\n")
            file.write(f"#die\t{grid.die.left:.4f}\t{grid.die.bottom:.4f}\t{grid.die.right:.4f}\t{grid.die.top:.4f}\n")
            file.write(f"#grid\t{grid.columns}\t{grid.rows}\t{grid.pitch_x:.6f}\t{grid.pitch_y:.6f}\n")
            file.write("index\tcolumn\trow\tleft\tbottom\tright\ttop\tlayers\txor_um2\n")
            file.write("".join(line + "\n" for line in rows))

    seconds = time.time() - began
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"verdict: FAIL, {len(failures)} problems; {len(mask_list)} layers changed ({seconds:.0f} s)")
        return 1
    print(f"verdict: PASS, {len(mask_list)} layers changed, all allowed; placements equal ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
