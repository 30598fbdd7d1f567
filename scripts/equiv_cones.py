#!/usr/bin/env python3
"""Compare the XOR trees ahead of registers in two mapped netlists.

For each register named in sign-off's equiv/points.txt (lines ending in the
register's name), trace its D input back to flip-flop outputs in both
netlists and take every XOR2 or XNOR2 cell whose inputs are parities of
register outputs as the set of registers that it sums (inversions and
buffers aside). Two trees that group their inputs alike share those sets, and
a SAT sweep proves them equal node by node; trees that share few of them
leave the sweep one wide parity to decide at the end.

    equiv_cones.py RELEASED.v RESYNTHESISED.v POINTS.txt
    equiv_cones.py RELEASED.v RESYNTHESISED.v --all

Prints one line a register and exits non-zero if a register is not found.
With --all it counts instead the registers of both netlists whose whole
next-state cone is built alike: the same cells, by type and drive, wired
alike from the same registers, ports and macro pins (buffers aside).
"""
import hashlib
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"assign\s+(.*?)\s*=\s*(.*?);")


def load(path):
    text = open(path).read()
    drivers, flops = {}, {}
    for master, name, body in CELL.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(PIN.findall(body))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (master, name, pins)
        if master.startswith(("DFF", "SDF")):
            flops[name.lstrip("\\").split("$")[0]] = pins
    assigns = {a.strip(): b.strip() for a, b in ASSIGN.findall(text)}
    return drivers, flops, assigns


def parities(netlist, register):
    drivers, flops, assigns = netlist
    if register not in flops:
        sys.exit(f"equiv cones: no register {register}")
    found, leaves, memo = set(), set(), {}

    def walk(net):
        while net in assigns:
            net = assigns[net]
        if net in memo:
            return memo[net]
        memo[net] = None
        cell = drivers.get(net)
        if cell is None:
            value = ("input", net)
        else:
            master, name, pins = cell
            if master.startswith(("DFF", "SDF", "ICG")):
                leaves.add(name)
                value = frozenset([name])
            else:
                inputs = [walk(n) for p, n in sorted(pins.items()) if p not in OUTPUT_PINS]
                kind = master.split("x")[0]
                if kind.startswith(("BUF", "INV")):
                    value = inputs[0]
                elif kind.startswith(("XOR2", "XNOR2")) and all(isinstance(i, frozenset) for i in inputs):
                    value = inputs[0] ^ inputs[1]
                    found.add(value)
                else:
                    value = ("gate", net)
        memo[net] = value
        return value

    walk(flops[register]["D"])
    return found, len(leaves)


def cone_hashes(netlist):
    drivers, flops, assigns = netlist
    memo = {}

    def walk(net):
        while net in assigns:
            net = assigns[net]
        if net in memo:
            return memo[net]
        memo[net] = "loop"
        cell = drivers.get(net)
        if cell is None:
            value = "input " + net
        else:
            master, name, pins = cell
            if master.startswith(("DFF", "SDF", "ICG")) or "fake" in master:
                value = "register " + name.lstrip("\\").split("$")[0]
            elif master.startswith("BUF"):
                value = walk([n for p, n in pins.items() if p not in OUTPUT_PINS][0])
            else:
                inputs = [p + "=" + walk(n) for p, n in sorted(pins.items()) if p not in OUTPUT_PINS]
                value = hashlib.sha1((master.split("_ASAP7")[0] + "(" + ",".join(inputs) + ")").encode()).hexdigest()
        memo[net] = value
        return value

    return {name: walk(pins["D"]) for name, pins in flops.items() if "D" in pins}


def main():
    if len(sys.argv) == 4 and sys.argv[3] == "--all":
        old, new = cone_hashes(load(sys.argv[1])), cone_hashes(load(sys.argv[2]))
        both = set(old) & set(new)
        same = sum(old[r] == new[r] for r in both)
        print(f"registers in both netlists: {len(both)}, in one only: {len(set(old) ^ set(new))}; "
              f"next-state cones built alike: {same}")
        return
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    released, resynthesised = load(sys.argv[1]), load(sys.argv[2])
    registers = [line.split()[-1] for line in open(sys.argv[3]) if line.strip()]
    if not registers:
        sys.exit("equiv cones: no register in the points file")
    print("register | registers in its cone | XOR2 cells summing registers, released / resynthesised"
          " | sums of three or more registers in both")
    for register in registers:
        old, support = parities(released, register)
        new, _ = parities(resynthesised, register)
        wide = {s for s in old if len(s) > 2}
        print(f"{register} | {support} | {len(old)} / {len(new)} | "
              f"{len(wide & new)} of {len(wide)}")


if __name__ == "__main__":
    main()
