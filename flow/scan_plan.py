#!/usr/bin/env python3
"""Scan chain counts of both levels."""

import argparse
import math
import re
import sys

CHAIN_LIMIT = 500
BALANCE = 0.05


def count_scan_flops(path):
    with open(path) as handle:
        return sum(1 for line in handle if line.split()[:1] == ["scan"])


def package_value(text, name):
    match = re.search(r"\b%s\s*=\s*(\d+)\s*;" % name, text)
    if not match:
        sys.exit("scan_plan: %s is not in the package" % name)
    return int(match.group(1))


def lengths(flops, chains):
    return math.floor(flops / chains), math.ceil(flops / chains)


def main():
    parser = argparse.ArgumentParser(description="Derive the chain counts from the scan flop counts")
    parser.add_argument("--partition", default="build/stripe_denoiser/scan_flops.txt")
    parser.add_argument("--top", default="build/melodica_nr/scan_flops.txt")
    parser.add_argument("--package", default="rtl/melodica_pkg.sv")
    arguments = parser.parse_args()

    part_flops = count_scan_flops(arguments.partition)
    top_flops = count_scan_flops(arguments.top)
    print("scan_plan: partition %d scan flops, top %d" % (part_flops, top_flops))

    # Start at the limit, then give the level with the longer chains one more chain at a time
    part_chains = math.ceil(part_flops / CHAIN_LIMIT)
    top_chains = math.ceil(top_flops / CHAIN_LIMIT)
    while True:
        shortest = min(lengths(part_flops, part_chains)[0], lengths(top_flops, top_chains)[0])
        longest = max(lengths(part_flops, part_chains)[1], lengths(top_flops, top_chains)[1])
        print("scan_plan: %d and %d chains, %d to %d flops" % (part_chains, top_chains, shortest, longest))
        if longest - shortest <= BALANCE * shortest:
            break
        if part_flops / part_chains > top_flops / top_chains:
            part_chains += 1
        else:
            top_chains += 1

    # Compare with the package
    with open(arguments.package) as handle:
        text = handle.read()
    package = (package_value(text, "PART_SCAN_CHAINS"), package_value(text, "TOP_SCAN_CHAINS"))
    print("scan_plan: PART_SCAN_CHAINS = %d, TOP_SCAN_CHAINS = %d, package holds %d and %d"
          % (part_chains, top_chains, package[0], package[1]))
    if package != (part_chains, top_chains):
        print("scan_plan: FAIL, the package chain counts differ")
        return 1
    print("scan_plan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
