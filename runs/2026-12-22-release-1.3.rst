Release 1.3
===========

Release 1.3 is the 1.3 GHz grade of the block: the function, ports, registers and floorplan of release 1.2.1, with
``clk`` at 769 ps. Both levels are laid out again from the RTL, which is release 1.2.1's. The specification's
section Release 1.3 speed grade gives the plan and the rate arithmetic, and run record Release 1.3 timing at 769 ps
the first runs at the new clock.

We cloned commit ``b525c8c`` into a new folder with an empty build folder and ran ``make signoff``, then ``make
views``, ``make check-views`` and ``make check-views-bad``, and ``signoff run --release`` for both levels, in that
checkout. Our own build reached the same databases by partial runs, and its DEF and GDS files of both levels equal
the clean checkout's byte for byte.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Time, first run and repeat
     - Result
   * - ``make signoff``
     - ``b525c8c``
     - 2,626 s; 4,839 s
     - SIGNOFF PASS ``dru_bank`` (28 checks) and ``capstan_dru`` (29 checks); scan shift, four-state after reset, flat timing and layout targets pass
   * - ``make views``
     - ``b525c8c``
     - 745 s; 1,196 s
     - views of both levels written, pin order and spares lists as committed
   * - ``make -j3 check-views``
     - ``b525c8c``
     - 928 s; 1,443 s
     - PASS: budgets, loads of abstract, netlist and GDS, correlation, drop-in at both levels
   * - ``make -j3 check-views-bad``
     - ``b525c8c``
     - 116 s; 189 s
     - PASS: every bad case stops on its own message
   * - ``signoff run --release``, ``dru_bank``
     - ``b525c8c``
     - 264 s; 557 s
     - SIGNOFF PASS, 29 checks
   * - ``signoff run --release``, ``capstan_dru``
     - ``b525c8c``
     - 2,249 s; 4,006 s
     - SIGNOFF PASS, 30 checks

The first run's build folder was lost with the machine before its excerpts were written, so the commit was run
again in a new clean checkout in a later session, with the same steps. The repeat wrote the same four database files
(``sha256sum -c`` on ``eco/release-1.3.sha256``: all OK), the same ``runs/signoff.csv`` and the same pin order and
spares lists. Its times are longer, and the first run's per-check times were not kept, so the cause was not read;
in the repeat the top's sign-off took 3,660 s, its constraint checks ending after its DRC check. The excerpts ``runs/excerpts/2026-12-22-release-1.3-*-signoff.txt``
are from the repeat's ``make signoff``, and ``runs/excerpts/2026-12-22-release-1.3-release-*-signoff.txt`` from its
``signoff run --release``, and ``make clock-ranges`` and the views' headers of the repeat give the
clock figures of the integration notes.

An earlier clean checkout run, of commit ``2e1619e``, gave SIGNOFF PASS at both levels (28 and 29 checks) and passed
every project script in 3,033 s, but its bank was no drop-in: the pin placer had moved all 910 of the bank's signal
pins on the netlist synthesized at 769 ps (below). Release 1.3 is the run above.

Changes on the way
------------------

The released flow at 769 ps closed setup in every class and missed hold at 276 bank inputs (run record Release 1.3
timing at 769 ps), which the bank's new ECO stage on extracted wires mended. Four more faults came up in the runs
that followed, each at a check of the project's own:

- Die. 0.6% more cell area at 769 ps made the floorplan ask for a band of 76.68 um at ``band_utilization`` 0.58, a
  die of 299.52 by 300.24 um (89,928 um2, over the 89,800 um2 target) and north pins off the chip's floorplan
  (``FAIL die``). The ceiling is 0.59 now, which gives the released 76.14 um.
- Spare reach. On 19 um tiles a cell beside the flow SRAMs' halos lay 19.90 um from a group. On 18 um tiles the east
  end of the band lay 31.5 um from one, because a group clamped to the end of a free stretch was snapped up to a
  site and left the stretch, so its grid point was dropped. The snap goes down now, and fill-in groups stand ready
  for what the grid leaves, though none was needed (specification, section Grid and count).
- Clock insertion. The top's latest register came 386.4 ps after ``clk`` at SS, over the project's bound of half the
  period (384.5 ps). The top's tree balances its registers against the banks' own, and the bank's tree was on RVT
  buffers (218.3 ps). On the top's LVT buffers the bank takes about 156 ps and the top about 331 ps.
- Bank pins. ``make check-dropin`` found every bank pin moved (by up to 33.4 um, and 395 of them reordered), because
  the pin placer follows the netlist. The bank now places its pins from release 1.2.1's pin order file, drawn by
  odb, since ``place_pin`` made the 37 nm deep M3 pins 38 nm deep.

Results
-------

- ``dru_bank``: SIGNOFF PASS, 28 checks by ``make signoff`` and 29 by ``signoff run --release``. Setup +44.3 ps at
  SS and hold +13.9 ps at FF, 11,505 cells from synthesis and 14,178 routed with spares, utilization 55.70%, SLVT
  3.5%, 35.5 mW at TT on the workload, static drop 0.31%.
- ``capstan_dru``: SIGNOFF PASS, 29 checks by ``make signoff`` and 30 by ``signoff run --release``. Setup +24.8 ps
  and hold +7.9 ps, 48,242 cells from synthesis and 62,838 routed with spares, SLVT 14.6%, 209.5 mW at TT with the
  four banks (162.3 mW of it the banks and SRAMs as their views give it), static drop 1.67% on ``VDD``.
- Project checks in ``make signoff``: scan shift through all 45 chains, the four-state run after reset, flat timing
  (func: SS setup +25.3 ps and hold +16.1 ps, FF setup +110.6 ps and hold +7.9 ps; shift: setup +305.4 ps at SS and
  +492.4 ps at FF) and the layout targets with the spares report (bank 43 groups of 16 cells, reach 17.74 um to a
  group and 17.12 um to a register; top 83 groups, 18.28 and 17.47 um; limit 19 um) all passed.
- ``make check-views`` passed: the budgets, abstract, netlist and GDS loads, the timer correlation, and ``make
  check-dropin`` at both levels (outline and 912 bank pins, 2,891 top pins and both pin order files as release
  1.2.1's). ``make check-views-bad`` passed, each bad case stopping on its own message.
- ``make bench`` at 769 ps (our build, same RTL and testbench): every run passes; ``workload`` 2.0000 cycles a
  header in and out with 64 flows, ``turnover`` 2.0887 in and 2.0908 out (11 headers met a full set), which is
  622.6 and 622.0 Mpps. The release latency test gives 7 cycles from every bank.
- Energy a header is the top's power at one header per two cycles (1,538 ps): 209.5 mW times 1.538 ns is 322 pJ,
  against 329 pJ for release 1.2.1 at 1,666 ps. Power rose 6.0%, less than the clock's 8.3%.

Before and after
----------------

Release 1.2.1's class figures are from its clean checkout run's sign-off folders at 833 ps, timed by ``make
slack-classes`` with that release's constraints. Release 1.3's are from our build's layouts, which equal the release
run's. Each class gives its worst setup slack at SS in mode func, at the top unless it says otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2.1, 833 ps
     - Release 1.3, 769 ps
   * - Engine select loop
     - +55.7 ps
     - +46.5 ps
   * - North inputs and outputs
     - +54.9 ps
     - +24.8 ps
   * - Crossbar to the banks
     - over +100 ps
     - +81.6 ps
   * - Release arbiter and egress
     - over +100 ps
     - +54.4 ps
   * - Flow table and SRAMs
     - +74.4 ps
     - +47.1 ps
   * - Bank ports, bank alone
     - +71.4 ps
     - +44.3 ps
   * - Bank internal, bank alone
     - +57.9 ps
     - +50.4 ps
   * - Sign-off setup and hold, bank
     - +57.9 and +7.4 ps
     - +44.3 and +13.9 ps
   * - Sign-off setup and hold, top
     - +54.9 and +5.8 ps
     - +24.8 and +7.9 ps
   * - Flat timing, func, SS and FF (setup, hold)
     - +50.2 and +20.4 ps, +176.3 and +6.8 ps
     - +25.3 and +16.1 ps, +110.6 and +7.9 ps
   * - SLVT share, bank and top
     - 0.5%, 5.1%
     - 3.5%, 14.6%
   * - Cells, synthesis, bank and top
     - 11,379 and 47,942
     - 11,505 and 48,242
   * - Cells, routed with spares, bank and top
     - 13,670 and 61,668
     - 14,178 and 62,838
   * - Bank utilization, routed with spares
     - 55.5%
     - 55.70%
   * - Latest ``clk`` pin at SS, top (bank)
     - 364.1 ps (release 1.2, the bank's not recorded)
     - 331.0 ps (155.8 ps)
   * - Spare groups, bank and top
     - 28 and 56
     - 43 and 83
   * - Spare reach to a group and to a register, bank
     - 19.84 um
     - 17.74 and 17.12 um (limit 19 um)
   * - Spare reach to a group and to a register, top
     - 19.98 and 19.68 um (after the ECO)
     - 18.28 and 17.47 um (limit 19 um)
   * - Power at TT on the workload, bank and top (banks included)
     - 33.9 and 197.6 mW
     - 35.5 and 209.5 mW
   * - Energy a header at TT, top
     - 329 pJ
     - 322 pJ
   * - Static IR drop, worst rail, bank and top (shares 1% and 2%)
     - 0.34% and 1.59%
     - 0.31% and 1.67% (``VDD``; ``VSS`` 0.31% and 1.57%)

Released databases
------------------

.. list-table:: SHA-256 of the final databases (``eco/release-1.3.sha256``)
   :header-rows: 1

   * - File
     - SHA-256
   * - ``dru_bank.def``
     - ``f9c621a6b9362d0aa0a9f355a884627175c400215007ebfcc17ceedaa1fffd30``
   * - ``dru_bank.gds``
     - ``dfbd7f65feff3060ea2f142d3d98c3c4a164b98a0f86ac0c51726f2f2964e78b``
   * - ``capstan_dru.def``
     - ``74ac97a9ea7c7e34bd90a6bc2429dfc0db68ad02b99af85600673e9c0265aa11``
   * - ``capstan_dru.gds``
     - ``55096b6257c54ed1f4e42ac2d30389e2241d5a3580c54922293de92aa55e9772``

The databases repeat byte for byte at the pinned thread counts and tool versions of ``tools/README.rst``: our build and
the clean checkout wrote the same four files. ``eco/release-1.3.sha256`` records them with the commit, and ``make
base`` rebuilds release 1.3 from that commit and compares them, as the base of a later metal ECO.

Not done or open
----------------

- The rate with flow turnover stays open in ``signoff/pending`` (2.0887 cycles per header in and 2.0908 out at
  769 ps, 622.6 Mpps in, design review S1). The turnover run's cycle count is a sample that changes with the period.
  The simulator was not run on it at 769 ps.
- The ring-timed measurement of the configuration copy over 600 short resets was not repeated at 769 ps.
- The north ports keep the least setup margin at the top (+24.8 ps), and the top's clock insertion is 53.5 ps inside
  its bound. The top's SLVT share went from 7.5% to 14.6% between two layouts that differed only in the bank's pin
  shapes, so the flow's choice of threshold swings by several points from run to run.
- Fill-in spare groups were not needed in the release, so their placement has run only in the trial layouts.
- The commit stage's ``is_tail`` mutant stays proved invisible under a stated assumption, as in release 1.2.1.
- Both releases were rebuilt on one machine with one set of tool versions.
- CI (``.ci/run`` on a clean clone with an empty ``HOME``) failed on ``f788c42`` at the floorplan check, whose bank
  utilization window was the project's own 53 to 55% (55.01% at detailed placement at 769 ps). The window is the
  specification's 54% within 3 points since ``bd998e2``, and CI passed on ``bd998e2`` in 744 s.
