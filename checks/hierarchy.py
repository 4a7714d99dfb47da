# ============================================================================
# hierarchy.py : inputs and sessions shared by the flat checks
# ============================================================================

import concurrent.futures
import os
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHECKS = ROOT / "checks"
CORNERS = ("SS", "FF", "TT")


class CheckFailed(Exception):
    pass


# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
def add_arguments(parser):
    parser.add_argument("--top", default="fes_top", help="top module (default fes_top)")
    parser.add_argument("--corner", required=True, choices=CORNERS)
    parser.add_argument("--mode", required=True, help="mode name, e.g. func or shift")
    parser.add_argument("--sdc", help="top SDC (default flow/sdc/TOP_MODE.sdc)")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH",
                        help="netlist of a level, once for the top and once for each partition")
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL=PATH",
                        help="parasitics of a level at this corner")
    parser.add_argument("--estimate", action="store_true",
                        help="estimate parasitics from placed databases given by --odb")
    parser.add_argument("--odb", action="append", default=[], metavar="LEVEL=PATH",
                        help="placed database of a level, with --estimate")
    parser.add_argument("--out", help="work and report folder")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool session")


def level_paths(items, option):
    paths = {}
    for item in items:
        level, separator, path = item.partition("=")
        if not separator or not level or not path:
            raise CheckFailed(f"{option} {item}: expected LEVEL=PATH")
        if level in paths:
            raise CheckFailed(f"{option} {level} is given twice")
        paths[level] = pathlib.Path(path).resolve()
    return paths


def link_targets():
    """Symbolic links at the top of the repository and of its build folder, deepest target first."""
    links = []
    for folder in (ROOT, ROOT / "build"):
        if not folder.is_dir():
            continue
        for entry in folder.iterdir():
            if entry.is_symlink():
                links.append((entry.resolve(), entry.relative_to(ROOT)))
    return sorted(links, key=lambda link: len(link[0].parts), reverse=True)


def repository_path(path):
    """A file as the documents name it, relative to the repository root.

    The build folder is often a link to a cache, so a path is matched as given
    and resolved, against the root and against the target of each link. A path
    outside the repository is written as given."""
    given = pathlib.Path(os.path.abspath(path))
    if given.is_relative_to(ROOT):
        return given.relative_to(ROOT).as_posix()
    resolved = given.resolve()
    for target, link in link_targets():
        for candidate in (given, resolved):
            if candidate.is_relative_to(target):
                return (link / candidate.relative_to(target)).as_posix()
    if resolved.is_relative_to(ROOT):
        return resolved.relative_to(ROOT).as_posix()
    return str(path)


def require_file(path, what):
    if not path.is_file():
        raise CheckFailed(f"missing {what}: {path}")
    if path.stat().st_size == 0:
        raise CheckFailed(f"empty {what}: {path}")


def out_folder(args, check):
    folder = pathlib.Path(args.out) if args.out else ROOT / "build" / "checks" / check / f"{args.corner}_{args.mode}"
    folder.mkdir(parents=True, exist_ok=True)
    return folder.resolve()


# ----------------------------------------------------------------------------
# Tool sessions
# ----------------------------------------------------------------------------
def run_tool(command, log, timeout, environment=None):
    env = dict(os.environ)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    env["TMPDIR"] = "/tmp"
    env.update(environment or {})
    start = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=ROOT, env=env, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CheckFailed(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CheckFailed(f"{command[0]} timed out after {timeout} s, log in {log}")
    if result.returncode != 0:
        lines = [line.strip() for line in pathlib.Path(log).read_text(errors="replace").splitlines() if line.strip()]
        reason = lines[-1] if lines else "no output"
        missing = [line for line in lines if "not found" in line]
        if missing:
            reason += f", after {missing[0]}"
        raise CheckFailed(f"{command[0]} stopped ({reason}), log in {log}")
    return time.time() - start


def estimate_level(level, odb, corner, folder, timeout):
    netlist = folder / f"{level}.v"
    spef = folder / f"{level}.spef"
    run_tool(["openroad", "-no_splash", "-no_init", "-exit", "-threads", "1",
              str(CHECKS / "estimate_parasitics.tcl")],
             folder / f"{level}.log", timeout,
             {"CHECK_ODB": str(odb), "CHECK_CORNER": corner,
              "CHECK_NETLIST": str(netlist), "CHECK_SPEF": str(spef)})
    require_file(netlist, f"netlist written from {odb}")
    require_file(spef, f"parasitics estimated from {odb}")
    return netlist, spef


def level_views(args, folder):
    """Netlist and parasitics of every level, the top first."""
    if args.estimate:
        if args.spef or args.netlist:
            raise CheckFailed("--netlist and --spef exclude --estimate")
        databases = level_paths(args.odb, "--odb")
        if args.top not in databases:
            raise CheckFailed(f"no --odb for the top {args.top}")
        if len(databases) < 2:
            raise CheckFailed("no --odb for a partition")
        for level, path in databases.items():
            require_file(path, f"database of {level}")
        estimated = folder / "estimated"
        estimated.mkdir(exist_ok=True)
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
            jobs = {level: pool.submit(estimate_level, level, path, args.corner, estimated, args.timeout)
                    for level, path in databases.items()}
            views = {level: job.result() for level, job in jobs.items()}
    else:
        if args.odb:
            raise CheckFailed("--odb needs --estimate")
        netlists = level_paths(args.netlist, "--netlist")
        parasitics = level_paths(args.spef, "--spef")
        if args.top not in netlists:
            raise CheckFailed(f"no --netlist for the top {args.top}")
        if len(netlists) < 2:
            raise CheckFailed("no --netlist for a partition")
        if set(netlists) != set(parasitics):
            absent = sorted(set(netlists) ^ set(parasitics))
            raise CheckFailed(f"netlist and parasitics do not pair up for {', '.join(absent)}")
        views = {}
        for level in netlists:
            require_file(netlists[level], f"netlist of {level}")
            require_file(parasitics[level], f"parasitics of {level}")
            views[level] = (netlists[level], parasitics[level])
    return dict(sorted(views.items(), key=lambda item: item[0] != args.top))


def tcl_word(value):
    return "{" + str(value) + "}"


def run_flat_session(args, folder, script, clocks, extra=None):
    """Write the session inputs, run sta on one corner and mode, return its lines."""
    sdc = pathlib.Path(args.sdc).resolve() if args.sdc else ROOT / "flow" / "sdc" / f"{args.top}_{args.mode}.sdc"
    require_file(sdc, f"SDC of mode {args.mode}")
    views = level_views(args, folder)

    settings = {
        "corner": args.corner,
        "mode": args.mode,
        "sdc": sdc,
        "top": args.top,
        "clocks": clocks,
        "partitions": " ".join(level for level in views if level != args.top),
        "netlists": " ".join(str(netlist) for netlist, spef in views.values()),
    }
    settings.update(extra or {})
    for level, (netlist, spef) in views.items():
        settings[f"spef,{level}"] = spef
    inputs = folder / "inputs.tcl"
    inputs.write_text("".join(f"set check({key}) {tcl_word(value)}\n" for key, value in settings.items()))

    log = folder / "sta.log"
    seconds = run_tool(["sta", "-no_splash", "-no_init", "-exit", "-threads", str(max(1, args.threads)),
                        str(CHECKS / script)],
                       log, args.timeout, {"CHECK_INPUTS": str(inputs)})
    lines = log.read_text(errors="replace").splitlines()
    if "DONE" not in lines:
        raise CheckFailed(f"sta ended without finishing its report, log in {log}")
    return lines, seconds


def in_openroad(name, script, arguments):
    """Run a script again inside OpenROAD's Python, where OpenDB can be imported."""
    try:
        result = subprocess.run(["openroad", "-python", "-no_splash", "-no_init", str(script)] + arguments,
                                stderr=subprocess.PIPE, text=True)
    except FileNotFoundError:
        print(f"{name}: FAIL openroad is not installed, so no database can be read")
        return 1
    if result.returncode not in (0, 1):
        lines = [line.strip() for line in result.stderr.splitlines() if line.strip()]
        reasons = [line for line in lines if "what()" in line] or lines or ["no message"]
        print(f"{name}: FAIL openroad stopped with status {result.returncode} ({reasons[0]})")
        return 1
    return result.returncode


# ----------------------------------------------------------------------------
# Session reports
# ----------------------------------------------------------------------------
def number(text, what):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise CheckFailed(f"unreadable {what}: {text}")


def session_records(lines, tag):
    return [line.split()[1:] for line in lines if line.startswith(tag + " ")]


def session_facts(lines, folder):
    """Facts that every flat session prints about its own set-up."""
    def single(tag):
        records = session_records(lines, tag)
        if len(records) != 1:
            raise CheckFailed(f"session report lacks its {tag} line, log in {folder}/sta.log")
        return records[0]

    def count(tag):
        return [int(number(value, f"{tag} line")) for value in single(tag)]

    facts = {
        "instances": [record[0] for record in session_records(lines, "INSTANCE")],
        "levels": {record[0]: record[1] for record in session_records(lines, "INSTANCE")},
        "cells": count("CELLS")[0],
        "unannotated": count("ANNOTATION"),
        "unannotated_pins": [record[0] for record in session_records(lines, "UNANNOTATED")],
        "gates_opened": count("GATES_OPENED")[0],
        "unclocked": count("UNCLOCKED")[0],
        "unclocked_pins": [record[0] for record in session_records(lines, "UNCLOCKED_PIN")],
        "spef_warnings": sum(1 for line in lines if line.startswith("Warning") and ".spef" in line),
    }
    if not facts["instances"]:
        raise CheckFailed(f"session found no partition instance, log in {folder}/sta.log")
    if len(facts["unannotated"]) != 3:
        raise CheckFailed(f"unreadable ANNOTATION line, log in {folder}/sta.log")
    return facts


def facts_lines(facts):
    return [
        f"  cells               {facts['cells']}",
        f"  partitions          {' '.join(facts['instances'])}",
        f"  unannotated drivers {facts['unannotated'][0]} ({facts['unannotated'][1]} of them loaded),"
        f" {facts['unannotated'][2]} partly annotated",
        f"  SPEF warnings       {facts['spef_warnings']}",
        f"  clock gates opened  {facts['gates_opened']} pins held at 1 (ENA or SE)",
        f"  unclocked registers {facts['unclocked']}",
    ]


def facts_failures(facts):
    failures = []
    if facts["unannotated"][1]:
        failures.append(f"{facts['unannotated'][1]} loaded drivers without parasitics"
                        f" (first {facts['unannotated_pins'][0]})")
    if facts["unannotated"][2]:
        failures.append(f"{facts['unannotated'][2]} drivers with parasitics on part of their net")
    if facts["unclocked"]:
        failures.append(f"{facts['unclocked']} registers get no clock (first {facts['unclocked_pins'][0]})")
    return failures


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
def finish(name, report, folder, failures, summary):
    report.append("")
    if failures:
        verdict = f"{name}: FAIL {'; '.join(failures)}"
    else:
        verdict = f"{name}: PASS {summary}"
    report.append(verdict)
    text = "\n".join(report) + "\n"
    if folder is not None:
        (folder / "report.txt").write_text(text)
    sys.stdout.write(text)
    return 1 if failures else 0


def guarded(name, body):
    """Run a check body; any input or tool fault ends in a one-line FAIL."""
    try:
        return body()
    except CheckFailed as fault:
        print(f"{name}: FAIL {fault}")
        return 1
