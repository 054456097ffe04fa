====
Runs
====

Every run below was made from the commit named in its row. Placement, the
clock tree and global routing ran at 4 threads (the top at 8 from its sixth
pass), detailed routing at 4 to 8 as its record says. Setup figures are at the slow corner (SS, 0.63 V, 100 C) with
5% OCV derates and 30 ps setup uncertainty, with ideal clocks before a level's
clock tree and propagated clocks after it. Hold is at the fast corner.
Overflow is the global router's total, and DRC the detailed router's count
where a run reached detailed routing. Area is standard-cell area without fill,
taps included. Figures that rest on the SRAM's typical-only Liberty (every
bank-group path through a macro) or on a partition's clock-tree view are
estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Commit
     - Record
   * - rtl-bench
     - lds_top
     - RTL bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - 51ec3d8
     - RTL, testbench, coverage and mutants
   * - reset-scan
     - every level
     - four-state reset run, scan shift of every chain
     -
     -
     -
     -
     -
     -
     - de86e5f
     - Reset and scan simulations
   * - bank-group-place
     - lds_bank_group
     - placement
     - +139.6
     - 0
     - -9.5
     - 278 (trial)
     -
     - 2,146.8
     - cb77c89
     - Bank group through placement
   * - lane-place-1
     - lds_lane
     - placement and repair
     - -49.7
     - -69.7
     - -0.04
     -
     -
     - 3,460
     - 51ec3d8
     - Lane partition through placement
   * - lane-place-2
     - lds_lane
     - placement and repair
     - -3.2
     - -5.2
     - -0.3
     -
     -
     - 3,537.5
     - 3db426c
     - Lane partition through placement
   * - top-place
     - lds_top
     - placement and repair
     - -71.2
     - -7,138
     - -0.2
     -
     -
     - 2,547.6 (own)
     - 0978554
     - Top through placement
   * - top-place-2
     - lds_top
     - placement, repair, global route
     - -82.1
     - -5,190
     -
     - 684,266 (first pass, not converged)
     -
     -
     - 04aac45
     - Top through placement
   * - lane-cts
     - lds_lane
     - clock tree and repair (third tree run), trial global route
     - -29.5
     - -47
     - 10 (margin met)
     - 11,613 (not converged)
     -
     - 3,942 (56.1%)
     - eb39d48
     - Lane partition: column pins, clock tree and global route
   * - idle-power
     - every level
     - workload at gate level on the clock-tree databases, typical corner
     -
     -
     -
     -
     -
     -
     - eb39d48
     - Idle power on the clock tree databases
   * - clock-flat
     - every level
     - clock report and flat timing on the clock-tree databases, estimated parasitics
     -
     -
     -
     -
     -
     -
     - eb39d48
     - Clock report and flat timing on the clock tree databases
   * - top-columns
     - lds_top
     - placement, clock tree, branch balance (timing only), trial global route stopped
     - -30.1
     - -394
     - -2.5 (balanced tree, not repaired)
     - not converged, stopped
     -
     - 17,403 instances
     - 2cab81c (pins of eb39d48)
     - Top with the request copies by column: placement and clock tree
   * - bank-group-route-A
     - lds_bank_group
     - global route with repair, detailed route stopped after 2 iterations
     - -55.1
     - -278
     - -20.7
     - 0
     - 8,200 after 2 iterations
     - 2,460.9 (55.3%)
     - 32c68cf, working tree
     - Bank group through routing
   * - bank-group-route-B
     - lds_bank_group
     - the same with a screen over the band
     - -51.1
     - -169
     - -3.1
     - 0
     - 9,479 after 2 iterations
     - 2,398.4 (53.9%)
     - 32c68cf, working tree
     - Bank group through routing
   * - lane-route
     - lds_lane
     - clock tree, global route (converged), detailed route stopped in pass 3
     - -3.2 (global route)
     - -6.2
     - +9.7
     - 0
     - 12,917 after pass 2, not converged
     - 3,969 (56.5%)
     - 32c68cf (RTL), flow of the commit that adds its record
     - Lane partition through routing
   * - top-west
     - lds_top
     - placement, clock tree, trial global routes stopped
     - -14.4
     - -101
     - +4.3
     - at least 43,559 after 5 extra iterations, stopped
     -
     - 2,477.5 (15,855 cells)
     - d120f11 (lane pins of the lane-route run)
     - Top with the west pin block: placement, clock tree and a trial global route
   * - top-m7
     - lds_top
     - global route of top-west's clock-tree database with M7 counted in full
     -
     -
     -
     - 17,146 after 25 extra iterations (12 vertical), stopped
     -
     -
     - 02a39be
     - Top with the west pin block: placement, clock tree and a trial global route
   * - top-clear
     - lds_top
     - placement, clock tree, trial global route with the channels' middles clear
     - +0.78
     - 0
     - +6.68
     - 24,737 after 10 extra iterations, stopped
     -
     -
     - 02a39be and the trial's blockages (taken out)
     - Top with the west pin block: placement, clock tree and a trial global route
   * - lane-first-pass
     - lds_lane
     - detailed route to pass 4, fill, GDS, sign-off
     - -59.6
     - -684
     - +3.5
     - 0 (earlier global route)
     - 7,861
     - 3,947.3
     - 02a39be
     - First pass to GDS: lane partition and bank group
   * - bank-group-first-pass
     - lds_bank_group
     - global route, detailed route to pass 10, fill, GDS, sign-off
     - -186.6
     - -1,551
     - +4.0
     - 8
     - 929
     - 2,330.0
     - 02a39be
     - First pass to GDS: lane partition and bank group
   * - bank-group-second-pass
     - lds_bank_group
     - clock tree with balanced branches, global route, detailed route to pass 10, fill, GDS, sign-off
     - -44.1
     - -479.5
     - +2.9
     - 2
     - 434
     - 2,342.3
     - 0e6fdc5
     - Second pass: bank group with balanced branches, and the top to GDS
   * - top-first-pass
     - lds_top
     - placement on the routed views with 15 um channels, clock tree, global route, detailed route to pass 2, fill, GDS, sign-off
     - -124.6
     - -4,765
     - -38.9 (SS), -14.0 (FF)
     - 817
     - 3,744
     - 2,821.4
     - 78f1c1f
     - Second pass: bank group with balanced branches, and the top to GDS
   * - bank-group-third-pass
     - lds_bank_group
     - release run from a clean clone: synthesis to detailed route pass 10, timing ECO, fill, GDS, views, sign-off
     - +3.1
     - 0
     - +0.1
     - 0
     - 85
     - 2,342.9
     - 57b7362, ECO stage 22bb7b6
     - Third pass: timing ECO stage, release run, and the top on the second-pass views
   * - lane-second-pass
     - lds_lane
     - release run from a clean clone: synthesis to detailed route pass 4, timing ECO, fill, GDS, views, sign-off (netlist unreadable)
     - -19.9
     - -27.6
     - +6.2
     - 0
     - 2,783
     - 3,947.9
     - 57b7362, ECO stage 22bb7b6
     - Third pass: timing ECO stage, release run, and the top on the second-pass views
   * - top-second-pass
     - lds_top
     - placement on the bank group's second-pass views, clock tree, global route, detailed route to pass 4, timing ECO, fill, GDS, sign-off without drc and lvs (netlist unreadable)
     - -55.4
     - -347.3
     - -5.1 (SS), met (FF)
     - 777
     - 1,240
     - 2,771.1
     - e68b5dd, ECO stage 22bb7b6
     - Third pass: timing ECO stage, release run, and the top on the second-pass views
   * - bank-group-third-pass-eco2
     - lds_bank_group
     - the release run's third pass, timing ECO again (slew swaps), fill, GDS, views, sign-off
     - +3.1
     - 0
     - +0.1
     - 0
     - 85
     - 2,342.9
     - 57b7362, ECO stage 63fcd85
     - Fourth pass: scan port isolation, the lane and the top rebuilt, and the ECO's new swaps
   * - lane-third-pass
     - lds_lane
     - synthesis to detailed route pass 4, timing ECO, fill, GDS, views, sign-off
     - -9.2
     - -11.1
     - +4.9
     - 0
     - 2,828
     - 3,959.4
     - 63fcd85
     - Fourth pass: scan port isolation, the lane and the top rebuilt, and the ECO's new swaps
   * - top-third-pass
     - lds_top
     - synthesis on the bank group's third-pass and the lane's second-pass views, detailed route to pass 4, timing ECO, fill, GDS, sign-off on the lane's third-pass views without lvs
     - -9.7
     - -74.1
     - -6.5 (SS), -2.4 (FF)
     - 747
     - 1,569
     - 2,863.6
     - 63fcd85, sign-off constraints 720d44a
     - Fourth pass: scan port isolation, the lane and the top rebuilt, and the ECO's new swaps
   * - top-fourth-pass
     - lds_top
     - synthesis on both partitions' final views with the 100 ps input slew limit, detailed route to pass 4, timing ECO, fill, GDS, sign-off without bench, coverage, mutants, drc and lvs
     - -10.8
     - -187.2
     - -32.5 (SS), -6.4 (FF)
     - 1,594
     - 3,395
     - 3,081.5
     - e10a0ef
     - Fifth pass: a slew limit at the partitions' pins, and the top rebuilt on the final views
   * - bank-group-fourth-pass
     - lds_bank_group
     - synthesis to detailed route pass 10 (7 threads), timing ECO, fill, GDS, views, sign-off
     - -8.8
     - -13.5
     - -12.0
     - 0
     - 276
     - 2,367.3
     - bcba3e0
     - Sixth pass: every level rebuilt, 19.5 um channels and closed side margins at the top
   * - lane-third-pass-rebuilt
     - lds_lane
     - the same build as lane-third-pass, detailed route at 8 threads; same figures
     - -9.2
     - -11.1
     - +4.9
     - 0
     - 2,828
     - 3,959.4
     - bcba3e0
     - Sixth pass: every level rebuilt, 19.5 um channels and closed side margins at the top
   * - top-sixth-pass
     - lds_top
     - synthesis on both rebuilt partitions' final views, 8 threads, detailed route to pass 12, timing ECO, fill, GDS, sign-off without bench, coverage, mutants, drc and lvs
     - -36.4
     - -1,898
     - -6.5 (FF)
     - 0
     - 4
     - 3,016.8
     - c693ea6
     - Sixth pass: every level rebuilt, 19.5 um channels and closed side margins at the top
   * - bank-group-fifth-pass
     - lds_bank_group
     - the fourth pass's global route, detailed route to pass 20 (7 threads), timing ECO, fill, GDS, views, sign-off
     - -3.5
     - -3.5
     - -11.1
     - 0
     - 28
     - 2,367.3
     - 39c1fe3
     - Seventh pass: both partitions routed to pass 20
   * - lane-fourth-pass
     - lds_lane
     - the third pass's global route, detailed route to pass 20 (8 threads), timing ECO, fill, GDS, views, sign-off
     - -11.7
     - -16.1
     - +5.0
     - 0
     - 438
     - 3,959.4
     - 39c1fe3
     - Seventh pass: both partitions routed to pass 20

   * - bank-group-eighth-pass-eco
     - lds_bank_group
     - the fifth pass's route, the timing ECO with its hold pass, fill, GDS, views, sign-off
     - -3.5
     - -3.5
     - +2.2
     - 0
     - 28
     - 2,367.3
     - c38bf9c
     - Eighth pass: hold swaps in the routed ECO, the lane's clock aimed late, and the top rebuilt
   * - lane-eighth-pass-eco
     - lds_lane
     - the fourth pass's route, the timing ECO with its hold pass, fill, GDS, views, sign-off
     - -10.2
     - -11.6
     - +6.0
     - 0
     - 438
     - 3,959.4
     - c38bf9c
     - Eighth pass: hold swaps in the routed ECO, the lane's clock aimed late, and the top rebuilt
   * - top-eighth-pass
     - lds_top
     - synthesis on the seventh pass's partition views, lane clock pins 30 ps late, 8 threads, detailed route to pass 12, timing ECO with hold pass, fill, GDS, sign-off without bench, coverage, mutants, drc and lvs
     - -2.2
     - -3.7
     - +1.5
     - 0
     - 2
     - 2,929.5
     - c38bf9c
     - Eighth pass: hold swaps in the routed ECO, the lane's clock aimed late, and the top rebuilt

   * - top-ninth-pass
     - lds_top
     - synthesis on the eighth pass's partition views, core synchronizer fenced apart, 1 um row halos, 8 threads, detailed route to pass 12, timing ECO with hold pass, fill, GDS, sign-off without bench, coverage and mutants (drc in its own run)
     - -1.5
     - -2.6
     - +6.8
     - 0
     - 0
     - 2,903.8
     - 405a9b2
     - Ninth pass: the top rebuilt with the core synchronizer moved and wider row halos
   * - lane-screen-trial
     - lds_lane
     - placement, clock tree and global route with the south band's density screen (trial from the release build's floorplan)
     - -11.1
     - -19.1
     - +9.9
     - 0
     -
     - 3,955 (56%)
     - 1895b92
     - Tenth pass: density screens at the lane's pin edge, and a release build
   * - bank-group-screen-trial
     - lds_bank_group
     - placement, clock tree and global route with a density screen over the band's lowest 8 um (trial); the global-route repair stopped on GRT-0228, and with buffer removal skipped (not committed) it ended as shown
     - -87.3
     - -263.1
     - -12.6
     - 2
     -
     -
     - 9d9a3fa
     - Tenth pass: density screens at the lane's pin edge, and a release build
   * - lane-tenth-pass
     - lds_lane
     - release build from an empty folder: south band screened in global placement, detailed route to pass 16, timing ECO, fill, GDS, views, sign-off
     - +0.17
     - 0
     - +0.53
     - 0
     - 0
     - 3,988.9
     - 9d9a3fa (lane files as at 7ebb354)
     - Tenth pass: density screens at the lane's pin edge, and a release build
   * - top-tenth-pass
     - lds_top
     - release build on the partitions' tenth-pass views: slew margin 10%, req_valid buffered below the strip, port stubs held before global routing; 8 threads, detailed route to pass 7 (0 markers), timing ECO with hold pass, fill, GDS, sign-off without drc (drc in its own run)
     - +16.0
     - 0
     - +4.0
     - 0
     - 0
     - 2,896.5
     - 0190927
     - Tenth pass: density screens at the lane's pin edge, and a release build
   * - lane-eleventh-pass
     - lds_lane
     - from an empty folder: leaves of 20 within 20 um, repair to 80% of each slew limit; 8 threads, detailed route to pass 19 (0 markers), timing ECO, fill, GDS, views, sign-off
     - -16.3
     - -152.2
     - +7.4
     - 0
     - 0
     - 3,986.2
     - 9eccc39
     - Eleventh pass: hold budget at the bank group's inputs, lane slews, leaves and slow lane outputs
   * - bank-group-hold-budget-trial
     - lds_bank_group
     - 30 ps input hold budget only, from the release build's placement: clock tree, global route, detailed route stopped in pass 10 (85 markers after pass 9, passes 8 and 9 each 37 minutes on one thread); figures at global route
     - -15.5
     - -35.5
     - +0.1
     - 0
     - 85
     -
     - 2c12f86
     - Eleventh pass: hold budget at the bank group's inputs, lane slews, leaves and slow lane outputs
   * - bank-group-eleventh-pass
     - lds_bank_group
     - from an empty folder: 30 ps input hold budget, leaf taps, repair to 80% of each slew limit; detailed route to pass 20 at 7 threads (8 markers), timing ECO, fill, GDS, views, sign-off (SRAM paths are estimates)
     - +10.2
     - 0
     - +4.2
     - 0
     - 8
     - 2,320.9
     - 5e3f652
     - Eleventh pass: hold budget at the bank group's inputs, lane slews, leaves and slow lane outputs
   * - top-on-tenth-bank-group
     - lds_top
     - from an empty folder on the eleventh-pass lane and the tenth pass's bank group: lane outputs buffered beside the strip, port registers tapped to the mean; detailed route to pass 6 (0 markers), timing ECO, fill, GDS, sign-off without drc
     - -12.3
     - -35.3
     - -38.4 (shift)
     - 0
     - 0
     - 2,966.1
     - 9eccc39 (the top's files of 3388c60)
     - Eleventh pass: hold budget at the bank group's inputs, lane slews, leaves and slow lane outputs
   * - top-eleventh-pass
     - lds_top
     - from an empty folder on the eleventh-pass lane and bank group views; 8 threads, detailed route to pass 6 (0 markers), timing ECO, fill, GDS, sign-off without drc, drc in a run of its own
     - +7.2
     - 0
     - +9.9 (func), -45.8 (shift)
     - 0
     - 0
     - 2,995.9
     - 73f01b5 (the top's files of 3388c60)
     - Eleventh pass: hold budget at the bank group's inputs, lane slews, leaves and slow lane outputs
   * - bank-group-twelfth-pass
     - lds_bank_group
     - release build (``make -j3 signoff``) from an empty folder: two M4 track steps between the SRAM rows, leaf taps of far registers, port delays read on routed wires; detailed route to pass 16 at 7 threads (0 markers), timing ECO, fill, GDS, views, sign-off (SRAM paths are estimates)
     - +10.3
     - 0
     - +0.8
     - 16
     - 0
     - 2,401.2
     - e4edba8
     - Twelfth pass: port delays on routed wires, scan hold at the top, far leaves, the bank group's SRAM rows, routed repair
   * - lane-twelfth-pass
     - lds_lane
     - release build from an empty folder: far leaf registers moved, port delays read on routed wires; detailed route to pass 20 at 8 threads (5 markers), timing ECO, fill, GDS, views, sign-off
     - -14.4
     - -29.6
     - +0.5
     - 0
     - 5
     - 3,990.3
     - e4edba8
     - Twelfth pass: port delays on routed wires, scan hold at the top, far leaves, the bank group's SRAM rows, routed repair
   * - lane-twelfth-eco
     - lds_lane
     - the release build's routed database (before its ECO) with the ECO of ten paths an endpoint and clock gates judged by their enable; fill, GDS, views, sign-off
     - +0.5
     - 0
     - +0.5
     - 0
     - 5
     - 3,990.3
     - 5e15266
     - Twelfth pass: port delays on routed wires, scan hold at the top, far leaves, the bank group's SRAM rows, routed repair
   * - top-twelfth-pass
     - lds_top
     - release build from an empty folder on the release partitions' views: port register tap without the func constraints, a BUFx4f beside slow group outputs; detailed route to pass 6 at 8 threads (0 markers), timing ECO, fill, GDS, sign-off
     - +6.5
     - 0
     - +10.0 (func and shift)
     - 0
     - 0
     - 3,001.1
     - e4edba8
     - Twelfth pass: port delays on routed wires, scan hold at the top, far leaves, the bank group's SRAM rows, routed repair
   * - bank-group-thirteenth-pass
     - lds_bank_group
     - release build from an empty folder, the twelfth pass's flow (the same layout); sign-off with power and drop over the workload's busy window (SRAM paths and power are estimates)
     - +10.3
     - 0
     - +0.8
     - 16
     - 0
     - 2,401.2
     - 5b906ef (build), f995d0e (sign-off)
     - Thirteenth pass: the ring node's snapshot after a ring reset, power at full load, flat shift timing, coverage in CI
   * - lane-thirteenth-pass
     - lds_lane
     - release build from an empty folder with the routed ECO of 5e15266 (the same layout as lane-twelfth-eco); sign-off over the busy window
     - +0.5
     - 0
     - +0.5
     - 0
     - 5
     - 3,990.3
     - 5b906ef (build), f995d0e (sign-off)
     - Thirteenth pass: the ring node's snapshot after a ring reset, power at full load, flat shift timing, coverage in CI
   * - top-thirteenth-pass
     - lds_top
     - release build from an empty folder on those partitions' views, with the ring node's snapshot change; detailed route to pass 12 at 8 threads (2 markers), timing ECO, fill, GDS, sign-off over the busy window
     - -4.2
     - -4.6
     - +3.7 (shift), +7.2 (func)
     - 0
     - 2
     - 3,013.9
     - f995d0e
     - Thirteenth pass: the ring node's snapshot after a ring reset, power at full load, flat shift timing, coverage in CI
   * - top-fourteenth-pass
     - lds_top
     - from the thirteenth pass's placed top on the same partitions' views: partition pins aimed at the own registers' mean and trimmed by flavour after global route and in the routed ECO, edge strips on M2, M4 and M6, detailed route to pass 6 at 8 threads (0 markers), timing ECO, routed hold repair (one cell), fill, GDS, sign-off
     - +8.2
     - 0
     - +0.05 (shift), +7.6 (func)
     - 0
     - 0
     - 3,030.2
     - f637c0e
     - Fourteenth pass: the top's clock aims and trims, clear partition edges, a routed hold repair
   * - top-fifteenth-pass
     - lds_top
     - from the thirteenth pass's placed top on the same partitions' views: the stage gate clocked from the net of the lane's clk pin, pins trimmed to 2 ps, detailed route to pass 6 at 8 threads (0 markers), timing ECO, routed slew repair (one cell, 0 markers), fill, GDS, sign-off
     - +8.4
     - 0
     - +4.9 (shift), +5.6 (func)
     - 0
     - 0
     - 3,034.7
     - a9d86cf
     - Fifteenth pass: the stage gate on the lane's clock net, trims to 2 ps, a routed slew repair
   * - bank-group-sixteenth-pass
     - lds_bank_group
     - rebuilt from an empty folder at a9d86cf's flows (detailed route 22,394 to 0 markers over passes 0 to 16, as on the thirteenth pass), timing ECO, fill, GDS, views, sign-off with the own deck over the busy window
     - +10.3
     - 0
     - +0.8
     - 16, let through
     - 0
     - 2,401.2
     - this record's commit
     - Sixteenth pass: metal gaps at short edges, and the lane's last routing markers
   * - lane-sixteenth-pass
     - lds_lane
     - rebuilt from an empty folder at a9d86cf's flows (the thirteenth pass's layout through detailed routing, 5 markers), then the clean stage (10 passes at 8 threads, 1 marker) and the via trim (0), timing ECO, fill, GDS, views, sign-off over the busy window
     - -0.5
     - -0.5
     - +0.5
     - 0
     - 0
     - 3,990.3
     - this record's commit
     - Sixteenth pass: metal gaps at short edges, and the lane's last routing markers
   * - top-sixteenth-pass
     - lds_top
     - built from empty folders on the sixteenth pass's partitions' views: detailed route to pass 6 at 8 threads (0 markers), timing ECO, routed slew repair with a second SE pin's net routed again (0 markers), fill, GDS, sign-off
     - +9.8
     - 0
     - +0.1 (shift), +7.6 (func)
     - 0
     - 0
     - 3,034.0
     - this record's commit
     - Sixteenth pass: metal gaps at short edges, and the lane's last routing markers
   * - lane-seventeenth-pass
     - lds_lane
     - the route stage's layout of the sixteenth pass (an empty folder at a9d86cf's flows, 5 markers), then the via trim (1 marker) and the clean stage (0), timing ECO, fill, GDS, views, sign-off over the busy window; the same from an empty folder in a clean clone, identical
     - +1.9
     - 0
     - +0.5
     - 0
     - 0
     - 3,990.3
     - b44b3e2
     - Seventeenth pass: the markers' cure kept at the markers, and a finer clock trim
   * - top-seventeenth-pass
     - lds_top
     - built from empty folders on the seventeenth pass's lane views and the sixteenth pass's bank group views: detailed route to pass 7 at 8 threads (0 markers), timing ECO with the new trim, routed repair of one hold endpoint (0 markers), fill, GDS, sign-off
     - +9.6
     - 0
     - +4.5 (shift), +7.1 (func)
     - 0
     - 0
     - 3,040.7
     - 675da50
     - Seventeenth pass: the markers' cure kept at the markers, and a finer clock trim

Records
=======

- RTL, testbench, coverage and mutants
- Bank group through placement
- Lane partition through placement
- Top through placement
- Reset and scan simulations
- Lane partition: column pins, clock tree and global route
- Idle power on the clock tree databases
- Clock report and flat timing on the clock tree databases
- Top with the request copies by column: placement and clock tree
- Top with the west pin block: placement, clock tree and a trial global route
- Bank group through routing
- Lane partition through routing
- First pass to GDS: lane partition and bank group
- Second pass: bank group with balanced branches, and the top to GDS
- Third pass: timing ECO stage, release run, and the top on the second-pass views
- Fourth pass: scan port isolation, the lane and the top rebuilt, and the ECO's new swaps
- Fifth pass: a slew limit at the partitions' pins, and the top rebuilt on the final views
- Sixth pass: every level rebuilt, 19.5 um channels and closed side margins at the top
- Seventh pass: both partitions routed to pass 20
- Eighth pass: hold swaps in the routed ECO, the lane's clock aimed late, and the top rebuilt
- Ninth pass: the top rebuilt with the core synchronizer moved and wider row halos
- Tenth pass: density screens at the lane's pin edge, and a release build
- Eleventh pass: hold budget at the bank group's inputs, lane slews, leaves and slow lane outputs
- Twelfth pass: port delays on routed wires, scan hold at the top, far leaves, the bank group's SRAM rows, routed repair
- Thirteenth pass: the ring node's snapshot after a ring reset, power at full load, flat shift timing, coverage in CI
- Fourteenth pass: the top's clock aims and trims, clear partition edges, a routed hold repair
- Fifteenth pass: the stage gate on the lane's clock net, trims to 2 ps, a routed slew repair
- Sixteenth pass: metal gaps at short edges, and the lane's last routing markers
- Seventeenth pass: the markers' cure kept at the markers, and a finer clock trim

The layout pictures are in ``images/`` and the report excerpts in ``reports/``.
