Eleventh pass: hold budget at the bank group's inputs, lane slews, leaves and slow lane outputs
===============================================================================================

Each change below comes from a report of the tenth pass's release build,
read before the change was made. The partitions were built in clones of the
repository outside the checkout, the top on their views.

Diagnosis
---------

Bank group: the band's lowest rows
    The tenth pass's routing markers lay in the band's lowest rows. Cell area
    by 4 um bins of the clock-tree database put every bin of the lowest row
    at 94 to 106%, and 20 to 45% of each was hold buffers: 1,877 hold
    buffers in all, 1,019 of them in the lowest 6 um, and 850 on the chains
    from the 791 input ports (one or two on 643 of them). The inputs' hold
    budget was 0 ps from the mean clock arrival, although each input comes
    from a register of the top whose clock to output alone is about 45 ps at
    FF (``SDFHx1``, in the group's own sign-off hold report).

Top: 45 slew pins on lane-driven nets
    The lane's timing view gives each output pin a capacitance of up to
    43 fF (37.3 fF on ``xbar_req_g02_data[117]``): the lane's wire from its
    output buffer to the pin. That buffer, ``output2503`` (``BUFx2``), stands
    at (142.7, 16.2) um in the strip and its pin at (21.5, 34.8) um on the
    north edge. The timing model's table then takes the top's net on top of
    it, so the top's placement estimate already read 307 ps at
    ``u_request_pipe2.xbar_req_data[117]/D`` (global route 298 ps, sign-off
    336 ps at ``[165]``), and the top's ``repair_design`` left these nets as
    they were even at a 25% margin (a trial on the release's global-route
    database: 524 nets repaired, these not among them). 1,414 of the lane's
    2,277 outputs leave its north edge and run over the strip to a register
    south of it. At the lane's own sign-off each such output met the limit
    with the SDC's 10 fF load.

Top: port skew of clk
    Sign-off's three registers on port paths of clk in func are the two flops
    of the core reset synchronizer (``rst_n``, and ``req_ready`` through
    ``q``) and the event counters' ``beat_accepted_q`` (``req_valid``), at
    694.7, 716.7 and 716.4 ps against the mean of 654.7 ps at SS. The mean is
    that of all the clock's registers: moving the synchronizer's flops in a
    trial left it at 647.4 ps in the flow's estimate.

Lane: port skew and clock slew on ``u_broadcast_g13.xbar_req_bank_lane[7]``
    Its leaf net, ``clknet_leaf_10__09226_``, drove 18 registers from x = 20
    to 127 um from a buffer at x = 40 um. The tree builder's log gives
    clusters of up to 20 registers within a 50 um diameter for that gate, and
    the leaf spanned 107 um all the same.

Lane: 12 slew pins at SS
    ``scan_out`` port buffers' inputs and register outputs, 352 to 389 ps,
    where the flow's repair (no slew margin) had met the limit on its
    estimates.

Bank group: port skew and clock slew
    ``row_q[60]``, in the SRAM pocket at (37.5, 63.2) um, hung on
    ``clknet_2_1_0__14391_``, a net of the tree's second level that also
    drives leaf buffers, and came 77.6 ps early; ``row_q[48]`` hung on
    another such net spanning 47 x 39 um, with 107.5 ps of clock slew at TT.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - Bank group: every input's hold budget is 30 ps from the mean clock
       arrival (``-min 30``; ``input_ns`` in ``signoff/lds_bank_group.toml``
       follows), specification, Timing budgets
     - The driving register's own clock to output covers it, with 15 ps for
       the top register's clock arriving before the group's mean. The top's
       hold repair reads the group's need from its view.
   * - Top: a ``BUFx4f`` just outside the strip beside each lane output whose
       slew is estimated over 200 ps at placement
       (``flow/lds_top/resize.tcl``)
     - The lane's driver then sees its own wire and one buffer input, and the
       buffer drives the top's net.
   * - Top: the three port registers of clk take their clock from the net of
       the ungated tree, with a pin within 40 um, whose latest load is
       nearest the mean less 5 ps (``flow/lds_top/port_register_tap.tcl``)
     - The tree builder hangs them on late leaves in the gap between groups
       2 and 3.
   * - Lane: leaves of at most 20 registers within 20 um, as in the bank
       group; repair holds slews to 80% of the limit
     - The leaf above; the slew misses above, and a stronger drive on the
       outputs' long wires inside the strip.
   * - Bank group: registers on a net that also drives clock buffers move to
       the nearest leaf of the same tree (``flow/common/clock_leaf_taps.tcl``);
       repair holds slews to 80% of the limit
     - ``row_q[60]`` and ``row_q[48]`` above; the 18, 27 and 44 slew pins at
       SS, TT and FF.

Lane partition
--------------

.. image:: images/lane_placed_eleventh.png
   :width: 90%

Built from an empty folder in a clone at the lane's files of 9eccc39
(``make -f flow/flow.mk final-lane abstract-lane``), 8 threads at every stage
as that target gives. The routed strip is ``images/lane_routed_eleventh.png``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tenth pass
     - Eleventh pass
   * - After the clock tree and its repair: setup, hold (flow's estimate)
     - +0.26, -5.2 ps (trial)
     - -1.68, -4.40 ps
   * - Global route: overflow; setup and hold after its repair
     - 0; -11.07, +9.85 ps (trial)
     - 0 (50.2% usage); -7.62, +4.18 ps
   * - Detailed route, markers after each pass (8 threads)
     - 17,005 ... 18, 18, 0 (passes 0 to 16, 1 h 29 min)
     - 18,133, 5,751, 5,064, 1,178, 494, 381, 254, 207, 99, 54, 32, 19, 18,
       15, 8, 7, 7, 7, 7, 0 (passes 0 to 19, 1 h 36 min)
   * - Routed ECO (flow's extraction): setup and hold before, after
     - -61.6, -9.7 ps; hold +7.8 ps
     - -36.3, +8.5 ps; hold -4.83, -1.88 ps (816 swaps, 757 of them to
       slower flavours for hold); no pin over the slew limit
   * - Sign-off setup at SS, hold at FF
     - +0.17, +0.53 ps
     - -16.3 ps on 27 of 10,150 endpoints (request inputs into the E0
       registers), +7.4 ps
   * - Pins over the slew limit
     - 12 at SS (worst 0.389 ns)
     - none: ``electrical`` passes
   * - Port skew at SS; clock slew at TT
     - 63.5 ps on 16 of 3,792; 102.4 ps on 8 pins
     - 57.7 ps on 3 (``u_broadcast_g13.xbar_req_row[82]``, on a leaf that
       spans x = 84 to 126 um); 114.2 ps on 15 pins (worst
       ``u_request/e0_data[44]``)
   * - Routing trace, lvs, drc in the deck's sampled windows
     - pass
     - pass
   * - Power (typical corner, the bench's workload), cell area
     - 11.9 mW, 3,988.9 um2
     - 11.9 mW, 3,986.2 um2

``signoff run signoff/lds_lane.toml -j 4 --record``: SIGNOFF FAIL, on
``slack`` (no row) and on ``electrical``, which passes everywhere and fails
only because its pending row had nothing left to cover; the row was removed.
``clocks`` is open on its row, now with the figures above. The slack miss
has a row of its own: the worst path's data arrives 19.2 ps later than on
the tenth pass (1,304.2 against 1,285.0 ps), and the flag's clock stands
1.7 ps before the input's reference pin (0.4 ps after it on the tenth pass).
The flow's own extraction had read +8.5 ps after the routed ECO; the 24.8 ps
between the two was not traced. The smaller leaves did not reach the
``u_broadcast_g13`` registers: their leaf still spans 42 um.

Bank group
----------

.. image:: images/bank_group_routed_eleventh.png
   :width: 45%

The routed group of 5e3f652 (``make -f flow/flow.mk image-routed-bank-group``):
two rows of eight SRAMs, with the four pockets between their columns, over the
interface band.

Two builds, each in a clone of its own at 4 threads (7 at detailed routing).
The first took only the hold budget (2c12f86) and started from the release
build's placement, since synthesis and placement read no hold constraint. The
second is the committed flow of 5e3f652 (hold budget, leaf taps, 80% slew
margin), built from an empty folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tenth pass (release, eb9614c's files)
     - Hold budget only
     - 5e3f652
   * - Hold buffers after global routing; in the band's lowest 6 um
     - 1,877; 1,019 (clock-tree database)
     - 1,610; 755
     - 1,823; 815
   * - Inputs with one or two hold buffers on their chain (of 791)
     - 436 and 207
     - 482 and 0
     - 247 and 147
   * - After the clock tree and its repair: setup, hold
     - +0.03, +1.35 ps
     - +0.03, +1.35 ps
     - +2.33, +1.19 ps (4 registers moved off the trunk, the farthest
       15.8 um from its leaf's buffer)
   * - Global route: overflow; setup, hold and TNS after its repair
     - 0; -62.2, -6.1, -894.3 ps
     - 0; -15.5, +0.13, -35.5 ps
     - 0 (54.9% usage); -69.0, +5.2, -567.9 ps
   * - Detailed route, markers after each pass
     - 21,300 ... 54, 54, 65, 28, 28, 28 (passes 0 to 20, 2 h 8 min)
     - 18,639, 7,815, 7,955, 1,773, 622, 280, 148, 97, 90, 85 (passes 0 to
       9); stopped in pass 10 after 2 h 17 min, since passes 8 and 9 each
       took 37 to 38 minutes on one thread
     - 19,156, 7,851, 7,361, 1,820, 664, 420, 292, 191, 161, 116, 95, 45,
       33, 33, 8, 8, 8, 14, 8, 8, 8 (passes 0 to 20, 1 h 30 min)
   * - Routed ECO (flow's extraction): setup before, after; hold after
     - -60.5, +10.5 ps
     -
     - -77.1, +10.2 ps; +3.3 ps (84 swaps for setup and slew, 62 to slower
       flavours for hold)
   * - Sign-off setup at SS, hold at FF (estimates: SRAM typical-only)
     - -3.5 ps on 1 (after the eighth pass's ECO), +2.2 ps
     -
     - +10.2 ps, +4.2 ps: ``slack`` passes
   * - Routing trace; lvs; drc in the deck's sampled windows
     - 28 markers, 8 shorts; 4 shorts; 2 markers
     -
     - 8 markers (M4 spacing), no short; passes; passes (36 of 110 windows)
   * - Pins over the slew limit at SS, TT, FF
     - 18, 27, 44
     -
     - none (worst 0.315 ns at SS)
   * - Port skew at SS; clock slew at TT
     - 77.6 ps (``row_q[60]``); 107.5 ps (``row_q[48]``)
     -
     - 50.9 ps on 5 of 1,291 (``bank_lane_q[14]``, 50.9 ps before the mean),
       48.3 ps at TT and 46.7 ps at FF; 43.5 ps
   * - ir at SS: VDD, VSS
     - 0.804%, 1.03%
     -
     - 0.764%, 0.992% (6.95 mV at ``clkbuf_3_5__f_clk_regs``)
   * - Power (typical corner, the bench's workload), cell area
     - 12.2 mW, 2,367.3 um2
     -
     - 12.2 mW, 2,320.9 um2

``signoff run signoff/lds_bank_group.toml -j 4 --record`` on the 5e3f652
build: SIGNOFF FAIL only because ``slack``, ``electrical``, ``lvs`` and ``drc``
pass everywhere under rows that had nothing left to cover; those four rows
were removed. ``routing``, ``clocks`` and ``ir`` are open on renewed rows.
The eight routing markers are one systematic case, one in each bank: the
net ``rdata_high[0]`` passes the low SRAM's M4 at y = 60.312 um, on the pin
edge between the two SRAMs of the column. Not traced further in this pass.

The second build has more hold buffers than the first (1,823 against
1,610), half of its inputs still with one or two, and its setup after global
routing is worse (-69.0 against -15.5 ps); the leaf taps and the slew margin
are the only differences, and which of the two moved these figures was not
separated. Its detailed routing still converged (8 markers against the
first's 85 at pass 9, which stalled).

Top
---

.. image:: images/top_routed_eleventh.png
   :width: 60%

Built from an empty folder by ``make -f flow/flow.mk final-top`` in a clone
at 73f01b5 (the top's files of 3388c60), at 8 threads, on the views of the
eleventh-pass lane and of the 5e3f652 bank group. A first build on the lane's
new views and the tenth pass's bank group (the release build of eb9614c's
files), in a clone at 9eccc39 with the same top files, was signed off
without drc as a check of the top's changes; its figures are in the middle
column.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tenth pass
     - On the tenth pass's bank group
     - Eleventh pass
   * - Lane outputs buffered beside the strip (over 200 ps at placement)
     -
     - 496
     - 496
   * - Port registers of clk after the tap (flow's estimate at SS)
     -
     - 674.0, 673.3, 674.8 ps against the mean of 643.4 (from 701.6 to
       713.0)
     - 658.3, 657.4, 659.4 ps against the mean of 647.5 (from 693.9 to
       702.9)
   * - Global route: overflow; setup and hold after its repair
     - 0; +6.0, +8.7 ps (517 hold buffers)
     - 0; -1.43, +9.67 ps (558)
     - 0 (29.5% usage); +26.3, +9.4 ps (657)
   * - Detailed route, markers after each pass
     - 7,260 ... 0 (pass 7)
     - 7,617, 1,164, 752, 57, 9, 9, 0
     - 7,078, 1,083, 826, 47, 11, 11, 0 (23 min 29 s)
   * - Routed ECO (flow's extraction): setup and hold after
     - +10.2, +8.2 ps
     - -1.52, +10.0 ps
     - +10.8, +10.0 ps (3 swaps for setup, 129 to slower flavours for hold)
   * - Sign-off setup at SS in func; hold at FF in func
     - +16.0, +4.0 ps
     - -12.3 ps on 9 (``req_addr[238]`` into the lane), hold in func met
     - +7.2 ps (``req_addr[125]`` into the lane), +9.9 ps
   * - Sign-off hold in shift
     - met
     - -38.4 ps on 6 (``scan_in[64]``)
     - -45.8 ps at SS, -40.2 at TT, -37.5 at FF on 10 to 14 endpoints, each
       a ``scan_in`` port into its chain's first flop
   * - Pins over the slew limit at SS
     - 45, on lane-driven nets
     - none
     - 1: ``_06642_/A`` at 334.6 ps, on a net that bank group 2's
       ``xbar_ret_data[496]`` drives
   * - Port skew of clk at SS; clock slew at TT
     - 61.9 ps; passes
     - passes; 171.4 ps on 3 pins
     - 10.5 ps, passes; 178.1 ps on 3 pins (the three tapped registers)
   * - Routing trace, lvs
     - pass
     - pass
     - pass
   * - drc in the deck's 128 sampled windows (of 638)
     - passes
     - not run
     - passes (107,336 markers in 19 rules that stock blocks break too, not
       judged; 43 min 32 s at 3 threads)
   * - ir (``tool:`` row)
     - 3.77%, 2.61% at ``u_lane``
     - 3.80%, 2.63%
     - 3.79%, 2.63%
   * - Power (the partitions with their own runs' figures), cell area
     - 73.0 mW, 2,896.5 um2
     - 73.4 mW, 2,966.1 um2
     - 73.2 mW, 2,995.9 um2

``signoff run signoff/lds_top.toml -j 4 --record --only`` every check but
drc, and drc in a run of its own at 3 threads. The 45 slew misses of the
tenth pass are gone behind the buffers beside the strip, and so are the
port-skew misses: the three registers now sit within 10.5 ps of the mean.
Hung straight on a net of the tree's third level, though, they see 178 ps of
clock slew at TT. The shift-mode hold misses are new: every one is a
``scan_in`` port through its port buffer into the first flop of one of the
top's chains, 38 to 46 ps short at every corner, where the flow's own
extraction after the routed ECO read no hold path under +10 ps; the
difference between the two was not traced.

The trial on the tenth pass's bank group missed setup by 12.3 ps at the
lane's ``req_addr[238]`` pin: the new lane's view wants 97.2 ps of setup
there, and the lane misses its own budget by 16.3 ps on the same inputs. On
the new bank group's views the same inputs pass, the worst by 7.2 ps
(``req_addr[125]``); why the two builds differ there was not traced.

The project's own checks
------------------------

Run by ``make checks scan-shift-final clock-report`` and then ``make
flat-timing`` in the clone of the eleventh-pass top, on the builds above
(``make`` stops at the clock report's failure, so flat timing was started
after it):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state reset run, and its failing runs
     - passes; the failing runs fail as they should
   * - Idle power (final databases, typical corner)
     - passes: 7.7% of busy standard-cell power (bank groups 0.2%, lane
       11.1%, the top's own cells 23.1%)
   * - Top IR over the top's own cells (sign-off's node voltages)
     - passes: 1.139% on VDD at ``delaybuf_14_clk``, 1.157% on VSS, against
       2.2%; its run on a 1.0% limit fails
   * - Scan shift of every chain on the final netlists
     - passes at every level
   * - Clock report
     - fails: the lane's ``clk_stage`` gates ``_18207_``, ``_18210_``,
       ``_18213_`` and ``_18214_`` are +80.9 to +62.1 ps from the block's
       mean at SS (737.7 ps), and the bank group's SRAM pins +58.2 ps from
       its own mean
   * - Flat timing
     - fails: setup -47.9 ps on 57 lane endpoints (request addresses into
       E0; the lane alone reads -16.3 ps), hold -6.5 ps on 90 lane endpoints
       (the lane alone +7.4 ps); shift passes, the top's ``scan_in`` paths
       at +5.6 ps where the top's own run reads -37.5 ps; the bank groups
       and the top's own paths pass

The lane stands later in the block's tree than the rest: its branches are
+7 to +45 ps from the block's mean at FF, where the bank groups' are -17 to
+22 ps. That is where the clock report fails. Flat timing reads the lane's
request inputs 31.6 ps worse than the lane alone, and its inner hold paths
13.9 ps worse; neither difference was traced.

A trial that was not committed
------------------------------

A third top build, from the eleventh pass's placement, fed the three port
registers of clk through one ``BUFx4f`` of their own and aimed the lane's
clock pins 50 ps after the latest branch instead of 30. The flow put the
three registers at 682 ps against its mean of 647 ps (+35 ps, where the
committed tap gives +10 to +12). Its seeded folder carried time stamps that
made the finish step rebuild the route from placement, and the final
database came out without the routed ECO, so it was not signed off. Neither
change was committed: the lane aimed later would move the clock report and
flat timing the wrong way, and the buffer's clock slew is not yet measured.
The buffer is the next step for the tapped registers' clock slew.
