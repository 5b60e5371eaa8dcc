Runs 48 and 49: release 1.1
===========================

Run 47 (commit ed92a36) failed sign-off on three items: hold on the
readout's output stage, clock slew at 16 register clock pins and the global
GatPoly density. Commit 79d8c2a changes the flow for each. Run 48 tried the
clock tree change from run 47's placement to global route and then through
detailed routing; run 49 is a clean checkout of 79d8c2a through
``make signoff``, ``make views`` and the release run. Release 1.1 is
commit 79d8c2a.

The three changes
-----------------

Readout output stage hold. ``flow/hooks/cts_repair.tcl`` puts delay cells
on the data pins of the ten registers clocked by the falling edge of
``rd_div``, by hand, since the flow's session loads both corners and
mixes the divided clocks' latencies there. In run 47 two cells (0.49 ns at
the fast corner) were not enough: the ``rd_div`` tree reaches these
registers 0.74 ns after the clk leaf of ``stage_data`` at the fast corner,
and sign-off read -0.055 ns on ``stage_data[6]`` to ``rd_data[6]``. Each
data pin now gets three cells. Their setup slack at the slow corner was
6.1 ns before and is 5.35 ns in run 49.

Clock slew. The tree builder places its buffers without regard to the
SRAMs. Where a lane channel is full, legalization moves a leaf buffer to a
free row on the far side of a bank row from its registers, and the wire
goes round the bank. In run 47, 16 register clock pins read 153 to 242 ps
at the typical corner (limit 150): lane 3's ``rd_data[11]``, 400 um across
B3 and B7 from ``clkbuf_7_89_0_clk_core_regs``, and registers of lanes 1,
2, 4 and 6 across their bank rows from their leaf buffers. After the tree,
the registers on a clock net that a macro cuts off from the net's driver (a
macro between them that spans their whole box across the line between
them) now get one ``sg13g2_buf_16`` at their middle, so that the long wire
ends at a buffer input and the registers are driven from beside them. The
leaf buffers' own input pins are not register clock pins, which the
sign-off item judges.

GatPoly density. ``flow/gds/fill.py`` put Activ and GatPoly squares of
4.8 um in alternate rows 1.15 um apart. Release 1.1's pad ring leaves less
free area than release 1.0's, and run 47 reached a global GatPoly density of
14.20 % (minimum 15 %, ``GFil.g``) and Activ 35.93 % (minimum 35 %). The
kit's decks check neither fill against the other, only against drawn
layers (``AFil.c``, ``GFil.d``), so the rows are now 0.6 um apart, and each
row takes bars of 9.6 um first, then squares of 4.8 um and 2.4 um in what
is left. On run 47's GDS, refilled with the new script, the densities were
15.48 % and 37.40 %, and ``signoff run --only drc`` on that GDS passed (3 of
3 items).

Run 48: the clock change from run 47's placement
------------------------------------------------

Run 48 copied run 47's results through placement and ran the clock tree
step and global routing at 8 threads with the changed hook. A first
version gave a repeater to every cut-off sink on every clock net, tree
levels included: 58 buffers, up to five in series ahead of lane 6's
registers (1.2 ns), and setup after the tree's repair fell from -0.142 ns
to -1.172 ns before repair. At global route it read -0.654 ns in the
repair's log and -0.913 ns after legalization (run 47: -0.311 and
-0.491 ns). That version is not kept. The kept version buffers only cut-off
register clock pins: 13 buffers, and at global route after legalization
setup -0.411 ns, hold -0.038 ns, wire 2,317,024 um (run 47: -0.491 ns,
+0.020 ns, 2,315,109 um).

Run 48 then routed at 8 threads: 0 violations, and the repair after routing
read

.. code-block:: text

   [INFO FLW-0081] eco_before: setup 0.038 ns, hold 0.046 ns, 15 slew and 16 capacitance violators
   [INFO FLW-0082] round 0: 7 cells added or resized after routing
   [INFO FLW-0081] eco_after_0: setup 0.052 ns, hold 0.057 ns, 14 slew and 14 capacitance violators

after which no second round was needed. An extraction of its routed
database (``extract_parasitics`` with the platform's rules) timed at the
typical corner in ``func`` gave 101 ps as the worst register clock slew and
+0.294 ns hold into the ``rd_div`` registers. Run 49 repeated these figures
at 7 threads.

Run 49: clean checkout of 79d8c2a
---------------------------------

A clone of commit 79d8c2a with an empty build folder, through ``make signoff
NUM_CORES=7``: 93 minutes from the clone to the verdict, 63 of them to the
GDS (route step 43 minutes), then ``make views NUM_CORES=2`` (71 s) once
the GDS was written, and after ``make signoff`` had ended, once
``signoff run signoff/jinhua_corr.toml --release -j 10 --out
build/signoff/release``, without ``--record``, which the command refuses
for a release; a release run compares with ``runs/signoff.csv`` as
``make signoff`` recorded it. The tree step gave 13 buffers to cut-off
registers, and the 900 um rule for flip-flops on long clock nets found none
(6 in run 47). The repair after routing read the same two lines as run 48.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 297 s
   OPEN  routing      5 of 6 items passed, 519 s
   PASS  clocks       19 of 19 items passed, 636 s
   PASS  drc          3 of 3 items passed, 1562 s
   SIGNOFF OPEN jinhua_corr (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every check passed but the routing item ``top_layer``, the ``tool:`` row of
``signoff/pending``: it was run again and counts 40 nets above Metal5, each
the TopMetal2 of a signal pad's own bond pad cell (``clk`` at 2,312, 362 um
and 39 more). The project's floorplan check finds no signal wire above
Metal5 in the routed database (0 of 32,822 wired nets), and ``make
top-layer-listing`` holds the item's listing to the 40 bond pads. The
own checks all passed: pads, floorplan (placed utilization 0.563), xcheck,
bench cycles (tap to write 5 cycles on every bank), scan shift (two chains
of 1,885 flops), bonding and the top-layer listing. The bonding table and
diagram came out identical to run 47's, which are committed. The DRC
densities: Activ 37.42 %, GatPoly 15.46 %, Metal1 42.36 %.

Release run
-----------

``signoff run signoff/jinhua_corr.toml --release -j 10 --out
build/signoff/release`` ran on the same database in 19 minutes and ended
with:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 555 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL jinhua_corr (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

A release admits no pending row, so the routing tool row counts as a
failure there, as in release 1.0's release run. Every other check passed
with the same figures as ``make signoff``, and ``record`` found them equal
to ``runs/signoff.csv``. Its DRC left out the kit's extra rules, which the
command does for a release of over 10,000 cells; the DRC of ``make
signoff`` ran them.

Release 1.0 and release 1.1
---------------------------

From the ``report.json`` of each run's ``make signoff``, and the own
checks for tap-to-write and utilization:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, run 21 (851819e)
     - Release 1.1, run 49 (79d8c2a)
   * - Die
     - 3,034 x 2,170 um = 6,583,780 um2
     - 2,417 x 2,170 um = 5,244,890 um2 (20.3 % less)
   * - Core
     - 2,293.44 x 997.92 um = 2,288,670 um2
     - 1,616.64 x 1,428.84 um = 2,309,920 um2
   * - Free area for cells, starting utilization (own check)
     - 0.523
     - 847,942 um2, 0.520
   * - Placed utilization (own check), cell area over core
     - 0.574, 63.4 %
     - 0.563, 62.9 %
   * - Placed cells, cell area
     - 33,869, 540,014 um2
     - 33,709, 542,106 um2
   * - Routed wire, vias
     - 1,956,027 um, 227,232
     - 1,765,708 um, 227,866
   * - Setup, worst of every mode and corner
     - +0.158 ns
     - +0.052 ns (lane 2, ``e3_product[2]`` to ``e4_sum[26]``)
   * - Hold, worst of every mode and corner
     - +0.056 ns
     - +0.057 ns
   * - Readout at the pins, slow corner, setup and hold
     - +2.684 ns, +2.515 ns
     - +3.143 ns, +2.381 ns
   * - Clock slew at the typical corner
     - 98.2 ps
     - 101.1 ps
   * - Port skew, worst
     - 0.776 ns
     - 0.855 ns (at most 1.5 in ``shift``)
   * - Power at the sustained workload
     - 84.34 mW
     - 89.71 mW
   * - Clock network power, included above
     - 24.1 mW
     - 29.85 mW
   * - Static IR drop, VDD and VSS
     - 0.46 %, 1.01 %
     - 0.46 %, 0.52 %
   * - GatPoly and Activ density
     - 16.84 %, 36.81 %
     - 15.46 %, 37.42 %
   * - Tap register to the write of the farthest bank
     - 5 cycles on every bank
     - 5 cycles on every bank
   * - Time, clean checkout to the sign-off verdict, 7 threads
     - 78 minutes to the GDS, 45 minutes of sign-off
     - 63 minutes to the GDS (route step 43 minutes), 30 minutes of
       sign-off and own checks

Setup margin is smaller in release 1.1: +0.052 ns against +0.158 ns, about
0.7 % of the period, on a lane multiplier path. The clock network draws
5.8 mW more, from the longer trees of the taller core and the 13 buffers of
cut-off registers.

Views and records
-----------------

``make views`` wrote the hand-off views of run 49's database and
``doc/readout_timing.rst``, which is committed from that run, as is
``runs/signoff.csv`` that ``make signoff`` recorded. The README's picture
is ``make picture`` of run 49's GDS; release 1.0's picture is kept as
``runs/images/021-route.png``.

CI
--

``.ci/run`` on a clean clone of commit 06528b6 (these records on top of
79d8c2a) with an empty HOME passed in 5 min 11 s: model tests, the
function sign-off with mutants, the flow through global placement with its
checks, and the early sign-off run.
