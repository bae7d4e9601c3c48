#!/usr/bin/env python3
"""Put the PINS of a DEF in the order of a list of port names.

A database read from a DEF takes its ports in the DEF's order, and the
abstract lists them in that order. The 2.2 slice is read back from a DEF,
so its ports are put in the order of the 2.1 database, which keeps the
abstract equal to 2.1's.
"""
import sys


def main():
    order_path, source, target = sys.argv[1:4]
    order = [line.strip() for line in open(order_path) if line.strip()]
    lines = open(source, encoding='latin-1').read().split('\n')
    start = next(i for i, line in enumerate(lines) if line.startswith('PINS '))
    end = next(i for i, line in enumerate(lines) if line.startswith('END PINS'))
    statements = {}
    current = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith('- '):
            current = line.split()[1]
            if current in statements:
                sys.exit(f'FAIL port {current} twice in {source}')
            statements[current] = []
        if current is None:
            sys.exit(f'FAIL line before the first port in PINS of {source}: {line}')
        statements[current].append(line)
    if sorted(statements) != sorted(order):
        missing = sorted(set(order) - set(statements))
        extra = sorted(set(statements) - set(order))
        sys.exit(f'FAIL the ports of {source} differ from the list: missing {missing[:5]}, extra {extra[:5]}')
    body = [line for name in order for line in statements[name]]
    with open(target, 'w', encoding='latin-1', newline='') as out:
        out.write('\n'.join(lines[:start + 1] + body + lines[end:]))
    moved = sum(1 for a, b in zip(order, statements) if a != b)
    print(f'pins: {len(order)} ports in the order of {order_path}, {moved} in another place before')


if __name__ == '__main__':
    main()
