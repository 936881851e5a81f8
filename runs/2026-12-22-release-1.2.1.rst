Release 1.2.1
=============

Release 1.2.1 is the first functional change made in metal alone on the spares of release 1.2: ``FULL_SET_WAITS``
counts headers that met a full set instead of commit cycles, and a read-only ``REVISION`` register at top address
0x01 reads 0x0121. The RTL changed first (specification, section RTL freeze), the new top was synthesized as the
reference of the proofs, and the released top of release 1.2, rebuilt from its commit and checked against its
record, was patched by ``make patch`` and ``make eco-route``. The bank is release 1.2's.

We cloned commit ``99e7bba`` into a new folder with an empty build folder and ran ``make signoff``. The hand-off
checks and the release bars then ran in the same checkout at ``12ae28e``, whose changes since ``99e7bba`` (the
specification, the tools README and the recorded figures) ``make signoff`` does not read.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Time
     - Result
   * - ``make signoff``
     - ``99e7bba``
     - 2,911 s
     - the base rebuilt from ``aeb009a`` and matching all four release checksums; SIGNOFF PASS for ``dru_bank``
       (28 checks) and ``capstan_dru`` (30 checks, the frozen check among them); scan shift through 45 chains (36,446
       functional flops, the used spare register on chain 6), the four-state run after reset, flat timing in both
       modes at both corners and the layout targets with the spares report passed. The target exits 0.
   * - ``make views``
     - ``12ae28e``
     - 713 s
     - every view written; the pin order files and both spares lists equal the committed ones, the pin order files
       release 1.1's
   * - ``make -j3 check-views``
     - ``12ae28e``
     - 965 s
     - passed: the budget check at both corners in both modes, the access route, the abstract, netlist and GDS loads
       of both levels (the top's register slack +50.0 ps setup and +26.0 ps hold at SS in both timers) and the
       correlation check
   * - ``make -j3 check-views-bad``
     - ``12ae28e``
     - 127 s
     - every bad case failed its check as expected (11 cases, the spares list's record naming a spare that the
       DEF lacks among them)
   * - ``signoff run signoff/dru_bank.toml --release``
     - ``12ae28e``
     - 271 s
     - SIGNOFF PASS ``dru_bank``, 29 checks (the figures record among them)
   * - ``signoff run signoff/capstan_dru.toml --release``
     - ``12ae28e``
     - 2,348 s
     - SIGNOFF PASS ``capstan_dru``, 31 checks (the figures record and the frozen check among them)
   * - ``.ci/run`` on a clean clone with an empty home folder
     - ``12ae28e``, ``5073382``
     - 504 s, 466 s
     - passed

Our own build ran ``make signoff`` at ``99e7bba`` as well (2,770 s, the same verdicts and figures), and the bad
cases of every check that this release adds or changes: ``make patch-bad``, ``make base-bad``, ``make
eco-route-bad``, ``make eco-masks-bad``, ``make check-targets-bad``, ``make scan-shift-bad`` and ``make
check-views-bad``, each case failing its check as expected. The testbench's bad cases (``make bench-bad``, 16 cases)
ran on the final testbench before the clean run, each
caught by a check of the bench itself.

Sign-off's frozen check against the rebuilt base, from the clean run:

.. code-block:: text

   frozen:base_layers  pass  0 changes
   frozen:placement    pass  0 changes
   frozen:pins         pass  0 changes
   frozen:pin_order    pass  0 changes
   frozen:outline      pass  0 changes
   frozen:clock_tree   pass  0 changes
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 37

The check lines and key items of both levels are in the release 1.2.1 excerpts in ``runs/excerpts/``. The views
of the bank are release 1.2's byte for byte (LEF, Liberty at three corners, GDS, netlist, SPEF and constraints). Its
budgets files, which are widened from flat timing of both levels, change in two groups: the ring output budget by
0.1 ps and the scan output budgets by 1.5 ps, the same shift of the top's reference register as in section
Figures. The correlation table of the hand-off checks:

.. include:: excerpts/2026-12-22-release-1.2.1-correlation.rst

Patch
-----

The patch stage maps the RTL change onto spares by hand-written rules and finds every spare by query. Three tries
decided its final form, each judged by sign-off's logic checks and the routing stage on our build.

The first mapping (15 spares, commit ``a687c07``) ORed the revision read into the D pins of ``ring_out_data`` bits
0, 5 and 8. Sign-off's equivalence check against the new RTL's synthesized netlist failed on exactly those three
registers:

.. code-block:: text

   fail registers: 3 of 18482 registers' next states differ from the synthesised netlist: u_ring.ring_out_data[0],
   u_ring.ring_out_data[5], u_ring.ring_out_data[8]

The OR stood after the registers' synchronous reset, so a stale read could set the bits in a ring reset, which the
RTL does not allow. The revision read now includes the released ring reset (``net11363``, the top's synchronized
ring reset), and the check passes with every register matched, the mark register among them.

The second mapping passed the logic checks, but the routing stage showed that it would remake thirteen masks (M1 to
M7, V1 to V6): a changed net loses all its old wires, and six of the base nets that it joined reached M5 to M7 (the
inverted ``commit_fire`` ``_22577_``, the reset buffer ``_22711_``, the ring reset ``net4959`` and the read word's
nets on both sides of its AND4). The patch now takes each signal where its released wires stay on M1 to M4: the
``commit_fire`` AND2 output ``net8844`` (M1 and M2), the reset buffer beside ``rst_top_n`` (``net8238``, M1 to M3),
a ring reset copy on M1 to M4, and the OA222 term of each AND4 (M1 to M3), gated with ~revision read before the AND4
instead of after the inverter. It takes 18 spares of four groups, three more than the first mapping.

The third try routed on M2 to M4 but left three markers between a changed net and group 0_7's tie net, each at the
output of one of the group's inverters, whose neighbour's input is on the tie net:

.. code-block:: text

   Lef58EolKeepOut | srcs: net:eco_revision_term_5 net:spare_0_7_tie_net | bbox = (146.2190, 119.7180) - (146.2450, 119.7180) on Layer M2

Calling the router again from its wires did not clear them, and routing on M1 to M4 cleared them but left wire
loops on M1 between the joined input pairs of an OAI22, which the wiring check refuses. Both inverters of group 0_7
are therefore left unused, and the patch took inverters of groups 0_8 and 1_7. The route then closed on M2 and M3
alone, with no marker on a changed net and no wiring fault.

.. list-table:: Development runs of the top (our build)
   :header-rows: 1

   * - Try
     - Spares
     - Changed nets
     - Logic checks
     - Route
     - Masks
   * - first mapping
     - 15
     - 34
     - equiv fails on 3 registers
     - not run
     - not run
   * - reset in the revision read
     - 15
     - 34
     - pass
     - M2 to M4, 0 markers
     - 13 (M1 to M7, V1 to V6)
   * - base nets on M1 to M4, inverters of 0_7
     - 18
     - 37
     - pass
     - M2 to M4, 3 markers
     - not reached
   * - inverters of 0_7 left unused
     - 18
     - 37
     - pass
     - M2 to M3, 0 markers
     - 7 (M1 to M4, V1 to V3)

Changed nets
------------

The 37 nets whose pins changed, and only these, were routed again. 21 are new. The others are the base nets that
the patch joins, four tie nets and the scan chain's net at the join:

.. code-block:: text

   _04634_ _17054_ _17056_ _17057_ _27905_ _27912_ _27921_ _27928_ _27986_ _28007_ _35904_ net11363 net8238 net8844
   net975 spare_0_7_tie_net spare_0_8_tie_net spare_1_6_tie_net spare_1_7_tie_net
   eco_full_set_clear eco_full_set_count_enable eco_full_set_counted_n eco_full_set_counted_next
   eco_full_set_counted_scan eco_full_set_meet_n eco_revision_address_not_one eco_revision_bits_1_0_one
   eco_revision_bits_3_2_zero eco_revision_low_nibble_not_one eco_revision_read eco_revision_read_n
   eco_revision_read_not_allowed eco_revision_term_0 eco_revision_term_5 eco_revision_term_5_n eco_revision_term_8
   eco_revision_term_8_n

The DEF check found 65,744 other nets and 128,667 components as released, and the mask report these differences
from release 1.2's GDS, which are the masks that the revision remakes:

.. code-block:: text

   layer  name         removed     added   area_um2
   19/0   M1                76        95     0.0677
   20/0   M2               101       319     3.9396
   21/0   V1                76        95     0.0554
   25/0   V2               126       580     0.2287
   30/0   M3                73       286     5.7686
   35/0   V3                44         0     0.0190
   40/0   M4                15         0     0.4870
   masks to remake: M1 M2 V1 V2 M3 V3 M4
   PASS masks: 7 layers differ, instances and cells as released

Patch timing
------------

``make patch-timing`` on the extracted final top and the base, with each level's own parasitics (ps; setup and hold
are the worst of SS and FF):

.. code-block:: text

   final_func
   point            end                         start                 end_ps start_ps patch_ps    setup     hold
   count_enable     remap15509/A                _65340_/Y              729.6    667.6     62.0    142.7     96.6
   counted_next     spare_1_6_reg1/D            remap14365/Y           765.4    639.8    125.6    380.6     36.4
   revision_term_0  _57434_/A                   _57399_/Y             5899.9   5849.4     50.5   4197.8    123.9
   revision_term_5  _57469_/A                   _57464_/Y             6001.4   5858.0    143.4   4086.4    147.2
   revision_term_8  _57490_/A                   _57485_/Y             5941.2   5853.7     87.5   4062.5    157.4
   final_shift
   scan_join_in     spare_1_6_reg1/SI           full_set_waits[7]/QN   493.6    493.3      0.3   9830.3     28.1
   scan_join_out    full_set_waits[8]/SI        spare_1_6_reg1/QN      526.7    503.4     23.3   9803.5     37.1
   base_func
   count_enable     remap15509/A                _65340_/Y              662.0    658.0      4.0    192.3    120.8

The count enable's AND2 stands 6.1 um from the released gate that it joins and adds 58.0 ps, against about 60 ps
that the specification derives for a gate 20 um away. Most of it is the AND2's own delay, so the derived figure
holds, measured on one gate. The scan join needed no hold buffer.

Figures
-------

Release 1.2 against release 1.2.1, both from their clean checkout runs of ``make signoff`` (sign-off's figures, the
flat timing script and the layout target check):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.2.1
   * - Top setup and fast hold (sign-off)
     - +53.4 and +5.8 ps
     - +54.9 and +5.8 ps
   * - Top shift setup at SS
     - +325.2 ps
     - +326.7 ps
   * - Bank setup and fast hold
     - +57.9 and +7.4 ps
     - +57.9 and +7.4 ps (the same database)
   * - Flat timing, func SS setup and hold
     - +50.2 and +19.6 ps
     - +50.2 and +20.4 ps
   * - Flat timing, func FF setup and hold
     - +176.3 and +6.7 ps
     - +176.3 and +6.8 ps
   * - Flat timing, shift SS setup
     - +325.3 ps
     - +326.1 ps
   * - Static IR drop, bank and top (worst rail)
     - 0.336% and 1.592%
     - 0.336% and 1.594%
   * - Power at TT on the workload, bank and top
     - 33.84 and 197.11 mW
     - 33.89 and 197.64 mW
   * - Top leakage
     - 0.441 mW
     - 0.441 mW
   * - Top cells, synthesis and routed
     - 47,766 and 61,668
     - 47,942 (the new RTL, reference only) and 61,668
   * - Spares used
     - 0
     - 18 of 896 at the top, 0 in the bank
   * - Spare reach, top (unused groups and registers)
     - 19.98 and 19.68 um
     - 19.98 and 19.68 um
   * - Clock insertion and skew at the top
     - 364.1 and 16.5 ps
     - 364.1 and 16.5 ps
   * - Frozen check (cells added, removed, resized, moved; nets routed again)
     - not run
     - 0, 0, 0, 0; 37

The top's worst setup end is the same port path as in release 1.2 (``ret3_last`` to ``u_xbar.head_last[3]``), and
its cells and wires are as released. Sign-off counts the input budget from the clock arrival of a reference
register near the mean over the port registers, and took ``u_ingress.g_slot[0].g_half[0].half_data[234]`` (386.1
ps) instead of release 1.2's ``u_egress.out_data[342]`` (387.6 ps), so the path reads 1.5 ps better. The power
figures come from the new testbench's workload run, whose activity differs a little from release 1.2's.


Released databases
------------------

Release 1.2.1's top, from the clean checkout run, and the bank, which is release 1.2's:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``build/capstan_dru/final/capstan_dru.def``
     - 89,929,347
     - ``d80927f3aa3bf379e763c2ee2e271e8db8a99399e43aad000cba7afd2ceccec6``
   * - ``build/capstan_dru/final/capstan_dru.gds``
     - 128,622,782
     - ``d46e0f3c7a505d2bf1b1563b604cd54e19775f76667f7692e2e38414a65160d9``
   * - ``build/dru_bank/final/dru_bank.def``
     - 21,616,777
     - ``2a132ce363d29571a99241260c67548772d2f10cc6ab08808a8ea750966572ca``
   * - ``build/dru_bank/final/dru_bank.gds``
     - 25,620,446
     - ``bebacd8d9be58eb3c1f7b60b73ea2fed4e2037b61f0dfeafacff50c8a883d613``

Our own build, which reached the same commit through several partial runs, holds the same top DEF and GDS byte for
byte.

The base needs the tool versions and thread counts of tools/README.rst, section Release 1.2 base, under which it
repeated release 1.2's four checksums; the patch, route and final stages run on the same tools, with the route and
final stages on eight threads pinned to cores 0-5, 13 and 14, and the patch stage on six threads pinned to cores
6-11.

Not done or open
----------------

- The rate with flow turnover stays open in ``signoff/pending`` (2.0522 cycles per header in and 2.0481 out, design
  review S1), and sign-off's mutant check still counts the commit stage's ``is_tail`` mutant as a survivor, which
  ``make prove-mutants`` proves invisible under its assumption. Sign-off drew no mutant in the new logic. Four
  mutants made by hand on copies of the RTL (a count in A cycles, ``cmp_valid`` dropped from the count, ``data_word``
  dropped from the revision read, a limit of 0x7FFF) were each caught by the bench, the last only by ``make bench``.
- The mark's clear on a core reset cannot be seen at the ports: after a reset the flow table is empty, and the
  commits that fill a set again clear the mark anyway. A bad case that kept the mark through a reset passed run
  ``r4`` and was dropped, so a mutant there would survive or be proved equivalent.
- Saturation at 0xFFFF is driven only by ``make bench`` (run ``skew_full``, about 300,000 cycles), not by sign-off's
  twelve runs. After an egress stall (runs ``r2``, ``r3``, ``backpressure``) the bench bounds the count instead of
  predicting it.
- The simulator and Verilator disagree on run ``turnover`` (2.0715 against 2.0522 cycles per header in, 8 against 5
  headers that met a full set), as they did on release 1.2's bench. The figures above are Verilator's, which sign-off
  uses.
- The patch delay was measured on one ``clk`` gate with a base counterpart (58.0 ps at 6.1 um). The derived 60 ps at
  20 um is not measured at that distance.
- The two inverters of the top's group 0_7 could not be routed on M2 to M4 and are left unused. A route on M1 to M4
  cleared their markers but left loops on M1, which the wiring check refuses.
- Every changed net loses all its old wires, so the tie nets alone make M4 and V3 change in any spare ECO of this
  top. Keeping the wires of nets that only gain pins was tried by the routing stage's first version and failed in
  the router, and was not tried again.
- In the held routing session the router reports about 1,000 markers between held wires and the clock-rule
  blockages. None names a changed net, the stage counts them apart, and the spliced DEF's own rule check finds none.
- The scan join met hold without a hold buffer, so the hold fix that the plan allows was not needed and not
  exercised.
- The base and the release 1.2.1 databases were rebuilt on one machine with one set of tool versions.
