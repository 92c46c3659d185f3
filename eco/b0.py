#!/usr/bin/env python3
# ----------------------------------------------------------------------
# b0.py
# Second-stepping ECO round and views of one level
# ----------------------------------------------------------------------

import argparse
import os
import shlex
import shutil
import subprocess
import sys
import time

A0_FILES = ["6_final.odb", "6_final.def", "6_final.v", "6_final.spef"]
# A round's layout: the A0 files and OpenRCX's extraction of them
STATE_FILES = A0_FILES + ["6_final.rcx.spef"]


def run(command_variable, script, log, settings):
    command = os.environ.get(command_variable)
    if not command:
        sys.exit(f"b0: {command_variable} is not set")
    environment = dict(os.environ, **settings)
    start = time.time()
    with open(log, "w") as out:
        status = subprocess.run(shlex.split(command) + [script], env=environment,
                                stdout=out, stderr=subprocess.STDOUT).returncode
    print(f"b0: {os.path.basename(log)}: {time.time() - start:.0f} s, exit {status}", flush=True)
    if status != 0:
        subprocess.run(["tail", "-n", "30", log])
        sys.exit(f"b0: {script} failed (see {log})")
    figures = {}
    with open(log) as text:
        for line in text:
            words = line.split()
            if len(words) == 3 and words[0] == "figure":
                figures[words[1]] = words[2]
    return figures


def extract(args, definition, spef, log):
    run("B0_RCX", "eco/b0_rcx.tcl", log, {"B0_DEF": definition, "B0_RCX_SPEF": spef})
    if not os.path.isfile(spef):
        sys.exit(f"b0: no extraction in {spef}")


def settings(args, reports, **more):
    values = {"B0_SDC": args.sdc, "B0_REPORTS": reports,
              "B0_HOLD_MARGIN": str(args.hold_margin), "B0_MAX_SLEW": str(args.max_slew),
              "B0_REPAIR_SLEW": str(args.repair_slew), "B0_SLEW_LISTED": str(args.listed_slew),
              "B0_WIDE_WIDTH": args.wide_width, "B0_WIDE_SPACING": args.wide_spacing}
    values.update(more)
    return values


def number(figures, key):
    try:
        return float(figures[key])
    except (KeyError, ValueError):
        sys.exit(f"b0: the round gave no figure {key}")


def changes_against(a0_def, b0_def):
    """Cells added, resized and moved from the A0 DEF to the B0 DEF, fill and taps
    aside, and the largest move in um."""
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
    from eco_check import PHYSICAL, read_def
    a0, units, _ = read_def(a0_def)
    b0, _, _ = read_def(b0_def)
    logic = {name: place for name, place in a0.items() if not place[0].startswith(PHYSICAL)}
    figures = {"cells_a0": len(logic), "cells_added": 0, "cells_resized": 0, "cells_moved": 0,
               "cells_removed": 0, "largest_move_um": 0.0, "largest_move_cell": "none"}
    for name, place in b0.items():
        if name not in a0 and not place[0].startswith(PHYSICAL) and not name.startswith(PHYSICAL):
            figures["cells_added"] += 1
    for name, (master, _, x, y, _) in logic.items():
        if name not in b0:
            figures["cells_removed"] += 1
            continue
        new_master, _, new_x, new_y, _ = b0[name]
        figures["cells_resized"] += new_master != master
        if (new_x, new_y) != (x, y):
            figures["cells_moved"] += 1
            distance = ((new_x - x) ** 2 + (new_y - y) ** 2) ** 0.5 / units
            if distance > figures["largest_move_um"]:
                figures["largest_move_um"] = distance
                figures["largest_move_cell"] = name
    return figures


def worse(before, after, args):
    """Why a round left the layout worse than it found it, or None.

    The round's reroute can put a long run between two others: on the top of run
    39 the first round took the worst data pin from 139.0 to 163.4 ps, and on run
    43 from 111.2 to 143.6 ps. Such a round is taken back."""
    reasons = []
    if number(after, "after_slew_over_limit") > number(before, "before_slew_over_limit"):
        reasons.append(f"pins over {args.max_slew:g} ps rose from {before['before_slew_over_limit']}"
                       f" to {after['after_slew_over_limit']}")
    worst_before = number(before, "before_slew_worst_ps")
    worst_after = number(after, "after_slew_worst_ps")
    if worst_after > max(worst_before, args.max_slew):
        reasons.append(f"worst pin rose from {worst_before:g} to {worst_after:g} ps")
    if number(after, "after_hold_ends_missed") > number(before, "before_hold_ends_missed"):
        reasons.append(f"hold ends under 0 rose from {before['before_hold_ends_missed']}"
                       f" to {after['after_hold_ends_missed']}")
    if number(after, "after_setup_ps") < min(0.0, number(before, "before_setup_ps")):
        reasons.append(f"setup fell from {before['before_setup_ps']} to {after['after_setup_ps']} ps")
    return "; ".join(reasons) or None


def round_command(args):
    a0 = os.path.join(args.out, "a0")
    reports = os.path.join(args.out, "reports")
    logs = os.path.join(args.out, "logs")
    for folder in (a0, reports, logs):
        os.makedirs(folder, exist_ok=True)

    # A copy of the A0 layout, which stays as it is
    missing = [name for name in A0_FILES if not os.path.isfile(os.path.join(args.a0, name))]
    if missing:
        sys.exit(f"b0: no A0 {', '.join(missing)} in {args.a0}")
    for name in A0_FILES:
        shutil.copy2(os.path.join(args.a0, name), os.path.join(a0, name))

    # Rounds, each on the extraction of the last one's layout, until nothing is left
    # to repair or the rounds are spent
    database = os.path.join(args.out, "6_final.odb")
    b0_spef = os.path.join(args.out, "6_final.rcx.spef")
    source = os.path.join(a0, "6_final.odb")
    spef = os.path.join(a0, "6_final.rcx.spef")
    extract(args, os.path.join(a0, "6_final.def"), spef, os.path.join(logs, "b0_rcx_a0.log"))
    history = []
    taken_back = None
    final = None
    for number_of_round in range(1, args.rounds + 1):
        tag = f"round {number_of_round}"
        if number_of_round > 1:
            kept = os.path.join(args.out, f"round{number_of_round - 1}")
            os.makedirs(kept, exist_ok=True)
            for name in STATE_FILES:
                shutil.move(os.path.join(args.out, name), os.path.join(kept, name))
            source = os.path.join(kept, "6_final.odb")
            spef = os.path.join(kept, "6_final.rcx.spef")
        changes = run("B0_PNR", "eco/b0_round.tcl", os.path.join(logs, f"b0_round{number_of_round}.log"),
                      settings(args, reports, B0_DB_IN=source, B0_RCX_SPEF=spef, B0_DB_OUT=database,
                               B0_MAX_DISPLACEMENT=f"{args.displacement} {args.displacement}"))
        extract(args, os.path.join(args.out, "6_final.def"), b0_spef,
                os.path.join(logs, f"b0_rcx{number_of_round}.log"))
        after = run("B0_PNR", "eco/b0_report.tcl", os.path.join(logs, f"b0_report{number_of_round}.log"),
                    settings(args, reports, B0_DB_IN=database, B0_RCX_SPEF=b0_spef, B0_TAG="after"))
        history.append((tag, changes, after))
        taken_back = worse(changes, after, args)
        if taken_back:
            # The round's start, A0 or the last round kept, is the result again.
            start = os.path.dirname(source)
            for name in STATE_FILES:
                shutil.copy2(os.path.join(start, name), os.path.join(args.out, name))
            print(f"b0: {tag} taken back, since {taken_back}", flush=True)
            # The reports of the result, which b0-check reads, are written again.
            final = run("B0_PNR", "eco/b0_report.tcl", os.path.join(logs, "b0_report_kept.log"),
                        settings(args, reports, B0_DB_IN=database, B0_RCX_SPEF=b0_spef, B0_TAG="after"))
            break
        if number(after, "after_slew_over_target") == 0 and number(after, "after_hold_ends_under_margin") == 0:
            break

    total = changes_against(os.path.join(a0, "6_final.def"), os.path.join(args.out, "6_final.def"))
    cells = total["cells_a0"]
    changed = total["cells_added"] + total["cells_resized"] + total["cells_moved"]
    share = 100.0 * changed / cells if cells else float("inf")
    rows = [
        ("cells of A0, fill and taps aside", f"{cells}"),
        ("cells added", total["cells_added"]),
        ("cells resized", total["cells_resized"]),
        ("cells moved", total["cells_moved"]),
        ("cells removed", total["cells_removed"]),
        ("changed, share of A0 cells", f"{changed} ({share:.2f}%), limit {args.share:g}%"),
        ("largest move", f"{total['largest_move_um']:.3f} um ({total['largest_move_cell']}), limit {args.move:g} um"),
        ("rounds", len(history)),
        ("last round taken back", f"yes, since {taken_back}" if taken_back else "no"),
    ]
    timing = [
        ("setup, SS (ps)", "setup_ps"),
        ("setup TNS (ps)", "setup_tns_ps"),
        (f"hold, FF, {args.hold_uncertainty:g} ps uncertainty (ps)", "hold_ps"),
        ("hold ends under 0", "hold_ends_missed"),
        (f"hold ends under {args.hold_margin:g} ps", "hold_ends_under_margin"),
        ("worst pin transition (ps)", "slew_worst_ps"),
        ("worst transition pin", "slew_worst_pin"),
        (f"pins over {args.max_slew:g} ps", "slew_over_limit"),
        (f"pins over {args.repair_slew:g} ps", "slew_over_target"),
    ]
    lines = [f"B0 of {args.design}, from {args.a0}/6_final.odb, on OpenRCX's extraction", ""]
    lines += [f"{label:<36} {value}" for label, value in rows]
    if final is None:
        final = history[-1][2]
    heading = f"{'':<36} {'A0':>12}" + "".join(f" {'round ' + str(index + 1):>12}" for index in range(len(history)))
    heading += f" {'B0':>12}"
    lines += ["", heading]
    for label, key in timing:
        line = f"{label:<36} {history[0][1].get('before_' + key, '-'):>12}"
        line += "".join(f" {after.get('after_' + key, '-'):>12}" for _, _, after in history)
        line += f" {final.get('after_' + key, '-'):>12}"
        lines.append(line)
    lines += ["", f"{'each round':<36}" + "".join(f" {tag:>12}" for tag, _, _ in history)]
    for key in ("cells_added", "cells_resized", "cells_moved", "nets_widened", "nets_touched", "fill_removed"):
        lines.append(f"{key.replace('_', ' '):<36}" + "".join(f" {changes.get(key, '-'):>12}" for _, changes, _ in history))
    lines.append("")
    lines.append(f"Transition is listed from {args.listed_slew:g} ps up, clock pins included; "
                 f"a worst of 0 means no pin over {args.listed_slew:g} ps.")
    report = os.path.join(reports, "b0_eco.txt")
    with open(report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def view_command(args):
    database = os.path.join(args.out, "6_final.odb")
    if not os.path.isfile(database):
        sys.exit(f"b0: no B0 database {database}")
    logs = os.path.join(args.out, "logs")
    os.makedirs(logs, exist_ok=True)
    run("B0_PNR", "eco/b0_view.tcl", os.path.join(logs, f"b0_view_{args.corner}.log"),
        {"B0_DB_IN": database, "B0_VIEW_CORNER": args.corner, "B0_VIEW_OUT": args.view,
         "B0_VIEWS_SDC": args.sdc})
    if not os.path.isfile(args.view):
        sys.exit(f"b0: no view {args.view}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    round_parser = commands.add_parser("round")
    round_parser.add_argument("--design", required=True)
    round_parser.add_argument("--a0", required=True, help="A0 results folder")
    round_parser.add_argument("--out", required=True, help="B0 results folder")
    round_parser.add_argument("--sdc", required=True)
    round_parser.add_argument("--hold-uncertainty", type=float, default=10.0)
    round_parser.add_argument("--hold-margin", type=float, required=True)
    round_parser.add_argument("--max-slew", type=float, required=True)
    round_parser.add_argument("--repair-slew", type=float, required=True)
    round_parser.add_argument("--listed-slew", type=float, required=True)
    round_parser.add_argument("--displacement", type=int, required=True, help="um in x and y")
    round_parser.add_argument("--share", type=float, default=5.0, help="percent of A0 cells")
    round_parser.add_argument("--move", type=float, default=10.0, help="um")
    round_parser.add_argument("--rounds", type=int, default=1)
    round_parser.add_argument("--wide-width", default="*1", help="rule of unbufferable nets")
    round_parser.add_argument("--wide-spacing", default="*2", help="rule of unbufferable nets")

    view_parser = commands.add_parser("view")
    view_parser.add_argument("--out", required=True, help="B0 results folder")
    view_parser.add_argument("--corner", required=True, choices=["abstract", "slow", "typical", "fast"])
    view_parser.add_argument("--sdc", default="")
    view_parser.add_argument("--view", required=True)

    args = parser.parse_args()
    return round_command(args) if args.command == "round" else view_command(args)


if __name__ == "__main__":
    sys.exit(main())
