#!/usr/bin/env python3
"""SLVT share of the cells."""

import argparse
import glob
import gzip
import os
import re
import sys

LIMIT_PERCENT = 28.0
FLAVOURS = ("SLVT", "LVT", "RVT", "SRAM")
MACROS = ("fakeram_256x64", "fakeram7_64x256", "fakeram7_256x256")
PARTITION = "stripe_denoiser"
TOP = "melodica_nr"


def kit_flavours():
    """Map every kit cell to the flavour that its Liberty file names."""
    pattern = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib*")
    flavour_of = {}
    for path in sorted(glob.glob(pattern)):
        flavour = re.search(r"_(SLVT|LVT|RVT|SRAM)_TT_", os.path.basename(path))
        if not flavour:
            continue
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for name in re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", handle.read(), re.M):
                flavour_of[name] = flavour.group(1)
    if not flavour_of:
        sys.exit("slvt: no kit Liberty found under %s" % pattern)
    return flavour_of


def kit_physical():
    """Return the kit cells that the LEF calls taps or spacers, which carry no logic."""
    pattern = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef")
    physical = set()
    for path in sorted(glob.glob(pattern)):
        with open(path) as handle:
            text = handle.read()
        physical.update(re.findall(r"^MACRO\s+(\w+)\s*\n\s*CLASS\s+CORE\s+(?:WELLTAP|SPACER)\b", text, re.M))
    if not physical:
        sys.exit("slvt: no tap or spacer cell found in %s" % pattern)
    return physical


def read_instances(path, module):
    """Return the masters of the instances in one module of a netlist."""
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"^module\s+%s\b(.*?)^endmodule" % module, text, re.M | re.S)
    if not body:
        sys.exit("slvt: %s holds no module %s" % (path, module))
    masters = []
    for statement in body.group(1).split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"):
            masters.append(match.group(1))
    return masters


def count(masters, flavour_of, physical, subblocks):
    """Count standard cells by flavour; physical cells, macros and partitions apart."""
    counts = dict.fromkeys(FLAVOURS + ("physical", "macro", "partition"), 0)
    unknown = {}
    for master in masters:
        if master in subblocks:
            counts["partition"] += 1
        elif master in MACROS:
            counts["macro"] += 1
        elif master in physical:
            counts["physical"] += 1
        elif master in flavour_of:
            counts[flavour_of[master]] += 1
        else:
            unknown[master] = unknown.get(master, 0) + 1
    return counts, unknown


def share(counts):
    cells = sum(counts[flavour] for flavour in FLAVOURS)
    return cells, 100.0 * counts["SLVT"] / cells if cells else 0.0


def report(name, counts):
    cells, percent = share(counts)
    flavours = ", ".join("%s %d" % (flavour, counts[flavour]) for flavour in FLAVOURS)
    print("slvt: %-16s %7d cells: %s; SLVT %.2f%% (physical %d, macros %d, partitions %d apart)"
          % (name, cells, flavours, percent, counts["physical"], counts["macro"], counts["partition"]))
    return percent


def pick_netlist(level, given):
    """Take the final netlist where one exists, else the placed one."""
    if given:
        return given, "given"
    for path, stage in (("build/signoff/%s/layout/final.v" % level, "final, as sign-off wrote it"),
                        ("build/%s/6_final.v" % level, "final"),
                        ("build/%s/4_place.v" % level, "placed, not final")):
        if os.path.isfile(path):
            return path, stage
    sys.exit("slvt: no netlist of %s under build/" % level)


def main():
    parser = argparse.ArgumentParser(description="Count cells by threshold flavour at both levels and over the whole design")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--top-netlist")
    arguments = parser.parse_args()
    flavour_of = kit_flavours()
    physical = kit_physical()
    print("slvt: %d kit cells classified from the typical Liberty files, %d taps and spacers from the LEF files"
          % (len(flavour_of), len(physical)))

    # Count each level
    totals = {}
    unknown = {}
    copies = 0
    for level, given in ((PARTITION, arguments.partition_netlist), (TOP, arguments.top_netlist)):
        path, stage = pick_netlist(level, given)
        print("slvt: %s from %s (%s)" % (level, path, stage))
        counts, missing = count(read_instances(path, level), flavour_of, physical, {PARTITION} if level == TOP else set())
        for master, number in missing.items():
            unknown["%s %s" % (level, master)] = number
        totals[level] = counts
        if level == TOP:
            copies = counts["partition"]

    # Add the partition copies to the top
    if copies == 0:
        sys.exit("slvt: the top netlist instantiates no %s" % PARTITION)
    whole = {key: totals[TOP][key] + copies * totals[PARTITION][key] for key in totals[TOP]}
    whole["partition"] = 0
    worst = max(report(PARTITION, totals[PARTITION]), report(TOP, totals[TOP]), report("whole design", whole))
    print("slvt: whole design counts %d partition copies and the top" % copies)

    # Judge
    failed = False
    for name, number in sorted(unknown.items()):
        print("slvt: cannot classify %d instances of %s" % (number, name))
        failed = True
    if worst > LIMIT_PERCENT:
        print("slvt: SLVT share %.2f%% is over the limit of %.0f%%" % (worst, LIMIT_PERCENT))
        failed = True
    print("slvt: FAIL" if failed else "slvt: PASS, at most %.2f%% SLVT against %.0f%%" % (worst, LIMIT_PERCENT))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
