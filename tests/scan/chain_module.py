#!/usr/bin/env python3
import argparse
import sys

CHAIN_COUNT = 16


def expected_pins(index):
    if index < 8:
        return f"ch_compare[{index}]", f"ch_drive[{index}]"
    return f"par_compare[{index - 8}]", f"par_drive[{index - 8}]"


def read_chains(path):
    chains = {}
    current = None
    with open(path) as description:
        for number, line in enumerate(description, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain" and len(words) == 6:
                index = int(words[1])
                if index in chains:
                    raise ValueError(f"line {number}: chain {index} given twice")
                current = {"scan_in": words[2], "scan_out": words[3], "flops": [],
                           "latches": [], "flop_count": int(words[4]),
                           "latch_count": int(words[5])}
                chains[index] = current
            elif words[0] in ("flop", "latch") and len(words) >= 2 and current is not None:
                current["flops" if words[0] == "flop" else "latches"].append(words[1])
            else:
                raise ValueError(f"line {number}: not a chain, flop or latch line")
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise ValueError(f"chains {sorted(chains)} given, 0 to {CHAIN_COUNT - 1} expected")
    for index, chain in chains.items():
        if (chain["scan_in"], chain["scan_out"]) != expected_pins(index):
            raise ValueError(f"chain {index} runs from {chain['scan_in']} to "
                             f"{chain['scan_out']}, not between its own pins")
        if len(chain["flops"]) != chain["flop_count"] or len(chain["latches"]) != chain["latch_count"]:
            raise ValueError(f"chain {index} lists {len(chain['flops'])} flops and "
                             f"{len(chain['latches'])} latches against its count line")
        if not chain["flops"]:
            raise ValueError(f"chain {index} is empty")
    return chains


def escaped(name):
    return "\\" + name + " "


def write_module(chains, path):
    longest = max(len(chain["flops"]) for chain in chains.values())
    lines = [
        "module pseq_scan_chains;",
        "",
        f"  localparam int CHAIN_COUNT = {CHAIN_COUNT};",
        f"  localparam int MAX_LENGTH = {longest};",
        "",
        f"  wire [MAX_LENGTH-1:0] state [CHAIN_COUNT];",
        "",
        "  function automatic int length(int chain);",
        "    case (chain)",
    ]
    for index in range(CHAIN_COUNT):
        lines.append(f"      {index}: return {len(chains[index]['flops'])};")
    lines += [
        "      default: return 0;",
        "    endcase",
        "  endfunction",
        "",
        "  function automatic int latches(int chain);",
        "    case (chain)",
    ]
    for index in range(CHAIN_COUNT):
        lines.append(f"      {index}: return {len(chains[index]['latches'])};")
    lines += [
        "      default: return 0;",
        "    endcase",
        "  endfunction",
        "",
    ]
    for index in range(CHAIN_COUNT):
        flops = chains[index]["flops"]
        for position, name in enumerate(flops):
            lines.append(f"  assign state[{index}][{position}] = pseq_scan_tb.dut.{escaped(name)}.Q;")
        for position in range(len(flops), longest):
            lines.append(f"  assign state[{index}][{position}] = 1'b0;")
    lines += ["", "endmodule", ""]
    with open(path, "w") as module:
        module.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("output")
    arguments = parser.parse_args()
    try:
        chains = read_chains(arguments.chains)
    except (OSError, ValueError) as problem:
        print(f"SCAN FAIL: {arguments.chains}: {problem}")
        return 1
    write_module(chains, arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
