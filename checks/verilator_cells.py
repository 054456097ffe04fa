"""Rewrites the Icarus cell library of cell_models.py for gate-level runs in Verilator."""
import argparse
import os
import re
import sys

# Verilator takes no delay on a UDP instance, and the kit's UDPs model X, which a
# two-state simulator has no use for. Each storage UDP becomes a module of the same
# name and ports, so that a flop behind a clock gate or a tree buffer still takes the
# value from before the edge: Verilator settles every derived clock before it commits
# any flop.
STORAGE = {
    "altos_dff": ("v, clk, d, xcr", "always @(posedge clk) q <= d;"),
    "altos_dff_r": ("v, clk, d, r, xcr", "always @(posedge clk or posedge r) q <= r ? 1'b0 : d;"),
    "altos_dff_s": ("v, clk, d, s, xcr", "always @(posedge clk or posedge s) q <= s ? 1'b1 : d;"),
    "altos_dff_sr_0": ("v, clk, d, s, r, xcr",
                       "always @(posedge clk or posedge s or posedge r) q <= r ? 1'b0 : s ? 1'b1 : d;"),
    "altos_dff_sr_1": ("v, clk, d, s, r, xcr",
                       "always @(posedge clk or posedge s or posedge r) q <= s ? 1'b1 : r ? 1'b0 : d;"),
    "altos_latch": ("v, clk, d", "always_latch if (clk) q = d;"),
    "altos_latch_r": ("v, clk, d, r", "always_latch if (r) q = 1'b0; else if (clk) q = d;"),
    "altos_latch_s": ("v, clk, d, s", "always_latch if (s) q = 1'b1; else if (clk) q = d;"),
    "altos_latch_sr_0": ("v, clk, d, s, r",
                         "always_latch if (r) q = 1'b0; else if (s) q = 1'b1; else if (clk) q = d;"),
    "altos_latch_sr_1": ("v, clk, d, s, r",
                         "always_latch if (s) q = 1'b1; else if (r) q = 1'b0; else if (clk) q = d;"),
}

# The _err UDPs only flag an unknown clock edge.
CHECKERS = {
    "altos_dff_err": "clk, d",
    "altos_dff_r_err": "clk, d, r",
    "altos_dff_s_err": "clk, d, s",
    "altos_dff_sr_err": "clk, d, s, r",
}

primitive_pattern = re.compile(r"^primitive\s+(\w+).*?^endprimitive\n", re.MULTILINE | re.DOTALL)
instance_pattern = re.compile(r"^(\s*)(altos_\w+)\s*(?:#\([^)]*\)\s*)?\(", re.MULTILINE)
module_pattern = re.compile(r"^module\s+\w+.*?^endmodule\n?", re.MULTILINE | re.DOTALL)
declaration_pattern = re.compile(r"^\s*(input|output|inout)\b")

parser = argparse.ArgumentParser()
parser.add_argument("--library", required=True, help="library written by cell_models.py")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

with open(arguments.library) as stream:
    text = stream.read()

primitives = set(primitive_pattern.findall(text))
unknown = primitives - set(STORAGE) - set(CHECKERS)
if not primitives or unknown:
    sys.exit(f"verilator_cells.py: no model for the primitives {sorted(unknown) or 'in an empty library'}")
text = primitive_pattern.sub("", text)

count = 0


def name_instance(match):
    global count
    count += 1
    return f"{match.group(1)}{match.group(2)} u_storage_{count} ("


text = instance_pattern.sub(name_instance, text)


# The timing part of a cell (the gates that only feed its specify block, and the block)
# goes, and each delayed_ input that $setuphold would drive is tied to its pin. Only
# output pins are traced: the power analysis gives each load pin its driver's activity.
# Both keep the Verilator build to a few minutes.
def rewrite_module(match):
    lines = match.group(0).rstrip("\n").split("\n")
    header, body, ending = lines[0], lines[1:-1], lines[-1]
    if "\t// Timing" in body:
        start = body.index("\t// Timing")
        end = next(index for index in range(start, len(body)) if body[index].strip() == "endspecify")
        body = body[:start] + body[end + 1:]
    ports = set(re.findall(r"\w+", header.partition("(")[2]))
    delayed = [name for line in body if line.strip().startswith("wire")
               for name in re.findall(r"\bdelayed_(\w+)", line) if name in ports]
    body += [f"\tassign delayed_{name} = {name};" for name in delayed]
    outputs = [line for line in body if declaration_pattern.match(line) and line.split()[0] == "output"]
    others = [line for line in body if line not in outputs]
    return "\n".join([header] + outputs + ["/*verilator tracing_off*/"] + others +
                      ["/*verilator tracing_on*/", ending, ""])


text, modules = module_pattern.subn(rewrite_module, text)

storage = []
for name, (inputs, body) in STORAGE.items():
    storage.append(f"module {name} (output logic q, input logic {inputs});\n  {body}\nendmodule\n")
for name, inputs in CHECKERS.items():
    storage.append(f"module {name} (output logic q, input logic {inputs});\n  assign q = 1'b0;\nendmodule\n")

os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
with open(arguments.out, "w") as stream:
    stream.write(f"// Written by checks/verilator_cells.py from {arguments.library}\n")
    stream.write("/*verilator tracing_off*/\n" + "\n".join(storage) + "/*verilator tracing_on*/\n")
    stream.write(text)
print(f"Verilator cells: {modules} modules, {count} storage instances")
