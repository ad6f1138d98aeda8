#!/usr/bin/env python3
"""Copy a good DEF with one pad cell, its bond pad and its pin moved."""

import argparse
import re
import sys


def shift(line, dx, dy):
    def moved(match):
        return f'{match.group(1)}( {int(match.group(2)) + dx} {int(match.group(3)) + dy} )'
    return re.sub(r'((?:PLACED|FIXED) )\( (-?\d+) (-?\d+) \)', moved, line, count=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('good_def')
    parser.add_argument('bad_def')
    parser.add_argument('--pad', default='u_pad_ld_clk', help='pad cell instance')
    parser.add_argument('--pin', default='ld_clk')
    parser.add_argument('--dx', type=float, default=10.0, help='um')
    parser.add_argument('--dy', type=float, default=0.0, help='um')
    args = parser.parse_args()

    text = open(args.good_def).read()
    dbu = int(re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M).group(1))
    dx, dy = round(args.dx * dbu), round(args.dy * dbu)

    lines = text.split('\n')
    moved = 0
    section = None
    pin_statement = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] in (['COMPONENTS'], ['PINS']):
            section = words[0]
        elif words[:1] == ['END']:
            section = None
        elif section == 'COMPONENTS' and words[:2] in (['-', args.pad], ['-', f'IO_BOND_{args.pad}']):
            lines[index] = shift(line, dx, dy)
            moved += lines[index] != line
        elif section == 'PINS' and words[:1] == ['-']:
            pin_statement = words[1] == args.pin
        if section == 'PINS' and pin_statement and re.search(r'(PLACED|FIXED) \(', line):
            lines[index] = shift(line, dx, dy)
            moved += lines[index] != line
            pin_statement = False
    if moved != 3:
        sys.exit(f'{args.good_def}: moved {moved} of the pad cell, bond pad and pin of {args.pad}')

    with open(args.bad_def, 'w') as bad:
        bad.write('\n'.join(lines))
    return 0


if __name__ == '__main__':
    sys.exit(main())
