Scan chains ordered by clock leaf
=================================

The top grew from 46,931 cells at synthesis to 78,357 after routing, and 13,081 of them were hold cells between a
QN and an SI pin. We now order the chains of both levels again at the clock tree stage, by clock leaf and then by
place, ahead of every timing repair. All runs here are on the RTL and flow of main at commit ``0a921b1``. Main has
since taken the skewed flow table's RTL and a hold repair that works only on ends under its margin (ECO hold repair
on the routed top), so every figure here will move with a new build.

Cause
-----

The chains are stitched by place after the first global placement, before the clock tree exists. The top's ``clk``
tree is 3 to 11 buffers deep, and after the stitch only 4,514 of the 18,080 links between neighbours on a ``clk``
chain joined two flops of one leaf. Neighbours on different branches are parted by the 5% clock derate alone by 20
to 30 ps at the fast corner, so the hold repair padded most links. In the routed top 13,081 of its 19,055 hold cells
lay on shift paths. The bank showed the same on a smaller scale: 1,525 of 4,438 links within one leaf, and 1,868 of
its 2,771 hold cells on shift paths.

Fix
---

- Right after the tree is built, the clock tree stage of each level traces every chain, groups the flops of each
  clock by the leaf buffer on their CLK net, and cuts the leaves by the x of their centroids into as many slabs as
  that clock has chains. Each slab is walked as a U through its leaves' centroids, nearest flop first inside a leaf,
  so that both ends stay at the south edge. The chains keep their count, ports, head nets and tail cells, and a tail
  cell becomes an inverter or a buffer as the new length needs. The stage traces every chain again and writes its
  own chain table in the stitch's form. Hold repair then runs as before.
- The rules of the stitch still hold: one clock per chain, at most 1,000 flops (873 to 932 on the top's ``clk``
  chains, 882 to 894 on the bank's), and no chain ends on a synchronizer's first stage.
- The stage stops if any input pin other than SI lies on another net after the relink. The first version took for a
  chain's tail a buffer that repair had put on the last QN and that also drives logic (top chains 0 and 13, in the
  top synthesized against the new bank views), and moved its input. The workload then failed in sign-off's power
  check with an assertion of bank 0's order unit at 107 ns. In the simulator the detail netlist passed the workload
  and the clock tree stage's netlist failed it. The tail is now the first cell back from the port whose input net
  has other loads. Two new flow cases plant a broken chain and a moved pin, and the stage stops on each.
- The top's routing stage repairs setup again after hold repair, to 20 ps. With fewer hold cells, setup on global
  routes stood at +6.5 ps, above the first repair's 5 ps margin, so no cell was resized. Hold cells on input port
  paths then took the routed top to -0.7 ps, and sign-off to -5.4 ps at func SS (``ret1_data[27]`` into
  ``u_xbar.head_data[283]``, 26 endpoints).
- The floorplan check now follows chains through ``CKINV`` cells. Repair had sized the top's scan output drivers
  8, 9 and 14 up to ``CKINVDCx16`` and ``x20``, and the check failed those chains at the detail stage already. The
  scan shift check takes the netlist of the last layout stage before fill, since the detail netlist no longer holds
  the chains as built. ``make shift-cells`` gives the counts below.

The stage's own lines on the top alone:

::

    Chains of clk: 18100 flops, links within one clock leaf 4514 of 18080 before and 17480 after, 0 repeaters removed
    Chains of ring_clk: 368 flops, links within one clock leaf 255 of 367 before and 354 after, 4 repeaters removed

Results
-------

The top was run twice. First alone, with the bank as on main, and then on the views of the reordered bank. A new
bank layout changes the slow view that the top's synthesis reads, so the second run synthesized the top again
(46,816 cells). Power is sign-off's figure at TT on the workload, with each bank counted by its Liberty view only,
as in a run of the power check alone. The whole run adds the banks' own power (172.3 mW in the second pass). Timing
is sign-off's slack check on extracted wires.

.. list-table:: Top
   :header-rows: 1

   * - 
     - Before
     - Top alone
     - On the new bank views
   * - Hold cells on shift paths
     - 13,081
     - 446
     - 299
   * - All hold cells
     - 19,055
     - 5,706
     - 6,107
   * - Cells after the clock tree stage
     - 70,217
     - 62,378
     - 61,457
   * - Cells, final
     - 78,357
     - 65,271
     - 64,735
   * - Cell area, final
     - 12,315.9 um2
     - 11,327.7 um2
     - 11,267.2 um2
   * - Power at TT on the workload
     - 45.90 mW
     - 45.36 mW
     - 45.27 mW
   * - Setup WNS, func SS
     - +19.5 ps
     - +16.5 ps
     - +24.3 ps
   * - Hold WNS, func FF
     - +7.3 ps
     - +5.8 ps
     - +5.6 ps
   * - Hold WNS, shift FF
     - +7.3 ps
     - +5.8 ps
     - +5.6 ps

.. list-table:: Bank
   :header-rows: 1

   * - 
     - Before
     - Ordered by leaf
   * - Hold cells on shift paths
     - 1,868
     - 112
   * - All hold cells
     - 2,771
     - 1,026
   * - Cells, final
     - 15,627
     - 13,854
   * - Cell area, final
     - 2,770.0 um2
     - 2,648.6 um2
   * - Power at TT on the workload
     - 31.60 mW
     - 31.59 mW
   * - Setup WNS, func SS
     - +39.6 ps
     - +46.2 ps
   * - Hold WNS, func FF
     - +11.4 ps
     - +12.0 ps
   * - Hold WNS, shift FF
     - +11.4 ps
     - +12.0 ps

Before the change the worst hold endpoint of both levels was an SI pin, in both modes. At the top it is now a D pin
of the ingress header store in both runs, at +5.8 and +5.6 ps, above the 3 ps margin that the hold repair works to.
The bank's worst is still an SI pin (``u_store.eg_data[194]``). The top's worst setup path is a return port path
into the crossbar before and after (``ret0_data[173]`` into ``u_xbar.spare_data[173]`` for the top alone), the kind
of path that the second setup repair guards. The top loses 0.5 to 0.6 mW, mostly combinational power
(8.20 mW before, 7.71 and 7.73 mW after), since a hold cell on an SI branch toggles with the QN that feeds it in
functional mode too. In the last top run the routed layout missed hold by 0.9 ps at the fast corner, and the ECO
stage, as it then was, inserted 665 hold cells for that one endpoint.

::

    capstan_dru final:
    scan_flops 18468
    shift_repeaters 383
    shift_hold_cells 299
    hold_cells 6107
    cells 64735

Checks
------

On the final build of both levels:

- ``make scan-shift`` traces 45 chains and 36,432 of 36,432 scan flops at the top and 6 chains at the bank, and the
  shift simulation passes on both.
- The floorplan check passes every scan rule on the bank's routed stage and the top's ECO stage. The bank's
  utilization rule fails there (55.52% routed, against 53% to 55% at placement), as it did before on the routed
  bank (56.3%), and the top's outline rule fails on the die's aspect (0.926 against 0.95 to 1.05), which it already
  did on main.
- ``make layout-checks`` passes, with the two new flow cases.
- The workload passes in the simulator on the top's ECO netlist of both runs.

Not run: the whole sign-off of either level (equivalence, gate-level simulation, crossings, clocks, DRC, LVS and
the rest), flat timing, the layout target check and the bank's equivalence proof, which reads the detail netlist
from before the order. The hold cell counts rest on the repair naming its cells ``hold<N>``.
