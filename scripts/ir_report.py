#!/usr/bin/env python3
import argparse
import csv
import heapq
import math
import re
import struct
import sys
import zlib
from collections import defaultdict
from pathlib import Path

from check_current_density import CheckError, build_network, read_segments, via_site, wire_width

VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
PHYSICAL_PREFIXES = ("FILLER", "TAP", "DECAP", "ANTENNA", "IO_FILL", "PHY_")


def read_log(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    text = path.read_text()
    figures = {}
    for key, label, unit in (("supply", "Supply voltage", "V"), ("power", "Total power", "W"),
                             ("worst", "Worstcase IR drop", "V")):
        match = re.search(label + r"\s*:\s*(\S+)\s*" + unit, text)
        if not match:
            raise CheckError(f"{path}: no '{label}' line")
        figures[key] = float(match.group(1))
    return figures


def read_voltages(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    points = []
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        header = [column.strip() for column in next(reader, [])]
        missing = [column for column in VOLTAGE_COLUMNS if column not in header]
        if missing:
            raise CheckError(f"{path}: missing columns {', '.join(missing)}")
        index = [header.index(column) for column in VOLTAGE_COLUMNS]
        for number, row in enumerate(reader, 2):
            if not row:
                continue
            try:
                name, pin, layer, x, y, volts = (row[i].strip() for i in index)
                points.append((name, pin, layer, float(x), float(y), float(volts)))
            except (IndexError, ValueError):
                raise CheckError(f"{path}:{number}: cannot read '{','.join(row)}'") from None
    if not points:
        raise CheckError(f"{path} holds no terminal")
    return points


def die_area(def_file):
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS"):
                dbu = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [float(v) / dbu for v in re.findall(r"-?\d+(?:\.\d+)?", line)]
                return (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
    raise CheckError(f"{def_file}: no DIEAREA")


def side_of(box, die):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(gaps, key=gaps.get)


# feed points: pin shapes of the instances that the net names one by one, on its top layer
def feed_pads(network, net):
    explicit = connections(network, net)
    shapes = [item for item in network["wires"].items
              if item["origin"].startswith("pin ") and tuple(item["origin"][4:].split(" of ", 1)) in explicit
              and item["net"] == net]
    if not shapes:
        raise CheckError(f"{net}: no pad pin named in the DEF's connections of the net")
    top = max(item["layer_rank"] for item in shapes)
    pads = {}
    for item in shapes:
        if item["layer_rank"] != top:
            continue
        pin, instance = item["origin"][4:].split(" of ", 1)
        pad = instance[len("IO_BOND_"):] if instance.startswith("IO_BOND_") else instance
        pads.setdefault(pad, []).append((item["layer"], item["box"]))
    return pads


def connections(network, net):
    found = set()
    words = network["sections"].get("SPECIALNETS", [])
    k = 0
    while k < len(words):
        if words[k] == "-" and k + 1 < len(words) and words[k + 1] == net:
            k += 2
            while k + 3 < len(words) and words[k] == "(":
                if words[k + 1] not in ("*", "PIN"):
                    found.add((words[k + 2], words[k + 1]))
                k += 4
            break
        k += 1
    return found


# least resistance from each node of the grid to a supply pad, which pad that is, and each pad's current
def solve_feeds(network, net, segments, pads):
    layers, wires, sites = network["layers"], network["wires"], network["sites"]
    nodes = {}
    edges = defaultdict(list)
    owners = {}
    pad_current = defaultdict(float)
    unknown = 0

    # The solver joins the shapes of a pad cell's or bond pad's pin inside the cell, with no segment
    # in its network, so here each such instance is one node, and a supply pad and its bond pad one.
    def owner(layer, point):
        for item in wires.at((net, layer), point):
            if item["owner"] in ("PAD", "COVER"):
                instance = item["origin"].split(" of ", 1)[1]
                return instance[len("IO_BOND_"):] if instance.startswith("IO_BOND_") else instance
        return None

    def node(layer, point):
        key = (layer, round(point[0], 4), round(point[1], 4))
        if key not in nodes:
            index = nodes[key] = len(nodes)
            instance = owners[index] = owner(layer, point)
            if instance is not None:
                hub = ("instance", instance)
                if hub not in nodes:
                    nodes[hub] = len(nodes)
                edges[index].append((nodes[hub], 0.0))
                edges[nodes[hub]].append((index, 0.0))
        return nodes[key]

    for segment in segments:
        layer, other = segment["layers"]
        p0, p1 = segment["ends"]
        if layer == other:
            fit = wire_width(wires, net, segment)
            if fit is None:
                unknown += 1
                continue
            ohms = layers[layer]["resistance"] * math.hypot(p1[0] - p0[0], p1[1] - p0[1]) / fit[0]
        else:
            site = via_site(sites, net, segment)
            if site is None:
                unknown += 1
                continue
            ohms = layers[site["cut"]]["resistance"] / site["cuts"]
        a, b = node(layer, p0), node(other, p1)
        edges[a].append((b, ohms))
        edges[b].append((a, ohms))

        # every current leaves a supply pad, none enters it
        if owners[a] != owners[b]:
            for end in (owners[a], owners[b]):
                if end in pads:
                    pad_current[end] += segment["current"]
    if unknown:
        raise CheckError(f"{net}: {unknown} segments of the network lie on no metal of the net")

    distance = {}
    feeder = {}
    queue = []
    for pad in pads:
        hub = nodes.get(("instance", pad))
        if hub is None:
            raise CheckError(f"{net}: no node of the network lies on pad {pad}")
        distance[hub] = 0.0
        feeder[hub] = pad
        queue.append((0.0, hub))
    heapq.heapify(queue)
    while queue:
        ohms, index = heapq.heappop(queue)
        if ohms > distance[index]:
            continue
        for neighbour, step in edges[index]:
            total = ohms + step
            if total < distance.get(neighbour, math.inf):
                distance[neighbour] = total
                feeder[neighbour] = feeder[index]
                heapq.heappush(queue, (total, neighbour))
    return nodes, distance, feeder, pad_current


def nearest_node(nodes, layer, point):
    key = (layer, round(point[0], 4), round(point[1], 4))
    if key in nodes:
        return nodes[key]
    best = min(((math.hypot(key[1] - point[0], key[2] - point[1]), index) for key, index in nodes.items()
                if key[0] == layer), default=None)
    if best is None or best[0] > 5.0:
        return None
    return best[1]


# drop map
RAMP = [(0.0, (30, 40, 130)), (0.25, (40, 110, 220)), (0.5, (60, 200, 200)), (0.75, (240, 220, 60)),
        (1.0, (210, 40, 30))]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (f0, c0), (f1, c1) in zip(RAMP, RAMP[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return RAMP[-1][1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw_map(path, die, drops, worst_drop, pads, worst_point, size):
    scale = size / max(die[2] - die[0], die[3] - die[1])
    width, height = round((die[2] - die[0]) * scale), round((die[3] - die[1]) * scale)
    bar = 24
    cells = [[None] * width for _ in range(height)]
    for x, y, drop in drops:
        column = min(int((x - die[0]) * scale), width - 1)
        row = min(int((die[3] - y) * scale), height - 1)
        if cells[row][column] is None or drop > cells[row][column]:
            cells[row][column] = drop
    pixels = [[(235, 235, 235) if value is None else colour(value / worst_drop if worst_drop > 0 else 0.0)
               for value in row] + [(255, 255, 255)] * (bar + 8) for row in cells]

    # colour bar, no drop at the foot and the worst drop at the head
    for row in range(height):
        for column in range(width + 8, width + 8 + bar):
            pixels[row][column] = colour(1.0 - row / max(height - 1, 1))

    def box(x0, y0, x1, y1, rgb, fill=False):
        c0, c1 = int((x0 - die[0]) * scale), int((x1 - die[0]) * scale)
        r0, r1 = int((die[3] - y1) * scale), int((die[3] - y0) * scale)
        for row in range(max(r0, 0), min(r1, height - 1) + 1):
            for column in range(max(c0, 0), min(c1, width - 1) + 1):
                if fill or row in (r0, r1) or column in (c0, c1):
                    pixels[row][column] = rgb

    for shapes in pads.values():
        for _, (x0, y0, x1, y1) in shapes:
            box(x0, y0, x1, y1, (255, 255, 255), fill=True)
            box(x0, y0, x1, y1, (0, 0, 0))
    x, y = worst_point
    for radius, rgb in ((40.0, (0, 0, 0)), (44.0, (255, 255, 255)), (48.0, (0, 0, 0))):
        box(x - radius, y - radius, x + radius, y + radius, rgb)
    write_png(path, pixels)


def report_net(args, network, die, net, ir_dir, out_dir, supply):
    log = read_log(ir_dir / f"{net}.log")
    points = read_voltages(ir_dir / f"{net}.voltage.csv")
    ground = log["supply"]

    def physical(name):
        return name.startswith(PHYSICAL_PREFIXES)

    drops = [(x, y, abs(ground - volts)) for _, _, _, x, y, volts in points]
    worst = max(points, key=lambda p: (round(abs(ground - p[5]), 7), not physical(p[0]), p[0]))
    worst_drop = abs(ground - worst[5])

    # the terminal voltages must be the ones that the log sums up; the log gives three
    # significant digits, so half a unit of the last one is allowed
    if abs(worst_drop - log["worst"]) > 1e-9 + 5e-3 * log["worst"]:
        raise CheckError(f"{net}: worst drop {worst_drop * 1000:.4f} mV in the voltage file, "
                         f"{log['worst'] * 1000:.4f} mV in the log")

    pads = feed_pads(network, net)
    nodes, distance, feeder, pad_current = solve_feeds(network, net, read_segments(ir_dir / f"{net}.current.csv"), pads)
    index = nearest_node(nodes, worst[2], (worst[3], worst[4]))
    if index is None or index not in feeder:
        raise CheckError(f"{net}: the worst point {worst[0]} ({worst[3]:.2f}, {worst[4]:.2f}) is on no node "
                         f"joined to a pad")
    picture = out_dir / f"ir_{net}.png"
    draw_map(picture, die, drops, worst_drop, pads, (worst[3], worst[4]), args.size)
    return {"net": net, "supply": supply, "power": log["power"], "worst": worst, "drop": worst_drop,
            "average": sum(d for _, _, d in drops) / len(drops), "pad": feeder[index], "ohms": distance[index],
            "pads": pads, "pad_current": pad_current, "picture": picture, "terminals": len(points)}


def main():
    parser = argparse.ArgumentParser(description="static drop of the core rails from sign-off's ir results")
    parser.add_argument("signoff_dir")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell, macro and pad LEF for pin shapes")
    parser.add_argument("--def", dest="def_file", help="default: SIGNOFF_DIR/layout/final.def")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=2.0, help="drop limit at SCALE times workload power")
    parser.add_argument("--size", type=int, default=400, help="drop map size in pixels, at most one pixel a rail pitch")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        text = run(args)
    except (CheckError, OSError) as error:
        print(f"ERROR {error}")
        print("IR REPORT FAIL: the report could not be made")
        return 1
    Path(args.report).write_text(text)
    print(text, end="")
    return 0


def run(args):
    signoff_dir = Path(args.signoff_dir)
    ir_dir = signoff_dir / "ir"
    out_dir = Path(args.report).parent
    out_dir.mkdir(parents=True, exist_ok=True)
    def_file = Path(args.def_file or signoff_dir / "layout" / "final.def")
    network = build_network(args.tech_lef, args.lef, def_file, args.nets)
    ranks = {name: rank for rank, name in enumerate(network["layers"])}
    for item in network["wires"].items:
        item["layer_rank"] = ranks.get(item["layer"], -1)
    die = die_area(def_file)
    # a ground net's log gives 0 V as its supply, so drops are counted against the core supply
    supply = max(read_log(ir_dir / f"{net}.log")["supply"] for net in args.nets)
    if supply <= 0.0:
        raise CheckError(f"no supply voltage in the logs of {', '.join(args.nets)}")
    results = [report_net(args, network, die, net, ir_dir, out_dir, supply) for net in args.nets]

    lines = [
        "Static IR drop of the core supplies",
        "",
        f"run: {ir_dir}, sign-off's static solution at workload power with ideal supplies on the",
        "  pads' pins; layout: " + str(def_file),
        f"The sign-off command solves each rail at one power, the workload's. Static drop is linear",
        f"in current, so the drops at {args.scale} times workload power are its drops multiplied by",
        f"{args.scale}, not a second solution.",
        "",
        f"{'rail':5} {'supply V':>8} {'power mW':>8} {'current mA':>10} {'worst mV':>9} {'worst %':>8} "
        f"{'x' + str(args.scale) + ' mV':>9} {'x' + str(args.scale) + ' %':>8} {'limit %':>7} {'average mV':>10}",
    ]
    for r in results:
        drop_pct = 100 * r["drop"] / r["supply"]
        lines.append(f"{r['net']:5} {r['supply']:>8.3f} {r['power'] * 1000:>8.2f} {r['power'] / r['supply'] * 1000:>10.2f} "
                     f"{r['drop'] * 1000:>9.3f} {drop_pct:>8.3f} {r['drop'] * args.scale * 1000:>9.3f} "
                     f"{drop_pct * args.scale:>8.3f} {args.limit_pct:>7.1f} {r['average'] * 1000:>10.3f}")
    lines += ["", "Worst point and the pad that feeds it, the one nearest by the resistance of the grid"]
    for r in results:
        name, pin, layer, x, y, _ = r["worst"]
        pad_box = r["pads"][r["pad"]][0][1]
        lines.append(f"{r['net']:5} {name} pin {pin} on {layer} at ({x:.2f}, {y:.2f}), {r['drop'] * 1000:.3f} mV; "
                     f"pad {r['pad']} ({side_of(pad_box, die)}), over a path of {r['ohms']:.2f} ohm")
    lines += ["", "Current by pad, leaving each pad cell and its bond pad", f"{'rail':5} {'pad':16} {'side':6} {'mA':>7} {'share':>6}"]
    for r in results:
        total = sum(r["pad_current"].values())
        for pad in sorted(r["pads"], key=lambda p: -r["pad_current"][p]):
            box = r["pads"][pad][0][1]
            lines.append(f"{r['net']:5} {pad:16} {side_of(box, die):6} {r['pad_current'][pad] * 1000:>7.2f} "
                         f"{r['pad_current'][pad] / total if total else 0.0:>6.1%}")
        lines.append(f"{r['net']:5} {'all pads':16} {'':6} {total * 1000:>7.2f}")
    lines += ["", "Drop maps"]
    for r in results:
        lines.append(f"{r['picture'].name}: {r['terminals']} cell and macro supply pins of {r['net']}, worst pin in "
                     f"each pixel, from dark blue (no drop) to red ({r['drop'] * 1000:.3f} mV); pads are white "
                     "squares, the worst point is ringed")
    lines += [
        "",
        "Outside this report: the path inside the pad cells and bond pads, the bond wires and the",
        "package; the pads' own current, which sign-off leaves out; and the IOVDD and IOVSS supplies",
        "of the pad ring, which feed no core cell.",
    ]
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    sys.exit(main())
