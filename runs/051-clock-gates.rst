Runs 50 and 51: clock gates on the rarely loaded registers
==========================================================

Release 1.1 draws 89.7 mW at the sustained workload, and its clock network
and registers take 29.9 and 18.9 mW of that. Commit f540d0f puts the tap
line, the coarse stage counts, the coarse lane totals, the readout FIFO
and the readout's bank request registers behind clock gates of the
``clock_gate`` wrapper, whose enable is the group's load condition. Run 50
is release 1.1 (be93a56) rebuilt through global route on this machine at 4
threads, as the baseline for the same measurements. Run 51 is the gated
RTL (f540d0f, with the 120 um gap minimum of 95dd86d) through placement,
the tree and global route at 4 threads. Both were judged before detailed
routing.

Duty of each enable
-------------------

``make gate-duty`` runs the locked testbench's workload in Verilator with a
probe in every gate. The whole run is 86,941 cycles; its integration window
(GATE high) is 54,400.

.. list-table::
   :header-rows: 1

   * - Group
     - Gates
     - Duty over the run
     - Duty in the window
   * - lanes (release 1.1)
     - 8
     - 62.575 %
     - 99.996 %
   * - tap line
     - 8
     - 0.367 %
     - 0.368 %
   * - coarse stage counts
     - 14
     - 0.051 %
     - 0.052 %
   * - coarse lane totals
     - 2
     - 5.889 %
     - 5.882 %
   * - readout FIFO
     - 1
     - 6.294 %
     - 6.211 %
   * - readout requests
     - 1
     - 6.276 %
     - 6.186 %

Stage 0's gates open in 159 cycles of the run and stage 6's in 2.

Power by group after the tree
-----------------------------

``make power-groups`` on each ``4_cts.odb``, typical corner, parasitics
estimated from placement, with the pin activities that sign-off's power
check simulated on the same netlist (``signoff run --only power -D
final_odb=4_cts.odb``, whose power item then stops at extraction, as
expected before routing):

.. list-table::
   :header-rows: 1

   * - Group
     - Run 50 (release 1.1), mW
     - Run 51 (gated), mW
   * - SRAMs
     - 25.80
     - 25.80
   * - pads
     - 13.04
     - 13.04
   * - clock network (1,065 and 1,289 cells)
     - 28.50
     - 18.58
   * - clock gates (8 and 34)
     - 0.06
     - 0.11
   * - tap line registers (512)
     - 2.48
     - 0.02
   * - coarse stage count registers (896)
     - 4.36
     - 0.11
   * - coarse lane total registers (88)
     - 0.43
     - 0.06
   * - readout FIFO registers (136)
     - 0.77
     - 0.05
   * - readout request registers (19)
     - 0.09
     - 0.01
   * - bank read data registers (256)
     - 1.59
     - 1.59
   * - history read data registers (88)
     - 0.53
     - 0.54
   * - lane pipeline registers (848)
     - 3.58
     - 3.58
   * - other registers
     - 5.04
     - 5.02
   * - logic
     - 3.21
     - 2.85
   * - total
     - 89.49
     - 71.36

Release 1.1's sign-off figure on its routed netlist was 89.71 mW, so the
figure after the tree is within 0.3 mW of the routed one there.

The simulated activity does see the gating below each gate. In the same
activity file, the tree's buffers below a gate toggle at the gate's duty
and not at the rate of ``clk`` (2.720e8 transitions per second): the root
buffer below tap gate 0 at 9.98e5 (0.367 %), below stage 0 phase a at
4.98e5 (0.183 %), below stage 6 phase b at 6.26e3 (0.0023 %), below the
FIFO gate at 1.71e7 (6.29 %) and below lane 2's gate at 1.70e8
(62.6 %).

Placement and the tree
----------------------

Synthesis gives 20,114 cells and 416,139 um2 of logic (release 1.1:
23,007 and 440,785), with 129 mux2 cells where release 1.1 had 241. At 52 % the cells need a
core 1,578.24 um wide, where the gap minimum of 150 um would have held it
at 1,596 um (utilization 0.506). That minimum dates from the gap without
rows. It is now 120 um outside the halos, and the floorplan of run 51 is a
core of 1,578.24 x 1,428.84 um on a 2,379 x 2,170 um die (5,162,430 um2),
utilization 0.520.

.. image:: images/051-place.png

At placement the slow corner read +0.252 ns with ideal clocks. Before the
tree the 34 gates moved to the middle of their registers. The tree step gave
28 buffers to registers that a bank row cuts off from their clock driver
(13 in run 49), most of them below lane gates, and 6 flip-flops on clock
nets over 900 um a buffer of their own. ``make gate-report`` on
``4_cts.odb``, slow corner alone:

.. code-block:: text

   gate                                       regs  dist_max lat_min lat_max slew_max gate_setup gate_hold
   u_core.g_lane[1].u_lane.u_gate.u_icg        106    729.6   3.108   3.436   0.101   1.777   2.295
   u_core.u_coarse.g_stage[6].g_phase[0]...     88    577.3   3.194   3.239   0.067   2.779   1.998
   u_core.u_coarse.g_total_gate[1].u_gate...    44    364.7   2.851   2.886   0.049   3.668   1.484
   u_core.u_readout.u_fifo_gate.u_icg          136    198.5   2.923   2.933   0.036   3.526   1.829
   u_core.u_taps.g_pair[3].u_gate.u_icg         64     78.8   2.687   2.695   0.037   4.176   2.232

The clock gating checks hold with at least 1.777 ns of setup and 1.404 ns
of hold on every gate, and no register below a gate sees more than 0.146
ns of slew. Setup with one corner loaded was -0.157 ns on lane 2's
``e4_sum[31]`` (release 1.1's worst path too) and -0.151 ns on lane 5's
``total[10]``:

.. code-block:: text

   u_core.u_schedule.lane_stage[16]$_DFF_P_/CLK        2.975 (clk_core_regs tree)
   u_core.u_coarse.g_lane[5].total[10]$_SDFF_PP0_/D    9.580 arrival
   u_core.u_coarse.g_total_gate[1].u_gate.u_icg/GCLK   9.487
   u_core.u_coarse.g_lane[5].total[10]$_SDFF_PP0_/CLK  9.899
                                                      -0.151 slack

The gates hang on the shallow tree that the builder makes for the SRAMs
and gates, and the totals' gate has only 44 registers below it, so their
clock comes 0.43 ns before the schedule register that starts the 6.6 ns
stage-select and add path. The totals save about 0.4 mW behind gates, so
commit ffb3089 puts them back on ``clk`` with their enable mux. The tap
line and stage count gates are launch points of short or slack paths, and
the FIFO and request gates reach their registers within 0.05 ns of the
free tree.

Global route
------------

Run 51 routed globally with no overflow on any layer (Metal2 17.33 %,
Metal3 17.43 %) and 2,315,491 um of wire. The repair in the global-route
step ended at -0.295 ns and the step's report after legalization at
-0.50 ns (lane 2, ``e3_product[0]`` to ``e4_sum[20]``), with 102 hold
buffers; run 50 read -0.269 and -0.41 ns with 256 hold buffers, as run 48
did (-0.411 ns). ``make route-demand`` counts at most 303 nets across the
gap, on 176 Metal2 and 132 Metal4 tracks of its 276 each.
