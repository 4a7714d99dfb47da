#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat setup and hold of the hierarchy
# ============================================================================

import argparse
import sys

import hierarchy


def path_table(title, paths):
    lines = [title, "",
             f"  {'slack ps':>10}  {'from':<7} {'to':<7} startpoint -> endpoint"]
    if not paths:
        lines.append("  (none)")
    for slack, start_level, end_level, start, end, estimate in sorted(paths):
        mark = " (SRAM, estimate)" if estimate else ""
        lines.append(f"  {slack:10.2f}  {start_level:<7} {end_level:<7} {start} -> {end}{mark}")
    lines.append("")
    return lines


def check(args):
    name = f"flat_timing {args.corner} {args.mode}"
    folder = hierarchy.out_folder(args, "flat_timing")
    clocks = "ideal" if args.ideal_clocks else "propagated"
    lines, seconds = hierarchy.run_flat_session(args, folder, "flat_timing.tcl", clocks)

    facts = hierarchy.session_facts(lines, folder)
    worst = {}
    for record in hierarchy.session_records(lines, "WORST"):
        if len(record) != 5:
            raise hierarchy.CheckFailed(f"unreadable line: WORST {' '.join(record)}")
        kind, slack, estimate, start, end = record
        worst[kind] = (hierarchy.number(slack, f"{kind} slack"), estimate == "1", start, end)
    totals = {record[0]: hierarchy.number(record[-1], "TNS") for record in hierarchy.session_records(lines, "TNS")}
    if set(worst) != {"setup", "hold"} or set(totals) != {"setup", "hold"}:
        raise hierarchy.CheckFailed(f"session report lacks a worst slack or TNS line, log in {folder}/sta.log")

    crossing = {"setup": [], "hold": []}
    for record in hierarchy.session_records(lines, "CROSS"):
        if len(record) != 7 or record[0] not in crossing:
            raise hierarchy.CheckFailed(f"unreadable line: CROSS {' '.join(record)}")
        kind, start_level, end_level, slack, estimate, start, end = record
        crossing[kind].append((hierarchy.number(slack, "path slack"), start_level, end_level, start, end,
                               estimate == "1"))
    if not crossing["setup"] or not crossing["hold"]:
        raise hierarchy.CheckFailed(f"no path between the levels was reported, log in {folder}/sta.log")

    parasitics = "estimated from placement" if args.estimate else "extracted (SPEF)"
    report = [
        f"Flat timing, corner {args.corner}, mode {args.mode}",
        "",
        f"  parasitics          {parasitics}",
        f"  clocks              {clocks}",
        f"  derates             5% early and late, 10% on the typical-only SRAM",
        *hierarchy.facts_lines(facts),
        f"  run time            {seconds:.0f} s",
        "",
        f"  {'check':<6} {'WNS ps':>10} {'TNS ps':>12}  worst endpoint",
    ]
    failures = hierarchy.facts_failures(facts)
    for kind in ("setup", "hold"):
        slack, estimate, start, end = worst[kind]
        mark = " (SRAM, estimate)" if estimate else ""
        report.append(f"  {kind:<6} {slack:10.2f} {totals[kind]:12.2f}  {end}{mark}")
        if slack < 0:
            failures.append(f"{kind} slack {slack:.2f} ps")
    report.append("")

    for kind in ("setup", "hold"):
        report += path_table(f"Worst {kind} path between each pair of levels", crossing[kind])

    if args.estimate:
        report.append("Note: parasitics are estimated from placement, so these are not sign-off figures.")
    if args.ideal_clocks:
        report.append("Note: clocks are ideal, so clock skew is left out.")
    if any(row[5] for kind in crossing for row in crossing[kind]) or any(worst[kind][1] for kind in worst):
        report.append("Note: paths marked SRAM rest on the typical SRAM model and are estimates.")

    summary = (f"setup {worst['setup'][0]:.2f} ps, hold {worst['hold'][0]:.2f} ps"
               f" ({parasitics}, {clocks} clocks)")
    return hierarchy.finish(name, report, folder, failures, summary)


def main():
    parser = argparse.ArgumentParser(description="Flat timing across the hierarchy, one corner and mode.")
    hierarchy.add_arguments(parser)
    parser.add_argument("--ideal-clocks", action="store_true",
                        help="leave clocks ideal, for databases without a clock tree")
    args = parser.parse_args()
    return hierarchy.guarded(f"flat_timing {args.corner} {args.mode}", lambda: check(args))


if __name__ == "__main__":
    sys.exit(main())
