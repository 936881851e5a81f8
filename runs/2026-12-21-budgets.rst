Bank port budgets against flat timing
=====================================

The bank is handed over with a budgets SDC for each mode, which gives the share of each cycle that the top takes
outside the bank. We timed the bank alone under each of these files and compared the worst slack of each port group
with flat timing of both levels through the same pins of the four bank instances. The inputs were the release's
clean build of commit ``41730f8``: its hand-off views (bank netlist, hand-off SPEF and both budgets files) and the
final netlists and sign-off extractions of both levels that the project's flat timing reads.

::

    make -f flow/checks.mk check-budgets BUILD=build BUDGET_VIEWS=<clean build>/views \
      FLAT_TOP_RUN=<clean build>/signoff/capstan_dru FLAT_BANK_RUN=<clean build>/signoff/dru_bank
    make -f flow/checks.mk check-budgets-bad BUILD=build BUDGET_VIEWS=<clean build>/views \
      FLAT_TOP_RUN=<clean build>/signoff/capstan_dru FLAT_BANK_RUN=<clean build>/signoff/dru_bank

``make check-budgets`` ran eight OpenSTA sessions in 22 minutes on two threads pinned to two cores. Each bank
session took about 30 s and each flat session about 4.8 minutes, of which 1.7 minutes went to reading the top's
constraints. The check failed in every mode and corner. Ten rows in six port groups are kinder in the budgets than
in flat timing, seven of them at SS and three at FF, and seven stay kinder under the bank's full constraints.
A second run of the committed target wrote byte-identical result files, also in 22 minutes.
``make check-budgets-bad`` took 54 s and failed its bad case as intended.

The check
---------

Each port of the bank belongs to one group. A group is timed in each direction that it has, for setup and for hold.
On the bank alone an input row takes the paths from the group's ports into the bank, and an output row the paths
from the bank to its ports. In flat timing each row takes the paths through the same pins of ``u_bank0`` to
``u_bank3``, and the worst instance is kept. Every session reports both checks, so that the slow corner gives setup
and the fast corner hold, and each corner also shows the other check.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
   * - ``return_beats``
     - ``wr_*`` (in), ``wr_credit`` (out)
   * - ``commands``
     - ``cmd_alloc_*``, ``cmd_link_*``, ``cmd_rel_*``, ``cmd_prom_*``
   * - ``candidates``
     - ``cand_credit`` (in), ``cand_valid``, ``cand_slot`` (out)
   * - ``promotions_done``
     - ``prom_*``, ``done_*``
   * - ``egress``
     - ``eg_*``
   * - ``ring``
     - ``ring_in_*``, ``ring_out_*``
   * - ``resets``
     - ``rst_n``, ``ring_rst_n``
   * - ``test``
     - ``scan_*``, ``test_mode``

``clk`` and ``ring_clk`` carry no data path and are not compared. A port in no group, or in two, stops the run.

A budget is kinder when the bank alone shows more slack than flat timing at the same pins. We read hold the same way
as setup. The minimum budget of 0 stands for the earliest time at which the top may change an input, or the latest
at which it may still capture an output. If flat hold slack is smaller, the top changes data earlier or captures it
later than the budget promised, and a bank closed to its budget could fail hold in place. A budget that is stricter
than flat timing is the margin that the split intends, so only the kinder side fails. The tolerance is 1 ps. Both
sides run in the same timer on the same libraries, the slacks are written to 0.01 ps and the budgets to 0.001 ps,
and the bank's hand-off netlist differs from sign-off's only in the order of its declarations and of the SRAM
pins. A difference between the hand-off SPEF and sign-off's extraction is counted in the gap, not tolerated.

A row without a path on the bank alone while flat timing has one fails as unbudgeted. A row without a path in flat
timing passes only where every pin of the group is held constant there, and is otherwise undecided, which also
fails. In these runs every row had a path on both sides. In flat timing ``scan_en`` and ``test_mode`` are constant
in both modes (8 of the 32 test input pins), and the test input rows were timed on ``scan_in``.

Results
-------

Functional mode, slow corner:

::

    group            dir    check  budget_ps    flat_ps worst_at    gap_ps  verdict
    return_beats     in     setup     306.11     145.81 u_bank2     160.30  KINDER
    return_beats     in     hold       64.79     178.12 u_bank1    -113.33  ok
    return_beats     out    setup     194.86     179.33 u_bank0      15.53  KINDER
    return_beats     out    hold       98.34     141.23 u_bank1     -42.89  ok
    commands         in     setup     313.78     216.98 u_bank1      96.80  KINDER
    commands         in     hold       66.49     174.01 u_bank3    -107.52  ok
    candidates       in     setup      89.29     257.91 u_bank3    -168.62  ok
    candidates       in     hold       88.47     266.90 u_bank0    -178.43  ok
    candidates       out    setup     145.19     174.76 u_bank1     -29.57  ok
    candidates       out    hold       91.52     152.72 u_bank2     -61.20  ok
    promotions_done  out    setup     192.51      57.40 u_bank3     135.11  KINDER
    promotions_done  out    hold       88.91      88.14 u_bank2       0.77  ok
    egress           out    setup     133.49     105.54 u_bank2      27.95  KINDER
    egress           out    hold       86.67      95.00 u_bank3      -8.33  ok
    ring             in     setup    4472.09    8967.36 u_bank2   -4495.27  ok
    ring             in     hold       46.20     171.74 u_bank0    -125.54  ok
    ring             out    setup    4868.75    4558.16 u_bank3     310.59  KINDER
    ring             out    hold       79.16     295.79 u_bank3    -216.63  ok
    resets           in     setup     330.69     380.79 u_bank1     -50.10  ok
    resets           in     hold       59.04     167.57 u_bank2    -108.53  ok
    test             in     setup    -821.06     139.31 u_bank0    -960.37  ok
    test             in     hold       56.14     189.29 u_bank3    -133.15  ok
    test             out    setup     287.57     248.54 u_bank0      39.03  KINDER
    test             out    hold      104.13     214.31 u_bank3    -110.18  ok
    BUDGETS FAIL func slow: 7 of 24 rows

Functional mode, fast corner:

::

    group            dir    check  budget_ps    flat_ps worst_at    gap_ps  verdict
    return_beats     in     setup     393.22     456.47 u_bank2     -63.25  ok
    return_beats     in     hold       25.69      88.54 u_bank1     -62.85  ok
    return_beats     out    setup     262.02     499.22 u_bank2    -237.20  ok
    return_beats     out    hold       35.50      37.44 u_bank1      -1.94  ok
    commands         in     setup     396.13     508.10 u_bank1    -111.97  ok
    commands         in     hold       25.46      87.03 u_bank2     -61.57  ok
    candidates       in     setup     190.21     523.07 u_bank3    -332.86  ok
    candidates       in     hold       43.02     131.13 u_bank0     -88.11  ok
    candidates       out    setup     237.66     526.03 u_bank1    -288.37  ok
    candidates       out    hold       32.62      50.04 u_bank2     -17.42  ok
    promotions_done  out    setup     261.34     411.25 u_bank2    -149.91  ok
    promotions_done  out    hold       31.55      11.38 u_bank2      20.17  KINDER
    egress           out    setup     229.43     458.27 u_bank0    -228.84  ok
    egress           out    hold       30.81      14.36 u_bank3      16.45  KINDER
    ring             in     setup    4732.12    9488.72 u_bank2   -4756.60  ok
    ring             in     hold       16.26      86.75 u_bank0     -70.49  ok
    ring             out    setup    4926.59    4772.10 u_bank3     154.49  KINDER
    ring             out    hold       32.17     139.00 u_bank3    -106.83  ok
    resets           in     setup     402.62     591.25 u_bank1    -188.63  ok
    resets           in     hold       21.15      74.56 u_bank2     -53.41  ok
    test             in     setup    -589.30     397.07 u_bank0    -986.37  ok
    test             in     hold       19.02     101.89 u_bank3     -82.87  ok
    test             out    setup     396.20     495.69 u_bank0     -99.49  ok
    test             out    hold       44.66      95.69 u_bank3     -51.03  ok
    BUDGETS FAIL func fast: 3 of 24 rows

Shift mode, slow corner:

::

    group            dir    check  budget_ps    flat_ps worst_at    gap_ps  verdict
    return_beats     in     setup    9473.11    9312.81 u_bank2     160.30  KINDER
    return_beats     in     hold       64.79     178.12 u_bank1    -113.33  ok
    return_beats     out    setup    9361.86    9346.33 u_bank0      15.53  KINDER
    return_beats     out    hold       98.34     141.23 u_bank1     -42.89  ok
    commands         in     setup    9480.78    9383.98 u_bank1      96.80  KINDER
    commands         in     hold       66.49     174.01 u_bank3    -107.52  ok
    candidates       in     setup    9256.29    9424.91 u_bank3    -168.62  ok
    candidates       in     hold       88.47     266.90 u_bank0    -178.43  ok
    candidates       out    setup    9312.19    9341.76 u_bank1     -29.57  ok
    candidates       out    hold       91.52     152.72 u_bank2     -61.20  ok
    promotions_done  out    setup    9359.51    9224.40 u_bank3     135.11  KINDER
    promotions_done  out    hold       88.91      88.14 u_bank2       0.77  ok
    egress           out    setup    9300.50    9272.54 u_bank2      27.96  KINDER
    egress           out    hold       86.67      95.00 u_bank3      -8.33  ok
    ring             in     setup    4472.09    8967.36 u_bank2   -4495.27  ok
    ring             in     hold       46.20     171.74 u_bank0    -125.54  ok
    ring             out    setup    4868.75    4558.16 u_bank3     310.59  KINDER
    ring             out    hold       79.16     295.79 u_bank3    -216.63  ok
    resets           in     setup    4870.40    9547.79 u_bank1   -4677.39  ok
    resets           in     hold       59.04     167.57 u_bank2    -108.53  ok
    test             in     setup    4799.18    8389.61 u_bank0   -3590.43  ok
    test             in     hold       56.14     189.29 u_bank3    -133.15  ok
    test             out    setup    5787.77    8498.83 u_bank0   -2711.06  ok
    test             out    hold      104.13     214.31 u_bank3    -110.18  ok
    BUDGETS FAIL shift slow: 6 of 24 rows

Shift mode, fast corner:

::

    group            dir    check  budget_ps    flat_ps worst_at    gap_ps  verdict
    return_beats     in     setup    9560.19    9723.44 u_bank2    -163.25  ok
    return_beats     in     hold       25.69      88.54 u_bank1     -62.85  ok
    return_beats     out    setup    9429.02    9666.22 u_bank2    -237.20  ok
    return_beats     out    hold       35.50      37.44 u_bank1      -1.94  ok
    commands         in     setup    9563.13    9675.10 u_bank1    -111.97  ok
    commands         in     hold       25.46      87.03 u_bank2     -61.57  ok
    candidates       in     setup    9357.21    9690.07 u_bank3    -332.86  ok
    candidates       in     hold       43.02     131.13 u_bank0     -88.11  ok
    candidates       out    setup    9404.66    9693.03 u_bank1    -288.37  ok
    candidates       out    hold       32.62      50.04 u_bank2     -17.42  ok
    promotions_done  out    setup    9428.34    9578.25 u_bank2    -149.91  ok
    promotions_done  out    hold       31.55      11.38 u_bank2      20.17  KINDER
    egress           out    setup    9396.43    9625.27 u_bank0    -228.84  ok
    egress           out    hold       30.81      14.36 u_bank3      16.45  KINDER
    ring             in     setup    4732.12    9488.72 u_bank2   -4756.60  ok
    ring             in     hold       16.26      86.75 u_bank0     -70.49  ok
    ring             out    setup    4926.59    4772.10 u_bank3     154.49  KINDER
    ring             out    hold       32.17     139.00 u_bank3    -106.83  ok
    resets           in     setup    4923.79    9758.25 u_bank1   -4834.46  ok
    resets           in     hold       21.15      74.56 u_bank2     -53.41  ok
    test             in     setup    5411.33    8647.37 u_bank0   -3236.04  ok
    test             in     hold       19.02     101.89 u_bank3     -82.87  ok
    test             out    setup    5896.40    8745.99 u_bank0   -2849.59  ok
    test             out    hold       44.66      95.69 u_bank3     -51.03  ok
    BUDGETS FAIL shift fast: 3 of 24 rows

Every flat slack is positive, so the design meets timing across the bank's edge as flat timing already showed. The
fault is in the split. The shift tables repeat the functional gaps at the slow corner, because the functional ports
keep their budgets in picoseconds and the paths are the same. For each mode, corner, direction and check, the worst
row here agrees with the worst bank instance of the project's flat timing of the same build (run in the router)
within 1.5 ps. The exception is the ring outputs in shift mode, 19.6 ps (SS) and 12.3 ps (FF) above the router's
figures, for the reason given under weaknesses.

Why the budgets are kinder
--------------------------

Part of each gap comes from what the budgets file leaves out. It holds the clocks and the port budgets only, with no
derates, no driving cell on the inputs, no load on the outputs, no case analysis and no clock crossing exceptions.
To separate that part we also timed the bank alone under its full hand-off SDC of the functional mode (the bank's own
constraints with the same budgets resolved) and compared it with the same flat results. These two sessions are
diagnostics outside the make target.

.. list-table:: Functional mode, kinder rows (ps)
   :header-rows: 1

   * - Row
     - Budgets SDC
     - Full bank SDC
     - Flat
     - Left out of the budgets file
     - Kinder under the full SDC
   * - ``return_beats`` in setup, SS
     - 306.11
     - 269.84
     - 145.81
     - 36.27
     - 124.03
   * - ``commands`` in setup, SS
     - 313.78
     - 278.80
     - 216.98
     - 34.98
     - 61.82
   * - ``promotions_done`` out setup, SS
     - 192.51
     - 112.04
     - 57.40
     - 80.47
     - 54.64
   * - ``ring`` out setup, SS
     - 4,868.75
     - 4,789.82
     - 4,558.16
     - 78.93
     - 231.66
   * - ``return_beats`` out setup, SS
     - 194.86
     - 112.68
     - 179.33
     - 82.18
     - none (full SDC stricter by 66.65)
   * - ``egress`` out setup, SS
     - 133.49
     - 75.95
     - 105.54
     - 57.54
     - none (stricter by 29.59)
   * - ``test`` out setup, SS
     - 287.57
     - 241.09
     - 248.54
     - 46.48
     - none (stricter by 7.45)
   * - ``promotions_done`` out hold, FF
     - 31.55
     - 54.15
     - 11.38
     - -22.60
     - 42.77
   * - ``egress`` out hold, FF
     - 30.81
     - 52.45
     - 14.36
     - -21.64
     - 38.09
   * - ``ring`` out setup, FF
     - 4,926.59
     - 4,893.02
     - 4,772.10
     - 33.57
     - 120.92

Three rows are kinder only because the budgets file lacks the bank's environment. Timed with the 10 fF output
load and the 5% derate of the bank's own constraints, ``wr_credit``, ``eg_*`` and ``scan_out`` are stricter than
flat timing. The other seven rows stay kinder under the bank's full constraints, because the top takes more than
its share of the cycle at those pins.

- Return beats and commands. The top registers that drive ``wr_*`` and ``cmd_*`` are clocked about 60 ps later
  than the bank's registers, and their paths reach the bank's pins through three cells. The worst return beat
  reaches ``u_bank2`` 400 ps after its launching edge (``u_xbar.wr_data[728]`` to ``u_bank2/write_data[216]``),
  that is about 463 ps after the bank's mean clock arrival, against a budget of 330 ps. The specification expects
  a register beside the bank that reaches the pin in about 110 ps.
- Promotions and done reports. ``done_engine`` passes 171 ps of top repeaters and then an adder and selection tree
  of 435 ps in ``u_select`` before ``slot_loss_q``.
- Ring outputs. ``ring_out_*`` of ``u_bank3`` runs through about 320 ps of top repeaters to the top's own
  ``ring_out`` ports, and the top's port budget is again half a ``ring_clk`` period. The two levels' halves add up to
  more than the cycle.
- Output hold at FF. The top registers that capture ``prom_*`` and ``eg_*`` are clocked 66 ps later than the
  launching bank register (``u_bank2/u_order.prom_block[2]`` to ``u_cmd_pipe.arrived_block[18]``, with 8.7 ps of
  common path credit), and a 33 ps hold buffer in the top covers most of it. The zero minimum budget assumes capture
  at the bank's mean arrival. A bank closed to its budget with less output hold margin than it has now could
  fail hold in place by up to the gap, 16 to 20 ps.

No constraint or layout was changed. The project's flat timing passes, so none of these is a timing failure of the
release. They show that the budgets SDC does not describe what the top does at its pins, so a bank re-closed to it
could miss in place.

Fix: budgets from the signed-off layouts
----------------------------------------

The budgets file is a hand-off view, so we fixed the view rather than the layouts. ``make views`` now writes the
bank's budgets as its own constraints give them (the raw file above), times the bank alone under that raw file and
flat timing of both levels on sign-off's netlists and extraction, at both corners, and widens every row whose
budget leaves the bank more slack than flat timing shows, less a margin of 5 ps. A setup budget grows and a hold
budget falls by the shortfall, rounded up to 0.1 ps, and the file's header lists each change. The margin covers the
difference between the hand-off SPEF and sign-off's extraction on the bank alone (-1.7 to +3.1 ps on the port
groups). The budgets file therefore follows ``make signoff``. ``make check-views`` runs ``make check-budgets`` on
the widened files, and ``make check-views-bad`` runs its bad case.

On the clean build of ``41730f8`` the functional file changed as follows (the shift file the same, except that the
scan outputs keep their budgets):

::

    #   commands input setup: 330.000 to 431.800 ps
    #   return_beats input setup: 330.000 to 495.300 ps
    #   promotions_done output hold: 0.000 to -25.200 ps
    #   egress output hold: 0.000 to -21.500 ps
    #   return_beats output hold: 0.000 to -3.100 ps
    #   promotions_done output setup: 500.000 to 640.200 ps
    #   egress output setup: 500.000 to 533.000 ps
    #   return_beats output setup: 500.000 to 520.600 ps
    #   ring output setup: 5000.000 to 5315.600 ps
    #   test output setup: 333.200 to 377.300 ps
    #   test output setup: 4000.000 to 4044.100 ps

``make check-budgets`` then passed in every mode and corner, each widened row 5.0 to 5.1 ps stricter than flat
timing, for example at SS in functional mode:

::

    group            dir    check  budget_ps    flat_ps worst_at    gap_ps  verdict
    return_beats     in     setup     140.81     145.81 u_bank2      -5.00  ok
    commands         in     setup     211.98     216.98 u_bank1      -5.00  ok
    promotions_done  out    setup      52.31      57.40 u_bank3      -5.09  ok
    egress           out    setup     100.49     105.54 u_bank2      -5.05  ok
    ring             out    setup    4553.15    4558.16 u_bank3      -5.01  ok
    test             out    setup     243.47     248.54 u_bank0      -5.07  ok
    BUDGETS PASS func slow

The widened budgets describe the top as it was built. The bank was closed to its own constraints, whose budgets
are unchanged, and it meets the widened ones only by the slack that flat timing already shows (57.4 ps on the
promotions at SS, the least). A bank closed again to these files keeps that split. The scan output budget on
``ring_clk`` (``scan_out[5]``) is widened with the rest of its group, although the group's worst path is on
``clk``.

Bad case
--------

``tests/cases/budgets_bad_credit_delay.sed`` cuts the latest arrival of ``cand_credit``, a group that passes
unedited, from 500 to 100 ps. The target times the bank alone under the unedited and the edited budgets at the slow
corner in functional mode, and compares both with the flat result of the run above:

::

    FAULT candidates input setup: budget 489.29 ps, flat 257.91 ps at u_bank3, kinder by 231.38 ps
    budgets_bad_credit_delay fails the budget check as expected

Weaknesses and what was not checked
-----------------------------------

- OpenSTA takes a reference pin's late arrival on a setup path and its early arrival on a hold path, whatever its
  role. For an output budget the reference is the capturing edge, so the bank alone reads output rows up to the
  reference pin's early to late spread kinder than a timer that takes the capturing edge early for setup and late
  for hold. That spread is 13.8 ps at SS and 7.4 ps at FF for ``clk`` and 2.7 and 1.4 ps for ``ring_clk``. On the
  bank alone this can only add faults. Taken whole, it leaves ``return_beats`` out setup kinder by 1.7 ps and every
  other faulted row kinder by more than 9 ps. In flat timing it reaches only the paths that end at top ports, the
  ring and scan outputs, whose slack it raises (19.6 ps above the router's figure for the ring outputs in shift
  mode at SS). There it can hide a fault. The ring output setup rows and the scan output setup row at SS fail all the
  same, and the other ring and scan output rows pass by at least 51 ps.
- The hand-off SPEF of the bank is not sign-off's extraction. Timed with sign-off's SPEF instead, the bank alone
  moved by -1.7 to +3.1 ps on the port groups and by up to 6.3 ps on the ring and test inputs, whose slack is far
  from any verdict. The check counts this difference and does not tolerate it.
- The budgets file alone gives ``scan_en`` and ``test_mode`` no constant and the clock crossings no exception, so
  the bank alone reads -821 ps and -589 ps on the test inputs in functional mode (``scan_en`` to a ``ring_clk``
  register). A budget that is stricter than flat timing passes, so these rows do not fail.
- The groups are judged by their worst path. A port whose budget is kinder than flat timing while another port of
  its group is worse on the bank alone is not seen.
- The typical corner was not timed. The bank-alone diagnostics with the full SDC and with sign-off's SPEF covered
  the functional mode only.
- The flat results were compared as the clean build left them. Neither level was rebuilt for this run.
