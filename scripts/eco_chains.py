#!/usr/bin/env python3
"""Write a chain description with the registers that an ECO linked into the chains."""
import argparse


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="chain description of the base layout")
    parser.add_argument("links", help="lines of 'added-register previous-flop'")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    after = {}
    for line in open(args.links):
        words = line.split()
        if words:
            after[words[1].replace("\\", "")] = words[0].replace("\\", "")

    lines = [line.split() for line in open(args.chains) if line.strip()]
    header = None
    output = []
    placed = set()
    for words in lines:
        if words[0] == "chain":
            header = words
        output.append(words)
        if words[0] == "flop" and words[1] in after:
            name = after[words[1]]
            output.append(["flop", name, words[2]])
            header[4] = str(int(header[4]) + 1)
            placed.add(name)
    missing = set(after.values()) - placed
    if missing:
        raise SystemExit("no chain holds the flop before " + " ".join(sorted(missing)))
    with open(args.out, "w") as out:
        for words in output:
            out.write(" ".join(words) + "\n")


if __name__ == "__main__":
    main()
