#!/usr/bin/env python3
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


def build(faults):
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

    # faults: a spare moved by five sites, a spare flop's scan input taken by a chain
    if faults:
        x, y, orientation = fixed[MOVED]
        fixed[MOVED] = (x + 5 * SITE_WIDTH, y, orientation)
        nets['u_core.spare_west.tie_low[3]'].remove((CHAINED, 'SCD'))
        connect('u_core.u_west.count[3]', 'u_core.u_west.count[3]$_DFF_PN0_', 'Q')
        connect('u_core.u_west.count[3]', CHAINED, 'SCD')
    return masters, fixed, logic, nets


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
    args = parser.parse_args()

    os.makedirs(args.out_dir, exist_ok=True)
    command = 'make_defs.py' + (' --clean' if args.clean else '')
    comment = f'generated by {command} in the spare report case, edit that script instead of this file'
    masters, fixed, logic, nets = build(faults=False)
    write_def(os.path.join(args.out_dir, 'floorplan.def'), comment, masters, fixed, logic, nets, final=False)
    masters, fixed, logic, nets = build(faults=not args.clean)
    write_def(os.path.join(args.out_dir, 'final.def'), comment, masters, fixed, logic, nets, final=True)


if __name__ == '__main__':
    main()
