#!/usr/bin/env python3
"""usage: pin_plan.py TOP_LEF SLICE_LEF OUTPUT"""
import collections
import re
import sys
import textwrap

GENERATOR = "scripts/pin_plan.py"
TOLERANCE = 0.0005


def read_lef(path):
    """Macro name, size and {pin: (direction, use, [(layer, x0, y0, x1, y1)])}."""
    pins = {}
    name = size = None
    pin = layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = ["INPUT", "SIGNAL", []]
            elif pin and words[0] == "DIRECTION":
                pins[pin][0] = words[1]
            elif pin and words[0] == "USE":
                pins[pin][1] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                pins[pin][2].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                pin = None
    if not name or not size or not pins:
        raise SystemExit(f"{path}: no macro, size or pins")
    return name, size, pins


def place(shapes, size, pin):
    """Side, layer and position along the side (um, pin centre) of a signal pin."""
    if len(shapes) != 1:
        raise SystemExit(f"{pin}: {len(shapes)} shapes, a signal pin has one")
    layer, x0, y0, x1, y1 = shapes[0]
    width, height = size
    if y0 <= TOLERANCE:
        return "south", layer, (x0 + x1) / 2
    if y1 >= height - TOLERANCE:
        return "north", layer, (x0 + x1) / 2
    if x0 <= TOLERANCE:
        return "west", layer, (y0 + y1) / 2
    if x1 >= width - TOLERANCE:
        return "east", layer, (y0 + y1) / 2
    raise SystemExit(f"{pin} does not touch the outline")


def split(pin):
    match = re.fullmatch(r'(.+)\[(\d+)\]', pin)
    return (match.group(1), int(match.group(2))) if match else (pin, None)


def rows(size, pins):
    """Table rows, bus bits at one pitch on one side and layer joined into a range."""
    buses = collections.defaultdict(list)
    for pin, (direction, use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        side, layer, position = place(shapes, size, pin)
        bus, bit = split(pin)
        buses[(bus, side, layer, direction)].append((bit, position))
    table = []
    for (bus, side, layer, direction), bits in buses.items():
        bits.sort(key=lambda entry: -1 if entry[0] is None else entry[0])
        run = [bits[0]]
        for bit, position in bits[1:]:
            if extends(run, bit, position):
                run.append((bit, position))
            else:
                table.append(row(bus, side, layer, direction, run))
                run = [(bit, position)]
        table.append(row(bus, side, layer, direction, run))
    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    table.sort(key=lambda entry: (order[entry[1]], min(entry[4], entry[5])))
    return table


def extends(run, bit, position):
    """Whether a bit continues a run at the run's own bit step and pitch."""
    if bit is None or run[-1][0] is None or abs(position - run[-1][1]) <= TOLERANCE:
        return False
    if len(run) == 1:
        return True
    return bit - run[-1][0] == run[1][0] - run[0][0] and \
        abs((position - run[-1][1]) - (run[1][1] - run[0][1])) <= TOLERANCE


def row(bus, side, layer, direction, run):
    first, last = run[0], run[-1]
    if first[0] is None:
        name = bus
    elif len(run) == 1:
        name = f"{bus}[{first[0]}]"
    elif run[1][0] - first[0] == 1:
        name = f"{bus}[{first[0]}:{last[0]}]"
    else:
        name = f"{bus}[{first[0]}:{last[0]}:{run[1][0] - first[0]}]"
    pitch = abs(run[1][1] - run[0][1]) if len(run) > 1 else None
    return (name, side, layer, direction.lower(), first[1], last[1], pitch, len(run))


def supply_rows(pins):
    table = []
    for pin, (direction, use, shapes) in sorted(pins.items()):
        if use not in ("POWER", "GROUND"):
            continue
        layers = collections.defaultdict(list)
        for layer, x0, y0, x1, y1 in shapes:
            layers[layer].append((round(x1 - x0, 3), round(y1 - y0, 3)))
        for layer in sorted(layers, key=lambda name: int(name[1:]) if name[1:].isdigit() else 0):
            common, count = collections.Counter(layers[layer]).most_common(1)[0]
            table.append((pin, layer, len(layers[layer]), f"{common[0]:g} x {common[1]:g}", count))
    return table


def list_table(title, header, body):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for entries in [header] + body:
        lines.append(f"   * - {entries[0]}")
        lines.extend(f"     - {entry}".rstrip() for entry in entries[1:])
    return lines


def pin_table(title, table):
    body = []
    for name, side, layer, direction, first, last, pitch, count in table:
        span = f"{first:.3f}" if count == 1 else f"{first:.3f} to {last:.3f}"
        body.append((f"``{name}``", direction, side, layer, span, "" if pitch is None else f"{pitch:.3f}"))
    return list_table(title, ("Pins", "Dir", "Side", "Layer", "Position (um)", "Pitch (um)"), body)


def supply_table(title, table):
    body = [(f"``{pin}``", layer, count, f"{shape} ({same} of them)" if same != count else shape)
            for pin, layer, count, shape, same in table]
    return list_table(title, ("Pin", "Layer", "Shapes", "Usual shape (um)"), body)


def extent(table, prefix):
    positions = [position for entry in table if entry[0].startswith(prefix) for position in entry[4:6]]
    return min(positions), max(positions)


def main(arguments):
    if len(arguments) != 3:
        raise SystemExit(__doc__.strip())
    top_lef, slice_lef, output = arguments
    top_name, top_size, top_pins = read_lef(top_lef)
    slice_name, slice_size, slice_pins = read_lef(slice_lef)
    top_table = rows(top_size, top_pins)
    slice_table = rows(slice_size, slice_pins)

    slice_sides = {entry[1] for entry in slice_table}
    slice_layers = sorted({entry[2] for entry in slice_table})
    slice_signals = sum(entry[7] for entry in slice_table)
    top_signals = sum(entry[7] for entry in top_table)
    top_layers = sorted({entry[2] for entry in top_table})
    if slice_sides != {"south"}:
        raise SystemExit(f"{slice_lef}: slice pins on {', '.join(sorted(slice_sides))}, all must face the spine (south)")
    key_low, key_high = extent(slice_table, "key_")
    result_low, result_high = extent(slice_table, "result_")
    if not key_high < result_low:
        raise SystemExit(f"{slice_lef}: the key pins do not all lie west of the result pins")

    text = [
        f".. generated by {GENERATOR} from the abstracts {top_name}.lef and {slice_name}.lef; "
        "regenerate with make pin-plan, do not edit",
        "",
        "===================",
        "Irwell-CLS pin plan",
        "===================",
        "",
        f"``{top_name}`` is {top_size[0]:g} x {top_size[1]:g} um and has {top_signals} signal pins on "
        f"{', '.join(top_layers)}. ``{slice_name}`` is {slice_size[0]:g} x {slice_size[1]:g} um and has "
        f"{slice_signals} signal pins, all on its south edge on {', '.join(slice_layers)}. Positions are pin "
        "centres in each macro's own frame, along x on the north and south edges and along y on the west "
        "and east edges. A range joins the bits of a bus that sit at one pitch on one layer, the position "
        "of its first bit comes first, and a third figure in a range gives its step in bits "
        "(``key_data[0:126:2]`` holds the even bits).",
        "",
        "Slice placement",
        "===============",
        "",
        "The north slices are placed at R0, so their south edge faces the spine. The south slices are "
        "placed at MX, mirrored about the spine, which turns the same edge to face the spine from below "
        "and keeps every pin at its x position. One pin order along x therefore serves both rows, and a "
        "north slice and the south slice below it present each pin at the same x on either side of the "
        "spine.",
        "",
        f"The key pins take the western part of the edge ({key_low:.3f} to {key_high:.3f} um) and the result "
        f"pins the eastern part ({result_low:.3f} to {result_high:.3f} um), with the ring, clock, reset and "
        "scan pins between them. Keys travel east along the spine and results travel east to the east "
        "column, so the same order serves the west and the east slices. The west slices take their key "
        "at the west end of the spine and hand their result on at its middle, where the east slices take "
        "their key, and the east slices hand their result on beside the east column. The key and result "
        "buses of the two columns therefore share the spine without crossing.",
        "",
        "Top pins",
        "========",
        "",
    ]
    text += pin_table(f"Signal pins of ``{top_name}``", top_table)
    text += [""]
    text += supply_table(f"Supply pins of ``{top_name}``", supply_rows(top_pins))
    text += ["", "Slice pins", "==========", ""]
    text += pin_table(f"Signal pins of ``{slice_name}``", slice_table)
    text += [""]
    text += supply_table(f"Supply pins of ``{slice_name}``", supply_rows(slice_pins))
    text = [line if line.startswith((" ", "..")) else textwrap.fill(line, 76) for line in text]
    with open(output, "w") as handle:
        handle.write("\n".join(text) + "\n")


if __name__ == "__main__":
    main(sys.argv[1:])
