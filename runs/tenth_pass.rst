Tenth pass: density screens at the lane's pin edge, and a release build
=======================================================================

Every level was built again from an empty build folder in a clean clone by
``make -j3 signoff``, the release target, which builds the partitions side by
side, writes their views, builds the top on them, signs off each level and then
runs the project's own checks. The lane partition takes a density screen over
its south band in global placement; the top holds repair to 90% of each slew
limit and buffers the lane's ``req_valid`` pin like its other request pins.

How the build ran
-----------------

The clean clone was begun at 9d9a3fa, which also screened the bank group's
band. That bank group's global-route repair stopped on ``GRT-0228`` (a
horizontal edge usage of 65533 at gcell (105, 68), during setup repair). A
trial with buffer removal skipped got through, but ended at -87.3 ps of setup
(flow's estimate), with three ``HB4xp67`` hold cells stacked on request inputs
into the E4 data registers. The bank group's screen was taken out again
(6fc348c), so its files are those of eb9614c. The clone was then advanced to
6fc348c and later to 7ebb354, whose other changes touch only the top's files,
before any of the top's stages began; the bank group was built again from an
empty folder beside the lane's detailed route, and ``make -j3 signoff`` was
started again once both partitions were built. The lane's build is therefore
what a clean build of 7ebb354 gives, the bank group's is rebuilt from empty at
7ebb354, and the top's stages all ran at 7ebb354.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - Lane: a partial placement blockage at 50% over the rows within 8.6 um
       of the south edge, for global placement only, lifted before detailed
       placement (``flow/common/place_screen.tcl``,
       ``place_screen_off.tcl``)
     - The request data, address and return registers sit beside their south
       pins. Global placement packed 81% of the area between x = 140 and
       209 um and y = 0.5 and 10.5 um with cells, against 33% just north of
       it, and the clock tree's hold buffers for the request inputs took it
       to 95%. Every routing marker that sign-off sampled on the fourth pass
       lay there.
   * - Top: repair holds each slew to 90% of its limit (``SLEW_MARGIN = 10``)
     - Sign-off's extraction read 21 pins over 320 ps at SS on the ninth pass
       (worst 341 ps), where the flow's own extraction had met the limit.
   * - Top: a lane input whose port net also feeds the top's logic gets a
       buffer below the lane's pin, with its port buffer left to repair
       (``flow/lds_top/resize.tcl``)
     - ``req_valid`` also feeds the top's beat counter, so the script that
       gives every other request pin a buffer below the strip skipped it, and
       sign-off read 125.7 ps of slew at the lane's pin against its view's
       100 ps.

Placement trials
----------------

Both trials started from the release build's floorplan of the same commit,
at 4 threads, and were judged after the clock tree and at global route. Cell
area is counted by cell centre in the box, taps included
(``openroad`` scripts outside the repository; figures below).

.. list-table::
   :header-rows: 1

   * - Figure
     - No screen
     - Screen at 50%
   * - Lane, x = 140 to 209 um, y = 0.5 to 10.5 um: cell area after global
       placement, after the clock tree
     - 81.3%, 94.8% (1,050 flops, 831 hold buffers)
     - 51.3%, 68.7% (621 flops, 742 hold buffers)
   * - Lane, the same x, y = 10.5 to 24 um, after the clock tree
     - 33.2% (after placement)
     - 57.8%
   * - Lane, after the clock tree: setup, hold (flow's estimate)
     - -0.14, -22.6 ps
     - +0.26, -5.2 ps
   * - Lane, global route: overflow, usage, run time; setup and hold after its
       repair
     - 0, 51.4%, 3 min 54 s; -5.65, +9.0 ps
     - 0, 49.9%, 2 min 2 s; -11.07, +9.85 ps
   * - Bank group, band rows at y = 0.5 to 4.5, 4.5 to 8.5, 8.5 to 12.5 and
       12.5 to 18.2 um, after the clock tree
     - 96.3%, 73.7%, 57.5%, 51.6%
     - 62.4%, 49.0%, 71.3%, 61.0%
   * - Bank group, after the clock tree: setup, hold
     - +0.03, +1.35 ps
     - +0.22, +9.88 ps
   * - Bank group, global route
     - (release build of eb9614c's files)
     - stopped on ``GRT-0228``; with buffer removal skipped, -87.3 ps setup
       and -12.6 ps hold after its repair

The lane's setup after global route is 5.4 ps worse with the screen: its
registers stand further from the pins, and the global-route repair's hold
buffers (283 against 2) lengthen some request paths.

Lane partition
--------------

.. image:: images/lane_placed_tenth.png
   :width: 90%

The placed strip (``make image-lane``): the request and return registers
(red) now fill the south band's east end at about half its area and spread
into the rows above it. The routed strip is ``images/lane_routed_tenth.png``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth pass (sign-off after the eighth pass's ECO)
     - Tenth pass
   * - Detailed route, markers after each pass (8 threads)
     - 2,828 after pass 4 of the third pass; 438 after pass 20
     - 17,005, 5,481, 4,851, 1,292, 628, 460, 314, 221, 187, 104, 62, 56,
       28, 23, 18, 18, 0 (passes 0 to 16, 1 h 29 min)
   * - Routed ECO (flow's extraction): setup before, after; swaps
     - -19.35, -3.99 ps (107 swaps)
     - -61.6, -9.7 ps (155 for setup, 46 for slew, 54 to slower flavours
       for hold); hold +7.8 ps
   * - Sign-off setup at SS, hold at FF
     - -10.2 ps on 2 (after the eighth pass's ECO), +6.0 ps
     - +0.17 ps, +0.53 ps: ``slack`` passes
   * - Routing trace, drc in the deck's sampled windows, lvs
     - 424 markers and 68 shorts; 48 markers; 39 shorts
     - all pass (the deck ran 36 of the die's 84 windows)
   * - Pins over the slew limit
     - 27 at SS, 21 at TT, 21 at FF
     - 12 at SS (worst 0.389 ns at ``scan_out_buffer_10/A``, the input of
       a ``scan_out`` port buffer), none at TT or FF
   * - Clock slew at TT; port skew at SS
     - 114.1 ps on 13 pins; passes
     - 102.4 ps on 8 pins; 63.5 ps on 16 of 3,792 port registers (worst
       ``u_broadcast_g13.xbar_req_bank_lane[7]``, 376.1 ps against the mean
       of 312.6), and 57.3 ps at TT and 53.3 ps at FF on that register
   * - Power (typical corner, the bench's workload), cell area
     - 12.0 mW
     - 11.9 mW, 3,988.9 um2

``signoff run signoff/lds_lane.toml -j 4 --record`` (from the release build,
at 7ebb354 with the pending rows of b908b40): SIGNOFF OPEN, with ``clocks``
and ``electrical`` on their pending rows, and every other check passed or not
applicable. The routing, drc, lvs and slack rows were removed. Hold at FF is
met by 0.53 ps only, while flat timing has read hold inside a block 4 to 6 ps
worse than alone; the flow's hold margin is 10 ps.

The register with the port skew and clock slew misses,
``u_broadcast_g13.xbar_req_bank_lane[7]``, takes its clock 63.5 ps after the
mean of the port registers. Its leaf was not traced in this pass.

Bank group
----------

Built again from an empty folder with the files of eb9614c (no screen), at 4
threads and 7 at detailed routing, beside the lane's route. Its detailed route
ran to pass 20 in 2 h 8 min and gave the fifth pass's counts again (177, 139,
120, 98, 54, 54, 65, 28, 28, 28 after passes 11 to 20); the routed ECO went
from -60.5 to +10.5 ps of setup in the flow's extraction. ``signoff run
signoff/lds_bank_group.toml -j 4``: SIGNOFF OPEN, with routing (28 markers, 8
shorts in the trace), drc, lvs (4 shorts), slack (-3.5 ps at SS on
``xbar_req_data[307]`` into ``data_q[307]``), clocks (port skew 77.6 ps on
``row_q[60]``, clock slew 107.5 ps on ``row_q[48]``), electrical (18, 27 and
44 pins over the slew limit at SS, TT and FF) and ir on their pending rows,
each figure as on the fifth pass. Most of the routing markers and shorts lie
at x = 43 to 57 um and y = 2 to 12 um, in the band's lowest rows.

Top
---

.. image:: images/top_routed_tenth.png
   :width: 60%

Built by ``make -f flow/flow.mk final-top`` at 7ebb354 on both partitions'
tenth-pass views, at 8 threads. Its global-route repair stopped once on
``RSZ-3009``: the hold repair tried to put a buffer on the stub from the port
``req_addr[125]`` to its held port buffer, which has no other load. The stubs
of every such input (811) are now held before global routing (0190927), and
the top was built again from its clock-tree database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Ninth pass
     - Tenth pass
   * - Lane inputs and outputs buffered below the strip
     -
     - 812 and 538 (``req_valid`` among the inputs)
   * - Global route: overflow; setup and hold after its repair
     - 0
     - 0; +6.0, +8.7 ps (517 hold buffers)
   * - Detailed route, markers after each pass
     - 6,976, 1,072, 674, 81, 8, 8, 0
     - 7,260, 1,075, 729, 29, 6, 6, 1, 0 (23 min 34 s)
   * - Routed ECO (flow's extraction): setup and hold after
     - -9.5, +0.8 ps
     - +10.2, +8.2 ps (2 swaps for setup, 133 to slower flavours for hold;
       45 pins over the slew limit, none with a driver it could swap)
   * - Sign-off setup at SS, hold at FF
     - -1.5 ps on 4, +6.8 ps
     - +16.0 ps, +4.0 ps: ``slack`` passes
   * - lvs
     - 1 short, inside the lane
     - passes
   * - Pins over the slew limit at SS
     - 22 (21 over 320 ps, and the lane's ``req_valid`` pin)
     - 45, all top register data pins on nets that lane outputs drive
       (worst ``u_request_pipe2.xbar_req_data[165]/D``, 336.5 ps);
       ``req_valid`` passes
   * - Port skew of ``clk`` at SS
     - passes
     - 61.9 ps on 2 of its 3 port registers (``u_sync_core.q`` at 716.7 ps
       against their mean of 654.7 ps)
   * - drc in the deck's 128 sampled windows (of 638)
     - passes
     - passes (107,886 markers in 19 rules that stock blocks break too, not
       judged)
   * - ir (sign-off, ``tool:`` row)
     - 3.82% on VDD, 2.64% on VSS at ``u_lane``
     - 3.77% and 2.61% at ``u_lane``, with signoff 1.6d
   * - Power (the partitions with their own runs' figures), cell area
     - 73.1 mW, 2,903.8 um2
     - 73.0 mW, 2,896.5 um2

``signoff run signoff/lds_top.toml -j 6 --record --only`` every check but
drc (drc in a run of its own at 3 threads): ``slack`` and ``lvs`` pass and
their rows were removed; ``electrical``, ``ir`` and ``levels`` are open on
their rows; drc, in its own run, passes in its sampled windows; ``clocks``
fails on the port skew above, which now has a row of
its own. The slew misses were not traced pin by pin. All 45 are top register
data pins on nets that lane outputs drive (the routed ECO's list), the worst
in ``u_request_pipe2`` and ``u_request_pipe0``: group 2's registers take their
bits over the strip, where the top has only M7 and no row, but group 0's stand
just north of the lane's pins, so the lane's own output drivers are the first
suspect. The slew margin in the top's repair did not reach them.

The project's own checks
------------------------

Run by ``make checks scan-shift-final clock-report flat-timing`` on the
release build (``make`` stopped at the clock report's failure, so flat timing
was started again on its own):

.. list-table::
   :header-rows: 1

   * - Check
     - Tenth pass
   * - Four-state reset run and its failing runs
     - passes; the planted faults fail as they must
   * - Idle power (final databases, typical corner, SRAMs left out of the
       ratio)
     - passes: 7.8% of busy standard-cell power (90.5 mW busy, 7.0 mW idle;
       the lane 11.4%, the top's own cells 23.9%, each bank group 0.2%)
   * - Top IR drop over the top's own cells
     - passes: 1.13% on VDD at ``delaybuf_13_clk``, 1.05% on VSS, against
       2.2%
   * - Scan shift of every chain on the final netlists
     - passes at every level
   * - Clock report (routed databases, SS)
     - fails: SRAM clock pins of groups 0, 1 and 2 at +51.3, +54.1 and
       +50.2 ps from the block's mean (721.9 ps), the lane's ``clk_stage``
       gate ``_18207_`` at +50.3 ps, and the bank group's own SRAM pins at
       +52.8 ps from its mean, against 50 ps
   * - Flat timing across the levels (sign-off netlists and SPEF)
     - fails: setup -39.0 ps at SS in func on 40 endpoints (TNS -381.7 ps),
       request addresses into the lane's E0 registers, worst
       ``req_addr[248]`` to ``e0_multi_pass`` (-55.0 ps on 47 on the ninth
       pass); hold -1.2 ps at FF on 2 endpoints, bank group 2's return data
       into ``u_return_pipe_g23`` (-8.8 ps on 32 inside the lane on the ninth
       pass), and -1.0 ps in shift on 1

The lane alone meets setup on its flag (+0.17 ps against its port budget),
and the top's sign-off, which reads the lane through its timing view, meets
setup everywhere (+16.0 ps at worst), yet flat timing misses the same
request-address paths by 39.0 ps: the view and the flat netlists differ by at
least 55 ps there, as they did on the ninth pass. That difference was not
traced in this pass.
