First pass to GDS: lane partition and bank group
================================================

These runs took the lane partition and the bank group from their global-routed
databases through a detailed route of fixed length, fill, the final report
and the GDS, and then ran ``signoff`` whole on each. Neither route is clean, so
neither level is signed off. The runs show what the first sign-off finds
besides the routing, and they give the first extracted timing, power and
static drop of a partition. The top was not routed (runs, Top with the west
pin block).

Settings
--------

The lane's detailed route stalled between 10,800 and 12,900 markers in the
earlier record, and the bank group's took about 20 minutes a pass, so both
routes now stop after a fixed pass (``DETAILED_ROUTE_END_ITERATION``): pass 4
for the lane at 6 threads and pass 10 for the bank group at 8. Antenna repair
after detailed routing is left out, since each round would route the block
again. The bank group's global route ends 8 over capacity, and
``flow/common/grt_allow_overflow.tcl`` lets every global route and antenna
repair of that stage end with overflow. Without it, the stage stopped twice:
on the route after power recovery (``GRT-0116``), and after the antenna
repair on the parasitics estimate (``EST-0005``), because each call clears the
router's permission.

Lane partition
--------------

The route started from the global-routed database of the earlier record
(commit cd4e7aa's flow; the pin script of 133414c places every pin alike). At
6 threads its first four passes gave exactly the counts of the 4-thread route,
and the fifth went on:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Violations
     - 23,903
     - 12,330
     - 12,917
     - 8,678
     - 7,860
   * - Time (min)
     - 26
     - 33
     - 31
     - 35
     - 24

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7860.
   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0    504      0    260      0     53      0
   EOL                 85      0    281      0    191      0    126      0     13
   Metal Spacing       89      0    411      0     90      0    113      0     13
   Short              314     58    964     28    448     24    385      8     17
   eolKeepOut         396      0    978      0   1284      0    654      0     66

The picture (``images/lane_routed.png``) draws the wires of M2 to M6 from the
GDS, M6 last. M6 covers nearly the whole strip with horizontal runs, which is
the shortage of horizontal track that the earlier records describe.

The final report and the GDS followed in 6 minutes. ``signoff run`` took 24
minutes at 6 threads; a second whole run, with ``--record``, gave
``runs/signoff.csv`` its first figures of the strip, after an allowance for
the 34 unread byte-offset inputs was added (next section). Its verdict is
FAIL, and each failing check stands in ``signoff/pending``:

.. list-table:: Sign-off of the lane partition, routed after pass 4
   :header-rows: 1

   * - Check
     - Result
   * - routing
     - 7,861 router markers (cut shorts, cut spacing, metal spacing)
   * - drc
     - 607 markers in the deck's sampled windows (36 of 84), M4 and M5 spacing and bends
   * - lvs
     - 200 shorts (the deck-free trace of the GDS's metal to the cells' pins)
   * - slack
     - setup -59.6 ps at SS on 31 of 10,150 endpoints, output setup -17.4 ps; hold +3.5 ps at FF
   * - electrical
     - 83 pins over the 0.32 ns slew limit at SS (worst 0.446 ns), one over the capacitance limit
   * - clocks
     - clock slew 66.9 ps at TT on 2 of 5,070 pins, against 60 ps; latency 304 ps at SS, skew 61 ps
   * - gatesim
     - the ring test fails on the routed netlist from every start, the other 15 runs pass
   * - ir
     - passes: 3.84 mV, 0.55% of 0.7 V against the partition's 0.8%, at 12.0 mW
   * - passing
     - lock, design, bench, coverage, mutants (90% and 80%), size, structure, equiv, rtl, crossings, placement, grid, parasitics, corners, power, constrained, sdc, exceptions

Most of the misses follow from the unfinished route. The worst setup path
(``u_pass.pending[2]`` to the east column's bank write enable) crosses the
strip, and the slew misses sit on long request nets. The static drop is the
first measured one, with the M6 straps every 10.8 um; it is within the
partition's share.

Two findings do not come from the route. The structure check listed 34 unread
inputs: bits 1:0 of each lane's address and of the offset, which the interface
ignores (Interface, section Addresses). They are now listed under
``[[allow]]`` in ``signoff/lds_lane.toml`` with that reason. The gate-level
run of the ring test on the routed netlist returns one beat late from 3,090 ns
on (tag 64 where 63 is due), from every start, while the synthesized netlist
passes the same run and the equivalence and RTL checks pass. The cause was found
after this run: the ring case raises ``test_mode`` during traffic, and the flow
puts the test enable of the inferred register-level gates on ``test_mode``, so
their registers load every cycle while it is high (review table, and
``signoff/pending``).

The lane-level mutant run (the strip tested through the top's bench) caught
27 of 30 mutants and 16 of 20 in control logic, which passes the bar, but
seven survived. Two of them, a stuck bit in the same-dword compare of two lane
pairs, showed that no case put two lanes on dwords one address bit apart. The
``conflicts`` case now sweeps every lane pair and every bit of ``addr[15:2]``
with full-mask loads (1,675 two-pass beats, ``ref/lds_cases.py``), and the
lane's run then caught 29 of 30 (``--only mutants``, seed unchanged). The top's
run stayed at 27 of 30 and 17 of 20 with the same survivors as before
(runs, RTL, testbench, coverage and mutants). The five lane survivors left,
read against the RTL, change no port:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no test at the ports catches it
   * - ``read_first`` inverted in the read-pending term
     - the term only drives the stage clock gate's enable, and the one edge that it closes loads nothing, so only power changes
   * - west column's data and return-bank loads stuck at 1 (two mutants)
     - the extra loads only change fields that are read with a write or return enable, and every pass that sets one loads the register anyway
   * - E1 load enable stuck at 1
     - E0 changes only when a beat is accepted, and E1 loads at the next edge anyway
   * - return tracking not cleared by reset
     - the strip's clock runs through reset, so the tracking drains in any reset of the specification's 40 ns minimum; only an illegal 2-cycle reset shows it

Bank group
----------

The bank group started from the clock-tree database of run C in the earlier
record (the flow as committed, 15,282 cells at synthesis). Its global route
ended 8 over capacity as before (wirelength 305,887 um), and the repair on
global-route parasitics left setup at -143.8 ps and hold at +10.0 ps. The
setup repair had reached -4.6 ps before the hold repair added 109 hold cells.
Detailed routing at 8 threads converged slowly but steadily:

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
     - 23,376
     - 11,198
     - 10,232
     - 3,948
     - 2,618
     - 1,976
     - 1,536
     - 1,336
     - 1,202
     - 1,047
     - 935
   * - Time (min)
     - 15
     - 19
     - 16
     - 21
     - 15
     - 16
     - 16
     - 15
     - 13
     - 18
     - 24

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 935.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0     32      0     13      0      4      0
   EOL                  0     56      0     33      0     16      0      2      0      1
   Metal Spacing        2     22      0     47      0     13      0      3      0      1
   Short                0    137      4     69      0     23      0      4      0      1
   eolKeepOut           0    237      0    108      0     81      0     15      0      6

Passes 8 to 10 took longer because the machine also ran the lane's sign-off
and CI. The picture (``images/bank_group_routed.png``) draws M2 to M6 from the
GDS. The SRAMs are not drawn, since the kit's GDS leaves their cells empty:
M6 crosses them with the request broadcast, and M5 runs up the pockets.

``signoff run`` took 10 minutes at 8 threads, with ``--record``. Its verdict
is FAIL, and each failing check stands in ``signoff/pending``:

.. list-table:: Sign-off of the bank group, routed after pass 10
   :header-rows: 1

   * - Check
     - Result
   * - routing
     - 929 router markers, 921 of them in the band between y = 5 and 15 um
   * - drc
     - 26 markers in the deck's sampled windows (M4, M6 and V4 spacing)
   * - lvs
     - 36 shorts; the SRAMs are black boxes with their LEF pins
   * - slack
     - setup -186.6 ps at SS on 57 of 3,959 endpoints (estimates where a path touches an SRAM); hold +4.0 ps at FF
   * - clocks
     - port skew 53.3 ps at SS against 50 ps, on 57 of 1,291 port registers; latency 333 ps, skew 109 ps
   * - electrical
     - 83 pins over the 0.32 ns slew limit at SS (worst 0.399 ns)
   * - ir
     - passes: 4.93 mV, 0.70% against the partition's 0.8%, at 12.2 mW
   * - passing
     - lock, design, bench, gatesim, coverage, mutants (100% and 80%), size, structure, equiv, rtl, crossings, placement, macros, grid, parasitics, corners, power, constrained, sdc, exceptions

The worst path runs from the request input ``xbar_req_data[506]`` to its E4
register. Its 550 ps input budget is followed by three ``HB4xp67`` hold cells
that the repair after global routing added, 218, 194 and 106 ps at SS, so the
data reaches the register 184 ps late. The E4 data registers sit behind the
group's clock gate, whose branch reaches them up to 53 ps after the ports'
mean arrival, so the fast corner asks for hold delay at those inputs, and the
delay cells are about three times slower at SS than at FF. The port skew miss
is the same branch. A first fix is to bring the gated branch to the mean
arrival, so that the inputs need no delay cells, rather than to add margin.

What failed or was not run
--------------------------

- Neither route is clean. Both were stopped after a fixed pass, so the
  drc, lvs and routing figures count what was left, and the deck ran on
  sampled windows (36 of 84 on the strip).
- Antenna repair after detailed routing was left out. signoff has no antenna
  rules for this kit, so nothing judged antennas.
- The lane's gate-level ring test fails on the routed netlist; the cause is
  not found.
- The partitions' views (LEF and a Liberty view of each corner, each in a
  session of its own) were written from the routed databases after two faults
  in ``write_views.tcl`` were fixed (it did not load the flow's helper
  procedures, and the flow's Liberty reader overwrote its ``corner``
  variable), but the top was not placed or routed on them. There is
  no top GDS, no whole sign-off of the top, and no flat timing or clock report
  on routed parasitics.
- The scan shift run passed on both routed netlists: 32 chains of the lane
  and 8 of the bank group, with no mismatch (``make scan-shift LEVEL=...
  ODB=.../6_final.odb``).
- Timing through the SRAMs rests on their typical-only view and is an
  estimate.
