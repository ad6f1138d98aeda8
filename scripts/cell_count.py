#!/usr/bin/env python3
"""Count the cells of a gate netlist by kind."""

import collections
import re
import sys

KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'assign', 'reg', 'supply0', 'supply1'}


def kind(master):
    if master.startswith('sg13g2_IOPad'):
        return 'pads'
    if master.startswith('RM_IHPSG13'):
        return 'macros'
    if re.match(r'sg13g2_(buf|dlygate)', master):
        return 'buffers'
    if master.startswith('sg13g2_tie'):
        return 'ties'
    if re.match(r'sg13g2_s?df', master):
        return 'registers'
    if re.match(r'sg13g2_s?lgcp', master):
        return 'clock gates'
    return 'gates'


def main():
    counts = collections.Counter()
    masters = collections.Counter()
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\(')
    with open(sys.argv[1]) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) not in KEYWORDS:
                counts[kind(match.group(1))] += 1
                masters[match.group(1)] += 1
    standard = sum(n for k, n in counts.items() if k not in ('pads', 'macros'))
    logic = standard - counts['buffers'] - counts['ties']
    rows = [
        ('logic cells, without buffers and ties', logic),
        ('standard cells, all', standard),
        ('registers', counts['registers']),
        ('clock gates', counts['clock gates']),
        ('buffers and delay cells', counts['buffers']),
        ('tie cells', counts['ties']),
        ('pad cells', counts['pads']),
        ('SRAM macros', counts['macros']),
        ('instances, all', sum(counts.values())),
    ]
    for label, value in rows:
        print(f'{label:40s} {value:8d}')
    print()
    for master, value in sorted(masters.items()):
        print(f'{master:40s} {value:8d}')


if __name__ == '__main__':
    main()
