# LDS: banked shared memory of a GPU compute unit

The LDS is the 64 KB shared memory of one compute unit. It takes 16 lanes of
requests a cycle over a valid/ready link, serves them from 32 banks of two
256x32 SRAMs each (64 `fakeram7_256x32` macros), replays the lanes that meet on
one bank in the following cycles, passes lane data between lanes for forward
and backward permutes, and returns load and permute data at a fixed latency.
It is built in ASAP7 for 1.0 GHz at the slow corner, as four hardened bank
groups (`lds_bank_group`), one lane partition (`lds_lane`) and the top
(`lds_top`).

![Routed top, eleventh pass: the lane strip between the two rows of bank groups (grey), with the top's own wiring in the 19.5 um channels and the gaps between the groups](runs/images/top_routed_eleventh.png)

The specification is in `doc/` (start with `doc/specification.rst` and
`doc/interface.rst`); the run records are in `runs/`.

## Targets

Figures come from the runs named in the last column, on the commit given
there. "pending" means that no run has measured the figure yet. Figures that
rest on the SRAM's typical-only Liberty, on placement-estimated parasitics or
on the partitions' clock-tree views are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz | bank group +10.2 ps (SRAM paths are estimates); lane partition -16.3 ps on 27 request inputs into its E0 registers; top +7.2 ps; flat across the levels -47.9 ps on 57 request inputs into the lane's E0 registers (all eleventh pass) | bank-group-eleventh-pass, 5e3f652; lane-eleventh-pass, 9eccc39; top-eleventh-pass, 73f01b5; flat timing on the eleventh pass |
| Hold at FF | 8 ps uncertainty | bank group +4.2 ps (estimate); lane +7.4 ps; top +9.9 ps in func, and -45.8 ps in shift on the `scan_in` ports into the top's chains (flat timing passes them); flat across the levels -6.5 ps on 90 endpoints inside the lane (all eleventh pass) | same runs |
| Ring clock | 100 MHz, asynchronous | constrained; crossings bounded to 1 ns, the ring chains' scan pins on `ring_clk` (early run passes) | `signoff --early` at the top, 2cab81c |
| Modes | func and shift | both constrained at every level (early runs pass) | `signoff --early`, 2cab81c |
| Port budgets | request 450 ps in, return 500 ps out, ring 4 ns | in the SDC, held by sign-off's `sdc` check (early run passes) | `signoff --early` at the top, 2cab81c |
| Load latency, conflict-free | at most 12 cycles | 9 | bench `+test=workload`, 917cca5 |
| Conflict-free wave32 issue | at most 2.0 cycles | 2.0 | bench `+test=workload`, 917cca5 |
| Permute issue | at most 4.0 cycles | 4.0 | bench `+test=workload`, 917cca5 |
| Idle power | at most 15% of full load | 7.7% of standard-cell power on the final databases at the typical corner, SRAMs left out of the ratio (`make checks`) | eleventh pass, 73f01b5 |
| SLVT share | at most 28% of cells | bank group 0%, lane 4.4% at placement (first floorplan) | floorplan check, 2861135 |
| Utilization at placement | 52% bank group, 50% lane | lane 49.6% at 210 x 35 um (56.1% after the tree); bank group 48.0% at 99 x 102.5 um, pending | lane-cts, eb39d48; floorplan check, d5e2108 |
| Channels between partitions | plain channels at most 12 um | 11.88 um between the columns (plain); 19.5 um beside the lane strip, where the channels hold the top's pipeline registers and root gates (review table) | top floorplan check on top-ninth-pass, 405a9b2 |
| Top outline | 1.3 : 1 | 218.16 x 283.5 um, 1.2995 : 1 | top floorplan check on top-ninth-pass, 405a9b2 |
| Layers | partitions M1 to M6, top M1 to M7, power M8 and M9 | set in each level's flow; held by the floorplan check at the partitions; the top's router has M8 at zero capacity and detailed routing stops at M7; the top's side margins beside the groups carry no M3 or M5 | 0b45a48, c693ea6 |
| Static IR drop | at most 3% per rail (0.8% per partition, 2.2% top) | bank group 0.992% on VSS and 0.764% on VDD (6.95 mV at 12.2 mW); lane 0.52%; top: the command reads 3.79% at the lane's single node (`tool:` row), and the top's own cells read 1.139% on VDD and 1.157% on VSS (`checks/top_ir.py`) (all eleventh pass) | bank-group-eleventh-pass; lane-eleventh-pass; top-eleventh-pass |
| Size | about 107,000 placed cells, 64 SRAMs | synthesis 4 x 15,282 + 18,434 + 10,637 cells; 64 SRAMs | bank-group-third-pass, lane-third-pass, top-third-pass |
| Coverage | 90% of lines and branches | 100% and 100% at every level | `signoff --only coverage`, 32c68cf |
| Mutants | 26 of 30, 14 of 20 in control | top 27 of 30, 17 of 20; lane partition 29 of 30, 16 of 20 | `signoff --only mutants`, 917cca5 (top) and 7a67e47 (lane) |

## Status

Revision a0 has its RTL, testbench, reference model, Murphi models, constraints
by mode and the flow of every level to GDS. The RTL is frozen from commit
32c68cf, where the bench reaches 100% of lines and branches at every level;
one later change, E7 without reset, has its reason in the review table.
Nothing is signed off. Every level has been taken to GDS and through
`signoff` (`runs/first_pass.rst` to `runs/eleventh_pass.rst`), and each miss
stands in `signoff/pending`.

The eleventh pass (`runs/eleventh_pass.rst`) built each level again, each in
a clone of its own: the lane partition and the bank group from an empty
build folder at the files of 9eccc39 and 5e3f652, the top from an empty
folder at 73f01b5 on their views. It was not one `make -j3 signoff` run.
The ECO after detailed routing swaps cells on failing setup paths, their
capturing flops and the drivers of pins over the slew limit to a faster
threshold voltage, and then cells on paths with less than 10 ps of hold slack
to a slower one where setup keeps 40 ps, which moves no wire.

Open, with the run records and the review table:

- The bank group, with 30 ps of its inputs' hold budget outside, leaf taps
  and repair to 80% of each slew limit, meets setup (+10.2 ps) and hold
  (+4.2 ps, estimates on the SRAM's typical-only model), and passes lvs, drc
  in the deck's sampled windows and the slew limits. Its route leaves 8 M4
  spacing markers, one in each bank at the same place; 5 port registers miss
  the port skew limit by up to 0.9 ps at SS; its drop is 0.992% on VSS
  against 0.8%; its utilization is 48.0% against 52%.
- The lane partition routes with no marker and passes lvs, drc in the
  sampled windows and the slew limits, but misses setup by 16.3 ps on 27
  request inputs into its E0 registers (the tenth pass met it by 0.17 ps),
  and three registers miss the port skew limit (57.7 ps) and 15 clock pins
  the clock slew limit (114.2 ps at TT).
- The top routes with no marker, meets setup (+7.2 ps) and hold in func
  (+9.9 ps), and passes lvs, the port skew limit and `crossings`. Its 45
  slew misses on lane-driven nets are gone behind buffers beside the strip;
  one pin on a net that a bank group output drives misses by 14.6 ps. The
  three port registers of clk, now tapped to the mean, see 178 ps of clock
  slew at TT, and the `scan_in` ports miss hold in shift by up to 45.8 ps
  at the top's own run, which flat timing does not see. drc, in a run of
  its own, passes in the deck's 128 sampled windows.
- The top's `ir` figure is the drop at the one node into which the command
  puts the lane partition's whole current (`tool:` row). The project's own
  check over the top's own cells stands in (`make top-ir`).
- The clock report fails: the lane's `clk_stage` gates lie 62.1 to 80.9 ps
  after the block's mean, and the bank group's SRAM pins 58.2 ps after its
  own. Flat timing fails by 47.9 ps of setup and 6.5 ps of hold, all inside
  the lane, 31.6 and 13.9 ps worse than the lane's own run; the differences
  were not traced.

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
| `make -j3 signoff` | the release run: every level from the checkout to GDS, the views, sign-off of every level and the project's own checks (hours, outside CI) |
| `make -f flow/flow.mk eco-bank-group`, `eco-lane`, `eco-top` | the timing ECO on a level's routed database (threshold-voltage swaps on failing setup paths); the finish targets run it |
| `make top-ir`, `make top-ir-bad` | the top's static drop over its own cells from sign-off's node voltages, and its run on a 1.0% limit |
| `make -f flow/flow.mk check-top`, `make check-top-bad` | the top's floorplan check on its placed database (outline, partitions, channels, pin sides, layers), and its run on a bad target |
| `make -f flow/flow.mk bump-sources-top` | prints the bump array's source points for the `[power]` table of `signoff/lds_top.toml` |
| `make trial-views`, then a top target with `LANE_VIEWS` and `BANK_GROUP_VIEWS` set to `build/trial_views/...` | the top on views written from the partitions' clock-tree databases, before they are routed |
| `make four-state`, `make scan-shift LEVEL=...`, `make scan-shift-final`, `make clock-report`, `make flat-timing`, `make idle-power`, and each `-bad` target | the project's own checks, and their runs on a bad input |
| `make bench-extra` | revision b0 emulated by force on every case, and the request checks seen to stop an interleaved permute |

The test command is `bash .ci/run`.
