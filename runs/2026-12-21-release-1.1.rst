Release 1.1
===========

Release 1.1 is the square die: the top is 299.52 by 299.70 um (89,766 um2) instead of 299.52 by 323.46 um, with its
band of top logic at 76.14 um (run record Square die) and each bank pair's egress beats merged beside the pair (run
record Egress pair merge). The bank is the layout of release 1.0.1.

We cloned commit ``4dfbe43`` into a new folder with an empty build folder and ran ``make signoff``. The hand-off
checks that followed first failed in our own build on the new outline (below), so their scripts changed, and the
clean checkout moved to commit ``729d719`` for them. Between the two commits only ``scripts/access_route.tcl``,
``scripts/access_connect.py``, ``scripts/correlation_ends.tcl``, the two access bad cases in ``tests/cases/`` and
``tools/README.rst`` changed, and ``make signoff`` reads none of them. ``signoff run --release`` of both levels ran
beside ``make check-views``, one level after the other.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Time
     - Result
   * - ``make signoff``
     - ``4dfbe43``
     - 3,541 s
     - SIGNOFF PASS for ``dru_bank`` (28 checks) and ``capstan_dru`` (29 checks). Scan shift through 6 bank chains
       and 45 top chains (36,445 flops), the four-state run after reset (RTL and netlist, resets of 1 and 8
       cycles), flat timing in both modes at both corners and the layout targets of both levels, the die of at
       most 89,800 um2 among them, passed. The target exits 0.
   * - ``make -j3 check-views``
     - ``729d719``
     - 1,793 s, beside the release run
     - passed: the budget check at both corners in both modes, the access route (71 pins, 8 of 8 nets over the top,
       0 DRC), the abstract, netlist and GDS loads of both levels and the correlation check
   * - ``make -j3 check-views-bad``
     - ``729d719``
     - 211 s
     - every bad case failed its check as expected (8 cases)
   * - ``signoff run signoff/dru_bank.toml --release``
     - ``729d719``
     - 418 s
     - SIGNOFF PASS ``dru_bank``, 29 checks (the figures record among them)
   * - ``signoff run signoff/capstan_dru.toml --release``
     - ``729d719``
     - 3,217 s
     - SIGNOFF PASS ``capstan_dru``, 30 checks (the figures record and the outline goal among them)

Sign-off's lines and key items of ``make signoff`` are in the release 1.1 excerpts of each level in
``runs/excerpts/``, written by ``make signoff-excerpt`` from that run, and its figures in ``runs/signoff.csv``. The
bank's 23 figures there equal release 1.0.1's, and so do its layout targets (utilization 55.26%, SLVT 0.5%, clock
insertion 214.4 ps and skew 18.7 ps): its layout was not redone. Its GDS, abstract, timing views, netlist, SPEF and
constraints in ``build/views`` have release 1.0.1's checksums. Its budgets files do not, since they are widened
from flat timing with the new top (integration notes, section Views).

Figures
-------

.. list-table:: Top, release 1.0.1 against release 1.1 (clean checkout runs of ``e644505`` and ``4dfbe43``)
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1
     - Source
   * - Die
     - 299.52 by 323.46 um
     - 299.52 by 299.70 um
     - sign-off, layout target check
   * - Setup, functional, SS
     - +54.8 ps
     - +33.6 ps (``u_cost.hdr_length[7]`` to ``u_cost.rd_upper[11]``)
     - sign-off
   * - Hold, functional, FF
     - +8.0 ps
     - +2.8 ps (``in_data[371]`` to ``u_ingress``)
     - sign-off
   * - Setup, shift, SS
     - +294.9 ps
     - +298.0 ps
     - sign-off
   * - Flat timing, functional: setup and hold at SS, setup and hold at FF
     - +54.3, +19.1, +172.6, +8.3 ps
     - +33.0, +9.5, +170.0, +3.1 ps
     - flat timing script
   * - Static IR drop, VDD and VSS
     - 1.484% and 1.546%
     - 1.590% and 1.489%
     - sign-off
   * - Power at TT on the workload
     - 198.5 mW
     - 197.0 mW
     - sign-off
   * - Cells: synthesis (``synth_cells``) and the layout target check
     - 47,044 and 61,131
     - 47,817 and 60,912
     - sign-off, layout target check
   * - Cell area and wirelength
     - 11,081.1 um2 and 1,107,000 um
     - 11,014 um2 and 1,001,200 um
     - sign-off
   * - SLVT share
     - 6.5%
     - 5.5%
     - layout target check
   * - Clock insertion and skew of ``clk``
     - 394.6 ps and 17.6 ps
     - 390.3 ps and 18.9 ps
     - layout target check

Hand-off checks
---------------

Two of ``make check-views``'s own steps failed on the new outline in our build before the clean checkout ran them,
and both were mended in their scripts, not in the design:

- The access check routes a parent outline to a sample of the top's pins. Eight of its nets run from a north pin
  to a port on a side edge of the parent level with an M8 gap, and the check requires some of them to cross the top
  on M8 or M9. On the near-square top the router took all eight round the top through the parent's margin, which is
  as short, and the check failed with "none of the 8 routes from the side ports crosses the top on M8 or M9". Each
  of these nets now has a port on both side edges, so the way over the top is the short one: 8 of 8 cross, with 0
  router violations and no open pin. Both bad cases still fail it (their coordinates follow the new outline).
- The correlation check compares the router and OpenSTA on the ten worst ends of each session and requires a path
  between registers among them. The top's ten worst hold ends at FF are now all input ports (``in_data`` into the
  ingress header store and return beats into the crossbar), and the check stopped. The next ten ends whose worst
  path starts at a register now join each session's list. Reading an end's slack while OpenSTA held the paths of
  ``find_timing_paths`` crashed it, so the script collects the paths first.

The correlation table of the clean checkout run, written by the check, is below. Like for like at the budgeted
ports the router and OpenSTA agree within 0.2 ps, and the largest gap at a register end is 14.0 ps
(``u_select.counter[15]``, the router's layout setting with tied inputs in four cells). The integration notes take
their guard bands from it (section Timing from the views).

.. include:: excerpts/2026-12-21-release-1.1-correlation.rst

The view arcs were compared again as in release 1.0.1: the top's SS and FF views were written a second time from
the final database of our build (the same layout) with the router's layout setting, in a scratch folder, and
compared with the released views by ``scripts/liberty_table_fall.py``. No delay or slew table changed. The
constraint tables of the released views are lower by up to 7.77 ps for setup (``ret2_data[142]``) and 12.70 ps for
hold (``ret2_data[7]``) at SS, and 4.22 ps (``ring_in_data[15]``) and 6.53 ps (``ret2_data[136]``) at FF.

Not run or not checked
----------------------

- The typical corner and the ends beyond each session's twenty are not compared between the timers.
- ``scripts/clock_ranges.tcl`` had no make target and no bad case in this run. ``make clock-ranges`` now runs it
  on a sign-off run folder, and ``make clock-ranges-bad`` shows it stopping on a missing SPEF and on a bank
  netlist that does not link.
- The clock ranges in the integration notes were measured again on this run's sign-off netlists and parasitics
  by ``scripts/clock_ranges.tcl`` in OpenSTA, one corner a session (``RANGES_*`` variables name the inputs: both
  levels' netlists and SPEF of the corner, the cells' Liberty of the corner and the top's hand-off constraints of
  the functional mode). At SS ``clk`` reaches its 35,904 pins from 294.5 to 423.1 ps and ``ring_clk`` its 560 pins
  from 271.4 to 287.6 ps. The ``ring_clk`` range lies above the router's mean arrival of 266.2 ps, which is taken
  midway between early and late arrival over the top's registers alone. ``make clock-ranges`` on this run's
  sign-off folder and hand-off constraints reproduces the ranges and gives, at SS, a late mean of 285.7 ps and a
  midway mean of 267.7 ps over the top's 368 ``ring_clk`` registers (``clk``: 18,113 registers, 410.5 and
  383.5 ps). With the hand-off SPEF of both levels as ``CLOCK_RANGES_TOP_SPEF_*`` and ``CLOCK_RANGES_BANK_SPEF_*``
  the midway means are 266.2 and 380.3 ps at SS, those of the header, and within 0.1 ps of it at TT and FF.
- Pin access was routed for 71 sampled pins only, with the router's rules.

CI (``.ci/run`` on a clean clone with an empty home folder) passed on commit ``ae591c5`` in 15 minutes 41 seconds,
beside the release runs. The commits after it change documents, run records and pictures only.
