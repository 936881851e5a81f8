Capstan-DRU interface specification
===================================

``capstan_dru`` takes headers on its west edge, dispatches them to the engines and takes them back on its north
edge, and sends them out on its east edge. Clocks, resets, the configuration ring and test ports are on its south
edge. Each ``dru_bank`` has all its ports on the edge that faces the top's logic. Where two requests meet on one
address or resource in one cycle, the outcome is given under Collisions. Cycle numbers refer to the pipeline tables
of the specification. A transfer on a valid/ready port happens at the rising ``clk`` edge at which both are high.

Top level ports
---------------

Every budget counts from the mean clock arrival at the port registers. The budgets are the same in picoseconds in
both speed grades, with ``clk`` at 833 ps (1.2 GHz, release 1.2.1) or 769 ps (1.3 GHz, release 1.3).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     - 833 or 769 ps
     - core clock, 833 ps in the 1.2 GHz grade and 769 ps in the 1.3 GHz grade
   * - ``rst_n``
     - in
     - 1
     - south
     - asynchronous
     - core reset, active low
   * - ``in_valid``
     - in
     - 1
     - west
     - 330 ps
     - ingress beat valid
   * - ``in_ready``
     - out
     - 1
     - west
     - 330 ps
     - ingress beat accepted, from a register
   * - ``in_last``
     - in
     - 1
     - west
     - 330 ps
     - 0 on the first beat of a header, 1 on the second
   * - ``in_data``
     - in
     - 512
     - west
     - 330 ps
     - header bits [511:0] on the first beat, [1023:512] on the second
   * - ``in_key``
     - in
     - 104
     - west
     - 330 ps
     - flow key, read on the first beat
   * - ``in_class``
     - in
     - 3
     - west
     - 330 ps
     - cost class, read on the first beat
   * - ``in_length``
     - in
     - 11
     - west
     - 330 ps
     - packet length in bytes, read on the first beat
   * - ``disp_open``
     - out
     - 1
     - north
     - 460 ps
     - dispatch open (engines may announce credits), from a register
   * - ``disp_valid``
     - out
     - 1
     - north
     - 460 ps
     - dispatch beat valid, from a register
   * - ``disp_last``
     - out
     - 1
     - north
     - 460 ps
     - second beat of a dispatched header
   * - ``disp_engine``
     - out
     - 4
     - north
     - 460 ps
     - engine that takes the header
   * - ``disp_block``
     - out
     - 8
     - north
     - 460 ps
     - buffer block of the header, to be given back on return
   * - ``disp_data``
     - out
     - 512
     - north
     - 460 ps
     - header bits, as on ingress
   * - ``disp_credit``
     - in
     - 16
     - north
     - 460 ps
     - one-cycle pulse per engine for each free buffer
   * - ``retN_valid`` (N = 0..3)
     - in
     - 1
     - north
     - 460 ps
     - return beat valid
   * - ``retN_ready``
     - out
     - 1
     - north
     - 460 ps
     - return beat accepted, from a register
   * - ``retN_last``
     - in
     - 1
     - north
     - 460 ps
     - fourth beat of a returned header
   * - ``retN_block``
     - in
     - 8
     - north
     - 460 ps
     - block of the returned header, which must be the same on all four beats
   * - ``retN_data``
     - in
     - 256
     - north
     - 460 ps
     - beat k carries header bits [256*k +: 256]
   * - ``out_valid``
     - out
     - 1
     - east
     - 330 ps
     - egress beat valid, from a register
   * - ``out_ready``
     - in
     - 1
     - east
     - 330 ps
     - egress beat accepted
   * - ``out_last``
     - out
     - 1
     - east
     - 330 ps
     - second beat of a header
   * - ``out_data``
     - out
     - 512
     - east
     - 330 ps
     - processed header bits, [511:0] on the first beat
   * - ``ring_clk``
     - in
     - 1
     - south
     - 10 ns
     - ring clock, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - south
     - asynchronous
     - ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - south
     - 5 ns
     - ring word valid
   * - ``ring_in_data``
     - in
     - 16
     - south
     - 5 ns
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - south
     - 5 ns
     - ring word valid, from a register
   * - ``ring_out_data``
     - out
     - 16
     - south
     - 5 ns
     - ring word
   * - ``scan_en``
     - in
     - 1
     - south
     - shift mode
     - scan shift enable and clock-gate test enable
   * - ``test_mode``
     - in
     - 1
     - south
     - shift mode
     - holds the reset synchronizers inactive
   * - ``scan_in``
     - in
     - 45
     - south
     - shift mode
     - chains 0 to 19 top ``clk``, 20 top ``ring_clk``, 21 + 6b + i chain i of bank b (i = 5 is its ``ring_clk`` chain)
   * - ``scan_out``
     - out
     - 45
     - south
     - shift mode
     - as ``scan_in``

Handshake rules
~~~~~~~~~~~~~~~

- ``in_ready``, ``retN_ready``, ``out_valid``, ``disp_valid``, ``disp_open`` and ``ring_out_valid`` come from
  registers. No ready depends on a valid of the same cycle.
- A header is two beats in and out, and four beats on a return port. No beat of another header comes between the
  beats of a header on one port. Idle cycles between them are allowed on ingress and return ports.
- ``disp_credit[e]`` must be pulsed only while ``disp_open`` is high, once per free buffer. An engine holds at most
  15 credits.
- An engine returns a header no earlier than the cycle after its last dispatch beat.
- A return must carry a block that the DRU dispatched to that engine and that has not been returned yet. Any other
  return is taken and discarded if its block is not waiting for a return (see Collisions). A return for a block
  that is waiting for one is taken as that block's return, whichever engine sends it.
- A valid may fall before its beat is taken, and no transfer happens then.

Flows and ingress stalls
~~~~~~~~~~~~~~~~~~~~~~~~

Headers with equal ``in_key`` belong to one flow while the flow holds a header inside the DRU, and leave east in the
order they arrived. A flow ends when its last header is granted for release. A later header with the same key starts
a new flow.

A key's set is its four candidate ways in the flow table: two in SRAM A at row hash A of the key and two in SRAM B at
row hash B (the specification gives both hashes). A header whose key starts a new flow while all four candidate ways
hold other flows cannot be taken, and ingress stalls. ``in_ready`` falls once the headers behind it fill the ingress
stages, and no younger header is dispatched. The header commits, and ingress moves again, once one of the four flows
ends, in the cycle that the specification gives. Two keys share a candidate way only through a common row, so
five flows stall one another only if each key's two rows are held by the other four.

Bank ports
----------

All bank ports lie on the edge that faces the top's logic. Every bank output is zero while its valid is low. A command
issued by the commit stage in cycle c (a commit or a grant) is on the bank's port in c + 1, in the bank's command
register in c + 2, and has taken effect at the end of c + 2. A bank output registered at the end of cycle k is on the
port in k + 1.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``ring_clk``
     - in
     - 1
     - clocks
   * - ``rst_n``, ``ring_rst_n``
     - in
     - 1
     - synchronous resets, active low, already synchronized and pipelined by the top and registered once in the bank
   * - ``wr_valid``, ``wr_last``
     - in
     - 1
     - return beat to the bank, with ``wr_last`` on the fourth
   * - ``wr_slot``
     - in
     - 6
     - slot of the returned block
   * - ``wr_data``
     - in
     - 256
     - beat data
   * - ``wr_credit``
     - out
     - 1
     - one-cycle pulse for each write staging entry freed or beat discarded, on the port in r + 4. At most one
       credit is sent a cycle, and a second one in the same cycle follows in the next. The top starts with
       ``STAGE_BEATS`` credits
   * - ``cmd_alloc_valid``, ``cmd_alloc_slot[5:0]``, ``cmd_alloc_head``, ``cmd_alloc_engine[3:0]``,
       ``cmd_alloc_cost[7:0]``
     - in
     - 20
     - allocate a slot for a committed header
   * - ``cmd_link_valid``, ``cmd_link_slot[5:0]``, ``cmd_link_block[7:0]``
     - in
     - 15
     - set the successor of a slot
   * - ``cmd_rel_valid``, ``cmd_rel_slot[5:0]``
     - in
     - 7
     - release a slot and read it out to ``eg_*``
   * - ``cmd_prom_valid``, ``cmd_prom_slot[5:0]``
     - in
     - 7
     - promote a slot to the head of its flow
   * - ``cand_valid``, ``cand_slot[5:0]``
     - out
     - 7
     - one-cycle offer of a candidate (head and done)
   * - ``cand_credit``
     - in
     - 1
     - one-cycle pulse for each candidate queue place freed, on the port in the cycle of the descriptor read (g - 2)
       and counted at the end of that cycle. The bank starts with ``CAND_DEPTH`` credits
   * - ``prom_valid``, ``prom_block[7:0]``
     - out
     - 9
     - successor of a released block, to be promoted
   * - ``done_valid``, ``done_engine[3:0]``, ``done_cost[7:0]``
     - out
     - 13
     - the last beat of an accepted return has reached the bank
   * - ``eg_valid``, ``eg_last``
     - out
     - 1
     - egress beat, with every ``eg_*`` zero while ``eg_valid`` is low
   * - ``eg_data``
     - out
     - 512
     - egress beat data
   * - ``ring_in_valid``, ``ring_in_data[15:0]``, ``ring_out_valid``, ``ring_out_data[15:0]``
     - both
     - 34
     - ring, through the bank's node
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - both
     - 6
     - chains 0 to 4 ``clk``, chain 5 ``ring_clk``

Configuration ring
------------------

The ring runs on ``ring_clk`` through five nodes in the order top (hop 0), ``u_bank0`` (1), ``u_bank1`` (2),
``u_bank2`` (3), ``u_bank3`` (4). Each node passes every word through one register, so a word leaves
``ring_out_*`` five cycles after it entered ``ring_in_*``.

A frame is two words in consecutive cycles with ``ring_in_valid`` high. A valid word that follows a cycle without a
valid word is a header. The next word, if valid in the next cycle, is its data word. A header without a data word is
passed on and not acted upon.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - [15:14]
     - operation: 01 write, 10 read, 11 done, 00 none
   * - [13:11]
     - hop count
   * - [10:8]
     - zero
   * - [7:0]
     - register address

A node rewrites a header (operation set to 11, or hop count lowered) before it knows whether a data word follows.
Without one, no register is read or written. ``ring_out_data`` is zero while ``ring_out_valid`` is low.

A node that receives a write or read header with hop count 0 acts on it and passes it on with the operation set to
11. For a write it loads the data word into the register. For a read it replaces the data word by the register's
value. A node that receives a write or read header with a non-zero hop count passes it on with the count decreased
by one. Frames with operation 11 or 00 pass unchanged. Writes to read-only or unknown addresses are ignored and reads
of unknown addresses return zero, but the frame is marked done either way.

Top registers (hop 0)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ENGINE_ENABLE``
     - read/write
     - 0xFFFF
     - bit e enables engine e for selection
   * - 0x01
     - ``REVISION``
     - read
     - 0x0121
     - revision of the function and register map: bits [11:8] major, [7:4] minor, [3:0] patch, [15:12] zero
       (1.2.1, in releases 1.2.1 and 1.3)
   * - 0x08 + c (c = 0..7)
     - ``CLASS_COST[c]``
     - read/write
     - 0x4020
     - bits [7:0] base, [15:8] slope of class c
   * - 0x10
     - ``DROPPED_BEATS``
     - read
     - 0
     - ingress beats discarded for framing after a core reset, saturating at 0xFFFF
   * - 0x11
     - ``FULL_SET_WAITS``
     - read
     - 0
     - headers that met a full set, saturating at 0xFFFF (below)

A header meets a full set when it stands in the commit stage in a B cycle with no hit and all four of its
candidate ways valid. ``FULL_SET_WAITS`` counts each such header once, in the first B cycle in which it meets a
full set, however many B cycles it then waits and whatever else also holds it. The header is marked as counted, and
the mark clears when the header commits and on a core reset. Two headers that wait one after the other in the
commit stage count two. At 0xFFFF the count holds, and the mark is still set and cleared as above.

A core reset drops the header waiting in the commit stage with every flow, clears the mark and clears the core's
count. The ring side shows the value of its last status copy, as for every status register. A read in the first ring
cycle after the core reset ends returns the count from before the reset, or 0 where a copy fell within the reset. A
read after the next copy returns 0, until a header meets a full set again. Copies follow each other about every
six ring cycles (below).

``REVISION`` is a constant of the top's ring node and reads 0x0121 from the first ring cycle after a ring reset
ends. A write to it is ignored, and the frame is marked done like any other. Release 1.2 and earlier have no
register at 0x01 and read 0 there, and there ``FULL_SET_WAITS`` counted commit (B) cycles in which the header in
the commit stage had no hit and four valid ways. Software tells the two meanings apart by reading ``REVISION``
first.

The value 0x0121 names the revision of the function and the register map that software sees, not the release of
the part. Release 1.3, the 1.3 GHz grade, changes neither, so its ``REVISION`` stays 0x0121 as in release 1.2.1.
The speed grade cannot be read in any register. It is a property of the part and its clock, given in the
integration notes and the release record.

Bank registers (hop 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x10
     - ``STALE_RETURNS``
     - read
     - 0
     - returns discarded because their block was not waiting for one, saturating at 0xFFFF

Status registers are copied from the core about every six ring cycles, so a read shows a value at most 10 ring
cycles (100 ns) old in either speed grade. A core reset clears the core's counts, which reach the ring side with the
next copy.

Collisions
----------

Each row names two requests that meet on one address or resource in one cycle, and the outcome.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Consecutive headers whose keys share a flow SRAM row
     - The younger header's copy of that row is corrected by the bypass from the older header's commit, so it sees
       the older header's flow or tail. They commit in arrival order, two cycles apart at least.
   * - A grant against an ingress header of the same flow
     - Grants are in A cycles and commits in B cycles. A header that commits after the grant of its flow's tail
       finds the way retired and becomes a new flow (``head`` = 1). One that committed before linked behind the
       tail, and the link reaches the bank before the release.
   * - Link against release of the same block
     - Both travel through the same fixed pipe. The link was issued in an earlier cycle, so it arrives first and the
       release promotes the new successor.
   * - Alloc against promotion of the same block
     - The promotion is issued at least six cycles after the alloc, so the alloc always arrives first.
   * - Two return ports to one bank
     - The bank takes one beat a cycle. The bank's arbiter serves whole headers round-robin, starting after the port
       served last. The other port's beats wait in its buffer, and its ready falls when the buffer is full.
   * - A staging write against an egress read of one SRAM
     - The egress read goes first. The staged beat waits and drains in a later cycle.
   * - A dispatch and a decrement on one engine counter
     - Both apply in the same cycle, and the counter becomes the sum clamped to 0 and 1023.
   * - Several decrements on one counter
     - Up to four banks can report in one cycle. All apply together.
   * - A ring write against core use of that register
     - The core uses the old value until the copy, which changes every configuration register in one ``clk`` cycle.
       A select or cost sum in that cycle uses the values before it.
   * - Returns for blocks not waiting for one
     - All four beats are taken from the port, discarded in the bank and counted in ``STALE_RETURNS``. The write
       credit returns at once.
   * - A credit pulse for an engine at its credit limit
     - The count stays at 15.
   * - A beat with ``in_last`` = 1 where a first beat is expected
     - Taken, discarded and counted in ``DROPPED_BEATS``.
   * - A beat with ``in_last`` = 0 where a second beat is expected
     - Taken as the second beat. ``in_ready`` stays high while a second beat is expected.
   * - A return whose ``retN_block`` changes after its first beat
     - Not allowed. The beats go to the first beat's bank, each at its own slot, and the blocks involved can stay
       held until a core reset.
   * - A core reset between E2 and E4 with egress beats in flight
     - ``out_valid`` is held low and beats that reach the egress buffer in that window are dropped, so a header can
       be cut after its first beat.
