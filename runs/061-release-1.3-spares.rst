Run 61: spare clusters through placement and global route
=========================================================

Run 61 took the RTL and flow of commit be1d40d (26 spare clusters, three
revision cells) from synthesis through global route with
``make place-report`` and the flow's own targets, 8 threads. Detailed
routing started only after the figures below were read.

Synthesis and floorplan
-----------------------

Synthesis kept all 422 spare and revision cells by name. Logic mapping of
the rest changed with the new netlist: the floorplan script counts 21,050
cells (427,402 um^2), of which 422 spare and revision cells (7,171 um^2),
against 21,033 (422,695 um^2) for release 1.2. The lanes came out at 1,129
to 1,167 cells, against 1,182 to 1,245.

The spares widen the core by 7.2 um at the same start (flow/floorplan.mk)::

    core 1595.52 x 1428.84 um, die 2396 x 2170 um = 5199320 um2
    free area 821995 um2 of 2279743, utilization 0.520
    spare clusters 26, 7171 um2

The floorplan log shows each stage of the keeping::

    [INFO FLW-0111] 422 spare and revision cells dont_touch
    [INFO FLW-0021] 3814 flops on clk in shift mode replaced by scan flops, 10 flops on other clocks kept
    [INFO FLW-0112] 52 spare tie nets dont_touch
    [INFO FLW-0116] 422 spare and revision cells placed

``make spare-count`` on ``2_floorplan.odb`` and on ``3_place.odb``::

    cells present 422/422, placement status FIRM 422
    PASS spare-count: 26 clusters of 16 cells and 3 revision cells whole, tied, placed and on VDD/VSS

On release 1.2's ``6_final.odb`` it fails with all 422 names absent, and on
a copy of ``2_floorplan.odb`` with ``u_core.u_spare_hub3.u_nor1`` removed by
odb it fails on that name.

Placement
---------

.. image:: images/061-place.png

Placed chip of run 61 (``make place-report``), with each spare cluster
marked in red and drawn 12 um larger than it is. The ring's cluster and
the two on the configuration's reset stand in the gap column's middle,
between ``gap1`` and channel N, where the ring registers are placed.

``make spare-report`` on ``3_place.odb``::

    clock clk: 3725 registers, 50 spare flip-flops
      farthest u_core.g_lane\[4\].u_lane.e3_product\[1\]$_DFF_P_ at (426.5, 1253.1) um, 169.3 um: pass
      largest Manhattan distance 227.3 um
    clock u_core.ring_clk_mux: 89 registers, 2 spare flip-flops
      farthest u_core.u_ring.shadow_channel_en\[14\]$_DFFE_PN1P_ at (1134.0, 977.1) um, 115.6 um: pass
      largest Manhattan distance 146.3 um
    excluded: 10 registers on the divided clock from u_core.u_readout.divider_q$_DFF_PN0_

The farthest register on ``clk`` is one of lane 4's product registers that
placement put beside H0 at the west core edge, 169 um from ``hub0``. By
Manhattan distance ten registers there and in the hub's middle band lie
more than 200 um from a spare flip-flop (at most 227 um); the rule is
stated on the straight line, and the Manhattan figure is kept in the report.

After global placement the scan chains hold 1,907 flip-flops each, the 52
spare flip-flops among them (release 1.2: 1,881 each).

.. list-table:: Run 61 against run 60 (release 1.2) up to global route
   :header-rows: 1

   * - Figure
     - Run 60
     - Run 61
   * - Standard cells placed (``3_place.odb``), area
     - 28,474, 455,463 um^2
     - 28,611, 464,212 um^2
   * - Core, die
     - 1,588.32 x 1,428.84 um, 2,389 x 2,170 um
     - 1,595.52 x 1,428.84 um, 2,396 x 2,170 um
   * - Setup at placement, slow corner, ``func.sdc``, ideal clocks
     - +0.030 ns
     - -0.163 ns (lane 6 ``e3_product[20]``)
   * - After the tree, before and after repair (flow constraints)
     - -0.228, +0.061 ns
     - -0.466, +0.061 ns
   * - Clock gates and copies, cut-off register buffers
     - 61 and 29, 2
     - 60 and 28, 6
   * - Global route, before and after repair
     - -1.202 ns (90 endpoints), -0.179 ns
     - -0.975 ns (103 endpoints), -0.141 ns (lane 4 ``e4_sum[29]``)
   * - Global route overflow
     - 0
     - 0

The placement figure comes from ``scripts/place_timing.tcl`` with
``func.sdc`` on both runs' ``3_place.odb``. Run 61's worst path there starts
at lane 6's operand register ``e2_b[4]``, placed with the crossbar in the
hub, whose ``sg13g2_sdfrbpq_1`` drives 0.121 pF before any repair; the
repair after the tree and at global route takes it back, and global route
ends 0.038 ns better than release 1.2's.

Detailed routing without the SRAM hold margin
---------------------------------------------

Run 61 was routed with the flow constraints of release 1.2 (``5_1_grt.sdc``
of this run), while its repair after routing already had the second hold
call and the SRAM input report of commit 13935e4, which the route step
sources only at its end. One round of repair::

    [INFO FLW-0081] eco_before: setup 0.019 ns, hold 0.017 ns, 17 slew and 14 capacitance violators
    [INFO FLW-0081] eco_after_0: setup 0.223 ns, hold 0.027 ns, 14 slew and 14 capacitance violators
    [INFO FLW-0123] summary: 10 SRAMs, 1414 inputs (888 tied), worst hold 0.027 ns at
        u_core.g_lane[5].u_lane.u_bank.u_sram/B_DIN[31], ... 1 under 0.050 ns

So the second hold call alone left one SRAM write data pin short, as the
cause found for it predicts (specification, section SRAM models by corner).
``signoff run --only equiv,rtl,structure,lvs,crossings,gatesim,slack,power``
on this database passed every item: setup +0.223 ns, hold +0.027 ns,
power 72.09 mW. The spare cells went through equivalence, the RTL check
and LVS by name without any entry in the sign-off configuration.
