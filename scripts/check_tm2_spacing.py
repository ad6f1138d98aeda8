#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 wide-line spacing (TM2.bR) on a flattened GDS")
    parser.add_argument("gds", nargs="?", default="build/gds/pseq_chip.gds")
    parser.add_argument("--top", help="default: the single top cell")
    parser.add_argument("--layer", default="134/0", help="TopMetal2 drawing, LAYER/DATATYPE")
    parser.add_argument("--width", type=float, default=5.0, help="um, a line wider than this is wide")
    parser.add_argument("--space", type=float, default=5.0, help="um, least space to a wide line")
    parser.add_argument("--run", type=float, default=50.0, help="um, parallel run above which the rule holds")
    args = parser.parse_args()

    if not Path(args.gds).is_file():
        print(f"ERROR {args.gds} is missing")
        return fail()
    layout = db.Layout()
    layout.read(args.gds)

    if args.top:
        top = layout.cell(args.top)
        if top is None:
            print(f"ERROR no cell {args.top} in {args.gds}")
            return fail()
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            print(f"ERROR {args.gds} has {len(tops)} top cells, name one with --top")
            return fail()
        top = tops[0]

    layer_number, datatype = (int(v) for v in args.layer.split("/"))
    index = layout.find_layer(layer_number, datatype)
    if index is None:
        print(f"ERROR no layer {args.layer} in {args.gds}")
        return fail()

    # flat, through every SRAM, pad and cell instance
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        print(f"ERROR layer {args.layer} of {top.name} holds no shape")
        return fail()

    # the wide parts survive shrinking by half the width and growing back
    dbu = layout.dbu
    half = int(round(args.width / 2 / dbu))
    wide = metal.sized(-half).sized(half) & metal

    # projection metrics measure only where the edges run side by side.
    # shielding stays off, because the wide set lies on the metal and its coincident edges would hide
    # every pair. with 2 um minimum width and space, no third line fits between two lines under 5 um apart.
    pairs = metal.separation_check(wide, int(round(args.space / dbu)),
                                   metrics=db.Metrics.Projection,
                                   min_projection=int(round(args.run / dbu)) + 1,
                                   shielded=False)

    # a pair of two wide lines is found once from each side
    seen = set()
    violations = []
    for pair in pairs.each():
        key = tuple(sorted(edge_key(edge) for edge in (pair.first, pair.second)))
        if key not in seen:
            seen.add(key)
            violations.append(pair)

    print(f"{top.name}: {metal.count()} TopMetal2 shapes, {wide.count()} wider than {args.width} um")
    for pair in sorted(violations, key=lambda p: (p.bbox().left, p.bbox().bottom)):
        box = pair.bbox().to_dtype(dbu)
        first, second = pair.first.to_dtype(dbu), pair.second.to_dtype(dbu)
        run = max(first.length(), second.length())
        print(f"TM2.bR ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}): "
              f"space {pair.distance() * dbu:.3f} um over {run:.3f} um, edges {first} and {second}")

    if violations:
        print(f"TM2 SPACING FAIL: {len(violations)} places under {args.space} um beside a line wider than "
              f"{args.width} um over more than {args.run} um")
        return 1
    print(f"TM2 SPACING PASS: no line wider than {args.width} um has a neighbour under {args.space} um "
          f"over more than {args.run} um")
    return 0


def edge_key(edge):
    return tuple(sorted(((edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y))))


def fail():
    print("TM2 SPACING FAIL: the check could not run")
    return 1


if __name__ == "__main__":
    sys.exit(main())
