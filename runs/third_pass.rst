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
