Run 70: release 1.6
===================

Run 70 is a clone of commit 46ae592 with an empty build folder, built by
``make signoff NUM_CORES=8`` from 11:08. The flow reached the finished GDS
at 12:57 (``5_2_route 2f135c9f4e9b66f5ae6a``). The own checks ran beside
the sign-off run (``make own-checks NUM_CORES=4`` in the same clone), since
the sign-off run was not due to end before this release had to be written
down.

The floorplan step filled one gap (``FLW-0055``, VDD, logged twice for the
finger and the ring piece that face it) and no other. The core ring's sides
are 5 um apart on TopMetal1 and TopMetal2, and the straps keep 5 um from
other nets' TopMetal2.

Own checks: every one passed.

- ``pads-check``, ``check-floorplan`` (31,141 wired nets, none above
  Metal5, none in the notch; every flip-flop a scan flip-flop in a chain,
  1,912 and 1,912), ``spare-count``, ``spare-report`` (farthest register
  157.1 um from a spare flip-flop on ``clk``, 129.8 um on ``ring_clk``),
  ``xcheck``, ``bench-cycles`` (tap to write 5 cycles on every bank, 272
  cycles a bin, 0 missed) and ``scan-sim`` (both chains shift bit for bit).
- ``reports/sram_input_hold.txt``: worst hold +0.156 ns at bank B0's
  ``B_DIN[8]``, 0 inputs under +0.05 ns. The readout hold repair placed 55
  delay cells.

Sign-off, as reported when this record was written at 13:30, 32 minutes into the run:

- Passed, 24 checks: design, size, placement, structure, antenna,
  crossings, grid, parasitics, corners, electrical, slack, equiv, bench,
  lvs (26 of 26), clocks, constrained, sdc, exceptions, coverage, power,
  macros, rtl, gatesim (24 of 24) and ir (VDD 0.44 %, VSS 0.47 %).
- Open: routing, on its ``tool:`` row alone (``top_layer``, the 40 signal
  pads' bond pads, ``clk`` at 2295, 362 um first).
- DRC, results written so far: the own deck ``topmetal2_wide_space`` no
  marker; the kit's back-end deck the 887 Pad.fR markers inside the pad
  cells that sign-off notes and does not count, and nothing else (run 69's
  TM2.b notch is gone); density, wells and extra-rule parts 1, 2 and 4 no
  marker. The front-end deck and extra-rule parts 0, 3 and 5 were still
  running.
- Not yet reported: drc, mutants, levels, goals, faults, record.
- Power: the instances of sign-off's power table sum to 71.50 mW.

Timing from sign-off's tables: setup +0.215 ns (``func``, slow corner),
hold +0.099 ns (``func`` and ``shift``, fast corner); ``shift`` has +4.919
ns of setup at the slow corner. These equal run 69's, whose layout differs
from this one by the filled gap.

Not done for release 1.6: the end of this sign-off run and its record
(``runs/signoff.csv`` holds run 66's figures), ``top-layer-listing`` and
``base-checksums`` (which ``make signoff`` runs after the sign-off run), the
release run, and ``make views``.
