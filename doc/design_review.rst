=============
Design review
=============

Before any design work the plan was reviewed against the requirements by
reviewers who had no part in it. They worked concrete cases through it and
reported only faults that they could show. Every finding below was fixed in the
plan before the RTL was written, and the Specification and Interface describe
the fixed design.

Bench runs are runs of the top-level testbench, named by their ``+test``
argument (``+revision=b0`` selects the second revision). Flow runs are named by
the level and the check, and each has a run record. "Planned" means
that the run does not exist yet.

Findings on the plan
====================

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 1
     - A beat of 16 passes is accepted and a conflict-free load follows in the next cycle. With a plain registered ready the load waits behind the 16 passes and returns after 24 cycles. Any beat of five or more passes breaks the 12-cycle bound for the load behind it.
     - serious
     - The lane partition computes a multi-pass flag from the port in the accepting cycle and registers ``req_ready`` low at that edge. It rises as the last pass issues, so no beat waits behind another and no skid buffer is needed.
     - ``+test=conflicts`` (beats of 1 to 16 passes followed at once by loads), ``+test=workload`` (load latency over mixed traffic). Slow-corner timing of ``lds_lane`` from the first synthesis.
     - Bench passes (commit 3db426c). Placed ``lds_lane`` at -3.2 ps on this path after timing repair (runs, Lane partition through placement)
   * - 2
     - The link has been idle, so the staging root gate is closed. A beat is accepted at the next edge, but the request registers sit behind the closed gate and its enable register could not see the beat in time. The beat is lost.
     - serious
     - The request registers run on the ungated clock with a register-level gate on accept. The staging gate opens from E0 occupancy and covers E1 onwards.
     - ``+test=gaps`` (idle gaps of 1 to 50 cycles), and the same run on the netlists (sign-off ``gatesim``)
     - Bench passes. Gate-level run planned
   * - 3
     - Power-on, or a core reset in mid-traffic. The group gates are closed because no work is pending, so the groups' synchronous resets never see an edge. Stale return data is ORed into later returns and a stale store is written once the gate opens.
     - serious
     - All root gates are forced open while the core reset is asserted and for three cycles after it, the partitions' reset depth plus one.
     - ``+test=resets`` (power-on and mid-traffic, every return checked after reset). The four-state Icarus run after reset.
     - Bench passes. Four-state run planned
   * - 4
     - Revision b0. A permute sets valid bits in groups 2 and 3, the block idles, then a permute with lanes 16 to 31 inactive writes only banks 0 to 15 in beat 0. Groups 2 and 3 stay gated on that beat and keep their old valid bits, so a lane reading source 20 gets the old data instead of zero. The frozen top cannot be changed by the ECO.
     - serious
     - In a0 every permute beat opens all four group gates, and each group keeps its control registers on an ungated leaf that the new valid flops join.
     - ``+test=permutes +revision=b0`` (this sequence). Sign-off of revision b0 at the bank group and the top.
     - planned (revision b0)
   * - 5
     - Core reset alone with a beat offered every cycle. The reset reaches the ``req_ready`` register only through the synchronizer and two registers, so three handshakes complete while ``rst_n`` is low and the beats are then discarded.
     - serious
     - The port ``req_ready`` is the lane's ``req_ready`` ANDed with the core reset synchronizer's output, which falls as soon as ``rst_n`` does.
     - ``+test=resets`` (``req_valid`` held high across the assertion, no beat accepted while ``rst_n`` is low)
     - Bench passes
   * - 6
     - A ring write sent with hop 2. Node 3 sees hop zero and forwards it still at zero, so every later node performs the write as well.
     - serious
     - Every node decrements the hop, and only the node that receives hop zero performs the access. The packet leaves it with hop 127, which cannot reach zero within 120 nodes.
     - ``+test=ring`` (packets for this node and for others, forwarded hop, registers left untouched)
     - Bench passes
   * - 7
     - A store with offset 1, lane 0 at address 3 and lane 1 at address 4. The formula ``(addr + offset) >> 2`` puts both on one dword, but the compares of the raw addresses see two banks and serve both in one pass.
     - serious
     - The dword is ``addr[15:2] + offset[15:2]`` modulo 2^14, so bits 1:0 of both are ignored and the compares are exact.
     - ``+test=basic`` (offsets and addresses with bits 1:0 set), and the reference model's address rule
     - Bench passes
   * - 8
     - The lane partition as first planned has about 6,000 flops (2,185 um2). In 210 x 25 um at 50% it has room for 2,625 um2, which leaves less than the smallest cell for each of its other 15,000 cells. The floorplan table also summed to 1.27 : 1.
     - serious
     - The skid buffer is gone and the broadcast has one copy a side. The lane partition is sized from its registers at 210 x 31 um, which makes the outline 210 x 273 um, exactly 1.3 : 1.
     - Cell count at the first synthesis (sign-off ``size``), utilization of the placed ``lds_lane`` by the floorplan check
     - Met at 210 x 35 um: 49.6% at placement (runs, Lane partition: column pins, clock tree and global route); 56.7% at the first 31 um
   * - 9
     - The lane partition's south edge carries two groups' traffic and all 1,351 port pins, 3,300 to 3,950 pins in 210 um, 69 to 82% of its M3 and M5 slots at two-track spacing.
     - serious
     - One broadcast copy per side, with the per-group fan-out in the top's E3 registers, and one ORed return bus per side at E7. Pins are split between the two edges, with M7 crossings over the strip, so that neither edge uses more than about half its slots (39% and 43% as planned).
     - Pin placement at the first floorplan with a pin density report. Global-route overflow of ``lds_lane`` and ``lds_top``.
     - Pins at 40.5% and 40.8% of the slots (runs, Lane partition through placement). Global route planned
   * - 10
     - The bank group's 99 x 20 um band holds all registers, all request selects and the return select, about 1,181 um2 of cells in 1,980 um2 before repair. It cannot stay below 60%, and the ECO needs room there.
     - serious
     - Each bank's request select, staging register and SRAM-or-staging choice sit at its pocket's mouth. The band keeps the group registers and the return select, at about 40%.
     - Placed density map of the band. The ECO's cell count and legalization moves.
     - Missed: band at 57.5% (runs, Bank group through placement)
   * - 11
     - Every SRAM clocked at full load draws 2.8 mW by its Liberty, 180 mW in 0.057 mm2. Scaled from measured grids, the top's drop from a 50 um bump array is 2.3 to 5.3%, over the top's first share of 2.0%.
     - serious
     - The SRAM wrapper gates each macro's clock with its enable, so a full-load beat clocks one macro per bank. The split is 0.8% in each partition and 2.2% at the top, with the bumps modelled at their pad size.
     - Sign-off ``ir`` at every level from the first floorplan, on the activity of ``+test=workload``
     - planned
   * - 12
     - A load beat with an empty exec mask has no pass, so it never returns, although one return per load beat is promised.
     - minor
     - Such a beat issues one empty pass and returns with ``ret_mask`` zero.
     - ``+test=basic`` (an empty exec mask for every operation)
     - Bench passes
   * - 13
     - The plan said that every bank group lies within 140 um of the south edge, but groups 0 and 1 start 163 um from it.
     - minor
     - The claim was removed. The floorplan section explains the arrangement instead.
     - None needed, no design change
     -

Later architecture changes
==========================

The micro-architecture and the floorplan refine the plan in five places. We worked each change
through with concrete cases, and the table gives the case, what it showed and
what covers it.

.. list-table::
   :header-rows: 1
   :widths: 16 32 30 16 6

   * - Change
     - Case worked
     - Outcome
     - Covered by
     - Status
   * - One broadcast copy per side, with the per-group fields sliced at the top
     - A pass to bank 3 (group 0) and bank 20 (group 2). Each side's bus carries every lane's row and data, and each side's group enables, bank enables and return enables name its own two groups. The top's E3 slices them per group. Group 1 sees its enable low and its control fields zero.
     - Correct. A side carries 852 request and 512 return pins, which fits the pin budget (Specification, section Pins). E3 costs 3,116 flops in the two channels.
     - ``+test=random``. Pin density at the first floorplan.
     - Bench passes
   * - Per-bank read terms as flops at E5
     - A store to bank 5 is followed by a load of bank 6 in the same group. The SRAM's output holds its last read word whenever it is not read, so a select that decoded E4 in the SRAM cycle could OR a held word into a return.
     - The terms ``sram_lo_read``, ``sram_hi_read`` and ``stage_read`` are registered at E5 with each lane's return enable and bank, so a bank that was not read in a pass adds zero. The registered ``stage_read`` is also the net that the b0 ECO gates. The cost is 88 flops per group.
     - ``+test=basic``, ``+test=random``, ``+test=permutes``
     - Bench passes
   * - The ring's read data replaces the packet's data
     - A read packet reaches this node with hop zero, and the register's value must travel on to the ring's master. Later nodes see the packet with hop 127 counting down.
     - Correct. The data field carries the value, and no later node can perform the packet again. A read of an unused address returns zero.
     - ``+test=ring``
     - Bench passes
   * - Channels beside the strip 15 um, port band 2.7 um
     - The return bit 0 of lane 15 from group 0. It leaves group 0's band at lane 15's column of the group (x below 99 um), reaches E7 in the north channel and runs east to lane 15's pin near x = 200 um, so it crosses x = 105 um in the channel. Every bit of both groups does the same in one direction or the other, 512 bits and about 56 request bits in all. At 12 um the channel gave the global router about 500 horizontal tracks of M2, M4 and M6 there.
     - The requirements bound plain channels at 12 um. These two hold the top's E3 and E7 registers and root gates, so they are not plain, and 15 um gives about 625 tracks at the crossing. The 6 um come from the port band, which keeps 1,372 cells, nearly all of them port buffers, at 18% of its area at placement, and the outline stays 210 x 273 um, 1.3 : 1. The gaps between the columns, which are plain channels, stay at 11.88 um. The pins of the top keep their x, since each port sits under its lane pin.
     - Global route of ``lds_top``, first pass to GDS
     - Global route 817 over, detailed route 3,744 markers after pass 2
   * - Counters read through shadows
     - A read of BEATS while it increments every cycle, and a core reset alone while a snapshot is outstanding.
     - A live 32-bit counter is never sampled across the crossing, so a read is never torn. It lags by at most ten ``ring_clk`` cycles (Interface, section Register ring). If a core reset cleared the holding registers while the ring captured them, one read could return a mix of old bits and zeros, so the holding registers carry no reset. A core reset shorter than a capture could also let the core update them while the ring still captures, so ``rst_n`` is held low for at least four ``ring_clk`` cycles.
     - ``+test=ring``, ``+test=resets`` (counter reads across each reset)
     - Bench passes

Findings from the runs
======================

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 20 8

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - The top's first global route. Each side's one request copy and return bus must reach both groups of the side, so 703 nets cross the north channel's midline with about 103,000 um of horizontal wire, against about 117,000 um of M2, M4 and M6 track in a 12 um channel after the router's adjustment. A first pass without rip-up overflows by 684,266.
     - serious
     - The lane partition sends one request copy to each column of groups (0 and 2, 1 and 3) from pins under the column, so the request's one run from the west column's x to the east column's is paid once, inside the lane strip. Each side's return stays merged at E7 in its channel. The lane strip grows to 35 um for its 50%, and the bank groups give up 1.5 um each. The change was reviewed as below.
     - Global route of ``lds_top`` on the new floorplan
     - open: the channels now carry only each side's return, but the top's global route was stopped before it gave a figure, and the run between the columns now overflows the lane partition (next row)
   * - The lane partition's global route with the column copies. Every request bit runs from its lane's data register to both columns' pins, 110.88 um apart, which adds 78,055 um of horizontal wire to the strip's own 119,421 um. M2, M4 and M6 run at 78 to 81% of their derated capacity and the route overflows (4,703 with the address pins at the west end, 11,613 with them at the middle).
     - serious
     - Open. The strip needs about a third more horizontal track than 35 um gives, or the fan-out must move: narrower channels for a taller strip (the channels hold E3 and E7 at about 40%), the top's E7 merge moved into the strip to free channel height, or each group's request select fed per bank from the lane, which moves a unit between partitions against the requirements' split. Each is to be worked against the 12 um channel limit, the 50% utilization and the pin budget. With the address block at the west end, M6 straps every 10.8 um and global-route reserves of 5 to 20%, the global route converges (M2 66%, M4 72%, M6 64%), but detailed routing stalls between 10,800 and 12,900 violations and still leaves 7,860 after its fifth pass (the first pass to GDS), so the thin reserves only hide the shortage. Narrower channels do not help on their own: 568 return nets cross the middle of the south channel, and at 9 um a channel has 558 tracks of M2, M4 and M6 there. The second pass to GDS (release run, same floorplan) fell to 2,783 after pass 4. Routed on to pass 20 in the seventh pass, the lane's fourth pass fell to 438 markers (48 deck markers, 39 shorts in the trace), still at the east end of the south half.
     - Global and detailed route of ``lds_lane``, first and second pass to GDS; the lane's fourth pass
     - open (438 markers)
   * - The bank group's detailed route. After two passes 8,200 violations remain, nine in ten of them end-of-line, short and spacing markers on M2 to M4 in the band between 6 and 16 um, where the return select's AND-OR cells reach 24 pins per um2 (31 at most) and M3 runs at 77 to 81% of its derated capacity. A screen that moved a third of the band's sites out left the band's count unchanged and raised the pockets'.
     - serious
     - Open. The markers follow the wiring through the band rather than its cells. The first pass to GDS routed on through eleven passes and fell steadily to 935 markers, 921 of those that sign-off counts in the band, so the band routes slowly rather than not at all. In the second pass the gated and free clock branches were balanced, which took the delay cells off the request inputs, and the route fell to 434 markers after pass 10 (426 in the band). The third pass (release run) fell to 85 after pass 10. On the current netlist the fourth pass left 276 after pass 10, and the fifth, routed on to pass 20, 28 (2 deck markers, 4 shorts). To be tried: more reserve on M2 and M3 over the band alone, fewer hold cells on the SRAM inputs, and a return select mapped into fewer, larger cells.
     - Detailed route of ``lds_bank_group``, second to fifth pass to GDS
     - open (28 markers)
   * - The top's clock tree put the partitions' registers 30 to 80 ps before its own, counted with their views' insertion delay, and the lane's request pins missed by 86.8 ps.
     - serious
     - A script after the tree delays each early branch at its root, counting a partition's clock pin with its view's insertion delay, per clock. On the trial top the worst slack went to -30.1 ps.
     - Clock tree of ``lds_top`` on clock-tree views
     - fixed on the trial top
   * - The multi-pass flag path from the request ports missed by 154 ps after placement, because ABC mapped the whole lane partition at once and saw the ports at time zero.
     - serious
     - The request unit is kept as its own module in synthesis, so that the flag is mapped for delay, and the flag's two flops take their clock about 45 ps late. After the clock tree and repair the strip is at -29.5 ps with the address pins at the middle, and meets setup with them at the west end.
     - Clock tree of ``lds_lane``
     - open (29.5 ps)
   * - The top's global route on the column floorplan. Over the partitions the top has only M7, which runs north to south, and the global router counts about half of M7's tracks there (6.4 an um), since every partition obstructs M6 below it. The 1,247 request nets that a column's two groups share leave the strip's north edge and cross it on M7 to the south channel, and 1,350 port nets cross groups 2 and 3. Each set alone overflows (16,354 and 8,820), and all nets together by at least 43,559 after 5 extra iterations, with the ports already under their lane pins.
     - serious
     - The halving is the global router's rule for a layer whose via to the layer above is wider than 0.8 of its pitch (``VIA78``, 54 nm on 64 nm), applied over every gcell that a block obstructs on the layer below. No signal via leaves M7 upward in the top and none goes down over a partition, so the rule has nothing to protect there. The top's routing script now marks the default vias of M1 to M6 only, which leaves M7 out of the rule: the router counts 1,219,661 M7 tracks instead of 571,851, and the vertical overflow over the partitions fell to 12 to 27. The RTL change first proposed here (south-edge pins for the shared request fields) is therefore not needed. What overflows now is horizontal, at the middles of the channels, which every return bit of a side must cross (next row).
     - Global route of ``lds_top``, M7 at its full track count
     - fixed for M7; channels open
   * - The top's channels at their middles. Each side's 512 return bits run from the two groups' bands, which lie on either side of x = 105 um, to the E7 OR in the channel and on to the lanes' pins, so every bit crosses the channel's middle once whatever the order of the lanes' pins: 512 between x = 95 and 112 um and at least 448 between 85 and 125 um, with about 56 request bits besides. The global router gives a channel about 500 horizontal tracks after the rails, the straps and the reserves. With M7 counted in full, the top's route still overflows by about 24,000 after 10 extra iterations, all of it round the channels' middles, and a trial that kept every cell out of the middle 40 um of both channels did no better (24,737).
     - serious
     - The two channels beside the strip are 15 um, taken from the port band, and the outline stays 210 x 273 um (Later architecture changes, channels beside the strip). Moving the OR into the strip was not taken, since it moves the same 512 crossings into the strip's horizontal layers, which are already full (lane partition row). With 15 um channels, and the clock nets on the default rule, the top's global route was 859 over capacity after 10 extra iterations (337 in the south channel and 423 over the south groups next to it) and ended 817 over after 15, against about 24,000 at 12 um. Detailed routing to pass 2 left 3,744 markers, 3,261 of them in the two channels.
     - Global route of ``lds_top``, first pass to GDS; the top's sixth pass
     - fixed with 19.5 um channels (row below): no overflow, 4 markers on the sixth pass
   * - The bank group's first pass missed setup by 186.6 ps on the request inputs of the E4 registers. Their gated branch came 40 to 50 ps after the free branch of the band, the inputs' delays count from the mean arrival, and the hold repair after global routing put up to three delay cells (about 520 ps at SS) on each input. The same branch missed the port skew limit by 3.3 ps.
     - serious
     - The bank group's post-tree hook runs the same branch balance as the lane partition (branch means 349.9 and 348.4 ps). The second pass meets the port skew limit (48.0 ps) and misses setup by 44.1 ps on SRAM write-data paths instead.
     - Sign-off of ``lds_bank_group``, second and third pass
     - fixed: the third pass meets setup and hold at every corner after the timing ECO, which moves the cells of failing paths, delay cells included where the fast corner's hold allows, to a faster threshold voltage; its port skew misses again on 3 of 1,291 registers
   * - The top's static drop with the bump array (each rail every 50 um, points on the M9 straps under 16 um pads) is 4.56% on VDD, worst in the middle of the lane strip, against the top's 2.2%.
     - serious
     - Analysed: the worst node is the lane partition's own instance, into which the sign-off command puts the partition's whole current at one point of its 0.288 um M6 pin strap. The top's own cells read 1.66% on VDD and 1.25% on VSS with the same sources. The row stays open as a fault of the command, and the project's own check over the top's cells stands in (Project checks, Top IR drop). The pin straps under the lane's real, distributed load are not measured by either level.
     - ``signoff run --only ir`` on ``lds_top``, first pass
     - open
   * - The ring test on the routed lane partition returns tag 64 where 63 is due, at 3,090 ns. The case raises ``test_mode`` for a block of stores, loads and permutes. The flow connects the test enable of the ten register-level gates that synthesis infers to ``test_mode``, and for those registers the gate is the load enable, so they load every cycle while it is high. The permute's saved beat 0 is overwritten by beat 1. The synthesized netlist, whose gates have the test enable tied low, passes, and so does the routed netlist with the test enables tied low.
     - moderate
     - Function is defined with ``test_mode`` low (Interface, Operations), so the routed netlist does what the plan says. The flow's scan swap now connects the inferred gates' test enable to ``scan_en`` at every level, as is usual for register-level gates. Shift still opens them, a capture cycle keeps the registers' own enables, and ``test_mode`` then opens only the root and SRAM gates, which changes no data. The ring case stays as it is and fails until the lane is rebuilt with the new flow.
     - Gate-level ring test on ``lds_lane``, first pass to GDS; the lane's next pass
     - fixed: the lane's third pass passes the ring case at gate level (``gatesim``)
   * - The top's first sign-off run missed setup by 124.6 ps at SS on 80 endpoints, all from ``core_reset_q`` to the E7 return registers. The E7 registers reset to zero, so the reset reached 1,024 reset gates in both channels, through a chain of six buffers of up to 76 loads each (1.0 ns from the clock pin).
     - serious
     - RTL change after the freeze, for this report: E7 has no reset (Specification, Reset). It is on the ungated clock, which runs through reset, and it loads the OR of its side's two E6 registers, which reset to zero, so it holds zero from the second edge of the partitions' reset. The reset's fan-out at the top falls by 1,024, and each E7 bit loses its reset gate in the crowded channels.
     - Top bench and four-state reset run on the new RTL; the top's next pass
     - fixed: no reset path is among the top's second pass's misses
   * - The top's second sign-off run missed setup by 55.4 ps at SS in func from ``scan_in[42]`` into the lane's ``scan_in`` pin, and flat timing by 177.9 ps from ``scan_in[13]`` into group 1's scan flops. The ``SI`` pins keep their setup check whatever ``scan_en`` holds, and the top's 450 ps func budget on the scan pins, its wire and the partition's own budget add up to more than the period.
     - moderate
     - The scan ports are shift-mode ports (Interface, Ports). The top's func constraints cut the paths from ``scan_in`` and to ``scan_out``, and the flow holds them to the 10 ns shift period (Specification, Scan ports outside shift). The scan shift run proves on every level's final netlist that each ``scan_in`` bit reaches only ``SI`` pins and partitions' ``scan_in`` pins through buffers, and that every ``SE`` and partition ``scan_en`` is ``scan_en`` through buffers.
     - ``make scan-shift-final``; ``make scan-shift-bad`` (four bad netlists); the top's third sign-off run
     - fixed in the constraints: no scan path is among the top's third-pass misses or those of flat timing on the fourth pass
   * - Flat timing on the fourth pass missed setup by 121.4 ps at SS on 217 request inputs into the lane's E0 registers, where the top's sign-off had read -9.7 ps. The top's ``BUFx2`` port buffers drove the request nets 120 um across a group and reached the lane's pins with up to 400 ps of slew, and the partitions' timing views give each input's setup and hold as one value, taken with a sharp edge, and set no slew limit on their pins.
     - serious
     - Each data input of a partition's view carries a ``max_transition`` of 100 ps (Specification, Partition ports), which the top's repair and the top's sign-off hold its nets to.
     - The top's fourth pass (sign-off ``electrical``, flat timing)
     - open: on the fourth pass 201 of the lane's request pins exceeded the limit (up to 343 ps) and flat timing missed by 145.0 ps; on the sixth pass, with a strong buffer at each end of every port wire over a south group, no partition pin is over its limit, and flat timing misses by 67.8 ps on request addresses into the lane's E0 registers
   * - The top's third pass read 187.2 ps of clock slew at TT on 47 clock pins of the ring clock's tree, and its core synchronizer's flops 72.6 ps from the mean of the top's three port registers. The ring synchronizer's flops sat at the die's corner by their reset pin, 100 um from the ring node, so the tree spanned both, and its buffers, laid over group 2, were moved to the gap's edge far from their sinks.
     - moderate
     - The ring node, the event counters and both reset synchronizers are fenced together in the gap between groups 2 and 3 (``flow/lds_top/placement.tcl``).
     - The top's fourth pass (sign-off ``clocks``)
     - fixed: ``clocks`` passes on the top's fourth pass (clock slew 34.8 ps, port skew 34.4 ps); on the same pass the global route's overflow doubled at the gap's mouth, and a trial with the fence at the gap's southern end kept that hot spot (record: Fifth pass)
   * - On the top's fourth pass the global route ended 1,594 over capacity, most of it on M6 where the gap between groups 2 and 3 opens into the 15 um channel south of the lane strip: about 1,000 horizontal guides met there, the returns of a side crossing the channel's middle and the request wires turning in from the gap. Detailed routing left 3,395 markers after pass 4.
     - serious
     - The channels beside the strip are 19.5 um, about 970 horizontal tracks at the crossing against about 744 at 15 um, and the outline grew to 218.16 x 283.5 um to stay at 1.3 : 1 (Specification, Floorplan). The partitions stand 4.03 um in from the west edge.
     - The top's fifth and sixth passes (global route, detailed route to pass 12)
     - fixed: the top's fifth and sixth passes end their global routes without overflow, and the sixth pass's detailed route leaves 4 markers, none in the channels (record: Sixth pass)
   * - On the top's fifth pass, with the channels widened, setup failed by 94.3 ps at SS after the timing ECO (flow's extraction), all on request inputs into the lane's pins. The worst wires were those of the ports within 2 um of group 2's west edge: their 124 um runs lay on M3 (about 4.1 kOhm) in the 4 um margin between the group and the die's edge, against M7 (about 1.7 kOhm) over the group for their neighbours.
     - moderate
     - The margins beside the four groups carry M3 and M5 obstructions and lose their rows, end caps and taps, so those wires take M7 (Specification, Layers). A region adjustment of the global router's capacity was tried first and left the outermost routing column in use. A trial on the partitions' clock-tree views moved the worst setup after the global-route repair from -47.3 to -16.1 ps (flow's estimate).
     - The top's sixth pass (sign-off ``slack``)
     - open: on the sixth pass every such wire runs on M7 and the worst setup is -36.4 ps at sign-off, on wires over the groups away from the edges. With the lane's clock pins aimed 30 ps after the latest branch (eighth pass), the top misses setup by 1.5 ps on 4 request addresses on its ninth pass, and its detailed route ends with no marker (records: Eighth pass, Ninth pass)
   * - A ring reset alone while core traffic runs, with BEATS read at every ``ring_clk`` edge from the release. The reads handled at edges 6 to 8 after the release returned a count from before ``ring_rst_n`` fell (62 while BEATS stood at 179 to 195). With the two-cycle pulse the reply was about 12 ``ring_clk`` cycles old, and its age grows with the reset. The core side of the snapshot handshake does not see a ring reset, so it kept its request outstanding and its holding registers loaded from its last toggle, and after the release the node took those as its first snapshot.
     - moderate
     - RTL change after the freeze, for this case: after its reset the ring node acknowledges the first snapshot request without capturing it, so that the core loads its holding registers afresh and the first shadow after the release holds a count from after it (Specification, Crossings). The snapshot handshake is the only crossing that keeps state across one domain's reset, and a core reset alone is held long enough for the ring side to follow the request back to zero (Interface, Resets).
     - Bench ``+test=counters``, which fails at edges 6 to 8 after each of its six ring resets on the RTL before the change; the top's thirteenth pass
     - fixed: the counters case passes on the new RTL, and the top of the thirteenth pass was built and signed off on it (setup -4.2 ps and two routing markers open, signoff/pending)
   * - The top rebuilt for the ring node's change (thirteenth pass) missed setup by 4.2 ps on request inputs into the lane's pins, and its route ended with two M4 spacing markers at bank group 2's east edge. The branch balance had aimed the lane's pins 30 ps after the latest branch as it stood before its first round, and that round's buffer at the free clock's root, which every branch shares, delayed all of them by 19 ps: the lane's ``clk`` pin ended 6.1 ps after the reference of the port budgets and ``clk_stage`` 15.7 ps after ``clk``. The routed wires put the east column's bank group pins 12 and 21 ps later than estimated, and their SRAM pins read +59.0 and +64.8 ps from the block's mean. The markers were via landings 0.06 um from the group's wide M4 obstruction, where nets that cross the group on M7 drop to cells in the gap.
     - serious
     - The balance takes its aims afresh in every round and delays a branch only where the buffer delays it alone (``BALANCE_AIM = own_mean``), each partition pin is aimed at the mean of the top's own registers plus a set skew (lane +22 ps, bank groups -20 ps) and trimmed to within 4 ps of it by the balance buffers' flavours after global routing and on the routed wires, a strip of 0.2 um beside each partition's side edges is kept clear of M2, M4 and M6, and a routed repair puts a hold cell at an endpoint that the ECO's swaps cannot mend. The partitions' flows are unchanged (their clock-tree databases come out identical).
     - The top's fourteenth pass (sign-off, clock report, flat timing)
     - open: setup (+8.2 ps), hold (+7.6 ps in func, +0.05 ps in shift) and routing (no marker) pass at sign-off; flat setup reads -28.5 ps and the SRAM pins +47.6 to +50.9 ps; flat hold misses by 12.8 ps inside the lane, where ``clk_stage`` arrives 8.9 ps before ``clk`` at FF (record: Fourteenth pass)
   * - Flat timing of the top's fourteenth pass missed hold by 12.8 ps on paths inside the lane from its ``clk_stage`` registers to its ``clk`` registers, which the lane's own run times with both pins at one arrival. The stage gate hung on the tree 110 ps (at FF) above the lane's ``clk`` pin, and its branch, a clock gate and seven small buffers against three large buffers and six small ones, slows down more at SS: trimmed together at SS, ``clk_stage`` arrived 8.9 ps before ``clk`` at FF, and on-chip variation acted on the whole separate branch. The trim's 4 ps tolerance left bank groups 0 and 1 2.5 ps late, and their SRAM pins 50.8 and 50.9 ps after the block's mean.
     - moderate
     - The stage gate takes its clock from the net of the lane's ``clk`` pin (``BALANCE_GATE_TAP``), so that the lane's two pins share the tree down to there and differ only in their own balance chains, and the trim stops at 2 ps (Specification, Balance). The top's routed repair buffers a net with a pin over the slew limit at its driver, and routes the nets of the changed cells' neighbours again.
     - The top's fifteenth pass (sign-off, clock report, flat timing)
     - open: flat hold reads -1.0 ps on one lane path, with the lane pins 1.6 ps apart at FF, and -0.8 ps on one input of bank group 1; each group's SRAM pins are at or under their twelfth-pass figure (+46.2 to +51.4 ps, groups 2 and 3 over 50); flat setup reads -32.4 ps, 0.9 ps short of the twelfth pass, with the lane's ``clk`` pin trimmed to 21.8 ps after the top's own mean; sign-off setup +8.4 ps, hold +5.6 and +4.9 ps, no routing marker (record: Fifteenth pass)
   * - The lane's GDS had three M3 gaps of 15 nm, between signal wires and the 90 nm M3 pads of VDD stacks at its strap pairs near x = 106.4 and 117.2 um, which sign-off's ``drc`` passed: the flow's deck drops every M1 to M3 gap that touches an edge of 36 nm or shorter from its 18 nm rule, and its other spacing rules drop gaps that touch an edge of another length class. They were three of the five markers that the lane's detailed route left after pass 20, with two M4 shorts.
     - serious
     - An own deck measures the 18 nm floor at every edge of M1 to M3 over each level's whole GDS, inside sign-off's ``drc`` and through ``make metal-gaps`` (Project checks, Metal gaps). The lane's flow narrows a supply stack's vias to the kit's single-cut vias beside an M3 marker of its route stage, and removes a stack whose M4 pad an M4 marker touches (via trim), and then routes the signal nets of the markers left on their own (clean stage; see the next row).
     - The lane's sixteenth pass (sign-off, ``make metal-gaps``)
     - fixed for the gaps: the lane routes with no marker and passes ``routing``, ``lvs`` and ``drc`` with the own deck; on that pass it missed setup by 0.5 ps on one request input after its wires were rerouted (next row); the top, built again on its views, passes drc with the own deck, setup (+9.8 ps) and hold (+7.6 and +0.1 ps), with flat setup at -30.6 ps and flat hold at -0.7 ps (record: Sixteenth pass)
   * - The lane's clean stage of the sixteenth pass ran the router again on the whole routed strip, whose workers, reading the routed database back, hold the clock tree's non-default rule against about 140 places on M1 and M2 that its checker and sign-off's routing check do not find, and rerouted the nets in each of those regions: the lane then missed setup by 0.5 ps on one request input, where the same RTL had met it. The routed ECO's skew buffers, taken to SL one after another, left the multi-pass flag 2.2 ps short of its skew limit. At the top, the trim's single flavour steps (2 to 13 ps) left bank group 2's pin 6.3 ps late, and the SRAM pins of groups 0 to 2 over the clock report's 50 ps.
     - serious
     - The lane's via trim runs first and also removes a supply stack under an M4 short; the clean stage routes only the markers' own nets, with the non-default rule off for its run, through one incremental pass and marker-mode repair passes; the ECO sets the skew buffers' flavours to the combination that leaves the flag latest within 47 ps; the top's trim combines the flavour steps of each pin's whole chain, within 1 ps of aims of +22 ps (lane) and -22 ps (bank groups) (Specification, Balance).
     - The lane's and the top's seventeenth pass (sign-off, ``make metal-gaps``, clock report, flat timing); the lane also from an empty folder in a clean clone
     - fixed: the lane meets setup (+1.9 ps) and hold (+0.5 ps) with no routing marker and passes the own deck, the committed flow makes the same layout from an empty folder, and the top meets setup (+9.6 ps) and hold (+7.1 and +4.5 ps) with no marker; the groups' SRAM pins read +48.0 to +48.3 ps, and flat timing -24.0 ps of setup and -0.4 ps of hold (open in signoff/pending; record: Seventeenth pass)

Second review of the plan
=========================

A second reading of the plan against the requirements gave three more cases.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 20 8

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - Revision b0. A load leaves 0x1234 on the output of bank 5's SRAM, which holds until that SRAM is read again. A backward permute follows with lane 5 of beat 0 inactive, and lane 0 reads register 5. The ECO gates the staging term with the valid bit, but if the bank's output were a 2 to 1 choice between the staging register and the SRAM, the gated term would select the SRAM and lane 0 would get 0x1234 instead of zero.
     - serious
     - None needed in the design. The bank's output is an AND-OR of the staging register and both SRAMs, each with its own registered term (``stage_read``, ``sram_lo_read``, ``sram_hi_read``), and a permute pass sets no SRAM term, so the gated term gives zero. The Specification now states this under Provisions for revision b0.
     - ``+test=permutes`` (this sequence on the lower and the upper SRAM, and a forward permute that targets no register 5; a0 returns the register's old word). Revision b0 is emulated by force on the a0 RTL in the testbench runs outside sign-off (``tb/extra_runs.sh``), which also checks that no SRAM term is set beside a staging read. Sign-off of revision b0 once its netlist exists.
     - a0 bench passes. b0 emulation passes every case; a 2 to 1 variant of the return select fails it with 0x1234 in lane 0. b0 netlist planned
   * - A permute with a nonzero ``req_offset``. The port table adds the offset to every lane's address, while the permute formulas in the Interface (Operations) named the register by ``addr[i]/4 mod 32``, without it. A requester reading the formulas would send permutes whose lanes land in other registers.
     - minor
     - The register is bits 4:0 of the lane's dword, ``(addr[15:2] + offset[15:2]) mod 32``, with each beat's own offset, in both directions. The RTL and the reference model already did this. The Interface now states it once, under Permutes, with an example, and the Operations table refers to the dword.
     - ``+test=permutes`` (forward and backward permutes with offsets whose bits 1:0 are set and differ between the beats, chosen so that leaving the offset out or adding before the shift picks another register for every lane), and the random permutes of every run
     - Fixed in the documents. Bench passes
   * - Permute A's beat 0, permute B's beat 0, then A's beat 1. There is one set of staging registers and one saved beat 0, so B's beat 0 takes A's place and A returns wrong data without any error at the ports.
     - serious
     - The Interface (Rules for the requester) requires the next beat accepted after a permute's beat 0 to be its beat 1 with the same ``req_op``, idle cycles allowed, and lists the interleave among the shared-resource outcomes as a violation with undefined data and no hang. ``req_tag`` may differ between the two beats, because each return carries its own beat's tag. The testbench checks the rule at the ports with two assertions on every accepted beat.
     - Request checks in every bench run (off only across the cases' deliberate violations). ``+test=interleave +check_violations`` (outside sign-off's list) stops on B's beat 0
     - Bench passes with the checks in. The checks fire on the interleave

Review of the column change
===========================

The change above was reviewed as the plan was, by working cases through it. The
first proposal sent the returns by group too, with one E7 register per group.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 20 8

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - Returns by group move the return's run between the columns into the lane strip as well. With the request's, that is (706 + 512) x 111 um, about 135,000 um, on top of the strip's own use of 45% of its derated horizontal track, about 90% in all.
     - serious
     - Returns stay by side and the top's E7 merges each side's two groups in its channel, about 57,000 um of a channel's 117,000. Only the request goes by column, about 78,000 um in the strip.
     - Global route of ``lds_lane`` and ``lds_top``
     - fixed, route pending
   * - Four 512-bit E7 registers on the ungated clock raise the flops clocked at idle from about 13% to 18% of the block's, against the 15% idle power limit.
     - serious
     - Fixed by the row above: E7 stays at two registers of 512.
     - Idle power from the workload run
     - fixed
   * - A 34 um strip gives 51.6% on rows (122 rows), not 50%, because the first estimate divided by the outline.
     - serious
     - The strip is 35 um (125 rows), the bank groups are 102.5 um and the port band 8.7 um, so the top stays 210 x 273 um.
     - Utilization of ``lds_lane`` at placement
     - fixed, measured at placement
   * - The bank group changes too: its band is 1.5 um shorter and its placement figures must be made again.
     - minor
     - The bank group is placed again at 99 x 102.5 um.
     - Placement of ``lds_bank_group``
     - done with the bank group's run
   * - The M7 figure for nets crossing the strip left out the top's M7 straps, which leave about 85% of M7 free. The 1,412 crossing nets take about 51% of the free M7 over the strip, and the 1,351 port nets about 48% over groups 2 and 3. The global router also gave M7 over the partitions no capacity.
     - minor
     - Figures corrected here. The top's global router gets M8 in its range at zero capacity, so that it no longer blocks M7 over the partitions, and detailed routing stops at M7.
     - Global route of ``lds_top``
     - route pending
   * - E3 is 779 flops per group, not 852, and the E7 OR stays in the top.
     - minor
     - Figures corrected in the Specification.
     - Synthesis cell counts
     - fixed
