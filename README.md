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

The routed chip of run 16 (the routed database of run 15, a `make signoff`
from a clean checkout of commit ea56a1a, with the fill of commit 989017d),
drawn from the finished GDS by `scripts/gds_png.py` (`make picture`) with the signal metals and
TopMetal2 only: the core of 2,293.44 x 997.92 um sits on the south margin of
a 3,034 x 2,170 um pad-limited die inside the seal ring. The empty northeast
corner of the core is the notch. From the south edge up, the bank rows B0/B1,
B2/B3 and B6/B7 lie flush with the east edge under the notch, H0 and H1 face
each other in the west arm, and B4/B5 sit on the north edge of the west arm.

## Targets and results

Figures come from the runs of the runs table in `runs/`, most of them from
run 16, which run 17 repeated from a clean checkout with the same verdict and
figures: the whole sign-off run in both modes at every corner on the routed,
filled GDS with its seal ring, which ended with `SIGNOFF OPEN` (28 checks
passed; open: routing, whose one failing item has a `tool:` row in
`signoff/pending`). The design is therefore not signed off: only
`SIGNOFF PASS` is, and the remaining item is the command's count of the bond
pads' TopMetal2 as signal wiring (see Status). Its figures are in
`runs/signoff.csv`.

| Target | Specification | Measured | Source (commit, run) |
|---|---|---|---|
| Core clock, setup | 7.352 ns, 0.22 ns uncertainty, 5 % OCV, extracted | met: +0.0335 ns at the slow corner in `func` (`u_core.u_schedule.close_step` to the address of SRAM `u_h1`), met in every mode and corner; run 12 read -0.228 ns, run 11 -2.990 ns | ea56a1a, run 16 (`signoff`, slack) |
| Hold, both modes, every corner | not negative | met, worst +0.065 ns at the fast corner | run 16 (`signoff`, slack) |
| Readout against rd_clk at its pin | 5.5 ns setup, 1.5 ns hold, 10 pF | met at every corner (+2.637 ns setup, +2.554 ns hold at the slow corner) | run 16 (`signoff`, slack) |
| Slew, capacitance, fanout | Liberty's limits, fanout 8 | met (19 of 19 items); run 14, without the repair's later rounds, had one SRAM input at 0.617 ns against 0.595 | ea56a1a, run 16 (`signoff`, electrical) |
| Clock tree | fanout 8, clock slew 150 ps at typical | met; clock slew at most 127.5 ps at the typical corner, port skew within its limits | run 16 (`signoff`, clocks) |
| Routing | Metal1 to Metal5, no router marker | 0 markers, 0 opens and shorts; signal wiring on Metal2 to Metal5 (the command also counts the pads' bond pad cells, see Status) | run 16 (`signoff`, routing; `make own-checks`) |
| Antennas | no violation | none; a stricter copy of the kit's antenna deck, which gives no credit for a diode that only a higher metal joins, found no marker on run 15's GDS | run 16 (`signoff`, antenna); run 15 (probe) |
| Static IR drop | 3 % per rail, fed from the supply pads | VDD 0.49 %, VSS 0.81 % at the sustained workload | run 16 (`signoff`, ir) |
| LVS | every pin and port on its net | met (26 of 26 items) | run 16 (`signoff`, lvs) |
| Equivalence of the synthesized and final netlists | proved | met, with scan_en = 0 | run 16 (`signoff`, equiv) |
| Final netlist against the RTL | proved, random cycles where the proof is incomplete | met (7 of 7 items) | run 16 (`signoff`, rtl) |
| Gate-level simulation | every bench run on both netlists, three random starts and all ones | met, 22 of 22 items (the eleven bench runs on both netlists) | run 16 (`signoff`, gatesim) |
| DRC with fill | the kit's decks, density included | met: 863 rules with density, no marker (run 14: one Metal3 density window at 25 % before the fill change) | 989017d fill, run 16 (`signoff`, drc) |
| Power | workload power of the final netlist | 84.3 mW at the sustained workload (macros 25.8 mW, clock 24.1 mW, pads 13.0 mW) | run 16 (`signoff`, power) |
| Tap register to write of the farthest bank | at most 6 cycles | 5 on every bank | run 16 (`make own-checks`, bench-cycles) |
| Every lag in every bin | 0 missed, 272-cycle bin | `missed_updates` 0, `bin_cycles` 272 | run 16 (`signoff`, bench) |
| Scan | two chains, every flop on clk in test mode | 1,885 and 1,885 flops, shifted bit for bit on the final netlist, 386 reset nets held | run 16 (`make own-checks`, scan-sim) |
| Starting utilization | 52 % of the area left by SRAMs, halos and notch | 52.3 % (57.2 % placed) | run 16 (`make own-checks`) |
| Pads | the statement of work's counts and sides | 72 sites, 16 pulses in order on the west, 14 core and 10 I/O supplies, 8 empty sites | run 16 (`make own-checks`, pads-check) |
| Cells | about 31,000, at most 62,000 | 24,868 synthesized (23,007 as sign-off counts them); 33,551 placed cells in the routed chip as sign-off counts them (fill cells left out) | run 16 (`signoff`, size, placement) |
| Bench | every run passes on the RTL | eleven of eleven runs pass (15 of 15 items), among them `status_copy` | run 16 (`signoff`, bench) |
| Coverage | 90 % of lines and branches | met; 99.58 % lines and 99.53 % branches with the eleven runs | run 16 (`signoff`, coverage) |
| Mutants | 85 % of 30, 70 % of 20 in control | 28 of 30 and 20 of 20; the two survivors are equivalent at the pins (see Status) | run 16 (`signoff`, mutants) |

## Status

RTL freeze: the RTL is frozen at commit fe8cb70, and no file under `rtl/`
has changed since. Later changes to the function are ECOs.

Closed: the specification and interface documents, the reference model and
its tests, the full RTL at 8 cross lags, the self-checking testbench (eleven
runs, all passing), the constraints for both modes, and the flow to a routed
GDS with seal ring and fill from a clean checkout: floorplan, grid, scan,
clock trees within the fanout limit of 8, routing with no overflow and no
router marker, antenna repair, the repair after routing, timing in every mode
and corner, slew and capacitance, DRC with density, LVS, static IR drop and
power.

The last runs took the chip from run 12's verdict (setup -0.228 ns, 5 slew
and capacitance misses, one DRC marker) to run 16's:

- The repair after detailed routing (`flow/hooks/route_eco.tcl`) extracts the
  routed chip in a session of its own, reads the SPEF for each corner scaled
  as sign-off scales it, and runs the global router incrementally around the
  repair, so that every changed net gets new guides before the router takes
  it again. It runs in rounds, each ending with an extraction, until no pin
  but a pad's breaks a limit and slack is not negative: in run 15 the first
  round took setup from -0.464 ns to +0.034 ns, and the second sized up the
  driver of an SRAM input that the first round's reroute had left at
  0.617 ns.
- The pad straps are drawn whole over the ring's width, which removed run
  12's TopMetal2 space marker.
- The fill keeps 0.45 um from the wires on Metal3 to Metal5 and fills beside
  them with squares of 1.6 and 1 um, which took the worst 800 um Metal3
  window from 24.97 % to 29.2 %.

Run 14, a clean checkout of commit a56ec1e on a new machine, repeated run 13
figure for figure at the same thread count and gave its verdict. Run 17, one
`make signoff` from a clean checkout of commit 3837e52 (114 minutes at
`NUM_CORES=14`), repeated run 16: the same verdict, `SIGNOFF OPEN` with only
the routing tool row, and the same `runs/signoff.csv`.

Open, each listed in `signoff/pending`:

- The routing item `top_layer` counts the TopMetal2 of the 40 signal pads'
  bond pad cells as signal wiring above Metal5. A padded chip's signal ports
  are its bond pads, so the item cannot pass on this chip; the row's reason
  starts with `tool:`. `scripts/check_floorplan.py` (in `make own-checks`)
  stands in for it and finds no signal wire above Metal5. This is the only
  item between run 16 and `SIGNOFF PASS`.

Known weaknesses, not failing any check:

- Setup margin at the slow corner is 34 ps, on the path from
  `u_core.u_schedule.close_step` to the address of SRAM `u_h1`.
- The sign-off DRC does not look inside the kit's pad cells and notes 887
  markers there, where a bond pad meets its I/O cell.
- The timing models of `make views` carry no rd_* arcs, since a Liberty model
  cannot relate an output to the forwarded rd_clk (see the integration notes).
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
| `python3 -m pytest tests` | the model's tests |

`build/` holds every result and is rebuilt by make from the committed files.
