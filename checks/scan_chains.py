#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_chains.py   Static trace of the scan chains in a netlist
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

CHAIN_COUNT = 16

FLAVOUR     = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
BUFFER      = re.compile(r"^(BUF|HB)")
INVERTER    = re.compile(r"^(INV|CKINV)")
SCAN_FLOP   = re.compile(r"^SDF")
LATCH       = re.compile(r"^D[HL]L")
FLOP        = re.compile(r"^DFF")
RESET_FLOP  = re.compile(r"^DFFASR")
SPARE       = re.compile(r"^spare_")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhH][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.=:])
  | (?P<other>.)
""", re.X | re.S)


class NetlistError(Exception):
    pass


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def is_constant(net):
    return net.startswith("1'b")


def verilog_name(net):
    if net.startswith("\\"):
        return net + " "
    return net


# ==============================================================================
# Cell and macro pins
# ==============================================================================

def kit_directions(paths):
    directions = {}
    module = re.compile(r"(?<![A-Za-z_])module\s+(\w+)\s*(?:\([^)]*\))?\s*;(.*?)endmodule", re.S)
    declaration = re.compile(r"\b(input|output|inout)\b\s*([^;]+);")
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in module.finditer(text):
            cell = FLAVOUR.sub("", match.group(1))
            pins = {}
            for direction, names in declaration.findall(match.group(2)):
                for name in names.split(","):
                    pins[name.strip()] = (direction, None)
            directions[cell] = pins
    return directions


def macro_directions(paths):
    directions = {}
    header = re.compile(r"(?<![A-Za-z_])module\s+(\w+)\s*\((.*?)\)\s*;", re.S)
    port = re.compile(r"\b(input|output)\s+(?:logic|wire)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)")
    for path in paths:
        with open(path) as stream:
            text = re.sub(r"//[^\n]*", "", stream.read())
        for match in header.finditer(text):
            pins = {}
            for direction, msb, lsb, name in port.findall(match.group(2)):
                pins[name] = (direction, (int(msb), int(lsb)) if msb else None)
            directions[match.group(1)] = pins
    return directions


# ==============================================================================
# Netlist
# ==============================================================================

class Netlist:

    def __init__(self, text, directions):
        self.text       = text
        self.directions = directions
        self.tokens     = []
        self.index      = 0
        self.buses      = {}
        self.ports      = {}
        self.cells      = {}
        self.spans      = {}
        self.pins       = defaultdict(dict)
        self.drivers    = defaultdict(list)
        self.loads      = defaultdict(list)
        self.tokenize()
        self.parse()

    # Tokens
    def tokenize(self):
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                raise NetlistError(f"unparsed text at line {line_of(self.text, match.start())}: {match.group()!r}")
            self.tokens.append((kind, match.group(), match.start()))

    def peek(self):
        if self.index >= len(self.tokens):
            return ("end", "", len(self.text))
        return self.tokens[self.index]

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def expect(self, text):
        kind, value, position = self.take()
        if value != text:
            raise NetlistError(f"unparsed netlist at line {line_of(self.text, position)}: expected {text!r}, found {value!r}")

    def fault(self, message):
        position = self.peek()[2]
        raise NetlistError(f"unparsed netlist at line {line_of(self.text, position)}: {message}")

    def identifier(self):
        kind, value, _ = self.take()
        if kind == "escaped":
            body = value[1:]
            return body if SIMPLE_NAME.match(body) else "\\" + body
        if kind == "name":
            return value
        self.index -= 1
        self.fault(f"expected a name, found {value!r}")

    def number(self):
        kind, value, _ = self.take()
        if kind != "number":
            self.index -= 1
            self.fault(f"expected a number, found {value!r}")
        return int(value)

    def bit_range(self):
        self.expect("[")
        msb = self.number()
        self.expect(":")
        lsb = self.number()
        self.expect("]")
        return msb, lsb

    # Statements
    def parse(self):
        self.expect("module")
        self.identifier()
        self.expect("(")
        while self.peek()[1] != ")":
            self.identifier()
            if self.peek()[1] == ",":
                self.take()
        self.expect(")")
        self.expect(";")

        while self.peek()[1] != "endmodule":
            kind, value, position = self.peek()
            if value in ("input", "output", "inout", "wire"):
                self.take()
                self.declaration(value)
            elif value == "assign":
                self.take()
                self.assignment()
            elif kind in ("name", "escaped"):
                self.instance()
            else:
                self.fault(f"unexpected {value!r}")
        self.take()
        if self.peek()[0] != "end":
            self.fault("text after the first module, the netlist must be flat")

    def declaration(self, direction):
        bit_range = self.bit_range() if self.peek()[1] == "[" else None
        while True:
            name = self.identifier()
            if bit_range:
                self.buses[name] = bit_range
            for bit in self.expand(name, bit_range):
                if direction == "input":
                    self.ports[bit] = direction
                    self.drivers[bit].append(("port", bit, None))
                elif direction == "output":
                    self.ports[bit] = direction
                    self.loads[bit].append(("port", bit, None))
                elif direction == "inout":
                    self.fault(f"inout port {name}")
            if self.peek()[1] != ",":
                break
            self.take()
        self.expect(";")

    def expand(self, name, bit_range):
        if not bit_range:
            return [name]
        msb, lsb = bit_range
        step = -1 if msb >= lsb else 1
        # An escaped bus keeps the space that ends its name, so that its bits
        # stay apart from escaped scalars such as \data[3].
        base = name + " " if name.startswith("\\") else name
        return [f"{base}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        kind, value, _ = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression()
                if self.peek()[1] != ",":
                    break
                self.take()
            self.expect("}")
            return bits
        if kind == "constant":
            self.take()
            return self.constant_bits(value)
        base = self.identifier()
        if self.peek()[1] == "[":
            self.take()
            first = self.number()
            last = first
            if self.peek()[1] == ":":
                self.take()
                last = self.number()
            self.expect("]")
            return self.expand(base, (first, last))
        return self.expand(base, self.buses.get(base))

    def constant_bits(self, value):
        width, digits = value.split("'")
        radix = digits[0].lower()
        digits = digits[1:].replace("_", "").lower()
        if radix == "h":
            if re.search(r"[xz]", digits):
                self.fault(f"unsupported constant {value}")
            digits = "".join(f"{int(digit, 16):04b}" for digit in digits)
        width = int(width) if width else len(digits)
        digits = digits.rjust(width, "0")[-width:]
        return [f"1'b{digit}" for digit in digits]

    def assignment(self):
        left = self.expression()
        self.expect("=")
        right = self.expression()
        self.expect(";")
        if len(left) != len(right):
            self.fault("assignment of unequal widths")
        for target, source in zip(left, right):
            self.drivers[target].append(("assign", source, None))
            self.loads[source].append(("assign", target, None))

    def instance(self):
        start = self.peek()[2]
        cell = self.take()[1]
        name = self.identifier()
        base = FLAVOUR.sub("", cell)
        if base not in self.directions:
            self.fault(f"no simulation model for cell {cell}")
        pins = self.directions[base]
        self.cells[name] = base
        self.expect("(")
        while self.peek()[1] != ")":
            self.expect(".")
            pin = self.take()[1]
            if pin not in pins:
                self.fault(f"cell {cell} has no pin {pin}")
            self.expect("(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.expect(")")
            if self.peek()[1] == ",":
                self.take()
            direction, bit_range = pins[pin]
            pin_bits = self.expand(pin, bit_range)
            if bits and len(bits) != len(pin_bits):
                self.fault(f"pin {pin} of {name} takes {len(pin_bits)} bits, given {len(bits)}")
            for pin_bit, net in zip(pin_bits, bits):
                self.pins[name][pin_bit] = net
                if direction == "output":
                    self.drivers[net].append(("cell", name, pin_bit))
                else:
                    self.loads[net].append(("cell", name, pin_bit))
        self.expect(")")
        end = self.peek()[2] + 1
        self.expect(";")
        self.spans[name] = (start, end)

    # Queries
    def describe(self, entry):
        kind, name, pin = entry
        if kind == "cell":
            return f"{self.cells[name]} {name} pin {pin}"
        if kind == "assign":
            return f"assign from {name}"
        return f"port {name}"

    def check_driver(self, net):
        if is_constant(net):
            return
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            listed = "; ".join(self.describe(entry) for entry in drivers) or "nothing"
            raise NetlistError(f"net {net} has {len(drivers)} drivers ({listed})")

    # Scan inputs, lock-up latch inputs and scan outputs reached from a net
    # through buffers, inverters and assignments, with the inversion on the way.
    def endpoints(self, net):
        found   = []
        pending = [(net, False)]
        seen    = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen or is_constant(net):
                continue
            seen.add(net)
            self.check_driver(net)
            for kind, name, pin in self.loads.get(net, []):
                if kind == "port":
                    if name.startswith("scan_out["):
                        found.append(("port", name, inverted))
                elif kind == "assign":
                    pending.append((name, inverted))
                else:
                    cell = self.cells[name]
                    if pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                        output = self.pins[name].get("Y")
                        if output is not None:
                            pending.append((output, inverted ^ bool(INVERTER.match(cell))))
                    elif pin == "SI" and SCAN_FLOP.match(cell):
                        found.append(("flop", name, inverted))
                    elif pin == "D" and LATCH.match(cell):
                        found.append(("latch", name, inverted))
        return found

    # The port that drives a pin, looking back through buffers
    def source_port(self, net):
        inverted = False
        for _ in range(64):
            if is_constant(net):
                return net, inverted
            self.check_driver(net)
            kind, name, pin = self.drivers[net][0]
            if kind == "port":
                return name, inverted
            if kind == "assign":
                net = name
                continue
            cell = self.cells[name]
            if not (BUFFER.match(cell) or INVERTER.match(cell)):
                return f"{cell} {name}", inverted
            inverted ^= bool(INVERTER.match(cell))
            net = self.pins[name].get("A")
            if net is None:
                return f"unconnected input of {name}", inverted
        return "a buffer loop", inverted


# ==============================================================================
# Chains
# ==============================================================================

class ChainError(Exception):
    pass


def trace_chain(netlist, chain):
    net      = f"scan_in[{chain}]"
    flops    = []
    latches  = []
    inverted = False
    visited  = set()
    while True:
        place = f"after {flops[-1]}" if flops else "at its scan input"
        try:
            found = netlist.endpoints(net)
        except NetlistError as error:
            raise ChainError(f"chain {chain} {place}: {error}")
        if not found:
            raise ChainError(f"chain {chain} broken {place}: net {net} reaches no scan input and no scan output")
        if len(found) > 1:
            listed = ", ".join(name for _, name, _ in found)
            raise ChainError(f"chain {chain} forks {place} into {listed}")

        kind, name, path_inverted = found[0]
        inverted ^= path_inverted
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise ChainError(f"chain {chain} ends at {name}")
            return flops, latches, inverted
        if name in visited:
            raise ChainError(f"chain {chain} loops back to {name}")
        visited.add(name)

        if kind == "flop":
            flops.append(name)
            inverted = not inverted
            net = netlist.pins[name].get("QN")
        else:
            latches.append(name)
            net = netlist.pins[name].get("Q")
        if net is None:
            raise ChainError(f"chain {chain}: output of {name} is unconnected")


def trace_all(netlist):
    chains    = {}
    problems  = []
    unscanned = {"reset": 0, "spare": 0}
    for port in ("scan_in", "scan_out"):
        bit_range = netlist.buses.get(port)
        if bit_range is None or abs(bit_range[0] - bit_range[1]) + 1 != CHAIN_COUNT:
            problems.append(f"port {port} is not {CHAIN_COUNT} bits wide")
    if problems:
        return chains, problems, unscanned

    # A net that the written netlist joins to a port of the same name shows
    # up here as a second driver.
    shorted = sorted(net for net, drivers in netlist.drivers.items() if len(drivers) > 1 and not is_constant(net))
    for net in shorted:
        listed = "; ".join(netlist.describe(entry) for entry in netlist.drivers[net])
        problems.append(f"net {net} has {len(netlist.drivers[net])} drivers ({listed})")

    for chain in range(CHAIN_COUNT):
        try:
            chains[chain] = trace_chain(netlist, chain)
        except ChainError as error:
            problems.append(str(error))

    # Coverage and scan enable
    on_chain = set()
    for flops, latches, _ in chains.values():
        on_chain.update(flops, latches)
    for kind, pattern in (("scan flops", SCAN_FLOP), ("latches", LATCH)):
        missing = sorted(name for name, cell in netlist.cells.items() if pattern.match(cell) and name not in on_chain)
        if missing and len(chains) == CHAIN_COUNT:
            problems.append(f"{kind} on no chain: {len(missing)}, first {missing[0]}")

    # Flops off the chains by design: the asynchronous set and reset flops of
    # the reset synchronizers and forced-low outputs, and the spare flops,
    # known by their names alone. A spare may not be a scan flop or latch.
    off_chain = []
    for name, cell in netlist.cells.items():
        if SPARE.match(name):
            if SCAN_FLOP.match(cell) or LATCH.match(cell):
                problems.append(f"spare {name} is a {cell}")
            elif FLOP.match(cell):
                unscanned["spare"] += 1
        elif RESET_FLOP.match(cell):
            unscanned["reset"] += 1
        elif FLOP.match(cell):
            off_chain.append(name)
    if off_chain:
        problems.append(f"flops on no chain: {len(off_chain)}, first {sorted(off_chain)[0]}")

    wrong_enable = []
    for name, cell in netlist.cells.items():
        if not SCAN_FLOP.match(cell):
            continue
        net = netlist.pins[name].get("SE")
        try:
            source, inverted = netlist.source_port(net) if net else ("nothing", False)
        except NetlistError as error:
            source, inverted = str(error), False
        if source != "scan_en" or inverted:
            wrong_enable.append(f"{name} from {'inverted ' if inverted else ''}{source}")
    if wrong_enable:
        problems.append(f"{len(wrong_enable)} scan enables not driven by scan_en, first {wrong_enable[0]}")

    lengths = [len(flops) for flops, _, _ in chains.values()]
    if len(lengths) == CHAIN_COUNT and max(lengths) - min(lengths) > 1:
        problems.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one")
    return chains, problems, unscanned


# ==============================================================================
# Deliberate faults
# ==============================================================================

def read_faults(path):
    faults = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 3 or words[0] not in ("swap", "clock") or not all(word.isdigit() for word in words[1:]):
                raise NetlistError(f"unparsed fault at {path} line {number}: {line.strip()}")
            faults.append((words[0], int(words[1]), int(words[2])))
    if not faults:
        raise NetlistError(f"no fault in {path}")
    return faults


def replace_pin(netlist, name, pin, net):
    start, end = netlist.spans[name]
    text = netlist.text[start:end]
    edited, count = re.subn(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]+)\s*\)", f".{pin}({verilog_name(net)})", text)
    if count != 1:
        raise NetlistError(f"pin {pin} of {name} not found once in its instance")
    return (start, end, edited)


# A swap exchanges the scan inputs of two neighbouring flops, so that one drops
# out of its chain. A clock fault ties one flop's clock low, which leaves every
# connection in place and can be seen only in simulation.
def apply_faults(netlist, chains, faults):
    edits = []
    for kind, chain, stage in faults:
        if chain not in chains:
            raise NetlistError(f"fault on chain {chain}, which does not trace")
        flops = chains[chain][0]
        if stage + (kind == "swap") >= len(flops):
            raise NetlistError(f"fault on stage {stage} of chain {chain}, which has {len(flops)} flops")
        first = flops[stage]
        if kind == "swap":
            second = flops[stage + 1]
            edits.append(replace_pin(netlist, first, "SI", netlist.pins[second]["SI"]))
            edits.append(replace_pin(netlist, second, "SI", netlist.pins[first]["SI"]))
            print(f"fault: scan inputs of {first} and {second} swapped (chain {chain}, stages {stage} and {stage + 1})")
        else:
            edits.append(replace_pin(netlist, first, "CLK", "1'b0"))
            print(f"fault: clock of {first} tied low (chain {chain}, stage {stage})")

    text = netlist.text
    for start, end, edited in sorted(edits, reverse=True):
        text = text[:start] + edited + text[end:]
    return text


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--faults")
    parser.add_argument("--simulated", required=True)
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    try:
        directions = kit_directions(arguments.cells)
        directions.update(macro_directions(arguments.macros))
        with open(arguments.netlist) as stream:
            netlist = Netlist(stream.read(), directions)

        if arguments.faults:
            chains, _, _ = trace_all(netlist)
            text = apply_faults(netlist, chains, read_faults(arguments.faults))
            netlist = Netlist(text, directions)
        with open(arguments.simulated, "w") as stream:
            stream.write(netlist.text)

        chains, problems, unscanned = trace_all(netlist)
    except (NetlistError, OSError) as error:
        print(f"SCAN FAIL {error}")
        return 1

    for chain, (flops, latches, inverted) in sorted(chains.items()):
        print(f"trace chain {chain:2d}  length {len(flops):3d}  lock-up latches {len(latches):2d}  "
              f"inverting {'yes' if inverted else 'no'}")
    print(f"trace unscanned by design: {unscanned['reset']} asynchronous-reset flops, {unscanned['spare']} spare flops")
    for problem in problems:
        print(f"trace problem: {problem}")
    if problems:
        print(f"SCAN FAIL trace: {problems[0]}")
        return 1

    flop_count  = sum(len(flops) for flops, _, _ in chains.values())
    latch_count = sum(len(latches) for _, latches, _ in chains.values())
    lengths     = [len(flops) for flops, _, _ in chains.values()]
    print(f"trace: {CHAIN_COUNT} chains, {flop_count} scan flops, {latch_count} lock-up latches, "
          f"lengths {min(lengths)} to {max(lengths)}")

    with open(arguments.table, "w") as stream:
        for chain, (flops, latches, inverted) in sorted(chains.items()):
            stream.write(f"{chain} {len(flops)} {len(latches)} {int(inverted)}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
