Egress pair merge
=================

Release 1.1 shrinks the die. Release 1.0.1's band is 99.9 um tall because about 2,360 nets cross its middle, and
1,024 of them are the egress beats of the two west banks. Commit ``6ce6fe2`` ORs ``eg_data`` and ``eg_last`` of each
side's pair of banks in a module of its own, ``dru_egress_pair`` (``u_egress_west`` for banks 0 and 2,
``u_egress_east`` for banks 1 and 3), so one 512-bit beat of each side crosses the band. ``dru_egress`` now takes
the four ``eg_valid`` bits unmerged and the two pair results. The check ``idle_bank_low`` moved into the pair merge,
one for each bank, and ``one_bank_drives`` stays in ``dru_egress`` on the four valid bits. No register was added.
Commit ``0cdc3ef`` keeps the pair merge as its own module in synthesis, with its cells named under its instance in
the flat netlist.

All runs below are on commit ``0cdc3ef`` with the checks of this record added, in a build folder copied from the
clean checkout run of release 1.0.1. Only the top's synthesis ran again. The bank's synthesis script changed, so the
bank was synthesized again too and gave a netlist identical to the byte, and none of its layout stages ran.

Equivalence with release 1.0.1
------------------------------

``make prove-top-release`` takes release 1.0.1's RTL from commit ``e644505`` and proves two designs equal to it, with
the banks and SRAMs as boxes compared at their pins, both clocks listed and no input held:

- the top's synthesized netlist (the top has no scan chains yet, so ``scan_en`` stays free), and
- the current RTL itself, in gate form.

Both proofs ended equivalent (exit code 0) in 61 s on four cores, beside other jobs. Each compared 3,125 points:
the 1,108 output bits of the top and 1,945 pins of the boxes. The lines of the equivalence tool behind these figures
are in this record's excerpt in ``tools/excerpts/``.

The 1,945 box pins are the inputs of the four banks and three SRAMs, so what reaches each bank is proved as well as
the ports. Registers are compared free, as in the bank's proof.

``make prove-top-release-bad`` synthesizes two edited copies of the RTL and proves them in the same way. Both proofs
of each copy end with exit code 1:

.. list-table::
   :header-rows: 1

   * - Case
     - Edit of ``dru_egress_pair.sv``
     - First difference (netlist and RTL)
   * - ``release_bad_dru_egress_pair.xor_data``
     - ``pair_data`` as XOR of the two banks
     - ``out_data[102]``
   * - ``release_bad_dru_egress_pair.one_bank_last``
     - ``pair_last`` from the north bank alone
     - ``out_last``

Egress assertions
-----------------

Design review R2 asks whether two banks that drive beats in the same cycle are still caught once a pair's data is
ORed before the band. ``make assert-bad`` runs the bench on edited copies of the RTL, past the first failed
assertion, and passes only when the named assertion fails.

No edit of the release arbiter alone can make two grants one cycle apart. A request is fetched only in an A cycle,
and the commit stage grants one cycle after the fetch, so a request issued for a B cycle is dropped. The case
``assert_bad_workload.dru_release_arb+dru_commit+dru_egress.one_bank_drives`` therefore lets the arbiter issue in
every cycle and the commit stage fetch in every cycle. Run ``workload`` then grants banks in consecutive cycles, and
their beats meet in the merge:

.. code-block:: none

   [1293000] %Error: dru_commit.sv:293: Assertion failed in capstan_dru_tb.dut.u_commit.grants_apart: 'assert' failed.
   [1296000] %Error: dru_cmd_pipe.sv:120: Assertion failed in capstan_dru_tb.dut.u_cmd_pipe.promotions_apart: 'assert' failed.
   [1297000] %Error: dru_egress.sv:208: Assertion failed in capstan_dru_tb.dut.u_egress.one_bank_drives: 'assert' failed.

The phase checks of the arbiter and the commit stage (``request_in_read_phase``, ``grant_in_a_cycle``) and the
descriptor check fail first, from the first request in a B cycle on, because they sit nearer the fault.
``grants_apart`` fails on the first two grants one cycle apart, and ``one_bank_drives`` four cycles later, when the
second bank's beat 0 meets the first bank's beat 1 (g + 5 in section Release to egress of the specification). The
bench's own data check fails later in the run. The assertion does not name the banks, so the case's copy of
``dru_egress`` displays them in every cycle that it fails, and ``make assert-bad`` shows the first line. In the run
of ``make assert-bad`` at commit ``04a754b`` the case fails ``one_bank_drives`` three times, on banks 0 and 3 (1297
and 1338 ns) and on banks 0 and 1 (1336 ns):

.. code-block:: none

   [1297000] %Error: dru_egress.sv:208: Assertion failed in capstan_dru_tb.dut.u_egress.one_bank_drives: 'assert' failed.
   [1297000] one_bank_drives: beats of banks 0 and 3 meet (eg_valid 1001)

Each time the two banks belong to different pairs, so the run shows the check on any two banks and not on two
banks of one pair, whose data the pair's OR would mix.

The case ``assert_bad_workload.dru_bank_store.idle_bank_low`` stops clocking a bank's egress data register in the
cycle after its last beat, so the bank keeps that beat while idle. It is caught by the pair merge's check, before any
other assertion:

.. code-block:: none

   [1272000] %Error: dru_egress_pair.sv:26: Assertion failed in capstan_dru_tb.dut.u_egress_east.g_check[0].idle_bank_low: 'assert' failed.

Bench and sign-off
------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make bench``
     - all 14 runs pass. Every figure equals that of the clean checkout run of release 1.0.1, the turnover rate
       (2.0522 in and 2.0481 out) included, which stays open in ``signoff/pending``
   * - ``make release-latency``
     - passes. Grant to first egress beat 7 to 7 cycles from each bank (93, 91, 90 and 91 grants measured)
   * - ``make bench-bad``
     - all 9 cases are refused by their runs with the bench's own errors. The cases ran as three ``make bench-bad``
       calls side by side, three cases each (``BENCH_BAD_CASES``), to share the four cores
   * - sign-off of the top (``--only lock,design,bench,coverage,mutants -j 4``)
     - 5 checks pass. Bench 16 of 16 items, lines 977 of 977, branches 351 of 352 (the same uncovered branch in
       ``dru_engine_select.sv``), mutants 29 of 30 caught with 1 equivalent and 1 set aside, control mutants 20
       of 20
   * - sign-off of the bank (same checks)
     - 5 checks pass. Bench 15 of 15 items, lines 275 of 275, branches 100 of 100, mutants 30 of 30 and control
       mutants 20 of 20

The top's mutant draw differs from release 1.0.1's by one mutant. Release 1.0.1 drew a stuck bit of a ring node's
status copy, and this run draws ``u_egress_west.bank_data[495]`` stuck at 0 in the pair's OR, which run ``latency``
catches. The other 51 mutants are the same edits with the same verdicts, some at line numbers one higher in
``dru_egress.sv``. The only survivor is the ``is_tail[116]`` inversion in ``dru_commit.sv`` that the mutants record
describes, numbered 28 here against 27 there. No new survivor is left, so ``signoff/pending`` gains no row. The
bank's draw and verdicts are those of release 1.0.1.

Synthesis of the top
--------------------

.. list-table:: Top synthesis, release 1.0.1 (clean checkout run of ``e644505``) against this run
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Pair merge
   * - Cells
     - 47,051
     - 47,824
   * - Buffers
     - 21
     - 104
   * - Registers
     - 18,481
     - 18,481
   * - Area (um2, banks by their view)
     - 46,421.7
     - 46,494.3
   * - Worst slack, ideal clocks (ps)
     - -100.2
     - -119.7
   * - Total negative slack, ideal clocks (ps)
     - -14,745.1
     - -31,922.5

The register count is unchanged. The estimate's worst path runs from the ingress key register to a flow SRAM's
address, away from the egress, and the slack is taken before any layout repair. We did not look into why it and the
total changed.

Not run
-------

- No layout of the new top. The floorplan, the band's new height and the timing of the pair merge beside the banks
  are still to come, and with them every sign-off check after ``mutants``.
- Sign-off's gate-level check and the four-state bench were not run.
- The equivalence proofs take the synthesized netlist, not a stitched or routed one. A stitched netlist will need
  ``scan_en`` held at 0 and the scan outputs taken off, as the bank's proof does.
- The partition budgets of the specification (section Partition budgets) still rest on release 1.0.1's estimates.
- The proof of the RTL in gate form takes the one x of the current RTL (a constant in the top) as 0. The
  reference lets its own x take any value, so this proof says nothing about the x themselves.
- ``make ci`` does not run the new targets (``prove-top-release``, ``prove-top-release-bad``, ``assert-bad``).
