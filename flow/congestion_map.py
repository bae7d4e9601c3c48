# Congestion map of a globally routed level, from its route guides.
#
# Demand: in each gcell and direction (horizontal layers together, vertical
# together), the nets whose guides cover it on a signal layer, each net once.
# Guides on other layers (M1 pin access) are not counted.
# Capacity: the tracks that cross the gcell on those layers, each layer's
# share times one less its adjustment. It is counted in track lengths: a
# block takes the layers it obstructs and a supply shape its own layer, each
# grown by the layer's spacing and half a wire width, and a track loses the
# part of the gcell that such a shape covers.
# A net that ends in a gcell, or only changes layer there, counts as much as
# one that passes through, where the router counts wires across gcell edges;
# the summary therefore also gives the usage of the nets whose guides run on
# past the gcell. The picture shows the worse direction of each gcell, grey
# where neither has a free track.

import argparse
import math
import struct
import sys
import zlib

import numpy


class InputError(Exception):
    pass


def read_grid(path):
    grid = {"layers": {}, "tracks": {}, "blocks": [], "supply": []}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                kind = fields[0]
                if kind == "design":
                    grid["design"] = fields[1]
                elif kind == "units":
                    grid["units"] = int(fields[1])
                elif kind == "die":
                    grid["die"] = [int(value) for value in fields[1:5]]
                elif kind == "gcells" and fields[1] in ("x", "y"):
                    grid["gcells_" + fields[1]] = numpy.array([int(value) for value in fields[2:]], dtype=numpy.int64)
                elif kind == "layer":
                    settings = dict(zip(fields[3::2], fields[4::2]))
                    if fields[2] not in ("horizontal", "vertical"):
                        raise ValueError(fields[2])
                    grid["layers"][fields[1]] = {
                        "direction": fields[2],
                        "width": int(settings["width"]),
                        "spacing": int(settings["spacing"]),
                        "adjustment": float(settings["adjustment"]),
                        "signal": settings["signal"] == "1",
                    }
                elif kind == "tracks":
                    origin, count, step = (int(value) for value in fields[2:5])
                    grid["tracks"].setdefault(fields[1], []).append(origin + step * numpy.arange(count))
                elif kind == "block":
                    grid["blocks"].append((fields[1].replace("\\", ""), fields[2],
                                           [int(value) for value in fields[3:7]], fields[7:]))
                elif kind == "supply":
                    grid["supply"].append((fields[1], [int(value) for value in fields[2:6]]))
                else:
                    raise ValueError(kind)
            except (ValueError, KeyError, IndexError):
                raise InputError(f"{path}:{number}: cannot read: {line.strip()[:80]}")
    for key in ("design", "units", "die", "gcells_x", "gcells_y"):
        if key not in grid:
            raise InputError(f"{path}: no {key.replace('_', ' ')} line")
    signal = [name for name, layer in grid["layers"].items() if layer["signal"]]
    for direction in ("horizontal", "vertical"):
        if not any(grid["layers"][name]["direction"] == direction for name in signal):
            raise InputError(f"{path}: no {direction} signal layer")
    for name in signal:
        if name not in grid["tracks"]:
            raise InputError(f"{path}: signal layer {name} has no tracks")
    for name, _, _, layers in grid["blocks"]:
        for layer in layers:
            if layer not in grid["layers"]:
                raise InputError(f"{path}: block {name} obstructs an unknown layer {layer}")
    for layer, _ in grid["supply"]:
        if layer not in grid["layers"]:
            raise InputError(f"{path}: supply shape on an unknown layer {layer}")
    return grid


def read_guides(path, layers):
    nets = 0
    guides = []
    skipped = 0
    net = None
    inside = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields:
                continue
            if fields == ["("] and net is not None and not inside:
                inside = True
            elif fields == [")"] and inside:
                inside = False
                net = None
            elif len(fields) == 1 and not inside and net is None:
                net = fields[0]
                nets += 1
            elif len(fields) == 5 and inside:
                layer = fields[4]
                if layer not in layers:
                    raise InputError(f"{path}:{number}: net {net} has a guide on {layer}, which is no routing layer")
                try:
                    box = [int(value) for value in fields[:4]]
                except ValueError:
                    raise InputError(f"{path}:{number}: cannot read: {line.strip()[:80]}")
                if layers[layer]["signal"]:
                    guides.append((nets - 1, layer, *box))
                else:
                    skipped += 1
            else:
                raise InputError(f"{path}:{number}: cannot read: {line.strip()[:80]}")
    if inside or net is not None:
        raise InputError(f"{path}: the guides of net {net} do not end")
    if not nets:
        raise InputError(f"{path}: no route guides")
    if not guides:
        raise InputError(f"{path}: no guide on a signal layer")
    return nets, guides, skipped


def cell_edges(grid):
    die = grid["die"]
    edges_x = numpy.append(grid["gcells_x"], die[2])
    edges_y = numpy.append(grid["gcells_y"], die[3])
    return edges_x, edges_y


def cover(edges, low, high):
    """Per gcell along one axis, the share of it that [low, high] covers."""
    lengths = numpy.diff(edges).astype(float)
    overlap = numpy.minimum(edges[1:], high) - numpy.maximum(edges[:-1], low)
    return numpy.clip(overlap, 0, None) / lengths


def layer_capacity(grid, name, edges_x, edges_y):
    """Free tracks of one layer in each gcell, as an array of rows by columns."""
    layer = grid["layers"][name]
    horizontal = layer["direction"] == "horizontal"
    # across: the axis that the tracks are spaced along; along: their own
    edges_across, edges_along = (edges_y, edges_x) if horizontal else (edges_x, edges_y)
    tracks = numpy.unique(numpy.concatenate(grid["tracks"][name]))
    tracks = tracks[(tracks >= edges_across[0]) & (tracks < edges_across[-1])]
    starts = numpy.searchsorted(tracks, edges_across)

    shapes = [box for _, _, box, layers in grid["blocks"] if name in layers]
    shapes += [box for layer, box in grid["supply"] if layer == name]
    blocked = numpy.zeros((len(tracks), len(edges_along) - 1))
    margin = layer["spacing"] + layer["width"] / 2
    for x0, y0, x1, y1 in shapes:
        low, high, start, end = (y0, y1, x0, x1) if horizontal else (x0, x1, y0, y1)
        first = numpy.searchsorted(tracks, low - margin, "right")
        last = numpy.searchsorted(tracks, high + margin, "left")
        if first < last:
            blocked[first:last] += cover(edges_along, start - margin, end + margin)
    numpy.clip(blocked, 0, 1, out=blocked)
    sums = numpy.vstack([numpy.zeros((1, blocked.shape[1])), numpy.cumsum(blocked, axis=0)])
    lost = sums[starts[1:]] - sums[starts[:-1]]
    free = numpy.diff(starts)[:, None] - lost
    free *= 1.0 - layer["adjustment"]
    # the running sums leave crumbs where every track is taken
    free[free < 1e-6] = 0.0
    return free if horizontal else free.T


def guide_cells(guides, grid, edges_x, edges_y):
    """The gcell rows and columns that each guide covers, as half-open ranges."""
    rows, columns = len(edges_y) - 1, len(edges_x) - 1
    boxes = numpy.array([guide[2:] for guide in guides], dtype=numpy.int64)
    cells = {
        "net": numpy.array([guide[0] for guide in guides]),
        "horizontal": numpy.array([grid["layers"][guide[1]]["direction"] == "horizontal" for guide in guides]),
        "column_first": numpy.clip(numpy.searchsorted(edges_x, boxes[:, 0], "right") - 1, 0, columns - 1),
        "row_first": numpy.clip(numpy.searchsorted(edges_y, boxes[:, 1], "right") - 1, 0, rows - 1),
    }
    cells["column_last"] = numpy.maximum(numpy.searchsorted(edges_x, boxes[:, 2], "left"), cells["column_first"] + 1)
    cells["row_last"] = numpy.maximum(numpy.searchsorted(edges_y, boxes[:, 3], "left"), cells["row_first"] + 1)
    # a guide longer than one gcell along its layer carries a wire across a gcell edge
    span = numpy.where(cells["horizontal"], cells["column_last"] - cells["column_first"],
                       cells["row_last"] - cells["row_first"])
    cells["through"] = span > 1
    return cells


def net_demand(cells, selected, shape):
    """Per direction, the number of nets whose selected guides cover each gcell."""
    demand = {direction: numpy.zeros(shape, dtype=numpy.int32) for direction in ("horizontal", "vertical")}
    last_net = {direction: numpy.full(shape, -1, dtype=numpy.int64) for direction in demand}
    for index in numpy.flatnonzero(selected):
        direction = "horizontal" if cells["horizontal"][index] else "vertical"
        window = (slice(cells["row_first"][index], cells["row_last"][index]),
                  slice(cells["column_first"][index], cells["column_last"][index]))
        net = cells["net"][index]
        seen = last_net[direction][window]
        new = seen != net
        demand[direction][window] += new
        seen[new] = net
    return demand


def usage(demand, capacity):
    """Demand over capacity; NaN where neither is, infinite where only demand is."""
    with numpy.errstate(divide="ignore", invalid="ignore"):
        share = demand / capacity
    share[(capacity <= 0) & (demand == 0)] = numpy.nan
    share[(capacity <= 0) & (demand > 0)] = numpy.inf
    return share


# colour scale, usage in percent to RGB; 100% and over take the last colour
SCALE = [(0, (255, 255, 255)), (20, (150, 200, 240)), (40, (40, 130, 210)), (60, (60, 180, 80)),
         (80, (250, 190, 30)), (100, (200, 0, 0))]
NO_TRACKS = (200, 200, 200)
OUTLINE = (0, 0, 0)


def colours(percent):
    stops = numpy.array([stop for stop, _ in SCALE], dtype=float)
    values = numpy.clip(numpy.nan_to_num(percent, nan=0.0, posinf=stops[-1]), 0, stops[-1])
    image = numpy.stack([numpy.interp(values, stops, [colour[channel] for _, colour in SCALE])
                         for channel in range(3)], axis=-1)
    image[numpy.isnan(percent)] = NO_TRACKS
    return image.astype(numpy.uint8)


# 3 x 5 digits and signs for the scale's labels
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", "%": "101001010100101", ">": "100010001010100",
    "=": "000111000111000",
}


def draw_text(image, text, left, top, size):
    for position, character in enumerate(text):
        bits = GLYPHS[character]
        for index, bit in enumerate(bits):
            if bit == "1":
                row, column = divmod(index, 3)
                y = top + row * size
                x = left + (position * 4 + column) * size
                image[y:y + size, x:x + size] = OUTLINE


def draw_box(image, x0, y0, x1, y1):
    image[y0:y1, x0] = OUTLINE
    image[y0:y1, x1 - 1] = OUTLINE
    image[y0, x0:x1] = OUTLINE
    image[y1 - 1, x0:x1] = OUTLINE


def picture(worst, grid, edges_x, edges_y):
    scale = max(1, math.ceil(1200 / worst.shape[1]))
    cells = numpy.repeat(numpy.repeat(colours(100 * worst)[::-1], scale, axis=0), scale, axis=1)
    height, width = cells.shape[:2]

    # gcell edges to pixels, y upwards in the layout and downwards in the picture
    def pixel_x(x):
        return int(numpy.searchsorted(edges_x, x, "left")) * scale

    def pixel_y(y):
        return height - int(numpy.searchsorted(edges_y, y, "left")) * scale

    for _, _, (x0, y0, x1, y1), _ in grid["blocks"]:
        draw_box(cells, pixel_x(x0), pixel_y(y1), max(pixel_x(x1), pixel_x(x0) + 1), max(pixel_y(y0), pixel_y(y1) + 1))
    draw_box(cells, 0, 0, width, height)

    # scale bar under the map
    size = 2
    band = numpy.full((14 * size, max(width, 300), 3), 255, dtype=numpy.uint8)
    bar_left, bar_width, bar_top = 4 * size, 100 * size, 2 * size
    percent = numpy.linspace(0, 100, bar_width)[None, :].repeat(4 * size, axis=0)
    band[bar_top:bar_top + 4 * size, bar_left:bar_left + bar_width] = colours(percent)
    for stop, _ in SCALE:
        label = f"{stop}" if stop < 100 else ">=100%"
        x = bar_left + min(stop * size, bar_width - 1)
        band[bar_top + 4 * size:bar_top + 6 * size, x] = OUTLINE
        draw_text(band, label, max(0, x - size * (2 if stop < 100 else 4)), bar_top + 7 * size, size)
    canvas = numpy.full((height + band.shape[0], max(width, band.shape[1]), 3), 255, dtype=numpy.uint8)
    canvas[:height, :width] = cells
    canvas[height:, :band.shape[1]] = band
    return canvas


def write_png(path, image):
    height, width = image.shape[:2]
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def block_edges(grid, edges_x, edges_y):
    """Gcells that a block covers in part."""
    covered = numpy.zeros((len(edges_y) - 1, len(edges_x) - 1))
    for _, _, (x0, y0, x1, y1), _ in grid["blocks"]:
        covered += numpy.outer(cover(edges_y, y0, y1), cover(edges_x, x0, x1))
    return (covered > 1e-6) & (covered < 1 - 1e-6)


def worst_area(demand, capacity, edge, size):
    """The square of size by size gcells clear of block edges with the highest usage, and that usage."""
    def sums(values):
        running = numpy.pad(numpy.cumsum(numpy.cumsum(values, axis=0), axis=1), ((1, 0), (1, 0)))
        return running[size:, size:] - running[:-size, size:] - running[size:, :-size] + running[:-size, :-size]

    needed, free, edges = sums(demand.astype(float)), sums(capacity), sums(edge.astype(float))
    share = numpy.where((free > 1e-3) & (edges < 0.5), needed / numpy.maximum(free, 1e-3), 0.0)
    row, column = numpy.unravel_index(numpy.argmax(share), share.shape)
    return row, column, share[row, column]


def summary(grid, counts, demand, capacity, shares, through, edges_x, edges_y, top):
    units = grid["units"]
    signal = [name for name, layer in grid["layers"].items() if layer["signal"]]
    directions = ("horizontal", "vertical")
    by_direction = {direction: [name for name in signal if grid["layers"][name]["direction"] == direction]
                    for direction in directions}
    size = numpy.median(numpy.diff(grid["gcells_x"])) / units
    edge = block_edges(grid, edges_x, edges_y)

    def place(row, column, rows=1, columns=1):
        return (f"x {edges_x[column] / units:7.2f}-{edges_x[column + columns] / units:7.2f}"
                f"  y {edges_y[row] / units:7.2f}-{edges_y[row + rows] / units:7.2f}")

    lines = [
        f"congestion map of {grid['design']} from its route guides",
        f"gcells {len(edges_x) - 1} x {len(edges_y) - 1} of {size:.2f} um; signal layers "
        + ", ".join(f"{direction} {' '.join(names)}" for direction, names in by_direction.items()),
        "adjustments " + " ".join(f"{name} {grid['layers'][name]['adjustment']:g}" for name in signal)
        + f"; {len(grid['blocks'])} blocks, {len(grid['supply'])} supply shapes",
        f"nets {counts['nets']}, guides {counts['guides']} on signal layers ({counts['through']} longer than a gcell),"
        f" {counts['skipped']} on other layers not counted",
        "",
        "usage of the gcells with tracks          gcells    mean   worst   over 80%   over 100%"
        "   over 100% at block edges   nets and no track",
    ]
    for label, table in (("", shares), (", through nets", through)):
        for direction in directions:
            share = table[direction]
            routable = capacity[direction] > 0
            finite = share[routable]
            over = (share > 1.0) & routable
            lines.append(f"{direction + label:<36} {routable.sum():>10} {100 * finite.mean():>6.1f}%"
                         f" {100 * finite.max():>6.0f}% {100 * (finite > 0.8).mean():>9.2f}%"
                         f" {100 * (finite > 1.0).mean():>10.2f}% {(over & edge).sum():>26}"
                         f" {int(numpy.isinf(share).sum()):>19}")
    lines += ["", "worst areas of 4 x 4 gcells clear of block edges"]
    for direction in directions:
        row, column, share = worst_area(demand[direction], capacity[direction], edge, 4)
        lines.append(f"  {direction:<10}  {place(row, column, 4, 4)}  {100 * share:4.0f}%")

    worst = numpy.fmax(shares["horizontal"], shares["vertical"])
    ranked = numpy.where(numpy.isfinite(worst), worst, -1.0)
    for title, mask, count in (("off block edges", ~edge, top), ("at block edges", edge, top // 3)):
        order = numpy.argsort(numpy.where(mask, ranked, -1.0), axis=None)[::-1][:count]
        lines += ["", f"worst gcells {title} (nets over free tracks)"]
        for flat in order:
            row, column = numpy.unravel_index(flat, worst.shape)
            parts = [f"{direction[0].upper()} {100 * shares[direction][row, column]:>4.0f}%"
                     f" ({demand[direction][row, column]} / {capacity[direction][row, column]:.1f})"
                     for direction in directions]
            lines.append(f"  {place(row, column)}  " + "  ".join(parts))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="congestion map of a level from its route guides")
    parser.add_argument("guides")
    parser.add_argument("grid")
    parser.add_argument("--png", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--top", type=int, default=12, help="worst gcells listed")
    arguments = parser.parse_args()
    try:
        grid = read_grid(arguments.grid)
        nets, guides, skipped = read_guides(arguments.guides, grid["layers"])
    except (InputError, OSError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    edges_x, edges_y = cell_edges(grid)
    shape = (len(edges_y) - 1, len(edges_x) - 1)
    signal = [name for name, layer in grid["layers"].items() if layer["signal"]]
    capacity = {}
    for direction in ("horizontal", "vertical"):
        layers = [layer_capacity(grid, name, edges_x, edges_y) for name in signal
                  if grid["layers"][name]["direction"] == direction]
        capacity[direction] = sum(layers)
    cells = guide_cells(guides, grid, edges_x, edges_y)
    demand = net_demand(cells, numpy.ones(len(guides), dtype=bool), shape)
    shares = {direction: usage(demand[direction], capacity[direction]) for direction in demand}
    through_demand = net_demand(cells, cells["through"], shape)
    through = {direction: usage(through_demand[direction], capacity[direction]) for direction in demand}
    worst = numpy.fmax(shares["horizontal"], shares["vertical"])
    write_png(arguments.png, picture(worst, grid, edges_x, edges_y))
    counts = {"nets": nets, "guides": len(guides), "through": int(cells["through"].sum()), "skipped": skipped}
    text = summary(grid, counts, demand, capacity, shares, through, edges_x, edges_y, arguments.top)
    with open(arguments.summary, "w") as out:
        out.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
