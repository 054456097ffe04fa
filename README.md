# LDS: banked shared memory of a GPU compute unit

The LDS is the 64 KB shared memory of one compute unit. It takes 16 lanes of
requests a cycle over a valid/ready link, serves them from 32 banks of two
256x32 SRAMs each (64 `fakeram7_256x32` macros), replays the lanes that meet on
one bank in the following cycles, passes lane data between lanes for forward
and backward permutes, and returns load and permute data at a fixed latency.
It is built in ASAP7 for 1.0 GHz at the slow corner, as four hardened bank
groups (`lds_bank_group`), one lane partition (`lds_lane`) and the top
(`lds_top`).

![Routed top, tenth pass: the lane strip between the two rows of bank groups (grey), with the top's own wiring in the 19.5 um channels and the gaps between the groups](runs/images/top_routed_tenth.png)

The specification is in `doc/` (start with `doc/specification.rst` and
`doc/interface.rst`); the run records are in `runs/`.

## Targets

Figures come from the runs named in the last column, on the commit given
there. "pending" means that no run has measured the figure yet. Figures that
rest on the SRAM's typical-only Liberty, on placement-estimated parasitics or
on the partitions' clock-tree views are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz | bank group -3.5 ps on 1 request input into its E4 data registers (fifth-pass route with the eighth pass's ECO; SRAM paths are estimates); lane partition +0.17 ps (tenth pass); top +16.0 ps (tenth pass); flat across the levels -39.0 ps on 40 request addresses into the lane's E0 registers (tenth pass) | bank-group-eighth-pass-eco, c38bf9c (rebuilt with the same figures in the release build of 9d9a3fa); lane-tenth-pass, 9d9a3fa; top-tenth-pass, 0190927; flat timing on the tenth pass |
| Hold at FF | 8 ps uncertainty | bank group +2.2 ps (estimate); lane +0.53 ps (tenth pass); top +4.0 ps (tenth pass); flat across the levels -1.2 ps on 2 return paths into the top's registers (tenth pass) | same runs |
| Ring clock | 100 MHz, asynchronous | constrained; crossings bounded to 1 ns, the ring chains' scan pins on `ring_clk` (early run passes) | `signoff --early` at the top, 2cab81c |
| Modes | func and shift | both constrained at every level (early runs pass) | `signoff --early`, 2cab81c |
| Port budgets | request 450 ps in, return 500 ps out, ring 4 ns | in the SDC, held by sign-off's `sdc` check (early run passes) | `signoff --early` at the top, 2cab81c |
| Load latency, conflict-free | at most 12 cycles | 9 | bench `+test=workload`, 917cca5 |
| Conflict-free wave32 issue | at most 2.0 cycles | 2.0 | bench `+test=workload`, 917cca5 |
| Permute issue | at most 4.0 cycles | 4.0 | bench `+test=workload`, 917cca5 |
| Idle power | at most 15% of full load | 7.8% of standard-cell power on the final databases at the typical corner, SRAMs left out of the ratio (`make checks`) | tenth pass, 0190927 |
| SLVT share | at most 28% of cells | bank group 0%, lane 4.4% at placement (first floorplan) | floorplan check, 2861135 |
| Utilization at placement | 52% bank group, 50% lane | lane 49.6% at 210 x 35 um (56.1% after the tree); bank group 48.0% at 99 x 102.5 um, pending | lane-cts, eb39d48; floorplan check, d5e2108 |
| Channels between partitions | plain channels at most 12 um | 11.88 um between the columns (plain); 19.5 um beside the lane strip, where the channels hold the top's pipeline registers and root gates (review table) | top floorplan check on top-ninth-pass, 405a9b2 |
| Top outline | 1.3 : 1 | 218.16 x 283.5 um, 1.2995 : 1 | top floorplan check on top-ninth-pass, 405a9b2 |
| Layers | partitions M1 to M6, top M1 to M7, power M8 and M9 | set in each level's flow; held by the floorplan check at the partitions; the top's router has M8 at zero capacity and detailed routing stops at M7; the top's side margins beside the groups carry no M3 or M5 | 0b45a48, c693ea6 |
| Static IR drop | at most 3% per rail (0.8% per partition, 2.2% top) | bank group 1.03% on VSS (7.24 mV at 12.2 mW, fifth pass and again after the eighth pass's ECO); lane 0.55% (tenth pass); top: the command reads 3.77% at the lane's single node (`tool:` row, tenth pass), and the top's own cells read 1.13% on VDD and 1.05% on VSS (`checks/top_ir.py`, tenth pass) | bank-group-fifth-pass; lane-tenth-pass; top-tenth-pass |
| Size | about 107,000 placed cells, 64 SRAMs | synthesis 4 x 15,282 + 18,434 + 10,637 cells; 64 SRAMs | bank-group-third-pass, lane-third-pass, top-third-pass |
| Coverage | 90% of lines and branches | 100% and 100% at every level | `signoff --only coverage`, 32c68cf |
| Mutants | 26 of 30, 14 of 20 in control | top 27 of 30, 17 of 20; lane partition 29 of 30, 16 of 20 | `signoff --only mutants`, 917cca5 (top) and 7a67e47 (lane) |

## Status

Revision a0 has its RTL, testbench, reference model, Murphi models, constraints
by mode and the flow of every level to GDS. The RTL is frozen from commit
32c68cf, where the bench reaches 100% of lines and branches at every level;
one later change, E7 without reset, has its reason in the review table.
Nothing is signed off. Every level has been taken to GDS and through
`signoff` (`runs/first_pass.rst` to `runs/tenth_pass.rst`), and each miss
stands in `signoff/pending`.

The tenth pass (`runs/tenth_pass.rst`) rebuilt every level from an empty
build folder in a clean clone, through the steps of `make -j3 signoff`: the
clone began at 9d9a3fa and was advanced, with changes to the top's and the
bank group's files only, to 0190927 before the top's global route; the bank
group was rebuilt from empty after its trial screen was taken out, and the top
from its clock tree after a repair stop. Each level's sign-off ran on that
build; the project's own checks after it are listed below with their state.
The ECO after detailed routing swaps cells on failing setup paths, their
capturing flops and the drivers of pins over the slew limit to a faster
threshold voltage, and then cells on paths with less than 10 ps of hold slack
to a slower one where setup keeps 40 ps, which moves no wire.

Open, with the run records and the review table:

- The bank group misses setup by 3.5 ps on one request input and meets hold.
  Its route leaves 28 markers (2 deck markers, 4 shorts in lvs), 18 pins miss
  the slew limit at SS, two port registers miss the port skew limit and one
  the clock slew limit, and its drop is 1.03% on VSS against 0.8%. Its
  utilization is 48.0% against 52%.
- The lane partition's tenth pass, with a density screen over its south band
  in global placement, routes with no marker, passes lvs and drc in the
  deck's sampled windows, and meets setup (+0.17 ps) and hold (+0.53 ps).
  12 pins miss the slew limit at SS (the inputs of `scan_out` port buffers
  the worst), and one register, `u_broadcast_g13.xbar_req_bank_lane[7]`,
  misses the port skew limit (63.5 ps) and the clock slew limit (102.4 ps at
  TT).
- The top's tenth pass routes with no marker, meets setup (+16.0 ps) and
  hold (+4.0 ps), and passes lvs, drc in the deck's sampled windows, `macros`,
  `power`, `equiv`, `gatesim` and `crossings`. 45 pins miss the slew limit at SS, all top register data pins
  on nets that lane outputs drive, and the core reset synchronizer's register
  misses the port skew limit by 11.9 ps (it passed on the ninth pass).
- The top's func constraints cut the scan ports' paths, which the interface
  times in shift only; the scan shift run proves on every level's final
  netlist that no register takes `scan_in` while `scan_en` is low.
- The top's `ir` figure is the drop at the one node into which the command
  puts the lane partition's whole current (`tool:` row). The project's own
  check over the top's own cells stands in (`make top-ir`).
- The clock report fails on the tenth pass: the SRAM clock pins of groups 0,
  1 and 2 lie 50.2 to 54.1 ps after the block's mean, the lane's `clk_stage`
  gate 50.3 ps, and the bank group's own SRAM pins 52.8 ps after its mean,
  against 50 ps. Flat timing fails by 39.0 ps of setup on
  40 request addresses into the lane's E0 registers, and by 1.2 ps of hold on
  2 return paths from bank group 2 into the top's registers (tenth pass).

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
