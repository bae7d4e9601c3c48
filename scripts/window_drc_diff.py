#!/usr/bin/env python3
"""The kit's KLayout DRC deck on the changed windows of a metal-only ECO,
before and after.

Each window from mask_compare.py's table is clipped, with a margin, out of
the layout before the change and out of the layout after it, and the
platform's deck runs on both clips. A window counts the markers that meet
it grown by 1 um, so that the margin's outer part, where the clip cuts
shapes, is left out. A window fails when any rule has more
markers there after the change than before; the deck's stock markers
(those that stock blocks break too) then count as well, since they are
compared and not judged.

usage: window_drc_diff.py TABLE BEFORE.gds AFTER.gds --deck asap7.lydrc --out DIR [--windows 42 ...] [--jobs N]
"""
import argparse
import collections
import concurrent.futures
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

MARGIN_UM = 2.0
KEPT_UM = 1.0


def read_table(path):
    windows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")
    header = None
    for line in lines:
        if line.startswith('#') or not line.strip():
            continue
        fields = line.split('\t')
        if header is None:
            header = fields
            continue
        row = dict(zip(header, fields))
        try:
            windows[int(row['index'])] = tuple(float(row[key]) for key in ('left', 'bottom', 'right', 'top'))
        except (KeyError, ValueError):
            sys.exit(f"FAIL line of {path} not understood: {line}")
    if not windows:
        sys.exit(f"FAIL no window in {path}")
    return windows


def clip(layout_path, box, target):
    layout = db.Layout()
    layout.read(layout_path)
    top = layout.top_cell()
    region = db.DBox(*box).to_itype(layout.dbu)
    clipped = layout.clip(top.cell_index(), region)
    options = db.SaveLayoutOptions()
    options.select_cell(clipped)
    layout.write(target, options)
    return layout.cell(clipped).name


def markers(report, box):
    """Markers per category whose box meets the kept area."""
    counts = collections.Counter()
    try:
        tree = ElementTree.parse(report)
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"FAIL cannot read {report}: {error}")
    left, bottom, right, top = box
    for item in tree.getroot().iter('item'):
        category = (item.findtext('category') or '').strip("'")
        values = item.find('values')
        if values is None:
            continue
        xs, ys = [], []
        for value in values.iter('value'):
            text = value.text or ''
            for pair in text.replace('(', ' ').replace(')', ' ').replace(';', ' ').split():
                if ',' in pair:
                    x, _, y = pair.partition(',')
                    try:
                        xs.append(float(x))
                        ys.append(float(y))
                    except ValueError:
                        pass
        if not xs:
            sys.exit(f"FAIL a marker of {category} in {report} has no position")
        if max(xs) < left or min(xs) > right or max(ys) < bottom or min(ys) > top:
            continue
        counts[category] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('table')
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--deck', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--windows', type=int, nargs='*')
    parser.add_argument('--klayout', default='klayout')
    parser.add_argument('--jobs', type=int, default=1)
    args = parser.parse_args()

    windows = read_table(args.table)
    chosen = args.windows or sorted(windows)
    missing = [index for index in chosen if index not in windows]
    if missing:
        sys.exit(f"FAIL windows {missing} are not in {args.table}")
    os.makedirs(args.out, exist_ok=True)

    def check(index):
        left, bottom, right, top = windows[index]
        clip_box = (left - MARGIN_UM, bottom - MARGIN_UM, right + MARGIN_UM, top + MARGIN_UM)
        kept = (left - KEPT_UM, bottom - KEPT_UM, right + KEPT_UM, top + KEPT_UM)
        counts = {}
        for name, path in (('before', args.before), ('after', args.after)):
            gds = os.path.abspath(os.path.join(args.out, f'window{index}_{name}.gds'))
            report = os.path.abspath(os.path.join(args.out, f'window{index}_{name}.lyrdb'))
            log = os.path.join(args.out, f'window{index}_{name}.log')
            if os.path.exists(report):
                os.remove(report)
            clip(path, clip_box, gds)
            with open(log, 'w') as output:
                status = subprocess.call([args.klayout, '-b', '-r', args.deck, '-rd', f'in_gds={gds}',
                                          '-rd', f'report_file={report}'], stdout=output, stderr=subprocess.STDOUT)
            if status != 0 or not os.path.exists(report):
                return index, f'FAIL the deck stopped on window {index} {name}, see {log}', True
            counts[name] = markers(report, kept)
        worse = {rule: (counts['before'][rule], counts['after'][rule])
                 for rule in set(counts['before']) | set(counts['after'])
                 if counts['after'][rule] > counts['before'][rule]}
        total = (sum(counts['before'].values()), sum(counts['after'].values()))
        place = f'({left:.3f} {bottom:.3f} {right:.3f} {top:.3f})'
        if worse:
            detail = ', '.join(f'{rule} {before} -> {after}' for rule, (before, after) in sorted(worse.items()))
            return index, f'FAIL window {index} {place}: {detail}', True
        return index, f'window {index} {place}: {total[0]} markers before, {total[1]} after, no rule worse', False

    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for index, line, bad in sorted(pool.map(check, chosen)):
            print(line)
            sys.stdout.flush()
            if bad:
                failed.append(index)
    if failed:
        print(f'FAIL {len(failed)} of {len(chosen)} windows have more markers after the change: {failed}')
        sys.exit(1)
    print(f'PASS {len(chosen)} windows, no rule with more markers after the change')


if __name__ == '__main__':
    main()
