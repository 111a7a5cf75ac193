#!/usr/bin/env python3
"""Idle power against full load."""

import argparse
import filecmp
import glob
import gzip
import json
import os
import re
import shutil
import subprocess
import sys

LIMIT_PERCENT = 15.0
ANNOTATED_PERCENT = 95.0
PREVIEW_ROWS = 1080
PREVIEW_FPS = 30
ROW_CYCLES = 4000
LEVELS = ("stripe_denoiser", "melodica_nr")
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
WORK = "build/power/idle"
BENCH = "build/bench/Vmelodica_tb"


def pick_views(level, netlist, database):
    """Take the final netlist and its parasitics where they exist, else the placed netlist and database."""
    if netlist:
        return netlist, database, None, "given"
    spefs = sorted(glob.glob("build/signoff/%s/parasitics/*TT*.spef" % level))
    for netlist, database, spef, stage in (
            ("build/signoff/%s/layout/final.v" % level, None, spefs[0] if spefs else None, "final, as sign-off wrote it"),
            ("build/%s/6_final.v" % level, "build/%s/6_final.odb" % level, None, "final"),
            ("build/%s/4_place.v" % level, "build/%s/4_place.odb" % level, None, "placed, without a clock tree")):
        if os.path.isfile(netlist) and (spef or database and os.path.isfile(database)):
            return netlist, database, spef, stage
    sys.exit("idle: no netlist of %s under build/ with its parasitics or database" % level)


def snapshot(level, netlist, database, spef):
    """Copy the views into the work folder, since the flow may rewrite them during the run."""
    copies = []
    for source, suffix in ((netlist, ".v"), (database, ".odb"), (spef, ".spef")):
        if source:
            target = os.path.join(WORK, level + suffix)
            if not (os.path.isfile(target) and filecmp.cmp(source, target, shallow=False)):
                shutil.copyfile(source, target)
        copies.append(target if source else None)
    return copies


def read_liberty_cells(paths):
    """Return {cell: (pins {name: (direction, function)}, sequential groups, clock gate)} from Liberty text."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n    \}", body, re.M | re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                if direction:
                    pins[pin.group(1)] = (direction.group(1), function.group(1) if function else None)
            groups = []
            for group in re.finditer(r"^\s*(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", body, re.M | re.S):
                attributes = dict(re.findall(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", group.group(4)))
                groups.append((group.group(1), group.group(2), group.group(3), attributes))
            cells[name] = (pins, groups, "clock_gating_integrated_cell" in body)
    return cells


def verilog_expression(function):
    """Translate a Liberty function into a fully bracketed Verilog expression."""
    tokens = re.findall(r"\w+|[!'*&+|^()]", function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            value = "(~%s)" % primary()
        elif token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(function)
        elif token in ("0", "1"):
            value = "1'b" + token
        else:
            value = token
        while peek() == "'":
            take()
            value = "(~%s)" % value
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = "(%s ^ %s)" % (value, primary())
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            value = "(%s & %s)" % (value, exclusive())
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = "(%s | %s)" % (value, conjunction())
        return value

    result = disjunction()
    if peek() is not None:
        raise ValueError(function)
    return result


def write_cells(masters, path):
    """Write a Verilog model of each kit cell that the netlists use, from its Liberty function."""
    flavours = sorted({re.search(r"_ASAP7_75t_(R|L|SL)$", master).group(1) for master in masters})
    names = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
    paths = []
    for flavour in flavours:
        paths += glob.glob(os.path.join(KIT, "lib/NLDM/asap7sc7p5t_*_%s_TT_nldm_2*.lib*" % names[flavour]))
    cells = read_liberty_cells(paths)
    lines = ["// verilator tracing_off", "`timescale 1ns/1ps"]
    for master in sorted(masters):
        if master not in cells:
            continue
        pins, groups, gate = cells[master]
        ports = sorted(pin for pin in pins if pins[pin][0] in ("input", "output"))
        lines.append("module %s (%s);" % (master, ", ".join(ports)))
        for pin in ports:
            lines.append("  %s %s;" % ("output" if pins[pin][0] == "output" else "input", pin))

        # Latch the enable while the clock is low
        if gate:
            test = next((pin for pin in ports if pin == "SE"), None)
            enable = "ENA | SE" if test else "ENA"
            lines += ["  reg IQ;", "  always_latch if (!CLK) IQ = %s;" % enable, "  assign GCLK = CLK & IQ;", "endmodule"]
            continue

        for kind, state, inverse, attributes in groups:
            if set(attributes) & {"clear", "preset"}:
                sys.exit("idle: %s has an asynchronous clear or preset, which the models do not cover" % master)
            lines.append("  reg %s;" % state)
            lines.append("  wire %s = ~%s;" % (inverse, state))
            if kind == "ff":
                clock = attributes["clocked_on"].strip()
                edge = "negedge %s" % clock[1:] if clock.startswith("!") else "posedge %s" % clock
                lines.append("  always @(%s) %s <= %s;" % (edge, state, verilog_expression(attributes["next_state"])))
            else:
                lines.append("  always_latch if (%s) %s = %s;" % (verilog_expression(attributes["enable"]), state,
                                                                   verilog_expression(attributes["data_in"])))
        for pin in ports:
            direction, function = pins[pin]
            if direction == "output" and function:
                lines.append("  assign %s = %s;" % (pin, verilog_expression(function)))
        lines.append("endmodule")
    # Leave taps and spacers empty, since they have no signal pins
    missing = []
    for master in sorted(masters - set(cells)):
        if re.match(r"(TAPCELL|FILLER|DECAP)", master):
            lines += ["module %s;" % master, "endmodule"]
        else:
            missing.append(master)
    write_if_changed(path, "\n".join(lines) + "\n")
    return missing


def write_if_changed(path, text):
    """Keep the file and its date where its text stays the same, so that nothing is rebuilt."""
    if os.path.isfile(path):
        with open(path) as handle:
            if handle.read() == text:
                return
    with open(path, "w") as handle:
        handle.write(text)


def read_instances(path):
    """Return the instances of a netlist as (master, name, {pin: net})."""
    with open(path) as handle:
        text = handle.read()
    instances = []
    for statement in text.split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
            instances.append((match.group(1), match.group(2).lstrip("\\"), pins))
    return instances


def clock_network(instances, starts):
    """Follow the clock nets through buffers, inverters, clock gates and the clock mux."""
    found = set()
    entries = []
    pending = list(starts)
    seen = set(pending)
    loads = {}
    for master, name, pins in instances:
        for pin, net in pins.items():
            loads.setdefault(net, []).append((master, name, pin, pins))
    while pending:
        net = pending.pop()
        for master, name, pin, pins in loads.get(net, []):
            if master == "stripe_denoiser" and pin == "clk":
                entries.append(name)
                continue
            through = re.match(r"(BUF|INV|HB)", master) and pin == "A"
            gate = master.startswith("ICG") and pin == "CLK"
            if not (through or gate or "clock_mux" in name) or name in found:
                continue
            found.add(name)
            for output in ("Y", "GCLK"):
                if pins.get(output) and pins[output] not in seen:
                    seen.add(pins[output])
                    pending.append(pins[output])
    return found, entries


def run(command, log, environment=None):
    """Run a tool into its log, and stop with the log's tail when it fails."""
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0:
        with open(log) as handle:
            print("".join(handle.readlines()[-20:]))
        sys.exit("idle: %s failed, see %s" % (command[0], log))
    with open(log) as handle:
        return handle.read()


def newer(target, sources):
    return os.path.isfile(target) and all(os.path.getmtime(target) > os.path.getmtime(source) for source in sources)


def parasitics(level, database):
    """Estimate the wires of a level from its placement."""
    estimate = os.path.join(WORK, "%s_placement.spef" % level)
    if not newer(estimate, [database, "flow/idle_power_parasitics.tcl"]):
        print("idle: estimating the wires of %s from its placement" % level, flush=True)
        environment = dict(os.environ, LEVEL=level, CORNER="TT", IDLE_DATABASE=database, IDLE_SPEF=estimate)
        run(["openroad", "-no_init", "-exit", "flow/idle_power_parasitics.tcl"], os.path.join(WORK, "%s_parasitics.log" % level), environment)
    return estimate


def row_cycles(test, pattern):
    """Run the RTL testbench once and return the cycles of its progress lines that match."""
    log = os.path.join(WORK, "rtl_%s.log" % test)
    if not os.path.isfile(BENCH):
        sys.exit("idle: %s is missing; run make bench first" % BENCH)
    if not newer(log, [BENCH]):
        print("idle: running +test=%s on the RTL for its row times" % test, flush=True)
        run([BENCH, "+test=%s" % test, "+period_ns=%s" % period_ns()], log)
    with open(log) as handle:
        text = handle.read()
    if "BENCH PASS" not in text:
        sys.exit("idle: +test=%s does not pass on the RTL, see %s" % (test, log))
    return {match.group(1): int(match.group(2)) for match in re.finditer(pattern, text, re.M)}


def period_ns():
    with open("designs/melodica_nr.json") as handle:
        return json.load(handle)["clocks"][0]["period_ns"]


def simulate(test, first, last, saif):
    """Run one test of the gate-level testbench, counting activity from cycle first to cycle last."""
    log = saif.replace(".saif", ".log")
    print("idle: simulating +test=%s on the netlists, window from cycle %d to %d" % (test, first, last), flush=True)
    text = run([os.path.join(WORK, "simulation"), "+test=%s" % test, "+period_ns=%s" % period_ns(),
                "+window_from=%d" % first, "+window_to=%d" % last, "+saif=%s" % saif], log)
    times = [float(value) for value in re.findall(r"^window: (?:open|closed) at cycle \d+, ([\d.]+) ns", text, re.M)]
    if len(times) != 2 or not os.path.isfile(saif):
        sys.exit("idle: the window of +test=%s was not simulated, see %s" % (test, log))
    failures = re.findall(r"^(CHECK FAILED.*|BENCH FAIL.*)$", text, re.M)
    if failures:
        sys.exit("idle: +test=%s fails on the netlists: %s" % (test, failures[0]))
    return times[1] - times[0]


def net_activity(saif, duration_ns):
    """Return {scope: {net: (toggles a second, duty)}} of the design's levels in a SAIF file.

    The file counts toggles and time high from the moment it was opened, although its duration
    runs from the start of the simulation, so the window's own length is used.
    """
    scopes = {}
    stack = []
    with open(saif) as handle:
        for line in handle:
            entry = re.match(r"\s*\((\S+) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)\)\s*$", line)
            if entry and stack[-1] == "NET" and stack[0] == "melodica_tb":
                scope = "/".join(stack[1:-1])
                # Drop the toggle that the file counts for a net found high when it opens and high throughout
                count = int(entry.group(3))
                if count == 1 and abs(int(entry.group(2)) - duration_ns * 1e3) < 2:
                    count = 0
                toggles = count / (duration_ns * 1e-9)
                duty = min(1.0, int(entry.group(2)) / (duration_ns * 1e3))
                scopes.setdefault(scope, {})[entry.group(1).replace("\\", "")] = (toggles, duty)
            elif line.strip().startswith("(INSTANCE "):
                stack.append(line.split()[1])
            elif line.strip() == "(NET":
                stack.append("NET")
            elif line.strip() == ")" and stack:
                stack.pop()
    return scopes


def pin_bits(pin, net):
    """Split a connection into (pin bit, net) pairs; a concatenation lists the highest bit first."""
    if not net.startswith("{"):
        return [(pin, net)]
    nets = [item.strip().lstrip("\\").strip() for item in net.strip("{}").split(",")]
    return [("%s[%d]" % (pin, len(nets) - 1 - index), name) for index, name in enumerate(nets)]


def write_pin_activity(path, scopes, top, partition, copies):
    """Give every cell pin the activity of its net, in the names that the timer uses."""
    levels = [("", scopes.get("dut", {}), [entry for entry in top if entry[0] != "stripe_denoiser"])]
    levels += [("%s/" % copy, scopes.get("dut/%s" % copy, {}), partition) for copy in copies]
    written = 0
    with open(path, "w") as handle:
        for prefix, nets, instances in levels:
            for master, name, pins in instances:
                for pin, net in pins.items():
                    for bit, wire in pin_bits(pin, net):
                        if wire in nets:
                            handle.write("%s%s/%s %.6g %.6g\n" % (prefix, name, bit, nets[wire][0], nets[wire][1]))
                            written += 1
    return written


def measure(name, activity, netlists, spefs, clock_file):
    """Report the standard-cell power of one window with OpenSTA."""
    environment = dict(os.environ, IDLE_PARTITION_NETLIST=netlists[0], IDLE_TOP_NETLIST=netlists[1],
                       IDLE_PARTITION_SPEF=spefs[0] or "", IDLE_TOP_SPEF=spefs[1] or "", IDLE_ACTIVITY=activity,
                       IDLE_CLOCK_CELLS=clock_file)
    text = run(["sta", "-no_init", "-no_splash", "-threads", "3", "-exit", "flow/idle_power.tcl"],
               os.path.join(WORK, "%s_sta.log" % name), environment)
    groups = {group: float(watts) for group, watts in re.findall(r"^idle: power (\w+) (\S+)$", text, re.M)}
    counts = re.search(r"^idle: annotated (\d+) of (\d+) pins$", text, re.M)
    if set(groups) != {"macro", "clock", "sequential", "combinational"} or not counts:
        sys.exit("idle: the power report of %s was not read, see %s_sta.log" % (name, os.path.join(WORK, name)))
    for line in re.findall(r"^idle: (?:not annotated|clock network|standard cells of).*$", text, re.M):
        print("idle: %s %s" % (name, line[6:]))
    return groups, int(counts.group(1)), int(counts.group(2))


def main():
    global WORK
    parser = argparse.ArgumentParser(description="Standard-cell power in preview and blanking against full load")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-database")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-database")
    parser.add_argument("--work", default=WORK)
    arguments = parser.parse_args()
    WORK = arguments.work
    os.makedirs(WORK, exist_ok=True)

    # Choose the views of each level
    netlists = []
    spefs = []
    given = ((arguments.partition_netlist, arguments.partition_database), (arguments.top_netlist, arguments.top_database))
    for level, (netlist, database) in zip(LEVELS, given):
        netlist, database, spef, stage = pick_views(level, netlist, database)
        print("idle: %s from %s (%s), wires from %s" % (level, netlist, stage, spef or database or "pin loads alone"), flush=True)
        netlist, database, spef = snapshot(level, netlist, database, spef)
        netlists.append(netlist)
        spefs.append(spef or (parasitics(level, database) if database else None))

    # List the clock network of both levels
    partition = read_instances(netlists[0])
    top = read_instances(netlists[1])
    inside, _ = clock_network(partition, ["clk"])
    outside, copies = clock_network(top, ["clk", "aclk"])
    clock_file = os.path.join(WORK, "clock_cells.txt")
    with open(clock_file, "w") as handle:
        for name in sorted(outside) + ["%s/%s" % (copy, name) for copy in copies for name in sorted(inside)]:
            handle.write(name + "\n")
    print("idle: clock network of %d cells at the top and %d in each of %d partition copies" % (len(outside), len(inside), len(copies)))

    # Build the gate-level testbench, with cell models from Liberty and without the cells that have no pins
    masters = {master for master, _, _ in partition + top if re.search(r"_ASAP7_75t_\w+$", master)}
    cells = os.path.join(WORK, "cells.v")
    missing = write_cells(masters, cells)
    if missing:
        sys.exit("idle: no Liberty model for %s" % ", ".join(missing))
    window = os.path.join(WORK, "window.sv")
    write_if_changed(window, WINDOW)
    simulated = []
    for level, netlist in zip(LEVELS, netlists):
        simulated.append(os.path.join(WORK, "%s_simulated.v" % level))
        with open(netlist) as handle:
            write_if_changed(simulated[-1], re.sub(r"^\s*\w+\s+\S+\s*\(\s*\);\n", "", handle.read(), flags=re.M))
    sources = ["rtl/melodica_pkg.sv"] + sorted(glob.glob("tb/models/*.sv")) + [cells] + simulated[::-1] + ["tb/melodica_tb.sv", window]
    simulation = os.path.join(WORK, "simulation")
    if not newer(simulation, sources):
        print("idle: building the gate-level testbench", flush=True)
        run(["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "-j", "3", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-MULTITOP", "--Mdir", os.path.join(WORK, "obj"), "-o", "../simulation"] + sources, os.path.join(WORK, "verilator.log"))

    # Take four row periods of steady streaming, and the idle block after the last pixel, where the
    # testbench waits a quarter row with no frame in flight
    workload = row_cycles("workload", r"^progress: input frame 1 row (\d+) at cycle (\d+)")
    preview = row_cycles("preview", r"^progress: input frame 1 row (\d+) at cycle (\d+)")
    ends = row_cycles("preview", r"^progress: all (\d+) expected output beats received at cycle (\d+)")
    windows = {"full_load": ("workload", workload["3"], workload["7"]),
               "preview_rows": ("preview", preview["3"], preview["7"]),
               "blanking": ("preview", max(ends.values()) + 100, max(ends.values()) + 900)}
    for name, (test, first, last) in windows.items():
        if name != "blanking" and last - first != 4 * ROW_CYCLES:
            sys.exit("idle: rows 3 to 7 of +test=%s are %d cycles apart, not four row periods" % (test, last - first))

    # Measure each window
    power = {}
    failed = False
    for name, (test, first, last) in windows.items():
        saif = os.path.join(WORK, "%s.saif" % name)
        duration = simulate(test, first, last, saif)
        activity = os.path.join(WORK, "%s_pins.txt" % name)
        written = write_pin_activity(activity, net_activity(saif, duration), top, partition, copies)
        print("idle: %s activity of %d pins over %.1f ns" % (name, written, duration), flush=True)
        groups, annotated, pins = measure(name, activity, netlists, spefs, clock_file)
        share = 100.0 * annotated / pins
        power[name] = sum(watts for group, watts in groups.items() if group != "macro")
        print("idle: %-12s %8.3f mW standard cells (clock network %.3f, sequential %.3f, combinational %.3f), SRAMs %.3f mW apart; "
              "activity on %.1f%% of %d pins" % (name, 1e3 * power[name], 1e3 * groups["clock"], 1e3 * groups["sequential"],
                                                  1e3 * groups["combinational"], 1e3 * groups["macro"], share, pins), flush=True)
        if share < ANNOTATED_PERCENT:
            print("idle: %s has activity on only %.1f%% of its pins, below %.0f%%" % (name, share, ANNOTATED_PERCENT))
            failed = True

    # Spread one preview row over a 1080p30 row period, idle as in blanking for the rest
    row_period = 1.0 / (PREVIEW_ROWS * PREVIEW_FPS) / (period_ns() * 1e-9)
    power["preview"] = (power["preview_rows"] * ROW_CYCLES + power["blanking"] * (row_period - ROW_CYCLES)) / row_period
    print("idle: preview rows as the testbench sends them, one every %d cycles, are %.2f%% of full load"
          % (ROW_CYCLES, 100.0 * power["preview_rows"] / power["full_load"]))
    print("idle: preview at 1080p30 is one row of %d cycles in every %.0f: %.3f mW" % (ROW_CYCLES, row_period, 1e3 * power["preview"]))

    # Judge the idle states against full load
    for name in ("preview", "blanking"):
        ratio = 100.0 * power[name] / power["full_load"]
        verdict = "within" if ratio <= LIMIT_PERCENT else "over"
        print("idle: %s is %.2f%% of full load, %s the limit of %.0f%%" % (name, ratio, verdict, LIMIT_PERCENT))
        failed = failed or ratio > LIMIT_PERCENT
    print("idle: FAIL" if failed else "idle: PASS")
    return 1 if failed else 0


WINDOW = """`timescale 1ns/1ps
module power_window;
  longint first;
  longint last;
  string saif;
  initial begin
    if (!$value$plusargs("window_from=%d", first) || !$value$plusargs("window_to=%d", last) || !$value$plusargs("saif=%s", saif)) begin
      $display("window: missing +window_from, +window_to or +saif");
      $finish;
    end
    wait (melodica_tb.cycle >= first);
    $display("window: open at cycle %0d, %0.3f ns", melodica_tb.cycle, $realtime);
    $dumpfile(saif);
    $dumpvars(0, melodica_tb.dut);
    wait (melodica_tb.cycle >= last);
    $display("window: closed at cycle %0d, %0.3f ns", melodica_tb.cycle, $realtime);
    $finish;
  end
endmodule
"""


if __name__ == "__main__":
    sys.exit(main())
