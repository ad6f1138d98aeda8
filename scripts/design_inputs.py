#!/usr/bin/env python3
"""Inputs of a simulation from a die's design file, one to a line."""

import argparse
import json
import sys
from pathlib import Path

KIT_MODELS = [
    'sg13g2_stdcell/verilog/sg13g2_udp.v',
    'sg13g2_stdcell/verilog/sg13g2_stdcell.v',
    'sg13g2_io/verilog/sg13g2_io.v',
    'sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v',
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('design_file')
    parser.add_argument('what', choices=('rtl', 'bench', 'defines', 'models'))
    parser.add_argument('--root', default='.', help='sources that the file names are relative to')
    parser.add_argument('--kit', help='the kit\'s libs.ref folder, for models')
    args = parser.parse_args()

    try:
        design = json.load(open(args.design_file))
    except (OSError, ValueError) as error:
        sys.exit(f'{args.design_file}: {error}')

    if args.what == 'rtl':
        lines = [f'{args.root}/{name}' for name in design['files']]
    elif args.what == 'bench':
        lines = [f'{args.root}/{name}' for name in design['bench']['files']]
    elif args.what == 'defines':
        lines = [f'-D{name}={value}' for name, value in design.get('defines', {}).items()]
    else:
        if not args.kit:
            sys.exit('models need --kit')
        # the macros' models in the design file's order, after the cells and the SRAM core they use
        names = KIT_MODELS + [f'sg13g2_sram/verilog/{macro}.v' for macro in design['macros']]
        lines = [f'{args.kit}/{name}' for name in names]
        missing = [line for line in lines if not Path(line).is_file()]
        if missing:
            sys.exit(f'kit model {missing[0]} not found')
    for line in lines:
        print(line)
    return 0


if __name__ == '__main__':
    sys.exit(main())
