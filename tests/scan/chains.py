#!/usr/bin/env python3
# ----------------------------------------------------------------------
# chains.py
# Scan chains traced through a netlist, against the stitch report
# ----------------------------------------------------------------------

import argparse
import re
import sys

SCAN_FLOP   = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER      = re.compile(r"^(BUF|HB\d|CKBUF)\w*_ASAP7_75t_")
INVERTER    = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
PHYSICAL    = re.compile(r"^(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_")
OUTPUT      = re.compile(r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)")
MODULE      = re.compile(r"^\s*module\s+(\w+)", re.M)
OWN_CHAIN   = re.compile(r"^(\S+)\s+scan_in\[(\d+)\]\s+(\d+) flip-flops\s*$")
BLOCK_CHAIN = re.compile(r"^(\S+)\s+scan_in\[(\d+)\]\s+block\s+(\S+)\s+chain\s+(\d+)\s*$")
MAX_STEPS   = 100000


# ----------------------------------------------------------------------
# Models and netlist
# ----------------------------------------------------------------------

def output_pins(paths):
    outputs = {}
    for path in paths:
        text = open(path).read()
        starts = [(match.start(), match.group(1)) for match in MODULE.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end].split("endmodule")[0]
            outputs[name] = set(OUTPUT.findall(body))
    return outputs


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return name


def split_top(text):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return [part.strip() for part in parts]


def bits(expression):
    # Bits of a pin connection, least significant first
    expression = expression.strip()
    if expression == "":
        return []
    if expression.startswith("{"):
        found = []
        for part in reversed(split_top(expression[1:-1])):
            found += bits(part)
        return found
    return [plain(expression)]


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if module is None:
        sys.exit(f"{path}: no module")
    body = module.group(3)

    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)

    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
        aliases[plain(left)] = plain(right)

    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);\s*$", re.M | re.S)
    for cell, name, pins in statement.findall(body):
        if cell in ("input", "output", "wire", "assign", "module"):
            continue
        if PHYSICAL.match(cell) and not pins.strip():
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(", pins):
            depth = 1
            position = pin.end()
            start = position
            while depth:
                char = pins[position]
                if char == "\\":
                    while not pins[position].isspace():
                        position += 1
                elif char == "(":
                    depth += 1
                elif char == ")":
                    depth -= 1
                position += 1
            connections[pin.group(1)] = bits(pins[start:position - 1])
        instances[plain(name)] = (cell, connections)
    return module.group(1), ports, aliases, instances


# ----------------------------------------------------------------------
# Stitch report
# ----------------------------------------------------------------------

def read_report(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip():
            continue
        own = OWN_CHAIN.match(line)
        block = BLOCK_CHAIN.match(line)
        if own:
            port = int(own.group(2))
            entry = {"domain": own.group(1), "length": int(own.group(3))}
        elif block:
            port = int(block.group(2))
            entry = {"block": block.group(1), "instance": block.group(3).replace("\\", ""),
                     "chain": int(block.group(4))}
        else:
            sys.exit(f"{path}:{number}: line not understood: {line}")
        if port in chains:
            sys.exit(f"{path}:{number}: scan_in[{port}] listed twice")
        chains[port] = entry
    return chains


# ----------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------

def single(connections, pin):
    found = connections.get(pin, [])
    return found[0] if len(found) == 1 else None


def trace(port, ports, aliases, drivers, instances):
    net = f"scan_out[{port}]"
    flops = 0
    inverters = 0
    buffers = 0
    blocks = []
    members = []
    for _ in range(MAX_STEPS):
        if net in aliases:
            net = aliases[net]
            continue
        source = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if source:
            return {"source": int(source.group(1)), "flops": flops, "inverters": inverters,
                    "buffers": buffers, "blocks": blocks, "members": members[::-1]}
        if net not in drivers:
            raise ValueError(f"net {net} has no driver")
        name, pin, bit = drivers[net]
        cell, connections = instances[name]
        if SCAN_FLOP.match(cell) and pin == "QN":
            flops += 1
            members.append(name)
            net = single(connections, "SI")
        elif BUFFER.match(cell):
            buffers += 1
            net = single(connections, "A")
        elif INVERTER.match(cell):
            inverters += 1
            net = single(connections, "A")
        elif pin == "scan_out" and "scan_in" in connections:
            blocks.append((name, bit))
            members.append(f"{name} chain {bit}")
            net = connections["scan_in"][bit]
        else:
            raise ValueError(f"net {net} is driven by {cell} {name} pin {pin}")
        if net is None:
            raise ValueError(f"{cell} {name} has an open input on the chain")
    raise ValueError(f"no scan_in within {MAX_STEPS} steps")


def driver_map(path, outputs, instances):
    drivers = {}
    for name, (cell, connections) in instances.items():
        if cell not in outputs:
            sys.exit(f"{path}: no model of {cell} ({name})")
        for pin in outputs[cell]:
            for bit, net in enumerate(connections.get(pin, [])):
                if re.fullmatch(r"\d+'[bh][0-9a-fA-FxzXZ]+", net):
                    continue
                drivers[net] = (name, pin, bit)
    return drivers


def chain_count(path, ports):
    width = ports.get("scan_in", (None, None))[1]
    if width is None or ports.get("scan_out", (None, None))[1] != width:
        sys.exit(f"{path}: scan_in and scan_out differ or are missing")
    return int(width[1:-1].split(":")[0]) + 1


def reference_orders(path, outputs):
    """Flip-flops of each chain of another netlist, scan_in first; None where broken."""
    _, ports, aliases, instances = read_netlist(path)
    drivers = driver_map(path, outputs, instances)
    orders = {}
    for port in range(chain_count(path, ports)):
        try:
            orders[port] = trace(port, ports, aliases, drivers, instances)["members"]
        except ValueError:
            orders[port] = None
    return orders


def compare_order(port, members, reference, path):
    if reference is None:
        return f"chain {port}: broken in {path}, so its order cannot be compared"
    for position, (mine, theirs) in enumerate(zip(members, reference)):
        if mine != theirs:
            return (f"chain {port}: position {position + 1} holds {mine}, "
                    f"{path} has {theirs} there")
    if len(members) != len(reference):
        return f"chain {port}: {len(members)} members, {len(reference)} in {path}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--block-length", type=int, default=1,
                        help="flip-flops that the simulation model of a hardened block puts in each chain")
    parser.add_argument("--reference",
                        help="netlist whose chains must hold the same flip-flops in the same order")
    parser.add_argument("--table", required=True)
    options = parser.parse_args()

    outputs = output_pins(options.models)
    design, ports, aliases, instances = read_netlist(options.netlist)
    report = read_report(options.report)
    drivers = driver_map(options.netlist, outputs, instances)
    count = chain_count(options.netlist, ports)

    orders = {}
    if options.reference:
        orders = reference_orders(options.reference, outputs)
        if len(orders) != count:
            print(f"ERROR {options.reference} has {len(orders)} chains, {options.netlist} {count}")
            return 1

    problems = []
    rows = []
    print(f"{design}: {count} chains in {options.netlist}")
    if options.reference:
        print(f"{design}: order of every chain against {options.reference}")
    print(f"{'port':>5} {'report':>20} {'traced':>7} {'inv':>4} {'buf':>4} {'inverted':>8} {'order':>6}  source")
    for port in range(count):
        expected = report.get(port)
        if expected is None:
            problems.append(f"scan_in[{port}] is not in the stitch report")
        try:
            found = trace(port, ports, aliases, drivers, instances)
        except ValueError as error:
            problems.append(f"chain {port}: {error}")
            length = expected.get("length", options.block_length) if expected else 0
            rows.append((port, length, 2))
            print(f"{port:>5} {'-':>20} {'broken':>7}")
            continue

        inverted = (found["flops"] + found["inverters"]) % 2
        length = found["flops"] + options.block_length * len(found["blocks"])
        if expected and "length" in expected:
            stated = str(expected["length"])
            if found["flops"] != expected["length"] or found["blocks"]:
                problems.append(f"chain {port}: {found['flops']} flip-flops traced, "
                                f"{expected['length']} in the report")
            length = expected["length"]
        elif expected:
            stated = f"{expected['instance']}:{expected['chain']}"
            if found["flops"] or [(expected["instance"], expected["chain"])] != found["blocks"]:
                problems.append(f"chain {port}: traced through {found['blocks']} and "
                                f"{found['flops']} flip-flops, report gives {stated}")
            length = options.block_length
        else:
            stated = "-"
        if found["source"] != port:
            problems.append(f"chain {port}: starts at scan_in[{found['source']}]")
        order = "-"
        if options.reference:
            difference = compare_order(port, found["members"], orders[port], options.reference)
            order = "same" if difference is None else "DIFF"
            if difference:
                problems.append(difference)
        rows.append((port, length, inverted))
        print(f"{port:>5} {stated:>20} {found['flops']:>7} {found['inverters']:>4} "
              f"{found['buffers']:>4} {inverted:>8} {order:>6}  scan_in[{found['source']}]")

    extra = sorted(set(report) - set(range(count)))
    if extra:
        problems.append(f"the report lists ports the netlist lacks: {extra}")

    # The table is written even for broken chains, so that the simulation still runs.
    with open(options.table, "w") as table:
        table.write(f"chains {count}\n")
        for port, length, inverted in rows:
            table.write(f"{port} {length} {inverted}\n")

    for problem in problems:
        print(f"ERROR {problem}")
    if problems:
        print(f"{design}: {len(problems)} problems in the traced chains")
        return 1
    if options.reference:
        print(f"{design}: every chain traced, matches the stitch report and keeps its order")
    else:
        print(f"{design}: every chain traced and matches the stitch report")
    return 0


if __name__ == "__main__":
    sys.exit(main())
