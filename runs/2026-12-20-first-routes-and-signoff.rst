First routes and sign-off
=========================

We took both levels from detailed placement through the clock tree, routing, fill and GDS, wrote the partition's
views, and ran the whole sign-off on the bank. The figures come from the flow's own reports unless a line names the
sign-off run. SRAM paths rest on their typical view with a 10% derate, so their slacks are estimates.

Bank
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Cells
     - Router violations
   * - clock tree
     - +34.3 ps
     - +10.0 ps
     - 14,567
     -
   * - global route, repaired
     - +34.6 ps
     - +10.3 ps
     - 15,042
     - overflow 0
   * - final (first route)
     - +44.1 ps
     - +9.7 ps
     - 15,042
     - 4
   * - final (SRAMs apart)
     - +42.5 ps
     - +11.6 ps
     - 15,627
     - 0

The four router violations of the first route sat where the stacked SRAMs abutted. The north SRAMs' lowest pin
(``rd_out[0]``) was blocked by the south SRAMs' obstruction. The south SRAMs now stand 22 M4 pitches lower, and
the bank routes clean. Sign-off's whole run on that layout passed every check but gatesim, with setup +39.6 ps and hold
+11.4 ps, DRC and LVS clean, 31.6 mW at TT on the workload, IR drop 0.33% on VDD against the bank's 1%, clock skew
18 ps. Gate-level runs from random starts fired RTL checks on bank outputs before any reset had acted, first the
command pipe's and then the crossbar's. Every RTL check now waits until its block's reset has been low once. The
netlists did not change.

A first full run had failed on the bench (the bank's bench lacked the top's descriptor SRAM model), unlisted ring
crossings, ports without budget entries, and port buffers whose inner net kept the port's name, which made a loop
through ``eg_valid`` in the netlist written from the DEF. The flow now moves the cells to a new net behind each port
buffer.

Top
---

The first route of the top stopped at global routing (GRT-0116). About 2,360 nets cross the middle of the band (the
west banks' egress beats and the crossbar's beats for them), and the descriptor SRAM stands in that crossing. On a
band of 80 um detailed routing did not converge (2,400 to 7,000 violations after 20 iterations). The east banks at
x = 154.72 um had their M3 and M5 pins off the top's tracks (DRT-0073 on 1,820 pins). The fixes are these:

- The band is at least 99.9 um tall, which makes the die 299.52 by 323.46 um (aspect 1.08).
- The channel is 10.08 um, a multiple of 0.144 um.
- North M7 pins keep two pitches more from the straps and 5 um from the die's corners, where the router has no
  horizontal room (the last overflowing edges were there).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Cells
     - Router violations
   * - clock tree, band 80 um
     - +18.5 ps
     - +5.4 ps
     - 72,536
     - global route stopped
   * - final, band 99.9 um
     - +22.1 ps
     - +1.6 ps
     - 75,522
     - 8

The eight violations lie along the north banks' pin edge (y = 211.5 um), where top wires on M4 to M6 meet the banks'
pins and the VSS rails. They were not repaired in this run. About 12,900 of the top's cells after the clock tree are
hold cells on scan paths, because chain neighbours hang on different branches of a nine-level tree (design review
D10).

Top sign-off
------------

The top's first whole run, on the band of 99.9 um, passed placement, grid, macros, structure, equivalence with the
synthesized netlist and the RTL, the bench and coverage, slack (setup +7.3 ps at SS, hold +4.4 ps at FF), electrical,
power and corners. It failed:

- crossings, where the ring node's handshakes and transfers and the two reset inputs had no entries (listed since)
- lvs, where the GDS merge put the mirrored south banks one block height too low (moved since)
- routing, with 9 markers along the north banks' pin edge
- gatesim, where the bench judged outputs at the first edge of random starts (the bench fix came after this run
  began)
- ir, where VSS dropped 2.026% against 2% at ``u_bank0`` and VDD was within

None of the fixes has been through a whole top run yet.

What went unchecked
-------------------

- Flat timing is in its own record.
- IR drop is fed at each level's supply pins (the bank's M6 straps, the top's M9 straps), the sign-off default.
