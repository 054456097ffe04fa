Top with the request copies by column: placement and clock tree
===============================================================

This trial placed the top on the column floorplan (commit de86e5f for the RTL,
the flow of commit 2cab81c less the west-end pin block), at 4 threads, and
built its clock tree. It read the lane partition's views written from its
third clock-tree run (runs, Lane partition: column pins, clock tree and global
route) and bank-group views written from the bank group's clock-tree database
at 99 x 102.5 um, each corner in a session of its own. Both are clock-tree
views, not routed ones, so the figures below are estimates of the same kind.
The picture is ``images/top_columns_placed.png``.

Floorplan and placement
-----------------------

.. code-block:: text

   [INFO FLW-0723] u_bank_group2 MX at 0.000 8.970 to 99.000 111.470
   [INFO FLW-0723] u_bank_group3 MX at 110.880 8.970 to 209.880 111.470
   [INFO FLW-0723] u_lane R0 at 0.000 123.470 to 209.952 158.470
   [INFO FLW-0723] u_bank_group0 R0 at 0.000 170.470 to 99.000 272.970
   [INFO FLW-0723] u_bank_group1 R0 at 110.880 170.470 to 209.880 272.970
   [INFO FLW-0745] 2714 cells fenced in north_channel.
   [INFO FLW-0745] 2770 cells fenced in south_channel.

The outline stays 210 x 273 um (1.300 : 1), the channels 12 um, the port band
8.7 um. Synthesis gave 10,747 cells of the top's own, and the database after
the tree held 17,403 instances with the five partitions, 2,388 of them hold
buffers.

Clock tree and timing
---------------------

The flow's tree put the partitions' clock pins early: their registers, counted
with the insertion delay of their views, came 30 to 80 ps before the top's own
(lane 589 to 596 ps, bank groups 632 to 640 ps, the top's registers 655 to
671 ps at the slow corner). The lane's request pins, which take the outside's
450 ps from the top's mean arrival, missed by 86.8 ps. The branch balance of
the lane's flow now also counts a partition's clock pin with its view's
insertion delay and balances each clock on its own. On this database it
brought every branch of ``clk`` within 12 ps of 670 ps.

.. list-table::
   :header-rows: 1

   * - Timing of the tree database, slow corner
     - Worst setup slack (ps)
     - TNS (ps)
   * - Flow's tree, ring scan pins still on ``clk``
     - -342.3 (``u_ring_node`` scan-in, under the 1 ns crossing bound)
     - -12,864
   * - Ring scan pins on ``ring_clk``
     - -86.8 (``u_lane/req_addr``)
     - -12,182
   * - Branches balanced with the partitions' views
     - -30.1 (``u_lane/req_addr``)
     - -394

Hold after the tree repair was met with 10 ps in hand on the unbalanced tree.
The balanced tree was timed, not repaired again: it reads -2.5 ps of hold.

Global route
------------

With M8 in the router's range at zero capacity, M7 over the partitions kept
525,508 of its 723,667 tracks (156,709 before). The first pass still needed
extra iterations, and the run was stopped after about 15 minutes without a
figure. The horizontal run between the columns now lies in the lane partition,
whose own global route overflows (runs, Lane partition: column pins, clock
tree and global route).

Placement with the pin block at the west end
--------------------------------------------

With the address pins moved to the west end of the south edge, global
placement diverged twice (``GPL-0305``), with and without routability-driven
inflation. In the failed database 6,709 cells outside the channel fences sat
against the north edge, above groups 0 and 1, where no row is free. The pin
block was put back at the middle.

What was not run
----------------

No detailed route, GDS or sign-off run of the top was made. The bank-group
views came from a clock-tree database, not the routed block.
