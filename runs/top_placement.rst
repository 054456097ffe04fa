Top through placement
=====================

The top was placed with the partitions as hardened blocks, each read through
the LEF and the per-corner Liberty views written from its placed database
(each corner in a session of its own). The lane partition's views came from
its first run (commit 51ec3d8), before the request unit was kept apart. The
run used 4 threads and ended with the flow's timing repair after placement. It
was made with the flow of commit 0978554, except that the power grid script
was edited after the run without changing the placement.

Floorplan
---------

The outline is 210 x 273 um, 1.300 : 1. South to north: a port band of
9.97 um, groups 2 and 3 mirrored north to south, a 12.0 um channel, the lane
strip, a 12.0 um channel, and groups 0 and 1. The two columns of bank groups
stand 11.88 um apart, so that the east column's pins stay on the M3 and M5
track grid. Request and return pins are on the south edge (794 on M5 and 559
on M7, 36% and 34% of the two-track slots), ring in on the west edge and ring
out on the east edge. The picture is ``images/top_placed.png``.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - The top's own cells at synthesis
     - 10,747
   * - Placed instances, partitions included
     - 17,051
   * - Worst setup slack after repair, slow corner
     - -71.2 ps, TNS -7,138 ps (first run)
   * - Worst hold slack
     - -0.2 ps
   * - Utilization of the rows outside the partitions
     - 26.6% (2,547.6 um2)

Every failing path ends at a request pin of the lane partition
(``reports/top_placed_worst_path.txt``):

.. code-block:: text

   450.00  450.00 ^ input external delay
    22.18  482.49 ^ input279/Y (BUFx12f_ASAP7_75t_SL)
    48.93  531.42 ^ u_lane/req_addr[83] (lds_lane)
          -165.92  804.08   macro clock tree delay
          -343.81  460.27   library setup time
           -71.15   slack (VIOLATED)

The top reaches the pin 81 ps after the outside's 450 ps, inside the 100 ps
that the lane's 550 ps budget leaves it. The miss is in the lane's view: its
setup time at the pin (344 ps) and its clock latency (166 ps) add up to 510 ps,
against the 420 ps that the budget gives the inside, because the view was
written before the flag path was fixed and before any clock tree. With ideal
clocks at the top, the lane's internal latency is charged in full and none of
the top's own insertion delay offsets it.

Second run and global route
---------------------------

A second run of the same floorplan (bank-group views written from a copy of
the bank group's placed database with a clock tree built on it, since views of
an ideal-clock database carried clock paths of 1 to 4.7 ns; the lane's views
still from its first run) ended at -82.1 ps, TNS -5,190 ps, after repair, on
200 endpoints, all at the lane's request pins. It had 16,775 instances, 1,743
of them hold buffers. The top's own paths were positive: top to top +54 ps,
top to partitions +361 ps, partitions to top +504 ps.

Its global route did not converge. A first pass without rip-up gave a total
overflow of 684,266 at 97% usage (M2 128%, M3 143%, M4 96%, M5 68%, M6 70%,
M7 27%), and the rip-up passes were stopped after about 15 minutes. Two causes
were found. The north channel is crossed at its midline by 703 nets, because
each side's one request copy and return bus must reach both groups of the
side, and their horizontal spans add up to about 103,000 um against about
117,000 um of M2, M4 and M6 track in a 12 um channel after the router's
adjustment. And the global router counts M7 over the partitions as blocked
while M7 is the top routing layer (capacity 156,709, against 527,511 with M8
above it at zero capacity). The first is architectural: one broadcast copy per
side leaves the channels short, and the choices are wider channels, two copies
per side, or the fan-out inside the lane partition. It goes to the design
review table as a finding against the plan's fix for pin density.

What was not run
----------------

The top was not placed again with the lane's fixed views. The top's own flow
check reports ``rst_n`` and ``ring_rst_n`` as inputs without an input delay,
since they carry only a ``set_max_delay``; the runs above skipped that check
after detailed placement. The sign-off modes accept that bound, and
``signoff --early`` passes at the top. No detailed route, IR or sign-off run was
made at the top.
