Run 21: release 1.0
===================

Release 1.0 is commit 851819e. Run 21 is a clone of that commit with an
empty build folder on this machine:

.. code-block:: text

   make gds NUM_CORES=7
   make signoff NUM_CORES=7
   signoff run signoff/jinhua_corr.toml --release -j 6 --out build/signoff/release
   make views NUM_CORES=2

The last three ran side by side once the GDS was written. The flow's thread
count is run 19's, so every stage up to the repair after routing repeats run
19's inputs; the repair itself now also buffers drivers that have no larger
size (commit a3bc664).

Flow
----

``make gds`` took 78 minutes at 7 threads. Placement, the clock tree and
global routing repeated run 19 exactly (the same detailed placement and
clock tree databases, the same repair figures at global route: setup
+0.051 ns, 0 overflow). The repair after routing:

.. code-block:: text

   [INFO FLW-0081] eco_before: setup 0.022 ns, hold -0.688 ns, 23 slew and 14 capacitance violators
   [INFO FLW-0087] _39051_/Y: a buffer at the output of _39051_
   [INFO FLW-0087] u_core.u_coarse.u_h0.u_sram/A_DIN[18]: a buffer at the output of _27825_
   [INFO FLW-0087] u_core.u_coarse.u_h0.u_sram/A_DIN[20]: a buffer at the output of _27817_
   [INFO FLW-0087] u_core.u_coarse.u_h0.u_sram/A_DIN[21]: a buffer at the output of _27814_
   [INFO FLW-0082] round 0: 11 cells added or resized after routing
   [INFO FLW-0085] round 0: 24 nets routed again
   [INFO FLW-0081] eco_after_0: setup 0.158 ns, hold 0.056 ns, 14 slew and 14 capacitance violators

The 14 and 14 violators left are the pads' own pins, which face the 10 pF
board load, so no second round ran. Detailed routing and the repair took
33 minutes.

Sign-off
--------

``make signoff`` found the GDS up to date and ran the whole sign-off with
``--record``, then ``make own-checks`` and ``make top-layer-listing``:

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 722 s
   SIGNOFF OPEN jinhua_corr (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 21
   * - Setup, ``func``, slow corner
     - +0.0335 ns (``close_step`` to ``u_h1`` A_ADDR[3])
     - +0.158 ns (lane 3, ``e2_b[10]`` to ``e3_product[16]``)
   * - Hold, fast corner
     - +0.0648 ns
     - +0.056 ns (lane 4 ``e4_sum[7]`` to bank B4 B_DIN[7])
   * - Readout at the pins, slow corner, setup and hold
     - +2.637 ns, +2.554 ns
     - +2.684 ns, +2.515 ns
   * - Clock slew, typical corner
     - 127.5 ps
     - 98.2 ps
   * - Static IR drop, VDD and VSS
     - 0.49 %, 0.81 %
     - 0.46 %, 1.01 %
   * - Power at the sustained workload
     - 84.34 mW
     - 84.34 mW
   * - Placed cells, wire length
     - 33,551, 1,936,566 um
     - 33,869, 1,956,027 um
   * - Die area (goal at most 6,583,780 um2)
     - 6,583,780 um2
     - 6,583,780 um2, goal met

The routing item ``top_layer`` lists 40 nets above Metal5, all on TopMetal2
at the bond pads of the 40 signal pads. ``make top-layer-listing`` read the
item from the report and passed:

.. code-block:: text

   PASS top-layer-listing: 40 nets above Metal5 for 40 signal pads; the 5 shapes that the item
   names lie on TopMetal2 at their bond pad centres, the other 35 are counted but not named

Every check passed: bench, coverage, mutants (28 of 30 and 20 of 20, the
same two survivors), gate-level simulation (22 of 22), equivalence, the RTL
check, LVS (26 of 26), DRC (863 rules with density, no marker, and the 887
Pad.fR notes inside the pad cells of run 18), antenna, grid, IR drop, power,
electrical (no pin over a limit), clocks, and the goals, among them the
outline goal ``die_area_um2``. The own checks all passed:

.. code-block:: text

   PASS pads-check: ... 72 sites, 16 pulses in order between supplies on the west, 14 core and
        10 I/O supplies, 8 empty sites beside the notch
   PASS starting utilization 0.523 in the area left by SRAMs, halos and the notch
   PASS placed utilization 0.574 (at most 0.65)
   PASS routed database holds signal wiring (33130 nets)
   PASS no signal wire above Metal5 (0 nets)
   PASS xcheck: 23980 cycles after reset, ... 0 unknown control samples
   PASS bench-cycles: ... tap to write 5 to 5 cycles over banks 0 to 7 (at most 6), bin_cycles 272
   PASS scan-sim: chains of 1885 and 1885 flops (0 on the falling edge) shift 0101, 0011 and a
        single 1 bit for bit, 410 reset nets held high

``make signoff`` took 45 minutes after the GDS, side by side with the
release run and ``make views``. ``runs/signoff.csv`` was written by this
run, and ``make bonding`` (through ``top-layer-listing``) rewrote the
bonding table and diagram identically to the committed ones.

Release run
-----------

``signoff run signoff/jinhua_corr.toml --release -j 6 --out
build/signoff/release`` ran on the same database in 22 minutes and ended
with:

.. code-block:: text

   SIGNOFF FAIL jinhua_corr (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

A release admits no pending row, so the routing tool row counts as a
failure there. Every other check passed, with the same figures as
``make signoff``. Its DRC ran 591 rules without the kit's extra rules,
which it leaves out for a release of over 10,000 cells.

Views
-----

``make views NUM_CORES=2`` wrote the 13 views and ``build/views/MANIFEST``
in 2 minutes. The manifest gives commit 851819e "with uncommitted changes
in 1 files": the one file is ``doc/readout_timing.rst``, which ``make views``
itself rewrites from the run's timing and which is committed after the run.

CI and the commands of the README
---------------------------------

A second clone of commit 851819e ran ``.ci/run`` with an empty HOME, as CI
does, beside the start of run 21 (load average 4.1 at the start, 5.0 at the
end): 6 min 47 s in all, the ``apt-get`` step included, against 28 minutes
for the CI of commit 72bbe13 (run 9) and 31 minutes measured during this
work with the CI steps below changed but the testbench not yet.

.. code-block:: text

   PASS model_tests (6 s)
   PASS flow_to_global_placement (364 s)
   PASS signoff_early (32 s)
   PASS signoff_function (402 s)
   PASS  bench        15 of 15 items passed, 223 s
   PASS  coverage     3 of 3 items passed, 229 s
   PASS  mutants      2 of 2 items passed, 315 s
   4 passed, 0 failed in 402 s

A clean clone of commit 3aae6a7, which adds only documents and records to
the release, ran ``.ci/run`` the same way on an idle machine (load 0.1 at
the start) in 4 min 51 s, with the same four steps passing.

Two changes brought it there. The testbench's runs each have a process of
their own (commit ab68747): Verilator had inlined every run task into one
function of 183,460 lines, whose compile took about half an hour for the
bench, the mutants and coverage alike. The flow in CI stops at global
placement, where the scan chains are already stitched, and the floorplan
check and ``signoff run --early`` read that database (commit 8414c2f). At
global placement the early run finds the placement check not applicable;
legal placement is judged in ``make signoff``.

The same clone then ran the README's other short commands.
``python3 -m pytest tests``, as the README gave it, failed: ``python3`` on
the path is a Python without pytest, and only the Debian Python has
``python3-pytest``, which ``.ci/run`` installs. The README now gives
``/usr/bin/python3 -m pytest tests`` (52 passed). ``make pad-cell-drc``
printed the 115 markers of run 18 in 7 s. The commands that build the chip
(``make gds``, ``make signoff``, ``make own-checks``, ``make bonding``,
``make views``) ran in run 21's clone as listed above. ``make place`` and
``make final`` are steps of ``make gds`` and were not run on their own, and
``make final ROUTE_ECO=0`` was not run.
