#!/usr/bin/env python3
"""Scan chains of a stitched netlist, traced and turned into shift vectors"""

import argparse
import random
import re
import sys

TEST_MODE = "test_mode"

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.S | re.X)


LIBERTY_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<name>[^\s(){}:;,"]+)
  | (?P<symbol>[(){}:;,])
""", re.S | re.X)


class ParseError(Exception):
    pass


def tokenize(text, source, pattern=TOKEN):
    tokens = []
    position = 0
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ParseError(f"{source}:{line}: cannot read '{text[position:position + 30]}'")
        kind = match.lastgroup
        if kind != "space":
            tokens.append((kind, match.group(), match.start()))
        position = match.end()
    return tokens


# Liberty reading

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []


def read_liberty(path):
    try:
        return parse_liberty(path)
    except IndexError:
        raise ParseError(f"{path}: ends inside a group") from None


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", "  ")
    tokens = tokenize(text, path, LIBERTY_TOKEN)
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        kind, value, _ = tokens[index]
        if value == "}":
            stack.pop()
            index += 1
            continue
        if kind not in ("name", "string"):
            raise ParseError(f"{path}: unexpected '{value}'")
        following = tokens[index + 1][1]
        if following == ":":
            # A simple attribute is one value, and its semicolon may be missing
            stack[-1].attributes[value] = tokens[index + 2][1].strip('"')
            index += 3 + (tokens[index + 3][1] == ";")
        elif following == "(":
            end = index + 2
            while tokens[end][1] != ")":
                end += 1
            arguments = [token[1].strip('"') for token in tokens[index + 2:end] if token[1] != ","]
            if end + 1 < len(tokens) and tokens[end + 1][1] == "{":
                group = Group(value, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                index = end + 1 + (end + 1 < len(tokens) and tokens[end + 1][1] == ";")
        else:
            raise ParseError(f"{path}: unexpected '{value} {following}'")
    return root


def cell_types(paths):
    """Pin directions, buffer, inverter and AND functions and scan pins of every cell"""
    cells = {}
    for path in paths:
        for library in read_liberty(path).groups:
            for cell in (group for group in library.groups if group.kind == "cell"):
                pins = {}
                functions = {}
                for pin in (group for group in cell.groups if group.kind in ("pin", "bus")):
                    for name in pin.arguments:
                        pins[name] = pin.attributes.get("direction", "internal")
                        if "function" in pin.attributes:
                            functions[name] = pin.attributes["function"].replace(" ", "")
                scan = {}
                for test in (group for group in cell.groups if group.kind == "test_cell"):
                    for pin in (group for group in test.groups if group.kind == "pin"):
                        for name in pin.arguments:
                            scan[pin.attributes.get("signal_type", "")] = name
                cells[cell.arguments[0]] = {"pins": pins, "functions": functions, "scan": scan}
    for cell in cells.values():
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        cell["repeater"] = None
        if len(inputs) == 1 and len(outputs) == 1 and not cell["scan"]:
            function = re.sub(r"[()]", "", cell["functions"].get(outputs[0], ""))
            if function == inputs[0]:
                cell["repeater"] = (inputs[0], outputs[0], 0)
            elif function in (f"!{inputs[0]}", f"{inputs[0]}'"):
                cell["repeater"] = (inputs[0], outputs[0], 1)
        cell["and"] = None
        if len(inputs) == 2 and len(outputs) == 1 and not cell["scan"]:
            terms = re.split(r"[*&]", re.sub(r"[()]", "", cell["functions"].get(outputs[0], "")))
            if sorted(terms) == sorted(inputs):
                cell["and"] = (inputs, outputs[0])
    return cells


# Netlist reading

class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.assigns = []


def read_netlist(path, top):
    try:
        return parse_netlist(path, top)
    except IndexError:
        raise ParseError(f"{path}: ends inside module {top}") from None


def parse_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    tokens = tokenize(text, path)
    index = 0

    def line(position):
        return f"{path}:{text.count(chr(10), 0, position) + 1}"

    def expect(value):
        nonlocal index
        if tokens[index][1] != value:
            raise ParseError(f"{line(tokens[index][2])}: expected '{value}', found '{tokens[index][1]}'")
        index += 1

    def identifier():
        nonlocal index
        kind, value, position = tokens[index]
        if kind not in ("name", "escaped"):
            raise ParseError(f"{line(position)}: expected a name, found '{value}'")
        index += 1
        return value[1:] if kind == "escaped" else value

    def number():
        nonlocal index
        kind, value, position = tokens[index]
        if kind != "number" or "'" in value:
            raise ParseError(f"{line(position)}: expected an index, found '{value}'")
        index += 1
        return int(value)

    def bits(name, first, last):
        step = -1 if first > last else 1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]

    def expression():
        nonlocal index
        kind, value, position = tokens[index]
        if value == "{":
            index += 1
            nets = []
            while True:
                nets += expression()
                if tokens[index][1] == "}":
                    index += 1
                    return nets
                expect(",")
        if value == ")":
            return []
        if kind == "number":
            index += 1
            match = re.fullmatch(r"(\d*)'[sS]?([bB])([01xXzZ_]+)", value)
            if not match:
                raise ParseError(f"{line(position)}: constant '{value}' is not binary")
            digits = match.group(3).replace("_", "")
            width = int(match.group(1) or len(digits))
            return [f"constant {digit.lower()}" for digit in digits.rjust(width, "0")[-width:]]
        name = identifier()
        if tokens[index][1] == "[":
            index += 1
            first = number()
            last = first
            if tokens[index][1] == ":":
                index += 1
                last = number()
            expect("]")
            return bits(name, first, last)
        if name in ranges:
            return bits(name, *ranges[name])
        return [name]

    netlist = Netlist()
    ranges = {}
    while index < len(tokens) and not (tokens[index][1] == "module" and tokens[index + 1][1].lstrip("\\") == top):
        index += 1
    if index == len(tokens):
        raise ParseError(f"{path}: no module {top}")
    index += 2
    while tokens[index][1] != ";":
        index += 1
    index += 1
    while True:
        kind, value, position = tokens[index]
        if value == "endmodule":
            break
        if value in ("input", "output", "inout", "wire", "supply0", "supply1"):
            index += 1
            span = None
            if tokens[index][1] == "[":
                index += 1
                first = number()
                expect(":")
                last = number()
                expect("]")
                span = (first, last)
            while True:
                name = identifier()
                if span:
                    ranges[name] = span
                if value in ("input", "output", "inout"):
                    for net in (bits(name, *span) if span else [name]):
                        netlist.ports[net] = value
                if tokens[index][1] == ";":
                    index += 1
                    break
                expect(",")
        elif value == "assign":
            index += 1
            target = expression()
            expect("=")
            source = expression()
            expect(";")
            if len(target) != len(source):
                raise ParseError(f"{line(position)}: assignment of {len(source)} bits to {len(target)}")
            netlist.assigns += zip(source, target)
        elif kind in ("name", "escaped"):
            cell = identifier()
            if tokens[index][1] == "#":
                raise ParseError(f"{line(position)}: parameters on instance of {cell}")
            name = identifier()
            expect("(")
            connections = {}
            while tokens[index][1] != ")":
                expect(".")
                pin = identifier()
                expect("(")
                connections[pin] = expression()
                expect(")")
                if tokens[index][1] == ",":
                    index += 1
            expect(")")
            expect(";")
            netlist.instances[name] = {"cell": cell, "pins": connections, "span": (position, tokens[index - 1][2] + 1)}
        else:
            raise ParseError(f"{line(position)}: cannot read '{value}'")
    return netlist, text


# Chain tracing

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.loads = {}
        self.drivers = {}
        self.unknown = set()
        for name, instance in netlist.instances.items():
            cell = cells.get(instance["cell"])
            if cell is None:
                self.unknown.add(instance["cell"])
                continue
            for pin, nets in instance["pins"].items():
                direction = cell["pins"].get(pin)
                if direction is None:
                    raise ParseError(f"{name}: {instance['cell']} has no pin {pin}")
                if direction == "input":
                    for net in nets:
                        self.loads.setdefault(net, []).append((name, pin))
                elif direction == "output":
                    for net in nets:
                        self.drivers[net] = (name, pin)
        for source, target in netlist.assigns:
            self.loads.setdefault(source, []).append(("assign", target))
            self.drivers[target] = ("assign", source)

    def scan_pins(self, name):
        return self.cells[self.netlist.instances[name]["cell"]]["scan"]

    def net(self, name, pin):
        nets = self.netlist.instances[name]["pins"].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def test_mode_parity(self, net):
        """Inversion from the test_mode port to a net through buffers and inverters, or None"""
        parity = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if net == TEST_MODE and self.netlist.ports.get(net) == "input":
                return parity
            name, pin = self.drivers.get(net, (None, None))
            if name == "assign":
                net = pin
                continue
            if name is None or name not in self.netlist.instances:
                return None
            repeater = self.cells[self.netlist.instances[name]["cell"]]["repeater"]
            if not repeater or repeater[1] != pin:
                return None
            net = self.net(name, repeater[0])
            parity ^= repeater[2]
        return None

    def test_mode_input(self, name, pin):
        """The other input of an AND at pin, when that input is test_mode"""
        cell = self.cells[self.netlist.instances[name]["cell"]]
        if not cell["and"] or pin not in cell["and"][0]:
            return None
        other = next(gate_pin for gate_pin in cell["and"][0] if gate_pin != pin)
        return other if self.test_mode_parity(self.net(name, other)) == 0 else None

    def sinks(self, net, parity=0, seen=None, gates=()):
        """Scan inputs, output ports and other loads behind buffers, inverters and ANDs with test_mode"""
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        found = []
        if self.netlist.ports.get(net) == "output":
            found.append(("port", net, parity, gates))
        for name, pin in self.loads.get(net, []):
            if name == "assign":
                found += self.sinks(pin, parity, seen, gates)
                continue
            cell = self.cells[self.netlist.instances[name]["cell"]]
            if cell["repeater"]:
                _, output, inverted = cell["repeater"]
                target = self.net(name, output)
                if target is not None:
                    found += self.sinks(target, parity ^ inverted, seen, gates)
                continue
            if self.test_mode_input(name, pin):
                target = self.net(name, cell["and"][1])
                if target is not None:
                    found += self.sinks(target, parity, seen, gates + (name,))
                continue
            if pin == cell["scan"].get("test_scan_in"):
                found.append(("flop", name, parity, gates))
            else:
                found.append(("load", name, parity, gates))
        return found

    def blocker(self, net):
        """The first cell driving a net that is neither a buffer, an inverter nor an AND with test_mode"""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            name, pin = self.drivers.get(net, (None, None))
            if name == "assign":
                net = pin
                continue
            if name is None or name not in self.netlist.instances:
                return None
            cell_name = self.netlist.instances[name]["cell"]
            cell = self.cells[cell_name]
            if cell["repeater"]:
                net = self.net(name, cell["repeater"][0])
                continue
            if cell["scan"]:
                return None
            if cell["and"]:
                inputs = cell["and"][0]
                held = [gate_pin for gate_pin in inputs if self.test_mode_input(name, gate_pin)]
                if held:
                    net = self.net(name, held[0])
                    continue
                nets = [self.net(name, gate_pin) for gate_pin in inputs]
                if any(self.test_mode_parity(other) == 1 for other in nets):
                    return f"{name} ({cell_name}), an AND on inverted test_mode, which holds scan_out low in shift"
                return f"{name} ({cell_name}), an AND on {nets[0]} and {nets[1]}, neither of them test_mode"
            return f"{name} ({cell_name}), which is neither a buffer, an inverter nor an AND with test_mode"
        return None


def output_nets(design, name):
    """Scan outputs of a flop with their inversion"""
    scan = design.scan_pins(name)
    nets = []
    for kind, inverted in (("test_scan_out", 0), ("test_scan_out_inverted", 1)):
        if kind in scan:
            net = design.net(name, scan[kind])
            if net is not None:
                nets.append((net, inverted))
    return nets


def label(design, name):
    """Instance name, with its output net where the name alone says little"""
    nets = [net for net, _ in output_nets(design, name)]
    return f"{name} ({nets[0]})" if nets and re.fullmatch(r"_\d+_", name) else name


def trace(design, chains, exclude):
    """Each chain's flops and parities, with every fault found"""
    faults = []
    traced = []
    scan_flops = {name for name, instance in design.netlist.instances.items()
                  if design.cells.get(instance["cell"], {}).get("scan")}
    on_chain = {}
    for chain in range(chains):
        start = f"scan_in[{chain}]"
        flops = []
        parities = []
        if design.netlist.ports.get(start) != "input":
            faults.append(f"chain {chain}: no input port {start}")
            traced.append(None)
            continue
        outputs = [(start, 0)]
        ending = None
        while ending is None:
            found = []
            for net, inverted in outputs:
                found += [(kind, name, parity ^ inverted, gates) for kind, name, parity, gates in design.sinks(net)
                          if kind == "flop" or (kind == "port" and name.startswith("scan_out["))]
            where = f"after flop {len(flops)}, {label(design, flops[-1])}," if flops else f"at {start},"
            if not found:
                ending = f"breaks {where} which reaches no scan input or scan output"
                blocker = design.blocker(f"scan_out[{chain}]")
                if blocker:
                    ending += f", and scan_out[{chain}] is driven through {blocker}"
            elif len(found) > 1:
                ending = f"forks {where} into {', '.join(name for _, name, _, _ in found[:4])}"
            elif found[0][0] == "port":
                gates = found[0][3]
                if found[0][1] != f"scan_out[{chain}]":
                    ending = f"ends on {found[0][1]}, not scan_out[{chain}]"
                elif not gates:
                    ending = f"reaches scan_out[{chain}] without an AND with test_mode"
                elif len(gates) > 1:
                    ending = f"reaches scan_out[{chain}] through {len(gates)} ANDs with test_mode, {', '.join(gates)}"
                else:
                    ending = "complete"
                    parities.append(found[0][2])
            elif found[0][3]:
                ending = f"passes {', '.join(found[0][3])}, an AND with test_mode, on the way to flop {found[0][1]}"
            else:
                name = found[0][1]
                if name in on_chain:
                    ending = f"reaches {name} a second time, which is on chain {on_chain[name]}"
                else:
                    on_chain[name] = chain
                    flops.append(name)
                    parities.append(found[0][2])
                    outputs = output_nets(design, name)
        if ending != "complete":
            faults.append(f"chain {chain} {ending}")
            traced.append(None)
            continue
        traced.append((flops, parities))

        # Refuse the reset synchronizer and a bare last flop
        for position, name in enumerate(flops):
            nets = [net for net, _ in output_nets(design, name)]
            if any(exclude.match(label) for label in [name] + nets):
                faults.append(f"chain {chain} holds {label(design, name)} as flop {position + 1}, "
                              f"a reset synchronizer register")
        last = flops[-1] if flops else None
        if last is not None:
            # A functional output port counts as a load, as it does for the stitcher
            # Loads behind the AND with test_mode are the scan output's, not the flop's.
            others = [sink for net, _ in output_nets(design, last) for sink in design.sinks(net)
                      if not sink[3] and (sink[0] == "load" or (sink[0] == "port" and not sink[1].startswith("scan_out")))]
            if not others:
                faults.append(f"chain {chain} ends on {label(design, last)}, which has no other load")
        if not flops:
            faults.append(f"chain {chain} holds no flop")
    lengths = [len(chain[0]) for chain in traced if chain]
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chain lengths differ by more than one: {min(lengths)} to {max(lengths)}")
    missed = sorted(scan_flops - set(on_chain))
    if missed:
        examples = ", ".join(label(design, name) for name in missed[:3])
        faults.append(f"{len(missed)} scan flops are on no chain, for example {examples}")
    return traced, faults


# Shift vectors

def expected_stream(flops, parities, stream):
    """Scan output of one chain for each cycle, from zero, as the stream shifts in"""
    state = [0] * len(flops)
    observed = []
    for bit in stream:
        observed.append(state[-1] ^ parities[-1])
        state = [bit ^ parities[0]] + [state[index - 1] ^ parities[index] for index in range(1, len(state))]
    return observed


def write_vectors(path, traced, seed, random_bits):
    """One line a cycle: scan inputs, expected scan outputs and the mask of checked chains"""
    generator = random.Random(seed)
    longest = max(len(chain[0]) for chain in traced)
    cycles = longest + 32 + random_bits + 1
    columns = []
    for flops, parities in traced:
        pattern = [1] + [0] * 31 + [generator.getrandbits(1) for _ in range(random_bits)]
        stream = pattern + [0] * (cycles - len(pattern))
        columns.append((stream, expected_stream(flops, parities, stream)))
    # Compare a chain only once its first bit is out, because flops without a reset start unknown
    with open(path, "w") as handle:
        for cycle in range(cycles):
            inputs = sum(column[0][cycle] << chain for chain, column in enumerate(columns))
            outputs = sum(column[1][cycle] << chain for chain, column in enumerate(columns))
            mask = sum((cycle >= len(flops)) << chain for chain, (flops, _) in enumerate(traced))
            handle.write(f"{inputs:02x}{outputs:02x}{mask:02x}\n")
    return cycles


# Spoiled netlists for the failure cases

def spoil(netlist, text, design, chain, pin_kind, traced):
    flops = traced[chain][0]
    victim = flops[len(flops) // 2]
    instance = netlist.instances[victim]
    pin = design.scan_pins(victim)[pin_kind]
    start, end = instance["span"]
    body = text[start:end]
    connection = re.compile(r"(\.\s*" + re.escape(pin) + r"\s*\()[^)]*(\))")
    body, count = connection.subn(lambda match: match.group(1) + "1'b0" + match.group(2), body, count=1)
    if count != 1:
        raise ParseError(f"{victim} has no connection of {pin} to replace")
    return text[:start] + body + text[end:], victim, pin


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="bragg")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--exclude", default=r"u_reset_sync[./]")
    parser.add_argument("--vectors", help="shift vectors to write")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-bits", type=int, default=256)
    parser.add_argument("--spoil", choices=["cut", "hold"],
                        help="write a copy with one chain cut, or with one flop's scan enable held low")
    parser.add_argument("--spoil-chain", type=int, default=3)
    parser.add_argument("--output", help="spoiled netlist to write")
    arguments = parser.parse_args()

    # Read the cells and the netlist
    try:
        print(f"scan_shift: reading {len(arguments.liberty)} Liberty files", flush=True)
        cells = cell_types(arguments.liberty)
        print(f"scan_shift: reading {arguments.netlist}", flush=True)
        netlist, text = read_netlist(arguments.netlist, arguments.top)
        design = Design(netlist, cells)
    except (OSError, ParseError) as error:
        print(f"scan_shift: FAIL {error}")
        return 2
    if design.unknown:
        print(f"scan_shift: FAIL no Liberty for {', '.join(sorted(design.unknown))}")
        return 2

    # Trace every chain
    traced, faults = trace(design, arguments.chains, re.compile(arguments.exclude))
    for chain, found in enumerate(traced):
        if found:
            flops, parities = found
            inverted = sum(parities) % 2
            ends = f", from {label(design, flops[0])} to {label(design, flops[-1])}" if flops else ""
            print(f"scan_shift: chain {chain}, {len(flops)} flops{ends}{', inverted' if inverted else ''}")

    # Spoil a copy when asked, from a chain that traced
    if arguments.spoil:
        if not arguments.output or not traced[arguments.spoil_chain]:
            print("scan_shift: FAIL a spoiled copy needs --output and a chain that traces")
            return 2
        pin_kind = "test_scan_in" if arguments.spoil == "cut" else "test_scan_enable"
        spoiled, victim, pin = spoil(netlist, text, design, arguments.spoil_chain, pin_kind, traced)
        with open(arguments.output, "w") as handle:
            handle.write(spoiled)
        print(f"scan_shift: wrote {arguments.output} with {victim}.{pin} tied low")
        return 0

    if faults:
        for fault in faults:
            print(f"scan_shift: FAIL {fault}")
        return 1
    lengths = [len(chain[0]) for chain in traced]
    print(f"scan_shift: {arguments.chains} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(lengths)} in all")

    # Write the vectors for the shift simulation
    if arguments.vectors:
        cycles = write_vectors(arguments.vectors, traced, arguments.seed, arguments.random_bits)
        print(f"scan_shift: {cycles} shift cycles in {arguments.vectors}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
