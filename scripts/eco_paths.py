#!/usr/bin/env python3
"""Tabulate the slack of each path end of a change, on the flow's extraction and on sign-off's."""
import argparse
import re
import sys


def read(path):
    slacks = {}
    for line in open(path):
        match = re.match(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)", line)
        if match:
            endpoint = match.group(1)
            slack = float(match.group(4))
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        sys.exit(f"{path}: no path ends read")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="folder of the eco_paths reports")
    parser.add_argument("--scenes", nargs="+", required=True)
    args = parser.parse_args()

    worst = 0.0
    print(f"{'scene':11} {'path end':58} {'flow':>7} {'sign-off':>9} {'diff':>7}")
    for scene in args.scenes:
        flow = read(f"{args.folder}/eco_paths_{scene}.rpt")
        signoff = read(f"{args.folder}/eco_paths_{scene}_signoff.rpt")
        missing = set(flow) ^ set(signoff)
        if missing:
            sys.exit(f"{scene}: path ends in one report only: {' '.join(sorted(missing))}")
        for endpoint in sorted(signoff, key=signoff.get):
            print(f"{scene:11} {endpoint:58} {flow[endpoint]:7.3f} {signoff[endpoint]:9.3f} "
                  f"{signoff[endpoint] - flow[endpoint]:7.3f}")
            worst = min(worst, signoff[endpoint])
    if worst < 0:
        print(f"FAIL: a path of the change misses its check at sign-off by {-worst:.3f} ns")
        return 1
    print("PASS: every path of the change meets its checks on sign-off's parasitics")
    return 0


if __name__ == "__main__":
    sys.exit(main())
