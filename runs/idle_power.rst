Idle power on the clock tree databases
======================================

We ran the idle power check (``make idle-power``, Idle power run in the
documents) from the working tree of commit 57f6519, with the RTL of that commit
and of eb39d48, which changed only flow scripts. The flow was running every
level again during the work, so each database was copied to ``build/power``
before it was read. The final run used the clock tree databases of all three
levels, and the top's netlist fitted the partitions' ports, so the whole block
ran at gate level. Parasitics are estimated from placement, because no level is
routed yet. Power is at the typical corner (TT, 0.70 V, 25 C). SRAM figures rest
on the macro's typical-only Liberty and are estimates. Verilator 5.046 and
OpenROAD 26Q2 were used, at 4 threads for the build and one thread for each of
four OpenROAD runs at a time.

.. list-table::
   :header-rows: 1

   * - Level
     - Database
     - Written by the flow
   * - ``lds_bank_group``
     - ``4_1_cts.odb``
     - 05:15
   * - ``lds_lane``
     - ``4_1_cts.odb``
     - 05:55, with the tree of eb39d48
   * - ``lds_top``
     - ``4_1_cts.odb``
     - 06:21, built against the column change

Figures
-------

The busy window is 2,048 cycles of back-to-back conflict-free wave32 loads and
stores (71 to 2,119 ns), and the idle window 2,000 cycles with the clock running
(4,011 to 6,011 ns). The testbench passed on the netlists, 2,048 beats were
accepted in the busy window and none in the idle window, and every net of every
instance was annotated from the dump in both windows.

.. list-table:: Standard-cell power, mW
   :header-rows: 1

   * - Level
     - Busy
     - Idle
     - Idle / busy
     - SRAM busy
     - SRAM idle
   * - ``lds_bank_group``, each of four
     - 10.67
     - 0.018
     - 0.2%
     - 12.9 to 13.0
     - 2.06
   * - ``lds_lane``
     - 20.03
     - 2.19
     - 10.9%
     -
     -
   * - ``lds_top``, own cells
     - 15.24
     - 3.90
     - 25.6%
     -
     -
   * - Block
     - 77.95
     - 6.16
     - **7.9%**
     - 51.7
     - 8.25

::

   IDLE-POWER PASS: idle standard-cell power is 7.9% of busy, within 15%

.. list-table:: Idle standard-cell power by kind, mW
   :header-rows: 1

   * - Kind
     - Bank groups
     - Lane
     - Top
     - Block
   * - Clock tree (buffers, inverters, gates), dynamic
     - 0
     - 1.01
     - 2.23
     - 3.25
   * - Flops with a running clock, dynamic
     - 0
     - 1.13 (898 flops)
     - 1.63 (1,464 flops)
     - 2.75 (2,362 flops)
   * - Other cells, dynamic
     - 0
     - 0
     - 0.005
     - 0.005
   * - Leakage
     - 0.071
     - 0.053
     - 0.037
     - 0.16

Idle power is the running clock, not leakage. The closed group gates leave the
bank groups at leakage alone, and 2,362 flops stay on the running clock, close
to the Specification's estimate of 2,100. Their own clock pins take 2.75 mW and
the branches that feed them most of the 3.25 mW of tree. Three wide data
registers make up most of those flops:

.. list-table:: Flops clocked in the idle window
   :header-rows: 1

   * - Register
     - Flops
     - mW
   * - Top E7, ``u_return_pipe_g01`` and ``u_return_pipe_g23`` ``xbar_ret_data``
     - 1,024
     - 1.29
   * - Lane E8, ``u_return.ret_data``
     - 512
     - 0.66
   * - Lane return tracking, ``u_return.track``
     - 140
     - 0.18
   * - Top event counters, ``beats_count_q`` and ``replays_count_q``
     - 64
     - 0.08

The SRAMs' leakage at idle (8.25 mW) is larger than all standard-cell power at
idle, and is left out of the ratio as the requirement asks.

What each level adds
--------------------

Until the top's netlist fitted, the check ran the partitions under the top's
RTL. These runs show how much of the idle figure the top and the lane's tree
carry.

.. list-table::
   :header-rows: 1

   * - Run
     - Busy (mW)
     - Idle (mW)
     - Idle / busy
   * - Partitions under the top's RTL, lane placed without a tree
     - 66.21
     - 1.25
     - 1.9%
   * - The same with the lane's clock tree
     - 62.71
     - 2.26
     - 3.6%
   * - Whole block, top and lane from before the column change
     - 84.91
     - 6.20
     - 7.3%
   * - Whole block, final run
     - 77.95
     - 6.16
     - 7.9%

Two problems on the way
-----------------------

The first power runs gave a bank group 2.8 mW at idle although its root gate
stayed closed in the dump. OpenSTA gives every pin of a clock network the rate
of the clock defined on it and ignores the dump there, and a partition's
``clk`` port is a clock in its SDC::

   Sequential             1.15e-03   0.00e+00   4.32e-06   1.15e-03  23.6%
   Clock                  1.22e-03   4.30e-04   2.55e-06   1.66e-03  33.9%
   clk 2.00000e+09 0.500 clock

The check now makes each SDC clock virtual, with the same period, before it
reads the dump. Every pin then takes the dump's activity, and the same group
gives 0.018 mW at idle, which is leakage. On that database (04:42) the group's
busy power rose from 11.1 to 11.8 mW, all of it in the clock tree.

Verilator takes no delay on a UDP instance, and the first build moved the
kit's 10 ps storage delay to each flop's output buffer. With every cell pin
traced it took 21 minutes. Storage primitives written as modules need no
delay, because Verilator settles every gated clock before any flop updates
(checked on a flop behind an ``ICGx1`` that must take its neighbour's old
value). With the cells' timing logic dropped and only output pins traced, the
build takes four to five minutes and runs once for each set of netlists. On a
bank group's busy window, power from a dump of output pins only equals power
from a dump of every pin to the last digit, with ideal and with virtual clocks,
because each load pin takes its driver's activity.

Failing runs
------------

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - The five root gates forced open (``make idle-power-bad``)
     - ``IDLE-POWER FAIL: idle standard-cell power is 19.9% of busy, over 15%``
   * - Idle window taken from the busy window (``make idle-power-bad``)
     - ``IDLE-POWER FAIL: 2048 beats accepted in the idle window, which must
       hold no request``
   * - ``u_gate_group0`` alone forced open
     - Idle rises from 6.16 to 8.48 mW (group 0 from 0.018 to 2.33 mW), 10.9%,
       a pass
   * - A dump scope that matches nothing (``idle_power.tcl`` alone)
     - ``POWER idle drivers 18884 annotated 0``
   * - A missing database, a run past its time-out
     - ``IDLE-POWER FAIL: missing database ...``, ``bench still running after
       2 s``

Design changes that the figures suggest
---------------------------------------

The block meets the limit with half of it in hand, so nothing must change. The
cheapest saving would be register-level gates on the return data registers,
top E7 and lane E8. Both load every cycle on the free clock and hold zero when
no return is under way, so a gate that opens with the pass's return and one
edge more would keep their contents. That would take about 2 mW of flops and
part of the top's 2.2 mW tree off the idle figure, about half of it (estimate).

The event counters and the bank's staging registers get no inferred gate,
because their synchronous reset takes priority over the enable. The counters
cost 0.08 mW at idle. The staging registers cost nothing at idle, since their
group's root gate is closed, but 0.32 mW per group in the busy window, where
they are clocked with nothing to load.

Not run
-------

No level is routed, so no figure rests on extracted parasitics, and the check
has not read a SPEF. Glitches are not counted, since the simulation has no
delays. OpenSTA takes no activity from the SRAM outputs, so the cells that read
them are a little low in the busy window. Only the typical corner was run. The
busy window holds loads and stores only, and full load with permutes was not
measured. Revision b0 and the scan mode were not run.
