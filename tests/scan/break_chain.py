#!/usr/bin/env python3
# ----------------------------------------------------------------------
# break_chain.py
# Copy of a netlist with one scan connection broken
# ----------------------------------------------------------------------

import argparse
import re
import sys

import chains


def statement_span(text, name):
    """Start and end of the instance statement of name."""
    escaped = "\\" + name + " " if re.search(r"[^\w]", name) else name
    match = re.search(r"^\s*\w+\s+" + re.escape(escaped) + r"\s*\(", text, re.M)
    if match is None:
        sys.exit(f"break_chain: no instance {name}")
    end = text.index(");", match.end())
    return match.start(), end + 2


def connect(text, name, pin, net):
    start, end = statement_span(text, name)
    statement = text[start:end]
    changed, count = re.subn(r"\.%s\s*\((?:\\\S+\s|[^()])*\)" % pin, f".{pin}({net})", statement)
    if count != 1:
        sys.exit(f"break_chain: {name} has {count} {pin} pins")
    return text[:start] + changed + text[end:]


def net_text(net):
    return "\\" + net + " " if re.search(r"[^\w]", net) else net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--position", type=int, required=True, help="flip-flop from scan_in, from 1")
    parser.add_argument("--kind", choices=["bypass", "enable"], required=True,
                        help="bypass: the next flip-flop takes this one's scan input; "
                             "enable: this one's scan enable is tied low")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    outputs = chains.output_pins(options.models)
    _, ports, aliases, instances = chains.read_netlist(options.netlist)
    drivers = chains.driver_map(options.netlist, outputs, instances)
    members = chains.trace(options.chain, ports, aliases, drivers, instances)["members"]
    if not 1 <= options.position < len(members):
        sys.exit(f"break_chain: chain {options.chain} has {len(members)} flip-flops")
    flop = members[options.position - 1]

    text = open(options.netlist).read()
    if options.kind == "bypass":
        following = members[options.position]
        scan_input = chains.single(instances[flop][1], "SI")
        text = connect(text, following, "SI", net_text(scan_input))
        print(f"break_chain: {following} takes the scan input of {flop}, "
              f"chain {options.chain} loses flip-flop {options.position} of {len(members)}")
    else:
        text = connect(text, flop, "SE", "1'b0")
        print(f"break_chain: scan enable of {flop} tied low, "
              f"flip-flop {options.position} of {len(members)} on chain {options.chain}")
    with open(options.out, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
