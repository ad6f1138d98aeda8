#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# node coordinates in the csv carry four decimals
SNAP = 0.0006


class CheckError(Exception):
    pass


def tokens(text):
    return re.sub(r"#[^\n]*", "", text).replace(";", " ; ").split()


def statements(words):
    current = []
    for word in words:
        if word == ";":
            if current:
                yield current
            current = []
        else:
            current.append(word)
    if current:
        yield current


def block_end(words, start, name):
    for i in range(start, len(words) - 1):
        if words[i].upper() == "END" and words[i + 1] == name:
            return i
    raise CheckError(f"block {name} has no END")


def inside(box, point, margin=SNAP):
    return box[0] - margin <= point[0] <= box[2] + margin and box[1] - margin <= point[1] <= box[3] + margin


def distance(box, point):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return math.hypot(dx, dy)


class Index:
    def __init__(self, step=10.0):
        self.step = step
        self.buckets = defaultdict(list)
        self.items = []

    def add(self, key, box, item):
        self.items.append(item)
        for ix in range(int((box[0] - SNAP) // self.step), int((box[2] + SNAP) // self.step) + 1):
            for iy in range(int((box[1] - SNAP) // self.step), int((box[3] + SNAP) // self.step) + 1):
                self.buckets[key, ix, iy].append(item)

    def at(self, key, point):
        bucket = self.buckets.get((key, int(point[0] // self.step), int(point[1] // self.step)), [])
        return [item for item in bucket if inside(item["box"], point)]

    def over(self, key, box):
        found = {}
        for ix in range(int((box[0] - SNAP) // self.step), int((box[2] + SNAP) // self.step) + 1):
            for iy in range(int((box[1] - SNAP) // self.step), int((box[3] + SNAP) // self.step) + 1):
                for item in self.buckets.get((key, ix, iy), []):
                    b = item["box"]
                    if b[0] - SNAP <= box[2] and box[0] <= b[2] + SNAP and b[1] - SNAP <= box[3] and box[1] <= b[3] + SNAP:
                        found[id(item)] = item
        return list(found.values())

    def near(self, key, point, radius):
        found = {}
        for ix in range(int((point[0] - radius) // self.step), int((point[0] + radius) // self.step) + 1):
            for iy in range(int((point[1] - radius) // self.step), int((point[1] + radius) // self.step) + 1):
                for item in self.buckets.get((key, ix, iy), []):
                    if distance(item["box"], point) <= radius:
                        found[id(item)] = item
        return list(found.values())


# lef: layer limits, fixed vias, pins of cells and macros
def read_lef(path, layers, vias, macros):
    words = tokens(Path(path).read_text())
    i = 0
    while i < len(words):
        word = words[i].upper()
        if word in ("LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE"):
            name = words[i + 1]
            end = block_end(words, i + 2, name)
            body = words[i + 2:end]
            if word == "LAYER":
                layers[name] = lef_layer(name, body)
            elif word == "VIA":
                vias[name] = lef_shapes(body)
            elif word == "MACRO":
                macros[name] = lef_macro(body)
            i = end + 2
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            i = block_end(words, i + 1, words[i]) + 2
        elif word == "END":
            i += 2
        else:
            while i < len(words) and words[i] != ";":
                i += 1
            i += 1


def lef_layer(name, body):
    layer = {"type": None, "density": None, "table": None, "resistance": None}
    items = list(statements(body))
    for k, item in enumerate(items):
        key = item[0].upper()
        if key == "TYPE":
            layer["type"] = item[1].upper()
        elif key == "RESISTANCE":
            # ohms a square on routing layers, ohms a cut on cut layers
            layer["resistance"] = float(item[-1])
        elif key == "DCCURRENTDENSITY" and item[1].upper() == "AVERAGE":
            if len(item) == 3:
                layer["density"] = float(item[2])
            elif item[2].upper() == "WIDTH" and k + 1 < len(items) and items[k + 1][0].upper() == "TABLEENTRIES":
                widths = [float(v) for v in item[3:]]
                values = [float(v) for v in items[k + 1][1:]]
                if len(widths) != len(values):
                    raise CheckError(f"{name}: DCCURRENTDENSITY table has {len(widths)} widths "
                                     f"and {len(values)} entries")
                layer["table"] = list(zip(widths, values))
            else:
                raise CheckError(f"{name}: DCCURRENTDENSITY form '{' '.join(item)}' is not supported")
    return layer


def lef_shapes(words):
    shapes = []
    layer = None
    k = 0
    while k < len(words):
        word = words[k].upper()
        if word == "LAYER":
            layer = words[k + 1]
            k += 2
        elif word == "RECT":
            k += 3 if words[k + 1].upper() == "MASK" else 1
            x0, y0, x1, y1 = (float(v) for v in words[k:k + 4])
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            k += 4
        else:
            k += 1
    return shapes


def lef_macro(body):
    macro = {"size": (0.0, 0.0), "origin": (0.0, 0.0), "pins": {}, "class": None}
    k = 0
    while k < len(body):
        word = body[k].upper()
        if word == "SIZE":
            macro["size"] = (float(body[k + 1]), float(body[k + 3]))
            k += 4
        elif word == "CLASS" and macro["class"] is None:
            macro["class"] = body[k + 1].upper()
            k += 2
        elif word == "ORIGIN":
            macro["origin"] = (float(body[k + 1]), float(body[k + 2]))
            k += 3
        elif word in ("PIN", "OBS"):
            end = block_end(body, k + 2, body[k + 1]) if word == "PIN" else body.index("END", k)
            if word == "PIN":
                macro["pins"][body[k + 1]] = lef_shapes(body[k + 2:end])
            k = end + 2 if word == "PIN" else end + 1
        else:
            k += 1
    return macro


def limit_of(layers, layer, width=None, cuts=None):
    info = layers[layer]
    if cuts is not None:
        return info["density"] * cuts / 1000.0
    density = info["density"]
    if info["table"]:
        table = info["table"]
        density = table[0][1] if width <= table[0][0] else table[-1][1]
        for (w0, v0), (w1, v1) in zip(table, table[1:]):
            if w0 < width < w1:
                # between two table widths take the lower density of the pair, to stay safe
                density = min(v0, v1)
            elif width == w1:
                density = v1
    return density * width / 1000.0


# def: supply wires and vias of the nets, supply pins of placed instances
def def_sections(path):
    sections = defaultdict(list)
    section = None
    dbu = None
    with open(path) as handle:
        for line in handle:
            head = line.split()
            if not head:
                continue
            if head[0] == "UNITS" and len(head) > 3:
                dbu = float(head[3])
            elif head[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                section = head[0]
            elif head[0] == "END" and len(head) > 1 and head[1] == section:
                section = None
            elif section:
                sections[section].append(line)
    if dbu is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    return dbu, {name: tokens("".join(lines)) for name, lines in sections.items()}


def via_record(name, shapes, layers):
    metals = defaultdict(list)
    cuts = []
    for layer, x0, y0, x1, y1 in shapes:
        kind = layers.get(layer, {}).get("type")
        if kind == "CUT":
            cuts.append(layer)
        elif kind == "ROUTING":
            metals[layer].append((x0, y0, x1, y1))
    if len(set(cuts)) != 1 or len(metals) != 2:
        raise CheckError(f"via {name}: cannot tell its cut and metal layers")
    boxes = {layer: (min(b[0] for b in rects), min(b[1] for b in rects),
                     max(b[2] for b in rects), max(b[3] for b in rects)) for layer, rects in metals.items()}
    return {"cut": cuts[0], "cuts": len(cuts), "metals": boxes}


def def_vias(words, dbu, layers):
    records = {}
    for item in statements(words):
        if item[0] != "-":
            continue
        name = item[1]
        fields = defaultdict(list)
        key = None
        for word in item[2:]:
            if word == "+":
                key = None
            elif key is None:
                key = word
                if key in ("RECT", "POLYGON"):
                    fields[key].append([])
            elif key in ("RECT", "POLYGON"):
                fields[key][-1].append(word)
            else:
                fields[key].append(word)
        if "POLYGON" in fields:
            raise CheckError(f"via {name}: polygon shapes are not supported")
        if "PATTERN" in fields:
            raise CheckError(f"via {name}: cut PATTERN is not supported")
        if "VIARULE" not in fields:
            shapes = []
            for rect in fields["RECT"]:
                x0, y0, x1, y1 = (float(v) / dbu for v in rect[1:] if v not in "()")
                shapes.append((rect[0], min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            records[name] = via_record(name, shapes, layers)
            continue
        bottom, cut, top = fields["LAYERS"]
        cut_w, cut_h = (float(v) / dbu for v in fields["CUTSIZE"])
        space_x, space_y = (float(v) / dbu for v in fields["CUTSPACING"])
        rows, cols = (int(v) for v in fields.get("ROWCOL", ["1", "1"]))
        enclosure = [float(v) / dbu for v in fields["ENCLOSURE"]]
        origin_x, origin_y = (float(v) / dbu for v in fields.get("ORIGIN", ["0", "0"]))
        offset = [float(v) / dbu for v in fields.get("OFFSET", ["0", "0", "0", "0"])]
        half_w = (cols * cut_w + (cols - 1) * space_x) / 2
        half_h = (rows * cut_h + (rows - 1) * space_y) / 2
        boxes = {}
        for layer, ex, ey, ox, oy in ((bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                                      (top, enclosure[2], enclosure[3], offset[2], offset[3])):
            cx, cy = origin_x + ox, origin_y + oy
            boxes[layer] = (cx - half_w - ex, cy - half_h - ey, cx + half_w + ex, cy + half_h + ey)
        records[name] = {"cut": cut, "cuts": rows * cols, "metals": boxes}
    return records


def turn(box, orient, size=(0.0, 0.0)):
    w, h = size
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    moves = {"N": lambda x, y: (x, y), "S": lambda x, y: (w - x, h - y),
             "W": lambda x, y: (h - y, x), "E": lambda x, y: (y, w - x),
             "FN": lambda x, y: (w - x, y), "FS": lambda x, y: (x, h - y),
             "FW": lambda x, y: (y, x), "FE": lambda x, y: (h - y, w - x)}
    points = [moves[orient](x, y) for x, y in corners]
    return (min(p[0] for p in points), min(p[1] for p in points),
            max(p[0] for p in points), max(p[1] for p in points))


def place_via(sites, wires, net, name, via, at, orient, shape=None):
    metals = {}
    for layer, box in via["metals"].items():
        # a via turns about its own origin, so no cell size here
        x0, y0, x1, y1 = turn(box, orient)
        metals[layer] = (at[0] + x0, at[1] + y0, at[0] + x1, at[1] + y1)
    pair = "|".join(sorted(metals))
    box = (min(b[0] for b in metals.values()), min(b[1] for b in metals.values()),
           max(b[2] for b in metals.values()), max(b[3] for b in metals.values()))
    site = {"name": name, "net": net, "cut": via["cut"], "cuts": via["cuts"], "at": at, "box": box,
            "current": 0.0, "links": 0}
    sites.add((net, pair), box, site)
    for layer, metal in metals.items():
        add_wire(wires, net, layer, metal, f"via {name}", shape)


def add_wire(wires, net, layer, box, origin, shape=None, owner=None):
    wires.add((net, layer), box, {"box": box, "net": net, "layer": layer, "origin": origin, "shape": shape,
                                  "owner": owner})


def def_special_nets(words, dbu, nets, via_defs, wires, sites):
    for item in statements(words):
        if item[0] != "-" or item[1] not in nets:
            continue
        net = item[1]
        layer = point = shape = None
        k = 2
        while k < len(item):
            word = item[k]
            if word == "+" and item[k + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                k += 3 if item[k + 1] == "SHIELD" else 2
                layer, width, point, shape = item[k], float(item[k + 1]) / dbu, None, None
                k += 2
            elif word == "NEW" and layer is not None:
                layer, width, point, shape = item[k + 1], float(item[k + 2]) / dbu, None, None
                k += 3
            elif word == "+" and item[k + 1] == "RECT":
                close = item.index(")", item.index(")", k) + 1)
                x0, y0, x1, y1 = (float(v) / dbu for v in item[k + 3:close] if v not in "()")
                add_wire(wires, net, item[k + 2], (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), "rect")
                layer = None
                k = close + 1
            elif word == "+" and item[k + 1] == "POLYGON":
                raise CheckError(f"net {net}: polygon wires on {item[k + 2]} are not supported")
            elif word == "+":
                if item[k + 1] == "SHAPE":
                    shape = item[k + 2]
                elif item[k + 1] not in ("STYLE", "MASK"):
                    layer = None
                k += 3
            elif word == "(":
                close = item.index(")", k)
                values = item[k + 1:close]
                k = close + 1
                if layer is None:
                    continue
                x = point[0] if values[0] == "*" else float(values[0]) / dbu
                y = point[1] if values[1] == "*" else float(values[1]) / dbu
                if point is not None:
                    add_path(wires, net, layer, width, point, (x, y), shape)
                point = (x, y)
            elif word == "MASK":
                k += 2
            elif layer is not None and point is not None:
                if word not in via_defs:
                    raise CheckError(f"net {net}: via {word} is defined in neither the DEF nor the LEF")
                k += 1
                orient = "N"
                if k < len(item) and item[k] in ORIENTS:
                    orient = item[k]
                    k += 1
                repeat_x = repeat_y = 1
                step_x = step_y = 0.0
                if k < len(item) and item[k] == "DO":
                    repeat_x, repeat_y = int(item[k + 1]), int(item[k + 3])
                    step_x, step_y = float(item[k + 5]) / dbu, float(item[k + 6]) / dbu
                    k += 7
                for i in range(repeat_x):
                    for j in range(repeat_y):
                        at = (point[0] + i * step_x, point[1] + j * step_y)
                        place_via(sites, wires, net, word, via_defs[word], at, orient, shape)
            else:
                k += 1


def add_path(wires, net, layer, width, start, end, shape=None):
    half = width / 2
    x0, x1 = sorted((start[0], end[0]))
    y0, y1 = sorted((start[1], end[1]))
    if y0 == y1:
        add_wire(wires, net, layer, (x0, y0 - half, x1, y1 + half), "wire", shape)
    elif x0 == x1:
        add_wire(wires, net, layer, (x0 - half, y0, x1 + half, y1), "wire", shape)
    else:
        raise CheckError(f"net {net}: diagonal wire on {layer} at ({start[0]:.3f}, {start[1]:.3f})")


def def_connections(words, nets):
    joined = {}
    for item in statements(words):
        if item[0] != "-" or item[1] not in nets:
            continue
        k = 2
        while k + 3 < len(item) and item[k] == "(":
            joined[item[k + 1], item[k + 2]] = item[1]
            k += 4
    return joined


def def_components(words, dbu, macros, wires, joined):
    missing = set()
    blocks = []
    for item in statements(words):
        if item[0] != "-":
            continue
        name, master = item[1], item[2]
        for k, word in enumerate(item):
            if word in ("PLACED", "FIXED", "COVER"):
                x, y, orient = float(item[k + 2]) / dbu, float(item[k + 3]) / dbu, item[k + 5]
                break
        else:
            continue
        if master not in macros:
            missing.add(master)
            continue
        macro = macros[master]
        if macro["class"] == "BLOCK":
            w, h = turn((0.0, 0.0) + macro["size"], orient, macro["size"])[2:]
            blocks.append((x, y, x + w, y + h))
        for pin, shapes in macro["pins"].items():
            net = joined.get((name, pin)) or joined.get(("*", pin))
            if net is None:
                continue
            for layer, x0, y0, x1, y1 in shapes:
                ox, oy = macro["origin"]
                box = turn((x0 + ox, y0 + oy, x1 + ox, y1 + oy), orient, macro["size"])
                box = (box[0] + x, box[1] + y, box[2] + x, box[3] + y)
                add_wire(wires, net, layer, box, f"pin {pin} of {name}", owner=macro["class"])
    return missing, blocks


# sign-off currents
def read_segments(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    count = 0
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        header = [column.strip() for column in next(reader, [])]
        missing = [column for column in CURRENT_COLUMNS if column not in header]
        if missing:
            raise CheckError(f"{path}: missing columns {', '.join(missing)}")
        index = [header.index(column) for column in CURRENT_COLUMNS]
        for number, row in enumerate(reader, 2):
            if not row:
                continue
            try:
                values = [row[i].strip() for i in index]
                segment = {"layers": (values[0], values[3]),
                           "ends": ((float(values[1]), float(values[2])), (float(values[4]), float(values[5]))),
                           "current": abs(float(values[6])), "line": f"{path.name}:{number}"}
            except (IndexError, ValueError):
                raise CheckError(f"{path}:{number}: cannot read '{','.join(row)}'") from None
            count += 1
            yield segment
    if not count:
        raise CheckError(f"{path} holds no segment")


# width that carries a segment's current and the shape that sets it, or None
def wire_width(wires, net, segment):
    layer = segment["layers"][0]
    (x0, y0), (x1, y1) = segment["ends"]
    if abs(y0 - y1) >= SNAP and abs(x0 - x1) >= SNAP:
        # the solver joins nodes of overlapping pin shapes diagonally, so the metal must hold one of the two L routes
        routes = []
        for corner in ((x1, y0), (x0, y1)):
            legs = [wire_width(wires, net, dict(segment, ends=ends)) for ends in (((x0, y0), corner), (corner, (x1, y1)))]
            if None not in legs:
                routes.append(min(legs, key=lambda leg: leg[0]))
        return max(routes, default=None, key=lambda route: route[0])
    if abs(y0 - y1) < SNAP:
        start, end, line, spans = min(x0, x1), max(x0, x1), y0, lambda b: (b[0], b[2], b[1], b[3])
    else:
        start, end, line, spans = min(y0, y1), max(y0, y1), x0, lambda b: (b[1], b[3], b[0], b[2])
    box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    shapes = [spans(shape["box"]) + (shape,) for shape in wires.over((net, layer), box)]

    # between each pair of shape edges the widest shape that holds the line carries the current
    edges = sorted({start, end} | {e for shape in shapes for e in shape[:2] if start < e < end})
    narrowest = None
    for middle in [(a + b) / 2 for a, b in zip(edges, edges[1:])] or [start]:
        across = [(b - a, shape) for s0, s1, a, b, shape in shapes
                  if s0 - SNAP <= middle <= s1 + SNAP and a - SNAP <= line <= b + SNAP]
        if not across:
            return None
        widest = max(across, key=lambda pair: pair[0])
        if narrowest is None or widest[0] < narrowest[0]:
            narrowest = widest
    return narrowest


def via_site(sites, net, segment):
    pair = "|".join(sorted(segment["layers"]))
    p0, p1 = segment["ends"]
    middle = ((p0[0] + p1[0]) / 2, (p0[1] + p1[1]) / 2)
    near = sites.at((net, pair), p0) + sites.at((net, pair), p1)
    if not near:
        # the solver may move a via's node onto the nearest node of the strap
        near = sites.near((net, pair), middle, 2.5)
    if not near:
        return None
    return min(near, key=lambda site: math.hypot(site["at"][0] - middle[0], site["at"][1] - middle[1]))


def main():
    parser = argparse.ArgumentParser(description="DC current density of the supply nets against the LEF limits")
    parser.add_argument("signoff_dir", nargs="?", default="build/signoff/pseq_chip")
    parser.add_argument("--tech-lef", default=os.path.expandvars(
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    parser.add_argument("--lef", action="append", default=[], help="cell, macro and pad LEF for pin shapes")
    parser.add_argument("--def", dest="def_file", help="default: SIGNOFF_DIR/layout/final.def")
    parser.add_argument("--nets", nargs="*", help="default: every NET.current.csv in SIGNOFF_DIR/ir")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--fraction", type=float, default=0.70)
    parser.add_argument("--top", type=int, default=3, help="worst items printed per net and layer")
    parser.add_argument("--report", help="write the worst item of each class of supply metal to this file")
    args = parser.parse_args()

    try:
        failures = check(args)
    except (CheckError, OSError) as error:
        print(f"ERROR {error}")
        print("CURRENT DENSITY FAIL: the check could not run")
        return 1
    if failures:
        print(f"CURRENT DENSITY FAIL: {failures} item{'s' if failures > 1 else ''} over {args.fraction:.0%} "
              f"of the limit at {args.scale} times the sign-off currents")
        return 1
    print(f"CURRENT DENSITY PASS: every item under {args.fraction:.0%} of the limit "
          f"at {args.scale} times the sign-off currents")
    return 0


def build_network(tech_lef, lefs, def_file, nets):
    layers, lef_vias, macros = {}, {}, {}
    read_lef(tech_lef, layers, lef_vias, macros)
    for path in lefs:
        read_lef(path, layers, lef_vias, macros)

    if not Path(def_file).is_file():
        raise CheckError(f"{def_file} is missing")
    dbu, sections = def_sections(def_file)
    via_defs = {name: via_record(name, shapes, layers) for name, shapes in lef_vias.items()
                if len({s[0] for s in shapes}) == 3}
    via_defs.update(def_vias(sections.get("VIAS", []), dbu, layers))
    wires, sites = Index(), Index()
    def_special_nets(sections.get("SPECIALNETS", []), dbu, set(nets), via_defs, wires, sites)
    blocks = []
    if lefs:
        joined = def_connections(sections.get("SPECIALNETS", []), set(nets))
        missing, blocks = def_components(sections.get("COMPONENTS", []), dbu, macros, wires, joined)
        if missing:
            print(f"note: no LEF for {', '.join(sorted(missing))}, so their pins give no widths")

    # the core ring's outer edge parts the core's grid from the pad connections
    rings = [item["box"] for item in wires.items if item["shape"] == "RING"]
    ring_box = None
    if rings:
        ring_box = (min(b[0] for b in rings), min(b[1] for b in rings),
                    max(b[2] for b in rings), max(b[3] for b in rings))
    return {"layers": layers, "wires": wires, "sites": sites, "blocks": blocks, "ring_box": ring_box,
            "sections": sections, "dbu": dbu}


def check(args):
    signoff_dir = Path(args.signoff_dir)
    ir_dir = signoff_dir / "ir"
    nets = args.nets or sorted(path.name[:-len(".current.csv")] for path in ir_dir.glob("*.current.csv"))
    if not nets:
        raise CheckError(f"no NET.current.csv in {ir_dir}")

    def_file = Path(args.def_file or signoff_dir / "layout" / "final.def")
    network = build_network(args.tech_lef, args.lef, def_file, nets)

    failures = 0
    summaries = {}
    for net in nets:
        over, summaries[net] = check_net(args, net, read_segments(ir_dir / f"{net}.current.csv"), network)
        failures += over
    if args.report:
        write_report(args, def_file, ir_dir, summaries)
    return failures


def check_net(args, net, segments, network):
    layers, wires, sites = network["layers"], network["wires"], network["sites"]
    worst = defaultdict(list)
    over = []
    count = 0
    unknown = []
    classes = {}

    def judge(layer, what, current, limit, at, kind, where):
        nonlocal count
        count += 1
        item = {"layer": layer, "what": what, "current": current, "limit": limit, "at": at,
                "share": current * args.scale / limit, "class": kind, "where": where}
        if item["share"] > args.fraction:
            over.append(item)
        summary = classes.setdefault(kind, {"items": 0, "worst": item})
        summary["items"] += 1
        if item["share"] > summary["worst"]["share"]:
            summary["worst"] = item
        ranked = worst[layer]
        ranked.append(item)
        if len(ranked) > 4 * args.top:
            ranked.sort(key=lambda i: -i["share"])
            del ranked[args.top:]

    for segment in segments:
        layer, other = segment["layers"]
        for name in (layer, other):
            if name not in layers:
                raise CheckError(f"{segment['line']}: layer {name} is not in the LEF")
            if layers[name]["density"] is None and not layers[name]["table"]:
                raise CheckError(f"{segment['line']}: {name} has no DCCURRENTDENSITY in the LEF")
        if layer == other:
            fit = wire_width(wires, net, segment)
            if fit is None:
                unknown.append(segment)
                continue
            width, shape = fit
            (x0, y0), (x1, y1) = segment["ends"]
            judge(layer, f"{width:.3f} um wide", segment["current"], limit_of(layers, layer, width=width),
                  f"({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})",
                  wire_class(network, layer, shape, ((x0 + x1) / 2, (y0 + y1) / 2)), shape["origin"])
        else:
            site = via_site(sites, net, segment)
            if site is None:
                unknown.append(segment)
                continue
            site["current"] += segment["current"]
            site["links"] += 1

    for site in (site for site in sites.items if site["net"] == net and site["links"]):
        if layers[site["cut"]]["density"] is None:
            raise CheckError(f"{site['cut']} has no DCCURRENTDENSITY in the LEF")
        judge(site["cut"], f"{site['cuts']} cut{'s' if site['cuts'] > 1 else ''} ({site['name']})",
              site["current"], limit_of(layers, site["cut"], cuts=site["cuts"]),
              f"({site['at'][0]:.3f}, {site['at'][1]:.3f})", via_class(network, site), None)

    # a segment that no metal of the net backs is the solver's own, and its current is not judged
    if unknown:
        for segment in unknown[:10]:
            (x0, y0), (x1, y1) = segment["ends"]
            print(f"ERROR {net} {segment['line']}: tool: the sign-off network has a segment on "
                  f"{segment['layers'][0]}/{segment['layers'][1]} from ({x0:.4f}, {y0:.4f}) to ({x1:.4f}, {y1:.4f}) "
                  f"where no wire, via or pin shape of {net} lies, so it has no width or cut count")
        hint = "" if args.lef else " (pin shapes need --lef with the cell, macro and pad LEFs)"
        raise CheckError(f"{net}: {len(unknown)} segments without metal{hint}")

    # worst items by layer, then everything over the bar
    for layer in sorted(worst):
        for item in sorted(worst[layer], key=lambda i: -i["share"])[:args.top]:
            report(net, item, args.fraction)
    listed = {id(item) for ranked in worst.values() for item in sorted(ranked, key=lambda i: -i["share"])[:args.top]}
    for item in sorted(over, key=lambda i: -i["share"]):
        if id(item) not in listed:
            report(net, item, args.fraction)

    top = max((item for ranked in worst.values() for item in ranked), key=lambda i: i["share"])
    print(f"{net}: {count} wires and vias, worst {top['share']:.1%} of the limit on {top['layer']} "
          f"at {top['at']}, {len(over)} over {args.fraction:.0%}")
    return len(over), classes


# classes of supply metal, in the order of the report
WIRE_CLASSES = ["Metal1 rails", "Metal2 to Metal4", "Metal5 straps over the SRAMs", "Metal5 via stacks",
                "TopMetal1 straps", "TopMetal2 straps", "core ring"]
PAD_CLASS = "pad connections"


def outside(box, point):
    return box is not None and not inside(box, point)


def wire_class(network, layer, shape, middle):
    ring_box = network["ring_box"]
    beyond = ring_box is not None and (shape["box"][0] < ring_box[0] - SNAP or shape["box"][1] < ring_box[1] - SNAP
                                       or shape["box"][2] > ring_box[2] + SNAP or shape["box"][3] > ring_box[3] + SNAP)
    if shape["owner"] in ("PAD", "COVER") or beyond or outside(ring_box, middle):
        return PAD_CLASS
    if shape["shape"] == "RING":
        return "core ring"
    if layer == "Metal1":
        return "Metal1 rails"
    if layer in ("Metal2", "Metal3", "Metal4"):
        return "Metal2 to Metal4"
    if layer == "Metal5":
        box = shape["box"]
        over = any(box[0] < b[2] and b[0] < box[2] and box[1] < b[3] and b[1] < box[3] for b in network["blocks"])
        return "Metal5 straps over the SRAMs" if over and shape["shape"] == "STRIPE" else "Metal5 via stacks"
    if layer in ("TopMetal1", "TopMetal2"):
        return f"{layer} straps"
    return layer


def via_class(network, site):
    return PAD_CLASS if outside(network["ring_box"], site["at"]) else f"{site['cut']} vias"


def write_report(args, def_file, ir_dir, summaries):
    lines = [
        "DC current density of the core supplies",
        "",
        f"currents: {ir_dir}/NET.current.csv, sign-off's per-segment currents at workload power,",
        f"  multiplied by {args.scale}",
        f"layout: {def_file}",
        f"limit: DCCURRENTDENSITY AVERAGE of the technology LEF, per um of width or per cut;",
        f"  the bar is {args.fraction:.0%} of it",
        "share: current times {0} over the limit".format(args.scale),
        "",
    ]
    order = WIRE_CLASSES + sorted({kind for classes in summaries.values() for kind in classes
                                   if kind not in WIRE_CLASSES and kind != PAD_CLASS}) + [PAD_CLASS]
    header = f"{'class':30} {'items':>7} {'mA x1.25':>9} {'limit mA':>9} {'share':>6}  worst item"
    verdict = "PASS"
    for net, classes in summaries.items():
        lines += [net, header, "-" * len(header)]
        for kind in order:
            if kind not in classes:
                lines.append(f"{kind:30} {0:>7}  none in the network")
                continue
            summary = classes[kind]
            item = summary["worst"]
            flag = "" if item["share"] <= args.fraction else "  OVER"
            if flag:
                verdict = "FAIL"
            lines.append(f"{kind:30} {summary['items']:>7} {item['current'] * args.scale * 1000:>9.4f} "
                         f"{item['limit'] * 1000:>9.3f} {item['share']:>6.1%}  {item['layer']} {item['what']}, "
                         f"{item['where'] + ', ' if item['where'] else ''}at {item['at']}{flag}")
        lines.append("")
    lines += [
        "Outside this report: the path inside the pad cells and bond pads, from the bond pad to the",
        "pad's core-side supply pins, which has no segment in sign-off's network; the pads' own",
        "current, which sign-off leaves out; and the IOVDD and IOVSS pad-ring supplies.",
        "",
        f"CURRENT DENSITY {verdict}: worst item of every class against {args.fraction:.0%} of the limit",
    ]
    Path(args.report).write_text("\n".join(lines) + "\n")


def report(net, item, bar):
    flag = "OVER" if item["share"] > bar else "ok"
    print(f"{flag:4} {net} {item['layer']} {item['what']} at {item['at']}: {item['current'] * 1000:.4f} mA, "
          f"{item['share']:.1%} of {item['limit'] * 1000:.3f} mA")


if __name__ == "__main__":
    sys.exit(main())
