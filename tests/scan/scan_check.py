#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
CELL_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
MACRO_MODELS = [
    "tb/macros/fakeram7_128x64.sv",
    "tb/macros/fakeram7_256x34.sv",
    "tb/macros/fakeregfile_128x64.sv",
]
PATTERN_MARGIN = 64

TOKEN = re.compile(
    r"(?P<space>\s+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>[(){}\[\]:;,.=])"
    r"|(?P<other>.)",
    re.S,
)


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def model_name(cell):
    # the kit's Verilog models exist in RVT only and are the same function in every Vt
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", cell)


def cell_directory():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    directions = {}
    paths = [platform / name for name in CELL_MODELS]
    for path in paths:
        if not path.is_file():
            fail(f"no cell model at {path}")
        module = None
        for line in path.read_text().splitlines():
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
                directions[module] = {}
                continue
            found = re.match(r"\s*(input|output|inout)\s+([^;]*);", line)
            if module and found:
                for pin in found.group(2).split(","):
                    directions[module][pin.strip()] = found.group(1)
            if line.strip().startswith("endmodule"):
                module = None
    for name in MACRO_MODELS:
        text = (ROOT / name).read_text()
        module = re.search(r"module\s+(\w+)", text).group(1)
        directions[module] = {
            pin: direction
            for direction, pin in re.findall(r"(input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", text)
        }
    return paths, directions


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = path.read_text()
        self.lines = self.text.splitlines()
        self.ports = {}
        self.buses = {}
        self.aliases = {}
        self.instances = []
        self.tokens = []
        self.position = 0
        self.tokenize()
        self.parse()

    def tokenize(self):
        line = 1
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            value = match.group()
            if kind == "other":
                self.unparsed(line)
            if kind not in ("space", "comment"):
                self.tokens.append((kind, value, line))
            line += value.count("\n")
        self.tokens.append(("end", "", line))

    def unparsed(self, line):
        text = self.lines[line - 1].strip() if line <= len(self.lines) else "end of file"
        fail(f"unparsed line {line} of {self.path.name}: {text[:120]}")

    def peek(self):
        return self.tokens[self.position]

    def take(self, value=None, kind=None):
        token = self.tokens[self.position]
        if (value is not None and token[1] != value) or (kind is not None and token[0] not in kind):
            self.unparsed(token[2])
        self.position += 1
        return token

    def number(self):
        return int(self.take(kind=("number",))[1])

    def parse(self):
        self.take("module")
        self.top = self.take(kind=("name", "escaped"))[1]
        self.take("(")
        while self.peek()[1] != ")":
            self.take(kind=("name", "escaped"))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout", "wire"):
                self.declaration()
            elif value == "assign":
                self.assignment()
            elif kind in ("name", "escaped"):
                self.instance()
            else:
                self.unparsed(line)
        if self.peek()[0] != "end":
            self.unparsed(self.peek()[2])

    def declaration(self):
        kind = self.take()[1]
        bits = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            bits = (msb, lsb)
        while True:
            name = self.take(kind=("name", "escaped"))[1]
            if bits:
                self.buses[name] = bits
            if kind != "wire":
                self.ports[name] = kind
            if self.take(kind=("symbol",))[1] == ";":
                break

    def bits_of(self, name):
        if name not in self.buses:
            return [name]
        msb, lsb = self.buses[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            bits = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return [f"constant {value}"]
        name = self.take(kind=("name", "escaped"))[1]
        if self.peek()[1] == "[":
            self.take("[")
            index = self.number()
            self.take("]")
            return [f"{name}[{index}]"]
        return self.bits_of(name)

    def assignment(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            self.unparsed(self.tokens[self.position - 1][2])
        for target, source in zip(left, right):
            self.aliases[target] = source

    def instance(self):
        _, cell, line = self.take()
        name = self.take(kind=("name", "escaped"))[1]
        pins = {}
        self.take("(")
        while self.peek()[1] == ".":
            self.take(".")
            pin = self.take(kind=("name",))[1]
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append((cell, name, pins, line))


def root_of(netlist, net):
    seen = set()
    while net in netlist.aliases and net not in seen:
        seen.add(net)
        net = netlist.aliases[net]
    return net


def trace(netlist, directions, chain_count):
    loads = defaultdict(list)
    output_ports = defaultdict(list)
    scan_flops = set()
    for index, (cell, name, pins, line) in enumerate(netlist.instances):
        model = model_name(cell)
        if model not in directions:
            fail(f"no model for cell {cell} of {name} (line {line})")
        if "SI" in directions[model]:
            scan_flops.add(index)
        for pin, bits in pins.items():
            if directions[model].get(pin) == "input":
                for bit in bits:
                    loads[root_of(netlist, bit)].append((index, pin))
    for port, direction in netlist.ports.items():
        if direction == "output":
            for bit in netlist.bits_of(port):
                output_ports[root_of(netlist, bit)].append(bit)

    def next_stop(net):
        # the next SI or scan_out reached through buffers and inverters, with the inversions on the way
        stops = []
        todo = [(root_of(netlist, net), 0)]
        seen = set()
        while todo:
            net, inversions = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            stops += [("port", port, inversions) for port in output_ports[net] if port.startswith("scan_out[")]
            for index, pin in loads[net]:
                cell, name, pins, line = netlist.instances[index]
                model = model_name(cell)
                if index in scan_flops and pin == "SI":
                    stops.append(("flop", index, inversions))
                elif re.match(r"(BUF|HB|INV)", model) and pin == "A":
                    todo.append((root_of(netlist, pins["Y"][0]), inversions + model.startswith("INV")))
        return stops

    chains = []
    chained = set()
    for chain in range(chain_count):
        port = f"scan_in[{chain}]"
        if port not in netlist.bits_of("scan_in"):
            fail(f"the netlist has no port {port}")
        flops = []
        inversions = 0
        stops = next_stop(port)
        while True:
            if len(stops) != 1:
                where = netlist.instances[flops[-1]][1] if flops else port
                reached = ", ".join(
                    netlist.instances[stop[1]][1] if stop[0] == "flop" else stop[1] for stop in stops
                )
                fail(
                    f"chain {chain} after {len(flops)} flops ({where}) reaches "
                    + (f"{len(stops)} scan inputs ({reached})" if stops else "no scan input and no scan_out")
                )
            kind, stop, count = stops[0]
            inversions += count
            if kind == "port":
                break
            if stop in chained:
                fail(f"chain {chain} reaches {netlist.instances[stop][1]}, which is already on a chain")
            chained.add(stop)
            flops.append(stop)
            inversions += 1
            output = netlist.instances[stop][2].get("QN")
            if not output:
                fail(f"chain {chain} flop {netlist.instances[stop][1]} has no QN net")
            stops = next_stop(output[0])
        if stop != f"scan_out[{chain}]":
            fail(f"chain {chain} from {port} ends at {stop}")
        if not flops:
            fail(f"chain {chain} holds no flop")
        chains.append({
            "length": len(flops),
            "inverting": inversions % 2,
            "flops": [netlist.instances[index] for index in flops],
        })
    if len(chained) != len(scan_flops):
        missing = sorted(netlist.instances[index][1] for index in scan_flops - chained)
        fail(f"{len(missing)} of {len(scan_flops)} scan flops are on no chain, such as {missing[0]}")
    return chains, len(scan_flops)


def macro_clock_pins(netlist, directions):
    macros = {Path(name).stem for name in MACRO_MODELS}
    pins = []
    for cell, name, connections, line in netlist.instances:
        if cell in macros:
            for pin in sorted(directions[cell]):
                if pin.endswith("clk"):
                    pins.append(f"dut.{name} .{pin}" if name.startswith("\\") else f"dut.{name}.{pin}")
    return pins


def write_simulation_files(netlist, chains, clock_pins, work):
    # scan flops go through a wrapper that delays QN, see scan_flops.sv
    def cell(match):
        model = model_name(match.group(1))
        if model.startswith("SDFH"):
            model = model.replace("_ASAP7_75t_R", "_delayed")
        return f" {model} "

    text = re.sub(r"^ (\w+_ASAP7_75t_(?:L|SL|R)) ", cell, netlist.text, flags=re.M)
    simulation_netlist = work / "scan_netlist.v"
    simulation_netlist.write_text("`timescale 1ns/1ps\n" + text)

    lengths = ", ".join(f"16'd{chain['length']}" for chain in reversed(chains))
    inverting = "".join(str(chain["inverting"]) for chain in reversed(chains))
    include = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LONGEST = {max(chain['length'] for chain in chains)};",
        f"localparam int MARGIN = {PATTERN_MARGIN};",
        f"localparam logic [CHAINS*16-1:0] LENGTHS = {{{lengths}}};",
        f"localparam logic [CHAINS-1:0] INVERTING = {len(chains)}'b{inverting};",
        f"localparam int MACRO_CLOCK_PINS = {len(clock_pins)};",
        "wire [MACRO_CLOCK_PINS-1:0] macro_clocks = {",
        ",\n".join(f"  {pin} " for pin in clock_pins),
        "};",
    ]
    (work / "scan_chains.svh").write_text("\n".join(include) + "\n")
    return simulation_netlist


def simulate(simulation_netlist, cell_paths, chains, clock_pin_count, work, timeout):
    image = work / "scan_shift.vvp"
    compile_command = [
        "iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb", "-I", str(work),
        str(ROOT / "tests/sim/sram_fault_none.sv"),
        *[str(ROOT / name) for name in MACRO_MODELS],
        *[str(path) for path in cell_paths],
        str(HERE / "scan_flops.sv"),
        str(simulation_netlist),
        str(HERE / "scan_shift_tb.sv"),
    ]
    start = time.time()
    try:
        result = subprocess.run(compile_command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"iverilog ran past {timeout} s")
    (work / "iverilog.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"iverilog failed, see {work / 'iverilog.log'}: {(result.stdout + result.stderr).strip()[-300:]}")
    print(f"scan: compiled in {time.time() - start:.0f} s")

    start = time.time()
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {timeout} s")
    output = result.stdout + result.stderr
    (work / "scan_shift.log").write_text(output)
    print(f"scan: simulated in {time.time() - start:.0f} s")

    reported = {}
    verdict = None
    macro_pins = None
    for line in output.splitlines():
        found = re.match(r"scan_shift: chain (\d+) length (\d+) inverting (\d): "
                         r"(\d+) bits compared, (\d+) mismatched, (\d+) unknown$", line)
        if found:
            chain, length, inverting, compared, mismatched, unknown = map(int, found.groups())
            reported[chain] = (length, inverting, compared, mismatched, unknown)
            print(line)
        elif re.match(r"scan_shift: macro clock pins (\d+), (\d+) changes with scan_en high, (\d+) unknown at the end$",
                      line):
            macro_pins, macro_changes, macro_unknown = map(int, re.findall(r"\d+", line))
            print(line)
        elif re.match(r"scan_shift: (first mismatch|time-out)", line):
            print(line)
        elif re.match(r"scan_shift: (PASS|FAIL)$", line):
            verdict = line.split()[-1]
        elif re.search(r"\$finish called", line) or not line.strip():
            continue
        else:
            fail(f"unparsed simulation output: {line[:160]}")
    problems = []
    for chain, expected in enumerate(chains):
        if chain not in reported:
            problems.append(f"the simulation reported nothing for chain {chain}")
            continue
        length, inverting, compared, mismatched, unknown = reported[chain]
        if (length, inverting) != (expected["length"], expected["inverting"]):
            problems.append(f"chain {chain} simulated at length {length}, traced at {expected['length']}")
        if compared < PATTERN_MARGIN:
            problems.append(f"chain {chain} compared only {compared} bits")
        if unknown:
            problems.append(f"chain {chain} gave {unknown} unknown bits on scan_out[{chain}] after the flush")
        if mismatched:
            problems.append(f"chain {chain} gave {mismatched} wrong bits on scan_out[{chain}] after {length} cycles")
    if macro_pins is None:
        problems.append("the simulation reported no macro clock pins")
    elif macro_pins != clock_pin_count or macro_changes or macro_unknown:
        problems.append(f"{macro_changes} changes on {macro_pins} macro clock pins with scan_en high, "
                        f"{macro_unknown} unknown")
    for problem in problems:
        print(f"scan: FAIL {problem}")
    if problems:
        fail(f"{len(problems)} faults in the shift simulation")
    if verdict != "PASS" or result.returncode != 0:
        fail(f"the simulation ended without a pass (exit code {result.returncode})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="database (.odb) or netlist (.v)")
    parser.add_argument("--work", default="build/own_checks/scan")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each tool")
    arguments = parser.parse_args()

    source = Path(arguments.source)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        if not source.is_file():
            fail(f"no database or netlist at {source}")
        if source.suffix == ".odb":
            netlist_path = work / "scan_inserted.v"
            netlist_path.unlink(missing_ok=True)
            environment = dict(os.environ, SCAN_DATABASE=str(source), SCAN_NETLIST=str(netlist_path))
            try:
                result = subprocess.run(
                    ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(HERE / "write_netlist.tcl")],
                    env=environment, capture_output=True, text=True, timeout=arguments.timeout)
            except subprocess.TimeoutExpired:
                fail(f"openroad ran past {arguments.timeout} s")
            if result.returncode != 0 or not netlist_path.is_file():
                fail(f"openroad wrote no netlist from {source}: {(result.stdout + result.stderr).strip()[-300:]}")
            print(f"scan: netlist {netlist_path} written from {source}")
        else:
            netlist_path = source

        cell_paths, directions = cell_directory()
        netlist = Netlist(netlist_path)
        chains, flop_count = trace(netlist, directions, arguments.chains)
        for chain, entry in enumerate(chains):
            print(f"scan: chain {chain} has {entry['length']} flops, "
                  f"{'inverting' if entry['inverting'] else 'not inverting'}, "
                  f"from {entry['flops'][0][1]} to {entry['flops'][-1][1]}")
        lengths = [chain["length"] for chain in chains]
        spread = (max(lengths) - min(lengths)) / max(lengths)
        if spread > 0.05:
            fail(f"chain lengths {min(lengths)} to {max(lengths)} differ by {100 * spread:.1f}%")
        print(f"scan: pass trace: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops "
              f"({100 * spread:.1f}% apart), {flop_count} scan flops")

        clock_pins = macro_clock_pins(netlist, directions)
        if not clock_pins:
            fail("no macro clock pin found in the netlist")
        simulation_netlist = write_simulation_files(netlist, chains, clock_pins, work)
        simulate(simulation_netlist, cell_paths, chains, len(clock_pins), work, arguments.timeout)
        print(f"scan: pass shift: every chain flushed at its traced length, "
              f"no edge on {len(clock_pins)} macro clock pins with scan_en high")
    except CheckError as error:
        print(f"scan: FAIL {error}")
        sys.exit(1)
    print("scan: PASS")


if __name__ == "__main__":
    main()
