Hand-off views
==============

Release 1.0.1
-------------

Release 1.0.1 changes the hand-off of release 1.0. The bank keeps its layout, and the top was placed and routed
again because it reads the bank's timing views, which changed (run record Release 1.0.1). The sections after this
one describe the views of release 1.0 as they were first built and checked.

- The view sessions time each input of a gate alone, as OpenSTA and sign-off's timer do, where the router's layout
  stages read inputs that carry one net as switching together. That was the cause of release 1.0's failed view check
  (run record Hand-off views: correlation with the final databases).
- ``make check-views`` now also compares the router and OpenSTA on the ten worst setup and hold ends of each level
  and mode, runs the budget check (run record Bank port budgets against flat timing) and routes the top's abstract
  from a parent outline (run record Access to the top's abstract). ``make check-views-bad`` runs the bad case of each.
- The bank's budgets files are widened to what the top takes, from flat timing of the layouts that they are written
  from.

In the clean checkout run of commit ``e644505``, ``make check-views`` passed in 661 s and ``make check-views-bad``
saw each of its eight bad cases fail. The writer recorded +51.9 ps as the top's functional setup slack at SS, and
OpenSTA read +52.0 ps from the views. The table below was written by that run's correlation check from that run's
layouts, with sign-off's figures from the same run. The gap is OpenSTA's slack less the router's as the layout stages
time it.

.. include:: excerpts/2026-12-21-correlation.rst

Left open in release 1.0.1:

- Only the ten worst setup and hold ends of each level and mode were compared, at SS and FF. The typical corner was
  not compared.
- The typical views were not compared with views written with the router's layout setting.
- Pin access was routed to 71 of the 2,889 signal pins, with the router's rules from the technology LEF.
- The abstracts carry no antenna data.

Release 1.0
-----------

We built the hand-off views of both levels with ``make views`` on a copy of the current build, which holds the top's
second pass layout (commit ``e1632bf``) and the bank's signed-off layout. make ran no layout stage. It merged both
GDS files again, because the merge script had changed since they were written, and the new files differ from the old
ones only in bytes that are now zero, the time stamps. The two calls below took 225 s on four threads, of which
about one minute was the top's GDS merge and 20 to 35 s each session of the router on the top.

The first call stopped at the top's typical view. The view script ended its non-slow sessions with ``return``,
which the router refuses outside a procedure. The abstract is now written inside a condition, and the second call
finished. A third call rebuilt nothing.

Views
~~~~~

.. list-table::
   :header-rows: 1

   * - View
     - Top (``capstan_dru``)
     - Bank (``dru_bank``)
   * - GDS
     - 141,143,114 bytes
     - 26,644,980
   * - LEF abstract
     - 459,801
     - 139,220
   * - Liberty at SS, TT and FF
     - 7,818,342, 7,815,489 and 7,840,124
     - 2,407,660, 2,497,283 and 2,594,618
   * - netlist, without fill, decap and tap cells
     - 9,660,633
     - 1,980,446
   * - SPEF, one corner of extraction rules
     - 144,631,996
     - 27,775,212
   * - SDC, functional and shift mode
     - 1,281,554 and 1,281,722
     - 370,495 and 370,513
   * - port budgets, functional and shift mode
     -
     - 4,816 and 4,824
   * - pin order
     - 120,377
     - 38,251

The bank's LEF and Liberty are the views that its finish flow already wrote, one corner a session. The top's
abstract is the router's own, with two changes made by the view script. The router blocks every layer in use, M8 and
M9 included, and gives only the M9 straps as supply pins. The script drops the M8 and M9 blockages, adds the 30 M8
straps of each net to the supply pins, and marks ``clk`` and ``ring_clk`` as clock pins.

The constraints are the timer's own record of the project's SDC, read with the tree built at all three corners, so
that the reference pins chosen by the sign-off installation's arrival procedure appear by name. The writer named the
slow library in every driving cell and repeated the SRAM derates once for each corner. The script removes both, and
puts a header over the result:

::

    # clk: period 833.0 ps, mean arrival at the registers 403.7 ps (SS), 302.8 ps (TT), 246.9 ps (FF)
    #   reference pin u_egress.g_store[6].entry_data[64]$_DFF_P_/CLK
    # ring_clk: period 10000.0 ps, mean arrival at the registers 292.6 ps (SS), 221.7 ps (TT), 182.4 ps (FF)
    #   reference pin u_ring.cfg_live[61]$_DFFE_PP_/CLK

Integrator load
~~~~~~~~~~~~~~~

``make check-views`` loads the views as a chip would, with open tools only:

::

    LEF macro capstan_dru: class BLOCK, 299.520 by 323.460 um, 2891 pins
    supply pin VDD on M8 M9
    Liberty cell capstan_dru_slow/capstan_dru: 2889 pins
    netlist capstan_dru: 2889 port bits
    path in_valid: slack 615.99 ps
    LOAD ABSTRACT PASS capstan_dru
    build/views/capstan_dru.gds: 290 cells, 48 layers, top cells capstan_dru
    extent (0.000, 0.000) to (299.520, 323.460) um
    dru_bank: 4 instances in the GDS, 4 in the netlist
    fakeram7_64x256: 2 instances of an empty cell (abstract only)
    LOAD GDS PASS capstan_dru

OpenROAD read the technology and cell LEFs, the top's abstract, the cell and top Liberty of one corner and a wrapper
that holds the top's netlist as one instance, and linked it, once for each of SS, TT and FF. KLayout opened each
GDS. OpenSTA timed each level's netlist and SPEF at SS by its hand-off constraints alone, and compared the slack
with the writer's:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup, writer
     - Setup, OpenSTA
     - Hold, writer
     - Hold, OpenSTA
   * - top, functional
     - +23.2 ps
     - +23.1 ps
     - +21.9 ps
     - +21.9 ps
   * - top, shift
     - +260.4 ps
     - +260.4 ps (+382.7 ps with the kit's own libraries)
     - +21.9 ps
     - +21.9 ps
   * - bank, functional
     - +38.4 ps
     - +38.7 ps
     - +30.4 ps
     - +30.4 ps
   * - bank, shift
     - +636.3 ps
     - +636.3 ps
     - +30.4 ps
     - +30.4 ps

The top's shift mode first read +382.7 ps in OpenSTA. With the scan enable held at 1, OpenSTA passes no clock edge
through a clock gate, so the registers behind the gates went untimed. The check now reads the flat timing's
copies of the sequential libraries, which drop that condition, and the figures agree. The integration notes warn of
it.

``make check-views-bad`` spoils a Liberty pin, the LEF size and the constraints (a call of the arrival procedure),
and gives the pin order a DEF with a pin off every edge. Each step stops with its own message.

Not checked
~~~~~~~~~~~

- No chip was placed or routed with the abstract, so pin access from outside the outline and the M8 and M9 tracks
  between the straps are untried. (Release 1.0.1 routes a parent to a sample of the pins.)
- The timing views were not compared with flat timing across the block's edge, and the bank's budgets SDC was not
  timed on its own. (Release 1.0.1 times the budgets SDC against flat timing. The timing views are still not
  compared with flat timing.)
- The abstracts carry no antenna data, and the SRAM cells in both GDS files are empty. DRC and LVS were not run on
  the merged GDS files of this run. They passed on the same merge in the clean checkout run of commit ``2a6f036``.

Closure layouts
~~~~~~~~~~~~~~~

``make views`` then rebuilt every view from the closure layouts of commit ``fc749cd``, which hold the skewed flow
table, scan chains ordered by clock leaf and a hold repair that pads only ends under their margin. The top's pin
order file in ``doc/`` was rewritten, because the west and east pins moved with the new netlist. The bank's was
unchanged.

.. list-table:: Views of the closure layouts, from the manifest (bytes)
   :header-rows: 1

   * - View
     - Top (``capstan_dru``)
     - Bank (``dru_bank``)
   * - GDS
     - 130,918,542
     - 25,493,830
   * - LEF abstract
     - 459,820
     - 139,220
   * - Liberty at SS, TT and FF
     - 7,734,332, 7,805,308 and 7,820,010
     - 2,410,295, 2,495,694 and 2,599,773
   * - netlist, without fill, decap and tap cells
     - 8,392,011
     - 1,802,562
   * - SPEF
     - 138,645,908
     - 26,987,395
   * - SDC, functional and shift mode
     - 1,287,418 and 1,287,586
     - 373,456 and 373,474
   * - port budgets, functional and shift mode
     -
     - 4,780 and 4,788
   * - pin order
     - 120,377
     - 38,251

``make check-views`` ran on these views as built, with three threads on three cores, and took 4 min 18 s. It fails. The
abstract loads at all three corners, KLayout opens both GDS files (283 cells in the top's, 166 in the bank's), and the
netlists of the bank in both modes and of the top in shift mode pass. The top's functional netlist misses the tolerance
of 1 ps against the writer's setup slack:

::

    LEF macro capstan_dru: class BLOCK, 299.520 by 323.460 um, 2891 pins
    Liberty cell capstan_dru_slow/capstan_dru: 2889 pins
    path in_valid: slack 611.19 ps
    LOAD ABSTRACT PASS capstan_dru
    FAIL setup_wns_slow_ps: 47.7 here, 45.0 when written
    PASS hold_wns_slow_ps: 26.5 here, 26.4 when written
    LOAD NETLIST FAIL capstan_dru
    extent (0.000, 0.000) to (299.520, 323.460) um
    fakeram7_256x32: 1 instances in the GDS, 1 in the netlist
    LOAD GDS PASS capstan_dru

.. list-table:: Slack at SS, writer and OpenSTA
   :header-rows: 1

   * - Level, mode
     - Setup, writer
     - Setup, OpenSTA
     - Hold, writer
     - Hold, OpenSTA
   * - top, functional
     - +45.0 ps
     - +47.7 ps (fails)
     - +26.4 ps
     - +26.5 ps
   * - top, shift
     - +282.3 ps
     - +282.5 ps (+421.1 ps with the kit's own libraries)
     - +26.4 ps
     - +26.5 ps
   * - bank, functional
     - +43.8 ps
     - +43.9 ps
     - +34.9 ps
     - +34.9 ps
   * - bank, shift
     - +631.8 ps
     - +631.8 ps
     - +34.9 ps
     - +34.9 ps

To find the gap we timed the writer's worst path (``u_select.slot_hit_q[36]`` to ``u_select.counter[58]``) in
OpenSTA on the same views. OpenSTA reads +65.5 ps there against the writer's +45.0 ps. Both clock arrivals, the
reconvergence credit and the setup time agree, and the 20.6 ps lie in three cells, each with the same input slew
and load in both reports:

.. list-table::
   :header-rows: 1

   * - Cell
     - Input slew, load
     - Delay, writer
     - Delay, OpenSTA
   * - ``_073284_`` (``OA331x1_ASAP7_75t_L``)
     - 113 ps, 2.1 fF
     - 82.6 ps
     - 70.8 ps
   * - ``_073314_`` (``AO221x1_ASAP7_75t_SL``)
     - 92 ps, 2.7 fF
     - 55.6 ps
     - 52.4 ps
   * - ``_073400_`` (``OA331x1_ASAP7_75t_L``)
     - 20 ps, 2.1 fF
     - 58.2 ps
     - 53.6 ps

The cause was not found, and the check was left as it is. The shift figure with the kit's own libraries came from a
separate OpenSTA session on the same inputs. The integration notes take their figures from this run and state the
gap as a known limit.

Not checked in this run:

- ``make check-views-bad`` was not run on these views.
- The scan shift simulation was not run on the closure layouts' chains. The chain counts come from the chain
  reports of the layouts.
- Paths other than the writer's worst were not compared between the two timers.
- DRC and IR drop of the top's closure layout were not measured. The top's sign-off of the clean checkout of
  ``fc749cd`` passed LVS and was stopped before DRC, IR drop, power and timing had finished. The bank's sign-off of
  that checkout passed.
