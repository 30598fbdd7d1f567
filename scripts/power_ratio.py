#!/usr/bin/env python3
import json
import os
import re
import shutil
import subprocess
import sys

from kit_models import write_models

RESULTS = os.environ.get("PADL_RESULTS", "build/padl/results/asap7/padl/base")
WORK = "build/power_ratio"
WRAPPER = "tests/cases/padl_power_top.sv"
LIMIT_PCT = 15.0
MIN_ANNOTATED_PCT = 90.0
RATE_TOLERANCE_PCT = 5.0
ALWAYS_RUNNING = ["core_clk", "aclk"]
WINDOWS = {"idle": ("idle_start_ns", "idle_end_ns"), "workload": ("workload_start_ns", "workload_end_ns")}


def fail(message):
    print(f"power ratio: {message}")
    print("power ratio: FAIL")
    sys.exit(1)


def run(command, log_path, **options):
    with open(log_path, "w") as log:
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, **options).returncode


def pick_design():
    final = {kind: os.path.join(RESULTS, "6_final." + kind) for kind in ("odb", "v", "spef")}
    if all(os.path.exists(path) for path in final.values()):
        return final["odb"], final["v"], final["spef"], "6_final with extracted parasitics"
    for stage in ["4_cts", "3_place"]:
        odb = os.path.join(RESULTS, stage + ".odb")
        if os.path.exists(odb):
            break
    else:
        fail(f"no final, clock tree or placed database in {RESULTS}")
    netlist = os.path.join(WORK, stage + ".v")
    script = os.path.join(WORK, "write_netlist.tcl")
    with open(script, "w") as out:
        out.write(f"read_db {odb}\nwrite_verilog {netlist}\n")
    if run(["openroad", "-no_init", "-no_splash", "-exit", script], os.path.join(WORK, "write_netlist.log")) != 0:
        fail(f"could not write a netlist from {odb}")
    return odb, netlist, "", f"{stage} with placement parasitics, no 6_final yet"


def figures(text):
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) ([-\d.]+)", text, re.M)}


def read_dump(vcd, clock_ports):
    # the block's scope as the simulator named it, and the transitions of its
    # clock ports over the dump
    scopes = []
    scope = None
    identifiers = {}
    scale_ns = None
    words = []
    with open(vcd) as handle:
        for line in handle:
            words += line.split()
            if words[-1:] != ["$end"] and words[:1] != ["$enddefinitions"]:
                continue
            if words[:1] == ["$scope"] and len(words) > 2:
                scopes.append(words[2])
                if scope is None and scopes[-2:] == ["tb", "dut"]:
                    scope = "/".join(scopes)
            elif words[:1] == ["$upscope"]:
                scopes.pop()
            elif words[:1] == ["$timescale"]:
                found = re.fullmatch(r"(\d+)([munpf]?s)", "".join(words[1:-1]))
                if found:
                    scale_ns = int(found.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3,
                                                      "fs": 1e-6}[found.group(2)]
            elif words[:1] == ["$var"] and "/".join(scopes) == scope and words[4] in clock_ports:
                identifiers[words[3]] = words[4]
            elif words[:1] == ["$enddefinitions"]:
                break
            words = []

        values = {}
        transitions = dict.fromkeys(clock_ports, 0)
        first = last = None
        for line in handle:
            if line[0] == "#":
                last = int(line[1:])
                if first is None:
                    first = last
            elif line[0] in "01xzXZ":
                name = identifiers.get(line[1:].rstrip())
                if name is None:
                    continue
                if name in values and values[name] != line[0]:
                    transitions[name] += 1
                values[name] = line[0]
    if scope is None or scale_ns is None or first is None or last == first:
        return scope, None, 0.0
    if set(identifiers.values()) != set(clock_ports):
        return scope, None, 0.0
    return scope, transitions, (last - first) * scale_ns


def block_dump(vcd, scope, path):
    # the block's signals alone: Verilator dumps the whole bench whatever the
    # scope of $dumpvars, and read_vcd stops on a 64-bit bench variable whose
    # top bit is set (a longint at -1)
    scopes = []
    kept = set()
    words = []
    with open(vcd) as handle, open(path, "w") as out:
        for line in handle:
            words += line.split()
            if words[-1:] != ["$end"] and words[:1] != ["$enddefinitions"]:
                continue
            if words[:1] == ["$scope"] and len(words) > 2:
                scopes.append(words[2])
            inside = "/".join(scopes) == scope or "/".join(scopes).startswith(scope + "/")
            if words[:1] == ["$var"]:
                if inside:
                    kept.add(words[3])
                    out.write(" ".join(words) + "\n")
            elif words[:1] == ["$scope"]:
                if inside or scope.startswith("/".join(scopes) + "/"):
                    out.write(" ".join(words) + "\n")
            elif words[:1] == ["$upscope"]:
                if inside or scope.startswith("/".join(scopes) + "/"):
                    out.write(" ".join(words) + "\n")
                scopes.pop()
            else:
                out.write(" ".join(words) + "\n")
            words = []
            if line.startswith("$enddefinitions"):
                break
        for line in handle:
            if line[0] in "01xzXZ":
                if line[1:].rstrip() in kept:
                    out.write(line)
            elif line[0] in "bBrR":
                if line.split()[-1] in kept:
                    out.write(line)
            else:
                out.write(line)


def window_power(window, text):
    if f"WINDOW {window}\n" not in text:
        fail(f"no report for the {window} window")
    annotated = re.search(r"^vcd\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if annotated is None or unannotated is None:
        fail(f"no activity annotation for the {window} window")
    coverage = 100.0 * int(annotated.group(1)) / (int(annotated.group(1)) + int(unannotated.group(1)))
    total = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
    groups = {name: float(value) for name, value in re.findall(r"^GROUP (\w+) (\S+)$", text, re.M)}
    if total is None or set(groups) != {"sequential", "combinational", "clock", "macro"}:
        fail(f"no power report for the {window} window")

    # report_power adds up its total in single precision, so the groups meet
    # it only to about one part in 10,000
    if abs(sum(groups.values()) - float(total.group(1))) > 1e-3 * float(total.group(1)):
        fail(f"the cell groups do not add up to report_power's total in the {window} window")
    origins = dict(re.findall(r"^ORIGIN (\w+) (\d+)$", text, re.M))
    if not origins or int(origins.get("clock", 0)) > 0:
        fail(f"pins still at the clock rate in the {window} window: {origins.get('clock', 'no origin count')}")
    trees = {clock: (int(count), float(value))
             for clock, count, value in re.findall(r"^TREE (\S+) (\d+) (\S+)$", text, re.M)}
    leakage = {name: float(value) for name, value in re.findall(r"^LEAKAGE (\w+) (\S+)$", text, re.M)}
    flavours = {name: (int(count), float(value))
                for name, count, value in re.findall(r"^FLAVOUR (\w+) (\d+) (\S+)$", text, re.M)}
    if set(leakage) != set(groups) or set(flavours) != {"L", "R", "SL"}:
        fail(f"no leakage by group and flavour for the {window} window")
    return groups, coverage, trees, leakage, flavours


def main():
    os.makedirs(WORK, exist_ok=True)
    for tool in ["verilator", "openroad"]:
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    with open("design.json") as handle:
        design = json.load(handle)
    period_ns = design["clocks"][0]["period_ns"]

    odb, netlist, spef, origin = pick_design()
    print(f"power ratio: {origin}")
    with open(netlist) as handle:
        cells = re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", handle.read(), re.M)
    models = os.path.join(WORK, "cells.v")
    try:
        missing = write_models(cells, models, event_free=True)
    except FileNotFoundError as error:
        fail(str(error))
    if missing:
        fail("no kit model for " + ", ".join(missing))

    # the bench on the netlist, with the wrapper that dumps one window; the
    # model is compiled without optimization, because gcc otherwise spends
    # over half an hour on the netlist's evaluation code, and the runs are short
    objects = os.path.join(WORK, "obj")
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", "padl_power_top", "-Mdir", objects, "-j", "4",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0", "--output-split-cfuncs", "3000",
               *design["bench"]["files"], netlist, models, WRAPPER]
    if run(command, os.path.join(WORK, "build.log")) != 0:
        fail(f"the bench does not build on the netlist (see {WORK}/build.log)")
    program = os.path.join(objects, "Vpadl_power_top")

    # each run once to find its window, then again to dump it
    vcds = {}
    failing = []
    for test, (start, end) in WINDOWS.items():
        log_path = os.path.join(WORK, f"{test}.log")
        run([program, f"+test={test}", f"+period_ns={period_ns:g}"], log_path)
        with open(log_path) as handle:
            text = handle.read()
        found = figures(text)
        if start not in found or end not in found:
            fail(f"the {test} run printed no {start} and {end}")
        if "BENCH PASS" not in text or "BENCH FAIL" in text:
            print(f"power ratio: the {test} run fails on the netlist (see {log_path})")
            failing.append(test)
        vcd = os.path.join(WORK, f"{test}.vcd")
        dump_log = os.path.join(WORK, f"{test}_dump.log")
        run([program, f"+test={test}", f"+period_ns={period_ns:g}", f"+dump_file={vcd}",
             f"+dump_from_ns={found[start]:g}", f"+dump_to_ns={found[end]:g}"], dump_log)
        if not os.path.exists(vcd) or os.path.getsize(vcd) == 0:
            fail(f"the {test} run wrote no activity")
        print(f"power ratio: {test} window {found[start]:g} to {found[end]:g} ns")
        vcds[test] = vcd

    # clock ports in each dump against their full rate
    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    scopes = {}
    rates = {}
    for window, vcd in vcds.items():
        scope, transitions, span_ns = read_dump(vcd, periods)
        if scope is None:
            fail(f"no scope tb.dut in {vcd}")
        if transitions is None:
            fail(f"the clock ports or the time span are missing from {vcd}")
        scopes[window] = scope
        rates[window] = {port: (count, 100.0 * count * periods[port] / (2.0 * span_ns))
                         for port, count in transitions.items()}
    print(f"{'clock':<10}" + "".join(f" {window:>18}" for window in vcds))
    for port in periods:
        print(f"{port:<10}" + "".join(f" {rates[window][port][0]:>10} {rates[window][port][1]:>6.1f}%"
                                      for window in vcds))
    print("transitions of each clock port in the dumped window, and the share of its full rate")
    stalled = [f"{port} in {window}" for window in vcds for port in periods
               if (window == "workload" or port in ALWAYS_RUNNING)
               and abs(rates[window][port][1] - 100.0) > RATE_TOLERANCE_PCT]
    running = [port for port in periods if port not in ALWAYS_RUNNING and rates["idle"][port][1] > RATE_TOLERANCE_PCT]
    if stalled:
        print("power ratio: a clock is not at its full rate: " + ", ".join(stalled))
    if running:
        print("power ratio: a lane clock runs in the idle window: " + ", ".join(running))

    # power of each window
    power = {}
    coverage = {}
    trees = {}
    leakage = {}
    flavours = {}
    for window, vcd in vcds.items():
        report_log = os.path.join(WORK, f"power_{window}.log")
        block_vcd = os.path.join(WORK, f"{window}_block.vcd")
        block_dump(vcd, scopes[window], block_vcd)
        environment = dict(os.environ, POWER_ODB=odb, POWER_SPEF=spef, POWER_WINDOW=window, POWER_VCD=block_vcd,
                           POWER_SCOPE=scopes[window])
        if run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", "scripts/power_report.tcl"],
               report_log, env=environment) != 0:
            fail(f"report_power did not run (see {report_log})")
        with open(report_log) as handle:
            power[window], coverage[window], trees[window], leakage[window], flavours[window] = \
                window_power(window, handle.read())

    print(f"{'window':<10} {'sequential':>11} {'combinational':>13} {'clock':>9} {'macro':>9} {'cells':>9}"
          f" {'annotated':>10}")
    cell_power = {}
    for window, groups in power.items():
        cell_power[window] = groups["sequential"] + groups["combinational"] + groups["clock"]
        print(f"{window:<10} {groups['sequential'] * 1e3:>11.3f} {groups['combinational'] * 1e3:>13.3f} "
              f"{groups['clock'] * 1e3:>9.3f} {groups['macro'] * 1e3:>9.3f} {cell_power[window] * 1e3:>9.3f}"
              f" {coverage[window]:>9.1f}%")
    print("power in mW at the slow corner, annotated pins from the simulation in percent")
    print("clock holds the buffers, inverters and gates of the clock trees, with their activity from the dump")
    clocks = sorted(set().union(*(tree.keys() for tree in trees.values())))
    print(f"{'tree':<12} {'cells':>6}" + "".join(f" {window:>9}" for window in power))
    for clock in clocks:
        count = max(trees[window].get(clock, (0, 0.0))[0] for window in power)
        print(f"{clock:<12} {count:>6}" + "".join(f" {trees[window].get(clock, (0, 0.0))[1] * 1e3:>9.3f}"
                                                  for window in power))
    print("clock tree power by clock in mW")

    print(f"{'window':<10} {'sequential':>11} {'combinational':>13} {'clock':>9} {'cells':>9}"
          + "".join(f" {flavour:>15}" for flavour in ("L", "R", "SL")))
    for window in power:
        cells = sum(leakage[window][group] for group in ("sequential", "combinational", "clock"))
        print(f"{window:<10} {leakage[window]['sequential'] * 1e3:>11.3f} "
              f"{leakage[window]['combinational'] * 1e3:>13.3f} {leakage[window]['clock'] * 1e3:>9.3f} "
              f"{cells * 1e3:>9.3f}"
              + "".join(f" {flavours[window][flavour][0]:>6} {flavours[window][flavour][1] * 1e3:>8.3f}"
                        for flavour in ("L", "R", "SL")))
    print("standard-cell leakage in mW at the slow corner, by group, and cell count and leakage by threshold flavour")

    sparse = [window for window in power if coverage[window] < MIN_ANNOTATED_PCT]
    for window in sparse:
        print(f"power ratio: the {window} activity covers fewer than {MIN_ANNOTATED_PCT:g}% of the pins")
    if cell_power["workload"] <= 0:
        fail("no standard-cell power in the workload window")
    ratio = 100.0 * cell_power["idle"] / cell_power["workload"]
    verdict = "PASS" if ratio <= LIMIT_PCT and not (failing or sparse or stalled or running) else "FAIL"
    print(f"power ratio: idle over full standard-cell power {ratio:.1f}% (limit {LIMIT_PCT:g}%)  {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
