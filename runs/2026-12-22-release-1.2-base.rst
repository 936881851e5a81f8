Release 1.2 base
================

Release 1.2.1 is a metal-only ECO of the top on release 1.2's databases, and its bank is release 1.2's. The RTL has
changed since the release in ``rtl/dru_commit.sv``, ``rtl/dru_ring_node.sv`` and ``rtl/capstan_dru.sv``, so the
current sources no longer build those databases. ``make base`` builds them with the release commit's own sources
and flow: it takes the tree of ``aeb009a`` from git with ``git archive`` into ``build/base/release-1.2/src``, links
that tree's ``build`` to the sibling folder ``build/base/release-1.2/build``, and runs the release's own make there
as its ``make signoff`` did before sign-off, first ``make bank-final bank-views`` and then ``make top-final``. The
four files that the release record lists (run record Release 1.2, section Released databases) are then compared
with ``eco/release-1.2.sha256``, and the base is taken only when all four match.

The release's make runs without this make's flags and command-line variables, so a ``BUILD=`` given to the outer
make does not reach it, and it is called as plain ``make``, so that ``make -n base`` starts no build. The base is
redone when the commit, the record, ``eco/base.mk`` or the comparison script change, by their content stamps. The
release's build folder is kept while the commit stays the same, and its own content stamps then decide what it
redoes: after an edit of ``eco/base.mk`` the release's make found nothing to do and the base was compared again in
a few seconds.

Rebuilds
--------

Both rebuilds started from an empty build folder, one after the other on an otherwise idle machine. The second ran
in a second build folder given as ``BUILD`` on the command line.

.. list-table::
   :header-rows: 1

   * - Run
     - Release's make
     - ``make base``
     - Result
   * - ``make base``
     - 157 s
     - 159 s
     - all four checksums match the record
   * - ``make base BUILD=...`` in a second empty folder
     - 165 s
     - 166 s
     - all four checksums match the record

The layout stages took 33 s for the bank and 97 s for the top (the top's routing 41 s), the rest went to synthesis,
the bank's views and the two GDS merges. Beyond the four recorded files, both rebuilds gave the same checksums for
the bank's synthesized netlist, final database, SPEF, netlist, LEF and three timing views, and for the top's
synthesized netlist, spare stage DEF, ECO stage netlist, final database, SPEF and netlist, all equal to those of
our own build of the release.

.. code-block:: text

   match build/dru_bank/final/dru_bank.def 2a132ce363d29571a99241260c67548772d2f10cc6ab08808a8ea750966572ca
   match build/dru_bank/final/dru_bank.gds bebacd8d9be58eb3c1f7b60b73ea2fed4e2037b61f0dfeafacff50c8a883d613
   match build/capstan_dru/final/capstan_dru.def 02c3bb7da1109a9a06042446274be6bdffeada2b82585c3b0d8f4d670dfddaae
   match build/capstan_dru/final/capstan_dru.gds 099f4540b188a441fd3e1fbada8fe5fd113b1e684f9cf99f21f0a5cce1a81330
   CHECKSUMS PASS: all 4 files match eco/release-1.2.sha256

Installed base
--------------

``make base-install`` copies the base into the main build. The bank comes whole, because release 1.2.1's bank is
release 1.2's. The top's synthesized netlist is not copied, because release 1.2.1's top is synthesized from the
current RTL on the base's bank views. The top's final folder is left to the ECO stage, and the base's final database (DEF, ODB,
GDS, netlist, SPEF and reports) goes to ``build/capstan_dru/base`` as its input. The top's stage folders are copied
from the floorplan to the ECO stage, because these checks read them:

.. list-table::
   :header-rows: 1

   * - Check
     - Top stage read
   * - Layout targets, spares report
     - spare stage DEF
   * - Scan shift
     - the last stage netlist ahead of fill, the ECO stage's
   * - Pictures (placed), floorplan check of the top, failing-path report
     - detailed placement
   * - Crossing check
     - placement
   * - Routability check
     - clock tree

``build/base/installed.sha256`` lists the checksum of each of the 100 installed databases, netlists, SPEF files and
views, taken in the base's build folder. Every ``make base-install`` checks the four released files at their new
places against the record and each copy against that list. The copies get new dates, so every content stamp that
the main build took from the files they replace is taken again.

A later ``make`` must not build the bank from the current sources over the base. The content stamps alone cannot
prevent that, because the bank and the top share the stamp of ``rtl/dru_ring_node.sv``, which the top needs at its
new content. So while ``build/base/installed.sha256`` exists, the synthesis and layout includes define no rule for
the bank's synthesis, stages, final database and views, nor for the top's stages up to the ECO stage. A missing
file under those folders stops the build with its name. After the install:

- ``make`` synthesized the top alone from the current RTL on the base's bank views (47,949 cells against the
  base's 47,773), and left the bank's netlist and views as installed. The main build's stamp of
  ``rtl/dru_ring_node.sv`` now differs from the base's (``953b2d56...`` against ``db4e18db...``).
- ``make -q synth-bank bank-final bank-views top-layout`` exits 0. With the mark given as a missing file on the
  command line, ``make -n synth-bank`` and ``make -n bank-final`` list the bank's synthesis and every layout stage.
- With the bank's fast view moved away, ``make bank-views`` stopped on ``FAIL build/dru_bank/views/dru_bank_fast.lib
  is missing``.
- ``make prove-bank`` proved the base's detailed placement netlist of the bank equal to the current RTL (``Verdict:
  EQUIVALENT (exit 0)``), so the ring node's new parameter leaves the bank's function as released.

Bad inputs
----------

``make base-bad`` runs on the built and installed base and rebuilds nothing:

.. code-block:: text

   base_bad_missing_commit stops as expected:
   FAIL base: commit e468b7a0e5d0b6d2034752bc678bfa9dae40dafa of release-1.2 is not in this clone's history, so its databases cannot be rebuilt.
   base_bad_checksum stops as expected:
   FAIL build/capstan_dru/final/capstan_dru.gds: recorded 099f4540b189a441fd3e1fbada8fe5fd113b1e684f9cf99f21f0a5cce1a81330, built 099f4540b188a441fd3e1fbada8fe5fd113b1e684f9cf99f21f0a5cce1a81330
   base_bad_short_record stops as expected:
   CHECKSUMS FAIL: build/base/bad/base_bad_short_record.sha256 has no checksum of build/dru_bank/final/dru_bank.def
   base_bad_installed_view stops as expected:
   FAIL dru_bank/views/dru_bank_slow.lib: recorded e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855, built 43f2391a541ab1b502018f6cdace274edf7945af559b46c19199bc5f61d489fa

The missing commit stops before any tree is taken from git, which the target checks.

Not run or not checked
----------------------

- ``make signoff`` was not changed or run. The ECO stage that writes the top's final folder does not exist yet.
  Until it replaces the top's final rule, ``make top-final`` on an installed base runs the release's finish script
  again on the base's ECO stage database.
- Scan shift takes the top's netlist from the last stage folder that holds one, which on an installed base is the
  base's ECO stage. It checks release 1.2's chains, not the ECO's, unless the ECO stage writes a netlist ahead of
  fill where the check finds it.
- The rebuild was repeated on one machine with one set of tool versions. The release's make reads its core and
  thread variables from the environment, and only the checksum comparison guards against a shell that sets them.
- ``make base`` and ``make base-bad`` are outside CI. The last bad case needs the installed base and fails without
  it.
- No layout target, flat timing or sign-off run was made on the installed base.
