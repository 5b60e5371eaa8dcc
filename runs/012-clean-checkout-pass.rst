Run 12: make signoff from a clean checkout
==========================================

A clone of the repository at commit d9b9a3f, with an empty build folder and an
empty HOME, ran ``make signoff NUM_CORES=8``. The RTL is the frozen RTL of
commit fe8cb70. Against run 11 the flow estimates wires with layer values
fitted to the extraction of run 11 (``flow/parasitics.tcl``, written by
``scripts/fit_rc.py``), keeps 10 % from the slew and capacitance limits in
repair, gives each flip-flop on a clock net over 900 um a buffer of its own,
draws the pad straps as fingers of at most 25 um, and leaves TopVia2 places
that the grid's vias already hold.

The clone was brought forward twice while the run stood in global routing,
with commits that change no input of the stages already run: 6d2eb45 (fill)
and ed7f5fa (a repair after detailed routing, ``flow/hooks/route_eco.tcl``).
That repair stopped the router (below), so the route step was run again from
the same global route at commit aab406e, where the repair is off. The clone
then took commits 07d0d78 (fill) before the GDS was written and bdf075c (the
eleventh bench run) before the sign-off run started. The remaining stages ran
as ``make orfs-route``, ``make orfs-finish`` and ``make signoff`` in the same
clone.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to detailed placement
     - 9 min
     - 24,902 synthesized cells; placement repair 736 buffers on 70 nets and
       883 on 641 long wires
   * - clock tree and repair
     - 20 min
     - seven flip-flops on clock nets over 900 um given a buffer; hold repair
       ran 18 min and left -0.193 ns on ``u_core.u_reset_cfg.stage2`` RESET_B
       (flow constraints, both corners loaded; run 11 left -0.159 ns there)
   * - global routing
     - 21 min
     - no overflow; repair found 60 slew, 26 capacitance and 213 setup
       violators (worst -1.408 ns, where run 11 saw -0.978 ns with the
       platform's wire values) and ended at +0.040 ns with 121 buffers and
       63 resized cells; hold -0.094 ns on
       ``u_core.u_ring.u_core_ready_sync.stage1``
   * - detailed routing, first try
     - 67 min
     - 0 markers after the ninth round (40 min), antenna repair clean after
       three rounds. The repair after routing read setup -0.382 ns with 14
       slew and 14 capacitance violators, buffered 9 nets, and the
       incremental route then stopped with DRT-0206 (net11301, a pin not
       visited with the net's old guides). Its setup repair had not run,
       since the route step erases ``SETUP_SLACK_MARGIN``.
   * - detailed routing, second try
     - 63 min
     - 16,052, 7,888, 7,048, 424, 29, 20, 20, 1, 1 and 0 violations over the
       rounds (41 min), then three antenna rounds, the last leaving one net
       for sign-off to judge; 1,937,380 um of wire, 225,136 vias
   * - finishing and GDS
     - 6 min
     - the flow's own report (flow constraints, both corners, extracted):
       setup -0.38 ns, TNS -6.83 ns, 14 slew violators, worst path from
       ``test_mode`` into a readout register's reset, which the functional
       mode holds by case analysis; static drop with the flow's default
       activity 1.06 % on VDD and 3.37 % on VSS (9.86 % on VSS in run 11)

Sign-off
--------

The whole ``signoff run signoff/jinhua_corr.toml -j 8 --record`` of
``make signoff`` ran on the routed chip, and ``make own-checks`` after it.
Its lines:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    6 of 6 items passed, 28 s
   PASS  antenna      1 of 1 items passed, 53 s
   PASS  equiv        6 of 6 items passed, 74 s
   PASS  crossings    12 of 12 items passed, 2280 s
   PASS  placement    3 of 3 items passed, 2332 s
   PASS  parasitics   3 of 3 items passed, 2340 s
   PASS  corners      12 of 12 items passed, 2340 s
   OPEN  electrical   15 of 19 items passed, 2340 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.g_lane[0].u_lane.u_bank.u_sram/B_ADDR[2] 0.6154 ns (at most 0.5952), u_core.g_lane[7].u_lane.u_bank.u_sram/B_DIN[28] 0.5977 ns (at mos
           fail capacitance/func/slow_1p08V_125C: 3 pins over; worst place11302/X 330.2 fF (at most 300), place11471/X 315.9 fF (at most 300) [open: 74 pins over the slew limit (worst 4.851 ns against 2.
           fail slew/shift/slow_1p08V_125C: 2 pins over; worst u_core.g_lane[0].u_lane.u_bank.u_sram/B_ADDR[2] 0.6154 ns (at most 0.5952), u_core.g_lane[7].u_lane.u_bank.u_sram/B_DIN[28] 0.5977 ns (at mo
           fail capacitance/shift/slow_1p08V_125C: 3 pins over; worst place11302/X 330.2 fF (at most 300), place11471/X 315.9 fF (at most 300) [open: 74 pins over the slew limit (worst 4.851 ns against 2
   OPEN  slack        41 of 42 items passed, 2340 s
           fail setup/func/slow_1p08V_125C: -0.22775 ns (at least 0), scan_in[1] to u_core.u_coarse.g_lane[1].total[8]$_SDFFCE_PP0P_/SCD; 28 of 8095 endpoints miss, by 2.402 ns in all [open: setup in fun
   OPEN  routing      5 of 6 items passed, 2538 s
           fail top_layer: 40 nets above Metal5: clk on TopMetal2 at 2929.000 362.000 um, gate on TopMetal2 at 2929.000 532.000 um, pulse[0] on TopMetal2 at 105.000 447.000 um, pulse[10] on TopMetal2 at 
   PASS  lvs          26 of 26 items passed, 5132 s
   FAIL  clocks       19 of 20 items passed, 5214 s
           fail pending/*: nothing fails under the pending row jinhua_corr:clocks: remove the row
   PASS  constrained  19 of 19 items passed, 5214 s
   PASS  exceptions   3 of 3 items passed, 5214 s
   PASS  sdc          23 of 23 items passed, 5214 s
   PASS  power        3 of 3 items passed, 5242 s
   PASS  bench        15 of 15 items passed, 5246 s
   PASS  macros       11 of 11 items passed, 5248 s
   PASS  ir           2 of 2 items passed, 6892 s
   PASS  grid         11 of 11 items passed, 6894 s
   PASS  coverage     3 of 3 items passed, 6982 s

At 2 hours into the run these were its lines. It was still in the gate-level
simulation of the eleven bench runs, the mutants, DRC and the RTL check when
this record was written, so its verdict line, its ``rtl``, ``gatesim``,
``mutants`` and ``drc`` lines and ``runs/signoff.csv`` are not here. The
``--only`` runs below cover DRC and the RTL check on the same files.

The pending list of that checkout still held the rows of run 11. Two runs
with ``--only`` read the same files beside it: ``drc`` with no pending row for
it (one marker left), and ``lvs,power,ir,clocks,grid,macros,rtl,sdc,
constrained,exceptions,goals`` with the ``clocks`` row still in, which the
command then asked to remove, since every clock item passes (the row is now
gone). ``goals`` has no figures to compute from in a run of a few checks.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2106 s
           fail rule/TM2.b: 1 of '5.25. TM2.b: Min. TopMetal2 space or notch: 2.0 μm.' at (2685.02, 1395.51) in jinhua_corr
   SIGNOFF FAIL jinhua_corr (not signed off): 0 passed; failed: drc; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, rou
   PASS  grid         11 of 11 items passed, 49 s
   PASS  macros       11 of 11 items passed, 67 s
   PASS  exceptions   3 of 3 items passed, 150 s
   PASS  constrained  19 of 19 items passed, 150 s
   FAIL  clocks       19 of 20 items passed, 150 s
           fail pending/*: nothing fails under the pending row jinhua_corr:clocks: remove the row
   PASS  sdc          23 of 23 items passed, 151 s
   PASS  rtl          7 of 7 items passed, 416 s
   PASS  lvs          26 of 26 items passed, 692 s
   PASS  power        3 of 3 items passed, 2532 s
   PASS  ir           2 of 2 items passed, 2613 s
   ERROR goals        0 of 3 items passed, 0 s
   SIGNOFF FAIL jinhua_corr (not signed off): 9 passed; failed: clocks, goals; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings, frozen, placement, routing, ant

Failing checks by class
-----------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Check
     - Figure
   * - timing
     - slack
     - setup -0.228 ns on 28 of 8,095 endpoints at the slow corner in
       ``func``, 2.402 ns in all; the worst is ``scan_in[1]`` through four
       hold delay cells to the scan data pin of its first flop, the worst
       register-to-register path -0.185 ns from
       ``u_core.u_schedule.coarse_phase`` into the coarse counters
   * - electrical
     - electrical
     - 2 SRAM input pins over 0.595 ns of slew (worst 0.615 ns) and 3
       outputs over 300 fF (worst 330 fF), at the slow corner in both modes
   * - physical
     - drc
     - one TopMetal2 space marker (TM2.b, 1.3 um against 2.0) where the gap
       between two fingers of the east VDD pad strap ends above the ring's
       northeast corner
   * - tool
     - routing
     - the bond pad cells' TopMetal2 counted as signal wiring above Metal5
       (``scripts/check_floorplan.py``: no signal wire above Metal5)

The whole run, completed
------------------------

The sign-off run of run 12 was stopped with the session that started it. In
the next session the same clone, with the same results, was brought forward to
commit bbbc95c (this record, the README, the pending list and the layout
picture; no input of any stage), and ``make signoff NUM_CORES=10`` was run
there again. Make found the GDS up to date, so it ran only the whole
``signoff run signoff/jinhua_corr.toml -j 10 --record`` and ``make own-checks``
(132 min, beside a flow run of run 13). A first attempt read ``lock`` as N/A,
since the locked limits it compares against were not beside the clone; it was stopped after
21 minutes and started again once that folder was linked there. Its lines:

.. code-block:: text

   signoff 1.6d: jinhua_corr (block, ihp-sg13g2); logs in build/signoff/jinhua_corr
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  placement    3 of 3 items passed, 16 s
   PASS  structure    6 of 6 items passed, 27 s
   PASS  antenna      1 of 1 items passed, 53 s
   PASS  equiv        6 of 6 items passed, 78 s
   PASS  crossings    12 of 12 items passed, 87 s
   PASS  parasitics   3 of 3 items passed, 2433 s
   OPEN  electrical   15 of 19 items passed, 2433 s
   PASS  corners      12 of 12 items passed, 2434 s
   OPEN  slack        41 of 42 items passed, 2434 s
   OPEN  routing      5 of 6 items passed, 3079 s
   PASS  grid         11 of 11 items passed, 3500 s
   PASS  lvs          26 of 26 items passed, 3506 s
   PASS  macros       11 of 11 items passed, 4628 s
   PASS  bench        15 of 15 items passed, 4750 s
   PASS  rtl          7 of 7 items passed, 4756 s
   PASS  exceptions   3 of 3 items passed, 4965 s
   PASS  constrained  19 of 19 items passed, 4965 s
   PASS  clocks       19 of 19 items passed, 4965 s
   PASS  sdc          23 of 23 items passed, 4966 s
   PASS  coverage     3 of 3 items passed, 4966 s
   PASS  gatesim      22 of 22 items passed, 5194 s
   PASS  mutants      2 of 2 items passed, 5477 s
   OPEN  drc          3 of 4 items passed, 6509 s
   PASS  power        3 of 3 items passed, 7445 s
   PASS  ir           2 of 2 items passed, 7507 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row jinhua_corr:record: remove the row
   figures: bench_missed_updates=0 bench_bin_cycles=272 bench_tap_to_write_cycles=5 bench_workload_from_ns=80082 bench_workload_to_ns=4.8003e+05 synth_cells=24868 die_area_um2=6.5838e+06 core_area_um2=2.2887e+06 cell_area_um2=5.34
   SIGNOFF FAIL jinhua_corr (not signed off): 25 passed; failed: record; open: routing, drc, slack, electrical; not applicable: frozen, rebuilt, levels, faults

Its figures went to ``runs/signoff.csv``, which is committed with this record.
The ``record`` failure only asks for the pending row ``record`` to be removed,
since nothing failed under it; the row is gone. The other four open groups are
the misses listed above (setup, slew and capacitance, the TM2.b marker, and the
tool row for the routing layer). Every item of ``gatesim`` (22, the eleven
bench runs on both netlists), ``mutants``, ``rtl`` and ``coverage`` passed, and
the project's own checks passed after it (pads, utilization 0.523, the
floorplan, scan chains of 1,885 and 1,885 flops, the four-state reset run, the
bench's 5 cycles to each bank and the scan shift of both chains).
