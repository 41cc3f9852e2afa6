#!/usr/bin/env python3
"""Fan-in cones of changed registers, for the layout ECO."""

import argparse
import gzip
import re
import sys

CLOCK_PINS = {"CLK"}


def fail(message):
    sys.exit(f"eco_cones: {message}")


def read_directions(lef_files):
    """Pin directions of every macro that the LEF files define."""
    directions = {}
    for path in lef_files:
        opener = gzip.open if path.endswith(".gz") else open
        macro = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path):
    """Instances, port directions and net aliases of a flat structural netlist."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statements = text.split(";")
    ports = {}
    instances = {}
    aliases = []
    identifier = r"(\\\S+|[A-Za-z_][\w$]*)"
    for statement in statements:
        statement = " ".join(statement.split())
        if not statement:
            continue
        head = statement.split()[0]
        if head in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement)
            direction, _, high, low, names = match.groups()
            for name in names.split(","):
                name = unescape(name)
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            continue
        if head in ("wire", "module", "endmodule", "reg"):
            continue
        if head == "assign":
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if not match:
                fail(f"unread assignment: {statement[:120]}")
            aliases.append((unescape(match.group(1)), unescape(match.group(2))))
            continue
        match = re.match(r"(\S+)\s+" + identifier + r"\s*\((.*)\)$", statement)
        if not match:
            if statement.startswith("endmodule"):
                continue
            fail(f"unread statement: {statement[:120]}")
        master, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if net.startswith("{"):
                bits = [unescape(item) for item in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = unescape(net)
        instances[unescape(name)] = (master, pins)
    return ports, instances, aliases


def is_register(master):
    return master.startswith(("DFF", "SDF", "ICG")) or master.startswith("fakeram")


def function_of(master):
    match = re.match(r"([A-Z0-9]+?)x\d", master)
    return match.group(1) if match else master


def signatures(instances, find, driver, directions, table):
    """Number each net by the function it computes of registers, macros and ports."""
    memo = {}

    def number(key):
        if key not in table:
            table[key] = len(table)
        return table[key]

    def net_number(net):
        net = find(net)
        if net in memo:
            return memo[net]
        memo[net] = None
        source = driver.get(net)
        if source is None:
            result = None
        elif source[0] is None:
            result = number(("port", source[1]))
        else:
            name, pin = source
            master, pins = instances[name]
            if is_register(master):
                result = number(("pin", name, pin))
            else:
                inputs = []
                for input_pin in sorted(pins):
                    if directions[master].get(input_pin) == "INPUT":
                        inputs.append((input_pin, net_number(pins[input_pin])))
                if any(value is None for _, value in inputs):
                    result = None
                elif function_of(master) == "BUF" and len(inputs) == 1:
                    result = inputs[0][1]
                else:
                    result = number(("gate", function_of(master), pin, tuple(inputs)))
        memo[net] = result
        return result

    return net_number


def match_base(base_ports, base_instances, base_aliases, ports, instances, find, driver, directions):
    """Nets of the new netlist that a gate of the base netlist already computes, by base pin."""
    sys.setrecursionlimit(100000)
    base_parent = {}

    def base_find(net):
        while base_parent.get(net, net) != net:
            net = base_parent[net]
        return net

    for left, right in base_aliases:
        a, b = base_find(left), base_find(right)
        if a != b:
            base_parent[a] = b
    base_driver = {}
    for name, (master, pins) in base_instances.items():
        for pin, net in pins.items():
            if directions.get(master, {}).get(pin) == "OUTPUT":
                base_driver[base_find(net)] = (name, pin)
    for port, direction in base_ports.items():
        if direction == "input":
            base_driver[base_find(port)] = (None, port)

    # Number both netlists in one table, so equal numbers mean equal functions
    table = {}
    base_number = signatures(base_instances, base_find, base_driver, directions, table)
    by_number = {}
    for net, source in base_driver.items():
        if source[0] is None or is_register(base_instances[source[0]][0]):
            continue
        if function_of(base_instances[source[0]][0]) == "BUF":
            continue
        value = base_number(net)
        if value is not None and value not in by_number:
            by_number[value] = f"{source[0]}/{source[1]}"
    new_number = signatures(instances, find, driver, directions, table)
    shared = {}
    for net, source in driver.items():
        if source[0] is None or is_register(instances[source[0]][0]):
            continue
        value = new_number(net)
        if value is not None and value in by_number:
            shared[net] = by_number[value]
    return shared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lef", action="append", required=True, help="LEF with pin directions")
    parser.add_argument("--register", action="append", required=True, help="changed registers, a regular expression on names")
    parser.add_argument("--base", help="netlist of the base layout's RTL, whose equal gates are shared")
    parser.add_argument("--prefix", default="eco1_", help="prefix of new gate and net names")
    parser.add_argument("--out", required=True, help="Tcl data for the ECO stage")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    ports, instances, aliases = read_netlist(args.netlist)
    print(f"eco_cones: {len(instances)} instances and {len(ports)} port bits in {args.netlist}")

    # Merge assigned nets into one name
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        a, b = find(left), find(right)
        if a != b:
            parent[a] = b

    # Index drivers
    driver = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            fail(f"no LEF for {master} ({name})")
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                fail(f"{master} has no pin {pin}")
            if direction == "OUTPUT":
                net = find(net)
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = (name, pin)
    for port, direction in ports.items():
        if direction == "input":
            driver[find(port)] = (None, port)

    # Pick the changed registers
    registers = sorted(name for name, (master, _) in instances.items()
                       if is_register(master) and any(re.fullmatch(pattern, name) for pattern in args.register))
    for pattern in args.register:
        if not any(re.fullmatch(pattern, name) for name in registers):
            fail(f"no register matches {pattern}")
    print(f"eco_cones: {len(registers)} changed registers")

    # Find nets of the base netlist that compute the same function of the same registers
    # Gates are compared by function and pins, buffers are looked through, and registers, macros
    # and ports are leaves by name. A gate of the new cone that matches one of the base netlist
    # is not copied: its loads join the base gate's output in the layout.
    shared = {}
    if args.base:
        base_ports, base_instances, base_aliases = read_netlist(args.base)
        shared = match_base(base_ports, base_instances, base_aliases, ports, instances, find, driver, directions)

    # Walk each register's data inputs back to registers, macros, ports and shared gates
    gates = set()
    leaves = {}
    stack = []
    for name in registers:
        master, pins = instances[name]
        for pin, net in pins.items():
            if directions[master][pin] == "INPUT" and pin not in CLOCK_PINS:
                stack.append(find(net))
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in driver:
            fail(f"net {net} has no driver")
        source, pin = driver[net]
        if source is None:
            leaves[net] = ("port", pin)
            continue
        master, pins = instances[source]
        if is_register(master):
            leaves[net] = ("pin", f"{source}/{pin}")
            continue
        if net in shared:
            leaves[net] = ("pin", shared[net])
            continue
        gates.add(source)
        for input_pin, input_net in pins.items():
            if directions[master][input_pin] == "INPUT":
                stack.append(find(input_net))
    shared_leaves = sum(1 for net in leaves if net in shared)
    print(f"eco_cones: {shared_leaves} cone nets taken from equal gates of the base netlist")

    # Count the cone by kind
    print(f"eco_cones: {len(gates)} gates in the cones, {len(leaves)} leaf nets")
    leaf_registers = sorted({value.rsplit("/", 1)[0] for kind, value in leaves.values() if kind == "pin"})
    new_registers = [name for name in leaf_registers if name in registers]
    print(f"eco_cones: leaves on {len(leaf_registers)} registers and macros "
          f"({len(new_registers)} of them changed), {sum(1 for k, _ in leaves.values() if k == 'port')} ports")

    # Write the cells, nets and connections as Tcl lists
    def quote(text):
        return "{" + text + "}"

    with open(args.out, "w") as handle:
        handle.write(f"# Generated by scripts/eco_cones.py from {args.netlist}\n")
        handle.write("set eco_registers {\n")
        for name in registers:
            master, pins = instances[name]
            connections = " ".join(f"{pin} {quote(find(net))}" for pin, net in sorted(pins.items()))
            handle.write(f"    {{{quote(name)} {master} {{{connections}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_gates {\n")
        for name in sorted(gates):
            master, pins = instances[name]
            connections = " ".join(f"{pin} {quote(find(net))}" for pin, net in sorted(pins.items()))
            handle.write(f"    {{{quote(name)} {master} {{{connections}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_leaves {\n")
        for net in sorted(leaves):
            kind, value = leaves[net]
            handle.write(f"    {quote(net)} {{{kind} {quote(value)}}}\n")
        handle.write("}\n")
        handle.write(f"set eco_prefix {args.prefix}\n")
    print(f"eco_cones: wrote {args.out}")


if __name__ == "__main__":
    main()
