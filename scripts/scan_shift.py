#!/usr/bin/env python3
import argparse
import pathlib
import re
import shlex
import subprocess
import sys
import time

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
FLAVOR = re.compile(r"\b(\w+_ASAP7_75t)_(?:L|SL)\b")
SYNCHRONIZER_FIRST_STAGE = re.compile(r"sync\.stage\[0\]")
MARGIN = 64


class Fault(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.sequential = False


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"^\s*`.*$", " ", text, flags=re.M)
    return TOKEN.findall(text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def split_statements(words):
    statement = []
    for word in words:
        if word == ";":
            yield statement
            statement = []
        elif word in ("endmodule", "endprimitive", "endspecify", "endtable"):
            if statement:
                yield statement
            yield [word]
            statement = []
        else:
            statement.append(word)


def parse_range(words, position):
    if position < len(words) and words[position] == "[":
        close = words.index("]", position)
        inner = words[position + 1:close]
        if ":" in inner and all(re.fullmatch(r"\d+", word) for word in inner if word != ":"):
            colon = inner.index(":")
            return (int(inner[colon - 1]), int(inner[colon + 1])), close + 1
        return None, close + 1
    return None, position


def parse(path):
    modules = {}
    module = None
    skip = None
    for statement in split_statements(tokens(pathlib.Path(path).read_text(errors="replace"))):
        if skip:
            if statement[0] == skip:
                skip = None
            continue
        head = statement[0] if statement else ""
        if head in ("primitive", "specify", "table"):
            skip = "end" + head
            continue
        if head == "module":
            module = Module(name_of(statement[1]))
            modules[module.name] = module
            if "(" in statement:
                module.ports = [name_of(word) for word in statement[statement.index("(") + 1:]
                                if word not in ("(", ")", ",")]
            continue
        if module is None:
            continue
        if head == "endmodule":
            module = None
        elif head in ("input", "output", "inout"):
            bits, position = parse_range(statement, 1 + (statement[1:2] in (["wire"], ["reg"], ["logic"])))
            for word in statement[position:]:
                if word not in (",", "reg", "wire"):
                    module.directions[name_of(word)] = head
                    if bits:
                        module.ranges[name_of(word)] = bits
        elif head == "wire":
            bits, position = parse_range(statement, 1)
            if bits:
                for word in statement[position:]:
                    if word != ",":
                        module.ranges[name_of(word)] = bits
        elif head == "assign":
            equal = statement.index("=")
            module.assigns.append((statement[1:equal], statement[equal + 1:]))
        elif head.startswith("altos_"):
            module.sequential |= not head.endswith("_err")
        elif "(" in statement and head not in ("not", "and", "or", "buf", "nand", "nor", "xor", "xnor", "reg",
                                               "integer", "parameter", "localparam", "always", "initial", "begin"):
            cell = name_of(head)
            position = 1
            if statement[1] == "#":
                depth = 0
                for position in range(2, len(statement)):
                    depth += {"(": 1, ")": -1}.get(statement[position], 0)
                    if depth == 0:
                        break
                position += 1
            if position + 1 >= len(statement) or statement[position + 1] != "(":
                continue
            instance = name_of(statement[position])
            body = statement[position + 2:-1]
            connections = {}
            index = 0
            while index < len(body):
                if body[index] == "." and index + 2 < len(body) and body[index + 2] == "(":
                    pin = name_of(body[index + 1])
                    depth = 0
                    for end in range(index + 2, len(body)):
                        depth += {"(": 1, ")": -1}.get(body[end], 0)
                        if depth == 0:
                            break
                    connections[pin] = body[index + 3:end]
                    index = end + 1
                else:
                    index += 1
            module.instances.append((cell, instance, connections))
    return modules


def expand(expression, module, scope):
    if not expression:
        return []
    if expression[0] == "{":
        bits = []
        part = []
        depth = 0
        for word in expression[1:-1]:
            if word == "," and depth == 0:
                bits += expand(part, module, scope)
                part = []
                continue
            depth += {"{": 1, "}": -1}.get(word, 0)
            part.append(word)
        return bits + expand(part, module, scope)
    constant = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", expression[0])
    if constant:
        width, base, digits = constant.groups()
        digits = digits.replace("_", "")
        if base in "bB":
            value = digits
        else:
            value = format(int(digits, {"h": 16, "d": 10, "o": 8}[base.lower()]), "b")
        width = int(width) if width else len(value)
        return [f"'{bit}" for bit in value.rjust(width, "0")[-width:]]
    name = name_of(expression[0])
    if len(expression) > 1 and expression[1] == "[":
        inner = expression[2:expression.index("]")]
        if ":" in inner:
            high, low = int(inner[0]), int(inner[2])
            step = -1 if high >= low else 1
            return [f"{scope}{name}[{bit}]" for bit in range(high, low + step, step)]
        return [f"{scope}{name}[{inner[0]}]"]
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{scope}{name}[{bit}]" for bit in range(high, low + step, step)]
    return [f"{scope}{name}"]


class Design:
    def __init__(self, modules, cells, top):
        self.parent = {}
        self.modules = modules
        self.cells = cells
        self.top = modules[top]
        self.missing = set()
        connections = []
        self.flatten(self.top, "", connections)
        self.cell = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        for instance, cell, pin, direction, net in connections:
            net = self.find(net)
            self.cell[instance] = cell
            self.pins.setdefault(instance, {})[pin] = net
            side = self.drivers if direction == "output" else self.loads
            side.setdefault(net, []).append((instance, pin))
        self.port_nets = {}
        self.net_ports = {}
        for port in self.top.ports:
            for bit in expand([port], self.top, ""):
                net = self.find(bit)
                self.port_nets[bit] = net
                self.net_ports.setdefault(net, []).append((bit, self.top.directions.get(port)))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("'"):
                first, second = second, first
            self.parent[first] = second

    def flatten(self, module, scope, connections):
        for left, right in module.assigns:
            for bit, source in zip(expand(left, module, scope), expand(right, module, scope)):
                self.join(bit, source)
        for cell, instance, pins in module.instances:
            path = f"{scope}{instance}"
            if cell in self.modules:
                child = self.modules[cell]
                for pin, expression in pins.items():
                    for bit, outer in zip(expand([pin], child, f"{path}/"), expand(expression, module, scope)):
                        self.join(bit, outer)
                self.flatten(child, f"{path}/", connections)
                continue
            model = self.model(cell)
            if model is None:
                self.missing.add(cell)
                continue
            for pin, expression in pins.items():
                bits = expand(expression, module, scope)
                direction = model.directions.get(pin, "input")
                for position, bit in enumerate(bits):
                    name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    connections.append((path, cell, name, direction, bit))

    def model(self, cell):
        return self.cells.get(FLAVOR.sub(r"\1_R", cell))

    def ports(self, net, direction):
        return [name for name, side in self.net_ports.get(net, []) if side == direction]


def kind(cell):
    base = cell.split("_ASAP7")[0]
    if re.match(r"(BUF|HB\d)", base):
        return "buffer"
    if base.startswith("INV"):
        return "inverter"
    return "logic"


# input port behind a net through buffers and inverters, and through clock gates if asked
def trace_back(design, net, through_gates, cache):
    key = (net, through_gates)
    if key not in cache:
        cache[key] = (None, f"nothing drives {net}")
        ports = design.ports(net, "input")
        drivers = design.drivers.get(net, [])
        if ports:
            cache[key] = (ports[0], 0)
        elif len(drivers) != 1:
            cache[key] = (None, f"{len(drivers)} drivers on {net}")
        else:
            instance, pin = drivers[0]
            cell = design.cell[instance]
            source = None
            if kind(cell) in ("buffer", "inverter"):
                source = "A"
            elif through_gates and pin == "GCLK":
                source = "CLK"
            if source is None or source not in design.pins[instance]:
                cache[key] = (None, f"{instance} ({cell})")
            else:
                port, more = trace_back(design, design.pins[instance][source], through_gates, cache)
                if port:
                    more += kind(cell) == "inverter"
                cache[key] = (port, more)
    return cache[key]


# flops and output ports next on a chain, through buffers and inverters
def next_stops(design, net, scan_out):
    stops = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, inversion = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in design.ports(net, "output"):
            if port in scan_out:
                stops.append(("port", port, inversion))
        for instance, pin in design.loads.get(net, []):
            cell = design.cell[instance]
            if pin == "SI":
                stops.append(("flop", instance, inversion))
            elif kind(cell) in ("buffer", "inverter") and pin == "A" and "Y" in design.pins[instance]:
                queue.append((design.pins[instance]["Y"], inversion + (kind(cell) == "inverter")))
    return stops


def trace(design, scan_in, scan_out, scan_enable):
    faults = []
    chains = []
    on_chain = set()
    clock_cache = {}
    enable_cache = {}
    for chain, port in enumerate(scan_in):
        net = design.port_nets[port]
        flops = []
        inversion = 0
        clocks = set()
        output = None
        while output is None:
            stops = next_stops(design, net, scan_out)
            if len(stops) != 1:
                what = "stops" if not stops else "forks"
                faults.append(f"chain {chain} {what} after {len(flops)} flops")
                break
            stop_kind, stop, more = stops[0]
            inversion += more
            if stop_kind == "port":
                output = stop
                break
            if stop in on_chain:
                faults.append(f"chain {chain} loops at {stop}")
                break
            on_chain.add(stop)
            flops.append(stop)
            pins = design.pins[stop]
            enable, enable_inversion = trace_back(design, pins.get("SE"), False, enable_cache)
            if enable != scan_enable or enable_inversion % 2:
                reason = "inverted" if enable == scan_enable else (enable or enable_inversion)
                faults.append(f"chain {chain}: SE of {stop} is not {scan_enable}, {reason}")
            clock, _ = trace_back(design, pins.get("CLK"), True, clock_cache)
            clocks.add(clock or "logic")
            if "QN" in pins:
                net = pins["QN"]
                inversion += 1
            else:
                net = pins.get("Q")
        if output is None:
            continue
        if len(clocks) > 1 or "logic" in clocks:
            faults.append(f"chain {chain} is clocked by {' '.join(sorted(clocks))}")
        if flops and SYNCHRONIZER_FIRST_STAGE.search(flops[-1]):
            faults.append(f"chain {chain} ends on the first stage of a synchronizer, {flops[-1]}")
        chains.append({"chain": chain, "scan_in": port, "scan_out": output, "flops": len(flops),
                       "clock": " ".join(sorted(clocks)), "inverted": inversion % 2})

    # registers that no chain reaches
    loose = sorted(instance for instance, pins in design.pins.items() if "SI" in pins and instance not in on_chain)
    if loose:
        faults.append(f"{len(loose)} scan flops on no chain, such as {' '.join(loose[:3])}")
    plain = []
    for instance, cell in design.cell.items():
        model = design.model(cell)
        if model.sequential and "GCLK" not in model.directions and "SI" not in model.directions:
            plain.append(instance)
    if plain:
        faults.append(f"{len(plain)} registers without scan, such as {' '.join(sorted(plain)[:3])}")
    return chains, faults


def write_bench(folder, design, chains, clocks, scan_enable, netlists, models, bench):
    scan_in = sorted({chain["scan_in"].split("[")[0] for chain in chains})
    scan_out = sorted({chain["scan_out"].split("[")[0] for chain in chains})
    if len(scan_in) != 1 or len(scan_out) != 1:
        raise Fault("scan inputs and outputs must each be one bus")
    outputs = expand([scan_out[0]], design.top, "")
    lengths = ", ".join(str(chain["flops"]) for chain in chains)
    inverted = ", ".join(f"1'b{chain['inverted']}" for chain in chains)
    indices = ", ".join(str(outputs[::-1].index(chain["scan_out"])) for chain in chains)
    connections = [f".{clock}(clock)" for clock in clocks]
    connections += [f".{scan_enable}(scan_en)", f".{scan_in[0]}(scan_in)", f".{scan_out[0]}(scan_out)"]
    separator = ",\n    "
    harness = folder / "scan_harness.sv"
    harness.write_text(
        "// generated by scripts/scan_shift.py from the netlist's own chains\n"
        "`timescale 1ns / 1ps\n\n"
        "package scan_chains;\n"
        f"  localparam int CHAINS = {len(chains)};\n"
        f"  localparam int OUTPUTS = {len(outputs)};\n"
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"  localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n"
        f"  localparam int OUTPUT [CHAINS] = '{{{indices}}};\n"
        "endpackage\n\n"
        "module scan_harness (\n"
        "  input  logic clock,\n"
        "  input  logic scan_en,\n"
        f"  input  logic [{len(chains) - 1}:0] scan_in,\n"
        f"  output wire  [{len(outputs) - 1}:0] scan_out\n"
        ");\n\n"
        f"  {design.top.name} dut (\n    {separator.join(connections)}\n  );\n\n"
        "endmodule\n")

    # the kit models RVT only, and the three flavors share each function
    sources = []
    for index, netlist in enumerate(netlists):
        copy = folder / f"{index}_{pathlib.Path(netlist).name}"
        copy.write_text(FLAVOR.sub(r"\1_R", pathlib.Path(netlist).read_text()))
        sources.append(copy)
    files = folder / "files.f"
    lines = ["--top-module scan_shift_tb"] + [str(path.resolve()) for path in [harness, bench, *sources]]
    lines += [f"-v {pathlib.Path(model).resolve()}" for model in models]
    files.write_text("\n".join(lines) + "\n")
    return files


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a stitched netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", default="tests/scan/scan_shift_tb.sv")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", default="", help="simulator command line, files are added as -f LIST")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()

    try:
        cells = {}
        for model in arguments.models:
            cells.update(parse(model))
        modules = {}
        for netlist in arguments.netlist:
            modules.update(parse(netlist))
        if arguments.top not in modules:
            raise Fault(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
        design = Design(modules, cells, arguments.top)
        if design.missing:
            raise Fault(f"no model for {' '.join(sorted(design.missing)[:5])}")
        if arguments.scan_enable not in design.port_nets:
            raise Fault(f"no port {arguments.scan_enable}")
        scan_in = expand([arguments.scan_in], design.top, "")[::-1]
        scan_out = expand([arguments.scan_out], design.top, "")[::-1]
        if not all(bit in design.port_nets for bit in scan_in + scan_out):
            raise Fault(f"no ports {arguments.scan_in} and {arguments.scan_out}")

        # chains from the netlist
        chains, faults = trace(design, scan_in, scan_out, arguments.scan_enable)
        print(f"{'chain':<6} {'from':<12} {'to':<12} {'flops':>6}  {'clock':<10} {'polarity'}")
        for chain in chains:
            polarity = "inverted" if chain["inverted"] else "true"
            print(f"{chain['chain']:<6} {chain['scan_in']:<12} {chain['scan_out']:<12} {chain['flops']:>6}  "
                  f"{chain['clock']:<10} {polarity}")
        for fault in faults:
            print(f"FAIL {fault}")
        print(f"scan_shift: traced {len(chains)} chains of {sum(chain['flops'] for chain in chains)} flops "
              f"in {time.monotonic() - start:.1f} s")
        if faults:
            raise Fault(f"{len(faults)} faults in the chains")

        # shift simulation
        if not arguments.simulator:
            raise Fault("no simulator given")
        clocks = sorted({clock for chain in chains for clock in chain["clock"].split()})
        files = write_bench(folder, design, chains, clocks, arguments.scan_enable, arguments.netlist,
                            arguments.models, pathlib.Path(arguments.bench).resolve())
        command = shlex.split(arguments.simulator) + ["-f", str(files.resolve())]
        (folder / "command.txt").write_text(shlex.join(command) + "\n")
        simulated = time.monotonic()
        try:
            run = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise Fault(f"simulation ran past {arguments.timeout} s")
        except OSError as error:
            raise Fault(f"simulator did not start: {error}")
        (folder / "simulation.log").write_text(run.stdout + run.stderr)
        results = {}
        for line in run.stdout.splitlines():
            match = re.match(r"scan_shift: chain (\d+) length (\d+) checked (\d+) errors (\d+)", line)
            if match:
                results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
            if line.startswith("scan_shift: chain") and "expected" in line:
                print(line)
        missing = [chain["chain"] for chain in chains if chain["chain"] not in results]
        for chain in chains:
            if chain["chain"] in results:
                length, checked, errors = results[chain["chain"]]
                verdict = "pass" if errors == 0 and checked > MARGIN and length == chain["flops"] else "FAIL"
                print(f"{verdict} chain {chain['chain']}: {checked} bits shifted through {length} flops, "
                      f"{errors} wrong")
                if verdict != "pass":
                    faults.append(f"chain {chain['chain']}")
        print(f"scan_shift: simulation exit {run.returncode} in {time.monotonic() - simulated:.1f} s")
        if missing or (run.returncode and not faults):
            for line in (run.stdout + run.stderr).splitlines()[-15:]:
                print(f"  {line}")
            raise Fault(f"no result for chains {missing}" if missing else "the simulator failed")
        if run.returncode or faults:
            raise Fault(f"the shift failed in {len(faults)} chains")
    except Fault as fault:
        print(f"scan_shift: FAIL {fault}")
        return 1
    print(f"scan_shift: pass, {len(chains)} chains in {time.monotonic() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
