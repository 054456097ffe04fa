Ninth pass: the top rebuilt with the core synchronizer moved and wider row halos
================================================================================

The top was rebuilt from synthesis (405a9b2) on the partitions' current views,
those of the eighth pass's ECO, at 8 threads, with detailed routing to pass 12,
the routed ECO, fill and GDS, and signed off without bench, coverage and
mutants (``signoff run --only`` with every other check but drc, then drc alone
at 6 threads, each in its own folder). The project's floorplan check, IR check
over the top's own cells, clock report, flat timing and scan shift run read the
new databases.

.. image:: images/top_routed_ninth.png
   :width: 60%

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - The core reset synchronizer takes a fence of its own, 4 um tall, just
       north of the ring-gap fence, beside the event counters
     - On the eighth pass it stood by ``rst_n`` at the fence's southern end, on a
       leaf at the end of a long wire, 57.4 ps after the mean of the three
       registers on port paths of ``clk`` (limit 50).
   * - Rows stop 1 um short of the partitions' east and west edges (0.5 um)
     - The eighth pass's only short was a clock-tree delay buffer 0.65 um from
       bank group 2's edge, whose net came down from M7 onto M6 over the
       group's edge.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Eighth pass
     - Ninth pass
   * - Cells fenced: ring gap, core synchronizer
     - 847 (both)
     - 840, 7
   * - Detailed route, markers after each pass
     - 3,843, 597, 345, 11, 7, 7, 2 ... 2 (pass 12)
     - 6,976, 1,072, 674, 81, 8, 8, 0
   * - Routed ECO (flow's extraction): swaps; setup and hold after (ps)
     - 115 setup and slew, hold pass; -1.9, +7.0
     - 39 setup and slew, 96 hold; -9.5, +0.8
   * - Sign-off setup at SS (ps)
     - -2.2 on 2
     - -1.5 on 4 (TNS -2.6), request addresses into the lane, worst
       ``req_addr[187]``
   * - Sign-off hold at FF (ps)
     - +1.5
     - +6.8
   * - Routing trace
     - 2 markers, 1 short
     - passes (no marker, short or open)
   * - Port skew of ``clk`` at SS (ps)
     - 57.4 (fails)
     - passes
   * - drc in the deck's 128 sampled windows
     - not judged
     - passes (106,973 markers in 19 rules that stock blocks break too, not
       judged)
   * - lvs
     - not judged
     - 1 short: ``req_data[461]`` to ``req_data[470]``, the lane's own short
   * - Pins over the slew limit at SS
     - 12
     - 22: 21 over 320 ps (worst ``u_request_pipe2.xbar_req_data[162]/D``,
       341 ps) and the lane's ``req_valid`` pin at 125.7 ps against its
       100 ps (121.4 at TT, 119.5 at FF)
   * - ir (sign-off), top's own cells (``make top-ir``)
     - see the eighth pass's note
     - 3.82% on VDD and 2.64% on VSS at ``u_lane`` (tool row); 1.12% and
       1.05% over the top's own cells, against 2.2%
   * - Power (the partitions with their own runs' figures)
     - 
     - 73.1 mW
   * - Flat timing, setup at SS in func (``make flat-timing``)
     - 
     - -55.0 ps on 47 endpoints (TNS -678.8), all inside the lane, request
       addresses into its E0 registers, worst ``req_addr[210]`` to
       ``e0_multi_pass``
   * - Flat timing, hold at FF in func
     - 
     - -8.8 ps on 32 endpoints (TNS -50.8), all inside the lane
   * - Clock report (``make clock-report``)
     - 
     - fails: SRAM clock pins of groups 0, 2 and 3 at +50.6, +57.9 and
       +50.1 ps from the mean of the block's registers (727.6 ps), and the
       bank group's own at +52.8 ps from its mean (268.8 ps), against 50
   * - Scan shift of every chain on the final netlists (``make scan-shift-final``)
     - 
     - passes, 0 mismatches

The flow's ECO read the synchronizer's flop in its new place at -32.1 ps of
setup before its swaps (the flop now launches the core reset's release from
the middle of the die rather than its south edge) and took it to SLVT.
Sign-off's slack check fails on setup in func at SS alone.

The 22nd slew pin, the lane's ``req_valid``, is new on this pass; its cause
has not been traced. The flat-timing misses all lie inside the
lane, on the request-address paths of its own -10.2 ps miss.
