Second pass: bank group with balanced branches, and the top to GDS
===================================================================

These runs took the bank group again from its clock tree, with the gated and
free branches balanced, and took the top for the first time through detailed
routing to GDS, on the routed partitions' views and with 15 um channels beside
the lane strip. Both ran at the same time, the bank group's detailed route at
8 threads and the top's at 6. The lane partition was not run again.

Bank group from the clock tree
------------------------------

In the first pass the gated branch of the E4 registers (one inferred clock
gate, 736 registers) came 40 to 50 ps after the free branch of the band. The
request inputs of those registers count their delay from the mean arrival, so
the hold repair after global routing put up to three ``HB4xp67`` delay cells on
each, and sign-off then read setup -186.6 ps on them. The post-tree hook now
runs the same clock balance as the lane partition
(``flow/lds_bank_group/sram_clock_taps.tcl``):

.. code-block:: text

   [INFO FLW-0760] Clock branch port clk: 899 registers, mean latency 335.8 ps before balance
   [INFO FLW-0760] Clock branch gate _28014_: 736 registers, mean latency 356.6 ps before balance
   [INFO FLW-0762] Clock branch port clk: 899 registers, mean latency 349.9 ps
   [INFO FLW-0762] Clock branch gate _28014_: 736 registers, mean latency 348.4 ps

.. list-table::
   :header-rows: 1

   * - Stage
     - First pass
     - Second pass
   * - After the tree: setup, hold (ps)
     - +1.1, +6.4
     - +3.1, -7.3 (SRAM address inputs)
   * - After global-route repair: setup, hold (ps)
     - -143.8, +10.0
     - -58.9, +6.2
   * - Global-route overflow
     - 8
     - 2
   * - Markers after detailed pass 4, pass 10
     - 2,618, 935
     - 1,659, 434

Detailed routing at 8 threads took 2 h 49 min for passes 0 to 10, about as
long as in the first pass, and fell faster:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - Violations
     - 22,574
     - 10,350
     - 9,259
     - 2,995
     - 1,659
     - 1,170
     - 910
     - 744
     - 679
     - 599
     - 434

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 434.
   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0     21      0     12      0      1      0
   EOL                 21      0     14      0     10      0      1      0      1
   Metal Spacing       11      0     34      0     17      0      1      0      1
   Short               65      2     22      0     14      0      3      0      0
   eolKeepOut          90      0     42      0     42      0      6      0      3

The final report, fill, GDS and the three timing views (one corner a session)
followed in 6 minutes, and ``signoff run --record`` took 11 minutes at 8
threads. Its verdict is FAIL:

.. list-table:: Sign-off of the bank group, second pass
   :header-rows: 1

   * - Check
     - First pass
     - Second pass
   * - routing
     - 929 markers
     - 434 markers, 426 of them in the band (y below 20 um)
   * - drc
     - 26 in the sampled windows
     - 23 in the sampled windows
   * - lvs
     - 36 shorts
     - 51 shorts
   * - slack
     - setup -186.6 ps on 57 endpoints; hold +4.0 ps
     - setup -44.1 ps on 27 endpoints (479.5 ps in all); hold +2.9 ps at FF
   * - clocks
     - port skew 53.3 ps at SS against 50
     - passes: port skew 48.0 ps, clock skew 85 ps, latency 325 ps at SS
   * - electrical
     - 83 pins over the slew limit at SS
     - 60 pins over at SS (worst 0.376 ns), 2 at FF, and 8 ``scan_out`` ports with no buffer
   * - ir
     - 0.70% (4.93 mV)
     - 0.72% (5.06 mV), at 12.24 mW
   * - gatesim, bench, equiv, power, mutants
     - pass
     - pass

The worst setup paths now run from the E4 lane registers (``bank_lane_q``)
to an SRAM's write data. The data select before the SRAM takes about 880 ps
at SS from the clock, and the hold repair put one or two ``HB4xp67`` cells on
the SRAM input (130 to 150 ps each at SS), since the SRAM's pins want about
50 ps of hold. One request input (``xbar_req_data[287]``) still carries two
delay cells. The ``scan_out`` ports lost their port buffers to the repair's
unbuffer move, which the electrical check now reports. The clock row of
``signoff/pending`` was removed, since the check passes.

Top: channels and global route
------------------------------

The top was placed on the partitions' routed views (each corner written in a
session of its own), with the bank group's views from its first pass. Its
channels beside the strip are 15 um instead of 12, taken from the port band
(review table, Later architecture changes). Placement and the tree gave setup
-81.0 ps and hold +9.5 ps, with 2,519 hold buffers. The setup misses are the
scan paths into the partitions' ``scan_in`` pins, which the flow times at
1 GHz since it leaves ``scan_en`` free, and which run from the top's chain
ends in the channels to pins on the far side of a group's band
(``u_bank_group3/scan_in[6]`` at -70.3 ps in the functional mode at global
route, read with the SDC of mode ``func``).

The global route first ran with the tree's double-spacing rule on the clock
nets. After 15 extra iterations the router dropped the rule from one clock net
and started its 15 iterations again, and it did so five times in 40 minutes
with the overflow flat between 750 and 1,350 (``GRT-0273``). That run was
stopped. The top's clock nets now take the default rule before the route
(``flow/lds_top/route_layers.tcl``):

.. list-table::
   :header-rows: 1

   * - Run
     - Channels
     - Overflow after 5 extra iterations
     - After 10
     - Final
   * - top-m7 (earlier record)
     - 12 um
     - 27,598
     - about 24,000
     - stopped
   * - top-first-pass, clock rule kept
     - 15 um
     - 1,075
     - 1,068
     - stopped in the fifth round
   * - top-first-pass
     - 15 um
     - 1,065
     - 859
     - 817

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              245517         99628           40.58%             2 /  0 / 159
   M4              278347        127966           45.97%             3 /  0 / 163
   M6              198757         77354           38.92%             2 /  0 / 486
   M7             1218958        374773           30.75%             1 /  2 /  3
   Total          2547738        887461           34.83%             8 /  5 / 817

Of the overflow after 10 iterations, 337 lay in the south channel and 423 over
the south groups next to it, where the top has no horizontal layer (nets
pushed out of the channel), against 34 in the north channel. The south channel
also holds the five root gates at its middle, where the returns cross.

The repair on global-route parasitics (``flow/common/grt_repair.tcl``) found
259 setup and 1,713 hold misses, the worst of them at the E3 registers
(``u_request_pipe1.xbar_req_data[127]`` at -16.3 ps). Why the E3 registers'
hold got worse from the tree to global routing was not looked into. It left
setup at -85.4 ps (the scan paths above) and hold at -5.4 ps, and took 50
minutes.

Top: detailed route, GDS and sign-off
-------------------------------------

The router refused the first start (``DRT-0509``), since the top's layers were
still given in ``DETAILED_ROUTE_ARGS``. The hook before detailed routing now
sets M2 to M7 (``flow/lds_top/detail_route.tcl``). The second start stopped
on a one-gcell guide on M8 above 116 port pins (``DRT-0155``), which the same
hook now removes, leaving the M7 guide below each.

Detailed routing at 6 threads then ran passes 0 to 2 in 1 h 24 min, and the
final report, fill and GDS (with the partitions' GDS merged) followed in 4
minutes:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
   * - Violations
     - 20,128
     - 4,590
     - 3,958

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      0      0      0      1      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    111      0     84      0     10      0     47      0
   EOL                  0     92      0     68      0    121      0     15      0      9      0      2
   Metal Spacing        3     95      0    338      0    185      0     23      0     21      0      8
   Recheck              8    124      0    110      0     26      0      2      0      0      0      0
   Short                0    254     20     99      4    305      3     23      0    256      3     36

Of the 3,744 markers that sign-off's routing check counts, 1,989 lie in the
south channel, 1,272 in the north one and 408 over the south groups and the gap
between them, so the channels are still the top's hardest routing. The picture
(``images/top_routed.png``) draws the top's own wires of M2 to M6, with the
partitions as grey blocks. M6 fills both channels from end to end.

The bank group's second pass ended before the top's route. Its views and GDS
were copied into the top's block folder before the top's final report and GDS,
so the top's GDS holds the second-pass bank group, while its database was
routed against the first pass's abstract. The two abstracts differ only in
their obstructions (for example an edge at 0.017 um instead of 0.025 um, and
the threshold-voltage layers).

``signoff run --record`` at 12 threads ran every check up to drc in 40
minutes, and was then killed by the kernel's out-of-memory killer at 49 GB of
the machine's 47 GB, while lvs (which traces the GDS's metal to the cells'
pins) had not ended. The run therefore wrote no ``report.json``
and no figures to ``runs/signoff.csv``, and lvs, levels and the record were not
judged. What it had printed:

.. list-table:: Sign-off of the top, first pass (killed after drc)
   :header-rows: 1

   * - Check
     - Result
   * - macros
     - fails: the bank group's abstract differs from the one the top was routed against (above)
   * - routing
     - 3,744 router markers, 1,989 in the south channel and 1,272 in the north one
   * - drc
     - 18 rules fail in 118 of the die's 588 sampled windows, among them 272 M4 horizontal spacing, 228 M4 vertical spacing and 220 M4 bends, nearly all in the channels
   * - slack
     - setup -124.6 ps at SS on 80 of 13,801 endpoints (4.765 ns in all), worst from ``core_reset_q`` to the E7 registers; output setup -19.9 ps on 8 ``ret_data`` ports; hold -38.9 ps at SS on ``scan_in[16]`` to ``u_bank_group2/scan_in[0]``, and -14.0 ps at FF from E3 into group 2 (18 endpoints)
   * - electrical
     - 54 pins over the slew limit at SS (worst 0.444 ns), and the last 9 ``scan_out`` ports driven straight from their flops
   * - ir
     - 13.1% on VDD, fed from the grid's M8 pin shapes at the west edge; with the bump array as sources (``--only ir``, 2 threads, 9 minutes) 4.56% on VDD and 4.29% on VSS, worst in the middle of the lane strip, against the top's 2.2%
   * - passing
     - lock, placement, grid, size, structure, design, coverage, crossings, bench, equiv, parasitics, corners, gatesim (all 16 runs, the ring test too, with the partitions simulated as RTL), rtl, power, mutants, exceptions, clocks (the top's own registers), constrained, sdc

The worst setup path is the core reset register, which fans out through a
buffer tree to the synchronous resets of the E7 registers in both channels.
The hold misses at FF are E3 outputs into group 2, whose registers now take
their clock later inside the group than the first-pass view, to which the top
was balanced, said. The hold misses at SS run from a top scan port straight to
a partition's ``scan_in`` pin, in both modes' hold checks.

Clock report and flat timing
----------------------------

Both of the project's own scripts ran for the first time on routed databases
and sign-off netlists, and both fail. The clock report (``make
clock-report``) finds the bank groups' SRAM clock pins 56 to 92 ps after the
mean of all 15,899 registers at SS, and group 2's free branch 50.2 ps after
it, against 50 ps. Inside the bank group the SRAM pins are 48.9 ps after its
own mean, and the second pass's view puts the group's insertion delay 17 ps
above the first pass's, to which the top was balanced.

Flat timing (``make flat-timing``, 17 minutes) first stopped on the SPEF
names, since sign-off writes ``SS.spef`` and ``FF.spef``. With that fixed it
read every level's sign-off netlist and SPEF:

.. code-block:: text

   Session func slow (setup)
     Level or instance  Endpoints  Untimed Violating      WNS        TNS    Alone Flat-alone
     lds_top                13900     4410        79   -124.5    -4760.7     none
     u_bank_group0           5577     1635        18   -138.3     -434.7    -44.1      -94.3
     u_bank_group1           5577     1635        24   -137.8     -726.2    -44.1      -93.8
     u_lane                 15210     5070       306   -124.2    -9068.7    -59.6      -64.7
   FLAT-TIMING ERROR: func fast (hold): worst slack -26.9 ps, TNS -2490.6 ps on 329 endpoints

The worst flat paths run from the core reset register into group 0's reset
register, from a top scan port to a group's scan flop, and from the request
ports into the lane's E0 registers. The script also failed because the top's
own figures were missing, since its sign-off run had not finished.

What was not run
----------------

The lane partition was not run again, so its figures are those of the first
pass. The top was not placed again on the bank group's second-pass views, and
no level had antenna repair after detailed routing. The top's hold misses
and its static drop were not analysed further. The release run from a clean
checkout (``make signoff``) was not started, since the two routes took the
machine's cores.
