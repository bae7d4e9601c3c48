#!/usr/bin/env python3
import argparse
import heapq
import math
import os
import re
import sys
from collections import Counter

# group mix: kind in the instance name, cell, count
GROUP_MIX = {
    "tiehi": ("TIEHIx1", 1),
    "tielo": ("TIELOx1", 1),
    "inv": ("INVx2", 2),
    "buf": ("BUFx2", 2),
    "nand2": ("NAND2x1", 2),
    "nor2": ("NOR2x1", 2),
    "and2": ("AND2x2", 1),
    "or2": ("OR2x2", 1),
    "aoi22": ("AOI22x1", 1),
    "oai22": ("OAI22x1", 1),
    "xor2": ("XOR2x1", 1),
    "xnor2": ("XNOR2x1", 1),
    "dff": ("DFFHQNx1", 2),
}
GROUP_SIZE = sum(count for _, count in GROUP_MIX.values())
TIE_PINS = {"TIEHIx1": "H", "TIELOx1": "L"}
FLAVORS = ("L", "R")
DOMAINS = ("core_clk", "ring_clk")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
SCAN_PINS = ("SE", "SI")
CELL_NAME = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$")
SPARE_NAME = re.compile(r"^(spare_g\d+)_([a-z0-9]+?)(?:_(\d+))?$")
TOKEN = re.compile(r'"[^"]*"|[^\s;]+|;')
ROTATED = ("W", "E", "FW", "FE")
CELL_CLASSES = ("CORE", "ENDCAP")
OBSTACLE_CLASSES = ("BLOCK", "PAD", "RING", "COVER")
REPORTED = 10


class InputError(Exception):
    pass


# LEF

class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        with open(path) as source:
            for number, line in enumerate(source, 1):
                for token in TOKEN.findall(line):
                    if token.startswith("#"):
                        break
                    self.items.append((number, token))
        self.index = 0

    def done(self):
        return self.index >= len(self.items)

    def next(self):
        if self.done():
            raise InputError(f"{self.path}: ends inside a statement")
        self.index += 1
        return self.items[self.index - 1][1]

    def error(self, message):
        number = self.items[min(self.index, len(self.items)) - 1][0] if self.items else 0
        return InputError(f"{self.path}:{number}: {message}")

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_to_end(self, name=None):
        while True:
            if self.next() == "END" and (name is None or self.next() == name):
                return


LEF_BLOCKS = ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE")
LEF_SECTIONS = ("UNITS", "PROPERTYDEFINITIONS", "SPACING")
LEF_STATEMENTS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                  "USEMINSPACING", "CLEARANCEMEASURE", "NOWIREEXTENSIONATPIN", "MAXVIASTACK", "FIXEDMASK")


def read_lef(path, macros):
    tokens = Tokens(path)
    while not tokens.done():
        word = tokens.next()
        if word == "MACRO":
            name = tokens.next()
            macro = read_macro(tokens, name)
            known = macros.get(name)
            if known and known["size"] != macro["size"]:
                raise tokens.error(f"macro {name} again with another size")
            macros.setdefault(name, macro)
        elif word in LEF_BLOCKS:
            tokens.skip_to_end(tokens.next())
        elif word in LEF_SECTIONS:
            tokens.skip_to_end(word)
        elif word in LEF_STATEMENTS:
            tokens.statement()
        elif word == "END":
            if tokens.next() != "LIBRARY":
                raise tokens.error("END of nothing")
            return
        else:
            raise tokens.error(f"unknown statement {word}")


def read_macro(tokens, name):
    macro = {"class": None, "size": None, "pins": {}}
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                raise tokens.error(f"macro {name} does not end")
            break
        if word == "CLASS":
            macro["class"] = " ".join(tokens.statement())
        elif word == "SIZE":
            words = tokens.statement()
            if len(words) != 3 or words[1] != "BY":
                raise tokens.error(f"macro {name}: cannot read SIZE")
            try:
                macro["size"] = (float(words[0]), float(words[2]))
            except ValueError:
                raise tokens.error(f"macro {name}: cannot read SIZE")
        elif word == "PIN":
            pin = tokens.next()
            macro["pins"][pin] = read_pin(tokens, pin)
        elif word == "OBS":
            tokens.skip_to_end()
        else:
            tokens.statement()
    if macro["class"] is None or macro["size"] is None:
        raise tokens.error(f"macro {name} has no CLASS or SIZE")
    return macro


def read_pin(tokens, name):
    pin = {"direction": None, "use": "SIGNAL"}
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                raise tokens.error(f"pin {name} does not end")
            return pin
        if word == "PORT":
            tokens.skip_to_end()
        elif word in ("DIRECTION", "USE"):
            words = tokens.statement()
            if not words:
                raise tokens.error(f"pin {name}: empty {word}")
            pin[word.lower()] = words[0]
        else:
            tokens.statement()


# DEF

DEF_SKIPPED_SECTIONS = ("VIAS", "SPECIALNETS", "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS",
                        "GROUPS", "FILLS", "SLOTS", "STYLES", "PINPROPERTIES")
DEF_SKIPPED_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY",
                          "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT")
COMPONENT_OPTIONS = ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT", "ROUTEHALO",
                     "PROPERTY", "GENERATE", "FOREIGN")


class DefReader:
    def __init__(self, path):
        self.path = path
        self.source = open(path)
        self.number = 0

    def line(self):
        line = self.source.readline()
        if not line:
            raise InputError(f"{self.path}: ends before END DESIGN")
        self.number += 1
        return line

    def error(self, message):
        return InputError(f"{self.path}:{self.number}: {message}")

    def statement(self, first):
        words = TOKEN.findall(first)
        while ";" not in words:
            words += TOKEN.findall(self.line())
        if words[-1] != ";":
            raise self.error("text after the end of a statement")
        return words[:-1]

    def section(self, name):
        """Statements of a section up to END name, each as a list of words."""
        statements = []
        while True:
            line = self.line()
            fields = line.split()
            if not fields:
                continue
            if fields[:2] == ["END", name]:
                return statements
            if fields[0] != "-":
                raise self.error(f"cannot read in {name}: {line.strip()[:60]}")
            statements.append(self.statement(line))

    def skip_section(self, name):
        while self.line().split()[:2] != ["END", name]:
            pass


def number(words, index, reader):
    try:
        return int(words[index])
    except (IndexError, ValueError):
        raise reader.error(f"a number expected in: {' '.join(words)[:80]}")


def point(words, index, reader):
    if words[index:index + 1] != ["("] or words[index + 3:index + 4] != [")"]:
        raise reader.error(f"a point expected in: {' '.join(words)[:80]}")
    return number(words, index + 1, reader), number(words, index + 2, reader)


def read_def(path):
    layout = {"design": None, "units": None, "die": None, "components": {}, "pins": {},
              "blockages": [], "nets": {}, "scan_names": set()}
    reader = DefReader(path)
    try:
        while True:
            line = reader.line()
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            word = fields[0]
            if word == "END" and fields[1:2] == ["DESIGN"]:
                break
            if word == "DESIGN":
                layout["design"] = reader.statement(line)[1]
            elif word == "UNITS":
                words = reader.statement(line)
                if words[:3] != ["UNITS", "DISTANCE", "MICRONS"]:
                    raise reader.error("cannot read UNITS")
                layout["units"] = number(words, 3, reader)
            elif word == "DIEAREA":
                layout["die"] = read_die(reader.statement(line), reader)
            elif word == "COMPONENTS":
                read_components(reader, layout, number(fields, 1, reader))
            elif word == "PINS":
                read_pins(reader, layout, number(fields, 1, reader))
            elif word == "BLOCKAGES":
                read_blockages(reader, layout, number(fields, 1, reader))
            elif word == "NETS":
                read_nets(reader, layout, number(fields, 1, reader))
            elif word == "SCANCHAINS":
                for words in reader.section("SCANCHAINS"):
                    layout["scan_names"].update(words)
            elif word in DEF_SKIPPED_SECTIONS:
                reader.skip_section(word)
            elif word == "BEGINEXT":
                while reader.line().split()[:1] != ["ENDEXT"]:
                    pass
            elif word in DEF_SKIPPED_STATEMENTS:
                reader.statement(line)
            else:
                raise reader.error(f"unknown statement {word}")
    finally:
        reader.source.close()
    for key in ("design", "units", "die"):
        if layout[key] is None:
            raise InputError(f"{path}: no {key.upper()} statement")
    return layout


def read_die(words, reader):
    points = []
    index = 1
    while index < len(words):
        points.append(point(words, index, reader))
        index += 4
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) not in (2, 4) or (len(points) == 4 and (len(xs) != 2 or len(ys) != 2)):
        raise reader.error("the die area is no rectangle")
    return xs[0], ys[0], xs[-1], ys[-1]


def read_components(reader, layout, declared):
    statements = reader.section("COMPONENTS")
    if len(statements) != declared:
        raise reader.error(f"COMPONENTS declares {declared} and lists {len(statements)}")
    for words in statements:
        if len(words) < 3:
            raise reader.error(f"cannot read component {' '.join(words)[:60]}")
        component = {"master": words[2], "place": None, "halo": None}
        index = 3
        while index < len(words):
            if words[index] != "+" or index + 1 >= len(words):
                raise reader.error(f"component {words[1]}: cannot read {' '.join(words[index:])[:60]}")
            key = words[index + 1]
            if key in ("PLACED", "FIXED", "COVER", "FIRM"):
                x, y = point(words, index + 2, reader)
                if index + 6 >= len(words):
                    raise reader.error(f"component {words[1]} has no orientation")
                component["place"] = (x, y, words[index + 6])
                index += 7
                continue
            if key == "HALO":
                soft = words[index + 2:index + 3] == ["SOFT"]
                start = index + 3 if soft else index + 2
                if not soft:
                    component["halo"] = [number(words, start + offset, reader) for offset in range(4)]
                index = start + 4
                continue
            if key != "UNPLACED" and key not in COMPONENT_OPTIONS:
                raise reader.error(f"component {words[1]}: unknown option {key}")
            index += 2
            while index < len(words) and words[index] != "+":
                index += 1
        layout["components"][words[1]] = component


def read_pins(reader, layout, declared):
    statements = reader.section("PINS")
    if len(statements) != declared:
        raise reader.error(f"PINS declares {declared} and lists {len(statements)}")
    for words in statements:
        pin = {"net": None, "direction": None}
        for index in range(2, len(words) - 2):
            if words[index] == "+" and words[index + 1] in ("NET", "DIRECTION"):
                pin[words[index + 1].lower()] = words[index + 2]
        layout["pins"][words[1]] = pin


def read_blockages(reader, layout, declared):
    statements = reader.section("BLOCKAGES")
    if len(statements) != declared:
        raise reader.error(f"BLOCKAGES declares {declared} and lists {len(statements)}")
    for words in statements:
        if words[1] == "LAYER":
            continue
        if words[1] != "PLACEMENT":
            raise reader.error(f"unknown blockage {words[1]}")
        hard = True
        index = 2
        while index < len(words) and words[index] == "+":
            if words[index + 1] in ("SOFT", "PARTIAL"):
                hard = False
            index += 3 if words[index + 1] in ("PARTIAL", "COMPONENT") else 2
        while index < len(words):
            if words[index] == "RECT":
                (x0, y0), (x1, y1) = point(words, index + 1, reader), point(words, index + 5, reader)
                if hard:
                    layout["blockages"].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                index += 9
            elif words[index] == "POLYGON" and not hard:
                index += 1
                while index < len(words) and words[index] not in ("RECT", "POLYGON"):
                    index += 1
            else:
                raise reader.error(f"placement blockage: cannot read {words[index]}")


def read_nets(reader, layout, declared):
    nets = layout["nets"]
    name = None
    options = False
    group = None
    while True:
        line = reader.line()
        if options:
            if line.rstrip().endswith(";"):
                name = None
                options = False
            continue
        words = TOKEN.findall(line)
        if not words:
            continue
        if name is None and words[:2] == ["END", "NETS"]:
            break
        for index, word in enumerate(words):
            if options:
                if word == ";":
                    if index != len(words) - 1:
                        raise reader.error("text after the end of a net")
                    name = None
                    options = False
                continue
            if name is None:
                if word != "-" or index + 1 >= len(words):
                    raise reader.error(f"cannot read in NETS: {line.strip()[:60]}")
                name = words[index + 1]
                if name in nets:
                    raise reader.error(f"net {name} twice")
                nets[name] = []
                continue
            if word == name and index > 0 and words[index - 1] == "-":
                continue
            if group is not None:
                if word == ")":
                    if len(group) < 2 or group[0] == "*":
                        raise reader.error(f"net {name}: cannot read connection {' '.join(group)}")
                    nets[name].append((group[0], group[1]))
                    group = None
                else:
                    group.append(word)
            elif word == "(":
                group = []
            elif word == "+":
                options = True
            elif word == ";":
                name = None
            else:
                raise reader.error(f"net {name}: cannot read {word}")
    if len(nets) != declared:
        raise reader.error(f"NETS declares {declared} and lists {len(nets)}")


# spare map and chains

MAP_SUMMARY = re.compile(r"^# Spare map of (\S+): (\d+) groups, (\d+) on core_clk and (\d+) on ring_clk, (\d+) cells\.$")


def read_map(path):
    groups = {}
    summary = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("#"):
                match = MAP_SUMMARY.match(text)
                if match:
                    summary = [int(value) for value in match.groups()[1:]]
                continue
            fields = text.split()
            try:
                if len(fields) != 5 or not re.fullmatch(r"spare_g\d+", fields[0]) or fields[3] not in DOMAINS:
                    raise ValueError
                cells = fields[4].split(",")
                if fields[0] in groups or not all(cell.startswith(fields[0] + "_") for cell in cells):
                    raise ValueError
                groups[fields[0]] = {"x": float(fields[1]), "y": float(fields[2]), "clock": fields[3], "cells": cells}
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read: {text[:80]}")
    if summary is None:
        raise InputError(f"{path}: no summary line (# Spare map of ...)")
    found = [len(groups), sum(group["clock"] == "core_clk" for group in groups.values()),
             sum(group["clock"] == "ring_clk" for group in groups.values()),
             sum(len(group["cells"]) for group in groups.values())]
    if found != summary:
        raise InputError(f"{path}: the summary gives groups, core_clk, ring_clk, cells {summary} "
                         f"and the lines {found}")
    return groups


def read_chains(path):
    chains = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields:
                continue
            if line.startswith("chain ") and len(fields) == 5 and fields[4] == "flops" and fields[3].isdigit():
                chains.append({"clock": fields[2], "count": int(fields[3]), "flops": []})
            elif line.startswith("  ") and len(fields) == 1 and chains:
                chains[-1]["flops"].append(fields[0])
            else:
                raise InputError(f"{path}:{number}: cannot read: {line.strip()[:80]}")
    for index, chain in enumerate(chains):
        if chain["count"] != len(chain["flops"]):
            raise InputError(f"{path}: chain {index} gives {chain['count']} flops and lists {len(chain['flops'])}")
    if not chains:
        raise InputError(f"{path}: no chain")
    return chains


# layout model

def cell_parts(master):
    match = CELL_NAME.match(master)
    return (match.group(1), match.group(2)) if match else (master, None)


def box_of(component, macro, units):
    x, y, orient = component["place"]
    width, height = (round(size * units) for size in macro["size"])
    if orient in ROTATED:
        width, height = height, width
    return x, y, x + width, y + height


def build(layout, macros):
    units = layout["units"]
    missing = sorted({component["master"] for component in layout["components"].values()} - set(macros))
    if missing:
        raise InputError(f"no LEF for {len(missing)} cells in the DEF: {' '.join(missing[:5])}")
    boxes = {}
    obstacles = list(layout["blockages"])
    unplaced = []
    for name, component in layout["components"].items():
        macro = macros[component["master"]]
        if component["place"] is None:
            unplaced.append(name)
            continue
        boxes[name] = box_of(component, macro, units)
        kind = macro["class"].split()[0]
        if kind not in CELL_CLASSES + OBSTACLE_CLASSES:
            raise InputError(f"{component['master']} of {name} has the unknown class {macro['class']}")
        if kind in OBSTACLE_CLASSES:
            x0, y0, x1, y1 = boxes[name]
            obstacles.append(boxes[name])
            if component["halo"]:
                left, bottom, right, top = component["halo"]
                obstacles.append((x0 - left, y0 - bottom, x1 + right, y1 + top))
    pin_net = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            if inst != "PIN":
                pin_net[(inst, pin)] = net
    return {"boxes": boxes, "obstacles": obstacles, "unplaced": unplaced, "pin_net": pin_net}


def direction(layout, macros, inst, pin):
    if inst == "PIN":
        port = layout["pins"].get(pin)
        # a port that drives its net is an input of the level
        return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port["direction"]) if port else None
    macro = macros[layout["components"][inst]["master"]]
    lef_pin = macro["pins"].get(pin)
    return lef_pin["direction"] if lef_pin else None


def drivers(layout, macros, net):
    return [(inst, pin) for inst, pin in layout["nets"].get(net, ())
            if direction(layout, macros, inst, pin) == "OUTPUT"]


# groups and their mix

def spare_groups(layout):
    groups = {}
    unparsed = []
    for name, component in layout["components"].items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in GROUP_MIX:
            unparsed.append(name)
            continue
        groups.setdefault(match.group(1), {})[name] = (match.group(2), component["master"])
    return groups, unparsed


def check_groups(groups, unparsed, spare_map):
    problems = [f"{name}: no spare_gNN_<kind>[_k] name" for name in unparsed]
    if spare_map is not None:
        for name in sorted(set(spare_map) - set(groups)):
            problems.append(f"{name} is in the map and not in the layout")
        for name in sorted(set(groups) - set(spare_map)):
            problems.append(f"{name} is in the layout and not in the map")
    expected = Counter({cell: count for cell, count in GROUP_MIX.values()})
    slvt = 0
    for group, cells in sorted(groups.items()):
        mix = Counter()
        for name, (kind, master) in sorted(cells.items()):
            base, flavor = cell_parts(master)
            mix[base] += 1
            if base != GROUP_MIX[kind][0]:
                problems.append(f"{name} is {master}, no {GROUP_MIX[kind][0]}")
            if flavor == "SL":
                slvt += 1
                problems.append(f"{name} is SLVT ({master})")
            elif flavor not in FLAVORS:
                problems.append(f"{name} is {master}, neither LVT nor RVT")
        if mix != expected:
            extra = ", ".join(f"{cell} {count:+d}" for cell, count in
                              sorted(((cell, mix[cell] - expected[cell]) for cell in set(mix) | set(expected)))
                              if count)
            problems.append(f"{group} has {sum(mix.values())} cells, against the mix: {extra}")
        if spare_map is not None and group in spare_map:
            listed = spare_map[group]["cells"]
            if sorted(listed) != sorted(cells):
                problems.append(f"{group}: the layout's cells differ from the map's "
                                f"({len(set(cells) - set(listed))} not listed, {len(set(listed) - set(cells))} absent)")
            ties = [cells.get(name, (None, None))[1] for name in listed[:2]]
            if [cell_parts(master)[0] if master else None for master in ties] != ["TIEHIx1", "TIELOx1"]:
                problems.append(f"{group}: the map's first two cells are not its tie-high and tie-low cells")
    if spare_map is None:
        return "FAIL", "groups: not checked against the map, which could not be read", problems
    cells = sum(len(group) for group in groups.values())
    summary = (f"groups: {len(groups)} in the layout and {len(spare_map)} in the map, {cells} cells, "
               f"mix of {GROUP_SIZE} per group, {slvt} SLVT")
    return ("FAIL" if problems else "PASS"), summary, problems


# ties and open outputs

def tie_nets_of(model, cells, problems):
    tie_nets = {}
    for name, (kind, master) in cells.items():
        pin = TIE_PINS.get(cell_parts(master)[0])
        if pin:
            net = model["pin_net"].get((name, pin))
            if net is None:
                problems.append((name, f"{name}/{pin} drives no net"))
            else:
                tie_nets[net] = name
    return tie_nets


def tie_problem(layout, macros, model, group, tie_nets, name, pin):
    """What keeps an input from its group's own tie cell, or None."""
    net = model["pin_net"].get((name, pin))
    if net is None:
        return f"{name}/{pin} is open"
    driving = drivers(layout, macros, net)
    if net not in tie_nets or len(driving) != 1:
        source = " ".join(f"{inst}/{pin}" for inst, pin in driving) or "nothing"
        return f"{name}/{pin} is on {net}, driven by {source}, not by a tie cell of {group}"
    return None


def load_problem(layout, model, name, pin):
    """The loads on an output that must be open, or None."""
    net = model["pin_net"].get((name, pin))
    if net is not None and len(layout["nets"][net]) > 1:
        loads = [f"{inst}/{load}" for inst, load in layout["nets"][net] if (inst, load) != (name, pin)]
        return f"{name}/{pin} drives net {net} ({len(loads)} pins: {' '.join(loads[:3])})"
    return None


def check_ties(layout, macros, model, groups, used=None):
    """With used (the patch's cells) these are left to check_patch, and
    every other spare off the rules is named first."""
    problems = []
    inputs = outputs = unused = 0
    for group, cells in sorted(groups.items()):
        tie_nets = tie_nets_of(model, cells, problems)
        for net, tie in sorted(tie_nets.items()):
            strangers = [f"{inst}/{pin}" for inst, pin in layout["nets"][net]
                         if inst not in cells]
            if strangers:
                problems.append((None, f"tie net {net} of {tie} reaches {len(strangers)} pins outside {group}: "
                                       f"{' '.join(strangers[:3])}"))
        for name, (kind, master) in sorted(cells.items()):
            if cell_parts(master)[0] in TIE_PINS or (used is not None and name in used):
                continue
            unused += 1
            for pin, lef_pin in sorted(macros[master]["pins"].items()):
                if lef_pin["use"] in ("POWER", "GROUND", "CLOCK"):
                    continue
                if lef_pin["direction"] == "INPUT":
                    inputs += 1
                    problem = tie_problem(layout, macros, model, group, tie_nets, name, pin)
                elif lef_pin["direction"] == "OUTPUT":
                    outputs += 1
                    problem = load_problem(layout, model, name, pin)
                else:
                    problem = f"{name}/{pin} has no input or output direction in the LEF"
                if problem:
                    problems.append((name, problem))
    if used is None:
        summary = f"ties: {inputs} spare inputs checked for their own group's tie cells and {outputs} outputs for loads"
        return ("FAIL" if problems else "PASS"), summary, [problem for _, problem in problems]
    strays = sorted({name for name, _ in problems if name})
    named = [f"{name} is off the 2.1 rules and not in the patch" for name in strays]
    summary = (f"ties: {inputs} inputs of the {unused} spares outside the patch checked for their own group's "
               f"tie cells and {outputs} outputs for loads, {len(strays)} off the rules")
    return ("FAIL" if problems else "PASS"), summary, named + [problem for _, problem in problems]


# patch of a metal-only ECO

# Inputs of each kind as the spare stage ties them. A pin that the patch
# leaves tied must keep this level, because the patch's logic counts on it.
SPARE_TIES = {"inv": "TIEHIx1", "buf": "TIELOx1", "nand2": "TIEHIx1", "nor2": "TIELOx1", "and2": "TIEHIx1",
              "or2": "TIELOx1", "aoi22": "TIEHIx1", "oai22": "TIELOx1", "xor2": "TIELOx1", "xnor2": "TIEHIx1",
              "dff": "TIELOx1"}
PATCH_PIN = re.compile(r"^([A-Za-z0-9]+)=(\S+)$")
PATCH_ROLE = re.compile(r"^[A-Za-z0-9_]+$")


def plain(name):
    """A DEF name without its escapes, as the patch writes it."""
    return re.sub(r"\\(.)", r"\1", name)


def read_patch(path):
    spares = {}
    cuts = {}
    roles = set()
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            if fields[0] == "spare" and len(fields) >= 4 and PATCH_ROLE.match(fields[2]):
                name, role = fields[1], fields[2]
                if name in spares or role in roles:
                    raise InputError(f"{where}: {name} or its role {role} again")
                pins = {}
                for field in fields[3:]:
                    match = PATCH_PIN.match(field)
                    if not match or match.group(1) in pins:
                        raise InputError(f"{where}: cannot read {field}")
                    pins[match.group(1)] = match.group(2)
                spares[name] = {"role": role, "pins": pins}
                roles.add(role)
            elif fields[0] == "cut" and len(fields) == 3 and "/" in fields[1].strip("/"):
                if fields[1] in cuts:
                    raise InputError(f"{where}: {fields[1]} cut again")
                cuts[fields[1]] = fields[2]
            else:
                raise InputError(f"{where}: cannot read: {line.strip()[:80]}")
    if not spares:
        raise InputError(f"{path}: no spare line")
    return spares, cuts


def check_used_pin(layout, macros, model, name, pin, lef_pin, wanted):
    net = model["pin_net"].get((name, pin))
    if net is None:
        return f"{name}/{pin} is open, the patch gives {wanted}"
    if plain(net) != wanted:
        return f"{name}/{pin} is on {plain(net)}, the patch gives {wanted}"
    driving = drivers(layout, macros, net)
    if lef_pin["direction"] == "OUTPUT":
        if driving != [(name, pin)]:
            others = " ".join(f"{inst}/{other}" for inst, other in driving if (inst, other) != (name, pin))
            return f"{name}/{pin}: {wanted} has other drivers ({others})"
        if len(layout["nets"][net]) < 2:
            return f"{name}/{pin} drives {wanted}, which has no load"
    elif lef_pin["direction"] == "INPUT":
        if len(driving) != 1:
            return f"{name}/{pin} is on {wanted}, which has {len(driving)} drivers"
    else:
        return f"{name}/{pin} has no input or output direction in the LEF"
    return None


def check_used_spare(layout, macros, model, group, cells, name, entry):
    problems = []
    kind, master = cells[name]
    if cell_parts(master)[0] in TIE_PINS:
        return [f"{name} is a tie cell, which the other spares of {group} still need"]
    tie_nets = tie_nets_of(model, cells, [])
    lef_pins = macros[master]["pins"]
    for pin in entry["pins"]:
        if pin not in lef_pins:
            problems.append(f"{name} ({master}) has no pin {pin}")
        elif lef_pins[pin]["use"] in ("POWER", "GROUND", "CLOCK"):
            problems.append(f"{name}/{pin} is a {lef_pins[pin]['use'].lower()} pin, which the patch may not move")
    for pin, lef_pin in sorted(lef_pins.items()):
        if lef_pin["use"] in ("POWER", "GROUND", "CLOCK"):
            continue
        if pin in entry["pins"]:
            problem = check_used_pin(layout, macros, model, name, pin, lef_pin, entry["pins"][pin])
        elif lef_pin["direction"] == "INPUT":
            problem = tie_problem(layout, macros, model, group, tie_nets, name, pin)
            if problem:
                problem += ", and the patch does not name the pin"
            else:
                tie = cell_parts(layout["components"][tie_nets[model["pin_net"][(name, pin)]]]["master"])[0]
                if tie != SPARE_TIES[kind]:
                    problem = (f"{name}/{pin} is on its group's {tie}, where 2.1 ties {kind} inputs "
                               f"to {SPARE_TIES[kind]}")
        elif lef_pin["direction"] == "OUTPUT":
            problem = load_problem(layout, model, name, pin)
            if problem:
                problem += ", and the patch does not name the pin"
        else:
            problem = f"{name}/{pin} has no input or output direction in the LEF"
        if problem:
            problems.append(problem)
    return problems


def check_cut(layout, macros, model, spare_cells, escaped, inst_pin, wanted):
    inst, pin = inst_pin.rsplit("/", 1)
    name = inst if inst in layout["components"] else escaped.get(inst)
    if name is None:
        return f"cut {inst_pin}: no such instance in the layout"
    if name in spare_cells:
        return f"cut {inst_pin}: a spare, which the patch changes with a spare line"
    master = layout["components"][name]["master"]
    lef_pin = macros[master]["pins"].get(pin)
    if lef_pin is None or lef_pin["direction"] != "INPUT":
        return f"cut {inst_pin}: {master} has no input {pin}"
    net = model["pin_net"].get((name, pin))
    if net is None or plain(net) != wanted:
        return f"cut {inst_pin} is on {plain(net) if net else 'no net'}, the patch gives {wanted}"
    if len(drivers(layout, macros, net)) != 1:
        return f"cut {inst_pin} is on {wanted}, which has {len(drivers(layout, macros, net))} drivers"
    return None


def check_patch(layout, macros, model, groups, spare_map, patch, patch_path):
    spares, cuts = patch
    problems = []
    if spare_map is None:
        problems.append("the map could not be read, so no patch cell is known as a spare")
    map_group = {cell: group for group, entry in (spare_map or {}).items() for cell in entry["cells"]}
    pins = 0
    used_groups = set()
    for name, entry in spares.items():
        group = map_group.get(name)
        if group is None:
            problems.append(f"{name} ({entry['role']}) is no spare of the map")
        elif name not in groups.get(group, {}):
            problems.append(f"{name} ({entry['role']}) is in the map and not in the layout")
        else:
            used_groups.add(group)
            pins += len(entry["pins"])
            problems += check_used_spare(layout, macros, model, group, groups[group], name, entry)
    spare_cells = {name for cells in groups.values() for name in cells}
    escaped = {plain(name): name for name in layout["components"] if "\\" in name}
    for inst_pin, wanted in cuts.items():
        problem = check_cut(layout, macros, model, spare_cells, escaped, inst_pin, wanted)
        if problem:
            problems.append(problem)
    summary = (f"patch: {len(spares)} spares of {patch_path} in {len(used_groups)} groups, {pins} named pins "
               f"and {len(cuts)} cut pins checked against the patch's nets")
    return ("FAIL" if problems else "PASS"), summary, problems


def logic_cells(entry):
    return [cell for cell in entry["cells"] if not re.search(r"_tie(hi|lo)$", cell)]


def usage(spare_map, spares):
    """Lines of spares used per domain and per group, of the logic cells (the tie cells left out)."""
    counts = {}
    for group, entry in spare_map.items():
        cells = logic_cells(entry)
        counts[group] = (sum(cell in spares for cell in cells), len(cells))
    flops = sum("_dff_" in name for name in spares)
    domains = []
    for domain in DOMAINS:
        mine = [counts[group] for group in spare_map if spare_map[group]["clock"] == domain]
        domains.append(f"{domain} {sum(used for used, _ in mine)} of {sum(total for _, total in mine)}")
    domains = ", ".join(domains)
    lines = [f"spares used: {sum(used for used, _ in counts.values())} of {sum(total for _, total in counts.values())} "
             f"logic cells ({flops} flops), {domains}"]
    lines += [f"    {group} {spare_map[group]['clock']} {used}/{total}" for group, (used, total) in counts.items()]
    return lines


def write_map(path, map_path, spare_map, spares, level, patch_path):
    roles = {name: entry["role"] for name, entry in spares.items()}
    base = None
    body = []
    with open(map_path) as source:
        for line in source:
            match = MAP_SUMMARY.match(line.strip())
            if match:
                base = match.group(1)
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                cells = [f"{cell}={roles[cell]}" if cell in roles else cell for cell in fields[4].split(",")]
                body.append(" ".join(fields[:4] + [",".join(cells)]))
    groups = list(spare_map.items())
    used = sum(len(roles.keys() & set(logic_cells(entry))) for _, entry in groups)
    total = sum(len(logic_cells(entry)) for _, entry in groups)
    lines = [f"# Spare map of {level}: {len(groups)} groups, "
             f"{sum(entry['clock'] == 'core_clk' for _, entry in groups)} on core_clk and "
             f"{sum(entry['clock'] == 'ring_clk' for _, entry in groups)} on ring_clk, "
             f"{sum(len(entry['cells']) for _, entry in groups)} cells.",
             f"# Generated by scripts/check_spares.py --write-map from the spare map of {base} and the gate-level "
             f"patch {patch_path}, once the layout has passed the check; do not edit.",
             f"# Groups and cells are those of {base}. A cell that the patch uses is written CELL=ROLE, with its role "
             f"in the patch.",
             f"# The patch uses {used} of the {total} logic cells (tie cells not counted) and leaves {total - used}.",
             "# group clock used left"]
    for group, entry in groups:
        cells = logic_cells(entry)
        count = sum(cell in roles for cell in cells)
        lines.append(f"#   {group} {entry['clock']} {count} {len(cells) - count}")
    lines.append("# group x_um y_um clock cells (instance names; the first two are the group's tie-high and "
                 "tie-low cells)")
    with open(path, "w") as target:
        target.write("\n".join(lines + body) + "\n")


# clocks and chains

def clock_root(layout, macros, model, net):
    """Port that a clock net traces back to, through buffers, inverters and clock gates, and the cells passed."""
    passed = 0
    seen = set()
    while True:
        if net in seen or passed > 64:
            return None, passed, f"{net} loops"
        seen.add(net)
        ports = [pin for inst, pin in layout["nets"].get(net, ()) if inst == "PIN"
                 and (layout["pins"].get(pin) or {}).get("direction") == "INPUT"]
        if ports:
            return ports[0], passed, None
        driving = drivers(layout, macros, net)
        if len(driving) != 1:
            return None, passed, f"{net} has {len(driving)} drivers and no input port"
        inst = driving[0][0]
        master = layout["components"][inst]["master"]
        base = cell_parts(master)[0]
        if base.startswith("ICG"):
            through = "CLK"
        elif re.match(r"(BUF|INV|CKINV|HB)", base):
            ins = [pin for pin, lef_pin in macros[master]["pins"].items()
                   if lef_pin["direction"] == "INPUT" and lef_pin["use"] in ("SIGNAL", "CLOCK")]
            if len(ins) != 1:
                return None, passed, f"{inst} ({master}) has {len(ins)} inputs"
            through = ins[0]
        else:
            return None, passed, f"{net} is driven by {inst} ({master}), no buffer, inverter or clock gate"
        net = model["pin_net"].get((inst, through))
        passed += 1
        if net is None:
            return None, passed, f"{inst}/{through} is open"


def check_clocks(layout, macros, model, groups, spare_map, chains, chains_note):
    problems = []
    flops = 0
    deepest = 0
    spare_flops = set()
    spare_cells = {name for cells in groups.values() for name in cells}
    for group, cells in sorted(groups.items()):
        domain = spare_map[group]["clock"] if spare_map and group in spare_map else None
        for name, (kind, master) in sorted(cells.items()):
            if kind != "dff":
                continue
            flops += 1
            spare_flops.add(name)
            pins = macros[master]["pins"]
            scan = [pin for pin in SCAN_PINS if pin in pins]
            if scan:
                problems.append(f"{name} ({master}) has scan pins {' '.join(scan)}")
            clocks = [pin for pin, lef_pin in pins.items() if lef_pin["use"] == "CLOCK"]
            if len(clocks) != 1:
                problems.append(f"{name} ({master}) has {len(clocks)} clock pins")
                continue
            net = model["pin_net"].get((name, clocks[0]))
            if net is None:
                problems.append(f"{name}/{clocks[0]} is open")
                continue
            root, passed, failure = clock_root(layout, macros, model, net)
            deepest = max(deepest, passed)
            if failure:
                problems.append(f"{name}/{clocks[0]}: {failure}")
            elif domain is None:
                problems.append(f"{name}: {group} has no clock in the map, its flop is on {root}")
            elif root != domain:
                problems.append(f"{name}/{clocks[0]} is on {root}, the map gives {domain} for {group}")
    if spare_map is not None:
        for domain in DOMAINS:
            if not any(group["clock"] == domain for group in spare_map.values()):
                problems.append(f"no group of {domain} in the map")
    if spare_map is None:
        problems.insert(0, "the map could not be read, so no clock is known")
    listed = set()
    if chains is not None:
        listed = {flop for chain in chains for flop in chain["flops"]}
        for name in sorted(spare_cells & listed):
            problems.append(f"{name} is on a scan chain")
    for name in sorted(spare_flops & layout["scan_names"]):
        problems.append(f"{name} is in the DEF's SCANCHAINS")
    if chains is None and chains_note:
        problems.append(chains_note)
    if chains is not None:
        chain_text = f"{len(chains)} chains of {len(listed)} flops read"
    else:
        chain_text = "the chain file could not be read" if chains_note else "no chain file at this stage"
    summary = (f"clocks: {flops} spare flops traced to their groups' clock ports through up to {deepest} "
               f"clock-tree cells, scan pins and chains looked for, {chain_text}")
    return ("FAIL" if problems else "PASS"), summary, problems


# distance

# corners step this far (DBU) off each obstacle, so that a path may run along
# an edge but never through two obstacles that touch.
CORNER_OFFSET = 0.5


def blocked(ax, ay, bx, by, obstacles):
    low_x, high_x = (ax, bx) if ax < bx else (bx, ax)
    low_y, high_y = (ay, by) if ay < by else (by, ay)
    dx = bx - ax
    dy = by - ay
    for x0, y0, x1, y1 in obstacles:
        if high_x < x0 or low_x > x1 or high_y < y0 or low_y > y1:
            continue
        start, end = 0.0, 1.0
        if dx:
            u, v = (x0 - ax) / dx, (x1 - ax) / dx
            if u > v:
                u, v = v, u
            start, end = max(start, u), min(end, v)
        if dy:
            u, v = (y0 - ay) / dy, (y1 - ay) / dy
            if u > v:
                u, v = v, u
            start, end = max(start, u), min(end, v)
        if start <= end:
            return True
    return False


def inside(x, y, obstacles):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in obstacles)


class Paths:
    """Shortest paths round the obstacles from every point to the nearest group centre."""

    def __init__(self, die, obstacles, centres):
        self.die = die
        self.obstacles = obstacles
        self.centres = centres
        self.group_points = list(centres.items())
        self.corners = sorted({corner for box in obstacles for corner in self.offset_corners(box)
                               if self.free(*corner)})

        # nearest group from every corner
        self.reach = [(math.inf, None)] * len(self.corners)
        for group, (gx, gy) in self.group_points:
            for index, (x, y) in enumerate(self.corners):
                length = math.hypot(x - gx, y - gy)
                if length < self.reach[index][0] and not blocked(gx, gy, x, y, obstacles):
                    self.reach[index] = (length, group)
        queue = [(length, index, group) for index, (length, group) in enumerate(self.reach) if group]
        heapq.heapify(queue)
        done = [False] * len(self.corners)
        while queue:
            length, index, group = heapq.heappop(queue)
            if done[index]:
                continue
            done[index] = True
            x, y = self.corners[index]
            for other, (ox, oy) in enumerate(self.corners):
                if done[other]:
                    continue
                step = length + math.hypot(ox - x, oy - y)
                if step < self.reach[other][0] and not blocked(x, y, ox, oy, obstacles):
                    self.reach[other] = (step, group)
                    heapq.heappush(queue, (step, other, group))

    @staticmethod
    def offset_corners(box):
        x0, y0, x1, y1 = box
        return ((x0 - CORNER_OFFSET, y0 - CORNER_OFFSET), (x1 + CORNER_OFFSET, y0 - CORNER_OFFSET),
                (x0 - CORNER_OFFSET, y1 + CORNER_OFFSET), (x1 + CORNER_OFFSET, y1 + CORNER_OFFSET))

    def free(self, x, y):
        return self.die[0] < x < self.die[2] and self.die[1] < y < self.die[3] and not inside(x, y, self.obstacles)

    def exit(self, x, y):
        """Nearest free point to a point in an obstacle: each of its coordinates is the point's or an edge's."""
        xs = {x} | {edge for x0, _, x1, _ in self.obstacles for edge in (x0 - CORNER_OFFSET, x1 + CORNER_OFFSET)}
        ys = {y} | {edge for _, y0, _, y1 in self.obstacles for edge in (y0 - CORNER_OFFSET, y1 + CORNER_OFFSET)}
        points = sorted((math.hypot(px - x, py - y), px, py) for px in xs for py in ys)
        for length, px, py in points:
            if self.free(px, py):
                return px, py
        return None

    def nearest(self, x, y):
        """Length of the shortest path from a free point to the nearest group centre, and that group."""
        group, (gx, gy) = min(self.group_points, key=lambda item: math.hypot(item[1][0] - x, item[1][1] - y))
        if not blocked(x, y, gx, gy, self.obstacles):
            return math.hypot(gx - x, gy - y), group
        # every path leaves the point straight for a group or a corner, so the
        # first of these in order of length that the point sees is the
        # shortest path.
        candidates = [(math.hypot(gx - x, gy - y), group, (gx, gy)) for group, (gx, gy) in self.group_points]
        candidates += [(math.hypot(cx - x, cy - y) + length, group, (cx, cy))
                       for (cx, cy), (length, group) in zip(self.corners, self.reach) if group]
        candidates.sort(key=lambda item: item[0])
        for length, group, (tx, ty) in candidates:
            if not blocked(x, y, tx, ty, self.obstacles):
                return length, group
        return None, None


def where(x, y, start, units):
    text = f"({x / units:.3f}, {y / units:.3f})"
    if start != (x, y):
        text += f" over a macro or halo, measured from ({start[0] / units:.3f}, {start[1] / units:.3f})"
    return text


def check_distance(layout, macros, model, groups, radius_um, global_placement):
    units = layout["units"]
    radius = radius_um * units
    die = layout["die"]
    obstacles = [(max(x0, die[0]), max(y0, die[1]), min(x1, die[2]), min(y1, die[3]))
                 for x0, y0, x1, y1 in model["obstacles"]]
    obstacles = [box for box in obstacles if box[0] < box[2] and box[1] < box[3]]
    problems = []

    centres = {}
    for group, cells in sorted(groups.items()):
        placed = [model["boxes"][name] for name in cells if name in model["boxes"]]
        if len(placed) != len(cells):
            problems.append(f"{group}: {len(cells) - len(placed)} cells unplaced")
        if not placed:
            continue
        x = (min(box[0] for box in placed) + max(box[2] for box in placed)) / 2
        y = (min(box[1] for box in placed) + max(box[3] for box in placed)) / 2
        if inside(x, y, obstacles):
            problems.append(f"{group}: its centre ({x / units:.3f}, {y / units:.3f}) is in a macro or halo")
            continue
        centres[group] = (x, y)
    if not centres:
        problems.append("no group to measure from")
        return "FAIL", "distance: not measured", problems
    paths = Paths(die, obstacles, centres)

    checked = 0
    moved = []
    worst = None
    over = []
    for name, component in sorted(layout["components"].items()):
        if macros[component["master"]]["class"].split()[0] != "CORE" or component["master"].startswith(PHYSICAL_ONLY):
            continue
        if name not in model["boxes"]:
            problems.append(f"{name} is unplaced")
            continue
        x0, y0, x1, y1 = model["boxes"][name]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        checked += 1
        start = (x, y)
        if inside(x, y, obstacles):
            # global placement leaves some cells over macros and halos, and
            # legalization moves each to the nearest free sites, so such a
            # cell is measured from the nearest free point.
            if not global_placement:
                problems.append(f"{name} at ({x / units:.3f}, {y / units:.3f}) is in a macro or halo")
                continue
            start = paths.exit(x, y)
            if start is None:
                problems.append(f"{name} at ({x / units:.3f}, {y / units:.3f}) is in a macro or halo with no way out")
                continue
            moved.append(math.hypot(start[0] - x, start[1] - y))
        length, group = paths.nearest(*start)
        if group is None:
            problems.append(f"{name} at ({x / units:.3f}, {y / units:.3f}) has no path to a group")
            continue
        straight = math.hypot(centres[group][0] - start[0], centres[group][1] - start[1])
        entry = (length, name, group, straight, x, y, start)
        if worst is None or length > worst[0]:
            worst = entry
        if length > radius:
            over.append(entry)
    for length, name, group, straight, x, y, start in sorted(over, reverse=True):
        problems.append(f"{name} at {where(x, y, start, units)}: {group} {straight / units:.3f} um "
                        f"straight, {length / units:.3f} um round the obstacles")
    if worst is None:
        problems.append("no standard cell measured")
        return "FAIL", "distance: not measured", problems
    length, name, group, straight, x, y, start = worst
    moved_text = f" ({len(moved)} over a macro or halo, up to {max(moved) / units:.3f} um)" if moved else ""
    summary = (f"distance: {checked} cells{moved_text}, {len(over)} beyond {radius_um:g} um "
               f"round {len(obstacles)} obstacles from {len(centres)} groups; worst {name} at "
               f"{where(x, y, start, units)} to {group}, {straight / units:.3f} um straight, "
               f"{length / units:.3f} um path")
    return ("FAIL" if problems else "PASS"), summary, problems


def report(status, summary, problems):
    print(f"{status} {summary}")
    for problem in problems[:REPORTED]:
        print(f"    {problem}")
    if len(problems) > REPORTED:
        print(f"    and {len(problems) - REPORTED} more")
    return status == "PASS"


def main():
    parser = argparse.ArgumentParser(description="Checks the spare cells of a level against the plan of release 2.1.")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's DEF")
    parser.add_argument("--lef", nargs="+", action="extend", required=True, help="cell, macro and block LEFs")
    parser.add_argument("--map", dest="map_file", required=True, help="the level's spare map")
    parser.add_argument("--radius", type=float, required=True, help="the distance rule in um")
    parser.add_argument("--chains", help="the level's scan_chains.txt")
    parser.add_argument("--global", dest="global_placement", action="store_true",
                        help="the DEF is a global placement: cells over macros and halos are "
                             "measured from the nearest free point")
    parser.add_argument("--patch", help="gate-level patch of a metal-only ECO that uses these spares")
    parser.add_argument("--write-map", help="with --patch: the map with the patch's cells marked, "
                                            "written only when the check passes")
    parser.add_argument("--level", help="with --write-map: the level that the written map names")
    options = parser.parse_args()
    if options.write_map and not (options.patch and options.level):
        parser.error("--write-map needs --patch and --level")

    items = ("groups", "ties") + (("patch",) if options.patch else ()) + ("clocks", "distance")
    try:
        macros = {}
        for path in options.lef:
            read_lef(path, macros)
        layout = read_def(options.def_file)
        model = build(layout, macros)
    except (OSError, InputError, UnicodeDecodeError) as error:
        print(f"FAIL input: {error}")
        for item in items:
            print(f"FAIL {item}: not checked, the layout could not be read")
        return 1

    spare_map = chains = None
    passed = True
    try:
        spare_map = read_map(options.map_file)
    except (OSError, InputError) as error:
        passed = report("FAIL", f"map: {error}", [])
    chains_note = None
    if options.chains:
        try:
            chains = read_chains(options.chains)
        except (OSError, InputError) as error:
            chains_note = f"the chain file could not be read: {error}"
    patch = patch_note = None
    if options.patch:
        try:
            patch = read_patch(options.patch)
        except (OSError, InputError) as error:
            patch_note = f"patch: {error}"
    used = set(patch[0]) if patch else set()

    print(f"{layout['design']}: {len(layout['components'])} components, {len(layout['nets'])} nets, "
          f"{len(model['obstacles'])} macros, blocks and hard blockages")
    if model["unplaced"]:
        passed = report("FAIL", f"placement: {len(model['unplaced'])} components unplaced",
                        model["unplaced"]) and passed
    groups, unparsed = spare_groups(layout)
    passed = report(*check_groups(groups, unparsed, spare_map)) and passed
    passed = report(*check_ties(layout, macros, model, groups, used if options.patch else None)) and passed
    if patch:
        passed = report(*check_patch(layout, macros, model, groups, spare_map, patch, options.patch)) and passed
    elif options.patch:
        passed = report("FAIL", patch_note, []) and passed
    passed = report(*check_clocks(layout, macros, model, groups, spare_map, chains, chains_note)) and passed
    passed = report(*check_distance(layout, macros, model, groups, options.radius, options.global_placement)) and passed
    if patch and spare_map:
        print("\n".join(usage(spare_map, used)))

    if options.write_map:
        if passed:
            write_map(options.write_map, options.map_file, spare_map, patch[0], options.level, options.patch)
            print(f"map written: {options.write_map}")
        else:
            # a map from an earlier, passing run would no longer hold
            if os.path.exists(options.write_map):
                os.remove(options.write_map)
            print(f"map not written: the check failed ({options.write_map})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
