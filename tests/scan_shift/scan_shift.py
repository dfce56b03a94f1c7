#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_DIR = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
CELL_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
MACRO_MODELS = {"fakeregfile_128x64": os.path.join(ROOT, "tb/models/fakeregfile_128x64.v")}
BENCH = os.path.join(ROOT, "tests/scan_shift/scan_shift_tb.sv")
BENCH_TOPS = {"csa_port": "SCAN_PARTITION", "csa_top": "SCAN_TOP"}

BUFFER = re.compile(r"^(BUFx|HB\d)")
INVERTER = re.compile(r"^(INVx|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
VT_VARIANT = re.compile(r"^(\w+_ASAP7_75t_)(L|SL)$")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction for bit in self.bits(port)]


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


# Netlist parsing

def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped if re.fullmatch(r"[A-Za-z_][\w$]*", escaped) else "\\" + escaped))
        elif word is not None:
            tokens.append(("id", word))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("sym", symbol))
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            raise NetlistError(f"{self.path}: expected '{value}' near token {self.position}, found '{token[1]}'")
        self.position += 1
        return token[1]

    def number(self):
        kind, value = self.peek()
        if kind != "num":
            raise NetlistError(f"{self.path}: expected a number near token {self.position}, found '{value}'")
        self.position += 1
        return int(value)

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    # Return the bits of an expression, most significant first
    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "num":
            self.position += 1
            match = re.fullmatch(r"(\d*)'([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", value)
            if not match:
                return [f"1'b{bit}" for bit in format(int(value), "032b")]
            width = int(match.group(1) or 32)
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
            digits = match.group(3).replace("_", "")
            if re.search(r"[xXzZ]", digits):
                return [f"1'b{digits[-1].lower()}"] * width
            return [f"1'b{bit}" for bit in format(int(digits, base), f"0{width}b")[-width:]]
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            lsb = msb
            if self.peek()[1] == ":":
                self.take(":")
                lsb = self.number()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return module.bits(name)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.take())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            word = self.take()
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                span = self.range() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()
                    if span is not None:
                        module.ranges[name] = span
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of unequal widths in {module.name}")
                module.aliases.extend(zip(left, right))
            else:
                if self.peek()[1] == "#":
                    raise NetlistError(f"{self.path}: parameter override on {word} in {module.name}")
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append(Instance(word, name, pins))
        self.take("endmodule")
        return module


def read_netlist(path):
    if not os.path.isfile(path):
        raise NetlistError(f"netlist {path} not found")
    with open(path) as handle:
        parser = Parser(tokenize(handle.read()), path)
    modules = {}
    while parser.peek()[0] != "end":
        module = parser.module()
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path} holds no module")
    return modules


# Connectivity of one module

class Connectivity:
    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.root = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.loads = {}
        self.nets_of = {}
        for instance in module.instances:
            connections = {}
            for pin, bits in instance.pins.items():
                names = self.pin_bits(instance, pin, len(bits))
                for pin_bit, net in zip(names, bits):
                    net = self.find(net)
                    connections[pin_bit] = net
                    self.loads.setdefault(net, []).append((instance, pin_bit))
            self.nets_of[instance.name] = connections
        self.port_of = {}
        for bit in module.port_bits("output"):
            if not bit.startswith("scan_out["):
                continue
            self.port_of.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        while self.root.get(net, net) != net:
            net = self.root[net]
        return net

    def join(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            if left.startswith("1'b"):
                left, right = right, left
            self.root[left] = right

    # Name the bits of a bus pin of a hierarchical cell, most significant first
    def pin_bits(self, instance, pin, width):
        child = self.modules.get(instance.cell)
        if child is not None and pin in child.ranges:
            names = child.bits(pin)
            if len(names) != width:
                raise NetlistError(f"{instance.name}.{pin} has {width} bits, {child.name} declares {len(names)}")
            return names
        if width != 1:
            return [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]
        return [pin]

    def output_pin(self, instance):
        for pin in ("Y", "QN"):
            if pin in self.nets_of[instance.name]:
                return self.nets_of[instance.name][pin]
        return None

    # Return the scan loads of a net, found through buffers and inverters, each with its inversion count
    def scan_loads(self, net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in self.port_of.get(net, []):
                found.append(("port", bit, inversions))
            for instance, pin in self.loads.get(net, []):
                cell = instance.cell
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif cell in self.modules and pin.startswith("scan_in"):
                    found.append(("block", (instance, pin), inversions))
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    output = self.output_pin(instance)
                    if output is not None:
                        pending.append((output, inversions + (1 if INVERTER.match(cell) else 0)))
        return found


# Chain tracing

class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.connectivity = {}
        self.traced = {}

    def of(self, name):
        if name not in self.connectivity:
            self.connectivity[name] = Connectivity(self.modules[name], self.modules)
        return self.connectivity[name]

    # Follow one chain from a scan_in bit of a module to its scan_out bit
    def trace(self, module_name, in_bit):
        key = (module_name, in_bit)
        if key in self.traced:
            return self.traced[key]
        connectivity = self.of(module_name)
        out_bit = in_bit.replace("scan_in", "scan_out", 1)
        net = connectivity.find(in_bit)
        flops = []
        inversions = 0
        last = in_bit
        members = set()
        while True:
            loads = connectivity.scan_loads(net)
            if not loads:
                raise NetlistError(f"{module_name}: chain {in_bit} breaks after {last}, net {net} reaches no SI pin or port")
            if len(loads) > 1:
                names = ", ".join(describe(load) for load in loads[:4])
                raise NetlistError(f"{module_name}: chain {in_bit} forks after {last} on net {net} to {names}")
            kind, target, path_inversions = loads[0]
            inversions += path_inversions
            if kind == "port":
                if target != out_bit:
                    raise NetlistError(f"{module_name}: chain {in_bit} ends on {target}, not {out_bit}")
                break
            if kind == "flop":
                if target.name in members:
                    raise NetlistError(f"{module_name}: chain {in_bit} loops at {target.name}")
                members.add(target.name)
                flops.append(f"{module_name}/{target.name}")
                inversions += 1
                last = target.name
                net = connectivity.nets_of[target.name].get("QN")
                if net is None:
                    raise NetlistError(f"{module_name}: scan flop {target.name} has no QN net")
                continue
            instance, pin = target
            try:
                inner_flops, inner_inversions, inner_out = self.trace(instance.cell, pin)
            except NetlistError as error:
                raise NetlistError(f"{module_name}/{instance.name} as {error}") from None
            flops.extend(f"{module_name}/{instance.name}/{flop.split('/', 1)[1]}" for flop in inner_flops)
            inversions += inner_inversions
            last = f"{instance.name}.{inner_out}"
            net = connectivity.nets_of[instance.name].get(inner_out)
            if net is None:
                raise NetlistError(f"{module_name}: {instance.name}.{inner_out} is not connected")
        result = (flops, inversions, out_bit)
        self.traced[key] = result
        return result

    # List the scan flops of a module and of the blocks below it
    def scan_flops(self, module_name, prefix=""):
        flops = []
        for instance in self.modules[module_name].instances:
            if SCAN_FLOP.match(instance.cell):
                flops.append(f"{prefix}{module_name}/{instance.name}")
            elif instance.cell in self.modules:
                inner = self.scan_flops(instance.cell)
                flops.extend(f"{prefix}{module_name}/{instance.name}/{flop.split('/', 1)[1]}" for flop in inner)
        return flops


def describe(load):
    kind, target, _ = load
    if kind == "port":
        return f"port {target}"
    if kind == "flop":
        return f"{target.name}.SI"
    return f"{target[0].name}.{target[1]}"


# Cell models

def kit_modules():
    found = {}
    for name in CELL_FILES:
        path = os.path.join(CELL_DIR, name)
        if not os.path.isfile(path):
            raise NetlistError(f"kit model {path} not found")
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)^endmodule", text, flags=re.S | re.M):
            ports = [port.strip() for port in (match.group(3) or "").split(",") if port.strip()]
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", match.group(4), flags=re.M):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            found[match.group(1)] = (ports, directions)
    return found


# Write a module for every L and SL cell in use, wrapping the RVT model, which the kit alone ships
def write_variants(cells, kit, path):
    lines = []
    missing = []
    for cell in sorted(cells):
        if cell in kit:
            continue
        match = VT_VARIANT.match(cell)
        base = match.group(1) + "R" if match else None
        if base not in kit:
            missing.append(cell)
            continue
        ports, directions = kit[base]
        lines.append(f"module {cell} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  {directions[port]} {port};")
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines.append(f"  {base} u_cell ({connections});")
        lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return missing


# Bad copies of a netlist

def scan_pin_line(lines, instance_name, pin):
    header = re.compile(r"^\s*\w+\s+" + re.escape(escape(instance_name)) + r"\s*\(")
    for start, line in enumerate(lines):
        if header.match(line):
            for index in range(start, min(start + 40, len(lines))):
                if f".{pin}(" in lines[index]:
                    return index
                if lines[index].rstrip().endswith(");"):
                    break
    raise NetlistError(f"pin {pin} of {instance_name} not found for the fault copy")


def escape(name):
    return name + " " if name.startswith("\\") else name


# Move the SI pin of one mid-chain flop to the QN net two flops back, or tie its SE low
def write_fault(kind, netlists, modules, work):
    tracer = Tracer(modules)
    top = first_module(netlists[0])
    owner = top
    for instance in modules[top].instances:
        if instance.cell in modules:
            owner = instance.cell
            break
    connectivity = tracer.of(owner)
    in_bit = min((bit for bit in modules[owner].port_bits("input") if bit.startswith("scan_in[")),
                 key=lambda bit: int(bit[8:-1]))
    flops, _, _ = tracer.trace(owner, in_bit)
    names = [flop.split("/", 1)[1] for flop in flops]
    middle = len(names) // 2
    victim = names[middle]
    if kind == "si":
        pin = "SI"
        new_net = connectivity.nets_of[names[middle - 2]]["QN"]
    else:
        pin = "SE"
        ties = [instance for instance in modules[owner].instances if instance.cell.startswith("TIELO")]
        if not ties:
            raise NetlistError(f"{owner} has no tie-low cell to take the SE pin")
        new_net = connectivity.nets_of[ties[0].name]["L"]
    source = next(path for path in netlists if owner in read_module_names(path))
    with open(source) as handle:
        lines = handle.read().split("\n")
    index = scan_pin_line(lines, victim, pin)
    lines[index] = re.sub(r"\." + pin + r"\((.*?)\)", f".{pin}({escape(new_net)})", lines[index], count=1)
    copy = os.path.join(work, os.path.basename(source))
    with open(copy, "w") as handle:
        handle.write("\n".join(lines))
    print(f"scan: fault copy {copy}: {owner} {victim}.{pin} moved to net '{new_net}', flop {middle + 1} of chain {in_bit}")
    return [copy if path == source else path for path in netlists]


def read_module_names(path):
    with open(path) as handle:
        return re.findall(r"^module\s+(\S+)", handle.read(), flags=re.M)


def first_module(path):
    names = read_module_names(path)
    if not names:
        raise NetlistError(f"{path} holds no module")
    return names[0]


# Simulation

def simulate(top, netlists, chains, cells, work, margin, run, seed):
    kit = kit_modules()
    variants = os.path.join(work, "cell_variants.v")
    missing = write_variants(cells - set(MACRO_MODELS), kit, variants)
    if missing:
        raise NetlistError(f"no model for cells {', '.join(missing[:8])}")
    macros = [MACRO_MODELS[cell] for cell in sorted(cells & set(MACRO_MODELS))]
    for path in macros:
        if not os.path.isfile(path):
            raise NetlistError(f"model {path} not found")

    # Compile
    binary = os.path.join(work, "scan_shift.vvp")
    sources = [BENCH] + netlists + macros + [variants] + [os.path.join(CELL_DIR, name) for name in CELL_FILES]
    command = ["iverilog", "-g2012", "-D" + BENCH_TOPS[top], "-s", "scan_shift_tb", "-o", binary] + sources
    print(f"scan: compiling {top} with {len(netlists)} netlists")
    start = time.time()
    log_path = os.path.join(work, "compile.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log_path) as log:
            print("".join(log.readlines()[:20]), end="")
        raise NetlistError(f"compile failed, see {log_path}")
    print(f"scan: compiled in {time.time() - start:.0f} s")

    # Run, one plusarg pair per chain
    plusargs = [f"+margin={margin}", f"+run={run}", f"+seed={seed}"]
    for index, (flops, inversions) in sorted(chains.items()):
        plusargs += [f"+length{index}={flops}", f"+invert{index}={inversions % 2}"]
    print(f"scan: running {binary}")
    start = time.time()
    verdict = None
    with open(os.path.join(work, "scan_shift.log"), "w") as log:
        process = subprocess.Popen(["vvp", "-n", binary] + plusargs, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if "VCD info" in line:
                continue
            print(line, end="", flush=True)
            if line.startswith("scan_shift PASS") or line.startswith("scan_shift FAIL"):
                verdict = line.split()[1]
        process.wait()
    print(f"scan: simulated in {time.time() - start:.0f} s")
    return verdict == "PASS" and process.returncode == 0


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlists", nargs="+",
                        help="the netlist under test (csa_port or csa_top), then the netlists of blocks it instantiates")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/scan"), help="scratch folder")
    parser.add_argument("--margin", type=int, default=256, help="random bits compared beyond each chain's length")
    parser.add_argument("--run", type=int, default=8, help="longest run of one level in the random sequence")
    parser.add_argument("--seed", type=int, default=1, help="pattern seed")
    parser.add_argument("--fault", choices=["si", "se"],
                        help="run on a copy with one SI pin moved to another net (si) or one SE pin tied low (se)")
    parser.add_argument("--trace-only", action="store_true", help="trace the chains and stop")
    args = parser.parse_args()

    try:
        # Read the netlists
        netlists = [os.path.abspath(path) for path in args.netlists]
        modules = {}
        for path in netlists:
            start = time.time()
            found = read_netlist(path)
            modules.update(found)
            count = sum(len(module.instances) for module in found.values())
            print(f"scan: read {path}: {', '.join(found)}, {count} instances in {time.time() - start:.0f} s")
        top = first_module(netlists[0])
        if top not in BENCH_TOPS:
            raise NetlistError(f"top module {top} has no bench setup")
        work = os.path.join(os.path.abspath(args.work), top)
        os.makedirs(work, exist_ok=True)
        if args.fault:
            work = os.path.join(work, "fault_" + args.fault)
            os.makedirs(work, exist_ok=True)
            netlists = write_fault(args.fault, netlists, modules, work)
            modules = {}
            for path in netlists:
                modules.update(read_netlist(path))
        for instance in modules[top].instances:
            if instance.cell.startswith("csa_") and instance.cell not in modules:
                raise NetlistError(f"{top} instantiates {instance.cell}, whose netlist was not given")

        # Trace every chain
        tracer = Tracer(modules)
        in_bits = [bit for bit in modules[top].port_bits("input") if bit.startswith("scan_in[")]
        if not in_bits:
            raise NetlistError(f"{top} has no scan_in port")
        chains = {}
        on_chain = set()
        failures = []
        for in_bit in sorted(in_bits, key=lambda bit: int(bit[8:-1])):
            index = int(in_bit[8:-1])
            try:
                flops, inversions, out_bit = tracer.trace(top, in_bit)
            except NetlistError as error:
                print(f"scan: chain {index} FAIL: {error}")
                failures.append(f"chain {index} trace")
                continue
            if not flops:
                print(f"scan: chain {index} FAIL: {in_bit} reaches {out_bit} through no scan flop")
                failures.append(f"chain {index} empty")
                continue
            on_chain.update(flops)
            chains[index] = (len(flops), inversions)
            polarity = "inverted" if inversions % 2 else "true"
            print(f"scan: chain {index} {in_bit} to {out_bit}: {len(flops)} scan flops, "
                  f"{inversions} inversions, output {polarity}")

        # Find scan flops that no chain reaches
        every = tracer.scan_flops(top)
        if len(chains) == len(in_bits):
            loose = [flop for flop in every if flop not in on_chain]
            print(f"scan: {len(every)} scan flops, {len(on_chain)} on chains")
            if loose:
                print(f"scan: FAIL: {len(loose)} scan flops on no chain, for example {', '.join(loose[:3])}")
                failures.append("flops on no chain")
        else:
            print(f"scan: {len(every)} scan flops, not matched to chains since a chain is broken")

        # Shift the traced chains
        if args.trace_only:
            print("scan: simulation skipped (--trace-only)")
            failures.append("not simulated")
        elif not chains:
            failures.append("no chain to simulate")
        else:
            cells = {instance.cell for module in modules.values() for instance in module.instances} - set(modules)
            if not simulate(top, netlists, chains, cells, work, args.margin, args.run, args.seed):
                failures.append("simulation")
    except NetlistError as error:
        print(f"scan: {error}")
        print(f"SCAN FAIL: {' '.join(args.netlists)}")
        return 1

    if failures:
        print(f"SCAN FAIL: {top}, {'; '.join(failures)}")
        return 1
    print(f"SCAN PASS: {top}, {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
