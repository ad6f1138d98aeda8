"""Summary of the routed layout from the stage reports."""

import argparse
import pathlib
import re


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        name, value = line.split()
        figures[name] = value
    return figures


def read_checks(path):
    checks = {}
    for line in path.read_text().splitlines():
        label, value = line[:28].strip(), line[28:].strip()
        checks[label] = value
    return checks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--scenes", nargs="+", required=True)
    args = parser.parse_args()

    print("Timing on extracted wires, sign-off constraints, one mode and corner per session (ns)")
    print()
    print(f"{'scene':<12} {'setup WNS':>10} {'setup TNS':>10} {'failing':>8} "
          f"{'hold WNS':>10} {'hold TNS':>10} {'failing':>8}")
    for scene in args.scenes:
        figures = read_figures(args.build / "reports" / f"timing_{scene}.txt")
        print(f"{scene:<12} {figures['setup_wns']:>10} {figures['setup_tns']:>10} "
              f"{figures['setup_failing']:>8} {figures['hold_wns']:>10} "
              f"{figures['hold_tns']:>10} {figures['hold_failing']:>8}")
    print()

    # overflow against the adjusted capacity, from the last congestion report of global routing
    congestion = (args.build / "global_route" / "congestion.rpt").read_text()
    over = 0
    edges = 0
    for capacity, usage in re.findall(r"capacity:(\d+) usage:(\d+)", congestion):
        if int(usage) > int(capacity):
            over += int(usage) - int(capacity)
            edges += 1
    print(f"{'global route overflow':<28} {over} tracks on {edges} gcells (adjusted capacity)")

    checks = read_checks(args.build / "pnr" / "checks.rpt")
    for label, value in checks.items():
        print(f"{label:<28} {value}")


if __name__ == "__main__":
    main()
