Release 1.3 port checks
=======================

Release 1.3 was simulated at its top-level ports, at 769 and 833 ps, with ``ring_clk`` at 10 ns and asynchronous
to ``clk``. The cases drove the ports only and compared what came out with the interface specification and the
specification. No function had to change, but eleven statements of the documents were false or left a reader to
guess. The bench of that simulation is not part of this repository, its simulator and seeds are not recorded here,
and we did not run it again. The figures below are its results as reported. Five of the eleven follow from the
RTL alone, and we read the RTL for those (last column).

Findings
--------

- A return is accepted from the bank's ``busy`` and ``returned`` bits alone (``dru_bank_order``), and no return
  port carries an engine. A return of block 0 whose first beat was taken on a free port in the cycle c of the
  commit that allocated block 0 reached the write register in c + 3, after the alloc took effect at the end of
  c + 2, and was accepted. The header left east with that return's data, and the engine's own return that followed
  was discarded and counted in ``STALE_RETURNS``. A first beat taken in c - 1 or earlier was discarded and counted.
- After power-up the copy landed 11.1 to 14.1 ring cycles after ``rst_n`` rose, or 2.1 where the ring reset had
  ended 24 ring cycles before, and 11.7 ring cycles after ``ring_rst_n`` rose in each case where the ring reset
  ended last. The ring nodes leave reset about 11 ring cycles after ``ring_rst_n`` rises and only then send the
  configuration, so no order of the releases gives the 6 ring cycles that the documents stated.
- For resets of 1 to 400 cycles, ``retN_ready`` was high from the twelfth cycle after the one in which ``rst_n``
  rose, and the first ring word was taken 11 ring cycles after ``ring_rst_n`` rose. ``dru_reset_ctrl`` releases
  the synchronizer at R + 1, ends the stretch at R + 8 and the two pipeline stages at R + 10, R being the first
  edge that samples the reset input high, for a pulse of any length.
- The copy after a core reset met E0 + 16 ring cycles for every pulse of up to 8 cycles, and the rise of ``rst_n``
  plus 16 ring cycles for every longer one.
- Status reads checked against a 100 ns window all passed. By the ring node's handshake the ring side takes a
  status copy 2 to 3 ring cycles after the core loads it, and the loop repeats about every six ring cycles, not
  eight (5.3 to 6.3 in the simulation). A read is therefore at most about 9.3 ring cycles old.
- Reads of ``DROPPED_BEATS`` every three ring cycles after 32 ring resets returned 0 up to 16 ring cycles after
  ``ring_rst_n`` rose and the count from 19 on.
- A write of ``ENGINE_ENABLE`` = 0 under continuous traffic stopped the commits 1.6 to 1.8 ring cycles after its
  data word was on ``ring_in_data`` with no transfer under way, and up to 4.8 ring cycles when it followed another
  write by three ring cycles. A write that waits behind a transfer just started lands within about 6.5 ring
  cycles by the four-phase handshake.
- Without contention, over return latencies of 0 to 11 cycles at both grades, a returned head block was granted in
  the first A cycle from r + 10 on, r being the transfer of its last return beat.
- Every state change and every next ready of the RTL depend on a transfer alone (``in_valid & in_ready`` in
  ``dru_ingress``, ``ret_valid & ret_ready`` in ``dru_return_xbar``), so a valid that falls before its beat is
  taken makes no transfer.
- A return with block 0's slot on beat 0 and slot 60 of the same bank (free) on beats 1 to 3 wrote each beat at
  its own slot, set ``done`` on slot 60 and reported ``done_*`` with slot 60's engine and cost. Block 0 never
  completed: its header did not leave east in 1,000 cycles, its flow, block and engine counter stayed held, and
  the bank's assertion that a finished block is busy fired.
- A new random key on every header, offered every two cycles, 40,000 headers, engines returning each header 137
  cycles after its dispatch and ``out_ready`` high gave 2.115 to 2.135 cycles a header in and 2.122 to 2.137 out at
  769 ps with 76.7 to 78.3 flows active (three seeds, 148 to 164 headers met a full set), and 2.097 in and 2.095
  out at 833 ps with 79.1 active. Run ``turnover`` starts a flow every 2.5 headers on average and stalls about half
  as often at the same number of active flows, so its 2.0887 is no budget for such traffic.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
     - Checked here
   * - Return from another engine (interface specification, Handshake rules; specification, Returns and Engines
       and reset)
     - any other return is taken and discarded
     - discarded only if its block is not waiting for a return, else taken as its return, whichever engine sends
       it; a return from before a reset is discarded while its block is not allocated again; write register
       cycle r + 3
     - RTL read
   * - Copy after power-up (specification, Configuration transfer; integration notes, Reset and ring timing)
     - 6 ring cycles, 60 ns
     - about 12 ring cycles after ``ring_rst_n`` rises, or as after a core reset alone
     - simulation only
   * - End of each reset (specification, Resets)
     - not given
     - last in reset at R + 10, ``retN_ready`` and the first ring word at R + 11
     - RTL read
   * - Latest copy after a core reset (specification and integration notes)
     - after E0, or after ``rst_n`` rises for a reset "longer than that"
     - after E0 for a pulse of at most 8 cycles, after the rise for a longer one
     - simulation only
   * - Age of a status read and copy interval (interface specification, specification, integration notes)
     - about 100 ns, copies about every eight ring cycles
     - at most 10 ring cycles (100 ns), copies about every six ring cycles
     - RTL read
   * - Status after a ring reset (specification, Configuration transfer)
     - 0 for about the first 16 ring cycles
     - 0 until the second status copy, at most 20 ring cycles after ``ring_rst_n`` rises
     - simulation only
   * - Configuration write to the core (specification, Configuration transfer)
     - not given
     - at most 8 ring cycles (80 ns) after its data word passes the top's node
     - simulation only
   * - Return to grant (specification, Release to egress)
     - not given
     - first A cycle from r + 10 on
     - simulation only
   * - Valid withdrawn before its transfer (interface specification, Handshake rules)
     - not given
     - allowed, no transfer
     - RTL read
   * - ``retN_block`` changing within a return (interface specification, ports and Collisions)
     - an outcome, read as tolerated
     - not allowed, blocks can stay held until a core reset
     - RTL read
   * - Budget for traffic with a new flow on every header (README, integration notes, specification,
       ``signoff/pending``)
     - the turnover run's 2.0887 and 2.0908
     - about 2.14 cycles at 769 ps (about 608 Mpps) and about 2.10 at 833 ps (about 572 Mpps), with the turnover
       run's traffic stated beside its figures
     - simulation only

Nothing in the RTL, testbench, constraints or flow changed. The testbench is held as released and locked, so two of
its comments still gave the status copy interval as about eight ring cycles (tasks ``check_status`` and
``status_after_ring_reset``). Its checks do not rest on that figure. The locked copy now says about six in both
comments, with no change of code, and the repository's testbench was replaced by that copy unchanged.

Budget for a new flow on every header, from more runs
-----------------------------------------------------

The budget above came from three runs at 769 ps and one at 833 ps, which was too few. The figure at 833 ps was
false, and 2.14 at 769 ps left no room. The same simulation was repeated with 72 seeds, with the traffic above and
each header also given a random class and length and a random one of the four return ports, the rate being
measured over headers 1,000 to 39,000. Its results as reported:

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

At 833 ps most runs were above 2.10 (for example 2.1106 and 2.1067 in, 2.1053 out), and the mean is 2.11 in both
grades. At 769 ps the highest run, 2.1446 out, rounds to the budget of 2.14. This traffic has no ring event, so its
rate in cycles does not depend on the grade (specification, section Configuration transfer), and two budgets in
cycles for the two grades had no ground. One budget now stands for both, above the spread:

.. list-table::
   :header-rows: 1

   * - Budget for a new flow on every header
     - Before
     - After
   * - 769 ps
     - about 2.14 cycles, about 1,646 ps, about 608 Mpps
     - about 2.15 cycles, about 1,653 ps, about 605 Mpps
   * - 833 ps
     - about 2.10 cycles, about 1,749 ps, about 572 Mpps
     - about 2.15 cycles, about 1,791 ps, about 558 Mpps
   * - Flows active
     - 77 to 78
     - 76 to 79
   * - Margin over the port's 595.2 Mpps at 769 ps
     - about 2%
     - about 1.6%

The README (Status paragraph and targets table), the integration notes (Release 1.3 and Known limits), the
specification (Release 1.3 speed grade, with the table above in place of the three-seed figures) and the pending
row were changed to match.

Not run
-------

No ``make bench``, sign-off or layout run was made for these changes, since they touch documents and comments
only. The figures marked "simulation only" rest on the simulation above, whose bench is not in the repository, and
were not reproduced here, the 72 runs of the budget included. The budget of about 2.15 cycles rests on one traffic
mix (a new random key on every header, engines holding each header 137 cycles). The open item of the turnover rate
stays as listed.
