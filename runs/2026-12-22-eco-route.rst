ECO routing
===========

Release 1.2.1 is a metal-only ECO on release 1.2's routed top. Its patch rewires spare cells and leaves the
changed nets without wires. We wrote the routing stage that follows (integration notes, section ECO routing of the
top) and ran it on a synthetic patch of our own and on the output of the release 1.2.1 patch stage (15 spares, 34
changed nets), copied from the main build. Every run started from copies of release 1.2's files in the build
folder, checked against the release record's checksums, and ran on four threads pinned to cores 6 to 9:

.. code-block:: text

   taskset -c 6-9 make eco eco-route-bad eco-masks-bad ECO_RELEASE_DIR=build/release \
     FINISH_THREADS=4 FINISH_CPUS=6-9 LAYOUT_THREADS=4 LAYOUT_CPUS=6-9
   taskset -c 6-9 make eco ECO_RELEASE_DIR=build/release ECO_PATCH_DEF=build/real_patch/capstan_dru.def \
     ECO_CHANGED_NETS=build/real_patch/changed_nets.txt FINISH_THREADS=4 FINISH_CPUS=6-9 LAYOUT_THREADS=4 LAYOUT_CPUS=6-9

Synthetic patch
---------------

``tests/cases/eco_patch_synthetic.tcl`` takes ``spare_2_8_buf1`` off its tie net and cuts it into ``_28147_`` ahead
of ``_57626_/B``, so that the buffer drives the new net ``eco_buffered_net``. ``spare_1_8_nand0`` reads ``_17903_``
and ``_24669_`` and drives the new net ``eco_nand_net`` into ``spare_1_8_inv0`` alone. The two tie nets lose
those inputs. The patch destroys the wires of the seven changed nets and writes their list.

Results on the synthetic patch
------------------------------

The changed nets routed on M2 and M3 at the first try, with no violation on them. The spliced DEF passed every
check of the stage.

.. list-table:: Changed nets after the ECO (``patch_check/changed_nets.rpt``)
   :header-rows: 1

   * - Net
     - Pins
     - Length (um)
     - Vias
     - Layers before
     - Layers after
   * - ``_17903_``
     - 5
     - 4.64
     - 12
     - M1 to M4
     - M1 to M3
   * - ``_24669_``
     - 7
     - 17.92
     - 20
     - M1 to M5
     - M1 to M3
   * - ``_28147_``
     - 4
     - 1.46
     - 8
     - M1 to M3
     - M1 to M3
   * - ``eco_buffered_net``
     - 2
     - 0.66
     - 4
     - (new)
     - M1 to M3
   * - ``eco_nand_net``
     - 2
     - 1.35
     - 2
     - (new)
     - M1, V1, M2
   * - ``spare_1_8_tie_net``
     - 29
     - 8.79
     - 44
     - M1 to M4
     - M1 to M3
   * - ``spare_2_8_tie_net``
     - 31
     - 9.18
     - 44
     - M1 to M4
     - M1 to M3

.. code-block:: text

   router_violations 0
   clock_rule_spacing_faults 0
   wiring_faults 0
   antenna_nets 0
   PASS def-check: 65758 other nets and 128667 components as released, 7 nets changed
   masks to remake: M1 M2 V1 V2 M3 V3 M4 V4 M5
   PASS masks: 9 layers differ, instances and cells as released

The masks include M4, V3, V4 and M5 although no new wire lies above M3, because the old wires of the two tie nets
and of the two nets that the NAND now reads reached those layers. Every one of the top's 56 tie nets reaches M4 in
release 1.2, so any patch that frees a spare input remakes M4 and V3 as long as the tie net is routed again from
its pins.

We also streamed release 1.2's own DEF with the same merge. It gave the released GDS byte for byte (SHA-256
``099f4540...``), so the mask report compares like with like.

Results on the release 1.2.1 patch
----------------------------------

On M2 and M3 the router left one short on ``_22577_``, which the patch joins to a spare input. Its pin
``rebuffer8880/A`` is walled in on M2 and M3, and in release 1.2 the net reached it from M4 through a via stack.
The stage then routed all 34 nets again on M2 to M4, with no violation on them and none on the die.

.. code-block:: text

   Routed on M2-M3: 1 violations on changed nets
   Routed on M2-M4: 0 violations on changed nets
   router_violations 0
   clock_rule_spacing_faults 0
   wiring_faults 0
   antenna_nets 0
   PASS def-check: 65744 other nets and 128667 components as released, 34 nets changed
   masks to remake: M1 M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   PASS masks: 13 layers differ, instances and cells as released

The revision would remake 13 masks, although no new wire lies above M4. The patch takes the wires off every
changed net, and six of them reached M5 to M7 in release 1.2: ``_22577_`` and ``_22711_`` (which only gain a spare
input), ``net4959`` (which gains two), and ``_27957_``, ``_27992_`` and ``_28013_`` (the cut nets). Rerouted on M2
to M4, some nets grew long on thin layers:

.. list-table:: Longest changed nets, release 1.2 and after the ECO
   :header-rows: 1

   * - Net
     - Pins after
     - Length before (um)
     - Length after (um)
     - Layers before
   * - ``_22577_``
     - 13
     - 142.56
     - 176.88
     - M1 to M7
   * - ``eco_revision_read``
     - 4
     - (new)
     - 110.95
     - (new)
   * - ``_22711_``
     - 30
     - 68.96
     - 67.72
     - M1 to M7
   * - ``net4959``
     - 35
     - 42.99
     - 59.30
     - M1 to M5
   * - ``_28013_``
     - 2
     - 41.49
     - 46.98
     - M1 to M7
   * - ``_35904_``
     - 3
     - 34.61
     - 46.84
     - M1 to M3

Ten of the changed nets only gain pins, and their released wires still connect every old pin. Keeping those wires
and routing only the new branches would hold their layers and lengths. We tried that by giving each such net its
released wires as special wiring of its own, but the router then found no access to 13 of their pins (DRT-0073).
It does not appear to count special wiring of an ordinary net as that net's own. The stage therefore routes every
changed net from its pins.

Without the clock rule blockages, the same route on M2 to M4 left 15 boxes of five changed nets 24 nm from ruled
clock wires on M4 (rule 48 nm), which the check of the spliced DEF refused. With the blockages there were none.

Runtimes
--------

.. list-table:: Runtimes, of the synthetic patch unless the step names the other
   :header-rows: 1

   * - Step
     - Time
   * - Release checksums, three files
     - 0.2 s
   * - Synthetic patch
     - 1 s
   * - Scratch session: read, 65,758 nets held (1,590,439 shapes), global and detailed route
     - 7 s (detailed route 6.0 s)
   * - Splice
     - 4 s
   * - Check of the spliced DEF, whole die
     - 2 s
   * - DEF check against the release
     - 4 s
   * - GDS merge
     - 14 s
   * - Mask report
     - 152 s
   * - ``make eco eco-route-bad eco-masks-bad`` from an empty ECO folder
     - 6 min 19 s
   * - Release 1.2.1 patch: scratch session with both layer ranges (M2 to M3 66 s, M2 to M4 10 s)
     - 80 s
   * - Release 1.2.1 patch: ``make eco-route``, then ``make eco-masks``
     - 1 min 30 s and 2 min 52 s

Traps
-----

- Special wiring drops the clock nets' non-default rule. Our first blockages for it covered every ruled clock wire
  on M2 and M3, and on the first draft of the patch (its buffer cut ``_17686_`` ahead of a scan input) the router
  then counted 3,362 violations between them and the held wires, none on a changed net. Wide special boxes in
  place of blockages gave as many (3,371). The blockages now stand only within 10 um of the changed nets' pins and
  leave out tapers, and the stage counts only violations that name a changed net. In the final runs the router
  still counted 619 such violations on the synthetic patch, with blockages laid on M2 to M4 for both layer ranges,
  and 2,759 on the release 1.2.1 patch.
- The router's rule check does not count the clock rule's spacing. A wire of ``_17903_`` placed one M3 track beside
  a ruled wire of ``_21256_`` (18 nm, rule 36 nm) left ``check_drc`` at 0 violations with only a warning, so the
  stage measures that spacing itself (bad case ``eco_check_bad_clock_spacing``).
- An ordinary session limited to M2 and M3 stops in global route (GRT-0029), because the bank pins lie above M3.
  In the scratch session their nets are held, so the limit holds for the changed nets alone.
- On the synthetic patch, M2 to M4 alone put 16 um of the 42 um on M4, so M2 to M3 is tried first. M1 to M3 gave
  the same lengths on M2 and M3, with no wire on M1.
- A plain route of the same patch in an ordinary session on M2 to M7 left every other net as released in this run,
  and put the changed nets back on M4 and M5. The held session does not depend on the router leaving other nets
  alone.

No crash or splice fault was met. Tool lines are in ``tools/excerpts/2026-12-22-eco-route.txt``.

Not run
-------

Timing after the ECO, a sign-off configuration for release 1.2.1 and sign-off's frozen check were not run, so the
effect of the longer nets on thin layers is not known. The stage was not run from the main build's own make, since
this branch does not hold the base and patch includes of release 1.2.1.
