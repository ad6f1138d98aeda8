#!/usr/bin/env python3
"""Worst setup and hold endpoints of each mode, from the sign-off command's timing reports."""

import argparse
import pathlib
import re
import sys

MODES = ('func', 'bist', 'shift')
ROW = re.compile(r'^\s*(?:\d+\s+[\d.]+\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)')


def corner_folder(mode_folder, prefix):
    found = sorted(mode_folder.glob(prefix + '_*'))
    if len(found) != 1:
        raise SystemExit(f'{mode_folder}: expected one {prefix} corner, found {len(found)}')
    return found[0]


def parse(report):
    paths = []
    text = report.read_text()
    blocks = text.split('Startpoint: ')[1:]
    if not blocks:
        raise SystemExit(f'{report}: no paths')
    for block in blocks:
        lines = block.splitlines()
        start = lines[0].strip()
        start_clock = re.search(r'clocked by (\S+?)\)', lines[0] + lines[1])
        end_line = next(i for i, line in enumerate(lines) if line.startswith('Endpoint: '))
        end = lines[end_line].split(': ', 1)[1].strip()
        end_clock = re.search(r'clocked by (\S+?)\)', lines[end_line] + lines[end_line + 1])
        group = next(line.split(': ', 1)[1] for line in lines if line.startswith('Path Group: '))
        slack_line = next(line for line in lines if line.rstrip().endswith(')') and 'slack' in line)
        slack = float(slack_line.split()[0])
        launch = None
        arrival = None
        capture = None
        worst_delay = 0.0
        worst_cell = ''
        for line in lines:
            if 'data arrival time' in line and arrival is None:
                arrival = float(line.split()[0])
                continue
            match = ROW.match(line)
            if not match:
                continue
            delay = float(match.group(2))
            time = float(match.group(3))
            pin = match.group(4)
            cell = match.group(5)
            # the first pin of the startpoint is its clock pin (CLK, or GATE_N of a latch)
            if arrival is None and launch is None and (pin.startswith(start.split()[0] + '/') or pin == start.split()[0]):
                launch = time
                continue
            if arrival is not None and capture is None and pin.startswith(end.split()[0] + '/'):
                capture = time
                continue
            if arrival is None and launch is not None and delay > worst_delay:
                worst_delay = delay
                worst_cell = cell
        if launch is None:
            launch = 0.0
        paths.append({
            'start': start.split()[0],
            'end': end.split()[0],
            'clocks': f"{start_clock.group(1) if start_clock else 'port'} to "
                      f"{end_clock.group(1) if end_clock else 'port'}",
            'group': group,
            'slack': slack,
            'limit': limit(group, start, end, worst_cell, worst_delay),
            'short': short(arrival, launch, capture),
        })
    return paths


def limit(group, start, end, cell, delay):
    if group == 'path delay':
        return f'crossing bound (max delay), largest arc {delay:.2f} ns in {cell}'
    if cell.startswith('RM_IHPSG13'):
        return f'SRAM clock-to-Q {delay:.2f} ns'
    if cell.startswith('sg13g2_IOPad'):
        return f'pad delay {delay:.2f} ns ({cell}) against the port budget'
    if group == 'asynchronous':
        return f'reset tree, largest arc {delay:.2f} ns in {cell}'
    return f'logic and wire, largest arc {delay:.2f} ns in {cell}'


def short(arrival, launch, capture):
    data = arrival - launch
    if capture is None:
        return f'data path {data:.2f} ns from a port'
    return f'data path {data:.2f} ns, capture clock {capture - launch:+.2f} ns from the launch clock'


def worst(paths, count):
    seen = set()
    chosen = []
    for path in sorted(paths, key=lambda p: p['slack']):
        if path['end'] in seen:
            continue
        seen.add(path['end'])
        chosen.append(path)
        if len(chosen) == count:
            break
    return chosen


def table(title, paths, key):
    lines = [title, '', '.. list-table::', '   :header-rows: 1', '',
             '   * - Slack (ns)', '     - Startpoint', '     - Endpoint', '     - Clocks',
             '     - Limited by']
    for path in paths:
        lines += [f"   * - {path['slack']:+.3f}", f"     - ``{path['start']}``",
                  f"     - ``{path['end']}``", f"     - {path['clocks']}", f"     - {path[key]}"]
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('timing', type=pathlib.Path, help="the sign-off output's timing folder")
    parser.add_argument('--count', type=int, default=5)
    args = parser.parse_args()
    out = []
    for mode in MODES:
        mode_folder = args.timing / mode
        if not mode_folder.is_dir():
            raise SystemExit(f'{mode_folder}: missing')
        slow = corner_folder(mode_folder, 'slow')
        fast = corner_folder(mode_folder, 'fast')
        out.append(table(f'{mode}, setup at {slow.name}', worst(parse(slow / 'setup.rpt'), args.count), 'limit'))
        out.append(table(f'{mode}, hold at {fast.name}', worst(parse(fast / 'hold.rpt'), args.count), 'short'))
    sys.stdout.write('\n'.join(out))


if __name__ == '__main__':
    main()
