Spare cells
===========

Release 1.1 had no spare cells, so any change after tape-out would have needed new base layers. Release 1.2 adds
groups of spare cells at both levels (specification, section Spare cells). Function, outlines and targets stay as in
release 1.1, and both levels were laid out again from the floorplan: the bank first, then the top on the new
bank's views.

Spare stage
-----------

The new stage runs after the scan stitch and before detailed placement, at both levels (``flow/*/spares.tcl``,
procedures in ``flow/common/spares.tcl``). It finds the rows, the fixed cells (taps, SRAMs, banks), the macro halos,
the pin fronts along die edges that carry pins, and the channels between blocks by query, tiles the rows with 20 um
squares and puts one group of 16 RVT cells in each tile at the free row stretch nearest its centre. The groups are
FIRM, their inputs tied low by their own tie cell, and their registers on ``clk``'s net ahead of the clock tree.

.. code-block:: text

   dru_bank:    Spare groups: 28 of 48 grid points, 16 cells each, 7.884 um wide, flavour R, 56 registers on clk
   capstan_dru: Spare groups: 56 of 60 grid points, 16 cells each, 7.884 um wide, flavour R, 112 registers on clk

The bank's 20 empty tiles lie over its four SRAMs, and the top's four over the flow SRAMs. The top has no rows in
its channels, so the plan's group at the south end of the pin corridor was not placed (design review T4): the south
ports' buffers stand in the band's south rows (``port_buffer_631`` of ``rst_n`` at y = 111.78 um in the release run),
where the band's groups reach them.

Four faults were found and fixed on the way:

- In the first layout the registers closed each group's row, and a west-edge port buffer of the top
  (``port_buffer_174`` at x = 0.46 um) lay 21.22 um from its nearest spare register, while its group's centre was
  within 20 um. The registers now flank the tie cell in the middle of the group, and the farthest cell from a
  register is 19.68 um away.
- Changing the group in the settings did not rerun the spare stage, because only the floorplan listed the
  settings as an input and its database came out the same. Every stage now lists the level's settings and the
  common scripts.
- The budget and flat timing sessions stopped at their bar of 1% of drivers without parasitics: the views
  netlist leaves the spare outputs open, and the timer counts each of them (420 in the bank). Open spare outputs
  are now counted apart. The scan shift check counted the spare registers as unchained scan flops, and its
  rewired-SI bad case picked a spare as its victim, which broke no chain. Spare registers are now counted apart,
  a spare on a chain is a fault (new bad case ``scan_bad_spare_on_chain``), and the bad case picks functional flops.
- The top is synthesized again whenever the bank's timing view changes, and the new netlist (47,766 cells against
  47,817) led the pin placer to a new order: 1,148 west and east pins moved, which the chip would have had to route
  again. The floorplan now places them from release 1.1's pin order file, and the routed top's pin order file equals
  release 1.1's line for line. With those pins the top routed with setup +50.0 ps and fast hold +9.0 ps, against
  +50.4 and +9.1 ps with the reordered pins.

Before detailed routing
-----------------------

We read the top at placement and after the tree before routing it (figures of the release run). The placement
density map (``doc/pictures/capstan_dru_placed.png``) looks as release 1.1's does, with no tile denser than before.
The spare stage moves no other cell. Detailed placement legalizes the cells that the groups overlap, and reported
setup +40.7 ps. After the tree the worst setup path runs in the commit stage (``u_commit.free_map[81]`` to
``u_commit.next_block[0]``, +26.6 ps) and the worst hold path is ``in_data[384]`` into the ingress header store
(+3.3 ps), against +30.8 and +3.2 ps in release 1.1. Global routing left no overflow in the band and 2 gcell edges
over the north banks (allowance 10, release 1.1: 1), detailed routing ended with 0 violations, and the ECO stage
took fast hold from -10.3 to +9.0 ps.

In the bank, detailed placement gave setup +78.3 ps (release 1.1: +68.0 ps), and routing ended with 0 violations.

Held spares
-----------

The spares report (rule ``spares`` of ``make check-targets``) compares every spare of the final database with the
spare stage's DEF: 448 in the bank and 896 in the top, 0 moved, resized, removed or added. Every group holds its 16
roles, every spare is FIRM, every input but the clock pins is on its group's tie net, and every register hangs on a
leaf of ``clk``'s tree (56 registers on 19 leaf nets in the bank, 112 on 57 at the top). The lines below are from the
layout target check of the release run.

.. code-block:: text

   spares area 59.6 um2, 2.26% of 2641.8 um2 of standard cells (cells with signal pins, spares included, ...)
   PASS spares: every one of 13222 cells within 19.84 um of a spare group (farthest _16596_ at 92.259 15.795 um), at most 20.0 um
   PASS spares: every one of 13222 cells within 19.12 um of a spare register (farthest u_order.successor\[33\]$_DFFE_PP_ ...), at most 20.0 um
   spares area 119.2 um2, 1.07% of 11095.1 um2 of standard cells (cells with signal pins, spares included, ...)
   PASS spares: every one of 60772 cells within 19.98 um of a spare group (farthest u_egress_east._0388_ at 259.740 149.985 um), at most 20.0 um
   PASS spares: every one of 60772 cells within 19.68 um of a spare register (farthest u_egress_east._0388_ ...), at most 20.0 um

The top's farthest cell lies 0.02 um inside the reach. A rebuild repeats the layout exactly (release record), so
the margin holds for this database, but a changed layout can move it either way. The bad cases remove the top's
groups east of 200 um (reach 119.31 um) and the bank's east of 100 um (reach 46.30 um), and a third spoils one
bank group in each way the check looks for. Each fails rule ``spares``.

Before and after
----------------

Release 1.1 is the clean checkout run of ``4dfbe43``. Release 1.2 is the clean checkout run of its release commit
(release record). Cells are routed standard cells with signal pins, banks and SRAMs aside.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Spare groups and cells, bank
     - none
     - 28 and 448 (56 registers)
   * - Spare groups and cells, top
     - none
     - 56 and 896 (112 registers)
   * - Spare area, share of standard-cell area
     - none
     - bank 59.6 um2 (2.26%), top 119.2 um2 (1.07%)
   * - Bank utilization, routed
     - 55.26%
     - 55.48% with spares (55.11% without)
   * - Band utilization, routed (cells and SRAMs on 22,770 um2)
     - 63.6%
     - 64.0% with spares
   * - Die, bank and top
     - 144.72 by 111.78 um, 299.52 by 299.70 um
     - unchanged
   * - Cells, synthesis (bank, top)
     - 11,379 and 47,817
     - 11,379 and 47,766
   * - Cells, routed, bank
     - 13,282
     - 13,222 without spares, 13,670 with
   * - Cells, routed, top
     - 60,912
     - 60,772 without spares, 61,668 with
   * - SLVT share, bank and top (spares in)
     - 0.5% and 5.5%
     - 0.5% and 5.1% (0.6% and 5.2% without spares)
   * - Wirelength, bank and top
     - 181,864 and 1,001,198 um
     - 182,458 and 999,046 um
   * - Bank setup and hold, sign-off
     - +51.6 and +8.3 ps
     - +57.9 and +7.4 ps
   * - Top setup and hold, sign-off
     - +33.6 and +2.8 ps
     - +53.4 and +5.8 ps
   * - Top shift setup, sign-off
     - +298.0 ps
     - +325.2 ps
   * - Flat timing, func, SS setup and hold
     - +33.0 and +9.5 ps
     - +50.2 and +19.6 ps
   * - Flat timing, func, FF setup and hold
     - +170.0 and +3.1 ps
     - +176.3 and +6.7 ps
   * - IR drop, bank VDD and VSS
     - 0.464% and 0.438%
     - 0.336% and 0.333%
   * - IR drop, top VDD and VSS
     - 1.590% and 1.489%
     - 1.592% and 1.491%
   * - Power at TT, bank (leakage)
     - 33.80 mW (0.520 mW)
     - 33.84 mW (0.520 mW)
   * - Power at TT, top with four banks (leakage)
     - 196.97 mW (0.444 mW)
     - 197.11 mW (0.441 mW)
   * - Clock power at TT, bank and top
     - 1.70 and 6.43 mW
     - 1.68 and 6.19 mW
   * - Clock sinks of ``clk`` at the tree builder, bank and top
     - 4,443 and 18,117
     - 4,499 and 18,229
   * - ``clk`` insertion and skew, bank (layout target check)
     - 214.4 and 18.7 ps
     - 200.9 and 16.0 ps
   * - ``clk`` insertion and skew, top (layout target check)
     - 390.3 and 18.9 ps
     - 364.1 and 16.5 ps
   * - Global route overflow, band and north row
     - 0 and 1
     - 0 and 2
   * - DRC
     - clean at both levels
     - clean at both levels

The spares cost little: 0.2 points of bank utilization (0.4 points against the layout without them), 0.4 points of
band utilization and no leakage that shows at TT (bank 0.520 mW both times, top 0.444 against 0.441 mW, where the
top's new mix of LVT and SLVT cells weighs more than the spares). The top's slack rose by 20 ps of setup and 3 ps
of hold, which comes from a different placement of the new netlist rather than from the spares. Clock power fell in
both levels although 56 and 112 sinks were added, for the same reason.

Not run or not checked
----------------------

- No metal-only ECO was tried on the spares. Whether a patch closes timing at the reach is derived in the
  specification from Liberty and the platform's wire figures, not measured.
- The spare gates are dont_touch and FIRM, and the registers FIRM only. The spares report shows that no stage
  changed them in this run, but the flow does not stop a later stage from sizing a spare register.
- The reach counts cell centres and group centres. A cell at the edge of a large macro halo can lie a little
  farther from a group than its centre.
