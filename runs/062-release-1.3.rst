Run 62: release 1.3
===================

Run 62 is a clone of commit 1b12813 with an empty build folder, built by
``make signoff NUM_CORES=8`` from 11:37 to 13:08: 64 minutes to the
finished GDS (route step 47 minutes), 27 minutes of sign-off, own checks,
``top-layer-listing`` and ``base-checksums``. Against run 61 it adds the
hold uncertainty of 0.15 ns at the 18 SRAM clock pins in the flow's
constraints (commit 13935e4). Synthesis, floorplan and placement gave the
same database as run 61, and ``make spare-report`` the same figures.

Verdicts as they stand:

- ``make signoff``: ``SIGNOFF OPEN``, 28 checks passed, the routing item
  ``top_layer`` open (the tool row of ``signoff/pending``, 40 nets above
  Metal5, the signal pads' own bond pads). ``runs/signoff.csv`` was
  recorded by this run. Every own check passed: pads, floorplan, spare
  count (422 of 422 cells, 26 clusters, 3 revision cells), spare report,
  X check, bench cycles (tap to write 5 cycles on every bank) and the scan
  shift of two chains of 1,907 flip-flops, the 52 spare flip-flops among
  them. ``top-layer-listing`` passed.
- ``make base-checksums`` (part of ``make signoff``): ten base layers
  summed in 147 s, written to ``062-base-layers.txt``.
- ``make views``: 13 views, with ``doc/readout_timing.rst``.
- ``signoff run signoff/jinhua_corr.toml --release -j 6 --out
  build/signoff/release``: ``SIGNOFF FAIL``, 29 checks passed, failed on
  the routing item alone, since a release run admits no pending row, as in
  releases 1.0 to 1.2. Its ``record`` item compared 20 of 20 figures with
  ``runs/signoff.csv`` as ``make signoff`` recorded it.

Hold at the SRAM inputs
-----------------------

The tree step's hold repair added 370 delay cells (run 61: 309) and the
global route step's 171 (run 61: 114), the difference being the SRAM
inputs under their own margin. The repair after routing ran two rounds::

    [INFO FLW-0081] eco_before: setup -0.140 ns, hold 0.042 ns, 16 slew and 14 capacitance violators
    [INFO FLW-0081] eco_after_0: setup -0.039 ns, hold 0.056 ns, 14 slew and 14 capacitance violators
    [INFO FLW-0081] eco_after_1: setup 0.110 ns, hold 0.056 ns, 14 slew and 14 capacitance violators
    [INFO FLW-0123] summary: 10 SRAMs, 1414 inputs (888 tied), worst hold 0.156 ns at
        u_core.g_lane[0].u_lane.u_bank.u_sram/B_DIN[11], worst setup 0.915 ns at
        u_core.u_coarse.u_h1.u_sram/A_ADDR[3], 0 under 0.050 ns

The remaining slew and capacitance violators are the output pads' pins
into the 10 pF board load, which the repair leaves alone. In sign-off the
least hold slack of the whole chip at the fast corner is +0.069 ns, on a
tap line register into a stage count's scan data input, so every SRAM
input has more than +0.05 ns; the SRAM inputs are not among the 25 worst
hold paths of that corner. Their setup at the slow corner is at least
0.915 ns.

Setup
-----

The least setup slack is +0.110 ns at the slow corner, from the schedule
register ``lane_partner[6]`` through the stage select and prefix adder to
lane 6's coarse total ``total[10]``. It is 0.066 ns below release 1.2's
+0.176 ns. The path starts with a repair buffer ``fanout11173``
(sg13g2_buf_1) that drives eight loads and 107 fF at a slew of 0.68 ns,
0.63 ns of delay, and an sg13g2_inv_2 behind it at 76 fF (0.54 ns). The
repair after routing stops at its setup margin of 0.1 ns in its own view
(+0.127 ns), where the extraction then reads +0.110 ns. The spares are not
the cause: run 61, with the same placement and without the SRAM margin,
routed to +0.223 ns. The extra hold cells at the SRAM inputs in the tree
and global route steps change what the later repairs see, and with them
where the least slack lands.

Release 1.2 and release 1.3
---------------------------

From the ``report.json`` of each run's ``make signoff``, the own checks and
the run records:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2, run 60 (22157ee)
     - Release 1.3, run 62 (1b12813)
   * - Cells: synthesized (sign-off), floorplan count, placed
     - 22,785, 21,033, 31,647
     - 22,757, 21,050, 32,012
   * - Spare cells
     - none
     - 26 clusters of 16 (416 cells) and 3 revision cells of 2, 7,171 um2
   * - Registers
     - 3,772
     - 3,824 (52 spare flip-flops)
   * - Die
     - 2,389 x 2,170 um = 5,184,130 um2
     - 2,396 x 2,170 um = 5,199,320 um2
   * - Core
     - 1,588.32 x 1,428.84 um
     - 1,595.52 x 1,428.84 um
   * - Starting utilization (floorplan script), placed (own check)
     - 0.520, 0.560
     - 0.520, 0.565
   * - Power at the sustained workload
     - 70.69 mW
     - 72.15 mW
   * - Clock network, registers, logic
     - 18.17, 11.41, 2.27 mW
     - 19.32, 11.70, 2.28 mW
   * - SRAMs, pads, leakage
     - 25.84, 13.01, 0.009 mW
     - 25.84, 13.01, 0.010 mW
   * - Setup, worst of every mode and corner
     - +0.176 ns (lane 2, bank read data to ``e4_sum[25]``)
     - +0.110 ns (``lane_partner[6]`` to lane 6's ``total[10]``)
   * - Hold, worst of every mode and corner
     - +0.021 ns (lane 3 into B3's write data, fast)
     - +0.069 ns (tap line into a stage count's scan input, fast)
   * - SRAM input hold, fast corner
     - +0.021 and +0.023 ns (B3, B5 write data), sign-off
     - at least +0.069 ns in sign-off, +0.156 ns in the route step's report
   * - Clock gating checks
     - within the slack check; at the enables at least 2.207 ns setup,
       1.410 ns hold (slow, ``make gate-report``)
     - within the slack check; at the enables at least 1.500 ns setup,
       1.551 ns hold (slow, ``make gate-report``, 60 gates)
   * - Readout at the pins, slow corner, setup and hold
     - +3.240 ns, +2.382 ns
     - +3.103 ns, +2.379 ns
   * - Clock slew at the typical corner
     - 74.1 ps
     - 89.2 ps
   * - Port skew of clk, func slow and shift slow
     - 0.054 ns, 0.423 ns
     - 0.109 ns, 0.531 ns
   * - Static IR drop, VDD and VSS
     - 0.356 %, 0.437 %
     - 0.470 %, 0.448 %
   * - Scan chains
     - 1,881 and 1,881
     - 1,907 and 1,907
   * - Tap register to the write of the farthest bank
     - 5 cycles on every bank
     - 5 cycles on every bank
   * - Routed wire, vias
     - 1,785,661 um, 216,972
     - 1,835,677 um, 219,339
   * - Mutants caught, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - Time, clean checkout to the sign-off verdict
     - 61 minutes to the GDS (route step 46), 27 of sign-off and own
       checks, 8 threads
     - 64 minutes to the GDS (route step 47), 27 of sign-off, own checks
       and checksums, 8 threads

Power rose by 1.46 mW, 1.15 mW of it in the clock network. The 52 spare
flip-flops sit on the ungated clock, and the tree and global route steps
added 541 hold cells against 434 in release 1.2, most of the difference at
the SRAM inputs. The plan's estimate for the
spare flip-flops was about 0.75 mW.
