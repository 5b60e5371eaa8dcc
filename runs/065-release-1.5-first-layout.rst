Run 65: first layout of release 1.5
====================================

Run 65 is the working build of commit 567e7ab in the main checkout, with an
empty build folder: ``make gds NUM_CORES=8`` from 05:35 to 06:22 (47
minutes), then ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=`` (no record). It is
the first layout from the RTL since release 1.3. The RTL differs from
release 1.4 in three ways: a ``core_reset`` word waits for an edge at which
``rd_clk`` falls, the ten readout output registers take ``clk`` through two
test clock muxes in test mode, and the revision reads 2.

Scan replacement now reaches every flop of the chip::

    [INFO FLW-0021] 3824 flops on clk in shift mode replaced by scan flops, 0 flops on other clocks kept
    [INFO FLW-0043] scan chain 0: 1912 flops (0 on the falling edge), tail u_core.u_schedule.lane_load\[7\]$_DFF_PN0_
    [INFO FLW-0043] scan chain 1: 1912 flops (0 on the falling edge), tail u_core.u_readout.rd_data\[0\]$_DFF_PN0_
    [INFO FLW-0065] readout fence holds 20 cells

The floorplan step derived a die of 2,400 x 2,170 um from the new netlist
(2,396 x 2,170 um in release 1.3), with the start utilization at 0.520.
Global route had no overflow. Setup read -1.190 ns before the global route
repair and -0.191 ns after it (release 1.3, run 61: -1.202 and -0.179).

Sign-off failed on one hold path::

    FAIL  slack        39 of 42 items passed, 44 s
            fail hold/func/slow_1p08V_125C: -1.3806 ns (at least 0), u_core.u_readout.fifo_data[82]$_DFFE_PN_/Q to u_core.u_readout.rd_frame$_DFF_PN0_/SCD; 1 of 8159 endpoints miss, by 1.381 ns in all

Cause. Chain 1 enters the output registers at ``rd_frame``, whose scan input
comes from a ``clk`` flop. In ``func`` that pin is captured on the falling
edge of ``rd_div`` like the register's data pin, and the hold of such pins
needs about 1.4 ns at the slow corner because ``rd_div`` comes through the
divider, its buffer, the inverter and the mux. The flow's own repair leaves
``rd_div`` captures alone (the false hold path of ``flow/hooks/cts_repair.tcl``,
since with both corners loaded the divided clock mixes their latencies), and
the readout hold repair after the tree sized only the D and RESET_B pins.

Fix (37082b3). The readout hold repair measures and sizes the SCD pins as
well, 30 pins in place of 20. Run 66 builds that commit from a clean
checkout.

Every other sign-off check passed or stayed as before:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 65
   * - Setup, slow corner, ``func``
     - +0.179 ns
   * - Hold, ``func``
     - -1.381 ns at ``rd_frame``'s SCD, every other endpoint met
   * - Hold, ``shift``
     - +0.095 ns (fast corner)
   * - Power at the workload
     - 71.51 mW
   * - IR drop
     - 0.472 %
   * - DRC, LVS, antennas
     - 0 markers, 26 of 26, none
   * - Routing
     - open on ``top_layer`` alone, the ``tool:`` row
   * - Bench, gatesim, coverage, mutants
     - 16 of 16 items, 24 of 24, 99.59 % and 99.56 %, 90 % and 100 %
   * - Own checks
     - scan-sim failed (``chain 1 forks or stops after 1912 flops``, see run
       66). Every other one passed, the floorplan check's full-scan items
       among them (every flop a scan flop in a chain, chains of 1,912 and
       1,912), and spare-report (farthest register 157.0 um from a spare
       flip-flop on ``clk`` and 129.8 um on ``ring_clk``)
   * - Record
     - failed, as expected, since ``runs/signoff.csv`` holds release 1.4's
       figures

The floorplan check was seen to fail on a copy of this run's placed database
in which one output register (``rd_valid``) was put back to a plain
flip-flop::

    FAIL every flop is a scan flop (1 plain: u_core.u_readout.rd_valid$_DFF_PN0_)
    FAIL scan chain 1 runs from scan_in[1] to scan_out[1] (1903 flops)
    FAIL every flop is in a chain (9 left out: u_core.u_readout.rd_data\[0\]$_DFF_PN0_)

The same check failed on this run's good placement before 927521a taught its
readout fence walk the test clock muxes (``rd_div clocks the ten output
registers through an inverter (2 found)``).
