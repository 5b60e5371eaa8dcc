Runs 56 to 58: release 1.2 candidates
=====================================

Run 56: clean checkout of 5761530
---------------------------------

A clone of commit 5761530 with an empty build folder and an empty HOME,
through ``make signoff NUM_CORES=8``: 99 minutes. The tree step copied the
lane gates into 32 (56 gates in all), gave 18 buffers to clock nets over
the fanout limit, 15 to registers that a bank row cuts off from their
driver and 2 to flip-flops on clock nets over 900 um, and the readout hold
repair put 40 delay cells on the ``rd_div`` registers in one round. After
the tree the slow corner read +0.024 ns, and ``make power-groups`` gave
71.26 mW. Global route had no overflow (2,335,024 um), its repair reached
+0.028 ns with 188 hold buffers, and its report after legalization read
-0.43 ns on lane 4's ``total[10]``. Routing converged to 0 violations, and
the repair after routing read:

.. code-block:: text

   [INFO FLW-0081] eco_before: setup -0.268 ns, hold 0.004 ns, 17 slew and 16 capacitance violators
   [INFO FLW-0081] eco_after_0: setup -0.285 ns, hold 0.005 ns, 14 slew and 15 capacitance violators
   [INFO FLW-0081] eco_after_1: setup -0.106 ns, hold 0.005 ns, 14 slew and 14 capacitance violators
   [INFO FLW-0081] eco_after_2: setup -0.141 ns, hold 0.005 ns, 14 slew and 14 capacitance violators

Sign-off ended with ``SIGNOFF FAIL``, 26 checks passed:

.. code-block:: text

   FAIL  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.1406 ns (at least 0), u_core.u_schedule.lane_stage[3]$_DFF_P_/Q to u_core.u_coarse.g_lane[1].total[10]$_SDFFCE_PP0P_/D; 2 of 8132 endpoints miss, by 0.1817 ns in all
   FAIL  drc          3 of 4 items passed
           fail rule/TM1.b: 1 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 μm.' at (1399.36, 1814.78) in jinhua_corr
   OPEN  routing      5 of 6 items passed
   SIGNOFF FAIL jinhua_corr (not signed off): 26 passed; failed: drc, slack; open: routing

Everything else passed, the check of the final netlist against the RTL
with every compare point proved (notes: compared only with scan_en = 0,
scan_out not compared), the electrical check with no clock net over the
fanout limit, and every own check (scan chains of 1,881 and 1,881 flops,
tap to write 5 cycles on every bank). Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 56
     - Release 1.1 (run 49)
   * - Power at the sustained workload
     - 71.27 mW
     - 89.71 mW
   * - clock network, registers, logic
     - 18.77, 11.37, 2.29 mW
     - 29.85, 18.9, 2.1 mW
   * - SRAMs, pads
     - 25.84, 13.01 mW
     - 25.8, 13.0 mW
   * - Setup, hold
     - -0.141 ns, +0.005 ns
     - +0.052 ns, +0.057 ns
   * - Clock slew at typical
     - 114.4 ps
     - 101.1 ps
   * - Static drop, VDD and VSS
     - 0.386 % and 0.395 %
     - 0.46 % and 0.52 %
   * - Die
     - 2,382 x 2,170 um = 5,168,940 um2
     - 2,417 x 2,170 um = 5,244,890 um2
   * - Cells synthesized, placed
     - 22,027, 31,443
     - 24,868, 33,709
   * - Wire
     - 1,849,068 um
     - 1,765,708 um

The power check simulates the workload on this routed netlist, and its
activity file shows the tree below each gate at the gate's duty, not at
the rate of ``clk`` (2.720e8 transitions per second): the root buffer
below tap gate 0 at 9.98e5, below stage 0 phase a at 4.98e5, below stage
6 phase b at 6.26e3, below the FIFO gate at 1.71e7, below the request gate
at 1.71e7, and below a copy of lane 0's gate at 1.70e8 transitions per
second, as after the tree in run 51. ``make power-groups`` on the routed
database with the typical extraction and that activity gives 71.18 mW:
clock network 17.58 and its 56 gates 0.25, tap line registers 0.02, stage
count registers 0.11, lane totals 0.43, FIFO 0.05, requests 0.01, bank
read data 1.60, history read data 0.53, lane pipelines 3.52, other
registers 5.04, logic 3.22, SRAMs 25.80 and pads 13.01 mW.

The two short endpoints end the path from the schedule's stage select
through the decode and select of the stage's now value and the 11-bit
adder into the coarse lane totals, 6.4 ns of cells. The DRC marker lies
between the strap from ``u_pad_vss5`` (north site 12, x = 1,399.5 um) and
a VSS TopMetal1 stripe of the core grid at x = 1,394.22 to 1,399.22 um,
0.28 um apart: the strap search cleared only the other net's shapes.
Commit 5f676fe makes the grid's own stripes block the strap too; on run
56's settings that strap then starts at 1,401.22 um, 2.0 um from the
stripe.

Run 57: clean checkout of 6fa090c
---------------------------------

Commit 6fa090c made the now values 11 bits wide in the RTL instead of
folding the stage select in synthesis. On the synthesized netlist with
ideal clocks the totals' least slack rose from 3.247 to 3.336 ns, but run
57 read -0.595 ns after the tree (lane 7's ``total[10]``, lane 0's
``e3_product[13]``) and ended the global-route repair at -2.212 ns (lane 0's
multiplier). It was stopped there, and commit 4dcc218 returns to
5761530's RTL.

Run 58: clean checkout of 5344337
---------------------------------

Commit 5344337 registers each lane's stage select one-hot in the
schedule, so that the select of the now value needs no decoder. On the
synthesized netlist with ideal clocks the totals' least slack is 3.551 ns
(run 56's netlist: 3.247). With the stage never decoding to X, the
multiplier's operand bit 11 is a constant 0 and the canonicalization hook
goes, but the check of the synthesized netlist against the RTL then
leaves 121 of 14,379 compare points, middle bits of ``e3_product``, on
20,000 random cycles, with or without the hook. The run also carries the
pad strap fix of 5f676fe, on a floorplan of 2,379 x 2,170 um (19,910
cells).

The tree step copied the lane gates as in run 56 and put 40 delay cells on
the ``rd_div`` registers. Global route had no overflow (2,311,560 um); its
repair ended at -0.389 ns with 203 hold buffers, and its report after
legalization read -0.77 ns on lane 2's multiplier (``e2_a[10]`` to
``e3_product[21]``), against -0.43 ns in run 56. The repair after routing
read:

.. code-block:: text

   [INFO FLW-0081] eco_before: setup -0.655 ns, hold 0.003 ns, 19 slew and 15 capacitance violators
   [INFO FLW-0081] eco_after_0: setup -0.545 ns, hold 0.029 ns, 14 slew and 14 capacitance violators
   [INFO FLW-0081] eco_after_1: setup -0.654 ns, hold 0.029 ns, 14 slew and 14 capacitance violators
   [INFO FLW-0081] eco_after_2: setup -0.408 ns, hold 0.029 ns, 14 slew and 14 capacitance violators

Sign-off then ended with ``SIGNOFF FAIL``, 27 checks passed: setup
-0.408 ns on 3 of 8,196 endpoints, again the coarse lane totals (lane 5,
from ``lane_stage[38]``), and the routing tool row open. The DRC passed (3
of 3 items), so the pad strap fix of 5f676fe left no TM1.b marker on this
floorplan. Power was 71.57 mW. The own checks that follow sign-off were
not run, since the run was stopped there.

The one-hot select is not kept (commit 98ca70a returns to 5761530's RTL
with the pad strap fix). What limits setup in release 1.2 is the pair of
paths that runs 56 to 58 trade against each other: the coarse lane
totals' stage select and add, and the lane multipliers, both at about 6.4
ns of cells in the 6.76 ns that the period leaves after setup time and
uncertainty.
