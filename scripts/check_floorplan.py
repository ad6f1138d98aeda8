#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan targets."""

import argparse
import math
import re
import sys
import tkinter
from pathlib import Path

SIDES = ('north', 'east', 'south', 'west')


def read_settings(path):
    interpreter = tkinter.Tcl()
    interpreter.eval(f'source {{{path}}}')
    return interpreter


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    name = words[1]
                    macros[name] = {'class': '', 'size': (0.0, 0.0)}
                elif name and words[0] == 'CLASS':
                    macros[name]['class'] = ' '.join(words[1:]).rstrip(' ;')
                elif name and words[0] == 'SIZE':
                    macros[name]['size'] = (float(words[1]), float(words[3]))
                elif name and words[0] == 'END' and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def def_sections(text):
    sections = {}
    for section in ('COMPONENTS', 'PINS', 'BLOCKAGES'):
        match = re.search(rf'^{section} \d+ ;(.*?)^END {section}', text, re.S | re.M)
        sections[section] = match.group(1) if match else ''
    return sections


def statements(body):
    for statement in body.split(';'):
        words = statement.split()
        if words and words[0] == '-':
            yield words[1:]


def placement(words):
    for index, word in enumerate(words):
        if word in ('PLACED', 'FIXED', 'COVER') and words[index + 1] == '(':
            return float(words[index + 2]), float(words[index + 3]), words[index + 5]
    return None


def rectangles(words):
    found = []
    for index, word in enumerate(words):
        if word == 'RECT':
            found.append(tuple(float(words[index + k]) for k in (2, 3, 6, 7)))
    return found


def read_pad_figures(path):
    title = None
    die = None
    pads = []
    with open(path) as figures:
        for line in figures:
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            if words[0] == 'title':
                title = ' '.join(words[1:])
            elif words[0] == 'die':
                die = (float(words[1]), float(words[2]))
            elif words[0] == 'pad':
                pads.append({'number': int(words[1]), 'side': words[2], 'x': float(words[3]),
                             'y': float(words[4]), 'signal': words[5], 'cell': words[6]})
    return title, die, pads


def bond_nets(text):
    nets = {}
    for section in ('SPECIALNETS', 'NETS'):
        match = re.search(rf'^{section} \d+ ;(.*?)^END {section}', text, re.S | re.M)
        if not match:
            continue
        for statement in match.group(1).split(';'):
            if 'IO_BOND_' not in statement:
                continue
            words = statement.split()
            for bond in re.findall(r'\( (IO_BOND_\S+) pad \)', statement):
                nets[bond] = words[1]
    return nets


def side_of(x, y, die):
    gaps = {'west': x - die[0], 'east': die[2] - x, 'south': y - die[1], 'north': die[3] - y}
    return min(gaps, key=gaps.get)


def clockwise(pad):
    # from the north-west corner, as the pinout table numbers the pads
    along = {'north': pad['x'], 'east': -pad['y'], 'south': -pad['x'], 'west': pad['y']}
    return SIDES.index(pad['side']), along[pad['side']]


def check_pads(layout_pads, bonds, nets, die, figures_path, grid):
    misses = []
    title, size, reference = read_pad_figures(figures_path)
    if title is None or size is None or not reference:
        return [f'no title, no die size or no pads in {figures_path}']

    width, height = die[2] - die[0], die[3] - die[1]
    print(f'die                      {width:.3f} x {height:.3f} um ({title} {size[0]:.3f} x {size[1]:.3f})')
    if abs(width - size[0]) > grid + 1e-9 or abs(height - size[1]) > grid + 1e-9:
        misses.append(f'die is {width:.3f} x {height:.3f} um, not {size[0]:.3f} x {size[1]:.3f}')

    # each pad cell with its bond pad, from the die's lower-left corner
    found = []
    for name, (master, box) in sorted(layout_pads.items()):
        bond = bonds.get(f'IO_BOND_{name}')
        if bond is None:
            misses.append(f'pad cell {name} has no bond pad')
            continue
        x, y = (bond[0] + bond[2]) / 2 - die[0], (bond[1] + bond[3]) / 2 - die[1]
        side = side_of(x + die[0], y + die[1], die)
        pad = {'name': name, 'cell': master, 'x': x, 'y': y, 'side': side,
               'signal': nets.get(f'IO_BOND_{name}')}
        if pad['signal'] is None:
            misses.append(f'bond pad of {name} is on no net')
            continue
        along = 0 if side in ('north', 'south') else 1
        cell_centre = (box[along] + box[along + 2]) / 2 - die[along]
        if abs(cell_centre - (x, y)[along]) > grid + 1e-9:
            misses.append(f'pad cell {name} is not centred on its bond pad')
        found.append(pad)
    for bond in sorted(set(bonds) - {f'IO_BOND_{name}' for name in layout_pads}):
        misses.append(f'bond pad {bond} has no pad cell')
    if not found:
        misses.append(f'no pad cell with its bond pad in the layout, {title} has {len(reference)}')
        return misses
    found.sort(key=clockwise)

    # the same signal on several pads (supplies) is told apart by its place in the order
    def keyed(pads):
        seen = {}
        keys = {}
        for pad in pads:
            seen[pad['signal']] = seen.get(pad['signal'], 0) + 1
            keys[(pad['signal'], seen[pad['signal']])] = pad
        return keys

    wanted = keyed(sorted(reference, key=lambda pad: pad['number']))
    placed = keyed(found)
    for key, pad in wanted.items():
        label = f'pad {pad["number"]} ({pad["signal"]})'
        actual = placed.get(key)
        if actual is None:
            misses.append(f'{label} is missing')
            continue
        if actual['cell'] != pad['cell']:
            misses.append(f'{label} is {actual["cell"]}, not {pad["cell"]}')
        if actual['side'] != pad['side']:
            misses.append(f'{label} is on the {actual["side"]} side, not the {pad["side"]}')
        if abs(actual['x'] - pad['x']) > grid + 1e-9 or abs(actual['y'] - pad['y']) > grid + 1e-9:
            misses.append(f'{label} bond pad centre is at ({actual["x"]:.3f}, {actual["y"]:.3f}), '
                          f'not ({pad["x"]:.3f}, {pad["y"]:.3f})')
    for key in sorted(set(placed) - set(wanted)):
        misses.append(f'pad cell {placed[key]["name"]} ({key[0]}) is not in the pinout of {title}')

    for side in SIDES:
        order = [pad['signal'] for pad in sorted(reference, key=lambda pad: pad['number']) if pad['side'] == side]
        actual = [pad['signal'] for pad in found if pad['side'] == side]
        if order != actual:
            first = next((index for index, (a, b) in enumerate(zip(order, actual)) if a != b),
                         min(len(order), len(actual)))
            misses.append(f'{side} pads out of order from position {first + 1}: '
                          f'{" ".join(actual[first:first + 3])}, not {" ".join(order[first:first + 3])}')
    print(f'pads checked             {len(found)} in the layout, {len(reference)} in {title}')
    return misses


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--settings', default='flow/settings.tcl')
    parser.add_argument('--pads', default=str(Path(__file__).with_name('release22_pads.txt')),
                        help="the die's committed size and pads, release 2.2's unless given")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    get = settings.eval
    lefs = [get('set tech_lef')] + list(settings.splitlist(get('set cell_lefs')))
    macros = read_lef_macros(lefs)

    text = open(args.def_file).read()
    dbu = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [float(v) / dbu for v in re.search(r'DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)', text).groups()]
    sections = def_sections(text)

    # core and keep-out, derived from the settings as the floorplan derives them
    site_width = float(get('set site_width'))
    row_height = float(get('set row_height'))
    ring_depth = sum(float(get(f'set {name}')) for name in
                     ('io_sealring_offset', 'io_bondpad_size', 'io_length', 'core_ring_space'))
    core_x = math.floor(ring_depth / site_width + 1e-9) * site_width
    core_y = math.floor(ring_depth / row_height + 1e-9) * row_height
    core_width = math.ceil(float(get('set core_width')) / site_width - 1e-9) * site_width
    core_height = math.ceil(float(get('set core_height')) / row_height - 1e-9) * row_height
    core = tuple(round(v, 3) for v in (core_x, core_y, core_x + core_width, core_y + core_height))
    keepout_local = [float(v) for v in settings.splitlist(get('set keepout'))]
    keepout = tuple(round(v, 3) for v in (core_x + keepout_local[0], core_y + keepout_local[1],
                                          core_x + keepout_local[2], core_y + keepout_local[3]))
    keepout_area = (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    core_area = core_width * core_height

    misses = []

    # components
    cell_area = 0.0
    macro_area = 0.0
    in_keepout = []
    macro_faults = []
    unknown = set()
    pads = {}
    bonds = {}
    bond_master = get('set io_bondpad')
    for words in statements(sections['COMPONENTS']):
        name, master = words[0], words[1]
        if master not in macros:
            unknown.add(master)
            continue
        kind = macros[master]['class']
        if 'SPACER' in kind:
            continue
        where = placement(words)
        if where is None:
            misses.append(f'{name} is not placed')
            continue
        x, y, orientation = where
        width, height = macros[master]['size']
        if orientation in ('W', 'E', 'FW', 'FE'):
            width, height = height, width
        box = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)
        area = width * height
        if kind.startswith('PAD'):
            pads[name] = (master, box)
            continue
        if master == bond_master:
            bonds[name] = box
            continue
        if kind.startswith('COVER'):
            continue
        if kind.startswith('BLOCK'):
            macro_area += area
            if orientation != 'N':
                macro_faults.append(f'{name} is {orientation}, not R0')
            if not covers(core, box):
                macro_faults.append(f'{name} leaves the core')
        else:
            cell_area += area
        if overlaps(box, keepout):
            in_keepout.append(name)
    if unknown:
        misses.append('masters without a LEF view: ' + ' '.join(sorted(unknown)))

    utilization = (cell_area + macro_area) / (core_area - keepout_area)
    target = float(get('set utilization_target'))
    print(f'cell area                {cell_area:.0f} um2')
    print(f'macro area               {macro_area:.0f} um2')
    print(f'core less keep-out       {core_area - keepout_area:.0f} um2')
    print(f'utilization              {100 * utilization:.1f}% (target {100 * target:.0f}%)')
    if utilization > target:
        misses.append(f'utilization {100 * utilization:.1f}% is over {100 * target:.0f}%')

    print(f'cells in the keep-out    {len(in_keepout)}')
    if in_keepout:
        misses.append('keep-out holds ' + ' '.join(in_keepout[:5]))

    print(f'macro faults             {len(macro_faults)}')
    misses.extend(macro_faults)

    # pins against the plan's table
    sides = {}
    table = settings.splitlist(get('set pin_sides'))
    for side, prefixes in zip(table[0::2], table[1::2]):
        for prefix in settings.splitlist(prefixes):
            sides[prefix] = side
    supplies = {'VDD', 'VSS', 'IOVDD', 'IOVSS'}
    pins_checked = 0
    for words in statements(sections['PINS']):
        name = words[0]
        base = name.split('[')[0]
        if base in supplies or re.match(r'(VDD|VSS|IOVDD|IOVSS)(\.|$)', name):
            continue
        where = placement(words)
        if where is None:
            misses.append(f'pin {name} is not placed')
            continue
        x, y = where[0] / dbu, where[1] / dbu
        distances = {'west': x - die[0], 'east': die[2] - x, 'south': y - die[1], 'north': die[3] - y}
        side = min(distances, key=distances.get)
        pins_checked += 1
        if base not in sides:
            misses.append(f'pin {name} is not in the pin table')
        elif sides[base] != side:
            misses.append(f'pin {name} is on the {side} side, not the {sides[base]}')
    print(f'signal pins checked      {pins_checked}')
    if pins_checked == 0:
        misses.append('no signal pin found')

    # die, pad cells, their order and bond pads against the committed figures
    grid = float(get('set manufacturing_grid'))
    misses.extend(check_pads(pads, bonds, bond_nets(text), die, args.pads, grid))

    # routing layers and keep-out blockages
    signal_layers = get('set signal_layers')
    stack = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2']
    low, high = signal_layers.split('-')
    print(f'signal routing layers    {signal_layers}')
    if low not in stack or high not in stack or stack.index(low) < 1 or stack.index(high) > stack.index('Metal5'):
        misses.append(f'signal layers {signal_layers} reach the rails or the grid layers')
    blocked = {}
    placement_blocked = False
    for words in statements(sections['BLOCKAGES']):
        boxes = rectangles(words)
        boxes = [tuple(v / dbu for v in box) for box in boxes]
        if words[0] == 'LAYER':
            blocked.setdefault(words[1], []).extend(boxes)
        elif words[0] == 'PLACEMENT':
            placement_blocked |= any(covers(box, keepout) for box in boxes)
    for layer in settings.splitlist(get('set keepout_layers')):
        if not any(covers(box, keepout) for box in blocked.get(layer, [])):
            misses.append(f'no routing blockage on {layer} over the keep-out')
    print(f'keep-out layers blocked  {" ".join(sorted(blocked))}')

    # the next revision's process monitor must fit the keep-out
    monitor = read_lef_macros([get('set process_monitor_lef')])
    for name, view in monitor.items():
        width, height = view['size']
        print(f'process monitor          {name} {width:.0f} x {height:.0f} um')
        if width > keepout[2] - keepout[0] + 1e-6 or height > keepout[3] - keepout[1] + 1e-6:
            misses.append(f'{name} does not fit the keep-out')
    if not monitor:
        misses.append('no process monitor view')
    if not placement_blocked:
        misses.append('no placement blockage over the keep-out')

    for miss in misses:
        print(f'MISS {miss}')
    print('floorplan check ' + ('failed' if misses else 'passed'))
    return 1 if misses else 0


if __name__ == '__main__':
    sys.exit(main())
