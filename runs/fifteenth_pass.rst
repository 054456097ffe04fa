Fifteenth pass: the stage gate on the lane's clock net, trims to 2 ps, a routed slew repair
===========================================================================================

The fourteenth pass met setup, hold and routing at the top's sign-off, but two
of the project's own checks stood below the twelfth pass: flat timing missed
hold by 12.8 ps inside the lane (the twelfth pass read -7.8 ps), and the
clock report put the SRAM pins of bank group 0 0.8 ps beyond its 50 ps. This
pass finds the cause in the fourteenth pass's databases, changes the top's
flow, and runs the top again from its placed database. Both partitions are
those of the thirteenth pass; their flows are unchanged.

Causes
------

The lane's two clock pins at FF
    Read on the fourteenth pass's sign-off netlist and SPEF, one corner a
    session (``sta``, the top with its partitions' views), the stage gate
    ``u_gate_stage.u_icg`` hung on ``delaynet_41_clk``, where the tree
    splits for the lane. From there the ``clk`` pin came through three
    ``BUFx24`` delay buffers of the tree and six ``BUFx2`` balance buffers,
    and ``clk_stage`` through the gate (``ICGx5_ASAP7_75t_R``, 40.0 ps at SS
    and 17.5 ps at FF) and seven ``BUFx2``: 216.5 against 212.7 ps at SS,
    110.3 against 102.3 ps at FF. A gate and small buffers slow down more at
    SS than large buffers do, so a trim that holds the two pins together at
    SS leaves ``clk_stage`` early at FF, and on-chip variation acts on the
    whole 110 ps of separate branch. The lane's own run times its paths from
    ``clk_stage`` to ``clk`` with both pins at one arrival, and has 0.5 ps of
    hold on them.

Bank groups 0 and 1 in the clock report
    The trim stops within its tolerance, 4 ps, and left both groups at
    -17.6 and -17.4 ps against their -20 ps aim.

The change
----------

.. list-table::
   :header-rows: 1

   * - Where
     - Change
   * - ``flow/common/clock_balance.tcl``, ``BALANCE_GATE_TAP``
     - Before the balance, the named clock gate takes its clock from the net
       of the named partition pin. For the top, the stage gate now hangs on
       the net of the lane's ``clk`` pin (``delaynet_39_clk``), 24 um from
       its place, so that the two lane pins share the tree down to there and
       differ only in their own balance chains. The gate keeps its place.
   * - ``flow/lds_top/config.mk``, ``CLOCK_TRIM_TOLERANCE``
     - 2 ps in place of 4 ps. A step between the L and SL flavours of a
       balance buffer moves a pin about 2 ps at SS.
   * - ``flow/common/route_repair.tcl``, ``ROUTE_REPAIR_SLEW_CELL`` and
       ``ROUTE_REPAIR_ACCESS_PINS``
     - The routed wires of this pass put one pin over the slew limit
       (``_08139_/B``). ``repair_design`` has no parasitics in the repair's
       session (EST-0027) and judged the nets on wire load models: it
       buffered six scan-enable nets, and the detailed route stopped at
       ``u_request_pipe2.xbar_req_row[34]/SE`` without an access point
       (DRT-1231). With the slew cell set, each net with a pin over the limit
       gets one cell beside its driver instead (``BUFx4_ASAP7_75t_SL`` at the
       top). The nets of cells within a row of a changed cell are routed
       again, and so is the net of each pin named in
       ``ROUTE_REPAIR_ACCESS_PINS``: the named SE pin stopped the route again
       with its net untouched, and with its net routed again the repair
       routed clean.

On the clock-tree stage's estimates, before any trim, the ``clk_stage`` pin
now stands 5.1 ps before ``clk`` at FF for 7.7 ps before it at SS; the
fourteenth pass's tree read 12.2 and 9.5 ps.

The run
-------

The top ran from the thirteenth pass's placed database (``3_place.odb``; no
input of synthesis, floorplan or placement changed) through the clock tree,
global route, detailed route, timing ECO, routed repair and finish at 8
threads, on the thirteenth pass's partition views, then its sign-off and the
project's checks. The routed repair ran three times: twice it stopped
(DRT-1231), and the scripts were changed between the runs as above. Each run
read the same database, written by the timing ECO; the last one is that of
the scripts of the commit that carries this record.

.. list-table::
   :header-rows: 1

   * - Stage
     - Fourteenth pass
     - Fifteenth pass
   * - Clock tree: own branches after balance (estimate); hold buffers
     - 736.8 to 746.1 ps, own mean 742.1 ps; 732
     - 736.8 to 746.1 ps, own mean 742.2 ps; 635
   * - Global route: overflow; hold buffers; setup and hold after repair
     - 0; 881; +17.4 and +10.0 ps, and +24.3 ps of setup after the trim
     - 0; 1,033; +16.0 and +8.3 ps, and +22.8 and +9.8 ps after the trim
   * - Trim after global route (lane clk, clk_stage; groups 0 to 3)
     - from +21.2, +13.3; -40.3, -30.4, -25.3, -16.1 ps to +21.2, +21.2;
       -20.1, -16.0, -25.3, -16.1 ps in 6 steps (one taken back)
     - from +19.3, +4.0; -42.7, -32.6, -27.7, -17.9 ps to +19.3, +24.7;
       -22.5, -18.2, -12.9, -17.9 ps in 12 steps (three taken back); group 2
       crossed its aim in one step and stopped 7.1 ps after it
   * - Detailed route, markers after each pass
     - 7,227, 1,264, 947, 30, 15, 15, 0 (passes 0 to 6, 26 min)
     - 7,264, 1,294, 954, 84, 15, 15, 0 (passes 0 to 6, 30 min)
   * - Routed ECO: trim, then swaps; setup and hold after (flow's extraction)
     - trimmed to -17.6, -17.4, -20.7, -18.6 ps and the lane to +25.5,
       +21.7 ps; 30 setup, 2 slew and 165 hold swaps; +8.16 and -6.46 ps
     - the routed wires had moved the pins to +21.8, +33.9; -8.3, -5.2,
       -19.7, -3.8 ps, trimmed to +21.8, +20.9; -23.6, -20.3, -19.7, -18.4 ps
       in 7 steps; 27 setup, 1 slew and 132 hold swaps; +8.32 and +5.48 ps
   * - Routed repair
     - one ``BUFx2_ASAP7_75t_R`` for hold, 2 nets routed again, 0 markers
     - one ``BUFx4_ASAP7_75t_SL`` for the slew pin, 14 nets routed again
       (11 of them the neighbours', one the named SE pin's), 102, 2 and 0
       markers after passes 0 to 2; no hold endpoint under 0 ps

Sign-off of the top
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Twelfth pass
     - Fourteenth pass
     - Fifteenth pass
   * - Setup at SS (func)
     - +6.5 ps
     - +8.2 ps (``req_addr[190]`` to the lane's pin)
     - +8.4 ps (``req_addr[190]`` to the lane's pin)
   * - Hold at FF, func and shift
     - +10.0 and +10.0 ps
     - +7.6 and +0.05 ps
     - +5.6 and +4.9 ps
   * - Routing trace; lvs; drc in the sampled windows
     - pass; pass; pass
     - pass; pass; pass (128 windows)
     - pass (no marker); pass; pass (128 windows)
   * - Pins over the slew limit
     - 1
     - none
     - none
   * - Port skew at SS; clock slew at TT
     - not recorded
     - 35.7 ps; 33.3 ps
     - 22.7 ps; 35.0 ps: ``clocks`` passes
   * - Power over the busy window; cell area
     - over the whole run: 73.97 mW; 3,001.1 um2
     - 145.50 mW; 3,030.2 um2, 17,022 placed cells
     - 145.49 mW; 3,034.7 um2, 17,075 placed cells

``signoff run`` of the final top read SIGNOFF OPEN: 28 checks pass, and
``ir`` (the ``tool:`` row, tried again with signoff 1.6d: 7.02% on VDD and
4.86% on VSS at the lane's single node, as before) and ``levels`` (the
partitions' own runs) are open under their rows. ``--only
slack,size,placement,power --record`` then wrote the top's figures into
``signoff.csv``. The worst setup path is in
``reports/top_fifteenth_pass_worst_path.txt``.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Twelfth pass
     - Fourteenth pass
     - Fifteenth pass
   * - Clock report across the levels, SRAM pins from the block's mean (groups
       0 to 3), at SS
     - below 50, +51.2, +52.6, +51.7 ps
     - +50.8, +50.9, +47.6, +49.7 ps (mean 758.3 ps); the lane's branches at
       most +45.1 ps
     - +46.2, +49.5, +50.2, +51.4 ps (mean 756.1 ps); the lane's branches at
       most +44.4 ps; each group at or under its twelfth-pass figure
   * - Lane pins at SS and at FF (``clk``, ``clk_stage``)
     - not recorded
     - 502.7, 498.9 ps; 309.1, 300.2 ps
     - 498.3, 497.4 ps; 305.5, 303.9 ps
   * - Flat timing, setup at SS in func
     - -31.5 ps on 30 endpoints
     - -28.5 ps on 12 endpoints (TNS -92.6 ps)
     - -32.4 ps on 19 endpoints (TNS -149.4 ps), ``req_addr[254]`` to ``u_request/e0_multi_pass``
   * - Flat timing, hold at FF in func
     - -7.8 ps on 8 endpoints (before the lane's ECO)
     - -12.8 ps on 9 lane endpoints (TNS -72.3 ps)
     - -1.0 ps on 2 endpoints (TNS -1.8 ps), in func and in shift:
       ``u_permute.saved_tag[3]`` to ``u_return.track[19]`` in the lane, and
       -0.8 ps from ``u_request_pipe1.xbar_req_data[453]`` into bank group 1's
       ``data_q[453]``

The clock report is ``make clock-report`` on the final databases; flat
timing is ``make flat-timing`` on every level's sign-off netlist and SPEF. The
idle power run passes (8.2% of busy standard-cell power), and the top's
own-cell drop over the busy window reads 2.270% on VSS at the port buffer
``input281`` against 2.2% and 1.793% on VDD (row ``top_ir``). The failing runs
of these checks, the four-state runs and the scan shift runs were not run
again on this pass.

Flat setup into the lane
    The lane's ``clk`` pin stands 21.8 ps after the top's own registers'
    mean, within the trim's 2 ps of its +22 ps aim; on the fourteenth pass
    the 4 ps tolerance had left it at +25.5 ps. The request inputs into the
    lane's E0 registers count from that reference, so they lost about
    3.6 ps against the fourteenth pass and stand 0.9 ps short of the twelfth
    pass's -31.5 ps. The top's own sign-off, which reads the lane through its
    view, meets setup there by 8.4 ps; flat timing reads the same path about
    40 ps worse, as on every pass since the twelfth. A later aim for the
    lane's ``clk`` pin would take it back at the cost of the lane's
    outputs into the top and the clock report's lane branches (+42.9 ps on
    its free clock); it was not run.

Picture of the routed top: ``images/top_routed_fifteenth.png`` (``make -f
flow/flow.mk image-routed-top``).

.. image:: images/top_routed_fifteenth.png
   :width: 45%
