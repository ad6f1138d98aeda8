#!/usr/bin/env python3
"""Wire and vias that a change draws and takes away, by layer, from the base's and the changed DEF.

Reads the regular wiring of every net, and lists the nets whose wiring differs: those whose
connections changed, and any other net that the router moved.
"""
import argparse
import re
import sys

import klayout.db as db


def read_widths(tech_lef):
    widths = {}
    layer = None
    for line in open(tech_lef):
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"] and len(words) > 1:
            layer = words[1]
        elif words[:1] == ["WIDTH"] and layer and layer not in widths:
            widths[layer] = int(round(float(words[1]) * 1000))
        elif words[:1] == ["END"]:
            layer = None
    return widths


def read_nets(path):
    nets = {}
    current = None
    text = []
    inside = False
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match:
            if current:
                nets[current] = " ".join(text)
            current = match.group(1)
            text = [line.strip()]
        else:
            text.append(line.strip())
    if current:
        nets[current] = " ".join(text)
    if not nets:
        sys.exit(f"{path}: no NETS section")
    return nets


def pins(text):
    head = text.split("+ ROUTED")[0]
    return set(re.findall(r"\( (\S+ \S+) \)", head))


def shapes(text, widths):
    regions = {}
    vias = {}
    start = text.find("+ ROUTED")
    if start < 0:
        return regions, vias
    for statement in re.split(r"\+ ROUTED|NEW", text[start:]):
        statement = statement.strip().rstrip(";").strip()
        if not statement:
            continue
        layer = statement.split()[0]
        points = []
        previous = None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement):
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            points.append((x, y))
            previous = (x, y)
        rect = re.search(r"RECT \( (\S+) (\S+) (\S+) (\S+) \)", statement)
        if rect:
            x, y = points[0]
            a, b, c, d = (int(value) for value in rect.groups())
            regions.setdefault(layer, db.Region()).insert(db.Box(x + a, y + b, x + c, y + d))
            continue
        half = widths[layer] // 2
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            regions.setdefault(layer, db.Region()).insert(
                db.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
        via = re.search(r"\) ([A-Za-z]\w*)\s*$", statement)
        if via:
            cut = "Via" + re.search(r"[Vv]ia(\d)", via.group(1)).group(1)
            vias.setdefault(cut, set()).add((points[-1], via.group(1)))
    return regions, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_def")
    parser.add_argument("changed_def")
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    widths = read_widths(args.tech_lef)
    base = read_nets(args.base_def)
    changed = read_nets(args.changed_def)
    added = {}
    removed = {}
    vias_added = {}
    vias_removed = {}
    connected = []
    moved = []
    new_wire = {}
    moved_wire = {}
    for name in sorted(set(base) | set(changed)):
        old_text = base.get(name, "")
        new_text = changed.get(name, "")
        old_pins = pins(old_text)
        new_pins = pins(new_text)
        old_shapes, old_vias = shapes(old_text, widths)
        new_shapes, new_vias = shapes(new_text, widths)
        if old_pins != new_pins:
            connected.append(name)
        differs = False
        for layer in set(old_shapes) | set(new_shapes):
            before = old_shapes.get(layer, db.Region())
            after = new_shapes.get(layer, db.Region())
            plus = (after - before).area() / widths[layer] / 1000.0
            minus = (before - after).area() / widths[layer] / 1000.0
            if plus or minus:
                differs = True
                if old_pins != new_pins:
                    new_wire.setdefault(name, {})[layer] = after - before
                else:
                    moved_wire.setdefault(name, {})[layer] = after ^ before
            added[layer] = added.get(layer, 0.0) + plus
            removed[layer] = removed.get(layer, 0.0) + minus
        for cut in set(old_vias) | set(new_vias):
            plus = len(new_vias.get(cut, set()) - old_vias.get(cut, set()))
            minus = len(old_vias.get(cut, set()) - new_vias.get(cut, set()))
            if plus or minus:
                differs = True
            vias_added[cut] = vias_added.get(cut, 0) + plus
            vias_removed[cut] = vias_removed.get(cut, 0) + minus
        if differs and old_pins == new_pins:
            moved.append(name)

    print(f"nets with changed connections: {len(connected)}")
    print(f"nets whose wire moved without a change of connection: {len(moved)}")
    for name in moved:
        # the changed nets whose new wire lies within 1 um of the moved wire, on the same layer
        causes = set()
        places = []
        for layer, region in moved_wire[name].items():
            box = region.bbox()
            places.append(f"{layer} at ({box.center().x / 1000:.1f}, {box.center().y / 1000:.1f})")
            for other, wire in new_wire.items():
                if layer in wire and not (wire[layer].sized(1000) & region).is_empty():
                    causes.add(other)
        reason = f"makes way for the new wire of {', '.join(sorted(causes))}" if causes else "no new wire within 1 um"
        print(f"  moved {name}: {'; '.join(places)}; {reason}")
    print(f"{'layer':10} {'added um':>10} {'removed um':>11}")
    for layer in sorted(set(added) | set(removed)):
        if added[layer] or removed[layer]:
            print(f"{layer:10} {added[layer]:10.1f} {removed[layer]:11.1f}")
    print(f"{'cut':10} {'added':>10} {'removed':>11}")
    for cut in sorted(set(vias_added) | set(vias_removed)):
        if vias_added[cut] or vias_removed[cut]:
            print(f"{cut:10} {vias_added[cut]:10d} {vias_removed[cut]:11d}")


if __name__ == "__main__":
    main()
