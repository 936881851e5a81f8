Spare checks after the first metal-only ECO
===========================================

Release 1.2.1 is a metal-only ECO of the top. Its patch stage joins 15 spares of the top into the logic, for the
``FULL_SET_WAITS`` mark and the ``REVISION`` read, and writes a patch record with one line for each of them:
instance, cell and use. One of them is a register (``spare_1_6_reg0``, ``counted_register``), which joins a ``clk``
chain between two functional flops, followed by the spare inverter ``spare_1_6_inv1`` so that the chain keeps its
polarity. The spares report, the spares list and the scan shift check all took every spare to be unused. We ran
them on the development patch of the top, the patch stage's database, DEF and record with the changed nets not yet
routed, and changed each of them to read the record.

Cause
-----

On the patched top the three checks gave:

.. code-block:: text

   FAIL spares: 56 groups of 16 roles, 896 cells, 112 registers on clock leaves, 35 faults of role, placement, tie or clock
   spare fault: spare_0_7_and0/A is on _17057_, not spare_0_7_tie_net
   FAULT spare register spare_1_6_reg0 is on chain 6
   SCAN TRACE FAIL

The spares list was written without a complaint and equalled release 1.2's line for line, so it showed none of
the 15 spares as used.

Fix
---

- The spares report (rule ``spares`` of ``make check-targets``) reads the record from ``TARGETS_SPARES_USED``, which
  the make include sets to ``build/capstan_dru/patch/used_spares.txt`` where that file exists. The bank and an
  unpatched top have no record, and every spare must then be unused. Each used spare is reported with its cell,
  group and use. A spare wired but not in the record fails, and so does a recorded spare that is still tied, has an
  input open or drives nothing. Every spare, used or not, is compared with the spare stage DEF for cell, place,
  orientation and placement status.
- The reach is judged to the groups that still hold an unused gate or register and to the unused registers, with the
  used spares counted as logic. The reach to the nearest unused spare of each cell is reported and not judged
  (specification, section Spare cells).
- The spares list takes the record as an optional argument, which ``make views`` passes at the top, and adds a last
  column with each spare's use. It stops on a wired spare that the record does not name, and on a record that names
  a spare the DEF does not hold or that is still tied. The bank's list, written without a record, is unchanged.
- The scan shift trace takes the record (``--used-spares``, ``SCAN_TOP_USED_SPARES``). A used spare register counts
  as a functional register and must be on a chain, and an unused one on a chain still fails.

.. code-block:: text

   spares used spare_1_6_reg0 SDFHx1_ASAP7_75t_R in spare_1_6 for counted_register
   PASS spares: 56 groups of 16 roles, 896 cells, 15 used by the patch record, 0 faults of role, placement, tie, use or clock
   PASS spares: every one of 60787 cells within 19.98 um of a spare group with unused cells (farthest u_egress_east._0388_ at 259.740 149.985 um), at most 20.0 um
   PASS spares: every one of 60787 cells within 19.68 um of an unused spare register (farthest u_egress_east._0388_ at 259.740 149.985 um), at most 20.0 um
   PASS spares: 896 spares compared with /var/cache/capstan-build/capstan_dru/spares/capstan_dru.def: 0 moved, 0 resized, 0 changed status, 0 removed, 0 added
   45 chains, 36446 of 36446 scan flops chained (used spare registers: 1), 0 flops without scan, 335 spare registers off the chains
   used spare register spare_1_6_reg0 (counted_register) is flop 113 of chain 6, between u_commit.full_set_waits[10]$_DFFE_PP_ and u_commit.full_set_waits[11]$_DFFE_PP_
   chain 6: clk, 923 flops, not inverting, 1004 bits compared, 0 mismatches

Chain 6 held 922 flops and 934 inversions in release 1.2, and holds 923 and 936 with the register and its inverter,
so its polarity is kept.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure, top
     - Release 1.2
     - Patched top, release 1.2.1 development patch
   * - Spares used, faults of the spares report
     - 0 and 0
     - 15 and 0 (35 before the change)
   * - Groups with unused cells, unused registers
     - 56 and 112
     - 56 and 111
   * - Reach to a group with unused cells (judged)
     - 19.98 um
     - 19.98 um
   * - Reach to an unused register (judged)
     - 19.68 um
     - 19.68 um
   * - Reach to the nearest unused ``OR2x2`` (4 used)
     - 20.44 um
     - 30.00 um
   * - Reach to the nearest unused ``NAND2x1``, ``AND2x2`` (2 used each) and ``NOR2x1`` (1 used)
     - 22.68, 22.03 and 22.36 um
     - 27.84 um each
   * - Reach to the nearest unused ``AOI22x1`` (2 used) and ``OAI22x1`` (1 used)
     - 20.87 and 21.41 um
     - 27.51 and 27.62 um
   * - Reach to the nearest unused ``INVx1``, ``INVx3`` (1 used each), ``BUFx2``, ``BUFx4``, ``XOR2x2``,
       ``XNOR2x2`` and ``HB4xp67``
     - 21.98 to 23.36 um
     - unchanged
   * - Functional flops on the chains
     - 36,445
     - 36,446

The judged reach did not move, because no group lost all its gates. The reach by cell was above 20 um for every
cell but the register already in release 1.2, and in the bank for ``INVx1``, ``INVx3`` and ``HB4xp67`` (20.25 to
20.47 um). After the patch the nearest unused ``OR2x2`` is 30 um from some cells around the four groups that gave
theirs, so the next patch near them takes that function from a farther group or builds it from other cells.

Runs
----

- Netlist of the patched top: the router's ``read_def`` and ``write_verilog`` with taps, fill and decap left out,
  by hand in the build folder, then ``make scan-shift SCAN_TOP_NETLIST=... SCAN_TOP_USED_SPARES=...`` on it with the
  bank's routed netlist: both levels pass the trace and the shift simulation. The same run on release 1.2's top
  without a record passes as before (36,445 flops).
- ``make scan-shift-bad``: the rewired and spliced cases fail as before. A record that names the bank's
  ``spare_0_0_reg0``, which is on no chain, fails the trace, and the same record on the netlist where that register is
  spliced into chain 3 passes the trace and the shift simulation.
- ``make check-targets`` and ``make check-targets-bad`` with ``TARGETS_DB_capstan_dru`` set to the patch stage's
  database, ``TARGETS_SPARES_USED_capstan_dru`` to its record and release 1.2's levels otherwise: both levels pass,
  and every bad case fails its rule, the three new ones among them (a spare buffer wired ahead of a scan input and
  left out of the record, the record's last spare tied again, and one input of an unused spare on a logic net).
  Release 1.2's top without a record passes every rule as before.
- The spares list on the patched DEF with its record marks the 15 spares, and on both levels' release 1.2 DEFs
  without a record it equals ``doc/spares_dru_bank.txt`` and ``doc/spares_capstan_dru.txt``. The two spares list
  cases of ``check-views-bad`` were run alone, not the whole target.

Not run or not checked
----------------------

- The patched top was not routed, so the target check read release 1.2's extraction with it. The 34 changed nets
  have stale or no parasitics (121 warnings), and the clock, SLVT and die figures of that run are release 1.2's.
  With estimated parasitics instead, the insertion delay of ``clk`` read 516 ps against its 416.5 ps limit, from the
  estimate of the routed clock nets and not from the patch.
- ``doc/spares_capstan_dru.txt`` is still release 1.2's. It is written again by ``make views`` from the routed
  release 1.2.1 top.
- ``make scan-shift`` takes the top's netlist from the layout stages ahead of fill. The patch stage's netlist holds
  fill and decap cells, which have no simulation model, so the patched top's netlist must be given with
  ``SCAN_TOP_NETLIST`` until the flow writes one without them.
- The case that ties a recorded spare again needs the top's patch record, and on an unpatched top it stops, so
  ``make check-targets-bad`` fails there.
- The reach by cell is not judged, and no rule yet bounds how far a later patch may have to go for a given cell.
