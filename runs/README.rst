Runs
====

Each row is one run of the flow on the full chip. Slack is at the slow corner
(1.08 V, 125 C) in mode ``func`` with 5 % OCV and 0.22 ns setup uncertainty,
from ``scripts/place_timing.tcl`` unless the record says otherwise (from run 11 on,
the sign-off command on the routed chip).
Register-to-register slack leaves out the rd_* outputs, whose forwarded clock
is ideal before the clock tree. Hold, overflow and DRC columns stay empty
until a run reaches the stage that measures them. A record of each run that
decided something is in this folder, named by its run number.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Core area (mm2)
     - Start utilization
   * - 1
     - stub top with pads and SRAMs
     - detailed placement
     - not judged
     - not judged
     -
     -
     -
     - 3.29
     - 0.19
   * - 2
     - RTL of d8fb1c2 before the coarse-engine rework
     - detailed placement
     - -0.137
     - -0.162
     -
     -
     -
     - 3.29
     - 0.25
   * - 3
     - RTL of d8fb1c2 (first complete RTL), flow of e239c6d without clock-branch scan order
     - detailed placement (floorplan check failed at global placement)
     - -0.384
     - -0.443
     -
     -
     -
     - 3.29
     - 0.25
   * - 4
     - RTL of d8fb1c2, flow of e239c6d
     - detailed placement, ``make ci-place`` passed
     - -0.255
     - -0.255
     -
     -
     -
     - 3.29
     - 0.25
   * - 5
     - RTL of 531a3fa, floorplan at 52 %, three rd_clk delay cells
     - detailed placement
     - +0.658
     - 0
     - -0.649 (before hold repair)
     -
     -
     - 2.29
     - 0.523
   * - 6
     - as run 5, readout fence after global placement
     - detailed placement
     - +0.619
     - 0
     - -0.649 (before hold repair)
     -
     -
     - 2.29
     - 0.523
   * - 7
     - as run 6, five rd_clk delay cells (flow of 3c8fa91 but the east pad order)
     - detailed placement, ``make ci-place`` passed
     - +0.430
     - 0
     - -0.634 (before hold repair)
     -
     -
     - 2.29
     - 0.523
   * - 8
     - clock-tree trial on run 7
     - clock tree with the flow's repair
     - +0.311
     - 0
     - -0.005
     -
     -
     - 2.29
     - 0.523
   * - 9
     - commit 72bbe13 from a clean checkout (``.ci/run``), east pads rearranged beside the notch
     - detailed placement, every CI step passed
     - +0.190
     - 0
     - -0.647 (before hold repair)
     -
     -
     - 2.29
     - 0.523
   * - 10
     - RTL of fe8cb70, floorplan of run 9
     - global routing, stopped: overflow under the notch
     - +0.056 (clock tree, one corner)
     - 0
     - +0.050 (clock tree, fast)
     - did not converge
     -
     - 2.29
     - 0.523
   * - 11
     - RTL of fe8cb70, flow of be2852e (placement with the earlier flow SDC)
     - routed, filled GDS with seal ring; whole sign-off run
     - -2.990 (sign-off, max RC)
     - -124.2 (129 endpoints)
     - met in every mode and corner (sign-off)
     - 0
     - 0 router markers
     - 2.29
     - 0.523
   * - 12
     - RTL of fe8cb70, flow of aab406e, fill of 07d0d78; ``make signoff`` from a clean checkout
     - routed, filled GDS with seal ring; whole sign-off run
     - -0.228 (sign-off, max RC)
     - -2.402 (28 endpoints)
     - met in every mode and corner (sign-off)
     - 0
     - 0 router markers; 1 DRC marker
     - 2.29
     - 0.523
   * - 13
     - RTL of fe8cb70, flow of 5654261 (repair after routing on); ``make signoff`` from a clean checkout
     - routed, filled GDS with seal ring; sign-off cut off by the session's end after its timing reports
     - +0.034 (sign-off's timing report, max RC)
     - 0
     - +0.065 (sign-off's timing report)
     - 0
     - 0 router markers; DRC not reached
     - 2.29
     - 0.523
   * - 14
     - run 13 again from a clean checkout of a56ec1e
     - routed, filled GDS with seal ring; whole sign-off run (FAIL: slack row to remove; open: routing, drc, electrical)
     - +0.034 (sign-off, max RC)
     - 0
     - +0.065 (sign-off)
     - 0
     - 0 router markers; 1 DRC marker (M3Fil.h)
     - 2.29
     - 0.523
   * - 15
     - RTL of fe8cb70, flow of ea56a1a (repair after routing in rounds); ``make signoff`` from a clean checkout
     - routed, filled GDS with seal ring; sign-off stopped after its DRC (1 marker, M3Fil.h)
     - +0.034 (sign-off, max RC)
     - 0
     - +0.065 (sign-off)
     - 0
     - 0 router markers; 1 DRC marker (M3Fil.h)
     - 2.29
     - 0.523
   * - 16
     - run 15's routed chip, fill of 989017d; ``make signoff`` in run 15's clone
     - routed, filled GDS with seal ring; whole sign-off run, SIGNOFF OPEN (only the tool row for routing)
     - +0.034 (sign-off, max RC)
     - 0
     - +0.065 (sign-off)
     - 0
     - 0 router markers; 0 DRC markers
     - 2.29
     - 0.523
   * - 17
     - clean checkout of 3837e52, ``make signoff NUM_CORES=14``
     - routed, filled GDS with seal ring; whole sign-off run, SIGNOFF OPEN (only the tool row for routing)
     - +0.034 (sign-off, max RC)
     - 0
     - +0.065 (sign-off)
     - 0
     - 0 router markers; 0 DRC markers
     - 2.29
     - 0.523
   * - 18
     - the kit's seven I/O cell types with the platform's bond pad, no flow (``make pad-cell-drc``)
     - DRC of a test layout with recommended rules
     -
     -
     -
     -
     - 115 Pad.fR markers, the same per cell as the chip's 887
     -
     -
   * - 19
     - clone of 79f1732 with the per-corner estimates and the ring input bound of 90b7b86, ``make route NUM_CORES=7``
     - detailed routing and the repair after it; not signed off
     - +0.022 before the repair, +0.162 after (route step's extraction, flow constraints)
     - 0
     - -0.688 before the repair, +0.053 after
     - 0
     - 0 router markers
     - 2.29
     - 0.523
   * - 20
     - run 19 with a 0.75 ns slew target in the flow's constraints
     - global route, stopped (hold repair not converging)
     - -0.057 (global route estimate)
     -
     - -1.566 (global route estimate)
     -
     -
     - 2.29
     - 0.523
   * - 21
     - clean checkout of 851819e (release 1.0), ``make gds`` and ``make signoff NUM_CORES=7``, ``--release``, ``make views``
     - routed, filled GDS with seal ring; whole sign-off run, SIGNOFF OPEN (only the tool row for routing); release run SIGNOFF FAIL for the same item
     - +0.158 (sign-off, max RC); +0.022 before the repair after routing
     - 0
     - +0.056 (sign-off)
     - 0
     - 0 router markers; 0 DRC markers
     - 2.29
     - 0.523
   * - 22
     - release 1.1 outline as planned (c12585b), placement density 0.62
     - global route (repair stopped)
     - -0.658 at placement; -1.303 after repair at global route
     - -1.247 at placement
     - +0.054 after the tree
     - 0
     -
     - 2.31
     - 0.520
   * - 23 to 35
     - lane registers held through global placement in eight arrangements, side margins of 50 or 80 um (runs 24, 28 and 31: GRT-0232 after hold repair)
     - placement or global route
     - -0.488 at best after repair at global route (run 24)
     -
     -
     - 0 before repair
     -
     - 2.31
     - 0.520
   * - 36
     - placement density 0.72, no registers held, side margins of 80 um
     - global route
     - +0.114 at placement; -0.496 after repair at global route
     - 0.000 at placement
     - -0.795 after repair at global route
     - 0
     -
     - 2.31
     - 0.520
   * - 38
     - run 36 with side margins of 50 um
     - global route
     - -0.332 at placement; -0.736 after repair at global route
     - -0.715 at placement
     -
     - 0
     -
     - 2.31
     - 0.520
   * - 39
     - clean checkout of 54d320a (run 36's settings) through ``make signoff``, stopped in the repair after routing
     - detailed routing, repair after routing round 1
     - -2.001 before the repair after routing; -3.080 after its first round
     -
     - +0.051 before the repair after routing
     - 0
     - 0 router markers before the repair
     - 2.31
     - 0.520
   * - 40
     - run 36's placement with the lane clock gates moved to the middle of their registers
     - global route
     - -0.623 after repair at global route
     -
     - +0.252 at lane 4's ``e4_sum[30]`` (was -0.889)
     - 0
     -
     - 2.31
     - 0.520
   * - 41
     - clean checkout of 3e35856 through ``make signoff``, stopped in the repair after routing
     - detailed routing, repair after routing
     - -3.114 before the repair after routing (lane 1 multiplier)
     -
     - +0.025 before the repair after routing
     - 0
     - 0 router markers; 1 antenna net left
     - 2.31
     - 0.520
   * - 42
     - 3e35856 with the operand and product registers held at their banks (committed as 4a1f3da), routed at 8 threads from its global route
     - detailed routing, repair after routing
     - -14.546 at global route after legalization; -16.634 before the repair after routing
     - not recorded
     - +0.052 before the repair after routing
     - 0
     - 0 router markers; 1 antenna net left
     - 2.31
     - 0.520
   * - 43
     - clean checkout of 4a1f3da through ``make signoff``, stopped in detailed routing
     - detailed routing
     - -14.546 at global route after legalization (lane channels full)
     - not recorded
     - +0.024 at global route
     - 0
     -
     - 2.31
     - 0.520
   * - 44
     - rows in the gap, registers held
     - global route
     - -1.902 at global route after legalization
     - not recorded
     - +0.051 at global route
     - 0
     -
     - 2.31
     - 0.520
   * - 45
     - rows in the gap, no registers held (commit ed92a36)
     - global route
     - -0.491 at global route after legalization
     - not recorded
     - +0.020 at global route
     - 0
     -
     - 2.31
     - 0.520
   * - 46
     - rows in the gap, registers held, placement density 0.65
     - global route
     - -0.573 at global route after legalization
     - not recorded
     - +0.028 at global route
     - 0
     -
     - 2.31
     - 0.520
   * - 47
     - clean checkout of ed92a36 through ``make signoff``
     - sign-off
     - +0.116 setup at sign-off; -0.126 before the repair after routing
     - not recorded
     - -0.055 at sign-off (readout output stage); +0.054 in the flow
     - 0
     - 0 router markers; 1 GFil.g density marker
     - 2.31
     - 0.520
   * - 48
     - run 47's placement, clock tree and routing with commit 79d8c2a's tree step
     - detailed route
     - -0.411 at global route after legalization; +0.038 before the repair after routing, +0.052 after
     - not recorded
     - -0.038 at global route; +0.057 after the repair after routing
     - 0
     - 0 router markers
     - 2.31
     - 0.520
   * - 49
     - clean checkout of 79d8c2a (release 1.1) through ``make signoff``
     - sign-off, release run
     - +0.052 setup at sign-off
     - not recorded
     - +0.057 at sign-off
     - 0
     - 0 markers, GatPoly 15.46 %
     - 2.31
     - 0.520
   * - 50
     - release 1.1 (be93a56) rebuilt on this machine, the baseline of runs 51 to 58
     - global route
     - -0.41 at global route after legalization
     - -1.30
     - +0.05 after repair
     - 0
     -
     - 2.31
     - 0.520
   * - 51
     - clock gates on five groups, lane totals gated (f540d0f), gap minimum 120 um
     - sign-off without record
     - -1.914 at sign-off
     - -23.35
     - +0.051
     - 0
     - 0 markers
     - 2.26
     - 0.520
   * - 52
     - clean checkout of ffb3089 (lane totals back on clk)
     - detailed route, stopped
     - -4.14 at global route after the hold repair
     - -94.92
     - -0.343 at global route
     - 0
     -
     - 2.26
     - 0.520
   * - 53
     - run 52's placement, macro clusters of 8, lane gates in slices
     - global route
     - -1.138 in the repair
     - -9.2
     -
     - 0
     -
     - 2.26
     - 0.520
   * - 54
     - run 52's placement, macro clusters of 8, lane gates halved by region
     - global route
     - -0.39 at global route after legalization
     - -1.63
     - +0.050 after repair
     - 0
     -
     - 2.26
     - 0.520
   * - 55
     - run 52's placement, one lane gate, register tree root delayed
     - global route, stopped
     - +0.051 in the repair
     -
     - -1.379 at global route
     - 0
     -
     - 2.26
     - 0.520
   * - 56
     - clean checkout of 5761530
     - sign-off
     - -0.141 at sign-off
     - -0.182
     - +0.005
     - 0
     - 1 TM1.b marker
     - 2.26
     - 0.520
   * - 57
     - clean checkout of 6fa090c (11-bit now values)
     - global route, stopped
     - -2.212 in the repair
     - -39.1
     -
     - 0
     -
     - 2.26
     - 0.520
   * - 58
     - clean checkout of 5344337 (one-hot stage select, pad strap fix)
     - sign-off, stopped before the own checks
     - -0.408 at sign-off (lane 5's total[10]); -0.77 at global route after legalization
     - -0.528
     - +0.029 after the repair after routing
     - 0
     - 0 markers
     - 2.26
     - 0.520
   * - 59
     - clean checkout of 4db3277 (prefix adders of the lane totals)
     - detailed route, stopped
     - -0.64 at global route after legalization
     - -7.39
     - +0.050 after repair
     - 0
     -
     - 2.27
     - 0.520
   * - 60
     - clean checkout of 22157ee (lane gate groups cut at bank rows), release 1.2
     - sign-off, release run
     - +0.176 at sign-off
     - 0
     - +0.021 at sign-off
     - 0
     - 0 markers
     - 2.27
     - 0.520
   * - 63
     - main checkout, ef586f2 to 73afd7e: release 1.3 rebuilt from 1b12813 and the change of release 1.4 on it
     - sign-off
     - +0.110 at sign-off
     - 0
     - +0.070 at sign-off
     - 0
     - 0 markers
     - 2.28
     - 0.520
   * - 64
     - clean checkout of 1439bf2, release 1.4
     - sign-off, release run
     - +0.110 at sign-off
     - 0
     - +0.070 at sign-off
     - 0
     - 0 markers
     - 2.28
     - 0.520
   * - 65
     - main checkout, 567e7ab: release 1.5 from the RTL
     - sign-off
     - +0.179 at sign-off
     - 0
     - -1.381 at sign-off (one scan input)
     - 0
     - 0 markers
     - 2.28
     - 0.520
   * - 66
     - clean checkout of 37082b3, release 1.5
     - sign-off, release run
     - +0.212 at sign-off
     - 0
     - +0.095 at sign-off
     - 0
     - 0 markers
     - 2.28
     - 0.520
   * - 67
     - clean checkout of b8e70eb, release 1.5
     - sign-off, release run
     - +0.212 at sign-off
     - 0
     - +0.095 at sign-off
     - 0
     - 0 markers
     - 2.28
     - 0.520
   * - 68
     - clean checkout of 53329c6, release 1.5's layout
     - finished GDS, sign-off DRC
     - not judged
     - not judged
     - not judged
     - 0
     - 2 markers of the own TM2.bR deck
     - 2.28
     - 0.520
   * - 69
     - clean checkout of 0e8bb01, ring sides 5 um apart
     - sign-off, stopped in DRC
     - +0.215 at sign-off
     - 0
     - +0.099 at sign-off
     - 0
     - 1 marker (TM2.b)
     - 2.28
     - 0.520
   * - 70
     - clean checkout of 46ae592, release 1.6
     - sign-off, DRC not finished
     - +0.215 at sign-off
     - 0
     - +0.099 at sign-off
     - 0
     - 0 markers counted so far
     - 2.28
     - 0.520

Records
-------

- `Run 3 <003-first-synthesis.rst>`_: first synthesis of the complete RTL.
- `Run 4 <004-first-placement.rst>`_: first placement on the designed
  floorplan.
- `Runs 5 to 7 <005-floorplan-at-52-percent.rst>`_: floorplan at 52 % and
  the readout at its pads.
- `Run 8 <008-clock-tree-trial.rst>`_: clock-tree trial on run 7's
  placement.
- `Run 9 <009-clean-checkout.rst>`_: clean checkout through CI.
- `Run 10 <010-notch-channel-overflow.rst>`_: global routing overflow under
  the notch.
- `Run 11 <011-first-full-pass.rst>`_: first full pass to a routed, filled
  GDS.
- `Run 12 <012-clean-checkout-pass.rst>`_: ``make signoff`` from a clean
  checkout.
- `Run 13 <013-route-repair.rst>`_: the repair after routing, on a clean
  checkout.
- `Run 14 <014-clean-repeat.rst>`_: run 13 again from a clean checkout,
  with its verdict.
- `Runs 15 and 16 <015-repair-rounds-and-fill.rst>`_: the repair after
  routing in rounds, and the fill beside wires.
- `Run 18 <018-pad-cell-markers.rst>`_: the Pad.fR markers inside the pad
  cells. The 887 DRC notes inside the pad cells are the kit's. The kit's
  seven I/O cell types with the platform's bond pad at the platform's own
  placement, and nothing of the ring, give the same count per cell and the
  same marker shapes. They belong to the recommended rule Pad.fR.
- `Runs 19 and 20 <019-routed-timing-before-repair.rst>`_: routed timing
  before the repair after routing. In run 17 the 20 worst paths in the
  flow's constraints were the ring inputs, timed against ``clk`` at 136 MHz
  through the delay cells that hold repair adds for ``shift``, which no
  sign-off mode does. In ``func`` they were unit-drive drivers on nets that
  the router takes round an SRAM strip, whose load the estimates before
  routing put at a third of the extraction. The flow's estimates now carry
  sign-off's capacitance scale for each corner, and the ring inputs are
  bounded by the shift clock. Before the repair, the routed chip went from
  -0.464 ns (flow constraints) and -0.228 ns (``func``) to +0.022 ns in
  both, and the signed-off setup margin went from 34 ps to 158 ps
  (run 21). A 0.75 ns slew target was tried in run 20 and dropped at global
  route. The repair after routing now also buffers a driver that has no
  larger size, which left three SRAM data inputs over their slew limit in
  run 19.
- `Run 21 <021-release-1.0.rst>`_: release 1.0, a clean checkout of commit
  851819e, with its figures against every target and its known weaknesses.
  CI now runs the flow through global placement, and each testbench run is
  a process of its own, which cut the bench's compile from about half an
  hour to a few minutes. ``.ci/run`` took 6 min 47 s on a clean clone with
  an empty HOME.
- `Runs 22 to 42 <022-release-1.1-outline.rst>`_: the release 1.1 outline
  from placement to routing. At the placement density of 0.62 the
  lane channels, closed by bank rows and starting at 65 %, spilled lane
  logic into the hub, the notch and the other channel, and holding lane
  registers in place did not keep the rest with them. A density of 0.72
  met setup at placement and after the tree. Side margins of 80 um carry
  the nets past the ends of the bank rows. The reset synchronizers' hold
  repair is fixed at its cause. Routed, the lane clock gates' long output
  nets put hold cells into the lane adders (run 39), and with the gates
  moved a lane multiplier placed across a bank row from its bank left
  -3.1 ns before the repair after routing (run 41).
- `Runs 42 to 46 <043-gap-rows.rst>`_: the figure at global route is the
  one after the flow legalizes the repair's buffers (run 41: -0.623 ns in
  the repair's log, -2.727 ns after legalization, -3.114 ns routed). With the
  gap free of cells the lane channels filled to 0.95 to 1.0 of their rows,
  and legalization pushed lane gates up to 260 um into the hub (run 42:
  -16.6 ns routed). Rows in the gap gave -0.491 ns at global route (run 45),
  as release 1.0 had (-0.513 ns).
- `Run 47 <047-release-1.1-candidate.rst>`_: the release 1.1 candidate, a
  clean checkout of ed92a36 through ``make signoff``: die 5,244,890 um2,
  setup +0.116 ns, and ``SIGNOFF FAIL`` on three items: hold on the
  readout output stage (-0.055 ns), one tree net across a bank row (clock
  slew 242 ps) and the GatPoly density (one ``GFil.g`` marker). The
  before-and-after table against release 1.0 is there.
- `Runs 48 and 49 <049-release-1.1.rst>`_: release 1.1, commit 79d8c2a. Three
  delay cells on each readout output register's data pin, a buffer among
  the registers that a bank row cuts off from their clock driver, and
  denser Activ and GatPoly fill. A clean checkout through ``make signoff``
  ends with ``SIGNOFF OPEN`` on the routing tool row alone: setup
  +0.052 ns, hold +0.057 ns, clock slew 101.1 ps, GatPoly 15.46 %. The
  before-and-after table against release 1.0 is there.
- `Runs 50 and 51 <051-clock-gates.rst>`_: the rarely loaded registers
  behind clock gates. The enable duties over the workload (tap line 0.367 %,
  stage counts 0.051 %, FIFO 6.29 %), power by group after the tree
  (71.36 mW against release 1.1's 89.49 mW on the same method), and the
  gap minimum of 120 um that keeps the 52 % start.
- `Runs 51 to 55 <052-gated-tree.rst>`_: run 51 routed to -1.914 ns; the
  gates deepened the tree for SRAMs and gates and late lane subtrees
  fought the hold repair (run 52). Lane gates copied by region and macro
  clusters of 8 brought global route back to release 1.1's -0.39 ns (run 54).
- `Runs 56 to 58 <056-release-1.2-candidates.rst>`_: run 56 signed off at
  71.27 mW with two endpoints short (-0.141 ns, the coarse lane totals) and
  one TM1.b marker; the 11-bit now values of run 57 made the tree worse;
  run 58 has the one-hot stage select and the pad strap fix.
- `Runs 59 and 60 <059-release-1.2.rst>`_: the prefix adders of the lane
  totals took them out of the worst paths (run 59); lane gate groups cut at
  bank rows brought global route from -0.64 to -0.23 ns, and run 60 signed
  off release 1.2 at +0.176 ns setup and 70.69 mW with the routing tool row
  open, with the before-and-after table against release 1.1.
- `Run 61 <061-release-1.3-spares.rst>`_: 26 spare clusters and three
  revision cells through placement, with the clusters marked on the placed
  picture, the spare count and report (farthest register 169.3 um from a
  spare flip-flop of its clock), and a routed check without the SRAM hold
  margin (one SRAM write data pin at +0.027 ns).
- `Run 62 <062-release-1.3.rst>`_: release 1.3, commit 1b12813. A clean
  checkout through ``make signoff`` ends with ``SIGNOFF OPEN`` on the
  routing tool row alone: setup +0.110 ns, hold +0.069 ns, SRAM inputs at
  least +0.069 ns, 72.15 mW, die 5,199,320 um2, with the base-layer
  checksums and the before-and-after table against release 1.2.
- `Run 63 <063-release-1.4-eco.rst>`_: the change of release 1.4 on release
  1.3 rebuilt from its commit. The ECO stage found both load enables and
  the GATE input of ``gate_seen``'s hold logic by query, ``equiv`` and
  ``rtl`` passed on the connected netlist before routing, and the router
  cleared its 432 first markers; two own checks' benches needed revision 1's
  configuration word and a flip-flop model, and were fixed.
- `Run 64 <064-release-1.4.rst>`_: release 1.4, commit 1439bf2. A clean
  checkout through ``make signoff`` (114 minutes, the rebuild of release 1.3
  included) ends with ``SIGNOFF OPEN`` on the routing tool row alone, the
  frozen check passed, and the base-layer checksums of the rebuilt base and
  of release 1.4 equal release 1.3's. The before-and-after table against
  release 1.3 and the ECO report (``064-eco-report.txt``) are there.
- `Run 65 <065-release-1.5-first-layout.rst>`_: the first layout from the
  RTL since release 1.3, with the ``core_reset`` edge rule, the readout
  output registers in the scan chains and revision 2. One hold path missed,
  from a ``clk`` flop into ``rd_frame``'s scan input on ``rd_div``, and the
  readout hold repair was extended to the scan inputs.
- `Run 66 <066-release-1.5.rst>`_: release 1.5, commit 37082b3. A clean
  checkout through ``make signoff`` (71 minutes) ends with ``SIGNOFF OPEN``
  on the routing tool row alone, and the release run with ``SIGNOFF FAIL``
  on that row with the record 20 of 20. scan-sim took the ``rd_data[0]``
  pad for a second chain end and was fixed. The table against release 1.4
  is there.
- `Run 67 <067-release-1.5-rebuild.rst>`_: release 1.5 from its release
  commit b8e70eb. Every own check passes, and the routed database, the 20
  recorded figures and the base-layer checksums equal run 66's.
- `Run 68 <068-topmetal2-space.rst>`_: release 1.5's layout rebuilt from
  53329c6 (the same routed database as runs 66 and 67). The kit's deck finds
  no TM2.bR marker on it; the own deck finds the two ring sides 2 um apart,
  and sign-off's DRC fails on them once the own deck is in ``[decks] own``.
- `Run 69 <069-topmetal2-space-first-layout.rst>`_: the ring sides 5 um
  apart (0e8bb01). No TM2.bR marker, but one TM2.b notch of 1.34 um between
  two VDD straps, which commit 46ae592 fills.
- `Run 70 <070-release-1.6.rst>`_: release 1.6, commit 46ae592. The own
  checks pass; sign-off had passed 24 checks, with the routing tool row
  open, when the release was written down, and its DRC had counted no marker.
