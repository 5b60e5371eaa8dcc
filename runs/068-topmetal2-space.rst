Run 68: TopMetal2 space beside wide lines on release 1.5
========================================================

Run 68 is a clone of commit 53329c6 (release 1.5's layout, documents after
it) with an empty build folder, built by ``make gds NUM_CORES=8`` from 06:09
to 08:06. Every stage's database has the sha1 of runs 66 and 67, the routed
one included (``5_2_route 0b3d4bcacb6fccf109c2``). The run measured the kit's
recommended rule TM2.bR on its finished GDS: two TopMetal2 lines are at least
5.0 um apart where one of them is wider than 5.0 um and they run side by side
for more than 50.0 um.

The chip breaks it in two places. The core supply ring has 10 um sides, and
along the south and north core edges its VDD and VSS sides are both on
TopMetal2, 2 um apart:

.. list-table::
   :header-rows: 1

   * - Place (um)
     - Edges
     - Run
   * - south, y = 354.94
     - VDD ring side, top edge at y = 353.94, x = 383.82 to 2,018.28; VSS
       ring side, bottom edge at y = 355.94, x = 385.82 to 2,013.70
     - 1,628 um
   * - north, y = 1,814.78
     - VSS ring side and the strap finger of ``u_pad_vss0`` that joins it,
       top edge at y = 1,813.78, x = 330.92 to 2,030.28; VDD ring side,
       bottom edge at y = 1,815.78, x = 335.50 to 2,025.70
     - 1,690 um

What each deck gave on this GDS:

- The kit's deck, table ``topmetal2`` alone (``run_drc.py --table=topmetal2
  --no_density``): no marker, in deep mode (48 s) and in flat mode (415 s).
  The rule ran (``Executing rule TM2.bR`` in its log, recommended rules on).
- The own deck ``signoff/rules/topmetal2_wide_space.drc`` alone in KLayout:
  2 markers, the two places above.
- ``signoff run signoff/jinhua_corr.toml --only drc`` at commit 0e8bb01,
  which adds the own deck to ``[decks] own``, with ``-D results`` set to this
  run's results (2,091 s): ``FAIL drc``, 4 of 5 items passed, ``fail
  own/topmetal2_wide_space/TM2.bR: 2`` at (1201.05, 354.94) and (1180.60,
  1814.78) in jinhua_corr. The kit's decks passed, with the 887 Pad.fR
  markers inside the pad cells noted and not counted as before.

The same deck on the power grid alone, after the floorplan step (the
TopMetal2 boxes of the VDD and VSS special wires of ``2_floorplan.odb``,
drawn on layer 134/0): 2 markers on this run's grid, 0 on the grid of commit
0e8bb01.

Commit 2b8547c puts the ring sides 5 um apart on both layers. A clean clone
of it with an empty build folder, built by ``make gds NUM_CORES=8`` from
06:10 to 08:25 beside run 68, gave one marker of the own deck on its
finished GDS: the upper strap finger of
``u_pad_vss0`` ended 2 um under the VDD ring's north side, from x = 330.92
to 400.40 um at y = 1,816.78 to 1,818.78 um. The straps had kept 2 um from
other nets on every layer. Commit 0e8bb01 keeps 5 um on TopMetal2, and
``u_pad_vss0`` and ``u_pad_vdd3`` are now strapped in one finger each
instead of two. Run 69 builds it.
