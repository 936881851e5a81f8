Release 1.2.1 rebuild
=====================

Release 1.3 lays both levels out again from the RTL at 769 ps, and the ECO stage's base becomes release 1.3's own
database. Release 1.2.1, a metal-only ECO of the top on release 1.2's base, must still build from its release
commit. ``make base BASE_RELEASE=release-1.2.1`` takes the tree of ``99e7bba`` from git into
``build/base/release-1.2.1/src``, links its ``build`` to ``build/base/release-1.2.1/build``, and runs the release's
own make as its ``make signoff`` did before the sign-off runs: ``make base-install``, then ``make bank-final
bank-views synth-top``, then ``make top-final``. That make's own base step takes ``aeb009a`` from git. The extracted
tree has no history, so its make reaches this clone's through ``GIT_DIR``, and no file of the old commit is changed.
The four released files are then compared with ``eco/release-1.2.1.sha256``, which names the commit and holds the
checksums of the run record Release 1.2.1, section Released databases.

Rebuild
-------

One run of ``make base BASE_RELEASE=release-1.2.1`` from an empty build folder at ``4116d2d``. The machine was
shared with another checkout's sign-off timing runs, so the times are longer than on an idle machine.

.. list-table::
   :header-rows: 1

   * - Release's make
     - Time
     - Result
   * - ``make base-install``
     - 215 s
     - release 1.2 rebuilt from ``aeb009a`` inside the tree in 209 s, all four of its checksums matching
       ``eco/release-1.2.sha256``, and installed (100 files matching the install mark)
   * - ``make bank-final bank-views synth-top``
     - 7 s
     - bank and views as installed, top synthesized on them (47,949 cells)
   * - ``make top-final``
     - 162 s
     - the patch's 37 nets routed on M2 and M3 with no router violation, ``PASS def-check`` (65,744 other nets
       and 128,667 components as released), ``PASS masks`` (M1 to M4 and V1 to V3). The mask report took 127 s
   * - All, with the comparison
     - 384 s (6 min 24 s wall)
     - all four checksums match

.. code-block:: text

   match build/dru_bank/final/dru_bank.def 2a132ce363d29571a99241260c67548772d2f10cc6ab08808a8ea750966572ca
   match build/dru_bank/final/dru_bank.gds bebacd8d9be58eb3c1f7b60b73ea2fed4e2037b61f0dfeafacff50c8a883d613
   match build/capstan_dru/final/capstan_dru.def d80927f3aa3bf379e763c2ee2e271e8db8a99399e43aad000cba7afd2ceccec6
   match build/capstan_dru/final/capstan_dru.gds d46e0f3c7a505d2bf1b1563b604cd54e19775f76667f7692e2e38414a65160d9
   CHECKSUMS PASS: all 4 files match eco/release-1.2.1.sha256

The comparison also checks that the files were built from the record's commit. After a later edit of
``eco/base.mk`` the base was compared again, and the release's make found nothing to redo (3 s).

Bad cases
---------

``make base-bad BASE_RELEASE=release-1.2.1`` at ``a586288`` runs on the built base and rebuilds nothing:

.. code-block:: text

   base_bad_missing_record stops as expected:
   FAIL base: build/base/bad/missing.sha256 does not exist, so release-1.2.1 has no commit or checksums to be rebuilt against.
   base_bad_no_commit stops as expected:
   FAIL base: build/base/bad/base_bad_no_commit.sha256 names no commit (a line 'commit HASH').
   base_bad_missing_commit stops as expected:
   FAIL base: commit e468b7a0e5d0b6d2034752bc678bfa9dae40dafa of release-1.2.1 is not in this clone's history, so its databases cannot be rebuilt.
   base_bad_other_commit stops as expected:
   CHECKSUMS FAIL: the files were built from commit 99e7bbab020d8214592ec0b677a964b0b4498fb5, and build/base/bad/base_bad_missing_commit.sha256 names e468b7a0e5d0b6d2034752bc678bfa9dae40dafa
   base_bad_checksum stops as expected:
   FAIL build/capstan_dru/final/capstan_dru.gds: recorded 046e0f3c7a505d2bf1b1563b604cd54e19775f76667f7692e2e38414a65160d9, built d46e0f3c7a505d2bf1b1563b604cd54e19775f76667f7692e2e38414a65160d9
   base_bad_short_record stops as expected:
   CHECKSUMS FAIL: build/base/bad/base_bad_short_record.sha256 has no checksum of build/dru_bank/final/dru_bank.def

The first three stop before any tree is taken from git, which the target checks.

ECO checks on a stand-in release 1.3 base
-----------------------------------------

Release 1.3's record is written when the release is made, and until then ``make base`` stops:

.. code-block:: text

   FAIL base: eco/release-1.3.sha256 does not exist, so release-1.3 has no commit or checksums to be rebuilt against.

To test the ECO stage, we built a stand-in base from the tree of ``a586288`` with a stand-in record in the build
folder, given as ``BASE_RECORD`` to every make below. The build of both levels from the RTL took 207 s. The first
comparison failed on the record's placeholder checksums as it should, the record then took the built ones, and
``make base-install`` installed the base. The synthetic patch cut ``spare_2_8_buf1`` into ``_000753_`` and the NAND
and inverter of group 1_8 into ``_048007_``, and wrote a patch record of the three spares. ``make top-final
ECO_PATCH_DIR=build/capstan_dru/eco_patch`` (187 s) routed the seven changed nets on M2 and M3:

.. code-block:: text

   router_violations 0
   clock_rule_spacing_faults 0
   wiring_faults 0
   antenna_nets 0
   PASS def-check: 67115 other nets and 131536 components as released, 7 nets changed
   masks to remake: M1 M2 V1 V2 M3 V3 M4
   PASS masks: 7 layers differ, instances and cells as released

Without ``ECO_PATCH_DIR`` the ECO stops on the missing patch folder, which no stage writes. ``make eco-route-bad
eco-masks-bad`` failed every case on its own rule (the flipped spare AND on ``component``, the first wire of
``_000001_`` moved up a layer and the unlisted tie net on ``held-net``, the unknown net on ``net-list``, the wire
beside ``_021255_`` on clock rule spacing, and the M6 box on masks). ``make base-install-bad`` refused the mark
with the bank's slow view changed and the mark naming another release.

The spares report read the record beside the final database (``PASS spares: 56 groups of 16 roles, 896 cells, 3 used
by the patch record, 0 faults``), and so did the spares list and the scan check, which traced and shifted all 45
chains of the patched top. ``make scan-shift-bad`` still refused each of its bad netlists. ``make check-targets``
failed the top on two rules that the unpatched stand-in base fails too, so they come from the release 1.3 layout at
``a586288`` and not from the ECO:

.. code-block:: text

   FAIL die: 299.52 by 300.24 um, 89928 um2, limit 89800 um2
   FAIL spares: every one of 62188 cells within 20.01 um of a spare group with unused cells (farthest rebuffer7219 at 259.767 170.235 um), at most 20.0 um

For the same reason ``make check-targets-bad`` passed the bank's cases and the top's channel case and then stopped
on the top's die rule, which the unedited top must pass. We ran the four top spares cases one by one with the same
check. Each gave its own fault besides the reach above:

.. code-block:: text

   spare fault: spare_0_10_and0 removed
   spare fault: spare_2_3_nand0 is wired (B on _004638_) but not in the patch record
   spare fault: spare_1_8_inv0 is in the patch record for eco_inverted_net, but still tied
   spare fault: spare_1_6_buf0 is wired (A on _004639_, Y drives u_commit.full_set_waits\[11\]$_DFFE_PP_/SI on eco_case_unrecorded) but not in the patch record

Not run or not checked
----------------------

- No sign-off run, view, scan shift, flat timing or target check was made on the rebuilt release 1.2.1. Its four
  files equal the released ones byte for byte, and the table rows give release 1.2.1's area and cells for that
  reason alone.
- Release 1.2 was rebuilt only inside release 1.2.1's tree, not by ``make base BASE_RELEASE=release-1.2`` on its own.
- The rebuild ran once, on one machine with one set of tool versions. ``make base`` and ``make base-bad`` are outside
  CI. ``make ci`` passed on an empty build folder at ``a82e105`` in 8 min 29 s. Its first try was ended by a
  signal from outside the run during the top's mutant check and was run again.
- The stand-in base is not release 1.3, and its checksums are recorded nowhere. The die and spare reach failures of
  its top stand open for release 1.3. ``make check-targets-bad`` did not pass on it.
