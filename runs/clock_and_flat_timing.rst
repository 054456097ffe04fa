Clock report and flat timing on the clock tree databases
========================================================

We ran the two checks of our own that look across the hierarchy, the clock
report (``checks/clock_report.py``) and flat timing (``checks/flat_timing.py``),
on the clock tree databases (``4_1_cts.odb``) of the bank group, the lane
partition and the top. No level is routed yet, so every figure here rests on
parasitics estimated from placement, with the clock wires on M5 as in the
flow, and not on extraction. Paths through the SRAMs rest on its typical-only
view and are estimates. The checks were run from the working tree of commit
57f6519, in which the flow scripts carried changes not yet committed. Every
database was copied before it was read, since the flow was writing the levels
again during the runs. Each tool ran at 4 threads.

Two top databases were read. The first was built against bank-group views
written from an earlier tree of the bank group. The second is the top's rerun
against the views of the current partitions. Both were read with the
partitions' views that their own runs used.

Clock report, each level
------------------------

Latency is the late arrival at the register clock pins, with the SDC's 5%
derate, in the functional mode. The partitions are timed from an undriven
clock pin. The offset is the distance of each branch's mean from the mean of
the level's registers, and the limit is 50 ps (5% of the 1 ns period).

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Registers
     - Min / mean / max (ps)
     - Skew (ps)
     - Branches
     - Branch offsets (ps)
   * - ``lds_bank_group``
     - slow
     - 1,635
     - 211.0 / 243.3 / 259.1
     - 48.1
     - 2, and 16 SRAM pins
     - -0.4 to +0.4, SRAM pins +15.5
   * - ``lds_bank_group``
     - fast
     - 1,635
     - 136.0 / 165.5 / 189.6
     - 53.6
     - 2, and 16 SRAM pins
     - -8.4 to +6.8, SRAM pins +5.1
   * - ``lds_lane``
     - slow
     - 5,070
     - 231.0 / 264.9 / 297.9
     - 66.9
     - 11
     - -9.9 to +8.0
   * - ``lds_lane``
     - fast
     - 5,070
     - 144.5 / 169.0 / 187.4
     - 42.9
     - 11
     - -13.0 to +6.1
   * - ``lds_top`` (rerun)
     - slow
     - 4,289
     - 637.5 / 661.1 / 711.0
     - 73.5
     - 6
     - -6.2 to +9.4
   * - ``lds_top`` (rerun)
     - fast
     - 4,289
     - 373.6 / 392.7 / 442.9
     - 69.4
     - 6
     - -6.5 to +6.9

The bank group has one register-level gate (736 registers of ``data_q``,
``row_q`` and ``ret_bank_q``) beside its free clock. In the lane partition every
register on ``clk_stage`` sits behind one of eight inferred gates, and the free
``clk`` carries 898 registers. ``ring_clk`` at the top reaches 119 registers at
232.3 to 259.7 ps (slow).

Clock report, across the levels
-------------------------------

Each register of a partition gets the top's arrival at its clock pin plus its
latency inside, from the partition's own database. With the first top, the
bank groups' registers came about 200 ps before the block's mean and the
lane's about 190 ps after it, because the top had balanced its own registers
against a view that gave the bank group 375 to 517 ps of insertion, where its
current tree gives 211 to 259 ps. The rerun brings every branch within 35 ps.

.. list-table::
   :header-rows: 1

   * - Top database
     - Corner
     - Registers of the block
     - Spread (ps)
     - Earliest branch (ps)
     - Latest branch (ps)
   * - first
     - slow
     - 15,899
     - 732.4 to 1,183.9
     - -204.1, bank group 3, gate ``_28014_``
     - +190.6, lane, gate ``u_request/_8456_``
   * - first
     - fast
     - 15,899
     - 409.6 to 721.0
     - -147.6, bank group 3, gate ``_28014_``
     - +125.6, lane, gate ``u_request/_8456_``
   * - rerun
     - slow
     - 15,899
     - 618.7 to 711.0
     - -26.1, lane, gate ``_18213_`` (permute beat 0)
     - +34.1, bank group 2, SRAM pins
   * - rerun
     - fast
     - 15,899
     - 362.8 to 442.9
     - -23.1, lane, gate ``_18213_``
     - +17.9, bank group 2, free ``clk``

The rerun passes (``CLOCK-REPORT PASS``). Its clock pins at the slow corner:

.. code-block:: text

   u_bank_group0/clk  gate u_gate_group0.u_icg (clk) pin 436.2, inside 211.0 / 243.3 / 259.1 ps (database), view 174.9 to 216.1 ps
   u_lane/clk         port clk                 pin 394.6, inside 248.0 / 266.4 / 297.9 ps (database), view 159.7 to 243.7 ps
   u_lane/clk_stage   gate u_gate_stage.u_icg (clk) pin 387.7, inside 231.0 / 263.6 / 288.7 ps (database), view 159.7 to 243.7 ps

The bank group's view that the rerun used gives 175 to 216 ps at the slow
corner, about 40 ps less than its clock tree database, which is in line with
the bank groups' branches landing 10 to 34 ps after the block's mean. That is
inside the limit, and it will move again once the routed views replace these.

Flat timing
-----------

The rerun top, the bank group and the lane partition were linked in OpenSTA
with each partition's netlist under its instances. The SPEF of each level was
written by ``estimate_parasitics -placement`` from its clock tree database and
read with ``-path`` for each of the five instances. All 51,418 endpoints were
annotated. 569 drivers without loads (the tree's dummy loads and unused
partition outputs) have no net. The run used ``--report-only``, since no level
has a sign-off figure to compare with. Each session took about two minutes.

.. list-table::
   :header-rows: 1

   * - Session
     - ``lds_top`` WNS (ps)
     - Bank groups WNS (ps)
     - ``lds_lane`` WNS (ps)
     - Violating endpoints
     - TNS (ps)
   * - func, setup, slow
     - -418.0
     - -63.8 to +20.4
     - -144.2
     - 336
     - -13,141
   * - func, hold, fast
     - +10.0
     - -48.1 to -33.8
     - -5.9
     - 2,105
     - -23,467
   * - shift, setup, slow
     - -3,894.4
     - +5,459.9 or more
     - +5,379.4
     - 4
     - -14,204
   * - shift, hold, fast
     - +10.0
     - -48.3 to -33.8
     - -5.9
     - 2,107
     - -23,632

Three causes account for the misses.

The top's E3 registers reach the bank groups' E4 registers too early at the
fast corner, on 2,058 endpoints in the four groups. In the worst path the
launching clock arrives at 336.5 ps (early) and the capturing one at 442.2 ps
(late). About 40 ps of that is the 5% derate on each side of some 400 ps of
tree that the two share only at the root, and the data path between them is an
inverter, an input buffer and a gate (71.4 ps). Each level's own flow report
after its tree shows hold met (+9.8 ps in the bank group, +9.0 ps at the top),
because the partition's inputs take a minimum delay of 0 ps from the mean
clock, which leaves out that divergence.

.. code-block:: text

   336.5  336.5   clock network delay (propagated)
          336.5 ^ u_request_pipe2.xbar_req_stage_we[4]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
   ...
          407.9 v u_bank_group2/stage_we_q[4]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
   442.2  442.2   clock network delay (propagated)
    8.0   450.2   clock uncertainty
    5.7   456.0   library hold time
          -48.1   slack (VIOLATED)

The lane's multi-pass flag path (``req_addr`` to ``e0_multi_pass``) is 144.2 ps
short flat, against 66.8 ps short in the lane's own flow report after its tree.
The scan pins of the top's two ``ring_clk`` chains (``scan_in[86:87]`` and
``scan_out[86:87]``) take their delays from ``clk``, so the 1 ns bound on crossings
between ``clk`` and ``ring_clk`` applies to them. That gives -418 ps in func and
-3,894 ps in shift, where the delay is 4 ns. It concerns the top alone and is
not a flat effect.

.. code-block:: text

   4000.0 4664.7 ^ input external delay
          4849.9 ^ u_ring_node.ring_out_hop[3]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)
   1000.0 1000.0   max_delay
                -3894.4   slack (VIOLATED)

Order of the SPEF files
-----------------------

The first flat runs read the top's SPEF again after the SDC, last of all. That
left 9,354 drivers partially annotated, those of the nets that cross a
partition's pins, because OpenSTA keeps one parasitic network for each such net and the top's
SPEF replaced the partition's part of it. With the top's SPEF read first and the
partitions' after it, no driver was partially annotated, and the wire
capacitance of a crossing net (``group_bank_en[10]``, 21.19 fF) was the sum of
the top's 0.73 fF and the bank group's 20.46 fF. The script now reads all the
files again in that order after the SDC.

Failing runs
------------

Both checks were run on bad input and failed as they should. The flat timing
one used the netlists and estimates of an earlier development run.

.. code-block:: text

   make clock-report-bad CLOCK_STAGE=4_1_cts CHECKS_OUT=build/clock/checks
   CLOCK-REPORT FAIL: missing database build/clock/checks/clock/bad/none.odb
   CLOCK-REPORT ERROR: lds_bank_group slow: 1651 clock pins reach no clock port (bank_en_q[0]$_SDFF_PN0_/CLK, ...)
   CLOCK-REPORT ERROR: lds_bank_group slow: clock clk from clk reaches no register

   make flat-timing-bad CHECKS_OUT=build/clock/checks flat_placed=build/clock/flat_mixed
   FLAT-TIMING FAIL: missing file build/clock/checks/flat_timing_bad/none.spef
   FLAT-TIMING ERROR: func slow (setup): 25674 driven nets not fully annotated, more than 10

The first top database also failed the clock report, with 58 errors for
branches outside the limit, which is the result above. A dump cut short and a line with an unreadable
arrival were each refused by the report's reader when tried by hand.

What was not run
----------------

Nothing was run on routed databases or on extracted SPEF, and no level has a
sign-off run with timing, so the comparison of each level's flat slack with its
own is empty. The lane figures in an earlier flat run of the first top came
from a placed lane without a clock tree, and are not reported. The shift mode
is not in the clock report, and the typical corner is in neither check.
