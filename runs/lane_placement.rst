Lane partition through placement
================================

The lane partition was taken through synthesis, floorplan, power grid, scan
swap and stitch, placement and the flow's timing repair after placement
(``place_repair_timing``), at 4 threads, in two runs that differ only in the
request unit's RTL.

First run: the multi-pass flag misses by 154 ps
-----------------------------------------------

With the RTL of commit 51ec3d8 the placed partition missed setup by 154.5 ps
(TNS -289 ps), and by 49.7 ps after the timing repair. Every failing path runs
from a request port through the same-bank and same-dword compares and the
120-pair OR of the multi-pass flag into ``req_ready``:

.. code-block:: text

   550.00  553.12 ^ req_addr[73] (in)
    54.42  607.54 ^ input241/Y (BUFx2_ASAP7_75t_L)
    80.95  697.70 ^ place7129/Y (BUFx2_ASAP7_75t_L)
    56.00  755.91 ^ _24644_/Y (XNOR2x2_ASAP7_75t_R)
           ... OR4, AO33, OR3, AO22, OR5, OR4, AO21, AOI211 ...
         1092.53   data arrival time at u_request.req_ready D
         -154.48   slack (VIOLATED)

The address bits fan out to about 30 compare gates each, which costs 150 ps of
buffering, and the OR of the pair terms came out as a chain of wide OR gates.
ABC maps the whole partition at once and sees the request ports arriving at
time zero, so the flag looks short to it and is mapped for area. Writing the
tree out by hand in the RTL did not survive: with ``keep`` on its nodes ABC
built its own logic beside them (-43.5 ps on the synthesized netlist against
-37.4 ps before), and an explicit tree of 3-input gates gave -54.4 ps.

Fix
---

``lds_lane_request`` is kept as its own module in synthesis, so that the port
to flag to ready path is that module's longest and is mapped for delay. The
compares were rewritten from one XOR vector per pair and the operation folded
into per-lane enables, and ``req_ready``'s next state takes the flag in its last
gate. Both modules were proved equal to the previous RTL by a Yosys miter and
by ``equiv_induct`` (3,923 points), and the bench passes. Keeping only the
conflict unit apart was also tried and was worse (-172 ps placed).

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS / TNS (ps)
     - After timing repair WNS / TNS (ps)
   * - First RTL (commit 51ec3d8)
     - -154.5 / -289.4
     - -49.7 / -69.7
   * - Request unit kept apart (commit 3db426c)
     - -159.4 / -333.3
     - -3.2 / -5.2

The remaining path (``reports/lane_placed_worst_path.txt``) ends on the flag
register:

.. code-block:: text

   Startpoint: req_addr[26] (input port clocked by clk)
   Endpoint: u_request/e0_multi_pass$_SDFF_PN0_
     950.11   data arrival time
     946.95   data required time
      -3.16   slack (VIOLATED)

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 18,526 (2,711 um2)
   * - Flops
     - 5,070, in 32 chains (0 to 14 on ``clk``, 15 to 31 on ``clk_stage``)
   * - Placed instances after repair
     - 24,509 (3,537.5 um2)
   * - Utilization (floorplan check, on the repaired database)
     - 56.7%, target 50%
   * - SLVT share
     - 4.4% of 24,509 cells
   * - Pins
     - 2,068 on the north edge and 2,082 on the south edge, 40.5% and 40.8% of the M3 and M5 two-track slots
   * - Worst setup slack, slow corner
     - -3.2 ps after repair, TNS -5.2 ps
   * - Worst hold slack, fast corner
     - -0.3 ps, four endpoints

The picture is ``images/lane_placed.png``: the E2 broadcast registers sit along
both edges, next to their pins, and the pass logic in the middle.

What missed and what was not run
--------------------------------

Utilization is 6.7 points over the plan's 50%: the partition has 5,070 flops
against the plan's 4,500, and timing repair added about 1,000 cells. A strip of
34 um instead of 31 would meet it, and taking 1.5 um from each bank group's
band (which is 5.5 points under its own target) would keep the top at 273 um.
That change goes with the next floorplan of all three levels, and the miss
stands in ``signoff/pending`` until then. The flag path's last 3 ps were left to
the clock tree's repair.

The floorplan check on the repaired database finds six of the 32 chains broken
(chains 5 to 7 and 24 to 26 do not reach their ``scan_out`` bits, and 952 scan
flops are off a chain in its trace), where the database before repair was
clean. Whether the repair rewired the chains or inserted a cell that the
check's trace does not look through was not found; it is open. Clock tree, routing and gate-level simulation of this
netlist were not run.
