Run 11: first full pass to a routed, filled GDS
===============================================

The RTL of commit fe8cb70, which is the frozen RTL, through the whole flow at
eight threads: ``make cts``, then ``make orfs-do-4_1_cts orfs-do-4_cts``
again with the clock-tree hook of commit be2852e, ``make orfs-do-5_1_grt``,
``make orfs-do-5_2_route``, the fill-cell and finishing steps of the flow,
and ``make gds``. Synthesis and placement read ``flow/constraints/flow.sdc``
before commit be2852e added the false path that keeps the crossing bound off
the ring inputs; every later stage ran with the scripts of be2852e. The whole
``signoff run`` then ran at twelve threads, and ``make own-checks`` beside it.

Floorplan and size
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 3,034 x 2,170 um (6,583,780 um2), pad-limited
   * - core
     - 2,293.44 x 997.92 um at (370.08, 370.44) um
   * - starting utilization
     - 0.523 of the 842,002 um2 left by SRAMs, halos and the notch
   * - channel S, notch channel, hub channel
     - 114.22 um, 62.11 um, 78.09 um between halos
   * - synthesized cells
     - 24,902 (23,007 as sign-off counts them, of 62,000 allowed)
   * - final instances
     - 71,919, of them 38,279 fill cells, 958 antenna diodes, 883 clock
       buffers, 4,273 repair buffers and 3,780 flip-flops

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to detailed placement
     - 11 min
     - placed utilization 0.569
   * - clock tree and repair
     - 2 min
     - no setup miss; 79 hold buffers, hold +0.051 ns (both corners loaded,
       readout output registers held out)
   * - global routing
     - 11 min
     - no overflow, 7.3 % of the tracks used, 870 SRAM diodes; setup repaired
       to +0.063 ns, hold left at -0.114 ns on ``u_core.u_ring.ring_word[14]``
       (both corners loaded)
   * - detailed routing
     - 61 min
     - 16,032, 8,042, 8,050, 42, 19 and 0 violations over the rounds, 0 after
       the antenna repairs; 1,930,405 um of wire, 226,889 vias
   * - finishing and GDS
     - 9 min
     - seal ring and fill in ``jinhua_corr.gds``

The detailed router spent most of its time on Metal2 (4,889 shorts and 2,454
spacing violations after the second round), where the layer adjustment of 0.2
leaves the most wire. With 0.65 on Metal2, 0.5 on Metal3 and 0.15 above,
global routing of the same database still needed extra rounds (2,818
congested cells after five, at the mouth of channel S), so that setting was
not used.

Timing
------

From ``scripts/stage_timing.tcl`` on ``6_final.odb``, one corner at a time,
``func``, extracted with the flow's nominal rules:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - setup WNS
     - -2.269 ns (64 endpoints, TNS -68.853 ns)
     - +2.077 ns
   * - hold WNS
     - +0.132 ns
     - +0.028 ns

Sign-off reads the slow corner with maximum RC and gives -2.990 ns on 129 of
8,095 endpoints. The worst path starts at the readout's
``fetch2_bank[1]`` and passes ``_40761_`` (sg13g2_nand3_1), which drives a
routed net of 319 fF with a 4.8 ns slope. The same nets give the 74 slew and
29 capacitance misses of ``electrical``. Global routing's repair did not see
these loads, and the flow has no repair after detailed routing yet. Two
attempts at a repair on the routed database, one corner loaded, are not part
of the flow. Hold repair with the flow's global routes read back stopped in
the incremental global route with GRT-0116 (congestion). ``repair_design``
and ``repair_timing -setup`` took the slow-corner setup from -2.269 to
-0.247 ns (nominal RC) by resizing 62 cells, since no buffer could be added
(RSZ-0075), and with ``-allow_congestion`` the detailed router then stopped
with DRT-1010 (non-orthogonal wires) on nets beside the resized cells.

An earlier version of ``scripts/stage_timing.tcl`` extracted the routed
database without passing the parasitics to the timer through a SPEF, and read
setup at +0.955 ns and hold at -0.081 ns. Those figures are wrong and are not
used.

Supplies
--------

The flow's own static analysis, with its default activity, gives 1.01 % drop
on VDD and 9.86 % on VSS. Every node above 10 mV lies on the top row under
the notch (y = 967.68 um), whose ground rail has no strap above it, since the
straps stop at the notch. Sign-off's figures at the workload are below.

Own checks
----------

``make own-checks`` passed every check on ``6_final.odb``::

    PASS pads-check: ... 72 sites, 16 pulses in order between supplies on the west, 14 core and 10 I/O supplies, 8 empty sites beside the notch
    PASS starting utilization 0.523 in the area left by SRAMs, halos and the notch (target 0.52 within 0.02)
    PASS no signal wire above Metal5 (0 nets)
    PASS xcheck: 23980 cycles after reset, 9934 bytes (7946 in a frame); 0 unknown control samples, ...
    PASS bench-cycles: ... tap to write 5 to 5 cycles over banks 0 to 7 (at most 6), bin_cycles 272, missed_updates 0 (109 s)
    PASS scan-sim: chains of 1885 and 1885 flops (0 on the falling edge) shift 0101, 0011 and a single 1 bit for bit, 399 reset nets held high (246 s)

Sign-off
--------

``signoff run signoff/jinhua_corr.toml -j 12`` on ``6_final.odb`` and
``jinhua_corr.gds``. Its lines, in the order they were printed. The checks marked FAIL in which
the only failing item is a stale row of ``signoff/pending`` passed every
item of their own; those rows are now removed::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed (23007 of the 62000 cells planned)
    FAIL  placement    3 of 4 items passed (stale pending row)
    FAIL  structure    6 of 7 items passed (stale pending row)
    FAIL  antenna      1 of 2 items passed (stale pending row)
    FAIL  crossings    12 of 13 items passed (stale pending row)
    OPEN  routing      5 of 6 items passed
            fail top_layer: 40 nets above Metal5: clk on TopMetal2 at 2929.000 362.000 um, ...
    FAIL  equiv        6 of 7 items passed (stale pending row)
    FAIL  parasitics   3 of 4 items passed (stale pending row)
    OPEN  electrical   9 of 19 items passed
            fail slew/func/slow_1p08V_125C: 74 pins over; worst wire12708/A 4.851 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 29 pins over; worst _34390_/Y 395.2 fF (at most 300)
    FAIL  corners      12 of 13 items passed (stale pending row)
    OPEN  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -2.9895 ns, u_core.u_readout.fetch2_bank[1]$_DFF_PN0_/Q to
            u_core.u_readout.fifo_data[1]$_DFFE_PN_/D; 129 of 8095 endpoints miss, by 124.2 ns in all
    FAIL  lvs          26 of 27 items passed (stale pending row)
    PASS  bench        14 of 14 items passed
    FAIL  macros       11 of 12 items passed (stale pending row)
    FAIL  grid         11 of 12 items passed (stale pending row)
    PASS  coverage     3 of 3 items passed
    FAIL  exceptions   3 of 4 items passed (stale pending row)
    FAIL  constrained  19 of 20 items passed (stale pending row)
    OPEN  clocks       17 of 19 items passed
            fail slew/func/typ_1p20V_25C: 315.43 ps (at most 150), u_core.g_lane[7].u_lane.u_bank.rd_data[22]$_DFF_P_/CLK
    FAIL  sdc          23 of 24 items passed (stale pending row)
    FAIL  gatesim      20 of 21 items passed (stale pending row)
    FAIL  rtl          7 of 8 items passed (stale pending row)
            note: not a full proof: 8 of 14307 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed
            note: survivor 10 (all): rtl/corr_core.sv:280: u_core.u_reset_cfg.test_mode stuck at 0 at pin B of u_core.u_scan_out_gate0
            note: survivor 14 (all): rtl/reset_sync.sv:11: u_core.u_reset_cfg.stage1 is never reset
            note: survivor 26 (all): rtl/update_schedule.sv:63: u_core.u_schedule.hist_lag is never reset

    OPEN  drc          3 of 8 items passed
            fail rule/M2Fil.h: 3 of 'Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'
            fail rule/Slt.c.TM1: 4 of 'Max. TopMetal1 width without requiring a slit = 30.00'
            fail rule/Slt.c.TM2: 10 of 'Max. TopMetal2 width without requiring a slit = 30.00'
            fail rule/TV2.a: 104 of 'Min. and max. TopVia2 width: 0.9 um' at (2651.04, 1381.82) and 103 more
            fail rule/TV2.b: 147 of 'Min. TopVia2 space: 1.06 um' at (2668.24, 1379.84) and 146 more

The Metal2 windows (21.5 % to 23.6 %) lie between x = 400 and 1,600 um and y
= 0 and 1,200 um, the west arm with its hub logic, where the routed wiring
leaves the fill too little room. The wide shapes are in the core ring and the
pad straps, and the TopVia2 markers at the ring beside the northeast core
corner. The run ended after 90 minutes::

    FAIL  power        3 of 4 items passed (stale pending row)
            power_mw 83.868 (macros 25.840, clock 23.731, pads 12.990)
    FAIL  ir           2 of 3 items passed (stale pending row)
            drop/VDD: 0.37908 % (at most 3), 4.55 mV at clkbuf_leaf_258_clk_core_regs (1846.32, 970.952)
            drop/VSS: 1.3647 % (at most 3), 16.4 mV at clkbuf_4_10_0_u_core.g_lane[7].u_lane.gclk (2334.48, 967.29)
    PASS  goals        4 of 4 items passed
    OPEN  record       0 of 1 items passed
            error run: runs/signoff.csv has no row for jinhua_corr: run once with --record, and commit it
    SIGNOFF FAIL jinhua_corr (not signed off): 7 passed; failed: gatesim, equiv, rtl, structure, crossings,
    placement, macros, grid, antenna, power, ir, lvs, corners, parasitics, sdc, constrained, exceptions;
    open: routing, drc, slack, clocks, electrical, record

Every check listed as failed failed only on its stale pending row, which is
now removed. Other figures of the run: clock latency 3.86 ns, clock skew
0.504 ns, port skew 0.284 ns, utilization 63.0 % of the core with the
SRAMs, 1,930,405 um of signal wire.

Sign-off's drop is far below the flow's own 9.86 % on VSS, which uses the
flow's default activity (173 mW) rather than the workload's 84 mW, but both
put the worst node on the top row under the notch.

Failing checks by class:

.. list-table::
   :header-rows: 1

   * - Class
     - Checks
   * - timing on the routed chip
     - slack (setup at the slow corner), electrical (slew and capacitance on
       the same nets), clocks (clock slew on three registers)
   * - layout
     - routing (top_layer, counted on the bond pads; see ``signoff/pending``),
       drc (Metal2 density, top-metal slits, TopVia2)
   * - not run
     - record (needs a whole run with ``--record``)
