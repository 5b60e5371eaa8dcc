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

Fix, run 19
-----------

Two changes went into the flow's constraints and estimates (commit 90b7b86):

- ``flow/parasitics.tcl`` scales the fitted layer capacitance by 1.12 for the
  flow's slow corner and by 0.88 for its fast corner, as sign-off scales the
  extraction, so that the repairs at placement, after the clock tree and at
  global route see the slow corner's loads. ``scripts/fit_rc.py`` writes it.
- ``flow/constraints/flow.sdc`` bounds the ring inputs' setup against
  ``clk`` by the shift mode's 30 ns instead of 136 MHz, since ``shift`` is
  the only sign-off mode in which ``clk`` captures them. Their hold check is
  unchanged.

Run 19 is a clone of commit 79f1732 with these changes, ``make route
NUM_CORES=7`` from an empty build folder. The routed chip before the repair,
read as above:

.. list-table::
   :header-rows: 1

   * - Before the repair after routing, slow corner
     - Run 17
     - Run 19
   * - Flow constraints, worst setup
     - -0.464 ns (``ring_load``)
     - +0.022 ns
   * - ``func``, worst setup
     - -0.228 ns (``scan_in[1]``)
     - +0.022 ns (``u_coarse.keep`` to a crossbar operand register)
   * - ``func``, total negative slack
     - -2.402 ns
     - 0
   * - ``func``, ``coarse_phase`` to the coarse counters
     - -0.185 ns
     - +0.221 ns
   * - ``func``, ``fetch2_bank`` to the FIFO data registers
     - -0.071 ns
     - +0.248 ns
   * - Flow constraints, worst hold (fast corner)
     - +0.065 ns
     - -0.688 ns
   * - Global route, setup after its repair (flow constraints)
     - +0.040 ns
     - +0.051 ns
   * - Global route, hold after its repair
     - -0.094 ns
     - -1.399 ns (``rst_n`` to ``u_reset_cfg.stage1`` RESET_B)

The routed chip now meets setup before any repair, in both the flow's
constraints and ``func``. The repair after routing then took setup to
+0.162 ns and hold to +0.053 ns in the flow's constraints with 7 cells (3 of
them hold buffers) and 16 nets routed again, against 23 cells and 50 nets in
run 17.

Hold before the repair is worse. With the fast corner's capacitance scaled
to 0.88, hold repair after the clock tree and at global route no longer
fixes the removal check of the reset synchronizers, where ``rst_n`` (a tester
input of ``clk`` in ``shift``, with no input delay) meets a clock with about
2.5 ns of latency: -1.262 ns after the clock tree against -0.193 ns in run
17. The repair after routing closes it with three delay cells, and sign-off
judges it in ``shift``. Why the earlier repairs stop on it was not found.

The repair after routing also left four pins over their slew limit that it
could not take: three data inputs of SRAM ``u_h0`` and one input inside the
coarse engine, each driven by an o21ai_1, which has no larger size. The
repair now buffers such a driver (commit a3bc664); on run 19's routed
database the changed procedure made one buffer for each of the four drivers.
Run 19 was not signed off; run 21 carries both changes through sign-off.

Run 20: a slew target of 0.75 ns
--------------------------------

Run 20 added ``set_max_transition 0.75`` to the flow's constraints, a tenth
of the period, so that repair would size up the unit-drive drivers of long
nets whatever the estimate. Timing-driven global placement then stopped in
the resizer's rebuffering:

.. code-block:: text

   stl_vector.h:1130: ... Assertion '__n < this->size()' failed.
    6# sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
   10# rsz::Rebuffer::fullyRebuffer(sta::Pin*)
   12# gpl::TimingBase::executeTimingDriven(bool)

The stop repeated on a second try. With the target left out of global
placement only (a hook that restored the Liberty limit there), placement
repaired 694 slew violations and added 502 resized cells, but at global
route the setup repair ended at -0.057 ns against run 19's +0.051 ns, repair
took 518 s against 16 s, and hold repair stayed at -1.566 ns after 660
iterations. The run was stopped at global route and the target was not
kept.

Not done: a duplicated ``coarse_phase`` register in the RTL. After run 19
its paths have +0.221 ns before the repair, so the report gives no reason for
a change to the frozen RTL.
