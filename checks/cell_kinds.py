#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cell_kinds.py
# Cell counts by kind over a level's stages
# ----------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

STAGES = ["1_synth", "2_1_floorplan", "2_2_macros", "2_3_pins", "2_4_pdn", "2_5_scan_swap",
          "3_1_global_place", "3_2_scan_stitch", "3_3_place", "4_1_cts", "5_1_global_route",
          "5_2_route", "5_3_repair/5_3_eco", "5_4_slew", "6_1_fill", "6_final"]

KINDS = ["registers", "logic", "repair", "hold", "clock", "tie", "taps", "fill", "macros", "other"]

# ----------------------------------------------------------------------
# Name and master patterns
# ----------------------------------------------------------------------

KIT_CELL     = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL   = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|DLH|ASYNC)")
DELAY        = re.compile(r"^HB\d")
BUFFER       = re.compile(r"^(BUF|INV|CKINV)")
COMBINATIONAL = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|AO|OA|AOI|OAI|MAJ|MAJI|FA|HA|A2O1A1|O2A1O1)(\d|x)")
TIE          = re.compile(r"^TIE(HI|LO)")
TAP          = re.compile(r"^TAPCELL")
FILL         = re.compile(r"^(FILLER|DECAP)")

HOLD_NAME    = re.compile(r"^hold\d+$")
CLOCK_NAME   = re.compile(r"^(clkbuf_|clkload|clock_port_buffer\d+$|memory_clock_|.*_clock_delay(_trim)?\d*$)")
REPAIR_NAME  = re.compile(r"^(rebuffer|split|input|output|load_slew|max_cap|max_length|place|wire|fanout|gain)\d+$"
                          r"|^output_buffer_")
# Synthesis names its own cells _N_, and registers and kept cells after the RTL
SYNTH_NAME   = re.compile(r"^_\d+_$|[.$\[]")
REMAP_NAME   = re.compile(r"^remap\d+$")


def classify(name, master):
    if not KIT_CELL.search(master):
        return "macros"
    if FILL.match(master):
        return "fill"
    if TAP.match(master):
        return "taps"
    if TIE.match(master):
        return "tie"
    if SEQUENTIAL.match(master):
        return "registers"
    if DELAY.match(master) or HOLD_NAME.match(name):
        return "hold"
    if BUFFER.match(master):
        if CLOCK_NAME.match(name):
            return "clock"
        if REPAIR_NAME.match(name):
            return "repair"
        if SYNTH_NAME.search(name) or REMAP_NAME.match(name):
            return "logic"
        return "other"
    if COMBINATIONAL.match(master):
        return "logic"
    return "other"


def plain(name):
    return name.lstrip("\\").replace("\\", "").strip()

# ----------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------

class Unreadable(Exception):
    pass


def def_components(path):
    """Instance name to (master, x, y) from a DEF's COMPONENTS section."""
    cells = {}
    declared = None
    units = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                break
        if declared is None:
            raise Unreadable(f"{path}: no COMPONENTS section")
        entry = ""
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            entry += line
            if not line.rstrip().endswith(";"):
                continue
            fields = entry.split()
            entry = ""
            if len(fields) < 3 or fields[0] != "-":
                raise Unreadable(f"{path}: component line not understood: {' '.join(fields)[:120]}")
            position = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", " ".join(fields))
            x, y = (int(position.group(2)), int(position.group(3))) if position else (None, None)
            cells[plain(fields[1])] = (fields[2], x, y)
        else:
            raise Unreadable(f"{path}: COMPONENTS section has no end")
    if len(cells) != declared:
        raise Unreadable(f"{path}: {declared} components declared, {len(cells)} read")
    return cells, units or 1000.0


def verilog_instances(path, module):
    """Instance name to master for one module of a structural netlist."""
    cells = {}
    inside = False
    header = re.compile(r"^\s*module\s+(\S+?)\s*[(;]")
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0",
                "supply1"}
    with open(path) as handle:
        for line in handle:
            found = header.match(line)
            if found:
                inside = found.group(1) == module
                continue
            if not inside:
                continue
            if line.strip().startswith("endmodule"):
                inside = False
                continue
            found = instance.match(line)
            if found and found.group(1) not in keywords:
                cells[plain(found.group(2))] = (found.group(1), None, None)
    if not cells:
        raise Unreadable(f"{path}: no instances of module {module}")
    return cells


def def_nets(path):
    """Net name to its connections (instance, pin), PIN for ports, from a DEF."""
    nets = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                break
        else:
            raise Unreadable(f"{path}: no NETS section")
        name = None
        for line in handle:
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = plain(text.split()[1])
                nets[name] = []
                connecting = True
            if name is None or not connecting:
                continue
            head = text.split("+", 1)[0]
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                nets[name].append((plain(instance), pin))
            if "+" in text or text.endswith(";"):
                connecting = False
    return nets

# ----------------------------------------------------------------------
# Counting
# ----------------------------------------------------------------------

def count(cells):
    kinds = collections.Counter()
    unknown = collections.Counter()
    for name, (master, _, _) in cells.items():
        kind = classify(name, master)
        kinds[kind] += 1
        if kind == "other":
            unknown[master] += 1
    return kinds, unknown


def table(level, rows):
    width = 18
    print(f"{level}: cells by kind")
    print(f"{'stage':<{width}}" + "".join(f"{kind:>10}" for kind in KINDS) + f"{'total':>10}")
    for stage, kinds in rows:
        if kinds is None:
            continue
        print(f"{stage:<{width}}" + "".join(f"{kinds[kind]:>10}" for kind in KINDS)
              + f"{sum(kinds.values()):>10}")
    print()
    print(f"{level}: change from the stage before")
    print(f"{'stage':<{width}}" + "".join(f"{kind:>10}" for kind in KINDS) + f"{'total':>10}")
    before = None
    for stage, kinds in rows:
        if kinds is None:
            continue
        if before is not None:
            print(f"{stage:<{width}}" + "".join(f"{kinds[kind] - before[kind]:>+10}" for kind in KINDS)
                  + f"{sum(kinds.values()) - sum(before.values()):>+10}")
        before = kinds
    print()
    print(f"{level}: stage that adds the most of each kind")
    for kind in KINDS:
        best, gain, before = None, 0, None
        for stage, kinds in rows:
            if kinds is None:
                continue
            step = kinds[kind] - (before[kind] if before else 0)
            if step > gain:
                best, gain = stage, step
            before = kinds
        if best:
            print(f"  {kind:<10} {best} (+{gain})")
    print()

# ----------------------------------------------------------------------
# Candidates for removal
# ----------------------------------------------------------------------

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "H", "L", "GCLK"}


def candidates(cells, nets, units, reach):
    """Repair buffers with one load and a driver both near, and near pairs back to back."""
    driver_of = {}
    loads_of = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance in cells and pin in OUTPUT_PINS:
                driver_of[net] = instance
        loads_of[net] = [(instance, pin) for instance, pin in pins
                         if not (instance in cells and pin in OUTPUT_PINS)]
    input_net = {}
    output_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance in cells and BUFFER.match(cells[instance][0]):
                if pin in OUTPUT_PINS:
                    output_net[instance] = net
                else:
                    input_net[instance] = net

    def distance(first, second):
        a, b = cells.get(first), cells.get(second)
        if not a or not b or a[1] is None or b[1] is None:
            return None
        return (abs(a[1] - b[1]) + abs(a[2] - b[2])) / units

    short, chained = [], []
    for instance, (master, _, _) in cells.items():
        if classify(instance, master) != "repair" or not master.startswith("BUF"):
            continue
        if instance.startswith(("input", "output")):
            continue
        source, sink = input_net.get(instance), output_net.get(instance)
        if source is None or sink is None:
            continue
        loads = loads_of.get(sink, [])
        driver = driver_of.get(source)
        if len(loads) == 1 and loads[0][0] != "PIN" and driver:
            near_load = distance(instance, loads[0][0])
            near_driver = distance(instance, driver)
            if near_load is not None and near_driver is not None and near_load <= reach and near_driver <= reach:
                short.append(instance)
        if driver and cells[driver][0].startswith("BUF") and classify(driver, cells[driver][0]) == "repair" \
                and len(loads_of.get(source, [])) == 1:
            apart = distance(instance, driver)
            if apart is not None and apart <= reach:
                chained.append(instance)
    return short, chained

# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Count a level's cells by kind at every stage.")
    parser.add_argument("results", help="a level's build folder")
    parser.add_argument("--design", help="top module of the synthesized netlist (the folder's name)")
    parser.add_argument("--stages", nargs="+", default=STAGES,
                        help="stage names in flow order, alternatives of one stage joined by /")
    parser.add_argument("--absent", nargs="*", default=[], help="stages that this level's flow does not have")
    parser.add_argument("--candidates", action="store_true", help="look for buffers that serve nothing")
    parser.add_argument("--reach", type=float, default=5.0, help="um, for a near driver and load")
    parser.add_argument("--examples", type=int, default=0, help="candidates to list of each rule")
    args = parser.parse_args()

    level = os.path.basename(os.path.normpath(args.results))
    design = args.design or level
    rows = []
    failures = []
    final = None
    for names in args.stages:
        # The ECO stage was renamed, and older builds keep the old name.
        for stage in names.split("/"):
            path = os.path.join(args.results, stage + (".v" if stage == "1_synth" else ".def"))
            if os.path.exists(path):
                break
        else:
            stage = names.split("/")[0]
            if stage in args.absent:
                print(f"{level}: {stage}: not a stage of this level")
            else:
                print(f"{level}: {stage}: missing ({path})")
                failures.append(f"{stage} missing")
            rows.append((stage, None))
            continue
        try:
            if stage == "1_synth":
                cells = verilog_instances(path, design)
                units = None
            else:
                cells, units = def_components(path)
        except (Unreadable, ValueError, OSError) as error:
            print(f"{level}: {stage}: cannot be read: {error}")
            failures.append(f"{stage} unreadable")
            rows.append((stage, None))
            continue
        kinds, unknown = count(cells)
        rows.append((stage, kinds))
        for master, number in sorted(unknown.items()):
            print(f"{level}: {stage}: {number} cells of {master} not classified")
        if unknown:
            failures.append(f"{stage} has {sum(unknown.values())} cells not classified")
        if stage != "1_synth":
            final = (stage, path, cells, units)
    print()
    table(level, rows)

    if args.candidates and final:
        stage, path, cells, units = final
        try:
            nets = def_nets(path)
        except (Unreadable, OSError) as error:
            print(f"{level}: {stage}: nets cannot be read: {error}")
            return 1
        short, chained = candidates(cells, nets, units, args.reach)
        print(f"{level}: candidates in {stage}, repair buffers (BUF) apart from port buffers")
        print(f"  one load, load and driver each within {args.reach:g} um: {len(short)}")
        print(f"  fed within {args.reach:g} um by a repair buffer whose only load it is: {len(chained)}")
        print(f"  either: {len(set(short) | set(chained))}")
        for instance in sorted(short)[:args.examples]:
            print(f"  example, near load and driver: {instance} {cells[instance][0]}")
        for instance in sorted(chained)[:args.examples]:
            print(f"  example, back to back: {instance} {cells[instance][0]}")
        print()

    if failures:
        print(f"{level}: FAIL: " + "; ".join(failures))
        return 1
    print(f"{level}: every cell classified")
    return 0


if __name__ == "__main__":
    sys.exit(main())
