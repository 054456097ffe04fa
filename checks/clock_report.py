"""Clock insertion delay and branch balance of each level, and of the block across its levels."""
import argparse
import os
import re
import statistics
import subprocess
import sys

from flow_variables import CORNER_LIBRARIES, flow_variable, libraries, tool_environment
from simulation import ROOT, CheckFailure, find_tool, run_logged

TOP = "lds_top"


def fail(message):
    print(f"CLOCK-REPORT FAIL: {message}")
    sys.exit(1)


# Dumps from clock_tree.tcl
class ClockPin:
    def __init__(self, fields):
        self.kind, self.clock, self.port, gates, late, early, self.name, self.master = fields
        self.gates = gates.split(",") if gates else []
        self.late = arrival(late)
        self.early = arrival(early)

    def branch(self):
        if self.kind == "sram":
            return "SRAM clock pins"
        if self.gates:
            return f"gate {self.gates[0]} ({self.port})"
        return f"port {self.port}"


def arrival(text):
    """An arrival in ps, or None where no clock edge reaches the pin."""
    if text in ("", "-"):
        return None
    value = float(text)
    if abs(value) > 1e6:
        return None
    return value


class Dump:
    def __init__(self, path):
        self.header = {}
        self.clocks = {}
        self.pins = []
        end = None
        with open(path) as stream:
            lines = stream.read().splitlines()
        for number, line in enumerate(lines, 1):
            fields = line.split("\t")
            try:
                if fields[0] in ("level", "corner", "database", "parasitics") and len(fields) == 2:
                    self.header[fields[0]] = fields[1]
                elif fields[0] == "clock" and len(fields) == 4:
                    self.clocks[fields[1]] = (float(fields[2]), fields[3].split())
                elif fields[0] == "pin" and len(fields) == 9:
                    self.pins.append(ClockPin(fields[1:]))
                elif fields[0] == "end" and len(fields) == 2 and end is None:
                    end = int(fields[1])
                else:
                    raise ValueError
            except ValueError:
                raise CheckFailure(f"{path} line {number} not understood: {line[:120]}")
        if end is None or end != len(self.pins):
            raise CheckFailure(f"{path} is cut short ({len(self.pins)} pins, end line {end})")
        for key in ("level", "corner", "database", "parasitics"):
            if key not in self.header:
                raise CheckFailure(f"{path} has no {key} line")


# Clock tree paths that write_timing_model gives each clock pin of a partition's view
def view_tree_paths(path):
    with open(path) as stream:
        text = stream.read()
    paths = {}
    for match in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
        body = text[match.end():index]
        for kind in ("min", "max"):
            found = re.search(rf'timing_type\s*:\s*{kind}_clock_tree_path\s*;\s*'
                              r'cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-\d.eE+]+)"', body)
            if found:
                paths.setdefault(match.group(1), {})[kind] = float(found.group(1))
    if not paths:
        raise CheckFailure(f"no clock tree path in the view {path}")
    return paths


# Tables
def stems(pins):
    """The commonest register names in a branch, bit and bank numbers folded."""
    counts = {}
    for pin in pins:
        name = re.sub(r"\$_.*$|/\w+$", "", pin.name)
        name = re.sub(r"\[\d+\]", "", name)
        name = re.sub(r"\d+", "*", name)
        counts[name] = counts.get(name, 0) + 1
    ordered = sorted(counts, key=lambda name: -counts[name])
    return ", ".join(ordered[:3]) + (", ..." if len(ordered) > 3 else "")


def row(label, values, mean_all, limit, note=""):
    low, mean, high = min(values), statistics.fmean(values), max(values)
    offset = mean - mean_all
    flag = "" if abs(offset) <= limit else "  OUT"
    return (f"  {label:<44} {len(values):>6} {low:>8.1f} {mean:>8.1f} {high:>8.1f} {high - low:>8.1f}"
            f" {offset:>+8.1f}{flag}  {note}").rstrip(), abs(offset) <= limit, offset


HEADING = (f"  {'Branch':<44} {'Pins':>6} {'Min':>8} {'Mean':>8} {'Max':>8} {'Skew':>8} {'Offset':>8}")


def limit_for(period, arguments):
    return max(period * arguments.limit_pct / 100.0, arguments.limit_ps)


def level_report(dump, arguments, lines, failures):
    """Each clock of one level and corner: every branch against the mean of the level's
    registers."""
    level, corner = dump.header["level"], dump.header["corner"]
    lines.append(f"{level}, {corner} corner: {dump.header['database']}, parasitics from {dump.header['parasitics']}")
    unreached = [pin.name for pin in dump.pins if pin.port == "-" or pin.clock == "-"]
    if unreached:
        failures.append(f"{level} {corner}: {len(unreached)} clock pins reach no clock port "
                        f"({', '.join(unreached[:3])}{', ...' if len(unreached) > 3 else ''})")
    edgeless = [pin.name for pin in dump.pins if pin.clock != "-" and pin.late is None]
    if edgeless:
        failures.append(f"{level} {corner}: no clock edge reaches {len(edgeless)} clock pins "
                        f"({', '.join(edgeless[:3])}{', ...' if len(edgeless) > 3 else ''})")
    for clock, (period, sources) in sorted(dump.clocks.items()):
        for source in sources:
            reached = [pin for pin in dump.pins if pin.port == source and pin.kind != "sram"]
            if not reached:
                failures.append(f"{level} {corner}: clock {clock} from {source} reaches no register")
        pins = [pin for pin in dump.pins if pin.clock == clock and pin.late is not None]
        registers = [pin.late for pin in pins if pin.kind == "register"]
        if not registers:
            failures.append(f"{level} {corner}: clock {clock} reaches no register")
            continue
        limit = limit_for(period, arguments)
        mean_all = statistics.fmean(registers)
        lines.append(f"Clock {clock}, period {period:.0f} ps: latency to register clock pins, "
                     f"offset of each branch's mean from the mean of all {len(registers)} registers, "
                     f"accepted within {limit:.0f} ps")
        lines.append(HEADING)
        branches = {}
        for pin in pins:
            if pin.kind != "partition":
                branches.setdefault(pin.branch(), []).append(pin)
        for label in sorted(branches, key=lambda name: (name.startswith("SRAM"), name)):
            members = branches[label]
            text, within, offset = row(label, [pin.late for pin in members], mean_all, limit,
                                       stems(members) if label.startswith("gate") else "")
            lines.append(text)
            if not within:
                failures.append(f"{level} {corner}: {label} is {offset:+.1f} ps from the mean of the "
                                f"registers ({mean_all:.1f} ps), more than {limit:.0f} ps")
        lines.append(row("all registers", registers, mean_all, limit)[0])
        for pin in pins:
            if pin.kind == "partition":
                lines.append(f"  partition pin {pin.name} ({pin.master}), {pin.branch()}: {pin.late:.1f} ps")
        early = [pin.early for pin in pins if pin.kind == "register" and pin.early is not None]
        lines.append(f"  Early arrivals at the registers: {min(early):.1f} to {max(early):.1f} ps")
    lines.append("")


def hierarchy_report(top, partitions, views, arguments, lines, failures):
    """Every register of the block: the top's arrival at the partition's pin plus the
    register's arrival inside the partition, from the partition's own database."""
    corner = top.header["corner"]
    lines.append(f"Across the levels, {corner} corner")
    partition_pins = [pin for pin in top.pins if pin.kind == "partition"]
    if not partition_pins:
        failures.append(f"{TOP} {corner}: no partition clock pin found at the top")
        return
    for clock, (period, sources) in sorted(top.clocks.items()):
        limit = limit_for(period, arguments)
        branches = {}
        for pin in top.pins:
            if pin.clock == clock and pin.kind != "partition" and pin.late is not None:
                branches.setdefault(f"{TOP}: {pin.branch()}", []).append((pin.late, pin))
        instances = []
        for pin in partition_pins:
            if pin.clock != clock or pin.late is None:
                continue
            instance, port = pin.name.rsplit("/", 1)
            view = views.get(pin.master, {}).get(port, {})
            view_text = (f"view {view['min']:.1f} to {view['max']:.1f} ps" if "min" in view and "max" in view
                         else "no clock tree path in the view")
            inside = partitions.get(pin.master)
            if inside is None:
                failures.append(f"{TOP} {corner}: no database of {pin.master}, so the registers behind "
                                f"{pin.name} have no latency ({view_text})")
                continue
            members = [inner for inner in inside.pins if inner.port == port and inner.late is not None]
            registers = [inner.late for inner in members if inner.kind == "register"]
            if not registers:
                failures.append(f"{TOP} {corner}: {pin.master} pin {port} reaches no register")
                continue
            instances.append(f"  {pin.name:<22} {pin.branch():<24} pin {pin.late:>7.1f}, inside "
                             f"{min(registers):.1f} / {statistics.fmean(registers):.1f} / {max(registers):.1f} ps"
                             f" (database), {view_text}")
            for inner in members:
                label = f"{instance}: {inner.branch()}"
                branches.setdefault(label, []).append((pin.late + inner.late, inner))
        if not branches:
            continue
        registers = [value for label, members in branches.items() if not label.endswith("SRAM clock pins")
                     for value, _ in members]
        mean_all = statistics.fmean(registers)
        lines.append(f"Clock {clock}: partition pins at the top, and the insertion delay inside "
                     f"(min / mean / max)")
        lines.extend(instances)
        lines.append(f"Total latency from the top's {clock} port, offset from the mean of all "
                     f"{len(registers)} registers of the block, accepted within {limit:.0f} ps")
        lines.append(HEADING)
        for label in sorted(branches):
            members = branches[label]
            text, within, offset = row(label, [value for value, _ in members], mean_all, limit,
                                       stems([pin for _, pin in members]) if ": gate" in label else "")
            lines.append(text)
            if not within:
                failures.append(f"block {corner}: {label} is {offset:+.1f} ps from the mean of the "
                                f"block's registers ({mean_all:.1f} ps), more than {limit:.0f} ps")
        lines.append(row("all registers of the block", registers, mean_all, limit)[0])
    lines.append("")


def main(arguments):
    openroad = find_tool("openroad")
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    databases = {}
    for item in arguments.level:
        level, _, database = item.partition("=")
        if not database:
            raise CheckFailure(f"--level {item}: give LEVEL=DATABASE")
        if not os.path.isfile(database):
            raise CheckFailure(f"missing database {database}")
        databases[level] = os.path.abspath(database)
    parasitics = {}
    for item in arguments.spef:
        level, _, spef = item.partition("=")
        if level not in databases or not os.path.isfile(spef):
            raise CheckFailure(f"--spef {item}: no such level or file")
        parasitics[level] = os.path.abspath(spef)
    partitions = flow_variable(TOP, "BLOCKS")

    # One session for each level and corner
    dumps = {}
    environment = tool_environment()
    top_libraries = {}
    for level, database in databases.items():
        sdc = os.path.join(ROOT, "flow/constraints", f"{level}.sdc")
        for corner in arguments.corners:
            level_libraries = libraries(level, corner, arguments.top_work if level == TOP else None)
            if level == TOP:
                top_libraries[corner] = level_libraries
            path = os.path.join(out, f"{level}_{corner}.tsv")
            if os.path.exists(path):
                os.remove(path)
            environment.update(CLOCK_LEVEL=level, CLOCK_ODB=database, CLOCK_SDC=sdc,
                               CLOCK_LIBS=" ".join(level_libraries), CLOCK_CORNER=corner, CLOCK_OUT=path,
                               CLOCK_SPEF=parasitics.get(level, ""),
                               CLOCK_UNDRIVEN="0" if level == TOP else "1",
                               CLOCK_PARTITIONS=" ".join(partitions))
            os.environ.update(environment)
            log = os.path.join(out, f"{level}_{corner}.log")
            text, seconds = run_logged([openroad, "-no_init", "-no_splash", "-exit", "-threads", "4",
                                        os.path.join(ROOT, "checks/clock_tree.tcl")], log, arguments.timeout)
            print(f"Clock report: {level} at {corner} read in {seconds:.0f} s (log {log})")
            if not os.path.isfile(path):
                raise CheckFailure(f"{level} at {corner} wrote no clock pins (log {log})")
            dumps[level, corner] = Dump(path)

    lines = []
    failures = []
    for (level, corner), dump in sorted(dumps.items()):
        level_report(dump, arguments, lines, failures)
    if TOP in databases:
        for corner in arguments.corners:
            views = {}
            for path in top_libraries[corner]:
                for partition in partitions:
                    if os.path.basename(path) == f"{partition}_{corner}.lib":
                        views[partition] = view_tree_paths(path)
            inside = {level: dumps[level, corner] for level in partitions if level in databases}
            hierarchy_report(dumps[TOP, corner], inside, views, arguments, lines, failures)

    report = os.path.join(out, "clock_report.txt")
    with open(report, "w") as stream:
        stream.write("\n".join(lines + [f"CLOCK-REPORT ERROR: {failure}" for failure in failures]) + "\n")
    print("\n".join(lines))
    for failure in failures:
        print(f"CLOCK-REPORT ERROR: {failure}")
    print(f"Clock report: {report}")
    if failures:
        raise CheckFailure(f"{len(failures)} errors")


parser = argparse.ArgumentParser()
parser.add_argument("--level", action="append", default=[], required=True,
                    help="LEVEL=DATABASE, once for each level; the top's partitions are matched by name")
parser.add_argument("--spef", action="append", default=[],
                    help="LEVEL=SPEF; a level without one is estimated from placement")
parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNER_LIBRARIES))
parser.add_argument("--limit-pct", type=float, default=5.0,
                    help="accepted offset of a branch's mean from the mean, in percent of the period")
parser.add_argument("--limit-ps", type=float, default=30.0,
                    help="accepted offset in ps; a branch passes within either figure")
parser.add_argument("--top-work", default=os.path.join(ROOT, "build", TOP),
                    help="the top's flow folder, whose copies of the partitions' views were used "
                         "to build the top's database and are read with it")
parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/clock"))
parser.add_argument("--timeout", type=int, default=600, help="seconds for each session")
arguments = parser.parse_args()
try:
    main(arguments)
except (CheckFailure, OSError, subprocess.SubprocessError) as failure:
    fail(failure)
print("CLOCK-REPORT PASS")
