"""Idle against busy standard-cell power of lds_top, from a gate-level run of the workload."""
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

from simulation import CHECKS, ROOT, CheckFailure, cell_library, find_tool, run_logged

PARTITIONS = {
    "lds_bank_group": ["u_bank_group0", "u_bank_group1", "u_bank_group2", "u_bank_group3"],
    "lds_lane": ["u_lane"],
}
TOP = "lds_top"

# Stages whose databases can be read, latest first. A database older than an earlier
# stage's is left from a previous run of the flow and is not used.
STAGES = ["6_final", "4_1_cts", "3_place"]

CLOCK_PERIOD_NS = 1.0
CORNER = "typical (TT, 0.70 V, 25 C)"
KINDS = ["tree", "flop_clocked", "flop_stopped", "logic", "macro"]
KIND_NAMES = {
    "tree": "clock tree",
    "flop_clocked": "flops with a running clock",
    "flop_stopped": "other flops",
    "logic": "other cells",
}

module_pattern = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
name_pattern = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)


def results_directory(level):
    return os.path.join(ROOT, "build", level, "results", "asap7", level, "base")


def newest_database(directory):
    """The newest database in a folder, with the stage that wrote it."""
    found = [(os.path.getmtime(os.path.join(directory, f"{stage}.odb")), -index, stage)
             for index, stage in enumerate(STAGES) if os.path.isfile(os.path.join(directory, f"{stage}.odb"))]
    if not found:
        return None, None
    stage = max(found)[2]
    return os.path.join(directory, f"{stage}.odb"), stage


def copy_database(source, target):
    """Copies a database unless the copy is already that file. The flow may be writing the
    source, so its size and time must not change during the copy."""
    before = os.stat(source)
    if os.path.isfile(target):
        copied = os.stat(target)
        if copied.st_size == before.st_size and copied.st_mtime == before.st_mtime:
            return False
    os.makedirs(os.path.dirname(target), exist_ok=True)
    shutil.copy2(source, target + ".part")
    after = os.stat(source)
    if (after.st_size, after.st_mtime) != (before.st_size, before.st_mtime):
        raise CheckFailure(f"{source} changed while it was copied; the flow is writing it")
    os.replace(target + ".part", target)
    return True


def write_netlist(openroad, database, netlist, timeout):
    if os.path.isfile(netlist) and os.path.getmtime(netlist) >= os.path.getmtime(database):
        return
    environment = dict(os.environ, CHECK_ODB=database, CHECK_NETLIST=netlist)
    command = [openroad, "-no_init", "-exit", "-threads", "1", os.path.join(CHECKS, "write_netlist.tcl")]
    log = netlist[:-2] + "_netlist.log"
    start = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT, env=environment,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckFailure(f"OpenROAD still writing {netlist} after {timeout} s")
    if result.returncode != 0 or not os.path.isfile(netlist):
        raise CheckFailure(f"OpenROAD could not write {netlist} (log {log})")
    print(f"Idle power: wrote {os.path.relpath(netlist, ROOT)} in {time.time() - start:.0f} s")


def module_ports(path):
    with open(path) as stream:
        text = stream.read()
    return {name: {port.strip().lstrip("\\") for port in ports.split(",")}
            for name, ports in module_pattern.findall(text)}


def connected_ports(path, module):
    """Port names that the level's netlist connects on its instances of a module."""
    with open(path) as stream:
        text = stream.read()
    ports = set()
    for match in re.finditer(rf"^\s*{module}\s+\S+\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL):
        ports.update(re.findall(r"\.(\w+)\s*\(", match.group(1)))
    return ports


def traced_netlist(netlist, target):
    """A copy of the netlist with its wires left out of the dump. Ports and cell outputs
    stay, and each wire is one of those under another name."""
    lines = open(netlist).read().split("\n")
    wires = [index for index, line in enumerate(lines) if line.startswith(" wire ")]
    if not wires:
        raise CheckFailure(f"no wire declarations in {netlist}")
    lines.insert(wires[-1] + 1, "/*verilator tracing_on*/")
    lines.insert(wires[0], "/*verilator tracing_off*/")
    with open(target, "w") as stream:
        stream.write("\n".join(lines))
    return target


def source_digest(paths, command):
    digest = hashlib.sha256(" ".join(command).encode())
    for path in paths:
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 24), b""):
                digest.update(block)
    return digest.hexdigest()


def build_bench(out, sources, defines, timeout):
    """Verilator build of the testbench over the netlists, reused while its sources stay
    the same."""
    verilator = find_tool("verilator")
    objects = os.path.join(out, "verilator")
    binary = os.path.join(objects, "bench")
    command = [verilator, "--binary", "--timing", "--trace", "--trace-underscore", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "--x-initial", "unique",
               "--x-assign", "unique", "-j", "4", "--top-module", "lds_tb", "--Mdir", objects, "-o", "bench",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + defines + sources
    stamp = os.path.join(out, "verilator.stamp")
    digest = source_digest(sources, command)
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == digest:
        print("Idle power: testbench build reused, its sources are unchanged")
        return binary
    if os.path.isdir(objects):
        shutil.rmtree(objects)
    try:
        text, seconds = run_logged(command, os.path.join(out, "verilator_build.log"), timeout)
    except CheckFailure as failure:
        raise CheckFailure(f"Verilator could not build the testbench: {failure}")
    if not os.path.isfile(binary):
        raise CheckFailure(f"Verilator wrote no {binary}")
    with open(stamp, "w") as stream:
        stream.write(digest)
    print(f"Idle power: testbench built in {seconds:.0f} s")
    return binary


def window_figures(text, log):
    figures = {}
    for line in text.splitlines():
        match = re.match(r"FIGURE (busy|idle)_(start|end)_ns ([\d.]+)$", line)
        if match:
            figures[(match.group(1), match.group(2))] = float(match.group(3))
    windows = {}
    for window in ("busy", "idle"):
        if (window, "start") not in figures or (window, "end") not in figures:
            raise CheckFailure(f"the workload run printed no {window} window (log {log})")
        windows[window] = (figures[(window, "start")], figures[(window, "end")])
    return windows


def window_counts(text, window, log):
    match = re.search(r"^POWER WINDOW ([\d.]+) ([\d.]+) clock edges (\d+), beats accepted (\d+)$", text,
                      re.MULTILINE)
    if not match:
        raise CheckFailure(f"the {window} run did not finish its window (log {log})")
    return int(match.group(3)), int(match.group(4))


def fix_dump(dump, target):
    """Verilator starts a dump with its first values but no $dumpvars. OpenSTA reads the
    values only after that keyword and takes the window's start from the time stamp
    before it, so the keyword goes in after the first time stamp."""
    with open(dump, "rb") as source, open(target, "wb") as copy:
        for line in source:
            copy.write(line)
            if line.startswith(b"#"):
                copy.write(b"$dumpvars\n")
                break
        else:
            raise CheckFailure(f"{dump} holds no time stamp")
        shutil.copyfileobj(source, copy, 1 << 24)
    os.remove(dump)


def run_power(openroad, job, timeout):
    environment = dict(os.environ, POWER_ODB=job["odb"], POWER_SDC=job["sdc"], POWER_SCOPE=job["scope"],
                       POWER_RUN=os.path.dirname(job["log"]),
                       POWER_WINDOWS=" ".join(f"{window} {path}" for window, path in job["dumps"].items()),
                       POWER_SPEF=job.get("spef", ""))
    command = [openroad, "-no_init", "-exit", "-threads", "1", os.path.join(CHECKS, "idle_power.tcl")]
    log = job["log"]
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT, env=environment,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            raise CheckFailure(f"OpenROAD still running on {job['scope']} after {timeout} s (log {log})")
    text = open(log).read()
    if code != 0 or "POWER done" not in text:
        raise CheckFailure(f"OpenROAD failed on {job['scope']} with exit {code} (log {log})")
    return read_power(text, job, log)


def read_power(text, job, log):
    result = {window: {"kinds": {}} for window in job["dumps"]}
    for line in text.splitlines():
        if not line.startswith("POWER "):
            continue
        fields = line.split()
        try:
            if fields[1] in ("parasitics", "clock", "done"):
                continue
            window = fields[1]
            if fields[2] == "drivers":
                result[window]["drivers"] = int(fields[3])
                result[window]["annotated"] = int(fields[5])
            elif fields[2] == "design":
                values = [float(value) for value in fields[3:]]
                if len(values) != 24:
                    raise ValueError
                result[window]["total"] = values[3]
                result[window]["macro"] = values[19]
            elif fields[2] == "kind":
                internal, switching, leakage = (float(value) for value in fields[5:8])
                result[window]["kinds"][fields[3]] = (int(fields[4]), internal + switching, leakage)
            else:
                raise ValueError
        except (ValueError, IndexError, KeyError):
            raise CheckFailure(f"cannot read the line '{line}' (log {log})")
    for window, figures in result.items():
        missing = {"drivers", "total"} - set(figures) or set(KINDS) - set(figures["kinds"])
        if missing:
            raise CheckFailure(f"no {', '.join(sorted(missing))} for the {window} window of {job['scope']} "
                               f"(log {log})")
    return result


def milliwatts(watts):
    return f"{watts * 1e3:8.3f}"


def check(arguments):
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    openroad = find_tool("openroad")
    started = time.time()
    notes = []

    # Databases and netlists
    levels = dict(PARTITIONS)
    databases = {}
    given = {}
    for item in arguments.database:
        level, _, path = item.partition("=")
        if level not in list(PARTITIONS) + [TOP] or not path:
            raise CheckFailure(f"--database takes LEVEL=PATH, not {item}")
        given[level] = os.path.abspath(path)
    for level in list(PARTITIONS) + [TOP]:
        # While the flow runs a level again, its later stages are missing, and the copy
        # from the last check stands in.
        source, stage = newest_database(results_directory(level))
        copied, copied_stage = newest_database(os.path.join(out, level))
        if level in given:
            source, copied = given[level], None
            stage = os.path.basename(source)[:-4]
            if not os.path.isfile(source):
                raise CheckFailure(f"missing database {source}")
        elif source is None or (copied and os.path.getmtime(copied) > os.path.getmtime(source)):
            source, stage = copied, copied_stage
            if source:
                notes.append(f"{level} has no database in the flow's results now, so the copy of its "
                             f"{stage} database from {time.ctime(os.path.getmtime(source))} was used")
        if source is None:
            if level == TOP:
                notes.append("the top has no placed database yet")
                continue
            raise CheckFailure(f"no placed database of {level} in {results_directory(level)}")
        target = os.path.join(out, level, f"{stage}.odb")
        if source != target and copy_database(source, target):
            print(f"Idle power: copied {os.path.relpath(source, ROOT)}")
            if os.path.isfile(target[:-4] + ".v"):
                os.remove(target[:-4] + ".v")
        spef = os.path.join(os.path.dirname(source), "6_final.spef")
        databases[level] = {"odb": target, "stage": stage, "netlist": target[:-4] + ".v",
                            "spef": spef if stage == "6_final" and os.path.isfile(spef) else ""}
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        for future in [pool.submit(write_netlist, openroad, entry["odb"], entry["netlist"], arguments.timeout)
                       for entry in databases.values()]:
            future.result()

    # The top's netlist joins the run when it was built on the partitions' present ports.
    if TOP in databases:
        top_netlist = databases[TOP]["netlist"]
        mismatch = []
        for level in PARTITIONS:
            ports = module_ports(databases[level]["netlist"]).get(level, set())
            mismatch += [f"{level}.{port}" for port in sorted(connected_ports(top_netlist, level) - ports)]
        if arguments.top == "off" or mismatch:
            reason = ("left out on request" if arguments.top == "off" else
                      f"built on older partitions, it connects {len(mismatch)} ports that they no longer have "
                      f"({', '.join(mismatch[:3])})")
            notes.append(f"the top's {databases[TOP]['stage']} netlist is {reason}")
            del databases[TOP]
        else:
            levels[TOP] = [""]
    if arguments.top == "on" and TOP not in databases:
        raise CheckFailure("the top's netlist was asked for and cannot be used: " + notes[-1])
    if TOP not in databases:
        notes.append("the partitions ran under the top's RTL, so the top's own cells, its clock tree and the "
                     "root gates' cells are not in the figures")

    # Sources: netlists in place of the RTL of the modules that they define
    with open(os.path.join(ROOT, "designs/lds_top.json")) as stream:
        design = json.load(stream)
    netlist_modules = set()
    sources = [os.path.join(out, "asap7_cells_verilator.v")]
    for level, entry in databases.items():
        netlist_modules.update(module_ports(entry["netlist"]))
        sources.append(traced_netlist(entry["netlist"], entry["netlist"][:-2] + "_traced.v"))
    for path in design["files"] + ["model/fakeram7_256x32.sv"] + design["bench"]["files"]:
        path = os.path.join(ROOT, path)
        if not os.path.isfile(path):
            raise CheckFailure(f"missing file {path}")
        if not set(name_pattern.findall(open(path).read())) & netlist_modules:
            sources.append(path)
    sources.append(os.path.join(CHECKS, "idle_power_window.sv"))
    library = cell_library(out)
    result = subprocess.run([sys.executable, os.path.join(CHECKS, "verilator_cells.py"), "--library", library,
                             "--out", sources[0]])
    if result.returncode != 0:
        raise CheckFailure("no Verilator cell models")
    defines = ["-DTOP_NETLIST"] if TOP in databases else []
    bench = build_bench(out, sources, defines, arguments.build_timeout)

    # Workload: one whole run for the bench's verdict and windows, then one dump of each window
    run = os.path.join(out, arguments.run)
    os.makedirs(run, exist_ok=True)
    plusargs = ["+test=workload"] + ([f"+fault_{arguments.fault}"] if arguments.fault else [])
    log = os.path.join(run, "workload.log")
    text, seconds = run_logged([bench] + plusargs, log, arguments.timeout)
    if "BENCH PASS" not in text.splitlines() or "BENCH FAIL" in text:
        raise CheckFailure(f"the workload run on the netlists did not pass (log {log})")
    windows = window_figures(text, log)
    print(f"Idle power: workload run passed in {seconds:.0f} s, busy window {windows['busy'][0]:.0f} to "
          f"{windows['busy'][1]:.0f} ns, idle window {windows['idle'][0]:.0f} to {windows['idle'][1]:.0f} ns")
    if arguments.idle_window:
        windows["idle"] = tuple(arguments.idle_window)
        print(f"Idle power: idle window taken as {windows['idle'][0]:.0f} to {windows['idle'][1]:.0f} ns, "
              f"as asked")

    def dump(window):
        start, end = windows[window]
        raw = os.path.join(run, f"{window}_raw.vcd")
        window_log = os.path.join(run, f"{window}.log")
        window_text, _ = run_logged([bench] + plusargs + [f"+window_start_ns={start}", f"+window_end_ns={end}",
                                                          f"+window_file={raw}"], window_log, arguments.timeout)
        edges, beats = window_counts(window_text, window, window_log)
        expected = (end - start) / CLOCK_PERIOD_NS
        if abs(edges - expected) > 0.01 * expected:
            raise CheckFailure(f"{edges} clock edges in the {window} window of {expected:.0f} cycles")
        if window == "busy" and beats == 0:
            raise CheckFailure("no beat accepted in the busy window")
        if window == "idle" and beats > 0:
            raise CheckFailure(f"{beats} beats accepted in the idle window, which must hold no request")
        path = os.path.join(run, f"{window}.vcd")
        fix_dump(raw, path)
        print(f"Idle power: {window} window dumped, {edges} clock edges, {beats} beats accepted, "
              f"{os.path.getsize(path) / 1e6:.0f} MB")
        return path

    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        futures = {window: pool.submit(dump, window) for window in ("busy", "idle")}
        dumps = {window: future.result() for window, future in futures.items()}

    # Power of each instance, four OpenROAD runs at a time
    jobs = []
    for level, instances in levels.items():
        entry = databases[level]
        for instance in instances:
            jobs.append({"level": level, "instance": instance, "odb": entry["odb"], "spef": entry["spef"],
                         "sdc": os.path.join(ROOT, "flow/constraints", f"{level}.sdc"),
                         "scope": "/".join(["lds_tb", "dut"] + ([instance] if instance else [])),
                         "dumps": dumps, "log": os.path.join(run, f"power_{instance or level}.log")})
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        futures = [pool.submit(run_power, openroad, job, arguments.timeout) for job in jobs]
        results = [future.result() for future in futures]

    # Report
    print(f"\nStandard-cell power at the {CORNER} corner and {1 / CLOCK_PERIOD_NS:.1f} GHz, in mW. SRAM "
          f"macros are given beside it and left out of the ratio.\n")
    print(f"{'Level':16} {'Instance':14} {'Database':24} {'Busy':>8} {'Idle':>8} {'Ratio':>7} "
          f"{'SRAM busy':>9} {'SRAM idle':>9} {'Annotated':>9}")
    columns = list(levels) + ["block"]
    sums = {column: {"busy": 0.0, "idle": 0.0, "busy_macro": 0.0, "idle_macro": 0.0,
                     "kinds": {kind: [0, 0.0, 0.0] for kind in KINDS}} for column in columns}
    failures = []
    for job, power in zip(jobs, results):
        cells = {}
        for window in ("busy", "idle"):
            figures = power[window]
            cells[window] = figures["total"] - figures["macro"]
            for column in (job["level"], "block"):
                sums[column][window] += cells[window]
                sums[column][f"{window}_macro"] += figures["macro"]
            share = figures["annotated"] / max(figures["drivers"], 1)
            if share < arguments.min_annotated:
                failures.append(f"{job['scope']}: only {figures['annotated']} of {figures['drivers']} nets "
                                f"annotated in the {window} window")
        if cells["busy"] <= 0.0:
            failures.append(f"{job['scope']} draws no power in the busy window")
        for kind in KINDS:
            for column in (job["level"], "block"):
                for index, value in enumerate(power["idle"]["kinds"][kind]):
                    sums[column]["kinds"][kind][index] += value
        ratio = cells["idle"] / cells["busy"] if cells["busy"] > 0 else float("inf")
        annotated = min(power[window]["annotated"] / max(power[window]["drivers"], 1) for window in power)
        print(f"{job['level'] + (' own' if job['level'] == TOP else ''):16} {job['instance'] or '-':14} "
              f"{databases[job['level']]['stage']:24} {milliwatts(cells['busy'])} {milliwatts(cells['idle'])} "
              f"{ratio * 100:6.1f}% {milliwatts(power['busy']['macro']):>9} {milliwatts(power['idle']['macro']):>9} "
              f"{annotated * 100:8.1f}%")
    block = sums["block"]
    ratio = block["idle"] / block["busy"] if block["busy"] > 0 else float("inf")
    print(f"{'Block':56} {milliwatts(block['busy'])} {milliwatts(block['idle'])} {ratio * 100:6.1f}% "
          f"{milliwatts(block['busy_macro']):>9} {milliwatts(block['idle_macro']):>9}")

    print("\nIdle standard-cell power by kind, in mW\n")
    names = {level: level + (" own" if level == TOP else f" x{len(instances)}" if len(instances) > 1 else "")
             for level, instances in levels.items()}
    names["block"] = "block"
    print(f"{'':34}" + "".join(f"{names[column]:>18}" for column in columns))
    rows = [(f"{KIND_NAMES[kind]}, dynamic", lambda figures, kind=kind: milliwatts(figures["kinds"][kind][1]))
            for kind in ("tree", "flop_clocked", "flop_stopped", "logic")]
    rows.append(("leakage", lambda figures: milliwatts(
        sum(figures["kinds"][kind][2] for kind in KINDS if kind != "macro"))))
    rows.append(("flops with a running clock, count",
                 lambda figures: f"{figures['kinds']['flop_clocked'][0]:8d}"))
    rows.append(("ratio to busy", lambda figures: f"{figures['idle'] / figures['busy'] * 100:7.1f}%"
                 if figures["busy"] > 0 else "       -"))
    for label, value in rows:
        print(f"{label:34}" + "".join(f"{value(sums[column]):>18}" for column in columns))
    for note in notes:
        print(f"Idle power: note: {note}")
    print(f"Idle power: {time.time() - started:.0f} s in all")

    if failures:
        raise CheckFailure("; ".join(failures))
    if ratio > arguments.limit / 100:
        raise CheckFailure(f"idle standard-cell power is {ratio * 100:.1f}% of busy, over {arguments.limit:g}%")
    print(f"IDLE-POWER PASS: idle standard-cell power is {ratio * 100:.1f}% of busy, within {arguments.limit:g}%")


parser = argparse.ArgumentParser()
parser.add_argument("--out", default=os.path.join(ROOT, "build/power"))
parser.add_argument("--run", default="workload", help="folder under --out for this run's dumps and logs")
parser.add_argument("--top", choices=("auto", "on", "off"), default="auto",
                    help="use the top's netlist: when it fits the partitions (auto), always, or never")
parser.add_argument("--database", action="append", default=[], metavar="LEVEL=PATH",
                    help="a level's database in place of the newest one in its results")
parser.add_argument("--fault", choices=("root_gate", "root_gates"),
                    help="force u_gate_group0, or all five root gates, open for a failing run")
parser.add_argument("--idle-window", nargs=2, type=float, metavar=("START", "END"),
                    help="idle window in ns in place of the bench's, for the failing run")
parser.add_argument("--limit", type=float, default=15.0, help="idle over busy, percent")
parser.add_argument("--min-annotated", type=float, default=0.95, help="share of nets that the dump must annotate")
parser.add_argument("--timeout", type=int, default=300, help="seconds for each simulation or OpenROAD run")
parser.add_argument("--build-timeout", type=int, default=900, help="seconds for the Verilator build")
try:
    check(parser.parse_args())
except CheckFailure as failure:
    print(f"IDLE-POWER FAIL: {failure}")
    sys.exit(1)
