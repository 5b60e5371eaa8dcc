Run 14: run 13 again from a clean checkout, with its verdict
============================================================

A clone of the repository at commit a56ec1e, on a new machine with an empty
build folder, ran ``make signoff NUM_CORES=8`` without a stop or a change
(149 min in all). Its inputs are run 13's, whose sign-off run had ended with
the session before its verdict. Every figure of the flow that both runs
printed is the same: the same 16,052 violations in the first round of
detailed routing, the same repair after routing (setup -0.464 ns before,
+0.034 ns after, 23 cells changed, 50 nets routed again). At a fixed thread
count the flow repeats exactly.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan and placement
     - 3 min
   * - clock tree and its repair
     - 8 min
   * - global routing and its repair
     - 8 min
   * - detailed routing, antenna repair and the repair after routing
     - 32 min
   * - finishing, report, seal ring and fill
     - 4 min
   * - ``signoff run signoff/jinhua_corr.toml -j 8 --record``
     - 84 min
   * - ``make own-checks``
     - 5 min

Sign-off
--------

.. code-block:: text

   signoff 1.6d: jinhua_corr (block, ihp-sg13g2)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  placement    3 of 3 items passed, 9 s
   PASS  structure    6 of 6 items passed, 15 s
   PASS  antenna      1 of 1 items passed, 29 s
   PASS  equiv        6 of 6 items passed, 43 s
   PASS  crossings    12 of 12 items passed, 1406 s
   PASS  lvs          26 of 26 items passed, 1550 s
   PASS  grid         11 of 11 items passed, 2701 s
   OPEN  routing      5 of 6 items passed, 2754 s
           fail top_layer: 40 nets above Metal5: clk on TopMetal2 at 2929.000 362.000 um, gate on TopMetal2 at 2929.000 532.000 um, pulse[0] on TopMetal2 at 105.000 447.000 um, ... and 35 more
   PASS  bench        15 of 15 items passed, 2884 s
   PASS  parasitics   3 of 3 items passed, 2909 s
   OPEN  electrical   17 of 19 items passed, 2909 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_coarse.u_h1.u_sram/A_DIN[12] 0.6168 ns (at most 0.5952)
           fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_core.u_coarse.u_h1.u_sram/A_DIN[12] 0.6168 ns (at most 0.5952)
   PASS  corners      12 of 12 items passed, 2909 s
   FAIL  slack        42 of 43 items passed, 2909 s
           fail pending/*: nothing fails under the pending row jinhua_corr:slack: remove the row
   PASS  macros       11 of 11 items passed, 3203 s
   PASS  constrained  19 of 19 items passed, 3242 s
   PASS  clocks       19 of 19 items passed, 3242 s
   PASS  sdc          23 of 23 items passed, 3242 s
   PASS  exceptions   3 of 3 items passed, 3242 s
   PASS  coverage     3 of 3 items passed, 3290 s
   OPEN  drc          3 of 4 items passed, 4015 s
           fail rule/M3Fil.h: 1 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 800.00) in jinhua_corr
   PASS  gatesim      22 of 22 items passed, 4176 s
   PASS  rtl          7 of 7 items passed, 4209 s
   PASS  mutants      2 of 2 items passed, 4264 s
   PASS  power        3 of 3 items passed, 4969 s
   PASS  ir           2 of 2 items passed, 5021 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL jinhua_corr (not signed off): 25 passed; failed: slack; open: routing, drc, electrical; not applicable: frozen, rebuilt, levels, faults, record

(The routing line is cut after three of its forty nets; the bracketed pending
reasons that the tool appends to each open line are left out.) The figures:
setup +0.0335 ns and hold +0.0648 ns, 84.35 mW, 1,936,550 um of wire,
534,787 um2 of cells. ``make own-checks`` passed every check after it.

Failing checks by class
-----------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Check
     - Figure
   * - timing
     - slack
     - none: every slack item passed, and the command asks for the pending
       row ``slack`` to go
   * - electrical
     - electrical
     - one SRAM input, ``u_core.u_coarse.u_h1.u_sram/A_DIN[12]``, 0.617 ns
       against 0.595 at the slow corner in both modes, on a net that the
       repair after routing had routed again
   * - physical
     - drc
     - one 800 um window of Metal3 under the 25 % density rule (M3Fil.h) at
       (800, 800) um, over the west arm and its two SRAMs; run 12's TM2.b
       marker is gone
   * - tool
     - routing
     - the bond pad cells' TopMetal2 counted as signal wiring above Metal5

The DRC miss comes from the fill, which left Metal3 1 um from every wire and
placed only 3.2 um squares there; a count of the windows on the GDS gave
24.97 % for the window from (400, 400) um. The electrical miss is the one that
the repair's rounds (run 15) take.
