#!/usr/bin/env python3
# ============================================================================
# clock_report.py : clock tree excerpt at SS and FF for the records
# ============================================================================

import argparse
import pathlib
import re
import subprocess
import sys

import hierarchy

ROOT = pathlib.Path(__file__).resolve().parent.parent
INSERTION_PS = 590.0
SKEW_PS = 100.0

# Exit status 0: every figure met; 1: excerpt written, a figure missed;
# 2: no excerpt, because a session or its report failed.


class ReportFault(Exception):
    pass


def run_clock_tree(corner, args, folder):
    command = [sys.executable, str(ROOT / "checks" / "clock_tree.py"), "--corner", corner, "--mode", args.mode,
               "--threads", str(args.threads), "--out", str(folder)]
    for level_path in args.netlist:
        command += ["--netlist", level_path]
    for level_path in getattr(args, f"spef_{corner.lower()}"):
        command += ["--spef", level_path]
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = result.stdout.rstrip().splitlines()
    if not lines or not lines[-1].startswith(f"clock_tree {corner} {args.mode}: "):
        raise ReportFault(f"clock_tree.py at {corner} printed no verdict")
    return lines, result.returncode


def section(lines, title):
    """Rows of a table that follows its title line, up to the next blank line."""
    if title not in lines:
        raise ReportFault(f"clock_tree.py report lacks '{title}'")
    start = lines.index(title) + 3
    rows = []
    for line in lines[start:]:
        if not line.strip():
            break
        rows.append(line)
    if not rows:
        raise ReportFault(f"clock_tree.py report has an empty table after '{title}'")
    return rows


def parse(lines, corner):
    levels = []
    for line in section(lines, "Register arrivals by level are listed below (ps)."):
        fields = line.split()
        try:
            levels.append((fields[0], int(fields[1]), float(fields[2]), float(fields[3]), float(fields[4]),
                           "estimate" in line))
        except (IndexError, ValueError):
            raise ReportFault(f"unreadable arrival line at {corner}: {line.strip()}")
    figures = {}
    for line in section(lines, "The figures and their limits are listed below (ps)."):
        label = line[2:22].strip()
        try:
            figures[label] = (float(line[23:32]), line[34:48].strip(), line[49:55].strip(), line[56:].strip())
        except ValueError:
            raise ReportFault(f"unreadable figure line at {corner}: {line.strip()}")
    for label in ("insertion delay", "skew", "mean arrival", "common trunk"):
        if label not in figures:
            raise ReportFault(f"clock_tree.py report at {corner} lacks the {label}")
    return levels, figures


def pin_arrivals(figures):
    """Clock pin arrival of each partition copy, from the pin figures."""
    pins = {}
    for label, (value, limit, result, where) in figures.items():
        words = where.split()
        if label.endswith(" pin arrival") and len(words) == 1:
            pins[words[0]] = value
        elif label.endswith(" pin spread"):
            if len(words) % 2:
                raise ReportFault(f"unreadable pin arrivals: {where}")
            for instance, arrival in zip(words[::2], words[1::2]):
                pins[instance] = float(arrival)
    return pins


def corner_lines(corner, levels, figures, verdict):
    pins = pin_arrivals(figures)
    out = [f"Corner {corner}, arrivals from the clk port, without derates (ps)", ""]
    out.append(f"  {'level':<8} {'flops':>6} {'earliest':>9} {'mean':>9} {'latest':>9} {'spread':>7}"
               f" {'clock pin':>9} {'tree':>7}  insertion <= {INSERTION_PS:.0f}, spread <= {SKEW_PS:.0f}")
    for level, flops, earliest, mean, latest, estimate in levels:
        if estimate:
            note = "SRAM clock pins, typical model, estimate"
        else:
            met = latest <= INSERTION_PS and latest - earliest <= SKEW_PS
            note = "met" if met else "MISSED"
            if level == "all":
                note += " (flat, the binding figure)"
        pin = f"{pins[level]:9.1f} {latest - pins[level]:7.1f}" if level in pins else f"{'-':>9} {'-':>7}"
        out.append(f"  {level:<8} {flops:6d} {earliest:9.1f} {mean:9.1f} {latest:9.1f} {latest - earliest:7.1f}"
                   f" {pin}  {note}")
    out.append("")
    out.append(f"  {'figure':<20} {'value':>9}  {'limit':<14} {'result':<6} where")
    for label, (value, limit, result, where) in figures.items():
        if label in ("insertion delay", "skew"):
            where = ""
        out.append(f"  {label:<20} {value:9.1f}  {limit:<14} {result:<6} {where}".rstrip())
    out.append("")
    out.append(f"  {verdict}")
    out.append("")
    return out


def agreed_arrivals(levels, figures):
    """Clock arrival agreed with the PCS and the client fabric, per corner."""
    ss_mean, ss_limit = figures["SS"]["mean arrival"][:2]
    ff_mean = figures["FF"]["mean arrival"][0]
    match = re.fullmatch(r"(\d+(?:\.\d+)?) \+/- (\d+(?:\.\d+)?)", ss_limit)
    if not match:
        raise ReportFault(f"unreadable limit of the mean arrival at SS: '{ss_limit}'")
    target, window = float(match.group(1)), float(match.group(2))
    if ss_mean <= 0 or ff_mean <= 0:
        raise ReportFault(f"no clock tree to derive the FF arrival from (mean {ss_mean:.1f} ps at SS, "
                          f"{ff_mean:.1f} ps at FF)")
    ratio = ff_mean / ss_mean

    # Ratio of each level, to show that the tree scales as one
    means = {corner: {level: mean for level, flops, earliest, mean, latest, estimate in levels[corner]
                      if not estimate and level != "all"} for corner in ("SS", "FF")}
    if set(means["SS"]) != set(means["FF"]) or not means["SS"]:
        raise ReportFault("the levels listed at SS and FF differ")
    ratios = [means["FF"][level] / means["SS"][level] for level in means["SS"]]

    lines = [
        "Clock arrival agreed with the PCS and the client fabric (ps)",
        "",
        f"  {'corner':<7} {'arrival':>8} {'tolerance':>10}  basis",
        f"  {'SS':<7} {target:8.1f} {window:10.1f}  design target, mean register arrival {ss_mean:.1f}",
        f"  {'FF':<7} {ff_mean:8.1f} {window * ratio:10.1f}  mean register arrival at FF, tolerance"
        f" {window:.1f} x {ff_mean:.1f} / {ss_mean:.1f}",
        "",
        f"  FF/SS ratio of the mean arrival: {ratio:.3f} flat, {min(ratios):.3f} to {max(ratios):.3f} by level",
        "",
    ]
    return lines, ff_mean, window * ratio


def level_path(item):
    level, separator, path = item.partition("=")
    return f"{level}={hierarchy.repository_path(path)}" if separator and path else item


def main():
    parser = argparse.ArgumentParser(description="Clock tree excerpt from clock_tree.py at SS and FF.")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--run", required=True, help="name of the run that made the layouts")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH")
    parser.add_argument("--spef-ss", action="append", default=[], metavar="LEVEL=PATH")
    parser.add_argument("--spef-ff", action="append", default=[], metavar="LEVEL=PATH")
    parser.add_argument("--parasitics", default="extracted", help="how the parasitics were made, for the header")
    parser.add_argument("--work", required=True, help="work folder of the clock_tree.py sessions")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--output", required=True, help="excerpt to write")
    args = parser.parse_args()

    excerpt = [
        "Clock tree of clk, excerpt",
        "Generated by checks/clock_report.py from the reports of checks/clock_tree.py; do not edit.",
        "",
        f"  run          {args.run}",
        f"  mode         {args.mode}",
        f"  parasitics   {args.parasitics}",
        f"  netlists     {' '.join(level_path(item) for item in args.netlist)}",
        "",
    ]
    status = 0
    levels = {}
    figures = {}
    try:
        for corner in ("SS", "FF"):
            folder = pathlib.Path(args.work).resolve() / f"{corner}_{args.mode}"
            lines, returncode = run_clock_tree(corner, args, folder)
            levels[corner], figures[corner] = parse(lines, corner)
            excerpt += corner_lines(corner, levels[corner], figures[corner], lines[-1])
            status = max(status, 1 if returncode else 0)
        agreed, ff_arrival, ff_tolerance = agreed_arrivals(levels, figures)
    except ReportFault as fault:
        print(f"clock_report: FAIL {fault}")
        return 2

    excerpt += agreed
    excerpt += [
        "Spread is the latest less the earliest flop of one level, and tree is the latest flop",
        "less the partition's clock pin. The common trunk runs from the clk port to the last pin",
        "that the clock of every register passes. The mean arrival and the common trunk are",
        "judged at SS only. The agreed FF arrival is the mean register arrival at FF, from which",
        "the port budgets count at that corner. Its tolerance is the SS tolerance scaled by the",
        "ratio of the FF and SS means.",
    ]
    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(excerpt) + "\n")
    print(f"clock_report: agreed arrival at FF {ff_arrival:.1f} ps within {ff_tolerance:.1f} ps (run {args.run})")
    print(f"clock_report: wrote {output} ({'every figure met' if status == 0 else 'figures missed'})")
    return status


if __name__ == "__main__":
    sys.exit(main())
