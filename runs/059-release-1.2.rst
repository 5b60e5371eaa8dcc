Runs 59 and 60: release 1.2
===========================

Run 59: clean checkout of 4db3277
---------------------------------

Commit 4db3277 gives the coarse lane totals' closing sum a Kogge-Stone
adder (``rtl/prefix_adder.sv``) whose generate and propagate bits of each
prefix level are kept through synthesis. In run 56 logic mapping had built
that 11-bit add as a carry chain of about 4 ns, behind 2.3 ns of stage
select, and the totals missed setup by 0.141 ns after routing. The cells
rose from 20,564 to 21,033 (418,012 to 422,695 um^2), so the floorplan
script widened the core to 1,588.32 um and the die to 2,389 x 2,170 um
(5,184,130 um^2) at the same 0.520 start.

Before the flow, on the synthesized netlist:

- ``signoff run --only rtl`` on ``1_synth.odb``: 6 of 6 items, every
  register, output and macro input proved against the RTL (notes: compared
  only with scan_en = 0, scan_out not compared).
- ``signoff run --only lock,design,bench,mutants,coverage``: passed. The
  mutants' draw took two mutants from the new adder; one survived (number 6,
  the carry term of bit 9 in the first prefix level of lane 3, stuck at 0),
  so 27 of 30 were caught against 28 in run 56. It shows only when bit 8 of
  both addends is set, which lane 3 never sees in the workload of the locked
  testbench. A property in the RTL cannot answer it, since the mutants are
  simulated without assertions; ``tests/test_prefix_adder.py`` adds every
  operand pair up to 11 bits on the adder and fails on a copy with that term
  removed.

A clone of 4db3277 with an empty build folder ran ``make signoff
NUM_CORES=8``. After the tree the worst path before repair was -0.234 ns
on 13 endpoints (lane 0's accumulator), against -1.773 ns on 20 in run 56,
and the repair ended at +0.054 ns in the flow's margins. Global route had
no overflow; its repair went from -1.685 ns on 101 endpoints to -0.342 ns
on 6 (lane 0's ``e3_product[21]``); setup and hold repair took 829 s of
the step's 17.6 minutes. The report after legalization read -0.64 ns (total -7.39 ns) on
lane 0's ``e4_sum[25]``.

On that database with the wire estimates fitted to the extraction
(``flow/parasitics.tcl``), the totals' least slack was +0.742 ns (run 56:
-0.092 ns), and the worst endpoints were the accumulators of lanes 0 and 2
(-0.089 ns). Their clocks explain them:

- Lane 2's ``e4_sum[22]`` was clocked through the gate copy ``u_icg_3``,
  which stood at y = 994 um in channel N and drove its subtree's root at
  y = 662 um in channel S over 330 um: 0.55 ns from the gate's clock pin to
  its output. Its launch register, the bank read data register on the free
  tree, then needed a 0.69 ns hold delay cell in front of the adder.
- Lane 0's multiplier launched through ``u_icg_1`` at 3.175 ns and
  captured through ``u_icg_3`` at 2.444 ns after the tree.

Each of those copies served a group of 26 registers that straddled a bank
row: the median halves of the pre-tree hook (at least 16 registers a half)
did not separate the few of a lane's registers that lie across the row from
the others. The copy, placed at the group's middle, fell inside the bank
and was legalized to one side.

Run 59 was stopped in detailed routing when commit 22157ee was ready.

Lane gate groups on run 59's placement
--------------------------------------

In a copy of run 59's build from ``3_place.odb``, ``flow/hooks/pre_cts.tcl``
first cuts a lane gate's registers at the widest gap of 100 um or more
along their longer side, with as few as 2 registers on a side; otherwise at
the median as before. The lanes' 32 gates became 37 (61 gates in all, 29
copies), and no group spans a bank row. With 6 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 59 (median halves)
     - Gap cut first
   * - After the tree, before repair
     - -0.234 ns, 13 endpoints
     - -0.228 ns, 7 endpoints (a ring synchronizer)
   * - Global route repair
     - -1.685 ns to -0.342 ns, 6 endpoints left
     - -1.202 ns to -0.179 ns, 1 endpoint left
   * - Hold buffers and repair time at global route
     - 73 buffers, 829 s (step 17.6 minutes)
     - 92 buffers, 94 s (step 6.0 minutes)
   * - Report after legalization
     - -0.64 ns, total -7.39 ns
     - -0.23 ns, total -1.45 ns
   * - Fitted estimate on that database
     - -0.089 ns, totals +0.742 ns
     - +0.340 ns, totals +0.625 ns

Commit 22157ee carries the gap cut.

Run 60: clean checkout of 22157ee, release 1.2
----------------------------------------------

A clone of commit 22157ee with an empty build folder ran ``make signoff
NUM_CORES=8`` in 88 minutes: 61 minutes to the finished GDS (route step 46
minutes) and 27 minutes of sign-off and own checks. Up to global route it
repeats the experiment above exactly. The tree step copied the lane gates
into 37 (61 gates, 29 copies), gave 14 buffers to clock nets over the
fanout limit and 2 to registers that a bank row cuts off from their driver,
found no flip-flop on a clock net over 900 um, and the readout hold repair
put 50 delay cells on the ``rd_div`` registers in one round
(``reports/rd_hold_repair.txt``). Routing converged to 0 violations, and
the repair after routing needed one round:

.. code-block:: text

   [INFO FLW-0081] eco_before: setup 0.018 ns, hold 0.022 ns, 16 slew and 14 capacitance violators
   [INFO FLW-0082] round 0: 18 cells added or resized after routing
   [INFO FLW-0081] eco_after_0: setup 0.176 ns, hold 0.021 ns, 14 slew and 14 capacitance violators

Sign-off ended with:

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 352 s
           fail top_layer: 40 nets above Metal5: clk on TopMetal2 at 2284.000 362.000 um, gate on TopMetal2 at 2284.000 532.000 um, ... [open: tool: ...]
   PASS  drc          3 of 3 items passed, 1367 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF OPEN jinhua_corr (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every check passed but the routing item ``top_layer``, the ``tool:`` row of
``signoff/pending``, which was run again and counts the same 40 bond pads.
The goal ``power_mw`` at most 76 passed at 70.69 mW. The notes that limit a
claim are those of release 1.1: equiv and rtl compared with scan_en = 0
only and scan_out not compared (rtl proved all of its compare points),
antennas not checked at the inputs of the bond pads and output pads, which
have no ANTENNAGATEAREA, the DRC's and LVS's black boxes (887 Pad.fR
markers inside them not counted), glitch power left out, and the drop
without the pads' own current. The mutants' survivors are 6, 12 and 26
(27 of 30 caught, 20 of 20 in control logic), as in run 59. The own checks
all passed: pads, floorplan (starting utilization 0.518 by the check's
count, placed 0.560), xcheck, bench cycles (tap to write 5 cycles on every
bank), scan shift (two chains of 1,881 flops), bonding and the top-layer
listing.

``signoff run signoff/jinhua_corr.toml --release -j 6 --out
build/signoff/release`` on the same database, in 18 minutes beside the
sign-off of ``make signoff``, ended with ``SIGNOFF FAIL``, 29 passed, failed
routing alone: a release admits no pending row, as in releases 1.0 and 1.1.
Its ``record`` check found the figures equal to ``runs/signoff.csv`` (20 of
20). ``make views`` (91 s, ``NUM_CORES=2``) wrote the 13 hand-off views and
``doc/readout_timing.rst``; its manifest names commit 22157ee with one
changed file, ``doc/readout_timing.rst`` itself, which the target writes.
``make picture`` drew the README's picture from the finished GDS.

Power by group on the routed database (``make power-groups`` with the
typical extraction and the activity of this sign-off run), against run 56
and the database after the tree of this commit:

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - After the tree
     - Routed, run 60
   * - Clock network (61 gates 0.26 of it)
     - 17.17
     - 16.97
   * - Registers: tap line, stage counts, lane totals
     - 0.02, 0.11, 0.43
     - 0.02, 0.11, 0.43
   * - Registers: readout FIFO, requests
     - 0.05, 0.01
     - 0.05, 0.01
   * - Registers: bank and history read data
     - 1.61, 0.54
     - 1.63, 0.53
   * - Registers: lane pipelines, other
     - 3.53, 5.04
     - 3.52, 5.04
   * - Logic
     - 3.13
     - 3.21
   * - SRAMs, pads
     - 25.80, 13.05
     - 25.80, 13.01
   * - Total
     - 70.76
     - 70.60

The sign-off figure, from the same activity with its own grouping, is
70.69 mW. Its activity file shows the tree below each gate at the gate's
duty and not at the rate of ``clk`` (2.720e8 transitions per second at the
register tree's root): the root buffer below tap gate 0 at 9.98e5, below
stage 0 phase a at 4.98e5 and below a copy of lane 0's gate at 1.70e8
transitions per second, as in runs 51 and 56. The clock gating checks passed in both modes at every corner
within the slack check. ``make gate-report`` on the routed database, with
the wire estimates of placement, gives at least 2.207 ns of setup and
1.410 ns of hold at the gates' enables at the slow corner (0.498 ns of
hold at the fast one) and at most 74 ps of slew below any gate.

Release 1.1 and release 1.2
---------------------------

From the ``report.json`` of each run's ``make signoff``, the own checks
and the run records:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, run 49 (79d8c2a)
     - Release 1.2, run 60 (22157ee)
   * - Power at the sustained workload
     - 89.71 mW
     - 70.69 mW (21.2 % less)
   * - Clock network, registers, logic
     - 29.85, 18.9, 2.1 mW
     - 18.17, 11.41, 2.27 mW
   * - SRAMs, pads, leakage
     - 25.8, 13.0, 0.009 mW
     - 25.84, 13.01, 0.009 mW
   * - Clock gates
     - 8 (the lanes)
     - 61: 8 lane gates with 29 copies, 8 tap line, 14 stage count, 2
       readout
   * - Die
     - 2,417 x 2,170 um = 5,244,890 um2
     - 2,389 x 2,170 um = 5,184,130 um2
   * - Core
     - 1,616.64 x 1,428.84 um = 2,309,920 um2
     - 1,588.32 x 1,428.84 um = 2,269,458 um2
   * - Starting utilization (floorplan script), placed (own check)
     - 0.520, 0.563
     - 0.520, 0.560
   * - Cells: synthesized for the floorplan, placed
     - 23,007 (run 50), 33,709
     - 21,033, 31,647
   * - Cell area over the core
     - 62.9 %
     - 63.6 % (3,772 registers)
   * - Routed wire, vias
     - 1,765,708 um, 227,866
     - 1,785,661 um, 216,972
   * - Setup, worst of every mode and corner
     - +0.052 ns (lane 2, ``e3_product[2]`` to ``e4_sum[26]``)
     - +0.176 ns (lane 2, bank read data to ``e4_sum[25]``)
   * - Hold, worst of every mode and corner
     - +0.057 ns
     - +0.021 ns (lane 3, ``e4_sum[26]`` to the bank's write data, fast)
   * - Clock gating checks
     - lane gates, within the slack check
     - every gate, within the slack check; at the enables at least
       2.207 ns setup and 1.410 ns hold, slow corner (``make gate-report``)
   * - Readout at the pins, slow corner, setup and hold
     - +3.143 ns, +2.381 ns
     - +3.240 ns, +2.382 ns
   * - Clock slew at the typical corner
     - 101.1 ps
     - 74.1 ps
   * - Port skew of clk, func and shift
     - 0.855 ns at most (shift)
     - 0.054 ns (func), 0.423 ns (shift)
   * - Static IR drop, VDD and VSS
     - 0.46 %, 0.52 %
     - 0.356 %, 0.437 %
   * - Tap register to the write of the farthest bank
     - 5 cycles on every bank
     - 5 cycles on every bank
   * - Mutants caught, all and control
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - Time, clean checkout to the sign-off verdict
     - 63 minutes to the GDS (route step 43), 30 minutes of sign-off and
       own checks, 7 threads
     - 61 minutes to the GDS (route step 46), 27 minutes of sign-off and
       own checks, 8 threads

Setup rose from +0.052 to +0.176 ns with the prefix adders of the lane
totals and the lane gate groups that no longer straddle a bank row. Hold is
lower, +0.021 ns at the fast corner on a lane's write data into its bank,
against +0.057 ns. The flow repairs hold to a margin of 0.05 ns in its own
session, with both corners loaded, and the repair after routing read
+0.021 ns as well (``eco_after_0``), so the path was left there; why the
flow's margin did not hold on this path was not analysed. It is positive
at every corner and in both modes. The
clock network draws 11.7 mW less: the tap line, stage counts and readout
FIFO no longer see every edge of ``clk``, and the registers 7.5 mW less.
