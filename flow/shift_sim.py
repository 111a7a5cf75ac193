#!/usr/bin/env python3
"""Scan shift simulation of a level's netlist."""

import argparse
import glob
import os
import random
import re
import subprocess
import sys

KIT_MODELS = "platforms/asap7/verilog/stdcell"
CLOCK_TO_OUTPUT_NS = 0.05
PARTITIONS = 4
SHIFT_MARGIN = 8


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


def read_netlist(path):
    """Return the module's scan port width and its cells as (master, name, {pin: net})."""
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
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
            cells.append((match.group(1), match.group(2).lstrip("\\"), pins))
    return int(width.group(1)) + 1, cells, assigns, text


def trace_chains(chains, cells, assigns):
    """Follow each chain through the netlist from scan_in to scan_out, passing buffers."""
    flops = {name: pins for master, name, pins in cells if master.startswith("SDFH")}
    forward = {}
    for master, name, pins in cells:
        if re.match(r"(BUF|HB)", master) and "A" in pins and "Y" in pins:
            forward.setdefault(pins["A"], []).append(pins["Y"])
    for source, target in assigns:
        forward.setdefault(source, []).append(target)

    def reach(net):
        seen = {net}
        pending = [net]
        while pending:
            for target in forward.get(pending.pop(), []):
                if target not in seen:
                    seen.add(target)
                    pending.append(target)
        return seen

    faults = 0
    for bit, order in sorted(chains.items()):
        nets = reach("scan_in[%d]" % bit)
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
            nets = reach(pins.get("QN"))
        else:
            if "scan_out[%d]" % bit not in nets:
                print("shift: chain %d: its last stage does not drive scan_out[%d]" % (bit, bit))
                faults += 1
    return faults


def write_cells(netlist_texts, path):
    """Gather the kit models, adding copies for the Vt flavours that the netlists use.

    The models have no delay without their timing checks, so a flop behind a longer clock path
    would take the new value of the stage before it. Each flop output gets a small delay instead.
    """
    flavours = set()
    for text in netlist_texts:
        flavours.update(re.findall(r"_ASAP7_75t_(L|SL)\b", text))
    sources = sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], KIT_MODELS, "asap7sc7p5t_*.v")))
    sources.append(os.path.join(os.environ["FLOW_HOME"], KIT_MODELS, "empty.v"))
    with open(path, "w") as output:
        for source in sources:
            with open(source) as handle:
                text = handle.read()
            text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #(%g) (\1, \2);" % CLOCK_TO_OUTPUT_NS, text)
            output.write(text + "\n")
            modules = re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S)
            for flavour in sorted(flavours):
                output.write("`celldefine\n")
                for module in modules:
                    output.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, module, count=1) + "\n")
                output.write("`endcelldefine\n")


def main():
    parser = argparse.ArgumentParser(description="Shift random data through every chain of a netlist")
    parser.add_argument("level", choices=["stripe_denoiser", "melodica_nr"])
    parser.add_argument("--netlist")
    parser.add_argument("--chains")
    parser.add_argument("--partition-netlist", default="build/stripe_denoiser/4_place.v")
    parser.add_argument("--partition-chains", default="build/stripe_denoiser/scan_chains.txt")
    parser.add_argument("--package", default="rtl/melodica_pkg.sv")
    parser.add_argument("--work")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    build = os.path.join("build", arguments.level)
    netlist = arguments.netlist or os.path.join(build, "4_place.v")
    chain_file = arguments.chains or os.path.join(build, "scan_chains.txt")
    work = arguments.work or os.path.join(build, "shift")
    os.makedirs(work, exist_ok=True)

    # Read the chains and trace them through the netlists
    width, cells, assigns, text = read_netlist(netlist)
    chains = read_chains(chain_file)
    netlists = [netlist]
    texts = [text]
    phases = {bit: 0 for bit in chains}
    faults = trace_chains(chains, cells, assigns)
    if arguments.level == "melodica_nr":
        part_width, part_cells, part_assigns, part_text = read_netlist(arguments.partition_netlist)
        part_chains = read_chains(arguments.partition_chains)
        faults += trace_chains(part_chains, part_cells, part_assigns)
        netlists.append(arguments.partition_netlist)
        texts.append(part_text)
        for stripe in range(PARTITIONS):
            for bit, order in part_chains.items():
                chains[stripe * part_width + bit] = order
                phases[stripe * part_width + bit] = stripe
    if sorted(chains) != list(range(width)):
        sys.exit("shift: the chain files give bits %s, the netlist has %d scan ports" % (sorted(chains), width))
    print("shift: %s, %d chains of %d to %d flops, %d faults in the netlist trace"
          % (arguments.level, width, min(map(len, chains.values())), max(map(len, chains.values())), faults))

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
                expected[own - 1][bit] = pattern[shift - length + 1] ^ (length % 2)
                compared[own - 1][bit] = 1

    # Write the vectors, most significant chain first
    digits = (width + 3) // 4
    for name, rows in (("stimulus", stimulus), ("expected", expected), ("compared", compared)):
        with open(os.path.join(work, name + ".hex"), "w") as handle:
            for row in rows:
                value = sum(value << bit for bit, value in enumerate(row))
                handle.write("%0*x\n" % (digits, value))

    # Compile the netlists with the kit's cell models and the project's SRAM models
    cell_models = os.path.join(work, "cells.v")
    write_cells(texts, cell_models)
    bench = "%s_shift_tb" % arguments.level
    simulation = os.path.join(work, "simulation")
    command = ["iverilog", "-g2012", "-o", simulation, "-s", bench, arguments.package,
               "tb/shift/shift_checker.sv", "tb/shift/%s.sv" % bench] + netlists + \
        sorted(glob.glob("tb/models/*.sv")) + [cell_models]
    print("shift: compiling %s" % " ".join(netlists), flush=True)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    compile_log = os.path.join(work, "compile.log")
    with open(compile_log, "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        print("\n".join(result.stdout.splitlines()[-20:]))
        sys.exit("shift: compilation failed, see %s" % compile_log)

    # Run, echoing the bench's lines
    print("shift: simulating %d clk edges" % edges, flush=True)
    # Ask for line buffering, since vvp writes its lines into the pipe in blocks
    process = subprocess.Popen(["stdbuf", "-oL", "vvp", "-n", simulation, "+vectors=" + work, "+edges=%d" % edges],
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    summary = None
    with open(os.path.join(work, "simulation.log"), "w") as log:
        for line in process.stdout:
            log.write(line)
            if line.startswith("shift:"):
                print(line, end="", flush=True)
            match = re.match(r"shift: (\d+) passed, (\d+) failed", line)
            if match:
                summary = (int(match.group(1)), int(match.group(2)))
    process.wait()
    if summary is None or summary[1] > 0 or summary[0] != width or faults > 0 or process.returncode != 0:
        print("shift: FAIL")
        return 1
    print("shift: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
