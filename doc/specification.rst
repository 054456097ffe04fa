=============
Specification
=============

The LDS is the 64 KB shared memory of one compute unit. It takes a beat of 16
lanes per cycle from the SIMD, resolves bank conflicts by replaying the
conflicting lanes in the following cycles, and returns load and permute data to
the register file at a fixed latency. Permutes pass lane data through one
staging register per bank and never touch the SRAMs. The block is built in
ASAP7 for 1.0 GHz at the slow corner. What is seen at the ports is specified in
Interface.

Figures marked as estimates are planning figures. Figures from runs go in the
columns headed "Measured", where "pending" means that the run has not been made
yet.

The RTL of revision a0 is frozen from commit 32c68cf on. At that commit the
bench runs reached 100% of the RTL's lines and branches at every level
(sign-off's coverage check, which CI runs on every landing). A later change to ``rtl/`` needs a reason from a
report, a review or a failing test, and is entered in the review table.

Design
======

Partitions and units
--------------------

The block is one top level with two hardened partitions. The bank group is
placed four times and the lane partition once.

.. list-table::
   :header-rows: 1
   :widths: 18 22 45 15

   * - Module
     - Instances
     - Contents
     - Cells (estimate)
   * - ``lds_bank_group``
     - ``u_bank_group0`` to ``u_bank_group3``
     - Eight banks ``u_bank0`` to ``u_bank7`` (module ``lds_bank``, each with two SRAM wrappers ``u_sram_lo`` and ``u_sram_hi``, its request select and its staging register), the return select ``u_return_select``, and the group's E4, E5 and E6 registers
     - 19,000 each
   * - ``lds_lane``
     - ``u_lane``
     - Request registers, same-bank and same-dword matrices, multi-pass flag, address add, pass selection and pending mask, permute sequencing, return combine and pass merge
     - 21,000
   * - ``lds_top``
     - (top)
     - E3 and E7 pipeline registers, five root clock gates and their enable registers, reset synchronizers, ring node ``lds_ring_node`` and event counters ``lds_event_counters``
     - 10,000 of its own

SRAMs, clock gates and synchronizers sit behind the wrappers ``lds_sram``,
``lds_clock_gate`` and ``lds_sync``. The SRAM wrapper gates the macro's clock
with its enable, which leaves an idle macro drawing only leakage, and it holds
the macro's enables off while ``scan_en`` is high. The kit's models of ``fakeram7_256x32``
are a black box and a model that ORs written data into the word and makes its
output unknown when idle, so the project keeps its own model, held to the
Liberty pins.

Groups 0 and 1 lie north of the lane partition and form side ``g01``, groups 2
and 3 lie south and form side ``g23``. Groups 0 and 2 form the west column
``g02`` and groups 1 and 3 the east column ``g13``. The lane partition sends one
copy of each pass to each column (``xbar_req_g02_*`` and ``xbar_req_g13_*``),
and the top slices each column's bus into per-group registers at E3. Each group
registers its slice at E4, reads or writes an SRAM or a staging register at E5,
and selects each lane's return at E6. The top ORs the two groups of a side at
E7, and the lane partition ORs the two sides and merges the passes of a beat at
E8. Why the request goes by column and the return by side is explained under
Pins.

Pipeline
--------

Every partition output comes from a register, and every input lands in a
register. Two input paths have logic before their register. The lane's request
inputs feed the matrices and the multi-pass flag, which are computed in the
accepting cycle, and its return inputs pass through the side OR and the pass
merge before E8.

.. list-table::
   :header-rows: 1
   :widths: 7 14 30 19 30

   * - Edge
     - Partition
     - Register
     - Clock
     - Work in the cycle before the edge
   * - E0
     - lane
     - Request, matrices (120 lane pairs each), multi-pass flag, ``req_ready``
     - ``clk``, data with a register-level gate on accept
     - Pairwise compares of ``addr[6:2]`` and ``addr[15:2]``, multi-pass flag
   * - E1
     - lane
     - Address: dword per lane, data, mask, pending mask. Holds the beat for all its passes.
     - ``clk_stage`` for data, ``clk`` for valid and pending
     - Offset add, bank and row split
   * - E2
     - lane
     - Pass, one copy per column
     - ``clk`` for control fields, ``clk_stage`` for data fields
     - Leaders, served lanes, pending update, lane per bank, per-column fields
   * - E3
     - top
     - Per-group request (slice of the column bus)
     - ``clk``, data with a register-level gate on the group's enable
     - Wire from the lane edge
   * - E4
     - group
     - Group input
     - group clock
     - Wire across the band edge
   * - E5
     - group
     - SRAM inputs (inside the macro), staging registers, per-bank read terms, per-lane return enable and bank
     - group clock, each SRAM behind its own gate
     - Request select (16 to 1 per bank), enables
   * - E6
     - group
     - ``xbar_ret_data``
     - group clock
     - SRAM or staging register, return select (8 to 1 per lane)
   * - E7
     - top
     - ``xbar_ret_g01_data_q``, ``xbar_ret_g23_data_q``
     - ``clk``
     - OR of the two groups of a side
   * - E8
     - lane
     - Return, driving ``ret_*``
     - ``clk``
     - OR of the two sides, pass merge, zero when not valid

A conflict-free load is accepted at E0 and its return is sampled by the outside
at the edge after E8, nine cycles later. The requirement allows twelve, which
leaves three cycles in reserve for transport.

The only loop that must close in one cycle is the pending mask through the
leaders and served lanes back to the pending mask, from E1 to E1 and E2. It
reads the registered matrices and is about a dozen gate levels deep. Because
the pending mask is updated in the same cycle as the pass is chosen, replays
issue back to back.

The multi-pass flag is needed in the accepting cycle because no beat may wait
behind another. If a beat with many passes were accepted and a load followed
at once, the load's return would be late by the earlier beat's passes. With the
flag, ``req_ready`` is registered low at the accepting edge, so the link needs
no skid buffer.

A permute's beat 0 passes through like a one-pass beat and leaves its per-lane
bank numbers, mask and tag in a saved register on ``clk_stage``. Beat 1 is held
in E1 for its write pass and the two read passes. Each permute pass sets both
group enables of both columns, and all four groups see it.

Sizes and margins
=================

Capacity and SRAMs
------------------

The memory has 32 banks of 512 dwords, 32 x 512 x 4 bytes = 65,536 bytes. Each
bank is two ``fakeram7_256x32`` macros, ``u_sram_lo`` for rows 0 to 255 and
``u_sram_hi`` for rows 256 to 511. That makes 64 macros, 16 in each group. A
pass reads or writes at most one macro of each bank. ``BANKS_PER_GROUP`` is 8,
and the requirements accept 4 to 8 with the same capacity and conflict-free
throughput.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Design
     - Bound
     - Measured
   * - Conflict-free load latency
     - 9 cycles
     - 12
     - 9 (workload run, commit 3db426c)
   * - Issue cycles per conflict-free wave32 load or store
     - 2
     - 2.0
     - 2.0 (workload run, commit 3db426c)
   * - Issue cycles per wave32 permute
     - 4
     - 4.0
     - 4.0 (workload run, commit 3db426c)
   * - Beat of *n* passes
     - *n* + 2 issue cycles, return after 8 + *n*
     - none
     -

Registers
---------

The registers below are counted from the field widths of the partition ports
and the pipeline. The bank group's list is fixed by its ports. In the lane
partition and the top some registers depend on how the RTL is written, and
those are marked as estimates.

.. list-table:: Bank group, per instance
   :header-rows: 1
   :widths: 60 15

   * - Register
     - Flops
   * - E4 control (valid, first, ``bank_en`` 8, ``bank_we`` 8, ``stage_we`` 8, ``ret_en`` 16, ``ret_stage``)
     - 43
   * - E4 data (``bank_lane`` 32, ``row`` 144, ``data`` 512, ``ret_bank`` 48)
     - 736
   * - E5 staging registers (8 x 32)
     - 256
   * - E5 per-bank read terms (``sram_lo_read``, ``sram_hi_read``, ``stage_read``, 8 each)
     - 24
   * - E5 per-lane return control (``ret_en2`` 16, ``ret_bank2`` 48)
     - 64
   * - E6 ``xbar_ret_data``
     - 512
   * - Registered reset
     - 1
   * - Total (revision b0 adds 8 valid flops)
     - 1,636

.. list-table:: Lane partition
   :header-rows: 1
   :widths: 60 15

   * - Register
     - Flops
   * - E0 request (valid, op, beat, tag, ``offset[15:2]``, mask, ``addr[15:2]`` x 16, data)
     - 778
   * - E0 matrices (120 + 120), multi-pass flag, ``req_ready``
     - 242
   * - E1 address (valid, op, beat, tag, mask, pending, dword 14 x 16, data, matrices), estimate
     - 1,020
   * - Saved permute beat 0 and sequence state, estimate
     - 108
   * - E2 pass, two columns (84 control and 768 data bits each)
     - 1,704
   * - Return tracking from E3 to E7, estimate
     - 140
   * - Pass merge, estimate
     - 512
   * - E8 return
     - 538
   * - ``stage_busy``, ``replay_pass``, registered reset
     - 3
   * - Total, estimate
     - 5,045

.. list-table:: Top level, own registers
   :header-rows: 1
   :widths: 60 15

   * - Register
     - Flops
   * - E3, four groups of 43 control and 736 data bits
     - 3,116
   * - E7, two sides of 512
     - 1,024
   * - Root gate enables (5) and pass shift registers (3 x 4)
     - 17
   * - ``core_reset_q`` and reset window, estimate
     - 4
   * - Counters, holding registers, request toggle
     - 129
   * - Ring node output stage (49), CONTROL, shadows (64), acknowledge
     - 115
   * - Synchronizers (core and ring reset, FORCE_ON, snapshot request and acknowledge)
     - 10
   * - Total, estimate
     - 4,415

In all, the block has about 16,000 flops.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25

   * - Level
     - Flops, counted
     - Flops, measured
   * - ``lds_bank_group``
     - 1,636
     - 1,635 (first synthesis)
   * - ``lds_lane``
     - 5,045 (estimate)
     - 5,070 (first synthesis)
   * - ``lds_top`` own
     - 4,415 (estimate)
     - 4,408 (first synthesis)

Cells and area
--------------

The cell estimates come from the requirements, and the sign-off limit for each
level is twice its estimate. For area we take each flop as a scan flop
(``SDFHx1``, 1.35 x 0.27 um = 0.3645 um2) and other cells at about 0.09 um2
(estimate). Utilization is standard-cell area, taps included and fill excluded,
over the core area less the macros.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 14 14 12 12 12

   * - Level
     - Cells
     - Flops
     - Cell area, um2
     - Free area, um2
     - Utilization, estimate
     - Target
     - Measured
   * - ``lds_bank_group``
     - 19,000
     - 1,636
     - 2,160
     - 4,678
     - 46%
     - 52%
     - 48.0% at 99 x 102.5 um (15,282 cells synthesized; 46.5% at 99 x 104 um)
   * - ``lds_lane``
     - 21,000
     - 5,045
     - 3,275
     - 6,510
     - 50%
     - 50%
     - 49.6% at 210 x 35 um, placed before repair (56.7% at 31 um after repair)
   * - ``lds_top`` own
     - 10,000
     - 4,415
     - 2,110
     - 9,636
     - 22%
     - none
     - 26.6% of the rows outside the partitions

The bank group's free area is 99 x 104 um less 16 macros of 8.36 x 42 um
(5,618 um2), which leaves 4,678 um2. At the planned 52% that holds 2,433 um2 of
cells, about 270 um2 above the estimate. That room takes the hold buffers on the
SRAM inputs and the revision b0 ECO. Each macro input needs up to five hold
buffers for the macro's 50 ps hold time, which is up to 3,360 cells in a group
(estimate), about a sixth of its 19,000.

Pins
----

Pins on a north or south partition edge use the vertical layers M3 (pitch
0.036 um) and M5 (pitch 0.048 um). At two-track spacing an edge of length *L*
has *L* / 0.072 slots on M3 and *L* / 0.096 on M5. A 99 um edge thus has 1,375 +
1,031 = 2,406 slots and a 210 um edge 2,916 + 2,187 = 5,103.

.. list-table::
   :header-rows: 1
   :widths: 26 30 12 10 10 12

   * - Edge
     - Pins
     - Count
     - Slots
     - Share
     - Measured
   * - Bank group, band edge (99 um)
     - ``xbar_req_*`` 779, ``xbar_ret_data`` 512
     - 1,291
     - 2,406
     - 54%
     - 55% of M3, 54% of M5 (placement)
   * - Bank group, inner side of the band
     - ``clk``, ``rst_n``, scan 16, ``scan_en``, ``test_mode``
     - 20
     - M4 and M6
     -
     -
   * - Lane, north edge (210 um)
     - columns ``g02`` and ``g13``: shared fields 1,412 and the north groups' fields 146, each under its column; side ``g01`` return 512
     - 2,070
     - 5,103
     - 41%
     - 2,070 pins, each within 1.0 um of its wanted place (floorplan)
   * - Lane, south edge (210 um)
     - the south groups' fields 146, side ``g23`` return 512, ``req_*`` inputs 812, ``req_ready``, ``ret_*`` 538, clocks, reset, scan and the two status outputs 71
     - 2,080
     - 5,103
     - 41%
     - 2,080 pins, each within 1.0 um of its wanted place (floorplan)
   * - Top, south edge (210 um)
     - ``req_*`` and ``ret_*`` 1,351, ``clk``, ``rst_n``
     - 1,353
     - 5,103
     - 27%
     - 1,009 on M5, 344 on M7 (placement)
   * - Top, west and east edges
     - ``ring_in_*``, ``ring_clk``, ``ring_rst_n``, ``scan_en``, ``test_mode`` and ``scan_in`` 88 on the west, ``ring_out_*`` and ``scan_out`` 88 on the east, on M4 where no partition covers the edge
     - 141, 137
     -
     -
     - 141 and 137 on M4 (placement)

A column copy carries 852 request pins: 706 that both of its groups take (row,
data, return bank, ``first`` and ``ret_stage``) and 73 of each group's own
(group and bank enables, lane per bank, return enables). Group 2 is group 0
mirrored north to south, so each signal's pin has the same x on both groups of
a column. Each copy's shared pins therefore go on the north edge right under
their column, from where a net rises to group 0 or 1 and crosses the strip on
the top's M7 to group 2 or 3, with no run along a channel. Each group's own pins
go on the edge that faces it. A side's return bus goes on the edge that faces
the side, lane by lane along the whole edge, since the top's E7 merges the two
groups of the side in its channel. The request and return ports stay on the
south edge because the request's top wire feeds the multi-pass flag. The band
edge of a bank group is the fullest at 54%, a little above the half that we aim
for on the lane.

The request goes by column and the return by side for the top's channels. A
copy per side, as first planned, left each channel with about 103,000 um of
wire along it for one copy of the request and the side's return, against
about 117,000 um of M2, M4 and M6 track after the global router's adjustment,
and the top's first global route overflowed (runs, Top through placement). Each
bit needed at the west column's x and at the east column's, 110.88 um apart,
costs that length once. By column the request's 706 bits pay it once, inside
the lane partition's 35 um strip, and each channel keeps only its side's return
(512 x 111 um, about 57,000 um). A return by group as well would have moved
another 57,000 um into the strip and left four 512-bit E7 registers clocked at
idle.

Floorplan
=========

The bank groups face the lane partition with their long edges, because each
needs about 1,300 pins to it. Four groups round one lane strip give that, with
the strip in the middle and the south edge's request and return pins crossing
the lower groups on M7.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Region, south to north
     - Size, um
     - Content
   * - Port band
     - 218.16 x 4.5
     - Port buffers, clock and reset entry
   * - ``u_bank_group2``, ``u_bank_group3``, flipped north to south
     - 99 x 102.5 each, 11.88 apart
     - Interface band facing north
   * - Channel
     - 210 x 19.5
     - E3 and E7 for groups 2 and 3, the five root gates at the centre
   * - ``u_lane``
     - 210 x 35
     - Lane partition
   * - Channel
     - 210 x 19.5
     - E3 and E7 for groups 0 and 1
   * - ``u_bank_group0``, ``u_bank_group1``
     - 99 x 102.5 each, 11.88 apart
     - Interface band facing south

The height is 4.5 + 102.5 + 19.5 + 35 + 19.5 + 102.5 = 283.5 um, the core's
height plus its first row, and the partitions stand 4.03 um in from the die's
west edge, so the width 99 + 11.88 + 99 = 209.88 um leaves about 4 um at either
side. The outline is 218.16 x 283.5 um (0.0618 mm2), 1.2995 : 1. The top's own
free area is the port band (923 um2), the two channels (8,190 um2), the two
11.88 x 102.5 um gaps between the groups of a row (2,435 um2) and the margins
beside the lane strip and the channels. The margins beside the four groups
(4.03 and 4.25 um wide, 1,690 um2 together) hold no rows and carry no M3 or
M5, so that a wire beside a group runs on M7 over it (Layers).
The first floorplan had a 31 um strip, 104 um groups,
12 um channels and a 10 um port band in 210 x 273 um. The strip grew for its
utilization (Lane partition), and the channels grew for the returns that cross
them (below), first to 15 um within 210 x 273 um and then to 19.5 um, for which
the outline grew.

The gap between the groups of a row is a plain channel, and it stays under the
requirements' 12 um. The two channels beside the strip are not plain. They
hold the top's E3 and E7 registers and the root gates, and each carries its
side's whole return across its middle. The return bits of group 0 run from the
west half to every lane's pin, and those of group 1 from the east half, so all
512 bits of a side and about 56 request bits cross x = 105 um whatever the
lanes' order. At 12 um the global router found about 500 horizontal tracks
there, and the top's route overflowed by about 24,000 after ten extra
iterations. At 15 um, with the 6 um taken from the port band, it ended 817
over after fifteen (runs, Second pass), and 1,594 over on the top's fourth pass
(runs, Fifth pass), when about 1,000 horizontal guides met where the gap between
groups 2 and 3 opens into the south channel. So the channels are 19.5 um, about
970 horizontal tracks at the crossing, and the outline grew to 218.16 x 283.5 um
to keep 1.3 : 1. The port band keeps the port buffers and the clock and reset
entry, and the ring node sits in the southern end of the gap between groups 2
and 3, by the core reset and clock pins.

Bank group
----------

The 16 macros (8.36 x 42 um, pins on one long edge on M4) stand upright in two
rows of eight, 84 um tall together. Each row is four pairs of macros that face
each other across an 8 um pocket, which makes the width 4 x (8.36 + 8 + 8.36)
= 98.9 um. A pocket runs through both rows and serves the four macros of two
banks. The left macro of each pair is mirrored so that its pins face the
pocket. Macros sit flush with the core edges.

A 20 um interface band runs along the edge that faces the lane partition. It
holds the E4, E5 return-control and E6 registers and the return select, about
1,380 flops (500 um2) and some 800 um2 of cells in 1,980 um2 (about 40%
density, estimate). Each bank's request select, staging register and the
choice between SRAM and staging register sit at the mouth of its pocket. A
pocket then carries only its two banks' selected address, data, enables and read
data. The band keeps room for the ECO of revision b0. The floorplan script
places taps in the short pocket rows itself, because the tap command skips
them.

Lane partition
--------------

The lane partition is 210 x 35 um, sized for 50% utilization from the cell area
of its placed and repaired netlist (56.7% of 111 rows at 31 um, so 125 rows). Its pins are split between its north and
south edges as given in Pins. The address, mask, valid, op, tag, offset and
scan pins sit at the west end of the south edge (x = 1 to 55 um), so that the
multi-pass flag logic stays out of the middle of the strip, which every
request bit crosses. Each of the top's south ports sits under the lane pin on
its net, within 0.67 um. The strip's M6 supply straps come in pairs every
10.8 um, which leaves 93% of M6 to signals.

Layers
------

Partitions route signals on M1 to M6, with their supply straps on M5 and M6.
The macros block M1 to M4, and M5 and M6 cross them. The top routes signals on
M1 to M7 and puts its power grid on M8 and M9, stepping down to the partitions'
M6 straps. Request and return nets cross the lower bank groups and the lane
strip on M7. The margins between the bank groups and the die's west and east
edges carry M3 and M5 obstructions and no rows, so the wires of the ports
nearest those edges take M7 as well: on M3 in the margin, a 124 um request
wire has about 2.4 times the resistance of the same run on M7.

Clocking
========

``clk`` enters at the middle of the south edge and runs up the gap between
groups 2 and 3 to the channel south of the lane partition. The five root clock
gates sit at the centre of that channel.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Gate
     - Clock
     - Registers
   * - ``u_gate_group0`` to ``u_gate_group3``
     - Each group's ``clk``
     - Everything in the group. Each SRAM is gated again by its wrapper's own gate.
   * - ``u_gate_stage``
     - Lane ``clk_stage``
     - E1 data, saved permute beat 0, E2 data fields
   * - (ungated)
     - ``clk``
     - Lane E0, control flops, E2 control fields, return tracking, E8. Top E3, E7, gate enables, counters, synchronizers.

All five gates are ``lds_clock_gate`` instances with ``test_enable`` on
``test_mode``. The request registers stay on the ungated clock with a
register-level gate, because a root gate cannot open in time for the first beat
after an idle period.

Enables
-------

Each root gate's enable comes straight from a register beside the gate on the
ungated clock. The gate sits near the root, and its clock arrives earlier than
the register's by about one leaf insertion delay. No logic may be placed
between the register and the gate.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Enable register
     - Next value
     - Open for
   * - ``en_group_q[g]``
     - ``group_en_in[g] | s1[g] | s2[g] | s3[g] | force``
     - The pass's E4, E5 and E6 edges and one more, at which E6 returns to zero
   * - ``en_stage_q``
     - ``(req_valid & req_ready) | stage_busy | force``
     - The edge after acceptance (E1), and further edges while E0 or E1 holds work

``group_en_in[g]`` is group *g*'s bit of the lane's ``xbar_req_P_group_en``
(an E2 flop), and ``s1`` to ``s3`` are a shift register of it. The fourth open
edge is needed because E6 loads every cycle and its contents are ORed into E7.
Left holding a word, it would corrupt the other group's later returns.
``force`` is the reset window or the FORCE_ON bit of CONTROL, brought into the
core domain by ``lds_sync``.

Register-level gates are inferred by synthesis on enabled wide data registers:
the lane's E0 request registers (enabled on accept), the top's E3 data fields
(on the group's enable), the group's E4 data registers (on
``xbar_req_valid``), the staging registers (on ``stage_we_q[b]``) and the
counters. Control flops (valid bits, pending masks, enables) load every cycle
without an enable, and share an ungated leaf. Each inferred gate has its test
enable on ``scan_en``, so that shift opens it and a capture cycle keeps the
registers' own enables. ``test_mode`` opens only the root and SRAM gates,
which changes no data. (The first pass to GDS put these test enables on
``test_mode``; see the review table, Later architecture changes.)

Reset force window
------------------

All root gates are forced open while ``core_sync_n`` is low and for three
cycles after it rises. Synchronous resets need a clock edge, and without the
window a closed group would keep stale return data and stale stores through a
reset. The partitions take their last reset edge two edges after
``core_sync_n`` rises (see Reset), and the window keeps the gates open for two
edges more.

Balance
-------

Each partition's insertion delay is taken from its timing view. The top's tree
balances its own branches against its latest own branch, and aims each
partition's clock pin at the mean latency of the top's own registers, which is
also the reference of the port budgets, plus a set skew: +22 ps for both lane
pins, so that the request inputs into the lane have room after the outside's
450 ps, and -22 ps for the four bank groups, whose SRAM clock pins lie 65 ps
after their own registers. After global routing, and again on the routed wires,
the balance buffers' threshold-voltage flavours trim each partition pin to
within 1 ps of its aim on the flow's parasitics: the trim measures each flavour
step of each buffer in the pin's chain and takes the combination whose steps
come nearest the aim. On the routed databases, counted as the trim counts them
(the pin's late arrival at SS plus the mean insertion delay of the partition's
slow view), every pin ends within 0.5 ps of its aim. The stage gate takes its
clock from the net of the lane's ``clk`` pin, at the end of the tree, so that
the lane's two pins share the tree down to there and differ only in their own
chains of balance buffers: paths inside the lane between ``clk`` and
``clk_stage`` then see a skew that tracks across the corners, and on-chip
variation acts on the chains alone. The gated branches pass one root gate (20
to 50 ps at the slow corner, estimate) more than the ungated ones. The pairs
that must meet across a branch boundary are lane E2 to top E3, top E3 to group
E4, group E6 to top E7 and top E7 to lane E8, and inside the lane partition
``clk`` against ``clk_stage``. The SRAM clock pins are leaves of their group's
register tree, behind their wrapper's gate, so that they arrive with the band's
flops.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock pin
     - Insertion delay, slow corner
     - Measured
   * - ``lds_bank_group`` ``clk``
     - from its timing view
     - pins at 442.2 to 442.7 ps from ``clk``; 222.6 / 296.6 / 336.3 ps (min /
       mean / max) from the pin to its registers, SRAM pins 65.5 ps after the
       registers' mean
   * - ``lds_lane`` ``clk`` and ``clk_stage``
     - from its timing view
     - pins at 497.8 and 498.2 ps; 257.2 / 287.1 / 340.8 and 247.7 / 286.1 /
       318.4 ps to its registers
   * - ``lds_top`` registers
     - balanced among themselves, the partitions aimed at their mean
     - branch means 743.0 to 763.2 ps from ``clk`` (749.6 ps for all the top's
       own), against 756.4 ps for all the block's registers

Measured values are late arrivals at SS from ``make clock-report`` on the
routed databases of the top's seventeenth pass, built from empty folders
(record: Seventeenth pass). At FF the bank group pins arrive at 260.3 to
270.7 ps and the lane's ``clk_stage`` pin 3.7 ps after its ``clk`` pin
(306.5 and 302.8 ps), since the trim works at SS. The clock report finds the
SRAM pins of groups 0 to 3 at +48.0, +48.3, +48.3 and +47.8 ps from the
block's mean, within its 50 ps; inside the bank group they stand 65.5 ps
after the group's own registers (signoff/pending).

Crossings
---------

``ring_clk`` is a separate tree for the ring node, CONTROL and the shadows.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - Direction
     - Scheme
   * - ``rst_n``
     - pin to ``clk``
     - ``u_sync_core``, asynchronous assertion, synchronous release
   * - ``ring_rst_n``
     - pin to ``ring_clk``
     - ``u_sync_ring``, as above
   * - FORCE_ON
     - ring to core
     - Two-flop synchronizer
   * - Snapshot request
     - core to ring
     - Toggle through a two-flop synchronizer
   * - Snapshot acknowledge
     - ring to core
     - Toggle through a two-flop synchronizer
   * - Holding registers to shadows (2 x 32)
     - core to ring
     - Held still while a request is outstanding, captured once the request has crossed

The holding registers carry no reset, so a core reset cannot change them while
the ring captures them. ``rst_n`` is held low for at least four ``ring_clk``
cycles (Interface, section Resets), so that a capture under way has ended
before the core side can load them again. A ring reset alone leaves the core
side with a request outstanding, whose holding registers were loaded at or
before the reset. After its reset the ring node therefore acknowledges the
first request that it sees without capturing it (``snapshot_discard_q``), and
the core loads the holding registers afresh for the next one. All crossings and asynchronous reset inputs are bounded
to 1.0 ns by a maximum delay in the constraints.

Reset
=====

``rst_n`` and ``ring_rst_n`` each pass through a synchronizer in their own
domain, so they assert asynchronously and release synchronously. In the core
domain ``core_sync_n`` is registered once more in the top (``core_reset_q``),
which resets the top's own registers and drives each partition's ``rst_n``.
Each partition registers its ``rst_n`` once more and uses that as the
synchronous reset of its registers. All core registers use a synchronous
reset because ASAP7's scan flop has no reset pin.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - After ``rst_n`` is released between edges 0 and 1
   * - 1
     - First synchronizer stage high
   * - 2
     - ``core_sync_n`` high
   * - 3
     - ``core_reset_q`` high
   * - 4
     - First edge at which the top's own registers run. The partitions' registered reset rises.
   * - 5
     - First edge at which the partitions' registers run. Lane ``req_ready`` rises.
   * - 6
     - First beat can be accepted

On assertion, ``core_sync_n`` falls at once, and with it the port
``req_ready``. The top's registers are reset from the next edge and the
partitions' from the edge after. The ring side is one stage shorter.
``ring_sync_n`` resets the ring node directly, and the node handles its first
packet at the third edge after release. What each reset does at the ports and
to the other domain is given in Interface, section Resets.

The SRAMs have no reset. Their contents survive a core reset, and their
enables come from control registers that reset to zero, which keeps them idle
during reset. The staging registers reset to zero.

The top's E7 return registers (``lds_return_pipe``, two sides of 512) have no
reset. They are on the ungated clock, which runs through reset, and they load
the OR of their side's two E6 registers at every edge. The groups' E6
registers reset to zero from the partitions' first reset edge, so E7 holds
zero from the edge after that, well inside the 40-cycle reset minimum, and the
lane returns no data while its return tracking is clear in any case. A reset
on E7 made ``core_reset_q`` drive 1,024 reset gates across both channels, and
the top's first sign-off run failed setup by 124.6 ps on that fan-out.

Test
====

In mode ``shift`` all clocks run at 100 MHz, ``test_mode`` forces all clock
gates open and ``scan_en`` selects the chains. Flops are mapped to ``DFFHQN`` in
synthesis and swapped to ``SDFH`` afterwards. ``SDFHx1`` has only an inverted
output, and the chains invert along their length. Shifting leaves the memory
untouched because the SRAM wrappers hold the macros' enables off while
``scan_en`` is high. The flops inside ``lds_sync`` have an asynchronous reset, which the
scan flop lacks, so they stay off the chains and no chain ends on a
synchronizer's first stage.

Chains hold at most 256 flops, and core and ring flops never share a chain.
Each partition has ``scan_in``, ``scan_out``, ``scan_en`` and ``test_mode``
ports. In the RTL a partition's ``scan_out`` is tied low and its ``scan_in``
unread, and the flow inserts the chains. The top passes the partitions' chains
straight through.

.. list-table::
   :header-rows: 1
   :widths: 22 22 12 14 16 14

   * - ``scan_in`` / ``scan_out`` bits
     - Chains of
     - Chains
     - Flops
     - Flops per chain
     - Measured
   * - 7:0
     - ``u_bank_group0``
     - 8
     - 1,636
     - 205
     - pending (scan run)
   * - 15:8, 23:16, 31:24
     - groups 1, 2, 3
     - 8 each
     - 1,636 each
     - 205
     - pending (scan run)
   * - 63:32
     - ``u_lane``
     - 32
     - 5,045 (estimate)
     - 158
     - pending (scan run)
   * - 85:64
     - top, core domain
     - 22
     - 4,290 (estimate)
     - 195
     - pending (scan run)
   * - 87:86
     - top, ring domain
     - 2
     - 115
     - 58
     - pending (scan run)

Revision b0 adds 8 flops to each group, 206 to a chain.

Power and IR
============

The static drop limit is 3% of the supply per rail, 21 mV at the typical
corner's 0.7 V. It is shared out because the drops of the levels add. Each
partition may drop 0.8% (5.6 mV) from its pins to its cells, and the top 2.2%
(15.4 mV) from its feed points to the partition pins and its own cells. The
top's feed points are the chip's power bumps, one bump of each rail every 50 um
in both directions, the densest array that the requirements allow. Each bump is
modelled by source points under its pad on the M9 straps. Integration notes
give the array as delivered. Every level's drop is taken at full load, with the
power of the workload's busy window of back-to-back loads and stores.

The fakeram's Liberty has only a typical view, and all SRAM figures here are
estimates. It gives 1.345 pJ per clock edge, 2.69 mW for a macro clocked every
cycle at 1 GHz, and 0.13 mW of leakage. Both are above the requirements'
estimates of 2.5 mW active and 0.1 mW idle, so no macro power is added to the
Liberty's. Because each SRAM's clock is gated by its enable, a full-load beat
clocks one macro per bank. That is about 90 mW of macro power at full load (32
active, 32 idle) and 8 mW at idle. A bank group at full load draws about 22.5 mW
of macro power in 0.0103 mm2, about 2.2 W/mm2 before any standard cell.

Idle power, with the clock running and no requests, may be at most 15% of the
busy window's standard-cell power. At idle the group gates and the staging gate
are closed, but about 2,100 of the 16,000 flops stay on the running clock (lane
control and E8, top E3 control and E7, estimate). That is 13% of the flops, so
the bound is tight.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Limit
     - Measured
   * - Static drop, each ``lds_bank_group``
     - 0.8%
     - pending (partition sign-off, ``ir``)
   * - Static drop, ``lds_lane``
     - 0.8%
     - pending (partition sign-off, ``ir``)
   * - Static drop, ``lds_top``
     - 2.2%
     - pending (top sign-off, ``ir``)
   * - Idle over busy standard-cell power
     - 15%
     - 7.9% (6.16 of 77.95 mW, estimate: clock-tree databases, placement parasitics, typical corner; runs, Idle power)
   * - Block power at full load
     - none
     - pending (top sign-off, ``power``)

Timing budgets
==============

Setup is timed at the slow corner (SS, 0.63 V, 100 C) and hold also at the fast
corner (FF, 0.77 V, 0 C). The period is 1,000 ps with 30 ps of setup and 8 ps of
hold uncertainty, and cells and nets are derated by 5% early and late. The
SRAM has only a typical view and is derated by 10%. Flop figures below are for
``SDFHx1`` at SS and are estimates.

SRAM to return register
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 1,000
   * - Setup uncertainty
     - -30
   * - SRAM clock to ``rd_out``, 218 ps derated by 10%
     - -240
   * - Setup of the E6 flop (estimate)
     - -35
   * - E6 flop clocked before the SRAM pin (estimate)
     - -30
   * - Wire from the far row to the pocket mouth, 84 um (estimate)
     - -60
   * - 5% derate on the rest of the path (estimate)
     - -30
   * - Left for the SRAM or staging choice, the 8 to 1 select and the band wires
     - about 575

The choice and the select are about six gate levels, and the path should close
with room. Its slack is watched from the first placement because this path
sets the band's layout.

Multi-pass flag
---------------

The flag and ``req_ready`` are computed from the lane's ``req_*`` pins in the
accepting cycle.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 1,000
   * - Input delay at the lane's pins, 450 outside and 100 of top wire
     - -550
   * - Setup uncertainty
     - -30
   * - Setup of the E0 flop (estimate)
     - -35
   * - Input buffer and wire inside the lane (estimate)
     - -30
   * - 5% derate on the logic (estimate)
     - -20
   * - Left for compares, mask, operation and the OR over 120 pairs
     - about 335

The logic is about 11 gate levels. The path is tight and is timed at the slow
corner from the first synthesis. SLVT cells may be used on it within the
28% share.

Partition ports
---------------

A register-to-register partition port is budgeted 550 ps on each side. The
driving partition must have its data at the pin 450 ps after the clock, and the
receiving partition assumes that it arrives at 550 ps, which leaves 100 ps for
the top's wire. The lane's ports to the outside are budgeted from the top's
port delays (Integration notes, section Port timing) plus 100 ps of top wire.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Ports
     - Partition
     - Input delay
     - Output delay
     - Left inside, before derate
   * - ``xbar_req_*``, ``xbar_ret_*``, ``stage_busy``, ``replay_pass``
     - both
     - 550
     - 550
     - 385 to the flop, 420 from the clock to the pin
   * - ``req_*`` inputs
     - lane
     - 550 (450 + 100)
     -
     - 385 (multi-pass flag above)
   * - ``req_ready``
     - lane
     -
     - 550 (450 + 100)
     - 420
   * - ``ret_*``
     - lane
     -
     - 600 (500 + 100)
     - 370

The "left inside" column subtracts the 30 ps uncertainty and, for inputs, a
35 ps setup. An output must cover the flop's clock to output (about 90 ps at SS,
estimate) and a buffer to the pin, which fits easily. The lane's
``xbar_ret_*`` inputs pass through the side OR and the pass merge, about four
gate levels, within their 385 ps.

Hold is budgeted at the bank group's inputs. Each is driven by a register of the
top (``scan_in`` by the last flop of a chain), whose clock to output alone is
about 45 ps at FF (``SDFHx1``, from the bank group's sign-off hold report). The
bank group assumes 30 ps of it from the mean clock arrival (``-min 30``), and the
other 15 ps cover the top register's clock arriving before the group's mean. The
top's hold repair reads the group's hold need from its timing view and adds what
its own side lacks. With 0 ps the group put 850 hold buffers on its inputs, 1,019
of its 1,877 hold buffers in the band's lowest 6 um, where detailed routing then
left its markers. The lane's inputs and every output keep 0 ps.

Each partition is closed with a ``BUFx2`` driving every input at its pin, and
its timing views give each input's setup and hold as a single value taken with
that sharp edge. The views therefore give every data input a transition limit
of 100 ps, which the top's repair and the top's sign-off hold its nets to
(``flow/common/write_views.tcl``). Without it, the top's third pass drove
request nets 120 um across a group from ``BUFx2`` port buffers, and flat timing
read 400 ps of slew at the lane's first cells and 110 ps more delay there than
the top had seen through the view.

Other paths
-----------

The pending loop from E1 to E1 has 1,000 - 30 - 35 - 90 = 845 ps for about a
dozen gate levels. The enable of a root gate has the period less the gate's
earlier clock (about one leaf insertion delay, 200 ps estimate), the gate's
57 ps setup at SS and 30 ps of uncertainty, so about 700 ps for a flop and a
short wire.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - Budget
     - Worst slack, measured
   * - SRAM to E6
     - above
     - pending (partition run)
   * - Lane ``req_*`` to E0 and ``req_ready``
     - above
     - pending (first synthesis)
   * - Pending loop
     - 845 ps
     - pending (partition run)
   * - Every level, setup and hold
     - slack of at least 0 ps
     - pending (sign-off)

Scan ports outside shift
------------------------

In func, ``scan_en`` and ``test_mode`` are held low, and the top's
constraints cut every path from ``scan_in`` (a false path). Each ``scan_in``
bit reaches, through buffers only, the ``SI`` pin of one scan flop or one
partition's ``scan_in`` pin, and every scan flop's ``SE`` and every partition's
``scan_en`` is ``scan_en`` through buffers. With ``scan_en`` low every scan
flop loads ``D``, so no register takes a ``scan_in`` value. The scan shift
run's isolation items prove both on every level's final netlist (Project
checks, Scan shift run). The flow leaves ``scan_en`` free and holds these paths
to the 10 ns shift period, by a multicycle of 10 as for the test pins, and
shift times them against its 4 ns budget.

``scan_out`` is a shift-mode port (Interface, Ports). Each bit is the
inverted output of its chain's last flop through buffers, which the scan trace
checks, and in func it carries that flop's state, which nothing outside
samples. Its paths in func are cut too, and the flow holds them to the shift
period. At the top's third-pass clock tree its 500 ps func budget read 55.4 ps
short, from the lane's chains across the top to the east edge.

Without the cut, the top's 450 ps func budget on ``scan_in``, the wire across
the top and the partition's own budget inside added up to more than the period:
the top's second pass missed setup by 55.4 ps on 45 paths into the lane's
``scan_in`` pins, and flat timing by 177.9 ps into group 1's scan flops. The
partitions' own constraints still time their ``scan_in`` ports in func, with
the request link's budget.

Provisions for revision b0
==========================

Revision b0 returns zero for a staging register that the current permute did
not write. It adds a valid bit per staging register:

::

   valid[b] <= reset ? 0 : (valid[b] & ~perm_first_q) | stage_we_q[b]
   staging select term = stage_read[b] & valid[b]

The change is one ECO script on the routed bank group, applied to all four
instances, of at most 200 cells per partition. We expect 8 flops and about 30
gates per group (estimate). Macros, pins, the power grid and the clock tree stay
frozen, so revision a0 is built for it:

- The nets ``stage_we_q`` (each bank's staging write enable, E4),
  ``perm_first_q`` (the permute's first-beat strobe, E4) and ``stage_read``
  (each bank's staging select term, E5) keep their names in the netlist.
- A bank's output is an AND-OR of the staging register and its two SRAMs, each
  with its own registered term (``stage_read``, ``sram_lo_read`` and
  ``sram_hi_read``), and a permute pass sets no SRAM term. Gating
  ``stage_read`` therefore gives zero. A 2 to 1 choice between the staging
  register and the SRAM would instead pass the SRAM's last read word, which
  holds until the next read.
- The group's control registers sit on a leaf with no register-level gate, so
  the new valid flops join an existing leaf and an existing scan chain.
- Every permute beat and read pass opens all four group gates, whether or not
  it writes there. Otherwise a group that a beat 0 does not write would miss
  the first-beat strobe and keep valid bits from an earlier permute, and the
  frozen top could not be changed to fix it.
- The band is planned at about 40% density, which leaves room for the new
  cells beside the return select.
