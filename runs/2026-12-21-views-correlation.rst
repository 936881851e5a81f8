Hand-off views: correlation with the final databases
=====================================================

In release 1.0 ``make check-views`` failed on one item. OpenSTA read the top's functional setup slack at SS as
+47.7 ps from the hand-off netlist, SPEF and constraints, against +45.0 ps recorded by the router's timer when it
wrote them. On the router's worst path (``u_select.slot_hit_q[36]`` to ``u_select.counter[58]``) OpenSTA read
+65.5 ps, and most of the 20.5 ps lay in three AO and OA cells at equal slew and load.

We worked that path cell by cell in three sessions on the release layouts: the router as the writer ran it, the
router with one setting changed, and OpenSTA on the views. The layouts are those of the clean checkout of
``41730f8``. The main build's final databases are byte-identical to that checkout's (sha256 of
``capstan_dru.odb`` and of the tree stage's database).

Cause
-----

The router times the inputs of a gate that carry one net as switching together, and adds a delay to each arc from
such an input. OpenSTA, and sign-off's timer, time each input alone. The three cells each have two inputs on one net:

.. list-table:: Arcs on the worst path at SS, as each session binds them
   :header-rows: 1

   * - Cell
     - Tied inputs
     - Arc
     - Input slew
     - Pi model, Ceff
     - Table delay
     - Joint term (router)
     - Delay with derate, router
     - OpenSTA
   * - ``_073284_`` ``OA331x1_ASAP7_75t_L``
     - A2, A3
     - A2 fall to Y fall
     - 113.0 ps
     - C2 0.12, R 0.16, C1 2.02, Ceff 2.12 fF
     - 67.38 ps
     - 11.32 ps
     - 82.63 ps
     - 70.76 ps
   * - ``_073314_`` ``AO221x1_ASAP7_75t_SL``
     - A1, B2
     - A1 rise to Y rise
     - 91.8 ps
     - C2 0.02, R 0.05, C1 2.70, Ceff 2.70 fF
     - 49.90 ps
     - 3.09 ps
     - 55.64 ps
     - 52.39 ps
   * - ``_073400_`` ``OA331x1_ASAP7_75t_L``
     - A1, B1
     - A1 fall to Y fall
     - 20.3 ps
     - C2 0.07, R 0.10, C1 2.00, Ceff 2.05 fF
     - 51.02 ps
     - 4.37 ps
     - 58.16 ps
     - 53.56 ps

The router's ``report_dcalc`` prints the joint term on its own line ("inputs that switch together"). The table
values, the pi models and the effective loads are the same in both timers to 0.01 ps and 0.01 fF, and each delay is
(table value + joint term) times the late derate of 1.05. Setting the router to time tied inputs one by one (its
``set_joint_inputs 0``, see the tools README) gave 70.75, 52.40 and 53.57 ps on these arcs and +65.48 ps on the
path, against OpenSTA's +65.54 ps, and +47.58 ps as the worst setup slack against OpenSTA's +47.7 ps. The three
cells account for 19.7 ps of the path's 20.5 ps. The correlation check counts five cells with tied inputs on this
path, and we did not split the remaining 0.8 ps between the other two and the slews that the joint terms change
further along.

What each comparison showed:

- Libraries. Both sessions read the kit's SS files of the AO, INVBUF, OA, SEQ and SIMPLE groups for RVT, LVT and SLVT
  (dates 211120, 220122 and 220123), the two SRAM views and the bank's SS view. OpenSTA reads the flat timing's copies
  of the SEQ files, which differ only in the clock gate's arc. Each cell bound the same Liberty cell. The router's
  ``report_dcalc`` names the LEF library (``asap7sc7p5t_28_L_1x_220121a``) in its header, but prints the same tables
  as OpenSTA's, which names ``asap7sc7p5t_OA_LVT_SS_nldm_211120``.
- Arcs. The same from pin, to pin and transition on every cell of the path. The conditional arcs of each cell are
  listed alike in both.
- Parasitics. Both read the same SPEF, which the router's extraction wrote on the final database and ``make views``
  copies unchanged. It holds grounded capacitance only, with no coupling capacitors, as full RC trees
  (``_044637_``, the net that ``_073284_`` drives, has six nodes and seven resistors). OpenSTA's default delay calculator
  (``dmp_ceff_elmore``) and the router's own reduce each tree to the same pi model and effective load, as the
  ``report_dcalc`` lines above show. No session sets a delay calculator of its own.
- Constraints. The writer read the project's functional constraints without ``test_controls_free``, so scan enable
  and test mode are held at 0 by case analysis, and the written constraints carry both ``set_case_analysis`` lines.
  The view script removed only the ``-library`` option of ``set_driving_cell`` and the SRAM derates that the writer
  repeats once for each corner's library. Derates (5% on cells and nets, 10% on the SRAMs), propagated clocks and the
  uncertainty agree. Both clock arrivals on the path and the reconvergence credit (45.66 ps) are equal.
- Versions. The router is the version that ``tools/README.rst`` names, OpenSTA is 3.1.0, and sign-off's timer is OpenROAD
  26Q2.

The writer's session had a second fault. The script that writes the constraints of each mode read the database and
the libraries but never applied the tool settings of its stage, so it ran on whatever the database held. It now
applies them after reading the database.

Fix
---

Every view session times tied inputs one by one: the bank's and the top's timing views, the constraints and the
slack they record, and the router's side of the new correlation check. The layout stages keep the router's default,
which is the more pessimistic reading for setup. The setting lives in the tool's make include, which each view rule
now lists as an input.

The bank's timing views changed with it. In its SS view 36 setup and 26 hold constraint tables and the minimum
period of ``clk`` fell, by up to 9.6 ps, 14.8 ps and 9.6 ps, and no delay table changed. The bank's layout does not
read its own views and stayed as it was. The top's stages read them. In the main build the top's synthesis,
floorplan and tree stage ran again and wrote the same databases as before, but the placement stages read the bank's
slow view without listing it, so make left the old placement in place. The clean checkout run of the release placed
and routed the top again with the new views, and the top's layout changed (run record Release 1.0.1). The top's
stages now list every bank view that they read.

.. list-table:: Before and after
   :header-rows: 1

   * - Item
     - Release 1.0
     - Fix, on release 1.0's layouts
     - Release 1.0.1, clean checkout run
   * - Top functional setup at SS recorded by the writer
     - +45.0 ps
     - +47.6 ps
     - +51.9 ps
   * - The same read by OpenSTA from the views
     - +47.7 ps
     - +47.7 ps
     - +52.0 ps
   * - Worst path of release 1.0, router and OpenSTA
     - +45.0 and +65.5 ps
     - +65.5 and +65.5 ps with the views' setting
     - not in the new layout
   * - ``make check-views``
     - fails on the top's functional setup
     - passes, correlation included
     - passes, correlation included

Correlation check
-----------------

``make check-views`` now also times the ten worst setup ends at SS and the ten worst hold ends at FF of each level
and mode in three ways: the router on the final database as the layout stages time it, the router with the view
sessions' setting, and OpenSTA on the views. Each session loads one corner. The router's sessions read the project's
constraints of the mode as the writer does, and OpenSTA reads the hand-off constraints alone. The check fails where
the router with the view setting and OpenSTA differ by more than 1 ps on an end whose worst path runs between
registers, or where their worst such ends differ. It passed on release 1.0's layouts in the main build and in the
clean checkout run of release 1.0.1.

Two causes remain in the table, and each end is marked with its own:

- Joint inputs. The top's functional setup ends in the engine select read worse in the router with its default, on
  paths with three to six cells whose inputs are tied: up to 20.5 ps on release 1.0's layouts and up to 7.4 ps on
  release 1.0.1's (``u_select.group_key_q[6]`` to ``[8]``). All other ends of the table are within 1.0 ps.
- Port budgets. On the bank's output ports OpenSTA reads 24.7 to 24.9 ps more slack than the router, whatever the
  setting. The router counts the budget from the reference pin's early clock arrival with the early derate and
  credits reconvergence, where OpenSTA takes its late arrival (221.4 ps after the edge at SS) with no credit; and
  the router's session, which loads SS alone, names another reference pin (``u_order.cost[412]``) than the hand-off
  constraints (``u_stage.g_entry[4].data[113]``). The pin choice alone is the -1.6 ps on ``u_order.credits[2]``,
  whose worst path starts at ``cand_credit``. Sign-off times with OpenSTA, so its reading of the budgets is
  OpenSTA's. Since the run record Port budgets in the views correlation, each session also reads these ends like
  for like, from the late arrival at the hand-off reference pin with no credit, and the check holds them to the
  1 ps tolerance on that reading: they agree within 0.2 ps.

Sign-off's figures extract the layout again with its own rules, so they differ from both timers by a few ps. In
the clean checkout run of release 1.0.1 sign-off read the top's functional setup as +54.8 ps and its shift setup
as +294.9 ps, where OpenSTA read +52.0 ps and +303.5 ps on the views (+51.7, +268.7 and +282.5 ps on release 1.0's
layouts). The project does not reproduce them. The table below was written by the check from the layouts of the clean checkout run of
commit ``e644505``, with sign-off's figures from the same run; its column Like for like was added by the check of
the run record Port budgets in the views correlation, on a copy of that run's build, and every other figure is
as that run's check wrote it. Commit ``7999ff4`` holds the same table of release 1.0's layouts.

.. include:: excerpts/2026-12-21-correlation.rst

``make check-views-bad`` now also times the bank's functional setup by hand-off constraints whose setup uncertainty
on ``clk`` is 20 ps instead of 25 ps, and the check stops on each register end, and on each budgeted port end
like for like, that OpenSTA then reads 5 ps better.

Not checked
-----------

- The hold side of the port budgets. No port end is among the ten worst hold ends of either level.
- Paths outside the ten worst ends of each level, mode and check.
- The typical corner.
- Whether the router's joint term or the single-input arcs come closer to a transistor-level simulation of such a
  cell. The Liberty files have no tables for inputs switching together.
