Closure of both levels
======================

This run laid out both levels from the skewed flow table's RTL with the chains ordered by clock leaf and a hold
repair that works only on ends under its margin, and signed them off from a clean checkout. Each change was judged
on the layout first (flow figures after the ECO stage, then sign-off's slack check), and the whole sign-off ran only
on the layout that had closed there.

Layout runs
-----------

All four layouts below are in ``runs.csv`` (``closure-*``). The flow's own figures are those of the final database
after the ECO stage, on extracted wires, with the slow and fast corners loaded together.

.. list-table:: Top, flow figures
   :header-rows: 1

   * -
     - Second pass
     - Skewed RTL, old flow
     - Hold repair under its margin only
     - Chains by clock leaf
   * - Cells
     - 78,357
     - 71,851
     - 69,282
     - 62,359
   * - Cell area
     - 12,315.9 um2
     - 11,818.5 um2
     - 11,618.2 um2
     - 11,101.1 um2
   * - Setup at SS
     - +24.4 ps
     - +47.7 ps
     - +32.1 ps
     - +45.0 ps
   * - Hold at FF
     - +7.4 ps
     - +6.8 ps
     - +8.9 ps
     - +9.0 ps
   * - Cells added or resized by the ECO stage
     - 1,861
     - 2,958
     - 4,380
     - 581

- The skewed RTL alone took the top from 78,357 to 71,851 cells. Its synthesis is 159 cells smaller, and the rest is
  the layout's spread between runs.
- Every hold repair now passes the router's option that leaves ends above the margin alone (the ECO record gives the
  cause). At the clock tree and routing stages this removed most of the padding, but the ECO stage then found 4,302
  ends under its 9 ps margin and added 4,362 delay cells. The margin covers the spread between the stage's
  extraction and sign-off's.
- Ordering the chains by clock leaf left 208 hold cells on the top's shift paths (13,081 in the second pass) and 84
  in the bank (1,868). The ECO stage then found few ends under its margin (581 cells added or resized), and the top
  came to 62,359 cells, 20% fewer than in the second pass.
- Sign-off's slack check on the last layout (``signoff run --only slack``): top setup +51.7 ps and hold +7.3 ps,
  bank setup +51.6 ps and hold +8.3 ps.

Flat timing
-----------

The flat timing script now counts the port budgets from the mean arrival over the top's own registers, as the top's
sign-off does, where it had taken the mean over every register of both levels. The banks' registers are clocked
about 27 ps earlier than the top's (226 against 253 ps at FF), which moved the reference 12.7 ps early and failed
input paths at FF by 7 ps on the ECO record's layout. With the top's own mean the same layout reads +4.8 ps of hold
at FF in the functional mode. A bad case (constraints that place no budget at the mean arrival) stops the script.
``make signoff`` runs it on the closure layout after the top's sign-off.

Sign-off from a clean checkout
------------------------------

``make signoff`` ran on a clean checkout of ``41730f8``. Its layouts equal those of the main build (the same cell
counts and flow figures, and ``make views`` from both gave byte-identical views). A first start on ``fc749cd`` was
stopped when sign-off's design check turned out to allow twelve bench runs (fourteen were listed), and the first
start on ``41730f8`` stopped at the top's sign-off (``SIGNOFF ERROR``), because a DRC job of the stopped run had
written into the new run's folder. The second start in the same checkout reused the layouts, whose inputs had not
changed, and ran both sign-offs and the project scripts.

- ``dru_bank``: SIGNOFF PASS, 28 checks passed. Setup +51.6 ps, hold +8.3 ps, IR drop VDD 0.464% and VSS
  0.438%, 33.8 mW on the workload at TT, outline 16,177 um2 against the goal of 16,200.
- ``capstan_dru``: SIGNOFF PASS, 29 checks passed, the rate goals (2.0000 cycles per header in and out, 64 active
  flows) and the outline goal (96,883 um2 against 97,000) among them. Setup +51.7 ps and hold +7.3 ps, IR drop VDD
  1.48% and VSS 1.55% against 2%, 196.3 mW on the workload at TT with the four banks. The timing audit took 92
  minutes of the run's 104.
- Project scripts: scan shift through all 45 chains (36,445 flops), the four-state run after reset on the RTL and
  the netlist, flat timing and the layout targets passed. Flat timing, func: setup +50.7 ps and hold +27.6 ps at
  SS, setup +170.2 ps and hold +7.3 ps at FF. Shift: setup +272.4 and +493.0 ps, hold +27.6 and +7.3 ps. Top clock
  insertion 414.1 ps against 416.5, skew 18.5 ps, SLVT 5.0% of cells at the top and 0.5% in the bank, bank
  utilization 55.26% routed.

::

    SIGNOFF PASS dru_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS capstan_dru: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    FLAT TIMING PASS func fast
    TARGETS PASS capstan_dru

- Mutants at the top: the same two survivors as in the second pass (``is_tail[116]`` in the register's next state,
  and ``status_fresh``), with the reasoning of the second pass record. No new test was written for them.

The excerpts are in ``runs/excerpts/2026-12-21-*-signoff-clean.txt``.

Not checked
-----------

- The ECO margin of 9 ps rests on one comparison between the stage's extraction and sign-off's.
- Sign-off's bench takes twelve runs, so ``turnover`` runs only in ``make bench`` and ``skew_full``'s cases inside
  ``r3``.
- The SRAMs' timing and power views are typical only, so their paths, the IR drop and the power are estimates.
