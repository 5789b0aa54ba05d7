#!/usr/bin/env python3
"""Scan shift simulation of every chain of the gate netlist, against its own connectivity and the chain report."""

import argparse
import os
import random
import re
import signal
import subprocess
import sys
import time

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S))")
REPORT_LINE = re.compile(r"^chain\s+(\d+)\s+(\w+)\s+(\d+) flops, (\S+) to (\S+)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(?:L|R|SL)$")
BUFFER = re.compile(r"^(?:BUF|HB)\w*_ASAP7_75t_(?:L|R|SL)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(?:L|R|SL)$")
# the gate at each chain's end that holds scan_out low while test_mode is 0
OUTPUT_GATE = re.compile(r"^AND2x\d+_ASAP7_75t_(?:L|R|SL)$")
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK", "rd_out", "rdata_out"}
CHAINS = 16


class CheckError(Exception):
    pass


def select(name, bit):
    return f"{name} [{bit}]" if name.startswith("\\") else f"{name}[{bit}]"


def simulation_copy(source, target):
    """Copy of a netlist in which no instance has the name of a net, which Icarus and Verilator refuse."""
    with open(source) as stream:
        text = stream.read()
    nets = set(re.findall(r"^\s*(?:wire|input|output)\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;", text, re.M))
    header = re.compile(r"^(\s*[A-Za-z]\w*\s+)(\S+)(\s*\()", re.M)
    renamed = []

    def rename(match):
        if match.group(2) not in nets:
            return match.group(0)
        renamed.append(match.group(2))
        return match.group(1) + match.group(2) + "_cell" + match.group(3)

    with open(target, "w") as stream:
        stream.write(header.sub(rename, text))
    return len(renamed)


def require_icarus_13():
    """Icarus 12 does not finish these testbenches, so an older iverilog on the path is an error."""
    try:
        version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.split("\n")[0]
    except OSError as error:
        raise CheckError(f"cannot run iverilog: {error}")
    match = re.search(r"version (\d+)", version)
    if not match or int(match.group(1)) < 13:
        raise CheckError(f"Icarus Verilog 13 or later needed, found {version.strip()!r}")


def written(bit):
    if bit.startswith("constant "):
        return "1'b" + bit.split()[1]
    if bit.startswith("\\") and " [" not in bit:
        return bit + " "
    return bit


class Netlist:
    """The flat top module of a gate netlist: ports, instances and the loads of every net bit."""

    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        self.loads = {}
        self.alias = {}
        self.vectors = {}
        self.nets = set()
        self.header = []
        with open(path) as stream:
            text = stream.read()
        self.parse(text)

    def root(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def follows_port(self, net, port):
        """True where a net is an input port's own net, or is driven from it through buffers alone."""
        if not hasattr(self, "drivers"):
            self.drivers = {}
            for name, (cell, pins) in self.instances.items():
                for pin, bits in pins.items():
                    if pin in OUTPUT_PINS:
                        for bit in bits:
                            self.drivers[self.root(bit)] = name
        net = self.root(net)
        while net in self.drivers and BUFFER.match(self.instances[self.drivers[net]][0]):
            net = self.root(self.instances[self.drivers[net]][1]["A"][0])
        return net == self.root(port)

    def statements(self, text):
        tokens = []
        line = 1
        position = 0
        text = re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                if text[position:].strip():
                    raise CheckError(f"netlist line {line}: cannot read {text[position:position + 40]!r}")
                break
            line += text.count("\n", position, match.end())
            position = match.end()
            escaped, name, number, symbol = match.groups()
            token = escaped or name or number or symbol
            if token == ";":
                yield tokens, line
                tokens = []
            elif name in ("module", "endmodule") and not tokens:
                if name == "endmodule":
                    yield ["endmodule"], line
                else:
                    tokens = ["module"]
            else:
                tokens.append(token)
        if tokens:
            raise CheckError(f"netlist line {line}: statement without an end")

    def bits(self, tokens, index):
        """Net bits of one connection expression, most significant first, and the index after it."""
        token = tokens[index]
        if token == "{":
            result = []
            index += 1
            while tokens[index] != "}":
                part, index = self.bits(tokens, index)
                result += part
                if tokens[index] == ",":
                    index += 1
            return result, index + 1
        if re.match(r"\d+'[bB]", token):
            width, value = token.split("'")
            return [f"constant {digit}" for digit in value[1:].replace("_", "")], index + 1
        name = token
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            bit = tokens[index + 2]
            if tokens[index + 3] == ":":
                high, low = int(bit), int(tokens[index + 4])
                step = -1 if high >= low else 1
                return [select(name, i) for i in range(high, low + step, step)], index + 6
            return [select(name, bit)], index + 4
        if name in self.vectors:
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return [select(name, i) for i in range(high, low + step, step)], index + 1
        return [name], index + 1

    def parse(self, text):
        modules = 0
        for tokens, line in self.statements(text):
            head = tokens[0] if tokens else ""
            if head == "module":
                modules += 1
                if modules > 1:
                    raise CheckError(f"netlist line {line}: more than one module, a flat netlist is expected")
                self.top = tokens[1]
                self.header.append(tokens)
            elif head == "endmodule":
                continue
            elif head in ("input", "output", "inout", "wire"):
                self.header.append(tokens)
                index = 1
                vector = None
                if tokens[1] == "[":
                    vector = (int(tokens[2]), int(tokens[4]))
                    index = 6
                for name in tokens[index:]:
                    if name == ",":
                        continue
                    if not re.match(r"^(\\\S+|[A-Za-z_][\w$]*)$", name):
                        raise CheckError(f"netlist line {line}: cannot read declaration {' '.join(tokens)!r}")
                    if vector:
                        self.vectors[name] = vector
                    self.nets.add(name)
                    if head != "wire":
                        self.ports[name] = (head, vector)
            elif head == "assign":
                self.header.append(tokens)
                equals = tokens.index("=")
                left, _ = self.bits(tokens, 1)
                right, _ = self.bits(tokens, equals + 1)
                if len(left) != len(right):
                    raise CheckError(f"netlist line {line}: assign of unequal widths")
                for target, source in zip(left, right):
                    self.alias[self.root(target)] = self.root(source)
            elif len(tokens) >= 3 and tokens[2] == "(":
                cell, name = tokens[0], tokens[1]
                pins = {}
                index = 3
                while tokens[index] != ")":
                    if tokens[index] == ",":
                        index += 1
                        continue
                    if tokens[index] != "." or tokens[index + 2] != "(":
                        raise CheckError(f"netlist line {line}: cannot read the connections of {name}")
                    pin = tokens[index + 1]
                    index += 3
                    if tokens[index] == ")":
                        pins[pin] = []
                    else:
                        pins[pin], index = self.bits(tokens, index)
                    if tokens[index] != ")":
                        raise CheckError(f"netlist line {line}: cannot read pin {pin} of {name}")
                    index += 1
                self.instances[name] = (cell, pins)
            else:
                raise CheckError(f"netlist line {line}: cannot read {' '.join(tokens[:6])!r}")
        if modules != 1:
            raise CheckError("no module in the netlist")

    def connect(self):
        for name, (cell, pins) in self.instances.items():
            for pin, bits in pins.items():
                for bit in bits:
                    if pin not in OUTPUT_PINS:
                        self.loads.setdefault(self.root(bit), []).append((name, pin))

    def shift_cone(self):
        """Cells that can change a shift: the fan-in of every SI, SE and CLK pin and of scan_out.

        D of a scan flop, and ENA of a clock gate, are left out only where SE follows scan_en (or test_mode for a
        gate) through buffers alone, since the cell then ignores them while both pins are held high.
        """
        drivers = {}
        for name, (cell, pins) in self.instances.items():
            for pin, bits in pins.items():
                if pin in OUTPUT_PINS:
                    for bit in bits:
                        drivers[self.root(bit)] = name
        sources = {self.root(select(name, bit) if vector else name)
                   for name, (direction, vector) in self.ports.items() if direction == "input"
                   for bit in (range(min(vector), max(vector) + 1) if vector else [None])}

        def follows(net, roots):
            while net in drivers and BUFFER.match(self.instances[drivers[net]][0]):
                net = self.root(self.instances[drivers[net]][1]["A"][0])
            return net in roots

        scan_enable = {self.root("scan_en")}
        test_mode = {self.root("test_mode")}
        problems = []
        tied = {}
        pending = [self.port_bit("scan_out", bit) for bit in range(CHAINS)]
        kept = set()
        for name, (cell, pins) in self.instances.items():
            if SCAN_FLOP.match(cell):
                if follows(self.root(pins["SE"][0]), scan_enable):
                    tied[name] = "D"
                else:
                    problems.append(f"SE of {name} does not follow scan_en through buffers")
            elif cell.startswith("ICG"):
                if follows(self.root(pins["SE"][0]), scan_enable | test_mode):
                    tied[name] = "ENA"
            else:
                continue
            kept.add(name)
            pending += [self.root(bit) for pin, bits in pins.items() if pin not in OUTPUT_PINS and pin != tied.get(name)
                        for bit in bits]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in drivers:
                name = drivers[net]
                if name not in kept:
                    kept.add(name)
                    pending += [self.root(bit) for pin, bits in self.instances[name][1].items() if pin not in OUTPUT_PINS
                                for bit in bits]
            elif net not in sources and not net.startswith("constant "):
                problems.append(f"net {net} in the shift cone has no driver")
        return kept, tied, problems

    def write_cone(self, path, kept, tied):
        """The kept cells as a netlist, with left-out pins tied low and no instance named as a net (Verilator refuses)."""
        clashes = self.nets & kept
        with open(path, "w") as stream:
            for tokens in self.header:
                stream.write(" ".join(tokens) + " ;\n")
            for name in sorted(kept):
                cell, pins = self.instances[name]
                connections = []
                for pin, bits in pins.items():
                    if pin == tied.get(name):
                        connections.append(f".{pin}(1'b0)")
                    elif len(bits) == 1:
                        connections.append(f".{pin}({written(bits[0])})")
                    else:
                        connections.append(f".{pin}({{{', '.join(written(bit) for bit in bits)}}})")
                label = name + "_cell" if name in clashes else name
                stream.write(f"  {cell} {written(label)} ({', '.join(connections)});\n")
            stream.write("endmodule\n")

    def port_bit(self, name, bit):
        return self.root(f"{name}[{bit}]")


def trace_chain(netlist, index, port_nets):
    """Scan flops from scan_in[index] to the scan_out bit that the chain reaches, through buffers, inverters and
    the output gate that test_mode opens."""
    net = netlist.port_bit("scan_in", index)
    flops = []
    inverters = 0
    seen = set()
    while True:
        ends = []
        pending = [(net, 0)]
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                raise CheckError(f"chain {index}: loop at net {current}")
            seen.add(current)
            if current in port_nets:
                ends.append(("port", port_nets[current], inversions))
            for instance, pin in netlist.loads.get(current, []):
                cell, pins = netlist.instances[instance]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    ends.append(("flop", instance, inversions))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    step = 1 if INVERTER.match(cell) else 0
                    pending.append((netlist.root(pins["Y"][0]), inversions + step))
                elif OUTPUT_GATE.match(cell) and pin in ("A", "B") and \
                        netlist.follows_port(pins["B" if pin == "A" else "A"][0], "test_mode"):
                    # the output gate passes the chain while test_mode is 1, as in shift mode
                    pending.append((netlist.root(pins["Y"][0]), inversions))
        if len(ends) != 1:
            where = flops[-1] if flops else f"scan_in[{index}]"
            found = ", ".join(f"{kind} {name}" for kind, name, _ in ends) or "nothing"
            raise CheckError(f"chain {index}: after {where} the scan path reaches {found}")
        kind, name, inversions = ends[0]
        inverters += inversions
        if kind == "port":
            return flops, inverters, name
        flops.append(name)
        cell, pins = netlist.instances[name]
        if not pins.get("QN"):
            raise CheckError(f"chain {index}: {name} has no QN connection")
        net = netlist.root(pins["QN"][0])


def read_report(path):
    chains = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip():
                continue
            match = REPORT_LINE.match(line.strip())
            if not match:
                raise CheckError(f"{path} line {number}: cannot read {line.strip()!r}")
            index = int(match.group(1))
            chains[index] = {
                "domain": match.group(2),
                "length": int(match.group(3)),
                "first": match.group(4).replace("\\", ""),
                "last": match.group(5).replace("\\", ""),
            }
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


def run(command, log, timeout):
    started = time.time()
    with open(log, "w") as stream:
        try:
            process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            raise CheckError(f"cannot run {command[0]}: {error}")
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # the compiler jobs that Verilator starts are in the same session and go with it
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{command[0]} timed out after {timeout} s (log {log})")
    if returncode != 0:
        raise CheckError(f"{command[0]} exited with {returncode} (log {log})")
    return time.time() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="chain report of the stitching stage")
    parser.add_argument("--work", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="macro models")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=240)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    failures = []
    started = time.time()

    try:
        for path in [arguments.netlist, arguments.report] + arguments.models:
            if not os.path.isfile(path):
                raise CheckError(f"{path} not found")

        # chains in the netlist
        netlist = Netlist(arguments.netlist)
        netlist.connect()
        report = read_report(arguments.report)
        port_nets = {netlist.port_bit("scan_out", bit): bit for bit in range(CHAINS)}
        scan_flops = sum(1 for cell, _ in netlist.instances.values() if SCAN_FLOP.match(cell))
        expected = {}
        on_chains = 0
        for index in range(CHAINS):
            try:
                flops, inverters, end = trace_chain(netlist, index, port_nets)
            except CheckError as error:
                failures.append(str(error))
                continue
            on_chains += len(flops)
            parity = (len(flops) + inverters) % 2
            expected[index] = (len(flops), parity)
            listed = report[index]
            if end != index:
                failures.append(f"chain {index}: scan_in[{index}] reaches scan_out[{end}]")
            if len(flops) != listed["length"]:
                failures.append(f"chain {index}: {len(flops)} flops in the netlist, {listed['length']} in the report")
            if flops and (flops[0].lstrip("\\") != listed["first"] or flops[-1].lstrip("\\") != listed["last"]):
                failures.append(f"chain {index}: ends {flops[0]} and {flops[-1]} differ from the report")
        if on_chains != scan_flops and len(expected) == CHAINS:
            failures.append(f"{scan_flops} scan flops in the netlist, {on_chains} on the chains")

        # pattern, at least twice the longest chain so that every loaded bit is shifted out
        longest = max(chain["length"] for chain in report.values())
        cycles = 2 * longest + 32
        generator = random.Random(arguments.seed)
        pattern = [generator.getrandbits(CHAINS) for _ in range(cycles)]
        pattern_file = os.path.join(arguments.work, "pattern.hex")
        with open(pattern_file, "w") as stream:
            stream.write("".join(f"{word:04x}\n" for word in pattern))

        # simulation
        kept, tied, problems = netlist.shift_cone()
        failures += problems[:10]
        simulated = os.path.join(arguments.work, "shift_cone.v")
        netlist.write_cone(simulated, kept, tied)
        print(f"shift cone: {len(kept)} of {len(netlist.instances)} cells, D of {sum(pin == 'D' for pin in tied.values())} "
              f"scan flops and ENA of {sum(pin == 'ENA' for pin in tied.values())} clock gates tied low")
        cells = os.path.join(arguments.work, "cells.sv")
        run([sys.executable, os.path.join(os.path.dirname(__file__), "liberty_models.py"), simulated,
             "--output", cells], os.path.join(arguments.work, "cells.log"), arguments.timeout)
        build = os.path.join(arguments.work, "obj")
        # the optimizers take most of the build time on a netlist this size, and the run takes seconds without them
        build_time = run(["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--top-module", "scan_shift_tb",
                          "-fno-dfg", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                          "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--Mdir", build,
                          "-o", "scan_shift_tb", "-Itb/checks", cells, *arguments.models, simulated,
                          "tb/checks/scan_shift_tb.sv"],
                         os.path.join(arguments.work, "build.log"), arguments.timeout)
        log = os.path.join(arguments.work, "simulation.log")
        run_time = run([os.path.join(build, "scan_shift_tb"), f"+pattern={pattern_file}", f"+cycles={cycles}"], log,
                       arguments.timeout)

        # scan_out against scan_in
        observed = {}
        done = False
        with open(log) as stream:
            for line in stream:
                fields = line.split()
                if fields[:1] == ["out"] and len(fields) == 3:
                    observed[int(fields[1])] = fields[2]
                elif fields[:3] == ["SCAN", "SHIFT", "DONE"]:
                    done = True
                elif fields[:3] == ["SCAN", "SHIFT", "ERROR"]:
                    raise CheckError(line.strip())
        if not done or sorted(observed) != list(range(1, cycles + 1)):
            raise CheckError(f"simulation ended early (log {log})")
        for index in range(CHAINS):
            listed = report[index]
            length = listed["length"]
            parity = expected.get(index, (length, length % 2))[1]
            wrong = 0
            unknown = 0
            for cycle in range(length, cycles + 1):
                word = observed[cycle]
                if not re.fullmatch(r"[0-9a-f]{4}", word):
                    bit = word[3 - index // 4] if len(word) == 4 else "x"
                    if bit not in "0123456789abcdef":
                        unknown += 1
                        continue
                    value = (int(bit, 16) >> (index % 4)) & 1
                else:
                    value = (int(word, 16) >> index) & 1
                sent = (pattern[cycle - length] >> index) & 1
                if value != sent ^ parity:
                    wrong += 1
            checked = cycles + 1 - length
            if wrong or unknown:
                failures.append(f"chain {index}: {wrong} of {checked} bits wrong and {unknown} unknown at scan_out[{index}] "
                                f"for {length} flops, {'inverting' if parity else 'not inverting'}")
            else:
                print(f"chain {index:2d} {listed['domain']:5s} {length:5d} flops, "
                      f"{'inverting' if parity else 'not inverting':13s} {checked} bits out, all right")
        print(f"build {build_time:.0f} s, simulation {run_time:.0f} s, {cycles} scan cycles")
    except CheckError as error:
        failures.append(str(error))

    for failure in failures:
        print(f"FAIL  {failure}")
    elapsed = time.time() - started
    if failures:
        print(f"SCAN SHIFT FAIL ({arguments.netlist}, {elapsed:.0f} s)")
        return 1
    print(f"SCAN SHIFT PASS ({arguments.netlist}, {CHAINS} chains, {elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
