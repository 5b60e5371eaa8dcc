Run 66: release 1.5
===================

Run 66 is a clone of commit 37082b3 with an empty build folder, built by
``make signoff NUM_CORES=8`` from 06:34 to 07:45 (71 minutes): 48 minutes of
flow from the RTL to the finished GDS, then sign-off, the own checks,
``top-layer-listing`` and ``base-checksums``. It carries the fix that run 65
called for, the readout hold repair on the output registers' scan inputs::

    [INFO FLW-0078] readout hold round 1: 55 delay cells
    u_core.u_readout.rd_frame$_DFF_PN0_/SCD    slow_1p08V_125C   func      -1.574     4      0.829      5.149

Verdicts as they stand:

- ``make signoff``: ``SIGNOFF OPEN``, 27 checks passed, the routing item
  ``top_layer`` open (the ``tool:`` row of ``signoff/pending``, tried again
  with the same result). Slack passed 42 of 42 items. ``runs/signoff.csv``
  was recorded by this run.
- Own checks: every one passed but scan-sim, which stopped with ``chain 1
  forks or stops after 1912 flops``. Chain 1 now ends on ``rd_data[0]``,
  whose Q drives both the ``scan_out[1]`` gate and the ``rd_data[0]`` pad,
  and the script took the pad as a second chain end. Commit cf037b4 makes
  the end the one load that reaches ``scan_out``. Run again on this run's
  netlist it passed (chains of 1,912 and 1,912 flip-flops shift 0101, 0011
  and a single 1 bit for bit, 88 s), and a copy of the netlist whose
  ``scan_out[1]`` gate was cut off from the chain failed (``chain 1 ends on
  u_pad_rd_data0, not on scan_out[1]``).
- ``signoff run signoff/jinhua_corr.toml --release -j 6 --out
  build/signoff/release`` on the same checkout: ``SIGNOFF FAIL``, 28 checks
  passed, failed on the routing item alone, since a release run admits no
  pending row. Its ``record`` item compared 20 of 20 figures with this
  run's ``runs/signoff.csv``.
- ``make views``: 13 views, with ``doc/readout_timing.rst``.
- ``.ci/run`` on a clean clone of f9ae8e1 (the RTL, testbench and flow of
  37082b3) with an empty HOME, ``CI_FUNCTION_JOBS=4 CI_FLOW_CORES=2``: 4
  steps passed in 591 s.

Commits after 37082b3 change the documents, the run records and
``scripts/scan_shift.py`` alone, none of which the flow reads, so release 1.5
builds this layout.

Release 1.5 against release 1.4
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4, run 64 (1439bf2)
     - Release 1.5, run 66 (37082b3)
   * - Setup, worst of every mode and corner
     - +0.110 ns
     - +0.212 ns
   * - Hold, worst of every mode and corner
     - +0.070 ns
     - +0.095 ns (fast corner)
   * - Hold at every SRAM input, fast corner
     - at least +0.070 ns
     - at least +0.156 ns (lane 0 bank ``B_DIN[8]``)
   * - Readout at the rd_clk pin, slow corner (setup, hold)
     - +3.103 ns, +2.379 ns
     - +2.569 ns, +2.807 ns
   * - Power at the sustained workload (typical corner)
     - 72.15 mW
     - 71.51 mW
   * - Clock slew; static IR drop VDD and VSS
     - 89.2 ps; 0.470 % and 0.448 %
     - 80.6 ps; 0.452 % and 0.472 %
   * - DRC, LVS, antennas
     - 0, 26 of 26, none
     - 0, 26 of 26, none
   * - Die
     - 2,396 x 2,170 um
     - 2,400 x 2,170 um, start utilization 0.520
   * - Wire, vias
     - 1,836,613 um, 219,457
     - 1,823,116 um, 222,168
   * - Cells in the layout; cells of the synthesized netlist
     - 32,012; 23,111
     - 32,336; 23,075
   * - Scan chains
     - 1,907 and 1,907, the ten readout output registers outside
     - 1,912 and 1,912, every flip-flop of the chip
   * - Bench, coverage, mutants
     - 12 runs, 99.59 % and 99.56 %, 28 of 30 and 20 of 20
     - 12 runs, 99.59 % and 99.56 %, 27 of 30 and 20 of 20
   * - Gate-level simulation
     - 24 of 24
     - 24 of 24
   * - Spare flip-flops: farthest register, straight line
     - 169.2 um (clk), 142.8 um (ring clock)
     - 157.0 um (clk, 48 unused), 129.8 um (ring clock, 1 unused)
   * - Tap to write, missed updates
     - 5 cycles, 0
     - 5 cycles, 0
   * - Run time of ``make signoff`` from a clean checkout
     - 114 minutes, with the rebuild of release 1.3
     - 71 minutes

The readout setup margin at the pins is 0.53 ns smaller than in release
1.4, because the output registers' clock now passes a test clock mux and
their scan inputs carry four more delay cells. The margin of 2.07 ns at the
fast corner is the worst setup slack of that corner.

Mutants
-------

Three of 30 mutants of the full draw survive. Two are as in release 1.3:
``u_core.u_schedule.hist_lag`` without reset, equivalent at the pins, and
the carry term of bit 9 in lane 3's closing adder, which
``tests/test_prefix_adder.py`` catches. The third is new with this RTL:
``test_mode`` inverted at the select of ``u_output_clock1``. In ``func`` the
five registers behind that mux then run on every rising edge of ``clk``
instead of every other one. The staging registers that feed them change
only at the edges at which ``rd_clk`` rises, and at such an edge a
``clk``-clocked register takes the value that it already holds, so the
pins carry the same sequence at zero delay. The mutant changes timing alone
(the launch edge of ``rd_data[7:5]``, ``rd_valid`` and ``rd_frame``), which
no zero-delay simulation of the testbench can see. It is listed as a
weakness in the integration notes.

Not run
-------

Gate-level simulation with delays, which would see the third mutant, is not
part of the project's checks.
