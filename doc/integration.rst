Capstan-DRU integration notes
=============================

Capstan-DRU (``capstan_dru``) is the dispatch and reorder unit of one engine cluster, a hard block of 299.52 by 299.70
um in ASAP7. It comes in two speed grades of the same function and floorplan, with the core clock at 833 ps (1.2 GHz,
release 1.2.1) or 769 ps (1.3 GHz, release 1.3). The chip places eight of them, one for each 400GbE port, and these
notes are written for the chip team. Ports, registers and the protocol on each edge are given in the interface
specification, and the pipeline, clocking and reset in the specification.

These notes describe release 1.3, the 1.3 GHz grade, and release 1.2.1, a change of the top made in metal alone on
release 1.2's base. Release 1.3 lays out both levels again at 769 ps and keeps the outline, pins, pin order, grid
and SRAM places of release 1.2.1 (section Release 1.3). Release 1.2.1's outline, pins, pin order and bank are release
1.2's, and release 1.2's are release 1.1's: a square die of 299.52 by 299.70 um (89,766 um2) with a band of top logic
76.14 um tall. Outside section Release 1.3, figures come from the clean checkout run of release 1.2.1 (run record
Release 1.2.1), unless a figure names another run. The bank's figures there are release 1.2's, since release
1.2.1's bank database and views are.

Release 1.3
-----------

Release 1.3 is the 1.3 GHz grade of the block. Its function, ports, registers and cycle timing are release 1.2.1's,
and ``clk`` runs at 769 ps instead of 833 ps. At two cycles a header it carries 650 Mpps. With flow turnover at one
to four headers a flow (2.0887 cycles a header in the testbench's run ``turnover`` at 769 ps) it carries 623 Mpps,
and with a new flow on every header about 605 Mpps (about 2.15 cycles), all above the port's 595.2 Mpps. At 833 ps
the same traffic gives 585 and about 558 Mpps (specification, section Release 1.3 speed grade).

.. list-table::
   :header-rows: 1

   * - Grade
     - 1.2 GHz
     - 1.3 GHz
   * - Release
     - 1.2.1
     - 1.3
   * - ``clk``
     - 833 ps
     - 769 ps
   * - ``REVISION`` (0x01)
     - 0x0121
     - 0x0121
   * - Headers at two cycles a header
     - 600.2 Mpps
     - 650.2 Mpps
   * - Headers with flow turnover (one to four headers a flow), in
     - 585.0 Mpps (2.0522 cycles)
     - 622.6 Mpps (2.0887 cycles)
   * - Headers with a new flow on every header, in and out (budget)
     - about 558 Mpps (about 2.15 cycles)
     - about 605 Mpps (about 2.15 cycles)

Software cannot tell the grades apart. ``REVISION`` names the function and register map, which are the same in
both, and no register gives the grade (interface specification, section Top registers). The grade is a property of
the part and its clock, and the release record gives it with the release's checksums.

Timing views
~~~~~~~~~~~~

Every view of both levels is written again from release 1.3's databases, the bank's included, since the bank is
hardened again at 769 ps. The functional constraints clock ``clk`` at 769 ps, and shift mode and ``ring_clk`` stay
at 10 ns. The port budgets are release 1.2.1's in picoseconds (section Clocks), so the chip's side of every port
keeps the time it had at 833 ps, and the block's side has 64 ps less. The bounds on the reset inputs are one core
period, 769 ps in both modes. A chip that moves to release 1.3 takes the views of both levels from it and mixes none
with release 1.2.1's.

.. list-table:: Insertion delay, release 1.3
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival at the top's registers, and earliest and latest clock pin
   * - ``clk``
     - SS
     - 323.1 ps; 309.9 to 362.7 ps
   * - ``clk``
     - TT
     - 241.3 ps; 231.8 to 271.8 ps
   * - ``clk``
     - FF
     - 196.5 ps; 187.4 to 224.3 ps
   * - ``ring_clk``
     - SS
     - 189.9 ps; 209.3 to 218.2 ps
   * - ``ring_clk``
     - TT
     - 140.3 ps; 154.7 to 163.1 ps
   * - ``ring_clk``
     - FF
     - 113.7 ps; 125.3 to 134.1 ps

The mean arrivals are those that the top's release 1.3 constraints state in their header (``make views`` in the
clean checkout run of commit ``b525c8c``), measured as for release 1.2 below. The ranges are the late arrival of the
rising edge at every register and SRAM clock pin of both levels (36,415 pins of ``clk`` with the spare registers, 560
of ``ring_clk``) by ``make clock-ranges`` in the same run, timed flat in OpenSTA with sign-off's parasitics. There the
top's registers average 324.9 ps midway at SS for ``clk`` and 197.7 ps for ``ring_clk``, within 8 ps of the header.
The ``ring_clk`` tree is about 100 ps shorter at SS than release 1.2's.

Floorplan and pins
~~~~~~~~~~~~~~~~~~

The chip takes release 1.3 without a change of its floorplan. The die, the bank outline, the banks' places and
orientations, every pin's edge, order, layer and shape, the grid and supply pins and the SRAMs with their places are
release 1.2.1's (sections Outline and pins, Supplies and Routing layers). ``make views`` writes the pin order files
of both levels again, and they are compared byte for byte with release 1.2.1's. The LEF outline and pins of both
levels are compared with release 1.2.1's by ``make check-dropin`` (run by ``make check-views``), and
both pass at both levels: the outline and 912 bank pins and 2,891 top pins as in release 1.2.1, and both pin order files byte for byte as released.

Reset and ring timing
~~~~~~~~~~~~~~~~~~~~~

Cycle counts of the ``clk`` domain alone are release 1.2.1's, the reset edges and the latencies among them. Events
timed by the ring land on other ``clk`` cycles. After a core reset alone, ``in_ready`` and ``disp_open`` rise once
the configuration copy lands. For a core reset of at most 8 cycles that is at most 16 ring cycles (160 ns) after the
reset is first sampled, which is about 208 ``clk`` cycles at 769 ps against 192 at 833 ps, and for a longer one at
most 16 ring cycles after ``rst_n`` rises. After power-up the copy lands about 12 ring cycles (120 ns) after
``ring_rst_n`` rises, near ``clk`` cycle 156 against 144, or, where the ring reset has ended before ``rst_n`` rises,
as after a core reset alone. The stretched core reset takes 8 cycles, 6.2 ns at 769 ps. Status copies follow each
other about every 60 ns in either grade. The specification (section Configuration transfer) gives every such figure
at both grades.

Power
~~~~~

Dynamic power rises with the clock by 833 / 769 = 1.083, about 8%, and the energy a header stays about the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2.1 at 833 ps
     - Release 1.3 at 769 ps
   * - Block at TT on the sustained workload, four banks included
     - 197.6 mW
     - 209.5 mW
   * - Energy a header at TT
     - 329 pJ
     - 322 pJ
   * - One bank at TT on its own workload
     - 33.9 mW
     - 35.5 mW
   * - Static drop, top, worst rail (share 2%)
     - 1.59%
     - 1.67% (``VDD``; ``VSS`` 1.57%)
   * - Static drop, bank, worst rail (share 1%)
     - 0.34%
     - 0.31% (``VDD``; ``VSS`` 0.31%)

The 1.2.1 figures are from its clean checkout run and the 1.3 figures from release 1.3's (run record Release 1.3).
The energy is the power at one header per two cycles, 1,666 ps and 1,538 ps. Power rose 6.0%, less than the clock's
8.3%, and the energy a header fell 2%. 162.3 mW of the 209.5 mW is the four banks and three SRAMs as their views give
it. With the
top's drop of release 1.3, the drop along M9 between bumps must stay within
0.33% on ``VDD`` (section Supplies).

ECOs
~~~~

A metal-only ECO of the 1.3 GHz part starts from release 1.3's own database (section Spare cells and metal-only
ECOs). Release 1.2.1 takes no further metal ECO. It stays buildable from its commit, and
``make base BASE_RELEASE=release-1.2.1`` rebuilds it and checks its DEF and GDS against the recorded
checksums.

Release 1.2.1
-------------

For software, two registers of the top's ring node change (interface specification, section Top registers):

- ``FULL_SET_WAITS`` (0x11) counts headers that met a full set, once each, where release 1.2 counted the commit
  cycles that they waited.
- ``REVISION`` (0x01, read-only) reads 0x0121. Release 1.2 reads 0 there, as at any address without a register, so a
  driver reads ``REVISION`` first to know which meaning of ``FULL_SET_WAITS`` applies.

For the chip, only the top's GDS changes, and only on M1 to M4 and V1 to V3. Every cell, pin, supply strap and the
clock tree are release 1.2's, and so are the bank's GDS, abstract, timing views and budgets. The top's timing
views, netlist, SPEF and constraints are written again from the patched database. Its worst setup and hold ends are
release 1.2's, since no patch path comes near them, and the views differ from release 1.2's only on the paths that
the patch touches inside the block.

The ECO was run as this section's procedure gives (section Spare cells and metal-only ECOs): 18 spares of four
groups near the commit stage and the ring node, 37 nets routed again on M2 and M3, and sign-off's frozen check
against release 1.2's rebuilt database with base layers, placement, pins, pin order, outline and clock tree kept.
The specification (section Release 1.2.1 metal-only ECO) lists the spares and their functions.

Outline and pins
----------------

The outline is a rectangle of 299.52 by 299.70 um with its origin at the lower left corner. Four reorder banks
fill the corners, and a band of top logic 76.14 um high runs between them from the west edge to the east edge.
Every signal pin lies on the outline, and all pins of one interface share one edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Pins
     - Span along the edge
   * - north
     - dispatch (``disp_*``) above the west half, returns (``retN_*``) above the east half
     - M7
     - 1,611
     - 5.0 to 294.5 um
   * - east
     - egress (``out_*``), within the band
     - M4, M6
     - 515
     - 112.9 to 176.3 um
   * - south
     - ``clk``, ``ring_clk``, resets, ring, test controls and scan ports, at the south channel
     - M5, M7
     - 130
     - 145.7 to 154.0 um
   * - west
     - ingress (``in_*``), within the band
     - M4, M6
     - 633
     - 117.8 to 186.9 um

Pin counts, spans and strap positions are from the views of release 1.1, and release 1.2's pin order files are
line for line the same. The north and south pins and the M9 straps are where release 1.0.1 had them. The pin order of each level is in
``doc/pins_capstan_dru.txt`` and ``doc/pins_dru_bank.txt``. They list every pin by edge, in order along the edge, with
its layer, its direction and the offset of its centre in um from the west end (north and south edges) or the south end
(east and west edges). Both files are written from the final DEF by ``make views`` and must not be edited. Offsets are
in the block's own frame. A cluster placed mirrored keeps the order of its pins, counted from the other end.

The bank's pins all lie on its south edge, on M3 and M5. The top places ``u_bank0`` and ``u_bank1`` as drawn and
``u_bank2`` and ``u_bank3`` mirrored about the x axis, so that every bank's pin edge faces the band. The chip
never sees these pins, which are listed for the block's own reviews.

Pins are 69 to 84 nm deep and are reached only from outside the outline, since the abstract blocks M1 to M7 over
the whole block. Each edge with pins therefore needs a routing channel at the chip level. The north edge carries
1,611 wires to the engines on M7.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at SS, 0.7 V at TT and 0.77 V at FF. Its top grid
ends in straps on M8 and M9, which carry power only and are the block's supply pins in the abstract.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of each net
     - Straps (``VDD``, ``VSS``)
     - First centres from the lower left corner
   * - M9
     - vertical
     - 1.6 um
     - 10.8 um
     - 27, 28
     - ``VSS`` at x = 4.216 um, ``VDD`` at x = 7.416 um
   * - M8
     - horizontal
     - 1.6 um
     - 10.8 um
     - 28, 27
     - ``VSS`` at y = 4.27 um, ``VDD`` at y = 7.47 um

The package bumps of the cluster land on the M9 straps. We have no bump map, so sign-off fed the top at every M9
strap and each bank at its M6 straps, which the top's M7 straps join along their whole length.

The limit is 3% static drop per rail from the block's supply pins, with each SRAM drawing 3 mW. It is shared out as
2% in the top and 1% in each bank, because the drops add. The chip must hold the supply at the M9 straps, because
the drop in the package, the bumps and the chip's own grid is outside the block's 3%. Where the bumps reach only
some points of a strap, the drop along M9 between them comes out of what the top leaves of its 2%.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Static drop
     - Run
   * - top, fed at every M9 strap
     - 2%
     - ``VDD`` 1.592%, ``VSS`` 1.491%
     - top sign-off of the release 1.2 run
   * - bank, fed at every M6 strap
     - 1%
     - ``VDD`` 0.336%, ``VSS`` 0.333%
     - bank sign-off of the release 1.2 run

The drop along M9 between bumps was not measured. At these figures it must stay within 0.40% on ``VDD``. The block
drew 197.1 mW at TT on the sustained workload, 0.44 mW of it leakage (top sign-off of the release 1.2 run). One bank
drew 33.8 mW at TT on its own workload, 25.7 mW of it in the SRAMs (bank sign-off of the same run).

Clocks
------

``clk`` (833 ps in release 1.2.1, 769 ps in release 1.3) drives the core, and ``ring_clk`` (10 ns) the
configuration ring. They are asynchronous to each
other, and every crossing between them is inside the block. Both enter on M5 at the south edge (``clk`` at
149.724 um, ``ring_clk`` at 145.740 um). The block holds its own clock trees, built from those pins, with the banks
hung on the top's tree as sinks with their own insertion delay.

.. list-table:: Insertion delay, release 1.2
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival at the top's registers
     - Earliest and latest clock pin, banks' registers and SRAMs included
   * - ``clk``
     - SS
     - 355.2 ps
     - 365.0 to 396.0 ps
   * - ``clk``
     - TT
     - 266.2 ps
     - 268.0 to 300.1 ps
   * - ``clk``
     - FF
     - 217.7 ps
     - 212.0 to 248.5 ps
   * - ``ring_clk``
     - SS
     - 290.9 ps
     - 298.4 to 313.9 ps
   * - ``ring_clk``
     - TT
     - 222.1 ps
     - 224.1 to 241.8 ps
   * - ``ring_clk``
     - FF
     - 183.7 ps
     - 182.6 to 202.9 ps

The mean arrivals are those that the release 1.2 constraints state in their header, from the router's timing of the
top's registers. The ranges are the late arrival of the rising edge at every register and SRAM clock pin of both
levels (36,240 pins of ``clk`` with the 336 spare registers, 560 of ``ring_clk``), timed flat in OpenSTA with
sign-off's parasitics of both levels and the top's hand-off constraints (``make clock-ranges`` on the clean checkout
run of release 1.2). The ranges lie at or above the means because the two measure different things. The mean is
taken over the top's own registers midway between the early and late arrival, where the 5% derates cancel, and the
range is the late arrival with its derate. In the same run at SS the top's ``clk`` registers average 386.6 ps late
and 361.0 ps midway (``ring_clk``: 312.6 and 293.1 ps). With the hand-off SPEF of both levels in place of
sign-off's, the midway means at SS are 355.1 and 290.9 ps, the header's figures within 0.1 ps, so the rest is the
difference between the two extractions. At every corner the earliest ``clk`` pin is a register of ``u_bank1``, with
the bank's own insertion included, and the latest an ingress register of the top. For ``ring_clk`` the earliest pin
is a register of a bank's ring node and the latest a configuration or output register of the top's ring node. The
timing views carry the insertion as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on both clock pins, so
that the chip's tree builder can balance the block against its own registers.

Port budgets count from the mean clock arrival at the block's registers, not from the clock pin. An input with a
budget of 330 ps must be stable 330 ps after the clock edge reaches the block's registers on average, that is
330 ps plus the mean arrival above after the edge at the ``clk`` pin. The budgets are 330 ps on the west and east
edges, 460 ps on the north edge, half a ``ring_clk`` period (5 ns) on the ring, and 83.3 ps on the scan ports in
functional mode (1 ns in shift mode), the same in both grades. They are given port by port in the interface specification (section Top level ports). The hand-off
constraints name, for each clock, the register clock pin nearest the mean arrival at all three corners as the
reference of every budget. A timer then counts the budget from that pin's own arrival, which OpenSTA and sign-off
take late on a setup check. That arrival need not equal the mean (the bank's reference pin at SS: 221.4 ps late, against
a mean arrival of 203.5 ps, run record Port budgets in the views correlation).

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are asynchronous and active low. The block synchronizes each with two
flops in its own clock, for assertion and release alike, so the chip needs no timing on either.

At power-up both resets are held low. ``ring_clk`` must run, and ``ring_rst_n`` must have been low for at least
five ``ring_clk`` cycles, before ``rst_n`` is released. Otherwise the core can copy an unset configuration. After
the core leaves reset, ``in_ready`` and ``disp_open`` stay low until the configuration has been copied from the
ring side, several ``ring_clk`` cycles later.

Either domain can be reset alone, also in mid-traffic:

- A core reset alone clears every flow, block, counter and credit and the core's copy of the configuration, and
  leaves the ring registers as they are. The ring side sends the configuration again, and ``in_ready`` and
  ``disp_open`` rise once it lands, at most 16 ``ring_clk`` cycles after the reset is first sampled for a core reset
  of at most 8 cycles, or after ``rst_n`` rises for a longer one. When ``disp_open`` falls, the engines must drop
  every header they hold and forget every credit. A header can be cut after its first beat on egress, and the
  traffic manager must drop it.
- A ring reset alone returns the ring registers to their defaults, which the ring side then sends to the core.

Cycle numbers for each step are in the specification (sections Resets, Configuration transfer, Engines and reset,
and Port framing across a reset).

Scan and test ports
-------------------

Modes are functional and shift. In shift mode ``clk`` and ``ring_clk`` both run at 10 ns, and ``scan_en`` and
``test_mode`` are held at 1. In functional operation the chip must hold both at 0, because ``test_mode`` holds the
reset synchronizers inactive, and ``scan_en`` selects every flop's scan input and opens every clock gate.

.. list-table::
   :header-rows: 1

   * - Scan port bits
     - Chains
     - Clock
     - Flops
   * - 0 to 19
     - the top's own
     - ``clk``
     - 18,113 in all, 889 to 931 a chain
   * - 20
     - the top's ring node
     - ``ring_clk``
     - 368
   * - 21 + 6b + i, i = 0 to 4
     - chain i of bank b
     - ``clk``
     - 874 to 914 each
   * - 21 + 6b + 5
     - the ring chain of bank b
     - ``ring_clk``
     - 48

The 45 chains hold 36,445 scan flops (18,481 in the top and 4,491 in each bank). The 336 spare registers are on
no chain. The counts are from the chain reports of the release 1.2 run, whose chains are ordered by clock leaf. No
chain inverts from end to end. The scan shift simulation traced and shifted every chain in that run. Every scan port is on the south edge, with no register between the
port and its chain, so the chip's test logic should sit near the south channel.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - Layers
     - Use inside the block
     - For the chip over the block
   * - M1 to M7
     - signals and clocks (M2 to M7), rails, straps on M5 to M7
     - blocked
   * - M8, M9
     - supply straps only
     - free between the straps, where gaps of 6.0 um and 1.6 um alternate in each 10.8 um pitch

The kit keeps a wire 1.0 um from a wire 1.0 um wide or wider over a parallel run of 1.8 um or more, and the straps
are 1.6 um wide. A long chip wire on M8 or M9 over the block can therefore use only the inner 4.0 um of each 6.0 um
gap, and none of the 1.6 um gap between a ``VSS`` and a ``VDD`` strap. A global router that does not count the
straps' pins against its capacity will send wires into those gaps. No crosstalk or coupling between chip wires and
the block was analysed.

``make check-access`` places the abstract in a parent outline 25.92 um larger on every side and routes, with
OpenROAD, from the parent's edges to 71 pins chosen from every edge and pin layer (the pins nearest the corners and
the ends of each row among them, and north pins under the M9 straps) and from parent straps to every M8 and M9 supply
strap. Eight of the north nets have a port on each side edge of the parent, level with an M8 gap, so that their
routes cross the block on M8 and M9. On the near-square outline of release 1.1 a single side port let the router
take all eight round the block through the margin, and the check failed. With ports on both sides every net routed
in the release 1.2 run, as in release 1.1, the router's DRC found no fault, no pin was left open, and all eight crossed the block on
M8 or M9, five of them coming down onto their pin with a via from M8. The check used the router's own rules from the technology LEF, not a DRC deck on a GDS (run record
Access to the top's abstract).

Views
-----

``make views`` builds every view of both levels from the final databases into ``build/views``, with a manifest of
sizes and checksums, and rewrites the pin order and spares list files in ``doc/``. It runs only the steps whose inputs have
changed. ``make check-views`` then loads the top's views as a chip would and checks each GDS, and
``make check-views-bad`` shows each of those steps failing on a spoiled view.

.. list-table:: Views of the release 1.2 run
   :header-rows: 1

   * - File
     - Content
     - Size
   * - ``capstan_dru.gds``
     - the top with the banks' layout inside
     - 128.6 MB
   * - ``capstan_dru.lef``
     - outline, pins with layer and place, obstructions on M1 to M7, the M8 and M9 straps as supply pins
     - 457 kB
   * - ``capstan_dru_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing views at SS (0.63 V, 100 C), TT and FF, each written with that corner alone
     - 7.7 to 7.9 MB
   * - ``capstan_dru.v``
     - the top's final netlist, the banks as instances of ``dru_bank``, spares included
     - 8.1 MB
   * - ``capstan_dru.spef``
     - the top's extracted parasitics
     - 133.4 MB
   * - ``capstan_dru_func.sdc``, ``_shift.sdc``
     - the top's constraints of each mode, with the budgets resolved
     - 1.2 MB each
   * - ``dru_bank.gds``, ``dru_bank.lef``, ``dru_bank_*.lib``
     - the bank's layout, abstract and timing views at SS, TT and FF
     - 25.6 MB, 139 kB, 2.5 to 2.6 MB
   * - ``dru_bank.v``, ``dru_bank.spef``
     - the bank's final netlist and parasitics
     - 1.8 MB, 27.3 MB
   * - ``dru_bank_func.sdc``, ``_shift.sdc``
     - the bank's constraints of each mode, with the budgets resolved
     - 373 kB each
   * - ``dru_bank_budgets_func.sdc``, ``_shift.sdc``
     - the port budgets that the top gives each bank port group, widened to what the top takes (below)
     - 7 kB each
   * - ``capstan_dru_pins.txt``, ``dru_bank_pins.txt``
     - pin order, as in ``doc/``
     - 120 kB, 38 kB
   * - ``capstan_dru_spares.txt``, ``dru_bank_spares.txt``
     - every spare cell with its place and, for registers, its clock leaf net, as in ``doc/``
     - 65 kB, 32 kB

- The constraints read without the sign-off installation. They are written from the final design with the clocks
  propagated and every port budget tied to a named register clock pin by ``-reference_pin``. Their header states
  each clock's mean arrival at the three corners and the reference pins. ``make check-views`` times each level's
  netlist and parasitics by these constraints alone in OpenSTA, in both modes, and compares the slack with the
  router's on the final database (section Timing from the views).
- In shift mode OpenSTA passes no clock edge through a clock gate (``ICGx*``) whose scan enable is held at 1, and
  leaves every register behind it untimed. The views run timed the netlists with copies of the kit's sequential
  Liberty files that drop the condition on the gate's clock arc. In the views run of release 1.0, with the kit's
  own files, the top's shift setup slack read +421.1 ps instead of +282.5 ps.
- The bank's budgets start from the bank's own constraints (330 ps for return beats, commands and the reset,
  500 ps for the other clocked groups, half a ``ring_clk`` period on the ring) and are widened where flat timing of
  the signed-off layouts shows the top taking more, to what it takes at the worst bank and corner plus 5 ps. Each
  file's header lists the budgets it widened. In release 1.2, return beats and commands take up to 487.2 ps and
  341.0 ps of the cycle on their way in, against 330 ps. The top needs 121.0 ps more than the 500 ps output budget
  on promotions and done reports, and the return credit now fits its 500 ps. On the hold side it needs the
  promotion and done outputs to stay 23.0 ps and the egress outputs 22.0 ps after the clock edge at the reference
  pin, where the bank's constraints ask for none. ``make check-budgets`` times the bank alone under each file and
  compares each port group with flat timing through the same pins of all four banks (run record Bank port budgets
  against flat timing). In release 1.3 (``make views`` of the clean checkout run) return beats and commands take up
  to 475.7 ps and 469.9 ps on their way in, against 330 ps, promotions and done reports 65.0 ps more than the 500 ps
  output budget, the ring outputs 5,319.4 ps of their 5,000 ps and the test outputs 411.5 ps of 333.2 ps and 4,078.3 ps of
  4,000 ps. On the
  hold side the candidate, promotion and done, and egress outputs must stay 21.4 ps, 8.5 ps and 15.3 ps after the
  clock edge at the reference pin.
- ASAP7's extraction rules have one corner, so one SPEF of each level serves SS, TT and FF.
- The netlists leave out fill, decap and tap cells, which have no timing view and no signal pin. The GDS holds them.
- The integrator load in the release 1.2 run read the technology and cell LEFs, the top's abstract, the
  cell and top Liberty of each corner and a wrapper of the top's netlist in OpenROAD, and found the 2,889 signal pins
  equal in LEF, Liberty and netlist, with ``VDD`` and ``VSS`` on M8 and M9. KLayout opened the GDS with one top cell of
  the outline's size, holding 4 banks, 2 ``fakeram7_64x256`` and 1 ``fakeram7_256x32``, and the bank's GDS with 4
  ``fakeram7_64x256``.

Timing from the views
---------------------

The views are timed as sign-off times the block. Each timing view and the slack recorded with the constraints
come from a session of the router that loads one corner and times each input of a gate alone. The router's layout
stages read a gate whose inputs carry one net as switching together, and add a delay to such an arc, which
OpenSTA and sign-off's timer do not. That was the cause of release 1.0's failed view check (run record Hand-off
views: correlation with the final databases).

``make check-views`` times the ten worst setup ends at SS and the ten worst hold ends at FF of each level and mode
in the router on the final database, as the layout stages time them and as the view sessions do, and in OpenSTA
on the views. Where the router times inputs one by one, it agrees with OpenSTA within 1 ps on every end whose path
runs between registers. Where port paths fill a session's ten worst ends, the next ten ends whose worst path starts
at a register are compared as well. The full table of the release 1.2 run is in the run record Release 1.2. Its
worst slacks are:

.. list-table:: Worst slack (ps), release 1.2 run
   :header-rows: 1

   * - Level, mode, check
     - Router, layout setting
     - Router, inputs one by one
     - OpenSTA on the views
     - Sign-off
   * - top, functional, setup at SS
     - +50.0
     - +50.0
     - +50.0
     - +53.4
   * - top, functional, hold at FF
     - +8.8
     - +8.9
     - +8.7
     - +5.8
   * - top, shift, setup at SS
     - +339.9
     - +339.9
     - +340.2
     - +325.2
   * - bank, functional, setup at SS
     - +47.4
     - +47.4
     - +48.6
     - +57.9
   * - bank, functional, hold at FF
     - +8.2
     - +8.2
     - +7.7
     - +7.4

Sign-off extracts the layout again with its own rules, which moves its figures by a few ps from both timers. Its
worst ends are not always the timers' worst ends. The top's shift setup end in all four is the first stage of the
core reset synchronizer, fed from ``rst_n``, whose budget counts from the reference pin. Sign-off's worst hold end
of the top is ``in_data[404]`` into the ingress header store, and the timers' is ``in_data[398]`` into the same
store. The bank's worst setup end in the router is an egress output (``eg_data[299]``), which the router counts from
the reference pin's early arrival with reconvergence credit. OpenSTA reads that end 24.4 ps better, and like for
like the two agree within 0.2 ps, so OpenSTA's worst is a register end (``u_order.cand_slot[2]``, 48.6 ps in both
timers with inputs one by one).

We suggest these guard bands for timing the block from its views with OpenSTA or another timer that reads each
input alone. Each comes from the largest gap in the table of the release 1.2 run, where OpenSTA on the views read
more slack than the router or sign-off on the same end or level:

.. list-table::
   :header-rows: 1

   * - Where
     - Setup
     - Hold
     - Basis
   * - Paths between registers inside the block (netlist, SPEF and constraints)
     - 5 ps
     - 1 ps
     - setup: the router's reading of gates with tied inputs, 4.5 ps on ``u_commit.next_block[1]`` (14.0 ps in
       release 1.1); hold: the router read ``u_xbar.spare_data[624]`` 0.7 ps below OpenSTA
   * - Port budgets, timed by the block's constraints in another timer
     - 15 ps
     - 3 ps
     - setup: sign-off read the top's shift setup from ``rst_n`` 15.0 ps below OpenSTA (11.1 ps in release 1.1);
       where both timers count a budget from the late arrival at its reference pin with no reconvergence credit,
       the router and OpenSTA agree within 0.2 ps on every budgeted port end; hold: sign-off read the top's worst
       hold 2.9 ps below OpenSTA, both on the ingress header store's inputs
   * - Arcs of the timing views at the block's pins
     - 5 ps
     - 12 ps at SS, 4 ps at FF
     - the largest fall of a setup or hold constraint table of the top's SS and FF views against views written
       from the same database with the router's layout setting (4.25, 11.82 and 3.70 ps; 7.77, 12.70 and 6.53 ps
       in release 1.1); no delay or slew table changed

With these margins, a timer that reads tied inputs as switching together will not find a miss that OpenSTA hides
on the ends we compared. A timer that counts a budget from the reference pin's early arrival with reconvergence
credit, as the router does, reads the bank's output budgets up to 25 ps tighter than OpenSTA and sign-off (24.6 ps
on ``cand_slot[3]`` in the release 1.2 run): that is its way of counting the budget, not a miss that OpenSTA
hides, and the port budget row above does not cover it. The view check therefore compares the worst slack between
registers and SRAMs with the writer's, and leaves port ends to the correlation check. Sign-off and the views agree
with OpenSTA's single-input reading, and the block passes sign-off without the margins.

Spare cells and metal-only ECOs
-------------------------------

Both levels hold groups of spare cells for changes after tape-out that keep every base layer. A group is one run of
16 RVT cells in one row: two inverters (``INVx1``, ``INVx3``), two buffers (``BUFx2``, ``BUFx4``), ``NAND2x1``,
``NOR2x1``, ``AND2x2``, ``OR2x2``, ``AOI22x1``, ``OAI22x1``, ``XOR2x2``, ``XNOR2x2``, the hold buffer ``HB4xp67``,
two ``SDFHx1`` registers and a ``TIELOx1`` that holds every spare input low. Spare outputs are open. Groups stand on
a square grid of the reach R, so that every standard cell lies within R (Manhattan) of a group and of a spare
register. The specification (section Spare cells) derives the reach from the clock period, the grid and the group.

.. list-table::
   :header-rows: 1

   * - Release
     - Reach and grid
     - Groups in each bank
     - Groups in the top's band
     - Spare cells in the block
   * - 1.2.1
     - 20 um
     - 28
     - 56
     - 2,688
   * - 1.3
     - 19 um, 18 um tiles
     - 43
     - 83
     - 4,080 (4 times 688, and 1,328)

``doc/spares_dru_bank.txt`` and ``doc/spares_capstan_dru.txt`` list every spare with its cell, origin, orientation,
group and role, and for each register the clock leaf net that it hangs on. A spare is named
``spare_<row>_<column>_<role><index>`` (``spare_2_10_nand0``), so a script finds the groups near a change by name or
place. From release 1.3 rows and columns count half tiles, so the groups of grid points have even numbers. The spares are FIRM in the databases and no stage after the spare stage moves, sizes or removes them, which
the layout target check confirms against the spare stage.

The spare registers sit on the ungated core clock as ordinary leaves of the released tree, two for each group.
They are off the scan chains, and the timers see them as clocked registers with a constant input. A register ECO
rewires only D (and SE and SI where the register must join a chain), so the clock tree stays as
released. A register that must sit behind a clock gate cannot come from a spare.

A metal-only ECO goes as follows. Release 1.2.1 was made this way on release 1.2's base, and the make targets
named are those of its run. From release 1.3 on, the base of the 1.3 GHz part is release 1.3's own database.

- Start from the released database of the level, rebuilt from the release commit and checked against the release
  record's checksums of its DEF and GDS. For the 1.3 GHz part that is release 1.3's database, rebuilt from the
  release 1.3 commit by ``make base``. Release 1.2.1 took
  release 1.2's from ``make base`` and ``make base-install``. A missing commit or a mismatch stops.
- Map the patch onto named spares within reach of the changed logic (``make patch`` in release 1.2.1). Take each used
  input off its group's tie net and onto the patch's nets, and join the used outputs to their loads. A patch larger
  than a group takes cells from neighbouring groups. Prefer base nets whose wires stay on low layers: a changed net
  loses all its old wires, so their layers change too.
- Route the changed nets again, with no cell added, moved, resized or removed, and fill left as it is (``make
  eco-route``, below).
- Stream the routed DEF to GDS and list the masks that differ (``make eco-masks``).
- Judge the result with sign-off's frozen check with ``keep = ["base_layers", ...]`` against the released database
  and the same limits. The top's configuration held that check in release 1.2.1 against release 1.2's base.
  Release 1.3 lays the top out again from the RTL, so its configuration carries no frozen check, and the next metal
  ECO puts it back against release 1.3's database.

The spares can mend a few gates of control logic, a slew or load problem on one net, a hold miss on one path (up to
about 100 ps at FF with ``hold0`` and the buffers of one group), and one or two registers. They cannot mend a hold
miss across a bus, such as the data inputs of an SRAM, because a group holds only three cells that add delay and no
group stands inside an SRAM's halo. Such a fix needs base layers. A patch adds about 60 ps at SS for a gate 20 um
away. At 769 ps a patch may add about 57 ps, which a gate about 19 um away takes, so a path of release 1.3 with
less setup slack than that needs a stronger spare or base layers. Release 1.2.1 takes no further metal ECO (section
Release 1.3).

ECO routing of the top
~~~~~~~~~~~~~~~~~~~~~~

The patch leaves a DEF of the top in which the changed nets have no wires, and a list of those nets, one a line.
``make eco-route`` routes those nets alone and keeps every other wire of the release. ``ECO_PATCH_DIR`` names the
patch's folder, with its DEF, ``changed_nets.txt`` and the patch record ``used_spares.txt``, and the final stage
keeps the record beside the final DEF, where the spares report, the spares list and the scan check read it while a
base is installed. The release files are the installed base, release 1.3's for the 1.3 GHz
part. A synthetic patch (``tests/cases/eco_patch_synthetic.tcl``: a buffer and a NAND and inverter pair cut into two
nets, seven changed nets) served before the real patch existed (run record ECO routing), and it is the patch on
which the stage's bad cases run on release 1.3's base (run record Release 1.2.1 rebuild).

The router moves the wires of other nets to make way, whatever their wire type or dont_touch say. We therefore
route in a scratch session read from the patched DEF, in which every other net is made special with its wires and
vias copied shape for shape, so that the router sees them as fixed metal. Only the changed nets' new entries are
taken from that session and put into the patched DEF, so every other net stays byte for byte as released. The
changed nets route on M2 and M3 first, and on M2 to M4 if that leaves a violation on them (``ECO_ROUTE_LAYERS``
lists the ranges in turn, and the router is called up to three times on a range before the next). A net that
reaches a bank pin or a port above M4 needs a range up to that layer. The release 1.2.1 patch routes on M2 and M3.

Special wiring carries no non-default rule, so the clock nets' double spacing is lost in the scratch session. Near
the changed nets, each ruled clock wire on the routing layers gets a blockage as much wider as the rule asks. The
router counts these blockages against the held wires that they overlap, so the stage counts only the violations
that name a changed net. The router's own rule check does not count the clock rule either, and the check of the
spliced DEF measures it separately.

.. list-table:: ECO checks (``make eco-route``, ``make eco-masks``)
   :header-rows: 1

   * - Check
     - Passes when
   * - Release files
     - the released DEF and GDS of the top and the bank's GDS match the base release's checksums (release 1.2's for
       release 1.2.1, release 1.3's from release 1.3 on)
   * - Router in the scratch session
     - no violation names a changed net, and every changed net with two pins or more has wires
   * - Spliced DEF, whole die
     - the router's rule check finds no violation, the wiring check no open or dead end, and no net breaks an
       antenna rule
   * - Clock rule spacing
     - no metal of a changed net lies nearer a ruled clock wire than the rule's spacing (tapers at pins excluded)
   * - DEF against the release (``scripts/eco_def_check.py``)
     - every unlisted net, pin, supply net, via and rule is as released byte for byte, and every component keeps its
       master, place, orientation and status
   * - GDS against the release (``scripts/gds_mask_diff.py``)
     - every instance and cell below the top is as released, and the top's shapes differ only on layers that the
       changed nets used before or after the ECO

The DEF check prints each changed net's layers before and after. The mask report lists every layer and datatype that
differs, named from the platform's layer map, and this list is the set of masks that the revision remakes. Note that a
changed net loses its old wires, so their layers change too. Every tie net of the top's spare groups reaches M4 in
release 1.2, so a patch that frees a spare input remakes M4 and V3 even where the new wires keep to M3. In release 1.3
they reach M4 as well (all 83, in our build's layouts, which equal the release run's). The release 1.2.1 patch joins only base
nets whose wires stay on M1 to M4 and remakes seven masks, M1 to M4 and V1 to V3. A first mapping that joined nets on
M5 to M7 (the inverted commit_fire, the reset's widest buffer, the read word's nets on either side of its AND4) would
have remade thirteen. A patch that kept the wires of nets that only gain pins, and of tie nets less the stub to each
freed pin, would remake fewer, but the stage routes every changed net from its pins and removes any wire left on it.

``make eco-route-bad`` and ``make eco-masks-bad`` show the checks failing on the bad cases ``tests/cases/eco_*``.

Known limits
------------

- One flow leaves at most one header in 12 cycles, because its next header becomes a candidate only after the
  previous release has promoted it. The full rate of one header in two cycles needs at least six flows with
  headers ready (specification, section Single-flow rate).
- A header whose flow-table set is full waits in the commit stage and holds all ingress behind it. The flow table
  is a skewed four-way table, with SRAM A indexed by one hash of the key and SRAM B by an independent one, so a
  header stalls only when both of its rows are full. Its stall rates for fixed flows and with flow turnover are
  given in the specification (section Flow table capacity). In the testbench, a fixed group of 64 flows (run
  ``workload``) gave 2.0000 cycles per header in and out. Where flows keep starting and retiring (run
  ``turnover``, one to four headers a flow, 2.5 on average, with 76 to 77 flows active and engines keeping each
  header 200 to 300 cycles) it gave 2.0522 cycles per header in and 2.0481 out at 833 ps, and 2.0887 in and 2.0908
  out at 769 ps, just short of the full rate. Traffic that starts a new flow with every header stalls about twice
  as often at the same number of active flows (specification, section Release 1.3 speed grade). Traffic that starts
  new flows at a high rate should be budgeted at that figure, about 2.15 cycles a header in and out in either grade,
  with 76 to 79 flows active (about 605 Mpps at 769 ps and about 558 Mpps at 833 ps).
- The SRAMs (``fakeram7_64x256`` and ``fakeram7_256x32``) have a typical timing view only, used at every corner
  with a 10% derate, and no layout. Their cells are empty in both GDS files, and the chip must take their layout
  from the memory supplier. Every figure that rests on them is an estimate. These are setup and hold on SRAM paths
  at SS and FF, the clock arrival at their pins (the earliest ``clk`` pin at every corner and the latest at SS), their
  3 mW each in the IR drop, and the power, of which the SRAMs make 25.7 mW of a bank's 33.8 mW.
- The timing views leave out the path exceptions that name ``-through`` or ``-to`` points, so a model can be
  tighter than the block on such paths. The crossings between ``clk`` and ``ring_clk`` lie inside the block, and
  each reset input has a setup check against its own clock and no hold check.
- The abstracts carry no antenna data. Nets that the chip routes to the block's pins are not checked for antenna
  effects inside the block.
- Pin access was routed for 71 of the 2,889 signal pins only, with the router's rules and not a DRC deck.
- Only the ten worst setup and hold ends of each level and mode were compared between the timers, at SS and FF.
  The typical corner was not compared.
- Both levels passed sign-off in the release 1.2.1 run, and ``signoff run --release`` gave SIGNOFF PASS at both levels.
  Release 1.3 gave SIGNOFF PASS at both levels at 769 ps, 28 and 29 checks in ``make signoff`` and 29 and 30 in
  ``signoff run --release`` (run record Release 1.3). The turnover rate above stands as the project's open item in
  cycles a header.
- One metal-only ECO has been made, release 1.2.1. Its one ``clk`` gate on a released path added 58.0 ps at SS at
  6.1 um, against the 60 ps that the specification derives for 20 um, so the reach of 20 um is confirmed on one
  gate only. No metal-only ECO has been made on release 1.3, and its reach of 19 um rests on the specification's
  derivation alone.
- The two inverters of the top's spare group 0_7 could not be routed on M2 to M4 beside their neighbours' tied
  inputs, and release 1.2.1 left them unused. Other groups' inverters of the same place in the row routed; a patch
  there should expect the same.
