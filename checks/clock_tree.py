#!/usr/bin/env python3
# ============================================================================
# clock_tree.py : insertion delay, skew and clock slew through the levels
# ============================================================================

import argparse
import csv
import statistics
import sys

import hierarchy

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
INSERTION_PS       = 590.0
SKEW_PS            = 100.0
MEAN_TARGET_PS     = 520.0
MEAN_WINDOW_PS     = 15.0
MEAN_TARGET_CORNER = "SS"
COPIES_MATCH_PS    = 10.0
TRUNK_PS           = 150.0
TRUNK_CORNER       = "SS"


def read_table(path, lines, tag):
    """Rows of a table that the session wrote, checked against the count it printed."""
    if not path.is_file():
        raise hierarchy.CheckFailed(f"the session wrote no {path.name}")
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    counts = hierarchy.session_records(lines, tag)
    if len(counts) != 1 or hierarchy.number(counts[0][0], f"{tag} line") != len(rows):
        raise hierarchy.CheckFailed(f"{path.name} holds {len(rows)} rows, which the session does not confirm")
    return rows


def owner(pin, instances):
    for instance in instances:
        if pin.startswith(instance + "/"):
            return instance
    return "top"


def check(args):
    name = f"clock_tree {args.corner} {args.mode}"
    folder = hierarchy.out_folder(args, "clock_tree")
    lines, seconds = hierarchy.run_flat_session(args, folder, "clock_tree.tcl", "propagated",
                                                {"clock": args.clock, "clock_pin": args.clock_pin})
    facts = hierarchy.session_facts(lines, folder)
    failures = hierarchy.facts_failures(facts)
    instances = facts["instances"]

    # Register arrivals
    flops = []
    macros = []
    unclocked = []
    for row in read_table(folder / "arrivals.tsv", lines, "SINKS"):
        if row["late_ps"] in ("-INF", "INF"):
            unclocked.append(row["pin"])
            continue
        arrival = hierarchy.number(row["late_ps"], "arrival")
        (macros if row["kind"] == "macro" else flops).append((arrival, row["pin"]))
    if not flops:
        raise hierarchy.CheckFailed(f"no flop is clocked by {args.clock}")
    if unclocked:
        failures.append(f"{len(unclocked)} clock pins of {args.clock} have no arrival (first {unclocked[0]})")

    latest = max(flops)
    earliest = min(flops)
    mean = statistics.fmean(arrival for arrival, pin in flops)
    skew = latest[0] - earliest[0]

    report = [
        f"Clock tree of {args.clock}, corner {args.corner}, mode {args.mode}",
        "",
        f"  parasitics          {'estimated from placement' if args.estimate else 'extracted (SPEF)'}",
        f"  arrivals            propagated, without derates, rising edge at each clock pin",
        *hierarchy.facts_lines(facts),
        f"  run time            {seconds:.0f} s",
        "",
        "Register arrivals by level are listed below (ps).",
        "",
        f"  {'level':<8} {'flops':>7} {'min':>9} {'mean':>9} {'max':>9}",
    ]
    for level in ["top"] + instances:
        arrivals = [arrival for arrival, pin in flops if owner(pin, instances) == level]
        if arrivals:
            report.append(f"  {level:<8} {len(arrivals):7d} {min(arrivals):9.1f} "
                          f"{statistics.fmean(arrivals):9.1f} {max(arrivals):9.1f}")
    report.append(f"  {'all':<8} {len(flops):7d} {earliest[0]:9.1f} {mean:9.1f} {latest[0]:9.1f}")
    if macros:
        values = [arrival for arrival, pin in macros]
        report.append(f"  {'SRAM':<8} {len(values):7d} {min(values):9.1f} "
                      f"{statistics.fmean(values):9.1f} {max(values):9.1f}   (typical SRAM pin load, estimate)")
    report.append("")

    # Figures against their limits
    figures = [
        ("insertion delay", latest[0], f"at most {INSERTION_PS:.0f}", latest[0] <= INSERTION_PS, latest[1]),
        ("skew", skew, f"at most {SKEW_PS:.0f}", skew <= SKEW_PS, f"{earliest[1]} to {latest[1]}"),
    ]
    if args.corner == MEAN_TARGET_CORNER:
        figures.append(("mean arrival", mean, f"{MEAN_TARGET_PS:.0f} +/- {MEAN_WINDOW_PS:.0f}",
                        abs(mean - MEAN_TARGET_PS) <= MEAN_WINDOW_PS, ""))
    else:
        figures.append(("mean arrival", mean, "reported", True, ""))

    copies = {}
    for record in hierarchy.session_records(lines, "PARTITION_CLOCK"):
        if len(record) != 3:
            raise hierarchy.CheckFailed(f"unreadable line: PARTITION_CLOCK {' '.join(record)}")
        instance, level, arrival = record
        copies.setdefault(level, []).append((instance, hierarchy.number(arrival, "partition clock arrival")))
    if set(copies) != set(facts["levels"].values()):
        raise hierarchy.CheckFailed(f"session report lacks partition clock arrivals, log in {folder}/sta.log")
    for level, pins in sorted(copies.items()):
        if len(pins) > 1:
            values = [arrival for instance, arrival in pins]
            spread = max(values) - min(values)
            figures.append((f"{level} pin spread", spread, f"at most {COPIES_MATCH_PS:.0f}",
                            spread <= COPIES_MATCH_PS, " ".join(f"{i} {a:.1f}" for i, a in pins)))
        else:
            instance, arrival = pins[0]
            figures.append((f"{level} pin arrival", arrival, "reported", True, instance))

    # Common trunk, from the clock port to the last pin shared by every register
    trunk = hierarchy.session_records(lines, "TRUNK")
    steps = hierarchy.session_records(lines, "TRUNK_STEP")
    if len(trunk) != 1 or len(trunk[0]) != 4 or not steps:
        raise hierarchy.CheckFailed(f"session report lacks the common trunk, log in {folder}/sta.log")
    trunk_pin, trunk_arrival, trunk_depth, trunk_sinks = trunk[0]
    trunk_arrival = hierarchy.number(trunk_arrival, "common trunk arrival")
    if hierarchy.number(trunk_sinks, "common trunk sinks") != len(flops) + len(macros) + len(unclocked):
        raise hierarchy.CheckFailed(f"the common trunk was traced from {trunk_sinks} clock pins, "
                                    f"not from every register")
    if len(steps) != int(hierarchy.number(trunk_depth, "common trunk depth")) + 1 or steps[-1][0] != trunk_pin:
        raise hierarchy.CheckFailed("the common trunk's steps do not end at its last pin")
    if args.corner == TRUNK_CORNER:
        figures.append(("common trunk", trunk_arrival, f"at least {TRUNK_PS:.0f}", trunk_arrival >= TRUNK_PS,
                        trunk_pin))
    else:
        figures.append(("common trunk", trunk_arrival, "reported", True, trunk_pin))

    report.append("The common trunk, from the clock port to the last pin that every register's clock passes (ps).")
    report.append("")
    report.append(f"  {'pin':<44} {'cell':<22} {'arrival':>9}")
    for record in steps:
        if len(record) != 3:
            raise hierarchy.CheckFailed(f"unreadable line: TRUNK_STEP {' '.join(record)}")
        report.append(f"  {record[0]:<44} {record[1]:<22} {hierarchy.number(record[2], 'trunk arrival'):9.1f}")
    report.append("")

    report.append("The figures and their limits are listed below (ps).")
    report.append("")
    report.append(f"  {'figure':<20} {'value':>9}  {'limit':<14} {'result':<6} where")
    for label, value, limit, met, where in figures:
        report.append(f"  {label:<20} {value:9.1f}  {limit:<14} {'met' if met else 'MISSED':<6} {where}")
        if not met:
            failures.append(f"{label} {value:.1f} ps ({limit})")
    report.append("")

    # Clock slew
    limits = [hierarchy.number(record[0], "clock slew limit")
              for record in hierarchy.session_records(lines, "CLOCK_SLEW_LIMIT")]
    slew_limit = min(limits) if limits else None
    slews = {}
    for row in read_table(folder / "slews.tsv", lines, "SLEWS"):
        slews.setdefault(row["kind"], []).append((hierarchy.number(row["slew_ps"], "slew"), row["pin"]))
    if not slews:
        raise hierarchy.CheckFailed("no clock network pin was measured")
    limit_text = f"{slew_limit:.0f} ps from the SDC" if slew_limit is not None else "none in the SDC, reported only"
    report.append(f"Clock network slews are listed below (ps). Limit: {limit_text}.")
    report.append("")
    report.append(f"  {'pins':<8} {'count':>7} {'worst':>9} {'over':>6}  worst pin")
    over_total = 0
    for kind in ("port", "buffer", "gate", "logic", "sink"):
        if kind not in slews:
            continue
        worst = max(slews[kind])
        over = sum(1 for slew, pin in slews[kind] if slew_limit is not None and slew > slew_limit)
        over_total += over
        over_text = f"{over:6d}" if slew_limit is not None else f"{'-':>6}"
        report.append(f"  {kind:<8} {len(slews[kind]):7d} {worst[0]:9.1f} {over_text}  {worst[1]}")
    if over_total:
        failures.append(f"{over_total} clock pins over the {slew_limit:.0f} ps slew limit")
    if args.estimate:
        report.append("")
        report.append("Note: parasitics are estimated from placement, so these are not sign-off figures.")

    summary = f"insertion {latest[0]:.1f} ps, skew {skew:.1f} ps, mean {mean:.1f} ps"
    return hierarchy.finish(name, report, folder, failures, summary)


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay, skew and slew, flat, one corner and mode.")
    hierarchy.add_arguments(parser)
    parser.add_argument("--clock", default="clk", help="clock judged (default clk)")
    parser.add_argument("--clock-pin", default="clk", help="clock pin of the partitions (default clk)")
    args = parser.parse_args()
    return hierarchy.guarded(f"clock_tree {args.corner} {args.mode}", lambda: check(args))


if __name__ == "__main__":
    sys.exit(main())
