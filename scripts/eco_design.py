#!/usr/bin/env python3
"""Print a design description whose source, bench and model paths lie under a patched copy."""
import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design.json of the patched copy")
    parser.add_argument("--root", required=True, help="the copy's folder, relative to the project")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        return f"{args.root}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    design["model"] = moved(design["model"])
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
