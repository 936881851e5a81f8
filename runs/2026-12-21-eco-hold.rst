ECO hold repair on the routed top
=================================

The top's ECO stage takes the routed database, routes again the nets of any router marker, and repairs hold and
setup on extracted wires at the slow and fast corners. In the second pass it mended two hold misses of -1.3 ps at
the fast corner, both on ``in_data[457]``, with 1,396 delay cells and 465 resized cells, and routed 3,615 nets again.
We found out where those cells went, compared the stage's hold view with sign-off's on the same routed layout, and
changed the stage so that it repairs only the ends under a stated margin. Every run below starts from the routed
database of the second pass.

Cause
-----

The padding comes from the router's hold repair itself. With a margin of 0 it raised the two misses above zero
with 21 cells, then went on padding ends that already met hold, until the fast corner's worst end reached 7.35 ps.
At the fast corner 1,992 ends gained more than 0.5 ps. Nearly all of them (1,940) had between 5 and 25 ps before,
954 are scan inputs (SI) and 1,028 data inputs (D), and 804 are fed from input ports. The slow corner's worst hold
rose from 1.4 to 21.4 ps on the way. The router pads an end that meets its margin unless told not to, and its make
include now tells it so (``tools/``).

We repeated the stage's repair in scratch sessions of the router on the same routed layout and extraction,
changing one thing at a time:

.. list-table::
   :header-rows: 1

   * - Repair session
     - Fast hold before
     - Delay cells
     - Resized
   * - as in the second pass (both corners, test controls free, margin 0)
     - -1.34 ps
     - 1,396
     - 465
   * - functional constraints with ``scan_en`` and ``test_mode`` held at 0
     - -1.34 ps
     - 1,396
     - 465
   * - shift-mode constraints
     - -1.34 ps
     - 1,396
     - 465
   * - fast corner alone
     - -3.78 ps
     - 1,658
     - 526
   * - SPEF read once for both corners
     - -1.34 ps
     - not repaired
     -
   * - margin 0, ends that meet it left alone
     - -1.34 ps
     - 1
     - 0
   * - margin 9 ps, padding left on
     - -1.34 ps
     - 3,074
     - 4,847
   * - margin 9 ps, ends that meet it left alone (the new stage)
     - -1.34 ps
     - 38
     - 0

Neither the mode nor the way the SPEF is read changes the count. ASAP7 has one set of RC rules, so a SPEF read
once or once per corner gives the same slack. Sign-off's hold in shift mode is nowhere more than 0.011 ps below
that in functional mode. With one corner loaded the port paths read 2.4 ps worse at the fast corner, because the
port budgets' reference register is the one nearest the mean clock arrival at every corner that the session holds.

Sign-off sees the same misses as the stage. ``signoff run --only slack`` on the routed layout without the ECO
failed the same two ends at FF (-2.0 and -1.8 ps) and one of them at TT (-0.2 ps). The stage does not load the
typical corner.

The margin
----------

The stage extracts its own parasitics, and sign-off extracts again with its own engine. On the routed layout
without the ECO we compared the two hold views end by end, for ends within 20 ps of a miss in either view:

.. list-table::
   :header-rows: 1

   * - Corner, path
     - Ends
     - Stage minus sign-off, least
     - Median
     - Most
   * - FF, register to register
     - 6,178
     - -7.3 ps
     - +0.6 ps
     - +4.2 ps
   * - FF, input port to register
     - 679
     - -15.1 ps
     - -4.4 ps
     - +6.6 ps
   * - SS, input port to register
     - 95
     - -14.3 ps
     - -4.1 ps
     - +8.7 ps

The stage reads hold at most 8.7 ps better than sign-off there, so every end is repaired to 9 ps and no further.
A session of the router with one corner loaded and sign-off's own SPEF read no register path more than 0.12 ps
better than sign-off (median 0.0 ps), so the optimistic side of the spread comes from the extraction. Reading
the constraints again after the SPEF moved the port paths by 1 to 1.5 ps and narrowed nothing, so the stage still
reads them once. Setup repair, the locking of unchanged cells and the routing of only the touched nets are as
before.

Results
-------

.. list-table::
   :header-rows: 1

   * - Top
     - Routed, no ECO
     - Second pass ECO
     - This ECO
   * - Delay cells added, cells resized
     - -
     - 1,396 and 465
     - 38 and 0
   * - Nets routed again
     - -
     - 3,615
     - 75
   * - Cells, cell area
     - 76,961, 12,214.6 um2
     - 78,357, 12,315.9 um2
     - 76,999, 12,217.4 um2
   * - Stage, setup SS
     - +24.8 ps
     - +24.4 ps
     - +24.7 ps
   * - Stage, hold SS and FF
     - +1.4 ps, -1.3 ps
     - +21.4 ps, +7.4 ps
     - +11.7 ps, +9.1 ps
   * - Sign-off func, setup SS and FF
     - +18.5 ps, +166.2 ps
     - +19.5 ps, +165.8 ps
     - +20.3 ps, +166.2 ps
   * - Sign-off func, hold SS, TT and FF
     - +0.0 ps, -0.2 ps, -2.0 ps
     - +24.5 ps, +13.2 ps, +7.3 ps
     - +18.6 ps, +14.6 ps, +5.7 ps
   * - Sign-off shift, setup SS and FF
     - +239.1 ps, +474.1 ps
     - +240.3 ps, +473.9 ps
     - +240.9 ps, +474.1 ps
   * - Sign-off shift, hold SS, TT and FF
     - +0.0 ps, -0.2 ps, -2.0 ps
     - +24.5 ps, +13.2 ps, +7.3 ps
     - +18.6 ps, +14.6 ps, +5.7 ps
   * - Flat timing, hold slow and fast
     - -13.5 ps, -14.7 ps
     - +11.3 ps, +2.1 ps
     - +2.3 ps, -7.0 ps

The stage figures are those of the final database (after fill). The stage's own session times both modes at once,
and separate sessions of its view in each mode gave the same hold within 0.1 ps at both corners. The second pass
columns come from its ECO log and its whole sign-off run. Our sign-off runs were ``--only slack`` on the routed
layout and ``--only slack,electrical,clocks,parasitics`` on the new one. The router's lines from both ECO runs are
in ``tools/excerpts/``. The new stage found 42 ends under the margin, and its log and sign-off give:

::

    Cells added or resized: 38
    Nets routed again: 75
    Nets in router markers after the ECO: 0
    PASS  electrical   13 of 13 items passed, 781 s
    PASS  parasitics   3 of 3 items passed, 784 s
    PASS  slack        36 of 36 items passed, 787 s
    PASS  clocks       16 of 16 items passed, 5530 s
    figures: period_ns=0.833 setup_slack_ns=0.020292 hold_slack_ns=0.005719

The worst hold end at sign-off's FF is now ``in_data[505]`` into ``u_ingress.g_slot[3].g_half[1].half_data[505]``
at +5.7 ps. It is the end where the stage read 6.6 ps better than sign-off, and it stayed above the margin.

Flat timing
-----------

``make flat-timing`` on the new layout, with the top's netlist and SPEF from our sign-off run above and the bank's
from its last whole run, passes at the slow corner and fails at the fast one, in both modes (``runs/excerpts/``
holds these and the sign-off lines):

::

    func fast:
    hold_wns_ps -7.0
    hold_tns_ps -68.0
    FLAT TIMING FAIL func fast

All its misses are top input paths (``in_data[505]``, ``[380]``, ``[449]``, ``[404]`` and others into the ingress
slots). The flat session counts the port budgets from the mean arrival over the banks' registers too, whose clock
comes earlier, so its reference edge lies 12.7 ps earlier at FF (223.6 against 236.3 ps) and 13.5 ps earlier at SS.
Every top input path therefore reads that much tighter than in the top's own sign-off. The second pass's padding
covered these paths by chance. The stage times the top alone and cannot see the flat mean. On the routed layout,
a repair session that moved every input delay 11 ps earlier needed 566 delay cells, and 799 for 14 ps. Counting
the flat session's port budgets from the top's own registers, as the top's sign-off does, would remove the offset
without cells. Neither was done here, so ``make signoff`` fails its flat timing on this layout until one is chosen.

The clock tree and routing stages call the same hold repair with a margin of 3 ps. At the top's global route
its last call found 45 ends under the margin and added 6,234 delay cells and 4,441 resized cells, which looks like
the same padding. Neither stage was changed or measured further here.

Not checked
-----------

- The whole sign-off was not run on the new layout. DRC, LVS, power, IR drop, the gate-level runs and the
  equivalence check were not repeated, and the GDS was not merged again.
- Sign-off's sdc, constrained and exceptions checks were not run on the new layout. The constraints did not
  change.
- The stage still loads the slow and fast corners only. Sign-off's TT hold passed without a repair of its own.
- The 9 ps margin rests on this one layout. A layout whose extraction differs more from sign-off's needs the
  comparison repeated.
