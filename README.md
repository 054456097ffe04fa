# LDS: banked shared memory of a GPU compute unit

The LDS is the 64 KB shared memory of one compute unit. It takes 16 lanes of
requests a cycle over a valid/ready link, serves them from 32 banks of two
256x32 SRAMs each (64 `fakeram7_256x32` macros), replays the lanes that meet on
one bank in the following cycles, passes lane data between lanes for forward
and backward permutes, and returns load and permute data at a fixed latency.
It is built in ASAP7 for 1.0 GHz at the slow corner, as four hardened bank
groups (`lds_bank_group`), one lane partition (`lds_lane`) and the top
(`lds_top`).

![Routed top, seventeenth pass: the lane strip between the two rows of bank groups (grey), with the top's own wiring in the 19.5 um channels and the gaps between the groups](runs/images/top_routed_seventeenth.png)

The specification is in `doc/` (start with `doc/specification.rst` and
`doc/interface.rst`); the run records are in `runs/`.

## Targets

Figures come from the runs named in the last column, on the commit given
there. "pending" means that no run has measured the figure yet. Figures that
rest on the SRAM's typical-only Liberty, on placement-estimated parasitics or
on the partitions' clock-tree views are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz | bank group +10.3 ps (SRAM paths are estimates); lane partition +1.9 ps; top +9.6 ps; flat across the levels -24.0 ps on request inputs into the lane's E0 registers, pending | bank-group-sixteenth-pass (rebuilt; setup, hold, drop and power as on the thirteenth pass; e8ee28c), lane-seventeenth-pass (b44b3e2), top-seventeenth-pass (675da50) and flat timing on it |
| Hold at FF | 8 ps uncertainty | bank group +0.8 ps (estimate); lane +0.5 ps; top +7.1 ps in func and +4.5 ps in shift; flat across the levels -0.4 ps on 1 endpoint, a bank group 3 output into the top's return registers, in func and in shift, pending | same runs |
| Ring clock | 100 MHz, asynchronous | constrained; crossings bounded to 1 ns, the ring chains' scan pins on `ring_clk` (early run passes) | `signoff --early` at the top, 2cab81c |
| Modes | func and shift | both constrained at every level (early runs pass) | `signoff --early`, 2cab81c |
| Port budgets | request 450 ps in, return 500 ps out, ring 4 ns | in the SDC, held by sign-off's `sdc` check (early run passes) | `signoff --early` at the top, 2cab81c |
| Load latency, conflict-free | at most 12 cycles | 9 | bench `+test=workload`, 917cca5 |
| Conflict-free wave32 issue | at most 2.0 cycles | 2.0 | bench `+test=workload`, 917cca5 |
| Permute issue | at most 4.0 cycles | 4.0 | bench `+test=workload`, 917cca5 |
| Idle power | at most 15% of full load | 8.3% of standard-cell power at the typical corner, SRAMs left out of the ratio, on the final databases (`make idle-power`) | top-seventeenth-pass with its partitions |
| SLVT share | at most 28% of cells | bank group 0%, lane 4.4% at placement (first floorplan) | floorplan check, 2861135 |
| Utilization at placement | 52% bank group, 50% lane | lane 49.6% at 210 x 35 um (56.1% after the tree); bank group 48.0% at 99 x 102.5 um, pending | lane-cts, eb39d48; floorplan check, d5e2108 |
| Channels between partitions | plain channels at most 12 um | 11.88 um between the columns (plain); 19.5 um beside the lane strip, where the channels hold the top's pipeline registers and root gates (review table) | top floorplan check on top-ninth-pass, 405a9b2 |
| Top outline | 1.3 : 1 | 218.16 x 283.5 um, 1.2995 : 1 | top floorplan check on top-ninth-pass, 405a9b2 |
| Layers | partitions M1 to M6, top M1 to M7, power M8 and M9 | set in each level's flow; held by the floorplan check at the partitions; the top's router has M8 at zero capacity and detailed routing stops at M7; the top's side margins beside the groups carry no M3 or M5 | 0b45a48, c693ea6 |
| Static IR drop | at most 3% per rail (0.8% per partition, 2.2% top), at full load | over the workload's busy window: bank group 2.234% on VSS and 1.314% on VDD (15.6 mV at 25.71 mW, an estimate on the SRAM's typical-only model), pending; lane 0.967% on VSS and 0.904% on VDD, pending; top: the command reads 7.02% at the lane's single node (`tool:` row), and the top's own cells read 2.255% on VSS, pending, and 1.791% on VDD (`checks/top_ir.py`) | bank-group-thirteenth-pass (f995d0e), lane-seventeenth-pass, top-seventeenth-pass |
| Size | about 107,000 placed cells, 64 SRAMs | synthesis 4 x 15,282 + 18,434 + 10,645 cells; 64 SRAMs | bank-group-thirteenth-pass, lane-thirteenth-pass, top-thirteenth-pass, f995d0e |
| Coverage | 90% of lines and branches | 100% and 100% at every level (top 352 lines and 109 branches, lane 175 and 57, bank group 61 and 13) | `make coverage` in CI, 47f3bc9 |
| Mutants | 26 of 30, 14 of 20 in control | top 27 of 30, 18 of 20; lane partition 29 of 30, 16 of 20 | `make mutants` in CI, 47f3bc9 (top); `signoff --only mutants`, 7a67e47 (lane) |

## Status

Revision a0 has its RTL, testbench, reference model, Murphi models, constraints
by mode and the flow of every level to GDS. The Makefile builds its views: the
top's GDS, netlist, one SPEF and the SDC, and each partition's GDS, LEF
abstract and Liberty views at the slow, typical and fast corners (Integration
notes, Views). Revision b0 is not built yet (there is no ECO script for its
valid bits, no b0 sign-off configuration and no b0 target), and neither are a
LEF abstract and Liberty views of `lds_top` or SPEF files for each corner.
The RTL is frozen from commit 32c68cf, where the bench reaches 100% of lines
and branches at every level. Two later changes have their reasons in the
review table: E7 without reset, and the ring node's first snapshot request
after a ring reset acknowledged without a capture (47f3bc9). Nothing is
signed off. Every level has been taken to GDS and through `signoff`
(`runs/first_pass.rst` to `runs/seventeenth_pass.rst`), and each miss stands
in `signoff/pending`.

The thirteenth pass (`runs/thirteenth_pass.rst`) is one release build from
empty folders, the steps of `make -j3 signoff` run by hand in a clone: both
partitions (started at 5b906ef; the later commits change none of their
flows' files), their views and sign-off runs at f995d0e, the top at f995d0e
on those views with the ring node's change, its sign-off, and the project's
own checks. Power and static drop are now taken over the workload's busy
window at every level. The routed ECO swaps cells on failing setup paths (up
to ten an endpoint), their capturing flops and clock gates, and the drivers
of pins over the slew limit to a faster threshold voltage, and then cells on
paths with less than 10 ps of hold slack to a slower one where setup keeps
40 ps, which moves no wire.

The fourteenth pass (`runs/fourteenth_pass.rst`) runs the top again from the
thirteenth pass's placed database, on the same partitions' views, with a new
clock aim: each partition pin stands at the mean latency of the top's own
registers plus a set skew (lane +22 ps, bank groups -20 ps), trimmed to within
4 ps by the balance buffers' flavours after global routing and on the routed
wires. The partitions' side edges keep a strip clear of M2, M4 and M6, and a
routed repair after the timing ECO puts a hold cell where the ECO's swaps
cannot mend a miss. The partitions' flows are unchanged; their clock-tree
stages come out identical with the new scripts.

The fifteenth pass (`runs/fifteenth_pass.rst`) runs the top again from the
same placed database: the stage gate now takes its clock from the net of the
lane's `clk` pin, so that the lane's two clock pins share the tree down to
there, each partition pin is trimmed to within 2 ps of its aim, and the routed
repair buffers a net with a pin over the slew limit at its driver and routes
the nets of the changed cells' neighbours again.

The sixteenth pass (`runs/sixteenth_pass.rst`) rebuilds every level on a new
build machine. The flow's drc deck, which `signoff` runs, reports no gap
between two M1, M2 or M3 edges where one of them is 36 nm or shorter, so
three M3 gaps of 15 nm in the lane, between signal wires and the pads of VDD
stacks, went unreported. A deck of the project's own
(`checks/metal_gaps.drc`) now measures the 18 nm floor at every edge over
each level's whole GDS, inside `signoff`'s drc and through `make metal-gaps`.

The seventeenth pass (`runs/seventeenth_pass.rst`) keeps the cure of the
lane's last routing markers at the markers. After the route stage, the via
trim narrows the supply stacks beside its M3 markers to the kit's single-cut
vias and removes a stack whose M4 pad an M4 short touches; the clean stage
then routes only the signal nets of the markers left, through one incremental
pass of the router and its marker-mode repair passes, with the clock tree's
non-default rule off for that run. The routed ECO places the lane's
late-clocked multi-pass flag as late as its 47 ps skew limit allows, and the
top's clock trim combines the flavour steps of each partition pin's whole
chain, to within 1 ps of its aim (bank groups now -22 ps). The committed flow
made the lane's layout again from an empty folder in a clean clone, with an
identical result, and the top was built from empty folders on its views. The
figures below are those of the seventeenth pass, and the bank group's those
of the sixteenth. The clean stage of the sixteenth pass, which ran the router
on the whole routed strip, stays outside the flow as
`flow/retired/route_clean_whole_strip.tcl`; it ran in the lane's flow at
e8ee28c.

Open, with the run records and the review table:

- The bank group meets setup (+10.3 ps) and hold (+0.8 ps, estimates on the
  SRAM's typical-only model), routes with no marker and passes lvs and drc
  in the deck's sampled windows. 22 pins miss the slew limit (342.6 ps at
  FF), one clock pin the clock slew limit (82.2 ps at TT), and its drop over
  the busy window is 2.234% on VSS against 0.8%; its utilization is 48.0%
  against 52%.
- The lane partition routes with no marker and passes routing, lvs, drc in
  the deck's sampled windows and the own deck on its whole GDS, setup
  (+1.9 ps), hold (+0.5 ps), the port skew (48.8 ps), clock slew and slew
  limits; its sign-off run reads SIGNOFF OPEN, with only its drop over the
  busy window open (0.967% on VSS against 0.8%).
- The top meets setup (+9.6 ps) and hold (+7.1 ps in func, +4.5 ps in
  shift), routes with no marker after pass 7, and passes lvs, drc in the
  deck's sampled windows with the own deck on its whole GDS, `crossings`,
  the clock limits and the slew limits; its sign-off run reads SIGNOFF OPEN,
  with `ir` (next item) and `levels` (the partitions' own runs) open.
- The top's `ir` figure is the drop at the one node into which the command
  puts the lane partition's whole current (`tool:` row). The project's own
  check over the top's own cells stands in (`make top-ir`), and it misses by
  0.055 points on VSS at a south port buffer.
- The clock report fails inside the bank group, whose SRAM clock pins stand
  +65.5 ps from the group's own mean; across the block the groups' SRAM pins
  read +48.0 to +48.3 ps and pass. Flat timing fails by 24.0 ps of setup on
  request inputs into the lane's E0 registers (-31.5 ps on the twelfth pass),
  and by 0.4 ps of hold on one bank group 3 output into the top's return
  registers (record, Seventeenth pass).
- A routed repair of slew pins and routing markers was tried in both
  partitions on the twelfth pass and left out of their flows
  (`runs/twelfth_pass.rst`); it runs by hand at 5e15266 and later. The top's
  flow runs it after its timing ECO, for hold misses and slew pins.

The project's own checks are in `checks/` (`doc/checks.rst`): the four-state
reset run, the scan shift run of every chain, the clock report, flat timing
across the hierarchy, the idle power run, the top's IR drop over its own
cells and the metal gap deck.

## Tools

| Tool | Use |
|---|---|
| `signoff` (1.6 or later) | the project's sign-off; required, with its help as the reference |
| OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys (`read_slang`) | synthesis, floorplan, placement |
| Verilator 5 | the testbench, through `signoff` |
| Icarus Verilog | the four-state and scan shift runs |
| KLayout, with its Python module | the own metal gap deck (`checks/metal_gaps.drc`), run by `signoff` and by `make metal-gaps` |
| Python 3 | the reference model and case generator |
| rumur (Debian package) | `make model` only |

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks: cases against their generator, bench at every level, the extra bench runs, coverage at every level, mutants, the four-state run and its failing runs, the metal gap deck's run on planted gaps, the bank group through placement with its floorplan check and the check's failing run, and `signoff --early` at every level |
| `make bench` | `signoff run --only lock,design,bench` at every level |
| `make coverage` | `signoff run --only coverage` at every level |
| `make model` | both Murphi models and their flawed variants (about 5 minutes) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place-bank-group`, `make place-lane`, `make place-top` | the flow of each level through placement, into `build/` |
| `make cts-lane`, `make grt-lane`, `make final-lane`, `make abstract-lane` | the lane partition's tree, global route, route to GDS, and its views (one corner a session) |
| `make cts-top`, `make grt-top`, `make final-top` | the same for the top, on the partitions' views |
| `make -j3 signoff` | the release run: every level from the checkout to GDS, the views, sign-off of every level and the project's own checks (hours, outside CI) |
| `make -f flow/flow.mk eco-bank-group`, `eco-lane`, `eco-top` | the timing ECO on a level's routed database (threshold-voltage swaps on failing setup paths; at the top first a trim of the partitions' clock pins, and after it the routed repair of hold misses); the finish targets run it |
| `make -f flow/flow.mk route-repair-lane` | the routed repair on the lane's ECO database, by hand (slew pins and the router's last markers; not in the flow) |
| `make top-ir`, `make top-ir-bad` | the top's static drop over its own cells from sign-off's node voltages, and its run on a 1.0% limit |
| `make -f flow/flow.mk check-top`, `make check-top-bad` | the top's floorplan check on its placed database (outline, partitions, channels, pin sides, layers), and its run on a bad target |
| `make -f flow/flow.mk bump-sources-top` | prints the bump array's source points for the `[power]` table of `signoff/lds_top.toml` |
| `make trial-views`, then a top target with `LANE_VIEWS` and `BANK_GROUP_VIEWS` set to `build/trial_views/...` | the top on views written from the partitions' clock-tree databases, before they are routed |
| `make metal-gaps [LEVEL=...]`, `make metal-gaps-bad` | the own deck for gaps under 18 nm on M1 to M3 at any edge, on each level's whole final GDS, and its run on a layout with planted gaps |
| `make four-state`, `make scan-shift LEVEL=...`, `make scan-shift-final`, `make clock-report`, `make flat-timing`, `make idle-power`, and each `-bad` target | the project's own checks, and their runs on a bad input |
| `make bench-extra` | revision b0 emulated by force on every case, and the request checks seen to stop an interleaved permute |

The test command is `bash .ci/run`.
