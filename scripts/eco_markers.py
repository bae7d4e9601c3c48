#!/usr/bin/env python3
"""Router markers of the scratch layout that touch a routed branch.

The scratch layout holds every 2.1 wire as special wiring, so its report
also lists markers between held shapes alone. A marker counts when its box,
grown by a margin, meets a shape of the branches that the router drew (the
regular wiring of the branch nets). A branch net carries only its new pins
and its join pin there, so a short between the net and another of its own
pins, and the minimum area of a shape on such a pin, are left out: in the
layout that pin is on the net. Every other marker that counts fails, and
the join pin of each joined net that it names is printed for the next
attempt to avoid.
"""
import argparse
import re
import sys

POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)')


def branch_shapes(def_path, nets):
    """Boxes (layer, x0, y0, x1, y1) in DEF units of the branch nets' regular wiring."""
    text = open(def_path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    start = text.index('\nNETS ')
    end = text.index('\nEND NETS', start)
    shapes = []
    found = set()
    for statement in text[start:end].split(';'):
        fields = statement.split()
        if len(fields) < 2 or fields[0] != '-' or fields[1] not in nets:
            continue
        found.add(fields[1])
        body = statement.split('+ ROUTED', 1)
        if len(body) < 2:
            continue
        for item in re.split(r'\bNEW\b', body[1]):
            words = item.split()
            if not words:
                continue
            layer = words[0]
            points = []
            last = None
            for x, y in POINT.findall(item):
                x = last[0] if x == '*' else int(x)
                y = last[1] if y == '*' else int(y)
                last = (x, y)
                points.append(last)
            if not points:
                continue
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            box = [min(xs), min(ys), max(xs), max(ys)]
            layers = [layer]
            tail = item.split(')')[-1].split()
            if tail and not tail[0].startswith('RECT'):
                # a via: its cut and the metal above
                number = int(re.sub(r'\D', '', layer) or 0)
                layers += ['V%d' % number, 'M%d' % (number + 1)]
            rect = re.search(r'RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)', item)
            if rect:
                dx0, dy0, dx1, dy1 = map(int, rect.groups())
                box = [points[0][0] + dx0, points[0][1] + dy0, points[0][0] + dx1, points[0][1] + dy1]
            for name in layers:
                shapes.append((name, *box))
    return shapes, found, units


def net_pins(def_path):
    """Pins of every net, as comp/pin, from a DEF with the full connectivity."""
    text = open(def_path).read()
    start = text.index('\nNETS ')
    end = text.index('\nEND NETS', start)
    pins = {}
    for statement in text[start:end].split(';'):
        head = statement.split('+')[0].split()
        if len(head) < 2 or head[0] != '-':
            continue
        pins[head[1]] = {f'{c}/{p}' for c, p in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', statement.split('+')[0])}
    return pins


def sources(marker):
    nets, iterms, other = set(), set(), set()
    for token in marker.get('srcs', '').split():
        kind, _, name = token.partition(':')
        if kind == 'net':
            nets.add(name)
        elif kind == 'iterm':
            iterms.add(name)
        else:
            other.add(token)
    return nets, iterms, other


def markers(report):
    result = []
    current = None
    for line in open(report):
        line = line.strip()
        if line.startswith('violation type:'):
            current = {'type': line.split(':', 1)[1].strip()}
        elif line.startswith('srcs:') and current is not None:
            current['srcs'] = line.split(':', 1)[1].strip()
        elif line.startswith('bbox') and current is not None:
            match = re.search(r'\(([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(([-\d.]+),\s*([-\d.]+)\)\s*on Layer (\S+)', line)
            if not match:
                sys.exit('FAIL marker line not understood: ' + line)
            x0, y0, x1, y1 = map(float, match.groups()[:4])
            current['box'] = (x0, y0, x1, y1)
            current['layer'] = match.group(5)
            result.append(current)
            current = None
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--route', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--held', required=True, help='DEF with every net and all its pins')
    parser.add_argument('--joins', required=True, help='branch nets with their candidate join pins')
    parser.add_argument('--margin', type=float, default=0.1, help='um')
    args = parser.parse_args()

    nets = {line.split()[0] for line in open(args.route) if line.strip()}
    shapes, found, units = branch_shapes(args.def_path, nets)
    missing = nets - found
    if missing:
        sys.exit('FAIL branch nets not in %s: %s' % (args.def_path, ' '.join(sorted(missing))))
    if not shapes:
        sys.exit('FAIL no branch wiring in ' + args.def_path)

    margin = args.margin * units
    counted = []
    all_markers = markers(args.report)
    for marker in all_markers:
        x0, y0, x1, y1 = (value * units for value in marker['box'])
        for layer, sx0, sy0, sx1, sy1 in shapes:
            if layer != marker['layer']:
                continue
            if sx0 - margin <= x1 and x0 <= sx1 + margin and sy0 - margin <= y1 and y0 <= sy1 + margin:
                counted.append(marker)
                break
    pins = net_pins(args.held)
    own = []
    for marker in counted:
        found, iterms, other = sources(marker)
        if len(found) == 1 and not other and iterms and iterms <= pins.get(next(iter(found)), set()):
            own.append(marker)
    def overlaps(a, b):
        return a['layer'] == b['layer'] and a['box'][0] <= b['box'][2] and b['box'][0] <= a['box'][2] \
            and a['box'][1] <= b['box'][3] and b['box'][1] <= a['box'][3]
    for marker in counted:
        found, iterms, other = sources(marker)
        if marker['type'] == 'Min Area' and len(found) == 1 and not iterms and not other \
                and any(overlaps(marker, short) and sources(short)[0] == found for short in own):
            own.append(marker)
    real = [marker for marker in counted if marker not in own]

    joined = {}
    for line in open(args.joins):
        fields = line.split()
        if '--' in fields:
            joined[fields[0]] = True
    route = {line.split()[0]: line.split()[1:] for line in open(args.route) if line.strip()}

    print('markers: %d in the scratch layout, %d touch the %d branch shapes of %d nets, '
          '%d of them between a net and its own pins'
          % (len(all_markers), len(counted), len(shapes), len(nets), len(own)))
    avoid = set()
    for marker in real:
        print('FAIL %s on %s at %s: %s' % (marker['type'], marker['layer'],
                                           ' '.join('%.3f' % v for v in marker['box']), marker.get('srcs', '')))
        for net in sources(marker)[0]:
            if net in joined and net in route:
                avoid.add(route[net][-1])
    for pin in sorted(avoid):
        print('AVOID ' + pin)
    sys.exit(1 if real else 0)


if __name__ == '__main__':
    main()
