Eighth pass: hold swaps in the routed ECO, the lane's clock aimed late, and the top rebuilt
==========================================================================================

The routed ECO stage gained a hold pass, and both partitions' fifth and fourth
pass routes were taken through it again, with fill, GDS, views and sign-off
(c38bf9c). The top was rebuilt from synthesis on the seventh pass's partition
views, with the trimmed margin obstructions (7646c2c), its lane clock pins aimed
30 ps late, and the same ECO, at 8 threads, and signed off without bench,
coverage, mutants, drc and lvs. A release run of ``make -j3 signoff`` in a
clean clone of c38bf9c ran beside it.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - The routed ECO runs a hold pass after its setup and slew swaps: a data
       cell (the launching flop included; ports, clock gates and partitions
       aside) on a path with less than 10 ps of hold slack goes one flavour
       slower (SL to L, L to R). A swap stays only if the endpoint's hold slack
       improves and the cell's worst setup slack stays at least 40 ps.
     - The bank group missed hold by 11.1 ps at FF on three SRAM write-data
       paths, and the top by 6.5 ps, with no stage left that repaired hold
       after routing.
   * - ``BALANCE_BRANCH_SKEW`` at the top: the lane's two clock pins are aimed
       30 ps after the latest branch
     - Every setup miss on the top's sixth pass (140 endpoints, -36.4 ps) was a
       request input into the lane. Paths out of the lane had 444 ps or more of
       slack, ``ret_data`` 58.6 ps, and hold into the lane 30.8 ps at FF.

Partitions, the ECO run again
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank group, fifth pass
     - Bank group, eighth-pass ECO
     - Lane, fourth pass
     - Lane, eighth-pass ECO
   * - Flow's hold after the ECO (ps)
     - -14.1
     - -0.8 (41 hold swaps)
     - 
     - +4.2 (63 hold swaps)
   * - Sign-off setup at SS (ps)
     - -3.5 on 1
     - -3.5 on 1 (``xbar_req_data[307]``)
     - -11.7 on 2
     - -10.2 on 2 (``req_addr[190]`` into ``e0_multi_pass``)
   * - Sign-off hold at FF (ps)
     - -11.1 on 3 (estimate)
     - +2.2, met (estimate)
     - +5.0
     - +6.0
   * - Routing markers, shorts; drc; lvs shorts
     - 28, 8; 2; 4
     - the same
     - 438, 68; 48; 39
     - the same
   * - Pins over the slew limit at SS, TT, FF
     - 18, 27, 44
     - the same
     - 27, 21, 21
     - the same

The other checks read as on the seventh pass: the bank group's port skew
77.6 ps and clock slew 107.5 ps, its drop 1.03% on VSS and 0.804% on VDD; the
lane's clock slew 114.1 ps at TT. Sign-off logs of these runs:
``signoff run signoff/LEVEL.toml -j 4 --record``; figures in ``signoff.csv``.

Top, eighth pass
----------------

.. image:: images/top_routed_eighth.png
   :width: 60%

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth pass
     - Eighth pass
   * - Lane clock pins against the other branches after the tree (ps, flow)
     - 
     - 767.5 and 769.5 against 740 to 752
   * - Detailed route, markers after each pass
     - 4 after pass 12
     - 3,843, 597, 345, 11, 7, 7, 2 ... 2 (pass 12)
   * - Routed ECO, flow's setup before and after (ps)
     - 
     - -13.3, -1.9 (109 setup swaps, 6 slew swaps); hold +5.5 to +7.0
   * - Sign-off setup at SS (ps)
     - -36.4 on 140 (TNS -1,898)
     - -2.2 on 2 (``req_addr[187]`` into the lane; TNS -3.7)
   * - Sign-off hold at FF (ps)
     - -6.5 on 1
     - +1.5, met
   * - Pins over the slew limit at SS
     - 16
     - 12 (worst ``_08975_/A``, 343 ps)
   * - Routing trace
     - 4 markers, no short
     - 2 markers and 1 short: ``delaynet_12_clk`` on V6 and M6 at
       (102.86, 79.06) um, inside bank group 2's east edge, against its VSS pin
   * - Port skew of ``clk`` at SS, TT, FF (ps, limit 50)
     - passed
     - 57.4, 55.1, 52.8: ``u_sync_core.q`` 57 ps after the mean of the three
       registers on port paths
   * - ir
     - open (tool row)
     - passed, but see below
   * - Power
     - 
     - 61.5 mW, but see below

The port-skew miss is the core reset synchronizer, which the placer left at the
southern end of the ring-gap fence by ``rst_n`` at (112.86, 5.4) um. The other
two registers on port paths of ``clk`` stood at (103.68, 73.98) and
(111.78, 117.99) um. Its leaf buffer, ``clkbuf_leaf_82_clk_regs``, sits at the
end of a long wire and takes 100.6 ps at SS, and the flow put the register's
clock at 796 ps against a mean of about 745 (785 on the sixth pass, which
passed). The short is on the net between two of the tree's delay buffers,
``delaybuf_12_clk`` at (84.1, 107.5) um and ``delaybuf_13_clk`` at
(103.68, 81.81) um, 0.65 um from the group's edge: the net comes down from M7
onto M6 over the group's edge to reach the buffer.

The ir pass and the power figure do not stand: this run counted the lane with
no current (its note: "the power of lds_lane is only what Liberty and
power.macro_mw state"), since the lane's own sign-off was being run again when
the top's read its reports. The ninth pass, with the lane's 12.02 mW counted,
reads 73.1 mW and the tool row's drop again.

The eighth pass's top was built on the partition views of the seventh pass,
before their ECO was run again, and signed off against the new views. A later
``signoff run --only drc,lvs`` on it therefore stopped at gds/cells (both
partitions not drawn as in their libraries), since the top's GDS holds the
partitions' earlier GDS. The ninth pass rebuilds the top on the current views.

Release run
-----------

``make -j3 signoff`` in a clean clone of c38bf9c, with an empty environment
but for the tool paths, built every level from the checkout and reached the top's sign-off in about 3 h 25 min, and ran sign-off on both partitions (OPEN, as above, with the bank group's ir open
at the same figures). The top's run reached every check: setup -2.6 ps on 6
endpoints, hold met, clocks failed on the same port skew (57.2 ps), routing
showed the same M6 short, ir read 3.81% on VDD and 2.64% on VSS at ``u_lane``
(the tool row's figures), and lvs traced the whole top on this machine for the
first time (6 of 7 items; 2 shorts: VSS to ``delaynet_12_clk``, and
``lane_in_buffer_658_net`` to ``lane_in_buffer_668_net``, which are
``req_data[461]`` and ``req_data[470]``, shorted inside the lane by its own
route, one of its 39 lvs shorts). Its drc had finished 119 of 128 windows when
the session's end stopped the run, so ``make signoff`` did not reach its own
checks after the top.

Synthesis trial
---------------

ABC's delay target (``-D``) was tried on the top's request-address logic in a
scratch build: with the flow's speed script, which has no delay target, it
changes nothing; with yosys's default script at ``-D 150`` the path from
``req_addr`` to the multi-pass compare grew from 375 to 408 ps at zero wire
load. It was not taken.
