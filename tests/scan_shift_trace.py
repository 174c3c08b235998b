#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 9
CHAIN_CLOCKS = ["pix_clk"] * 8 + ["ring_clk"]
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")
ANY_FLOP = re.compile(r"sg13g2_\w*df\w*$")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
CLOCK_GATE = "sg13g2_slgcp_1"
TIES = ("sg13g2_tielo", "sg13g2_tiehi")
SCAN_OUT_GATE = re.compile(r"sg13g2_and2_\d+$")
SYNCHRONIZER_FIRST_STAGE = re.compile(r"(^|\.)stage1(\\?\[|\$|$)")

TOKEN = re.compile(r"""
    \s+
  | //[^\n]*
  | /\*.*?\*/
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*(\s*\[\s*\d+\s*\])?)
  | (?P<number>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<symbol>[(){}.,;:\[\]=])
""", re.VERBOSE | re.DOTALL)


class ParseError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f"line {line}: unexpected text {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind:
            value = match.group(kind)
            if kind == "name":
                value = re.sub(r"\s+", "", value)
            tokens.append((kind, value, line))
        line += match.group().count("\n")
    return tokens


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        if self.index >= len(self.tokens):
            return (None, None, None)
        return self.tokens[self.index]

    def take(self, expected=None):
        kind, value, line = self.peek()
        if kind is None:
            raise ParseError("unexpected end of file")
        if expected is not None and value != expected:
            raise ParseError(f"line {line}: expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def identifier(self):
        kind, value, line = self.peek()
        if kind not in ("name", "escaped"):
            raise ParseError(f"line {line}: expected a name, found {value!r}")
        self.index += 1
        return net_name(value)


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def skip_range(reader):
    if reader.peek()[1] == "[":
        while reader.take() != "]":
            pass


# nets of one pin connection, none for an open pin
def read_expression(reader):
    kind, value, _ = reader.peek()
    if value == ")":
        return []
    if value == "{":
        reader.take("{")
        nets = read_expression(reader)
        while reader.peek()[1] == ",":
            reader.take(",")
            nets += read_expression(reader)
        reader.take("}")
        return nets
    if kind == "number":
        reader.take()
        return ["<constant " + value + ">"]
    return [reader.identifier()]


# pin directions of the cell and macro models
def read_models(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for module in re.finditer(r"^\s*module\s+(\S+?)\s*\((.*?)^\s*endmodule", text, re.M | re.S):
            ports = {}
            for declaration in re.finditer(r"^\s*(input|output|inout)\b(?:\s+(?:wire|reg|logic))?\s*(\[[^\]]*\])?\s*([^;]+);",
                                           module.group(2), re.M):
                for port in declaration.group(3).split(","):
                    ports[port.strip()] = declaration.group(1)
            directions[module.group(1)] = ports
    return directions


class Netlist:
    def __init__(self, path, directions):
        with open(path) as handle:
            reader = Reader(tokenize(handle.read()))
        self.ports = {}
        self.cells = {}
        self.loads = {}
        self.driver = {}
        self.aliases = {}
        reader.take("module")
        self.name = reader.identifier()
        reader.take("(")
        while reader.take() != ")":
            pass
        reader.take(";")
        while True:
            kind, value, line = reader.peek()
            if value == "endmodule":
                reader.take()
                break
            if value in ("input", "output", "inout"):
                direction = reader.take()
                width = self.read_width(reader)
                names = [reader.identifier()]
                while reader.peek()[1] == ",":
                    reader.take(",")
                    names.append(reader.identifier())
                reader.take(";")
                for name in names:
                    self.ports[name] = direction
                    bits = [f"{name}[{bit}]" for bit in width] if width else [name]
                    for bit in bits:
                        if direction == "input":
                            self.driver[bit] = ("port", name)
                        else:
                            self.loads.setdefault(bit, []).append(("port", name))
            elif value == "wire":
                reader.take()
                skip_range(reader)
                reader.identifier()
                while reader.peek()[1] == ",":
                    reader.take(",")
                    reader.identifier()
                reader.take(";")
            elif value == "assign":
                raise ParseError(f"line {line}: assign statements are not expected in this netlist")
            elif kind in ("name", "escaped"):
                self.read_instance(reader, directions)
            else:
                raise ParseError(f"line {line}: unexpected {value!r}")
        if reader.peek()[0] is not None:
            raise ParseError(f"line {reader.peek()[2]}: text after endmodule")

    @staticmethod
    def read_width(reader):
        if reader.peek()[1] != "[":
            return None
        reader.take("[")
        high = int(reader.take())
        reader.take(":")
        low = int(reader.take())
        reader.take("]")
        return list(range(min(high, low), max(high, low) + 1))

    def read_instance(self, reader, directions):
        line = reader.peek()[2]
        cell = reader.identifier()
        name = reader.identifier()
        if cell not in directions:
            raise ParseError(f"line {line}: no model for cell {cell} ({name})")
        if name in self.cells:
            raise ParseError(f"line {line}: instance {name} appears twice")
        pins = {}
        reader.take("(")
        while reader.peek()[1] != ")":
            reader.take(".")
            pin = reader.identifier()
            reader.take("(")
            nets = read_expression(reader)
            reader.take(")")
            if pin not in directions[cell]:
                raise ParseError(f"line {line}: {cell} has no pin {pin}")
            pins[pin] = nets
            if len(nets) == 1:
                net = nets[0]
                if directions[cell][pin] == "output":
                    if net in self.driver:
                        raise ParseError(f"line {line}: net {net} has a second driver")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if reader.peek()[1] == ",":
                reader.take(",")
        reader.take(")")
        reader.take(";")
        self.cells[name] = (cell, {pin: nets[0] if len(nets) == 1 else nets for pin, nets in pins.items()})

    def cell(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        net = self.cells[name][1].get(pin)
        return net if isinstance(net, str) else None

    # input port behind a net, through buffers and optionally clock gates
    def source(self, net, through_gates=False):
        if net is None:
            return None, "the pin is open"
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return None, f"net {net} has no driver"
            if driver[0] == "port":
                return net, None
            cell = self.cell(driver[0])
            if BUFFER.match(cell):
                net = self.pin(driver[0], "A")
            elif through_gates and cell == CLOCK_GATE:
                net = self.pin(driver[0], "CLK")
            else:
                return None, f"net {net} is driven by {cell} {driver[0]}"
        return None, f"net {net} loops"

    # SCD pins, scan_out gates and scan_out ports that a net reaches through buffers
    def scan_sinks(self, net, seen=None):
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        sinks = []
        for name, pin in self.loads.get(net, []):
            if name == "port":
                if net.startswith("scan_out["):
                    sinks.append(("port", pin, net))
                continue
            cell = self.cell(name)
            if SCAN_FLOP.match(cell) and pin == "SCD":
                sinks.append(("flop", name, net))
            elif BUFFER.match(cell) and pin == "A":
                sinks += self.scan_sinks(self.pin(name, "X"), seen)
            elif SCAN_OUT_GATE.match(cell):
                output = self.pin(name, "X")
                ports = [sink for sink in self.scan_sinks(output, set()) if sink[0] == "port"]
                if ports:
                    sinks.append(("gate", name, pin, ports))
        return sinks


# a spare flop that nothing uses yet: the spare_ prefix, and D, SCD and SCE each driven by a tie cell
def tied_spare(netlist, name):
    if not name.startswith("spare_"):
        return False
    for pin in ("D", "SCD", "SCE"):
        driver = netlist.driver.get(netlist.pin(name, pin))
        if driver is None or driver[0] == "port" or netlist.cell(driver[0]) not in TIES:
            return False
    return True


def trace_chain(netlist, index, scan_enable_checked):
    problems = []
    flops = []
    clocks = set()
    net = f"scan_in[{index}]"
    visited = set()
    while True:
        sinks = netlist.scan_sinks(net)
        if not sinks:
            problems.append(f"broken after {len(flops)} flops: net {net} reaches no SCD pin and no scan_out")
            break
        if len(sinks) > 1:
            names = ", ".join(str(sink[1]) for sink in sinks[:4])
            problems.append(f"branched after {len(flops)} flops: net {net} reaches {names}")
            break
        sink = sinks[0]
        if sink[0] == "port":
            problems.append(f"scan path reaches {sink[2]} without the scan_out gate")
            break
        if sink[0] == "gate":
            gate, pin, ports = sink[1], sink[2], sink[3]
            other = netlist.pin(gate, "B" if pin == "A" else "A")
            enable = scan_enable_checked(other)
            if enable is not None:
                problems.append(f"scan_out gate {gate} is not enabled by scan_en: {enable}")
            reached = sorted({port[2] for port in ports})
            if reached != [f"scan_out[{index}]"]:
                problems.append(f"misordered: scan_in[{index}] reaches {', '.join(reached)}")
            break
        flop = sink[1]
        if flop in visited:
            problems.append(f"misordered: chain loops back to {flop}")
            break
        visited.add(flop)
        flops.append(flop)
        enable = scan_enable_checked(netlist.pin(flop, "SCE"))
        if enable is not None:
            problems.append(f"SCE of {flop} is not scan_en: {enable}")
        root, error = netlist.source(netlist.pin(flop, "CLK"), through_gates=True)
        if error:
            problems.append(f"clock of {flop} is not traced to a port: {error}")
        else:
            clocks.add(root)
            if root != CHAIN_CLOCKS[index]:
                problems.append(f"mixes clocks: {flop} at position {len(flops)} is on {root}, the chain is on {CHAIN_CLOCKS[index]}")
        net = netlist.pin(flop, "Q")
        if net is None:
            problems.append(f"broken after {len(flops)} flops: Q of {flop} is open")
            break
    if flops and not problems and SYNCHRONIZER_FIRST_STAGE.search(flops[-1]):
        problems.append(f"misordered: the chain ends on the synchronizer first stage {flops[-1]}")
    return flops, sorted(clocks), problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--lengths", required=True)
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, read_models(arguments.models))
    except (ParseError, OSError) as error:
        print(f"SCAN FAIL netlist: {error}")
        return 1

    enable_cache = {}

    def scan_enable_checked(net):
        if net not in enable_cache:
            root, error = netlist.source(net)
            enable_cache[net] = error if error else (None if root == "scan_en" else f"net {net} comes from {root}")
        return enable_cache[net]

    failed = False
    lengths = []
    on_chain = set()
    for index in range(CHAINS):
        flops, clocks, problems = trace_chain(netlist, index, scan_enable_checked)
        on_chain.update(flops)
        lengths.append(len(flops))
        if problems:
            failed = True
            for problem in problems[:5]:
                print(f"SCAN FAIL chain {index}: {problem}")
            if len(problems) > 5:
                print(f"SCAN FAIL chain {index}: {len(problems) - 5} more problems")
        else:
            print(f"chain {index}: {len(flops)} flops on {clocks[0]}, scan_in[{index}] to scan_out[{index}]")

    flops = [name for name, (cell, _) in netlist.cells.items() if ANY_FLOP.match(cell)]
    plain = [name for name in flops if not SCAN_FLOP.match(netlist.cell(name))]
    unchained = [name for name in flops if SCAN_FLOP.match(netlist.cell(name)) and name not in on_chain]
    spares = [name for name in unchained if tied_spare(netlist, name)]
    missing = [name for name in unchained if not tied_spare(netlist, name)]
    if plain:
        failed = True
        print(f"SCAN FAIL netlist: {len(plain)} flops are no scan flops, first {plain[0]}")
    if missing:
        failed = True
        print(f"SCAN FAIL netlist: {len(missing)} scan flops are on no chain, first {missing[0]}")
    print(f"{len(on_chain)} of {len(flops)} flops on {CHAINS} chains")
    print(f"{len(spares)} spare flops skipped (prefix spare_, D, SCD and SCE tied)")

    with open(arguments.lengths, "w") as handle:
        handle.write(" ".join(f"+length{index}={length}" for index, length in enumerate(lengths)) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
