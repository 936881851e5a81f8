Release 1.2
===========

Release 1.2 adds spare cells at both levels for metal-only ECOs (run record Spare cells). Function, outlines, pins
and every target are as in release 1.1.

We cloned commit ``aeb009a`` into a new folder with an empty build folder and ran ``make signoff``, then ``make
views`` and ``make pictures``. The first ``make check-views`` failed on the bank's view load (below), so its check
changed, and the clean checkout moved to commit ``f89e6ca`` for the hand-off checks. Between the two commits only the
specification, the generated spares lists, pictures and sign-off figures, ``flow/handoff.tcl``,
``scripts/load_netlist.tcl`` and ``flow/views.mk`` changed, and ``make signoff`` reads none of them. ``make views``
ran again at ``f89e6ca``: only the four constraint sessions ran, and every view but the clock reports kept its
checksum. ``signoff run --release`` ran at ``d746fe3`` (the recorded figures) for both levels, one after the other,
beside the hand-off checks.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Time
     - Result
   * - ``make signoff``
     - ``aeb009a``
     - 2,354 s
     - SIGNOFF PASS for ``dru_bank`` (28 checks) and ``capstan_dru`` (29 checks). Scan shift through 6 bank chains
       and 45 top chains (36,445 flops, 336 spare registers off the chains), the four-state run after reset (RTL
       and netlist, resets of 1 and 8 cycles), flat timing in both modes at both corners and the layout targets of
       both levels with the spares report passed. The target exits 0.
   * - ``make views``, ``make pictures``
     - ``aeb009a``
     - 537 s, 12 s
     - every view written; the pin order files equal the committed ones, which are release 1.1's
   * - ``make -j3 check-views``
     - ``aeb009a``
     - 766 s
     - failed: the bank's view load read 48.6 ps of setup slack in OpenSTA against 47.5 ps when the views were
       written (tolerance 1 ps); budgets, access, abstract, GDS and correlation passed
   * - ``make -j3 check-views-bad``
     - ``aeb009a``
     - 132 s
     - every bad case failed its check as expected
   * - ``signoff run signoff/dru_bank.toml --release``
     - ``d746fe3``
     - 263 s
     - SIGNOFF PASS ``dru_bank``, 29 checks (the figures record among them)
   * - ``signoff run signoff/capstan_dru.toml --release``
     - ``d746fe3``
     - 2,167 s
     - SIGNOFF PASS ``capstan_dru``, 30 checks (the figures record and the outline goal among them)
   * - ``make views``, ``make -j3 check-views``
     - ``f89e6ca``
     - 48 s, 1,196 s
     - passed: the budget check at both corners in both modes, the access route (71 pins, 8 of 8 nets over the top,
       0 DRC), the abstract, netlist and GDS loads of both levels (the bank's register slack 48.6 ps setup and
       32.3 ps hold in both timers) and the correlation check
   * - ``make -j3 check-views-bad``
     - ``f89e6ca``
     - 187 s
     - every bad case failed its check as expected (10 cases, the new register slack case among them)

The failed view load was a fault of the check, not of the views. The check compared each level's worst slack in
OpenSTA with the worst slack that the router recorded when it wrote the constraints. In release 1.2 the bank's
worst setup end in the router is an egress output (``eg_data[299]``, 47.4 ps), which the router counts from the
reference pin's early arrival with reconvergence credit, while OpenSTA reads that end 24.4 ps better and its own
worst is a register end (``u_order.cand_slot[2]``, 48.6 ps, which the router with inputs one by one reads the
same). Like for like, every port end agreed within 0.2 ps in the correlation check of the same run. The view load
now compares the worst slack between registers and SRAMs (setup 48.6 ps and hold 32.3 ps in both timers for the
bank), and a new bad case, the bank's constraints with a setup uncertainty of 20 ps, must fail it.

Sign-off's lines and key items of ``make signoff`` are in the release 1.2 excerpts of each level in
``runs/excerpts/``, written by ``make signoff-excerpt`` from that run, and its figures in ``runs/signoff.csv``.
The correlation table of the hand-off checks is below. The integration notes take their guard bands from it
(section Timing from the views).

.. include:: excerpts/2026-12-21-release-1.2-correlation.rst

Released databases
------------------

A metal-only ECO on this release starts from these files, rebuilt by ``make signoff`` from the release commit. The
layout stages run on pinned thread counts (six for placement, eight from the clock tree on) and pinned cores.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``build/dru_bank/final/dru_bank.def``
     - 21,616,777
     - ``2a132ce363d29571a99241260c67548772d2f10cc6ab08808a8ea750966572ca``
   * - ``build/dru_bank/final/dru_bank.gds``
     - 25,620,446
     - ``bebacd8d9be58eb3c1f7b60b73ea2fed4e2037b61f0dfeafacff50c8a883d613``
   * - ``build/capstan_dru/final/capstan_dru.def``
     - 89,892,521
     - ``02c3bb7da1109a9a06042446274be6bdffeada2b82585c3b0d8f4d670dfddaae``
   * - ``build/capstan_dru/final/capstan_dru.gds``
     - 128,572,578
     - ``099f4540b188a441fd3e1fbada8fe5fd113b1e684f9cf99f21f0a5cce1a81330``

A rebuild repeats them. Our own build, which reached the same commit's layout through several incremental runs,
holds the same four checksums as the clean checkout, and a rebuild of the bank alone from synthesis in an empty
folder, at an earlier commit with the same bank inputs, gave the bank's two checksums above. The rebuilds all ran
on one machine. Another machine, or another version of the tools, was not tried.

Figures
-------

The before and after table against release 1.1 is in the run record Spare cells. The layout targets of the release
run:

.. code-block:: text

   PASS utilization: 55.48% of a 16050.6 um2 core (8904.8 um2 of cells, taps and SRAMs, spares included), target 54% within 3 points
   PASS slvt: 0.5% of 13670 cells with the 448 spares in (RVT 13096, LVT 501, SLVT 73), at most 35%
   PASS spares: every one of 13222 cells within 19.84 um of a spare group (farthest _16596_ at 92.259 15.795 um), at most 20.0 um
   PASS spares: 448 spares compared with build/dru_bank/spares/dru_bank.def: 0 moved, 0 resized, 0 removed, 0 added
   TARGETS PASS dru_bank
   PASS die: 299.52 by 299.70 um, 89766 um2, limit 89800 um2
   PASS channel: u_bank0 to u_bank1 is 10.080 um, at most 12 um
   PASS slvt: 5.1% of 61668 cells with the 896 spares in (RVT 51363, LVT 7167, SLVT 3138), at most 35%
   PASS skew: clk spreads 16.5 ps from u_egress.stage2_data[204]$_DFF_P_/CLK to u_ingress.g_slot[2].g_half[1].half_data[164]$_DFF_P_/CLK, at most 83.3 ps
   PASS insertion: clk reaches u_ingress.g_slot[2].g_half[1].half_data[164]$_DFF_P_/CLK after 364.1 ps, at most 416.5 ps
   PASS spares: every one of 60772 cells within 19.98 um of a spare group (farthest u_egress_east._0388_ at 259.740 149.985 um), at most 20.0 um
   PASS spares: 896 spares compared with build/capstan_dru/spares/capstan_dru.def: 0 moved, 0 resized, 0 removed, 0 added
   TARGETS PASS capstan_dru

Flat timing of both levels with sign-off's netlists and parasitics: func at SS setup +50.2 ps and hold +19.6 ps,
at FF setup +176.3 ps and hold +6.7 ps; shift at SS setup +325.3 ps, at FF setup +527.3 ps, hold as in func. The
bank's port groups in flat timing are met at every bank and corner, and ``make check-budgets`` passed in the hand-off
checks.

The view arcs were compared as in release 1.1: the top's SS and FF views were written a second time from the
release database with the router's layout setting, in a scratch folder, and compared with the released views by
``scripts/liberty_table_fall.py``. No delay or slew table changed. The constraint tables of the released views are
lower by up to 4.25 ps for setup (``ret1_data[253]``) and 11.82 ps for hold (``in_last``) at SS, and 2.29 ps
(``ret1_data[253]``) and 3.70 ps (``ret1_valid``) at FF.

Not run or not checked
----------------------

- No metal-only ECO was made on the spares, and sign-off's frozen check was not run against these databases. The
  first ECO is a later release.
- The rebuild was repeated on one machine only.
- The integration notes' view arc guard bands rest on the comparison above, which covers the top's SS and FF
  views only.
