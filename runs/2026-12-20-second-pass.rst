Second pass of the top
======================

The first whole sign-off of the top left router markers at the north banks' pin edge, a VSS drop over its share,
a clock insertion over the project's bound and hold misses on top input ports in flat timing. We changed the top's
grid, clock tree and routing stage, added an ECO stage on the routed database, and ran the bank's and the top's
whole sign-off again. The bank's layout did not change.

Causes and fixes
----------------

- Router markers. Five of the nine lay between a signal wire leaving a bank pin on M5 and the end of a band M5
  strap that ran up to the bank's edge. The bank's grid in the top now has a halo of 2 um, the same as the rows'
  cut, so the band's M5 and M6 straps stop short of the pin edge. The other four were vias dropped right at a
  bank's edge (M4 spacing and one M6 overlap of 1 nm with the bank's obstruction). The ECO stage routes again,
  from scratch, every net that a router marker names. In this run the router left no marker, so it had none to
  mend.
- Clock insertion. The tree of RVT buffers reached the latest register after 489 ps. Built of LVT buffers
  (``BUFx4f`` to ``BUFx24``, root ``BUFx24``), it reaches it after 412 ps on extracted wires, against the bound of
  416.5 ps (half the period), with a skew of 16 ps. At placement the estimate fell from 500 to 410 ps. An SLVT
  tree came out at 432 ps, so LVT was kept.
- VSS drop. Sign-off feeds the bank's whole current at one node of its pins, so the drop at the banks is set by
  the top's grid above them. The M8 and M9 straps are now at 10.8 um instead of 21.6 um.
- Global routing. After the grid change, one gcell edge in the top row over ``u_bank1`` stayed over capacity
  (``ret0_block[1]``, moved one gcell west where the bank leaves no horizontal layer). The global router now ends
  with up to ten such edges, and the stage stops above that. Detailed routing took the pin's own M7 track and left
  no marker. A strip of M4 and M6 blocked below the pin edges, tried against the four via markers, raised the
  count to three edges and was dropped.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Cells
     - Router markers
   * - clock tree
     - +26.4 ps
     - +4.0 ps
     - 70,217
     -
   * - global route, repaired
     - +42.5 ps
     - +4.4 ps
     - 76,961
     - overflow 1
   * - routed, extracted
     - +24.8 ps
     - -1.3 ps
     - 76,961
     - 0
   * - after the ECO stage
     - +24.4 ps
     - +7.4 ps
     - 78,357
     - 0

The routed layout missed hold by 1.3 ps at two ingress registers fed from ``in_data[457]``. The ECO stage's hold
repair on extracted wires mended them, but it also padded endpoints that met narrowly. It inserted 1,396 delay
cells and resized 465, for 0.8% more cell area, and routed 3,615 nets again without a marker.

Sign-off
--------

The bank's whole run on its unchanged GDS gave SIGNOFF PASS (27 checks), once the stale open row of its gate-level
check was removed. The top's whole run (``runs/excerpts``) passed 26 checks and failed two, with the rate goals
open:

::

    FAIL  lvs          1 of 3 items passed, 389 s
            fail gds/cells: 1 cells differ between the GDS and the database: dru_bank is not drawn as in its library
    FAIL  drc          2 of 4 items passed, 4389 s
            fail rule/M1.A.1: 13 of 'Min. area of M1 : 504nm2' at (230.81, 65.30) in capstan_dru, ...
    SIGNOFF FAIL capstan_dru (not signed off): 26 passed; failed: drc, lvs; open: goals

Both come from the GDS merge. Nine library cells that only the bank uses (``AND2x4_ASAP7_75t_L``, ``OR3x4_ASAP7_75t_R``
and seven more) were created empty in the top's GDS, so the bank cell differed from its own GDS, and the router's
M1 patches on their pins stood alone under the minimum area. The merge now draws such cells from the libraries, and
writes no time stamps, so that equal layouts give equal files.

.. list-table::
   :header-rows: 1

   * - Top, sign-off
     - First whole run
     - This run
   * - Setup WNS (func, SS)
     - +7.3 ps
     - +19.5 ps
   * - Hold WNS (func, FF)
     - +4.4 ps
     - +7.3 ps
   * - Static IR drop, VDD and VSS
     - within, 2.026%
     - 1.387% and 1.445% (at most 2%)
   * - Router markers (routing check)
     - 9
     - 0
   * - Port register skew at clk
     - not judged (audit timed out)
     - 10.0 ps (at most 41.65 ps)
   * - Clock insertion, latest register (project check)
     - 489.4 ps
     - 412.0 ps
   * - Power at TT on the workload
     - not recorded
     - 172.3 mW

The timing audit (clocks, sdc, constrained, exceptions) finished this time, in about 75 minutes for the functional
mode at the slow corner, and passed. On the GDS merged again, LVS alone (``signoff run --only lvs``) passes 7 of 7
items. DRC was not run again in this pass.

Flat timing
-----------

``make flat-timing`` on both levels' sign-off netlists and parasitics passes in both modes at both corners.

.. list-table::
   :header-rows: 1

   * - Functional mode
     - Setup
     - Hold
   * - slow corner
     - +39.5 ps
     - +11.3 ps
   * - fast corner
     - +180.4 ps
     - +2.1 ps

Every path across a bank's edge meets setup and hold by 71 ps or more at the slow corner. The banks' registers are
still clocked before the top's (375 against 411 ps at the slow corner, 43 ps apart in the first pass), so the flat
mean arrival still lies earlier than the top's own. The top's input paths now keep more hold margin after the ECO
stage's repair, and no longer miss.

Surviving mutants
-----------------

Sign-off's mutant check at the top passes its bars, with two survivors, in both whole runs of this pass. We added
run ``orders`` (directed tests for every protocol-model counterexample that lacked one, and a flow that holds all
256 blocks), and neither survivor is caught by it. On reading the RTL, neither changes anything that a port can
show:

- ``is_tail[116]`` inverted in ``is_tail & ~tail_clear`` (``dru_commit``). The mutated bit toggles in every cycle
  in which it is not set or cleared. ``is_tail`` is read for a release only in A cycles, sets and hit clears fall
  in B cycles, and a grant's clear (an A cycle) leaves the block free until its next allocation sets it again, so
  every A-cycle read sees the true value. The RTL's assertion that a hit links behind a tail (read in B cycles)
  fires on this mutant, but the check runs without assertions. A scratch copy of the mutation at the read, not
  at the register, was what the new run was first seen to catch. The check's own mutation passes every run.
- ``status_take && status_primed`` inverted (``dru_ring_node``). The core then takes three status copies per core
  reset instead of one, all of the same values, and the configuration copy lands within the specified 16 ring
  cycles (6.5 to 12.4 after E0 over 600 short resets, against 5.5 to 11.4 without it).

From a clean checkout
---------------------

``make signoff`` on a clean clone of commit ``2a6f036`` (with the mended merge and run ``orders``) rebuilt both
levels from synthesis to GDS, ran both whole sign-offs and the project's checks, in about two hours. Every layout
and sign-off figure came out as in the runs above, so the build repeats exactly.

::

    SIGNOFF PASS dru_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN capstan_dru (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    SCAN TRACE PASS (6 chains, 4491 of 4491 scan flops; 45 chains, 36432 of 36432 scan flops)
    PASS x-after-reset rtl and netlist, reset length 1 and 8
    FLAT TIMING PASS func slow, shift slow, func fast, shift fast
    TARGETS PASS dru_bank, TARGETS PASS capstan_dru

The top's DRC and LVS pass there with the mended merge. The top stays open on its rate goals alone. That run
exited 0, as it does for a level with open items, and ``make signoff`` now reads each level's verdict line and fails
unless both give SIGNOFF PASS.
