Lane partition: column pins, clock tree and global route
=========================================================

These runs took the lane partition with the request copies by column (commit
de86e5f) from synthesis through the clock tree and a trial global route, at 4
threads. The strip is 210 x 35 um. The figures are at the slow corner for
setup and the fast corner for hold, with placement-estimated parasitics.

Placement
---------

The pin script placed 2,070 pins on the north edge and 2,080 on the south edge,
each within 1.0 um of the x of the bank-group pin or top port that it faces
(41% of the two-track slots on each edge). Synthesis gave 18,434 cells. The
placed strip is at 49.6% utilization by the project's script (3,485 um2 of
7,028 um2), against the 50% target. Before any repair and with ideal clocks
the worst slack is -141.3 ps, on the multi-pass flag.

Clock tree
----------

The first tree run stopped in hold repair with ``RSZ-0060 Max buffer count
reached`` after 4,965 hold buffers. A report of the tree showed why:

.. code-block:: text

   Clock clk
    275.98 source latency u_address.e1_bank[13]$_DFFE_PP_/CLK ^
    -57.39 target latency _18207_/CLK ^
   corner fast: 2801 hold-violating endpoints
     SI from reg: 1462    D from reg: 781    D from port: 534    SI from port: 24

The 245 ps "skew" is to a clock gate's own clock pin. The registers
themselves spread over 222 to 280 ps at the slow corner, because the tree
builder hangs each register-level gate on a tree of its own and balances the
free branch (898 registers) against the gated ones only roughly. Per branch the
mean latency ranged from 231.8 ps (free clock) to 268.7 ps. Half the hold
misses were scan hops, since chains were stitched by location and ran across
branches.

Three changes followed, each in the flow's scripts:

- After the tree, ``flow/common/clock_balance.tcl`` delays each early branch at
  its root until the branch means lie within 12 ps of the latest. On this run
  the means went from 231.8 to 268.7 ps before to 255.1 to 272.6 ps after.
- Scan chains take one clock gate's flops after another within their strip.
- Hold repair may use the kit's delay cells (``HB*xp67``).

The multi-pass flag flops also take their clock two buffers (about 45 ps)
later, which keeps them within the 50 ps of the mean arrival that a port
register may stand.

.. list-table::
   :header-rows: 1

   * - Tree run
     - Setup WNS after repair (ps)
     - Hold repair
     - Utilization after the tree
   * - Stock tree, chains by location
     - -77.5
     - stopped at 4,965 buffers (RSZ-0060)
     -
   * - Branches balanced, chains by location
     - -66.1
     - 793 cells, area +11.7%
     - 58.1%
   * - Balanced, chains by gate, flag skew
     - -29.5 (2 endpoints, TNS -47 ps)
     - 736 cells, area +7.8%
     - 56.1%

The remaining path is the flag, from ``req_addr`` through the pair compares
and the OR of the pair terms.

Global route
------------

A trial global route of the third tree run did not converge. After 30 extra
iterations with congestion allowed it ended with a total overflow of 11,613,
all on the horizontal layers:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              171592        132730           77.35%             9 /  1 / 5127
   M3              249150        152261           61.11%             1 /  5 / 188
   M4              194921        153101           78.55%             9 /  1 / 4684
   M5              183810         60500           32.91%             1 /  3 / 190
   M6              122247         85600           70.02%             6 /  1 / 1424
   Total           921720        584192           63.38%            26 / 11 / 11613

The wirelength was 407,864 um against 219,793 um for the 31 um strip with one
copy per side. The overflowing cells lie between x = 90 and 115 um, and the
nets in them are the column copies' data nets (``xbar_req_g02_data``,
``xbar_req_g13_data``) and the request unit's compare nets. Every request bit
runs from its lane's data register to both columns' pins, 110.88 um apart, so
all 704 bits of a copy cross the middle of the strip, and the address pins and
the multi-pass flag logic sat at the middle too.

A fourth run moved the address, mask, valid, op, tag, offset and scan pins to
the west end of the south edge, so that the flag logic left the middle of the
strip. Its tree repair met setup (+0.14 ps, after a second setup pass once the
hold cells had places) and left hold at -2.9 ps, at 56.0% utilization. Its
global route with three extra iterations overflowed by 4,703, against 11,613
for the centre pins after thirty:

.. code-block:: text

   M2              171534        139128           81.11%             6 /  1 / 1484
   M3              249150        145087           58.23%             2 /  5 / 693
   M4              194921        155309           79.68%             6 /  1 / 1512
   M5              183810         50066           27.24%             1 /  6 / 520
   M6              122247         95364           78.01%             3 /  1 / 494
   Total           921662        584954           63.47%            18 / 14 / 4703

The top did not place with the west-end pins (runs, Top with the request copies
by column), so the pins went back to the middle, and the figures above for the
third run are the ones that stand.

The cause is the amount of horizontal wire, not its place. Summed over the
placed nets, the horizontal half-perimeter of the column copies' nets is
78,055 um (60,907 um from the copies' registers to their pins and 17,148 um
into them), exactly the 704 bits of each copy times the 110.88 um between the
columns. The rest of the strip's logic has 119,421 um, as it had at 31 um.
With the column copies the three horizontal layers run at 78 to 81% of their
derated capacity, so neither the pin order nor more iterations route the strip
at 35 um with the platform's adjustment of 0.25 on every layer. The review
table lists it as open, with the ways out.

One more trial global route of the fourth run took the adjustment down to 0.10
on M2 to M6. With three extra iterations it ended at an overflow of 238
(M2 64.5%, M4 73.2%, M6 65.5% of the larger capacity, wirelength 380,187 um).
The same adjustment on the middle pins, on a fifth run (placement and tree
again with the pins of the runs that stand; after its tree -15.1 ps with a second
setup pass, hold met with 531 cells), did not converge in thirty extra
iterations and was stopped. No detailed route was run.

What was not run
----------------

No detailed route, fill or GDS of the strip was made in these runs, and no
sign-off run. The views written from the third tree run (``make abstract-lane
LANE_VIEW_SOURCE=4_1_cts``) served the top's trial below.
