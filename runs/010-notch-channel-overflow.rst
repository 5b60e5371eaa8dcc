Run 10: global routing overflow under the notch
===============================================

The first attempt at the full pass, on the RTL of commit fe8cb70 (GATE used
one boundary late) with the floorplan of run 9. Synthesis, placement and the
clock tree ran with ``make cts``, then global routing with ``make
orfs-do-5_1_grt``, eight threads.

After the clock tree, read one corner at a time with
``scripts/stage_timing.tcl`` (``func``, clocks propagated, placement
parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - setup WNS
     - +0.056 ns
     - +2.071 ns
   * - hold WNS
     - +0.070 ns
     - +0.050 ns

The flow's own hold repair, with both corners loaded, read the readout output
registers at -2.620 ns and stopped at -2.274 ns after 528 seconds::

    final |  0 |  0 |  0 | +0.3% | -2.274 | -52.518 | u_core.u_readout.rd_data[5]$_DFF_NN0_/RESET_B
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Global routing did not converge. The congestion reports list the congested
routing cells after 5, 10 and 25 rounds:

.. list-table::
   :header-rows: 1

   * - Layer adjustment (Metal2, Metal3, above)
     - SRAM diodes
     - Round 5
     - Round 10
     - Round 25
   * - 0.65, 0.5, 0.15
     - 3,226
     - 5,892
     - 2,249
     - 4,198
   * - 0.65, 0.5, 0.15
     - none
     - 4,933
     - 1,173
     -
   * - 0.3 on every layer
     - 3,226
     - 5,266
     - 1,614
     -
   * - 0.1 on every layer
     - 3,226
     - 2,915
     - 269
     -

At 0.1 almost every remaining cell lies in the channel under the notch, around
x = 1,700 to 2,200 um, and the router had spread wires into the notch, whose
routing cells have no capacity. The channel was 40 um high, of which 20 um lay
outside the halo of B6 and B7. The placer had put 1,387 cells there (lanes 6
and 7, their wire repeaters and clock buffers, 24,718 um2), 87 % of the
placeable area, against about 65 % in the rest of the core.

The next run shares the height under the notch between channel S and the notch
channel by the lanes each serves, places a diode only where no tie cell gives
an SRAM input a diffusion, and sets the layer adjustment to 0.2 on Metal2 and
0.1 above.
