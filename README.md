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

Release 1.5, run 66 (commit 37082b3), signal metals and TopMetal2 of the
finished GDS (`make picture`). Eight SRAM banks stand in two columns with the
lane channels between them, the hub with the history SRAMs fills the west
arm, the readout strip runs along the south edge, and the northeast corner
is the empty notch. The [specification](doc/specification.rst) derives the
floorplan.

## Release 1.5

Release 1.5 (revision 2) is a new layout of every layer, made by the flow
from the RTL. Against release 1.4 it changes two things at the pins:

- A `core_reset` word is taken only at a `clk` edge at which `rd_clk` falls.
  The datapath reset starts there, so every `rd_clk` high phase lasts one
  `clk` period and `rd_*` go to 0 in the low phase that follows.
- The ten readout output registers take `clk` through two test clock muxes
  in test mode, so the two scan chains hold every flip-flop of the chip.

Status bits 7:5 read 2. The GATE polarity bit and the rule of revision 1,
that GATE counts only after the host has applied a configuration word
following RST_N, are unchanged ([interface](doc/interface.rst),
[integration notes](doc/integration.rst)). The floorplan step derives the
die from the synthesized netlist, 2,400 x 2,170 um in this release.

Release 1.4 was a change of metal layers on release 1.3. Its ECO stage
(`flow/eco`, `scripts/eco_report.py`, `scripts/eco_paths.tcl` and the
comparison of `scripts/base_layer_checksums.py --expect`) stays in the tree,
outside the build and CI, and runs with `make signoff` at commit 133f9a1.

| Target | Limit | Release 1.5, run 66 (37082b3) | Release 1.4, run 64 (1439bf2) |
|---|---|---|---|
| Power at the sustained workload | at most 76 mW (goal) | 71.51 mW | 72.15 mW |
| Core clock setup, slow corner | 7.352 ns, 0.22 ns uncertainty, 5 % OCV | +0.212 ns, met in every mode and corner | +0.110 ns |
| Hold, both modes, every corner | not negative | +0.095 ns | +0.070 ns |
| Hold at every SRAM input, fast corner | at least +0.05 ns | at least +0.156 ns | at least +0.070 ns |
| Readout at the rd_clk pin | 5.5 ns setup, 1.5 ns hold, 10 pF | +2.569 ns, +2.807 ns (slow) | +3.103 ns, +2.379 ns (slow) |
| `rd_clk` at a commanded core reset | every high phase one `clk` period, `rd_*` still in the receiver's window | met: 8 resets on both phases of `rd_clk` in bench run `resets` | high phase cut short when the reset meets a rising edge |
| Slew, capacitance, fanout; clock slew | Liberty's limits, fanout 8; 150 ps | no pin over; 80.6 ps | no pin over; 89.2 ps |
| Static IR drop | 3 % per rail | VDD 0.452 %, VSS 0.472 % | VDD 0.470 %, VSS 0.448 % |
| DRC with fill, LVS, antennas | the kit's decks | 0 markers, 26 of 26, none | the same |
| Equivalence, RTL check, gate-level simulation | proved, every run | proved; 24 of 24 | proved; 24 of 24 |
| Outline and start | die at most 5,300,000 um2, 52 % | 2,400 x 2,170 um = 5,208,000 um2, 0.520 | 2,396 x 2,170 um, 0.520 |
| Spare cells | every register within 200 um of a spare flip-flop of its clock | farthest 157.0 um on clk, 129.8 um on the ring clock | 169.2 um, 142.8 um |
| Tap to write, every lag in every bin | at most 6 cycles, 0 missed, 272 cycles | 5 on every bank, 0, 272 | the same |
| Scan | full scan in two chains | 1,912 and 1,912, every flip-flop of the chip | 1,907 and 1,907, the ten readout output registers outside |
| Bench, coverage, mutants | every run, 90 %, 85 % and 70 % | 12 of 12, 99.59 % and 99.56 %, 27 of 30 and 20 of 20 | 12 of 12, 99.59 % and 99.56 %, 28 of 30 and 20 of 20 |

## Releases and status

| Release | Commit | Run record |
|---|---|---|
| 1.5 | b8e70eb | [runs 65 to 67](runs/066-release-1.5.rst) |
| 1.4 | 1439bf2 | [runs 63 and 64](runs/064-release-1.4.rst) |
| 1.3 | 1b12813 | [runs 61 and 62](runs/062-release-1.3.rst) |
| 1.2 | 22157ee | [runs 59 and 60](runs/059-release-1.2.rst) |
| 1.1 | 79d8c2a | [runs 48 and 49](runs/049-release-1.1.rst) |
| 1.0 | 851819e | [run 21](runs/021-release-1.0.rst) |

Each release is built from its commit with that commit's README commands.
The current sign-off figures are in [runs/signoff.csv](runs/signoff.csv).

From a clean checkout of the release commit b8e70eb, `make signoff` (run 67,
87 minutes) ends with `SIGNOFF OPEN`: 27 checks passed and the routing tool
row is open. Every own check passes. The release run, which admits no open
item, ends with `SIGNOFF FAIL` on the routing row alone (28 passed, the record of `runs/signoff.csv` 20 of 20, run 67). Run 67
rebuilt the routed database of run 66 (a clean checkout of 37082b3) bit for
bit, with the same 20 recorded figures and base-layer checksums, so the
table gives run 66's figures. In run 66 scan-sim had taken the `rd_data[0]`
pad, which chain 1's last flip-flop also drives, for a second chain end, and
commit cf037b4 fixed the script. `make views` wrote 13 views.
[Run 66](runs/066-release-1.5.rst) gives the table against release 1.4, and
[run 65](runs/065-release-1.5-first-layout.rst) the hold miss at an output
register's scan input that the readout hold repair now covers.

Open, in [`signoff/pending`](signoff/pending): `jinhua_corr:routing:top_layer`,
a `tool:` row, tried again in runs 66 and 67 with the same result. The item counts
the TopMetal2 of the 40 signal pads' own bond pad cells as signal wiring
above Metal5, so it cannot pass on a padded chip. `make top-layer-listing`
holds its listing to those 40 bond pads, and the floorplan check finds no
signal wire above Metal5. The chip is therefore not signed off.

Known weaknesses that fail no check, listed in the
[integration notes](doc/integration.rst): the readout setup margin at the
pins is 0.53 ns smaller than in release 1.4, since the output registers'
clock passes a test clock mux; one new mutant, `test_mode` inverted at an
output clock mux, changes only the launch edge and survives the zero-delay
testbench; the SRAM paths rest on the kit's -55 C model; one mutant in the
lane adder is caught by `tests/test_prefix_adder.py` only; and the spares
beside the ring are partly used by the GATE polarity logic. The
[design review](doc/design_review.rst) gives items R29 and R30 of this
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
| `make gds` | the flow from the RTL to the routed chip, the final report and the finished GDS with seal ring and fill |
| `make signoff` | the GDS, then `signoff run signoff/jinhua_corr.toml --record`, the own checks, `top-layer-listing` and `base-checksums` |
| `make spare-count`, `make spare-report` | the spare cells by name, used and left, and their distance rule |
| `make views` | hand-off views into `build/views` with a manifest |
| `/usr/bin/python3 -m pytest tests` | the model's tests and the exhaustive test of the lane totals' prefix adder |

`.ci/run` installs `python3-pytest` and `python3-numpy`, sets
`PYTHON=/usr/bin/python3` and runs `make ci`. On a clean clone of 8e070b3 with an empty HOME (`CI_FUNCTION_JOBS=6
CI_FLOW_CORES=4`) it passed in 8 min 0 s and left the tracked floorplan
files as committed.
