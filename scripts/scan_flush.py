#!/usr/bin/env python3
# ============================================================================
# scan_flush.py: scan chain trace and shift flush of a netlist
# ============================================================================

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_LIBRARIES = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
FLAVORS = ("LVT", "RVT", "SLVT")
GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(L|R|SL)$")

# read_liberty leaves out the kit's clock gate, whose statetable it can't
# read, so each one the netlist uses gets this model. The enable latch is
# open while CLK is low.
CLOCK_GATE_MODEL = """\
module {name} (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;

endmodule
"""

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[^\s])",
    re.S,
)


class ScanError(Exception):
    pass


# ----------------------------------------------------------------------------
# Structural netlist
# ----------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.buses = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.buses:
            msb, lsb = self.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        found = []
        for name, port_direction in self.ports.items():
            if port_direction == direction:
                found.extend(self.bits(name))
        return found


class Instance:
    def __init__(self, cell, name, connections):
        self.cell = cell
        self.name = name
        self.connections = connections
        self.pins = {}


def tokens(text):
    return [match.group(1) for match in TOKEN.finditer(text) if match.group(1)]


def constant_bits(word):
    width, _, rest = word.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    radix = {"b": 2, "h": 16, "d": 10, "o": 8}[base]
    value = int(digits, radix)
    width = int(width) if width else 32
    return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]


class Parser:
    def __init__(self, words):
        self.words = words
        self.at = 0

    def peek(self):
        return self.words[self.at] if self.at < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None or (expected is not None and word != expected):
            raise ScanError(f"netlist: expected {expected!r}, found {word!r} at token {self.at}")
        self.at += 1
        return word

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take().lstrip("\\"))
        self.take("(")
        while self.peek() != ")":
            self.take()
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.take()
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, word)
        self.take("endmodule")
        return module

    def declaration(self, module, kind):
        bus = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bus = (msb, lsb)
        while True:
            name = self.take()
            if bus is not None:
                module.buses[name] = bus
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            depth = 0
            while True:
                word = self.take()
                depth += word == "("
                depth -= word == ")"
                if word == ")" and depth == 0:
                    break
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, connections))

    def expression(self, module):
        word = self.take()
        if word == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in word:
            return constant_bits(word)
        if self.peek() != "[" or word.startswith("\\"):
            return module.bits(word)
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take(":")
            low = int(self.take())
        self.take("]")
        step = -1 if high >= low else 1
        return [f"{word}[{index}]" for index in range(high, low + step, step)]


def read_netlist(path):
    text = path.read_text()
    return Parser(tokens(text)).modules()


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def kit_libraries(corner):
    found = []
    for group in GROUPS:
        for flavor in FLAVORS:
            matches = sorted(KIT_LIBRARIES.glob(f"asap7sc7p5t_{group}_{flavor}_{corner}_nldm_*.lib*"))
            if not matches:
                raise ScanError(f"no {group} {flavor} {corner} Liberty in {KIT_LIBRARIES}")
            found.append(matches[-1])
    return found


def build_cell_models(folder, corner, log):
    script = folder / "cells.ys"
    models = folder / "cells.v"
    lines = [f"read_liberty -ignore_miss_func {library}" for library in kit_libraries(corner)]
    lines.append(f"write_verilog -noattr {models}")
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-s", str(script)], log, "yosys read_liberty")
    return models


def module_ports(text):
    # Port directions of every module in a Verilog file, ANSI or not
    ports = {}
    for match in re.finditer(r"^\s*module\s+(\S+?)\s*[(;#](.*?)^\s*endmodule", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        directions = {}
        for declaration in re.finditer(
                r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([\w\s,]+?)\s*[;,)]",
                body):
            kind = declaration.group(1)
            for port in re.split(r"[\s,]+", declaration.group(5).strip()):
                if not port or port in ("wire", "reg", "logic"):
                    continue
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    step = -1 if high >= low else 1
                    directions[port] = (kind, [f"{port}[{index}]" for index in range(high, low + step, step)])
                else:
                    directions[port] = (kind, [port])
        ports[name] = (directions, body)
    return ports


def buffer_kind(directions, body):
    # "buffer" or "inverter" for a one-input, one-output cell that only
    # copies or inverts, else None
    inputs = [name for name, (kind, _) in directions.items() if kind == "input"]
    outputs = [name for name, (kind, _) in directions.items() if kind == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    if "always" in body:
        return None
    assigns = dict(re.findall(r"assign\s+(\S+)\s*=\s*([^;]+);", body))
    expression = outputs[0]
    inverted = False
    for _ in range(2 * len(assigns) + 2):
        if expression == inputs[0]:
            return "inverter" if inverted else "buffer"
        if expression.startswith("~"):
            inverted = not inverted
            expression = expression[1:].strip()
            continue
        if expression not in assigns:
            return None
        expression = assigns[expression].strip()
    return None


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

class Level:
    """The driver of every net of one module"""

    def __init__(self, module, library, modules):
        self.module = module
        self.drivers = {}
        for bit in module.port_bits("input"):
            self.drivers.setdefault(bit, []).append(("port", bit, None))
        for left, right in module.assigns:
            if len(left) != len(right):
                raise ScanError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                self.drivers.setdefault(target, []).append(("assign", source, None))
        for instance in module.instances:
            if instance.cell in modules:
                sub = modules[instance.cell]
                directions = {name: (kind, sub.bits(name)) for name, kind in sub.ports.items()}
            elif instance.cell in library:
                directions = library[instance.cell][0]
            else:
                raise ScanError(f"{module.name}: no model for cell {instance.cell} ({instance.name})")
            for pin, nets in instance.connections.items():
                if pin not in directions:
                    raise ScanError(f"{module.name}: {instance.cell} has no pin {pin} ({instance.name})")
                kind, pin_bits = directions[pin]
                if len(nets) == 0:
                    continue
                if len(nets) != len(pin_bits):
                    raise ScanError(f"{module.name}: {instance.name}.{pin} joins {len(nets)} bits to {len(pin_bits)}")
                for pin_bit, net in zip(pin_bits, nets):
                    instance.pins[pin_bit] = net
                    if kind == "output":
                        self.drivers.setdefault(net, []).append(("pin", instance, pin_bit))

    def driver(self, net):
        found = self.drivers.get(net, [])
        if net.startswith("1'b"):
            raise ScanError(f"tied to constant {net}")
        if not found:
            raise ScanError(f"net {net} has no driver")
        if len(found) > 1:
            raise ScanError(f"net {net} has {len(found)} drivers")
        return found[0]


def trace_chain(level, out_port, in_port, library, blocks, visited):
    """Follows a chain back from out_port to in_port; returns length,
    inversion and the stages (flops and block chains) in shift order"""
    net = out_port
    if out_port not in level.drivers:
        raise ScanError(f"port {out_port} is unconnected")
    length = 0
    invert = 0
    stages = []
    cells = {"buffer": 0, "inverter": 0}
    for _ in range(10_000_000):
        kind, source, pin = level.driver(net)
        if kind == "port":
            if source != in_port:
                raise ScanError(f"chain reaches input port {source}, not {in_port}")
            return length, invert, list(reversed(stages)), cells
        if kind == "assign":
            net = source
            continue
        cell = source.cell
        if cell in blocks:
            match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
            if not match:
                raise ScanError(f"net {net} comes from {source.name}.{pin}, not a scan output")
            chain = int(match.group(1))
            sub_length, sub_invert = blocks[cell][chain]
            key = (source.name, chain)
            if key in visited:
                raise ScanError(f"{source.name} chain {chain} is on two chains")
            visited.add(key)
            length += sub_length
            invert ^= sub_invert
            stages.append((source.name, chain))
            net = source.pins.get(f"scan_in[{chain}]")
            if net is None:
                raise ScanError(f"{source.name}.scan_in[{chain}] is unconnected")
            continue
        if SCAN_FLOP.match(cell):
            if pin != "QN":
                raise ScanError(f"net {net} comes from {source.name}.{pin}")
            if source.name in visited:
                raise ScanError(f"flop {source.name} is on two chains or a loop")
            visited.add(source.name)
            length += 1
            invert ^= 1
            stages.append(source.name)
            net = source.pins.get("SI")
            if net is None:
                raise ScanError(f"{source.name}.SI is unconnected")
            continue
        role = library.get(cell, (None, None, None))[2]
        if role in ("buffer", "inverter"):
            invert ^= role == "inverter"
            cells[role] += 1
            net = input_net(source, library)
            continue
        raise ScanError(f"net {net} comes from {cell} {source.name}.{pin}, "
                        "not a buffer, inverter or scan flop")
    raise ScanError("trace does not end")


def input_net(instance, library):
    directions = library[instance.cell][0]
    for pin, (kind, _) in directions.items():
        if kind == "input":
            net = instance.pins.get(pin)
            if net is None:
                raise ScanError(f"{instance.name}.{pin} is unconnected")
            return net
    raise ScanError(f"{instance.cell} has no input")


def trace_enable(level, net, library, port):
    """True when net comes from port through buffers with even inversion"""
    invert = 0
    for _ in range(1000):
        found = level.drivers.get(net, [])
        if len(found) != 1:
            return False
        kind, source, pin = found[0]
        if kind == "port":
            return source == port and invert == 0
        if kind == "assign":
            net = source
            continue
        role = library.get(source.cell, (None, None, None))[2]
        if role not in ("buffer", "inverter"):
            return False
        invert ^= role == "inverter"
        net = input_net(source, library)
    return False


def check_level(module, modules, library, blocks, chain_count):
    """Traces every chain of a module; returns per chain its length,
    inversion, path and error, and the module-wide faults"""
    level = Level(module, library, modules)
    chains = []
    faults = []
    visited = set()
    for chain in range(chain_count):
        out_port = f"scan_out[{chain}]"
        in_port = f"scan_in[{chain}]"
        try:
            length, invert, stages, cells = trace_chain(level, out_port, in_port, library, blocks, visited)
            if length == 0:
                raise ScanError("zero length")
            through = [f"{stage[0]} chain {stage[1]}" for stage in stages if isinstance(stage, tuple)]
            path = ", ".join(through) if through else "own flops"
            path += f", {cells['buffer']} buffers, {cells['inverter']} inverters"
            chains.append((length, invert, path, None))
        except ScanError as error:
            chains.append((0, 0, "", str(error)))

    # Every scan flop and block chain on exactly one chain
    flops = [instance for instance in module.instances if SCAN_FLOP.match(instance.cell)]
    missing = [instance.name for instance in flops if instance.name not in visited]
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    for instance in module.instances:
        if instance.cell in blocks:
            for chain in range(len(blocks[instance.cell])):
                if (instance.name, chain) not in visited:
                    faults.append(f"{instance.name} chain {chain} is on no chain")

    # Flops outside scan
    sequential = [instance.name for instance in module.instances
                  if library.get(instance.cell, (None, None, None))[2] == "sequential"]
    if sequential:
        faults.append(f"{len(sequential)} flops or latches without scan, first {sequential[0]}")

    # Scan enable on every flop, clock gate and block
    disabled = []
    for instance in module.instances:
        if SCAN_FLOP.match(instance.cell) or CLOCK_GATE.match(instance.cell):
            pin = "SE"
        elif instance.cell in blocks:
            pin = "scan_en"
        else:
            continue
        net = instance.pins.get(pin)
        if net is None or not trace_enable(level, net, library, "scan_en"):
            disabled.append(f"{instance.name}.{pin}")
    if disabled:
        faults.append(f"{len(disabled)} scan enables not driven by port scan_en, first {disabled[0]}")

    return chains, faults, len(flops)


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def run(command, log, what, cwd=None, timeout=3600):
    with open(log, "a") as channel:
        channel.write("$ " + " ".join(str(word) for word in command) + "\n")
        channel.flush()
        result = subprocess.run([str(word) for word in command], stdout=channel, stderr=subprocess.STDOUT,
                                cwd=cwd, timeout=timeout)
    if result.returncode != 0:
        raise ScanError(f"{what} failed (exit {result.returncode}), see {log}")


def simulate(folder, top, chains, files, threads, seed, log):
    objects = folder / "obj"
    lengths = [length for length, _, _, error in chains if error is None]
    fill = (max(lengths) if lengths else 4096) + 64
    # The run takes seconds, so the C++ is compiled without optimisation.
    # The start state is random.
    build = [
        "verilator", "--binary", "--timing", "-j", threads, "--threads", 1,
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING", "-Wno-TIMESCALEMOD",
        "--top-module", "rsq_scan_flush_tb", f"-GCHAINS={len(chains)}", f"-DSCAN_DUT={top}",
        "-CFLAGS", "-O0", "--x-initial", "unique",
        "-Mdir", objects, "-o", "flush", *files,
    ]
    started = time.time()
    run(build, log, "verilator build")
    built = time.time() - started
    plusargs = [f"+fill={fill}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    for chain, (length, invert, _, error) in enumerate(chains):
        plusargs.append(f"+length{chain}={length}")
        plusargs.append(f"+invert{chain}={invert}")
    started = time.time()
    output = folder / "flush.log"
    with open(output, "w") as channel:
        result = subprocess.run([objects / "flush", *plusargs], stdout=channel, stderr=subprocess.STDOUT,
                                timeout=3600)
    ran = time.time() - started
    text = output.read_text()
    results = {}
    for match in re.finditer(r"^CHAIN (\d+) (.*) (PASS|FAIL)$", text, re.M):
        results[int(match.group(1))] = (match.group(2), match.group(3))
    verdict = re.search(r"^SCAN FLUSH (PASS|FAIL).*$", text, re.M)
    if result.returncode != 0 or verdict is None or len(results) != len(chains):
        raise ScanError(f"simulation did not finish (exit {result.returncode}), see {output}")
    return results, built, ran, fill


def flush_fault(fields, length, invert):
    measured = int(fields["length"])
    if measured == 0:
        return "the marker never came out"
    faults = []
    if length and measured != length:
        faults.append(f"the marker came out after {measured} cycles, not {length}")
    if length and int(fields["invert"]) != invert:
        faults.append("the inversion differs from the trace")
    if int(fields["mismatches"]):
        faults.append(f"{fields['mismatches']} of {fields['compared']} bits differ, "
                      f"the first at cycle {fields['first_mismatch']}")
    return "; ".join(faults) or "no trace to compare with"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace and flush every scan chain of a netlist")
    parser.add_argument("--level", choices=("rsq_slice", "rsq_top"), required=True)
    parser.add_argument("--slice-netlist", type=Path, required=True)
    parser.add_argument("--top-netlist", type=Path)
    parser.add_argument("--out", type=Path, default=Path("build/scan"))
    parser.add_argument("--name", help="report name (default: the level)")
    parser.add_argument("--corner", default="SS", choices=("SS", "TT"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    name = arguments.name or arguments.level
    folder = arguments.out / name
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "tools.log"
    log.write_text("")
    report = arguments.out / f"{name}.txt"
    lines = []
    failed = False
    try:
        # Netlists and models
        netlists = [arguments.slice_netlist]
        if arguments.level == "rsq_top":
            if arguments.top_netlist is None:
                raise ScanError("--top-netlist is needed for rsq_top")
            netlists.append(arguments.top_netlist)
        for netlist in netlists:
            if not netlist.is_file():
                raise ScanError(f"no netlist {netlist}")
        lines.append(f"level     {arguments.level}")
        for netlist in netlists:
            lines.append(f"netlist   {netlist} ({time.strftime('%Y-%m-%d %H:%M', time.gmtime(netlist.stat().st_mtime))} UTC)")
        modules = {}
        for netlist in netlists:
            modules.update(read_netlist(netlist))
        for level_name in ("rsq_slice", arguments.level):
            if level_name not in modules:
                raise ScanError(f"no module {level_name} in the netlists")

        cells = build_cell_models(folder, arguments.corner, log)
        library = {}
        model_files = sorted((ROOT / "models").glob("*.v"))
        for path in [cells, *model_files]:
            for cell, (directions, body) in module_ports(path.read_text()).items():
                role = buffer_kind(directions, body)
                if role is None and "always" in body and not CLOCK_GATE.match(cell) \
                        and not SCAN_FLOP.match(cell) and path == cells:
                    role = "sequential"
                library[cell] = (directions, body, role)

        # Clock gate models, and empty modules for cells without pins
        used = {instance.cell for module in modules.values() for instance in module.instances}
        extra = []
        for cell in sorted(used - set(library) - set(modules)):
            connected = any(instance.connections for module in modules.values()
                            for instance in module.instances if instance.cell == cell)
            if CLOCK_GATE.match(cell):
                extra.append(CLOCK_GATE_MODEL.format(name=cell))
            elif not connected:
                extra.append(f"module {cell};\nendmodule\n")
            else:
                raise ScanError(f"no model for cell {cell}")
        extra_file = folder / "extra_cells.v"
        extra_file.write_text("\n".join(extra))
        for cell, (directions, body) in module_ports(extra_file.read_text()).items():
            library[cell] = (directions, body, None)

        # Trace: the slice first, whose chains the top's go through
        blocks = {}
        levels = ["rsq_slice"] if arguments.level == "rsq_slice" else ["rsq_slice", "rsq_top"]
        chains = []
        for level_name in levels:
            module = modules[level_name]
            count = len(module.bits("scan_out")) if "scan_out" in module.ports else 0
            if count == 0:
                raise ScanError(f"{level_name} has no scan_out port")
            chains, faults, flops = check_level(module, modules, library, blocks, count)
            lines.append(f"module {level_name}: {flops} scan flops, {count} chains")
            blocks[level_name] = [(length, invert) for length, invert, _, _ in chains]
            for fault in faults:
                lines.append(f"FAIL {level_name}: {fault}")
                failed = True
            for chain, (length, invert, path, error) in enumerate(chains):
                if error is not None and level_name != arguments.level:
                    lines.append(f"FAIL {level_name} chain {chain}: {error}")
                    failed = True

        # Shift simulation of the level itself
        files = [cells, extra_file, *model_files, *netlists, ROOT / "tb" / "rsq_scan_flush_tb.sv"]
        results, built, ran, fill = simulate(folder, arguments.level, chains, files,
                                             arguments.threads, arguments.seed, log)
        lines.append(f"simulation: Verilator, {built:.0f} s build, {ran:.1f} s run, "
                  f"{4 * fill + 2} shift cycles, fill {fill}, scan_en 1, rst_n 0 (asserted), "
                  f"other inputs 0, seed {arguments.seed}")
        lines.append("")
        lines.append("Lengths are in flops. 'traced' follows scan_out[n] back to scan_in[n] through buffers")
        lines.append("and inverters (counted at this level only). 'flushed' is the arrival of a marker bit")
        lines.append("after a fill of zeros, and 2 x fill pseudo-random bits are then compared.")
        lines.append("")
        lines.append(f"{'chain':>5} {'traced':>7} {'invert':>6} {'flushed':>7} {'invert':>6} "
                  f"{'mismatches':>10}  {'result':<6}  path")
        for chain, (length, invert, path, error) in enumerate(chains):
            detail, verdict = results[chain]
            fields = dict(re.findall(r"(\w+) (-?\d+)", detail))
            if error is not None:
                verdict = "FAIL"
            lines.append(f"{chain:>5} {length:>7} {invert:>6} {fields['length']:>7} {fields['invert']:>6} "
                      f"{fields['mismatches']:>10}  {verdict:<6}  {path}")
            if error is not None:
                lines.append(f"      trace: {error}")
            if verdict != "PASS":
                failed = True
                lines.append(f"      flush: {flush_fault(fields, length, invert)}")
    except (ScanError, OSError, subprocess.TimeoutExpired) as error:
        lines.append(f"FAIL: {error}")
        failed = True
    except Exception as error:
        lines.append(f"FAIL: the check stopped on {type(error).__name__}: {error}")
        failed = True

    lines.append("")
    lines.append(f"SCAN FLUSH {'FAIL' if failed else 'PASS'} {arguments.level}")
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
