Nets across the band
====================

We want to shrink the top's band from 99.9 um to about 76 um, and first measured the wires that must cross it.
``flow/check_crossing.tcl`` counts the top's nets across vertical cut lines of the band and sets each count against
the horizontal tracks that are free at that cut. It ran on release 1.0.1's placed top, from the build of the clean
checkout run of commit ``e644505`` (run record Release 1.0.1), copied to a build folder of our own. Make rebuilt
nothing: every content stamp of that build matches our worktree, whose commits since ``e644505`` change documents
and scripts that no stage reads. The command was::

    make LAYOUT_CPUS=12-14 LAYOUT_THREADS=3 check-crossing

which reads ``build/capstan_dru/place/capstan_dru.odb`` (``CROSSING_STAGE=place``, the default) and writes
``build/capstan_dru/place/crossing.rpt``. It took about a second.

What the check counts
---------------------

The check finds everything in the database. The band runs from the south banks' top edge (y = 111.78 um) to the
north banks' bottom edge (y = 211.68 um). The SRAMs are the block instances in the band that are not ``dru_bank``.
The cuts are vertical lines across the band's height: the die's middle (x = 149.76 um) and the west and east edge of
each SRAM. The descriptor SRAM stands at x = 149.742 um, so its west edge and the middle are 18 nm apart, and
the middle cut runs through the SRAM.

A net crosses a cut when its pins lie on both sides of it, each pin at the centre of its box. Cell pins, bank and
SRAM pins and ports all count. The banks obstruct M1 to M6 over their whole area, so a net's horizontal run must lie
in the band. A pin outside the band counts with its x: the banks' pins face the band, the north ports come down on
M7 over the banks and the south ports come up the channel. Counting only pins that lie in the band or touch it
gives 25 to 37 fewer nets a cut (the north and south ports' nets), 1,994 at the middle. Clock nets count as nets;
at placement each clock is still one net.

The tracks are those of the database's track grids on M2, M4 and M6, the horizontal layers among the signal layers
M2 to M7, whose wire of the layer's width fits in the band. We subtract a track where a wire on it would come closer
than the layer's minimum spacing to a shape that spans the cut:

- a macro's obstruction (the SRAMs obstruct M1 to M4 over their whole area, the banks M1 to M6) or an obstruction of
  the block,
- a supply wire or a via's pad on the layer: the M2 rails, one track of each row's seven, and the M6 straps, about 12
  of every 84 tracks. No supply shape lies on M4 at any of the cuts.

We do not subtract the M2 tracks that cell pins take for access, signal vias, the room that wider spacing rules
want beside the M6 straps, or routes of later stages. The cuts span the band only, so a net could still cross the
middle in a channel between two banks, on tracks that we do not count.

Each net is grouped by a bus key: the source found back through buffers and inverters (a port, a bank or SRAM pin,
or a register, with its last bit index taken off), or else the first such sink found forward through them
(marked ``load``), or else the nearest source or sink through logic (marked ``through logic``).

``need_height_um`` is the band height at which the free tracks would equal the nets. The SRAMs keep their height
and place, so each layer keeps the tracks they take, and the rest of the band keeps the share that the supplies
leave free at that cut. Free tracks fall with the height ``h`` as 56.76 h - 1,823 at the middle and 57.06 h - 2,046
at the flow SRAMs' edges.

Results
-------

.. list-table:: Release 1.0.1's placed top, band 99.9 um (free tracks per layer)
   :header-rows: 1

   * - Cut
     - x (um)
     - Nets
     - M2
     - M4
     - M6
     - Free
     - Nets / free
     - Need (um)
     - Nets / free at 76 um
   * - middle
     - 149.760
     - 2,019
     - 1,300
     - 1,205
     - 1,343
     - 3,848
     - 0.525
     - 67.7
     - 0.81
   * - ``flow_lo`` west
     - 29.916
     - 819
     - 1,207
     - 1,104
     - 1,343
     - 3,654
     - 0.224
     - 50.2
     - 0.36
   * - ``flow_lo`` east
     - 63.166
     - 1,990
     - 1,207
     - 1,104
     - 1,343
     - 3,654
     - 0.545
     - 70.7
     - 0.87
   * - ``flow_hi`` west
     - 87.166
     - 2,061
     - 1,207
     - 1,104
     - 1,343
     - 3,654
     - 0.564
     - 72.0
     - 0.90
   * - ``flow_hi`` east
     - 120.416
     - 2,029
     - 1,207
     - 1,104
     - 1,343
     - 3,654
     - 0.555
     - 71.4
     - 0.89
   * - ``desc`` west
     - 149.742
     - 2,065
     - 1,300
     - 1,205
     - 1,343
     - 3,848
     - 0.537
     - 68.5
     - 0.83
   * - ``desc`` east
     - 158.102
     - 1,794
     - 1,314
     - 1,204
     - 1,343
     - 3,861
     - 0.465
     - 63.7
     - 0.72

Of the band's 2,589 M2, 2,081 M4 and 1,561 M6 tracks, a flow SRAM takes 1,215 M2 and 977 M4 tracks, and the
descriptor SRAM 1,091 and 876. The supplies take 167 to 198 M2 tracks and 216 to 218 M6 tracks.

The largest buses at each cut:

- middle: ``u_xbar.wr_data`` 514, ``u_bank0/eg_data`` 512, ``u_bank2/eg_data`` 510, ``u_commit.next_block``
  (through logic) 95, ``u_commit.is_tail`` 29.
- ``flow_lo`` west: ``in_data`` 295, ``u_dispatch.disp_data`` 123, ``u_bank0/eg_data`` 53, ``u_bank2/eg_data`` 53,
  ``u_ingress.hdr_key`` 52.
- ``flow_lo`` east: ``u_xbar.wr_data`` 310, ``u_bank0/eg_data`` 256, ``u_flow_table.u_flow_lo.u_macro/wd_in``
  (load) 256, ``u_bank2/eg_data`` 255, ``u_flow_table.u_flow_lo.u_macro/rd_out`` 224, ``in_data`` 206.
- ``flow_hi`` west: ``u_xbar.wr_data`` 512, ``u_bank0/eg_data`` 256, ``u_bank2/eg_data`` 256,
  ``u_flow_table.u_flow_hi.u_macro/wd_in`` (load) 256, ``u_flow_table.u_flow_hi.u_macro/rd_out`` 224, ``in_data``
  145.
- ``flow_hi`` east: ``u_xbar.wr_data`` 513, ``u_bank0/eg_data`` 511, ``u_bank2/eg_data`` 510, ``in_data`` 57.
- ``desc`` west: as the middle, and ``u_commit.u_desc.u_macro/wd_in`` (load) 30.
- ``desc`` east: ``u_xbar.wr_data`` 509, ``u_bank0/eg_data`` 509, ``u_bank2/eg_data`` 505, then each bank's
  ``ring_out_data`` with 16 or 17.

Three buses make three quarters of the middle: the west banks' egress beats (``eg_data`` of ``u_bank0`` and
``u_bank2``) and the crossbar's write data. Each of the three crosses whole (505 to 514 nets) every cut from
``flow_hi``'s east edge to the descriptor's east edge, and half of the egress beats and 310 to 512 nets of the write
data cross the flow SRAMs' edges as well. There the flow table's own SRAM data adds about 480 nets, which makes the
west edge of ``flow_hi`` the fullest cut (2,061 nets), not the middle.

The same check on the later stages of the same build (``CROSSING_STAGE=detail`` and ``final``) counted 2,111 and
2,061 nets at the middle and 2,185 and 2,173 at the west edge of ``flow_hi``, the most at any cut, with ratios up to
0.598 at detail and 0.595 at final. The later stages' buffers split nets, so the counts grow by up to 6% after
placement. The first route record's "about 2,360 nets across the middle" came from the top's first route, on
another layout, and that record does not say how it was counted, so we do not compare it with these.

What it means for a band of 76 um
---------------------------------

If every free track carried a crossing, every cut would need at most 72.0 um of band (74.2 um with the detail
stage's nets). The band of 99.9 um, which routes, has 0.56 (placement) to 0.60 (detail) nets per free track at its
fullest cut. At 76 um, with the SRAMs' heights and places kept, the same
nets would take 0.81 of the free tracks at the middle and 0.90 at ``flow_hi``'s west edge (at 80 um, 0.74 and 0.82).
On a band of 80 um the first route did not converge in detailed routing. We did not measure that layout with the
check, but a band of 76 um with these buses and SRAM places would leave less room than it. A smaller band needs
fewer crossings at the flow SRAMs (the egress beats and the crossbar's write data routed around them, or the
SRAMs moved out of their path) or shorter SRAMs in the crossing.

Bad cases
---------

``make LAYOUT_CPUS=12-14 LAYOUT_THREADS=3 check-crossing-bad`` edits the loaded database before the check and
passes only if each case fails with a ``FAIL crossing:`` line:

- ``crossing_bad_band_thin.tcl`` moves the north banks 50 um south, a band of 49.9 um:
  ``FAIL crossing: cut middle x=149.760: 2019 nets over 1922 free tracks; cut flow_lo_east x=63.166: 1990 nets over
  1824 free tracks; cut flow_hi_west x=87.166: 2061 nets over 1824 free tracks; ...``
- ``crossing_bad_no_track_grid.tcl`` removes the M4 track grid:
  ``FAIL crossing: no track grid across the band on M4``

The check also fails when it finds no two bank pairs, no band between them, no SRAM in the band or no horizontal
signal layer.

We added no row to ``runs.csv``: none of its columns holds a crossing count or a track count.
