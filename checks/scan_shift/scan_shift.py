#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import resource
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLDS = ["RVT", "LVT", "SLVT"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFH\w+$")
DRIVEN_PORTS = {"clk", "lnk_clk", "test_mode", "scan_en", "scan_in", "scan_out"}
RESET_PORTS = {"rst_n", "lnk_rst_n"}

# the bench finds a chain of up to SEARCH flops
SEARCH = 3000


class CheckError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# liberty: pin directions and output functions
def read_liberty(paths):
    cells = {}
    pattern = re.compile(
        r'^\s*(cell|pin|direction|function|clock_gating_integrated_cell)\s*[:(]\s*"?([^";)]*)', re.M)
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        cell = None
        pin = None
        for match in pattern.finditer(text):
            key = match.group(1)
            value = match.group(2).strip()
            if key == "cell":
                cell = cells.setdefault(value, {"pins": {}, "functions": {}, "gate": None})
                pin = None
            elif cell is None:
                continue
            elif key == "pin":
                pin = value
            elif key == "direction" and pin is not None:
                cell["pins"][pin] = value
            elif key == "function" and pin is not None:
                cell["functions"][pin] = value.replace(" ", "")
            elif key == "clock_gating_integrated_cell":
                cell["gate"] = value
    return cells


# a one-input cell that passes its input on is a buffer or an inverter
def stage_kind(cell):
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell["functions"].get(outputs[0], "").strip("()")
    if function == inputs[0]:
        return "buffer"
    if function in ("!" + inputs[0], inputs[0] + "'"):
        return "inverter"
    return None


# structural netlist
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.ranges = {}
        self.instances = []
        self.assigns = {}


# the netlist writer puts no comments in, and a comment stops the parser
def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, name, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped))
        elif name is not None:
            tokens.append(("id", name))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("sym", symbol))
    return tokens


def bits_of(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def read_netlist(path):
    with open_text(path) as handle:
        tokens = tokenize(handle.read())
    modules = {}
    position = 0
    module = None

    def peek(offset=0):
        index = position + offset
        return tokens[index] if index < len(tokens) else ("end", "")

    def take(kind=None, value=None):
        nonlocal position
        token = peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise CheckError(f"{path}: unexpected '{token[1]}' near token {position}, expected {value or kind}")
        position += 1
        return token[1]

    def take_range():
        if peek() == ("sym", "["):
            take("sym", "[")
            msb = int(take("num"))
            take("sym", ":")
            lsb = int(take("num"))
            take("sym", "]")
            return (msb, lsb)
        return None

    def expression():
        if peek() == ("sym", "{"):
            take("sym", "{")
            result = []
            while True:
                result.extend(expression())
                if peek() == ("sym", ","):
                    take("sym", ",")
                    continue
                take("sym", "}")
                return result
        kind, value = peek()
        if kind == "num":
            take()
            match = re.match(r"(\d+)'([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", value)
            if not match:
                raise CheckError(f"{path}: unsized constant {value}")
            width = int(match.group(1))
            number = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()])
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(width))]
        name = take("id")
        if peek() == ("sym", "["):
            take("sym", "[")
            first = int(take("num"))
            if peek() == ("sym", ":"):
                take("sym", ":")
                second = int(take("num"))
                take("sym", "]")
                return [f"{name}[{bit}]" for bit in bits_of(first, second)]
            take("sym", "]")
            return [f"{name}[{first}]"]
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            return [f"{name}[{bit}]" for bit in bits_of(msb, lsb)]
        return [name]

    while position < len(tokens):
        kind, value = peek()
        take()
        if value == "module":
            module = Module(take("id"))
            modules[module.name] = module
            while peek() != ("sym", ";"):
                take()
            take("sym", ";")
        elif module is None:
            raise CheckError(f"{path}: '{value}' outside a module")
        elif value == "endmodule":
            module = None
        elif value in ("input", "output", "inout", "wire"):
            span = take_range()
            while True:
                name = take("id")
                if span:
                    module.ranges[name] = span
                if value != "wire":
                    module.ports[name] = value
                    module.order.append(name)
                if peek() == ("sym", ","):
                    take("sym", ",")
                    continue
                take("sym", ";")
                break
        elif value == "assign":
            left = expression()
            take("sym", "=")
            right = expression()
            take("sym", ";")
            if len(left) != len(right):
                raise CheckError(f"{path}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                module.assigns[target] = source
        elif kind == "id":
            cell = value
            name = take("id")
            take("sym", "(")
            pins = {}
            while peek() != ("sym", ")"):
                take("sym", ".")
                pin = take("id")
                take("sym", "(")
                pins[pin] = expression() if peek() != ("sym", ")") else []
                take("sym", ")")
                if peek() == ("sym", ","):
                    take("sym", ",")
            take("sym", ")")
            take("sym", ";")
            module.instances.append((cell, name, pins))
        else:
            raise CheckError(f"{path}: unexpected '{value}' in module {module.name}")
    return modules


def pin_bits(pin, connection, block):
    if block is not None and pin in block.ranges:
        msb, lsb = block.ranges[pin]
        names = [f"{pin}[{bit}]" for bit in bits_of(msb, lsb)]
    else:
        names = [pin]
    if connection and len(connection) != len(names):
        raise CheckError(f"pin {pin} has {len(names)} bits and {len(connection)} nets")
    return list(zip(names, connection))


class Design:
    def __init__(self, modules, cells, macros):
        self.modules = modules
        self.macros = macros
        self.cells = cells
        self.memo = {}
        self.index = {}

    def direction(self, cell, pin):
        if cell in self.modules or cell in self.macros:
            module = self.modules.get(cell) or self.macros[cell]
            return module.ports.get(re.sub(r"\[\d+\]$", "", pin))
        if cell in self.cells:
            return self.cells[cell]["pins"].get(pin)
        return None

    def tables(self, module):
        if module.name not in self.index:
            drivers = {}
            inputs = {}
            for cell, name, pins in module.instances:
                block = self.modules.get(cell) or self.macros.get(cell)
                connected = {}
                for pin, nets in pins.items():
                    for bit, net in pin_bits(pin, nets, block):
                        connected[bit] = net
                        if self.direction(cell, bit) == "output":
                            drivers[net] = (cell, name, bit)
                inputs[name] = connected
            self.index[module.name] = (drivers, inputs)
        return self.index[module.name]

    # scan flops of a module, with a block's counted once for each instance
    def scan_flops(self, name):
        module = self.modules[name]
        own = 0
        blocks = {}
        for cell, _, _ in module.instances:
            if cell in self.modules:
                blocks[cell] = blocks.get(cell, 0) + 1
            elif SCAN_FLOP.match(cell):
                own += 1
        total = own + sum(count * self.scan_flops(block)[2] for block, count in blocks.items())
        return own, blocks, total

    # from an output port bit back to an input port bit through scan flops, buffers,
    # inverters and blocks, giving that input and the flops and inversions on the way
    def trace(self, name, port_bit):
        key = (name, port_bit)
        if key in self.memo:
            return self.memo[key]
        module = self.modules[name]
        drivers, inputs = self.tables(module)
        net = port_bit
        flops = 0
        inverters = 0
        seen = set()
        while True:
            if net in module.assigns:
                net = module.assigns[net]
                continue
            base = re.sub(r"\[\d+\]$", "", net)
            if module.ports.get(base) == "input":
                break
            if net.startswith("1'b"):
                raise CheckError(f"{name}: constant {net} after {flops} flops")
            if net not in drivers:
                raise CheckError(f"{name}: net {net} has no driver, after {flops} flops")
            cell, instance, pin = drivers[net]
            if instance in seen:
                raise CheckError(f"{name}: loop through {instance}")
            seen.add(instance)
            connected = inputs[instance]
            if cell in self.modules:
                source, block_flops, block_inverters = self.trace(cell, pin)
                flops += block_flops
                inverters += block_inverters
                if source not in connected:
                    raise CheckError(f"{name}: {instance} pin {source} is open")
                net = connected[source]
            elif SCAN_FLOP.match(cell):
                if pin != "QN" or "SI" not in connected:
                    raise CheckError(f"{name}: {instance} ({cell}) drives the chain from {pin}")
                flops += 1
                inverters += 1
                net = connected["SI"]
            elif cell in self.cells and stage_kind(self.cells[cell]):
                if stage_kind(self.cells[cell]) == "inverter":
                    inverters += 1
                source = [pin for pin, direction in self.cells[cell]["pins"].items() if direction == "input"][0]
                if source not in connected:
                    raise CheckError(f"{name}: {instance} ({cell}) input {source} is open")
                net = connected[source]
            else:
                raise CheckError(f"{name}: {instance} ({cell}) pin {pin} drives the chain after {flops} flops")
        self.memo[key] = (net, flops, inverters)
        return self.memo[key]


# An instance that shares its name with a net is illegal in Verilog, since both live in
# the module's one name space, and the simulators reject it. Placed databases have held
# spare ties named like their nets, so the copy simulated here gives such an instance a new name.
def rename_clashes(path, copy):
    with open_text(path) as handle:
        text = handle.read()
    nets = set(re.findall(r"^\s*(?:wire|input|output)\s+(?:\[\d+:\d+\]\s+)?(\S+)\s*;", text, re.M))
    instances = set(re.findall(r"^\s*[A-Za-z_]\w*\s+([A-Za-z_]\w*)\s*\(", text, re.M))
    clashes = sorted(nets & instances)
    if not clashes:
        return path
    pattern = re.compile(r"^(\s*[A-Za-z_]\w*\s+)(" + "|".join(map(re.escape, clashes)) + r")(\s*\()", re.M)
    text, count = pattern.subn(r"\1\2_instance\3", text)
    with open(copy, "w") as handle:
        handle.write(text)
    report(f"note: {count} instances share a net's name ({', '.join(clashes)}), renamed in {copy}")
    return copy


# simulation models
def write_models(liberty, cells, used, out, timeout):
    script = os.path.join(out, "models.ys")
    models = os.path.join(out, "cells.v")
    with open(script, "w") as handle:
        for path in liberty:
            handle.write(f"read_liberty -ignore_miss_func -ignore_miss_dir {path}\n")
        handle.write(f"write_verilog -noattr {models}\n")
    run(["yosys", "-q", "-s", script], os.path.join(out, "models.log"), timeout)
    with open(models) as handle:
        defined = set(re.findall(r"^module\s+(\w+)", handle.read(), re.M))

    # the liberty reader skips clock gates, which are state tables, and the kit's physical cells have no liberty
    extra = os.path.join(out, "cells_extra.v")
    missing = []
    with open(extra, "w") as handle:
        for cell in sorted(used - defined):
            pins = cells.get(cell, {}).get("pins", {})
            if cells.get(cell, {}).get("gate") == "latch_posedge_precontrol" and set(pins) >= {"CLK", "ENA", "SE", "GCLK"}:
                handle.write(f"module {cell} (CLK, ENA, SE, GCLK);\n"
                             "  input CLK, ENA, SE;\n  output GCLK;\n  reg enable;\n"
                             "  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;\n"
                             "  assign GCLK = CLK & enable;\nendmodule\n")
            elif PHYSICAL.match(cell):
                handle.write(f"module {cell} ();\nendmodule\n")
            else:
                missing.append(cell)
    if missing:
        raise CheckError("no model for " + ", ".join(missing))
    return [models, extra]


def write_wrapper(top, chains, path):
    lines = ["module scan_shift_dut (", "  input clk,", "  input lnk_clk,", "  input test_mode,",
             "  input scan_en,", f"  input [{chains - 1}:0] scan_in,", f"  output [{chains - 1}:0] scan_out",
             ");", "", f"  {top.name} level ("]
    connections = []
    for port in top.order:
        direction = top.ports[port]
        if port in DRIVEN_PORTS:
            connections.append(f"    .{port}({port})")
        elif port in RESET_PORTS:
            connections.append(f"    .{port}(1'b1)")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def run(command, log, timeout, environment=None):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")
    return time.time() - start


LOG = []


def report(line):
    print(line, flush=True)
    LOG.append(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the level's netlist, or an odb to write one from")
    parser.add_argument("--block", action="append", default=[], help="netlist or odb of a hardened block")
    parser.add_argument("--macro", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--max-length", type=int, default=2500)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    arguments = parser.parse_args()

    out = os.path.abspath(arguments.out)
    problems = []
    try:
        if os.path.isdir(out):
            shutil.rmtree(out)
        os.makedirs(out)
        problems = check(arguments, out)
    except CheckError as error:
        problems.append(str(error))
    except Exception as error:
        problems.append(f"the check crashed: {error!r}")
    for problem in problems:
        report(f"fail: {problem}")
    report("SCAN SHIFT FAIL" if problems else "SCAN SHIFT PASS")
    if os.path.isdir(out):
        with open(os.path.join(out, "scan_shift.log"), "w") as handle:
            handle.write("\n".join(LOG) + "\n")
    return 1 if problems else 0


def check(arguments, out):
    start = time.time()

    # netlists, written from a database where one is given
    netlists = []
    for index, path in enumerate([arguments.netlist] + arguments.block):
        if not os.path.isfile(path):
            raise CheckError(f"{path} does not exist")
        report(f"netlist {path}")
        if path.endswith(".odb"):
            netlist = os.path.join(out, f"netlist_{index}.v")
            environment = dict(os.environ, SCAN_ODB=os.path.abspath(path), SCAN_NETLIST=netlist)
            run(["openroad", "-threads", "1", "-exit", "-no_splash", os.path.join(HERE, "write_netlist.tcl")],
                os.path.join(out, f"netlist_{index}.log"), arguments.timeout, environment)
            if not os.path.isfile(netlist):
                raise CheckError(f"no netlist written from {path}")
            path = netlist
        netlists.append(os.path.abspath(path))

    # macro ports, for the directions of their pins
    macros = {}
    for path in arguments.macro:
        if not os.path.isfile(path):
            raise CheckError(f"{path} does not exist")
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            macro = Module(name)
            for direction, msb, lsb, port in re.findall(
                    r"\b(input|output)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", body):
                macro.ports[port] = direction
                if msb:
                    macro.ranges[port] = (int(msb), int(lsb))
            macros[name] = macro

    # typical liberty of every threshold voltage
    if not os.environ.get("FLOW_HOME"):
        raise CheckError("FLOW_HOME is not set")
    directory = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    liberty = []
    for threshold in THRESHOLDS:
        for group in LIBERTY_GROUPS:
            found = sorted(name for name in os.listdir(directory)
                           if re.match(rf"asap7sc7p5t_{group}_{threshold}_TT_nldm_\d+\.lib(\.gz)?$", name))
            if not found:
                raise CheckError(f"no {group} {threshold} typical liberty in {directory}")
            liberty.append(os.path.join(directory, found[-1]))
    cells = read_liberty(liberty)

    # the design, the first netlist's module on top
    modules = {}
    top_name = None
    for index, path in enumerate(netlists):
        for name, module in read_netlist(path).items():
            if name in modules:
                raise CheckError(f"module {name} is defined twice")
            modules[name] = module
            top_name = top_name or name
        netlists[index] = rename_clashes(path, os.path.join(out, f"simulated_{index}.v"))
    if top_name is None:
        raise CheckError(f"{netlists[0]} defines no module")
    top = modules[top_name]
    design = Design(modules, cells, macros)
    for port in ("clk", "test_mode", "scan_en", "scan_in", "scan_out"):
        if port not in top.ports:
            raise CheckError(f"{top_name} has no port {port}")
    inputs = len(bits_of(*top.ranges["scan_in"])) if "scan_in" in top.ranges else 1
    chains = len(bits_of(*top.ranges["scan_out"])) if "scan_out" in top.ranges else 1
    own, blocks, total = design.scan_flops(top_name)
    block_text = "".join(f" + {count} x {design.scan_flops(block)[2]} in {block}" for block, count in blocks.items())
    report(f"scan flops: {own} in {top_name}{block_text} = {total}")

    problems = []
    if inputs != arguments.chains or chains != arguments.chains:
        problems.append(f"{inputs} scan inputs and {chains} scan outputs, {arguments.chains} chains expected")

    # chains as traced in the netlist
    traced = {}
    for k in range(chains):
        try:
            traced[k] = design.trace(top_name, f"scan_out[{k}]" if "scan_out" in top.ranges else "scan_out")
        except CheckError as error:
            traced[k] = str(error)
    report(f"netlists read and chains traced in {time.time() - start:.0f} s")

    # simulation
    used = set()
    for module in modules.values():
        used.update(cell for cell, _, _ in module.instances if cell not in modules and cell not in macros)
    models = write_models(liberty, cells, used, out, arguments.timeout)
    wrapper = os.path.join(out, "scan_shift_dut.sv")
    write_wrapper(top, chains, wrapper)
    sources = models + [os.path.abspath(path) for path in arguments.macro] + netlists
    sources += [wrapper, os.path.join(HERE, "scan_shift_tb.sv")]
    defines = [f"-DSCAN_CHAINS={chains}", f"-DSCAN_SEARCH={SEARCH}"]
    if arguments.simulator == "verilator":
        # the data-flow optimizer takes most of the conversion time at the top, about 12 of 16 minutes
        build = ["verilator", "--binary", "--timing", "-fno-dfg", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                 "-Wno-UNOPTFLAT", "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb", "-j", str(arguments.jobs),
                 "--Mdir", os.path.join(out, "obj"), "-o", "simulation"]
        # the simulation takes seconds, so the compiler does not optimize, which halves the compile time
        build += ["-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0"]
        simulation = [os.path.join(out, "obj", "simulation")]
    else:
        build = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", os.path.join(out, "simulation.vvp")]
        simulation = ["vvp", "-n", os.path.join(out, "simulation.vvp")]
    build_time = run(build + defines + sources, os.path.join(out, "build.log"), arguments.timeout)
    simulation_log = os.path.join(out, "simulation.log")
    simulation_time = run(simulation, simulation_log, arguments.timeout)
    memory = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1e6
    report(f"{arguments.simulator}: build {build_time:.0f} s, simulation {simulation_time:.1f} s, "
           f"largest process {memory:.1f} GB")

    # delay and polarity of each chain
    results = {}
    done = False
    with open(simulation_log) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("CHAIN ") and len(words) == 3 and words[2] == "NONE":
                results[int(words[1])] = None
            elif line.startswith("CHAIN ") and len(words) == 6 and words[2] == "LENGTH" and words[4] == "INVERTED":
                results[int(words[1])] = (int(words[3]), words[5] == "1")
            elif line.startswith("SIMULATION DONE"):
                done = True
    if not done:
        raise CheckError(f"the simulation did not finish, see {simulation_log}")

    lengths = []
    for k in range(chains):
        structure = traced[k]
        if isinstance(structure, str):
            structure_text = f"trace failed: {structure}"
        else:
            source, flops, inverters = structure
            structure_text = f"traced from {source} through {flops} flops and {inverters} inverting stages"
        if k not in results:
            problems.append(f"chain {k} has no result in {simulation_log}")
            report(f"chain {k}: no result, {structure_text}")
            continue
        if results[k] is None:
            problems.append(f"chain {k} does not shift")
            report(f"chain {k}: does not shift (no delay up to {SEARCH} cycles), {structure_text}")
            continue
        length, inverted = results[k]
        lengths.append(length)
        verdict = []
        if length < 1 or length > arguments.max_length:
            verdict.append(f"length outside 1 to {arguments.max_length}")
        if isinstance(structure, str):
            verdict.append("polarity not determined")
        else:
            if source != (f"scan_in[{k}]" if "scan_in" in top.ranges else "scan_in"):
                verdict.append(f"starts at {source}")
            if flops != length:
                verdict.append(f"{flops} flops traced")
            if (inverters % 2 == 1) != inverted:
                verdict.append(f"{'inverted' if inverters % 2 else 'direct'} expected")
        for item in verdict:
            problems.append(f"chain {k}: {item}")
        polarity = "inverted" if inverted else "direct"
        report(f"chain {k}: length {length}, {polarity}, {structure_text}, {'; '.join(verdict) or 'ok'}")

    if sum(lengths) != total or len(lengths) != chains:
        problems.append(f"the chains that shift hold {sum(lengths)} of {total} scan flops")
    report(f"FIGURE scan_chains {len(lengths)}")
    report(f"FIGURE scan_longest_chain {max(lengths) if lengths else 0}")
    return problems


if __name__ == "__main__":
    sys.exit(main())
