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
