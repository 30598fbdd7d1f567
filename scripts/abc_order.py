#!/usr/bin/env python3
"""ABC wrapper for the patched RTL's synthesis: ABC sees its input in release 1.1's order.

Yosys hands ABC the combinational logic as input.blif, and ABC's result depends
on the order of that file: any change elsewhere in the design reorders it, and
ABC then groups wide XOR trees differently, which sign-off's equivalence check
cannot always match within its conflict limit. The ECO's RTL patch adds only
clock-gate cells and wiring, so the logic that ABC maps is the same as in
release 1.1's synthesis. This wrapper, called by Yosys's abc pass as its
executable (abc -exe), runs in one of two modes set by the environment:

    ABC_ORDER_SAVE=PREFIX   release 1.1's synthesis: keep input.blif as
                            PREFIX.blif (the netlist as JSON, PREFIX.json, is
                            written by the synthesis script before abc)
    ABC_ORDER_REF=PREFIX    the patched synthesis: match every signal of this
    ABC_ORDER_JSON=FILE     input.blif to one of PREFIX.blif, by the flip-flop,
                            macro or port that drives its inputs and by the gates
                            above them (FILE is this design's JSON); when every
                            signal matches, write input.blif as PREFIX.blif with
                            this design's signal numbers, note it in
                            FILE.order, and run ABC, whose output.blif then
                            names this design's signals. When they do not all
                            match, stop with an error: the logic is then no
                            longer release 1.1's, and its order cannot be taken.
    ABC_ORDER_MODE=changed  with ABC_ORDER_REF, for RTL whose logic changes.
                            ABC's result follows any change to its input, even
                            one output moved to the end of the list, across
                            the whole design, so no order of the changed
                            design keeps the reference's mapping. ABC maps
                            instead the reference's own input, with this
                            design's numbers for the signals that match, and
                            separately the cones of this design's outputs that
                            are none of the reference's (listed in
                            FILE.changed). output.blif
                            takes the first result's cones of the matched
                            outputs and all of the second; the reference's
                            logic for the changed outputs is left out. The
                            gates of those kept cones must be exactly this
                            design's own, or the wrapper stops.

The real ABC (ABC_ORDER_EXE, default yosys-abc on the PATH) runs with Yosys's
arguments, once on the file or, in the changed mode, once on each of the two.
Either way output.blif holds the patched design's own logic as ABC mapped it.
"""
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys


def blif_path(argv):
    for index, arg in enumerate(argv):
        if arg == "-f" and index + 1 < len(argv):
            path = os.path.join(os.path.dirname(argv[index + 1]), "input.blif")
            if os.path.exists(path):
                return path
    return None


def parse_blif(path):
    lines = open(path).read().split("\n")
    inputs, outputs, names, gates, consts = [], [], {}, [], []
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith(".inputs"):
            inputs = line.split()[1:]
        elif line.startswith(".outputs"):
            outputs = line.split()[1:]
        elif line.startswith("# ys__n"):
            parts = line.split(None, 2)
            names[parts[1]] = parts[2] if len(parts) > 2 else ""
        elif line.startswith(".names"):
            signals = line.split()[1:]
            table = []
            while index + 1 < len(lines) and lines[index + 1] and lines[index + 1][0] not in ".#":
                index += 1
                table.append(lines[index])
            if len(signals) == 1:
                consts.append((signals[0], tuple(table)))
            else:
                gates.append((signals[:-1], signals[-1], tuple(table)))
        elif line.startswith(".latch"):
            sys.exit("abc order: latches in input.blif are not handled")
        index += 1
    if "dummy_input" in inputs:
        inputs.remove("dummy_input")
    return inputs, outputs, names, gates, consts


def parse_text(text):
    path = os.environ["ABC_ORDER_JSON"] + ".ordered.blif"
    with open(path, "w") as handle:
        handle.write(text)
    return parse_blif(path)


def check_same_logic(cur, new, cur_text, new_text, subject="the reordered input.blif"):
    def gates(blif):
        found = []
        for ins, out, table in blif[3]:
            key = sorted(ins) if table_symmetric(table, len(ins)) else list(ins)
            found.append((out, table, tuple(key)))
        return sorted(found)

    def statements(text):
        return [line for line in text.split("\n")
                if line.startswith(".") and not line.startswith((".names", ".inputs", ".outputs"))]

    problems = []
    if sorted(cur[0]) != sorted(new[0]):
        problems.append("inputs")
    if sorted(cur[1]) != sorted(new[1]):
        problems.append("outputs")
    if sorted(cur[4]) != sorted(new[4]):
        problems.append("constants")
    if gates(cur) != gates(new):
        problems.append("gates")
    if any(cur[2].get(signal, "") != name for signal, name in new[2].items()):
        problems.append("wire names")
    if statements(cur_text) != statements(new_text):
        problems.append("model statements")
    if problems:
        sys.exit(f"abc order: {subject} differs from this design's in its " + ", ".join(problems))


def sections(text):
    """The lines of an input.blif by kind: statements before and after the
    logic, the input and output lists, and one comment and one .names block
    (with its table) for each signal."""
    lines = text.split("\n")
    head, tail, inputs, outputs = [], [], [], []
    comments, blocks = {}, {}
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith(".inputs"):
            inputs = line.split()[1:]
        elif line.startswith(".outputs"):
            outputs = line.split()[1:]
        elif line.startswith("# ys__n"):
            comments[line.split()[1]] = line
        elif line.startswith(".names"):
            block = [line]
            while index + 1 < len(lines) and lines[index + 1] and lines[index + 1][0] not in ".#":
                index += 1
                block.append(lines[index])
            blocks[line.split()[-1]] = block
        elif blocks:
            tail.append(line)
        else:
            head.append(line)
        index += 1
    return head, inputs, outputs, comments, blocks, tail


def changed_runs(ref_text, cur_text, mapping):
    """The two inputs of ABC for logic that changed, and the logic that their
    results keep, as one file of this design's own gates for the check."""
    head, inputs, outputs, comments, blocks, tail = sections(cur_text)
    matched = set(mapping.values())

    # the reference's own input, each matched signal under this design's number
    # and the others under a name of their own, so that ABC maps it exactly as
    # before; the outputs that match none of this design's are dropped later
    rename = lambda found: mapping.get(found.group(0), "ref_" + found.group(0))
    reference = [re.sub(r"\bys__n\d+\b", rename, line) for line in ref_text.split("\n")
                 if not line.startswith("#")]
    _, _, ref_outputs, _, ref_blocks, _ = sections("\n".join(reference))
    kept = [signal for signal in ref_outputs if signal in matched]

    # the cones of this design's outputs that are none of the reference's
    changed = [signal for signal in outputs if signal not in set(kept)]
    cone, stack = set(), list(changed)
    while stack:
        signal = stack.pop()
        if signal in cone or signal not in blocks:
            continue
        cone.add(signal)
        stack.extend(blocks[signal][0].split()[1:-1])
    used = {signal for gate in cone for signal in blocks[gate][0].split()[1:-1]}
    fresh = head + [" ".join([".inputs"] + [s for s in inputs if s in used]),
                    " ".join([".outputs"] + changed)]
    fresh += [line for signal in blocks if signal in cone for line in blocks[signal]] + tail

    # what the two results keep: the cones of the kept outputs in the first
    # and all of the second, each gate once
    keep, stack = {}, list(kept)
    while stack:
        signal = stack.pop()
        if signal in keep or signal not in ref_blocks:
            continue
        keep[signal] = ref_blocks[signal]
        stack.extend(ref_blocks[signal][0].split()[1:-1])
    for signal in cone:
        keep.setdefault(signal, blocks[signal])
    logic = head + [" ".join([".inputs"] + inputs), " ".join([".outputs"] + outputs)]
    logic += [comments[s] for s in comments]
    logic += [line for signal in blocks if signal in keep for line in keep[signal]]
    logic += [line for signal in keep if signal not in blocks for line in keep[signal]] + tail
    return "\n".join(reference), kept, "\n".join(fresh), changed, "\n".join(logic), len(cone)


def run_abc(exe, argv, name, text):
    """ABC with Yosys's arguments on another input file; returns its result."""
    script = argv[argv.index("-f") + 1]
    folder = os.path.dirname(script)
    commands = open(script).read()
    for stem in ("input", "output"):
        if os.path.join(folder, stem + ".blif") not in commands:
            sys.exit(f"abc order: {script} names no {stem}.blif")
    commands = commands.replace(os.path.join(folder, "input.blif"), os.path.join(folder, name + ".blif"))
    commands = commands.replace(os.path.join(folder, "output.blif"), os.path.join(folder, name + "_out.blif"))
    with open(os.path.join(folder, name + ".blif"), "w") as handle:
        handle.write(text)
    with open(os.path.join(folder, name + ".script"), "w") as handle:
        handle.write(commands)
    sys.stdout.flush()
    status = subprocess.call([exe] + [os.path.join(folder, name + ".script") if a == script else a for a in argv])
    if status:
        sys.exit(f"abc order: ABC stopped on {name}.blif with status {status}")
    return open(os.path.join(folder, name + "_out.blif")).read().replace("\\\n", " ")


def mapped_blocks(text, prefix=""):
    """The gates of a mapped result by the net they drive; with a prefix, every
    net that is not an input or output takes it."""
    inputs, outputs, blocks = [], [], {}
    lines = text.split("\n")
    for line in lines:
        if line.startswith(".inputs"):
            inputs += line.split()[1:]
        elif line.startswith(".outputs"):
            outputs += line.split()[1:]
    ports = set(inputs) | set(outputs)
    local = lambda net: net if not prefix or net in ports else prefix + net
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith(".gate"):
            words = line.split()
            pins = [pin.split("=", 1) for pin in words[2:]]
            block = [" ".join(words[:2] + [f"{pin}={local(net)}" for pin, net in pins])]
            driven, reads = local(pins[-1][1]), [local(net) for _, net in pins[:-1]]
        elif line.startswith(".names"):
            signals = [local(s) for s in line.split()[1:]]
            block = [" ".join([".names"] + signals)]
            while index + 1 < len(lines) and lines[index + 1] and lines[index + 1][0] not in ".#":
                index += 1
                block.append(lines[index])
            driven, reads = signals[-1], signals[:-1]
        else:
            index += 1
            continue
        if driven in blocks:
            sys.exit(f"abc order: {driven} is driven twice in a result of ABC")
        blocks[driven] = (reads, block)
        index += 1
    return inputs, outputs, blocks


def merge_results(first, second, kept, changed, inputs, outputs):
    """One result: the first run's cones of the kept outputs and all of the
    second's, every other gate (the reference's own logic for the changed
    outputs) left out."""
    _, _, first_blocks = mapped_blocks(first)
    _, _, second_blocks = mapped_blocks(second, "fix_")
    lines, done = [], set()
    for blocks, roots in ((first_blocks, kept), (second_blocks, changed)):
        stack = list(roots)
        while stack:
            net = stack.pop()
            if net in done or net not in blocks:
                continue
            done.add(net)
            reads, block = blocks[net]
            lines += block
            stack.extend(reads)
    missing = [s for s in outputs if s not in done and s not in inputs]
    missing += [read for blocks in (first_blocks, second_blocks) for driven in done if driven in blocks
                for read in blocks[driven][0] if read not in done and read not in inputs]
    if missing:
        sys.exit(f"abc order: no result of ABC drives {missing[0]}")
    head = [".model netlist", " ".join([".inputs"] + inputs), " ".join([".outputs"] + outputs)]
    return "\n".join(head + lines + [".end", ""])


def drivers(json_path):
    """A stable name for every wire bit driven outside ABC's logic, and the
    cells with automatic names that drive such bits."""
    design = json.load(open(json_path))
    tops = [m for m, v in design["modules"].items() if v.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"abc order: {json_path} has {len(tops)} top modules")
    module = design["modules"][tops[0]]
    source, automatic = {}, {}
    for name, port in module["ports"].items():
        if port["direction"] in ("input", "inout"):
            for offset, bit in enumerate(port["bits"]):
                source[bit] = f"port {name} {offset}"
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "output":
                for offset, bit in enumerate(bits):
                    if name.startswith("$"):
                        # an automatic name changes between runs: such a cell
                        # is told apart by its type and what drives its inputs
                        automatic[bit] = (cell["type"], pin, offset, cell["connections"])
                    else:
                        source[bit] = f"cell {name} {pin} {offset}"
    bit_of = {}
    for name, net in module["netnames"].items():
        bits = net["bits"]
        shown = "\\" + name if not name.startswith("$") else name
        for offset, bit in enumerate(bits):
            label = shown if len(bits) == 1 else f"{shown} [{offset + net.get('offset', 0)}]"
            bit_of[label] = bit
    return source, automatic, bit_of


def table_symmetric(table, width):
    """Whether a gate's function stays the same under any order of its inputs."""
    if width != 2:
        return False
    rows = set()
    for row in table:
        pattern, value = row.split()
        for a in ("0", "1") if pattern[0] == "-" else (pattern[0],):
            for b in ("0", "1") if pattern[1] == "-" else (pattern[1],):
                rows.add(a + b)
    return ("01" in rows) == ("10" in rows)


def signatures(blif, json_path, rounds=4):
    inputs, outputs, names, gates, consts = blif
    source, automatic, bit_of = drivers(json_path)
    signal_of = {}
    for signal, name in names.items():
        if name in bit_of:
            signal_of[bit_of[name]] = signal
    driver = {out: (ins, table) for ins, out, table in gates}
    fixed, unnamed = {}, {}
    for signal, table in consts:
        fixed[signal] = "const " + ",".join(table)
    for signal in inputs:
        bit = bit_of.get(names.get(signal, ""))
        if bit in source:
            fixed[signal] = source[bit]
        elif bit in automatic:
            unnamed[signal] = automatic[bit]
        else:
            unnamed[signal] = ("undriven", names.get(signal, signal), 0, {})
    labels = {s: f"auto {u[0]} {u[1]} {u[2]}" for s, u in unnamed.items()}
    for _ in range(rounds):
        sig = dict(fixed)
        sig.update(labels)
        stack = [out for _, out, _ in gates]
        while stack:
            signal = stack[-1]
            if signal in sig:
                stack.pop()
                continue
            ins, table = driver[signal]
            missing = [s for s in ins if s not in sig]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            inputs_sigs = [sig[s] for s in ins]
            if table_symmetric(table, len(ins)):
                inputs_sigs.sort()
            text = "gate " + "/".join(table) + " " + " ".join(inputs_sigs)
            sig[signal] = hashlib.sha1(text.encode()).hexdigest()
        # a cell with an automatic name takes the signatures of its inputs
        new = {}
        for signal, (kind, pin, offset, connections) in unnamed.items():
            parts = [f"auto {kind} {pin} {offset}"]
            for other in sorted(connections):
                if other != pin:
                    parts.append(other + "=" + ",".join(
                        sig.get(signal_of.get(b), source.get(b, "?")) if isinstance(b, int) else b
                        for b in connections[other]))
            new[signal] = hashlib.sha1(" ".join(parts).encode()).hexdigest()
        if new == labels:
            break
        labels = new
    return sig, list(unnamed)


def match(ref_blif, ref_json, cur_blif, cur_json):
    """Map every signal number of the reference to one of the current design."""
    ref_sig, ref_unnamed = signatures(ref_blif, ref_json)
    cur_sig, cur_unnamed = signatures(cur_blif, cur_json)
    order = lambda blif: [s for s, _ in blif[4]] + blif[0] + [out for _, out, _ in blif[3]]
    pool = {}
    for signal in order(cur_blif):
        pool.setdefault(cur_sig[signal], []).append(signal)
    mapping, missed = {}, []
    for signal in order(ref_blif):
        candidates = pool.get(ref_sig[signal])
        if candidates:
            mapping[signal] = candidates.pop(0)
        else:
            missed.append(signal)
    left = sum(len(v) for v in pool.values())
    return mapping, missed, left, ref_unnamed, cur_unnamed


def main():
    argv = sys.argv[1:]
    exe = os.environ.get("ABC_ORDER_EXE") or shutil.which("yosys-abc")
    if not exe:
        sys.exit("abc order: yosys-abc not found")
    path = blif_path(argv)
    if path is None:
        # Yosys also calls ABC without a netlist (to convert the Liberty files)
        os.execv(exe, [exe] + argv)
    if os.environ.get("ABC_ORDER_SAVE"):
        shutil.copyfile(path, os.environ["ABC_ORDER_SAVE"] + ".blif")
        print("abc order: input.blif kept as the reference")
    elif os.environ.get("ABC_ORDER_REF"):
        ref = os.environ["ABC_ORDER_REF"]
        ref_text = open(ref + ".blif").read()
        ref_blif = parse_blif(ref + ".blif")
        mode = os.environ.get("ABC_ORDER_MODE") or "strict"
        if mode not in ("strict", "changed"):
            sys.exit(f"abc order: ABC_ORDER_MODE is strict or changed, not {mode}")
        # this design's input as Yosys wrote it, kept beside its JSON
        shutil.copyfile(path, os.environ["ABC_ORDER_JSON"] + ".blif")
        cur_text = open(path).read()
        cur_blif = parse_blif(path)
        mapping, missed, left, ref_unnamed, cur_unnamed = match(
            ref_blif, ref + ".json", cur_blif, os.environ["ABC_ORDER_JSON"])
        print(f"abc order: {len(mapping)} of {len(mapping) + len(missed)} signals of the reference "
              f"matched, {left} of this design's left over; inputs driven by cells with automatic "
              f"names: {len(ref_unnamed)} in the reference, {len(cur_unnamed)} here")
        if mode == "changed":
            reference, kept, fresh, changed, logic, cone = changed_runs(ref_text, cur_text, mapping)
            # the logic that ABC's two results keep must be this design's own
            check_same_logic(cur_blif, parse_text(logic), cur_text, logic,
                             "the logic kept from ABC's two inputs")
            first = run_abc(exe, argv, "reference", reference)
            second = run_abc(exe, argv, "changed", fresh) if changed else ".model netlist\n.end\n"
            with open(path.replace("input.blif", "output.blif"), "w") as handle:
                handle.write(merge_results(first, second, kept, changed, cur_blif[0], cur_blif[1]))
            names = cur_blif[2]
            with open(os.environ["ABC_ORDER_JSON"] + ".changed", "w") as handle:
                handle.write("".join(f"{s} {names.get(s, '')}\n" for s in changed))
            summary = (f"abc order: {len(kept)} outputs mapped in the reference's input, "
                       f"{len(changed)} changed ones with their cones ({cone} gates) on their own "
                       f"({len(cur_blif[0])} inputs, {len(cur_blif[1])} outputs, {len(cur_blif[3])} gates)")
            print(summary)
            with open(os.environ["ABC_ORDER_JSON"] + ".order", "w") as handle:
                handle.write(summary + "\n")
            return
        counts = [len(b[0]) for b in (ref_blif, cur_blif)] + [len(b[1]) for b in (ref_blif, cur_blif)]
        if missed or left or counts[0] != counts[1] or counts[2] != counts[3]:
            sys.exit(f"abc order: the logic differs from the reference's ({len(missed)} signals of the "
                     f"reference unmatched, {left} of this design's left over, inputs {counts[0]} and "
                     f"{counts[1]}, outputs {counts[2]} and {counts[3]}), so its order is not taken over")
        names = cur_blif[2]
        lines = []
        for line in ref_text.split("\n"):
            if line.startswith("# ys__n"):
                # a comment names a wire: this design's name goes in, or the
                # line goes where the signal feeds no gate
                signal = line.split()[1]
                if signal in mapping:
                    lines.append(f"# {mapping[signal]} {names.get(mapping[signal], '')}")
                continue
            unmatched = [s for s in re.findall(r"\bys__n\d+\b", line) if s not in mapping]
            if unmatched:
                sys.exit(f"abc order: {unmatched[0]} of the reference has no match")
            lines.append(re.sub(r"\bys__n\d+\b", lambda m: mapping[m.group(0)], line))
        text = "\n".join(lines)
        # the file written must list this design's own logic and nothing else:
        # the same inputs, outputs, constants, wire names and statements, and
        # each signal driven once, by the same gate of the same signals (inputs
        # of a symmetric gate in either order)
        check_same_logic(cur_blif, parse_text(text), cur_text, text)
        with open(path, "w") as handle:
            handle.write(text)
        summary = (f"abc order: input.blif written in the reference's order, {len(mapping)} signals "
                   f"({len(cur_blif[0])} inputs, {len(cur_blif[1])} outputs, {len(cur_blif[3])} gates)")
        print(summary)
        with open(os.environ["ABC_ORDER_JSON"] + ".order", "w") as handle:
            handle.write(summary + "\n")
    else:
        sys.exit("abc order: set ABC_ORDER_SAVE or ABC_ORDER_REF")
    sys.stdout.flush()
    os.execv(exe, [exe] + argv)


if __name__ == "__main__":
    main()
