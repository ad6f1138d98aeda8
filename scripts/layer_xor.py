#!/usr/bin/env python3
"""Compare two releases' GDS layer by layer and fail where a mask outside a change's differs.

Layer names come from the kit's KLayout layer properties at run time, and a layer's mask is the
part of its name before the purpose. The masks that the change may use are given; the layers
that its sign-off configuration holds frozen must be none of them.
"""
import argparse
import os
import sys
import tomllib
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_names():
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    names = {}
    for props in ElementTree.parse(path).getroot().iter("properties"):
        name = props.findtext("name")
        source = props.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        try:
            names[(int(layer), int(datatype))] = name.strip()
        except ValueError:
            continue
    return names


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{path}: {len(tops)} top cells, not one")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="GDS of the earlier release")
    parser.add_argument("new", help="GDS of the changed layout")
    parser.add_argument("--config", required=True, help="sign-off configuration with the [frozen] table")
    parser.add_argument("--may-change", nargs="+", required=True, help="masks that the change uses")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        frozen = tomllib.load(handle).get("frozen")
    if not frozen or "layers" not in frozen:
        sys.exit(f"{args.config}: no [frozen] layers")
    allowed = set(args.may_change)
    if allowed & set(frozen["layers"]):
        sys.exit(f"{args.config}: frozen layers that the change may use: {' '.join(sorted(allowed & set(frozen['layers'])))}")

    names = layer_names()
    old_layout, old_top = load(args.old)
    new_layout, new_top = load(args.new)
    if old_top.name != new_top.name:
        sys.exit(f"top cells differ: {old_top.name} and {new_top.name}")

    keys = set()
    for layout in (old_layout, new_layout):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    failures = []
    for key in sorted(keys):
        regions = []
        for layout, top in ((old_layout, old_top), (new_layout, new_top)):
            index = layout.find_layer(*key)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        count = difference.count() if not difference.is_empty() else 0
        name = names.get(key, f"{key[0]}/{key[1]}")
        mask = name.split(".")[0]
        state = "same" if count == 0 else ("changed" if mask in allowed else "CHANGED, OUTSIDE THE CHANGE")
        old_count = regions[0].count()
        new_count = regions[1].count()
        rows.append((name, key, old_count, new_count, count, difference.area() * 1e-6 if count else 0.0, state))
        if count and mask not in allowed:
            failures.append(name)

    with open(args.report, "w") as out:
        out.write(f"old {args.old}\nnew {args.new}\nmasks the change may use: {' '.join(sorted(allowed))}\n"
                  f"layers held by the frozen check: {' '.join(frozen['layers'])}\n\n")
        out.write(f"{'layer':24} {'gds':>8} {'old shapes':>12} {'new shapes':>12} {'xor shapes':>11} {'xor um2':>10}  result\n")
        for name, key, old_count, new_count, count, area, state in rows:
            out.write(f"{name:24} {key[0]:>4}/{key[1]:<3} {old_count:>12} {new_count:>12} {count:>11} {area:>10.3f}  {state}\n")
        changed = sorted({row[0].split('.')[0] for row in rows if row[4]})
        out.write(f"\nmasks that differ: {' '.join(changed) if changed else 'none'}\n")
        if failures:
            out.write(f"FAIL: layers outside the change's masks differ: {' '.join(failures)}\n")
        else:
            out.write("PASS: every layer outside the change's masks is the same\n")
    print(open(args.report).read())
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
