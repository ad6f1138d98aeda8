#!/usr/bin/env python3
import argparse
import json
import sys

ENABLED = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$sdff": "$sdffe",
           "$dffsr": "$dffsre"}
WITH_ENABLE = set(ENABLED.values()) | {"$sdffce"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}


def word(value):
    return format(value, "032b")


def fail(message):
    sys.exit("formal_model: " + message)


class Design:
    def __init__(self, module):
        self.cells = module["cells"]
        self.names = module["netnames"]
        self.ports = module["ports"]
        used = [bit for cell in self.cells.values() for bits in cell["connections"].values()
                for bit in bits if isinstance(bit, int)]
        used += [bit for net in self.names.values() for bit in net["bits"] if isinstance(bit, int)]
        self.next_bit = max(used) + 1
        self.added = 0

    def add(self, kind, parameters, connections, outputs=(), attributes=None):
        directions = {port: "output" if port in outputs else "input" for port in connections}
        self.cells["$formal_model${}".format(self.added)] = {
            "hide_name": 1, "type": kind, "parameters": parameters,
            "attributes": attributes or {}, "port_directions": directions,
            "connections": connections,
        }
        self.added += 1

    def gate(self, kind, a, b):
        y = self.next_bit
        self.next_bit += 1
        self.add(kind, {"A_SIGNED": word(0), "B_SIGNED": word(0), "A_WIDTH": word(len(a)),
                        "B_WIDTH": word(len(b)), "Y_WIDTH": word(1)},
                 {"A": a, "B": b, "Y": [y]}, outputs=("Y",))
        return y


# flip-flops behind a clock gate take the core clock and the gate's enable
def move_to_enables(design, clock_name):
    clock = design.ports[clock_name]["bits"][0]
    drivers = {}
    for name, cell in design.cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    drivers[bit] = name

    moved = 0
    for name, cell in list(design.cells.items()):
        kind = cell["type"]
        if kind in LATCHES:
            fail("latch {} left in the design".format(name))
        if "CLK" not in cell["connections"] or kind.startswith("$mem"):
            continue
        (clock_bit,) = cell["connections"]["CLK"]
        if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
            fail("{} takes a falling edge".format(name))
        if clock_bit == clock:
            continue

        gate = design.cells.get(drivers.get(clock_bit))
        inputs = gate["connections"]["A"] + gate["connections"]["B"] if gate else []
        if gate is None or gate["type"] != "$and" or len(inputs) != 2 or clock not in inputs:
            fail("the clock of {} is neither {} nor a gated {}".format(name, clock_name, clock_name))
        enable = inputs[1] if inputs[0] == clock else inputs[0]

        if kind in ENABLED:
            cell["type"] = ENABLED[kind]
            cell["parameters"]["EN_POLARITY"] = word(1)
            cell["port_directions"]["EN"] = "input"
        elif kind in WITH_ENABLE:
            if int(cell["parameters"]["EN_POLARITY"], 2) != 1:
                fail("{} has a low enable".format(name))
            enable = design.gate("$and", cell["connections"]["EN"], [enable])
        else:
            fail("flip-flop type {} of {} not handled".format(kind, name))
        cell["connections"]["CLK"] = [clock]
        cell["connections"]["EN"] = [enable]
        moved += 1
    return moved


# each register of the first copy equals the register of the same name in the second
def pair_registers(design, first, second, differ):
    flop_bits = set()
    for cell in design.cells.values():
        if "CLK" in cell["connections"] and "Q" in cell["connections"]:
            flop_bits.update(cell["connections"]["Q"])

    def register(net):
        return net is not None and net["bits"] and all(bit in flop_bits for bit in net["bits"])

    # a register left to the proof is left under every name that it has
    left = set()
    found = set()
    for rest in differ:
        for prefix in (first, second):
            net = design.names.get(prefix + "." + rest)
            if register(net):
                left.update(net["bits"])
                found.add(rest)

    paired = set()
    unpaired = []
    for name in sorted(design.names):
        net = design.names[name]
        if not name.startswith(first + ".") or net.get("hide_name") or not register(net):
            continue
        rest = name[len(first) + 1:]
        if left.intersection(net["bits"]):
            continue
        other = design.names.get(second + "." + rest)
        if not register(other):
            unpaired.append(rest)
            continue
        key = (tuple(net["bits"]), tuple(other["bits"]))
        if net["bits"] == other["bits"] or key in paired:
            continue
        paired.add(key)
        equal = design.gate("$eq", net["bits"], other["bits"])
        design.add("$check",
                   {"ARGS_WIDTH": word(0), "FLAVOR": "assert", "FORMAT": "",
                    "PRIORITY": word(2**32 - 1), "TRG_ENABLE": word(0), "TRG_POLARITY": "",
                    "TRG_WIDTH": word(0)},
                   {"A": [equal], "ARGS": [], "EN": ["1"], "TRG": []},
                   attributes={"src": "{}.{} == {}.{}".format(first, rest, second, rest)})

    if differ - found:
        fail("no register {} in {}".format(", ".join(sorted(differ - found)), first))
    if unpaired:
        fail("no partner in {} for {}".format(second, ", ".join(unpaired)))
    return len(paired)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--pair", nargs=2, metavar=("FIRST", "SECOND"))
    parser.add_argument("--differ", nargs="*", default=[])
    args = parser.parse_args()

    source = json.load(open(args.source))
    if len(source["modules"]) != 1:
        fail("the design must be flat, it holds {}".format(", ".join(sorted(source["modules"]))))
    design = Design(next(iter(source["modules"].values())))

    summary = "{} flip-flops moved from gated clocks to enables".format(
        move_to_enables(design, args.clock))
    if args.pair:
        paired = pair_registers(design, args.pair[0], args.pair[1], set(args.differ))
        summary += ", {} registers paired, {} left to the proof".format(paired, len(args.differ))
    json.dump(source, open(args.target, "w"))
    print("formal_model: " + summary)


if __name__ == "__main__":
    main()
