"""Static IR drop over the top's own cells, from the node voltages of the top's sign-off run."""
import argparse
import csv
import json
import os
import re
import sys

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
RAILS = ("VDD", "VSS")


class CheckFailure(Exception):
    pass


def fail(message):
    print(f"TOP-IR FAIL: {message}")
    sys.exit(1)


class Node:
    def __init__(self, row, rail, volts):
        self.instance, self.terminal, self.layer = row[0], row[1], row[2]
        self.x = float(row[3])
        self.y = float(row[4])
        self.voltage = float(row[5])
        self.drop = volts - self.voltage if rail == "VDD" else self.voltage

    def describe(self, volts):
        return (f"{self.drop * 1000:.2f} mV ({100 * self.drop / volts:.3f}%) at {self.instance} "
                f"({self.layer}, {self.x:.3f}, {self.y:.3f})")


def read_rail(path, rail, volts):
    if not os.path.isfile(path):
        raise CheckFailure(f"{path} is missing")
    nodes = []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None:
            raise CheckFailure(f"{path} is empty")
        if [field.strip() for field in header] != HEADER:
            raise CheckFailure(f"{path}: unexpected header {header}")
        for row in rows:
            try:
                if len(row) != len(HEADER) or not row[0]:
                    raise ValueError(f"{len(row)} fields")
                node = Node(row, rail, volts)
            except ValueError as error:
                raise CheckFailure(f"{path}, line {rows.line_num}: cannot read {row} ({error})")

            # A voltage outside the supply means a wrong --volts or a file of another rail
            if not 0.0 <= node.voltage <= volts:
                raise CheckFailure(f"{path}, line {rows.line_num}: {node.voltage} V lies outside 0 to {volts} V")
            nodes.append(node)
    if not nodes:
        raise CheckFailure(f"{path} has no nodes")
    return nodes


def signoff_figures(path):
    if not os.path.isfile(path):
        return ["Sign-off report: none in the folder, so its own ir figures are not shown"]
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        return [f"Sign-off report: {path} cannot be read ({error}), so its own ir figures are not shown"]

    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        return [f"Sign-off report: {path} has no ir check (verdict {report.get('verdict', 'none')})"]
    lines = [f"Sign-off report: ir {check.get('status', 'without status')} in {path}"]
    figures = report.get("figures", {})
    for key in ("ir_drop_pct", "ir_drop_mv"):
        if key in figures:
            lines.append(f"  {key} = {figures[key]:.4g}")
    for item in check.get("items", []):
        lines.append(f"  {item.get('name')}: {item.get('status')}, {item.get('text')}")
    return lines


def main(arguments):
    hardened = re.compile(arguments.hardened)
    volts = arguments.volts
    limit = arguments.limit
    lines = [f"Top IR drop from {arguments.signoff}, supply {volts} V, limit {limit}% of the supply "
             f"({limit * volts * 10:.2f} mV) for the top's own grid"]
    failures = []

    for rail in RAILS:
        path = os.path.join(arguments.signoff, "ir", f"{rail}.voltage.csv")
        nodes = read_rail(path, rail, volts)
        partitions = [node for node in nodes if hardened.fullmatch(node.instance)]
        cells = [node for node in nodes if not hardened.fullmatch(node.instance)]
        if not partitions:
            raise CheckFailure(f"{path}: no instance matches {arguments.hardened}, so this is not the top's run")
        if not cells:
            raise CheckFailure(f"{path}: no node of the top's own cells")

        worst = max(cells, key=lambda node: node.drop)
        percent = 100 * worst.drop / volts
        verdict = "pass" if percent <= limit else "FAIL"
        lines.append("")
        lines.append(f"{rail}: {len(cells)} nodes of the top's own cells, worst {worst.describe(volts)}: {verdict}")
        if verdict == "FAIL":
            failures.append(f"{rail} drop {percent:.3f}% at {worst.instance} against {limit}%")

        # The solver loads each partition at one node of its pin strap
        lines.append(f"{rail}: partitions as single nodes of the solver, not judged")
        for node in sorted(partitions, key=lambda node: node.instance):
            lines.append(f"  {node.describe(volts)}")

    lines.append("")
    lines.extend(signoff_figures(os.path.join(arguments.signoff, "report.json")))
    print("\n".join(lines))
    if failures:
        raise CheckFailure("; ".join(failures))


parser = argparse.ArgumentParser()
parser.add_argument("--signoff", default="build/signoff/lds_top", help="the top's sign-off output folder")
parser.add_argument("--volts", type=float, default=0.7, help="supply in V")
parser.add_argument("--limit", type=float, default=2.2, help="drop in the top's grid, in percent of the supply")
parser.add_argument("--hardened", default=r"u_lane|u_bank_group[0-9]+",
                    help="pattern that the whole name of a partition's instance matches")
arguments = parser.parse_args()
try:
    main(arguments)
except (CheckFailure, OSError, re.error, csv.Error) as failure:
    fail(failure)
print("TOP-IR PASS")
