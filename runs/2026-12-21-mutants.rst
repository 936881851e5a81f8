Surviving mutants of the top
============================

Sign-off's mutant check of the top left two survivors in its last clean-checkout run:

.. list-table::
   :header-rows: 1

   * - Number
     - Mutant
   * - 27
     - ``dru_commit.sv:218``, ``is_tail[116]`` inverted in ``is_tail & ~tail_clear``
   * - 90
     - ``dru_ring_node.sv:205``, ``status_take && status_primed`` inverted, in the logic of ``status_fresh``

The second pass record read both as changes that no port can show. That holds for 27 but not for 90. Run ``r5`` now
catches 90, and 27 has a proof of its own (``make prove-mutants``).

Mutant 90
---------

``status_fresh`` is high for the one ring cycle after a status copy is taken, so that a copy showing ``cfg_valid``
clear makes one configuration transfer pending. Inverted, it is high in every other cycle, and the ring side keeps
re-sending the configuration for as long as its last status copy showed ``cfg_valid`` clear. Every copy carries the
live registers, so the core never sees a wrong value. What changes is when copies land. After a core reset the first
copy comes one ring cycle later, at the same edge as the next status load, which still reads ``cfg_valid`` clear. Two
more copies follow. In a scratch bench of the ring node alone, with an approximate reset pipeline (not kept), the real
node made one copy per core reset and the mutant three, 72 cycles apart, over 400 resets of 1 to 400 cycles.

The third copy is what a port can show. A second core reset applied after the second copy but before the third finds a
request on its way, and the core takes it as soon as its own reset ends, before any status copy of the new reset has
crossed to the ring side. The specification now says what a correct design does there (section Configuration
transfer). A second copy is started by a status copy loaded before the first copy landed and reaches the core within
eight ring cycles of it. A later reset with no write in between finds no transfer under way, so its copy needs a
status copy loaded in the reset and the request that it starts, at least three ring cycles (36 cycles) after E0.

Run ``r5`` now applies one core pulse and then four more, each 104, 110, 116 or 122 cycles after ``in_ready`` rose
from the one before, with no configuration write since the last drain. Each must see ``in_ready`` rise more than 36
cycles after its E0.

.. list-table:: ``in_ready`` rise after E0, run ``r5``, seed 1, Verilator (``make bench`` and ``make bench-bad``)
   :header-rows: 1

   * - Pulse after ``in_ready`` rose
     - RTL
     - Mutant 90
   * - 104 cycles
     - 111
     - 39
   * - 110 cycles
     - 106
     - 34 (error)
   * - 116 cycles
     - 99
     - 27 (error)
   * - 122 cycles
     - 93
     - 21 (error)

The mutant fails the run with three errors::

    ERROR edge 3929: core pulse 110 cycles after in_ready rose: in_ready rose 34 cycles after E0, from a copy that no status copy of this reset started
    ERROR edge 4073: core pulse 116 cycles after in_ready rose: in_ready rose 27 cycles after E0, from a copy that no status copy of this reset started
    ERROR edge 4217: core pulse 122 cycles after in_ready rose: in_ready rose 21 cycles after E0, from a copy that no status copy of this reset started
    BENCH FAIL: 3 errors in run r5

``tests/cases/bench_bad_r5.dru_ring_node.status_fresh_level.sed`` applies the mutation, and ``make bench-bad`` refuses
it through run ``r5``. ``make bench`` passes all 14 runs on the RTL, and ``r5`` grew from 8 to 9 us of simulated time
(0.26 s).

Mutant 27
---------

With the mutation, ``is_tail[116]`` inverts in every cycle in which it is neither set nor cleared, so it is right in
one phase and wrong in the other. Sets and hit clears fall in B cycles and leave it right in A cycles. The only read
is for a release request, in an A cycle. A grant's clear falls in an A cycle and leaves the bit wrong in A cycles, but
only while block 116 is free, and the next commit of the block sets it and puts it right again. A block is released
once per allocation (specification, Ordering and release), so no request reads the bit while it is wrong.

No run can catch this, so we proved it. ``formal/commit_tail_miter.sv`` holds the commit stage and its copy with the
mutation side by side, with the same inputs, and asserts that every output is equal in every cycle. Release requests
come in A cycles, as the release arbiter registers them, and are masked to follow the rule above for block 116. Every
other block may be requested in any A cycle. Both copies
start from zeros, as in sign-off's own proofs, and every input is free, resets included. The descriptor SRAM is cut
out, and both copies read the same free data from it. The equalities of the other registers and the phase rule of the
watched bit are asserted too, which makes the property inductive. ``make prove-mutants`` runs it with SymbiYosys
(engine ``abc pdr``) and passes only on a PASS verdict.

.. list-table:: Proof runs, one core
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - outputs equal, without the register equalities (scratch)
     - not decided, stopped
     - 20 min
   * - ``make prove-mutants``
     - PASS
     - 46 to 55 s
   * - release requests not masked for block 116 (scratch)
     - FAIL at step 2
     - 9 s
   * - ``make prove-mutants-bad``, the tail flag read for block ``rel_req_block ^ 1``
     - FAIL at step 2
     - 16 s

The bad case ``tests/cases/prove_bad_tail.dru_commit.neighbour_flag.sed`` lets a request for block 117 read bit 116,
which the proof then refuses. A bad case that reads the flag in the B cycle before the grant would be more natural,
but its counterexample needs block 116 allocated, some 200 commits deep, and PDR had not found it when we stopped it
after 6 minutes.

Sign-off's check still lists 27 as a survivor, because its own proof of the whole top does not finish within its
time limit. The bars allow it.

Sign-off
--------

``signoff run signoff/capstan_dru.toml --only bench,mutants -j 3`` on commit ``77309ae`` (three cores) passed both
checks, the bench in 82 s and the mutants in 571 s. Mutant 90 is now caught by run ``r5`` with the three errors above,
and 27 stays the only survivor::

    PASS  bench        16 of 16 items passed, 82 s
    PASS  mutants      2 of 2 items passed, 571 s
            note: survivor 27 (all): rtl/dru_commit.sv:218: u_commit.is_tail[116] inverted in 'is_tail & ~tail_clear', in the logic of u_commit.is_tail (Yosys's $and, pin A, bit 116 of 256)

.. list-table:: Verdicts in sign-off's mutants table of the top (same draw)
   :header-rows: 1

   * - Draw
     - Clean-checkout run
     - Run of ``77309ae``
   * - all
     - 29 caught, 1 equivalent, 1 set aside, 1 survivor (27)
     - 29 caught, 1 equivalent, 1 set aside, 1 survivor (27)
   * - control
     - 19 caught, 1 survivor (90)
     - 20 caught

The draw follows the RTL, so numbers move when a module is added. In the run of record Egress pair merge the same
``is_tail[116]`` edit is survivor 28, and it is still the only one.

Not checked
-----------

- The proof covers the commit stage alone, from a start of zeros, with the descriptor SRAM's data left free. The
  release rule is assumed, not proved at the top. Every bench run checks it at the ports (a block released twice
  makes a header leave twice), and the Murphi message model checks that a free block is referenced nowhere.
- The eight-ring-cycle bound on a second copy is derived from the handshake, not proved. The scratch bench never saw a
  second copy from the real node.
- Sign-off's gate-level check was not run. We rebuilt its bench of the clean-checkout netlists (synthesized and
  final, from the same RTL) with the new testbench, and ``r5`` passes on both from three random starts and from all
  ones, with the figures above. The other runs did not change and were not repeated on the netlists.
- The new pulses in ``r5`` ran in Verilator at seeds 1 to 5, which gave the figures above at every seed, and in the
  four-state simulator at seed 1. There all 14 runs pass on the RTL, and ``r5`` on the mutant's copy fails with the
  same three errors.
- At 110 cycles the mutant's copy lands 2 cycles inside the bound. The catch rests on the 116 and 122 cycle pulses,
  and the gaps are tied to the 833 ps clock, so another period would need other gaps.
