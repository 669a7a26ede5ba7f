#!/usr/bin/env python3
"""Scan shift through every chain of a stitched netlist, in Icarus Verilog with the kit's cell models."""

import argparse
import os
import random
import re
import subprocess
import sys
from collections import defaultdict
from dataclasses import dataclass
from pathlib import Path

KIT_MODELS = Path(os.environ.get("FLOW_HOME", "FLOW_HOME is not set")) / "platforms/asap7/verilog/stdcell"
FLAVOURS = ("R", "L", "SL")
PERIOD_NS = 10
CLOCK_TO_Q_NS = 0.01
STATE_UDP = re.compile(r"^(\s*)(altos_(?:dff|latch)\w*)\s*\(", re.M)


class NetlistError(Exception):
    pass


@dataclass
class Chain:
    scan_in: str
    scan_out: str = None
    length: int = 0
    inverted: int = 0
    problem: str = ""


def write_netlist(database, folder):
    """Netlist of a database, written by OpenROAD into the work folder."""
    netlist = folder / f"{database.parent.name}_{database.stem}.v"
    script = folder / f"{netlist.stem}.tcl"
    script.write_text(f"read_db {database.resolve()}\nwrite_verilog {netlist}\n")
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                         capture_output=True, text=True)
    if run.returncode != 0 or not netlist.is_file():
        raise NetlistError(f"OpenROAD could not write the netlist of {database}:\n{run.stdout}{run.stderr}")
    return netlist


# Kit cell models

def build_cell_library(folder):
    """One file with every kit cell once, and LVT and SLVT copies of the RVT models.

    The kit files each repeat the shared UDPs, which Icarus refuses to read twice, and the kit has
    Verilog for the RVT flavour only. The other flavours have the same function, so they are renamed copies.

    The kit's models have no delays, so a flop whose clock passes through more buffers than its
    neighbour's would take the neighbour's new value in the same time step. Every flop and latch
    therefore gets a 10 ps delay from clock to output, and the zero-delay clock tree settles before
    any register changes. Hold on the scan paths is left to static timing.
    """
    sources = sorted(KIT_MODELS.glob("asap7sc7p5t_*.v")) + [KIT_MODELS / "empty.v"]
    if len(sources) == 1 or not sources[-1].is_file():
        raise NetlistError(f"kit cell models missing in {KIT_MODELS}")

    blocks = {}
    for path in sources:
        text = path.read_text()
        for match in re.finditer(r"\b(primitive|module)\s+(\w+).*?\bend\1\b", text, re.S):
            blocks.setdefault(match.group(2), match.group(0))

    lines = ["`timescale 1ns/10ps"]
    cells = {}
    for name, block in blocks.items():
        if block.startswith("module"):
            block = STATE_UDP.sub(delay_state, block)
            if "altos_dff" in block and not re.search(rf"altos_dff\w* #{CLOCK_TO_Q_NS} ", block):
                raise NetlistError(f"no clock-to-output delay could be given to the flop model {name}")
        lines.append(block)
        if block.startswith("primitive"):
            continue
        cells[name] = block
        if name.endswith("_ASAP7_75t_R"):
            for flavour in FLAVOURS[1:]:
                renamed = name[:-1] + flavour
                if renamed not in blocks:
                    copy = block.replace(name, renamed, 1)
                    lines.append(copy)
                    cells[renamed] = copy
    path = folder / "cells.v"
    path.write_text("\n".join(lines) + "\n")
    return path, {name: cell_pins(block) for name, block in cells.items()}


def delay_state(match):
    """The instance of a flop's or latch's state UDP with the clock-to-output delay; error checkers stay as they are."""
    indent, primitive = match.groups()
    if primitive.endswith("_err"):
        return match.group(0)
    return f"{indent}{primitive} #{CLOCK_TO_Q_NS} ("


def cell_pins(block):
    """Directions of a model's pins and its kind (flop, buffer, inverter or other)."""
    directions = {}
    for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", block, re.M):
        for name in names.split(","):
            directions[name.strip()] = direction
    kind = "other"
    if re.search(r"\bSI\b", block) and "altos_dff" in block:
        kind = "scan_flop"
    elif "altos_dff" in block:
        kind = "flop"
    elif re.fullmatch(r"\s*buf \(\w+, \w+\);\s*", function_part(block)):
        kind = "buffer"
    elif re.fullmatch(r"\s*not \(\w+, \w+\);\s*", function_part(block)):
        kind = "inverter"
    return directions, kind


def function_part(block):
    match = re.search(r"// Function\n(.*?)(// Timing|specify|endmodule)", block, re.S)
    return match.group(1) if match else ""


# Netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        msb, lsb = self.widths.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            module, position = parse_module(tokens, position + 1)
            modules[module.name] = module
    return modules


def parse_module(tokens, position):
    module = Module(tokens[position])
    position += 1
    if tokens[position] == "(":
        end = tokens.index(")", position)
        module.ports = [t for t in tokens[position + 1:end] if t != ","]
        position = end
    position = tokens.index(";", position) + 1

    while tokens[position] != "endmodule":
        statement_end = find_statement_end(tokens, position)
        statement = tokens[position:statement_end]
        position = statement_end + 1
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire"):
            width = (None, None)
            names = statement[1:]
            if names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                if width[0] is not None:
                    module.widths[name] = width
                if keyword != "wire":
                    module.directions[name] = keyword
        elif keyword == "assign":
            equals = statement.index("=")
            module.assigns.append((statement[1:equals], statement[equals + 1:]))
        else:
            module.instances.append(parse_instance(statement))
    return module, position + 1


def find_statement_end(tokens, position):
    depth = 0
    while True:
        token = tokens[position]
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        elif token == ";" and depth == 0:
            return position
        position += 1


def parse_instance(statement):
    master = statement[0]
    position = 1
    if statement[position] == "#":
        raise NetlistError(f"parameters on an instance of {master} are not expected in a netlist")
    name = plain(statement[position])
    pins = {}
    position += 2
    while position < len(statement):
        if statement[position] == ".":
            pin = statement[position + 1]
            start = position + 3
            depth = 1
            position = start
            while depth:
                if statement[position] == "(":
                    depth += 1
                elif statement[position] == ")":
                    depth -= 1
                position += 1
            pins[pin] = statement[start:position - 1]
        else:
            position += 1
    return master, name, pins


def plain(name):
    return name[1:] if name.startswith("\\") else name


def expand(module, expression):
    """Bit names, MSB first, of a net expression: a name, a bit, a part select, a constant or a concatenation."""
    if not expression:
        return []
    if expression[0] == "{":
        bits = []
        items = []
        depth = 0
        current = []
        for token in expression[1:-1]:
            if token == "{":
                depth += 1
            elif token == "}":
                depth -= 1
            if token == "," and depth == 0:
                items.append(current)
                current = []
            else:
                current.append(token)
        items.append(current)
        for item in items:
            bits += expand(module, item)
        return bits
    first = expression[0]
    constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", first)
    if constant:
        digits = constant.group(2).replace("_", "").rjust(int(constant.group(1)), "0")
        return [f"'{digit.lower()}" for digit in digits[-int(constant.group(1)):]]
    if len(expression) == 4 and expression[1] == "[":
        return [f"{first}[{expression[2]}]"]
    if len(expression) == 6 and expression[1] == "[":
        msb, lsb = int(expression[2]), int(expression[4])
        step = -1 if msb >= lsb else 1
        return [f"{first}[{i}]" for i in range(msb, lsb + step, step)]
    if len(expression) == 1:
        return module.bits(first)
    raise NetlistError(f"cannot read the net expression {' '.join(expression)} in {module.name}")


# Flattening

class Flat:
    """Union-find over the nets of the whole hierarchy, and the cells hung on them."""

    def __init__(self):
        self.parent = []
        self.names = {}
        self.cells = []

    def net(self, key):
        index = self.names.get(key)
        if index is None:
            index = len(self.parent)
            self.parent.append(index)
            self.names[key] = index
        return index

    def find(self, index):
        root = index
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[index] != root:
            self.parent[index], index = root, self.parent[index]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def flatten(modules, top, cell_models):
    flat = Flat()
    unknown = set()

    def local(path, bit):
        if bit.startswith("'"):
            return flat.net(bit)
        return flat.net(f"{path}/{bit}")

    def walk(module, path):
        for left, right in module.assigns:
            for target, source in zip(expand(module, left), expand(module, right)):
                flat.join(local(path, target), local(path, source))
        for master, name, pins in module.instances:
            child_path = f"{path}/{name}"
            if master in modules:
                child = modules[master]
                for pin, expression in pins.items():
                    for inner, outer in zip(child.bits(pin), expand(module, expression)):
                        flat.join(local(child_path, inner), local(path, outer))
                walk(child, child_path)
            elif master in cell_models:
                nets = {}
                for pin, expression in pins.items():
                    bits = expand(module, expression)
                    if bits:
                        nets[pin] = local(path, bits[0])
                flat.cells.append((master, child_path, nets))
            else:
                unknown.add(master)

    walk(modules[top], "")
    if unknown:
        raise NetlistError(f"no model for {', '.join(sorted(unknown))}")
    return flat


# Chain tracing

def trace_chains(flat, cell_models, scan_in_ports, scan_out_ports):
    loads = defaultdict(list)
    flops = []
    for index, (master, path, nets) in enumerate(flat.cells):
        directions, kind = cell_models[master]
        if kind in ("flop", "scan_flop"):
            flops.append(index)
        for pin, net in nets.items():
            if directions.get(pin) == "input" and (kind == "scan_flop" and pin == "SI" or kind in ("buffer", "inverter")):
                loads[flat.find(net)].append((index, kind))

    outputs = {}
    for port in scan_out_ports:
        outputs[flat.find(flat.net(f"/{port}"))] = port

    def next_hops(root):
        """Scan inputs and scan out ports reached through buffers and inverters, with their inversion."""
        found = []
        pending = [(root, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                found.append(("port", outputs[net], inverted))
            for index, kind in loads.get(net, []):
                master, path, nets = flat.cells[index]
                if kind == "scan_flop":
                    found.append(("flop", index, inverted))
                else:
                    output = [pin for pin, direction in cell_models[master][0].items() if direction == "output"][0]
                    if output in nets:
                        pending.append((flat.find(nets[output]), inverted ^ (kind == "inverter")))
        return found

    chains = []
    chained = set()
    for port in scan_in_ports:
        chain = Chain(port)
        chains.append(chain)
        net = flat.find(flat.net(f"/{port}"))
        while True:
            hops = next_hops(net)
            scan_flops = [hop for hop in hops if hop[0] == "flop"]
            ports = [hop for hop in hops if hop[0] == "port"]
            if len(scan_flops) == 1 and not ports and scan_flops[0][1] not in chained:
                index = scan_flops[0][1]
                chained.add(index)
                chain.length += 1
                master, path, nets = flat.cells[index]
                output = "QN" if "QN" in nets else "Q"
                if output not in nets:
                    chain.problem = f"scan flop {path} drives nothing"
                    break
                chain.inverted ^= scan_flops[0][2] ^ (output == "QN")
                net = flat.find(nets[output])
            elif len(ports) == 1 and not scan_flops:
                chain.scan_out = ports[0][1]
                chain.inverted ^= ports[0][2]
                break
            else:
                if not hops:
                    chain.problem = f"ends after {chain.length} flops without reaching a scan output"
                elif len(scan_flops) == 1 and not ports:
                    chain.problem = f"runs into {flat.cells[scan_flops[0][1]][1]} a second time"
                else:
                    names = [flat.cells[hop[1]][1] if hop[0] == "flop" else hop[1] for hop in hops]
                    chain.problem = f"forks after {chain.length} flops into {', '.join(names[:4])}"
                break

    unchained = [flat.cells[index][1] for index in flops if index not in chained]
    return chains, unchained


# Simulation

def port_bits(module, direction, pattern):
    return [bit for port in module.ports if module.directions.get(port) == direction and re.fullmatch(pattern, port)
            for bit in reversed(module.bits(port))]


def write_bench(folder, top, module, clock, scan_enable, chains, cycles):
    rng = random.Random(1)
    patterns = []
    for chain in chains:
        while True:
            bits = [rng.getrandbits(1) for _ in range(cycles)]
            window = bits[:cycles - chain.length]
            if 0 in window and 1 in window:
                break
        patterns.append(bits)
    rows = ["".join(str(patterns[c][cycle]) for c in reversed(range(len(chains)))) for cycle in range(cycles)]
    (folder / "pattern.mem").write_text("\n".join(rows) + "\n")

    inputs = [port for port in module.ports if module.directions.get(port) == "input"]
    outputs = [port for port in module.ports if module.directions.get(port) == "output"]
    declare = []
    for port in inputs + outputs:
        msb, lsb = module.widths.get(port, (None, None))
        kind = "reg" if port in inputs else "wire"
        declare.append(f"  {kind} {'' if msb is None else f'[{msb}:{lsb}] '}{port};")
    idle = [f"    {port} = '0;" for port in inputs if port not in (clock, scan_enable)]
    drive = [f"      {chain.scan_in} = pattern[cycle][{index}];" for index, chain in enumerate(chains)]
    observe = ", ".join(chain.scan_in.replace("scan_in", "scan_out", 1) for chain in reversed(chains))
    connect = ",\n".join(f"    .{port}({port})" for port in inputs + outputs)
    text = f"""`timescale 1ns/1ps
module scan_shift_tb;
{chr(10).join(declare)}
  reg [{len(chains) - 1}:0] pattern [{cycles}];
  wire [{len(chains) - 1}:0] observed = {{{observe}}};

  {top} dut (
{connect}
  );

  always #{PERIOD_NS / 2} {clock} = ~{clock};

  initial begin
    $readmemb("pattern.mem", pattern);
{chr(10).join(idle)}
    {clock} = 1'b0;
    {scan_enable} = 1'b1;
    for (int cycle = 0; cycle <= {cycles}; cycle++) begin
      #{PERIOD_NS / 4};
      $display("OUT %0d %b", cycle, observed);
      if (cycle < {cycles}) begin
{chr(10).join(drive)}
      end
      @(negedge {clock});
    end
    $display("END");
    $finish;
  end
endmodule
"""
    bench = folder / "scan_shift_tb.sv"
    bench.write_text(text)
    return bench, patterns


def simulate(folder, files):
    binary = folder / "scan_shift.vvp"
    compile_run = subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb"] + [str(f) for f in files],
                                 capture_output=True, text=True, cwd=folder)
    (folder / "compile.log").write_text(compile_run.stdout + compile_run.stderr)
    if compile_run.returncode != 0:
        raise NetlistError(f"iverilog failed, see {folder / 'compile.log'}")
    run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, cwd=folder, timeout=3600)
    (folder / "simulation.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or "END" not in run.stdout.split():
        raise NetlistError(f"vvp failed, see {folder / 'simulation.log'}")
    observed = {}
    for line in run.stdout.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "OUT":
            observed[int(fields[1])] = fields[2][::-1]
    return observed


def compare(chains, patterns, observed, cycles):
    failures = []
    for index, chain in enumerate(chains):
        if chain.problem:
            final = "".join(observed.get(cycle, "?" * len(chains))[index] for cycle in range(cycles - 7, cycles + 1))
            failures.append(f"{chain.scan_in}: chain {chain.problem}, its scan output ends with {final}")
            continue
        bad = []
        for cycle in range(chain.length, cycles + 1):
            value = observed.get(cycle, "?" * len(chains))[index]
            expected = str(patterns[index][cycle - chain.length] ^ chain.inverted)
            if value != expected:
                bad.append((cycle, value, expected))
        if bad:
            cycle, value, expected = bad[0]
            failures.append(f"{chain.scan_out}: {len(bad)} of {cycles + 1 - chain.length} bits wrong, first in cycle "
                            f"{cycle} ({value}, expected {expected})")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", action="append", required=True, type=Path,
                        help="netlist of the level, then those of the hardened blocks inside it")
    parser.add_argument("--chains", type=int, required=True, help="number of chains the level must have")
    parser.add_argument("--work", type=Path, required=True, help="folder for the bench and the logs")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--extra", type=int, default=32, help="cycles shifted beyond the longest chain")
    args = parser.parse_args()

    try:
        for path in args.netlist:
            if not path.is_file():
                raise NetlistError(f"missing netlist {path}")
        args.work = args.work.resolve()
        args.work.mkdir(parents=True, exist_ok=True)
        netlists = [write_netlist(path, args.work) if path.suffix == ".odb" else path.resolve()
                    for path in args.netlist]
        library, cell_models = build_cell_library(args.work)
        modules = read_netlists(netlists)
        if args.top not in modules:
            raise NetlistError(f"module {args.top} is not in {' '.join(map(str, args.netlist))}")
        module = modules[args.top]
        for port in (args.clock, args.scan_enable):
            if module.directions.get(port) != "input":
                raise NetlistError(f"{args.top} has no input {port}")

        scan_in = port_bits(module, "input", r"scan_in\w*")
        scan_out = port_bits(module, "output", r"scan_out\w*")
        if len(scan_in) != args.chains or len(scan_out) != args.chains:
            raise NetlistError(f"{args.top} has {len(scan_in)} scan inputs and {len(scan_out)} scan outputs, "
                               f"expected {args.chains} chains")

        flat = flatten(modules, args.top, cell_models)
        chains, unchained = trace_chains(flat, cell_models, scan_in, scan_out)
        failures = []
        for chain in chains:
            if chain.problem:
                continue
            if chain.scan_out != chain.scan_in.replace("scan_in", "scan_out", 1):
                failures.append(f"{chain.scan_in} arrives at {chain.scan_out}")
            if chain.length == 0:
                failures.append(f"{chain.scan_in} reaches {chain.scan_out} through no flop")
        if unchained:
            failures.append(f"{len(unchained)} flops on no chain, for example {unchained[0]}")

        cycles = max(chain.length for chain in chains) + args.extra
        bench, patterns = write_bench(args.work, args.top, module, args.clock, args.scan_enable, chains, cycles)
        observed = simulate(args.work, [library] + netlists + [bench])
        failures += compare(chains, patterns, observed, cycles)
    except (NetlistError, OSError, subprocess.SubprocessError) as error:
        print(f"scan shift: {error}")
        print("SCAN SHIFT FAIL")
        return 1

    print(f"{args.top}: {len(chains)} chains, {cycles} shift cycles with {args.scan_enable} high")
    print(f"{'scan in':<18} {'scan out':<18} {'flops':>6} {'inverts':>8}")
    for chain in chains:
        inverts = "" if chain.problem else "yes" if chain.inverted else "no"
        print(f"{chain.scan_in:<18} {chain.scan_out or 'none':<18} {chain.length:>6} {inverts:>8}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("SCAN SHIFT FAIL" if failures else "SCAN SHIFT PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
