#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP_LATCH = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(CK)?INV")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUTS = ("Y", "GCLK", "L", "H")
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(rf"^\s*({NAME})\s+({NAME})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(rf"\.({NAME})\s*\(\s*(\{{[^}}]*\}}|{NAME})?\s*\)")
ASSIGN = re.compile(rf"^\s*assign\s+({NAME})\s*=\s*({NAME})\s*$")


class Netlist:
    def __init__(self, path, top):
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.aliases = defaultdict(list)
        self.sources = {}
        self.drivers = {}
        text = path.read_text()
        match = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
        if not match:
            raise ValueError(f"{path} has no module {top}")
        for statement in match.group(1).split(";"):
            statement = statement.strip()
            if not statement or statement.split()[0] in ("input", "output", "inout", "wire"):
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.aliases[self.net(assign.group(2))].append(self.net(assign.group(1)))
                self.sources[self.net(assign.group(1))] = self.net(assign.group(2))
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                continue
            cell, name, body = instance.groups()
            name = self.net(name)
            self.cells[name] = cell
            for pin, value in CONNECTION.findall(body):
                if not value:
                    continue
                if value.startswith("{"):
                    nets = [self.net(part) for part in value[1:-1].split(",")]
                    for bit, net in enumerate(reversed(nets)):
                        self.pins[(name, f"{pin}[{bit}]")] = net
                        self.loads[net].append((name, f"{pin}[{bit}]"))
                else:
                    self.pins[(name, pin)] = self.net(value)
                    self.loads[self.net(value)].append((name, pin))
                    if pin in OUTPUTS:
                        self.drivers[self.net(value)] = name

    @staticmethod
    def net(name):
        name = name.strip()
        return name[1:] if name.startswith("\\") else name

    def follow(self, start, blocks):
        """Searches forward through buffers and inverters for the one next element of a chain."""
        found = []
        pending = [(start, False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out["):
                found.append(("port", net, None, inverted))
            for alias in self.aliases.get(net, []):
                pending.append((alias, inverted))
            for instance, pin in self.loads.get(net, []):
                cell = self.cells[instance]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", instance, None, inverted))
                elif LOCKUP_LATCH.match(cell) and pin == "D":
                    found.append(("latch", instance, None, inverted))
                elif instance in blocks and pin.startswith("scan_in["):
                    found.append(("block", instance, pin, inverted))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A" and (instance, "Y") in self.pins:
                    pending.append((self.pins[(instance, "Y")], inverted ^ bool(INVERTER.match(cell))))
        if len(found) != 1:
            raise ValueError(f"net {start} leads to {len(found)} chain elements: {found[:4]}")
        return found[0]


    def back(self, net):
        """Follows a net back through assigns, buffers and inverters to the cell or port that drives it."""
        inverted = False
        for _ in range(10_000):
            if net in self.sources:
                net = self.sources[net]
                continue
            driver = self.drivers.get(net)
            if driver is None:
                return None, net, inverted
            cell = self.cells[driver]
            if not (BUFFER.match(cell) or INVERTER.match(cell)):
                return driver, net, inverted
            inverted ^= bool(INVERTER.match(cell))
            net = self.pins[(driver, "A")]
        raise ValueError(f"net {net} loops back on itself")

    def clock_root(self, instance):
        """Follows a clock pin back through the tree and clock gates to its port, with its polarity."""
        net = self.pins[(instance, "CLK")]
        inverted = False
        for _ in range(100):
            driver, net, flipped = self.back(net)
            inverted ^= flipped
            if driver is None:
                return net, inverted
            if not CLOCK_GATE.match(self.cells[driver]):
                return driver, inverted
            net = self.pins[(driver, "CLK")]
        raise ValueError(f"clock of {instance} passes more than 100 clock gates")


def gating(netlist, flops, scan_enable):
    """Finds the clock gate before each chain flop and checks that every clock gate opens in shift."""
    gated = {}
    for flop in flops:
        driver, _, _ = netlist.back(netlist.pins[(flop, "CLK")])
        if driver is not None and CLOCK_GATE.match(netlist.cells[driver]):
            gated[flop] = driver
    gates = [name for name, cell in netlist.cells.items() if CLOCK_GATE.match(cell)]
    for gate in gates:
        test_enable = netlist.pins.get((gate, "SE"))
        if test_enable is None:
            raise ValueError(f"clock gate {gate} has no test enable")
        driver, net, inverted = netlist.back(test_enable)
        if driver is not None or net != scan_enable or inverted:
            source = f"{'inverted ' if inverted else ''}{driver or net}"
            raise ValueError(f"clock gate {gate} takes its test enable from {source}, not {scan_enable}")
    return len(gates), gated


def trace(netlist, chains, blocks):
    table = {}
    for index in range(chains):
        net = f"scan_in[{index}]"
        length = 0
        inverted = False
        path = []
        flops = []
        latches = []
        behind_gates = 0
        previous = None
        latched = False
        while True:
            try:
                kind, name, pin, inverting = netlist.follow(net, blocks)
            except ValueError as error:
                raise ValueError(f"chain {index} breaks after {length} flops: {error}") from None
            inverted ^= inverting
            if kind == "port":
                if name != f"scan_out[{index}]":
                    raise ValueError(f"chain {index} ends at {name}")
                break
            if kind == "flop":
                # a step between clock trees must pass a lock-up latch on the clock of the flop before it
                if previous is not None and not latched and \
                        netlist.clock_root(name) != netlist.clock_root(previous):
                    raise ValueError(f"chain {index} steps from {previous} to {name} on another clock "
                                     f"without a lock-up latch")
                length += 1
                flops.append(name)
                inverted = not inverted
                net = netlist.pins[(name, "QN")]
                previous = name
                latched = False
            elif kind == "latch":
                if previous is None or latched or netlist.clock_root(name) != netlist.clock_root(previous):
                    raise ValueError(f"chain {index}: lock-up latch {name} is not clocked by the flop before it")
                latches.append(name)
                net = netlist.pins[(name, "Q")]
                latched = True
            else:
                block_chain = int(pin[len("scan_in["):-1])
                inner = blocks[name][block_chain]
                length += inner["length"]
                behind_gates += inner["gated"]
                inverted ^= inner["inverted"]
                latches += [f"{name}/{latch}" for latch in inner["latches"]]
                previous = None
                latched = False
                path.append(f"{name} chain {block_chain}")
                net = netlist.pins[(name, f"scan_out[{block_chain}]")]
            if length > 1_000_000:
                raise ValueError(f"chain {index} loops")
        table[index] = {"length": length, "inverted": inverted, "through": path, "flops": flops,
                         "gated": behind_gates, "latches": latches}
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--max-over-mean", type=float, required=True, metavar="PERCENT",
                        help="how far the longest chain may lie above the mean length")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("PATTERN", "TABLE"),
                        help="instances of a hardened block and the chain table of its own netlist")
    parser.add_argument("--table", type=pathlib.Path, required=True)
    parser.add_argument("--include", type=pathlib.Path, required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of spare cells, which join no chain")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, arguments.top)
        blocks = {}
        for pattern, table in arguments.block:
            inner = {int(index): chain for index, chain in json.loads(pathlib.Path(table).read_text()).items()}
            for instance in netlist.cells:
                if re.fullmatch(pattern, instance):
                    blocks[instance] = inner
        table = trace(netlist, arguments.chains, blocks)
        chained = [flop for chain in table.values() for flop in chain["flops"]]
        gates, gated = gating(netlist, chained, arguments.scan_enable)
        spares = [name for name, cell in netlist.cells.items()
                  if SCAN_FLOP.match(cell) and name.startswith(arguments.spare_prefix)]
        spares_chained = sorted(set(spares) & set(chained))
        if spares_chained:
            raise ValueError(f"{len(spares_chained)} spare flops are in a chain, such as {spares_chained[0]}")
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: scan chains of {arguments.top}: {error}")
        sys.exit(1)

    for chain in table.values():
        chain["gated"] += sum(1 for flop in chain["flops"] if flop in gated)
    arguments.table.parent.mkdir(parents=True, exist_ok=True)
    arguments.table.write_text(json.dumps(table, indent=1))
    lengths = ", ".join(str(table[index]["length"]) for index in range(arguments.chains))
    inversions = ", ".join(str(int(table[index]["inverted"])) for index in range(arguments.chains))
    behind_gates = ", ".join(str(table[index]["gated"]) for index in range(arguments.chains))
    latch_counts = ", ".join(str(len(table[index]["latches"])) for index in range(arguments.chains))
    arguments.include.write_text(
        f"localparam int CHAINS = {arguments.chains};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_INVERTED [CHAINS] = '{{{inversions}}};\n"
        f"localparam int CHAIN_GATED [CHAINS] = '{{{behind_gates}}};\n"
        f"localparam int CHAIN_LATCHES [CHAINS] = '{{{latch_counts}}};\n")
    for index in range(arguments.chains):
        chain = table[index]
        through = f", through {', '.join(chain['through'])}" if chain["through"] else ""
        latches = f", lock-up latches {', '.join(chain['latches'])}" if chain["latches"] else ""
        print(f"{arguments.top} chain {index}: {chain['length']} flops, {chain['gated']} behind clock gates, "
              f"{'inverted' if chain['inverted'] else 'not inverted'}{through}{latches}")
    print(f"{arguments.top}: {gates} clock gates, each with its test enable on {arguments.scan_enable}, "
          f"{len(gated)} of its own chain flops behind {len(set(gated.values()))} of them")
    print(f"{arguments.top}: {len(spares)} spare flops, none in a chain")

    # balance
    longest = max(chain["length"] for chain in table.values())
    mean = sum(chain["length"] for chain in table.values()) / arguments.chains
    bound = mean * (1 + arguments.max_over_mean / 100)
    print(f"{arguments.top}: longest chain {longest} flops, {longest / mean - 1:.1%} above the mean of {mean:.1f}, "
          f"bound {bound:.1f} ({arguments.max_over_mean:g}% above the mean), {longest} shift cycles per pattern")
    if longest > bound:
        print(f"FAIL: scan chains of {arguments.top}: the longest chain holds {longest} flops, above the bound "
              f"of {bound:.1f}")
        sys.exit(1)
    print(f"PASS: {arguments.chains} scan chains of {arguments.top} traced")


if __name__ == "__main__":
    main()
