Top with the west pin block: placement, clock tree and a trial global route
===========================================================================

These trials placed the top with the request's address block at the west end of
the lane strip's south edge, built its clock tree and tried its global route.
They read trial views of the partitions written from their clock-tree
databases of this session (``make trial-views``): the lane strip with the
west-end block and the bank group at 99 x 102.5 um, each corner in a session of
its own. Timing read through those views rests on estimated wires and on the
SRAM's typical-only Liberty, so every timing figure below is an estimate. The
flow ran at 4 threads. The picture is ``images/top_west_placed.png``.

Global placement
----------------

With the west-end block, global placement had diverged (``GPL-0305``) in the
earlier trial, and it did again here at first. Of the 6,704 cells that the
top-level region placed, 1,581 were port buffers, each on a two-pin net from
its port to a lane pin straight above it. With the address block at the west
end those nets lie over group 2, where no row is free, and the placer never
settled them (overflow stuck at 0.44 while the density penalty grew to 1e19).
Another 4,334 were the inverters that give each QN flop of the channel
registers its true output. They drive the partitions' pins, so the fence's
fan-in rule left them out.

Two changes went in. The ports are buffered before global placement, in the
top's own hook, and each buffer is put at its pin and held there until repair
(``flow/lds_top/port_buffers.tcl``, released in ``resize.tcl``). Each fence
now also takes the inverter or buffer that a member flop drives
(``placement.tcl``). Global placement then converged, with 981 movable cells
outside the fences at 4.4% and the fences at 33.9% and 34.4%:

.. code-block:: text

   [INFO FLW-0751] 1581 port buffers held at their pins.
   [INFO FLW-0745] 4778 cells fenced in north_channel.
   [INFO FLW-0745] 4848 cells fenced in south_channel.

Clock tree
----------

The branch balance brought every branch of ``clk`` to between 947 and 970 ps
at the slow corner, the partitions' clock pins counted with their views'
insertion delay. Hold repair added 2,014 buffers.

.. code-block:: text

   [INFO FLW-0762] Clock branch port clk: 1281 registers, mean latency 947.0 ps
   [INFO FLW-0762] Clock branch gate _12743_: 736 registers, mean latency 969.8 ps
   [INFO FLW-0762] Clock branch block u_lane/clk: 1 registers, mean latency 951.3 ps
   [INFO FLW-0762] Clock branch block u_bank_group2/clk: 1 registers, mean latency 946.8 ps
   worst slack max -14.41
   worst slack min 4.30
   tns max -100.93

Global route
------------

The first trial had the platform's adjustment of 0.25 on every layer. It had
not converged after 19 extra iterations, about 4 minutes each, and was
stopped. Its congestion report after 15 iterations lists 20,000 gcells, the
report's limit, with an overflow of at least 40,281. Almost all of it is where
the top has only M7: 17,000 over groups 2 and 3, and 14,400 over the lane strip.
Horizontal overflow there means a net that had to change its x over a
partition, since M7 runs north to south and no other layer is free.

Three causes were read from the report and the placed nets:

- The top's south ports were spread evenly in the lane's order, not under the
  lane pins on their nets, so every port net had to move sideways in the port
  band or the south channel. The ports now take the x of their lane pin
  (``pins.tcl``): all 1,353 sit within 0.67 um of it.
- Every request and return bit of a side crosses the middle of its channel:
  568 nets at x = 105 um in the south channel and 534 in the north, against
  744 tracks of M2, M4 and M6 in 12 um. The channel layers above the rails
  now keep 10% in reserve, M2 and M3 20%, and M7, which over the partitions
  reaches no pin, 5% (``fastroute.tcl``).
- The request fields shared by a column's two groups leave the lane strip's
  north edge, so 1,247 nets cross the strip on M7 to the south channel, at
  most 8.5 an um. The router gives M7 over the strip only 3 tracks in the
  gcells that overflow, against about 9 in a gcell, and the top's M7 straps
  (pairs every 10.8 um) take whole gcell columns.

The trial with the first two changes still needed extra iterations. After 5,
its report again holds 20,000 gcells with an overflow of at least 43,559:
9,200 horizontal and 6,700 vertical over groups 2 and 3, 9,400 horizontal and
10,600 vertical over the strip, and 4,200 horizontal in the south channel. It
was stopped after 7 extra iterations. The nets over groups 2 and 3 are now
the aligned port nets (``netN`` from a port buffer to a lane pin, within
0.2 um in x), so their overflow comes from the M7 capacity of their gcell
columns, not from their x.

Two more trials asked where that overflow comes from. With every other net
removed, the 1,350 port nets alone overflowed by 8,820 and the 1,247 crossing
nets alone by 16,354 (5 extra iterations each), so neither set fits on its own.
The router's resource table explains it. It counts 723,667 M7 tracks over the
whole die, against about 1.57 million gcell tracks that the M7 pitch gives,
and 814,460 with the M7 straps deleted. That matches the global router's rule
that halves a layer's capacity over an obstruction on the layer below where
its via is nearly as wide as its pitch, since every partition obstructs M6 over
its whole area. It leaves M7 about 6.4 tracks an um over a partition: some
1,340 across the strip for its 1,247 crossing nets, and 1,270 across groups 2
and 3 for their 1,350 port nets. Deleting the partitions' M6 obstructions in
the router's session to test this had no effect, since the tool keeps a
block's obstructions fixed once it is read.

A third trial let the router end with congestion, so that detailed routing
could use M7's real tracks (the nets need about 47% of them). Its extra
iterations took more than 10 minutes each, and it was stopped after 3.

M7 at its full track count
--------------------------

The router's rule halves a layer over every gcell that a hardened block
obstructs on the layer below, when the layer's default via to the layer above
is wider than 0.8 of its pitch, so that the detailed router has room beside
the wide vias. It takes as default vias those that carry the ``OR_DEFAULT``
property, or, when none does, the first via above each layer. On this kit
``VIA78`` is 54 nm on M7's 64 nm pitch (0.84), so M7 over every partition kept
half its tracks. No signal via leaves M7 upward in the top, since M8 carries
only the grid, and over the partitions none goes down, since they obstruct M6,
so the wide vias that the rule allows for never stand there.

``fastroute.tcl`` now gives the property to the first via above each layer from
M1 to M6, the vias that the router took already, and to none above M7. The
trial below is the clock-tree database of run top-west (the partitions' views
from their clock-tree databases), routed again with only that change, at one
thread. The router's resource table:

.. code-block:: text

   Layer     Direction    Original Resources    Derated Resources
   M7 (before) Vertical       723667              571851
   M7 (after)  Vertical      1388178             1219661

The vertical overflow over the partitions went away: after 5 extra iterations
the report held 10,020 gcells (below its limit, so the figure is whole) with an
overflow of 27,598, of which 27 were vertical. After 25 extra iterations it
was 17,146, with 12 vertical. The trial was stopped there, since the router
had started a second round of 30 iterations with the clock nets' wide rule
taken off.

What is left is horizontal. After 25 iterations 1,007 of the overflow lay in
the south channel and 707 in the north one, and 13,426 over the top rows of
the groups next to the channels and 1,636 over the strip, where no horizontal
layer is free (capacity 0): nets that the router pushed out of a full channel.
All of it lies between x = 55 and 140 um, around the channels' middles, and
the nets in it are the side returns (``u_return_pipe_g01`` and
``u_return_pipe_g23``, ``first_group_data`` and ``second_group_data``) and
the port buffers' nets. Each of a side's 512 return bits runs from its group's
band to the E7 register and on to its lane's pin, and since the two groups of
a side lie on either side of x = 105 um, every bit crosses the channel's middle
once, whatever the order of the lanes' pins. Counted from the pins' places, at
least 448 of them pass every x between 85 and 125 um, and 512 between 95 and
112 um. The router gave a channel gcell row 19 to 28 tracks of M2, M4 and M6
there, about 500 across the channel's 12 um.

Trial: channels' middles without cells
--------------------------------------

If the cells' pins and local nets took the track at the channels' middles, a
middle without cells would route. This trial placed the top again with hard
placement blockages over x = 85 to 125 um in both channels, cut row by row
round the taps, end caps and root gates (179 pieces; a soft blockage kept out
only about half of the cells), and with M4 and M6, which reach no cell pin in
the top, at a 5% reserve instead of 10%. Placement left 22 movable cells
there. After the clock tree setup was +0.78 ps and hold +6.68 ps (estimates on
the clock-tree views), with 1,804 hold buffers.

The global route did not improve: 25,031 over capacity after 5 extra
iterations and 24,737 after 10 (24,046 without the blockages), in the same
place, x = 60 to 140 um. The trial was stopped there, and the blockages and
the lower reserves were taken out of the flow again. The shortage is the
channel's own track: a gcell row of the channel has about 24 horizontal
tracks after the rails, the straps and the reserves, about 500 across the
12 um, against at least 512 return bits and about 56 request bits that must
pass.

What this leaves
----------------

With M7 counted in full, the nets that cross the partitions fit, and the
proposed south-edge pins for the shared request fields (an RTL change to the
strip's ports) are no longer needed. The top's route now fails where each
side's return crosses the middle of its channel. Every bit of the 512 crosses
x = 105 um once whatever the lanes' order, because the two groups of a side
lie on either side of it and their E7 OR sits in the channel between. The
channel would need about 14 um to carry them with the flow's reserves, and
the limit is 12 um. Moving the OR into the strip would put the same crossing
in the strip, whose horizontal layers are already full. The way out needs the
architecture review (review table, Later architecture changes).

What was not run
----------------

No detailed route, GDS or sign-off run of the top was made. The partitions'
views came from clock-tree databases, not routed ones.
