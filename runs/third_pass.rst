Third pass: timing ECO stage, release run, and the top on the second-pass views
================================================================================

This pass changed the flow and one RTL module, then started the release run
(``make -j3 signoff``) from a clean clone, and placed and routed the top again
in the working tree on the bank group's second-pass views. The release run
builds every level with the new flow; the top's own run in the working tree
gives the top's figures while the release run is still building the
partitions.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - E7 return registers without reset (``rtl/lds_return_pipe.sv``)
     - The top's first sign-off run missed setup by 124.6 ps from
       ``core_reset_q`` into the 1,024 E7 reset gates, through a chain of six
       buffers of up to 76 loads each (review table, Later architecture
       changes). E7 is on the ungated clock and loads the OR of two E6
       registers that reset to zero (Specification, Reset).
   * - Inferred register-level clock gates' test enable on ``scan_en``
       (``flow/common/scan_swap.tcl``)
     - The lane's ring case failed at gate level, because ``test_mode``
       opened those gates during traffic and their registers loaded every
       cycle (review table). The swap logs 1, 10 and 5 inferred gates in the
       bank group, lane partition and top.
   * - A buffer of its own on each ``scan_out`` (``flow/common/scan_stitch.tcl``)
     - Sign-off's ``port_buffers`` item found 8 bank-group and 9 top
       ``scan_out`` ports driven straight from logic, since the resizer's
       unbuffer move removed the buffers that ``buffer_ports`` gave them. The
       port's net is held. Holding the buffer too stopped ``repair_design``
       at placement (RSZ-3006), so only the net is held.
   * - Timing ECO stage after detailed routing (``flow/common/route_eco.tcl``,
       ``make eco-bank-group``, ``eco-lane``, ``eco-top``)
     - See below.
   * - The top's hold repair may use 30% of the instances as buffers
       (``HOLD_BUFFER_PERCENT``)
     - The repair after the tree stopped at the resizer's 20% (RSZ-0060):
       3,032 buffers for 2,285 endpoints.
   * - The top's detailed route runs to pass 4, not 2
     - More of the channels' markers cleared before sign-off.
   * - ``make -j3 signoff`` builds the two partitions side by side and runs
       each partition's sign-off beside the top's build
     - The serial target needed about 12 hours. The flow's own makefile runs
       with ``-j1``, since under ``make -j`` its side files
       (``2_1_floorplan.sdc``) have no rule of their own.

Timing ECO on the routed database
---------------------------------

The bank group's second-pass sign-off failed setup by 44.1 ps on SRAM
write-data paths that carry ``HB4xp67`` delay cells. Read again on the
routed wires at the fast corner, those inputs have 20 to 60 ps of hold slack
left, most of them, because the hold repair ran on estimated wires that are
shorter than the routed ones. Most of the cells on the failing paths are LVT
or RVT, and the bank group has almost no SLVT.

``route_eco.tcl`` reads the routed database, extracts it with the flow's
OpenRCX rules, and walks the setup paths under +10 ps at the slow corner.
Each cell on them moves one step to a faster threshold voltage (RVT to LVT,
LVT to SLVT). The flavours share one footprint and pin layout, so no cell
moves and no wire changes, and the GDS is written again by the finish stage.
A swap is kept only if the cell's setup slack improves and its hold slack
stays above the flow's 10 ps hold margin. A first version that removed delay
cells had to reroute their nets, and detailed routing on the routed bank
group then started again from the guides (504,460 violations 30% into its
first pass), so it was stopped and the swap was used instead.

The flow's extraction read the same worst setup as sign-off on both
partitions, so its figures are a fair guide. Trial runs of the stage on
copies of the routed databases:

.. list-table::
   :header-rows: 1

   * - Database
     - Swaps
     - Setup WNS before, after (ps)
     - TNS before, after (ps)
     - Hold WNS before, after (ps)
     - SLVT cells after
   * - Bank group, second pass (sign-off -44.1)
     - 47
     - -44.06, +10.88
     - -447.0, 0
     - +1.93, +1.93
     - 89
   * - Lane partition, first pass (sign-off -59.6)
     - 67
     - -59.56, +6.96
     - -680.1, 0
     - -1.21, -1.21
     - 1,950
   * - Top, first pass
     - 23
     - -124.56, -38.21
     - -4,883.0, -146.2
     - -35.42, -35.42
     - 763

The SRAM paths' figures rest on the SRAM's typical-only Liberty and are
estimates. The top's worst path after the stage is still the reset fan-out,
which the E7 change removes. The stage writes the database only when a cell
changed, so a second run leaves the finish stage as it is.

The top's lvs, tried again
--------------------------

``signoff run signoff/lds_top.toml --only lvs -j 2`` on the first pass's GDS,
with nothing else of sign-off running, was killed by the kernel's
out-of-memory killer at 45.3 GB resident, about 40 minutes in:

.. code-block:: text

   Out of memory: Killed process 26909 (python3) total-vm:46311292kB, anon-rss:45298012kB

The machine has 47 GB, and the whole first-pass run had been killed the same
way at 49 GB. The lvs row of ``signoff/pending`` stays a fault of the command
on this machine.

The top's static drop
---------------------

The top's ``ir`` figure (4.56% on VDD, first pass, ``--only ir`` with the bump
array) is the drop at one node, ``u_lane`` at the lane's centre, where the
command puts the lane partition's whole current into its pin strap. The top's
own cells read 1.66% on VDD and 1.25% on VSS (``checks/top_ir.py``, Project
checks, Top IR drop). The row is a fault of the command, and the own check
stands in.

Release run from a clean clone
------------------------------

``make -j3 signoff`` started from an empty ``build/`` in a clean clone of
57b7362. It built the bank group and the lane partition side by side (8 and
6 threads at their detailed routes, the rest at 4) and then started the top,
which did not end in this session. Its first timing ECO wrote the database
back from the session that had extracted it, which drops the router's patches:
the bank group's sign-off then read 2,703 corner-spacing markers on M3 alone
and 76 database wires missing from the GDS. The ECO was split into two
sessions (22bb7b6), each partition's ``5_route.odb`` was put back from
``5_3_fillcell.odb``, and the ECO, finish, views and sign-off stages were run
again in that clone. The figures below are from that second ECO. Both
partitions made the same swaps both times.

.. list-table::
   :header-rows: 1

   * - Stage
     - Bank group, second pass
     - Bank group, third pass
     - Lane, first pass
     - Lane, second pass
   * - After the tree: setup, hold (ps)
     - +3.1, -7.3
     - +0.6, -13.7
     - see the first pass's record
     - -1.5, -20.2
   * - Global-route overflow
     - 2
     - 0
     - 0
     - 0
   * - After global-route repair: setup, hold (ps)
     - -58.9, +6.2
     - -25.9, -1.4
     - see the first pass's record
     - -9.5, +7.2
   * - Detailed route
     - 434 after pass 10 (2 h 49 min)
     - 85 after pass 10 (2 h 10 min)
     - 7,860 after pass 4
     - 2,783 after pass 4 (2 h 19 min)
   * - ECO swaps, flow setup before and after (ps)
     - none
     - 51, -49.15 to +10.68
     - none
     - 86, -41.97 to -21.66
   * - Sign-off setup, hold (ps)
     - -44.1, +2.9
     - +3.1 (SS), +0.1 (FF)
     - -59.6, +3.5
     - -19.9, +6.2

Detailed routing of both partitions fell faster than before:

.. code-block:: text

   lds_bank_group  19426 8548 8389 2202 1203 675 520 359 290 154 85
   lds_lane        20512 7823 7825 3660 2783

The bank group now passes ``slack`` in both modes at every corner, and its
``port_buffers`` item passes with the new ``scan_out`` buffers. It still fails
``routing`` (85 markers, 11 shorts in the trace), ``drc`` (5 markers),
``lvs`` (8 shorts), ``electrical`` (69 pins over the slew limit at SS),
``clocks`` (port skew 81.0 ps on 3 of 1,291 port registers, and one clock pin
at 105 ps of slew at TT) and ``ir`` (0.845% on VSS against 0.8%). Its static
power is 12.14 mW and its cell area 2,342.9 um2.

The lane partition's sign-off stopped at the netlist: the clock balance had
named a net and a buffer ``clock_balance_08000``, which Verilog refuses, so
``gatesim``, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``power`` and
``ir`` could not build it, and the ring case was not run on the new netlist.
``insert_buffer`` appends one counter to the buffer's and the net's names,
and the balance gave both the same stem. The flow now gives them distinct
stems (c79fdd0). The lane's setup misses by 19.9 ps on 2 endpoints, its route
leaves 2,783 markers, 228 deck markers and 159 shorts, and 19 pins miss the
slew limit.

The top on the second-pass views
--------------------------------

The top was placed and routed again in the working tree on the bank group's
second-pass views and the lane's first-pass views, with the E7 change, the
new scan swap and stitch, and 4 detailed passes. Detailed routing ran at
4 threads, since this run was started through the finish stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - First pass
     - Second pass
   * - After the tree: setup, hold (ps), hold buffers
     - -81.0, +9.5, 2,519
     - -57.2, +4.9, 3,194
   * - Global-route overflow
     - 817
     - 777
   * - After global-route repair: setup, hold (ps)
     - -85.4, -5.4
     - -51.4, -7.7
   * - Detailed route
     - 3,744 after pass 2
     - 1,213 after pass 4
   * - Sign-off setup (ps)
     - -124.6 (reset to E7)
     - -55.4 (scan ports into the lane's scan_in pins, func mode)
   * - Sign-off output setup, hold (ps)
     - -19.9; -38.9 (SS), -14.0 (FF)
     - -11.0; -5.1 (SS), FF met
   * - Cell area (um2)
     - 2,821.4
     - 2,771.1

.. code-block:: text

   lds_top  20120 5505 4293 1689 1213

The reset fan-out is gone from the worst paths. Every path that still misses
setup starts at a scan port and ends at the lane's ``scan_in`` pins in mode
``func``: the lane's view times its scan inputs against its clock whatever
the mode. The hold repair after the tree needed 3,194 buffers, mostly for
the partitions' outputs into E3 and E7. With placement parasitics at the
fast corner, an E7 register from group 1 is clocked at 562 ps, while the
group's output arrives at 588 ps, 257 ps of it the view's clock to output, so
small changes in the top's tree move hundreds of such endpoints across zero.

Sign-off of the top (all checks but ``drc`` and ``lvs``) passes ``macros``
now, since the top was placed on the views that it is signed with. It also
stopped at the netlist, on ``clock_balance_01933``, so ``gatesim``,
``equiv``, ``rtl``, ``structure``, ``crossings``, ``power`` and ``ir`` did
not run, and 49 balance nets have no parasitics, which also spoils the ring
clock's slew figures. Routing leaves 1,240 markers and 341 shorts in the
trace, 54 pins miss the slew limit at SS, and one E7 port register misses the
port skew by 6.1 ps. Mutants: 90% and 85% in control.

Clock report and flat timing
----------------------------

Both ran on the working tree's databases and sign-off outputs: the top's
second pass with the bank group's second pass and the lane's first pass, the
views that the top was built on. Both fail.

The clock report (``make clock-report``) puts the bank groups' SRAM clock pins
54.7 to 103.8 ps after the mean of all 15,899 registers at SS (943.7 ps), and
group 2's free branch 61.9 ps after it, against 50 ps. Each SRAM gate takes
its clock from the leaf net nearest to it, so the macros' clock pins are one
gate later than the registers around them.

Flat timing (``make flat-timing``, 22 minutes) read the top's netlist, in
which OpenSTA accepts the shared name, but 49 balance nets have no
parasitics:

.. code-block:: text

   func slow (setup): worst slack -177.9 ps, TNS -12095.7 ps on 382 endpoints
     -177.9  scan_in[13]  ->  u_bank_group1/data_q[391]$_DFFE_PP_/SI
   func fast (hold): worst slack -39.5 ps, TNS -1835.8 ps on 365 endpoints
     u_lane: 40 violating, -39.5 ps flat against +3.5 ps alone
     -14.6  u_lane/u_broadcast_g02.xbar_req_row[2]$_DFFE_PP_/QN  ->  u_request_pipe2.xbar_req_row[2]$_DFFE_PP_/D

The worst setup paths, flat and in the top's own sign-off, run from scan
ports to scan inputs in mode ``func``. ``scan_en`` is held low there, but the
reports show the scan flops' ``SI`` checks still timed, so these ports are
timed at 1 GHz against the request budget. A false path from the scan ports
in ``func`` needs its written reason and proof, and has not been added.

What was not run
----------------

The top's ``drc`` was left out of its sign-off run, and its
``lvs`` cannot run on this machine. The release run's top was still in its
clock tree when the session's runs were stopped, so ``make signoff`` has not
yet finished from a clean checkout. No slew repair was made after routing at
any level. The lane partition's strip is still short of horizontal track.
