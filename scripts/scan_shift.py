#!/usr/bin/env python3
# Scan shift simulation
import argparse
import collections
import gzip
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUFFER_MASTER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER_MASTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP_MASTER = re.compile(r"^SDF")
PLAIN_FLOP_MASTER = re.compile(r"^DFF")
CLOCK_PORTS = ("clk", "pclk")
RESET_PORTS = ("rst_n", "presetn")
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
LIBERTY_FLAVOURS = ("LVT", "RVT", "SLVT")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")


class CheckError(Exception):
    pass


class TraceError(CheckError):
    def __init__(self, message, flops):
        super().__init__(message)
        self.flops = flops


def say(message):
    print(f"scan-shift: {message}", flush=True)


# Netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.index = None

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def parse_netlist(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            tokens = tokenize(handle.read())
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path}: unexpected end of file")
        token = tokens[position]
        if expected is not None and token != expected:
            raise CheckError(f"{path}: expected '{expected}', found '{token}' at token {position}")
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def expression(module):
        token = peek()
        if token == ")":
            return []
        if token == "{":
            take("{")
            result = []
            while True:
                result.extend(expression(module))
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return result
        token = take()
        if re.match(r"^\d+'", token):
            width = int(token.split("'")[0])
            radix = token.split("'")[1][0].lower()
            digits = token.split("'")[1][1:].replace("_", "")
            if radix != "b":
                value = int(digits, {"h": 16, "d": 10, "o": 8}[radix])
                digits = format(value, f"0{width}b")
            digits = digits.rjust(width, "0")[-width:]
            return [f"1'b{d}" for d in digits]
        signal = name(token)
        if peek() == "[":
            take("[")
            high = int(take())
            low = high
            if peek() == ":":
                take(":")
                low = int(take())
            take("]")
            step = -1 if high >= low else 1
            return [f"{signal}[{i}]" for i in range(high, low + step, step)]
        return module.bits(signal)

    while position < len(tokens):
        take("module")
        module = Module(name(take()))
        if peek() == "(":
            take("(")
            while peek() != ")":
                token = take()
                if token != ",":
                    module.port_order.append(name(token))
            take(")")
        take(";")
        while peek() != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                declared = None
                if peek() == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                    declared = (msb, lsb)
                while True:
                    signal = name(take())
                    if declared:
                        module.ranges[signal] = declared
                    if keyword != "wire":
                        module.ports[signal] = keyword
                    if peek() == ",":
                        take(",")
                        continue
                    take(";")
                    break
            elif keyword == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                if len(left) != len(right):
                    raise CheckError(f"{path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.append((left, right))
            else:
                instance_name = name(take())
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = name(take())
                    take("(")
                    pins[pin] = expression(module)
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((name(keyword), instance_name, pins))
        take("endmodule")
        modules[module.name] = module
    return modules


# Connectivity inside one module

class Index:
    def __init__(self, module):
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.union(a, b)
        self.loads = collections.defaultdict(list)
        self.port_of = collections.defaultdict(list)
        for number, (master, instance, pins) in enumerate(module.instances):
            for pin, bits in pins.items():
                for offset, bit in enumerate(bits):
                    self.loads[self.find(bit)].append((number, pin, offset))
        for port, direction in module.ports.items():
            for bit in module.bits(port):
                self.port_of[self.find(bit)].append((bit, direction))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            if b.startswith("1'b"):
                a, b = b, a
            self.parent[b] = a


def index_of(module):
    if module.index is None:
        module.index = Index(module)
    return module.index


def pin_bit_name(modules, master, pin, offset, width):
    child = modules.get(master)
    if child is not None and pin in child.ranges:
        return child.bits(pin)[offset]
    if width == 1:
        return pin
    return f"{pin}[{width - 1 - offset}]"


# Chain tracing

class Frame:
    def __init__(self, module, path, instance):
        self.module = module
        self.path = path
        self.instance = instance


def next_links(modules, frame, net):
    """Find where a net leads through buffers and inverters: scan inputs, scan ports in and out."""
    module = frame.module
    index = index_of(module)
    found = []
    seen = set()
    queue = collections.deque([(index.find(net), 0)])
    while queue:
        current, inversions = queue.popleft()
        if current in seen:
            continue
        seen.add(current)
        for bit, direction in index.port_of.get(current, []):
            if direction == "output" and bit.startswith("scan_out"):
                found.append(("out", bit, inversions))
        for number, pin, offset in index.loads.get(current, []):
            master, instance, pins = module.instances[number]
            if SCAN_FLOP_MASTER.match(master) and pin == "SI":
                found.append(("flop", number, inversions))
            elif (BUFFER_MASTER.match(master) or INVERTER_MASTER.match(master)) and pin == "A":
                output = pins.get("Y")
                if output:
                    inverted = 1 if INVERTER_MASTER.match(master) else 0
                    queue.append((index.find(output[0]), inversions + inverted))
            elif master in modules:
                child = modules[master]
                bit = pin_bit_name(modules, master, pin, offset, len(pins[pin]))
                if child.ports.get(pin) == "input" and bit.startswith("scan_in"):
                    found.append(("enter", (number, bit), inversions))
    return found


def trace_chain(modules, top, start):
    """Walk one chain from a top scan input; give its flops, inverters, end port and the slices it crosses."""
    stack = [Frame(top, "", None)]
    net = start
    flops = []
    inverters = 0
    segments = []
    visited = set()
    while True:
        frame = stack[-1]
        links = next_links(modules, frame, net)
        where = f"{frame.path or top.name} net {net}"
        if not links:
            raise TraceError(f"breaks at {where}: no scan input, scan port or buffer follows it", flops)
        if len(links) > 1:
            names = ", ".join(describe_link(frame, link) for link in links[:4])
            raise TraceError(f"forks at {where} into {names}", flops)
        kind, target, inversions = links[0]
        inverters += inversions
        if kind == "flop":
            master, instance, pins = frame.module.instances[target]
            key = frame.path + instance
            if key in visited:
                raise TraceError(f"loops back to {key}", flops)
            visited.add(key)
            flops.append(key)
            if not pins.get("QN"):
                raise TraceError(f"breaks at {key}: its QN is unconnected", flops)
            net = pins["QN"][0]
            continue
        if kind == "enter":
            number, bit = target
            master, instance, pins = frame.module.instances[number]
            child = modules[master]
            segments.append(f"{frame.path}{instance} {bit}")
            stack.append(Frame(child, f"{frame.path}{instance}/", (number, frame.module)))
            net = bit
            continue
        if len(stack) == 1:
            return flops, inverters, target, segments
        number, parent = frame.instance
        master, instance, pins = parent.instances[number]
        port = target.split("[")[0]
        child = modules[master]
        position = child.bits(port).index(target)
        if port not in pins or position >= len(pins[port]):
            raise TraceError(f"breaks at {frame.path}{target}: the pin is unconnected in the parent", flops)
        stack.pop()
        net = pins[port][position]


def describe_link(frame, link):
    kind, target, inversions = link
    if kind == "flop":
        return frame.path + frame.module.instances[target][1]
    if kind == "enter":
        return frame.path + frame.module.instances[target[0]][1] + " " + target[1]
    return target


def scan_flops(modules, module, path=""):
    """List every scan flop below a module, and count the plain ones."""
    scan = []
    plain = 0
    for master, instance, pins in module.instances:
        if SCAN_FLOP_MASTER.match(master):
            scan.append(path + instance)
        elif PLAIN_FLOP_MASTER.match(master):
            plain += 1
        elif master in modules:
            below, below_plain = scan_flops(modules, modules[master], f"{path}{instance}/")
            scan.extend(below)
            plain += below_plain
    return scan, plain


# Cell models

def build_cell_library(build, modules):
    """Write the kit's cells as Verilog from Liberty, and empty modules for cells without logic."""
    library = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM")
    if not os.path.isdir(library):
        raise CheckError(f"the kit's Liberty folder {library} is missing; is FLOW_HOME set?")
    sources = []
    for flavour in LIBERTY_FLAVOURS:
        for group in LIBERTY_GROUPS:
            names = sorted(n for n in os.listdir(library) if n.startswith(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_"))
            if not names:
                raise CheckError(f"no {group} {flavour} Liberty at the slow corner in {library}")
            sources.append(os.path.join(library, names[0]))
    folder = os.path.join(build, "liberty")
    os.makedirs(folder, exist_ok=True)
    commands = []
    for source in sources:
        plain = os.path.join(folder, os.path.basename(source).replace(".gz", ""))
        opener = gzip.open if source.endswith(".gz") else open
        with opener(source, "rt") as handle, open(plain, "w") as copy:
            copy.write(handle.read())
        commands.append(f"read_liberty -ignore_miss_func {plain}")
    cells = os.path.join(build, "asap7_cells.v")
    script = "; ".join(commands + [f"write_verilog -noattr {cells}"])
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not os.path.exists(cells):
        raise CheckError(f"yosys could not write the cell models: {result.stderr.strip()[-400:]}")
    shutil.rmtree(folder)
    with open(cells) as handle:
        modelled = set(re.findall(r"^module\s+(\S+?)\s*\(", handle.read(), flags=re.M))

    # Give physical-only cells (taps, fillers, decaps) empty models
    modelled |= project_models()
    empty = set()
    missing = set()
    for module in modules.values():
        for master, instance, pins in module.instances:
            if master in modelled or master in modules:
                continue
            if pins:
                missing.add(master)
            else:
                empty.add(master)
    if missing:
        raise CheckError(f"no simulation model for {', '.join(sorted(missing))}")
    with open(cells, "a") as handle:
        for master in sorted(empty):
            handle.write(f"module {master};\nendmodule\n")
    say(f"cell models from Liberty in {cells}, {len(empty)} cells without logic left empty")
    return cells


def project_models():
    names = set()
    for path in model_files():
        with open(path) as handle:
            text = handle.read()
            # A module line inside a macro ends with a backslash; the macro's uses name the cells
            names |= set(re.findall(r"^module\s+(\w+)(?![^\n]*\\$)", text, flags=re.M))
            names |= set(re.findall(r"^`SGU_ICG\((\w+)\)", text, flags=re.M))
    return names


def model_files():
    folder = os.path.join(ROOT, "models")
    return sorted(os.path.join(folder, n) for n in os.listdir(folder) if n.endswith((".sv", ".v")))


# Stimulus

def pseudo_random(seed, count):
    """Return bits of a 31-bit maximal-length LFSR (x^31 + x^28 + 1)."""
    state = seed & 0x7FFFFFFF or 1
    bits = []
    for _ in range(count):
        bit = ((state >> 30) ^ (state >> 27)) & 1
        state = ((state << 1) | bit) & 0x7FFFFFFF
        bits.append(bit)
    return bits


def stimulus(chain, longest, cycles):
    """Give a chain a pseudo-random sequence longer than the longest chain, then runs of 0s and 1s."""
    head = pseudo_random(0x1234567 + 7919 * chain, longest + 64)
    runs = [0] * 48 + [1] * 48
    tail = pseudo_random(0x2468ACE + 104729 * chain, cycles)
    return (head + runs + tail)[:cycles]


# Testbench

def write_testbench(path, top, width, cycles, stimulus_file, capture_file):
    connections = []
    for port in top.port_order:
        direction = top.ports.get(port)
        if port == "scan_in":
            connections.append(f"    .{port}(scan_in)")
        elif port == "scan_out":
            connections.append(f"    .{port}(scan_out)")
        elif direction == "input" and port in CLOCK_PORTS:
            connections.append(f"    .{port}(clk)")
        elif direction == "input" and (port in RESET_PORTS or port == "scan_en"):
            connections.append(f"    .{port}(1'b1)")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    body = ",\n".join(connections)
    with open(path, "w") as handle:
        handle.write(f"""// Scan shift testbench, written by scripts/scan_shift.py
`timescale 1ns/1ps
module scan_shift_tb;

  logic clk = 1'b0;
  logic [{width - 1}:0] scan_in = '0;
  wire  [{width - 1}:0] scan_out;
  logic [{width - 1}:0] pattern [{cycles}];
  integer capture;

  {top.name} dut (
{body}
  );

  // Shift clock at 10 ns
  always #5 clk = ~clk;

  // Sample before each rising edge, then present the next bit
  initial begin
    $readmemb("{stimulus_file}", pattern);
    capture = $fopen("{capture_file}", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge clk);
      $fdisplay(capture, "%b", scan_out);
      scan_in = pattern[cycle];
      if (cycle % 500 == 0) begin
        $display("scan-shift: cycle %0d of {cycles}", cycle);
        $fflush();
      end
    end
    @(negedge clk);
    $fdisplay(capture, "%b", scan_out);
    $fdisplay(capture, "end");
    $fclose(capture);
    $finish;
  end

endmodule
""")


def run_simulation(arguments, build, sources, testbench):
    log = os.path.join(build, "simulation.log")
    if arguments.simulator == "icarus":
        binary = os.path.join(build, "scan_shift.vvp")
        build_command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", binary, testbench] + sources
        run_command = ["vvp", "-n", binary]
    else:
        # Build without C++ optimization and start every flop at a random value, since Verilator has no X.
        # The run takes under a second, so -O0 only shortens the build (by a third on the slice).
        folder = os.path.join(build, "obj_dir")
        build_command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "-Wno-fatal",
                         "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--top-module", "scan_shift_tb",
                         "-Mdir", folder, "-o", "Vscan_shift_tb",
                         "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", testbench] + sources
        run_command = [os.path.join(folder, "Vscan_shift_tb"), "+verilator+rand+reset+2"]
    for step, command in (("build", build_command), ("run", run_command)):
        if shutil.which(command[0]) is None and not os.path.exists(command[0]):
            raise CheckError(f"{command[0]} not found")
        say(f"{arguments.simulator}: {step}")
        with open(log, "a") as handle:
            handle.write(" ".join(command) + "\n")
            handle.flush()
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       cwd=build)
            for line in process.stdout:
                handle.write(line)
                if line.startswith("scan-shift:"):
                    print(line.rstrip(), flush=True)
            process.wait()
        if process.returncode != 0:
            raise CheckError(f"the simulator's {step} exited with {process.returncode}, see {log}")


def read_capture(path, width, cycles):
    try:
        with open(path) as handle:
            lines = handle.read().split()
    except OSError:
        raise CheckError(f"the simulation wrote no capture file {path}")
    if not lines or lines[-1] != "end":
        raise CheckError(f"the capture file {path} is incomplete")
    samples = lines[:-1]
    if len(samples) != cycles + 1 or any(len(s) != width for s in samples):
        raise CheckError(f"the capture file {path} has {len(samples)} samples, {cycles + 1} expected")
    return samples


def best_match(sent, seen):
    """Find the length and parity under which a chain's output best fits its input."""
    best = (0, 0, 0, 0)
    for length in range(0, len(seen)):
        for parity in (0, 1):
            end = min(len(seen), len(sent) + length)
            compared = end - length
            if compared < 64:
                break
            hits = sum(1 for c in range(length, end) if seen[c] == str(sent[c - length] ^ parity))
            if hits > best[0]:
                best = (hits, length, parity, compared)
    return best


# Main

def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True, help="netlist of the level under test")
    parser.add_argument("--slice-netlist", help="netlist of sgu_slice, for a top level with hardened slices")
    parser.add_argument("--top", help="module under test (default: the one that nothing instantiates)")
    parser.add_argument("--build", required=True, help="work folder")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--trace-only", action="store_true", help="trace the chains and do not simulate")
    arguments = parser.parse_args()
    start = time.time()
    os.makedirs(arguments.build, exist_ok=True)
    build = os.path.abspath(arguments.build)
    failures = []

    # Read the netlists
    for tool in ("yosys", "iverilog" if arguments.simulator == "icarus" else "verilator"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    netlists = [arguments.netlist] + ([arguments.slice_netlist] if arguments.slice_netlist else [])
    modules = {}
    for path in netlists:
        if not os.path.exists(path):
            raise CheckError(f"netlist {path} not found")
        say(f"reading {path}")
        found = parse_netlist(path)
        overlap = set(found) & set(modules)
        if overlap:
            raise CheckError(f"{path} defines {', '.join(sorted(overlap))} again")
        modules.update(found)
    used = {master for module in modules.values() for master, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    top_name = arguments.top or (tops[0] if len(tops) == 1 else None)
    if top_name not in modules:
        raise CheckError(f"cannot tell the module under test among {', '.join(sorted(tops))}")
    top = modules[top_name]
    for master in sorted(used - set(modules)):
        if master.startswith("sgu_"):
            raise CheckError(f"{top_name} instantiates {master}, whose netlist was not given")

    # Trace every chain from its scan input
    if "scan_in" not in top.ports or "scan_out" not in top.ports:
        raise CheckError(f"{top_name} has no scan_in or scan_out port")
    inputs = top.bits("scan_in")
    width = len(inputs)
    if len(top.bits("scan_out")) != width:
        raise CheckError("scan_in and scan_out differ in width")
    chains = {}
    on_chains = set()
    for bit in sorted(inputs, key=lambda b: int(b.split("[")[1][:-1]) if "[" in b else 0):
        number = int(bit.split("[")[1][:-1]) if "[" in bit else 0
        try:
            flops, inverters, end, segments = trace_chain(modules, top, bit)
        except TraceError as error:
            on_chains |= set(error.flops)
            failures.append(f"chain {number}: {bit} {error}")
            say(f"chain {number}: FAIL, {bit} {error} after {len(error.flops)} flops")
            continue
        repeated = on_chains & set(flops)
        if repeated:
            failures.append(f"chain {number}: shares {len(repeated)} flops with another chain")
        on_chains |= set(flops)
        expected_end = bit.replace("scan_in", "scan_out")
        if end != expected_end:
            failures.append(f"chain {number}: {bit} ends at {end}, not {expected_end}")
            say(f"chain {number}: FAIL, {bit} ends at {end}, not {expected_end}")
            continue
        if not flops:
            failures.append(f"chain {number}: {bit} reaches {end} through no flop")
            say(f"chain {number}: FAIL, {bit} reaches {end} through no flop")
            continue
        # Count every scan flop as an inversion, since the kit's scan flops have only QN
        parity = (len(flops) + inverters) % 2
        chains[number] = (len(flops), inverters, parity)
        through = f", through {', '.join(segments)}" if segments else ""
        say(f"chain {number}: traced, {len(flops)} flops, {inverters} inverters, "
            f"{'inverting' if parity else 'not inverting'}{through}")

        # Hold sgu_top to its pin plan: chains 0 to 4 stay in the top, chain 5 + 4s + k is slice s's chain k
        if top_name == "sgu_top":
            planned = [] if number < 5 else [f"u_slice{(number - 5) // 4} scan_in[{(number - 5) % 4}]"]
            if segments != planned:
                failures.append(f"chain {number}: runs through {', '.join(segments) or 'no slice'}, "
                                f"not {', '.join(planned) or 'the top alone'}")
                say(f"chain {number}: FAIL, runs through {', '.join(segments) or 'no slice'}")

    # Every scan flop must sit on a chain
    every, plain = scan_flops(modules, top)
    left = [flop for flop in every if flop not in on_chains]
    say(f"{len(every)} scan flops, {len(on_chains)} on traced chains, {plain} flops without scan")
    if left:
        failures.append(f"{len(left)} scan flops are on no chain, such as {', '.join(left[:3])}")
        say(f"FAIL, {len(left)} scan flops are on no chain, such as {', '.join(left[:3])}")
    if arguments.trace_only or not chains:
        return finish(failures, chains, {}, start)

    # Stimulus for every scan input, with the traced chains' lengths
    longest = max(length for length, _, _ in chains.values())
    cycles = 2 * longest + 64 + 96 + 32
    patterns = {number: stimulus(number, longest, cycles) for number in range(width)}
    stimulus_file = os.path.join(build, "stimulus.txt")
    capture_file = os.path.join(build, "capture.txt")
    with open(stimulus_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[n][cycle]) for n in reversed(range(width))) + "\n")
    if os.path.exists(capture_file):
        os.remove(capture_file)
    if os.path.exists(os.path.join(build, "simulation.log")):
        os.remove(os.path.join(build, "simulation.log"))

    # Simulate the netlist with the cell and macro models
    cells = build_cell_library(build, modules)
    testbench = os.path.join(build, "scan_shift_tb.sv")
    write_testbench(testbench, top, width, cycles, stimulus_file, capture_file)
    sources = [os.path.abspath(p) for p in netlists] + [cells] + model_files()
    say(f"shifting {cycles} cycles into {width} scan inputs")
    simulated = time.time()
    run_simulation(arguments, build, sources, testbench)
    say(f"simulation took {time.time() - simulated:.0f} s")
    samples = read_capture(capture_file, width, cycles)

    # Compare each traced chain's output with its input, delayed and maybe inverted
    results = {}
    for number, (length, inverters, parity) in sorted(chains.items()):
        seen = [sample[width - 1 - number] for sample in samples]
        sent = patterns[number]
        compared = 0
        wrong = 0
        unknown = 0
        first = None
        for cycle in range(length, cycles + 1):
            expected = str(sent[cycle - length] ^ parity)
            compared += 1
            if seen[cycle] not in "01":
                unknown += 1
            if seen[cycle] != expected:
                wrong += 1
                first = cycle if first is None else first
        results[number] = (compared, wrong, unknown)
        if wrong == 0:
            say(f"chain {number}: pass, {length} flops, {compared} bits compared")
            continue
        message = f"chain {number}: {wrong} of {compared} bits wrong ({unknown} unknown), first at cycle {first}; "
        values = set(seen[length:])
        hits, fit_length, fit_parity, fit_compared = best_match(sent, seen)
        if len(values) == 1:
            message += f"the output is stuck at {values.pop()}"
        elif hits >= 0.95 * fit_compared:
            message += (f"the output fits a chain of {fit_length} flops, "
                        f"{'inverting' if fit_parity else 'not inverting'} ({hits} of {fit_compared} bits)")
        else:
            message += "the output fits no chain length"
        failures.append(message)
        say(f"FAIL, {message}")
    return finish(failures, chains, results, start)


def finish(failures, chains, results, start):
    seconds = time.time() - start
    if failures:
        problems = "1 problem" if len(failures) == 1 else f"{len(failures)} problems"
        say(f"FAIL, {problems}, {len(chains)} chains traced, {seconds:.0f} s:")
        for failure in failures:
            print(f"  {failure}", flush=True)
        return 1
    say(f"pass, {len(chains)} chains, lengths {', '.join(str(c[0]) for c in chains.values())}, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        say(f"FAIL, {error}")
        sys.exit(1)
