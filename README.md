# LDS: banked shared memory of a GPU compute unit

The LDS is the 64 KB shared memory of one compute unit. It takes 16 lanes of
requests a cycle over a valid/ready link, serves them from 32 banks of two
256x32 SRAMs each (64 `fakeram7_256x32` macros), replays the lanes that meet on
one bank in the following cycles, passes lane data between lanes for forward
and backward permutes, and returns load and permute data at a fixed latency.
It is built in ASAP7 for 1.0 GHz at the slow corner, as four hardened bank
groups (`lds_bank_group`), one lane partition (`lds_lane`) and the top
(`lds_top`).

![Routed top: the lane strip between the two rows of bank groups (grey), with the top's own wiring in the channels](runs/images/top_routed.png)

The specification is in `doc/` (start with `doc/specification.rst` and
`doc/interface.rst`); the run records are in `runs/`.

## Targets

Figures come from the runs named in the last column, on the commit given
there. "pending" means that no run has measured the figure yet. Figures that
rest on the SRAM's typical-only Liberty, on placement-estimated parasitics or
on the partitions' clock-tree views are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz | lane partition -59.6 ps (first pass, unfinished route, sign-off); bank group -44.1 ps (second pass, unfinished route, sign-off; SRAM paths are estimates); top -124.6 ps (first pass, unfinished route, sign-off: the core reset register's fan-out to E7) | lane-first-pass, 02a39be; bank-group-second-pass, 0e6fdc5; top-first-pass, 78f1c1f |
| Hold at FF | 8 ps uncertainty | lane +3.5 ps; bank group +2.9 ps; top -14.0 ps at FF on E3 outputs into group 2, and -38.9 ps at SS on a scan path into group 2 (all sign-off on unfinished routes) | same runs |
| Ring clock | 100 MHz, asynchronous | constrained; crossings bounded to 1 ns, the ring chains' scan pins on `ring_clk` (early run passes) | `signoff --early` at the top, 2cab81c |
| Modes | func and shift | both constrained at every level (early runs pass) | `signoff --early`, 2cab81c |
| Port budgets | request 450 ps in, return 500 ps out, ring 4 ns | in the SDC, held by sign-off's `sdc` check (early run passes) | `signoff --early` at the top, 2cab81c |
| Load latency, conflict-free | at most 12 cycles | 9 | bench `+test=workload`, 917cca5 |
| Conflict-free wave32 issue | at most 2.0 cycles | 2.0 | bench `+test=workload`, 917cca5 |
| Permute issue | at most 4.0 cycles | 4.0 | bench `+test=workload`, 917cca5 |
| Idle power | at most 15% of full load | 7.9% (estimate: clock-tree databases, placement parasitics, typical corner) | idle-power, eb39d48 |
| SLVT share | at most 28% of cells | bank group 0%, lane 4.4% at placement (first floorplan) | floorplan check, 2861135 |
| Utilization at placement | 52% bank group, 50% lane | lane 49.6% at 210 x 35 um (56.1% after the tree); bank group 48.0% at 99 x 102.5 um, pending | lane-cts, eb39d48; floorplan check, d5e2108 |
| Channels between partitions | plain channels at most 12 um | 11.88 um between the columns (plain); 15 um beside the lane strip, where the channels hold the top's pipeline registers and root gates (review table) | top floorplan check on top-first-pass, 6c93ad1 |
| Top outline | 1.3 : 1 | 210 x 273 um, 1.300 : 1 | top-columns, d5d1357 |
| Layers | partitions M1 to M6, top M1 to M7, power M8 and M9 | set in each level's flow; held by the floorplan check at the partitions; the top's router has M8 at zero capacity and detailed routing stops at M7 | 0b45a48 |
| Static IR drop | at most 3% per rail (0.8% per partition, 2.2% top) | lane 0.55% (3.84 mV at 12.0 mW); bank group 0.72% (5.06 mV at 12.2 mW); top 4.56% on VDD with the bump array as sources (`signoff run --only ir`) | lane-first-pass, 02a39be; bank-group-second-pass, 0e6fdc5; top-first-pass, 675841d |
| Size | about 107,000 placed cells, 64 SRAMs | synthesis 4 x 15,282 + 18,434 + 10,747 cells; top 15,855 cells after its tree, 64 SRAMs | bank-group-route C, lane-route, top-west |
| Coverage | 90% of lines and branches | 100% and 100% at every level | `signoff --only coverage`, 32c68cf |
| Mutants | 26 of 30, 14 of 20 in control | top 27 of 30, 17 of 20; lane partition 29 of 30, 16 of 20 | `signoff --only mutants`, 917cca5 (top) and 7a67e47 (lane) |

## Status

Revision a0 has its RTL, testbench, reference model, Murphi models, constraints
by mode and the flow of every level to GDS. The RTL is frozen from commit
32c68cf, where the bench reaches 100% of lines and branches at every level.
Nothing is signed off. Every level has been taken to GDS with a detailed route
of fixed length and run through `signoff` whole (`runs/first_pass.rst`,
`runs/second_pass.rst`). Every run fails, mostly on what the unfinished routes
leave, and each miss stands in `signoff/pending`.

Open, with the run records and the review table:

- The lane partition's detailed route leaves 7,860 markers after its fifth
  pass. The column copies leave the strip's horizontal layers without spare
  track, and the ways out need an architecture review. Setup misses by
  59.6 ps. The ring test fails on its routed netlist because the flow puts the
  test enable of the inferred register-level clock gates on `test_mode`, which
  the ring case raises during traffic. The enable moves to `scan_en` at the
  next rebuild of the partitions.
- The bank group's second pass, with its gated and free clock branches
  balanced, leaves 434 markers after pass 10, nearly all in the band. Setup
  misses by 44.1 ps on SRAM write-data paths that carry delay cells for the
  SRAM's hold. Its port skew now passes. Its utilization is 48.0% against 52%
  (`signoff/pending`).
- The top's channels beside the lane strip are 15 um, since each side's 512
  return bits cross their middle. They hold the top's pipeline registers, so
  they are not plain channels, and the gap between the columns stays at
  11.88 um. The global route ends 817 over capacity and the detailed route
  leaves 3,744 markers after pass 2, most of them in the channels. The top's
  static drop with the bump array is 4.56% against its 2.2%. Setup misses by
  124.6 ps on the core reset's fan-out, and hold by 14 ps at FF.
- The top's whole sign-off run was killed by the kernel's out-of-memory
  killer at 49 GB while its lvs check, which traces the GDS's metal, was
  still running, so the top has no lvs result and no recorded figures. That
  row of `signoff/pending` is marked as a fault of the command on this
  machine (`tool:`). The routing check's trace of opens and shorts and each
  partition's own lvs stand in for it.
- The clock report across the levels fails: the top was balanced to the bank
  group's first-pass views, and the SRAM clock pins of the second pass arrive
  56 to 92 ps after the mean at SS.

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
| `make -f flow/flow.mk check-top`, `make check-top-bad` | the top's floorplan check on its placed database (outline, partitions, channels, pin sides, layers), and its run on a bad target |
| `make -f flow/flow.mk bump-sources-top` | prints the bump array's source points for the `[power]` table of `signoff/lds_top.toml` |
| `make trial-views`, then a top target with `LANE_VIEWS` and `BANK_GROUP_VIEWS` set to `build/trial_views/...` | the top on views written from the partitions' clock-tree databases, before they are routed |
| `make four-state`, `make scan-shift LEVEL=...`, `make clock-report`, `make flat-timing`, `make idle-power`, and each `-bad` target | the project's own checks, and their runs on a bad input |
| `make bench-extra` | revision b0 emulated by force on every case, and the request checks seen to stop an interleaved permute |

The test command is `bash .ci/run`.
