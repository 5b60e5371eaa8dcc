Run 18: the Pad.fR markers inside the pad cells
===============================================

The sign-off DRC of run 17 (a clean checkout of commit 3837e52) notes 887
markers inside the pad cells and does not count them. All of them belong to
the kit's recommended rule Pad.fR of the Pad table (section 6.9 of the kit's
DRC deck), which only runs with recommended rules on:

.. code-block:: text

   6.9. Pad.fR_M2 : Min. recommended M2 exit length is 7.0 um

The rule takes every metal shape that touches a pad opening (passivation,
dfpad and TopMetal2 together) and removes the part inside dfpad. Where such a
shape leaves the dfpad outline, it must continue for at least 7 um, and every
part of the 7 um band beside the outline that holds no metal of that shape is
a marker. The rule runs on Metal1 to TopMetal2 as Pad.fR_M1 to Pad.fR_TM2.

Markers of the chip
-------------------

Every one of the 887 markers lies inside one of the 64 I/O cells, in a band 3
to 7 um from the cell's pad edge, where the 70 x 70 um bond pad
``bondpad_70x70`` abuts the cell. Its dfpad and metals cover the whole bond
pad. By rule:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
   * - Pad.fR_M2
     - 531
   * - Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1
     - 64 each
   * - Pad.fR_TM2
     - 100
   * - all
     - 887

Grouped by the pad instance that holds them, every pad of a type has the same
count:

.. list-table::
   :header-rows: 1

   * - Cell
     - Pads
     - Pad.fR_M2 per pad
     - M3, M4, M5, TM1 per pad
     - TM2 per pad
   * - sg13g2_IOPadIOVdd
     - 5
     - 24
     - 1 each
     - 4
   * - sg13g2_IOPadIOVss
     - 5
     - 4
     - 1 each
     - 1
   * - sg13g2_IOPadVdd
     - 7
     - 24
     - 1 each
     - 4
   * - sg13g2_IOPadVss
     - 7
     - 4
     - 1 each
     - 1
   * - sg13g2_IOPadIn
     - 26
     - 3
     - 1 each
     - 1
   * - sg13g2_IOPadOut16mA
     - 3
     - 6
     - 1 each
     - 1
   * - sg13g2_IOPadOut30mA
     - 11
     - 9
     - 1 each
     - 1

A typical marker, on the east pad ``u_pad_iovdd2`` (R90, cell from x = 2714
to 2894 um, bond pad from 2894 to 2964 um):

.. code-block:: text

   <category>'Pad.fR_M2'</category>
   <value>polygon: (2887,1554.57;2887,1556.98;2891,1556.98;2891,1554.57)</value>

The I/O cells of the kit carry a strip of metal 70 um wide and 3 um high
along their pad edge (x = 5 to 75 um in the cell), with no metal of the same
shape from 3 to 7 um. On Metal3 to TopMetal1 the strip simply ends, so the
whole 70 x 4 um band is one marker. On Metal2, and on TopMetal2 of the Vdd
and IOVdd cells, fingers continue from the strip into the cell, and each gap
between them is one marker (on Metal2 of sg13g2_IOPadIOVdd, 21 of the 24
gaps are 2.41 um wide at a 3.02 um pitch).

Test layout with the kit's cells alone
--------------------------------------

``make pad-cell-drc`` runs ``scripts/pad_cell_drc.py``. It reads the kit's
I/O library GDS and the platform's ``bondpad_70x70.gds`` and writes
``build/pad_cell_drc/pad_cells.gds``: one unrotated instance of each of the
seven cell types at a 400 um pitch, each with one bond pad at the position that
``place_bondpad -offset {5.0 -70.0}`` gives, which is the chip's placement and
the platform's own pad script's. For an unrotated cell the bond pad lies below
the pad edge with its origin 5 um right of the cell's, so it covers x = 5 to
75 um and y = -70 to 0 um. The chip's finished GDS places its cells the same
way (``u_pad_iovdd0`` at R0 and (1942, 140) um with its bond pad at (1947, 70)
um, ``u_pad_iovdd2`` at R90 and (2894, 1512) um with its bond pad at R90 and
(2964, 1517) um). Nothing else of the ring is in the test layout: no pad
straps, I/O fillers, corner cells, ring supply wiring or fill.

The script then runs the kit's own runner, ``run_drc.py`` of the kit's
KLayout DRC, with the pad table, recommended rules on, one process and two
threads, reads the marker database that the runner writes and assigns each
marker to the cell whose instance holds it. It stops with an error when the
runner fails, when it finds no marker database or when a marker line cannot be
read.

The output of ``make pad-cell-drc`` (6 s):

.. code-block:: text

   bond pad offset 5 -70 um, 115 markers

   Pad.fR markers per cell     M1    M2    M3    M4    M5   TM1   TM2  total
   sg13g2_IOPadIOVdd            0    24     1     1     1     1     4     32
   sg13g2_IOPadIOVss            0     4     1     1     1     1     1      9
   sg13g2_IOPadVdd              0    24     1     1     1     1     4     32
   sg13g2_IOPadVss              0     4     1     1     1     1     1      9
   sg13g2_IOPadIn               0     3     1     1     1     1     1      8
   sg13g2_IOPadOut16mA          0     6     1     1     1     1     1     11
   sg13g2_IOPadOut30mA          0     9     1     1     1     1     1     14

   other markers: none

Every count per pad equals the chip's, and the counts weighted by the pads
of each type add up to the chip's 531, 64 and 100, 887 in all. A separate
comparison, which is not part of the target, took each of the chip's 887
markers into the frame of its own pad (by the instance's transformation in
run 17's finished GDS) and compared the shapes with the test layout's markers
of the same cell type: all 64 pads hold exactly the test layout's marker
shapes.

``python3 scripts/pad_cell_drc.py --table main`` runs every table of the
kit's main deck in one process, FEOL and BEOL with recommended rules, but
without the off-grid and angle checks (40 s). It found the same 115 markers
and no marker of any other rule on the test layout.

Placements that the ring controls
---------------------------------

The script's ``--offset X Y`` moves every bond pad of the test layout. With
the pad table only, the markers per pad were:

.. list-table::
   :header-rows: 1

   * - Offset (um)
     - Bond pad against the cell
     - IOVdd, Vdd
     - IOVss, Vss
     - In
     - Out16mA
     - Out30mA
     - Test layout
   * - 5, -70
     - abutting, as in the chip
     - 32
     - 9
     - 8
     - 11
     - 14
     - 115
   * - 0, 2.5 or 7.5, -70
     - abutting, shifted along the edge
     - 30
     - 9
     - 8
     - 11
     - 14
     - 111
   * - 10, -70
     - abutting, shifted 5 um along the edge
     - 29
     - 8
     - 7
     - 11
     - 14
     - 106
   * - 5, -69 or -68
     - overlapping by 1 or 2 um
     - 32
     - 10
     - 9
     - 11
     - 14
     - 118
   * - 5, -67, -65 or -63
     - overlapping by 3, 5 or 7 um
     - 0
     - 1
     - 1
     - 0
     - 0
     - 3
   * - 5, -62
     - overlapping by 8 um
     - 8
     - 9
     - 9
     - 8
     - 8
     - 59
   * - 5, -71
     - 1 um gap
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

A shift along the edge only moves a few Metal2 and TopMetal2 gaps out of the
bond pad's span. An overlap of 3 to 7 um puts the whole 3 um strip inside
dfpad and leaves one Metal2 marker on the IOVss, Vss and In cells. With
``--table main`` the 3 um overlap also showed no marker of another rule. A gap
removes every marker only because the bond pad no longer touches the cell,
which leaves the pad unconnected.

Overlapping bond pads
---------------------

Since an overlap of 3 to 7 um clears most markers, each overlap was checked
for shorts, in a probe outside the repository, on the same seven cells. The
cells were flattened and connected through the vias on Metal1 to TopMetal2,
and the kit's LVS runner (``run_lvs.py --net_only``) extracted each cell with
its bond pad at each offset. The extracted netlists were compared with the
abutting case by net names, net count and text.

.. list-table::
   :header-rows: 1

   * - Overlap (offset y)
     - Connectivity against abutting
     - Main DRC deck
   * - 3 um (-67)
     - the same nets and devices in all seven cells
     - only the 3 Pad.fR_M2 markers
   * - 5 um (-65)
     - the same nets and devices in all seven cells
     - 3,864 via markers (V2.a, V2.b, V3.b, V4.a, V4.b, TV1.a, TV1.b), where
       the bond pad's via arrays land beside the cell's
   * - 6 um (-64)
     - the pad net merges with iovss in IOVdd, Vdd, Out16mA and Out30mA
     - not run
   * - 7 um (-63)
     - the pad net merges with iovss in every type but IOVss
     - not run

The Metal2 fingers of the IOVdd, Vdd and output cells on iovss begin 6 um
from the pad edge, and the iovss ring of Metal3 to TopMetal1 at 7 um, so the
bond pad's metal reaches another net from 6 um of overlap.

Conclusion
----------

The 887 markers come with the kit's I/O cells and the platform's bond pad at
the placement of ``place_bondpad -offset {5.0 -70.0}`` alone: the test layout
without any part of the ring assembly gives the chip's counts for every cell
type and the same marker shapes. The pad straps, fillers, corners, ring
supply wiring and fill add none.

A 3 um overlap would remove all but 38 of them on the chip without changing
connectivity, but the flow keeps the abutting placement. The overlap does not
lengthen the metal that leaves the pad opening. It moves the opening's edge
over the cell's own 3 um strip, so that on most layers no metal crosses the
edge at all and the rule finds nothing to measure. The current path from the
bond pad into the cell is the same in both placements, and an overlap of
3 um sits 3 um from the iovss shapes that a 6 um overlap shorts. The markers
are therefore left as the kit's, and the README lists them as a known
weakness.

Not run: the density, antenna and maximal decks and the off-grid and angle
checks of the kit on the test layout, LVS against the kit's CDL or any
sign-off check on a layout with an overlapping bond pad, and rotated or
mirrored cells in the test layout (the chip's 64 pads at R0, R90, MX and
MXR90 are covered by the comparison of marker shapes above).
