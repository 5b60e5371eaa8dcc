Runs 42 to 46: full lane channels, and rows in the gap
======================================================

These runs follow the record of runs 22 to 42. Each starts from the
synthesized netlist of release 1.0. Slack is at the slow corner in the
flow's constraints with OCV and uncertainty, as there.

The figure at global route
--------------------------

Runs 22 to 42 took the figure at global route from the repair's last line
in the global route log. That line comes before the flow legalizes the
repair's buffers, and the flow does not time the chip again until the end
of the stage, where it writes ``5_1_grt.json``
(``globalroute__timing__setup__ws``). Read there, after legalization:

.. list-table::
   :header-rows: 1

   * - Run
     - Repair's last line (ns)
     - After legalization, ``5_1_grt.json`` (ns)
     - Largest legalization move (um)
     - Before the repair after routing (ns)
   * - 21 (release 1.0)
     - +0.051
     - -0.513
     - 166.3
     - +0.022
   * - 41 (commit 3e35856)
     - -0.623
     - -2.727
     - 172.6
     - -3.114
   * - 42 (held registers)
     - -0.716
     - -14.546
     - 258.5
     - -16.634

The routed figure follows the second column. From run 42 on, the figure at
global route in these records is the one after legalization.

Run 42 routed
-------------

Run 42 (commit 3e35856 with the register-holding hook that commit 4a1f3da
then added) was routed at 8 threads from its global route: 0 violations
after detailed routing, then four antenna rounds that left one net. The
repair after routing then read:

.. code-block:: text

   [INFO FLW-0081] eco_before: setup -16.634 ns, hold 0.052 ns, 45 slew and 36 capacitance violators

``report_checks`` on ``5_1_grt.odb`` with ``5_2_route_eco_before_slow.spef``
shows lane 6's multiplier, from ``e2_a[10]`` to ``e3_product[20]``, with
single-drive inverters that each drive about 0.13 pF:

.. code-block:: text

   _22318_ (sg13g2_nand2_1) at (536.16, 1035.72)   0.126 pF   1.185 ns
   _22319_ (sg13g2_inv_1)   at (400.32, 1258.74)   0.122 pF   1.244 ns
   _22379_ (sg13g2_xor2_1)  at (528.48, 1020.60)   0.149 pF   1.635 ns
   _22396_ (sg13g2_inv_1)   at (461.76, 1251.18)   0.126 pF   1.523 ns
   _22398_ (sg13g2_o21ai_1) at (532.32, 1016.82)   0.164 pF   2.414 ns

The inverters stand in the hub, above B4, while the rest of the multiplier
is in channel N. Between the tree database and ``5_1_grt.odb`` (run 43,
which repeated run 42) 669 cells moved more than 40 um, the largest 532 um,
nearly all single inverters from channel N between x = 400 and 800 um,
moved by the legalization after the repair at global route. The
utilization of the rows of channel N, by 100 um wide columns:

.. list-table::
   :header-rows: 1

   * - Database
     - Channel S
     - Channel N
   * - after global placement
     - 0.62 to 0.81
     - 0.62 to 0.83
   * - after detailed placement
     - 0.68 to 0.88
     - 0.70 to 0.93
   * - after the tree and its repair
     - 0.71 to 0.97
     - 0.73 to 1.00
   * - after global route
     - 0.74 to 0.98
     - 0.76 to 1.00

The lanes start at 0.649 of the channels' free area, but global placement
also puts crossbar and readout cells there (about 1,100 and 4,400 to 7,100
um2 a channel), and repair, the tree and hold buffers add about a third.
Boxed in by the bank rows and by the gap, which had no rows, the channels
filled, and the legalizer's nearest free rows were in the hub. Holding the
lane registers at the banks (runs 23 to 35, 42) could not help: it packs
five rows of each lane full, and lanes 4 and 6 face each other across
channel N at the same x.

Run 43: clean checkout of 4a1f3da
---------------------------------

Run 43 was a clean checkout of commit 4a1f3da through ``make signoff`` at 7
threads. It repeated run 42 to global route: the same 360 held registers,
2,798,287 um of global-route wire, -14.546 ns after legalization. It was
stopped in detailed routing once run 42's figure before the repair after
routing was read.

Runs 44 to 46: rows in the gap
------------------------------

The gap between the bank columns is 112,484 um2 beside both channels, and
its wires used at most 76 of its 356 Metal2 tracks in run 36. Runs 44 to 46
(5 threads each, from run 43's floorplan database, the gap's row cuts left
out) gave it rows:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - After the tree (ns)
     - Global route wire (um)
     - Global route, after legalization (ns)
     - Hold at global route (ns)
     - Largest legalization move (um)
   * - 43
     - held registers, no rows in the gap
     - +0.088
     - 2,798,287
     - -14.546
     - +0.024
     - 258.5
   * - 44
     - held registers, rows in the gap
     - -0.048
     - 2,562,566
     - -1.902
     - +0.051
     - 96.8
   * - 45
     - rows in the gap, no registers held
     - +0.043
     - 2,315,109
     - -0.491
     - +0.020
     - 155.0
   * - 46
     - held registers, rows in the gap, density 0.65
     - +0.052
     - 2,568,729
     - -0.573
     - +0.028
     - 26.5

Every run had no overflow. Run 45 has the shortest wire and the best slack
after legalization, and is within 0.02 ns of release 1.0's -0.513 ns at the
same point, so commit ed92a36 gives the gap rows and drops the held
registers. The floorplan check keeps the 150 um spacing of the bank
columns and no longer requires the gap to be empty; ``make route-demand``
reads the gap from the regions. Run 46 was routed as well, at 8 threads
from its global route, as the alternative.
