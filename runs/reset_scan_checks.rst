Reset and scan simulations
==========================

The four-state run and the scan shift run (Project checks in the
documents) were made with Icarus Verilog 13.0 on the RTL of commits 58582ac
and de86e5f, which moves the request copies to columns, and on netlists that OpenROAD wrote from copies of the placed
databases in the build tree. The top's databases and the lane's repaired one
were built before the column change, and the bank group and the lane were
placed again with it during this work. Icarus compiles every RTL file with ``-g2012`` and no error. Its only
messages are inherited timescales and, from the kit's cell models, edge paths
in ``specify`` blocks that it skips.

Four-state run
--------------

.. list-table::
   :header-rows: 1

   * - Sources
     - Result
     - Time (s)
   * - RTL of 58582ac
     - pass
     - 2
   * - RTL of de86e5f
     - pass
     - 1
   * - RTL of de86e5f, both partitions placed with the column change
     - pass
     - 31
   * - RTL of 58582ac, bank group placed, lane after timing repair
     - pass
     - 31
   * - Placed netlists of the top and both partitions, before the column change
     - pass
     - 38
   * - Top after clock tree, bank group placed, lane after timing repair
     - pass
     - 39

Each run checks 222 core cycles and 24 ring cycles, accepts 84 beats and sees
76 returns. Two returns carry unknown data, and only in lanes that read dwords
never written (lanes 4 to 7 of the load of ``0x4000``, and lane 15 of the load
with offset 4). Six returns are lost in the core reset, as Interface allows.

The first run on the top's clock-tree netlist failed. The load after the first
store returned unknown data in lanes 4 to 7, which is the next beat's data,
one cycle early::

   FOUR-STATE ERROR at 63.0 ns: return of tag 2 has unknown data in lanes 00f0, of which only 0000 read unwritten memory

The cell models have no delays, and a group's clock passes the top's root gate
and tree buffers, so in simulation it arrives some delta cycles after the
ungated clock of the top's E3 registers, and E4 took E3's new value. The models
now switch their storage primitives 10 ps after the clock, and the same
netlists pass. The RTL is not affected because its flops update after all
clock events of the time step. Any zero-delay simulation of these netlists
needs the same care.

Scan shift run
--------------

.. list-table::
   :header-rows: 1

   * - Level, database
     - Chains
     - Scan flops
     - Flops per chain
     - Clocks
     - Result
     - Time (s)
   * - ``lds_bank_group``, placed with the column change
     - 8
     - 1,635
     - 204 to 205
     - ``clk``
     - pass
     - 7
   * - ``lds_lane``, placed with the column change
     - 32
     - 5,070
     - 161 to 162 (0 to 14), 155 to 156 (15 to 31)
     - ``clk`` (0 to 14), ``clk_stage`` (15 to 31)
     - pass
     - 15
   * - ``lds_lane``, after timing repair, before the column change
     - 32
     - 5,070
     - as above
     - as above
     - pass
     - 15
   * - ``lds_top``, placed, with both partitions, before the column change
     - 88
     - 16,008 (4,398 own)
     - 194 to 195 (64 to 85), 57 to 58 (86, 87)
     - ``clk`` (64 to 85), ``ring_clk`` (86, 87)
     - pass
     - 50

Every chain is shifted for its length plus 30 cycles at 100 MHz, every output
first becomes known after exactly as many edges as the trace gives flops, and
no chain inverts except through its own flops. The top's own chains hold
4,283 core flops and 115 ring flops, against the Specification's estimates of
4,290 and 115. ``make checks`` stops at the top when its database and the
partitions' were built from RTL with different ports, as happened once the
lane was placed again with the column change and the top was not.

Lane chains after timing repair
-------------------------------

The floorplan check reports chains 5 to 7 and 24 to 26 of the repaired lane
as broken and 952 flops off a chain, which is exactly the flops of those six
chains. Repeated on a copy of the database::

   Floorplan check failed: chain 5 does not reach scan_out[5]
   ...
   Floorplan check failed: chain 26 does not reach scan_out[26]
   Floorplan check failed: 4118 of 5070 scan flops on a chain

The chains are intact. Hold repair in ``place_repair_timing`` found 29 hold
violations (the worst -7.8 ps, at ``SI`` of the first flop of chain 6) and put
one ``HB4xp67_ASAP7_75t_R`` hold buffer on each of 23 ``req_data`` bits and on
``scan_in`` bits 5, 6, 7, 24, 25 and 26::

   [INFO RSZ-0046] Found 29 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 29 hold buffers.

The ``scan_in`` pins sit together near x = 87 um (bits 0 to 15) and x = 122 um
(bits 16 to 31), while the stitch starts each chain at the south end of its own
strip across the width. Before repair the first flops of chains 5 to 7 and 24
to 26 were 8 to 22 um from their pins and every other chain's at least 35 um,
so only these six had a port-to-``SI`` path short enough to miss hold. The
floorplan check looks through cells named ``BUF*`` only, so its trace stops at
each hold buffer. The scan trace here looks through ``HB`` cells and finds
each of the six chains with one ``HB4xp67`` at its start, and the shift passes
on all 32 chains.

The flow's ``place_repair_timing`` step does not apply ``DONT_USE_CELLS``, unlike
its resize, clock-tree and routing steps. The repaired lane therefore also
holds the hold buffers and two ``x1p5`` gates (``NAND2x1p5``, ``NOR2x1p5``)
from setup repair, all of which match the project's dont-use patterns
(``*xp*``, ``*x1p*``).

Failing runs
------------

Each check was seen to fail on a bad input, and the ``-bad`` targets repeat
this.

.. list-table::
   :header-rows: 1

   * - Bad input
     - First lines
   * - Lane partition's ``rst_n`` held high through reset (RTL)
     - ``ret_data unknown while ret_valid is low`` at 40 ns, then ``unknown
       control output: req_ready``
   * - The same on netlists
     - ``unknown control output: req_ready ret_valid ret_beat ret_tag ret_mask``
   * - ``ret_valid`` forced to X for one cycle
     - ``unknown control output: ret_valid`` at 101 ns
   * - Bank group, ``SI`` of one flop tied low
     - ``chain 4 breaks after \data_q[174]$_DFFE_PP_``, 133 flops on no chain,
       and ``scan_out x`` from edge 71
   * - Bank group, ``SE`` of one flop tied low (trace clean)
     - ``chain 4: scan_out first known after edge -1``, 32 mismatches

Both scripts also failed, as they must, with ``iverilog`` or ``vvp`` missing,
a missing netlist, a netlist cell without a model (``iverilog exited with 2``),
a netlist statement they cannot read, and a time-out of the compile or the
simulation.

Not run
-------

No netlist after routing exists yet, so neither check has run on a final
netlist. The top's netlists come from before the column change, so the runs on
the whole netlist stand for that RTL only. Only shifting was simulated, not
capture. Revision b0 was not run. Verilator was not used.
