"""Trace the scan chains of a flat layout netlist for the scan flush testbench,
or write a copy of the netlist with one chain broken.

    python3 scripts/scan_flush.py chains NETLIST CHAINS PACKAGE ORDER
    python3 scripts/scan_flush.py break NETLIST CHAIN BROKEN
"""
import re
import sys
from collections import defaultdict

NAME = r"[A-Za-z_][A-Za-z0-9_$]*"
IDENTIFIER = rf"(?:\\\S+|{NAME})"
NET = rf"(?:\\\S+|{NAME}(?:\s*\[\s*\d+\s*\])?|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\{{[^{{}}]*\}})"
SPACE = re.compile(r"(?:\s+|//[^\n]*|/\*.*?\*/)*", re.S)
WORD = re.compile(NAME)
HEADER = re.compile(rf"module\s+({IDENTIFIER})\s*(?:\([^;]*\))?\s*;")
DECLARATION = re.compile(r"(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;]*);")
ASSIGN = re.compile(rf"assign\s+({NET})\s*=\s*({NET})\s*;")
INSTANCE = re.compile(rf"({NAME})\s+({IDENTIFIER})\s*\(")
PIN = re.compile(rf"\s*\.\s*({NAME})\s*\(\s*({NET})?\s*\)\s*,?")
CLOSE = re.compile(r"\s*\)\s*;")

BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)
# a hop can hold long runs of repair buffers, but never this many
HOP_LIMIT = 256


class NetlistError(Exception):
    pass


def net_name(text):
    return text if text.startswith("\\") else re.sub(r"\s+", "", text)


class Netlist:
    """A flat netlist as write_verilog gives it: declarations, assigns and instances with named pins."""

    def __init__(self, text):
        self.text = text
        self.instances = {}
        self.masters = {}
        self.spans = {}
        self.ports = {}
        self.aliases = []
        self.parse()

    def fail(self, position, what):
        line = self.text.count("\n", 0, position) + 1
        raise NetlistError(f"line {line}: {what} at {self.text[position:position + 40]!r}")

    def parse(self):
        text = self.text
        position = SPACE.match(text, 0).end()
        header = HEADER.match(text, position)
        if not header:
            self.fail(position, "no module header")
        self.module = header.group(1)
        position = header.end()
        while True:
            position = SPACE.match(text, position).end()
            word = WORD.match(text, position)
            if not word:
                self.fail(position, "unreadable statement")
            if word.group() == "endmodule":
                position = SPACE.match(text, word.end()).end()
                if position != len(text):
                    self.fail(position, "text after endmodule")
                return
            if word.group() in ("input", "output", "inout", "wire"):
                match = DECLARATION.match(text, position)
                if not match:
                    self.fail(position, "unreadable declaration")
                if match.group(1) != "wire":
                    high = None if match.group(2) is None else int(match.group(2))
                    low = None if match.group(3) is None else int(match.group(3))
                    for name in match.group(4).split(","):
                        self.ports[name.strip()] = (match.group(1), high, low)
            elif word.group() == "assign":
                match = ASSIGN.match(text, position)
                if not match:
                    self.fail(position, "unreadable assign")
                self.aliases.append((net_name(match.group(2)), net_name(match.group(1))))
            else:
                match = self.instance(position)
            position = match.end()

    def instance(self, position):
        text = self.text
        match = INSTANCE.match(text, position)
        if not match:
            self.fail(position, "unreadable instance")
        master, name = match.groups()
        pins = {}
        spans = {}
        while True:
            close = CLOSE.match(text, match.end())
            if close:
                break
            match = PIN.match(text, match.end())
            if not match:
                self.fail(position, f"unreadable connection of {name}")
            if match.group(2) is not None:
                pins[match.group(1)] = net_name(match.group(2))
                spans[match.group(1)] = match.span(2)
        if name in self.instances:
            self.fail(position, f"instance {name} twice")
        self.instances[name] = pins
        self.masters[name] = master
        self.spans[name] = spans
        return close


def is_scan_flop(master):
    return master.startswith("SDF")


def trace(netlist, chains):
    """Each chain's flops from scan_in[i] on and its sense, with the problems met."""
    loads = defaultdict(list)
    for instance, pins in netlist.instances.items():
        master = netlist.masters[instance]
        for pin, net in pins.items():
            if is_scan_flop(master) and pin == "SI":
                loads[net].append(("flop", instance, 0))
            elif master.startswith(BUFFERS + INVERTERS) and pin == "A":
                if "Y" not in pins:
                    raise NetlistError(f"{instance} ({master}) has no output Y")
                inverts = 1 if master.startswith(INVERTERS) else 0
                loads[net].append(("cell", pins["Y"], inverts))
    for source, target in netlist.aliases:
        loads[source].append(("cell", target, 0))
    for chain in range(chains):
        loads[f"scan_out[{chain}]"].append(("port", chain, 0))

    def next_stages(net):
        reached = []
        frontier = [(net, 0)]
        seen = {net}
        for _ in range(HOP_LIMIT):
            following = []
            for current, inversions in frontier:
                for kind, item, inverts in loads.get(current, ()):
                    if kind != "cell":
                        reached.append((kind, item, inversions))
                    elif item not in seen:
                        seen.add(item)
                        following.append((item, inversions + inverts))
            frontier = following
            if not frontier:
                break
        return reached

    flops = [name for name, master in netlist.masters.items() if is_scan_flop(master)]
    chained = {}
    results = []
    problems = []
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        stages = []
        inversions = 0
        ending = None
        while True:
            reached = next_stages(net)
            if len(reached) != 1:
                where = f"after {stages[-1]}" if stages else f"from scan_in[{chain}]"
                names = ", ".join(str(item) for _, item, _ in reached[:4]) or "nothing"
                ending = f"has a hop {where} that reaches {len(reached)} scan inputs or outputs ({names})"
                break
            kind, item, hop_inversions = reached[0]
            inversions += hop_inversions
            if kind == "port":
                if item != chain:
                    ending = f"ends at scan_out[{item}]"
                break
            if item in chained:
                ending = f"runs into {item}, which is on chain {chained[item]}"
                break
            chained[item] = chain
            stages.append(item)
            inversions += 1
            net = netlist.instances[item].get("QN")
            if net is None:
                ending = f"stops at {item}, whose QN is open"
                break
        if ending:
            problems.append(f"chain {chain} {ending}, after {len(stages)} flip-flops")
        results.append((stages, inversions % 2))
    unchained = [name for name in flops if name not in chained]
    if unchained:
        problems.append(f"{len(unchained)} scan flip-flops are on no chain, such as {unchained[0]}")
    return flops, results, problems


def chains_command(netlist_path, chains, package_path, order_path):
    netlist = Netlist(open(netlist_path).read())
    for port in ("scan_in", "scan_out"):
        _, high, low = netlist.ports.get(port, (None, None, None))
        if high is None or abs(high - low) + 1 != chains:
            raise NetlistError(f"port {port} is not {chains} bits wide")
    flops, results, problems = trace(netlist, chains)
    lengths = [len(stages) for stages, _ in results]
    for chain, (stages, inverted) in enumerate(results):
        print(f"chain {chain}: {len(stages)} scan flip-flops, {'inverted' if inverted else 'true'}")
    print(f"trace: {sum(lengths)} of {len(flops)} scan flip-flops in {chains} chains of {min(lengths)} to {max(lengths)}")
    for problem in problems:
        print(f"error: {problem}")
    if problems or not flops or 0 in lengths:
        return 1

    with open(order_path, "w") as order:
        for chain, (stages, _) in enumerate(results):
            for position, name in enumerate(stages):
                order.write(f"{chain} {position} {name}\n")

    with open(package_path, "w") as package:
        # the package is read first, so the netlist, which has no timescale, takes this one
        package.write("`timescale 1ns / 1ps\n")
        package.write("package scan_flush_chains_pkg;\n")
        package.write(f"  localparam int CHAINS = {chains};\n")
        package.write(f"  localparam int SCAN_FLOPS = {len(flops)};\n")
        package.write(f"  localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        package.write(f"  localparam bit CHAIN_INVERTED [CHAINS] = '{{{', '.join(str(inverted) for _, inverted in results)}}};\n")
        package.write("endpackage\n")
    return 0


def break_command(netlist_path, chain, broken_path):
    """Feed a flop in the middle of CHAIN from the scan input of the flop before it."""
    text = open(netlist_path).read()
    netlist = Netlist(text)
    _, high, low = netlist.ports.get("scan_in", (None, None, None))
    if high is None:
        raise NetlistError("no port scan_in")
    _, results, problems = trace(netlist, abs(high - low) + 1)
    if problems:
        raise NetlistError(f"the netlist is broken already: {problems[0]}")
    stages = results[chain][0]
    position = len(stages) // 2
    skipped = stages[position - 1]
    flop = stages[position]
    start, end = netlist.spans[flop]["SI"]
    net = netlist.instances[skipped]["SI"]
    if net.startswith("\\") and not text[end].isspace():
        net += " "
    with open(broken_path, "w") as broken:
        broken.write(text[:start] + net + text[end:])
    print(f"broken copy: on chain {chain}, {flop} (flop {position + 1} of {len(stages)}) takes the scan input of "
          f"{skipped}, which leaves the chain {len(stages) - 1} flip-flops long and of the other sense")
    return 0


def main(arguments):
    try:
        if len(arguments) == 5 and arguments[0] == "chains":
            return chains_command(arguments[1], int(arguments[2]), *arguments[3:])
        if len(arguments) == 4 and arguments[0] == "break":
            return break_command(arguments[1], int(arguments[2]), arguments[3])
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print(f"error: {error}")
        return 1
    print(__doc__.strip())
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
