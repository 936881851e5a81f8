Runs
====

``runs.csv`` has one row for each run that decided something, failed runs included, and each such run has
a short record beside it (``DATE-NAME.rst``) with the report lines, the diagnosis and the figures before and
after.

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - ``date``, ``run``, ``level``
     - day of the run, its name (which begins with its record's name without the date) and ``dru_bank`` or
       ``capstan_dru``
   * - ``stage``
     - last stage reached: synthesis, floorplan, placement, clock tree, routing or sign-off
   * - ``wns_ps``
     - worst setup slack at the slow corner, signed. After synthesis it is timed at the core period with
       ideal clocks and wire loads by fan-out, and after layout with the built tree and extracted parasitics
   * - ``tns_ps``
     - total negative setup slack, timed as ``wns_ps``
   * - ``hold_ps``
     - worst hold slack at the fast corner, from placement on
   * - ``overflow``
     - global routing overflow
   * - ``drc``
     - violations after detailed routing
   * - ``area_um2``
     - Liberty area of all cells, SRAMs included
   * - ``cells``
     - all instances, SRAMs and hardened blocks included
   * - ``cells_without_buffers``
     - ``cells`` less buffers

An empty field was not measured at that stage. Figures that rest on the SRAMs' typical view, or on a bank
that is still a black box or an abstract, are estimates, and the records say so.

Sign-off excerpts
-----------------

``excerpts/`` holds, for the records that rest on a sign-off run, that run's check lines and key items, written by
``make signoff-excerpt EXCERPT_NAME=NAME`` (``scripts/signoff_excerpt.py``) from each level's log of
``make signoff`` and the run's ``report.json``. Paths read relative to the project, ``build/...`` for those under
the build folder; the writer stops on any other absolute path (``make signoff-excerpt-bad`` shows it refusing one).
The release 1.0.1 excerpts were written again so from the clean checkout run of ``e644505``
(``make signoff-excerpt BUILD=/var/cache/capstan-clean3 EXCERPT_NAME=2026-12-21-release-1.0.1``); only the DRC
markers line changed. The release 1.1 excerpts come from the clean checkout run of ``4dfbe43`` in the same way,
with ``EXCERPT_LOGS`` naming that run's log folder. The release 1.2 excerpts come from the clean checkout run of ``aeb009a`` in
the same way.

Six older excerpts still give the DRC markers file by the build machine's absolute path, as the writer printed it
then. Their runs are gone from the machine (``/var/cache/capstan-clean`` no longer exists, and
``/var/cache/capstan-build`` now holds a copy of the release 1.0.1 run), so they are left as they were written
rather than edited by hand:

- ``2026-12-20-dru_bank-signoff.txt`` and ``2026-12-20-capstan_dru-signoff.txt`` (main build, ``/var/cache/capstan-build``)
- ``2026-12-20-dru_bank-signoff-clean.txt`` and ``2026-12-20-capstan_dru-signoff-clean.txt`` (clean checkout,
  ``/var/cache/capstan-clean``)
- ``2026-12-21-dru_bank-signoff-clean.txt`` and ``2026-12-21-capstan_dru-signoff-clean.txt`` (release 1.0's clean
  checkout, ``/var/cache/capstan-clean``)
