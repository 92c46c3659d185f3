#!/usr/bin/env python3
# ----------------------------------------------------------------------
# targets.py
# Layout and clock targets outside the sign-off
# ----------------------------------------------------------------------

import argparse
import bisect
import concurrent.futures
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
from flat_timing import timing_netlist

HERE = os.path.dirname(os.path.abspath(__file__))

# ----------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------

# Specification, section 11 (sign-off targets)
SLVT_SHARE_PCT = 28.0
HOLD_AREA_PCT  = 8.0
LANE_CHANNEL   = 12.0

# Specification, section 7.2 (53%), judged in the band of the placement check
LANE_UTILIZATION      = 53.0
LANE_UTILIZATION_BAND = (52.0, 56.0)

# Specification, sections 7.2 and 7.4 (2:1), within the placement check's 2%
ASPECT           = 2.0
ASPECT_TOLERANCE = 0.02

# Specification, section 7.7: 60 ps of the lane port budget for the skew
# between the levels, of which the lanes' clock pins may spread over all
LEVEL_SKEW = 60.0

# Specification, section 7.8: the lanes' registers and the top's are clocked
# within 10 ps of each other on the mean at both corners
LEVEL_BALANCE = 10.0


# ----------------------------------------------------------------------
# Tool runs
# ----------------------------------------------------------------------

def run(command, environment, log, timeout):
    """Figures printed as 'figure NAME VALUE', other lines kept; a problem or ''."""
    merged = dict(os.environ)
    merged.update(environment)
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, env=merged, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return {}, [], f"timed out after {timeout} s (see {log})"
    except OSError as error:
        return {}, [], str(error)
    figures = {}
    lines = []
    with open(log) as text:
        for line in text:
            words = line.split()
            if len(words) == 3 and words[0] == "figure":
                figures[words[1]] = words[2]
            else:
                lines.append(words)
    return figures, lines, "" if status == 0 else f"stopped with status {status} (see {log})"


def layout_run(args, level, definition, lefs, block):
    environment = {"LAYOUT_LEFS": " ".join(lefs), "LAYOUT_DEF": definition, "LAYOUT_BLOCK": block}
    command = [args.openroad, "-no_splash", "-exit", "-threads", "1", os.path.join(HERE, "layout_figures.tcl")]
    figures, _, problem = run(command, environment, os.path.join(args.out, f"layout_{level}.log"), args.timeout)
    return figures, problem


def clock_run(args, corner, libs):
    environment = {
        "CLOCK_LIBS": " ".join(libs),
        "CLOCK_NETLIST": os.path.join(args.out, "netlist", os.path.basename(args.top_netlist)),
        "CLOCK_DESIGN": args.top_design,
        "CLOCK_SPEF": args.top_spef,
        "CLOCK_SDC": args.top_sdc,
        "CLOCK_NAME": args.clock,
        "CLOCK_BLOCK": args.lane_master,
        "CLOCK_BLOCK_PIN": args.clock_pin,
    }
    command = [args.sta, "-no_init", "-no_splash", "-threads", "1", "-exit", os.path.join(HERE, "lane_clock.tcl")]
    figures, lines, problem = run(command, environment, os.path.join(args.out, f"clock_{corner}.log"), args.timeout)
    lanes = {}
    for words in lines:
        if len(words) == 6 and words[0] == "lane":
            try:
                lanes[words[1]] = [float(value) for value in words[2:]]
            except ValueError:
                problem = problem or f"lane {words[1]} has no propagated arrival: {' '.join(words[2:])}"
    return figures, lanes, problem


# ----------------------------------------------------------------------
# Lane insertion delay from its timing view
# ----------------------------------------------------------------------

def group_body(text, start):
    """Text inside the braces that open at or after start."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise ValueError("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.sub(r'[\s"\\]', "", text).split(",") if value]


def clock_tree_paths(path, pin):
    """{(min|max, rise|fall): (slews, delays)} of the pin's clock tree path tables."""
    with open(path) as view:
        text = view.read()
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)", text):
        body = group_body(text, match.end())
        index = re.search(r"index_1\s*\(([^)]*)\)", body)
        if index:
            templates[match.group(1)] = numbers(index.group(1))
    match = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)' % re.escape(pin), text)
    if not match:
        raise ValueError(f"no pin {pin} in {path}")
    body = group_body(text, match.end())
    tables = {}
    for timing in re.finditer(r"\btiming\s*\(\s*\)", body):
        group = group_body(body, timing.end())
        kind = re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path", group)
        if not kind:
            continue
        for edge in ("rise", "fall"):
            table = re.search(r"cell_%s\s*\(\s*(\w+)\s*\)" % edge, group)
            if not table:
                continue
            values = group_body(group, table.end())
            index = re.search(r"index_1\s*\(([^)]*)\)", values)
            slews = numbers(index.group(1)) if index else templates[table.group(1)]
            delays = numbers(re.search(r"values\s*\(([^)]*)\)", values).group(1))
            tables[(kind.group(1), edge)] = (slews, delays)
    for key in (("min", "rise"), ("max", "rise")):
        if key not in tables:
            raise ValueError(f"no {key[0]}_clock_tree_path for the rise of {pin} in {path}")
    return tables


def interpolate(table, slew):
    slews, delays = table
    if len(slews) == 1:
        return delays[0]
    index = min(max(bisect.bisect_right(slews, slew), 1), len(slews) - 1)
    x0, x1 = slews[index - 1], slews[index]
    y0, y1 = delays[index - 1], delays[index]
    return y0 + (y1 - y0) * (slew - x0) / (x1 - x0)


# ----------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------

def number(figures, key):
    try:
        return float(figures[key])
    except (KeyError, ValueError, TypeError):
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lane-placed-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--lane-master", default="zfa_lane")
    parser.add_argument("--lane-count", type=int, default=6)
    parser.add_argument("--top-design", default="zfa_top")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--clock-pin", default="clk")
    parser.add_argument("--lane-view-slow", required=True)
    parser.add_argument("--lane-view-fast", required=True)
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    lines = []
    notes = []

    def judge(ok, text):
        lines.append(("PASS" if ok else "FAIL", text))

    # Inputs
    views = {"slow": args.lane_view_slow, "fast": args.lane_view_fast}
    libraries = {"slow": args.slow_libs + [views["slow"]], "fast": args.fast_libs + [views["fast"]]}
    inputs = [args.lane_def, args.lane_placed_def, args.top_def, args.lane_lef, args.top_netlist,
              args.top_spef, args.top_sdc]
    inputs += args.lefs + libraries["slow"] + libraries["fast"]
    missing = sorted({path for path in inputs if not os.path.isfile(path)})

    layout = {}
    clocks = {}
    if not missing:
        timing_netlist(args.top_netlist, os.path.join(args.out, "netlist", os.path.basename(args.top_netlist)))
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            lane_job = pool.submit(layout_run, args, "lane", args.lane_def, args.lefs, "")
            placed_job = pool.submit(layout_run, args, "lane_placed", args.lane_placed_def, args.lefs, "")
            top_job = pool.submit(layout_run, args, "top", args.top_def, args.lefs + [args.lane_lef],
                                  args.lane_master)
            clock_jobs = {corner: pool.submit(clock_run, args, corner, libraries[corner])
                          for corner in ("slow", "fast")}
            layout = {"lane": lane_job.result(), "lane_placed": placed_job.result(), "top": top_job.result()}
            clocks = {corner: job.result() for corner, job in clock_jobs.items()}

    if missing:
        for target in ("SLVT share", "hold cell area", "lane utilization", "lane channels", "outlines",
                       "lane clock"):
            judge(False, f"{target}: missing input {', '.join(missing)}")
    else:
        judge_layout(args, layout, judge, notes)
        judge_clock(args, clocks, views, judge, notes)

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write(f"Targets outside the sign-off\nLane: {args.lane_def}\nTop:  {args.top_def}\n"
                     f"Top timing: {args.top_netlist}, {args.top_spef}\n\n")
        for verdict, text in lines:
            print(f"{verdict}  {text}")
            report.write(f"{verdict}  {text}\n")
        if notes:
            report.write("\n" + "\n".join(notes) + "\n")
    return 1 if any(verdict != "PASS" for verdict, _ in lines) else 0


def judge_layout(args, layout, judge, notes):
    figures = {}
    for level, (values, problem) in layout.items():
        if problem:
            judge(False, f"layout figures of the {level}: {problem}")
        figures[level] = values

    # Threshold mix, per level and over the chip with every lane counted
    lanes_placed = number(figures["top"], f"blocks_{args.lane_master}")
    if lanes_placed != args.lane_count:
        judge(False, f"lane count: {figures['top'].get(f'blocks_{args.lane_master}', 'no')} instances of "
                     f"{args.lane_master} in the top, expected {args.lane_count}")
        lanes_placed = None
    totals = {}
    for level in ("lane", "top"):
        counts = [number(figures[level], f"cells_{tag}") for tag in ("R", "L", "SL", "other")]
        if None in counts or sum(counts) == 0:
            judge(False, f"SLVT share {level}: no cell counts")
            continue
        totals[level] = counts
        share = 100.0 * counts[2] / sum(counts)
        judge(share <= SLVT_SHARE_PCT,
              f"SLVT share {level}: {share:.1f}% of {sum(counts):.0f} cells ({counts[2]:.0f} SLVT, "
              f"{counts[3]:.0f} of no threshold), limit {SLVT_SHARE_PCT:g}%")
    if len(totals) == 2 and lanes_placed:
        slvt = totals["top"][2] + lanes_placed * totals["lane"][2]
        cells = sum(totals["top"]) + lanes_placed * sum(totals["lane"])
        judge(100.0 * slvt / cells <= SLVT_SHARE_PCT,
              f"SLVT share overall: {100.0 * slvt / cells:.1f}% of {cells:.0f} cells "
              f"(top and {lanes_placed:.0f} lanes), limit {SLVT_SHARE_PCT:g}%")
    else:
        judge(False, "SLVT share overall: a level's counts are missing")

    # Hold cells, fill and taps aside: cells named hold* and delay cells of any name
    areas = {}
    for level in ("lane", "top"):
        hold = number(figures[level], "hold_area")
        cells = number(figures[level], "cell_area")
        count = number(figures[level], "hold_cells")
        delay = number(figures[level], "hold_delay_area")
        delay_count = number(figures[level], "hold_delay_cells")
        if None in (hold, count, delay, delay_count) or not cells:
            judge(False, f"hold cell area {level}: no areas")
            continue
        areas[level] = (hold, cells)
        judge(100.0 * hold / cells < HOLD_AREA_PCT,
              f"hold cell area {level}: {100.0 * hold / cells:.2f}% ({count:.0f} cells, {hold:.1f} of "
              f"{cells:.1f} um2; {delay_count:.0f} delay cells of other names, {delay:.1f} um2), "
              f"limit under {HOLD_AREA_PCT:g}%")
    if len(areas) == 2 and lanes_placed:
        hold = areas["top"][0] + lanes_placed * areas["lane"][0]
        cells = areas["top"][1] + lanes_placed * areas["lane"][1]
        judge(100.0 * hold / cells < HOLD_AREA_PCT,
              f"hold cell area overall: {100.0 * hold / cells:.2f}% ({hold:.1f} of {cells:.1f} um2), "
              f"limit under {HOLD_AREA_PCT:g}%")
    else:
        judge(False, "hold cell area overall: a level's areas are missing")

    # Lane utilization: cells, taps and memories over the core. The target is the
    # floorplan's, so it is judged on the placed lane; the clock tree and the
    # repairs after it add their cells on top, and the final figure is only told.
    used = number(figures["lane_placed"], "used_area")
    core = number(figures["lane_placed"], "core_area")
    final_used = number(figures["lane"], "used_area")
    if used is None or not core or final_used is None:
        judge(False, "lane utilization: no areas")
    else:
        low, high = LANE_UTILIZATION_BAND
        share = 100.0 * used / core
        judge(low <= share <= high,
              f"lane utilization: {share:.1f}% placed ({used:.1f} of {core:.1f} um2), "
              f"{100.0 * final_used / core:.1f}% final, fill aside; "
              f"target {LANE_UTILIZATION:g}%, band {low:g}% to {high:g}% at placement")

    # Channels between the lanes of a row
    widest = number(figures["top"], "channel_widest")
    if widest is None:
        judge(False, "lane channels: no two lanes side by side in the top")
    else:
        judge(widest <= LANE_CHANNEL,
              f"lane channels: widest {widest:.2f} um, narrowest {number(figures['top'], 'channel_narrowest'):.2f} um "
              f"over {figures['top'].get('channels')} gaps, limit {LANE_CHANNEL:g} um")

    # Outlines
    for level in ("lane", "top"):
        width = number(figures[level], "die_width")
        height = number(figures[level], "die_height")
        if not width or not height:
            judge(False, f"outline {level}: no die area")
            continue
        ratio = width / height
        judge(abs(ratio - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
              f"outline {level}: {width:.3f} x {height:.3f} um, {ratio:.3f}:1, "
              f"target {ASPECT:g}:1 within {100 * ASPECT_TOLERANCE:g}%")


def judge_clock(args, clocks, views, judge, notes):
    for corner in ("slow", "fast"):
        figures, lanes, problem = clocks[corner]
        label = f"lane clock {corner}"
        faults = [problem] if problem else []
        if figures.get("time_unit") != "1ps":
            faults.append(f"time unit {figures.get('time_unit')} is not 1ps")
        if len(lanes) != args.lane_count:
            faults.append(f"{len(lanes)} lane clock pins reached, expected {args.lane_count}")
        top_mean = number(figures, "top_register_mean")
        if top_mean is None:
            faults.append("no arrival at the top's registers")
        if number(figures, "top_registers_unclocked") != 0:
            faults.append(f"{figures.get('top_registers_unclocked', 'unknown')} top registers without an arrival")
        try:
            tables = clock_tree_paths(views[corner], args.clock_pin)
        except (OSError, ValueError) as error:
            faults.append(str(error))
        if faults:
            judge(False, f"{label}: {'; '.join(faults)}")
            continue

        # Arrival at the lane pin, then at the lane's registers through its own tree
        notes.append(f"Lane clock at the {corner} corner, ps (rising edge; top registers' mean "
                     f"{top_mean:.1f} over {figures.get('top_registers')})")
        notes.append(f"{'lane':<24} {'pin early':>9} {'pin late':>9} {'slew':>6} {'inside min':>10} "
                     f"{'inside max':>10} {'registers':>17} {'mean':>7} {'vs top':>7}")
        pins = {}
        offsets = {}
        for name, (early, late, slew_early, slew_late) in sorted(lanes.items()):
            inside_min = interpolate(tables[("min", "rise")], slew_early)
            inside_max = interpolate(tables[("max", "rise")], slew_late)
            first = early + inside_min
            last = late + inside_max
            mean = (early + late) / 2 + (inside_min + inside_max) / 2
            pins[name] = (early + late) / 2
            offsets[name] = mean - top_mean
            notes.append(f"{name:<24} {early:9.1f} {late:9.1f} {slew_late:6.1f} {inside_min:10.1f} "
                         f"{inside_max:10.1f} {first:8.1f}-{last:<8.1f} {mean:7.1f} {mean - top_mean:+7.1f}")
        notes.append("")
        spread = max(pins.values()) - min(pins.values())
        judge(spread <= LEVEL_SKEW,
              f"lane clock pins {corner}: arrival {min(pins.values()):.1f} to {max(pins.values()):.1f} ps, "
              f"spread {spread:.1f} ps across {len(pins)} lanes, limit {LEVEL_SKEW:g} ps")
        worst = max(offsets, key=lambda name: abs(offsets[name]))
        judge(abs(offsets[worst]) <= LEVEL_BALANCE,
              f"level skew {corner}: lane registers' mean arrival against the top registers' "
              f"{top_mean:.1f} ps, worst {offsets[worst]:+.1f} ps at {worst}, limit {LEVEL_BALANCE:g} ps")


if __name__ == "__main__":
    sys.exit(main())
