# LDS: banked shared memory of a GPU compute unit

The LDS is the 64 KB shared memory of one compute unit. It takes 16 lanes of
requests a cycle over a valid/ready link, serves them from 32 banks of two
256x32 SRAMs each (64 `fakeram7_256x32` macros), replays the lanes that meet on
one bank in the following cycles, passes lane data between lanes for forward
and backward permutes, and returns load and permute data at a fixed latency.
It is built in ASAP7 for 1.0 GHz at the slow corner, as four hardened bank
groups (`lds_bank_group`), one lane partition (`lds_lane`) and the top
(`lds_top`).

![Placed bank group](runs/images/bank_group_placed.png)

The specification is in `doc/` (start with `doc/specification.rst` and
`doc/interface.rst`); the run records are in `runs/`.

## Targets

Figures come from the runs named in the last column, on the commit given
there. "pending" means that no run has measured the figure yet. Figures that
rest on the SRAM's typical-only Liberty are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz | bank group +139.6 ps, lane partition -3.2 ps, top -71.2 ps (at the lane's request pins, on the lane's older view) worst slack at placement, ideal clocks (SRAM paths are estimates) | placement of each level, cb77c89 / 3db426c / 0978554 |
| Hold at FF | 8 ps uncertainty | bank group -9.5 ps, lane -0.3 ps, top -0.2 ps at placement, before the clock tree | same runs |
| Ring clock | 100 MHz, asynchronous | constrained; crossings bounded to 1 ns (early run passes) | `signoff --early` at the top, 2861135 |
| Modes | func and shift | both constrained at every level (early runs pass) | `signoff --early`, 2861135 |
| Port budgets | request 450 ps in, return 500 ps out, ring 4 ns | in the SDC, held by sign-off's `sdc` check (early run passes) | `signoff --early` at the top, 2861135 |
| Load latency, conflict-free | at most 12 cycles | 9 | bench `+test=workload`, 3db426c |
| Conflict-free wave32 issue | at most 2.0 cycles | 2.0 | bench `+test=workload`, 3db426c |
| Permute issue | at most 4.0 cycles | 4.0 | bench `+test=workload`, 3db426c |
| Idle power | at most 15% of full load | pending (needs the final netlist) | |
| SLVT share | at most 28% of cells | bank group 0%, lane 4.4% at placement | floorplan check, 2861135 |
| Utilization at placement | 52% bank group, 50% lane | 46.5% and 56.7%, both listed as pending | floorplan check, 2861135 |
| Channels between partitions | at most 12 um | 12.0 um above and below the lane strip, 11.88 um between the columns | top floorplan, 0978554 |
| Top outline | 1.3 : 1 | 210 x 273 um, 1.300 : 1 | top floorplan, 0978554 |
| Layers | partitions M1 to M6, top M1 to M7, power M8 and M9 | set in each level's flow; held by the floorplan check at the partitions | 2861135 |
| Static IR drop | at most 3% per rail (0.8% per partition, 2.2% top) | pending (needs `signoff` on the routed levels) | |
| Size | about 107,000 placed cells, 64 SRAMs | 4 x 18,783 + 24,509 + 17,051 placed instances (the top's own and the five partition instances), 64 SRAMs | placement runs |
| Coverage | 90% of lines and branches | 100% and 100% | `signoff --only coverage`, 4569dc4 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | `signoff --only mutants`, 51ec3d8 |

## Status

This is the trial netlist: the RTL of every level, the testbench and reference
model, the Murphi models (both pass, with ten flawed variants caught), the
constraints by mode and the flow of every level through placement. Nothing is
signed off: no level has a clock tree or routing yet, and `signoff` has run
only its early, design, bench, coverage and mutant checks.

Closed: the bench at every level, coverage, mutants, the early constraint
checks at every level, and the bank group's placed timing (+139.6 ps).

Open, each with its figure in `signoff/pending` or in the table above:

- the lane partition's placed slack (-3.2 ps after repair) and the top's
  (-71.2 ps, on the lane's view written before the flag path was fixed);
- utilization: bank group 46.5% against 52%, lane partition 56.7% against 50%
  (the fix is a 34 um lane strip with 1.5 um shorter bank-group bands, which
  keeps the top at 273 um);
- the bank group's interface band at 57.5% against the plan's 40%;
- six of the lane partition's 32 scan chains break in the floorplan check's
  trace after the flow's timing repair;
- the top's global route overflows (684,266 on a first pass): one request
  copy and return bus per side crosses each 12 um channel with about 103,000 um
  of horizontal wire against about 117,000 um of track, so the plan's answer to
  pin density needs revisiting (wider channels, two copies per side, or the
  fan-out inside the lane partition);
- idle power, IR drop, clock trees, routing, and every sign-off check after
  placement.

## Tools

| Tool | Use |
|---|---|
| `signoff` (1.6 or later) | the project's sign-off; required, with its help as the reference |
| OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys (`read_slang`) | synthesis, floorplan, placement |
| Verilator 5 | the testbench, through `signoff` |
| Icarus Verilog | four-state runs |
| Python 3 | the reference model and case generator |
| rumur (Debian package) | `make model` only |

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks: bench at every level, mutants, cases against their generator, the bank group through placement with its floorplan check, and `signoff --early` at every level |
| `make bench` | `signoff run --only lock,design,bench` at every level |
| `make model` | both Murphi models and their flawed variants (about 5 minutes) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place-bank-group`, `make place-lane`, `make place-top` | the flow of each level through placement, into `build/` (the top reads the partitions' placed views: `make abstract-lane` writes the lane's, and the bank group's are written by the flow's `do-generate_abstract`, one corner a session, with no make target yet) |

The test command is `bash .ci/run`.
