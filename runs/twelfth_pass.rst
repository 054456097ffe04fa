Twelfth pass: port delays on routed wires, scan hold at the top, far leaves, the bank group's SRAM rows, routed repair
======================================================================================================================

Each change below comes from a report of the eleventh pass, read before the
change was made. The release build of this pass ran ``make -j3 signoff`` in a
clone of the repository outside the checkout, from empty folders.

Diagnosis
---------

Lane: 24.8 ps between the routed ECO and sign-off
    The lane's routed ECO read +8.5 ps of setup where sign-off read -16.3 ps
    on the same wires. Both count the port delays from the register that
    ``at_mean_arrival`` picks when the constraints are read. The ECO read
    them before the extraction, on bare wires, and the helper picked
    ``u_broadcast_g02.xbar_req_ret_bank[0]`` (late arrival 315.6 ps at SS);
    read after the extraction, it picks ``u_request/e0_data[123]`` (late
    340.4 ps, early 288.3 ps, midpoint 314.3 ps, the mean), and the ECO's
    session then reads -16.30 ps, sign-off's figure. The clock-tree stage's
    pick, read on placement estimates, stood 7.5 ps before the mean on the
    final wires (``u_return.ret_data[333]``).

Flow: a register's clock arrival at one corner
    With the slow and fast corners loaded in one session, the early arrival
    property of a clock pin is the fast corner's: 202.5 ps for the lane's
    flag, against 338.7 ps at SS. The ECO's port-skew figures had mixed the
    two.

Top: hold of the scan inputs in shift
    The top's port-register tap read the func constraints into the
    clock-tree stage, and their false paths on ``scan_in`` and ``scan_out``
    stayed in the stage's constraints (``4_cts.sdc``) from there on. The
    flow's hold repair then saw no path from ``scan_in``, and sign-off read
    -45.8 ps in shift.

Lane: port skew and clock slew
    The leaf ``clknet_leaf_26_u_request/_4107_`` spanned x = 69 to 203 um,
    with ``e0_data[44]`` 85 um from its buffer (114 ps of clock slew at TT);
    ``u_broadcast_g13.xbar_req_row[82]`` stood 32 um from its leaf's buffer
    and 57.7 ps after the mean.

Bank group: eight routing markers
    Each bank's high SRAM has its ``rd_out[0]`` pin on M4 48 nm above the
    low SRAM's M4 obstruction, with the rows abutted: the router had no
    legal way out of that pin beside the obstruction.

Top: one pin over the slew limit
    ``_06642_/A`` (334.6 ps at SS) is a pin of a net that bank group 2's
    ``xbar_ret_data[496]`` output drives across the gap between the groups.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - The routed ECO loads the routed database without its stored
       constraints, extracts, reads the constraints, and extracts again; the
       views read the parasitics before and after the constraints; the
       global-route repair removes the port delays and reads the constraints
       again on its own parasitics (``flow/common/route_eco.tcl``,
       ``write_views.tcl``, ``grt_repair.tcl``)
     - The lane's 24.8 ps above: each stage now counts the port delays from
       the register that sign-off picks on the same wires.
   * - A register's arrival at one corner is read from a path that it
       launches, at that corner (``flow/common/clock_arrival.tcl``); the ECO
       finds the port registers through the netlist
     - The mixed corners above.
   * - The top's port-register tap no longer reads the func constraints; the
       three port registers of clk take one ``BUFx4f`` of their own, its
       delay measured (``flow/lds_top/port_register_tap.tcl``)
     - The scan inputs' hold repair; the eleventh pass's 178 ps of clock
       slew on the three registers hung on a net of the tree's third level.
   * - Leaf taps also move a register more than 25 um from its leaf's buffer
       to a leaf at least 10 um nearer, in both partitions
       (``flow/common/clock_leaf_taps.tcl``)
     - The lane's far leaf registers above.
   * - The routed ECO moves the lane's flag skew buffers to SLVT while the
       flag or ``req_ready`` stands over 46 ps after the mean, and moves the
       bank group's leaf buffers of port registers over 46 ps before it one
       flavour slower
     - Sign-off's 50 ps of port skew, read on the routed wires.
   * - The top puts a ``BUFx4f`` beside each bank-group output estimated over
       200 ps at placement (``flow/lds_top/resize.tcl``)
     - The top's pin over the slew limit.
   * - Two M4 track steps between the bank group's SRAM rows
       (``flow/lds_bank_group/macros.tcl``)
     - The eight routing markers.
   * - The routed ECO takes up to ten setup paths an endpoint and twenty
       rounds, and judges a clock gate by its enable alone
     - After the release build's ECO the lane's flag still missed by
       12.2 ps through an RVT ``XOR2`` on one of some 32 near-equal address
       comparisons that no round had reached, and the request's clock gate
       ``u_request/_8456_`` missed its gating check by 14.4 ps; on
       sign-off's parasitics its LVT flavour reads +11.7 ps and SLVT
       +21.6 ps (the setup time of ``ICGx1`` at SS is 70.6 ps in RVT at
       52 ps of slew). The ECO had judged the gate by its output too, the
       clock of its registers.
   * - A routed repair after the ECO, tried in both partitions and left out
       of their flows (below; ``flow/common/route_repair.tcl``): ``repair_design`` on the
       extracted wires for pins still over the slew limit, the new and
       resized cells legalized with the rest locked, and the nets whose pins
       changed, with the signal nets of the router's last markers, routed
       again. The extraction runs in a session of its own
       (``route_repair_spef.tcl``), since an extraction rewrites the wires
       of the database that it runs on.
     - The release build's lane left 5 markers after pass 20 (3 M3 spacing
       between VDD and signal nets near x = 106 to 117 um, 2 M4 shorts,
       ``VSS`` with ``net6172`` and ``_08155_`` with ``e1_bank[43]``), and the
       bank group 22 pins over the slew limit.

Release build
-------------

``make -j3 signoff`` in a clone at e4edba8, from empty folders: the two
partitions side by side (placement, the clock tree and global routing at 4
threads, detailed routing at 7 in the bank group and 8 in the lane), each
partition's sign-off beside the top's build, then the top's sign-off and the
project's own checks. It took about three and a half hours.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank group
     - Lane partition
     - Top
   * - Global route: overflow (usage); setup and hold after its repair
     - 16, let through (57.9%); -28.6, -9.4 ps
     - 0 (50.0%); -14.5, +2.0 ps
     - 0 (29.4%); -1.67, +9.15 ps
   * - Detailed route, markers after each pass
     - 22,394, 8,722, 8,711, 2,405, 1,235, 611, 365, 223, 163, 120, 74,
       50, 22, 16, 16, 16, 0 (passes 0 to 16, 1 h 0 min at 7 threads)
     - 17,792, 5,869, 5,235, 1,041, 578, 405, 331, 272, 191, 150, 121, 89,
       68, 52, 48, 25, 20, 20, 5, 5, 5 (passes 0 to 20, 1 h 55 min at 8
       threads)
     - 7,400, 1,134, 804, 46, 6, 6, 0 (17 min 41 s)
   * - Routed ECO (flow's extraction): setup, hold after
     - +10.25, -3.00 ps (142 swaps for setup, 7 for slew, 63 to slower
       flavours for hold); 22 pins over the slew limit after
     - -11.83, -1.82 ps (128 for setup, 21 for slew, 198 for hold)
     - +0.90, +6.75 ps (21 for setup, 144 for hold); 1 pin over the slew
       limit
   * - Sign-off setup at SS, hold at FF
     - +10.3 ps, +0.8 ps (estimates: SRAM typical-only)
     - -14.4 ps on 3 of 10,150 endpoints (the gating check of
       ``u_request/_8456_`` from ``req_valid``, ``e0_multi_pass`` and
       ``req_ready``), +0.5 ps
     - +6.5 ps, +10.0 ps, in func and in shift: ``slack`` passes
   * - Routing trace; lvs; drc in the deck's sampled windows
     - pass; pass; pass (36 of 110 windows)
     - 5 markers, 2 shorts; 2 shorts; 2 markers of M4.AUX.3 at
       (116.9, 15.1) um (36 of 84 windows)
     - pass; pass; pass (128 of 638 windows, 36 min 42 s)
   * - Pins over the slew limit
     - 22 at SS and FF, 16 at TT (worst ``_16225_/A``, 342.6 ps at FF)
     - none
     - 1 at SS (``_07668_/A``, 327.1 ps)
   * - Port skew at SS; clock slew at TT
     - 41.9 ps, passes; 82.2 ps on 1 of 1,635 pins
       (``u_bank3.staging[26]``)
     - 46.3 ps, passes; 59.2 ps, passes
     - 17.5 ps, passes; 104.2 ps on 1 of 4,408 pins
       (``u_clock_control.u_sync_force_on.q``)
   * - ir at SS: VDD, VSS
     - 0.718%, 1.229% (8.6 mV at ``clkbuf_2_3_0_clk_regs``, (63.9, 41.0) um)
     - 0.509%, 0.519%
     - 3.79%, 2.63% at ``u_lane`` (``tool:`` row); the top's own cells
       1.157%, 1.066%
   * - Power (typical corner, the bench's workload), cell area
     - 12.37 mW, 2,401.2 um2
     - 11.91 mW, 3,990.3 um2
     - 73.97 mW, 3,001.1 um2

Each level's ``signoff run`` read SIGNOFF FAIL. The bank group fails on
``electrical`` (no row) and on ``routing``, which passes everywhere under a
row that had nothing left to cover; ``clocks`` and ``ir`` are open. The lane
fails on ``routing``, ``drc`` and ``lvs`` (the five markers) and on
``clocks``, which passes under a row with nothing left; ``slack`` is open.
The top fails on ``slack``, which passes in both modes at every corner under
a row with nothing left, and on ``record`` (the hold figure moved from
-45.8 to +10.0 ps); ``clocks``, ``electrical``, ``ir`` and ``levels`` are
open. The rows that had nothing left to cover were removed, and the figures
were recorded again with ``--record``.

The scan inputs' hold at the top, -45.8 ps on the eleventh pass, passes:
the worst hold in shift is the same +10.0 ps at FF as in func. The three
port registers of clk stand within 17.5 ps of the mean and no longer show
in the clock slew; the one pin now over the clock slew limit is the first
flop of the force-on synchronizer, not traced. The bank group's routing
markers are gone with the gap between its SRAM rows. The lane's routing,
clean on the eleventh pass, now ends with five markers, around x = 106 to
117 um, where the far-leaf moves had added clock wiring; that link was not
traced.

Pictures of the routed levels: ``images/bank_group_routed_twelfth.png``,
``images/lane_routed_twelfth.png`` and ``images/top_routed_twelfth.png``
(``make -f flow/flow.mk image-routed-bank-group``, ``image-routed-lane`` and
``image-routed-top`` on the release build). Worst setup paths at SS:
``reports/bank_group_twelfth_pass_worst_path.txt``,
``reports/top_twelfth_pass_worst_path.txt``.

.. image:: images/bank_group_routed_twelfth.png
   :width: 45%

Lane: the routed ECO again
--------------------------

On a copy of the release build's lane, its routed database before the ECO
(``5_3_fillcell.odb``) went through the ECO of 5e15266, fill, GDS and the
views, and ``signoff run signoff/lds_lane.toml -j 4 --record``, in a clone at
5e15266 with the build's time stamps moved forward so that no earlier stage
ran again. The wires are the release build's: only threshold-voltage
flavours changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release build (e4edba8)
     - ECO of 5e15266
   * - Routed ECO (flow's extraction): setup after; swaps
     - -11.83 ps; 128 for setup, 21 for slew, 198 for hold
     - -0.98 ps; 374 for setup (the clock gate ``u_request/_8456_`` to LVT,
       -11.8 to +14.2 ps at its enable), 21 for slew, 205 for hold; 1,814
       SLVT cells
   * - Sign-off setup at SS; hold at FF
     - -14.4 ps on 3 endpoints; +0.5 ps
     - +0.5 ps (``req_addr[15]`` to ``u_request/e0_multi_pass``); +0.5 ps:
       ``slack`` passes
   * - Port skew at SS; clock slew at TT
     - 46.3 ps; 59.2 ps
     - 48.2 ps (``req_ready``, 48.2 ps after the mean); 59.2 ps:
       ``clocks`` passes
   * - Routing, drc, lvs; electrical; ir; power; cell area
     - 5 markers, 2 shorts; pass; 0.519%; 11.91 mW; 3,990.3 um2
     - the same wires; pass; 0.519%; 11.92 mW; 3,990.3 um2

``signoff`` read SIGNOFF FAIL on ``routing``, ``drc`` and ``lvs`` (the five
markers) and on ``slack`` and ``clocks``, which pass under rows with nothing
left to cover; those two rows were removed. The worst path is in
``reports/lane_twelfth_pass_worst_path.txt``. The top was not rebuilt on this
lane: its sign-off read the release build's lane. Since the ECO changes only
flavours, whose footprints and pins are the same, flat timing was also run
on the release build's top and bank group with this lane's sign-off netlist
and parasitics (``make -f checks/checks.mk flat-timing`` with
``FLAT_SIGNOFF`` at those three folders): setup -31.5 ps at SS on 30 lane
endpoints (TNS -232.2 ps; ``req_addr[79]`` to ``u_request/e0_multi_pass``),
32.0 ps worse than the lane alone, and hold -7.8 ps at FF on the same 8 lane
endpoints as on the release build. The request inputs into E0 read about
32 ps worse flat than under the lane's own port budget on both lanes. On the
worst flat path the port delay counts from 765.0 ps, the top's wire and
buffers bring the bit to the lane's pin 112.8 ps after the 450 ps outside
(the lane's budget allows 100), and the flag's clock arrives at 737.2 ps,
28 ps before the reference; in the lane alone the flag stands 48.2 ps after
its own reference. Which of the two trees to move was not decided.

Trials that did not enter the flow
----------------------------------

The routed repair (``flow/common/route_repair.tcl``) was run on copies of
both partitions after the new ECO. In the bank group, ``repair_design`` on
the 22 slew pins changed 124 cells, 226 nets lost their wires, and the
detailed route read 8,862 and 1,727 markers after its first two iterations
and then stopped on ``ret_bank2[5]/SE``, a pin without an access point
beside the new cells (DRT-1231). In the lane, the six nets of the five
markers were routed again: 172, 152, 146, 39 and 35 markers after iterations
0 to 4, at 4 to 10 minutes each, and it was stopped. On the flow's small
example design the same script had cleared 67 pins over a tightened slew
limit and routed two named nets clean. Neither partition runs it; it stays
as ``make -f flow/flow.mk route-repair-lane``.

The project's own checks
------------------------

Run by the release build after the sign-off runs:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state reset run, and its failing runs
     - passes; the failing runs fail as they should
   * - Idle power (final databases, typical corner)
     - passes: 7.6% of busy standard-cell power (bank groups 0.2%, lane
       11.2%, the top's own cells 23.3%)
   * - Top IR over the top's own cells (sign-off's node voltages)
     - passes: 1.157% on VDD at ``clkload0``, 1.066% on VSS, against 2.2%;
       its run on a 1.0% limit fails
   * - Scan shift of every chain on the final netlists
     - passes at every level
   * - Clock report
     - fails: inside the bank group its SRAM clock pins are +65.5 ps from
       its own mean at SS (296.6 ps), and across the block the SRAM pins of
       groups 1 to 3 are +51.2 to +52.6 ps from the mean (753.5 ps); the
       lane's ``clk_stage`` gates pass
   * - Flat timing
     - fails: setup -33.7 ps on 22 lane endpoints (request addresses into
       ``e0_multi_pass``, ``req_ready`` and ``e0_same_dword``; the lane
       alone reads -14.4 ps), hold -7.8 ps on 8 lane endpoints (the lane
       alone +0.5 ps); shift passes; the bank groups and the top's own paths
       pass
