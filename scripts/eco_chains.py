#!/usr/bin/env python3
"""Write the chain description of a changed layout from the base's and the change list.

A spare flip-flop joins a chain where the change list moves its scan input onto the output of a
flop of the chain and moves that flop's old successor onto the spare's output. The spare is
clocked through its cluster's own gate, which the description names as its clock.
"""
import argparse
import re
import sys


def read_changes(path):
    steps = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].split()
        if not line:
            continue
        if len(line) != 3 or line[0] not in ("move", "redrive"):
            sys.exit(f"{path}:{number}: not a move or redrive step")
        steps.append(line)
    return steps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="chain description of the base layout")
    parser.add_argument("changes", help="change list")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # spare flip-flops whose scan input moves onto a flop's output, and the successor that moves
    # onto the spare's output
    after = {}
    successor = {}
    for verb, pin, driver in read_changes(args.changes):
        if verb != "move":
            continue
        instance, pin_name = pin.rsplit("/", 1)
        driver_instance, driver_pin = driver.rsplit("/", 1)
        if pin_name == "SCD" and driver_pin == "Q":
            if re.search(r"\.spare_flop_\d+$", instance):
                after[driver_instance] = instance
            elif re.search(r"\.spare_flop_\d+$", driver_instance):
                successor[driver_instance] = instance

    lines = [line.split() for line in open(args.chains) if line.strip()]
    output = []
    header = None
    placed = set()
    for index, words in enumerate(lines):
        if words[0] == "chain":
            header = words
        output.append(words)
        if words[0] == "flop" and words[1] in after:
            spare = after[words[1]]
            following = lines[index + 1] if index + 1 < len(lines) else ["end"]
            if following[0] != "flop" or following[1] != successor.get(spare):
                sys.exit(f"{spare}: the flop after {words[1]} on the chain is {' '.join(following[:2])}, "
                         f"not {successor.get(spare)} as the change list has it")
            gate = spare.rsplit(".", 1)[0] + ".spare_clock_gate"
            output.append(["flop", spare, gate])
            header[4] = str(int(header[4]) + 1)
            placed.add(spare)
    missing = set(after.values()) - placed
    if missing:
        sys.exit("no chain holds the flop before " + " ".join(sorted(missing)))
    with open(args.out, "w") as out:
        for words in output:
            out.write(" ".join(words) + "\n")
    for spare in sorted(placed):
        print(f"{spare} joins a chain")


if __name__ == "__main__":
    main()
