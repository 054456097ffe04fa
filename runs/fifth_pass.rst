Fifth pass: a slew limit at the partitions' pins, and the top rebuilt on the final views
========================================================================================

This pass rewrote both partitions' timing views with a slew limit on their
data inputs and rebuilt the top from synthesis on them (its fourth pass), with
the ring node, the event counters and both reset synchronizers fenced together.
The partitions themselves are those of the fourth pass: the bank group's third
pass after its second ECO, and the lane's third pass. Their LEFs and the
timing values of their views are unchanged; only the limits were added.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - Each data input of a partition's Liberty view carries a
       ``max_transition`` of 100 ps (``flow/common/write_views.tcl``;
       Specification, Partition ports)
     - ``write_timing_model`` gives each input's setup and hold as one value,
       taken with the sharp edge of the partition's own ``BUFx2`` driving
       cell. On the top's third pass, partition input pins read up to 677 ps
       of slew (the bank groups' ``scan_in`` pins) and the lane's request pins
       up to 400 ps, and flat timing read 110 ps more delay there than the top
       had seen through the views. The limit makes the top's repair and the
       top's sign-off hold these nets.
   * - The top's ring node, event counters and reset synchronizers are fenced
       in the northern 70 um of the gap between groups 2 and 3
       (``flow/lds_top/placement.tcl``)
     - On the third pass the ring synchronizer's two flops sat at the die's
       corner by their reset pin and the ring node in the gap 100 um away. The
       tree builder laid ring_clk's H-tree over group 2, the legalizer moved
       its buffers to the gap's edge up to 100 um from their sinks, and 47
       clock pins read up to 187 ps of clock slew at TT. The core
       synchronizer's flops, at their reset pin, hung on a leaf 72 ps later
       than the top's other two port registers. A first trial fenced only the
       ring node and the synchronizers; the placer then pushed the event
       counters, which feed the ring node's shadows, to the far ends of the
       gaps, so they joined the fence.
   * - ``make signoff-top`` follows the partitions' sign-off runs
       (``Makefile``)
     - The top's run reads the partitions' reports. In the fourth pass the
       top's run went beside the lane's, which empties its folder first, and
       counted the lane with no current.
   * - ``make -f flow/flow.mk image-routed-top``
     - The routed top's picture, as for the lane.

A first trial held every net of the top to 150 ps in the flow's constraints.
Its placement repair inserted 4,224 buffers on 2,427 nets, against 287 on the
third pass, most of them on nets between the top's own cells. It was stopped at
the clock tree, and the limit went into the partitions' views instead, where
it binds only the nets into partition pins: 2,104 buffers on 1,539 nets, and at
placement every partition input pin read 100 ps or less at SS (estimate).

Top, fourth pass
----------------

``make -f flow/flow.mk final-top`` rebuilt the top from synthesis on both
partitions' rewritten views (e10a0ef), at 4 threads and 6 at detailed
routing, in 3 h 51 min.

.. list-table::
   :header-rows: 1

   * - Stage
     - Third pass
     - Fourth pass
   * - Placement repair (slew)
     - 287 buffers on 102 nets
     - 2,104 buffers on 1,539 nets
   * - Hold buffers after the tree
     - 4,204
     - 3,963
   * - Global route, overflow
     - 747
     - 1,594 (1,024 on M6)
   * - After the global-route repair, setup / hold (flow's estimate)
     - -49.0 / +5.9 ps (2,492 hold buffers)
     - -21.6 / -12.2 ps (2,011 hold buffers; RSZ-0064, hold not met on the
       lane's request pins)
   * - Detailed route, markers after passes 0 to 4
     - 20,924, 5,953, 4,910, 2,058, 1,569 (1 h 58 min)
     - 26,819, 9,087, 7,649, 4,217, 3,395 (1 h 56 min)
   * - Timing ECO (flow's extraction), setup before, after
     - -3.99, -3.25 ps
     - -41.6, -30.2 ps (88 swaps for setup, 17 for slew)

The global route's overflow lies at x = 80 to 120 um and y = 75 to 120 um:
the northern part of the gap between groups 2 and 3, which the fence now fills
with the ring node and the event counters (847 cells), and its mouth into the
channel south of the lane strip. Nets that enter the gap sideways cross the
groups' edges, where the partitions' obstructions leave no track below M7.

Sign-off (``signoff run signoff/lds_top.toml --only`` every check but bench,
coverage, mutants, drc and lvs, whose inputs did not change or which do not
run here, ``--record``, 6 threads, 14 minutes):

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Third pass
     - Fourth pass
   * - Setup, SS, func
     - -9.7 ps on 20 endpoints
     - -10.8 ps on 38 endpoints, all request ports into the lane's pins
   * - Output setup, SS
     - -10.7 ps
     - -2.9 ps (``ret_data[417]``)
   * - Hold, SS / TT / FF
     - -6.5 / met / -2.4 ps
     - -32.5 ps on 56 / -4.8 ps on 7 / -6.4 ps on 6
   * - Pins over their slew limit, SS
     - 15 (library, 320 ps)
     - 211: 201 lane request pins over the views' 100 ps (worst 343 ps), 10
       of the top's own over 320 ps
   * - Port skew; clock slew at TT
     - 72.6 ps; 187.2 ps on 47 pins
     - 34.4 ps; 34.8 ps: ``clocks`` passes
   * - ``macros``
     - fails (LEF of the lane's second pass)
     - passes
   * - Router markers; shorts in the trace
     - 1,569; 439
     - 3,441; 940
   * - Power (workload, TT)
     - 72.3 mW
     - 72.6 mW
   * - Standard-cell area
     - 2,863.6 um2
     - 3,081.5 um2

``gatesim``, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``power``,
``parasitics``, ``clocks`` and ``macros`` pass; the pending rows of ``clocks``
and ``macros`` were removed. ``goals`` erred because the run left the bench
out, which measures its figures; the bench's RTL and cases did not change.

The fence did what it was for: ring_clk's 119 sinks and its 16 leaf buffers
now lie within the gap, the tree's worst clock slew on them is 14 ps at SS on
the clock-tree database (estimate), and the core synchronizer arrives 34.4 ps
from the mean of the three port registers. The view limit held at placement (every partition input at 100 ps or less,
estimate), but on the routed database 201 of the lane's request pins read more,
up to 343 ps from drivers as strong as ``BUFx16f``; those nets were not
examined one by one in this pass. Both hold and setup now miss on those pins.
The top's three port registers, which set the port budgets' reference
(891.8 ps at SS), arrive about 60 ps before the lane's registers on its free
clock (953.3 ps, clock report), so every request input also carries that much
hold to the lane's pins.

The clock report (``make clock-report``) shows the groups' clock pins 118 ps
apart on the routed clock nets: groups 2 and 3 at 777 and 769 ps, groups 0 and
1 at 652 and 659 ps at SS, where the flow's estimate after the tree had put all
four within 8 ps of each other (915 to 923 ps with their views' insertion). So groups 2 and 3's SRAM clock pins read +128.2 and
+120.1 ps from the block's mean, and the E3 registers into them miss hold at
FF.

.. figure:: images/top_routed_fourth.png
   :width: 60%

   The routed top, fourth pass: the lane strip between the rows of bank groups
   (grey), the top's channels beside it and the column channels between the
   groups, with the ring node and the event counters in the southern one.

The worst paths are in ``reports/top_fourth_pass_worst_path.txt``.

Tool rows, tried again
----------------------

- ``lds_top:ir``: the whole run on the fourth pass read 4.55% on VDD and
  4.27% on VSS at ``u_lane``'s single node, as before. ``make top-ir`` reads
  1.75% on VDD (at a clock delay buffer at the gap's mouth) and 1.36% on VSS
  over the top's 60,681 own cell nodes, against 2.2%.
- ``lds_top:lvs``: ``signoff run signoff/lds_top.toml --only lvs -j 1`` on the
  third pass's GDS, beside the fourth pass's placement and clock tree and the
  drc run, grew to about 37 GB in 42 minutes, about 0.9 GB a minute against
  1.3 at ``-j 2``. It was stopped by a guard when the machine's free memory
  fell under 4 GB, to keep the top's global route alive; it had grown by 9 GB
  in its last minute. The row stands.

Own checks on the fifth pass
----------------------------

``make scan-shift-final`` passed at every level on the final netlists: 88
chains at the top (16,008 flops), with no isolation problem at any level.

``make clock-report`` fails (``clock_report`` row): the bank groups' clock
pins are 118 ps apart on the routed nets, as above, and inside the bank group
its SRAM clock pins arrive 58.7 ps after its registers' mean at SS, as before.

``make flat-timing`` fails:

.. list-table::
   :header-rows: 1

   * - Session
     - Worst
     - Where
   * - func, SS, setup
     - -145.0 ps, TNS -4,923.8 ps on 180 endpoints
     - 178 inside the lane: request inputs into its E0 registers, worst
       ``req_data[88]`` to ``req_data[94]``, whose nets reach the lane with up
       to 343 ps of slew (the lane alone: -9.2 ps)
   * - func, FF, hold
     - -22.5 ps on 132 endpoints
     - the top's E3 into groups 2 and 3 (26), inside the lane (106, -12.0 ps)
   * - shift, FF, hold
     - -22.5 ps on 44 endpoints
     - the same E3 paths
   * - shift, SS, setup
     - met
     -

On the fourth pass setup read -121.4 ps on 217 endpoints: fewer paths miss,
but those on the worst nets miss by more.

Seen and left alone
-------------------

- The route of the top is worse than on its third pass (3,395 markers against
  1,569), and the global route's overflow, which doubled, lies at the gap's
  mouth. A trial on a scratch copy put the same fence at the gap's southern
  end (y = 3 to 73 um) and ran placement, the tree and the global route: 2,732
  hold buffers after the tree (3,963 in the pass), setup -8.1 ps after the
  tree's repair (-15.2), and an overflow of 1,206 (1,594), 738 of it on M6,
  with the same hot spot at x = 80 to 120 um and y = 75 to 120 um. So the
  fence's place is not the main cause. At placement the slew repair's buffers
  (2,006 ``wire`` cells) stood 1,102 in the channel south of the lane strip,
  508 in the north one, 245 in the port band and 151 in the gap; which nets crowd the hot spot
  was not sorted out in this pass. The trial was stopped after the global
  route and is not in the flow.
- The top's clock tree reaches its registers at about 950 ps at SS. The tree
  builder's latency balance inserted 81 delay buffers (CTS-0036), 12 of them
  in series on the path to the lane's clock pin. A trial of
  ``-delay_buffer_derate 0`` on a copy of the placed top inserted the same 81,
  and was stopped; a shorter tree is left for a later pass.
- The bank group and the lane are those of the fourth pass; their pending
  rows are unchanged.

The top's drc on the third pass
-------------------------------

``signoff run signoff/lds_top.toml --only drc -j 3`` on the third pass's GDS
finished in 2 h 9 min, beside the fourth pass's build. The deck read 291
markers in 13 rules in its 118 sampled windows of the die's 588:

.. list-table::
   :header-rows: 1

   * - Rules
     - Markers
   * - M4 spacing and bends (M4.S.1, M4.S.2, M4.AUX.3)
     - 172
   * - M6 bends and spacing
     - 44
   * - V6 spacing (V6.S.1-2-3)
     - 26
   * - V4 spacing
     - 24
   * - M5 spacing
     - 14
   * - M7 bends and spacing
     - 8
   * - V5 and V3 spacing
     - 3

184 of them lie in the channel south of the lane strip and 59 in the gap
between groups 2 and 3, where the route left its markers. The 26 V6 markers
sit at x = 98.6 and 111.7 um, on the east edge of group 2 and the west edge of
group 3, where the top's grid meets the partitions' macro grid, both of which
put M6 to M7 vias there (``flow/lds_top/pdn.tcl``). Their shapes were not
examined further in this pass.
