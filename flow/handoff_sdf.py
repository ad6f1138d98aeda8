#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# The SRAM macros' Liberty has one read arc, from A_CLK to A_DOUT, while the kit's simulation
# model has a second read path from A_BIST_CLK, which would keep the model's 1 ns. Both clock pins
# take clk, and the simulator takes the shorter of two paths that start together, so every read,
# functional or BIST, came out 1 ns after the clock instead of 2.3 to 7.3 ns. The A_BIST_CLK path
# gets the delays of the A_CLK arc, since both ports read through the same circuit.
READ_CLOCK = "A_CLK"
BIST_CLOCK = "A_BIST_CLK"


class SdfError(Exception):
    pass


def read_netlist(path, top):
    text = Path(path).read_text()
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise SdfError(f"{path}: no module {top}")
    ports = set()
    instances = {}
    pins = {}
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            declared = re.fullmatch(r"\s*\w+\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*", statement)
            if not declared:
                raise SdfError(f"{path}: port declaration not understood: {statement.strip()}")
            if declared.group(1):
                high, low = int(declared.group(2)), int(declared.group(3))
                ports.update(f"{declared.group(4)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(declared.group(4))
            continue
        if words[0] in ("wire", "assign", "supply0", "supply1", "tri"):
            continue
        instance = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if not instance:
            raise SdfError(f"{path}: statement not understood: {statement.strip()[:80]}")
        cell, name = instance.group(1), instance.group(2).lstrip("\\")
        instances[name] = cell
        pins.setdefault(cell, set()).update(re.findall(r"\.(\w+)\s*\(", statement))
    if not instances:
        raise SdfError(f"{path}: module {top} has no instances")
    return ports, instances, pins


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# instance of an SDF pin, None for a port of the design
def instance_of(pin):
    split = re.fullmatch(r"(.*[^\\])/([^/]+)", pin)
    return plain(split.group(1)) if split else None


def fit(lines, ports, instances, pins, left_out):
    bist_cells = {cell for cell, used in pins.items() if {READ_CLOCK, BIST_CLOCK} <= used}
    absent = Counter()
    dropped = []
    paths_added = Counter()
    output = []
    cell_type = instance = None
    block = []

    def close_block():
        # a macro's block gets A_BIST_CLK rows beside its A_CLK rows, unless it has them already
        if instances.get(instance) in bist_cells:
            have = {m.group(1) for line in block
                    if (m := re.match(rf"\s*\(IOPATH {BIST_CLOCK} (\S+) ", line))}
            for line in block:
                output.append(line)
                read = re.match(rf"(\s*)\(IOPATH {READ_CLOCK} (\S+) (.*)$", line)
                if read and read.group(2) not in have:
                    output.append(f"{read.group(1)}(IOPATH {BIST_CLOCK} {read.group(2)} {read.group(3)}")
                    paths_added[instance] += 1
            if not paths_added[instance] and not have:
                raise SdfError(f"{instance} ({cell_type}) has no {READ_CLOCK} read arc to copy")
        else:
            output.extend(block)
        block.clear()

    # The layout's SDF also times the wires into the bond pads and antenna diodes, which the
    # logic netlist leaves out. No cell of the netlist reads them, and their load is already in
    # the delays of each net's driver and other wires, so they are left out here too.
    for number, line in enumerate(lines, 1):
        if re.match(r"\s*\(CELL\s*$", line):
            close_block()
            cell_type = instance = None
        if (match := re.match(r'\s*\(CELLTYPE "([^"]+)"\)', line)):
            cell_type = match.group(1)
        if (match := re.match(r"\s*\(INSTANCE\s*(\S*)\s*\)", line)):
            instance = plain(match.group(1))
            if instance and instance not in instances:
                raise SdfError(f"line {number}: cell {instance} ({cell_type}) is not in the netlist")
            if instance and instances[instance] != cell_type:
                raise SdfError(f"line {number}: {instance} is {cell_type} here, {instances[instance]} in the netlist")
        if (match := re.match(r"\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s", line)):
            ends = [instance_of(pin) for pin in match.groups()]
            for pin, owner in zip(match.groups(), ends):
                if owner is None and plain(pin) not in ports:
                    raise SdfError(f"line {number}: {pin} is neither a pin of a cell nor a port")
                if owner is not None and owner not in instances and owner not in left_out:
                    raise SdfError(f"line {number}: {pin} is a pin of a cell in neither netlist")
            missing = [owner for owner in ends if owner in left_out]
            if missing:
                absent.update(left_out[owner] for owner in missing)
                dropped.append(f"{match.group(1)} {match.group(2)}")
                continue
        block.append(line)
    close_block()
    return output, dropped, absent, paths_added


def main():
    parser = argparse.ArgumentParser(description="one corner's SDF fitted to the logic netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("netlist", help="logic netlist")
    parser.add_argument("physical_netlist", help="netlist with every cell of the layout")
    parser.add_argument("sdf", help="SDF written from the layout, rewritten in place")
    args = parser.parse_args()

    try:
        ports, instances, pins = read_netlist(args.netlist, args.top)
        _, every_instance, _ = read_netlist(args.physical_netlist, args.top)
        if not instances.items() <= every_instance.items():
            raise SdfError(f"{args.physical_netlist} lacks cells of {args.netlist}")
        left_out = {name: cell for name, cell in every_instance.items() if name not in instances}
        lines = Path(args.sdf).read_text().splitlines()
        if not any(line.lstrip().startswith("(INTERCONNECT") for line in lines):
            raise SdfError(f"{args.sdf}: no INTERCONNECT entries")
        output, dropped, absent, paths_added = fit(lines, ports, instances, pins, left_out)
    except SdfError as error:
        print(f"SDF FAIL: {error}")
        return 1

    name = Path(args.sdf).name
    cells = ", ".join(f"{count} {cell}" for cell, count in sorted(absent.items()))
    print(f"{name}: {len(dropped)} wires into cells that the logic netlist leaves out, left out"
          f"{f' ({cells})' if cells else ''}")
    for wire in dropped:
        print(f"  {wire}")
    print(f"{name}: {sum(paths_added.values())} {BIST_CLOCK} read paths added on {len(paths_added)} macros, "
          f"with the delays of their {READ_CLOCK} arcs")
    for instance, count in sorted(paths_added.items()):
        print(f"  {instance} ({instances[instance]}): {count}")
    new = Path(args.sdf + ".new")
    new.write_text("\n".join(output) + "\n")
    new.replace(args.sdf)
    return 0


if __name__ == "__main__":
    sys.exit(main())
