#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")

BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINVDC")
SCAN_FLOPS = ("SDFH", "SDFL")
LATCHES = ("DLL", "DHL")
STORAGE = ("DFF", "SDF", "DLL", "DHL", "ASYNC")


def base_name(master):
    return VT_SUFFIX.sub("", master)


def kind_of(master):
    name = base_name(master)
    if name.startswith(INVERTERS):
        return "inverter"
    if name.startswith(BUFFERS):
        return "buffer"
    if name.startswith(SCAN_FLOPS):
        return "scan_flop"
    if name.startswith(LATCHES):
        return "latch"
    if name.startswith("ICG"):
        return "clock_gate"
    if name.startswith(STORAGE):
        return "flop"
    return "logic"


# pin directions from the cell models
def read_directions(paths):
    directions = {}
    declaration = re.compile(r"\b(input|output|inout)\b((?:(?!\b(?:input|output|inout)\b)[^;)])*)")
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for found in declaration.finditer(match.group(2)):
                body = re.sub(r"\[[^\]]*\]", " ", found.group(2))
                for word in re.split(r"[\s,]+", body):
                    if word and word not in ("logic", "wire", "reg", "input", "output", "signed"):
                        pins[word] = found.group(1)
            directions[VT_SUFFIX.sub("_ASAP7_75t_R", match.group(1))] = pins
    return directions


class Netlist:
    def __init__(self, path, directions):
        with open(path) as handle:
            tokens = [t for t in TOKEN.findall(handle.read()) if not t.startswith(("//", "/*"))]
        self.ports = {}
        self.insts = {}
        self.alias = {}
        self.parse(tokens)
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            net = self.net(name)
            if direction == "input":
                self.drivers[net] = ("port", name)
            else:
                self.loads[net].append(("port", name))
        for name, (master, pins) in self.insts.items():
            model = directions.get(VT_SUFFIX.sub("_ASAP7_75t_R", master))
            if model is None:
                raise SystemExit(f"error: no model for cell {master} ({name})")
            for pin, net in pins.items():
                port = pin.split("[")[0]
                if port not in model:
                    raise SystemExit(f"error: {master} has no pin {pin} ({name})")
                if net is None:
                    continue
                net = self.net(net)
                if model[port] == "output":
                    if net in self.drivers:
                        raise SystemExit(f"error: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    @staticmethod
    def read_net(tokens, i):
        token = tokens[i]
        if token.startswith("\\"):
            return token[1:], i + 1
        if token[0].isdigit():
            return "const:" + token, i + 1
        if i + 3 < len(tokens) and tokens[i + 1] == "[" and tokens[i + 3] == "]":
            return f"{token}[{tokens[i + 2]}]", i + 4
        return token, i + 1

    def parse(self, tokens):
        i = 0
        count = len(tokens)
        while i < count:
            token = tokens[i]
            if token in ("module", "wire"):
                while tokens[i] != ";":
                    i += 1
                i += 1
            elif token == "endmodule":
                i += 1
            elif token in ("input", "output", "inout"):
                i += 1
                low = high = None
                if tokens[i] == "[":
                    high, low = int(tokens[i + 1]), int(tokens[i + 3])
                    i += 5
                while tokens[i] != ";":
                    if tokens[i] != ",":
                        name = tokens[i].lstrip("\\")
                        if low is None:
                            self.ports[name] = token
                        else:
                            for bit in range(min(low, high), max(low, high) + 1):
                                self.ports[f"{name}[{bit}]"] = token
                    i += 1
                i += 1
            elif token == "assign":
                left, i = self.read_net(tokens, i + 1)
                right, i = self.read_net(tokens, i + 1)
                if tokens[i] != ";":
                    raise SystemExit(f"error: unparsed assign to {left}")
                self.alias[left] = right
                i += 1
            else:
                master = token
                name = tokens[i + 1].lstrip("\\")
                if tokens[i + 2] != "(":
                    raise SystemExit(f"error: unparsed statement at {master} {name}")
                i += 3
                pins = {}
                while tokens[i] != ")":
                    if tokens[i] == ",":
                        i += 1
                        continue
                    if tokens[i] != "." or tokens[i + 2] != "(":
                        raise SystemExit(f"error: unparsed connection in {name}")
                    pin = tokens[i + 1]
                    i += 3
                    if tokens[i] == ")":
                        pins[pin] = None
                    elif tokens[i] == "{":
                        bits = []
                        i += 1
                        while tokens[i] != "}":
                            if tokens[i] == ",":
                                i += 1
                                continue
                            net, i = self.read_net(tokens, i)
                            bits.append(net)
                        i += 1
                        for index, net in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = net
                    else:
                        pins[pin], i = self.read_net(tokens, i)
                    if tokens[i] != ")":
                        raise SystemExit(f"error: unparsed connection {name}/{pin}")
                    i += 1
                if tokens[i + 1] != ";":
                    raise SystemExit(f"error: unparsed instance {name}")
                self.insts[name] = (master, pins)
                i += 2

    def master(self, name):
        return self.insts[name][0]

    def pin_net(self, name, pin):
        net = self.insts[name][1].get(pin)
        return None if net is None else self.net(net)


class Chains:
    def __init__(self, netlist):
        self.netlist = netlist
        self.clock_cache = {}

    # scan inputs reached from a net through buffers and inverters
    def scan_sinks(self, net):
        sinks = []
        seen = set()
        queue = [(net, 0)]
        while queue:
            current, inverters = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.netlist.loads.get(current, []):
                if inst == "port":
                    if pin.startswith("scan_out["):
                        sinks.append(("port", pin, inverters))
                    continue
                kind = kind_of(self.netlist.master(inst))
                if kind in ("buffer", "inverter") and pin == "A":
                    output = self.netlist.pin_net(inst, "Y")
                    if output is not None:
                        queue.append((output, inverters + (kind == "inverter")))
                elif kind == "scan_flop" and pin == "SI":
                    sinks.append((inst, pin, inverters))
                elif kind == "latch" and pin == "D":
                    sinks.append((inst, pin, inverters))
        return sinks

    def trace(self, chain):
        start = self.netlist.net(f"scan_in[{chain}]")
        if self.netlist.drivers.get(start) != ("port", f"scan_in[{chain}]"):
            return None, f"chain {chain}: no input port scan_in[{chain}]"
        elements = []
        seen = set()
        net = start
        while True:
            sinks = self.scan_sinks(net)
            last = elements[-1]["name"] if elements else f"scan_in[{chain}]"
            if not sinks:
                return elements, f"chain {chain}: ends at {last} without reaching scan_out[{chain}]"
            if len(sinks) > 1:
                names = ", ".join(sink[0] if sink[0] != "port" else sink[1] for sink in sinks[:4])
                return elements, f"chain {chain}: {last} drives {len(sinks)} scan inputs ({names})"
            inst, pin, inverters = sinks[0]
            if inst == "port":
                if pin != f"scan_out[{chain}]":
                    return elements, f"chain {chain}: reaches {pin} instead of scan_out[{chain}]"
                return elements + [{"name": pin, "kind": "port", "inverters": inverters}], None
            if inst in seen:
                return elements, f"chain {chain}: loops back to {inst}"
            seen.add(inst)
            kind = kind_of(self.netlist.master(inst))
            elements.append({"name": inst, "kind": kind, "inverters": inverters})
            net = self.netlist.pin_net(inst, "QN" if kind == "scan_flop" else "Q")
            if net is None:
                return elements, f"chain {chain}: {inst} has no output net"

    # clock path from an element's clock pin up to its port
    def clock(self, inst):
        net = self.netlist.pin_net(inst, "CLK")
        path = []
        inverted = 0
        while True:
            if net is None:
                return {"root": None, "path": path, "inverted": inverted}
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return {"root": None, "path": path, "inverted": inverted}
            if driver[0] == "port":
                path.append((net, None))
                break
            name, _ = driver
            kind = kind_of(self.netlist.master(name))
            path.append((net, name))
            if kind in ("buffer", "inverter"):
                inverted ^= kind == "inverter"
                net = self.netlist.pin_net(name, "A")
            elif kind == "clock_gate":
                net = self.netlist.pin_net(name, "CLK")
            else:
                return {"root": f"logic {name}", "path": path, "inverted": inverted}
        path.reverse()
        return {"root": driver[1], "path": path, "inverted": inverted}

    def clock_children(self, net):
        if net in self.clock_cache:
            return self.clock_cache[net]
        children = 0
        for inst, pin in self.netlist.loads.get(net, []):
            if inst == "port":
                continue
            kind = kind_of(self.netlist.master(inst))
            if kind in ("buffer", "inverter") and pin == "A":
                children += 1
            elif pin in ("CLK", "clk"):
                children += 1
        self.clock_cache[net] = children
        return children

    # Top-level branch: below the first net on the path that feeds two or
    # more clock loads. Before the tree is built that net feeds the gates and
    # registers directly, and the nearest clock gate is taken as the branch.
    def branch(self, clock, sink):
        path = clock["path"]
        for index, (net, _) in enumerate(path):
            below = path[index + 1][1] if index + 1 < len(path) else sink
            if self.clock_children(net) < 2:
                continue
            if kind_of(self.netlist.master(below)) in ("buffer", "inverter"):
                return below
            break
        gates = [name for _, name in path if name and kind_of(self.netlist.master(name)) == "clock_gate"]
        return gates[-1] if gates else "ungated"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--chain-file", help="lengths and inversions for the shift testbench")
    parser.add_argument("--figures", action="store_true", help="check balance, coverage and lockup latches too")
    parser.add_argument("--exempt", nargs="*", default=[], help="instance patterns kept off the chains")
    parser.add_argument("--balance", type=float, default=1.02, help="largest allowed max/min flop count")
    parser.add_argument("--branch-root", default="clk_core", help="clock whose top-level branches need lockup latches")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, read_directions(args.models))
    chains = Chains(netlist)
    errors = []

    scan_ports = sorted(p for p in netlist.ports if re.fullmatch(r"scan_(in|out)\[\d+\]", p))
    count_in = sum(p.startswith("scan_in") for p in scan_ports)
    count_out = sum(p.startswith("scan_out") for p in scan_ports)
    if count_in != args.chains or count_out != args.chains:
        errors.append(f"{count_in} scan_in and {count_out} scan_out ports, {args.chains} chains expected")

    traced = []
    broken = set()
    for chain in range(args.chains):
        elements, error = chains.trace(chain)
        if error:
            errors.append(error)
            broken.add(chain)
        traced.append(elements or [])

    # chain report
    rows = []
    for chain, elements in enumerate(traced):
        flops = [e for e in elements if e["kind"] == "scan_flop"]
        latches = [e for e in elements if e["kind"] == "latch"]
        inverters = sum(e["inverters"] for e in elements)
        inversion = (len(flops) + inverters) % 2
        rows.append((chain, len(flops), len(latches), inverters, inversion))
        if chain in broken:
            print(f"chain {chain:2d}: broken after {len(flops)} flops")
            continue
        print(f"chain {chain:2d}: {len(flops):5d} flops, {len(latches):2d} lockup latches, "
              f"{inverters:3d} inverters, scan_out = {'inverted' if inversion else 'true'} scan_in")

    # the shift testbench reads one line a chain: length in cycles, inversion
    complete = not errors
    if args.chain_file and complete:
        with open(args.chain_file, "w") as handle:
            for _, flops, _, _, inversion in rows:
                handle.write(f"{inversion:01x}{flops:07x}\n")

    if args.figures and complete:
        errors += figures(netlist, chains, traced, rows, args)

    for error in errors[:200]:
        print("error:", error)
    if len(errors) > 200:
        print(f"error: {len(errors) - 200} more")
    print(f"SCAN CHAINS {'PASS' if not errors else 'FAIL'}")
    return 1 if errors else 0


def figures(netlist, chains, traced, rows, args):
    errors = []

    # balance
    counts = [flops for _, flops, _, _, _ in rows]
    ratio = max(counts) / min(counts) if min(counts) else float("inf")
    print(f"flops on chains: {sum(counts)}, shortest {min(counts)}, longest {max(counts)}, max/min {ratio:.4f}")
    if ratio > args.balance:
        errors.append(f"chain lengths {min(counts)} to {max(counts)}, max/min {ratio:.4f} above {args.balance}")

    # coverage
    on_chain = {e["name"] for elements in traced for e in elements if e["kind"] == "scan_flop"}
    lockups = {e["name"] for elements in traced for e in elements if e["kind"] == "latch"}
    exempt = {pattern: 0 for pattern in args.exempt}
    for name, (master, _) in sorted(netlist.insts.items()):
        kind = kind_of(master)
        if kind not in ("scan_flop", "flop", "latch"):
            continue
        if name in on_chain or name in lockups:
            continue
        matched = [pattern for pattern in args.exempt if fnmatch.fnmatchcase(name, pattern)]
        if matched:
            exempt[matched[0]] += 1
            continue
        errors.append(f"{name} ({base_name(master)}) is on no chain")
    print("kept off the chains: " + ", ".join(f"{pattern} {count}" for pattern, count in exempt.items()))

    # lockup latches
    needed = 0
    branches = defaultdict(int)
    for chain, elements in enumerate(traced):
        previous = None
        between = []
        for element in elements:
            if element["kind"] == "latch":
                between.append(element)
                continue
            if element["kind"] != "scan_flop":
                continue
            clock = chains.clock(element["name"])
            if clock["root"] is None or clock["root"].startswith("logic"):
                errors.append(f"chain {chain}: {element['name']} has no clock from a port ({clock['root']})")
            element["clock"] = clock
            element["branch"] = chains.branch(clock, element["name"]) if clock["root"] == args.branch_root else None
            if element["branch"] is not None:
                branches[element["branch"]] += 1
            if previous is not None:
                crossing = (clock["root"] != previous["clock"]["root"] or element["branch"] != previous["branch"])
                if crossing:
                    needed += 1
                    if not between:
                        errors.append(f"chain {chain}: no lockup latch from {previous['name']} "
                                      f"({previous['clock']['root']}, {previous['branch']}) to {element['name']} "
                                      f"({clock['root']}, {element['branch']})")
                for latch in between:
                    errors += check_latch(netlist, chains, chain, latch, previous, args.branch_root)
                # a falling-edge register after a rising-edge one takes the same bit and loses its own
                if edge(netlist, previous) == "rise" and edge(netlist, element) == "fall" and not between:
                    errors.append(f"chain {chain}: {element['name']} captures on the falling edge after "
                                  f"{previous['name']}, so one bit is lost")
            previous = element
            between = []
    largest = sorted(branches.items(), key=lambda item: -item[1])[:4]
    print(f"{args.branch_root} branches: {len(branches)}, largest "
          + ", ".join(f"{name} ({count} registers)" for name, count in largest))
    print(f"lockup latches: {len(lockups)} on the chains, {needed} clock or branch changes between registers")
    return errors


def edge(netlist, element):
    rising = base_name(netlist.master(element["name"])).startswith("SDFH")
    return "rise" if rising != bool(element["clock"]["inverted"]) else "fall"


# A lockup latch holds through the launching register's active phase, so it
# must be clocked from that register's branch and open in its other phase.
def check_latch(netlist, chains, chain, latch, launch, branch_root):
    errors = []
    clock = chains.clock(latch["name"])
    branch = chains.branch(clock, latch["name"]) if clock["root"] == branch_root else None
    if clock["root"] != launch["clock"]["root"] or branch != launch["branch"]:
        errors.append(f"chain {chain}: lockup {latch['name']} clocked from {clock['root']}, {branch}, "
                      f"not from its launching register's {launch['clock']['root']}, {launch['branch']}")
    low = base_name(netlist.master(latch["name"])).startswith("DLL") != bool(clock["inverted"])
    if low != (edge(netlist, launch) == "rise"):
        errors.append(f"chain {chain}: lockup {latch['name']} is open while {launch['name']} launches")
    return errors


if __name__ == "__main__":
    sys.exit(main())
