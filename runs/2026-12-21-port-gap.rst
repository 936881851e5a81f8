Port budgets in the views correlation: like for like at the reference pin
=========================================================================

In release 1.0.1 ``make check-views`` listed the bank's output ports with a gap of 24.7 to
24.9 ps (OpenSTA over the router) and did not hold them to the tolerance (run record Hand-off views: correlation
with the final databases). This run finds what makes the gap, changes the check to compare both timers on the same
arrival at the reference pin, and gives the guard band that the remaining gap supports. Everything was timed on the
layouts and views of the release 1.0.1 clean checkout run (commit ``e644505``), copied to a build folder of its
own; no layout, view or constraint was written again.

Cause
-----

``eg_data[441]`` at SS, functional mode, read with ``report_checks -format full_clock_expanded`` in both timers:

.. list-table::
   :header-rows: 1

   * -
     - Router (final database, project constraints)
     - OpenSTA (views, hand-off constraints)
   * - Data arrival at the port
     - 450.75 ps
     - 450.69 ps
   * - Reference pin of the budget
     - ``u_order.cost[412]$_DFFE_PP_/CLK``
     - ``u_stage.g_entry[4].data[113]$_DFF_P_/CLK``
   * - Capture clock arrival at the reference pin, after the edge
     - 187.17 ps (early arrival, early derate)
     - 221.38 ps (late arrival, late derate)
   * - Reconvergence credit
     - +9.40 ps (``clk`` pin to ``clkbuf_0_clk``, shared with the launching register's tree)
     - 0
   * - Slack
     - +53.82 ps
     - +78.69 ps

The gap of 24.87 ps is 35.89 ps between the early (185.49 ps) and late (221.38 ps) arrival of one pin, less the
router's credit of 9.40 ps, less 1.68 ps because the two sessions name different reference pins, plus 0.06 ps of
data arrival. The reference pins differ because ``at_mean_arrival`` picks the register nearest the mean arrival of
the corners that the session loads: the router's correlation session loads SS alone and picks ``u_order.cost[412]``,
while the hand-off constraints were written from a session with all three corners and name
``u_stage.g_entry[4].data[113]``. The same pin choice, not reconvergence, is the whole of the -1.6 ps on
``u_order.credits[2]``, whose worst path starts at ``cand_credit``: both timers launch it at the reference pin's
late arrival with no credit, 219.85 ps at the router's pin against 221.38 ps at the hand-off's.

OpenSTA reads the hand-off budgets from the reference pin's late arrival with no credit on both the launch and
the capture side. Its like-for-like slack (below) equals its own slack on every port end of the table.

Method change
-------------

``scripts/correlation_ends.tcl`` now reads each end a second time, like for like, in every session, the router's
and OpenSTA's, with the same OpenSTA commands. Where the worst setup path starts at an input port or ends at an
output port whose budget counts from a reference pin, the slack is read again with that arrival replaced by the late
arrival, in this session, at the hand-off constraints' reference pin of the clock (named in the header of
``build/views/LEVEL_MODE.sdc``), and with no reconvergence credit. Ends between registers, hold ends and paths
timed by ``set_max_delay`` from a port (``rst_n`` and ``ring_rst_n`` in shift mode) keep their slack. The router's
sessions get the hand-off constraints through ``CORRELATION_REFERENCE_SDC`` (``flow/views.mk``), and their end
files depend on them.

``scripts/correlation_table.py`` holds every end at a budgeted port to the same 1.0 ps tolerance as the ends
between registers, on the like-for-like reading of OpenSTA and of the router with inputs one by one. The plain gap
stays in the table as each timer counts it, with the router's own reference pin where it differs from the
hand-off's. Ends between registers agree within 0.2 ps at setup and 0.9 ps at hold, with the same cells, the
same SPEF and the same constraints, and a port end's path differs from them only in how its budget is counted, so
the same tolerance holds. ``make check-views-bad`` still stops on the bank's hand-off constraints with 20 ps setup
uncertainty: the like-for-like reading moves by the same 5 ps at the port ends.

Result
------

``make views-correlation`` on the release 1.0.1 layouts (CPUs 4 and 5, two threads):

::

  largest setup gap at a register, OpenSTA over the router: +7.4 ps (capstan_dru func setup at SS, u_select.group_key_q[8]$_DFFE_PP_/D)
  largest hold gap at a register, OpenSTA over the router: +0.1 ps (capstan_dru func hold at FF, u_egress.g_store[6].entry_data[347]$_DFF_P_/SI)
  largest gap at a budgeted port as each timer counts, OpenSTA over the router: +24.9 ps (dru_bank func setup at SS, eg_data[441])
  largest gap at a budgeted port like for like, OpenSTA over the router: -0.2 ps (dru_bank func setup at SS, u_order.credits[2]$_SDFF_PP1_/D)
  CORRELATION PASS

.. list-table:: Bank, functional setup at SS, ends at budgeted ports (ps)
   :header-rows: 1

   * - End
     - Gap as each timer counts
     - Router, like for like
     - OpenSTA, like for like
     - Gap like for like
   * - ``u_order.credits[2]`` (from ``cand_credit``)
     - -0.8
     - +50.61
     - +50.40
     - -0.2
   * - ``eg_data[510]``
     - +24.7
     - +75.96
     - +75.95
     - -0.0
   * - ``eg_data[281]``
     - +24.8
     - +76.37
     - +76.41
     - +0.0
   * - ``eg_data[441]``
     - +24.9
     - +78.55
     - +78.69
     - +0.1
   * - ``cand_slot[3]``
     - +24.8
     - +80.34
     - +80.43
     - +0.1
   * - ``eg_data[277]``
     - +24.7
     - +80.98
     - +80.95
     - -0.0

The remaining gap, -0.2 to +0.1 ps, is the two timers' delay calculation on the same path (0.06 ps of data
arrival on ``eg_data[441]``) and on the reference pin's clock path (221.29 ps in the router against 221.38 ps in
OpenSTA at ``u_stage.g_entry[4].data[113]``). The top's one end marked as budgeted,
``u_xbar.spare_target[3]`` (functional setup, its worst path in the router from an input port), reads -0.0 ps like
for like. The full table is ``excerpts/2026-12-21-correlation.rst``, written by ``scripts/correlation_table.py``
in this run.

Guard band
----------

Like for like, OpenSTA read at most 0.1 ps more than the router at a budgeted port, which alone would support a
1 ps setup guard band. The port budgets row of the integration notes goes from 25 ps to 9 ps, because sign-off
read the top's shift setup from ``rst_n`` 8.6 ps below OpenSTA in the same run (+294.9 against +303.5 ps), which
the old row also covered. Hold stays at 1 ps. The 24.9 ps is not a miss that OpenSTA hides: it is the distance
between counting a budget from the reference pin's late arrival without credit, as OpenSTA and sign-off read the
hand-off constraints, and counting it from the early arrival with reconvergence credit, as the router does. A timer
that counts the second way reads the bank's output budgets up to 25 ps tighter than sign-off did.

Also seen
---------

- The hand-off constraints state the mean ``clk`` arrival at SS as 203.5 ps, and the integration notes say that
  budgets count from the mean arrival. OpenSTA counts them from the reference pin's late arrival, 221.4 ps at SS,
  18 ps after that mean, which gives the bank's outputs 18 ps more and its inputs 18 ps less than the notes' wording.
  Sign-off reads them the same way. Nothing was changed.
- The router's layout and correlation sessions pick the reference pin from the corners they load, so their budgets
  count from another register than the hand-off's (1.5 to 1.7 ps apart at SS on the bank).

Not checked
-----------

- The hold side of the port budgets, as before: no port end is among the ten worst hold ends, and hold ends keep
  their plain slack.
- Budgeted ports outside the ten worst ends, and the typical corner.
- ``make check-views`` and ``make check-views-bad`` were not run whole in this run: ``make views-correlation`` ran
  all 24 sessions and the table, and the bad correlation case was run by its own commands from
  ``check-views-bad``. The budget, access and load steps were not run again; nothing they read changed.
