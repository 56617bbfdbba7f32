#!/usr/bin/env python3
"""Scan chain listing after a functional ECO"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Insert the registers that an ECO stitched into its chains, "
                                     "each ahead of the register it now drives, and write the listing.")
    parser.add_argument("--start", required=True, help="chain listing of the start layout")
    parser.add_argument("--inserts", required=True, help="new register and the register after it, one pair a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # read the start's chains
    chains = []
    for line in open(args.start):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            chains.append([words[1], words[2], []])
        else:
            chains[-1][2].append(words[0])

    # put each new register ahead of its successor
    for line in open(args.inserts):
        if not line.strip():
            continue
        new, successor = line.split()
        found = [chain for chain in chains if successor in chain[2]]
        if len(found) != 1:
            sys.exit(f"eco_chains: {successor} is in {len(found)} chains, not one")
        flops = found[0][2]
        if new in flops:
            sys.exit(f"eco_chains: {new} is already in chain {found[0][0]}")
        flops.insert(flops.index(successor), new)
        print(f"eco_chains: {new} into chain {found[0][0]} ahead of {successor}")

    with open(args.out, "w") as out:
        for index, clock, flops in chains:
            out.write(f"chain {index} {clock} {len(flops)}\n")
            for flop in flops:
                out.write(f"  {flop}\n")
    print(f"eco_chains: " + ", ".join(f"chain {index} {len(flops)} flops" for index, _, flops in chains))


if __name__ == "__main__":
    main()
