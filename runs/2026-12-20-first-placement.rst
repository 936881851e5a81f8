First placement
===============

We took both levels from the netlists of the first synthesis (``STAGE_BEATS`` = 7) through floorplan, scan flop
swap, taps, power grid, global placement, scan stitching and detailed placement with timing repair. The goal of
the trial netlist was a placed WNS of -42 ps or better at the slow corner (SS, 0.63 V, 100 C) with scan flops,
clock gates, 5% derates and 25 ps of uncertainty in, at both levels. Clocks are ideal at this stage, SRAM paths
rest on their typical view with a 10% derate, and the top times the bank by the abstract of its placed database,
so the top's figures are estimates.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Utilization
     - Cells
     - WNS after global placement
     - WNS after detailed placement
     - TNS
   * - ``dru_bank``
     - 144.72 x 111.78
     - 54.36%
     - 12,233
     - +56.6 ps
     - +94.0 ps
     - 0
   * - ``capstan_dru``
     - 299.44 x 303.48
     - 87.4% (banks included)
     - 58,803
     - -43.6 ps
     - +37.4 ps
     - 0

Both levels meet the goal. The bank's outline is sized by a query of its netlist. The cell area with every flop
counted as ``SDFHx1`` (2,388.7 um2), plus the four SRAMs (6,224.4 um2) and the taps, is divided by 0.54, and the
outline has an aspect of 1.3.
The top's band is 79.92 um tall, the larger of a square die and a band utilization of 55%.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Slack
     - Path
     - Delay
   * - top
     - +37.4 ps
     - ``u_bank2/done_engine`` to ``u_select.slot_loss_q``. The done report is decoded before the first top
       register.
     - 487 ps of logic and 98 ps of buffers over 131 um
   * - top
     - +52 to +60 ps
     - the engine counter update and the select's first half (``u_select.counter`` and ``group_key_q``)
     - about 590 ps of logic each
   * - top
     - +56 ps
     - ``u_commit.free_map`` to ``next_block``, the 256-bit free-block search
     - a fan-out wire 108 um long for a 40 um distance
   * - top
     - +63 ps
     - ``ret2_valid`` into ``u_xbar.head_*``
     - 128 ps of logic after 185 to 217 um of wire from the pins
   * - bank
     - +94 ps
     - ``u_store.eg_data`` to the ``eg_data`` pins
     -

A first global route of the placed top, outside the flow, gave -76.8 ps, led by the slope times length product in
``u_cost``. Hold is not repaired before the clock tree (-9 ps at both levels).

What failed or went unchecked
-----------------------------

- The top's twelve ``clk`` scan chains held 1,507 to 1,508 flops each, over the limit of about 1,000, and the
  floorplan check failed that rule. The top now has twenty ``clk`` chains (design review D8) and has to be placed
  again.
- Repair buffers placed in the channels between banks pulled wires sideways over the banks, where no horizontal
  layer is free. With the channel rows removed, the route estimate dropped from about 10,000 overflowing cells to 6
  short edges.
- Global routing of the top was not part of this run.
