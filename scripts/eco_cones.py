#!/usr/bin/env python3
"""Write the fan-in cones of the registers that a functional change touches, taken from the
netlist synthesized from the patched RTL, as a Tcl list for the layout ECO.

A cone ends at the outputs of registers, latches, clock gates, pads and macros, whose names
synthesis keeps, so that the layout can find the same pins. Gates and nets of the new netlist
are named afresh in the layout. Buffers of the new netlist are passed through, because the
fanout that synthesis buffered for the whole netlist differs from the cones' own, and the layout
script buffers whatever the library's fanout limit asks for.
"""
import argparse
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(20000)


def read_liberty(paths):
    """Pin directions of every cell, and the cells that hold state."""
    directions = {}
    sequential = set()
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                brace = text.find("{", position)
                close = text.find("}", position)
                if brace != -1 and brace < close:
                    depth += 1
                    position = brace + 1
                else:
                    depth -= 1
                    position = close + 1
            body = text[start:position]
            pins = {}
            groups = list(re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", body))
            for number, group in enumerate(groups):
                end = groups[number + 1].start() if number + 1 < len(groups) else len(body)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body[group.end():end])
                if direction:
                    pins[group.group(2)] = direction.group(1)
            directions[name] = pins
            if re.search(r"\b(ff|latch|statetable|ff_bank|memory)\s*\(", body) \
                    or "clock_gating_integrated_cell" in body or "is_macro_cell" in body \
                    or "pad_cell" in body:
                sequential.add(name)
    return directions, sequential


def read_netlist(path):
    """Ports and instances of a flat structural netlist."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = re.finditer(r"(\\\S+|[\w$\[\]:']+|[();,.{}])", text)
    words = [token.group(1) for token in tokens]

    ports = {}
    buses = {}
    instances = {}
    index = 0
    count = len(words)
    while index < count:
        word = words[index]
        if word in ("input", "output", "inout"):
            direction = word
            index += 1
            width = None
            if words[index].startswith("["):
                width = words[index]
                index += 1
            while words[index] not in (";",):
                if words[index] != ",":
                    name = words[index]
                    ports[name] = direction
                    if width:
                        high, low = (int(value) for value in width.strip("[]").split(":"))
                        buses[name] = (high, low)
                index += 1
        elif word in ("wire", "module"):
            while words[index] != ";":
                index += 1
        elif word == "endmodule":
            break
        elif index + 2 < count and words[index + 2] == "(" and re.match(r"^[\w\\]", word) \
                and word not in ("assign",):
            cell = word
            name = words[index + 1].lstrip("\\")
            index += 3
            pins = {}
            while words[index] != ")":
                if words[index] == ".":
                    pin = words[index + 1]
                    assert words[index + 2] == "("
                    net = words[index + 3]
                    if net == ")":
                        index += 4
                        continue
                    if net == "{":
                        index += 4
                        bits = []
                        while words[index] != "}":
                            if words[index] != ",":
                                bits.append(words[index].lstrip("\\"))
                            index += 1
                        for number, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{number}]"] = bit
                        index += 2
                        continue
                    pins[pin] = net.lstrip("\\")
                    index += 5
                else:
                    index += 1
            instances[name] = (cell, pins)
        index += 1

    port_bits = {}
    for name, direction in ports.items():
        if name in buses:
            high, low = buses[name]
            for bit in range(min(high, low), max(high, low) + 1):
                port_bits[f"{name}[{bit}]"] = direction
        else:
            port_bits[name] = direction
    return port_bits, instances


class Netlist:
    def __init__(self, path, directions, sequential):
        self.ports, self.instances = read_netlist(path)
        self.directions = directions
        self.sequential = sequential
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            cell_pins = directions.get(cell)
            if cell_pins is None:
                raise SystemExit(f"{path}: cell {cell} of {name} is in no Liberty file")
            for pin, net in pins.items():
                direction = cell_pins.get(pin, cell_pins.get(re.sub(r"\[\d+\]$", "", pin)))
                if direction is None:
                    raise SystemExit(f"{path}: {cell} has no pin {pin}")
                if direction == "output":
                    self.driver[net] = (name, pin)

    def is_boundary(self, name):
        return self.instances[name][0] in self.sequential

    def is_register(self, name):
        cell = self.instances[name][0]
        return self.is_boundary(name) and "CLK" in self.directions[cell]

    def through_buffers(self, net):
        """The net behind a chain of buffers."""
        while True:
            source = self.driver.get(net)
            if source is None:
                return net
            cell, pins = self.instances[source[0]]
            if not re.match(r"^sg13g2_(buf|dlygate)", cell):
                return net
            net = pins["A"]

    def cone(self, net, cells):
        """Gates behind a net, and the boundary pins and input ports that feed them."""
        leaves = set()
        stack = [self.through_buffers(net)]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.driver.get(current)
            if source is None:
                if self.ports.get(current) != "input":
                    raise SystemExit(f"net {current} has no driver")
                leaves.add(("port", current))
                continue
            name, pin = source
            if self.is_boundary(name):
                leaves.add((name, pin))
                continue
            cells.add(name)
            for input_pin, input_net in self.instances[name][1].items():
                if input_pin != pin:
                    stack.append(self.through_buffers(input_net))
        return leaves


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist synthesized from the frozen RTL")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--registers", required=True,
                        help="registers of the frozen RTL whose next state the patch changes")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--tcl", required=True, help="cone list for the layout ECO")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions, sequential = read_liberty(args.lib)
    old = Netlist(args.old, directions, sequential)
    new = Netlist(args.new, directions, sequential)

    old_registers = {name for name in old.instances if old.is_register(name)}
    new_registers = {name for name in new.instances if new.is_register(name)}
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    if removed:
        raise SystemExit("the patch removes registers: " + " ".join(removed))
    if set(old.ports) != set(new.ports):
        raise SystemExit("the patch changes the ports, which an ECO on the layout cannot take")

    changed = []
    for line in open(args.registers):
        pattern = line.split("#")[0].strip()
        if not pattern:
            continue
        matches = sorted(name for name in old_registers
                         if re.fullmatch(re.escape(pattern).replace(r"\*", ".*") + r"\$.*", name))
        if not matches:
            raise SystemExit(f"register {pattern} matches nothing in the frozen netlist")
        changed.extend(matches)

    # data pins of the changed registers and every input of the added ones but clock and reset,
    # which join the nets of a register of the same module, clock and reset in the layout
    points = [(name, "D") for name in changed]
    for name in added:
        cell, pins = new.instances[name]
        for pin in pins:
            if directions[cell].get(pin) == "input" and pin not in ("CLK", "RESET_B"):
                points.append((name, pin))

    cells = set()
    leaves = set()
    for name, pin in points:
        leaves |= new.cone(new.instances[name][1][pin], cells)
    added_outputs = {(name, "Q") for name in added}

    with open(args.tcl, "w") as out:
        out.write("# generated by scripts/eco_cones.py from the netlist of the patched RTL\n")
        out.write("set eco_added_registers {\n")
        for name in added:
            cell, pins = new.instances[name]
            module = name.rsplit(".", 1)[0]
            clock = new.through_buffers(pins["CLK"])
            reset = new.through_buffers(pins.get("RESET_B", ""))
            twins = sorted(other for other in old_registers
                           if other.rsplit(".", 1)[0] == module
                           and new.through_buffers(new.instances[other][1]["CLK"]) == clock
                           and new.through_buffers(new.instances[other][1].get("RESET_B", "")) == reset)
            if not twins:
                raise SystemExit(f"no register of {module} shares {name}'s clock and reset")
            out.write(f"  {{{tcl_word(name)} {cell} {tcl_word(pins['Q'])} {tcl_word(twins[0])}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name in sorted(cells):
            cell, pins = new.instances[name]
            connections = " ".join(f"{pin} {tcl_word(new.through_buffers(net))}"
                                   for pin, net in sorted(pins.items()))
            out.write(f"  {{{tcl_word(name)} {cell} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_leaves {\n")
        for name, pin in sorted(leaves - added_outputs):
            net = pin if name == "port" else new.instances[name][1][pin]
            out.write(f"  {{{tcl_word(name)} {tcl_word(pin)} {tcl_word(net)}}}\n")
        out.write("}\n")
        out.write("set eco_endpoints {\n")
        for name, pin in points:
            net = new.through_buffers(new.instances[name][1][pin])
            out.write(f"  {{{tcl_word(name)} {pin} {tcl_word(net)}}}\n")
        out.write("}\n")

    kinds = defaultdict(int)
    for name in cells:
        kinds[new.instances[name][0]] += 1
    with open(args.report, "w") as out:
        out.write(f"registers changed          {len(changed)}\n")
        out.write(f"registers added            {len(added)}\n")
        out.write(f"gates in the new cones     {len(cells)}\n")
        out.write(f"leaves of the new cones    {len(leaves - added_outputs)}\n\n")
        for name in changed:
            out.write(f"changed  {name}\n")
        for name in added:
            out.write(f"added    {name}\n")
        out.write("\n")
        for cell in sorted(kinds):
            out.write(f"{cell:28s} {kinds[cell]}\n")


if __name__ == "__main__":
    main()
