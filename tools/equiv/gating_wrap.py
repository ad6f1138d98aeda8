#!/usr/bin/env python3
import argparse
import re
import sys


def unit_interface(text, module):
    match = re.search(r"\bmodule\s+%s\b" % re.escape(module), text)
    if not match:
        sys.exit("gating_wrap: no module %s" % module)
    position = match.end()
    rest = text[position:]
    imports = re.match(r"\s*(import\s+[\w:*]+\s*;)?", rest)
    position += imports.end()

    # parameters first, if any
    parameters = ""
    if text[position:].lstrip().startswith("#"):
        position = text.index("#", position)
        depth = 0
        for index in range(text.index("(", position), len(text)):
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
                if depth == 0:
                    parameters = text[position:index + 1]
                    position = index + 1
                    break

    start = text.index("(", position) + 1
    end = text.index(");", start)
    lines = []
    for line in text[start:end].splitlines():
        line = line.split("//")[0].strip().rstrip(",")
        if line:
            lines.append(line)
    return parameters, lines


def reference_registers(path):
    text = open(path).read()
    registers = []
    for kind, parameters, body in re.findall(
            r"\\\$(adff|dff|adffe|dffe|sdff|sdffe|aldff|dffsr)\s+#\((.*?)\)\s+\S+\s+\((.*?)\);", text, re.S):
        width = int(re.search(r"\.WIDTH\(32'd(\d+)\)", parameters).group(1))
        name = re.search(r"\.Q\(\\(\S+)\s*\)", body)
        if not name:
            sys.exit("gating_wrap: a register of %s drives no named net" % path)
        registers.append((name.group(1), width))
    if re.search(r"\\\$(mem|mem_v2|dlatch|adlatch)\b", text):
        sys.exit("gating_wrap: %s holds a memory or latch, which the wrapper cannot read" % path)
    return registers


parser = argparse.ArgumentParser()
parser.add_argument("--rtl", required=True, help="the unit's file, release 2.0")
parser.add_argument("--module", required=True)
parser.add_argument("--parameters", default="", help="NAME=VALUE,.. for the instance")
parser.add_argument("--ref", help="the release 1.1 reference of this wrapper")
parser.add_argument("--rename", action="append", default=[],
                    help="OLD=NEW: a register's release 2.0 name, with N for an index")
parser.add_argument("--output", required=True)
parser.add_argument("--candidate-output", help="the wrapper with the release 2.0 names")
parser.add_argument("--reference-extra", action="append", default=[],
                    help="SystemVerilog for the reference's wrapper only, in the order given")
parser.add_argument("--reference-read", action="append", default=[],
                    help="NAME=SIGNAL: the reference's register NAME, and the unit's output of that "
                    "name, are read through SIGNAL of the extra text")
parser.add_argument("--derived", action="append", default=[],
                    help="NAME=EXPRESSION: a one-bit register of release 2.0 alone, compared with "
                    "its value as an expression of release 1.1's registers")
parser.add_argument("--reference-output", action="append", default=[],
                    help="NAME=SIGNAL: an output that release 1.1's unit lacks, which the "
                    "reference's wrapper drives from SIGNAL of the extra text")
arguments = parser.parse_args()

parameter_block, ports = unit_interface(open(arguments.rtl).read(), arguments.module)
outputs = [re.findall(r"\w+", line)[-1] for line in ports if line.startswith("output")]

# The status flops' clock is clk itself in the RTL, through a mux that the layout feeds from the
# clock pad, so the wrapper ties it to clk rather than leave it a free input.
clock_aliases = [re.findall(r"\w+", line)[-1] for line in ports
                 if line.startswith("input") and re.findall(r"\w+", line)[-1] == "status_clk"]
ports = [line for line in ports if re.findall(r"\w+", line)[-1] not in clock_aliases]
registers = reference_registers(arguments.ref) if arguments.ref else []

# one output for each register of release 1.1, so that every one is compared
probes = []
for name, width in registers:
    # the macro model's output register belongs to no unit
    if ".u_sram." in name:
        continue
    if "$" in name or "\\" in name:
        sys.exit("gating_wrap: register %s has no name that a wrapper can read" % name)
    probes.append((name, width))

# a register that release 1.1 lacks, with the expression of release 1.1's registers that it equals
derived = [entry.split("=", 1) for entry in arguments.derived]
for index, (name, width) in enumerate(probes):
    ports.append("output logic [%d:0] probe_%d" % (width - 1, index))
for index, (name, expression) in enumerate(derived):
    ports.append("output logic derived_%d" % index)

# the unit's parameters pass through the wrapper, so that its ports can use them
values = dict(entry.split("=", 1) for entry in arguments.parameters.split(",") if entry)
names = re.findall(r"parameter\s+(?:int\s+)?(\w+)", parameter_block)
header = parameter_block
for name in values:
    if name not in names:
        sys.exit("gating_wrap: %s has no parameter %s" % (arguments.module, name))
    header = re.sub(r"(\b%s\s*=\s*)[^,)\n]+" % name, r"\g<1>" + values[name], header)
lines = ["module gating_top", "  import pseq_pkg::*;"]
if header:
    lines.append(header)
lines.append("(")
lines.append(",\n".join("  " + line for line in ports))
lines.append(");")
for name in clock_aliases:
    lines.append("  logic %s;" % name)
    lines.append("  assign %s = clk;" % name)
passed = ", ".join(".%s(%s)" % (name, name) for name in names)
instance = "  %s%s u_unit (.*%%s);" % (arguments.module, " #(%s)" % passed if passed else "")

used = set()
reads = dict(entry.split("=", 1) for entry in arguments.reference_read)
added = dict(entry.split("=", 1) for entry in arguments.reference_output)
for name in added:
    if name not in outputs:
        sys.exit("gating_wrap: %s has no output %s" % (arguments.module, name))


def reference_read(name):
    if name in reads:
        used.add(name)
        return reads[name]
    return name


def renamed(name):
    for entry in arguments.rename:
        old, new = entry.split("=", 1)
        pattern = "^" + re.escape(old).replace("N", r"(\d+)") + "$"
        match = re.match(pattern, name)
        if match:
            used.add(entry)
            return new.replace("N", match.group(1)) if match.groups() else new
    return name


for output, rename in ((arguments.output, False), (arguments.candidate_output, True)):
    if not output:
        continue
    text = list(lines)
    if rename:
        text.append(instance % "")
    else:
        # an output read through the extra text leaves the unit unconnected
        bypassed = [name for name in outputs if "u_unit." + name in reads]
        text.append(instance % "".join(", .%s()" % name for name in bypassed))
        for path in arguments.reference_extra:
            extra = open(path).read().splitlines()
            text.extend(("  " + line).rstrip() for line in extra)
        for name in bypassed:
            text.append("  assign %s = %s;" % (name, reference_read("u_unit." + name)))
        for name, signal in added.items():
            text.append("  assign %s = %s;" % (name, signal))
    for index, (name, width) in enumerate(probes):
        text.append("  assign probe_%d = %s;" % (index, renamed(name) if rename else reference_read(name)))
    for index, (name, expression) in enumerate(derived):
        text.append("  assign derived_%d = %s;" % (index, name if rename else expression))
    text.append("endmodule")
    with open(output, "w") as handle:
        handle.write("\n".join(text) + "\n")
for entry in arguments.rename:
    if entry not in used:
        sys.exit("gating_wrap: the rename %s meets no register" % entry)
for name in reads:
    if name not in used:
        sys.exit("gating_wrap: the reference read %s meets no register" % name)
print("%d registers" % len(probes))
