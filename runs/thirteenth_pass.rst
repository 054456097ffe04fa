Thirteenth pass: the ring node's snapshot after a ring reset, power at full load, flat shift timing, coverage in CI
===================================================================================================================

This pass changes the RTL of the top once and three of the project's checks.
The layout flows are those of the twelfth pass with its later ECO changes
(5e15266 and 4cddd00), so both partitions come out of the release build as
the twelfth pass's partitions, the lane with the ECO of 5e15266.

Causes and changes
------------------

Counter reads after a ring reset
    A ring reset alone left the core's snapshot request outstanding, with its
    holding registers loaded at or before the reset, and after the release
    the ring node captured them as its first snapshot. With traffic running,
    reads of BEATS at edges 6 to 8 after the release returned a count from
    before ``ring_rst_n`` fell, about 12 ``ring_clk`` cycles old with the
    two-cycle pulse and older with a longer one. The node now acknowledges
    the first request after its reset without a capture
    (``snapshot_discard_q``, one flop and its gating), so the core loads its
    holding registers afresh. The new bench case ``counters`` reads BEATS and
    REPLAYS at every ``ring_clk`` edge around six ring resets (three of 2
    cycles, three of 16) and judges each reply against the counts that the
    bench has seen. On the RTL before the change it fails with 18 errors, at
    edges 6, 7 and 8 after every reset::

      ERROR at 702.700 ns, edge 703: BEATS read 219 at ring edge 6 after ring_rst_n rose, expected 231 to 253
      ERROR at 1682.700 ns, edge 1683: BEATS read 522 at ring edge 6 after ring_rst_n rose, expected 575 to 596
      ERROR at 2102.700 ns, edge 2103: REPLAYS read 387 at ring edge 6 after ring_rst_n rose, expected 426 to 442

    With the change it passes, edges 3 to 8 reading zero and edge 9 giving
    the first count. The top's mutant run reads 27 of 30 and 18 of 20 (17 of
    20 before); its survivors are among those listed in the RTL and bench
    record, and none lies in the ring node.

IR drop at full load
    No level had a power window, so ``ir`` took the power averaged over the
    whole workload run (6,027 ns, a third of it idle with the group gates
    closed). Each level's ``[power]`` now takes ``from_ns`` and ``to_ns`` from
    the run's ``busy_start_ns`` (71 ns) and ``busy_end_ns`` (2,119 ns).

Flat timing in shift
    The shift session freed ``test_mode`` only, but the inferred clock gates
    take ``scan_en`` at ``SE``, and OpenSTA passes no rising edge through a
    gate whose ``SE`` is held at 1, so every register behind them had no clock
    there. The session now frees ``scan_en`` too and holds each scan flop's
    ``SE`` pin at 1, and every session counts the register clock pins that no
    clock edge reaches and fails on any.

Coverage
    CI now runs ``signoff run --only coverage`` at every level (about 20 s
    each).

Release build
-------------

``make -j3 signoff``'s steps in a clone outside the checkout, from empty
folders: the two partitions side by side, started at 5b906ef (the later
commits change no file that their flows read), their sign-off runs at
f995d0e, then the top at f995d0e on their views, its sign-off and the
project's own checks. The steps were run by hand in that order, without the make
target, so that the later commits could join before the top. It took about
four hours.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank group
     - Lane partition
     - Top
   * - Global route: overflow (usage)
     - 16, let through (57.9%), as on the twelfth pass
     - 0 (50.0%)
     - 0 (29.4%); setup +9.9 ps after its repair
   * - Detailed route, markers after each pass
     - 0 after pass 16, as on the twelfth pass
     - 5 after pass 20, as on the twelfth pass
     - 7,530, 1,168, 766, 87, 21, 20, 20, 6, 6, 6, 4, 2, 2 (passes 0 to 12,
       26 min at 8 threads)
   * - Routed ECO (flow's extraction): swaps; setup and hold after
     - as on the twelfth pass
     - as the ECO of 5e15266 on the twelfth pass
     - 103 for setup, 140 to slower flavours for hold; -3.75, +4.99 ps
   * - Sign-off setup at SS, hold at FF
     - +10.3 ps, +0.8 ps (estimates: SRAM typical-only)
     - +0.5 ps, +0.5 ps
     - -4.2 ps on 3 of 13,715 endpoints in func (``req_addr[223]`` to the
       lane's pin), +7.2 ps in func and +3.7 ps in shift
   * - Routing trace; lvs; drc in the deck's sampled windows
     - pass; pass; pass
     - 5 markers, 2 shorts; 2 shorts; 2 markers of M4.AUX.3
     - 2 M4 spacing markers; pass; pass
   * - Pins over the slew limit
     - 22 at SS and FF (worst ``_16225_/A``, 342.6 ps at FF)
     - none
     - 1 at SS (``_08139_/B``, 327.4 ps)
   * - Port skew at SS; clock slew at TT
     - 41.9 ps; 82.2 ps on 1 of 1,635 pins (``u_bank3.staging[26]``)
     - 48.2 ps; 59.2 ps
     - 25.4 ps; 36.4 ps: ``clocks`` passes
   * - Power over the busy window (typical corner), cell area
     - 25.71 mW (12.92 mW of it in the SRAMs, an estimate), 2,401.2 um2
     - 22.14 mW, 3,990.3 um2
     - 145.46 mW (125.0 mW of it in the partitions and SRAMs), 3,013.9 um2
   * - ir over the busy window: VDD, VSS
     - 1.314%, 2.234% (15.6 mV at ``clkbuf_2_3_0_clk_regs``, (63.9, 41.0)
       um), against 0.8%
     - 0.904%, 0.967% (6.77 mV at ``output3133``, (17.0, 34.0) um), against
       0.8%
     - 7.02%, 4.86% at ``u_lane`` (``tool:`` row); the top's own cells
       1.824%, 2.244% (``input281``, (16.4, 0.8) um), against 2.2%

Both partitions came out as on the twelfth pass, the lane with the ECO of
5e15266: their runs repeat exactly at a fixed thread count. Their ``ir``
figures roughly doubled with the power window, as the whole run's average had
halved the current. The bank group's drop was already open, and the lane's,
0.52% before, now misses by 0.17 points.

The top's two routing markers lie at the east edge of ``u_bank_group2``'s M4
obstruction (x = 103.03 um), on ``delaynet_29_clk`` at y = 106.5 um and
``net3234`` at y = 92.8 um. The route stops after pass 12 by the top's
configuration. In a copy of the build, routing on to pass 20 left one of them
(``net3234``, 1 marker from pass 13 on), so the limit was not raised. The
top's setup miss is on three request inputs into the lane's pins, where the
port delay counts from ``u_request_pipe0.xbar_req_data[4]`` (clock at
752.4 ps) and the lane's clock pin sees its edge at 428.1 ps
(``reports/top_thirteenth_pass_worst_path.txt``). The top's clock slew and
port skew now pass, so that row was removed.

Each level's ``signoff run`` read SIGNOFF FAIL. The bank group fails only on
``record`` (power moved from 12.37 to 25.71 mW with the window), with
``ir``, ``clocks`` and ``electrical`` open. The lane fails on ``ir`` and
``record``, with ``routing``, ``drc`` and ``lvs`` open. The top fails on
``routing``, ``slack``, ``clocks`` (which passes under a row with nothing
left) and ``record``, with ``ir``, ``electrical`` and ``levels`` open.
``--only power,ir --record`` then renewed each level's power figure in
``signoff.csv``, and ``--only slack,size,placement --record`` the top's
slack, cell and area figures.

Picture of the routed top: ``images/top_routed_thirteenth.png`` (``make -f
flow/flow.mk image-routed-top``). The partitions' pictures are those of the
twelfth pass.

.. image:: images/top_routed_thirteenth.png
   :width: 45%

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state reset run, scan shift of every chain on the final netlists
     - pass, and their failing runs fail as they should
   * - Idle power (final databases, typical corner)
     - passes: 7.7% of busy standard-cell power
   * - Top IR over the top's own cells, over the busy window
     - fails: 2.244% on VSS at ``input281``, a port buffer at the south
       edge, against 2.2%; 1.824% on VDD at ``clkload0``; its run on a 1.0%
       limit fails
   * - Clock report
     - fails: the bank group's SRAM clock pins +65.5 ps from its own mean,
       and the SRAM pins of groups 1 and 3 +59.0 and +64.8 ps from the
       block's mean (756.9 ps), against 50 ps
   * - Flat timing
     - fails: setup -36.5 ps at SS in func on 47 lane endpoints (TNS
       -377.6 ps), request addresses into ``u_request/e0_multi_pass`` and
       ``req_ready``, 37.0 ps worse than the lane alone; hold -1.0 ps at FF on
       one lane endpoint in func and in shift; shift setup +157.4 ps. Every
       session reads 0 of 16,083 register clock pins without a clock, and
       shift holds ``SE`` at 1 on 16,009 scan flops.

Flat shift timing with the constant left on ``scan_en`` (``--keep-scan-en``,
the session as it was before this pass) reads 13,784 of the 16,083 register
clock pins without a clock and fails on them, so the earlier shift sessions
had timed the paths of 2,299 registers only. With both ports freed, shift hold
through the gated registers is -1.0 ps at worst, on the same lane endpoint as
in func.

Not run on this pass: ``make flat-timing-bad``, which needs the flow's
clock-tree databases written as flat netlists; the failing case above was run
on the sign-off netlists instead.
