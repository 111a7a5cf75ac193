#!/usr/bin/env python3
"""Scan shift simulation of a level's netlist."""

import argparse
import glob
import os
import random
import re
import sys

from netlist_sim import compile_netlists, run_simulation

PARTITIONS = 4
SHIFT_MARGIN = 8
BUFFERS = r"(BUF|HB|CKBUF)"
INVERTERS = r"(INV|CKINV)"


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            bit, position, instance = line.split()
            chains.setdefault(int(bit), []).append((int(position), instance))
    ordered = {}
    for bit, entries in chains.items():
        entries.sort()
        if [position for position, _ in entries] != list(range(len(entries))):
            sys.exit("shift: chain %d in %s does not count its positions from 0" % (bit, path))
        ordered[bit] = [instance for _, instance in entries]
    return ordered


def read_pins(text):
    """Map each pin of an instance to its net, one entry a bit for a concatenated bus."""
    pins = {}
    for pin, net in re.findall(r"\.(\w+)\((\{[^{}]*\}|[^()]*)\)", text):
        net = net.strip()
        if net.startswith("{"):
            bits = [bit.strip() for bit in net[1:-1].split(",")]
            for index, bit in enumerate(bits):
                pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
        else:
            pins[pin] = net
    return pins


def read_netlist(path):
    """Return the module's scan port width and its cells as (master, name, {pin: net})."""
    if not os.path.exists(path):
        sys.exit("shift: %s does not exist" % path)
    with open(path) as handle:
        text = handle.read()
    width = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", text, re.M)
    if not width:
        sys.exit("shift: %s has no scan_in bus" % path)
    cells = []
    assigns = []
    for statement in text.split(";"):
        statement = statement.strip()
        match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if match:
            assigns.append((match.group(2), match.group(1)))
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if match and match.group(1) not in ("module", "input", "output", "wire"):
            pins = read_pins(match.group(3))
            cells.append((match.group(1), match.group(2).lstrip("\\"), pins))
    return int(width.group(1)) + 1, cells, assigns, text


def connections(cells, assigns):
    """Map each net to the nets that buffers, inverters and assigns drive from it, with their inversion."""
    forward = {}
    for master, name, pins in cells:
        if "A" in pins and "Y" in pins:
            if re.match(BUFFERS, master):
                forward.setdefault(pins["A"], []).append((pins["Y"], 0))
            elif re.match(INVERTERS, master):
                forward.setdefault(pins["A"], []).append((pins["Y"], 1))
    for source, target in assigns:
        forward.setdefault(source, []).append((target, 0))
    return forward


def reach(forward, net):
    """Return every net that a net drives through buffers and inverters, with its inversion."""
    seen = {net: 0}
    pending = [net]
    while pending:
        source = pending.pop()
        for target, inversion in forward.get(source, []):
            if target not in seen:
                seen[target] = seen[source] ^ inversion
                pending.append(target)
    return seen


def trace_chains(chains, cells, assigns, head="scan_in[%d]", tail="scan_out[%d]"):
    """Follow each chain from its input to its output, and return the faults and each chain's added inversions."""
    flops = {name: pins for master, name, pins in cells if master.startswith("SDFH")}
    forward = connections(cells, assigns)
    faults = 0
    inversions = {}
    for bit, order in sorted(chains.items()):
        nets = reach(forward, head % bit)
        inversion = 0
        for position, instance in enumerate(order):
            pins = flops.get(instance.replace("\\", ""))
            if pins is None:
                print("shift: chain %d position %d: %s is no scan flop of the netlist" % (bit, position, instance))
                faults += 1
                break
            if pins.get("SI") not in nets:
                print("shift: chain %d position %d: SI of %s is not driven by the previous stage" % (bit, position, instance))
                faults += 1
                break
            inversion ^= nets[pins["SI"]]
            nets = reach(forward, pins.get("QN"))
        else:
            if tail % bit not in nets:
                print("shift: chain %d: its last stage does not drive %s" % (bit, tail % bit))
                faults += 1
            else:
                inversions[bit] = inversion ^ nets[tail % bit]
    return faults, inversions


def trace_partition_ports(cells, assigns, part_width):
    """Follow the top's scan pins to each partition's scan ports and back, with their inversions."""
    forward = connections(cells, assigns)
    stripes = {name: pins for master, name, pins in cells if master == "stripe_denoiser"}
    faults = 0
    inversions = {}
    for stripe in range(PARTITIONS):
        pins = stripes.get("u_stripe%d" % stripe)
        if pins is None:
            print("shift: the top has no u_stripe%d" % stripe)
            faults += 1
            continue
        for chain in range(part_width):
            bit = stripe * part_width + chain
            nets = reach(forward, "scan_in[%d]" % bit)
            into = pins.get("scan_in[%d]" % chain)
            outof = reach(forward, pins.get("scan_out[%d]" % chain))
            if into not in nets:
                print("shift: scan_in[%d] does not reach scan_in[%d] of u_stripe%d" % (bit, chain, stripe))
                faults += 1
            elif "scan_out[%d]" % bit not in outof:
                print("shift: scan_out[%d] of u_stripe%d does not reach scan_out[%d]" % (chain, stripe, bit))
                faults += 1
            else:
                inversions[bit] = nets[into] ^ outof["scan_out[%d]" % bit]
    return faults, inversions


def main():
    parser = argparse.ArgumentParser(description="Shift random data through every chain of a netlist")
    parser.add_argument("level", choices=["stripe_denoiser", "melodica_nr"])
    parser.add_argument("--netlist")
    parser.add_argument("--chains")
    parser.add_argument("--partition-netlist", default="build/stripe_denoiser/6_final.v")
    parser.add_argument("--partition-chains", default="build/stripe_denoiser/scan_chains.txt")
    parser.add_argument("--package", default="rtl/melodica_pkg.sv")
    parser.add_argument("--work")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    build = os.path.join("build", arguments.level)
    netlist = arguments.netlist or os.path.join(build, "6_final.v")
    chain_file = arguments.chains or os.path.join(build, "scan_chains.txt")
    work = arguments.work or os.path.join("build", "dft", "shift", arguments.level)
    os.makedirs(work, exist_ok=True)

    # Read the chains and trace them through the netlists
    width, cells, assigns, text = read_netlist(netlist)
    chains = read_chains(chain_file)
    netlists = [netlist]
    texts = [text]
    phases = {bit: 0 for bit in chains}
    faults, inversions = trace_chains(chains, cells, assigns)
    if arguments.level == "melodica_nr":
        part_width, part_cells, part_assigns, part_text = read_netlist(arguments.partition_netlist)
        part_chains = read_chains(arguments.partition_chains)
        part_faults, part_inversions = trace_chains(part_chains, part_cells, part_assigns)
        port_faults, port_inversions = trace_partition_ports(cells, assigns, part_width)
        faults += part_faults + port_faults
        netlists.append(arguments.partition_netlist)
        texts.append(part_text)
        for stripe in range(PARTITIONS):
            for bit, order in part_chains.items():
                top_bit = stripe * part_width + bit
                chains[top_bit] = order
                phases[top_bit] = stripe
                if bit in part_inversions and top_bit in port_inversions:
                    inversions[top_bit] = part_inversions[bit] ^ port_inversions[top_bit]
    if sorted(chains) != list(range(width)):
        sys.exit("shift: the chain files give bits %s, the netlist has %d scan ports" % (sorted(chains), width))
    print("shift: %s, %d chains of %d to %d flops, %d faults in the netlist trace"
          % (arguments.level, width, min(map(len, chains.values())), max(map(len, chains.values())), faults))
    added = sorted(bit for bit, inversion in inversions.items() if inversion)
    if added:
        print("shift: chains %s pass an odd number of inserted inverters" % added)

    # Number the clk edges from the first after test_mode rises
    # The partition's clk is its shift clock. At the top, phase P passes edges 4j + P + 1, and the
    # first four edges capture, because the retimed scan_en is still 0.
    longest = max(map(len, chains.values()))
    shifts = 2 * longest + SHIFT_MARGIN
    if arguments.level == "stripe_denoiser":
        edges = shifts

        def shift_edge(bit, shift):
            return shift + 1
    else:
        edges = 4 * (shifts + 1) + 4

        def shift_edge(bit, shift):
            return 4 * (shift + 1) + phases[bit] + 1

    # Draw a random pattern for each chain and derive what leaves its scan_out
    # scan_in holds the pattern bit only in the clk cycle of the chain's own edge and random data in
    # the others, so that a chain shifting on another edge fails.
    generator = random.Random(arguments.seed)
    stimulus = [[generator.randint(0, 1) for _ in range(width)] for _ in range(edges)]
    expected = [[0] * width for _ in range(edges)]
    compared = [[0] * width for _ in range(edges)]
    for bit, order in chains.items():
        length = len(order)
        pattern = [generator.randint(0, 1) for _ in range(shifts)]
        for shift in range(shifts):
            own = shift_edge(bit, shift)
            stimulus[own - 1][bit] = pattern[shift]
            if shift >= length - 1:
                expected[own - 1][bit] = pattern[shift - length + 1] ^ (length % 2) ^ inversions.get(bit, 0)
                compared[own - 1][bit] = 1

    # Write the vectors, most significant chain first
    digits = (width + 3) // 4
    for name, rows in (("stimulus", stimulus), ("expected", expected), ("compared", compared)):
        with open(os.path.join(work, name + ".hex"), "w") as handle:
            for row in rows:
                value = sum(value << bit for bit, value in enumerate(row))
                handle.write("%0*x\n" % (digits, value))

    # Compile the netlists with the kit's cell models and the project's SRAM models
    bench = "%s_shift_tb" % arguments.level
    sources = [arguments.package, "tb/shift/shift_checker.sv", "tb/shift/%s.sv" % bench]
    simulation = compile_netlists("shift", work, bench, sources, netlists, texts, sorted(glob.glob("tb/models/*.sv")))

    # Run, echoing the bench's lines
    print("shift: simulating %d clk edges" % edges, flush=True)
    lines, code = run_simulation("shift", work, simulation, ["+vectors=" + work, "+edges=%d" % edges])
    summary = None
    for line in lines:
        match = re.match(r"shift: (\d+) passed, (\d+) failed", line)
        if match:
            summary = (int(match.group(1)), int(match.group(2)))
    if summary is None or summary[1] > 0 or summary[0] != width or faults > 0 or code != 0:
        print("shift: FAIL")
        return 1
    print("shift: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
