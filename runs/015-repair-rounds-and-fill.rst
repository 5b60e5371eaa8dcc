Runs 15 and 16: the repair after routing in rounds, and the fill beside wires
=============================================================================

Run 15
------

A clone of the repository at commit ea56a1a, with an empty build folder, ran
``make signoff NUM_CORES=7`` beside run 14. Against run 14 the repair after
routing runs in rounds (``ROUTE_ECO_ROUNDS = 3``): each round ends with an
extraction of the rerouted chip, scaled for each corner as sign-off scales
it, and another round runs while slack is negative or a pin other than a
pad's breaks a slew or capacitance limit.

Up to the repair every figure is run 14's, although the thread count differs
(the same 16,052 violations in the first round of detailed routing, the same
41, 3 and 2 antenna diodes). The repair:

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - After the round's extraction (slow corner, flow constraints)
   * - before
     -
     - setup -0.464 ns, hold +0.065 ns, 16 slew and 17 capacitance violators
       with the pads' own pins
   * - 0
     - as in run 14: 7 buffers on 29 nets and one resize, 12 cells sized up,
       ``place11471`` sized up and the SRAM output ``u_h0`` A_DOUT[22]
       buffered; 23 cells, 50 nets routed again
     - setup +0.034 ns, hold +0.065 ns, 15 and 14 violators
   * - 1
     - ``place10845``, the driver of ``u_core.u_coarse.u_h1.u_sram/A_DIN[12]``,
       sized from buf_2 to buf_4; 2 nets routed again (25, 1 and 0
       violations)
     - setup +0.034 ns, hold +0.065 ns, 14 and 14 violators, all at pad pins

No pin but the pads' was left, so a third round did not run. The route step
took 39 minutes at 7 threads, 11 of them in the repair; the GDS was written
76 minutes after the start.

Its sign-off run was started on the pending list of commit ea56a1a, which
still held rows for slack, electrical and drc; it was stopped at once, the
clone was brought forward to commit bbed470 (the pending list without those
three rows, no input of any stage), and ``make signoff NUM_CORES=7`` ran again,
which went straight to the sign-off run. That run was stopped after 81
minutes, once its DRC had failed on the same Metal3 density window as run 14,
so that run 16 could start. Its lines up to then:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  placement    3 of 3 items passed, 10 s
   PASS  structure    6 of 6 items passed, 16 s
   PASS  antenna      1 of 1 items passed, 27 s
   PASS  equiv        6 of 6 items passed, 43 s
   PASS  crossings    12 of 12 items passed, 2797 s
   PASS  grid         11 of 11 items passed, 2797 s
   PASS  parasitics   3 of 3 items passed, 2942 s
   PASS  corners      12 of 12 items passed, 2943 s
   PASS  electrical   19 of 19 items passed, 2943 s
   PASS  slack        42 of 42 items passed, 2943 s
   OPEN  routing      5 of 6 items passed, 3137 s
   PASS  coverage     3 of 3 items passed, 3138 s
   PASS  lvs          26 of 26 items passed, 3154 s
   PASS  bench        15 of 15 items passed, 3340 s
   PASS  constrained  19 of 19 items passed, 3375 s
   PASS  clocks       19 of 19 items passed, 3375 s
   PASS  sdc          23 of 23 items passed, 3375 s
   PASS  exceptions   3 of 3 items passed, 3375 s
   PASS  macros       11 of 11 items passed, 3940 s
   PASS  rtl          7 of 7 items passed, 4583 s
   FAIL  drc          3 of 4 items passed, 4610 s
           fail rule/M3Fil.h: 1 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 800.00) in jinhua_corr
   PASS  gatesim      22 of 22 items passed, 4670 s
   PASS  mutants      2 of 2 items passed, 4742 s

A stricter copy of the kit's antenna deck, which gives a net no credit for a
diode that only a higher metal joins (the check that sign-off's antenna item
does not make at an SRAM's pins), ran on run 15's filled GDS in 12 minutes and
found no marker in any of its 31 rules. It is a probe of this run and is not
part of ``make signoff``.

Run 16
------

The fill now keeps 0.45 um from the wires on Metal3 to Metal5 and fills beside
them with squares of 1.6 and 1 um (commit 989017d). On run 15's sealed GDS a
count of the 800 um windows read, for the worst window and the chip:

.. list-table::
   :header-rows: 1

   * - Layer
     - Worst window, before
     - Worst window, after
     - Chip, before
     - Chip, after
   * - Metal3
     - 24.97 %
     - 29.22 %
     - 46.8 %
     - 48.2 %
   * - Metal4
     - 26.52 %
     - 34.26 %
     - 47.4 %
     - 49.2 %
   * - Metal5
     - 26.05 %
     - 35.11 %
     - 45.9 %
     - 49.2 %

The densest window after it holds 58.9 % (75 % allowed), and no layer exceeds
the chip-wide 60 %. Squares of 4 um as the first size, as on Metal2, took
Metal5 to 59.6 % over the chip and were not kept.

Run 16 is run 15's clone brought forward to commit 989017d, where
``make signoff NUM_CORES=14`` rebuilt the sealed and filled GDS from run 15's
``6_final.gds`` (the routed chip is run 15's) and ran the whole sign-off run
and the project's own checks.

It took 49 minutes at -j 14 (the GDS and the project's own checks included)
and ended with the verdict ``SIGNOFF OPEN``: every check passed but the
routing item whose row in ``signoff/pending`` starts with ``tool:``. Its lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  placement    3 of 3 items passed, 8 s
   PASS  structure    6 of 6 items passed, 13 s
   PASS  antenna      1 of 1 items passed, 27 s
   PASS  crossings    12 of 12 items passed, 37 s
   PASS  equiv        6 of 6 items passed, 40 s
   PASS  parasitics   3 of 3 items passed, 47 s
   PASS  grid         11 of 11 items passed, 47 s
   PASS  electrical   19 of 19 items passed, 47 s
   PASS  corners      12 of 12 items passed, 48 s
   PASS  slack        42 of 42 items passed, 48 s
   PASS  clocks       19 of 19 items passed, 1349 s
   PASS  constrained  19 of 19 items passed, 1349 s
   PASS  sdc          23 of 23 items passed, 1349 s
   PASS  exceptions   3 of 3 items passed, 1349 s
   PASS  macros       11 of 11 items passed, 1392 s
   OPEN  routing      5 of 6 items passed, 1440 s
           fail top_layer: 40 nets above Metal5: clk on TopMetal2 at 2929.000 362.000 um, gate on TopMetal2 at 2929.000 532.000 um, pulse[0] on TopMetal2 at 105.000 447.000 um, ... and 35 more
   PASS  bench        15 of 15 items passed, 1445 s
   PASS  lvs          26 of 26 items passed, 1573 s
   PASS  coverage     3 of 3 items passed, 1579 s
   PASS  rtl          7 of 7 items passed, 1628 s
   PASS  mutants      2 of 2 items passed, 1785 s
   PASS  drc          3 of 3 items passed, 2330 s
   PASS  power        3 of 3 items passed, 2561 s
   PASS  gatesim      22 of 22 items passed, 2570 s
   PASS  ir           2 of 2 items passed, 2594 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN jinhua_corr (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

(The routing line is cut after three of its forty nets, and the pending reason
that the tool appends to it is left out.) Its figures went to
``runs/signoff.csv``: setup +0.0335 ns at the slow corner in ``func`` (from
``u_core.u_schedule.close_step`` to the address of the SRAM ``u_h1``), hold
+0.0648 ns at the fast corner, rd_data against rd_clk +2.637 ns setup and
+2.554 ns hold at the slow corner, clock slew 127.5 ps at the typical corner,
static drop 0.49 % on VDD and 0.81 % on VSS, 84.34 mW at the sustained
workload, 33,551 placed cells and 1,936,566 um of wire on 225,280 vias. DRC
ran 863 rules with density and found no marker; the command notes 887
markers that it does not count, inside the kit's pad cells where a bond pad
meets its I/O cell. ``make own-checks`` passed every check after it.

Failing checks by class
-----------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Check
     - Figure
   * - tool
     - routing
     - top_layer counts the TopMetal2 of the 40 signal pads' bond pad cells
       as signal wiring above Metal5; ``scripts/check_floorplan.py`` finds no
       signal wire above Metal5 (``make own-checks``, run 16)

Run 17
------

A clone of the repository at commit 3837e52 (the fill of run 16 and this
record up to run 16), with an empty build folder, ran
``make signoff NUM_CORES=14`` without a stop or a change: 114 minutes in all,
the whole sign-off run included. Every figure of the flow is run 15's (the
same two rounds of the repair after routing, the same cells changed), and its
``runs/signoff.csv`` equals run 16's line for line. Its verdict:

.. code-block:: text

   SIGNOFF OPEN jinhua_corr (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

with the same single open item (``top_layer``, the bond pads' TopMetal2), DRC
clean (3 of 3 items) and gate-level simulation 22 of 22. ``make own-checks``
passed every check after it.
