==========================
Reset and scan simulations
==========================

Two short simulations of our own stand beside the sign-off command. The
four-state run shows that the block's control outputs are known in every cycle
after reset, starting from flops and SRAMs that hold X. The scan shift run
traces every chain in a level's netlist and shifts a pattern through all of
them. Both use Icarus Verilog with the kit's cell models, and both fail on a
missing tool or file, a line they cannot read, a crash and a time-out.

Four-state reset run
====================

``checks/four_state_tb.sv`` drives ``lds_top`` from time zero with both clocks
running and both resets asserted for the shortest time that Interface, section
Resets, allows (``rst_n`` 40 ns, ``ring_rst_n`` 20 ns). Nothing is initialised,
and the SRAM model leaves its memory unknown. Whenever ``req_valid`` or
``ring_in_valid`` is low, the payload inputs of that link are driven to X,
because the requester may present any value there. ``scan_in`` is X and
``scan_en`` and ``test_mode`` are low.

A beat waits at the release of ``rst_n``, so it is taken at the first edge
that allows it. The traffic then covers one-pass and four-pass stores and
loads, a load with an empty mask, a load of dwords never written, and a
backward and a forward permute, while ring packets write and read CONTROL,
read both counters and an unused address, and pass through. After that the
core reset is asserted alone in the middle of a stream of loads, and then the
ring reset alone while the loads run on.

Outputs checked
---------------

The outputs are read in the middle of every ``clk`` or ``ring_clk`` cycle from
the release of that domain's reset to the end of the run, through the later
resets as well.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Output
     - Rule
   * - ``req_ready``, ``ret_valid``, ``ret_beat``, ``ret_tag``, ``ret_mask``
     - Never unknown. The requester and the register file act on them in every
       cycle.
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_hop``, ``ring_out_addr``
     - Never unknown. The next node acts on them in every cycle.
   * - ``ring_out_data``
     - Never unknown. It is zero when idle and otherwise carries known packet
       data or a register that resets, so Interface leaves no case for X.
   * - ``ret_data``
     - Zero while ``ret_valid`` is low and in lanes outside ``ret_mask``, so
       unknown there is an error. A lane of a load may be unknown only when it
       reads a dword that no store has written since power-up. Permutes read
       staging registers, which reset to zero, so their data is always known.
   * - ``scan_out``
     - Checked on RTL, where every bit is tied low. On a netlist each bit is the
       output of a chain's last flop, which may be a data flop without reset,
       and it carries nothing while ``scan_en`` is low, so it is not checked.

The run also fails when ``req_ready`` stays low for 64 cycles, when a return
carries a tag that was never presented, and when a load or permute beat
accepted away from the core reset never returns.

Note that the RTL run is optimistic. An ``if`` on an unknown condition takes
its ``else`` branch, so some X never reaches an output. With the lane
partition's reset cut, the RTL shows only ``req_ready`` unknown, while the
netlist shows every return control unknown. The run on netlists is the stricter
one.

Netlists
--------

Each netlist given stands in for the RTL of the modules that it defines. The
partitions' netlists can therefore run under the top's RTL, and the top's
netlist with both partitions' runs fully at gate level.

The kit ships behavioural models for RVT cells only. ``checks/cell_models.py``
writes them again under the LVT and SLVT names, which have the same function,
and gives each storage primitive a clock-to-output delay of 10 ps. Without that
delay a flop whose clock passes through a clock gate or a tree buffer sees its
edge a few delta cycles late and takes data that another flop has already
launched at the same edge. On the first full netlist run this moved a return's
data by one beat.

Scan shift run
==============

``checks/scan_shift.py`` reads the level's netlist and follows each chain from
its ``scan_in`` bit through buffers (``BUF`` and ``HB`` cells), inverters and
``SI`` to ``QN`` of each ``SDFH`` flop until it reaches the ``scan_out`` bit.
At the top, a partition's instance counts as a segment with the length and
inversion of its own chain, so the partitions' netlists are given as well. The
trace fails when a chain breaks, branches or loops, when a chain is longer than
256 flops, when a scan flop is on no chain, and when one chain's own flops take
more than one clock port.

The simulation holds ``scan_en`` and ``test_mode`` high, drives every other
input to X and clocks all clock ports together at the 100 MHz shift rate. Each
chain is given ``0011``, two zeros and then a walking one whose place depends
on the chain number (position 6 + chain mod 16), followed by zeros, for the
longest chain's length plus 30 cycles. ``SDFH`` has only the inverted output,
so a chain of *n* flops and *k* inverters inverts when *n* + *k* is odd. A chain
of *n* flops must show its first known value after edge *n*, and after every
later edge *e* the value applied before edge *e* - *n* + 1, with that parity.

Running the checks
==================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Target
     - Run
   * - ``make four-state``
     - Four-state run on the RTL
   * - ``make four-state NETLIST="top.v group.v lane.v"``
     - The same run with netlists in place of RTL
   * - ``make four-state-bad``
     - Must fail twice: the lane partition's reset cut, and ``ret_valid`` forced
       to X for one cycle
   * - ``make scan-shift LEVEL=lds_bank_group``
     - Scan shift of the level's placed database (``3_place.odb``). ``lds_top``
       adds the partitions' placed netlists.
   * - ``make scan-shift LEVEL=lds_lane ODB=...``
     - The same for another database of the level
   * - ``make scan-shift-bad``
     - Must fail twice on the bank group's netlist: one flop's ``SI`` tied low,
       and one flop's ``SE`` tied low
   * - ``make checks``
     - All of the above on RTL and on each level's placed database

Netlists are written by OpenROAD from a copy of the database under
``build/checks``, since the flow may be writing the original at the same time.
Each tool run has a time-out of 120 s.
