"""Flat timing of lds_top with its partitions' netlists, one sta session a mode and corner."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

from flow_variables import libraries, tool_environment
from simulation import ROOT, CheckFailure, find_tool, run_logged

TOP = "lds_top"

# Setup at the slow corner and hold at the fast one. The bank group's Liberty lists are
# read, since that level uses every library of the block (cells of each Vt and the SRAM).
SESSIONS = [("slow", "max", "setup"), ("fast", "min", "hold")]

# Sign-off names its corners SS and FF, in its SPEF files and in its figures.
SIGNOFF_CORNERS = {"slow": "SS", "fast": "FF"}
LIBRARY_LEVEL = "lds_bank_group"


def fail(message):
    print(f"FLAT-TIMING FAIL: {message}")
    sys.exit(1)


def pairs(items, option):
    result = {}
    for item in items:
        key, _, value = item.partition("=")
        if not key or not value:
            raise CheckFailure(f"{option} {item}: give LEVEL=PATH")
        result[key] = value
    return result


def existing(path):
    if not os.path.isfile(path):
        raise CheckFailure(f"missing file {path}")
    return os.path.abspath(path)


def estimate(level, database, out, arguments):
    """A netlist and a placement-estimated SPEF written from a copy of a level's database."""
    openroad = find_tool("openroad")
    stem = os.path.join(out, level)
    shutil.copyfile(existing(database), stem + ".odb")
    work = arguments.top_work if level == TOP else None
    os.environ.update(tool_environment(), FLAT_LEVEL=level, FLAT_ODB=stem + ".odb",
                      FLAT_LIBS=" ".join(libraries(level, "slow", work)), FLAT_NETLIST=stem + ".v",
                      FLAT_SPEF=stem + ".spef")
    for suffix in (".v", ".spef"):
        if os.path.exists(stem + suffix):
            os.remove(stem + suffix)
    text, seconds = run_logged([openroad, "-no_init", "-no_splash", "-exit", "-threads", "4",
                                os.path.join(ROOT, "checks/placement_parasitics.tcl")],
                               stem + ".log", arguments.timeout)
    print(f"Flat timing: {level} netlist and placement estimate written in {seconds:.0f} s")
    return existing(stem + ".v"), existing(stem + ".spef")


def partition_instances(netlist, modules):
    """Instances of the partitions' modules in the top's netlist."""
    with open(netlist) as stream:
        text = stream.read()
    pattern = re.compile(rf"^\s*({'|'.join(map(re.escape, modules))})\s+(\S+)\s*\(", re.MULTILINE)
    instances = {name.lstrip("\\"): module for module, name in pattern.findall(text)}
    if not instances:
        raise CheckFailure(f"no instance of {', '.join(modules)} in {netlist}")
    for module in modules:
        if module not in instances.values():
            raise CheckFailure(f"{netlist} has no instance of {module}")
    return instances


def slack(text):
    """A slack in ps, or None for an unconstrained endpoint."""
    if text in ("INF", "-INF", "") or abs(float(text)) > 1e9:
        return None
    return float(text)


class Session:
    def __init__(self, path):
        self.drivers = []
        self.endpoints = []
        self.crossings = []
        self.unclocked = []
        self.clocking = None
        self.header = None
        end = None
        with open(path) as stream:
            lines = stream.read().splitlines()
        inside_annotation = False
        for number, line in enumerate(lines, 1):
            if line == "annotation_begin":
                inside_annotation = True
                continue
            if line == "annotation_end":
                inside_annotation = False
                continue
            if inside_annotation:
                continue
            fields = line.split("\t")
            try:
                if fields[0] == "session" and len(fields) == 4:
                    self.header = fields[1:]
                elif fields[0] == "driver" and len(fields) == 4 and fields[1] in ("full", "partial"):
                    self.drivers.append((fields[1], fields[2], int(fields[3])))
                elif fields[0] == "endpoint" and len(fields) == 3:
                    self.endpoints.append((fields[1], slack(fields[2])))
                elif fields[0] == "clocking" and len(fields) == 4 and self.clocking is None:
                    self.clocking = tuple(int(field) for field in fields[1:])
                elif fields[0] == "unclocked" and len(fields) == 2:
                    self.unclocked.append(fields[1])
                elif fields[0] == "crossing" and len(fields) == 5:
                    self.crossings.append((fields[1], fields[2], fields[3], float(fields[4])))
                elif fields[0] == "end" and len(fields) == 2 and end is None:
                    end = int(fields[1])
                else:
                    raise ValueError
            except ValueError:
                raise CheckFailure(f"{path} line {number} not understood: {line[:120]}")
        if (self.header is None or end is None or end != len(self.endpoints) or inside_annotation
                or self.clocking is None):
            raise CheckFailure(f"{path} is cut short")
        if not self.endpoints:
            raise CheckFailure(f"{path} has no endpoint")


def level_figure(report, check, mode, corner):
    """A level's own worst slack in ps, as its sign-off run gives it."""
    if report is None or not os.path.isfile(report):
        return None
    with open(report) as stream:
        figures = json.load(stream).get("figures", {})
    value = figures.get(f"{check}_slack_{mode}_{SIGNOFF_CORNERS[corner]}_ns")
    return None if value is None else 1000.0 * float(value)


def judge(session, mode, corner, check, instances, level_reports, arguments, lines, failures):
    label = f"{mode} {corner} ({check})"

    # Annotation
    loaded = [name for section, name, loads in session.drivers if loads > 0]
    floating = [name for section, name, loads in session.drivers if loads == 0]
    lines.append(f"Session {label}: {len(session.endpoints)} endpoints; {len(loaded)} drivers with "
                 f"loads not fully annotated (allowance {arguments.unannotated_allowance}), "
                 f"{len(floating)} drivers without loads")
    for name in loaded[:10]:
        lines.append(f"  not annotated: {name}")
    if len(loaded) > arguments.unannotated_allowance:
        failures.append(f"{label}: {len(loaded)} driven nets not fully annotated, more than "
                        f"{arguments.unannotated_allowance}")

    # Registers without a clock
    clock_pins, unclocked, held = session.clocking
    lines.append(f"  {clock_pins} register clock pins, {unclocked} without a clock"
                 + (f"; SE held at 1 on {held} scan flops" if mode == "shift" else ""))
    for name in session.unclocked[:10]:
        lines.append(f"  no clock: {name}")
    if unclocked > 0:
        failures.append(f"{label}: {unclocked} registers without a clock")
    if mode == "shift" and held == 0 and not arguments.keep_scan_en:
        failures.append(f"{label}: no scan flop's SE held at 1")

    # Slack by level and instance
    groups = {}
    for name, value in session.endpoints:
        first = name.split("/", 1)[0] if "/" in name else ""
        group = first if first in instances else TOP
        groups.setdefault(group, []).append(value)
    lines.append(f"  {'Level or instance':<18} {'Endpoints':>9} {'Untimed':>8} {'Violating':>9} "
                 f"{'WNS':>8} {'TNS':>10} {'Alone':>8} {'Flat-alone':>10}")
    order = [TOP] + sorted(instances)
    every = []
    missing = set()
    notes = []
    for group in order:
        values = groups.get(group, [])
        if not values:
            failures.append(f"{label}: no endpoint in {group}")
            continue
        timed = [value for value in values if value is not None]
        every.extend(timed)
        worst = min(timed) if timed else None
        negative = [value for value in timed if value < 0]
        level = TOP if group == TOP else instances[group]
        alone = level_figure(level_reports.get(level), check, mode, corner)
        difference = f"{worst - alone:>+10.1f}" if worst is not None and alone is not None else f"{'':>10}"
        alone_text = f"{alone:>8.1f}" if alone is not None else f"{'none':>8}"
        worst_text = f"{worst:>8.1f}" if worst is not None else f"{'none':>8}"
        lines.append(f"  {group:<18} {len(values):>9} {len(values) - len(timed):>8} {len(negative):>9} "
                     f"{worst_text} {sum(negative):>10.1f} {alone_text} {difference}")
        if alone is None:
            missing.add(level)
    for level in sorted(missing):
        message = f"{label}: no sign-off figure of {level} alone to compare with"
        if arguments.report_only:
            notes.append(message)
        else:
            failures.append(message)
    if not every:
        failures.append(f"{label}: no timed endpoint")
        return
    negative = [value for value in every if value < 0]
    lines.append(f"  {'block':<18} {len(session.endpoints):>9} {'':>8} {len(negative):>9} "
                 f"{min(every):>8.1f} {sum(negative):>10.1f}")
    if negative:
        message = f"{label}: worst slack {min(every):.1f} ps, TNS {sum(negative):.1f} ps on {len(negative)} endpoints"
        if arguments.report_only:
            notes.append(message)
        else:
            failures.append(message)
    lines.extend(f"  not judged: {note}" for note in notes)

    # Paths across partition boundaries
    worst = {}
    for instance, start, end, value in session.crossings:
        key = (start, end)
        if key not in worst or value < worst[key][0]:
            worst[key] = (value, instance)
    lines.append(f"  Worst paths through a partition's pins:")
    for (start, end), (value, instance) in sorted(worst.items(), key=lambda item: item[1][0])[:arguments.show]:
        lines.append(f"  {value:>9.1f}  {start}  ->  {end}")
    lines.append("")


def main(arguments):
    sta = find_tool("sta")
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    netlists = {level: existing(path) for level, path in pairs(arguments.netlist, "--netlist").items()}
    spefs = pairs(arguments.spef, "--spef")
    note = arguments.parasitics_note
    databases = pairs(arguments.database, "--database")
    if databases:
        if netlists or spefs:
            raise CheckFailure("give either databases or netlists and SPEF")
        for level, database in databases.items():
            netlists[level], spefs[level] = estimate(level, database, out, arguments)
        note = "estimated from placement, not extracted: " + ", ".join(
            f"{level} {os.path.abspath(database)}" for level, database in databases.items())
    level_reports = pairs(arguments.level_report, "--level-report")
    if TOP not in netlists:
        raise CheckFailure(f"no netlist of {TOP}")
    modules = [level for level in netlists if level != TOP]
    if not modules:
        raise CheckFailure("no partition netlist")
    for level in netlists:
        if level not in spefs:
            raise CheckFailure(f"no SPEF of {level}")
    instances = partition_instances(netlists[TOP], modules)
    print(f"Flat timing: {TOP} with " + ", ".join(f"{name} ({module})" for name, module in sorted(instances.items())))

    lines = [f"Flat timing of {TOP} with its partitions' netlists",
             f"Parasitics: {note}"]
    for level in netlists:
        lines.append(f"  {level}: {netlists[level]}, {spefs[level]}")
    lines.append("")
    failures = []
    for mode in arguments.modes:
        for corner, delay, check in [session for session in SESSIONS if session[2] in arguments.checks]:
            spef = {level: existing(path.replace("{corner}", corner)
                                    .replace("{signoff_corner}", SIGNOFF_CORNERS[corner]))
                    for level, path in spefs.items()}
            instance_spef = " ".join(f"{name} {spef[module]}" for name, module in sorted(instances.items()))
            stem = os.path.join(out, f"{mode}_{corner}")
            for suffix in (".tsv", ".rpt"):
                if os.path.exists(stem + suffix):
                    os.remove(stem + suffix)
            os.environ.update(FLAT_LIBS=" ".join(libraries(LIBRARY_LEVEL, corner)),
                              FLAT_NETLISTS=" ".join([netlists[TOP]] + [netlists[level] for level in modules]),
                              FLAT_TOP=TOP, FLAT_SDC=existing(os.path.join(ROOT, f"flow/constraints/{TOP}.sdc")),
                              FLAT_TOP_SPEF=spef[TOP], FLAT_INSTANCE_SPEF=instance_spef, FLAT_MODE=mode,
                              FLAT_CORNER=corner, FLAT_DELAY=delay, FLAT_PATHS=str(arguments.paths),
                              FLAT_OUT=stem + ".tsv", FLAT_DETAIL=stem + ".rpt")
            os.environ.pop("FLAT_KEEP_SCAN_EN", None)
            if arguments.keep_scan_en:
                os.environ["FLAT_KEEP_SCAN_EN"] = "1"
            text, seconds = run_logged([sta, "-no_init", "-no_splash", "-threads", "4", "-exit",
                                        os.path.join(ROOT, "checks/flat_timing.tcl")],
                                       stem + ".log", arguments.timeout)
            print(f"Flat timing: {mode} at {corner} took {seconds:.0f} s (log {stem}.log, paths {stem}.rpt)")
            if not os.path.isfile(stem + ".tsv"):
                raise CheckFailure(f"{mode} at {corner} wrote no results (log {stem}.log)")
            session = Session(stem + ".tsv")
            if session.header != [mode, corner, delay]:
                raise CheckFailure(f"{stem}.tsv is for {session.header}, not {mode} {corner}")
            judge(session, mode, corner, check, instances, level_reports, arguments, lines, failures)

    report = os.path.join(out, "flat_timing.txt")
    with open(report, "w") as stream:
        stream.write("\n".join(lines + [f"FLAT-TIMING ERROR: {failure}" for failure in failures]) + "\n")
    print("\n".join(lines))
    for failure in failures:
        print(f"FLAT-TIMING ERROR: {failure}")
    print(f"Flat timing: {report}")
    if failures:
        raise CheckFailure(f"{len(failures)} errors")


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", action="append", default=[],
                    help="LEVEL=NETLIST for the top and each partition")
parser.add_argument("--spef", action="append", default=[],
                    help="LEVEL=SPEF; {corner} in the path stands for slow or fast, "
                    "{signoff_corner} for SS or FF")
parser.add_argument("--database", action="append", default=[],
                    help="LEVEL=ODB, in place of netlist and SPEF before routing: both are then "
                         "written from a copy of the database, with parasitics estimated from placement")
parser.add_argument("--level-report", action="append", default=[],
                    help="LEVEL=report.json of the level's own sign-off run, for its slack alone")
parser.add_argument("--top-work", default=os.path.join(ROOT, "build", TOP),
                    help="with --database, the top's flow folder, whose copies of the partitions' "
                         "views are read with the top's database")
parser.add_argument("--parasitics-note", default="extracted from the routed layouts",
                    help="what the SPEF files are, for the report")
parser.add_argument("--modes", nargs="+", default=["func", "shift"], choices=["func", "shift"])
parser.add_argument("--checks", nargs="+", default=["setup", "hold"], choices=["setup", "hold"],
                    help="setup at the slow corner, hold at the fast one")
parser.add_argument("--unannotated-allowance", type=int, default=10,
                    help="driven nets that may lack parasitics")
parser.add_argument("--paths", type=int, default=20, help="paths through each partition's pins")
parser.add_argument("--show", type=int, default=10, help="paths listed in the report for each session")
parser.add_argument("--report-only", action="store_true",
                    help="report violated slack and missing level figures without failing on them")
parser.add_argument("--keep-scan-en", action="store_true",
                    help="leave the shift constant on scan_en, which blocks the gated registers' "
                         "clocks; for the check's own test")
parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/flat_timing"))
parser.add_argument("--timeout", type=int, default=1200, help="seconds for each session")
arguments = parser.parse_args()
try:
    main(arguments)
except (CheckFailure, OSError, ValueError, subprocess.SubprocessError) as failure:
    fail(failure)
print("FLAT-TIMING REPORT ONLY, slack not judged" if arguments.report_only else "FLAT-TIMING PASS")
