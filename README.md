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

Release 1.4, run 64 (commit 1439bf2), signal metals and TopMetal2 of the
finished GDS (`make picture`). Eight SRAM banks stand in two columns with the
lane channels between them, the hub with the history SRAMs fills the west
arm, the readout strip runs along the south edge, and the northeast corner
is the empty notch. The [specification](doc/specification.rst) derives the
floorplan.

## Release 1.4

Release 1.4 (revision 1) is a change of the metal and via layers alone on
the base layers of release 1.3. Configuration bit 18, `gate_low`, inverts
GATE for a detector module that drives it active low, and GATE has no
effect until the core has applied its first configuration word after RST_N.
The host must therefore write one configuration word after every RST_N
before GATE counts. Status bits 7:5 read 1 and tell the host which rule
applies ([interface](doc/interface.rst), [integration notes](doc/integration.rst)).
Nine spare cells of the clusters beside the ring and revision bit 0's tiehi
carry the change. No cell is added, removed, moved or resized.

`make signoff` first rebuilds release 1.3 from commit 1b12813 with its own
flow and 8 threads (`make base`) and compares its base layers with
[runs/062-base-layers.txt](runs/062-base-layers.txt). `flow/eco` finds the
load enables, the GATE input of `gate_seen`'s hold logic and the spares by
query and moves 26 pins; `make eco-equiv` proves that netlist before the
changed nets are routed. The frozen check compares the result with the
rebuilt base. The rebuild and the ECO stage run outside CI.

| Target | Limit | Release 1.4, run 64 (1439bf2) | Release 1.3, run 62 (1b12813) |
|---|---|---|---|
| Power at the sustained workload | at most 76 mW (goal) | 72.15 mW, workload with its configuration word applied | 72.15 mW |
| Core clock setup, slow corner | 7.352 ns, 0.22 ns uncertainty, 5 % OCV | +0.110 ns, met in every mode and corner | +0.110 ns |
| Hold, both modes, every corner | not negative | +0.070 ns | +0.069 ns |
| Hold at every SRAM input, fast corner | at least +0.05 ns | at least +0.070 ns | at least +0.069 ns |
| New GATE path into `gate_seen` | setup slow, hold fast after 0.05 ns, no delay cell | +5.172 ns, +0.418 ns | none |
| Readout at the rd_clk pin | 5.5 ns setup, 1.5 ns hold, 10 pF | met; pin delays within 3 ps of release 1.3's | +3.103 ns, +2.379 ns (slow) |
| Slew, capacitance, fanout; clock slew | Liberty's limits, fanout 8; 150 ps | no pin over; 89.2 ps | the same |
| Static IR drop | 3 % per rail | VDD 0.470 %, VSS 0.448 % | the same |
| DRC with fill, LVS, antennas | the kit's decks | 0 markers, 26 of 26, none | the same |
| Equivalence, RTL check, gate-level simulation | proved, every run | proved, used spares matched by name; 24 of 24 | proved; 22 of 22 |
| Frozen base | base layers, placement, clock tree, pins, outline | all kept; 287 nets rerouted; base-layer checksums equal release 1.3's | none |
| Outline and start | die at most 5,300,000 um2, 52 % | 2,396 x 2,170 um = 5,199,320 um2, 0.520 | the same |
| Spare cells | every register within 200 um of a spare flip-flop of its clock | 9 used, 413 left; farthest 169.2 um on clk, 142.8 um on the ring clock | 422; 169.3 um, 115.6 um |
| Tap to write, every lag in every bin | at most 6 cycles, 0 missed, 272 cycles | 5 on every bank, 0, 272 | the same |
| Scan | two balanced chains, every flop on clk | 1,907 and 1,907 | the same |
| Bench, coverage, mutants | every run, 90 %, 85 % and 70 % | 12 of 12, 99.59 % and 99.56 %, 28 of 30 and 20 of 20 | 11 of 11, 99.58 % and 99.52 %, 27 of 30 and 20 of 20 |

## Releases and status

| Release | Commit | Run record |
|---|---|---|
| 1.4 | 1439bf2 | [runs 63 and 64](runs/064-release-1.4.rst) |
| 1.3 | 1b12813 | [runs 61 and 62](runs/062-release-1.3.rst) |
| 1.2 | 22157ee | [runs 59 and 60](runs/059-release-1.2.rst) |
| 1.1 | 79d8c2a | [runs 48 and 49](runs/049-release-1.1.rst) |
| 1.0 | 851819e | [run 21](runs/021-release-1.0.rst) |

Each release is built from its commit with that commit's README commands.
The current sign-off figures are in [runs/signoff.csv](runs/signoff.csv).

From a clean checkout of 1439bf2, `make signoff` (114 minutes, the rebuild
of release 1.3 included) ends with `SIGNOFF OPEN`: 29 checks passed, the
frozen check among them, and the routing tool row open. Every own check
passes. The release run, which admits no open item, ends with `SIGNOFF FAIL` on
that row alone (30 passed, the record of `runs/signoff.csv` 20 of 20).
`make views` wrote 13 views. [Run 64](runs/064-release-1.4.rst) gives the
table against release 1.3 and the [ECO report](runs/064-eco-report.txt) the
moved pins, the spares used and left and the frozen figures.

Open, in [`signoff/pending`](signoff/pending): `jinhua_corr:routing:top_layer`,
a `tool:` row, tried again in run 64 with the same result. The item counts
the TopMetal2 of the 40 signal pads' own bond pad cells as signal wiring
above Metal5, so it cannot pass on a padded chip. `make top-layer-listing`
holds its listing to those 40 bond pads, and the floorplan check finds no
signal wire above Metal5.

Known weaknesses that fail no check, listed in the
[integration notes](doc/integration.rst): setup is +0.110 ns, as in release
1.3, on a schedule register's weak repair buffer; sign-off's frozen figures
count one added cell, the revision tiehi, whose output was open in the base
(both databases hold the same cells at the same places); by Manhattan
distance some registers lie up to 227 um from a spare flip-flop; the SRAM
paths rest on the kit's -55 C model; and one mutant in the lane adder is
caught by `tests/test_prefix_adder.py` only. The
[design review](doc/design_review.rst) gives items R24 to R28 of this
release.

## Building and checking

Tools: the `signoff` command (the project's sign-off, required), OpenROAD
and OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus, KLayout, Python 3 with NumPy and pytest, git, and the
IHP SG13G2 PDK in `$PDK_ROOT`. The [documentation](doc/index.rst) lists the
folders, and the [own checks](doc/checks.rst) describe each check.

| Command | What it does |
|---|---|
| `make ci` | the test command of `.ci/run`: model tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow from the RTL through global placement, `signoff run --early` |
| `make base` | release 1.3 rebuilt from commit 1b12813, and its base layers compared with run 62's |
| `make eco-equiv` | the change on release 1.3's routed database without routing, and `equiv` and `rtl` on it |
| `make gds` | the change routed, the final report and the finished GDS with seal ring and fill |
| `make signoff` | the GDS, then `signoff run signoff/jinhua_corr.toml --record`, the own checks, `top-layer-listing`, `base-checksums` and `eco-report` |
| `make eco-paths` | setup and hold through every new net at every corner, after `make views` |
| `make spare-count`, `make spare-report` | the spare cells by name, used and left, and their distance rule |
| `make views` | hand-off views into `build/views` with a manifest |
| `/usr/bin/python3 -m pytest tests` | the model's tests and the exhaustive test of the lane totals' prefix adder |

`.ci/run` installs `python3-pytest` and `python3-numpy`, sets
`PYTHON=/usr/bin/python3` and runs `make ci`. On a clean clone of 0bd9f60
with an empty HOME it passed in 10 min 55 s.
