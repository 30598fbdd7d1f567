#!/usr/bin/env python3
import math
import os
import random
import re
import shutil
import subprocess
import sys

from kit_models import write_models

RESULTS = os.environ.get("PADL_RESULTS", "build/padl/results/asap7/padl/base")
WORK = "build/scan_shift"
CHAINS = 8
PERIOD_NS = 10.0
CLOCKS = ["core_clk", "aclk", "rx_clk0", "rx_clk1", "tx_clk"]
RESETS = ["core_rst_n", "aresetn", "rx_rst0_n", "rx_rst1_n", "tx_rst_n"]
MACRO_MODEL = "sim/fakeregfile_128x64.v"
EXTRA_BITS = 96


def fail(message):
    print(f"scan shift: {message}")
    print("scan shift: FAIL")
    sys.exit(1)


def pick_netlist():
    if len(sys.argv) > 1:
        return sys.argv[1], "given"
    final = os.path.join(RESULTS, "6_final.v")
    if os.path.exists(final):
        return final, "6_final.v"
    for stage in ["5_route", "4_cts", "3_place"]:
        odb = os.path.join(RESULTS, stage + ".odb")
        if os.path.exists(odb):
            break
    else:
        fail(f"neither 6_final.v nor a placed database in {RESULTS}")
    if shutil.which("openroad") is None:
        fail("openroad not found")
    netlist = os.path.join(WORK, stage + ".v")
    script = os.path.join(WORK, "write_netlist.tcl")
    with open(script, "w") as out:
        out.write(f"read_db {odb}\nwrite_verilog {netlist}\n")
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                         capture_output=True, text=True)
    if run.returncode != 0 or not os.path.exists(netlist):
        print(run.stdout[-2000:], run.stderr[-2000:])
        fail(f"could not write a netlist from {odb}")
    return netlist, f"written from {stage}.odb"


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0][1:]
    return text.replace(" ", "")


def parse_netlist(path):
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if header is None:
        fail(f"no module in {path}")
    body = header.group(3)

    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)

    # assign statements only join a port bit to an inner net
    alias = {}
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
        alias[net_name(right)] = net_name(left)

    cells = {}
    pins_of = {}
    loads = {}
    instance = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+\s|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for cell, name, connections in instance.findall(body):
        if cell in ("input", "output", "wire", "assign", "module"):
            continue
        name = net_name(name)
        cells[name] = cell
        pins = {}
        for pin_name, net in pin.findall(connections):
            if not net:
                continue
            net = net_name(net)
            net = alias.get(net, net)
            pins[pin_name] = net
            loads.setdefault(net, []).append((name, pin_name))
        pins_of[name] = pins
    return header.group(1), ports, cells, pins_of, loads


def is_scan_flop(cell):
    return cell.startswith("SDFH") or cell.startswith("SDFL")


def is_repeater(cell):
    return cell.startswith(("BUF", "HB", "INV"))


def next_stage(net, cells, pins_of, loads, end_port):
    # the scan inputs that a net reaches through buffers and inverters
    found = []
    waiting = [(net, 0)]
    seen = set()
    while waiting:
        net, inversions = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == end_port:
            found.append((None, inversions))
        for name, pin_name in loads.get(net, []):
            cell = cells[name]
            if is_scan_flop(cell) and pin_name == "SI":
                found.append((name, inversions))
            elif is_repeater(cell) and pin_name == "A":
                output = pins_of[name].get("Y")
                if output:
                    waiting.append((output, inversions + cell.startswith("INV")))
    return found


def trace_chain(index, cells, pins_of, loads):
    start = f"scan_in[{index}]"
    end_port = f"scan_out[{index}]"
    members = []
    inversions = 0
    net = start
    visited = set()
    while True:
        found = next_stage(net, cells, pins_of, loads, end_port)
        where = members[-1] if members else start
        if not found:
            return members, inversions, f"no scan input follows {where}"
        if len(found) > 1:
            return members, inversions, f"{where} feeds {len(found)} scan inputs"
        name, count = found[0]
        inversions += count
        if name is None:
            return members, inversions, None
        if name in visited:
            return members, inversions, f"loop at {name}"
        visited.add(name)
        members.append(name)
        inversions += 1
        net = pins_of[name].get("QN")
        if net is None:
            return members, inversions, f"{name} drives nothing"


def latency(cells, members):
    # scan_in is driven and scan_out sampled a quarter period after each
    # rising edge; a falling-edge flop takes its bit half a period later
    time = 0.25
    for name in members:
        if cells[name].startswith("SDFL"):
            time = math.floor(time - 0.5) + 1.5
        else:
            time = math.floor(time) + 1
    return math.floor(time - 0.25) + 1


def write_bench(top, ports, chains, cycles, path):
    half = PERIOD_NS / 2
    lines = ["`timescale 1ns/1ps\n", "module padl_scan_shift_tb;\n"]
    connections = []
    for name, (direction, width) in ports.items():
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {width} {name};\n")
        connections.append(f".{name}({name})")
    lines.append(f"  {top} dut ({', '.join(connections)});\n\n")

    lines.append("  integer cycle;\n  integer errors [0:%d];\n  integer compared [0:%d];\n" % (CHAINS - 1, CHAINS - 1))
    for chain in chains:
        bits = "".join(str(bit) for bit in reversed(chain["pattern"]))
        lines.append(f"  reg [{cycles - 1}:0] pattern{chain['index']} = {cycles}'b{bits};\n")

    lines.append("\n  initial begin\n")
    for name, (direction, width) in ports.items():
        if direction != "input":
            continue
        value = "1'b1" if name in RESETS or name in ("scan_en", "scan_mode") else "0"
        if name in CLOCKS:
            value = "1'b0"
        lines.append(f"    {name} = {value};\n")
    lines.append(f"    for (cycle = 0; cycle < {CHAINS}; cycle = cycle + 1) begin\n")
    lines.append("      errors[cycle] = 0;\n      compared[cycle] = 0;\n    end\n")
    lines.append("  end\n\n")

    # every clock at 100 MHz, in phase
    lines.append("  always begin\n")
    lines.append(f"    #{half} {{{', '.join(CLOCKS)}}} = 5'b11111;\n")
    lines.append(f"    #{half} {{{', '.join(CLOCKS)}}} = 5'b00000;\n")
    lines.append("  end\n\n")

    lines.append("  initial begin\n")
    lines.append(f"    #{PERIOD_NS * 0.75};\n")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin\n")
    for chain in chains:
        i = chain["index"]
        delay = chain["latency"]
        invert = chain["inversions"] % 2
        lines.append(f"      if (cycle >= {delay}) begin\n")
        lines.append(f"        compared[{i}] = compared[{i}] + 1;\n")
        lines.append(f"        if (scan_out[{i}] !== (pattern{i}[cycle - {delay}] ^ 1'b{invert}))\n")
        lines.append(f"          errors[{i}] = errors[{i}] + 1;\n")
        lines.append("      end\n")
        lines.append(f"      scan_in[{i}] = pattern{i}[cycle];\n")
    lines.append(f"      #{PERIOD_NS};\n")
    lines.append("    end\n")
    lines.append(f"    for (cycle = 0; cycle < {CHAINS}; cycle = cycle + 1)\n")
    lines.append('      $display("CHAIN %0d compared %0d mismatches %0d", cycle, compared[cycle], errors[cycle]);\n')
    lines.append("    $finish;\n  end\n\nendmodule\n")
    with open(path, "w") as out:
        out.writelines(lines)


def main():
    os.makedirs(WORK, exist_ok=True)
    for tool in ["iverilog", "vvp"]:
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if not os.path.exists(MACRO_MODEL):
        fail(f"no macro model {MACRO_MODEL}")

    netlist, origin = pick_netlist()
    print(f"scan shift: netlist {netlist} ({origin})")
    top, ports, cells, pins_of, loads = parse_netlist(netlist)
    scan_flops = [name for name, cell in cells.items() if is_scan_flop(cell)]
    for name in ("scan_en", "scan_mode", "scan_in", "scan_out"):
        if name not in ports:
            fail(f"the netlist has no port {name}")

    # chains from the netlist
    chains = []
    broken = []
    on_chains = 0
    for index in range(CHAINS):
        members, inversions, problem = trace_chain(index, cells, pins_of, loads)
        on_chains += len(members)
        if problem:
            broken.append(f"chain {index}: {problem}")
        falling = sum(cells[name].startswith("SDFL") for name in members)
        chains.append({"index": index, "members": members, "inversions": inversions,
                       "falling": falling, "latency": latency(cells, members)})

    # a broken chain is still shifted, with the flops that the trace lost
    # counted in, so that the simulation shows the break too
    if broken:
        lost = len(scan_flops) - on_chains
        for chain in chains:
            if any(line.startswith(f"chain {chain['index']}:") for line in broken):
                chain["latency"] += lost

    random.seed(20)
    cycles = max(chain["latency"] for chain in chains) + EXTRA_BITS
    for chain in chains:
        chain["pattern"] = [random.randint(0, 1) for _ in range(cycles)]

    models = os.path.join(WORK, "cells.v")
    bench = os.path.join(WORK, "padl_scan_shift_tb.v")
    try:
        missing = write_models(cells.values(), models)
    except FileNotFoundError as error:
        fail(str(error))
    if missing:
        fail("no kit model for " + ", ".join(missing))
    write_bench(top, ports, chains, cycles, bench)

    program = os.path.join(WORK, "padl_scan_shift.vvp")
    compile_log = os.path.join(WORK, "compile.log")
    with open(compile_log, "w") as log:
        status = subprocess.run(["iverilog", "-g2005", "-o", program, "-s", "padl_scan_shift_tb",
                                 bench, netlist, models, MACRO_MODEL], stdout=log, stderr=subprocess.STDOUT)
    if status.returncode != 0:
        with open(compile_log) as log:
            print("".join(line for line in log if "sorry: ifnone" not in line)[-3000:])
        fail("the shift bench does not compile")
    run = subprocess.run(["vvp", "-n", program], capture_output=True, text=True)
    with open(os.path.join(WORK, "run.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    results = {int(i): (int(c), int(e)) for i, c, e in
               re.findall(r"CHAIN (\d+) compared (\d+) mismatches (\d+)", run.stdout)}

    passed = run.returncode == 0 and not broken and len(results) == CHAINS
    print(f"scan shift: {len(scan_flops)} scan flops, {on_chains} on the chains, {cycles} shift cycles at 100 MHz")
    print(f"{'chain':>5} {'flops':>6} {'falling':>7} {'inversions':>10} {'latency':>7} {'compared':>8} {'mismatches':>10}  result")
    for chain in chains:
        compared, errors = results.get(chain["index"], (0, -1))
        good = compared > 0 and errors == 0
        passed = passed and good
        print(f"{chain['index']:>5} {len(chain['members']):>6} {chain['falling']:>7} {chain['inversions']:>10} "
              f"{chain['latency']:>7} {compared:>8} {errors:>10}  {'PASS' if good else 'FAIL'}")
    for line in broken:
        print(f"scan shift: {line}")
    if on_chains != len(scan_flops):
        print(f"scan shift: {len(scan_flops) - on_chains} scan flops are on no chain")
        passed = False
    print(f"scan shift: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
