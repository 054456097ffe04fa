"""Runs the four-state reset check of lds_top with Icarus Verilog, on RTL or netlists."""
import argparse
import json
import os
import re
import sys

from simulation import CHECKS, ROOT, CheckFailure, cell_library, find_tool, run_logged

module_pattern = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)


def check(arguments):
    iverilog = find_tool("iverilog")
    vvp = find_tool("vvp")
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    source_root = os.path.abspath(arguments.root)
    design_file = os.path.join(source_root, "designs/lds_top.json")
    if not os.path.isfile(design_file):
        raise CheckFailure(f"missing file {design_file}")
    with open(design_file) as stream:
        design = json.load(stream)

    # A netlist stands in for the RTL files of the modules that it defines, so that a
    # partition's netlist can also run under the top's RTL.
    sources = []
    netlist_modules = set()
    for path in arguments.netlist:
        if not os.path.isfile(path):
            raise CheckFailure(f"missing netlist {path}")
        with open(path) as stream:
            netlist_modules.update(module_pattern.findall(stream.read()))
        sources.append(os.path.abspath(path))
    if arguments.netlist and not netlist_modules:
        raise CheckFailure("no module in the netlists")
    for path in design["files"] + ["model/fakeram7_256x32.sv"]:
        path = os.path.join(source_root, path)
        if not os.path.isfile(path):
            raise CheckFailure(f"missing file {path}")
        with open(path) as stream:
            if not set(module_pattern.findall(stream.read())) & netlist_modules:
                sources.append(path)
    sources.append(os.path.join(CHECKS, "four_state_tb.sv"))
    level = "netlist of " + ", ".join(sorted(netlist_modules)) if netlist_modules else "RTL"

    # The RTL's clock gate wrapper and every netlist need the kit's cell models.
    cells = cell_library(out)
    image = os.path.join(out, "four_state.vvp")
    command = [iverilog, "-g2012", "-s", "four_state_tb", "-o", image, cells] + sources
    try:
        text, seconds = run_logged(command, os.path.join(out, "compile.log"), arguments.timeout)
    except CheckFailure as failure:
        raise CheckFailure(f"Icarus could not compile the {level}: {failure}")
    print(f"Four-state: {level} compiled in {seconds:.1f} s")

    plusargs = ["+netlist"] if arguments.netlist else []
    if arguments.fault:
        plusargs.append(f"+fault={arguments.fault}")
    log = os.path.join(out, "run.log")
    text, seconds = run_logged([vvp, "-n", image] + plusargs, log, arguments.timeout)
    lines = text.splitlines()
    for line in lines:
        if line.startswith(("FOUR-STATE", "Four-state")):
            print(line)
    print(f"Four-state: simulation took {seconds:.1f} s (log {log})")
    verdicts = [line for line in lines if line in ("FOUR-STATE PASS", "FOUR-STATE FAIL")]
    if verdicts != ["FOUR-STATE PASS"] or any(line.startswith("FOUR-STATE ERROR") for line in lines):
        raise CheckFailure("the run did not end in FOUR-STATE PASS")


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", nargs="*", default=[],
                    help="netlists of lds_top or its partitions, in place of their RTL")
parser.add_argument("--fault", default="", help="lane_reset or ret_valid, for the failing runs")
parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/four_state"))
parser.add_argument("--root", default=ROOT,
                    help="checkout whose designs/lds_top.json, RTL and SRAM model are read")
parser.add_argument("--timeout", type=int, default=120, help="seconds for each tool")
try:
    check(parser.parse_args())
except CheckFailure as failure:
    print(f"FOUR-STATE FAIL: {failure}")
    sys.exit(1)
