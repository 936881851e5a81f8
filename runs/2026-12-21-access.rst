Access to the top's abstract
============================

We placed the top's abstract (``capstan_dru.lef`` from the views of the closure layouts) as a fixed block in a
parent outline and routed from the parent's edges to a sample of its pins and to its supply pins, with open OpenROAD
(26Q2) on two threads pinned to two cores. ``make check-access`` builds the parent, routes it, runs the router's own
DRC and then checks every routed net for opens. It passed with no violation and no unconnected pin.

Parent
------

The parent is 351.36 by 375.30 um. The top sits at (25.92, 25.92) um, so the margin on every side is 25.92 um, a
multiple of 8.64 um. That is the least common multiple of the track pitches of M2 to M9, so the top's own tracks fall
on the parent's. The parent has no cells and no rows, and the router could use M2 to M9.

The sample is chosen by query from the abstract. Every signal pin has one shape, which must touch exactly one edge of
the outline, and the pins are grouped by edge and layer. Each group gives both ends of its row and pins spread evenly
between them, eight in all. The north row gives eight more from the 510 pins that lie under an M9 strap in x (the
M8 straps run east to west, so every north pin lies north of the last of them). The pin nearest each corner of the
outline must be in the sample, and it is in every case. A second north sample of eight, half of it under the M9
straps, has its ports on the parent's west and east edges on M8, level with the middle of the gaps between the top's
M8 straps, so that its routes can cross the top on M8 and M9 and come down onto the pin.

.. list-table:: Pins sampled
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Sampled
     - Of these under an M9 strap
   * - west
     - M4
     - 377
     - 8
     -
   * - west
     - M6
     - 256
     - 8
     -
   * - east
     - M4
     - 312
     - 8
     -
   * - east
     - M6
     - 203
     - 8
     -
   * - north, port on the north edge
     - M7
     - 1,611
     - 15
     - 10
   * - north, port on a side edge on M8
     - M7
     - 1,611
     - 8
     - 4
   * - south
     - M5
     - 65
     - 8
     -
   * - south
     - M7
     - 65
     - 8
     -

Each of the 71 nets joins one parent port to one top pin. Apart from the second north sample, each port lies on the
facing parent edge, on the pin's layer, moved 2.88 um along the edge, so every route leaves its track and changes
layer near the top's edge. The pins nearest the corners are ``disp_block[0]`` (north-west, 5.0 um from the corner),
``ret3_valid`` (north-east, 5.0 um), ``out_data[201]`` (south-east, 123.7 um) and ``in_key[19]`` (south-west,
143.9 um).

The top's supply pins are met by parent straps of the same width on the same layer. Every M8 strap of both nets
(30 each) gets one from the west and one from the east edge, and every M9 strap (27 of VDD, 28 of VSS) one from the
south and one from the north edge. Each parent strap overlaps the top's strap by its own width and ends in a parent
supply port, so VDD has 114 ports and VSS 116.

Results
-------

::

    ROUTING 290.1 s
    DRC router 0 check_drc 0
    UNROUTED 0
    ANTENNA 0
    CONNECT nets 71 unconnected pins 0
    CONNECT routes over the top 3 of 8
    CONNECT via from above on the pin 5
    SUPPLY VDD M8 top straps met 30 of 30, parent ports 114
    SUPPLY VDD M9 top straps met 27 of 27, parent ports 114
    SUPPLY VSS M8 top straps met 30 of 30, parent ports 116
    SUPPLY VSS M9 top straps met 28 of 28, parent ports 116
    CONNECT PASS

.. list-table:: Run of commit ``7a759c5`` on the clean build's views
   :header-rows: 1

   * - Figure
     - Value
   * - sampled nets routed
     - 71 of 71
   * - router DRC markers after each iteration
     - 14, 6, 6, 0
   * - ``drt::check_drc`` markers on the whole parent
     - 0
   * - unconnected pins
     - 0
   * - routes of the second north sample that land on the pin from M8
     - 5 of 8
   * - routes of the second north sample that cross the top on M8 or M9
     - 3 of 8
   * - run time (make, wall clock)
     - 4 min 55 s, of which 290 s routing

The run of commit ``4a19ab5`` gave the same markers, nets and layers, with 290.6 s of routing. The markers of the
middle iterations were six Min Step faults on M8 at the north edge, where three routes of the second north sample
come down onto their pins, and iteration three cleared them. The router wrote no report of the first iteration's 14.
Of the 63 routes from the facing edges, 62 use the pin's layer and the one above it (M4 with M5, M6 with M7, M7 with
M8, M5 with M6), and ``ret0_data[151]`` uses M6 to M8. The connectivity check reads the routed database, joins every
wire, via and pin shape that touch on one layer, and requires both terminals of each net in one group with no stray
shape.

``make access-picture`` draws the routed parent from the check's DEF into ``doc/pictures/access_parent.png``, which
holds the run of ``7a759c5``. The supply nets are hidden there, and the top's own strap pins show.

Wide straps
-----------

The first try of the second north sample did not converge. It left 59, 106, 96, 88, 88, 56 and 56 markers after
seven iterations (about 25 minutes), all Short or Metal Spacing faults of sampled nets against the top's VDD and VSS
straps on M8, most of them in the 1.6 um gap between the last VSS and VDD straps at the north edge (for example
``access_ret2_data[0]`` against VSS at (256.02, 344.19) to (261.02, 344.82) um on M8).

The kit's M8 and M9 keep 1.0 um from a wire of 1.0 um width or more where the parallel run is 1.8 um or longer. A
signal wire therefore cannot run beside the straps in the 1.6 um gap of a VDD and VSS pair, and in each 6.0 um gap
it must stay 1.0 um from both straps, which leaves about 4.0 um. The global router did not count the top's strap pins
against its capacity and guided wires into those gaps. The script now removes the global router's M8 and M9
capacity over every strap, widened by 1.04 um, and the run above converged. The same rule binds any chip route over
the top, so of the 6.0 um and 1.6 um gaps that the integration notes list, only the inner 4.0 um of each 6.0 um gap
carries long M8 or M9 wires.

A second try put the ports of that sample on the parent's south edge on M9, so that every route would have to cross
the full height of the top. It had 43 markers after the first iteration (8 minutes) and 40 halfway through the
second, and we stopped it. Its markers were not read, and that arrangement is not in the check.

Bad cases
---------

``make check-access-bad`` runs two cases from ``tests/cases/``. One moves ``disp_block[0]`` under the top VDD strap on
M8, and the check stops before routing on ``does not lie on exactly one edge``. The other blocks M8 and M9 over the
whole outline, as the router's abstract has them before the view script frees them. All 71 nets were then routed
and connected with no marker, but none of the eight routes from the side ports crossed the top, and the check
stopped on ``none of the 8 routes from the side ports crosses the top on M8 or M9``. The two cases took 4 min 9 s
on commit ``4a19ab5`` and 3 min 47 s on ``7a759c5``, with the same messages.

Not checked
-----------

- 71 of the 2,889 signal pins were routed. The rest were not.
- The DRC is the router's own, from the technology LEF. No KLayout DRC was run on a GDS of the parent.
- The abstract has no antenna data, so the antenna check had no gate to count, and its zero means nothing.
- The parent straps only overlap the top's straps. No current was drawn and no IR drop was analysed.
- The check ran on the clean build's views through ``ACCESS_LEF``. The committed rule reads ``build/views``, as
  ``make views`` leaves it, which this run did not use.
- Only three of the eight routes from the side ports crossed the top, and the rest went round it in the margin. The
  check requires at least one to cross, so it shows that M8 and M9 over the top can carry a route, not how many.
- No bad case gives the check a DRC report that it cannot read. That branch fails by design but was not seen to fail.
- The team's place-and-route tool was not tried on the parent, and ``make check-access`` is not part of ``make ci``.
