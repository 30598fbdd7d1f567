#!/usr/bin/env python3
import json
import os
import re
import shutil
import subprocess
import sys

from kit_models import write_models

RESULTS = "build/padl/results/asap7/padl/base"
WORK = "build/power_ratio"
WRAPPER = "tests/power/padl_power_top.sv"
LIMIT_PCT = 15.0
MIN_ANNOTATED_PCT = 90.0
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


def dut_scope(vcd):
    # the path of the block in the dump, as the simulator named its scopes
    scopes = []
    with open(vcd) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["$scope"] and len(words) > 2:
                scopes.append(words[2])
                if scopes[-2:] == ["tb", "dut"]:
                    return "/".join(scopes)
            elif words[:1] == ["$upscope"]:
                scopes.pop()
            elif words[:1] == ["$enddefinitions"]:
                break
    return None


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
    vcds = []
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
        vcds += [test, vcd]

    # power of each window
    scope = dut_scope(vcds[1])
    if scope is None:
        fail(f"no scope tb.dut in {vcds[1]}")
    environment = dict(os.environ, POWER_ODB=odb, POWER_SPEF=spef, POWER_WINDOWS=" ".join(vcds),
                       POWER_SCOPE=scope)
    report_log = os.path.join(WORK, "power.log")
    if run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", "scripts/power_report.tcl"],
           report_log, env=environment) != 0:
        fail(f"report_power did not run (see {report_log})")
    with open(report_log) as handle:
        text = handle.read()

    power = {}
    coverage = {}
    for window, body in re.findall(r"^WINDOW (\w+)\n(.*?)(?=^WINDOW |\Z)", text, re.M | re.S):
        annotated = re.search(r"^vcd\s+(\d+)", body, re.M)
        unannotated = re.search(r"^unannotated\s+(\d+)", body, re.M)
        if annotated is None or unannotated is None:
            fail(f"no activity annotation for the {window} window")
        coverage[window] = 100.0 * int(annotated.group(1)) / (int(annotated.group(1)) + int(unannotated.group(1)))
        groups = {name: float(total) for name, total in
                  re.findall(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)", body, re.M)}
        if "Total" not in groups:
            fail(f"no power report for the {window} window")
        power[window] = groups
    if set(power) != set(WINDOWS):
        fail("a window is missing from the power report")

    print(f"{'window':<10} {'sequential':>11} {'combinational':>13} {'clock':>9} {'macro':>9} {'cells':>9}"
          f" {'annotated':>10}")
    cell_power = {}
    for window, groups in power.items():
        cell_power[window] = groups["Total"] - groups.get("Macro", 0.0) - groups.get("Pad", 0.0)
        print(f"{window:<10} {groups.get('Sequential', 0) * 1e3:>11.3f} {groups.get('Combinational', 0) * 1e3:>13.3f} "
              f"{groups.get('Clock', 0) * 1e3:>9.3f} {groups.get('Macro', 0) * 1e3:>9.3f} {cell_power[window] * 1e3:>9.3f}"
              f" {coverage[window]:>9.1f}%")
    print("power in mW at the slow corner, annotated pins from the simulation in percent")
    sparse = [window for window in power if coverage[window] < MIN_ANNOTATED_PCT]
    for window in sparse:
        print(f"power ratio: the {window} activity covers fewer than {MIN_ANNOTATED_PCT:g}% of the pins")
    if cell_power["workload"] <= 0:
        fail("no standard-cell power in the workload window")
    ratio = 100.0 * cell_power["idle"] / cell_power["workload"]
    verdict = "PASS" if ratio <= LIMIT_PCT and not failing and not sparse else "FAIL"
    print(f"power ratio: idle over full standard-cell power {ratio:.1f}% (limit {LIMIT_PCT:g}%)  {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
