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

The routed chip of run 11 (RTL of commit fe8cb70, flow of commit be2852e),
drawn from the finished GDS by `make picture` with the signal metals and TopMetal2 only: the
core of 2,293.44 x 997.92 um sits on the south margin of a 3,034 x 2,170 um
pad-limited die inside the seal ring. The empty northeast corner of the core
is the notch. From the south edge up, the bank rows B0/B1, B2/B3 and B6/B7 lie
flush with the east edge under the notch, H0 and H1 face each other in the
west arm, and B4/B5 sit on the north edge of the west arm.

## Targets and results

Figures come from the runs of the runs table in `runs/`, most of them from
run 11, the first pass to a routed, filled GDS with its seal ring. The design
is not signed off: setup at the slow corner, slew and capacitance, clock slew,
and DRC (density, top-metal slits, TopVia2) miss their targets, and
each open item is in `signoff/pending`.

| Target | Specification | Measured | Source (commit, run) |
|---|---|---|---|
| Core clock, setup | 7.352 ns, 0.22 ns uncertainty, 5 % OCV, extracted | slow corner -2.990 ns on 129 of 8,095 endpoints (long routed nets on weak drivers); fast corner +2.077 ns by `scripts/stage_timing.tcl` at nominal RC | fe8cb70 RTL, be2852e flow, run 11 (`signoff`, slack) |
| Hold, both modes, every corner | not negative | met, worst +0.035 ns (41 of 42 slack items pass, the one miss is the setup above) | run 11 (`signoff`, slack) |
| Readout against rd_clk at its pin | 5.5 ns setup, 1.5 ns hold, 10 pF | met at every corner | run 11 (`signoff`, slack) |
| Slew, capacitance, fanout | Liberty's limits, fanout 8 | fanout met; 74 pins over slew (worst 4.851 ns) and 29 over capacitance (worst 395 fF) at the slow corner | run 11 (`signoff`, electrical) |
| Clock tree | fanout 8, clock slew 150 ps at typical | fanout met; 315 ps on three bank 7 registers | run 11 (`signoff`, clocks) |
| Routing | Metal1 to Metal5, no router marker | 0 markers, 0 opens and shorts; signal wiring on Metal2 to Metal5 (the command also counts the pads' bond pad cells, see `signoff/pending`) | run 11 (`signoff`, routing; `make own-checks`) |
| Antennas | no violation | none | run 11 (`signoff`, antenna) |
| Static IR drop | 3 % per rail, fed from the supply pads | VDD 0.38 %, VSS 1.36 % (worst on the top row under the notch, whose ground rail has no strap above it) | run 11 (`signoff`, ir) |
| LVS | every pin and port on its net | met | run 11 (`signoff`, lvs) |
| Equivalence of the synthesized and final netlists | proved | met, with scan_en = 0 | run 11 (`signoff`, equiv) |
| Final netlist against the RTL | proved, random cycles where the proof is incomplete | met (8 of 14,307 compare points by 20,000 random cycles) | run 11 (`signoff`, rtl) |
| Gate-level simulation | every bench run on both netlists, three random starts and all ones | met | run 11 (`signoff`, gatesim) |
| DRC with fill | the kit's decks, density included | 3 of 8 items: Metal2 under its 25 % minimum in three 800 um windows of the west arm (21.5 % to 23.6 %); 14 wide TopMetal1 and TopMetal2 shapes without slits in the ring and pad straps; 251 TopVia2 width and space markers at the ring beside the northeast core corner | run 11 (`signoff`, drc) |
| Power | workload power of the final netlist | 83.9 mW at the sustained workload (macros 25.8 mW, clock 23.7 mW, pads 13.0 mW) | run 11 (`signoff`, power) |
| Tap register to write of the farthest bank | at most 6 cycles | 5 on every bank | 48c248a, `make own-checks` (bench-cycles) in run 11 |
| Every lag in every bin | 0 missed, 272-cycle bin | `missed_updates` 0, `bin_cycles` 272 | 48c248a, run 11 |
| Scan | two chains, every flop on clk in test mode | 1,885 and 1,885 flops, shifted bit for bit on the final netlist | run 11 (`make own-checks`, scan-sim) |
| Starting utilization | 52 % of the area left by SRAMs, halos and notch | 52.3 % (56.9 % placed) | run 11 (`make own-checks`) |
| Pads | the statement of work's counts and sides | 72 sites, 16 pulses in order on the west, 14 core and 10 I/O supplies, 8 empty sites | run 11 (`make own-checks`, pads-check) |
| Cells | about 31,000, at most 62,000 | 24,902 synthesized; 32,383 standard cells in the routed chip, without fill cells, diodes, pads and SRAMs | run 11 |
| Bench | every run passes on the RTL | ten of ten runs pass | 48c248a, run 11 (`signoff`, bench) |
| Coverage | 90 % of lines and branches | met with the ten runs (3 of 3 items); 99.6 % lines and 99.5 % branches with the seven runs of run 9 | 48c248a, run 11 (`signoff`, coverage) |
| Mutants | 85 % of 30, 70 % of 20 in control | met with the ten runs (2 of 2 items; survivors 10, 14 and 26 of the first draw); 27 of 30 and 20 of 20 with the seven runs of run 9 | 48c248a, run 11 (`signoff`, mutants) |

## Status

RTL freeze: the RTL is frozen at commit fe8cb70, and no file under `rtl/`
has changed since. Later changes to the function are ECOs.

Closed: the specification and interface documents, the reference model and
its tests, the full RTL at 8 cross lags, the self-checking testbench (ten
runs, all passing, among them the history after a reset, the bins of an
integration and the clearing of the sums before a snapshot), the constraints
for both modes, and the flow to a routed GDS with seal ring and fill:
floorplan, grid, scan, clock trees within the fanout limit of 8, routing with
no overflow and no router marker, antenna repair.

Open, each listed in `signoff/pending` with its figure: setup at the slow
corner and the slew and capacitance misses on the same long nets, which need
repair after detailed routing; clock slew on three registers of bank 7;
Metal2 density in three windows of the west arm, which needs a denser fill
between the routed wires; slits in the wide top-metal shapes of the ring and
pad straps, and the TopVia2 arrays at the ring beside the northeast core
corner; and the record of figures, which needs a whole run with `--record`.
The whole sign-off run of run 11 ended `SIGNOFF FAIL` only because the
pending list still held rows of checks that then passed; those rows are
removed, and the open checks are routing, drc, slack, clocks, electrical and
record. The ground rail of the top row under the notch has no strap above it:
sign-off reads 1.36 % there, within the limit, while the flow's own analysis
with its default activity reads 9.86 %, so the grid still wants a strap along
the notch edge. The timing models of
`make views` are written from the flow's constraints, in which the readout
pins are cut, so they carry no rd_* arcs yet. Three mutants of the first draw
survive the ten-run bench (a scan-out gate input stuck at 0, and two
registers without reset, `u_reset_cfg.stage1` and `u_schedule.hist_lag`);
each still needs a test that catches it. A repair on the routed database is not yet a
working stage of the flow, and `make signoff` has not yet run from a clean
checkout from start to end: run 11 was made stage by stage with the same
scripts, its placement reading the flow's constraints before the ring-input
false path was added. The design is not signed off.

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
| `check-floorplan` | The 52 % starting utilization, the placed floorplan, the scan chains and the routing layers (`scripts/check_floorplan.py`). |
| `bench-cycles` | The testbench's workload run, built with Verilator. The tap register to bank write must take at most 6 cycles on each of the eight banks, every bin must be 272 cycles and no update may be missed. |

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
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement with its checks, `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, grid, scan insertion and placement into `build/flow` |
| `make final` | the flow to the routed, filled database `6_final.odb` and its GDS |
| `make gds` | the seal ring and the metal, Activ and GatPoly fill, into `jinhua_corr.gds` |
| `make signoff` | everything above, then `signoff run signoff/jinhua_corr.toml` and `make own-checks` |
| `make own-checks` | the project's own checks |
| `make views` | hand-off views: GDS, LEF, Liberty for each corner, netlist, SPEF and the SDC of both modes, into `build/views` |
| `python3 -m pytest tests` | the model's tests |

`build/` holds every result and is rebuilt by make from the committed files.
