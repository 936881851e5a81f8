Capstan-DRU specification
=========================

Capstan-DRU is the dispatch and reorder unit of one engine cluster of the network processor. It takes packet
headers from the parser on the west edge, finds or creates each header's flow, allocates a buffer block for it and
dispatches it to one of 16 engines on the north edge. Engines return processed headers on four north ports. The
returned headers are held in four reorder banks and leave on the east edge once they are processed and are the
oldest header of their flow. One cluster serves one 400GbE port, whose minimum-frame rate is 595.2 Mpps.

The block comes in two speed grades of the same function, with the core clock at 833 ps (1.2 GHz, release 1.2.1) or
at 769 ps (1.3 GHz, release 1.3). Either grade carries the port's rate at one header per two cycles, and the 1.3 GHz
grade also carries it with flow turnover (section Release 1.3 speed grade).

The design has two levels. ``capstan_dru`` is the top. ``dru_bank`` is the reorder-bank partition, hardened once
and placed four times: ``u_bank0`` (north-west), ``u_bank1`` (north-east), ``u_bank2`` (south-west) and ``u_bank3``
(south-east). Block number ``b[7:0]`` lives in bank ``b[7:6]`` at slot ``b[5:0]``.

Ports, registers and the outcome of every collision are given in the interface specification.

Main sizes
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Core clock ``clk``
     - 833 ps, and 769 ps in the 1.3 GHz grade
     - 595.2 Mpps at two cycles a header needs 1.19 GHz. The 1.3 GHz grade leaves room for the rate with flow
       turnover as well (section Release 1.3 speed grade)
   * - Header
     - 1024 bits
     - two 512-bit beats in and out, four 256-bit beats on a return port
   * - Buffer blocks
     - 256, 64 per bank
     - a block lives about 100 to 250 cycles (dispatch, engine, return, wait, egress), so 256 blocks cover
       128 headers in flight at full rate with room for engine latencies up to about 400 cycles
   * - Flow table
     - two SRAMs of 64 rows, 2 ways a row, 4 candidate ways a key
     - two ``fakeram7_64x256``. A way holds a 104-bit key and an 8-bit tail block (112 bits), and a row holds two
       ways. Each SRAM has its own hash, so a group of 64 random flows stalls about once in a thousand (see Flow
       table capacity)
   * - Engine counters
     - 16 of 10 bits
     - cost is at most 255, and 10 bits hold four full-cost headers per engine before saturation
   * - Engine credits
     - 16 of 4 bits
     - an engine may announce up to 15 buffers
   * - Write staging
     - ``STAGE_BEATS`` = 7 beats of 256 bits
     - one beat a cycle into a bank needs the credit loop of 5 cycles covered, which 6 beats would do. The accepted
       range is 4 to 7, and 7 brings the bank nearest its estimate of 19,000 cells (11,383 cells at 7 in the first
       synthesis)
   * - Candidate queue
     - ``CAND_DEPTH`` = 4 per bank
     - covers the credit loop of 4 cycles at one candidate a cycle
   * - Egress buffer
     - ``EGRESS_BEATS`` = 12 beats of 512 bits
     - the release arbiter reserves two beats when it picks a candidate (g - 3). A beat that leaves on ``out_*`` in
       cycle x sends a free pulse across the band through one register, and the arbiter counts it in the cycle it
       arrives, for a decision in x + 1. A reservation then lives 12 cycles, so 12 beats keep the full rate with
       ``out_ready`` high
   * - Ingress header store
     - ``HDR_SLOTS`` = 4 headers of two beats
     - holds a header from its first beat until its second dispatch beat (at most 8 cycles at full rate)
   * - Band of top logic
     - 76.14 um
     - the largest of three heights. A square die leaves 299.52 - 2 x 111.78 = 75.96 um, rounded up to two rows
       (76.14 um). The band's cells after scan and its SRAMs (9,758 and 3,463 um2 in the first placement of release
       1.1) fill it at ``band_utilization`` = 0.58 in 76.10 um, about 64% once routed. The wires need no more, since
       every cut of the placed band has fewer crossing nets than free tracks (section Floorplan)

Normal operation
----------------

Ingress
~~~~~~~

A header is two 512-bit beats. The first beat (``in_last`` = 0) carries the 104-bit flow key, the 3-bit class and
the 11-bit length in bytes beside the first 512 data bits. The second beat (``in_last`` = 1) carries the other 512
data bits. ``in_ready`` comes from a register and never depends on ``in_valid``. Both beats are written into the
ingress header store, where they stay until they have been dispatched.

Flow lookup and commit
~~~~~~~~~~~~~~~~~~~~~~

The flow table is skewed. Each flow SRAM row holds two ways, and each SRAM has its own index:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Instance
     - Ways
     - Row
   * - A
     - ``u_flow_lo``
     - 0 and 1
     - hash A of the key, CRC-6 with generator x^6 + x + 1
   * - B
     - ``u_flow_hi``
     - 2 and 3
     - hash B of the key, CRC-6 with generator x^6 + x^5 + x^2 + x + 1

Both hashes have initial value 0, take key bit 103 first and have no final inversion. Way ``w`` of a row occupies bits
``[112*(w%2) +: 112]``, with the key in the upper 104 bits and the tail block in the lower 8. Valid bits are flops,
one for each way of each row of each SRAM (256 in all).

A key's set is its four candidate ways: ways 0 and 1 of its row A in SRAM A, and ways 2 and 3 of its row B in SRAM
B. Two keys that share row A but not row B share two candidate ways, and only keys that share both rows share all
four. A full set therefore still means four valid candidate ways, none holding the key, as it did with one index.

The two generators are distinct primitive polynomials, and neither is the other's reciprocal. Both hashes are
linear, so by the Chinese remainder theorem the pair of rows is the key's remainder modulo the product of the two
generators, a polynomial of degree 12. Two keys share both rows only when their difference is a multiple of that
product, which is never the case for keys that differ in one bit or only within 12 consecutive bits (a field such as
a port number or the low bits of an address). For random keys the two rows are uniform and independent. The
generators were chosen for these properties alone, before any workload was run with them.

The commit stage is the one place where flow state changes. For each header it decides:

- Hit, if a valid candidate way holds the key. The flow's tail block T is read from the way. The new block N becomes
  the tail, ``is_tail[T]`` clears, ``is_tail[N]`` sets, and the bank of T gets ``link(T, N)`` while the bank of N
  gets ``alloc(N, head = 0)``.
- Miss, if no valid candidate way holds the key and one is free. The key takes a free way of whichever of its two
  rows has fewer valid ways, row A when the counts are equal, and the lower free way of that row. It is written
  with tail N, ``is_tail[N]`` sets, and N's bank gets ``alloc(N, head = 1)``.
- Full set, if no valid candidate way holds the key and all four are valid. The header waits in the commit stage.

A header that waits on a full set repeats its compare in every A cycle. A grant that retires one of its four
candidate ways falls in an A cycle and is seen by that cycle's compare, so the header commits in the next B cycle
unless a block, an engine or its second beat is still missing.

Filling the emptier row matters. Filling SRAM A first would leave every row B empty until its row A pair is full,
and stalls about ten times as often (see Flow table capacity).

The valid bits used are those after any grant in the same cycle, so a flow retired by a grant is never hit (design
review R1). The descriptor SRAM (``fakeram7_256x32``) takes N's flow entry in the commit cycle.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [5:0]
     - row within the way's SRAM
   * - [7:6]
     - way (bit 7 is the SRAM, 1 for B)
   * - [8]
     - written since reset
   * - [31:9]
     - zero

A header commits only when it hits or finds a free way, a block is free, some engine is eligible, and its second
beat was transferred before the commit cycle. Otherwise it holds the commit stage, every younger header waits behind
it, and ingress fills and then holds. No header ever commits before an older one (design review R3).

Block allocation
~~~~~~~~~~~~~~~~

The free list is a 256-bit bitmap. The next block is the lowest free slot of the first bank, in the order 0, 1, 2,
3, after the bank of the previous allocation that has a free slot. After reset the previous allocation counts as
bank 3, so the first block is block 0. The rotation spreads blocks over the banks, and each bank takes about a
quarter of the return beats. A block is free after reset. It leaves the free list at its
commit and returns in the cycle after its second egress beat has left its bank.

Cost and engine select
~~~~~~~~~~~~~~~~~~~~~~

The predicted cost of a header is ``min(255, base[class] + ((slope[class] * length) >> 8))``, with 8-bit base and
slope per class from the configuration registers as they stand in the cycle of the header's first beat. Each engine
has a 10-bit counter of predicted outstanding work. An engine is eligible when it is enabled in ``ENGINE_ENABLE`` and
has at least one credit. The select picks the eligible engine with the smallest counter, the lowest index on a tie. At
commit the winner's counter gains the cost (saturating at 1023) and the winner loses one credit. When the owning bank
reports the last return beat of a header, the engine's counter loses that header's cost (saturating at 0). All changes
to one counter in one cycle are applied together, as ``new = clamp(old + gain - sum of losses, 0, 1023)``.

The select takes two cycles. It finds four minima of four engines in the compare cycle and the minimum of those four
in the commit cycle, with the counter update. Commits are at least two cycles apart, so the next select always sees
the previous winner's update. The select runs every cycle pair whether or not a header waits, from the counters and
credits of its first cycle.

Dispatch
~~~~~~~~

A committed header is sent as two beats on ``disp_*`` in the two cycles after its commit, with ``disp_engine`` and
``disp_block`` on both beats and ``disp_last`` on the second. The dispatch bus has no ready, because an engine that is
sent a header had a credit and therefore has a buffer for it. ``disp_credit[e]`` is a one-cycle pulse that gives
engine ``e`` one credit.

Returns
~~~~~~~

An engine returns the processed header on one of the four return ports as four 256-bit beats with the same
``retN_block``, ``retN_last`` on the fourth, never interleaved with another header on that port. The return
crossbar buffers two beats per port, sends each header whole to the bank ``retN_block[7:6]`` of its first beat and
takes one beat a cycle into each bank, as the bank's write credits allow. A header starts only when the bank holds a
write credit, and the bank then serves that port until the beat with ``retN_last``. Where several ports hold a header
for one bank, the bank's arbiter takes them round-robin, starting after the port it served last (port 0 first after
reset). The release arbiter likewise serves bank 0 first after reset.

In the bank, a return is accepted or discarded at its first beat, in the write register cycle (r + 3 without
contention, r being the transfer of that beat on ``retN_*``), from the block's ``busy`` and ``returned`` bits. It is
accepted if the block is allocated and no return has yet started for it. The other beats follow that decision. A
first beat in the cycle in which the alloc of its block takes effect is discarded. A discarded return is read whole
and counted once in the bank's ``STALE_RETURNS`` register. The bank counts the beats of a return itself, so
``wr_last`` must come exactly on the fourth beat. Beat ``k`` of an accepted return is written to the bank's SRAM
``k`` at the block's slot, through the write staging. On the cycle after the last beat of an accepted return reaches
the bank's write register, the bank reports ``done_*`` with the block's engine and cost.

Ordering and release
~~~~~~~~~~~~~~~~~~~~

Each bank keeps per block ``busy``, ``head``, ``done``, ``returned``, successor block, successor valid, engine and
cost in flops. ``done`` sets when the last beat of the block's return has been written to SRAM 3.

- A block that has ``head`` and ``done`` is offered to the top as a candidate when the bank holds a candidate
  credit. ``head`` clears when the block is offered, so it is offered once. Among several, the bank offers the lowest
  slot at or after a pointer that moves past each slot it offers. The pointer starts at slot 0 and wraps after
  slot 63.
- The top queues candidates per bank. When the egress buffer has room for two more beats, its release arbiter takes
  the queues round-robin, reserves the room, reads the block's descriptor and grants the block two cycles later.
- At the grant, if ``is_tail[B]`` is set, the flow's valid bit and ``is_tail[B]`` clear, and the flow is retired
  in the same cycle. A header of that flow that looked the entry up earlier finds the bit clear at its commit and
  becomes a new flow.
- The bank of B gets ``release(B)``. It reads the header out of its four SRAMs. If B has a successor N, the bank sends
  ``prom(N)``, which the top forwards to N's bank, where ``head[N]`` sets.

The bank clears ``busy``, ``head``, ``done``, ``returned`` and successor valid of a released block in its command
register cycle (g + 2), after it has looked up the successor. A reused block's alloc reaches the bank at g + 9 at the
earliest. The top forwards a promotion through the command pipe of the successor's bank, behind every command it
issued to that bank earlier.

Headers leave east in grant order, because every bank takes seven cycles from grant to egress and the egress buffer
is first in, first out. After a flow is retired, its next header starts a new chain with no link to the old one, and
only this order keeps the two chains in sequence.

The command pipes from the commit stage to each bank have a fixed latency and never stall. A command issued in
cycle c is on the bank's port in c + 1, in the bank's command register in c + 2, and has taken effect at the end of
c + 2. A link therefore reaches the bank before the release of the same block, and an alloc before any promotion of
that block.

Egress
~~~~~~

Each bank's egress register drives ``eg_*`` low when idle, so the top merges the banks by OR and needs no select. The
merge is done in two steps. Beside each side's pair of banks, ``dru_egress_pair`` ORs ``eg_data`` and ``eg_last`` of
the north and the south bank (``u_egress_west`` for banks 0 and 2, ``u_egress_east`` for banks 1 and 3), and
``dru_egress`` ORs the two pair results at the east end. Only one 512-bit beat of each side then crosses the band.
The merge adds no register, so the latency of section Release to egress is unchanged.

The four ``eg_valid`` bits are not merged in the pairs and reach ``dru_egress`` one per bank. Its check that at most
one bank drives a beat (``one_bank_drives``) therefore still sees two banks of one pair that drive in the same cycle,
whose data the pair's OR would otherwise mix without a trace. Each pair checks that an idle bank holds its
``eg_last`` and ``eg_data`` low (``idle_bank_low``, one for each bank).

Two top egress stages run along the band to the egress buffer at the east edge, whose head drives ``out_*``. Egress beat 0 is SRAM 0
in bits [255:0] and SRAM 1 in [511:256], and beat 1 is SRAM 2 and SRAM 3. ``out_valid`` comes from a register.
``out_ready`` can fall in any cycle, because every beat in flight has a reserved place in the buffer.

Single-flow rate
~~~~~~~~~~~~~~~~

Headers of one flow leave one at a time, because the next header of a flow becomes a candidate only after the
previous one's release has promoted it. From one grant to the next of the same flow takes 12 cycles at best.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - g
     - grant
   * - g + 2
     - release in the bank
   * - g + 3
     - promotion on the bank port
   * - g + 5
     - promotion on the successor's bank port
   * - g + 6
     - ``head`` set at the end of the cycle
   * - g + 8
     - candidate on the bank port
   * - g + 10
     - descriptor read
   * - g + 12
     - grant

One flow therefore leaves at most one header in 12 cycles, a sixth of the port rate, and the full rate needs at
least six flows with headers ready. The sustained workload keeps at least 64 flows active.

Flow table capacity
~~~~~~~~~~~~~~~~~~~

The requirements describe a four-way table of 64 sets with one index, and a full set stalls ingress. We keep its
resources (two ``fakeram7_64x256`` of key and tail, valid bits in flops, four ways, 64 rows) and its stall rule, but
index the two SRAMs with independent hashes. With one index, a group of 64 random flows puts five flows on one set
about one time in five. The flows per set are close to Poisson with mean 1, so a set holds five or more with
probability 1 - e^-1 (1 + 1 + 1/2 + 1/6 + 1/24) = 0.0037, and some set of the 64 does with probability 0.21. The
first sustained workload hit such a case (five of its 64 flows on set 30, 5.36 cycles a header). With the skewed table
a key stalls only when both of its rows are full, and the choice of the emptier row keeps the two SRAMs evenly loaded.

The figures below come from ``scripts/flow_table_rates.py`` (seed 1, 200,000 groups of random flows and 1,000,000
headers with turnover), which inserts random keys by the rules above. For fixed flows, the stall share is the share of
groups in which some insertion finds its set full while all flows stay active. With turnover, every header starts a
new flow that is retired a fixed time after its commit, headers arrive every two cycles, and a header whose set is
full waits for the first of its four candidates to retire, with ingress held behind it.

.. list-table::
   :header-rows: 1

   * - Workload
     - Skewed, emptier row
     - Skewed, SRAM A first
     - One index
   * - 64 fixed flows, stall share
     - 0.0009
     - 0.0092
     - 0.20
   * - 96 fixed flows, stall share
     - 0.045
     - 0.16
     - 0.71
   * - 128 fixed flows, stall share
     - 0.40
     - 0.69
     - 0.98
   * - turnover, 64 active (held 128 cycles), cycles a header
     - 2.03
     - 2.07
     - 2.29
   * - turnover, 64 active, waits a header
     - 0.0010
     - 0.0025
     - 0.011
   * - turnover, 80 active (held 160 cycles), cycles a header
     - 2.12
     - 2.22
     - 2.59

A fixed group of 64 flows therefore keeps the full rate, and the rate goal is measured on such a group (run
``workload``). With turnover a stall still occurs on about one insertion in a thousand, and each costs up to a flow's
lifetime, so the rate falls just short of one header per two cycles. Run ``turnover`` measures it on the design.
No stall can be removed without breaking the rule that a full set stalls ingress.

Model checking
--------------

The ordering protocol and the commit pipeline are model-checked in Murphi (``make model``, outside CI), at the
smallest sizes at which requests collide. Neither model found a fault in this specification. The states below are
from ``make model`` at commit ``78068b7`` on 4 threads, where the pipeline runs took 122 s and 46 s.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - What it leaves out
   * - Messages: commit stage, command pipes, bank state, candidates, release arbiter
     - 3 flows, one set of 2 ways, 4 blocks in 2 banks, candidate queue of 1
     - 976,436
     - cycle timing (pipes are in-order queues), engine select, staging and crossbar (a return is one event),
       candidate pointer and round-robin order, egress buffer, resets and stale returns
   * - Commit pipeline, cycle by cycle
     - both flow SRAMs with 2 rows of 2 ways, 3 flows, 3 blocks, and the same with 1 way a row (full set)
     - 1,909,796 and 861,068
     - the banks (any busy head may be granted in any A cycle), the content of a way whose valid bit is clear,
       flows that share only row B, a full set of four ways, engine select and second beat (one ready input),
       the descriptor SRAM, and arrivals may come every cycle, faster than the real rate

The message model checks ownership (a free block is referenced nowhere, a block has at most one predecessor,
``is_tail`` marks exactly the tails of valid ways), data (the header read out at release is the one committed to the
block), per-flow order at the grant, and deadlock (every block comes back). Any message that a state does not expect
is an error. The pipeline model checks that every commit sees the current rows of its flow in both SRAMs (R1), that
no header commits before an older one (R3), that a flow is valid in at most one of its candidate ways and only in
its own rows, that a miss takes the emptier row (row A on a tie), and deadlock. Each model was seen to fail on an
injected bug (``make model-mutant``):

- no retirement (message model)
- no promotion (message model)
- hit decided on the valid bits of the compare cycle
- no bypass
- no re-read
- a compare stage that overwrites a waiting commit
- a bypass that compares only the row index and ignores the SRAM
- misses that fill row A first
- a hit search confined to SRAM A

The pipeline model's flows are chosen by their rows. Flows 0 and 1 hash to row 0 of both SRAMs, and flow 2 to row 0
of SRAM A and row 1 of SRAM B. A miss goes to row B only when row A holds more valid ways. With three flows, a tie
of one valid way in each row therefore needs two flows that share both rows, and a flow that shares only its row B
with another enters SRAM B only if the third flow shares its row A. Both cases together need four flows, which were
too many. A run with four (two at rows A 0 and B 0, one at A 0 and B 1, one at A 1 and B 0) gave 9,488,035 states in
about 700 s, and its liveness proof was still running when it was stopped at 15 minutes. We kept the tie and left
out flows that share only row B. The bypass, the retirement and the hit are the same logic for both SRAMs, and flows
0 and 1 put each of them through SRAM B.

A full set of four ways needs five flows. A run with five flows on one row per SRAM and 4 blocks had explored 13.9
million states after 876 s without finishing, so the full-set run keeps the three flows and takes one way a row. It
reaches a full set of two ways, and the liveness check shows that the pipeline still drains from it once a grant
frees one of them.

The counts that choose the row are taken from the valid bits after the grant of the A cycle, as the hit is. The
bypass keeps one written row with its SRAM and row index, and a way that a grant retires afterwards is a don't-care
in that row as in the SRAM. With four flows, limiting arrivals to one header in two cycles added a state bit and
gave over 16 million states against 9.5 million, so arrivals stay free and a header is offered only when the west
registers can take it.

Each counterexample of the first six mutants is a directed test of the testbench. Runs ``r1`` and ``r3`` race grants
against same-flow headers in every stage and every way, and hold a failed commit under each cause. Run ``orders``
sends the following cases:

- the bypass (two headers of a new flow committed two cycles apart)
- the bypass by SRAM (a commit to one SRAM at the row that the next header's flow has in the other SRAM, with that
  header two cycles behind and later)
- the re-read (three headers of two flows, in different rows or sharing row A, with credits placed so that the
  commits fall at t + 6, t + 8 and t + 10)
- 260 retirements of one key
- egress order when a flow's next header commits in the next bank one cycle after the grant
- a flow that holds all 256 blocks

The last three mutants and a re-read across SRAMs give the cases below, which directed tests must hit. Flows P and Q
hash to the same row r of SRAM A, and Q to row r of SRAM B as well. Cycle t is the first beat of P's first header,
in a B cycle, and every header is uncontended unless stated.

.. list-table::
   :header-rows: 1

   * - Case
     - Headers
     - Must happen
   * - Bypass keyed by SRAM
     - P at t, Q at t + 2, P at t + 4
     - P misses into way 0 at t + 4, Q into way 2 at t + 6 because row A holds P. P's second header hits way 0
       at t + 8. A bypass on the row index alone would put Q's row in place of P's SRAM A row, and P would
       miss and take a second way.
   * - Re-read across SRAMs
     - P at t, Q at t + 2, P at t + 4, P's first commit held one commit cycle
     - P commits into way 0 at t + 6. Its second header is read at t + 5, before that commit, and reads again at
       t + 7 while Q holds the compare stage. Q's commit into way 2 at t + 8 leaves a bypass of SRAM B only, so
       P's second header finds way 0 through the re-read alone and hits it at t + 10.
   * - Emptier row
     - P at t, Q at t + 2
     - P misses into way 0 at t + 4. Q misses into way 2 at t + 6, since its row A holds one valid way and its row
       B none. Filling row A first would put Q in way 1.
   * - Hit in SRAM B
     - P at t, Q at t + 2, Q at t + 4
     - Q misses into way 2 at t + 6, and its second header hits way 2 at t + 8 and links behind Q's first block.
       A search of SRAM A alone would miss and give Q a second way.

Run ``orders`` sends the headers of the first, second and fourth case at these cycles, with the repeated flow's
first header held, so that a header that missed its way would leave ahead of it. The emptier-row case shows only
through a full set, and run ``skew_full`` reaches it when its fill flows are committed back to back.

Run ``skew_full`` fills the four ways of a key with two flows that share only its row A and two that share only its
row B, and in half of its cases one holder shares both rows. The fill flows commit one at a time or back to back.
The key's header must hold ingress until one of the four is granted in cycle g, and commit in g + 1.
``FULL_SET_WAITS`` must grow by one for it, although it waits over 50 commit cycles, and the key must take the
freed way. Run ``turnover`` gives each flow one to four headers before a new random key takes its place, so flows
retire and start all through the run. It reports its rates and fails only on a functional error. Sign-off's bench
takes twelve runs at most, so run ``r3`` also sends the cases of ``skew_full`` after its own, and ``turnover`` runs
in the project's bench target alone. There ``skew_full`` also drives ``FULL_SET_WAITS`` to its limit. Five keys of
one group take turns, one header each, so that every header after the first four waits a few cycles for the oldest
flow of its set. The count must read 0xFFFE, then 0xFFFF, and stay at 0xFFFF. This takes about 300,000 cycles
(5 s in Verilator, against 4 s for all twelve of sign-off's runs), and sign-off's gate-level and mutant checks repeat
every run many times, so it stays out of them.

Every run predicts ``FULL_SET_WAITS`` from the ports and reads it with the other status counts once the design is
empty. The testbench replays the commits and grants since the last such read through the flow table of the
reference model. A header met a full set if its four candidate ways held other flows in the first commit cycle in
which it stood in the commit stage, since only grants change the table while it waits. A grant is taken as the
first egress beat less 7 cycles, which holds while no egress beat has stalled since the buffer was last empty.
Where a stall hides a grant (runs ``r2``, ``r3`` and ``backpressure``), the count is only bounded, from above by the
headers whose set the flows inside could have filled. Run ``r3`` also sends two new flows of a full group back to
back, which must count two. Run ``r4`` resets the core while a header waits on a full set. Reads posted as
``rst_n`` rises must show the old count or 0, and 0 once a status copy has landed, and the same wait after the reset
must count one. Run ``config`` reads ``REVISION`` after a write to it and in the first ring cycle after a ring
reset, and reads every top address and address 0x01 of every bank against the reference model.

Pipeline
--------

The flow SRAMs are read and written in alternate cycles. A free-running phase bit splits cycles into read cycles
(phase A) and commit cycles (phase B). The first cycle after the core reset ends is a read cycle. Flow SRAM reads
are sampled at the end of A cycles, commits and flow SRAM writes at the end of B cycles, descriptor reads for
release at the end of A cycles and descriptor writes at the end of B cycles.

Ingress to dispatch
~~~~~~~~~~~~~~~~~~~

Cycle 0 is the transfer of the first ingress beat. With no contention and the second beat in cycle 1:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - west input registers
     - key, class, length and data registered
   * - 1 (A)
     - hash
     - hash A and hash B to the two rows, flow SRAM addresses, slope times length
   * - 2 (B)
     - read
     - row A of SRAM A and row B of SRAM B registered, cost sum and saturation
   * - 3 (A)
     - compare
     - rows corrected by the bypass, key compare per way, select first half
   * - 4 (B)
     - commit
     - hit or miss, flow and valid update, allocation, select second half and counter update, commands, descriptor
       write
   * - 5
     - dispatch
     - first dispatch beat on ``disp_*``, second in cycle 6

When cycle 1 is a B cycle, the header waits one cycle in the west input registers and every later cycle moves by
one, so the first dispatch beat is on ``disp_*`` in cycle 6. The uncontended latency is 5 or 6 cycles against the
budget of 9.

While the read stage holds a header, the flow SRAM addresses of an A cycle are that header's rows, and the header in
the west input registers waits. The compare and commit cycles of a header use one stage register. A header enters it
at the end of a B cycle in which it is empty or its header commits. While it waits, it repeats the compare in every A
cycle, with the bypass and the valid bits after that cycle's grant.

A row read before the last write to the same row of the same SRAM would be stale. Only the header ahead can write
between a header's read and its commit, because a header that cannot move on from the read stage reads again in the
next A cycle. A commit writes one SRAM. The compare stage keeps that SRAM, its row index and the row written, and
replaces its own two ways of that SRAM by the written row when its row in that SRAM is the same. It does so in every
A cycle that it waits. The row index alone is not enough, since a header's row A and row B are unrelated.

Return to counter decrement
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cycle r is the transfer of a return beat on ``retN_*``. With no contention:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - r
     - port register (the port's two-beat buffer)
   * - r + 1
     - the crossbar's arbiter for the bank picks the beat, which is registered beside the bank
   * - r + 2
     - ``wr_*`` at the bank, into its write register
   * - r + 3
     - write register into the staging, and ``done_valid`` registered for the last beat of an accepted return
   * - r + 4
     - ``done_*`` at the bank port, registered in the top
   * - r + 5
     - counter update at the end of the cycle

A select whose first cycle is r + 6 or later sees the decrement of a last beat transferred in cycle r. With
contention the beat waits in its port buffer, for other headers to the same bank or for write credits, and the
decrement moves later by the same number of cycles. The wait is not bounded by the DRU alone, since write credits
depend on egress reads. A checker of the engine choice must accept the engines that are least for some decrement
time at or after r + 6 for each outstanding last beat.

Credits
~~~~~~~

A pulse on ``disp_credit[e]`` in cycle p is registered at the port at the end of p and counted at the end of p + 1.
A select whose first cycle is p + 2 or later sees it. The credit taken by a commit in cycle c is gone for a select
starting at c + 1.

Release to egress
~~~~~~~~~~~~~~~~~

Cycle g is the release grant. It is an A cycle, and the descriptor was read in cycle g - 2.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - g - 3
     - release arbiter picks a bank, pops its queue and reserves two egress places, request registered
   * - g - 2
     - descriptor read, ``cand_credit`` to the bank
   * - g
     - grant in the commit stage, flow retirement
   * - g + 1
     - command register in the top, beside the bank
   * - g + 2
     - bank command register, SRAM 0 and 1 read, successor looked up
   * - g + 3
     - SRAM 0 and 1 data into the bank egress register, SRAM 2 and 3 read, ``prom_*`` at the bank port
   * - g + 4
     - beat 0 on ``eg_*`` and into top egress stage 1, beat 1 into the bank egress register
   * - g + 5
     - beat 0 in top egress stage 2, beat 1 on ``eg_*``, block freed at the end of the cycle
   * - g + 6
     - beat 0 into the egress buffer head
   * - g + 7
     - first egress beat on ``out_*``, second in g + 8

The arbiter grants at most once in two cycles, which is the egress rate, so beats from different banks never meet
in the merge (design review R2). The latency is the same from every bank, 7 cycles against the budget of 8.

Without contention, a head block whose last return beat is transferred in cycle r is granted in the first A cycle
from r + 10 on.

Collisions in one cycle
~~~~~~~~~~~~~~~~~~~~~~~

A grant and a commit never fall in one cycle, since grants are in A cycles and commits in B cycles. A grant in the A
cycle before a commit is seen by that commit. When an egress read and a staging drain in the bank want the
same SRAM in one cycle, the read goes first and the staged beat waits. The staging drains its oldest beat, one a cycle.

Clocks and reset
----------------

Clocks
~~~~~~

``clk`` (833 ps, or 769 ps in the 1.3 GHz grade) drives every register but the ring's. ``ring_clk`` (10 ns) is
asynchronous to it and drives the
ring nodes' shift stage, their register files and the ring side of their crossings. Configuration crosses to
``clk`` in ``dru_ring_node`` by a four-phase request and acknowledge, both through two-flop synchronizers, with the
data held stable in a transfer register while the request is high. Status crosses back the same way, in a
continuous loop that renews the ring side's copy about every six ring cycles. These are the only crossings.

Each level has one ``clk`` tree. The banks hang on the top's tree as sinks with their own insertion delay, and the
SRAMs' clock pins hang on the register tree, each behind a copy of the leaf buffer nearest to it. We hold the
spread of ``clk`` over all registers of a level to 10% of the period and its insertion delay to half the period.
The 5% early and late derates turn a tenth of the tree's unshared delay into skew, which at half the period stays
within 5% of the period, the bound that sign-off puts on port registers.

.. list-table::
   :header-rows: 1

   * - Bound
     - At 833 ps
     - At 769 ps
   * - Spread of ``clk`` over the registers of a level (10% of the period)
     - 83.3 ps
     - 76.9 ps
   * - Insertion delay (half the period)
     - 416.5 ps
     - 384.5 ps
   * - Skew from the derates on port registers (5% of the period)
     - 41.7 ps
     - 38.5 ps

The top's tree is built of LVT buffers, which brought its latest register from 489 to 412 ps (second pass record).
Release 1.2's top reached its latest register 364.1 ps after ``clk`` at SS in the layout target check (396.0 ps in
flat timing, integration notes, section Clocks), 20.4 ps inside the bound at 769 ps. The top's tree balances its registers against the banks' own, so the bank's insertion delay is part of the
top's: with the bank's tree on the tree builder's RVT buffers (218.3 ps) the top's latest register came 386.4 ps
after ``clk`` in a layout of release 1.3. From release 1.3 the bank's tree takes the top's LVT buffers too. The
latest ``clk`` pin at SS is then 331.0 ps at the top and 155.8 ps in the bank, with spreads of 15.6 and 22.6 ps
(layout target check of the release run).

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

On the ring side, a transfer is pending after any write to a configuration register, after the ring reset ends, and
whenever a status copy shows the core's ``cfg_valid`` clear. When a transfer is pending, and request and acknowledge
are both low, the ring side loads the transfer register from the live registers, clears the pending flag and raises
the request. The core side copies the transfer register into its registers in one cycle when it sees the request
high and its acknowledge low, and raises the acknowledge. The ring side drops the request when it sees the
acknowledge, and the core side drops the acknowledge when it sees the request low. A configuration write reaches
the core at most 8 ring cycles (80 ns) after its data word passes the top's node, unless a reset falls in between.

The core side holds ``cfg_valid``, which clears in reset and sets on the first copy. ``in_ready`` and ``disp_open``
stay low until it is set. A four-phase handshake has no toggle parity, so neither reset can leave the two sides
agreeing that nothing is due.

- The core's status request and configuration acknowledge have no reset. Each follows the other side's
  synchronized signal, so a core reset never cuts a handshake. A request that arrives during a core reset is
  acknowledged without a copy and is sent again, because the next status copy shows ``cfg_valid`` clear.
- The stretched core reset (8 cycles, 6.7 ns at 833 ps and 6.2 ns at 769 ps) is shorter than a ring cycle, so the ring
  side cannot be relied on to see a reset-status level fall. Carrying ``cfg_valid`` in the status copy avoids a third
  crossing. After a core reset alone the copy lands at most 16 ring cycles after E0 for a pulse of at most 8
  cycles, and at most 16 ring cycles after ``rst_n`` rises for a longer one. It can land as early as one ring cycle
  after ``rst_n`` rises. At 833 ps the testbench measured 5.5 to 11.4 ring cycles after E0 over 600 core resets
  (second pass record). That measurement was not repeated at 769 ps, where the bounds in ring cycles are the same.
  After power-up the copy lands about 12 ring cycles after ``ring_rst_n`` rises, or, where the ring reset has ended
  before ``rst_n`` rises, as after a core reset alone. A second copy of the same values can follow a core reset.
- A second copy is started by a status copy that the core loaded before the first copy landed, so it reaches the core
  within eight ring cycles of the first. A core reset that comes later, with no configuration write or ring reset in
  between, finds no transfer under way. Its copy has to wait until a status copy loaded in the reset has crossed to
  the ring side and the request that it starts has crossed back, which takes at least three ring cycles from E0.
- A read of a configuration register returns the ring-side value, which can be ahead of the core's copy until the
  transfer lands. After a core reset the core's copy is zero until the transfer lands.
- The first status copy after a ring reset is discarded, so status registers read 0 until the second status copy,
  at most 20 ring cycles after ``ring_rst_n`` rises.

Figures counted in ring cycles fall on other ``clk`` cycles in each grade, and the testbench computes them from the
clock period that it is given. Counts of the ``clk`` domain alone (the edges E0 to E4, the stretch of 8 cycles, the
latencies) are the same in both grades.

.. list-table::
   :header-rows: 1

   * - Event
     - Ring cycles
     - Time
     - ``clk`` cycles at 833 ps
     - ``clk`` cycles at 769 ps
   * - Configuration copy after a core reset of at most 8 cycles alone, latest, from E0
     - 16
     - 160 ns
     - 192
     - 208
   * - Configuration copy after a core reset alone, earliest, from the rise of ``rst_n``
     - 1
     - 10 ns
     - 12
     - 13
   * - Configuration copy after power-up, from the rise of ``ring_rst_n``
     - about 12
     - about 120 ns
     - about 144
     - about 156
   * - Second copy of the same values, after the first
     - at most 8
     - 80 ns
     - 96
     - 104
   * - Copy after a later core reset with no transfer under way, earliest, from E0
     - 3
     - 30 ns
     - 36
     - 39
   * - Status copies, one after another
     - about 6
     - about 60 ns
     - about 72
     - about 78

Resets
~~~~~~

``rst_n`` and ``ring_rst_n`` are asynchronous inputs. The top synchronizes each with a two-flop synchronizer in its
own clock, for assertion and release alike, so every register, the port registers included, changes only on a clock
edge. In shift mode ``test_mode`` holds both synchronizer outputs inactive. Only the synchronizer outputs are forced.
The stretcher and pipeline flops are ordinary scan flops.

Core reset, counting from the first ``clk`` edge E0 at which the synchronizer samples ``rst_n`` low:

- E1: the synchronized reset is asserted.
- E2: the port registers (``in_ready``, ``retN_ready``, ``disp_valid``, ``disp_open``, ``out_valid``) clear. The
  stretcher holds the synchronized reset for at least 8 cycles, so a pulse of one cycle resets everything.
- E4: every other ``clk`` register of the top and the four banks is in reset, through a pipeline of the same depth to
  each of the five instances. The pipeline has two stages, one in the top and one at the bank's port, and the top's
  own copy has the same two. All five leave reset on the same edge (design review R5).

Every register of a domain is last in reset at edge R + 10, R being the first edge of its clock that samples the
reset input high, for a pulse of any length. ``retN_ready`` rises at R + 11, and the first ring word is taken at
``ring_clk`` edge R + 11.

Transfers accepted up to E2 go into logic that is still running and are then discarded by its reset. No port accepts
a transfer while the logic behind it is in reset. The first cycle after reset ends (the first cycle whose registers
are out of reset) is a read cycle. ``retN_ready`` rises at the end of that cycle, so a return beat can be taken in
the next one. ``in_ready`` and ``disp_open`` rise at the end of the first cycle after the configuration copy
lands, which is several ring cycles after reset ends and so a different number of ``clk`` cycles in each grade
(section Configuration transfer).

At power-up both resets are low. ``ring_clk`` must run and ``ring_rst_n`` must have been low for at least five
``ring_clk`` cycles (50 ns in either grade) before ``rst_n`` is released, so that the ring side's configuration
request is known when the core leaves reset. Otherwise the core can copy an unset transfer register, since neither
side of the handshake can tell a request left over from power-up from a real one.

A core reset alone clears every flow, block, counter, credit and the configuration copy, and leaves the ring's
registers as they are. The ring side sees ``cfg_valid`` clear in the next status copy and sends the configuration.

A ring reset alone, counting ``ring_clk`` edges alike, resets every ring node on the same edge and returns the
registers to their defaults. The ring side then sends them to the core. A ring word is taken from the first cycle
after the ring reset ends.

Engines and reset
~~~~~~~~~~~~~~~~~

``disp_open`` is low in reset and until the configuration has been copied. When it falls, an engine drops every
header it holds and forgets every credit it has announced. While it is high, the engine announces each free buffer
by one pulse on its ``disp_credit`` bit. A return for a block that is not waiting for one is discarded and counted
(design review R4). A return from before a reset is discarded and counted while its block has not been allocated
again.

Port framing across a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset can fall between the two beats of a header at either end. After reset the DRU expects a first beat. A
beat with ``in_last`` = 1 that arrives where a first beat is expected is taken and discarded, and counted in
``DROPPED_BEATS``. On egress, a header may be cut after its first beat. The traffic manager must drop an unfinished
header when a first beat (``out_last`` = 0) follows another first beat.

Test
~~~~

Modes are ``func`` and ``shift``. In shift mode ``clk`` and ``ring_clk`` both run at 10 ns and ``scan_en`` and
``test_mode`` are 1. Every flip-flop is a scan flop (``SDFHx1``, with a synchronous reset in front of it where it
has one). Chains do not mix clock domains and hold at most about 1,000 flops. Each bank has five ``clk`` chains and
one ``ring_clk`` chain, about 900 and 50 flops. The top has about 18,100 ``clk`` flops in twenty chains and about
370 ``ring_clk`` flops in one chain of its own, and brings out the banks' chains, 45 in all. No chain ends on the
first stage of a synchronizer. Chains are stitched by location after placement and ordered again once the clock tree
is built, so that the flops of one clock leaf follow each other and the leaves follow each other by place. Each chain
of odd length ends in an inverter, so that no chain inverts from end to end (``SDFHx1`` has only an inverted output).

Clock gates (``ICGx*``, behind ``dru_clock_gate``) have their test pin on ``scan_en``. They gate the bank's staging
entries and egress register, the top's egress and dispatch data registers and the ingress header store.

Floorplan
---------

The banks sit in the four corners of a near-square die, flush with its edges. A channel of 10.08 um separates the two
north banks, and another the two south banks. Between the pairs runs a band of top logic from the west edge to the
east edge. ``u_bank0`` and ``u_bank1`` are placed R0 and ``u_bank2`` and ``u_bank3`` MX, so every bank's pin edge
faces the band.

The die is 299.52 by 299.70 um (89,766 um2, aspect 1.00). Its width is two banks and the channel. Its height is two
banks and a band of 76.14 um, the smallest that a square die allows (section Main sizes). Release 1.0.1 had a band of
99.9 um (96,882 um2), held there by the wires across its middle rather than by its cells. In its placement 2,019
nets cross the middle, 1,022 of them the west banks' two 512-bit egress beats, and detailed routing did not converge
on a band of 80 um.
Release 1.1 brings the die back to square with three changes:

- Each bank pair merges its egress beats beside its own pin edges (section Egress), so 512 egress data nets of the
  west pair cross the band instead of 1,024. The merge's OR cells are held within the x span of the pair's
  ``eg_*`` pins.
- The descriptor SRAM leaves the middle of the band. Its few nets have hundreds of ps to spare, so it stands in the
  east third, where fewer nets cross the band than anywhere between the flow SRAMs and the east pins.
- The flow SRAMs move east (``flow_lo`` at 0.13 of the width), so that the west end of the band still holds the
  ingress header store and its registers.

With these the worst cut of the placed band is the east edge of ``flow_lo``, where 1,858 nets (430 of them the
SRAM's own data pins) meet 2,310 free horizontal tracks on M2, M4 and M6. The crossing check (``make
check-crossing``) counts them, and the run record Square die gives each cut before and after.

- West third of the band: ingress, hash, the two flow SRAMs, commit stage, cost and engine select, dispatch.
- Centre: return crossbar, release arbiter.
- East third: descriptor SRAM, egress buffer and the east port. Each pair's egress merge sits between that pair's
  pin edges.
- Dispatch pins on the north edge above ``u_bank0``, return pins above ``u_bank1``, on M7, crossing the north banks,
  which leave M7 free. Their first and last registers sit on the band's north side.
- ``in_*`` on the west edge within the band and ``out_*`` on the east edge within the band, on M4 and M6. Ring, test,
  clock and reset pins on the south edge at the south channel.
- From release 1.2 on, the west and east pins are placed from release 1.1's pin order file
  (``flow/capstan_dru/pins_release_1.1.txt``), so they keep the order, layers and places that the chip is routed
  to. The pin placer had chosen them for release 1.1's netlist, and its choice would move with each new synthesis
  of the top.

The bank is 144.72 by 111.78 um, sized for 54% utilization with its SRAMs (54.4% after the first placement, 56.3%
after routing in the bank's sign-off). Its four SRAMs stand in two columns at its left and right sides, against the
far edge, with their pins facing the logic between them. Its pins are on M5
and M3 along the edge that faces the band, with ``clk`` in the middle. The bank routes signals to M6 and has its grid
on M1, M2, M5 and M6, with supply pins on M6. The top routes signals to M7 and adds M7, M8 and M9 straps. M8 and M9
carry power only, and the top's supply pins are its M9 straps.

Power feed points
-----------------

Static IR drop is judged at each level against its share of the 3% per rail, which is 1% in the bank and 2% in the
top, with each SRAM drawing 3 mW. Each level is fed at its own supply pins, the sign-off default. The bank's supply
pins are its M6 straps, which the top's grid joins from M7 along their whole length, so feeding them all is what the
top gives it. The top's supply pins are its M9 straps, which the package bumps of the cluster land on. We have no bump
map, so the top is fed over all its M9 straps. That leaves out the drop in M9 between bumps, which the top's 2% must
also cover and which is not measured here.

Sign-off draws each bank's current at one node of the bank's supply pins, so the drop seen at the banks is set by
the top's grid above them. With M8 and M9 straps 1.6 um wide at a pitch of 21.6 um the worst drop was 2.03% (VSS at
``u_bank0``, first top sign-off). At 10.8 um it is 1.39% on VDD and 1.45% on VSS (top sign-off, second pass).

Spare cells
-----------

Release 1.2 adds groups of spare cells at both levels, so that the changes this block is likely to need after tape-out
can be made in metal alone: a few gates of control logic, a hold or slew fix on one path, one or two registers. The
spares add no function. The RTL and the bank's synthesized netlist are as in release 1.1, and the spare cells
appear only from the spare stage of the layout on. The top is synthesized again, because its synthesis reads the
bank's slow timing view, which changes with the bank's new layout (47,766 cells against 47,817). Sign-off's
equivalence and RTL checks compare both final netlists, spares included, with the RTL.

A group is one abutted run of 16 cells in one row, 7.884 um long (2.13 um2). The two registers flank the tie cell
in the middle of the run, so that they lie as near every cell as the group's centre does:

.. list-table::
   :header-rows: 1

   * - Role
     - Cell
     - Serves
   * - ``inv0``, ``inv1``
     - ``INVx1``, ``INVx3``
     - a changed polarity or enable, and a stronger inverter for a net with many loads
   * - ``buf0``, ``buf1``
     - ``BUFx2``, ``BUFx4``
     - a slew fix on a long net, a split of a net's loads, and extra delay for a hold fix
   * - ``nand0``, ``nor0``, ``and0``, ``or0``
     - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - an added term of a condition, or a qualified enable
   * - ``aoi0``, ``oai0``
     - ``AOI22x1``, ``OAI22x1``
     - a two-level AND-OR or OR-AND, and with ``inv0`` a two-input multiplexer
   * - ``xor0``, ``xnor0``
     - ``XOR2x2``, ``XNOR2x2``
     - a compare bit, a parity bit or a conditional inversion
   * - ``hold0``
     - ``HB4xp67``
     - a hold fix on one path (about 35 ps at FF, the longest of the kit's hold buffers)
   * - ``reg0``, ``reg1``
     - ``SDFHx1``
     - one or two registers, of the scan flop that every register of the design maps to
   * - ``tie0``
     - ``TIELOx1``
     - holds every spare input of the group low

We checked the mix against the functions that each level's synthesized netlist uses most (release 1.1, registers
aside). In the bank these are INV (1,732), OAI22 (1,301), AO32 (768), OA222 (660), OA211, AND2 and OA331, and in the
top INV (9,172), AO32 (5,285), OA222 (3,412), OR2 (1,795), AO221 (1,789), OA331, AND4 and NAND2. Inverters, OAI22,
AND2, OR2 and NAND2 are in the group. The complex AND-OR cells (AO32, OA222, AO221, OA211, OA331) are how synthesis
packs sums of products, and a patch builds the same function from two or three of the group's gates, or from a
neighbouring group's. Buffers are not in the synthesized netlist but are the commonest cell of the routed top (7,263
``BUFx2``), since repair uses them for slew and hold.

All spares are RVT. RVT is the flavour that each level's logic uses most after SLVT (release 1.1: 12,677 of 13,282
cells in the bank, 50,681 of 60,912 in the top), and a metal-only change cannot change an implant later. SLVT is
left out so that the spares never move the SLVT share towards its cap (design review T6).

Reach
~~~~~

A patch takes a signal from a driver near the changed logic to a spare gate and back to the load. With the spare at
a Manhattan distance R from both, the patch adds about 2R of wire. At SS with RVT cells and the platform's mean
signal wire (32.3 ohm and 0.173 fF per um), the added delay is made of three parts:

- the driver's extra load of R um of wire, at about 6.4 ps per fF for an x1 driver, 1.1 ps per um
- the spare gate itself, ``NAND2x1`` with R um of wire and one pin as load (31 ps at 2.9 fF, 6.4 ps per fF more)
- the wire's own RC delay, half of 5.6 fs per um squared times R squared on each leg, 1.1 ps at R = 20 um

That is about 60 ps at R = 20 um, 75 ps at 25 um and 88 ps at 30 um. We take a patch to be for paths that keep at
least 10% of the period of setup slack at SS, and keep 20 ps of that for the slew that the longer wires cost on the
driver's other loads. What is left is the delay that a patch may add, and R is the distance at which it does.

.. list-table::
   :header-rows: 1

   * - Period
     - 10% of the period
     - Less 20 ps for slew
     - R
   * - 833 ps (releases 1.2 and 1.2.1)
     - 83.3 ps
     - 63.3 ps, taken as about 60 ps
     - 20 um
   * - 769 ps (release 1.3)
     - 76.9 ps
     - 56.9 ps, about 57 ps
     - 19 um

Near R = 20 um each um of R adds about 2.4 ps to the patch: 1.1 ps at the driver, 1.1 ps at the spare gate (6.4 ps
per fF for 0.173 fF of wire) and 0.2 ps in the two legs' own RC (5.6 fs per um squared times 2R). At 769 ps a patch
may add about 3 ps less than the 60 ps of R = 20 um, so R = 20 - 3 / 2.4 = 18.75 um, about 19 um. Paths with less
slack need a stronger spare (``buf1``, ``inv1``) in the patch or a base-layer change.

After an ECO the reach is judged as above over the spares it left unused: to the centre of a group that still holds
an unused gate or register, and to an unused register. A group counts while any of its gates is free, because a
patch can build most functions from the group's other cells. The reach to the nearest unused spare of each cell
is reported beside it and not judged. It can lie above R even before any ECO, since a cell at the end of a group
stands up to 3.9 um from the group's centre, and it grows where a patch takes the same cell from neighbouring
groups.

Grid and count
~~~~~~~~~~~~~~

Square tiles cover the rows of each level, aligned to the middle of the rows' bounding box. A group is placed in
each tile at the free row stretch nearest the tile's centre, with the group's centre inside the tile, so that every
cell lies within about half a tile in each direction of a group. Up to release 1.2.1 the tiles were R (20 um) on a
side. From release 1.3 they are 18 um for R = 19 um, because a group stands off its grid point by up to a row and a
few sites, and tiles of 19 um left cells beside the flow SRAMs' halos 19.9 um from a group. Where a tile's point
finds no free place within half a tile (over an SRAM's edge, at the band's ends), cells can still lie beyond R. After
the grid, the cells are measured at their global placement, and a fill-in group is added at the free place nearest
the farthest cell beyond R less 0.25 um, one at a time, until none is left. Cells that global placement leaves over
an SRAM or its halo are not measured, since legalization moves them out. A stretch is free when it
holds no tap, no SRAM or bank with its halo (2 um) and no pin front (3 um from a die edge over the span of that
edge's pins), and, at the top, lies outside the channels between banks. Tiles over SRAMs and banks get no group.

.. list-table::
   :header-rows: 1

   * - Level
     - Release
     - Tiles
     - Groups
     - Cells
     - Spare area
     - Share of standard-cell area
   * - ``dru_bank``
     - 1.2, 20 um
     - 48 (8 by 6)
     - 28
     - 448
     - 59.6 um2
     - 2.3%
   * - ``capstan_dru``
     - 1.2, 20 um
     - 60 (15 by 4, band only)
     - 56
     - 896
     - 119.2 um2
     - 1.1%
   * - ``dru_bank``
     - 1.3, 18 um
     - 63 (9 by 7)
     - 43
     - 688
     - 91.5 um2
     - 3.4%
   * - ``capstan_dru``
     - 1.3, 18 um
     - 85 (17 by 5, band only)
     - 83
     - 1,328
     - 176.7 um2
     - 1.6%

The release 1.2 figures are from its layout, and the shares are of the routed standard cells with spares in
(2,641.8 and 11,102.0 um2, layout target check of the release run). The release 1.3 figures are from
the layout target check of the release run (2,676.6 and 11,317.7 um2 of standard cells), where no fill-in group was needed at either level. The bank's share is about twice the top's,
because the grid follows area and the bank's rows are emptier: its cells fill about 27% of the rows beside its
SRAMs, against about 57% in the band. The bank's utilization rises by about 0.4 points, inside the 54% target's 3 points
(design review T3).

The plan called for one group at the south end of the pin corridor between the south banks, since the south ports'
buffers would lie about 112 um from the band (design review T4). In this layout the channels hold no rows (section
Floorplan), so the buffers of the clock, reset, ring and scan ports stand in the band's south rows, at the corridor's
north end, within reach of the band's groups. No group is placed in the corridor, and the spares report counts
those buffers with every other cell when it measures the reach.

.. image:: pictures/capstan_dru_spares.png
   :width: 400

The picture shows the top's 83 groups of release 1.3, highlighted on the routed top without its wires, with the banks as
abstracts (``make pictures``).

Ties, clocks and scan
~~~~~~~~~~~~~~~~~~~~~

Every spare input is tied low through the group's own ``TIELOx1`` on the net ``spare_<row>_<column>_tie_net``,
31 inputs in all (the registers' D, SE and SI included). Spare outputs stay open. The spare registers' clock pins
are joined to ``clk``'s net before the clock tree is built, so the tree builder takes them as ordinary sinks: 56 in
each bank and 112 at the top, 336 in all on 36,445 functional registers. They carry no dont_touch, because the tree
builder refuses a sink that has one. The gates and tie nets do carry dont_touch, so repair neither sizes, buffers nor
removes them. An ECO that uses a register changes only its data wiring, the released tree stays as it is, and no
spare register shows as unclocked to a timer (design review T1). The register's leaf net is recorded in the spares
list.

Spare registers are not on the scan chains. The scan flow and the scan shift check recognize them by name, and the
shift check still counts the functional registers (45 chains, 36,445 flops) and reports the spare registers apart.
A spare register that a metal-only ECO uses is a functional register from then on and joins a chain of its clock,
so the design stays full scan. The shift check takes the ECO's patch record, counts such a register with the
functional ones and fails it if it is on no chain, while an unused spare register on a chain still fails.

Names and status
~~~~~~~~~~~~~~~~

A spare is named ``spare_<row>_<column>_<role><index>`` after its tile and role (``spare_3_5_reg1``), so every name
is unique and an ECO finds a group by query (design review T2). From release 1.3 rows and columns count half
tiles: a group of a grid point has even numbers (``spare_6_10_reg1``), and a fill-in group takes the nearest half
tile that holds no group. The groups are placed after global placement and
the scan stitch, before detailed placement, and are FIRM from then on, so legalization, the clock tree, repair and
routing leave them where the spares list says. The hand-off files ``doc/spares_dru_bank.txt`` and
``doc/spares_capstan_dru.txt`` list every spare with its cell, place, orientation and, for registers, clock leaf net.
The spares report compares the final database with the spare stage and fails on any spare moved, resized, added or
removed, or whose placement status changed.

A metal-only ECO writes a patch record with one line for each spare it uses: the instance, its cell and the function
it serves. Every spare that the record names must be wired into the logic, and every other spare must stay tied,
with each input on its group's tie net and its output open. Used spares stay where the spare stage put them, as
every spare does. The spares report lists the used spares with their function, and the spares list marks them.

Metal-only ECOs
~~~~~~~~~~~~~~~

A metal-only ECO maps its patch onto named spares, rewires them and the changed nets, and keeps every base layer.
Sign-off's own frozen check judges it, with ``base_layers`` kept against the released database, whose checksums the
release record gives. For the 1.3 GHz part that database is release 1.3's own (section Release 1.3 speed grade). The
spares cover:

- a few gates of control logic within reach of the change, with the neighbouring groups for larger patches
- a slew fix or a load split on one net
- a hold fix on one path, with ``hold0`` and the buffers (up to about 100 ps at FF from one group)
- one or two registers on the ungated clock, two in every group

They cannot mend a hold miss across a bus (the 256 data inputs of an SRAM, say): a group holds three cells that add
delay and none stands inside an SRAM halo, so such a fix needs base layers (design review T5). A register that must
sit behind a clock gate cannot be made from a spare either, since the spares hang on the ungated clock.

Release 1.2.1 metal-only ECO
----------------------------

Release 1.2.1 changes two registers of the top in metal alone, on release 1.2's released top, and shows that the
spares serve. ``FULL_SET_WAITS`` counts headers that met a full set instead of commit cycles, because a count of
cycles cannot tell a few long waits from many short ones, and the number of headers is what shows whether the
table suits the traffic. ``REVISION`` at address 0x01 reads 0x0121, so software can tell the two meanings apart.
The interface specification, section Top registers, gives both. The bank is release 1.2's.

This section records release 1.2.1 as it was made at commit ``99e7bba``. Its patch stage and patch timing
(``make patch``, ``make patch-bad``, ``make patch-timing``) are no longer in the flow, since release 1.3 takes the
function from the RTL, and ``make base BASE_RELEASE=release-1.2.1`` rebuilds the release from that commit.

RTL
~~~

The RTL changed after its freeze for this release, with the reason above (section RTL freeze). The commit stage
holds one more register, ``full_set_counted``, which marks that the header in the compare stage has been counted:

- the count grows in a B cycle in which ``cmp_valid`` and ``cm_full`` are set and the mark is clear, and holds at
  0xFFFF
- the mark sets in any B cycle that meets a full set and clears when the header commits and on core reset

``dru_ring_node`` gains a parameter ``REVISION``, 0 unless set. The node ORs it into the word that it passes on
when it answers a read of address 0x01, after the word's own reset, so ``REVISION`` needs no tie cell and a later
revision changes its value by moving the OR gates. Only the top sets it. The bank's node keeps 0, and the bank
synthesized from the new RTL gives release 1.2's netlist byte for byte.

Base
~~~~

The signed-off top of release 1.2.1 is the ECO stage's output on the base, never a new layout of the new RTL
(design review U1). The base is release 1.2's, rebuilt by the release commit's own sources and flow. ``make base``
takes the tree of commit ``aeb009a`` from git into the build folder, runs that tree's own make there, and compares
the bank's and the top's final DEF and GDS with the checksums of the release record. A missing commit (a shallow
clone, an exported tree) or any mismatch stops the build with its reason (design review U2). ``make base-install``
then puts the base's bank, the top's stages and the top's final database into the build, and while it is installed
no rule builds them from the current sources. The new top is synthesized on the base's bank views. Its netlist is
the reference of sign-off's equivalence check and is not laid out.

Patch
~~~~~

The patch stage (``flow/capstan_dru/patch.tcl``) reads the base's DEF and wires 18 spares of four groups into it.
Each base net that it joins is named as the released netlist names it and checked by its driver and, where it
carries a register's value, by the register behind it, so that a different base stops the stage. A spare is taken
by query: the free spare of the needed cell nearest to the base nets and patch cells it joins. The stage refuses a
spare of another cell, and one that lies beyond the 20 um reach of a base net it joins (``make patch-bad``). No cell
is added, removed, moved or resized, and the clock tree stays as released: the mark register is a spare register,
already a sink of ``clk``.

Each base net is taken where its released wires stay on M1 to M4, so that the nets routed again remake no mask above
M4. The register ahead of ``ring_out_data`` bits 0, 5 and 8 is the inverse of an AND4 of OA222 terms, and both of
the AND4's own nets stretch to M5 in release 1.2. The patch therefore gates the AND4's first term, whose net stays
on M3, with the inverse of the revision read, which ORs the read into the word. An AOI22 with its two pairs joined
serves as a NOR2 and an OAI22 so as a NAND2, where a group's own NOR2 or NAND2 is taken.

.. list-table::
   :header-rows: 1

   * - Use
     - Spare
     - Function
   * - ``counted_register``
     - ``spare_1_6_reg1``
     - ``full_set_counted``, whose output QN is the mark's inverse
   * - ``count_enable``
     - ``spare_1_6_and0``
     - count enable = meet & QN, cut into the released enable (meet = ~read_phase & cmp_valid & cm_full)
   * - ``meet_inverted``
     - ``spare_1_6_inv0``
     - ~meet
   * - ``reset_or_commit``
     - ``spare_1_6_or0``
     - the synchronized reset (active high) OR commit_fire
   * - ``counted_next``
     - ``spare_1_6_aoi0``
     - D = ~(QN & ~meet | reset | commit_fire)
   * - ``scan_polarity``
     - ``spare_1_6_inv1``
     - the mark register's scan output to the next flop of its chain
   * - ``address_bits_3_2_zero``, ``address_bits_1_0_one``, ``low_nibble_not_one``, ``address_not_one``
     - ``spare_0_7_and0``, ``spare_0_7_nor0``, ``spare_0_7_nand0``, ``spare_0_7_or0``
     - ~(target_addr == 0x01)
   * - ``read_not_allowed``, ``revision_read``, ``revision_read_inverted``
     - ``spare_1_7_nand0``, ``spare_1_7_aoi0``, ``spare_1_7_inv1``
     - revision read = address 0x01 & read word & ring reset released, and its inverse
   * - ``revision_bit_0``
     - ``spare_1_7_and0``
     - the first AND4 term of ring_out_data bit 0, AND ~revision read
   * - ``revision_bit_5``, ``revision_bit_5_inverted``
     - ``spare_0_7_oai0``, ``spare_0_8_inv0``
     - the same for bit 5
   * - ``revision_bit_8``, ``revision_bit_8_inverted``
     - ``spare_1_6_oai0``, ``spare_1_7_inv0``
     - the same for bit 8

The two inverters of group 0_7 are left unused: each output stands beside a neighbour's input on the tie net, and a
net that left it met the tie net's end of line on M2 in every route that we tried on M2 to M4. The used spares are
listed with their use in ``doc/spares_capstan_dru.txt`` and in the spares report. The unused ones stay tied and
held.

Wiring
~~~~~~

The 37 nets whose pins changed, and no other, are routed again (``make eco-route``). The router works in a scratch
session in which every other net is special, with its wires copied shape for shape, and the changed nets' new
wiring is spliced into the patched DEF, so every other net stays byte for byte as released (integration notes,
section ECO routing of the top). The changed nets route on M2 and M3, the lowest range that closes. Their old wires
reached M4, the tie nets' among them, so the revision remakes seven masks: M1 to M4 and V1 to V3 (``make
eco-masks``).

Scan join
~~~~~~~~~

The mark register joins the ``clk`` chain of the nearest functional register whose output feeds the next register's
scan input. It takes its scan input from that register's output (``u_commit.full_set_waits[7]``) and its scan
enable from that register's leaf of the ``scan_en`` tree, and its output reaches the next register
(``full_set_waits[8]``) through ``spare_1_6_inv1``. The inverter keeps the chain's polarity from end to end, since
``SDFHx1`` has only an inverted output, and adds delay to the shift path. All three registers hang on the same clock
leaf. The design stays full scan, and the scan shift check counts 36,446 functional flops (design review U5).

Timing
~~~~~~

``make patch-timing`` times each patch path on the extracted final top and the same pins on the base, at SS and FF
in both modes. The patch's own delay is the latest arrival at the end less that at the base pin where the path
leaves the released logic (run record Release 1.2.1).

.. list-table::
   :header-rows: 1

   * - Path
     - Patch delay at SS
     - Setup slack
     - Hold slack
   * - meet to the count enable, through ``count_enable`` (6.2 um of new wire to the released gate)
     - 58.0 ps (4.0 ps in the base)
     - 142.7 ps (192.3 ps in the base)
     - 96.6 ps
   * - commit_fire to the mark's D, through ``reset_or_commit`` and ``counted_next``
     - 125.6 ps
     - 380.6 ps
     - 36.4 ps
   * - an OA222 term to its AND4, through the revision gates of bits 0, 5 and 8 (``ring_clk``)
     - 50.5, 143.4 and 87.5 ps
     - over 4,000 ps
     - 123.9 ps at least
   * - scan join, into and out of the mark register (shift mode)
     - 0.3 and 23.3 ps
     - over 9,800 ps
     - 28.1 and 37.1 ps

The one patch gate on a ``clk`` path with a base counterpart adds 58.0 ps, against about 60 ps that section Spare
cells derives for a gate 20 um away, at a distance of 6.1 um from the gate it joins: the figure holds, with the
AND2's own delay most of it. The mark's next state passes two gates and has the most setup slack of the patch's
``clk`` paths, and the scan join holds without a hold buffer. The top's worst setup and hold stay as released (+50.0
and +9.0 ps on the router's extraction), since no patch path comes near them.

Release 1.3 speed grade
-----------------------

Release 1.3 is a faster grade of the same function, with ``clk`` at 769 ps (1.3 GHz) instead of 833 ps. At 833 ps
the block carries the port's minimum-frame rate of 595.2 Mpps only while it takes exactly two cycles a header. With
flow turnover the testbench's run ``turnover`` takes 2.0522 cycles a header in and 2.0481 out at 833 ps (design
review S1), which falls short of the port. The rates below are derived from the cycle counts that the testbench
measures at each period, at one header per cycle count times period. The turnover run's cycle count changes with
the period: at 769 ps it measured 2.0887 cycles in and 2.0908 out, with 11 headers that met a full set against 5
(``make bench`` at each period, Verilator). Its traffic is random, and the events that the ring times fall on other
``clk`` cycles at 769 ps (design review V6), so the run is another sample of the same traffic. We did not trace
which headers met the full sets. In that run each flow carries one to four headers (2.5 on average), so a flow
starts every 2.5 headers, about 76 flows are active and the engines keep each header 200 to 300 cycles.

Traffic that starts a flow with every header stalls about twice as often at the same number of active flows. A
simulation at the top-level ports offered 40,000 headers every two cycles, each with a new random key and a random
class and length. Engines returned each header 137 cycles after its dispatch on a random one of the four return
ports, and ``out_ready`` was high. The rate was measured over headers 1,000 to 39,000, in 72 runs with different
seeds (run record Release 1.3 port checks).

.. list-table::
   :header-rows: 1

   * - Grade
     - Runs
     - Cycles a header in
     - Cycles a header out
     - Flows active
   * - 769 ps
     - 38
     - 2.0944 to 2.1416, mean 2.1155
     - 2.0913 to 2.1446, mean 2.1160
     - 76.3 to 79.3
   * - 833 ps
     - 34
     - 2.0806 to 2.1259, mean 2.1123
     - 2.0855 to 2.1330, mean 2.1118
     - 76.7 to 79.2

The model of section Flow table capacity gives 2.12 at 80 active. This traffic has no ring event, so its rate in
cycles does not depend on the grade (section Configuration transfer). It is budgeted at about 2.15 cycles a header in
and out in either grade, with 76 to 79 flows active (about 605 Mpps at 769 ps and about 558 Mpps at 833 ps).

.. list-table::
   :header-rows: 1

   * - Traffic
     - Cycles a header
     - At 833 ps
     - At 769 ps
   * - Fixed group of 64 flows (run ``workload``), in and out
     - 2.0000
     - 1,666 ps, 600.2 Mpps
     - 1,538 ps, 650.2 Mpps
   * - Flow turnover (run ``turnover``), in
     - 2.0522 at 833 ps, 2.0887 at 769 ps
     - 1,709.5 ps, 585.0 Mpps
     - 1,606.2 ps, 622.6 Mpps
   * - Flow turnover, out
     - 2.0481 at 833 ps, 2.0908 at 769 ps
     - 1,706.1 ps, 586.1 Mpps
     - 1,607.8 ps, 622.0 Mpps
   * - New flow on every header, in and out (budget)
     - about 2.15 in either grade
     - about 1,791 ps, about 558 Mpps
     - about 1,653 ps, about 605 Mpps

The port needs a header every 1,680.1 ps, which is 2.017 cycles at 833 ps and 2.185 cycles at 769 ps. The 1.3 GHz
grade therefore carries the port's rate with turnover, 4.6% above it on ingress, and about 1.6% above it with a new
flow on every header. The turnover run's cycle counts are Verilator's, which sign-off uses. The simulator was not
run on the turnover run at 769 ps; at 833 ps it read 2.0715 cycles in (run record Release 1.2.1). Design review S1
stays open as it is, since a full set must still stall ingress. The faster grade carries the line rate in headers
per second, not in cycles.

What stays
~~~~~~~~~~

The function is release 1.2.1's. The testbench, the reference model and the release latency test are held as
released, and every port shows, cycle for cycle, what release 1.2.1 shows wherever the ``clk`` domain alone
decides. The latencies stay 6 cycles from ingress to the first dispatch beat (at most 9) and 7 cycles from release
grant to egress (at most 8), and the engine select still closes in two cycles. Events timed by the ring fall on
other ``clk`` cycles, and section Configuration transfer gives them for both grades (design review V6).

``REVISION`` still reads 0x0121. It names the function and the register map that software sees, which this release
leaves as they are (interface specification, section Top registers). The grade is a property of the part and its
clock, and the integration notes and the release record state it.

Timing is judged as before, at SS (0.63 V, 100 C) with 5% OCV and 25 ps of setup uncertainty, and for hold also at
FF with 10 ps. ``clk`` is 769 ps in functional mode at both levels and in flat timing. Shift mode and ``ring_clk``
stay at 10 ns.

The port budgets stay in picoseconds: 330 ps on the west and east edges, 460 ps on the north edge and 5 ns on the
ring. They stand for the neighbours' logic and the wires across the cluster, which a faster grade does not shorten.
The project's own budgets also stay as released. In functional mode the top's scan ports keep 83.3 ps and its test
controls 333.2 ps, and the bank's test controls and ``clk`` scan ports keep 333.2 ps (10% and 40% of 833 ps).
Shift mode keeps its budgets against 10 ns clocks. The bounds meant as one core period, on ``rst_n``,
``ring_rst_n`` and both clock crossings, follow the functional period and are 769 ps in both modes (design review
V4).

Drop-in for the chip
~~~~~~~~~~~~~~~~~~~~

The chip takes the views of release 1.3 in place of release 1.2.1's without a change of its floorplan. These stay
as released:

- the die, 299.52 by 299.70 um
- the bank outline, 144.72 by 111.78 um, and the banks' places and orientations
- every pin's edge, order, layer and shape
- the power grid and the supply pins
- the SRAMs and their places

The pin order files of both levels are compared byte for byte with release 1.2.1's, and the LEF outline and pins by
``make check-dropin``, which ``make check-views`` runs.

Room inside the block
~~~~~~~~~~~~~~~~~~~~~

With the budgets fixed, the room left inside the block is the period less the budget and the 25 ps of setup
uncertainty, and it falls by the whole 64 ps. For an input it runs from the port to the first register, less that
register's setup, and for an output from the last register's clock edge to the port.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Budget
     - Room at 833 ps
     - Room at 769 ps
   * - West, in
     - ``in_valid``, ``in_last``, ``in_data``, ``in_key``, ``in_class``, ``in_length``
     - 330 ps
     - 478 ps
     - 414 ps
   * - West, out
     - ``in_ready``
     - 330 ps
     - 478 ps
     - 414 ps
   * - East, in
     - ``out_ready``
     - 330 ps
     - 478 ps
     - 414 ps
   * - East, out
     - ``out_valid``, ``out_last``, ``out_data``
     - 330 ps
     - 478 ps
     - 414 ps
   * - North, in
     - ``disp_credit``, ``retN_valid``, ``retN_last``, ``retN_block``, ``retN_data``
     - 460 ps
     - 348 ps
     - 284 ps
   * - North, out
     - ``disp_open``, ``disp_valid``, ``disp_last``, ``disp_engine``, ``disp_block``, ``disp_data``, ``retN_ready``
     - 460 ps
     - 348 ps
     - 284 ps
   * - Ring, in and out
     - ``ring_in_*``, ``ring_out_*``
     - 5 ns of ``ring_clk``
     - 4,975 ps
     - 4,975 ps

The north pins stand above the north banks, which span y = 187.92 to 299.70 um, so every dispatch and return net
crosses a bank on M7 for about 112 um between its pin and the band. The top has no rows over the banks, so no
repeater can stand on that wire, and the drop-in floorplan opens no bay for one. The wire is a fixed cost inside
the 284 ps, and the north paths close inside the band (design review V3):

- the port registers stand on the band's north side, under their pins' columns
- the drivers and receivers at the band's edge are sized for the wire
- no logic stands ahead of the first register of an input or after the last register of an output

In the first run at 769 ps the worst north input (``ret1_last`` into ``u_xbar.header_open[1]``) spent 52.0 ps in
wires, most of it the M7 run over ``u_bank1``, and 158.8 ps in cells, and kept 3.8 ps of setup slack at the top and
3.2 ps in flat timing, the least of any class.

Timing at 769 ps
~~~~~~~~~~~~~~~~

Release 1.2.1's setup slacks less 64 ps showed where the time would have to come from, and the engine select needed
the most care. Its two cycles form a loop of two registers. The counters feed the group minima of the compare cycle
(``group_key_q`` and ``group_pick_q``), and these feed the final minimum and the counter update of the commit cycle.
In such a loop the two cycles' slacks add up to twice the period less the logic and register delays, whatever the
clock arrivals or the place of the cut, so neither skew nor a new split of the two cycles can close a miss, and the
loop's delay has to fall: by sizing, SLVT, a compact placement of ``u_select`` or a faster minimum within the same
two cycles (design review V2).

The first run at 769 ps used the released flow unchanged and counted the setup endpoints by class (run record
Release 1.3 timing at 769 ps). The layout flow repairs timing at the period that it is given, and with the clock at
769 ps its sizing and threshold swaps closed every class: no endpoint failed. The select loop kept 47.1 ps into the
counters, so no change of its logic or placement was made. The only misses were hold at 276 bank inputs (-27.3 ps
at SS), because the bank's routed stage had counted its input budgets from another reference register than
sign-off. The bank gained an ECO stage on extracted wires, as the top has, where the constraints are read again
once the parasitics are loaded and hold is repaired to 15 ps. Three more changes keep the block a drop-in with its
own targets met: the band's utilization ceiling rose from 0.58 to 0.59, because 0.6% more cell area at 769 ps asked
the floorplan for a die 0.54 um taller; the bank's pins are placed from release 1.2.1's pin order file with that
release's shapes, because the pin placer moved all 910 of them on the new netlist; and the bank's tree takes LVT
buffers (section Clocks). The select loop and the north ports needed no change.

.. list-table:: Worst setup slack at 769 ps, SS
   :header-rows: 1

   * - Class
     - Release 1.2.1 less 64 ps
     - First run at 769 ps
     - Release 1.3
   * - North inputs and outputs, top
     - -9.1 ps (``ret3_last`` to ``u_xbar.head_last[3]``)
     - +3.8 ps (``ret1_last`` to ``u_xbar.header_open[1]``)
     - +24.8 ps (``ret0_data[32]`` to ``u_xbar.spare_data[32]``)
   * - Select loop, top
     - -14 ps into the counters, -9 to -11 ps into the first-cycle registers (the router's timing)
     - +47.1 ps (``u_select.slot_hit_q[60]`` to ``u_select.counter[129]``)
     - +46.5 ps (``u_bank2/done_engine[3]`` to ``u_select.slot_loss_q[19]``)
   * - Bank, sign-off
     - -6.1 ps
     - +7.1 ps
     - +44.3 ps
   * - Top, sign-off, every path
     - -9.1 ps
     - +3.8 ps
     - +24.8 ps
   * - Flat timing across both levels, functional mode
     - -13.8 ps
     - +3.2 ps
     - +25.3 ps

Hold at FF is met everywhere: +13.9 ps in the bank and +7.9 ps at the top (worst of SS, TT and FF in sign-off), +7.9 ps at FF and +16.1 ps at SS in flat timing. The SLVT share is
3.5% in the bank and 14.6% at the top against the cap of 35% (0.5% and 5.1% in release 1.2.1),
and the routed cell counts are 14,178 and 62,838 with the spares (13,670 and 61,668 in release 1.2.1).

Spares
~~~~~~

The spare groups stay at both levels, on a grid drawn again for the reach at 769 ps, 19 um (sections Reach and Grid
and count). Release 1.2.1 measured 19.84 um in the bank and 19.98 um at the top, within 20 um but not within 19
(design review V5). The spares report judges release 1.3 against 19 um and gives
17.74 um to a group and 17.12 um to a register in the bank, and 18.28 and 17.47 um at the top. A spare's name follows
its half tile, so release 1.3's spares are named on the new grid.

ECO stage and release 1.2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 lays out both levels again from the RTL. No freeze of base layers against release 1.2 can hold such a
top, so the top's sign-off configuration no longer carries the frozen check (design review V1). A patch on release
1.2's base cannot serve instead. That base misses setup by 9.1 ps at 769 ps, which metal alone cannot win back, and
a new synthesis does not keep the names by which a patch finds its base nets.

The metal-only ECO stage stays for the 1.3 GHz part. Its base is release 1.3's own database, rebuilt from the
release 1.3 commit (``b525c8c``) and checked against the checksums of release 1.3's record by
``make base``. A patch finds its base nets again by their 1.3
names, and a later metal ECO puts the frozen check back into the top's configuration against that database. The
stage's generic checks keep their bad cases: the routing of the changed nets alone, the DEF and mask comparisons and
the spares report with a patch record.

Release 1.2.1 stays buildable. ``make base BASE_RELEASE=release-1.2.1`` takes its commit ``99e7bba``
from the history into the build folder, builds it there with that commit's own make and compares the bank's and the
top's DEF and GDS with the checksums of run record Release 1.2.1. A missing commit or a mismatch stops the build
with its reason, as for release 1.2's base. Release 1.2.1 was signed off at 833 ps, and the 833 ps part takes no
further metal ECO. Its patch is history, since the 1.3 layouts take its function from the RTL.

Power
~~~~~

Dynamic power rises with the clock by 833 / 769 = 1.083, about 8%. The energy of a header stays about the same,
since at the same supply a header switches the same nets in the same number of cycles. On the sustained workload at
TT the top of release 1.2.1 drew 197.6 mW with its four banks, at one header per 1,666 ps, which is 329 pJ a
header. At 769 ps we expected about 214 mW for about the same energy, and the top's 1.59% of static IR drop to become
about 1.72%, inside its share of 2%. The release run gave less of both (table below, run record Release 1.3).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2.1 at 833 ps
     - Release 1.3 at 769 ps
   * - Top power at TT on the workload, banks included
     - 197.6 mW
     - 209.5 mW
   * - Energy a header, top
     - 329 pJ
     - 322 pJ
   * - Bank power at TT on its workload
     - 33.9 mW
     - 35.5 mW
   * - Static IR drop, top, worst rail (share 2%)
     - 1.59%
     - 1.67%
   * - Static IR drop, bank, worst rail (share 1%)
     - 0.34%
     - 0.31%

Power and IR drop rest on the SRAMs' typical views, as in release 1.2.1, and are estimates.

Partition budgets
-----------------

The bank's port budgets split each cycle that crosses its pin edge between the top and the bank. A budget is the
share of the cycle outside the bank, counted like the top's own budgets from the mean clock arrival at the registers
of the level being timed. The bank keeps the rest, less 25 ps of setup uncertainty. Every minimum delay is 0, so each
level meets hold on its own. The table gives the split of release 1.2.1, and release 1.3's follows below.

.. list-table:: Release 1.2.1, ``clk`` at 833 ps
   :header-rows: 1

   * - Ports
     - Dir
     - Outside
     - Inside
     - Top side
   * - ``wr_valid``, ``wr_last``, ``wr_slot``, ``wr_data``, ``cmd_*``, ``rst_n``
     - in
     - 330 ps
     - 478 ps
     - register beside the bank, within 40 um of its pins
   * - ``cand_credit``
     - in
     - 500 ps
     - 308 ps
     - candidate queue, in the band
   * - ``wr_credit``, ``cand_valid``, ``cand_slot``, ``prom_*``, ``done_*``
     - out
     - 500 ps
     - 308 ps
     - crossbar credit count, candidate queue, promotion and done registers, in the band
   * - ``eg_valid``, ``eg_last``, ``eg_data``
     - out
     - 500 ps
     - 308 ps
     - egress stage 1 in the east third, behind the pair's OR beside the bank and the OR of the two pairs
   * - ``ring_in_*``, ``ring_rst_n``, ``ring_out_*``
     - in, out
     - 5 ns of ``ring_clk``
     - 4,975 ps
     - previous or next ring node
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - in, out
     - 333.2 ps (40% of 833 ps) on ``clk`` ports, 4 ns on the ``ring_clk`` chain and in shift mode
     - 474.8 ps, and 5,975 ps against 10 ns
     - top scan ports with no register, and test controls that are constant in each mode

The hand-off views give these budgets as SDC, one file for each mode, written from the final bank. There each
budget names as its reference the bank register whose clock arrives nearest the mean at all three corners.

.. list-table::
   :header-rows: 1

   * - Clock
     - Release
     - Mean arrival at the bank's registers (SS, TT, FF)
     - Reference register
     - Run
   * - ``clk``
     - 1.2
     - 204.2, 145.4 and 112.4 ps
     - ``u_stage.g_entry[4].data[8]``
     - views run
   * - ``ring_clk``
     - 1.2
     - 69.2, 49.2 and 37.9 ps
     - ``u_ring.status_copy[9]``
     - views run
   * - ``clk``
     - 1.3
     - 144.4, 106.0 and 85.5 ps
     - ``u_store.eg_data[84]``
     - views run of release 1.3
   * - ``ring_clk``
     - 1.3
     - 36.6, 26.7 and 21.6 ps
     - ``u_ring.status_copy[12]``
     - views run of release 1.3

The floorplan is 299.52 by 299.70 um, with 144.72 by 111.78 um banks in the corners and a band of 76.14 um between
them. The budgets were derived on release 1.0.1's band of 99.9 um, and the flat timing of release 1.1's layouts
still fits them where the budgets files are widened (integration notes, section Views). The figures below are at
the slow corner with 5% derate.

- The top registers return beats (r + 1), commands (c + 1) and its reset stage beside each bank. Such a register
  reaches the pin in about 110 ps: 65 ps clock to output, one buffer of 35 ps and 40 um of wire. The 330 ps leave
  220 ps for skew between the two levels' clock trees and for repair. The bank registers these ports right behind
  its pins, using about 60 ps of its 478 ps.
- Every other top register lies within 250 um of the pins. The longest run is from ``eg_data`` of ``u_bank0`` and
  ``u_bank2`` to egress stage 1, about 170 ps with three repeaters on M5 and M6, plus about 50 ps for the merge (two
  OR levels, one beside the pair and one at the east end) and 30 ps for setup. That is about 250 ps of the top's 500 ps. The rest covers detours of the 1,024 merged egress wires.
- Bank outputs come straight from registers. At the first placement the slowest (``eg_data``) take about 230 ps of
  the bank's 308 ps, because the egress pins sit up to 50 um from their registers.
- Each ring node passes a word through one register, so the ring takes half a ``ring_clk`` period on each side.
- In shift mode the functional ports keep the same budgets in picoseconds against 10 ns clocks, and the bank's scan
  ports get 4 ns.
- The top's own scan ports have no register and run up to 300 um to a bank, so the top gives them 10% of their
  clock as the outside share, 83.3 ps in functional mode and 1 ns in shift mode. In functional mode they carry no
  data, and the budget only keeps them constrained. Release 1.3 keeps 83.3 ps.

330 + 478 + 25 = 833 ps and 500 + 308 + 25 = 833 ps. Flat timing across both levels checks the split, which neither
level's sign-off judges.

At 769 ps the same shares leave the bank 769 - 330 - 25 = 414 ps on its near inputs and 769 - 500 - 25 = 244 ps on
the other clocked ports, and the slowest bank outputs took about 230 ps of 308 ps at the first placement. Release
1.3 derived the split again from flat timing at 769 ps (run record Release 1.3 timing at 769 ps). At SS the paths
through the banks' pins kept at least 110.9 ps of setup slack into the banks and 43.5 ps out of them, while the
bank alone kept 27.1 ps with its outputs the worst. Both sides of every group meet with the shares of release
1.2.1, so the budgets stay as they were. Every ``clk`` row sums as before, outside + inside + 25 = 769 ps, and the ring and test
rows keep their figures in picoseconds.

.. list-table:: Release 1.3, ``clk`` at 769 ps
   :header-rows: 1

   * - Ports
     - Dir
     - Outside
     - Inside
   * - ``wr_valid``, ``wr_last``, ``wr_slot``, ``wr_data``, ``cmd_*``, ``rst_n``
     - in
     - 330 ps
     - 414 ps
   * - ``cand_credit``
     - in
     - 500 ps
     - 244 ps
   * - ``wr_credit``, ``cand_valid``, ``cand_slot``, ``prom_*``, ``done_*``
     - out
     - 500 ps
     - 244 ps
   * - ``eg_valid``, ``eg_last``, ``eg_data``
     - out
     - 500 ps
     - 244 ps
   * - ``ring_in_*``, ``ring_rst_n``, ``ring_out_*``
     - in, out
     - 5 ns of ``ring_clk``
     - 4,975 ps
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - in, out
     - 333.2 ps on ``clk`` ports, 4 ns on the ``ring_clk`` chain and in shift mode
     - 410.8 ps, and 5,975 ps against 10 ns

The hand-off budgets files are widened from the flat timing of the release run, as before (integration notes, section Views).

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Cells
     - bank 19,000 (set by ``STAGE_BEATS`` after the first synthesis), and top 20,000 in the requirements and
       about 25,000 by our count of its registers
   * - SRAMs
     - 16 ``fakeram7_64x256`` in the banks, 2 ``fakeram7_64x256`` and 1 ``fakeram7_256x32`` in the top
   * - Clocks
     - ``clk`` 833 ps up to release 1.2.1 and 769 ps from release 1.3, ``ring_clk`` 10 ns, both 10 ns in shift mode
   * - Timing
     - SS 0.63 V 100 C for setup, FF also for hold, 5% OCV, setup uncertainty 25 ps, hold 10 ps, SRAMs with 10%
       derate on their typical view
   * - Threshold voltage
     - SLVT at most 35% of cells at each level
   * - Static IR drop
     - 3% per rail, shared as 1% in the bank and 2% in the top, each SRAM drawing 3 mW
   * - Latency
     - ingress to dispatch at most 9 cycles (5 or 6), release grant to egress at most 8 (7)
   * - Rate
     - one header per two cycles in and out, with at least 64 active flows, and 595.2 Mpps at the port
   * - Spare reach
     - every standard cell within R of unused spares, 20 um at 833 ps and 19 um at 769 ps

RTL freeze
----------

The RTL was frozen at commit ``403b3a5`` after the first full pass. From there an RTL change needs a reason from a
sign-off report, a review or a failing test, given in its commit message.

Three changes have been made since. The first came when the sustained workload missed the rate (5.36 cycles per
header, 24 active flows) because five of its 64 flows shared one set of the single-index table (design review D4). The flow table became the
skewed four-way table of section Flow table capacity, in commits ``49e93e7`` and ``1459d6e``, after its own review
(design review S1 and S2) and after the commit-pipeline model had been brought to it. Only the flow hash, the flow
table, the commit stage's descriptor fields and the wiring between them changed. Both levels were laid out again from
that RTL.

The second comes with release 1.1, which shrinks the die. Release 1.0.1's band is 99.9 um tall because of the
wires across its middle (section Floorplan). About 2,360 nets cross it (record First routes and sign-off, section
Top), and 1,024 of them are the egress beats of the two west banks. Each side's pair of banks now merges its beats
beside the pair (section Egress), so 512 egress nets of the west side cross the band instead of 1,024. The change is
purely structural and adds no register. The top's synthesized netlist and its RTL were proved equivalent to release
1.0.1's RTL by the equivalence tool, with the banks and SRAMs compared at their pins (``make prove-top-release``).

The third is release 1.2.1, a functional change made in metal alone (section Release 1.2.1 metal-only ECO):
``FULL_SET_WAITS`` counts headers instead of cycles, in ``dru_commit``, and the top's ring node reads ``REVISION`` at
address 0x01, in ``dru_ring_node`` and ``capstan_dru``. The RTL changes first, and its synthesized netlist is the
reference that the patched layout is proved against. The release commit keeps the frozen RTL and scripts, so make
still rebuilds release 1.2's databases from it.

Release 1.3 changes no function and lays out both levels again from the RTL as release 1.2.1 left it. An RTL change
for timing needs a timing report as its reason and must leave every port's behaviour as it is, with equivalence and
the RTL proof run against the new RTL.
No such change was needed: release 1.3's RTL is release 1.2.1's.
