First synthesis
===============

We synthesized both levels from the RTL in the work tree before its first commit, at the slow corner
(SS, 0.63 V, 100 C) against the functional constraints, with the bank as a black box at the top. The run
was to count cells, to choose ``STAGE_BEATS`` and to see the worst paths before layout. The RTL was still
changing during the day, and the figures below come from one set of runs within a few minutes. Slack
figures rest on the SRAMs' typical view and on ideal clocks, so they are estimates. The report lines behind
this record are kept with the tool scripts, in ``tools/excerpts/``.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Without buffers
     - Flops
     - Clock gates
     - SLVT
     - Area (um2)
     - Worst slack (ps)
   * - ``dru_bank``
     - 10,753
     - 10,736
     - 4,224
     - 7
     - 931 (8.7%)
     - 8,032
     - +137
   * - ``capstan_dru``
     - 48,319
     - 48,306
     - 19,033
     - 24
     - 877 (1.8%)
     - 11,952
     - -47

Counts include the SRAMs (4 in the bank, 3 in the top) and, at the top, the four bank instances. Areas
include the SRAMs' Liberty area (1,517 um2 for ``fakeram7_64x256``, 344 um2 for ``fakeram7_256x32``), so
the bank holds 1,962 um2 of standard cells and the top 8,574 um2. Every flop is a ``DFFHQNx1`` to ``x3``,
whose scan twin the layout swaps in. The worst slack is timed at 833 ps with ideal clocks and wire loads by
fan-out, so the top's -47 ps is for placement to recover.

The bank is well under the 19,000 cells of the budget. The top is far over the requirements' 20,000, the
plan's 25,000 and the locked ceiling of 40,000, though under the 60,000 that sign-off allows a synthesized
netlist against that ceiling. Its flops sit in the egress buffer and its two stages (7,219), the ingress
header store (4,231), the return crossbar (3,268) and the flow table (1,735).

Write staging size
------------------

We synthesized the bank at each accepted ``STAGE_BEATS`` from run-time copies of the package.

.. list-table::
   :header-rows: 1

   * - ``STAGE_BEATS``
     - Cells
     - Flops
     - Area (um2)
     - Worst slack (ps)
   * - 4
     - 10,204
     - 3,690
     - 7,839
     - +173
   * - 5
     - 10,470
     - 3,957
     - 7,925
     - +163
   * - 6
     - 10,753
     - 4,224
     - 8,032
     - +137
   * - 7
     - 11,383
     - 4,491
     - 8,131
     - +157

Each beat adds 267 flops and 270 to 630 cells, and every size meets the clock. Seven beats come nearest the
19,000 cells of the budget and still fall 7,617 short, so the bank's cell budget rests on a wrong estimate
rather than on the staging. The beats are better chosen by the credit loop of the specification (section
Main sizes), and the cell budget set from this count plus the growth of layout.

Port paths and the clock tree
-----------------------------

The first bank netlist timed its egress outputs as if the clock tree's depth (136 ps by the synthesis
estimate) came out of the bank's share, and its return and command inputs as if they gained it. The port
budgets count from the mean clock arrival at the registers, so the synthesis script now gives the clocks a
zero latency, and port paths are timed from the registers' edge as the layout will time them.

.. list-table::
   :header-rows: 1

   * - ``dru_bank``, at the given clock, same RTL
     - Before
     - After
   * - Egress output needed at (ps)
     - 100 to 117
     - 254
   * - Return and command inputs start at (ps)
     - 122
     - 336
   * - SLVT cells
     - 623
     - 68
   * - Cells
     - 12,283
     - 12,234

Given clock and trade-off
-------------------------

At a given clock, synthesis relaxes the whole clock once one path misses by far. The first runs of the top,
on earlier states of its RTL, came out 600 to 750 ps late that way. Trading period against area, with 833 ps
as the least period worth reaching, met it instead. The script now trades. On the final RTL both meet the
clock by the synthesis estimate, and the trade gives fewer cells at nearly the same area:

.. list-table::
   :header-rows: 1

   * - Same RTL
     - Given clock
     - Trade-off, at least 833 ps
   * - ``dru_bank`` cells, area (um2), SLVT
     - 12,234, 8,037, 68
     - 10,753, 8,032, 931
   * - ``capstan_dru`` cells, area (um2), SLVT
     - 48,984, 11,887, 675
     - 48,319, 11,952, 877

The bank saves mostly inverters behind its flops (1,478 against 2,944).

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - From
     - To
     - Slack (ps)
   * - ``dru_bank``
     - ``write_slot`` (write register)
     - ``u_stage.owed`` (write credits owed)
     - +137
   * - ``dru_bank``
     - ``write_slot``
     - ``u_stage.write_pointer``
     - +152
   * - ``dru_bank``
     - ``u_order.credits`` (candidate credits)
     - ``u_order.head``, ``cand_slot``
     - +153
   * - ``dru_bank``
     - ``cand_credit`` (port, 500 ps budget)
     - ``u_order.credits``
     - +160
   * - ``capstan_dru``
     - ``u_select.slot_hit_q``
     - ``u_select.counter`` (engine counter update)
     - -47
   * - ``capstan_dru``
     - ``u_select.group_member_q``
     - ``u_select.counter``
     - -44
   * - ``capstan_dru``
     - ``u_select.counter``
     - ``u_select.group_key_q`` (first half of the select)
     - -42
   * - ``capstan_dru``
     - ``in_valid`` (port, 330 ps budget)
     - clock gates of the ingress header store
     - +59 by the layout estimate

In the bank the return check, from the write register's slot through the block state to the credits owed,
and the candidate search are the longest paths. In the top the engine select's loop is, as the requirements
expected. Paths to and from the banks are not judged yet, because the black box has no timing.

Equivalence
-----------

.. list-table::
   :header-rows: 1

   * - Bank netlist
     - Result
   * - Synthesized
     - equal (exit 0), in about 10 s
   * - Built from a clean build folder through synthesis, floorplan, scan swap, placement, stitching and
       detailed placement (4,224 ``SDFHx1`` in six chains), in 34 s
     - equal (exit 0), in about 10 s
   * - Synthesized, with one NAND2 changed into an AND2
     - unequal (exit 1)

Each proof holds ``scan_en`` at 0 and takes ``scan_out`` off both sides. A placed netlist from an earlier
state of the ring node's RTL was found unequal to the later RTL (exit 1), as it should be.

Not run
-------

- No routing, so no hold, overflow or DRC figures, and no timing with a built clock tree.
- The top was not proved equal to its RTL.
- The top was not synthesized against the bank's Liberty view. The first view of the placed bank gives its
  clock pin a minimum pulse width of about 3.1 ns, which would make the top build for a 6.5 ns period, so
  synthesis keeps the black box until the view is mended.
- Both levels' constraints were read by OpenSTA on these netlists in both modes. ``check_setup`` was clean in
  the bank and found only the endpoints behind the black box unconstrained at the top (587 in functional
  mode). In shift mode OpenSTA leaves the registers behind clock gates unclocked, because their test enable
  is held at 1. The sign-off command's early check was not run, as the design descriptions it reads do not
  exist yet.
