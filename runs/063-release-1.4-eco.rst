Run 63: the change of release 1.4 on a rebuilt release 1.3
==========================================================

Run 63 is the working build of release 1.4 in the main checkout, commits
ef586f2 to 73afd7e: the rebuild of release 1.3 by ``make base``, the ECO
stage and ``make signoff NUM_CORES=8``. Run 64 repeats it from a clean
checkout of the release commit.

Rebuild of release 1.3
----------------------

``make base`` extracts commit 1b12813 with ``git archive`` into
``build/base-1.3/source`` and runs that commit's ``make gds`` with 8
threads. During this run's rebuild a dry run (``make -n``) of the new
target started a second build in the same folder, since its recipe line
calls make, and it ran beside the first for about 30 minutes through the
global and detailed route steps before it was stopped. Both builds wrote
the same results, but the stopped one removed the route step's temporary
log, so the first stopped at the end of the route step with
``mv: cannot stat .../5_2_route.tmp.log``. The build was resumed from its
route database with the same command. The route step's last lines equal
run 62's::

    [INFO FLW-0081] eco_after_1: setup 0.110 ns, hold 0.056 ns, 14 slew and 14 capacitance violators
    [INFO FLW-0123] summary: 10 SRAMs, 1414 inputs (888 tied), worst hold 0.156 ns at
        u_core.g_lane[0].u_lane.u_bank.u_sram/B_DIN[11], worst setup 0.915 ns at
        u_core.u_coarse.u_h1.u_sram/A_ADDR[3], 0 under 0.050 ns

and the base-layer checksums of the rebuilt GDS equal run 62's::

    PASS base-checksums: 10 base layers of .../build/base-1.3/source/build/flow/results/
        ihp-sg13g2/jinhua_corr/base/jinhua_corr.gds equal runs/062-base-layers.txt (172 s)

Because of the disturbed rebuild, run 63 stands for the flow's first use
only, and run 64 rebuilt release 1.3 from an empty folder. The same
comparison was seen to fail once: run 62's GDS against a copy of
``062-base-layers.txt`` with one digit of the GatPoly checksum changed gave
``DIFFER GatPoly.drawing`` and ``FAIL base-checksums``.

The change on the connected netlist
-----------------------------------

``flow/eco/connect.tcl`` found the two load enables from the Liberty
functions of the shadow and core copies' input cones, and the GATE input of
``gate_seen``'s hold logic by tracing its cone::

    [INFO FLW-0137] u_core.u_ring.shadow_channel_en\[*: 16 registers hold while _03115_ is 1
    [INFO FLW-0137] u_core.u_ring.channel_en\[*: 16 registers hold while _11453_ is 1
    [INFO FLW-0141] 26 pins moved on 20 nets, dont_touch set again on 8 cells and 5 nets

``_03115_`` is the nand2 of the accepted ring load and ``_11453_`` the
nand3 of ``channel_en``'s load, both active low, so each hold mux has its
register's Q on A1. The GATE input is the B pin of the nand2 ``_35695_``
that feeds the o21ai before ``gate_seen``'s D pin. ``make eco-equiv`` ran
sign-off's equivalence and RTL checks on this netlist, before routing,
against a fresh synthesis of the release 1.4 RTL::

    PASS  equiv        6 of 6 items passed, 15 s
    PASS  rtl          6 of 6 items passed, 24 s

The checks matched the used spares by name, through the spare cluster
wrapper's ports, which give each used cell's pins in the RTL. The used
flip-flops keep their layout names (``u_spare_cfg0.u_dff0`` and so on) as
registers in both designs, so the checks' matching of renamed registers
was not needed and was not tried.

Routing of the change
---------------------

``flow/eco/route.tcl`` took the wires off the 13 changed nets that had
any, routed them with the global router in incremental mode and ran the
detailed router on the whole chip with the route step's settings. The
router started from 432 markers where the new wires met old ones and
ended with none; no antenna violation was found, so no repair was
needed::

    [INFO DRT-0199]   Number of violations = 432.
    [INFO DRT-0199]   Number of violations = 411.
    [INFO DRT-0199]   Number of violations = 412.
    [INFO DRT-0199]   Number of violations = 17.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The router moved wires of 287 nets in all (sign-off's ``nets_rerouted``),
the 20 changed nets and the neighbours that it rerouted to clear those
markers. ``make gds`` from the rebuilt base took 12 minutes, 3 of them for
the checksum comparison.

Sign-off and own checks
-----------------------

``make signoff`` took 33 minutes and ended with ``SIGNOFF OPEN``, 29
checks passed, the routing tool row open as in release 1.3. The frozen
check passed all seven items (base layers, placement, clock tree, ports,
pins, pin order, outline) with cells added 1, removed 0, resized 0 and
moved 0. The added cell is the revision tiehi ``u_ring.u_revision0.u_tiehi``:
the check counts a cell only once a pin of it is connected, and in the
base its output was open. Both databases hold the same 62,621 cells with
the same names, masters and places (``make eco-report``).

Two own checks failed, both on their own benches and not on the chip:

- ``xcheck`` saw 0 bytes, because its four-state bench never wrote the
  ring, and revision 1 ignores GATE until a word is applied. The bench now
  shifts in and loads the reset values after RST_N, and GATE rises after
  it: 9,934 bytes, 0 unknown samples.
- ``bench-cycles`` saw no update, because Verilator's build of the kit's
  model of ``sg13g2_dfrbp_1`` never loaded the ``gate_low`` and
  ``configured`` flip-flops, which release 1.3 left unused. The check now
  builds that cell as a process in a run-time copy of the kit's models:
  tap to write 5 cycles on every bank, 0 missed updates.

Both fixes are in 1439bf2, the commit of run 64.

Figures against release 1.3
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 62, release 1.3
     - Run 63
   * - Setup, worst of every mode and corner
     - +0.110 ns
     - +0.110 ns
   * - Hold, worst of every mode and corner
     - +0.069 ns
     - +0.070 ns
   * - Power at the sustained workload
     - 72.15 mW
     - 72.15 mW
   * - Clock slew
     - 89.2 ps
     - 89.2 ps
   * - Static IR drop, VDD
     - 0.470 %
     - 0.470 %
   * - Wire, vias
     - 1,835,677 um, 219,339
     - 1,836,613 um, 219,457
   * - Cells synthesized from the RTL
     - 22,757
     - 23,111 (a fresh synthesis of the release 1.4 RTL; the layout keeps
       release 1.3's netlist with the change)

The fresh synthesis maps differently because ABC sees a changed netlist;
the equivalence check compares the final netlist with it.
``make eco-paths`` read the new paths on the extraction of ``make views``:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup, slow corner
     - Hold, fast corner
   * - GATE synchronizer through the xor2, nand2 and inverter into ``gate_seen``
     - +5.172 ns
     - +0.418 ns
   * - Worst through ``gate_active`` (from ``configured``)
     - +5.172 ns
     - +0.311 ns
   * - Into the core copy ``gate_low`` (``u_spare_cfg0.u_dff0``)
     - +4.966 ns
     - +0.298 ns
   * - Into ``configured`` (``u_spare_cfg0.u_dff1``)
     - +5.012 ns
     - +0.297 ns
   * - Into the shadow copy (``u_spare_ring.u_dff0``, ``ring_clk``)
     - +49.693 ns
     - +0.263 ns

Hold is met without a delay cell, after the 0.05 ns uncertainty of the
functional constraints. The spare report finds every register within
169.2 um of an unused spare flip-flop of ``clk`` (48 left) and 142.8 um of
the one left on the ring clock (115.6 um in release 1.3, with two).
