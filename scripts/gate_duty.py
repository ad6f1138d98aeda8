#!/usr/bin/env python3
"""Clock gates of the synthesized netlist, their flip-flops and their duty in the workload."""

import argparse
import re
import sys
from collections import defaultdict

GATE_CELL = "sg13g2_slgcp_1"
VECTOR_GATES = ("u_vec_clk_gate", "u_vec_clk_mid_gate")
SPARE_PREFIX = "u_core.spare_"


def read_instances(netlist):
    text = open(netlist).read()
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        yield cell, name.lstrip("\\"), {pin: net.strip() for pin, net in pins.items()}


def read_activity(path):
    activity = {}
    line_pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = line_pattern.match(line)
        if not match:
            continue
        name = match.group(1).replace("\\[", "[").replace("\\]", "]")
        activity[name] = float(match.group(2))
    return activity


def group_name(instance):
    name = re.sub(r"\.u_cell$", "", instance)
    name = re.sub(r"^u_core\.", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized netlist, gates driving their flip-flops directly")
    parser.add_argument("activity", help="activity.tcl of the sign-off power run")
    parser.add_argument("--clock", default="clk", help="port whose toggle rate is a full duty")
    parser.add_argument("--changes", help="change list of a metal-only change, whose spare gates are register gates")
    args = parser.parse_args()

    used = set()
    if args.changes:
        for line in open(args.changes):
            for spec in line.split("#", 1)[0].split()[1:]:
                instance = spec.rsplit("/", 1)[0]
                if instance.startswith(SPARE_PREFIX) and instance.endswith(".spare_clock_gate"):
                    used.add(instance)

    gates = {}
    spare_gates = {}
    flop_count = defaultdict(int)
    for cell, name, pins in read_instances(args.netlist):
        if cell == GATE_CELL:
            if name.startswith(SPARE_PREFIX) and name not in used:
                spare_gates[name] = pins.get("GCLK")
            elif not any(vector in name for vector in VECTOR_GATES):
                gates[name] = pins.get("GCLK")
        elif "CLK" in pins and ("df" in cell):
            flop_count[pins["CLK"]] += 1

    activity = read_activity(args.activity)
    if args.clock not in activity:
        sys.exit(f"no activity for the clock port {args.clock}")
    full = activity[args.clock]

    groups = defaultdict(list)
    missing = []
    for name, net in gates.items():
        key = name + ".GCLK"
        if key not in activity:
            missing.append(name)
            continue
        groups[group_name(name)].append((flop_count.get(net, 0), activity[key] / full))
    if missing:
        for name in missing:
            print(f"no activity for {name}/GCLK", file=sys.stderr)
        sys.exit(1)

    total_flops = 0
    edges = 0.0
    print(f"{'gate':60s} {'gates':>5s} {'flops':>6s} {'duty %':>8s} {'max %':>7s}")
    for name in sorted(groups):
        members = groups[name]
        flops = sum(count for count, _ in members)
        weighted = sum(count * duty for count, duty in members)
        total_flops += flops
        edges += weighted
        mean = 100.0 * weighted / flops if flops else 0.0
        worst = 100.0 * max(duty for _, duty in members)
        print(f"{name:60s} {len(members):5d} {flops:6d} {mean:8.2f} {worst:7.2f}")
    # spare flip-flops sit behind gates of their own, which must stay shut in the workload
    spare_flops = sum(flop_count.get(net, 0) for net in spare_gates.values())
    spare_missing = [name for name in spare_gates if name + ".GCLK" not in activity]
    spare_open = [name for name in spare_gates if activity.get(name + ".GCLK", 0.0) > 0.0]
    for name in spare_missing:
        print(f"no activity for {name}/GCLK", file=sys.stderr)
    for name in spare_open:
        print(f"spare gate {name} passed edges", file=sys.stderr)
    print(f"{'spare gates, shut':60s} {len(spare_gates):5d} {spare_flops:6d} {0.0:8.2f}")
    print(f"{'all register gates':60s} {len(gates):5d} {total_flops:6d} "
          f"{100.0 * edges / total_flops if total_flops else 0.0:8.2f}")
    if spare_missing or spare_open:
        sys.exit(1)


if __name__ == "__main__":
    main()
