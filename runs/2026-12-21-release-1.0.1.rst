Release 1.0.1
=============

Release 1.0.1 changes the hand-off of release 1.0. The view sessions now time each input of a gate alone, the
budgets files are widened to what the top takes, and three checks were added to ``make check-views``: the correlation
of the router with OpenSTA on the views, the bank's budgets against flat timing, and routing to the top's abstract
from a parent outline. The RTL, the floorplan and the flow's settings are those of release 1.0.

We cloned commit ``e644505`` into a new folder with an empty build folder and ran, one after the other:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make signoff``
     - 3,654 s, of which the layout stages of both levels took 291 s by their own timers
     - SIGNOFF PASS for ``dru_bank`` (28 checks) and ``capstan_dru`` (29 checks). Scan shift through 6 bank chains
       and 45 top chains (36,445 flops), the four-state run after reset (RTL and netlist, resets of 1 and 8
       cycles), flat timing in both modes at both corners and the layout targets of both levels passed. The target
       exits 0.
   * - ``make -j3 check-views``
     - 661 s
     - passed: the access route, the budget check at both corners in both modes, the abstract and netlist loads,
       both GDS files and the correlation check
   * - ``make -j3 check-views-bad``
     - 187 s
     - every bad case failed its check as expected (8 cases)
   * - ``signoff run signoff/dru_bank.toml --release``
     - 341 s
     - SIGNOFF PASS ``dru_bank``, 29 checks (the figures record among them)
   * - ``signoff run signoff/capstan_dru.toml --release``
     - 3,013 s
     - SIGNOFF PASS ``capstan_dru``, 30 checks (the figures record among them)

The release bars compare the figures of each level with ``runs/signoff.csv``, which ``make signoff`` had just
written, and judge sign-off's own items. The project's open item in ``signoff/pending`` (the turnover rate) is one
of the project's own checks, not a sign-off item, so both ``--release`` runs passed with it open.

Sign-off's lines and key items of ``make signoff`` are in the release 1.0.1 excerpts of each level in
``runs/excerpts/``, and its figures in ``runs/signoff.csv``.

An earlier start of the same run, on commit ``cb1e742``, reached the end of ``make signoff`` with the same verdicts
and the same sign-off figures of both levels (setup, hold, IR drop, power, cell counts and the clock tree figures
below), and was cut off by a machine shutdown during ``make check-views``. Between the two commits only documents and
``e644505`` changed, which makes the top's stages list the bank views that they read. A clean build runs every stage anyway, so that
change affects incremental builds only, and the two runs agree.

Layouts
-------

The bank's layout does not read the bank's own views, and it is the layout of release 1.0: every sign-off figure of
the bank is unchanged. The top's placement, tree and repair stages read the bank's timing views, which changed with
the view sessions' setting (run record Hand-off views: correlation with the final databases), so the top was placed
and routed again. Its floorplan, pins, grid and macro places are unchanged, and so is the pin order in ``doc/``.

.. list-table:: Top, release 1.0 against release 1.0.1 (clean checkout runs of ``41730f8`` and ``e644505``)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.0.1
     - Source
   * - Setup, functional, SS
     - +51.7 ps
     - +54.8 ps (``ret3_last`` to ``u_xbar.head_last[3]``)
     - sign-off
   * - Hold, functional, FF
     - +7.3 ps
     - +8.0 ps (``in_data[397]`` to ``u_ingress``)
     - sign-off
   * - Setup, shift, SS
     - +268.7 ps
     - +294.9 ps
     - sign-off
   * - Flat timing, functional: setup and hold at SS, setup and hold at FF
     - +50.7, +27.6, +170.2, +7.3 ps
     - +54.3, +19.1, +172.6, +8.3 ps
     - flat timing script
   * - Static IR drop, VDD and VSS
     - 1.48% and 1.55%
     - 1.484% and 1.546%
     - sign-off
   * - Power at TT on the workload
     - 196.3 mW
     - 198.5 mW
     - sign-off
   * - Cell area
     - 11,105.0 um2
     - 11,081.1 um2
     - sign-off
   * - Standard cells of the top (fill, decap and tap cells aside)
     - 62,450
     - 61,131
     - layout target check
   * - SLVT share
     - 5.0%
     - 6.5%
     - layout target check
   * - Clock insertion and skew of ``clk``
     - 414.1 ps and 18.5 ps
     - 394.6 ps and 17.6 ps
     - layout target check
   * - Router on the final database: setup at SS, hold at FF, overflow, DRC
     - +45.0 ps, +9.0 ps, 2, 0
     - +50.9 ps, +9.1 ps, 2, 0
     - final stage report

Cell counts
-----------

The top's counts are taken in three ways, and the README names each:

- Sign-off's ``synth_cells`` counts every cell of the synthesized netlist: 47,044 at the top, 11,379 in the bank.
  Its size check counts the same netlist without buffers and ties (47,021 and 11,362).
- The layout target check counts the standard cells of the final database that have signal pins. Fill, decap and
  tap cells, the SRAMs and the bank instances are left out: 61,131 at the top and 13,282 in the bank. Release 1.0's
  README gave 62,359 for the top, which was the router's own count in the closure run. The target check of the
  same layout counted 62,450.
- The router's final stage report counts 61,040 at the top. It leaves out the 91 tie cells (90 ``TIELO``, 1 ``TIEHI``) that
  the target check counts.

Hand-off views
--------------

The views were written from these layouts. The top's functional setup slack recorded by the writer is +51.9 ps, and
OpenSTA reads +52.0 ps from the views. Every recorded figure agreed within the check's 1 ps. The correlation table
of this run is in the views record (release 1.0.1 section). Its largest gaps, OpenSTA's slack less the router's as
the layout stages time it, are +7.4 ps at a register end (``u_select.group_key_q[8]``, top functional setup, joint
inputs in five cells), -0.9 ps on a hold end (``in_data[397]`` into ``u_ingress``, with the router's setting making no
difference) and +24.9 ps at a port (``eg_data[441]`` of the bank, port budget reference; +0.1 ps when both timers count the
budget from the late arrival at the hand-off reference pin, run record Port budgets in the views correlation). On release 1.0's layouts
the first was +20.5 ps.

To size the guard band at the view arcs, we wrote the top's SS and FF views a second time from this run's final
database with the router's layout setting (inputs on one net read as switching together), in a scratch build
folder with the view script of the release, and compared them table by table with the released views
(``scripts/liberty_table_fall.py``). No delay or slew table changed. The constraint tables of the released views
are lower by up to:

.. list-table::
   :header-rows: 1

   * - View
     - Setup
     - Hold
     - Tables changed
   * - SS
     - 8.18 ps (``ret2_data[111]``)
     - 11.58 ps (``ret2_data[102]``)
     - 2,807
   * - FF
     - 4.53 ps (``ring_in_data[5]``)
     - 5.66 ps (``ret2_block[5]``)
     - 2,679

The minimum period of ``clk`` fell by 0.94 ps at SS. On release 1.0's views the same comparison gave 7.3 ps,
13.6 ps and 6.7 ps. The script stops when the two views do not hold the same timing groups, as it did when given
the bank's view in place of the top's.

The budgets files of this run widen nine budgets of the functional mode and seven of the shift mode, which keeps
the two test output budgets, from the flat timing of this run's layouts:

.. list-table::
   :header-rows: 1

   * - Group
     - Budget in the bank's constraints
     - Budget handed off
   * - commands, input setup
     - 330.0 ps
     - 372.8 ps
   * - return beats, input setup
     - 330.0 ps
     - 512.9 ps
   * - return beats (``wr_credit``), output setup
     - 500.0 ps
     - 533.8 ps
   * - promotions and done reports, output setup
     - 500.0 ps
     - 638.6 ps
   * - promotions and done reports, output hold
     - 0 ps
     - -45.5 ps
   * - egress, output hold
     - 0 ps
     - -21.2 ps
   * - ring, output setup
     - 5,000.0 ps
     - 5,307.3 ps
   * - test, output setup
     - 333.2 ps and 4,000.0 ps
     - 382.2 ps and 4,049.0 ps

The budget check then passed on every group at both corners in both modes. The access route reached 71 sampled
pins on every edge and layer and every M8 and M9 strap (30 and 27 of ``VDD``, 30 and 28 of ``VSS``), with 0 router DRC
faults, 0 unrouted nets and 0 open pins, in 170 s.

Open items
----------

- The rate with flow turnover, 2.0522 cycles per header in and 2.0481 out (``signoff/pending``, design review S1).
  No change of the table removes it, since a full set must stall ingress.
- Sign-off's mutant check of the top counts mutant 27 (``is_tail[116]`` in the commit stage's next state) as a
  survivor. The proof in ``formal/`` shows it changes no output of the commit stage while each block is released
  once per allocation, and covers only that assumption (mutants record).
- The access route uses a sample of 71 of the 2,889 signal pins, with OpenROAD's router and its rules from the
  technology LEF, not a DRC deck on a GDS.
- The budget check times the bank under each budgets file with the bank's own netlist and parasitics, and the top
  side from this project's flat timing. No chip-level timing of another integration was run.
- The typical views of the top were not compared with views written with the router's layout setting, and the
  bank's views were not compared again on this run. Its layout is that of release 1.0, on which the fix measured
  falls of up to 9.6 ps in setup and 14.8 ps in hold tables of its SS view.
