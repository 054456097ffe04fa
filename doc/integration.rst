=================
Integration notes
=================

The LDS is delivered as one hard block, ``lds_top``, 218.16 x 283.5 um in ASAP7, with
its four bank-group partitions, its lane partition and 64 SRAMs inside. It
routes signals on M1 to M7 and carries its power grid on M8 and M9, so the chip
routes no signal over it. Each compute unit holds one instance. Its behaviour at
the ports is specified in Interface.

Views
=====

The repository's Makefile builds the views of revision a0 below from a clean
checkout (``make -j3 signoff``), under ``build/LEVEL/results/asap7/LEVEL/base``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - Full layout of ``lds_top`` (``6_final.gds``), with the partitions and SRAMs merged, and the layout of each partition
   * - LEF
     - Abstract of each partition (``lds_bank_group.lef``, ``lds_lane.lef``): outline, pins and blockages
   * - Liberty
     - Timing view of each partition at the slow, typical and fast corners (``LEVEL_slow.lib`` and so on), each written in a session of its own
   * - Netlist
     - Gate-level Verilog of the top and of both partitions, with the scan chains (``6_final.v``)
   * - SPEF
     - One file a level (``6_final.spef``), extracted at the extraction rules' one process corner
   * - SDC
     - Constraints for the modes ``func`` and ``shift`` (``flow/constraints``)

Revision b0 is not built yet. There is no ECO script for its valid bits, no b0
sign-off configuration and no make target for it. Nor are a LEF abstract and
Liberty views of ``lds_top``, or SPEF files for each corner, built yet.

Corners are SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C). The SRAM
has only a typical Liberty view. Its timing in the slow and fast views rests on
a 10% derate, and its power figures are estimates.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Pins
   * - South
     - ``req_*``, ``ret_*``, ``clk``, ``rst_n``, ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
   * - West
     - ``ring_in_*``, ``ring_clk``, ``ring_rst_n``
   * - East
     - ``ring_out_*``

The request link faces the SIMD and the return bus runs to the register file.
The ring enters from the previous compute unit on the west and leaves to the
next on the east.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Pin
     - ``func``
     - ``shift``
     - Notes
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - Five eighths of the 1.6 GHz HBM3 command clock
   * - ``ring_clk``
     - 100 MHz
     - 100 MHz
     - Asynchronous to ``clk``
   * - ``rst_n``
     - asynchronous
     -
     - Active low, synchronized inside
   * - ``ring_rst_n``
     - asynchronous
     -
     - Active low, synchronized inside

The block is timed with 30 ps of setup and 8 ps of hold uncertainty on both
clocks, and 5% derates. Both clocks must run while their reset is asserted.
The minimum reset pulses and what each reset alone does are given in
Interface, section Resets. The two resets need no order between them.

The insertion delay of ``clk`` and ``ring_clk`` to the block's registers is
given in the Liberty view.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Corner
     - Measured
   * - ``clk`` insertion delay
     - SS
     - pending (top sign-off)
   * - ``ring_clk`` insertion delay
     - SS
     - pending (top sign-off)

Port timing
===========

These are the block's locked limits. Delays count from the mean arrival of the
clock at the block's port registers, and each is the longest delay outside the
block. The minimum delay is zero throughout.

.. list-table::
   :header-rows: 1
   :widths: 22 10 16 16 22 14

   * - Ports
     - Mode
     - Input delay
     - Output delay
     - Driver
     - Load
   * - ``req_*`` inputs
     - ``func``
     - 450 ps
     -
     - ``BUFx2_ASAP7_75t_R``
     -
   * - ``req_ready``
     - ``func``
     -
     - 450 ps
     -
     - 5 fF
   * - ``ret_*``
     - ``func``
     -
     - 500 ps
     -
     - 10 fF
   * - ``ring_in_*``
     - ``func``
     - 4 ns
     -
     - ``BUFx2_ASAP7_75t_R``
     -
   * - ``ring_out_*``
     - ``func``
     -
     - 4 ns
     -
     - 5 fF
   * - ``scan_*``
     - ``shift``
     - 4 ns
     - 4 ns
     - ``BUFx2_ASAP7_75t_R``
     - 5 fF

The 450 ps request delay is set by the adjoining SIMD and the 500 ps return delay
by the register file across the unit. Inside the block, the ring crossings and
the asynchronous reset inputs are bounded to 1.0 ns.

The block returns a conflict-free load 9 cycles after it is accepted, against
the wave scheduler's bound of 12, and a beat of *n* passes *n* - 1 cycles later.
Returns have no back-pressure.

Power and IR drop
=================

The block's static drop is held to 3% of the supply per rail, 0.8% inside each
partition and 2.2% in the top. The top's share is analysed from this bump
array:

- VDD and VSS bumps each on a 50 um array in both directions over the block,
  the densest that the block's requirements allow,
- each bump modelled as source points on the M9 straps under its pad,
- the chip's own drop above the bumps not included.

A sparser array over the block, or a chip drop that leaves less than 3% for the
block, needs the top's grid checked again.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Limit
     - Measured
   * - Static drop, ``lds_top`` on this array
     - 2.2%
     - pending (top sign-off, ``ir``)
   * - Power at full load, TT
     - none
     - pending (top sign-off, ``power``)
   * - Idle over busy standard-cell power
     - 15%
     - pending (idle power script)

SRAM power rests on the typical Liberty view (2.69 mW clocked every cycle, 0.13
mW leakage) and is an estimate. At full load one SRAM per bank is clocked.

Scan
====

The block has 88 scan chains of at most 256 flops, shifted at 100 MHz with
``scan_en`` high and ``test_mode`` high. ``test_mode`` must be low in functional
operation. Chains 87 and 86 hold the ring-domain flops and shift on
``ring_clk``, and the others shift on ``clk``, so both clocks run during
shift. The allocation of chains to partitions is given in Specification,
section Test. The scan flops have only an inverted output, so each chain inverts
at each flop. The order of the chains follows from the delivered netlist.
Shifting does not disturb the SRAM contents.

Revisions
=========

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Revision
     - Difference
   * - a0
     - A permute read of a staging register that the current permute did not write returns the register's old contents, as shipped compilers expect.
   * - b0
     - The same read returns zero. Each bank group gains 8 valid flops and a few gates by an ECO on the routed database, at most 200 cells per partition.

Both revisions have the same outline, pins, LEF, port budgets, power grid and
clock tree, and they differ in nothing else at the ports. The examples in
Interface, section Permutes, show the difference.
