#!/usr/bin/env python3
# writes the generated test input of the spare report case
import argparse
import math
import os

DBU = 1000
ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48
ROW_WIDTH = 36.0
REVISION_CODE = 0x0201

WIDTHS = {'sg13g2_inv_2': 1.92, 'sg13g2_buf_4': 3.84, 'sg13g2_nand2_2': 2.88, 'sg13g2_nor2_2': 2.88,
          'sg13g2_a21oi_2': 3.84, 'sg13g2_mux2_2': 5.28, 'sg13g2_sdfrbpq_1': 16.8, 'sg13g2_slgcp_1': 8.16,
          'sg13g2_tielo': 1.92, 'sg13g2_tiehi': 1.92, 'sg13g2_buf_16': 12.0, 'sg13g2_buf_1': 1.92}

# cells of one cluster with their input nets, as rtl/pseq_spare_cluster.sv ties them
CLUSTER = (
    [(f'spare_tie_low_{k}', 'sg13g2_tielo', {'L_LO': f'tie_low[{k}]'}) for k in range(4)]
    + [('spare_tie_high', 'sg13g2_tiehi', {'L_HI': 'tie_high'})]
    + [(f'spare_inv_{k}', 'sg13g2_inv_2', {'A': 'tie_low[0]'}) for k in range(2)]
    + [('spare_buf_0', 'sg13g2_buf_4', {'A': 'tie_low[0]'})]
    + [('spare_nand2_0', 'sg13g2_nand2_2', {'A': 'tie_low[0]', 'B': 'tie_low[0]'}),
       ('spare_nand2_1', 'sg13g2_nand2_2', {'A': 'tie_low[0]', 'B': 'tie_low[0]'}),
       ('spare_nand2_2', 'sg13g2_nand2_2', {'A': 'tie_low[0]', 'B': 'tie_low[1]'})]
    + [(f'spare_nor2_{k}', 'sg13g2_nor2_2', {'A': 'tie_low[1]', 'B': 'tie_low[1]'}) for k in range(3)]
    + [('spare_aoi21_0', 'sg13g2_a21oi_2', {'A1': 'tie_low[1]', 'A2': 'tie_low[2]', 'B1': 'tie_low[2]'}),
       ('spare_aoi21_1', 'sg13g2_a21oi_2', {'A1': 'tie_low[2]', 'A2': 'tie_low[2]', 'B1': 'tie_low[2]'})]
    + [('spare_mux2_0', 'sg13g2_mux2_2', {'A0': 'tie_low[2]', 'A1': 'tie_low[2]', 'S': 'tie_low[2]'})]
    + [('spare_clock_gate', 'sg13g2_slgcp_1',
        {'CLK': 'tie_low[3]', 'GATE': 'tie_low[3]', 'SCE': 'tie_low[3]', 'GCLK': 'flop_clk'})]
    + [('spare_flop_0', 'sg13g2_sdfrbpq_1', {'CLK': 'flop_clk', 'D': 'tie_low[3]', 'SCD': 'tie_low[3]',
                                              'SCE': 'tie_low[3]', 'RESET_B': 'tie_high'})]
)

TOP_NETS = {'clknet'}
ANCHORS = {'spare_west': (200.0, 600.0), 'spare_east_0': (950.0, 500.0), 'spare_east_1': (950.0, 700.0)}
MOVED = 'u_core.spare_east_0.spare_nand2_1'
CHAINED = 'u_core.spare_west.spare_flop_0'
WRONG_BIT = 9

# a metal-only change on the clean layout, with the driver _300_ of state[0]'s input redriven by a spare
CHANGE = 'u_core.spare_east_1.'
REVISION = 'u_core.revision_cells.g_bit'
STEPS = [
    ('# cluster spare_east_1: a held term into state[0], its flop on the chain after state[2]', None, None),
    ('redrive', '_300_/X', CHANGE + 'spare_inv_1/Y'),
    ('move', CHANGE + 'spare_nor2_0/A', '_300_/X'),
    ('move', CHANGE + 'spare_nor2_0/B', CHANGE + 'spare_flop_0/Q'),
    ('move', CHANGE + 'spare_inv_1/A', CHANGE + 'spare_nor2_0/Y'),
    ('move', CHANGE + 'spare_clock_gate/CLK', 'clkbuf_root/X'),
    ('move', CHANGE + 'spare_clock_gate/GATE', CHANGE + 'spare_tie_high/L_HI'),
    ('move', CHANGE + 'spare_flop_0/D', '_300_/X'),
    ('move', CHANGE + 'spare_flop_0/RESET_B', '_301_/X'),
    ('move', CHANGE + 'spare_flop_0/SCE', '_302_/X'),
    ('move', CHANGE + 'spare_flop_0/SCD', 'u_core.u_east.state[2]$_DFF_PN0_/Q'),
    ('move', 'u_core.u_east.state[3]$_DFF_PN0_/SCD', CHANGE + 'spare_flop_0/Q'),
    ('# REVISION 0x0202: bit 0 to its tie-low, bit 1 to its tie-high', None, None),
    ('redrive', REVISION + '[0].revision_high/L_HI', REVISION + '[0].revision_low/L_LO'),
    ('redrive', REVISION + '[1].revision_low/L_LO', REVISION + '[1].revision_high/L_HI'),
]
WRONG_PIN = (CHANGE + 'spare_nor2_0', 'B')
WRONG_DRIVER = ('u_core.u_east.state[2]$_DFF_PN0_', 'Q')
UNMOVED_BIT = 1


def escape(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def place_block(cells, x, y):
    left = round((x - ROW_WIDTH / 2) / SITE_WIDTH) * SITE_WIDTH
    row = math.floor(y / ROW_HEIGHT)
    cursor = left
    places = {}
    for name, master in cells:
        if cursor + WIDTHS[master] > left + ROW_WIDTH:
            cursor = left
            row += 1
        places[name] = (cursor, row * ROW_HEIGHT, 'N' if row % 2 == 0 else 'FS')
        cursor += WIDTHS[master]
    return places, (row + 1) * ROW_HEIGHT


def build(faults, change=None):
    masters = {}
    fixed = {}
    logic = {}
    nets = {}

    def connect(net, inst, pin):
        nets.setdefault(net, []).append((inst, pin))

    # spare clusters, sorted by master as the floorplan places them
    for cluster, (x, y) in ANCHORS.items():
        cells = sorted(CLUSTER, key=lambda cell: cell[1])
        for name, master, pins in cells:
            full = f'u_core.{cluster}.{name}'
            masters[full] = master
            for pin, net in pins.items():
                connect(net if net in TOP_NETS else f'u_core.{cluster}.{net}', full, pin)
        places, _ = place_block([(f'u_core.{cluster}.{name}', master) for name, master, _ in cells], x, y)
        fixed.update(places)

    # revision pairs above the west cluster, each bit read by a buffer
    pairs = []
    for bit in range(16):
        for level, master in (('high', 'sg13g2_tiehi'), ('low', 'sg13g2_tielo')):
            name = f'u_core.revision_cells.g_bit[{bit}].revision_{level}'
            masters[name] = master
            pairs.append((name, master))
        level = 'high' if REVISION_CODE >> bit & 1 else 'low'
        if faults and bit == WRONG_BIT:
            level = 'low' if level == 'high' else 'high'
        net = f'u_core.revision_cells.g_bit[{bit}].{level}'
        connect(net, f'u_core.revision_cells.g_bit[{bit}].revision_{level}', 'L_HI' if level == 'high' else 'L_LO')
        reader = f'_{200 + bit}_'
        masters[reader] = 'sg13g2_buf_1'
        logic[reader] = (240.0 + bit * 1.92, 181 * ROW_HEIGHT, 'FS')
        connect(net, reader, 'A')
    places, _ = place_block(pairs, 200.0, 640.0)
    fixed.update(places)

    # clock from the pad through one buffer to the gates and the units' registers
    masters['u_pad_clk'] = 'sg13g2_IOPadIn'
    masters['clkbuf_root'] = 'sg13g2_buf_16'
    connect('clk', 'u_pad_clk', 'p2c')
    connect('clk', 'clkbuf_root', 'A')
    connect('clknet', 'clkbuf_root', 'X')
    logic['clkbuf_root'] = (120.0, 132 * ROW_HEIGHT, 'N')
    east_y = 290 if faults else 164
    for index in range(4):
        for unit, register, x, row in (('u_west', 'count', 180.0, 174), ('u_east', 'state', 960.0, east_y)):
            name = f'u_core.{unit}.{register}[{index}]$_DFF_PN0_'
            masters[name] = 'sg13g2_sdfrbpq_1'
            logic[name] = (x + index * 17.28, row * ROW_HEIGHT, 'N')
            connect('clknet', name, 'CLK')

    # logic that the change taps: the driver of state[0]'s input, reset and scan enable, a chain
    if change:
        east = [f'u_core.u_east.state[{index}]$_DFF_PN0_' for index in range(4)]
        taps = [[(east[0], 'D')], [(flop, 'RESET_B') for flop in east], [(flop, 'SCE') for flop in east]]
        for index, loads in enumerate(taps):
            name = f'_{300 + index}_'
            masters[name] = 'sg13g2_buf_1'
            logic[name] = (1000.0 + index * 1.92, 166 * ROW_HEIGHT, 'FS')
            for load in [(name, 'X')] + loads:
                connect(f'net{300 + index}', *load)
        connect('u_core.u_east.state[2]', east[2], 'Q')
        connect('u_core.u_east.state[2]', east[3], 'SCD')
        if change == 'far':
            for name in east:
                logic[name] = (logic[name][0], 290 * ROW_HEIGHT, 'N')

    # faults: a spare moved by five sites, a spare flop's scan input taken by a chain
    if faults:
        x, y, orientation = fixed[MOVED]
        fixed[MOVED] = (x + 5 * SITE_WIDTH, y, orientation)
        nets['u_core.spare_west.tie_low[3]'].remove((CHAINED, 'SCD'))
        connect('u_core.u_west.count[3]', 'u_core.u_west.count[3]$_DFF_PN0_', 'Q')
        connect('u_core.u_west.count[3]', CHAINED, 'SCD')
    return masters, fixed, logic, nets


def net_of(nets, pin):
    return next((net for net, pins in nets.items() if pin in pins), None)


def apply(nets, change):
    steps = [(verb, tuple(pin.rsplit('/', 1)), tuple(driver.rsplit('/', 1)))
             for verb, pin, driver in STEPS if driver]
    for verb, pin, driver in steps:
        if change == 'unmoved' and pin[0] == f'{REVISION}[{UNMOVED_BIT}].revision_low':
            continue
        if change == 'wrong_net' and pin == WRONG_PIN:
            driver = WRONG_DRIVER
        if verb == 'move':
            target = net_of(nets, driver)
            if target is None:
                target = f'net_change_{len(nets)}'
                nets[target] = [driver]
            source = net_of(nets, pin)
            if source:
                nets[source].remove(pin)
            nets[target].append(pin)
        else:
            first, second = net_of(nets, pin), net_of(nets, driver)
            if first:
                nets[first][nets[first].index(pin)] = driver
            if second:
                nets[second][nets[second].index(driver)] = pin
    for net in [net for net, pins in nets.items() if not pins]:
        del nets[net]


def write_changes(path, comment):
    lines = [f'# {comment}']
    for verb, pin, driver in STEPS:
        lines.append(f'\n{verb}' if driver is None else f'{verb} {pin} {driver}')
    with open(path, 'w') as out:
        out.write('\n'.join(lines) + '\n')


def write_def(path, comment, masters, fixed, logic, nets, final):
    def point(x, y):
        return f'( {round(x * DBU)} {round(y * DBU)} )'

    lines = [f'# {comment}', 'VERSION 5.8 ;', 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', 'DESIGN spare_case ;',
             f'UNITS DISTANCE MICRONS {DBU} ;', f'DIEAREA {point(0, 0)} {point(1200, 1200)} ;']
    components = []
    for name in sorted(masters):
        master = masters[name]
        if name == 'u_pad_clk':
            components.append(f'    - {name} {master} + FIXED {point(0, 400)} N ;')
        elif name in fixed:
            x, y, orientation = fixed[name]
            components.append(f'    - {escape(name)} {master} + FIXED {point(x, y)} {orientation} ;')
        elif final:
            x, y, orientation = logic[name]
            components.append(f'    - {escape(name)} {master} + PLACED {point(x, y)} {orientation} ;')
        else:
            components.append(f'    - {escape(name)} {master} ;')
    if final:
        components.append(f'    - ANTENNA_0 sg13g2_antennanp + PLACED {point(50.4, 304 * ROW_HEIGHT)} N ;')
        components.append(f'    - FILLER_0 sg13g2_fill_8 + PLACED {point(600.0, 304 * ROW_HEIGHT)} N ;')
    lines += [f'COMPONENTS {len(components)} ;'] + components + ['END COMPONENTS']
    lines.append(f'NETS {len(nets)} ;')
    for net in sorted(nets):
        pins = ' '.join(f'( {escape(inst)} {pin} )' for inst, pin in nets[net])
        lines.append(f'    - {escape(net)} {pins} + USE SIGNAL ;')
    lines += ['END NETS', 'END DESIGN']
    with open(path, 'w') as out:
        out.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('out_dir')
    parser.add_argument('--clean', action='store_true', help='final layout without the faults')
    parser.add_argument('--change', choices=('applied', 'wrong_net', 'unmoved', 'far'),
                        help='clean layout with the change list applied, or applied with one fault')
    args = parser.parse_args()

    os.makedirs(args.out_dir, exist_ok=True)
    command = 'make_defs.py' + (' --clean' if args.clean else '') + (f' --change {args.change}' if args.change else '')
    comment = f'generated test input of the spare report case, written by {command}, edit that script instead'
    masters, fixed, logic, nets = build(faults=False, change=args.change)
    write_def(os.path.join(args.out_dir, 'floorplan.def'), comment, masters, fixed, logic, nets, final=False)
    masters, fixed, logic, nets = build(faults=not args.clean and not args.change, change=args.change)
    if args.change:
        apply(nets, args.change)
        write_changes(os.path.join(args.out_dir, 'changes.txt'), comment)
    write_def(os.path.join(args.out_dir, 'final.def'), comment, masters, fixed, logic, nets, final=True)


if __name__ == '__main__':
    main()
