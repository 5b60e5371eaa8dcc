Runs 51 routed, and 52 to 55: the clock tree with gates
========================================================

Run 51 routed
-------------

Run 51 (the gated RTL of f540d0f, with the lane totals gated) was routed at
8 threads from its global route and signed off without ``--record``. The
router converged to 0 violations, and the repair after routing read:

.. code-block:: text

   [INFO FLW-0081] eco_before: setup -0.792 ns, hold 0.051 ns, 15 slew and 14 capacitance violators
   [INFO FLW-0081] eco_after_0: setup -1.886 ns, hold 0.050 ns, 14 slew and 14 capacitance violators
   [INFO FLW-0081] eco_after_1: setup -1.249 ns, hold 0.050 ns, 14 slew and 14 capacitance violators
   [INFO FLW-0081] eco_after_2: setup -1.914 ns, hold 0.051 ns, 15 slew and 14 capacitance violators

Sign-off failed setup (-1.914 ns, lane 2, ``e3_product[6]`` to
``e4_sum[30]``, 20 endpoints) and the fanout limit: the root buffer below
each tap line gate drove 16 leaf buffers (``fanout/shift/fast_1p32V_m40C``,
7 pins, at most 8). Its power figure was 71.774 mW on the routed netlist,
against 89.71 mW in release 1.1. The check of the netlist against the RTL
failed as expected, since the RTL had changed after run 51's synthesis (the
lane totals back on ``clk``).

Run 52: the tree of the first candidate
---------------------------------------

Run 52 is a clean checkout of ffb3089 (lane totals on ``clk``, the lane
multipliers sized for 11 bits, the measured readout hold repair) through
``make signoff`` at 7 threads. After the tree the slow corner read -0.154 ns
(lane 0's adder), and at 72.80 mW (``make power-groups``) the power
after the tree was inside the goal. At global route the setup repair
reached +0.004 ns, but the hold repair then stopped at -0.343 ns on lane
1's ``e4_sum[26]`` and the step's report read -4.14 ns of setup. The run
was stopped in detailed routing.

The clock arrivals at the slow corner after the tree (one corner loaded,
ns from the clock port) show the cause:

.. list-table::
   :header-rows: 1

   * - Registers
     - Run 50 (release 1.1)
     - Run 52
   * - lane gates' clock pins (macro tree)
     - 1.94 to 2.07
     - 2.16 to 2.29
   * - lanes 0, 1 and 3, ``e4_sum``
     - 2.85 to 3.53
     - 3.66 to 4.06
   * - bank read data registers (register tree)
     - 3.09 to 3.43
     - 2.85 to 3.40

The tree builder puts the SRAMs and the clock gates on a tree of their own
(``clk_core``, macro sinks in clusters of 4). It had 27 sinks in release
1.1 and 51 with 32 gates, which took one level more, so every SRAM and
gate sits 0.25 ns later. The register tree (``clk_core_regs``) lost 1,564
sinks to the gates and one level. The lane registers lie along their
bank's pin edge, 600 to 780 um, so a lane gate's subtree takes 1.5 ns, and
on three lanes they were clocked up to 1 ns after the read data registers
that feed their adders every cycle.

Runs 53 to 55: three trees from run 52's placement
--------------------------------------------------

Each took run 52's results through placement and ran the tree step with
one change, then global route, at 3 to 6 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - After the tree
     - Global route
   * - 53
     - macro clusters of 8; lane gates copied in equal slices along the
       longer side (17 copies)
     - setup +0.054, hold +0.115; slices of one lane 2.90 to 3.67 ns apart
     - repair ended at -1.138 ns (lane 0's multiplier between slices)
   * - 54
     - macro clusters of 8; lane gates copied by halving at the median
       until a group spans 250 um or a half would hold fewer than 16 (24
       copies)
     - setup +0.024, hold +0.104; lane registers 2.62 to 3.46 ns
     - repair +0.033 ns, 197 hold buffers, -0.39 ns after legalization
       (run 50: -0.41)
   * - 55
     - macro clusters of 8; one gate a lane; two buffers ahead of the
       register tree's root until the means of the lane and read data
       registers were within 0.1 ns
     - setup +0.065, hold +0.151; lanes 0, 1 and 3 at 3.60 to 3.88 ns
     - repair +0.051 ns, then hold at -1.379 ns on lane 3's ``e4_sum``

Commit 5761530 keeps run 54's tree. Equivalence of run 53's netlist with
copied gates against the synthesized netlist and the RTL was proved
(``signoff run --only equiv,rtl`` on its ``4_cts.odb``). The same commit
shares the loads of any clock net over the fanout limit among buffers of 8
(18 buffers in a trial of the tree step, none over 8 afterwards).

Repairs after the tree
----------------------

``flow/hooks/cts_repair.tcl`` makes three repairs after the tree, each only
where this run's tree calls for it. In run 54 the buffer among registers
that a bank row cuts off from their clock driver went onto 15 nets (13 in
run 49, 28 in run 51), the 900 um rule gave 2 flip-flops a buffer of
their own (none in run 49, 6 in run 51), and the readout hold repair put
50 delay cells on the 20 data and reset pins of the ``rd_div`` registers
(3 on each data pin and 2 on each reset pin) to reach 0.2 ns at every
corner in one-corner sessions. No run without the first two was made.
