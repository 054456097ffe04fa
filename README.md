# LDS: banked shared memory of a GPU compute unit

The LDS is the 64 KB shared memory of one compute unit. It takes 16 lanes of
requests a cycle over a valid/ready link, serves them from 32 banks of two
256x32 SRAMs each (64 `fakeram7_256x32` macros), replays the lanes that meet on
one bank in the following cycles, passes lane data between lanes for forward
and backward permutes, and returns load and permute data at a fixed latency.
It is built in ASAP7 for 1.0 GHz at the slow corner, as four hardened bank
groups (`lds_bank_group`), one lane partition (`lds_lane`) and the top
(`lds_top`).

![Placed top: four bank groups round the lane strip, with the channel registers](runs/images/top_west_placed.png)

The specification is in `doc/` (start with `doc/specification.rst` and
`doc/interface.rst`); the run records are in `runs/`.

## Targets

Figures come from the runs named in the last column, on the commit given
there. "pending" means that no run has measured the figure yet. Figures that
rest on the SRAM's typical-only Liberty, on placement-estimated parasitics or
on the partitions' clock-tree views are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz | lane partition -59.6 ps after extraction of its first, unfinished route (sign-off); bank group -186.6 ps after extraction of its first, unfinished route (sign-off; SRAM paths are estimates), on request inputs that carry hold cells; top +0.78 ps after its tree on the partitions' clock-tree views (estimate), not routed | lane-first-pass and bank-group-first-pass, 02a39be; top-clear, 02a39be |
| Hold at FF | 8 ps uncertainty | lane +3.5 ps (sign-off, unfinished route); bank group +4.0 ps (sign-off, unfinished route); top +6.7 ps after its tree (estimate) | same runs |
| Ring clock | 100 MHz, asynchronous | constrained; crossings bounded to 1 ns, the ring chains' scan pins on `ring_clk` (early run passes) | `signoff --early` at the top, 2cab81c |
| Modes | func and shift | both constrained at every level (early runs pass) | `signoff --early`, 2cab81c |
| Port budgets | request 450 ps in, return 500 ps out, ring 4 ns | in the SDC, held by sign-off's `sdc` check (early run passes) | `signoff --early` at the top, 2cab81c |
| Load latency, conflict-free | at most 12 cycles | 9 | bench `+test=workload`, 917cca5 |
| Conflict-free wave32 issue | at most 2.0 cycles | 2.0 | bench `+test=workload`, 917cca5 |
| Permute issue | at most 4.0 cycles | 4.0 | bench `+test=workload`, 917cca5 |
| Idle power | at most 15% of full load | 7.9% (estimate: clock-tree databases, placement parasitics, typical corner) | idle-power, eb39d48 |
| SLVT share | at most 28% of cells | bank group 0%, lane 4.4% at placement (first floorplan) | floorplan check, 2861135 |
| Utilization at placement | 52% bank group, 50% lane | lane 49.6% at 210 x 35 um (56.1% after the tree); bank group 48.0% at 99 x 102.5 um, pending | lane-cts, eb39d48; floorplan check, d5e2108 |
| Channels between partitions | at most 12 um | 12.0 um above and below the lane strip, 11.88 um between the columns | top-columns, d5d1357 |
| Top outline | 1.3 : 1 | 210 x 273 um, 1.300 : 1 | top-columns, d5d1357 |
| Layers | partitions M1 to M6, top M1 to M7, power M8 and M9 | set in each level's flow; held by the floorplan check at the partitions; the top's router has M8 at zero capacity and detailed routing stops at M7 | 0b45a48 |
| Static IR drop | at most 3% per rail (0.8% per partition, 2.2% top) | lane 0.55% (3.84 mV at 12.0 mW, sign-off); bank group 0.70% (4.93 mV at 12.2 mW, sign-off); top not run | lane-first-pass and bank-group-first-pass, 02a39be |
| Size | about 107,000 placed cells, 64 SRAMs | synthesis 4 x 15,282 + 18,434 + 10,747 cells; top 15,855 cells after its tree, 64 SRAMs | bank-group-route C, lane-route, top-west |
| Coverage | 90% of lines and branches | 100% and 100% at every level | `signoff --only coverage`, 32c68cf |
| Mutants | 26 of 30, 14 of 20 in control | top 27 of 30, 17 of 20; lane partition 29 of 30, 16 of 20 | `signoff --only mutants`, 917cca5 (top) and 7a67e47 (lane) |

## Status

Revision a0 has its RTL, testbench, reference model, Murphi models, constraints
by mode and the flow of every level through global routing. The RTL is frozen
from commit 32c68cf, where the bench reaches 100% of lines and branches at
every level. Nothing is signed off. The lane partition and the bank group have
each been taken once to GDS with a detailed route of fixed length and run
through `signoff` whole (`runs/first_pass.rst`). Both runs fail, mostly on
what the unfinished routes leave, and each miss stands in `signoff/pending`.
The top has not been routed.

Open, with the run records and the review table:

- The lane partition's detailed route leaves 7,860 markers after its fifth
  pass. The column copies leave the strip's horizontal layers without spare
  track; the ways out need an architecture review. Its static drop (0.55%)
  and hold (+3.5 ps) are within their limits, setup misses by 59.6 ps. The
  ring test fails on its routed netlist in the gate-level run (one beat late),
  and the cause is not found.
- The bank group's detailed route leaves 929 markers after its eleventh pass,
  nearly all in the band where the return select's pins are densest. Its
  static drop (0.70%) and hold (+4.0 ps) are within their limits. Setup misses
  by 186.6 ps, because the request inputs of the gated E4 registers carry hold
  delay cells (up to about 520 ps at SS), and the same gated branch misses the
  port skew limit by 3.3 ps. Its utilization is 48.0% against 52%
  (`signoff/pending`).
- The top's global router now counts M7 over the partitions in full, and the
  nets that cross the partitions fit. What overflows is each side's return,
  all 512 bits of which cross the middle of their 12 um channel
  (`runs/top_route.rst`). A channel would need about 14 um; the ways out are in
  the review table and need an architecture review.
- Not run: the top's placement on the routed partitions' views (written, one
  corner a session), its route, GDS and sign-off, and flat timing and the
  clock report on routed parasitics. The scan shift run passes on both routed
  partition netlists.

The project's own checks are in `checks/` (`doc/checks.rst`): the four-state
reset run, the scan shift run of every chain, the clock report, flat timing
across the hierarchy and the idle power run.

## Tools

| Tool | Use |
|---|---|
| `signoff` (1.6 or later) | the project's sign-off; required, with its help as the reference |
| OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys (`read_slang`) | synthesis, floorplan, placement |
| Verilator 5 | the testbench, through `signoff` |
| Icarus Verilog | the four-state and scan shift runs |
| Python 3 | the reference model and case generator |
| rumur (Debian package) | `make model` only |

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks: cases against their generator, bench at every level, the extra bench runs, mutants, the four-state run and its failing runs, the bank group through placement with its floorplan check and the check's failing run, and `signoff --early` at every level |
| `make bench` | `signoff run --only lock,design,bench` at every level |
| `make model` | both Murphi models and their flawed variants (about 5 minutes) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place-bank-group`, `make place-lane`, `make place-top` | the flow of each level through placement, into `build/` |
| `make cts-lane`, `make grt-lane`, `make final-lane`, `make abstract-lane` | the lane partition's tree, global route, route to GDS, and its views (one corner a session) |
| `make cts-top`, `make grt-top`, `make final-top` | the same for the top, on the partitions' views |
| `make trial-views`, then a top target with `LANE_VIEWS` and `BANK_GROUP_VIEWS` set to `build/trial_views/...` | the top on views written from the partitions' clock-tree databases, before they are routed |
| `make four-state`, `make scan-shift LEVEL=...`, `make clock-report`, `make flat-timing`, `make idle-power`, and each `-bad` target | the project's own checks, and their runs on a bad input |
| `make bench-extra` | revision b0 emulated by force on every case, and the request checks seen to stop an interleaved permute |

The test command is `bash .ci/run`.
