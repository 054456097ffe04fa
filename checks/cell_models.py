"""Writes one simulation library of the kit's cells for all three Vt flavours."""
import argparse
import os
import re
import sys

# The kit ships behavioural models for RVT only. LVT and SLVT cells have the same
# function, so each model is repeated under their names. The UDPs are repeated in
# every file of the kit and are written once.
FLAVOURS = ("R", "L", "SL")

# The flow's dff.v repeats the sequential file's DFFHQN cells.
SKIPPED = {"dff.v"}

# Storage UDPs switch 10 ps after their clock. Without it, in a netlist with no delays a
# flop behind a clock gate or a clock buffer sees its clock a few delta cycles late and
# takes the data that an earlier flop has already launched at the same edge.
udp_pattern = re.compile(r"^(\s*)(altos_(?:dff|latch)\w*)\s*\(", re.MULTILINE)

item_pattern = re.compile(
    r"^(primitive|module)\s+(\w+).*?^end\1\b", re.MULTILINE | re.DOTALL)


def model_directory(given):
    candidates = [given] if given else []
    for variable, below in (("FLOW_HOME", "platforms/asap7/verilog/stdcell"),
                            ("PDK_ROOT", "asap7/verilog/stdcell")):
        if os.environ.get(variable):
            candidates.append(os.path.join(os.environ[variable], below))
    for candidate in candidates:
        if candidate and os.path.isdir(candidate):
            return candidate
    sys.exit("cell_models.py: no ASAP7 cell models in " + (", ".join(candidates) or
             "$FLOW_HOME or $PDK_ROOT (neither is set)"))


parser = argparse.ArgumentParser()
parser.add_argument("--models", help="directory of the kit's Verilog cell models")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

directory = model_directory(arguments.models)
primitives = {}
modules = {}
for name in sorted(os.listdir(directory)):
    if not name.endswith(".v") or name in SKIPPED:
        continue
    with open(os.path.join(directory, name)) as source:
        text = source.read()
    for match in item_pattern.finditer(text):
        kind, item = match.group(1), match.group(2)
        if kind == "primitive":
            primitives.setdefault(item, match.group(0))
        elif item.endswith("_ASAP7_75t_R"):
            modules.setdefault(item, udp_pattern.sub(r"\1\2 #(0.01) (", match.group(0)))
if not modules:
    sys.exit(f"cell_models.py: no cell modules found in {directory}")

os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
with open(arguments.out, "w") as library:
    library.write(f"// Written by checks/cell_models.py from {directory}\n")
    library.write("`timescale 1ns/10ps\n`celldefine\n")
    for text in primitives.values():
        library.write(text + "\n\n")
    for item, text in modules.items():
        stem = item[:-len("R")]
        for flavour in FLAVOURS:
            library.write(text.replace(item, stem + flavour, 1) + "\n\n")
    library.write("`endcelldefine\n")
print(f"Cell models: {len(modules)} cells x {len(FLAVOURS)} flavours, "
      f"{len(primitives)} primitives, from {directory}")
