#!/usr/bin/env python3
"""Where the detailed router's faults stand in a placed block.

Reads the router's fault report (detailed_route -output_drc) and the block's
DEF, and prints the faults by rule and layer, the M1 and M2 faults by the
master of the cell under them (faults per instance), the M3 and M4 faults by
distance to the nearest M5 strap, and a grid of cell area, pin density and
faults. A line of the report that it cannot read stops it.

    fault_map.py REPORT DEF [--strap-pitch 5.4 --strap-offset 1.5]
"""
import argparse
import bisect
import collections
import glob
import os
import re
import sys

ROW = 0.27
SITE = 0.054


def read_report(path):
    faults, rule = [], None
    bbox = re.compile(r'\s*bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)\s*\) on Layer (\S+)\s*$')
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.lstrip().startswith('srcs:'):
            continue
        match = re.match(r'violation type: (.+?)\s*$', line)
        if match:
            rule = match.group(1)
            continue
        match = bbox.match(line)
        if not match or rule is None:
            sys.exit(f'{path}:{number}: unread line: {line.rstrip()}')
        x1, y1, x2, y2 = map(float, match.groups()[:4])
        faults.append((rule, match.group(5), (x1 + x2) / 2, (y1 + y2) / 2))
    if not faults:
        sys.exit(f'{path}: no fault read')
    return faults


def read_masters():
    widths, pins = {}, collections.Counter()
    platform = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7/lef')
    files = glob.glob(os.path.join(platform, 'asap7sc7p5t*.lef'))
    if not files:
        sys.exit(f'no cell LEF under {platform}')
    for path in files:
        master = None
        for line in open(path):
            match = re.match(r'MACRO (\S+)', line)
            if match:
                master = match.group(1)
                continue
            match = re.match(r'\s*SIZE ([\d.]+) BY', line)
            if match and master:
                widths[master] = float(match.group(1))
            match = re.match(r'\s*PIN (\S+)', line)
            if match and master and match.group(1) not in ('VDD', 'VSS'):
                pins[master] += 1
    return widths, pins


def read_def(path):
    cells, die, inside = [], None, False
    for line in open(path):
        if line.startswith('DIEAREA'):
            numbers = list(map(int, re.findall(r'-?\d+', line)))
            die = (numbers[2] / 1000, numbers[3] / 1000)
        if line.startswith('COMPONENTS'):
            inside = True
            continue
        if line.startswith('END COMPONENTS'):
            break
        if inside:
            match = re.search(r'- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', line)
            if match and 'FILLER' not in match.group(2):
                cells.append((match.group(2), int(match.group(3)) / 1000, int(match.group(4)) / 1000))
    if die is None or not cells:
        sys.exit(f'{path}: no die area or no placed cell')
    return die, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('report')
    parser.add_argument('def_file')
    parser.add_argument('--strap-pitch', type=float, default=5.4)
    parser.add_argument('--strap-offset', type=float, default=1.5)
    parser.add_argument('--core-x', type=float, default=1.08)
    parser.add_argument('--grid', type=int, nargs=2, default=(12, 5))
    args = parser.parse_args()

    faults = read_report(args.report)
    widths, pins = read_masters()
    die, cells = read_def(args.def_file)
    unknown = {master for master, _, _ in cells if master not in widths}
    if unknown:
        sys.exit(f'masters without a LEF size: {sorted(unknown)[:5]}')

    print(f'{len(faults)} faults')
    for (rule, layer), count in collections.Counter((r, l) for r, l, _, _ in faults).most_common(20):
        print(f'{count:6d}  {rule} {layer}')

    rows = collections.defaultdict(list)
    instances = collections.Counter()
    for master, x, y in cells:
        rows[round(y / ROW)].append((x, master))
        instances[master] += 1
    for row in rows.values():
        row.sort()
    starts = {key: [x for x, _ in row] for key, row in rows.items()}
    under = collections.Counter()
    for rule, layer, x, y in faults:
        if layer not in ('M1', 'M2', 'V1'):
            continue
        key = int(y / ROW)
        if key not in rows:
            continue
        index = bisect.bisect_right(starts[key], x) - 1
        if index >= 0:
            under[rows[key][index][1]] += 1
    print('M1, V1 and M2 faults by the master under them (faults, instances, per instance):')
    table = [(count, instances[m], count / instances[m], m) for m, count in under.items() if instances[m] >= 40]
    for count, number, rate, master in sorted(table, key=lambda t: -t[2])[:20]:
        print(f'{count:6d} {number:6d} {rate:6.2f}  {master}')

    bins = collections.Counter()
    for rule, layer, x, y in faults:
        if layer in ('V2', 'M3', 'V3', 'M4', 'V4'):
            offset = (x - args.core_x - args.strap_offset) % args.strap_pitch
            bins[int(min(offset, args.strap_pitch - offset) / 0.3)] += 1
    print('V2 to V4 faults by distance to the nearest M5 strap (0.3 um bins):',
          ' '.join(f'{b * 0.3:.1f}:{bins[b]}' for b in sorted(bins)))

    nx, ny = args.grid
    width, height = die
    area, pin_count, count = collections.Counter(), collections.Counter(), collections.Counter()
    for master, x, y in cells:
        if master.startswith('TAPCELL'):
            continue
        key = (min(int(x / width * nx), nx - 1), min(int(y / height * ny), ny - 1))
        area[key] += widths[master] * ROW
        pin_count[key] += pins[master]
    for rule, layer, x, y in faults:
        count[(min(int(x / width * nx), nx - 1), min(int(y / height * ny), ny - 1))] += 1
    cell = width / nx * height / ny
    print('cell area %, pins per um2 and faults, by region (north at the top):')
    for j in reversed(range(ny)):
        print(' '.join(f'{100 * area[(i, j)] / cell:3.0f}%/{pin_count[(i, j)] / cell:4.1f}/{count[(i, j)]:4d}'
                       for i in range(nx)))


if __name__ == '__main__':
    main()
