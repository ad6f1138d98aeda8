#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

CHECKS = ["gds", "netlist", "lef", "liberty", "sdc", "spef", "readback", "monitor"]
NOT_CHECKED = [
    "GDS: layout against the netlist, design rules and density (sign-off's lvs and drc run on the",
    "  same stream); only its top cell, outline, seal ring and fill are read here",
    "netlists: function (sign-off's equivalence and the netlist simulations cover the logic one);",
    "  the supply connections of the physical netlist beyond their port names",
    "Liberty: arc values against a path-by-path timing of the layout; only that each model has every",
    "  pin and that the fast model's clock-to-output arcs are faster than the slow model's",
    "SPEF: values against a field solver; resistance is not spread between corners",
    "SDC: exceptions against intent; only that each file stands on its own with the netlist",
    "LEF abstract: obstructions against the layout",
    "process monitor: timing and function of the black box, which this revision does not place",
]


class CheckError(Exception):
    pass


def text_of(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"{path} is missing or empty")
    return path.read_text(errors="replace")


# lef: macro size and pins with direction and use
def lef_macro(path, name=None):
    text = re.sub(r"#[^\n]*", "", text_of(path))
    macros = re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if name is not None:
        macros = [m for m in macros if m[0] == name]
    if len(macros) != 1:
        raise CheckError(f"{path}: expected one MACRO{' ' + name if name else ''}, found {len(macros)}")
    macro, body = macros[0]
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
        use = re.search(r"\bUSE\s+(\w+)", pin_body)
        pins[pin] = (direction.group(1).upper() if direction else None, use.group(1).upper() if use else "SIGNAL")
    return {"name": macro, "size": (float(size.group(1)), float(size.group(2))) if size else None, "pins": pins,
            "obs": bool(re.search(r"^\s*OBS\b", body, re.M))}


# liberty: pins of the one cell, and the delay arcs of each
def groups(text, kind):
    for match in re.finditer(r"\b" + kind + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text):
        depth, k = 1, match.end()
        while depth and k < len(text):
            depth += {"{": 1, "}": -1}.get(text[k], 0)
            k += 1
        yield match.group(1), text[match.end():k - 1]


def liberty(path):
    text = re.sub(r"/\*.*?\*/", "", text_of(path), flags=re.S)
    cells = list(groups(text, "cell"))
    if len(cells) != 1:
        raise CheckError(f"{path}: expected one cell, found {len(cells)}")
    pins = {}
    for bus, body in groups(cells[0][1], "bus"):
        if not list(groups(body, "pin")):
            direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
            pins[bus] = direction.group(1) if direction else None
    supplies = {name for name, _ in groups(cells[0][1], "pg_pin")}
    arcs = {}
    for pin, body in groups(cells[0][1], "pin"):
        direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
        pins[pin] = direction.group(1) if direction else None
        for _, timing in groups(body, "timing"):
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)", timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            if not related or not kind or kind.group(1) not in ("rising_edge", "falling_edge", "combinational"):
                continue
            values = [float(v) for name in ("cell_rise", "cell_fall") for _, table in groups(timing, name)
                      for v in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", " ".join(re.findall(r"values\s*\((.*?)\)\s*;", table, re.S)))]
            if values:
                key = (pin, related.group(1).strip(), kind.group(1))
                arcs[key] = max(arcs.get(key, float("-inf")), max(values))
    if not pins:
        raise CheckError(f"{path}: the cell has no pins")
    return cells[0][0], pins, supplies, arcs


# verilog netlist: ports of the top and instances by master
def netlist(path, top):
    text = text_of(path)
    module = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise CheckError(f"{path}: no module {top}")
    body = module.group(1)
    header = body[:body.index(";")] if ";" in body else ""
    if re.search(r"\b(input|output|inout)\b", header):
        declarations = [d.strip() for d in header.strip().strip("()").split(",")]
        body = body[len(header) + 1:]
    else:
        declarations = re.findall(r"^\s*((?:input|output|inout)\b[^;]+);", body, re.M)
    ports = {}
    direction = width = None
    for declaration in declarations:
        words = declaration.replace("[", " [").split()
        if words and words[0] in ("input", "output", "inout"):
            direction, width = words[0], None
            words = [w for w in words[1:] if w not in ("wire", "reg", "logic")]
            if words and words[0].startswith("["):
                width = words[0]
                words = words[1:]
        for name in " ".join(words).split(","):
            name = name.strip()
            if not name:
                continue
            if width:
                high, low = (int(v) for v in width.strip("[]").split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    masters = Counter(re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", body, re.M))
    for keyword in ("input", "output", "inout", "wire", "assign", "module"):
        masters.pop(keyword, None)
    return ports, masters


def def_components(path):
    masters = Counter()
    die = None
    units = 1000.0
    with open(path) as handle:
        section = False
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                values = [float(v) / units for v in re.findall(r"-?\d+", line)]
                die = (max(values[0::2]) - min(values[0::2]), max(values[1::2]) - min(values[1::2]))
            elif words[0] == "COMPONENTS":
                section = True
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif section and words[0] == "-":
                masters[words[2]] += 1
    if not masters:
        raise CheckError(f"{path}: no COMPONENTS")
    return masters, die


def physical(master, patterns):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)


class Checker:
    def __init__(self, args):
        self.args = args
        self.lines = []
        self.failures = 0

    def result(self, view, ok, detail):
        self.lines.append(f"{'pass' if ok else 'FAIL'} {view}: {detail}")
        if not ok:
            self.failures += 1

    def run(self, name, function):
        try:
            function()
        except (CheckError, OSError, ValueError) as error:
            self.result(name, False, f"could not be checked: {error}")

    def gds(self):
        import klayout.db as db
        layout = db.Layout()
        layout.read(self.args.gds)
        tops = [cell.name for cell in layout.top_cells()]
        self.result("gds", tops == [self.args.top], f"top cells {', '.join(tops)}")
        top = layout.cell(self.args.top)
        _, die = def_components(self.args.def_file)
        box = top.dbbox()
        self.result("gds", box.width() >= die[0] - 0.01 and box.height() >= die[1] - 0.01,
                    f"outline {box.width():.2f} x {box.height():.2f} um against the die's {die[0]:.2f} x {die[1]:.2f}")
        seal = [cell.name for cell in layout.each_cell() if "seal" in cell.name.lower()]
        self.result("gds", bool(seal), f"seal ring cell {', '.join(seal) or 'missing'}")
        fill = 0
        for index in layout.layer_indexes():
            if layout.get_info(index).datatype == self.args.fill_datatype:
                shapes = top.begin_shapes_rec(index)
                while not shapes.at_end() and fill < 1000:
                    fill += 1
                    shapes.next()
        self.result("gds", fill > 0, f"fill shapes on datatype {self.args.fill_datatype} "
                    f"({'at least ' + str(fill) if fill else 'none'})")

    def netlist(self):
        components, _ = def_components(self.args.def_file)
        patterns = self.args.physical_cells
        ports, masters = netlist(self.args.netlist, self.args.top)
        logic = Counter({m: n for m, n in components.items() if not physical(m, patterns)})
        left = sorted(m for m in masters if physical(m, patterns))
        self.result("netlist", not left, f"logic netlist holds no physical cells{': ' + ', '.join(left) if left else ''}")
        self.result("netlist", masters == logic, f"{sum(masters.values())} instances, {sum(logic.values())} "
                    f"non-physical components in the DEF{self.differ(masters, logic)}")
        self.result("netlist", len(ports) == self.args.signal_ports, f"{len(ports)} ports, {self.args.signal_ports} expected")
        full_ports, full = netlist(self.args.physical_netlist, self.args.top)
        self.result("netlist", full == components, f"physical netlist {sum(full.values())} instances, "
                    f"{sum(components.values())} components in the DEF{self.differ(full, components)}")
        supplies = sorted(set(full_ports) - set(ports))
        self.result("netlist", bool(supplies) and set(ports) <= set(full_ports),
                    f"physical netlist has the logic ports and the supplies {', '.join(supplies) or 'none'}")

    @staticmethod
    def differ(a, b):
        keys = sorted(set(a) | set(b), key=lambda k: -abs(a.get(k, 0) - b.get(k, 0)))
        apart = [f"{k} {a.get(k, 0)}/{b.get(k, 0)}" for k in keys if a.get(k, 0) != b.get(k, 0)]
        return "; apart: " + ", ".join(apart[:5]) if apart else ""

    def lef(self):
        macro = lef_macro(self.args.lef, self.args.top)
        _, die = def_components(self.args.def_file)
        self.result("lef", macro["size"] is not None and abs(macro["size"][0] - die[0]) < 0.01
                    and abs(macro["size"][1] - die[1]) < 0.01, f"size {macro['size']} against the die's {die}")
        ports, _ = netlist(self.args.netlist, self.args.top)
        signals = {pin for pin, (_, use) in macro["pins"].items() if use not in ("POWER", "GROUND")}
        self.result("lef", signals == set(ports), f"{len(signals)} signal pins, {len(ports)} netlist ports"
                    f"{self.apart(signals, set(ports))}")
        wrong = [pin for pin in signals & set(ports)
                 if macro["pins"][pin][0] != ports[pin].upper()]
        self.result("lef", not wrong, f"pin directions as the netlist's{': ' + ', '.join(wrong[:5]) if wrong else ''}")
        self.result("lef", macro["obs"], "obstructions present")

    @staticmethod
    def apart(a, b):
        only_a, only_b = sorted(a - b), sorted(b - a)
        text = ""
        if only_a:
            text += f"; only in the first: {', '.join(only_a[:5])}"
        if only_b:
            text += f"; only in the second: {', '.join(only_b[:5])}"
        return text

    def liberty(self):
        macro = lef_macro(self.args.lef, self.args.top)
        models = {}
        signals = {pin for pin, (_, use) in macro["pins"].items() if use not in ("POWER", "GROUND")}
        supplies = set(macro["pins"]) - signals
        for corner, path in (("slow", self.args.slow_lib), ("fast", self.args.fast_lib)):
            cell, pins, pg_pins, arcs = liberty(path)
            models[corner] = arcs
            self.result("liberty", cell == self.args.top, f"{corner} model's cell {cell}")
            self.result("liberty", set(pins) == signals, f"{corner} model {len(pins)} signal pins, LEF "
                        f"{len(signals)}{self.apart(set(pins), signals)}")
            self.result("liberty", pg_pins == supplies, f"{corner} model supplies {', '.join(sorted(pg_pins))}, LEF "
                        f"{', '.join(sorted(supplies))}")
        shared = sorted(set(models["slow"]) & set(models["fast"]))
        self.result("liberty", bool(shared) and set(models["slow"]) == set(models["fast"]),
                    f"{len(shared)} delay arcs in both models")
        slower = [arc for arc in shared if models["fast"][arc] >= models["slow"][arc]]
        worst = max(shared, key=lambda arc: models["fast"][arc] / models["slow"][arc], default=None)
        detail = ""
        if worst:
            detail = (f", closest {worst[1]} to {worst[0]}: {models['fast'][worst]:.3f} ns fast, "
                      f"{models['slow'][worst]:.3f} ns slow")
        self.result("liberty", bool(shared) and not slower,
                    f"every delay arc of the fast model under the slow model's{detail}")

    def sdc(self):
        for path in self.args.sdc:
            text = text_of(path)
            clocks = re.findall(r"^create_clock\b", text, re.M)
            outside = re.findall(r"^\s*(source|read_sdc|include)\b", text, re.M)
            self.result("sdc", bool(clocks) and not outside,
                        f"{Path(path).name}: {len(clocks)} clocks, {len(outside)} reads of other files")

    def spef(self):
        totals = {}
        for corner, path, scale in (("slow", self.args.slow_spef, 1.12), ("fast", self.args.fast_spef, 0.88)):
            nets = 0
            total = 0.0
            unit = None
            with open(path) as handle:
                for line in handle:
                    if line.startswith("*C_UNIT"):
                        unit = float(line.split()[1])
                    elif line.startswith("*D_NET"):
                        nets += 1
                        total += float(line.split()[2])
            totals[corner] = (nets, total * (unit or 0.0))
            self.result("spef", unit == scale, f"{corner}: C_UNIT {unit} PF, {scale} expected")
        self.result("spef", totals["slow"][0] == totals["fast"][0] > 0,
                    f"{totals['slow'][0]} nets slow, {totals['fast'][0]} fast")
        self.result("spef", totals["slow"][1] > totals["fast"][1] > 0,
                    f"wire capacitance {totals['slow'][1]:.1f} pF slow, {totals['fast'][1]:.1f} pF fast")

    # lines of the read-back session: "readback KEY VALUE..."
    def readback(self):
        text = text_of(self.args.readback)
        facts = {}
        for line in text.splitlines():
            if line.startswith("readback "):
                words = line.split()
                facts[words[1]] = words[2:]
        views = str(Path(self.args.netlist).parent)
        messages = [line for line in text.splitlines() if re.match(r"\[(WARNING|ERROR)\b", line) and views in line]
        problems = [line for line in messages if not any(re.search(allowed, line) for allowed in self.args.allow)]
        errors = [line for line in text.splitlines() if re.match(r"(\[ERROR\b|Error:)", line)]
        self.result("readback", not problems and not errors,
                    f"{len(messages) - len(problems)} expected warnings on reading the views, "
                    f"{len(problems) + len(errors)} others{': ' + (problems + errors)[0] if problems or errors else ''}")
        ports, masters = netlist(self.args.netlist, self.args.top)
        expected = {"instances": sum(masters.values()), "ports": len(ports)}
        for key, value in expected.items():
            read = facts.get(key, ["none"])[0]
            self.result("readback", read == str(value), f"the tool read {read} {key} of the logic netlist, "
                        f"{value} in the file")
        for key in sorted(k for k in facts if k.startswith("clocks_")):
            self.result("readback", int(facts[key][0]) > 0, f"mode {key[7:]}: {facts[key][0]} clocks")
        # outputs left open by design (spare cells, the unused revision ties) have no wire to annotate
        counts = re.findall(r"Found (\d+) (unannotated|partially unannotated) drivers", text)
        listed = re.findall(r"Found \d+ unannotated drivers\.\n((?: \S+\n)*)", text)
        pins = [line.strip().replace("\\", "") for line in (listed[0].splitlines() if listed else [])]
        open_pins = [pin for pin in pins if any(fnmatch.fnmatchcase(pin, pattern) for pattern in self.args.open_outputs)]
        full = dict((kind, int(count)) for count, kind in counts)
        others = full.get("unannotated", -1) - len(open_pins)
        self.result("readback", len(counts) == 2 and len(pins) == full.get("unannotated", -1) and others == 0
                    and full.get("partially unannotated", -1) == 0,
                    "drivers without parasitics after reading the slow SPEF: "
                    + (", ".join(f"{count} {kind}" for count, kind in counts) or "no count")
                    + f", of which {len(open_pins)} open outputs of spare and revision cells")
        signals = [pin for pin, (_, use) in lef_macro(self.args.lef, self.args.top)["pins"].items()
                   if use not in ("POWER", "GROUND")]
        for corner in ("slow", "fast"):
            read = facts.get(f"liberty_{corner}", ["none"])[0]
            self.result("readback", read == str(len(signals)), f"the tool read {read} pins of the {corner} model, "
                        f"{len(signals)} signal pins in the LEF")

    def monitor(self):
        folder = Path(self.args.monitor)
        lefs = sorted(folder.glob("*.lef"))
        libs = sorted(folder.glob("*.lib"))
        stubs = sorted(folder.glob("*.v"))
        if not (lefs and libs and stubs):
            raise CheckError(f"{folder}: needs a LEF, a Liberty file and a Verilog stub")
        macro = lef_macro(lefs[0])
        width = self.args.keepout[2] - self.args.keepout[0]
        height = self.args.keepout[3] - self.args.keepout[1]
        self.result("monitor", macro["size"] == (width, height),
                    f"LEF size {macro['size']} against the keep-out's {(width, height)}")
        signals = {pin for pin, (_, use) in macro["pins"].items() if use not in ("POWER", "GROUND")}
        ports, _ = netlist(stubs[0], macro["name"])
        self.result("monitor", signals == set(ports), f"{len(signals)} LEF signal pins, {len(ports)} stub ports"
                    f"{self.apart(signals, set(ports))}")
        for path in libs:
            cell, pins, _, _ = liberty(path)
            bits = set()
            for pin in pins:
                members = {port for port in ports if port.split("[")[0] == pin and "[" in port}
                bits |= members if pin not in ports and members else {pin}
            self.result("monitor", cell == macro["name"] and bits == set(ports),
                        f"{path.name}: cell {cell}, {len(bits)} pins{self.apart(bits, set(ports))}")
        self.result("monitor", True, f"timing views: {', '.join(path.name for path in libs)}; a corner without "
                    "its own view is an estimate")


def main():
    parser = argparse.ArgumentParser(description="checks of the hand-off views")
    parser.add_argument("--top", default="pseq_chip")
    parser.add_argument("--only", default=",".join(CHECKS), help="comma-separated: " + ", ".join(CHECKS))
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--gds")
    parser.add_argument("--fill-datatype", type=int, default=22)
    parser.add_argument("--netlist")
    parser.add_argument("--physical-netlist")
    parser.add_argument("--physical-cells", nargs="*", default=[])
    parser.add_argument("--signal-ports", type=int)
    parser.add_argument("--lef")
    parser.add_argument("--slow-lib")
    parser.add_argument("--fast-lib")
    parser.add_argument("--slow-spef")
    parser.add_argument("--fast-spef")
    parser.add_argument("--sdc", nargs="*", default=[])
    parser.add_argument("--readback")
    parser.add_argument("--allow", nargs="*", default=[], help="patterns of read-back messages that are expected")
    parser.add_argument("--open-outputs", nargs="*", default=[], help="patterns of driver pins left open by design")
    parser.add_argument("--monitor")
    parser.add_argument("--keepout", nargs=4, type=float)
    parser.add_argument("--report")
    args = parser.parse_args()

    checker = Checker(args)
    only = [name for name in args.only.split(",") if name]
    for name in only:
        if name not in CHECKS:
            print(f"unknown check {name}")
            return 2
        checker.run(name, getattr(checker, name))
    lines = checker.lines + ["", "Not checked here:"] + ["  " + line for line in NOT_CHECKED] + [""]
    verdict = "FAIL" if checker.failures else "PASS"
    lines.append(f"HANDOFF CHECK {verdict}: {len(checker.lines) - checker.failures} passed, {checker.failures} failed")
    text = "\n".join(lines) + "\n"
    if args.report:
        Path(args.report).write_text(text)
    print(text, end="")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
