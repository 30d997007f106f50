#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
BUFFERS = re.compile(r"^(BUF|HB\d)")
INVERTERS = re.compile(r"^(INV|CKINV)")
TIES = {"TIELO": "const:0", "TIEHI": "const:1"}


def function(master):
    """the logic function of a cell, without its drive and threshold voltage"""
    base = re.sub(r"_ASAP7_75t_\w+$", "", master)
    return re.sub(r"x(p?\d+)\w*$", "", base)


def macro_outputs(liberties):
    outputs = {}
    for path in liberties:
        cell = None
        with open(path) as channel:
            text = channel.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)|\b(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{([^{}]*)", text):
            if match.group(1):
                cell = match.group(1)
                outputs.setdefault(cell, set())
            elif cell and re.search(r"direction\s*:\s*\"?output", match.group(3)):
                outputs[cell].add(match.group(2))
    return outputs


def bits(connection):
    """the bit nets of a pin's connection, most significant first"""
    items = connection[1:-1].split(",") if connection.startswith("{") else [connection]
    result = []
    for item in items:
        match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", item)
        if match:
            high, low = int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            result.extend(f"{match.group(1)}[{index}]" for index in range(high, low + step, step))
        else:
            result.append(item)
    return result


class Netlist:
    """a flat gate netlist with each net's driver and loads, and a signature for each net: its source
    (register, gate or macro output, or input port), or the function of its driver over the signatures
    of the driver's inputs, through buffers and inverter pairs"""

    def __init__(self, path, macros):
        with open(path) as channel:
            text = channel.read()
        self.macros = macros
        self.inputs = set()
        self.outputs = set()
        for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    names_of_bits = [f"{name}[{index}]" for index in range(low, high + 1)]
                else:
                    names_of_bits = [name]
                (self.inputs if kind == "input" else self.outputs).update(names_of_bits)
        body = text[text.index(";") + 1:]
        assigns = {}
        for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
            assigns[left.replace("\\", "").replace(" ", "")] = right.replace("\\", "").replace(" ", "")

        def canonical(net):
            seen = set()
            while net in assigns and net not in seen:
                seen.add(net)
                net = assigns[net]
            return net

        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", body, re.M | re.S):
            master, name, text_of_pins = match.groups()
            if master in ("input", "output", "wire", "assign", "module"):
                continue
            name = name.lstrip("\\")
            pins = {}
            for pin, connection in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", text_of_pins):
                connection = connection.replace("\\", "").replace(" ", "").replace("\n", "")
                if not connection:
                    continue
                nets = bits(connection)
                if len(nets) == 1:
                    pins[pin] = canonical(nets[0])
                else:
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = canonical(net)
            self.cells[name] = (master, pins)
            outputs = macros.get(master, OUTPUT_PINS)
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.outputs:
            self.loads[canonical(port)].append(("", port))
        self.inverse = {}
        self.memo = {}

    def kind(self, name):
        master = self.cells[name][0]
        if master in self.macros:
            return "source"
        base = function(master)
        if SEQUENTIAL.match(base):
            return "source"
        if base in TIES:
            return "tie"
        if BUFFERS.match(base):
            return "buffer"
        if INVERTERS.match(base):
            return "inverter"
        return "logic"

    def is_output(self, name, pin):
        return pin.split("[")[0] in self.macros.get(self.cells[name][0], OUTPUT_PINS)

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if re.fullmatch(r"\d+'[bh]\w+", current):
                self.memo[current] = "const:" + str(int(current.split("'")[1][1:], 16 if "h" in current else 2))
                stack.pop()
                continue
            if current not in self.driver:
                self.memo[current] = ("port:" if current in self.inputs else "open:") + current
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            kind = self.kind(name)
            if kind == "source":
                self.memo[current] = f"src:{name}.{pin}"
                stack.pop()
                continue
            if kind == "tie":
                self.memo[current] = TIES[function(master)]
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if not self.is_output(name, p)}
            pending = [n for n in inputs.values() if n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            if kind == "buffer":
                (source,) = inputs.values()
                self.memo[current] = self.memo[source]
            elif kind == "inverter":
                (source,) = inputs.values()
                inner = self.memo[source]
                if inner in self.inverse:
                    self.memo[current] = self.inverse[inner]
                else:
                    text = "INV(" + inner + ")"
                    digest = hashlib.sha1(text.encode()).hexdigest()
                    self.inverse[digest] = inner
                    self.memo[current] = digest
            else:
                text = function(master) + "(" + ",".join(f"{p}={self.memo[n]}" for p, n in sorted(inputs.items())) + ")." + pin
                self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def cone(self, net):
        """combinational cells, buffers included, behind a net up to sources and ports"""
        cells = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current not in self.driver:
                continue
            name, _ = self.driver[current]
            if name in cells or self.kind(name) == "source":
                continue
            cells.add(name)
            master, pins = self.cells[name]
            stack.extend(n for p, n in pins.items() if not self.is_output(name, p))
        return cells


def pattern(text):
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="netlist of the routed release database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--changes", required=True, help="lines of INSTANCE PIN whose function the patch changes, * as wildcard")
    parser.add_argument("--liberty", action="append", default=[], help="views of macros and hardened blocks")
    parser.add_argument("--release-synthesis", help="synthesized netlist of the release, whose cones are counted too")
    parser.add_argument("--critical", help="nets of the release, one a line, that must take no new load")
    parser.add_argument("--prefix", required=True, help="start of the names of new cells and nets")
    parser.add_argument("--out", required=True, help="Tcl file of the difference")
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    macros = macro_outputs(arguments.liberty)
    release = Netlist(arguments.release, macros)
    patched = Netlist(arguments.patched, macros)

    # every net of the release by signature
    by_signature = defaultdict(list)
    for net in list(release.driver) + sorted(release.inputs):
        by_signature[release.signature(net)].append(net)

    critical = set()
    if arguments.critical:
        critical = {line.strip() for line in open(arguments.critical) if line.strip()}

    def feeds_clock_pins(net):
        return any(name and release.kind(name) == "source" and pin == "CLK" for name, pin in release.loads[net])

    # the changed pins, found on the release's instances
    sinks = []
    for line in open(arguments.changes):
        line = line.split("#")[0].strip()
        if not line:
            continue
        instance, pin = line.split()
        names = sorted(name for name in release.cells if pattern(instance).match(name))
        if not names:
            sys.exit(f"cone_patch: no instance of the release matches {instance}")
        for name in names:
            if name not in patched.cells or pin not in patched.cells[name][1]:
                sys.exit(f"cone_patch: {name}/{pin} is not in the patched netlist")
            sinks.append((name, pin))

    # new cells behind each changed pin, down to nets that the release already has
    new_cells = {}
    references = {}

    def reference(net, clock):
        key = (net, clock)
        if key in references:
            return references[key]
        signature = patched.signature(net)
        candidates = by_signature.get(signature, []) if not signature.startswith("const:") else []
        if clock:
            candidates = [candidate for candidate in candidates if feeds_clock_pins(candidate)]

        # a critical net of the release is tapped only at a copy with slack, or not at all where its driver
        # can be copied; a source's output is tapped anyway
        relaxed = [candidate for candidate in candidates if candidate not in critical]
        copyable = net in patched.driver and patched.kind(patched.driver[net][0]) in ("logic", "buffer", "inverter")
        if relaxed or copyable:
            candidates = relaxed
        if candidates:
            references[key] = ("reuse", sorted(candidates, key=lambda n: (n in release.driver and release.kind(release.driver[n][0]) == "buffer", n)))
            return references[key]
        if net not in patched.driver:
            sys.exit(f"cone_patch: {net} of the patched netlist has no driver and no twin in the release")
        name, pin = patched.driver[net]
        master, pins = patched.cells[name]
        sequential = patched.kind(name) == "source"
        cell = name if sequential else arguments.prefix + name.strip("_")
        if cell in release.cells and not sequential:
            sys.exit(f"cone_patch: the release already has a cell {cell}")
        if sequential and name in release.cells:
            sys.exit(f"cone_patch: {name}/{pin} differs from the release's although the source exists")
        new_net = arguments.prefix + "net_" + net.strip("_").replace("[", "_").replace("]", "").replace(".", "_")
        references[(net, False)] = references[(net, True)] = ("new", new_net)
        record = new_cells.setdefault(cell, {"master": master, "pins": {}, "source": name})
        record["pins"][pin] = ("new", new_net)
        for input_pin, input_net in sorted(pins.items()):
            if patched.is_output(name, input_pin) or input_pin in record["pins"]:
                continue
            record["pins"][input_pin] = reference(input_net, sequential and input_pin == "CLK")
        return references[key]

    changes = []
    unchanged = []
    for name, pin in sinks:
        clock = pin == "CLK"
        old_net = release.cells[name][1].get(pin)
        if old_net is not None and release.signature(old_net) == patched.signature(patched.cells[name][1][pin]):
            unchanged.append((name, pin))
            continue
        changes.append((name, pin, old_net, reference(patched.cells[name][1][pin], clock)))

    # cells of the release behind the changed pins, and those that the edit leaves without loads
    old_cone = set()
    for name, pin, old_net, _ in changes:
        if old_net is not None:
            old_cone |= release.cone(old_net)
    load_count = {net: len(loads) for net, loads in release.loads.items()}
    for name, pin, old_net, _ in changes:
        if old_net is not None:
            load_count[old_net] -= 1
    for kind, value in references.values():
        if kind == "reuse":
            for candidate in value:
                load_count[candidate] = load_count.get(candidate, 0) + 1
    dead = set()
    work = [old_net for _, _, old_net, _ in changes if old_net is not None]
    while work:
        net = work.pop()
        if load_count.get(net, 0) or net not in release.driver:
            continue
        name, _ = release.driver[net]
        if name in dead or name not in old_cone:
            continue
        master, pins = release.cells[name]
        if any(load_count.get(n, 0) for p, n in pins.items() if release.is_output(name, p)):
            continue
        dead.add(name)
        for p, n in pins.items():
            if not release.is_output(name, p):
                load_count[n] -= 1
                work.append(n)

    new_nets = sorted({value for record in new_cells.values() for kind, value in record["pins"].values() if kind == "new"})
    reused = sorted({tuple(value) for kind, value in references.values() if kind == "reuse"})
    with open(arguments.out, "w") as channel:
        channel.write(f"# written by eco/cone_patch.py from {arguments.patched} against {arguments.release}\n")
        channel.write("set eco_new_cells {\n")
        for cell in sorted(new_cells):
            record = new_cells[cell]
            pins = " ".join(f"{pin} {{{kind} {{{' '.join(value) if kind == 'reuse' else value}}}}}"
                            for pin, (kind, value) in sorted(record["pins"].items()))
            channel.write(f"    {{{tcl_word(cell)} {record['master']} {{{pins}}}}}\n")
        channel.write("}\n")
        channel.write("set eco_changed_pins {\n")
        for name, pin, old_net, (kind, value) in changes:
            channel.write(f"    {{{tcl_word(name)} {pin} {{{kind} {{{' '.join(value) if kind == 'reuse' else value}}}}}}}\n")
        channel.write("}\n")
        channel.write("set eco_old_cone {\n")
        for name in sorted(old_cone):
            channel.write(f"    {tcl_word(name)}\n")
        channel.write("}\n")
        channel.write(f"set eco_expected_removed {len(dead)}\n")

    # sizes of the changed pins' cones in the synthesized netlists: cells, and nets with their leaves
    def cone_size(netlist, pins):
        cells = set()
        for name, pin in pins:
            if name in netlist.cells and pin in netlist.cells[name][1]:
                cells |= netlist.cone(netlist.cells[name][1][pin])
        nets = {net for cell in cells for net in netlist.cells[cell][1].values()}
        nets |= {netlist.cells[name][1][pin] for name, pin in pins if name in netlist.cells and pin in netlist.cells[name][1]}
        return len(cells), len(nets)

    changed_pins = [(name, pin) for name, pin, _, _ in changes]
    new_sources = [name for name, record in new_cells.items() if patched.kind(record["source"]) == "source"]
    patched_pins = changed_pins + [(name, pin) for name in new_sources for pin in patched.cells[name][1]
                                   if not patched.is_output(name, pin)]
    cells, nets = cone_size(patched, patched_pins)
    print(f"cone_patch: cones in the patched netlist: {cells} cells and {len(new_sources)} new sources, {nets} nets")
    if arguments.release_synthesis:
        cells, nets = cone_size(Netlist(arguments.release_synthesis, macros), changed_pins)
        print(f"cone_patch: cones in the release's synthesized netlist: {cells} cells, {nets} nets")
    cells, nets = cone_size(release, changed_pins)
    print(f"cone_patch: cones in the release's routed netlist: {cells} cells, {nets} nets")

    print(f"cone_patch: {len(changes)} changed pins, {len(unchanged)} named pins unchanged")
    for name, pin in unchanged:
        print(f"  unchanged {name}/{pin}")
    print(f"cone_patch: {len(new_cells)} new cells, {len(new_nets)} new nets, {len(reused)} nets of the release reused")
    for cell in sorted(new_cells):
        print(f"  new {cell} {new_cells[cell]['master']}")
    print(f"cone_patch: {len(old_cone)} cells of the release behind the changed pins, {len(dead)} of them left without loads")


if __name__ == "__main__":
    main()
