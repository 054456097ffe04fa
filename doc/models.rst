========================================
Model checking of replay and ordering
========================================

The lane partition turns each request beat into one or more passes to the
banks, replays the lanes that lose a bank conflict, merges the passes of a load
and returns every load and permute beat at a fixed latency, in acceptance
order. These rules are model-checked with two Murphi models in
``formal/murphi``:

- ``lds_message.m`` treats beats, passes and returns as messages and has no
  clock. It checks the pass rule, the merge, the data and the order of returns
  for any delay on the way back from the banks.
- ``lds_pipeline.m`` steps the lane partition one clock edge at a time. It adds
  the fixed latency, ``req_ready`` and the rule that no beat waits behind
  another.

``make model`` runs both with Rumur (Debian package ``rumur``). The generated C
is compiled with ``-O2 -mcx16`` and runs on eight threads. Each run is cut off
after five minutes, and the target fails if a model reports an error, runs out
of time or cannot be built. It then builds each flawed variant listed in
Counterexamples and checks that it fails with its own error, so every check
below is seen to fail at least once. Logs and traces are written to
``build/murphi``.


Size of the models
==================

Both models use three lanes, two banks and three dwords per bank. That is the
smallest size at which every collision of the pass rule occurs: two lanes on
one bank and different dwords (a replay), two or three lanes on one dword (a
broadcast read, or same-dword stores), and three lanes on one bank (three
passes, for a load as well as a store).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - Design
     - Models
   * - Lanes per beat
     - 16
     - 3
   * - Banks
     - 32
     - 2
   * - Dwords per bank
     - 512
     - 3
   * - Most passes of one beat
     - 16
     - 3
   * - Conflict-free load, accepting edge to sampling edge
     - 9
     - 4 (pipeline model)
   * - Permute returns after beat 1's accepting edge
     - 10 and 11
     - 5 and 6 (pipeline model)
   * - ``ret_tag``
     - 8 bits from ``req_tag``
     - acceptance count modulo 2 (message model)

Model dword *d* lies in bank *d* mod 2 and row *d* / 2. The bench cases below
use banks 0 and 1 of the design with ``req_offset`` zero, so model dword *d* is
the byte address 4 x (32 x row + bank).

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Model dword
     - Bank
     - Row
     - Byte address
   * - 0
     - 0
     - 0
     - ``0x0000``
   * - 1
     - 1
     - 0
     - ``0x0004``
   * - 2
     - 0
     - 1
     - ``0x0080``
   * - 3
     - 1
     - 1
     - ``0x0084``
   * - 4
     - 0
     - 2
     - ``0x0100``
   * - 5
     - 1
     - 2
     - ``0x0104``


Message model
=============

The lane takes a beat from the request link into E0, moves it to E1 and sends
one pass message at a time to the banks. Passes reach the banks in the order in
which they leave E1, so the banks serve a pass as it is sent: each bank takes
its lowest served lane, writes dword 0 for a store and reads for a load. A load
pass or a permute read pass sends a pass-data message back, which may wait for
any number of steps while the lane goes on with later beats. The return combine
merges the pass data of a load and hands one return to the outside, where it is
compared with a reference model of the sequential semantics.

``req_ready`` falls at the acceptance of a multi-pass beat or of permute beat 1,
and rises as the last pass issues (or as beat 1's own pass issues). Without a
clock the lane can fall behind the source, so in this model a beat also waits
for E0 to be free. The pipeline model shows that with the clock E0 is always
free when ``req_ready`` is high.

A message that its receiver does not expect is an error:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Message
     - Unexpected when
   * - Pass data at the return combine
     - it belongs to a beat other than the one being merged, it is a permute read while a load is being merged, or it serves a lane the merge already holds
   * - Last pass data of a load
     - an active lane of the beat has not been served
   * - Return at the outside
     - no load or permute beat is waiting, or its tag, kind, ``ret_beat``, ``ret_mask`` or data differs from the oldest waiting beat
   * - Pass at the banks
     - a store pass serves two lanes of one bank, or a load pass two dwords of one bank

The model also checks:

- Data. Every load returns the value that the beats accepted before it leave
  in dword 0, so same-dword store lanes leave the highest lane's data and every
  lane of a broadcast read gets the same word. Inactive lanes return zero.
- Order. Returns come in acceptance order, one for each load beat and two for
  each permute beat 1, and none for stores.
- Passes. A load or store beat takes exactly as many passes as its busiest bank
  needs (dwords for a load, lanes for a store, one for an empty beat).
- Deadlock. No state is stuck, and whenever nothing is left in E0, E1, the merge
  or on the way back, no return is owed and ``req_ready`` is high. These two
  checks stand for progress because, without new requests, every step of the
  model shortens the work left, so the lane always reaches such a state.


Pipeline model
==============

The pipeline model holds the lane's registers and updates them together at
each edge:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Content in the model
   * - E0
     - Operation, ``req_beat``, mask and the multi-pass flag, computed from the port in the accepting cycle
   * - E1
     - The beat during its passes, with the pending mask that the pass rule reads and rewrites in the same cycle, and the permute's phase
   * - Saved beat 0
     - Mask of the last permute beat 0, written as its pass issues
   * - E2
     - A returning pass, with its served lanes and the data read for them (a store or staging-write pass leaves nothing there that the lane reads later)
   * - Merge register
     - Data of the earlier passes of a load, beside E8
   * - ``req_ready``
     - Register with the link rule: falls at the acceptance of a multi-pass beat or permute beat 1, rises at the edge of the last pass or two edges after beat 1
   * - Bank dword 0
     - Memory, read and written as a pass enters E2

E3 to E7 are a fixed delay that neither stalls nor feeds back into the lane, so
the model passes E2 straight to E8 and every latency is five cycles shorter
than the design's. Banks are read and written as the pass enters E2 instead of
at E5. Every pass takes the same path, so the order of accesses is unchanged.
The model has no stall and no bypass. A beat in E0 that cannot move into E1 at
the next edge is an error, because the design has no skid buffer.

It checks the data, order and pass properties of the message model, and:

- Fixed latency. Each return is sampled at exactly its edge: a load of *n*
  passes 3 + *n* edges after it was accepted (8 + *n* in the design) and a
  permute's returns 5 and 6 edges after beat 1 (10 and 11). An early, late or
  missing return is an error.
- No beat waits behind another. A beat never stays in E0 for a second edge, so
  a beat accepted as ``req_ready`` rises after a three-pass beat returns at the
  fixed latency like any other.
- ``req_ready``. It falls only at an edge that accepts a multi-pass beat or
  permute beat 1, never for a conflict-free beat or a permute's beat 0. It is
  low for exactly *n* + 1 cycles after a beat of *n* passes and two cycles after
  permute beat 1, and never for more than four cycles in a row.
- Bubble. After a pass enters E2, and while the source holds ``req_valid``
  high, the next pass enters E2 within three edges, so at most two issue
  cycles are idle.
- Deadlock. From every state the lane can drain to an empty E0 and E1 with no
  return owed and ``req_ready`` high (a Rumur liveness property), besides the
  deadlines above.


What the models abstract
========================

Each model explores every sequence of beats, with idle cycles anywhere. The
source chooses the operation, ``req_beat``, the mask and every lane's dword
freely, so the models also see permutes whose beats break the protocol. Some
choices were needed to keep the state count within the time limit.

- Only dword 0 holds data, and every other dword reads as a value no store
  writes. The design treats every dword alike, so a fault that shows on some
  dword shows on dword 0. A lane that reads dword 0 where it should read
  another dword, or the other way round, is seen.
- Store data is one bit, and only one store lane in a whole run writes a one.
  A wrong lane winning, a read too early or a read too late then returns the
  wrong bit in some run.
- A load or store beat is accepted with only its operation and multi-pass flag.
  Its lanes are chosen as it enters E1, consistent with the flag, which is the
  first point at which the lane reads them. The model therefore never holds the
  lanes of two beats at once. An earlier version of the pipeline model that
  chose the lanes at acceptance had not finished after ten minutes and
  16 million states.
- Within a beat the untracked dwords of one bank are interchangeable, so a
  beat is offered only in the form that uses them in row order (the first one
  it uses in a bank is the lowest).
- Permute data and the staging registers are not modelled. A permute beat has
  all lanes active or none, which is enough to tell the masks of beat 0 and
  beat 1 apart, and forward and backward permutes behave alike.
- The pipeline model carries no tag. Its returns are told apart by mask, data
  and their exact cycle.
- The pipeline model checks each return as E8 is loaded. E8 holds its value
  until the outside samples it at the next edge, and the model keeps no copy.


What the models leave out
=========================

- E3 to E7 in the pipeline model. With one of them kept the model reaches
  4.36 million states in 100 seconds, and the liveness property then runs far
  past the limit.
- More than one pass-data message on the way back, and tags wider than one
  bit, in the message model. With two messages it passed 45 million states in
  400 seconds without finishing, and with a two-bit tag 22 million states in
  five minutes.
- The address add with ``req_offset`` and the ignored address bits 1:0. The
  models work on dwords.
- Permute data, the staging registers and the valid bits of revision b0.
- Resets, the ``core_sync_n`` term of the port's ``req_ready``, clock gating,
  ``stage_busy``, ``replay_pass``, the ring and the event counters.
- The split into two sides and four bank groups, and the zeroing of ``ret_*``
  while ``ret_valid`` is low.
- Beats of more than three passes. The design's sixteen-pass beat follows the
  same rule, and its timing is given by the *n*-pass formulas above.


Results
=======

Both models pass. The figures are from one ``make model`` run on eight
threads of a machine that was running other jobs, so times can vary by a third.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 14 28

   * - Model
     - States
     - Rules fired
     - Time
     - Note
   * - ``lds_message``
     - 3,112,128
     - 9,342,760
     - 40 s
     -
   * - ``lds_pipeline``
     - 160,819
     - 972,260
     - 28 s
     - 3.5 s search, the rest for the liveness property
   * - 16 flawed variants
     - 19 to 197,299 each
     -
     - 11 s at most
     - one thread each

The whole target, with compiling, took 4 minutes 7 seconds. Every case below
was reached, and a case never reached would fail the run.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Case
     - Message model
     - Pipeline model
   * - Three-pass load issues its last pass
     - 96
     - 48
   * - Three-pass store in E1
     - 192,424
     - 11,286
   * - Same-dword store lanes, tracked write on the lower lane
     - 3,296
     - 264
   * - Broadcast read of the tracked write to all three lanes
     - 26,688
     - 1,542
   * - Load returned from more than one pass
     - 816,000
     - 324
   * - Empty load returns
     - 42,240
     - 25,056
   * - Lone permute beat 1
     - 3,592
     -
   * - Pass data of one beat in flight while the next beat issues
     - 815,288
     -
   * - Load accepted as ``req_ready`` rises after a three-pass beat
     -
     - 60
   * - Bubble of two cycles
     -
     - 216
   * - Permute returns back to back
     -
     - 636


Counterexamples
===============

No counterexample was found in the design. Each model was also run with flawed
rules, among them the versions that the design review rejected, and each found
the fault. ``make model`` keeps these variants as checks and leaves each
variant's shortest trace in ``build/murphi/<model>_flaw<number>.log``. Every
counterexample below is a bench case.

.. list-table::
   :header-rows: 1
   :widths: 5 40 12 33 10

   * - No.
     - Flawed rule
     - Found by
     - Error reported
     - Bench case
   * - 1
     - ``req_ready`` registered without the port's multi-pass flag (design review, finding 1)
     - pipeline
     - ``req_ready`` fell without a beat that holds it
     - B1
   * - 2
     - An empty beat issues no pass (design review, finding 12)
     - both
     - return missing at its fixed latency (pipeline), a return is owed after everything drained (message)
     - B2
   * - 3
     - Store lanes served like a load, every lane on the leader's dword
     - both
     - beat leaves E1 before its busiest bank is done
     - B3
   * - 4
     - ``req_ready`` low for one cycle only after permute beat 1
     - pipeline
     - beat in E0 waits behind another beat
     - B4
   * - 5
     - Permute read pass 0 returns with beat 1's tag and mask
     - both
     - return with the wrong ``ret_mask``
     - B5
   * - 6
     - ``req_ready`` never rises after permute beat 1
     - both
     - ``req_ready`` stays low (pipeline), ``req_ready`` low after everything drained (message)
     - B4
   * - 7
     - Merge register not cleared after a return
     - both
     - load returns data other than the sequential value (pipeline), pass data of another beat inside a merge (message)
     - B6
   * - 8
     - Every load pass returns, no merge
     - both
     - load returns before an active lane was served
     - B1
   * - 9
     - Multi-pass flag counts a broadcast load as a conflict
     - pipeline
     - ``req_ready`` fell for a conflict-free beat
     - B7
   * - 10
     - Multi-pass flag of a store follows the load rule
     - pipeline
     - beat in E0 waits behind another beat
     - B3

For flaw 1 the model stops at the first symptom: ``req_ready`` falls one edge
late. With that check switched off it goes on to the fault that the design
review describes, a load accepted at the next edge and left waiting in E0
behind the replay.


Bench cases
===========

As in the interface specification, a beat in the row of edge *k* is presented
in the cycle before edge *k* and accepted there if ``req_ready`` is high, and a
return in that row is sampled at edge *k*. Edge 1 is any edge at which the
block is idle and ``req_ready`` is high. Addresses are byte addresses with
``req_offset`` zero, lanes that are not listed are inactive, and A and B are two
different data words. Edges that are not listed show no change, and no return
is sampled at them. Each case is described at the design's size.

B1. Two-pass load, then a load at once
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 50 14 26

   * - Edge
     - Beat presented
     - ``req_ready``
     - Expected
   * - 1
     - load, tag 1, lane 1 ``0x0000``, lane 2 ``0x0080`` (one bank, two dwords)
     - 1
     - accepted, two passes
   * - 2 to 4
     - load, tag 2, lane 0 ``0x0004``
     - 0
     - not accepted
   * - 5
     - the same load
     - 1
     - accepted
   * - 11
     -
     - 1
     - tag 1 returns, mask ``0x0006``, both lanes
   * - 14
     -
     - 1
     - tag 2 returns

No return is sampled at edge 10, and tag 1 returns once. At full size the first
beat has 16 lanes on 16 dwords of bank 0 (``0x0000``, ``0x0080`` and so on to
``0x0780``). ``req_ready`` is then low for 17
cycles, tag 1 returns 24 cycles after its acceptance and tag 2 exactly 9 cycles
after its own. A lane that registers ``req_ready`` without the port's flag
accepts tag 2 at edge 2 and returns it at edge 12, 10 cycles after acceptance,
or 24 cycles with a 16-pass first beat. A lane without the merge returns tag 1
at edge 10 with lane 2 missing.

B2. Empty exec mask on every operation
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 50 14 26

   * - Edge
     - Beat presented
     - ``req_ready``
     - Expected
   * - 1
     - load, tag 1, mask 0
     - 1
     - accepted
   * - 2
     - store, tag 2, mask 0
     - 1
     - accepted
   * - 3
     - forward permute beat 0, tag 3, mask 0
     - 1
     - accepted
   * - 4
     - forward permute beat 1, tag 4, mask 0
     - 1
     - accepted
   * - 5, 6
     - load, tag 5, lane 0 ``0x0000``
     - 0
     - not accepted
   * - 7
     - the same load
     - 1
     - accepted
   * - 10
     -
     - 1
     - tag 1 returns, mask 0, data 0
   * - 14
     -
     - 1
     - tag 3 returns, ``ret_beat`` 0, mask 0
   * - 15
     -
     - 1
     - tag 4 returns, ``ret_beat`` 1, mask 0
   * - 16
     -
     - 1
     - tag 5 returns

The store returns nothing. A lane that gives an empty beat no pass never
returns tag 1.

B3. Stores of two lanes to one dword
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 50 14 26

   * - Edge
     - Beat presented
     - ``req_ready``
     - Expected
   * - 1
     - store, tag 1, lane 1 ``0x0000`` data A, lane 2 ``0x0000`` data B
     - 1
     - accepted, two passes
   * - 2 to 4
     - load, tag 2, lane 0 ``0x0000``
     - 0
     - not accepted
   * - 5
     - the same load
     - 1
     - accepted
   * - 14
     -
     - 1
     - tag 2 returns B

Serving both store lanes in one pass, as for a load, would leave A, because a
bank writes only its lowest served lane in a pass. A multi-pass flag that
treats stores like loads keeps ``req_ready`` high at edge 2 and accepts the load
there, behind the store's second pass.

B4. Permute, then a load at once
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 50 14 26

   * - Edge
     - Beat presented
     - ``req_ready``
     - Expected
   * - 1
     - forward permute beat 0, tag 1, all lanes
     - 1
     - accepted
   * - 2
     - forward permute beat 1, tag 2, all lanes
     - 1
     - accepted
   * - 3, 4
     - load, tag 3, lane 0 ``0x0000``
     - 0
     - not accepted
   * - 5
     - the same load
     - 1
     - accepted
   * - 12
     -
     - 1
     - ``ret_beat`` 0, tag 1
   * - 13
     -
     - 1
     - ``ret_beat`` 1, tag 2
   * - 14
     -
     - 1
     - tag 3 returns

The three returns come back to back. If ``req_ready`` rose at edge 4 the load
would be accepted there and wait in E0 behind read pass 1. If it never rose
the link would hang.

B5. Permute beats with different masks
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 50 14 26

   * - Edge
     - Beat presented
     - ``req_ready``
     - Expected
   * - 1
     - backward permute beat 0, tag 1, mask ``0x0005``
     - 1
     - accepted
   * - 2
     - backward permute beat 1, tag 2, mask ``0x0002``
     - 1
     - accepted
   * - 3, 4
     -
     - 0
     -
   * - 12
     -
     - 1
     - ``ret_beat`` 0, tag 1, mask ``0x0005``
   * - 13
     -
     - 1
     - ``ret_beat`` 1, tag 2, mask ``0x0002``

The models found the fault with a lone beat 1 right after reset. Under the
decision below on protocol violations, that beat 1 (say tag 7, mask ``0xFFFF``,
accepted at edge *a*) returns ``ret_beat`` 0 with tag 0 and mask 0 at edge
*a* + 10, and ``ret_beat`` 1 with tag 7 and mask ``0xFFFF`` at *a* + 11.

B6. Load, then an empty load
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 50 14 26

   * - Edge
     - Beat presented
     - ``req_ready``
     - Expected
   * - 1
     - load, tag 1, lane 2 ``0x0000``
     - 1
     - accepted
   * - 2
     - load, tag 2, mask 0
     - 1
     - accepted
   * - 10
     -
     - 1
     - tag 1, mask ``0x0004``, lane 2 only
   * - 11
     -
     - 1
     - tag 2, mask 0, ``ret_data`` all zero

A merge register that is not cleared after a return shows lane 2's word again
in tag 2's return.

B7. Broadcast load
------------------

.. list-table::
   :header-rows: 1
   :widths: 10 50 14 26

   * - Edge
     - Beat presented
     - ``req_ready``
     - Expected
   * - 1
     - load, tag 1, lanes 1 and 2 ``0x0000``
     - 1
     - accepted, one pass
   * - 2
     - load, tag 2, lane 0 ``0x0004``
     - 1
     - accepted
   * - 10
     -
     - 1
     - tag 1, lanes 1 and 2 both the word at ``0x0000``
   * - 11
     -
     - 1
     - tag 2 returns

A multi-pass flag that counts lanes on one dword as a conflict drops
``req_ready`` after edge 1 although the beat needs one pass.


Decisions for the specification
===============================

Building the models needed these points settled. The interface specification
states the first and third already, and the models confirm them. The others
are not stated yet and should be, in the specification or the interface
specification.

1. A beat of *n* passes is sampled 8 + *n* edges after acceptance, and a
   permute's returns 10 and 11 edges after beat 1 is accepted. ``req_ready`` is
   low for *n* + 1 cycles, or two after permute beat 1, and a waiting beat sees
   two idle issue cycles after a multi-pass beat and none after a permute.
2. The multi-pass flag must count only lanes on different dwords for a load and
   any two lanes of one bank for a store (flaws 9 and 10).
3. A beat with an empty mask takes one pass for every operation (flaw 2).
4. E0 has no stall. A beat in E0 always moves into E1 at the next edge, because
   E1 is then empty or issuing its last pass. The lane's RTL should assert this.
5. Once a multi-pass beat has lowered ``req_ready``, only that beat's last
   pass raises it again. The lane can take this from the beat's flag in E0 and
   then from the pending mask left after each pass in E1. A rule that rises
   whenever a beat leaves E1 is wrong.
6. The merged data of a load's earlier passes is held in a merge register
   beside E8. The ``ret_*`` registers can then stay zero while ``ret_valid`` is
   low, and the return is loaded into E8 with the last pass.
7. The permute sequence is keyed on ``req_beat``. A permute beat with
   ``req_beat`` 1 always lowers ``req_ready`` for two cycles, issues its write
   pass and two read passes, and returns twice. Its ``ret_beat`` 0 return
   carries the tag and mask of the last permute beat 0 whose pass issued before
   it. A beat 0 with no beat 1 returns nothing. So after a protocol violation
   the data is undefined, but a requester still sees a fixed number of returns
   at fixed cycles.
8. The saved beat-0 tag and mask are written as beat 0's pass issues. The
   models reset them to zero, so that a lone beat 1 after reset returns tag 0
   and mask 0 on ``ret_beat`` 0. If the RTL leaves them without reset, the
   specification must say that these two fields are undefined in that case.
