=========
Interface
=========

The LDS takes one beat of 16 lanes per cycle on a valid/ready request link and
returns load and permute data on a return bus that has no back-pressure. A
register ring gives software a control register and two event counters. The
request and return ports are synchronous to ``clk`` and the ring ports to
``ring_clk``, which is asynchronous to ``clk``. This document gives everything
that can be seen at these ports. The internal design is in the Specification.

Ports
=====

Bus ports are packed vectors. Lane *i* of a lane bus occupies bits
``[W*i +: W]``, with lane 0 in the low bits.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - none
     - Core reset, active low, asynchronous at the pin
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - none
     - Ring reset, active low, asynchronous at the pin
   * - ``req_valid``
     - in
     - 1
     - ``clk``
     - A beat is presented
   * - ``req_ready``
     - out
     - 1
     - ``clk``
     - The block takes the presented beat at this edge
   * - ``req_op``
     - in
     - 2
     - ``clk``
     - Operation (see Operations)
   * - ``req_beat``
     - in
     - 1
     - ``clk``
     - 0 for wave lanes 0 to 15, 1 for wave lanes 16 to 31
   * - ``req_tag``
     - in
     - 8
     - ``clk``
     - Returned with the beat
   * - ``req_offset``
     - in
     - 16
     - ``clk``
     - Byte offset added to every lane's address
   * - ``req_mask``
     - in
     - 16
     - ``clk``
     - Exec mask, bit *i* for lane *i*
   * - ``req_addr``
     - in
     - 16 x 16
     - ``clk``
     - Byte address per lane
   * - ``req_data``
     - in
     - 16 x 32
     - ``clk``
     - Store or permute data per lane
   * - ``ret_valid``
     - out
     - 1
     - ``clk``
     - A return beat is present
   * - ``ret_tag``
     - out
     - 8
     - ``clk``
     - ``req_tag`` of the returning beat
   * - ``ret_beat``
     - out
     - 1
     - ``clk``
     - ``req_beat`` of the returning beat
   * - ``ret_mask``
     - out
     - 16
     - ``clk``
     - ``req_mask`` of the returning beat
   * - ``ret_data``
     - out
     - 16 x 32
     - ``clk``
     - Return data per lane
   * - ``ring_in_valid``, ``ring_in_write``
     - in
     - 1 each
     - ``ring_clk``
     - A packet is present, and it is a write
   * - ``ring_in_hop``
     - in
     - 7
     - ``ring_clk``
     - Nodes still to pass before the addressed one
   * - ``ring_in_addr``
     - in
     - 8
     - ``ring_clk``
     - Register address in the addressed node
   * - ``ring_in_data``
     - in
     - 32
     - ``ring_clk``
     - Write data, or the data field that a read replaces
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_hop``, ``ring_out_addr``, ``ring_out_data``
     - out
     - 1, 1, 7, 8, 32
     - ``ring_clk``
     - The forwarded packet
   * - ``scan_in``, ``scan_out``
     - in, out
     - 88 each
     - shift
     - Scan chains (Specification, section Test)
   * - ``scan_en``
     - in
     - 1
     - shift
     - Selects the chains
   * - ``test_mode``
     - in
     - 1
     - shift
     - Forces every clock gate open. Low in functional operation.

Operations
==========

.. list-table::
   :header-rows: 1
   :widths: 10 22 48 20

   * - ``req_op``
     - Operation
     - Effect
     - Return
   * - 0
     - load
     - Each active lane reads the dword at its address.
     - One beat
   * - 1
     - store
     - Each active lane writes its ``req_data`` to the dword at its address.
     - None
   * - 2
     - forward permute
     - ``dst[dword[i] mod 32] = src[i]`` over the 32 lanes of a wave
     - One beat per permute beat
   * - 3
     - backward permute
     - ``dst[i] = src[dword[i] mod 32]`` over the 32 lanes of a wave
     - One beat per permute beat

Here ``dword[i]`` is the dword address of wave lane *i* (see Addresses), so
``req_offset`` applies to every operation. A wave of 32 lanes is sent as two
beats. For loads and stores each beat stands alone, and ``req_beat`` is only
carried to ``ret_beat``. A permute needs both beats (see Permutes). Lanes whose
``req_mask`` bit is clear are inactive. Their ``req_addr`` and ``req_data`` are
ignored, and they return zero.

Addresses
=========

Each lane's dword address is

::

   dword = (addr[15:2] + offset[15:2]) mod 2^14

so bits 1:0 of both the address and the offset are ignored. The dword selects
one of 32 banks of 512 dwords, which gives 64 KB in all.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Field
     - Bits of ``dword``
     - Use
   * - bank
     - 4:0
     - One of 32 banks
   * - bank group
     - 4:3
     - One of four groups of eight banks
   * - bank in group
     - 2:0
     - Bank within its group
   * - row
     - 13:5
     - Dword within the bank. Bit 13 selects the bank's upper or lower SRAM, bits 12:5 the word in it.

Because the offset is common to all lanes of a beat, two lanes fall in the same
bank exactly when their ``addr[6:2]`` are equal, and on the same dword exactly
when their ``addr[15:2]`` are equal.

For example, a lane with ``addr = 0x1237`` in a beat with ``offset = 0x0106``
has ``addr[15:2] = 0x48D`` and ``offset[15:2] = 0x041``, and its dword is
``0x4CE`` (1230). That is bank 14 (group 1, bank 6 in the group), row 38, in the
lower SRAM. An address near the top wraps round: ``addr = 0xFFFC`` with
``offset = 0x0008`` gives dword ``0x3FFF + 0x0002 = 0x0001`` modulo 2^14, bank 1,
row 0. Note that adding first and shifting afterwards gives a different answer.
With ``offset = 1``, lane addresses 3 and 4 are dwords 0 and 1 (banks 0 and 1),
whereas ``(addr + offset) >> 2`` would put both on dword 1.

Passes and replays
==================

A beat is served in one or more passes. In each pass a bank serves at most one
dword. When two active lanes need different dwords of one bank, the later one
is replayed in a following pass. The pending mask is loaded with the exec mask,
and each pass then applies this rule, in which "bank" and "dword" are those of
lane *i*:

::

   leader(i) = pending(i) and no pending lane j < i is in the same bank
   load:  served(i) = pending(i) and some leader j <= i has the same dword
   store: served(i) = leader(i)
   pending = pending and not served

The beat is finished when the pending mask is empty. A beat with an empty exec
mask still issues exactly one pass, in which nothing is served. The number of
passes *n* of a beat is therefore:

- for a load, the largest number of distinct dwords that active lanes need in
  any one bank,
- for a store, the largest number of active lanes in any one bank,
- one for every permute beat, for a beat with an empty mask, and for any beat
  with no two active lanes in one bank.

Within a bank, dwords are served in the order of their lowest lane, and store
lanes in lane order.

Broadcast
---------

A load serves all pending lanes on the leader's dword in the same pass. If all
16 lanes read ``addr = 0x0040``, they are all on dword 16 of bank 16, and the
beat takes one pass. Any mix of lanes that share dwords is served at the same
rate, as long as no bank is asked for two different dwords.

Worked example of a three-pass load
-----------------------------------

The beat has ``offset = 0`` and ``req_mask = 0x007F``. Lanes 7 to 15 are
inactive.

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 10 10 14 14 14

   * - Lane
     - ``addr``
     - dword
     - bank
     - row
     - pass 1
     - pass 2
     - pass 3
   * - 0
     - ``0x0000``
     - 0
     - 0
     - 0
     - leader
     -
     -
   * - 1
     - ``0x0080``
     - 32
     - 0
     - 1
     - pending
     - leader
     -
   * - 2
     - ``0x0000``
     - 0
     - 0
     - 0
     - served
     -
     -
   * - 3
     - ``0x0100``
     - 64
     - 0
     - 2
     - pending
     - pending
     - leader
   * - 4
     - ``0x0084``
     - 33
     - 1
     - 1
     - leader
     -
     -
   * - 5
     - ``0x0104``
     - 65
     - 1
     - 2
     - pending
     - leader
     -
   * - 6
     - ``0x0008``
     - 2
     - 2
     - 0
     - leader
     -
     -

In pass 1 the leaders are lane 0 (bank 0), lane 4 (bank 1) and lane 6
(bank 2). Lane 2 is on lane 0's dword and is served with it. Lanes 1, 3 and 5
remain, so the pending mask becomes ``0x002A``. In pass 2 lane 1 leads bank 0
and lane 5 leads bank 1, which leaves ``0x0008``. Pass 3 serves lane 3. Bank 0
is asked for three dwords (0, 32 and 64), and the beat takes three passes. It
returns once, with ``ret_mask = 0x007F``, all seven lanes' data and zero in
lanes 7 to 15, two cycles later than a conflict-free load. REPLAYS counts two.

Stores to one dword
-------------------

The same lanes as a store take four passes, because bank 0 has four active
lanes. Pass 1 writes lanes 0, 4 and 6, pass 2 lanes 1 and 5, pass 3 lane 2 and
pass 4 lane 3. Lanes 0 and 2 both write dword 0, lane 0 first, so lane 2's data
remains. In general, when several lanes of one store beat write one dword, the
highest lane's data remains.

Permutes
========

A permute moves data between the 32 lanes of a wave through 32 staging
registers, one beside each bank. It never reads or writes the SRAMs. The
register that a lane's address names is bits 4:0 of its dword, in both
directions:

::

   register = (addr[15:2] + offset[15:2]) mod 32

The two beats are sent back to back in the protocol sense (beat 1 is the next
beat accepted after beat 0), and each beat's own ``req_offset`` applies to its
lanes. For example, a lane with ``addr = 0x0002`` in a beat with
``offset = 0x0006`` names register 1. The address alone would give register 0,
and ``(addr + offset) >> 2`` register 2. After beat 1 the block issues two read
passes of its own and returns one beat per read pass.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - Write, beat *b* (active lane *i*)
     - Read pass *p* (lane *i* active in beat *p*)
   * - forward
     - writes its data to the register that its address names
     - reads register ``16*p + i``
   * - backward
     - writes its data to register ``16*b + i``
     - reads the register that its address in beat *p* names

In a forward permute, when two active lanes of one beat target one register,
the higher lane's data is written. Beat 1 is written after beat 0 and wins
over it. The return of read pass *p* has ``ret_beat = p`` and beat
*p*'s ``req_tag`` and ``req_mask``. Lanes inactive in beat *p* return zero.

A read may name a register that neither beat of this permute wrote (an inactive
source lane in a backward permute, or a register that no lane targets in a
forward permute). The two revisions differ only here:

- Revision a0 returns the register's current contents, which is whatever an
  earlier permute left there, or zero if no permute has written it since the
  last core reset. Loads and stores leave the staging registers untouched.
- Revision b0 returns zero.

Example of a backward permute
-----------------------------

Each lane reads the next lane of the wave (wave lane *w* reads wave lane
*w* + 1 modulo 32). Beat 0 has ``req_mask = 0xFFFF``, lane *i* has data
``0x100 + i`` and ``addr = 4*(i+1)``. Beat 1 has ``req_mask = 0xFFFD`` (wave
lane 17 inactive), lane *i* has data ``0x110 + i`` and
``addr = 4*((17+i) mod 32)``. Both offsets are zero. An earlier permute left
``0xDEAD0000 + r`` in each register *r*.

Beat 0 writes registers 0 to 15, and beat 1 writes 16 and 18 to 31. Register 17
keeps ``0xDEAD0011``.

.. list-table::
   :header-rows: 1
   :widths: 18 14 22 23 23

   * - Return
     - Lane
     - Reads register
     - a0
     - b0
   * - beat 0
     - 0 to 14
     - 1 to 15
     - ``0x101`` to ``0x10F``
     - same as a0
   * - beat 0
     - 15
     - 16
     - ``0x110``
     - ``0x110``
   * - beat 1
     - 0
     - 17
     - ``0xDEAD0011``
     - 0
   * - beat 1
     - 1
     - inactive
     - 0
     - 0
   * - beat 1
     - 2 to 14
     - 19 to 31
     - ``0x113`` to ``0x11F``
     - same as a0
   * - beat 1
     - 15
     - 0
     - ``0x100``
     - ``0x100``

Example of a forward permute
----------------------------

The wave is reversed (wave lane *w* sends to position 31 - *w*), except that
lane 3 of beat 0 also sends to position 26. Beat 0 lane *i* has data
``0x200 + i`` and ``addr = 4*(31-i)``, but lane 3 has ``addr = 4*26``. Beat 1
lane *i* has data ``0x210 + i`` and ``addr = 4*(15-i)``. Both masks are
``0xFFFF`` and both offsets zero. The registers hold ``0xDEAD0000 + r`` from
before.

Lanes 3 and 5 of beat 0 both target register 26, and lane 5 is higher, so
register 26 receives ``0x205``. No lane targets register 28, which keeps
``0xDEAD001C``. Read pass 0 returns registers 0 to 15 to lanes 0 to 15
(``0x21F`` down to ``0x210``). Read pass 1 returns registers 16 to 31, so lane
10 of beat 1 gets ``0x205`` and lane 12 of beat 1 gets ``0xDEAD001C`` in a0 and
zero in b0. The other lanes get the data of their mirror lanes.

Request handshake
=================

A beat is transferred at a rising edge of ``clk`` at which ``req_valid`` and
``req_ready`` are both high. ``req_ready`` comes from a register and never
depends on ``req_valid`` in the same cycle. It behaves as follows:

- It is low in reset and first rises at the fifth edge after ``rst_n`` is
  released (see Resets).
- It stays high for load and store beats of one pass and for beat 0 of a
  permute, so such beats can be accepted every cycle.
- It falls at the edge that accepts a beat of *n* > 1 passes and rises at the
  edge at which that beat's last pass issues. It is low for *n* + 1 cycles, and
  the beat occupies *n* + 2 issue cycles.
- It falls at the edge that accepts beat 1 of a permute and is low for exactly
  two cycles, so a permute occupies four issue cycles.
- It is low whenever ``rst_n`` is low, with no clock edge needed.

A conflict-free wave (two beats) therefore takes two issue cycles and a permute
four. A multi-pass beat leaves two idle issue cycles after its last pass.

In the tables below row *k* gives the values in the cycle before edge *k*, and a
beat or return in row *k* is taken or sampled at edge *k*. "Pass" names the pass
that issues at that edge, which is not seen at the ports but explains the
timing. Edges that are left out show no change.

Conflict-free loads A, B and C:

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 18 20 20

   * - Edge
     - ``req_valid``
     - ``req_ready``
     - accepted
     - pass
     - return sampled
   * - 1
     - 1 (A)
     - 1
     - A
     -
     -
   * - 2
     - 1 (B)
     - 1
     - B
     -
     -
   * - 3
     - 1 (C)
     - 1
     - C
     - A
     -
   * - 4
     - 0
     - 1
     -
     - B
     -
   * - 5
     - 0
     - 1
     -
     - C
     -
   * - 10
     - 0
     - 1
     -
     -
     - A
   * - 11
     - 0
     - 1
     -
     -
     - B
   * - 12
     - 0
     - 1
     -
     -
     - C

A three-pass load A (the worked example above), with a conflict-free load B
presented from the next cycle:

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 18 20 20

   * - Edge
     - ``req_valid``
     - ``req_ready``
     - accepted
     - pass
     - return sampled
   * - 1
     - 1 (A)
     - 1
     - A
     -
     -
   * - 2
     - 1 (B)
     - 0
     -
     -
     -
   * - 3
     - 1 (B)
     - 0
     -
     - A, 1
     -
   * - 4
     - 1 (B)
     - 0
     -
     - A, 2
     -
   * - 5
     - 1 (B)
     - 0
     -
     - A, 3 (last)
     -
   * - 6
     - 1 (B)
     - 1
     - B
     -
     -
   * - 7
     - 0
     - 1
     -
     -
     -
   * - 8
     - 0
     - 1
     -
     - B
     -
   * - 12
     - 0
     - 1
     -
     -
     - A
   * - 15
     - 0
     - 1
     -
     -
     - B

A permute P (beats P0 and P1), with a conflict-free load L presented after it:

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 18 20 20

   * - Edge
     - ``req_valid``
     - ``req_ready``
     - accepted
     - pass
     - return sampled
   * - 1
     - 1 (P0)
     - 1
     - P0
     -
     -
   * - 2
     - 1 (P1)
     - 1
     - P1
     -
     -
   * - 3
     - 1 (L)
     - 0
     -
     - P0 write
     -
   * - 4
     - 1 (L)
     - 0
     -
     - P1 write
     -
   * - 5
     - 1 (L)
     - 1
     - L
     - P read 0
     -
   * - 6
     - 0
     - 1
     -
     - P read 1
     -
   * - 7
     - 0
     - 1
     -
     - L
     -
   * - 12
     - 0
     - 1
     -
     -
     - P, ``ret_beat`` 0
   * - 13
     - 0
     - 1
     -
     -
     - P, ``ret_beat`` 1
   * - 14
     - 0
     - 1
     -
     -
     - L

Returns and latency
===================

Each load beat and each permute beat returns exactly once, and stores return
nothing. Returns leave in the order in which their beats were accepted, and the
receiver must take each one in the cycle it is presented.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Beat
     - Return sampled at
   * - load of one pass, accepted at edge *a*
     - edge *a* + 9
   * - load of *n* passes, accepted at edge *a*
     - edge *a* + 8 + *n*
   * - permute, beat 1 accepted at edge *a*
     - beat 0's return at edge *a* + 10, beat 1's at edge *a* + 11

A conflict-free load thus returns in 9 cycles, and a beat of *n* passes *n* - 1
cycles later. The return rules are:

- While ``ret_valid`` is low, all ``ret_*`` outputs are zero.
- ``ret_tag``, ``ret_beat`` and ``ret_mask`` are the beat's ``req_tag``,
  ``req_beat`` and ``req_mask``.
- ``ret_data`` lane *i* is the loaded or permuted data where ``ret_mask[i]`` is
  set, and zero elsewhere.
- A load or permute beat with an empty exec mask returns with ``ret_mask``
  zero and ``ret_data`` zero. An empty store changes nothing.

Register ring
=============

The ring links the nodes of all compute units. Each node registers a packet
once per ``ring_clk`` cycle and forwards it. A packet that arrives with
``ring_in_hop`` zero is addressed to this node, which performs the access.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Packet at ``ring_in`` at an edge
     - ``ring_out`` after that edge
   * - ``ring_in_valid`` low
     - ``ring_out_valid`` low, the other ``ring_out_*`` fields zero
   * - valid, ``hop`` not zero
     - the same packet with ``hop - 1``
   * - valid, ``hop`` zero, write
     - the same packet with ``hop = 127``. The addressed register is written.
   * - valid, ``hop`` zero, read
     - the same packet with ``hop = 127``, and ``data`` replaced by the addressed register's value

A packet forwarded with ``hop = 127`` cannot reach zero again within the 120
nodes of the ring, so it is performed once.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 14 50

   * - Address
     - Register
     - Access
     - Reset
     - Contents
   * - ``0x00``
     - CONTROL
     - read, write
     - 0, by ring reset
     - Bit 0 FORCE_ON holds all root clock gates of the block open. Bits 31:1 read zero and ignore writes.
   * - ``0x01``
     - BEATS
     - read
     - 0, by core reset
     - Number of beats accepted, of any operation, modulo 2^32
   * - ``0x02``
     - REPLAYS
     - read
     - 0, by core reset
     - Number of passes of load and store beats after their first, modulo 2^32, counted as each pass issues. Permute read passes are not counted.
   * - others
     -
     - read
     -
     - Read zero. Writes to them and to BEATS and REPLAYS are ignored.

FORCE_ON changes only power, never data or timing at the ports.

The counters run in the core domain and are read through a snapshot. The core
side copies both counters into holding registers and signals the ring side,
which copies them into shadow registers. A read returns the shadow. The counts
seen on the ring therefore lag the live counts. A read returns the count as it
was at some core edge within the last ten ``ring_clk`` cycles before the packet
reaches the node, and once no beat has been accepted for ten ``ring_clk``
cycles a read returns the exact count. Successive reads of one counter never go
backwards (modulo 2^32). BEATS and REPLAYS read in two packets may come from
different snapshots.

Rules for the requester
=======================

- A permute's beat 1 must be the next beat accepted after its beat 0, with the
  same ``req_op``, ``req_beat`` 0 on beat 0 and 1 on beat 1. Idle cycles
  between the two beats are allowed, and ``req_tag`` may differ between them.
  A permute's beat 1 is accepted only there. Any other sequence is a protocol
  violation, such as a load, a store or another permute's beat between the two
  beats, because all permutes share one set of staging registers. The returned
  data and the staging registers are then undefined, but the block takes every
  beat and does not hang.
- The return bus has no back-pressure. The receiver must take each return in
  the cycle it is presented.
- ``req_*`` may take any value while ``req_valid`` is low, and a beat that was
  not accepted may be withdrawn or changed.
- ``test_mode`` and ``scan_en`` are low in functional operation.

Resets
======

Each reset acts on its own domain only. No port accepts a transfer while the
logic behind it is in reset. Both resets assert asynchronously and are
released through a two-flop synchronizer in their own domain. ``rst_n`` must be
held low for at least four ``ring_clk`` cycles (40 ns) and ``ring_rst_n`` for at
least two, with both clocks running. The longer core reset lets a counter
snapshot that was crossing when the reset began finish before the core side
restarts. In the counts below, edges are rising edges of the named clock. In
silicon a release that falls close to an edge may be seen one edge later.

Core reset alone
----------------

Let *r* be the first edge of ``clk`` after ``rst_n`` falls.

- ``req_ready`` falls as soon as ``rst_n`` falls, so no beat is accepted at
  edge *r* or later while ``rst_n`` is low.
- Returns sampled up to edge *r* + 2 are delivered normally. From edge *r* + 3
  on all ``ret_*`` outputs are zero, and returns of beats still in the block are
  lost.
- SRAM contents survive the reset. A store beat of *n* passes accepted at edge
  *r* - 2 - *n* or earlier is written in full. A store beat accepted later may be
  written in full, in part (its first passes, each written in full) or not at
  all.
- The staging registers are cleared to zero. A permute interrupted by the reset
  is lost, and the requester must start again with beat 0.
- The counters restart from zero.
- The ring keeps running. Packets in flight pass through and are performed as
  usual, CONTROL keeps its value, and reads of BEATS and REPLAYS return a
  snapshot taken before the reset until the first snapshot after the core
  restarts has crossed, within ten ``ring_clk`` cycles of the release.

After ``rst_n`` is released between edges 0 and 1, ``req_ready`` rises after
edge 5, so the first beat can be accepted at edge 6. That beat is served like
any other.

Ring reset alone
----------------

Let *k* be the first edge of ``ring_clk`` after ``ring_rst_n`` falls.

- A packet presented at edge *k* or later while ``ring_rst_n`` is low is
  dropped. The packet that the node registered before the reset is still
  presented until edge *k*. ``ring_out_valid`` is low, and the other
  ``ring_out_*`` fields are zero, from edge *k* until the node forwards the
  packet of edge 3 after the release.
- CONTROL is cleared and FORCE_ON drops. This changes only power.
- The shadow registers are cleared, and BEATS and REPLAYS read zero until the
  first snapshot after the release has crossed (within ten ``ring_clk``
  cycles). The core-side counts are not disturbed.
- Core traffic runs on. ``req_ready``, returns, SRAM and staging registers are
  not affected.

After ``ring_rst_n`` is released between edges 0 and 1, the packet presented at
edge 3 is the first that the node handles.

Shared addresses and resources
==============================

Passes take effect in the order in which they issue, and all SRAM and staging
register accesses happen at the same pipeline stage. The table gives the outcome
wherever two requests can meet.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Two lanes of a load on one dword
     - Both are served in the same pass and get the same data.
   * - Two lanes of a store on one dword
     - They are written in lane order in separate passes, and the highest lane's data remains.
   * - Two lanes of a load in one bank, different dwords
     - Replayed as described in Passes and replays. Each lane gets its own dword.
   * - Store followed by a load of the same dword
     - The load returns the stored data, also when it is accepted in the cycle after the store's last pass.
   * - Load followed by a store to the same dword
     - The load returns the data from before the store.
   * - Two permutes back to back
     - Each returns its own data. The second permute's writes come after the first permute's read passes. In a0 the second permute's reads of registers that it did not write return what the first one left.
   * - Load or store next to a permute
     - Independent. Loads and stores never touch the staging registers and permutes never touch the SRAMs, so the order between them is free. A load or store between the two beats of one permute breaks the protocol.
   * - Two permutes interleaved (A's beat 0, B's beat 0, A's beat 1)
     - Protocol violation (see Rules for the requester). Both use the same staging registers, so the data of both is undefined. The block takes every beat and does not hang.
   * - A read of a staging register that this permute did not write, after a load left another word on that bank's SRAM output
     - Revision a0 returns the register's older contents and b0 returns zero, never the SRAM's word.
   * - Two lanes of a backward permute reading one register
     - Both get its value.
   * - Two lanes of a forward permute writing one register
     - The higher lane of the later beat wins.
   * - Ring write and read of CONTROL
     - Packets are handled one per ``ring_clk`` cycle in ring order. A read that reaches the node after a write returns the written bit 0. Packets never meet in the same cycle.
   * - Counters while traffic runs
     - A read returns a recent snapshot, at most ten ``ring_clk`` cycles old. Which beats it includes is free within that window.
   * - Core reset during a permute
     - The permute is lost and the staging registers are zero after the reset. No return of it is sampled after edge *r* + 2.
   * - Ring access during a core reset
     - Performed as usual (see Core reset alone).
   * - FORCE_ON written while traffic runs
     - No effect on data or timing at the ports.
