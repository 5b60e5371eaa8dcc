# Jinhua-CORR

Jinhua-CORR is a 16-channel multi-tau photon correlator chip on IHP SG13G2.
Pulses from a 4x4 avalanche-diode array are counted into 2.0 us bins of 272
core cycles at 136 MHz, and every bin each of the 1,984 lag sums (64
autocorrelation lags for each channel, 8 cross lags for each of the 120
channel pairs) receives one multiply-accumulate update. Eight MAC lanes keep
the sums in eight two-port SRAM banks, two single-port SRAMs hold the coarse
stages' histories, and the sums leave over an 8-bit port with a forwarded
clock. The chip is one flat level, `jinhua_corr`, in a 72-site pad ring.

![routed chip](doc/images/jinhua_corr_route.png)

The routed chip of run 21, the release run (a clean checkout of commit
851819e), drawn from the finished GDS by `scripts/gds_png.py` (`make picture`)
with the signal metals and TopMetal2 only. The core of 2,293.44 x 997.92 um
sits on the south margin of a 3,034 x 2,170 um die inside the seal ring. The
die is pad-limited in height only, since the 18 pad sites of the west and
east sides fill its height at an 85 um pitch, while its width follows the
core, so a band 481.64 um high between the core and the north pads, 31 % of
the area inside the pad ring, holds no cells. The empty northeast corner of
the core is the notch. From the south edge up, the bank rows B0/B1, B2/B3
and B6/B7 lie flush with the east edge under the notch, H0 and H1 face each
other in the west arm, and B4/B5 sit on the north edge of the west arm.

## Targets and results

Every figure comes from run 21, the release run: a clean checkout of commit
851819e through `make gds` and `make signoff` (the whole sign-off in both
modes at every corner on the routed, filled GDS with its seal ring, with
`--record`), which ended with `SIGNOFF OPEN`: 28 checks passed, and the one
failing item, routing `top_layer`, has a `tool:` row in `signoff/pending`.
The design is therefore not signed off, since only `SIGNOFF PASS` is (see
Status). The figures are in `runs/signoff.csv`, and the record is
`runs/021-release-1.0.rst`.

| Target | Specification | Measured | Source (commit, run) |
|---|---|---|---|
| Core clock, setup | 7.352 ns, 0.22 ns uncertainty, 5 % OCV, extracted | met: +0.158 ns at the slow corner in `func` (lane 3 multiplier, `e2_b[10]` to `e3_product[16]`), met in every mode and corner; run 17 gave +0.034 ns | 851819e, run 21 (`signoff`, slack) |
| Routed timing before the repair after routing | within about 0.1 ns of the period | +0.022 ns in the flow's constraints (run 21's route step; run 17: -0.464 ns) and +0.022 ns in `func` (run 19, whose routed chip before the repair run 21 repeated; run 17: -0.228 ns) | 851819e, run 21 (route step log); run 19 |
| Hold, both modes, every corner | not negative | met, worst +0.056 ns at the fast corner (lane 4 into bank B4) | run 21 (`signoff`, slack) |
| Readout against rd_clk at its pin | 5.5 ns setup, 1.5 ns hold, 10 pF | met at every corner (+2.684 ns setup, +2.515 ns hold at the slow corner); clock-to-pad delays in `doc/readout_timing.rst` | run 21 (`signoff`, slack; `make views`) |
| Slew, capacitance, fanout | Liberty's limits, fanout 8 | met (19 of 19 items, no pin over) | run 21 (`signoff`, electrical) |
| Clock tree | fanout 8, clock slew 150 ps at typical | met; clock slew at most 98.2 ps at the typical corner, port skew within its limits | run 21 (`signoff`, clocks) |
| Routing | Metal1 to Metal5, no router marker | 0 markers, 0 opens and shorts; signal wiring on Metal2 to Metal5 (the command also counts the 40 signal pads' bond pad cells, see Status) | run 21 (`signoff`, routing; `make own-checks`, `make top-layer-listing`) |
| Antennas | no violation | none | run 21 (`signoff`, antenna) |
| Static IR drop | 3 % per rail, fed from the supply pads | VDD 0.46 %, VSS 1.01 % at the sustained workload | run 21 (`signoff`, ir) |
| LVS | every pin and port on its net | met (26 of 26 items) | run 21 (`signoff`, lvs) |
| Equivalence of the synthesized and final netlists | proved | met, with scan_en = 0 | run 21 (`signoff`, equiv) |
| Final netlist against the RTL | proved, random cycles where the proof is incomplete | met (7 of 7 items) | run 21 (`signoff`, rtl) |
| Gate-level simulation | every bench run on both netlists | met, 22 of 22 items (the eleven bench runs on both netlists) | run 21 (`signoff`, gatesim) |
| DRC with fill | the kit's decks, density included | met: 863 rules with density, no marker; 887 notes of the recommended rule Pad.fR inside the kit's pad cells, not counted, shown to be the kit's (run 18) | run 21 (`signoff`, drc); run 18 |
| Outline | die at most 6,583,780 um2 (the RTL freeze outline) | 3,034 x 2,170 um = 6,583,780 um2 | run 21 (`signoff`, goals) |
| Power | workload power of the final netlist | 84.3 mW at the sustained workload (SRAMs 25.8 mW, clock 24.1 mW, pads 13.0 mW) | run 21 (`signoff`, power) |
| Tap register to write of the farthest bank | at most 6 cycles | 5 on every bank | run 21 (`signoff`, goals; `make own-checks`, bench-cycles) |
| Every lag in every bin | 0 missed, 272-cycle bin | `missed_updates` 0, `bin_cycles` 272 | run 21 (`signoff`, bench) |
| Scan | two chains, every flop on clk in test mode | 1,885 and 1,885 flops, shifted bit for bit on the final netlist, 410 reset nets held | run 21 (`make own-checks`, scan-sim) |
| Starting utilization | 52 % of the area left by SRAMs, halos and notch | 52.3 % (57.4 % placed) | run 21 (`make own-checks`) |
| Pads | the statement of work's counts and sides | 72 sites, 16 pulses in order on the west, 14 core and 10 I/O supplies, 8 empty sites; bonding plan of all 72 | run 21 (`make own-checks`, pads-check; `make bonding`) |
| Cells | about 31,000, at most 62,000 | 24,868 synthesized (23,007 as sign-off counts them); 33,869 placed cells in the routed chip as sign-off counts them (fill cells left out) | run 21 (`signoff`, size, placement) |
| Bench | every run passes on the RTL | eleven of eleven runs pass (15 of 15 items) | run 21 (`signoff`, bench) |
| Coverage | 90 % of lines and branches | 99.58 % lines and 99.53 % branches | run 21 (`signoff`, coverage) |
| Mutants | 85 % of 30, 70 % of 20 in control | 28 of 30 and 20 of 20; the two survivors are equivalent at the pins (see Status) | run 21 (`signoff`, mutants) |
| CI | about 20 minutes | 6 min 47 s for `.ci/run` on a clean clone with an empty HOME beside run 21, 4 min 51 s on an idle machine | 851819e and 3aae6a7, run 21's record |

## Release 1.0

Release 1.0 is commit 851819e. Run 21 built it from a clean checkout with
`make gds`, `make signoff`, `make views` and once
`signoff run signoff/jinhua_corr.toml --release`; the figures of the table
above come from that run where the table names no other
(`runs/021-release-1.0.rst`, `runs/signoff.csv`). The commits after it change
only documents, run records and the layout of the view scripts, whose models
came out byte for byte the same.
The release is not signed off: `make signoff` ends with `SIGNOFF OPEN`, whose
one open item is the routing tool row below, and the release run, in which
nothing may be open, ends with `SIGNOFF FAIL` for that item alone (29 checks
passed). In the release run the kit's extra DRC rules are not run, since the
chip has over 10,000 cells; `make signoff` runs them.

The views are in `build/views` after `make views`, listed with size, SHA-256
and source commit in `build/views/MANIFEST`: the GDS with seal ring and fill,
a LEF abstract, Liberty models of the slow, typical and fast corners timed in
`func`, the netlist with and without supply pins, the SPEF of each corner as
sign-off scales it, the SDC of `func` and `shift`, and the readout's
clock-to-pad delays (`doc/readout_timing.rst`), since the Liberty models
carry no rd_* arcs. The integration notes (`doc/integration.rst`) describe
each view and what it leaves out, the bonding plan of the 72 sites
(`make bonding`, `doc/images/jinhua_corr_bonding.png`), the supplies, the
ring chain, the reset sequence, the readout receiver and the notch.

## Status

RTL freeze: the RTL is frozen at commit fe8cb70, and no file under `rtl/`
has changed since. Later changes to the function are ECOs.

Closed: the specification and interface documents, the reference model and
its tests, the full RTL at 8 cross lags, the self-checking testbench (eleven
runs, all passing), the constraints for both modes, the flow to a routed GDS
with seal ring and fill from a clean checkout, every sign-off check but the
routing tool row, the outline goal, the own checks, the bonding plan, the
hand-off views and the integration notes.

The runs of this release (records in `runs/`):

- Routed timing before the repair (runs 19 and 20). Before the repair after
  routing, run 17's 20 worst paths in the flow's constraints were the ring
  inputs, timed against `clk` at 136 MHz through the delay cells that hold
  repair adds for `shift`, which no sign-off mode does; in `func` they were
  unit-drive drivers on nets that the router takes round an SRAM strip, whose
  load the estimates before routing put at a third of the extraction. The
  flow's estimates now carry sign-off's capacitance scale for each corner,
  and the ring inputs are bounded by the shift clock. Before the repair the
  routed chip went from -0.464 ns (flow constraints) and -0.228 ns (`func`)
  to +0.022 ns in both, and the signed-off setup margin from 34 ps to
  158 ps. A 0.75 ns slew target was tried and dropped at global route.
- The repair after routing now buffers a driver that has no larger size,
  which left three SRAM data inputs over their slew limit in run 19.
- The 887 DRC notes inside the pad cells are the kit's (run 18): the kit's
  seven I/O cell types with the platform's bond pad at the platform's own
  placement, and nothing of the ring, give the same count per cell and the
  same marker shapes. They belong to the recommended rule Pad.fR.
- CI runs the flow through global placement, and each testbench run is a
  process of its own, which cut the bench's compile from about half an hour
  to a few minutes: `.ci/run` took 6 min 47 s on a clean clone with an empty
  HOME (run 21's record).

Open, listed in `signoff/pending`:

- The routing item `top_layer` counts the TopMetal2 of the 40 signal pads'
  bond pad cells as signal wiring above Metal5. A padded chip's signal ports
  are its bond pads, so the item cannot pass on this chip; the row's reason
  starts with `tool:`. `make top-layer-listing` holds the item's listing to
  exactly those 40 bond pads at every whole run, and
  `scripts/check_floorplan.py` (in `make own-checks`) stands in for the item
  and finds no signal wire above Metal5 among the 33,130 wired nets of the
  routed database. This is the only item between run 21 and `SIGNOFF PASS`.

Known weaknesses, not failing any check:

- Before the repair after routing, hold in the flow's constraints is
  -0.688 ns, on the removal check of the reset synchronizers from `rst_n`.
  Since the fast corner's estimates carry the 0.88 scale, the hold repair
  after the clock tree and at global route no longer closes it, and the
  repair after routing does, with three delay cells. The cause in the
  earlier repairs was not found.
- The sign-off DRC does not look inside the kit's pad cells and notes 887
  markers of the recommended rule Pad.fR there. A bond pad overlapping its
  I/O cell by 3 um would remove all but 38 without changing connectivity, but
  only by moving the pad opening's edge over the cell's own metal, so the
  flow keeps the platform's placement (run 18).
- The Liberty models carry no rd_* arcs, since the model writer makes
  clock-to-output arcs only from a clock defined on a port, and `rd_div` is
  defined inside the chip; `doc/readout_timing.rst` tables the delays instead.
- At the fast corner the SRAMs are timed with the kit's -55 C models, the
  only fast models it has (specification, section Clocks).
- Up to run 17 the floorplan check's two wire checks judged nothing: they ran
  on the placed database, which has no wiring. They now read the routed
  database and fail when it holds no signal wiring.
- In CI, `signoff run --early` on the global placement finds its placement
  check not applicable; legal placement is judged by the whole run.
- Two mutants of the first draw survive the bench and are equivalent at the
  pins: the scan-out gate's B input stuck at 0 (its A input is tied low until
  the flow stitches the chain), and `u_schedule.hist_lag` without reset (it is
  cleared at slot 269 of bin 0, before the first issue bin and while no SRAM
  access depends on it). The run `status_copy` catches the third,
  `u_reset_cfg.stage1` without reset.

## Own checks

`make own-checks` runs the checks of the targets that the sign-off command
does not measure. Each check prints one line that begins with PASS or FAIL
and exits non-zero on a failure, and also when a tool, file or result is
missing. Each was seen to fail on a bad input. Logs and generated files are
kept in `build/checks/`.

| Target | Check |
|---|---|
| `scan-sim` | The netlist written from `FINAL_ODB` (by default the routed `6_final.odb`) is simulated in Icarus in shift mode at 20 MHz, with test_mode, scan_en and rst_n high. Each chain is traced from its scan_in pad to its scan_out pad, and together the two chains must hold every scan flop. A single 1, then 0101 and 0011 (inverted on chain 1), must leave scan_out bit for bit after the traced length, and no flop reset may change during the shift. |
| `xcheck` | Four-state RTL simulation in Icarus with the kit's SRAM models, whose contents start unknown. RST_N is asserted and released, and one integration runs with a snapshot and a full frame. For 24,000 cycles rd_valid, rd_frame, rd_clk, ring_dout and scan_out must be 0 or 1 in every cycle, and rd_data must be known whenever rd_valid is high. |
| `pads-check` | The pad list against the pin counts and sides of the statement of work, and the placed pads of `PADS_ODB` (by default `FINAL_ODB`) against the list and the notch. |
| `check-floorplan` | The 52 % starting utilization, the placed floorplan, the scan chains and the routing layers on `3_place.odb`, and the wiring of the routed `6_final.odb`: no signal wire above Metal5 or in the notch, failing when the database holds no signal wiring (`scripts/check_floorplan.py`). In CI it runs on the global placement and names each check that it leaves to the later databases. |
| `bench-cycles` | The testbench's workload run, built with Verilator. The tap register to bank write must take at most 6 cycles on each of the eight banks, every bin must be 272 cycles and no update may be missed. |
| `top-layer-listing` | Run by `make signoff` after the sign-off. The routing item `top_layer` of the whole run's report must list exactly as many nets as there are signal pads, and each shape that it names must lie on TopMetal2 at that pad's bond pad centre in the bonding plan; its pending row stands only while this passes. |

The scan simulation gives every flop and latch output of the kit's cell
models a delay of 100 ps, in a copy under `build/checks`, since at zero delay
a flop deeper in the clock tree can take the bit that its neighbour has just
clocked out. Icarus does not parse property implication, so the four-state
check simulates copies of the RTL files with their concurrent assertions
blanked. The chip is one level, so flat timing across a hierarchy does not
apply.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `jinhua_corr` is the chip top with its pads |
| `tb/` | self-checking testbench, its correlator model and SRAM models with an access probe |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/` | tests of the model (pytest) and the testbench's input files |
| `flow/` | OpenROAD-flow-scripts configuration, Tcl hooks, pad list, floorplan sizing, constraints by mode, seal ring and fill (`flow/gds/`) |
| `scripts/` | the project's own checks (floorplan, scan shift, four-state reset, pads, bench cycles), timing reports, pictures, CI driver |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the runs table and a record of each run that decided something |

## Building and checking

Tools: the `signoff` command (the project's sign-off, required), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
KLayout, Python 3 with NumPy and pytest, and the IHP SG13G2 PDK in
`$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks and the floorplan and scan check on that database, `signoff run --early` on it |
| `make place` | synthesis, floorplan, grid, scan insertion and placement into `build/flow` |
| `make final` | the flow to the routed, filled database `6_final.odb` and its GDS |
| `make gds` | the seal ring and the metal, Activ and GatPoly fill, into `jinhua_corr.gds` |
| `make signoff` | everything above, then `signoff run signoff/jinhua_corr.toml --record` (the figures go to `runs/signoff.csv`), `make own-checks` and `make top-layer-listing` |
| `make own-checks` | the project's own checks |
| `make bonding` | the bonding plan (`doc/bonding_table.rst`, `build/bonding/bonding_plan.csv`) and the bonding diagram from the routed database |
| `make views` | hand-off views into `build/views` with a manifest: GDS, LEF abstract, Liberty for each corner timed in `func`, netlists with and without supply pins, SPEF for each corner, the SDC of both modes, the readout delays |
| `make pad-cell-drc` | the kit's DRC with recommended rules on one of each I/O cell type with its bond pad, placed as in the ring |
| `make final ROUTE_ECO=0` | the flow without the repair after detailed routing |
| `/usr/bin/python3 -m pytest tests` | the model's tests, with the Debian Python that has `python3-pytest` (`.ci/run` installs it) |

`build/` holds every result and is rebuilt by make from the committed files.
