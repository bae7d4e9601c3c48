#!/usr/bin/env python3
"""Pick the join pin of each branch net: the first candidate not on the avoid list."""
import sys


def main():
    joins, avoid_file, out = sys.argv[1:4]
    try:
        avoid = set(open(avoid_file).read().split())
    except FileNotFoundError:
        avoid = set()
    lines = []
    for line in open(joins):
        fields = line.split()
        if not fields:
            continue
        if '--' not in fields:
            lines.append(' '.join(fields))
            continue
        cut = fields.index('--')
        net, added, candidates = fields[0], fields[1:cut], fields[cut + 1:]
        bad = [pin for pin in added if pin in avoid]
        if bad:
            sys.exit(f'FAIL {net}: the router finds no access to the new pin {bad[0]}')
        usable = [pin for pin in candidates if pin not in avoid]
        if not usable:
            sys.exit(f'FAIL {net}: no candidate join pin is left')
        if usable[0] != candidates[0]:
            print(f'join: {net} at {usable[0]}, since the router finds no access to {" ".join(c for c in candidates if c in avoid)}')
        lines.append(' '.join([net] + added + [usable[0]]))
    with open(out, 'w') as file:
        file.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
