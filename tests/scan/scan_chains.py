#!/usr/bin/env python3
# Scan chain tracer

import argparse
import math
import re
import sys

PATTERN_CYCLES = 256

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", re.S)
DECLARATION = re.compile(r"\b(input|output)\b\s*(?:wire|reg)?\s*(?:\[[^\]]*\])?\s*([^;]*);")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


# Read pin directions of the cell and macro models
def read_directions(paths):
    directions = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = directions.setdefault(match.group(1), {})
            for kind, names in DECLARATION.findall(match.group(2)):
                for name in names.split(","):
                    name = name.strip()
                    if name:
                        pins[name] = kind
    return directions


# Read the flat netlist into instances and net aliases
def read_netlist(path):
    text = strip_comments(open(path).read())
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances = {}
    aliases = {}
    ports = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output"):
            match = re.match(r"(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)", statement)
            width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
            ports[match.group(4)] = (match.group(1), width)
            continue
        if head == "wire":
            continue
        match = ASSIGN.match(statement)
        if match:
            aliases[match.group(1)] = match.group(2)
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise SystemExit("scan chains: cannot read netlist statement: " + statement[:120])
        master, name, pins = match.groups()
        instances[name] = (master, dict(PIN.findall(pins)))
    return instances, aliases, ports


def cell_kind(master):
    base = re.sub(r"_ASAP7_75t_\w+$", "", master)
    if base.startswith("SDFH"):
        return "rising"
    if base.startswith("SDFL"):
        return "falling"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    if base.startswith("ICG"):
        return "gate"
    return "other"


class Netlist:
    def __init__(self, instances, aliases, directions):
        self.instances = instances
        self.aliases = aliases
        self.drivers = {}
        missing = set()
        for name, (master, pins) in instances.items():
            if master not in directions:
                missing.add(master)
                continue
            for pin, net in pins.items():
                if directions[master].get(pin) == "output" and net:
                    self.drivers.setdefault(net, []).append((name, pin))
        if missing:
            raise SystemExit("scan chains: no model for " + ", ".join(sorted(missing)))

    # Follow assigns back to the net that a cell or port drives
    def source(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def driver(self, net):
        drivers = self.drivers.get(self.source(net), [])
        if len(drivers) != 1:
            return None, len(drivers)
        return drivers[0], 1

    def input_net(self, name, pin):
        return self.instances[name][1].get(pin, "")

    # Find a flop's clock inversion and clock mux from its clock pin
    def clock(self, name):
        net = self.input_net(name, "CLK")
        inverted = False
        for _ in range(64):
            found, count = self.driver(net)
            if found is None:
                return inverted, "no driver on " + plain(self.source(net) or "(open)")
            cell = found[0]
            master = self.instances[cell][0]
            if plain(cell).endswith("clock_mux/u_and_or"):
                return inverted, plain(cell)[:-len("/u_and_or")]
            kind = cell_kind(master)
            if kind == "gate":
                net = self.input_net(cell, "CLK")
            elif kind in ("buffer", "inverter"):
                inverted ^= kind == "inverter"
                net = self.input_net(cell, "A")
            else:
                return inverted, "clock through " + master
        return inverted, "clock path too deep"

    # Walk from scan_out back to scan_in through flops, buffers and inverters
    def trace(self, index):
        net = "scan_out[%d]" % index
        flops = []
        inverters = 0
        visited = set()
        while True:
            net = self.source(net)
            if net == "scan_in[%d]" % index:
                break
            if net in self.inputs:
                return None, "reaches port %s after %d flops" % (plain(net), len(flops))
            found, count = self.driver(net)
            if found is None:
                what = "no driver" if count == 0 else "%d drivers" % count
                return None, "%s on net %s after %d flops" % (what, plain(net) or "(open)", len(flops))
            cell, pin = found
            if cell in visited:
                return None, "loop at " + plain(cell)
            visited.add(cell)
            master = self.instances[cell][0]
            kind = cell_kind(master)
            if kind in ("rising", "falling"):
                if pin != "QN":
                    return None, "%s reached through pin %s" % (plain(cell), pin)
                flops.append(cell)
                inverters += 1
                net = self.input_net(cell, "SI")
            elif kind in ("buffer", "inverter"):
                inverters += kind == "inverter"
                net = self.input_net(cell, "A")
            else:
                return None, "link from %s (%s) into the chain after %d flops" % (
                    plain(cell), master, len(flops))
        flops.reverse()
        return (flops, inverters % 2), ""


# Count the cycles from a bit at scan_in to its sample at scan_out
# Times are in half periods. scan_in changes at 0.5, rising edges are odd,
# falling edges even, and scan_out is sampled at 2t + 1.5.
def latency(netlist, flops):
    ready = 0.5
    for cell in flops:
        inverted, _ = netlist.clock(cell)
        falling = (cell_kind(netlist.instances[cell][0]) == "falling") != inverted
        edge = math.floor(ready) + 1
        if (edge % 2 == 0) != falling:
            edge += 1
        ready = edge
    return math.ceil((ready - 1.5) / 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--stubs", required=True)
    parser.add_argument("--chains", type=int, default=16)
    args = parser.parse_args()

    print("scan chains: reading " + args.netlist)
    instances, aliases, ports = read_netlist(args.netlist)
    masters = {master for master, _ in instances.values()}
    directions = read_directions(args.models)

    # Write models for clock gates and pinless cells, which the Liberty models leave out
    stubs = []
    for master in sorted(masters - set(directions)):
        used = [pins for m, pins in instances.values() if m == master]
        if cell_kind(master) == "gate":
            stubs.append(ICG_MODEL.replace("MASTER", master))
            directions[master] = {"GCLK": "output", "ENA": "input", "SE": "input", "CLK": "input"}
        elif all(not pins for pins in used):
            stubs.append("module %s;\nendmodule\n" % master)
            directions[master] = {}
    with open(args.stubs, "w") as stub_file:
        stub_file.write("// Generated by tests/scan/scan_chains.py from the netlist's cell list\n\n")
        stub_file.write("\n".join(stubs))

    for port in ("scan_in", "scan_out"):
        if ports.get(port, ("", 0))[1] != args.chains:
            raise SystemExit("scan chains: %s is not %d bits wide" % (port, args.chains))

    netlist = Netlist(instances, aliases, directions)
    netlist.inputs = {"%s[%d]" % (name, bit) if width > 1 else name
                      for name, (kind, width) in ports.items() if kind == "input" for bit in range(width)}

    # Trace every chain
    rows = []
    on_chain = set()
    print("%5s  %-26s %6s  %7s  %6s  %s" % ("chain", "domain", "flops", "latency", "invert", "first flop"))
    for index in range(args.chains):
        result, problem = netlist.trace(index)
        if result is None:
            print("%5d  chain not traced: %s" % (index, problem))
            rows.append((0, 0, 0, 0))
            continue
        flops, parity = result
        on_chain.update(flops)
        domains = sorted({netlist.clock(cell)[1] for cell in flops})
        delay = latency(netlist, flops)
        print("%5d  %-26s %6d  %7d  %6d  %s" % (index, ",".join(domains), len(flops), delay, parity,
                                                  plain(flops[0])))
        rows.append((1, len(flops), delay, parity))

    # Count the scan flops that no chain reaches, the spare flops aside, which must stay off every chain
    scan_flops = [name for name, (master, _) in instances.items()
                  if cell_kind(master) in ("rising", "falling")]
    spares = {name for name in scan_flops if plain(name).startswith("spare_")}
    strays = sorted(set(scan_flops) - on_chain - spares) + sorted(spares & on_chain)
    print("scan chains: %d of %d scan flops on the chains, %d spare flops left out"
          % (len(on_chain), len(scan_flops), len(spares - on_chain)))
    for name in strays[:10]:
        print("  %s: %s" % ("spare on a chain" if name in spares else "on no chain", plain(name)))

    # Write the table that the testbench reads
    shift_cycles = max(row[2] for row in rows) + PATTERN_CYCLES
    with open(args.table, "w") as table:
        table.write("%x\n%x\n" % (shift_cycles, len(strays)))
        for row in rows:
            table.write("%x %x %x %x\n" % row)
    print("scan chains: %d shift cycles, table in %s" % (shift_cycles, args.table))


ICG_MODEL = """module MASTER (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA;
    input SE;
    input CLK;

    reg enable_latch;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
"""

if __name__ == "__main__":
    sys.exit(main())
