#!/usr/bin/env python3
"""Write a small release layout and changed copies of it for the mask comparison's test.

Generated input of tests/cases/masks_bad/run.sh; run by that script, nothing is committed.
"""
import argparse

import klayout.db as db

METAL1 = (8, 0)
METAL2 = (10, 0)
METAL5 = (67, 0)
ACTIV = (1, 0)


def write(path, extra):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("pseq_chip")
    shapes = [(METAL1, (0, 0, 10000, 200)), (METAL2, (0, 0, 200, 10000)), (METAL5, (0, 5000, 20000, 5400)),
              (ACTIV, (1000, 1000, 3000, 2000))] + extra
    for (layer, datatype), box in shapes:
        top.shapes(layout.layer(layer, datatype)).insert(db.Box(*box))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    args = parser.parse_args()
    write(f"{args.folder}/release.gds", [])
    write(f"{args.folder}/metal2_only.gds", [(METAL2, (3000, 0, 3200, 8000))])
    write(f"{args.folder}/metal5_too.gds", [(METAL2, (3000, 0, 3200, 8000)), (METAL5, (0, 7000, 9000, 7400))])
    write(f"{args.folder}/activ_moved.gds", [(ACTIV, (5000, 1000, 7000, 2000))])
    with open(f"{args.folder}/frozen.toml", "w") as out:
        out.write('[frozen]\nlayers = ["Metal5", "TopMetal1"]\n')


if __name__ == "__main__":
    main()
