Bank group through placement
============================

The bank group was taken through synthesis, floorplan, power grid, scan swap and
stitch, and placement at 4 threads. The run recorded here is the one that CI
made in a clean clone of commit cb77c89 (``make place-bank-group``), which
repeated the figures of the working run exactly (worst slack 139.637 ps both
times).

Floorplan
---------

The outline is the plan's 99 x 104 um. Two rows of eight SRAMs fill the top
84 um of the core, each pair of macros facing across a pocket of 8.0 um with
the west macro of each pair mirrored, and the interface band below them is
19.4 um tall. The 1,311 signal pins are on the south edge, 752 on M3 and 559 on
M5, which is 55% and 54% of the two-track slots. The picture is
``images/bank_group_placed.png`` (flops red, other cells green, macros blue,
M6 straps white).

Placement steering that was tried and dropped
---------------------------------------------

Each bank's request select takes all 16 lanes' rows and data (656 nets), so it
cannot sit at the mouth of its pocket without crowding the band. Four trials
that held logic in place each made the trial global route worse than free
placement.

.. list-table::
   :header-rows: 1

   * - Trial
     - Global-route overflow
   * - Staging registers fixed at the pocket mouths
     - 6,632
   * - Staging registers and group registers fixed in the band
     - about 94,000
   * - Each bank's logic fenced into its pocket
     - about 21,700
   * - Only the SRAM clock gates fixed beside the clock pins
     - 1,099
   * - Free placement (kept)
     - 278, mostly on M6 over the SRAMs

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 15,282 and 16 SRAMs (1,890 um2)
   * - Flops
     - 1,635, all swapped to SDFH, in 8 chains of 204 to 205
   * - Clock gates
     - 16 in the SRAM wrappers, 1 inferred (E4 data registers)
   * - Placed cells
     - 18,783 instances, 2,763 of them taps and end caps
   * - Utilization (project's script)
     - 46.5% (2,146.8 um2 over 10,230.1 less 5,617.9 um2), target 52%
   * - Band and pocket density
     - 57.5% and 51.7%
   * - SLVT share
     - 0%
   * - Worst setup slack, slow corner
     - +139.6 ps, TNS 0
   * - Worst hold slack, fast corner
     - -9.5 ps (scan_in to first flop), left to hold repair after the clock tree

The worst register path runs from the E4 lane index through the request select
into an SRAM's write data (``reports/bank_group_placed_worst_path.txt``):

.. code-block:: text

   Startpoint: bank_lane_q[7]$_DFFE_PP_
   Endpoint: u_bank1.u_sram_hi.u_ram
     743.02   data arrival time
     915.00   data required time (55 ps setup of the SRAM, derated)
     171.98   slack (MET)

What missed and what was not run
--------------------------------

Utilization is 5.5 points under the plan's 52%, because synthesis gave 15,282
cells against the estimate of 19,000. The outline is held by the macros and by
the top's 1.3 : 1, so the miss stands in ``signoff/pending`` until the clock
tree and hold repair add their cells. The band is at 57.5% against the plan's
40%, so the room for revision b0's cells must be checked at the ECO. The
staging registers get no inferred clock gate, because their reset takes
priority over the write in ``lds_bank``, and they are clocked whenever the
group's root gate is open. The clock tree, routing and the fast-corner hold
repair were not run.
