Run 47: release 1.1 candidate
=============================

Run 47 is a clean checkout of commit ed92a36 (rows in the gap, no held
registers) with an empty build folder, through ``make signoff
NUM_CORES=7``, then ``make views NUM_CORES=2`` once the GDS was written.
The release run (``signoff run signoff/jinhua_corr.toml --release``) was
not run: the sign-off failed, so there was nothing to release. A first try
to start it with ``--record`` was refused by the command ("CI and releases
compare figures with the record; write it in a run of your own"); a release
run compares with ``runs/signoff.csv`` as ``make signoff`` recorded it.

Flow
----

Placement, the tree and global routing repeated run 45 to the last figure
at global route (-0.311 ns in the repair's log, 3 endpoints). Detailed
routing converged to 0 violations, antenna repair ended with 0 nets, and the
repair after routing read, in the flow's constraints on the scaled
extraction:

.. code-block:: text

   [INFO FLW-0081] eco_before: setup -0.126 ns, hold 0.054 ns, 16 slew and 15 capacitance violators
   [INFO FLW-0082] round 0: 13 cells added or resized after routing
   [INFO FLW-0085] round 0: 27 nets routed again
   [INFO FLW-0081] eco_after_0: setup -0.206 ns, hold 0.054 ns, 14 slew and 14 capacitance violators
   [INFO FLW-0082] round 1: 4 cells added or resized after routing
   [INFO FLW-0085] round 1: 11 nets routed again
   [INFO FLW-0081] eco_after_1: setup 0.116 ns, hold 0.054 ns, 14 slew and 14 capacitance violators

The 14 and 14 violators left are the pads' own pins. The route step took 53
minutes, and ``make signoff`` 107 minutes from the clone to its verdict,
about 75 of them to the GDS. Run 46 (rows in the gap, held registers,
density 0.65), routed at 8 threads from its global route as the
alternative, read -0.093 ns before the repair after routing and +0.080 ns
after its second round, in 44 minutes of routing.

Sign-off
--------

.. code-block:: text

   FAIL  slack        36 of 42 items passed, 281 s
   OPEN  routing      5 of 6 items passed, 481 s
   FAIL  clocks       17 of 19 items passed, 919 s
   FAIL  drc          3 of 4 items passed, 1633 s
   SIGNOFF FAIL jinhua_corr (not signed off): 25 passed; failed: drc, slack, clocks; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: lock, design, size, placement, structure,
antenna, grid, equivalence, crossings, parasitics, corners, electrical,
macros, LVS (26 of 26), coverage, bench, constraints, exceptions, the RTL
check, power, gate-level simulation (22 of 22), IR drop, mutants and the
goals. The own checks that ``make signoff`` runs all passed (pads check,
floorplan check with placed utilization 0.563, xcheck, bench cycles, scan
shift, bonding and the top-layer listing). The three failures:

- ``slack``: hold in both modes at every corner, on the readout's output
  stage, worst ``u_core.u_readout.stage_data[6]`` to ``rd_data[6]``:
  -0.022 ns at the slow corner (2 endpoints), -0.050 ns at the typical and
  -0.055 ns at the fast corner (4 endpoints, 0.19 ns in all). The flow's
  own hold figure was +0.054 ns, so the flow's session, which loads both
  corners, does not see this path as sign-off does; ``rd_data`` is clocked
  on the falling edge of the divided readout clock.
- ``clocks``: clock slew at the typical corner 242.0 ps (at most 150), at
  16 of 3,780 clock pins. The tree buffer ``clkbuf_7_89_0_clk_core_regs``
  (``sg13g2_buf_16``) stands at (1,509, 1,032) um in channel N and drives
  three leaf buffers and ``u_core.g_lane[3].u_lane.u_bank.rd_data[11]`` at
  y = 594 to 659 um in channel S, across the B3 and B7 row: 0.207 pF of
  wire. The tree put it there (the same location in ``4_1_cts.odb``), not
  a later legalization.
- ``drc``: one ``GFil.g`` marker, the chip's global GatPoly density under
  15 %, at (1,208.5, 1,085.0) um. The pad ring takes a larger share of the
  smaller die, and the fill of ``flow/gds/fill.py`` was sized on release
  1.0's die.

Release 1.0 and run 47
----------------------

From the report of ``make signoff`` of each run (``report.json``), and the
own checks for tap-to-write:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, run 21 (851819e)
     - Run 47 (ed92a36)
   * - Die
     - 3,034 x 2,170 um = 6,583,780 um2
     - 2,417 x 2,170 um = 5,244,890 um2 (20.3 % less)
   * - Core
     - 2,293.44 x 997.92 um = 2,288,670 um2
     - 1,616.64 x 1,428.84 um = 2,309,920 um2
   * - Starting utilization (own check)
     - 0.523
     - 0.520
   * - Placed utilization (own check), cell area over core
     - 0.574, 63.4 %
     - 0.563, 62.9 %
   * - Placed cells, cell area
     - 33,869, 540,014 um2
     - 33,737, 541,936 um2
   * - Routed wire, vias
     - 1,956,027 um, 227,232
     - 1,764,530 um, 227,712
   * - Setup, worst of every mode and corner
     - +0.158 ns
     - +0.116 ns
   * - Hold, worst of every mode and corner
     - +0.056 ns
     - -0.055 ns (readout output stage, above)
   * - Readout at the pins, slow corner, setup and hold
     - +2.684 ns, +2.515 ns
     - +3.152 ns, +2.383 ns
   * - Clock slew at the typical corner
     - 98.2 ps
     - 242.0 ps (16 pins, above)
   * - Power at the sustained workload
     - 84.34 mW
     - 89.54 mW
   * - Static IR drop, VDD and VSS
     - 0.46 %, 1.01 %
     - 0.46 %, 0.53 %
   * - Tap register to the write of the farthest bank
     - 5 cycles on every bank
     - 5 cycles on every bank
   * - Time, clean checkout to the sign-off verdict
     - 78 minutes to the GDS, 45 minutes of sign-off, at 7 threads
     - 75 minutes to the GDS (route step 53 minutes), 32 minutes of sign-off, at 7 threads

Views and records
-----------------

``make views`` wrote the views of run 47's database in under 2 minutes. They are
not released, and ``doc/readout_timing.rst`` stays release 1.0's.
``runs/signoff.csv`` also stays release 1.0's: run 47's ``--record`` wrote
its figures in the clone, and a release 1.1 run rewrites it. The bonding
table and diagram (``make bonding``) are run 47's, since its pads stand on
the sites of the pad list. The layout picture of run 47's GDS
(``make picture``) is ``runs/images/047-route.png``.

Open
----

Before ``SIGNOFF OPEN`` with the routing tool row alone, each of these
needs a fix in the flow and a new clean checkout:

- the readout output stage's hold: time the repair after routing for hold
  with one corner loaded at a time, as sign-off does, or give those
  registers their own hold margin;
- the clock buffer whose sinks lie across a bank row: split such a tree
  net after the tree, with a buffer among its sinks;
- the GatPoly density: more GatPoly fill around the core.
