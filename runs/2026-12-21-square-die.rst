Square die
==========

Release 1.0.1's top is 299.52 by 323.46 um because its band of top logic is 99.9 um tall, against 76.14 um for a
square die. The band was held there by the wires across it, not by its cells (41% utilized). We measured those
wires first (run record Nets across the band), merged each bank pair's egress beats beside the pair (run record
Egress merge), and then laid the top out again on a band of 76.14 um. The bank is the layout of release 1.0.1 and
was not laid out again.

Trials
------

Each trial ran the top's stages from the floorplan on the same netlist, the one with the pair merges, with the
stage scripts of the commit named. We judged each at placement and global route and ran detailed routing to
confirm it.

.. list-table::
   :header-rows: 1

   * - Trial
     - Floorplan
     - Placement and global route
     - Detailed route
   * - 99.9 um, merge only
     - release 1.0.1's floorplan
     - setup -27.3 ps at placement (``ret0_data`` into the crossbar's head register); the merge's OR cells fell
       between their pins unaided (x 26.5 to 121.4 um west, 180.8 to 275.0 um east)
     - 0 violations, setup +42.7 ps and fast hold -10.4 ps before the ECO stage
   * - 76.14 um, A
     - ``band_utilization`` 0.58, flow SRAMs at 0.13 of the width, descriptor SRAM in the middle, each merge's
       cells in a region of four rows below the north banks' halo
     - global route overflow 2, repaired setup +21.1 ps and fast hold +3.0 ps
     - not converged: 19,042 violations after the first pass and 1,068 after the last, 1,066 of them in x 80 to
       120 um and y 160 to 190 um. Setup -100.6 ps on the routes.
   * - 76.14 um, B (commit ``60af496``)
     - as A, but the merge's cells placed freely and held within their pins' x span after global placement (none
       had to move), and the descriptor SRAM in the east third (x = 262.06 um)
     - setup -42.3 ps at placement, band overflow 0 and 1 edge over the north banks, repaired setup +24.0 ps and
       fast hold +3.4 ps. The router's routability check: "will route", a first detailed route with about 1,856
       violations, 18% of the die over 100% of what detailed routing fills with ease.
     - 6,901 violations after the first pass, 0 after the sixth. Setup +26.7 ps and fast hold +1.2 ps on extracted
       routes, +26.7 ps and +7.6 ps after the ECO stage.

Trial A failed where the region put the merged beats. The router's placer closes a region to every other cell, so
the region could only be a thin strip, and we placed it just below the north banks. All 513 merged nets of the west
pair then started in the 14.7 um between ``flow_hi`` and the north banks, where the crossbar's beats for
``u_bank0`` and the dispatch registers also run. The markers lie exactly there: over the west half of ``flow_hi``
and the north end of the key compare between the flow SRAMs. Placed freely, the placer spreads the OR cells over
the band's height between their pins, and the merged beats spread over the free tracks of M2, M4 and M6. A region
over the whole band was tried first and refused (152.9% utilization outside it).

The descriptor SRAM blocks about 1,800 tracks of M2 and M4 at any cut through it. Its nets had 239 ps or more to
spare at placement, so it went to the east third, where the crossing is lightest apart from the band's two ends
(950 and 793 nets at its edges). The west end holds the ingress header store, and the east end the egress buffer's
head and the 515 east pins on M4 and M6. The commit stage, whose SRAM it is, has +33.1 ps at placement there.

The flow SRAMs at 0.13 of the width leave 36.9 um west of ``flow_lo``'s halo. Its 2,812 um2 of the band held 1,699
um2 of cells at placement (60.4%), 2,739 of them ingress cells. The worst ingress end had +91.6 ps and the worst
dispatch end +110.2 ps at placement (+118.8 and +75.4 ps in release 1.0.1's placement).

Nets across the band
--------------------

``make check-crossing`` on the placed top of trial B (stage ``place``). The flow SRAMs' own data pins (about 430 at
each SRAM's pin edge) count as crossing the cut at that edge, since they lie just inside it.

.. list-table::
   :header-rows: 1

   * - Cut
     - Release 1.0.1, x (um)
     - Nets
     - Free tracks
     - Release 1.1, x (um)
     - Nets
     - Free tracks
   * - middle
     - 149.76
     - 2,019
     - 3,848
     - 149.76
     - 1,662
     - 4,299
   * - ``flow_lo`` west
     - 29.92
     - 819
     - 3,654
     - 38.93
     - 891
     - 2,310
   * - ``flow_lo`` east
     - 63.17
     - 1,990
     - 3,654
     - 72.18
     - 1,858
     - 2,310
   * - ``flow_hi`` west
     - 87.17
     - 2,061
     - 3,654
     - 96.18
     - 1,828
     - 2,310
   * - ``flow_hi`` east
     - 120.42
     - 2,029
     - 3,654
     - 129.43
     - 1,543
     - 2,310
   * - descriptor west
     - 149.74
     - 2,065
     - 3,848
     - 262.06
     - 950
     - 2,516
   * - descriptor east
     - 158.10
     - 1,794
     - 3,861
     - 270.42
     - 793
     - 2,516

Global routing
--------------

The route stage now splits the global router's overflow report into the band (with the south banks) and the row
over the north banks, allows none in the band, and keeps the allowance of 10 edges over the north banks (design
review Q2). Release 1.0.1's route had 2 edges over the north banks and none in the band. Trial B had 1 over the
north banks.

Before and after
----------------

Release 1.0.1's figures are those of its clean checkout run of ``e644505``. Release 1.1's are those of ``make
signoff`` on trial B's layouts in our build, which the clean checkout run of the release commit repeated (run record
Release 1.1). Band utilization is the top's standard cell area at sign-off and the band's SRAMs over the band.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1
   * - Die
     - 299.52 by 323.46 um, 96,883 um2
     - 299.52 by 299.70 um, 89,766 um2
   * - Band height
     - 99.90 um
     - 76.14 um
   * - Band utilization, placement estimate and routed
     - 0.44 and 48.6%
     - 0.58 and 63.5%
   * - Nets across the middle and the worst flow SRAM edge (placed)
     - 2,019 and 2,061
     - 1,662 and 1,858
   * - Top cells, synthesis and routed
     - 47,044 and 61,131
     - 47,817 and 60,912
   * - Top wirelength at sign-off
     - 1,107,000 um
     - 1,001,200 um
   * - Top setup and hold (SS, FF)
     - +54.8 ps and +8.0 ps
     - +33.6 ps and +2.8 ps
   * - Top shift setup (SS)
     - +294.9 ps
     - +298.0 ps
   * - Bank setup and hold (SS, FF)
     - +51.6 ps and +8.3 ps
     - +51.6 ps and +8.3 ps
   * - Flat timing, func, setup and hold at SS, at FF
     - +54.3 and +19.1 ps, +172.6 and +8.3 ps
     - +33.0 and +9.5 ps, +170.0 and +3.1 ps
   * - Static IR drop at the top, VDD and VSS
     - 1.48% and 1.55%
     - 1.59% and 1.49%
   * - Power at TT on the workload (four banks included)
     - 198.5 mW
     - 197.0 mW
   * - ``clk`` insertion and skew at the top's registers
     - 394.6 ps and 17.6 ps
     - 390.3 ps and 18.9 ps
   * - SLVT share at the top
     - 6.5%
     - 5.5%

The top lost 21 ps of setup. Its worst path at sign-off runs from ``u_cost.hdr_length[7]`` to ``u_cost.rd_upper[11]``
(cost prediction), and the worst fast hold end is ``in_data[371]`` into the ingress header store, whose registers
now sit closer to their pins. Both pass, the hold end by less than release 1.0.1's 8.0 ps. The bank's
figures are those of release 1.0.1 to the last digit, since its layout was not redone.

Not checked
-----------

- The 99.9 um trial and trial A were not taken past routing, and no other height between 76.14 and 99.9 um was
  tried, since the first height that the crossing allowed routed clean.
- The crossing check counts placed pins, not routed wires, and gives no track credit to the channels between banks.
