Seventeenth pass: the markers' cure kept at the markers, and a finer clock trim
===============================================================================

The sixteenth pass cleared the lane's last routing markers and measured the
18 nm floor on M1 to M3 at every edge, but its lane missed setup by 0.5 ps on
one request input, where the same RTL had met it before, and the top rebuilt
on it left bank group 2's clock pin 7.2 ps after group 3's, with the SRAM
clock pins of groups 0 to 2 over the clock report's 50 ps. This pass keeps
the lane's cure to the places of its markers, lets the routed ECO place the
late-clocked multi-pass flag as late as the port skew limit allows, and makes
the top's clock trim combine the flavour steps of each pin's whole chain.

Causes
------

The lane's clean stage reworked the strip
    The sixteenth pass's clean stage ran the router again from its first pass
    on the whole routed strip, nothing destroyed first. Read back from the
    routed database, the router's workers hold the clock tree's non-default
    rule (double spacing) against the rails and neighbours of the lane's 31
    such nets, and see about 140 markers on M1 and M2 that its checker
    (``drt::check_drc``) and sign-off's routing check, which hold nets to the
    LEF's spacing, do not find: its first pass on the route stage's layout
    read 148 (145 with the fill cells taken out), against the route stage's
    5. Its repair passes then ripped up and rerouted the nets in each of those
    regions across the strip, and the wires of the request input path changed.
    That stage is kept outside the flow as
    ``flow/retired/route_clean_whole_strip.tcl`` (the lane's flow at e8ee28c).

Why one short stayed
    Of the route stage's five markers, the short between ``VSS`` and
    ``net6172`` on M4 lies on the M4 pad of the VSS stack at
    (116.964, 15.120) um, where the M2-M3-M4-M5 vias of the stack stand on the
    track through its centre. With that net alone routed again and ten repair
    passes, the router left the same short (test run on a copy of the route
    stage's database, not in the flow), and with the net routed again once
    more and eight passes of its near-marker mode in 9-cell windows,
    ``net6209`` took the same track in its place.

The flag's clock was held short of the port skew limit
    The routed ECO took the three skew buffers of ``u_request/e0_multi_pass``
    to SL nearest first until the flag stood under ``ECO_SKEW_LIMIT``
    (46 ps after the mean at SS). One buffer's step moves it 2.7 to 4.5 ps,
    so on the new wires the last step left it at 43.8 ps, and sign-off read
    -0.8 ps of setup on ``req_addr[233]`` to the flag (``signoff run --only
    timing`` on the layout with the new clean stage and the old ECO).

The top's trim stopped short of its aims
    The trim took one flavour step at a time on the buffer farthest from the
    pin and left a pin once a step crossed its aim, but one step moves a pin
    about 2 ps (L to SL) to 13 ps (R to L): on the sixteenth pass's routed
    ECO it left bank group 2 6.3 ps and group 1 2.3 ps late, after taking
    back steps that went 6.9 and 6.0 ps past. With the aim at -20 ps, the
    groups' SRAM pins stood about 68.7 ps later against the block's mean than
    their pins against the top's own mean (+50.4, +51.0, +55.0 and +47.8 ps
    for pins at -18.3, -17.7, -13.7 and -20.9 ps).

The changes
-----------

.. list-table::
   :header-rows: 1

   * - Where
     - What
   * - ``flow/common/route_via_trim.tcl``, ``flow/lds_lane/lane.mk``
     - The via trim runs first, on the route stage's own database and report,
       and writes ``5_3_route_via_trim.odb``. Besides narrowing the stacks
       beside M3 markers, it removes a supply stack whose M4 pad an M4 marker
       touches (its vias from M2 to M5 and the grid's M3 rectangle within
       their pads); the rail keeps its stacks at the other straps.
   * - ``flow/common/route_clean.tcl``, ``flow/lds_lane/config.mk``
     - The clean stage destroys only the wires of the signal nets that the
       remaining markers name, takes the non-default rule off for the
       router's run and puts it back, and drives the router pass by pass: one
       incremental pass, which routes those nets alone, then up to
       ``ROUTE_CLEAN_PASSES`` (10) marker-mode repair passes, never the
       router's rip-up-all passes. Its report is the router's own.
   * - ``flow/common/route_eco.tcl``, ``flow/lds_lane/config.mk``
     - The skew buffers of a late-clocked port register take the combination
       of flavours that leaves it latest within ``ECO_SKEW_LIMIT``, now 47 ps
       (3 ps inside sign-off's 50 ps; sign-off's extraction puts the register
       about 2 ps later than the flow's).
   * - ``flow/common/clock_trim.tcl``, ``flow/lds_top/config.mk``
     - Each round measures every flavour step of every balance buffer in a
       pin's chain, takes the combination whose summed steps come nearest
       the aim, and checks it on the timer. The bank groups' aim is -22 ps
       and the tolerance 1 ps.

Runs
----

Lane partition
~~~~~~~~~~~~~~

The route stage's layout is the thirteenth and sixteenth passes' (rebuilt
from an empty folder at a9d86cf's flows on the sixteenth pass, 5 markers
after pass 20). The new stages ran on it in a folder of their own, at
52b488d: the via trim narrowed the three VDD stacks beside the M3 markers
and removed the VSS stack under the M4 short (1 marker left), and the clean
stage routed ``_08155_`` and ``e1_bank[43]`` again at 6 threads: 10 markers
after the incremental pass (which checks every region of the strip), 0 after
the first repair pass, 155 s for the router's set-up and about 6 minutes in
all. The timing ECO of 675da50, fill, the GDS and the views followed in the
lane's build folder, then sign-off.

The committed flow also made the lane from an empty folder in a clean clone:
``make -f flow/flow.mk route-lane`` at e8ee28c, whose flow to the route stage
the later commits do not change (route 2 h 18 min at 8 threads beside the
other runs, the same marker counts pass for pass: 17,792, 5,869, 5,235, ...
20, 5, 5, 5), then ``final-lane`` and ``abstract-lane`` at b44b3e2 (the via
trim and clean stage at 4 and 8 threads, with the same messages as above).
Its final DEF (header aside), netlist, LEF, the three Liberty views, the
ECO's list of swaps and the clean stage's report are identical to those of the
lane's build folder, which the top and sign-off read; the GDS files differ in
their header's date. After 78c2a05, which moves the two stages' marker reader
and supply-via search into ``flow/common/route_markers.tcl``, both stages ran
again on the route stage's database (4 and 6 threads, as before) and wrote
byte-identical databases with the same messages.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixteenth pass
     - Seventeenth pass
   * - Markers: route stage; after the cure's first stage; after its second
     - 5; 1 (clean stage, 10 passes); 0 (via trim)
     - 5; 1 (via trim); 0 (clean stage, incremental pass and 1 repair pass)
   * - Nets whose wires the cure changed
     - nets across the strip, in the regions of the router's 148 markers
     - ``_08155_`` and ``e1_bank[43]``, and the nets of the 10 markers beside
       them in the first repair pass
   * - Routed ECO (flow's extraction): flag after its skew buffers; worst setup after
     - 45.2 ps; -1.89 ps
     - 46.8 ps; +1.01 ps
   * - Sign-off (``signoff run signoff/lds_lane.toml``)
     - FAIL (slack, no row)
     - OPEN (``ir``), 26 pass
   * - Setup at SS; hold at FF
     - -0.5 ps; +0.5 ps
     - +1.9 ps (``req_addr[233]`` to ``u_request/e0_multi_pass``); +0.5 ps
   * - Routing; lvs; drc (deck in 36 of 84 windows, own deck on the whole GDS)
     - pass; pass; pass
     - pass (0 markers, router's checker afresh); pass; pass
   * - Port skew at SS; clock slew at TT
     - 48.2 ps (``req_ready``); 59.2 ps
     - 48.8 ps (``e0_multi_pass``); 59.2 ps
   * - ir over the busy window, VSS and VDD
     - 0.967%, 0.904%
     - 0.967%, 0.904%
   * - Power at TT, cell area, wire length
     - 22.14 mW, 3,990.3 um2, 319,968 um
     - 22.15 mW, 3,990.3 um2, 319,950 um

``signoff run --only drc --seed 2`` on the new layout, whose windows cover
the first of the sixteenth pass's three places (106.409, 11.610 um), where a
VDD stack is now narrowed, passes too (the deck in 36 other windows and the
own deck on the whole GDS).

Top
~~~

The top was built from empty folders on the new lane views and the sixteenth
pass's bank group views (``make -f flow/flow.mk final-top`` at 675da50,
8 threads; the next commit changes no file of the top's flow). The trim after the global-route repair (19 flavour steps) took
the pins from -60.5 to -18.3 ps (groups) and +3.3 and +16.2 ps (lane) to
within 0.4 ps of their aims, with setup +24.0 ps and hold +9.95 ps on the
global-route parasitics afterwards. The detailed route read 7,475, 1,353,
858, 97, 15, 13, 13 and 0 markers (passes 0 to 7, 25 min). On the routed
wires the ECO's trim found the groups at -31.5 to -2.7 ps and the lane pins
at +25.2 and +30.7 ps, and brought all six within 0.5 ps (20 flavour changes
in one round); the routed repair put one hold cell at
``u_request_pipe2.xbar_req_bank_lane[5]/SI`` (-0.45 ps) and routed 17 nets
again (8, 2, 0 markers), then fill and the GDS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixteenth pass
     - Seventeenth pass
   * - Sign-off verdict
     - OPEN (ir, levels), 28 pass
     - OPEN (ir, levels), 28 pass
   * - Setup at SS; hold at FF in func and in shift
     - +9.8 ps; +7.6 and +0.1 ps
     - +9.6 ps (``req_addr[216]`` to ``u_lane``); +7.1 and +4.5 ps
   * - Routing markers; drc (deck in sampled windows, own deck on the whole GDS); lvs
     - 0; pass, pass; pass
     - 0; pass, pass; pass
   * - ``make metal-gaps`` on each level's final GDS
     - pass
     - pass at all three levels
   * - Port skew (sign-off's figure); clock slew at TT
     - 40.4 ps; 37.4 ps
     - 26.0 ps; 36.1 ps
   * - Power at TT; cell area; placed cells
     - 145.49 mW; 3,034.0 um2; 17,060
     - 145.49 mW; 3,040.7 um2; 17,144
   * - Partition pins at SS (clock report): groups; lane ``clk`` and ``clk_stage``
     - 445.6 to 452.8 ps; 499.0 and 501.2 ps
     - 442.2 to 442.7 ps; 497.8 and 498.2 ps
   * - Clock report at SS: SRAM pins of groups 0 to 3 from the block's mean
     - +50.4, +51.0, +55.0, +47.8 ps (mean 759.9 ps)
     - +48.0, +48.3, +48.3, +47.8 ps (mean 756.4 ps); lane branches at most
       +46.7 ps
   * - Flat timing: setup at SS; hold at FF
     - -30.6 ps on 22 endpoints; -0.7 ps on 1 (inside the lane)
     - -24.0 ps on 13 endpoints (TNS -91.1 ps, ``req_addr[254]`` to
       ``u_lane/u_request/e0_multi_pass``); -0.4 ps on 1
       (``u_bank_group3/xbar_ret_data[286]`` to
       ``u_return_pipe_g23.xbar_ret_data[286]``), in func and in shift
   * - Top IR over its own cells (``make top-ir``), VSS and VDD
     - 2.260%, 1.791%
     - 2.255% at ``input281``, 1.791%
   * - Idle power (``make idle-power``)
     - 7.8%
     - 8.3%

Counted as the trim counts them (the pin's late arrival at SS plus the mean
insertion delay of the partition's slow view, from the clock report's
figures), every partition pin ends within 0.5 ps of its aim. At FF, where the
trim does not look, the group pins spread over 260.3 to 270.7 ps and the
lane's ``clk_stage`` pin arrives 3.7 ps after its ``clk`` pin (1.1 ps before
it on the sixteenth pass); the flat hold miss inside the lane is gone, and
the one that remains is a group 3 output into the top's return registers,
which the earlier aim of the groups costs.

The clock report still fails inside the bank group (its SRAM pins +65.5 ps
from the group's own mean), and flat setup and hold, the top's drop over its
own cells and the partitions' own runs stay in ``signoff/pending`` with these
figures. Pictures: ``images/top_routed_seventeenth.png`` and
``images/lane_routed_seventeenth.png``; the worst setup paths:
``reports/top_seventeenth_pass_worst_path.txt`` and
``reports/lane_seventeenth_pass_worst_path.txt``; the lane's stages:
``reports/lane_seventeenth_pass_markers.txt``.

Not rerun on this pass: the bank group (its sixteenth-pass build and sign-off
stand), the four-state run, the scan shift of the final netlists, and the
checks' failing runs other than ``make metal-gaps-bad``.
