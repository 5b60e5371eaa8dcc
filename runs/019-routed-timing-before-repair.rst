Runs 19 and 20: routed timing before the repair
===============================================

The repair after detailed routing took run 17 from -0.464 ns to +0.034 ns,
and the signed-off setup margin is 34 ps. The 20 worst paths of the routed
chip before the repair were read from run 17's database (a clean checkout of
commit 3837e52): the netlist of ``5_1_grt.odb``, which detailed routing
changes only by antenna diodes, with the extraction that the repair itself
read first (``5_2_route_eco_before_slow.spef``, capacitance scaled by 1.12),
at the slow corner. Each path was also timed on the same netlist with the
placement estimate and with the global router's estimate (``global_route``
run again in the same session, then ``estimate_parasitics -global_routing``).

Paths before the repair, run 17
-------------------------------

In the flow's constraints, which the repair works to, all 20 paths start at
``ring_load`` (and the next ones at ``ring_din``) and end at the ring
registers, which run on ``clk`` through the test clock mux:

.. code-block:: text

   Startpoint: ring_load (input port clocked by clk)
   Endpoint: u_core.u_ring.ring_word[5]$_DFF_PN0_
      2.941    2.941 v input external delay
      0.815    4.002 v u_pad_ring_load/p2c (sg13g2_IOPadIn)
      0.695    4.698 v hold15820/X (sg13g2_dlygate4sd3_1)
      0.761    5.460 v hold13847/X (sg13g2_dlygate4sd3_1)
      0.744    6.394 v hold13848/X (sg13g2_dlygate4sd3_1)
      0.797    7.386 v hold13849/X (sg13g2_dlygate4sd3_1)
      ...
                                     -0.464   slack (VIOLATED)

The flow's constraints time the ring inputs against ``clk`` at 136 MHz so
that hold repair sees them as ``shift`` does, and hold repair puts four delay
cells on them for the shift mode's hold. No sign-off mode checks their setup
at that rate: ``func`` times them against ``ring_clk`` (+49.4 ns in run 17)
and ``shift`` against the 50 ns scan clock. These paths carry no information
about the chip.

In ``func``, the mode that sign-off judges, the 20 worst paths before the
repair fall into three groups:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst routed
     - Same path, placement estimate
     - Same path, global route estimate
     - Cause
   * - 15: ``u_schedule.coarse_phase`` to the counters of coarse stages 2
       and 6
     - -0.185 ns
     - +2.281 ns
     - +0.345 ns
     - the register (sdfrbpq_1) drives 7 loads on a net of 347 um
       half-perimeter routed in 937 um round an end of H0; 0.089 pF
       estimated at placement, 0.214 pF at global route, 0.296 pF
       extracted; 1.86 ns slew
   * - 4: ``u_readout.fetch2_bank[1]`` to the FIFO data registers
     - -0.071 ns
     - +1.819 ns
     - +0.271 ns
     - ``place9931`` (buf_1) drives one load 393 um north across the strips
       of B2 and B6, routed in 1,310 um round their end; 0.079, 0.272 and
       0.293 pF; 1.84 ns slew
   * - 1: ``scan_in[1]`` to a scan data pin of the coarse engine
     - -0.228 ns
     - +1.465 ns
     - +0.451 ns
     - four hold delay cells on the input, timed in ``func`` with the 40 %
       input budget

None of the 20 ends at an SRAM pin, so pin access on the SRAMs' bottom edge
does not appear. The largest group is a unit-drive driver on a net that
crosses an SRAM strip. The strips block Metal1 to Metal4, the router takes
such a net round the strip's end, and the estimates before routing, which
see a Steiner tree or a global route without the slow corner's capacitance
scale, leave the unit-drive cell in place. Sign-off reads the extraction
with its capacitance scaled by 1.12 at the slow corner, and the flow's own
layer values, fitted to run 11's extraction, had no such scale.
