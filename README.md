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

Release 1.6, run 70 (commit 46ae592), signal metals and TopMetal2 of the
finished GDS (`make picture`). Eight SRAM banks stand in two columns with the
lane channels between them, the hub with the history SRAMs fills the west
arm, the readout strip runs along the south edge, and the northeast corner
is the empty notch. The [specification](doc/specification.rst) derives the
floorplan.

## Release 1.6

Release 1.6 is a new layout of every layer of release 1.5's RTL (revision 2,
status bits 7:5 read 2), made by the flow from the RTL. It changes the
supply ring and the straps from the supply pads to meet the kit's
recommended TopMetal2 space beside wide lines (TM2.bR: 5.0 um where one line
is wider than 5.0 um and the two run side by side for more than 50.0 um):

- The core ring's 10 um sides are 5 um apart on TopMetal1 and TopMetal2, so
  the ring reaches 4.5 to 29.5 um outside the core.
- A pad strap keeps 5 um from other nets' TopMetal2, and a gap under the
  layer's space between a strap and another shape of its net is filled.
- The kit's KLayout deck does not find TM2.bR between two wide lines or in a
  notch, so sign-off runs the own deck
  [`signoff/rules/topmetal2_wide_space.drc`](signoff/rules/topmetal2_wide_space.drc)
  with the kit's decks (item `own/topmetal2_wide_space/TM2.bR`). On release
  1.5's GDS it gives the two markers of the ring sides, 2 um apart along
  the south and north core edges (run 68); on release 1.6 none.

The pins, the function and the die (2,400 x 2,170 um) are those of release
1.5 ([interface](doc/interface.rst), [integration notes](doc/integration.rst)).

Release 1.4 was a change of metal layers on release 1.3. Its ECO stage
(`flow/eco`, `scripts/eco_report.py`, `scripts/eco_paths.tcl` and the
comparison of `scripts/base_layer_checksums.py --expect`) stays in the tree,
outside the build and CI, and runs with `make signoff` at commit 133f9a1.

| Target | Limit | Release 1.6, run 70 (46ae592) | Release 1.5, run 66 (37082b3) |
|---|---|---|---|
| TopMetal2 space beside wide lines (TM2.bR) | the kit's recommended rule, 5.0 um beside a line over 5.0 um for a run over 50.0 um | no marker of the own deck | 2 markers (run 68) |
| Power at the sustained workload | at most 76 mW (goal) | 71.50 mW (sum of sign-off's power table; the goals check had not reported) | 71.51 mW |
| Core clock setup, slow corner | 7.352 ns, 0.22 ns uncertainty, 5 % OCV | +0.215 ns, met in every mode and corner | +0.212 ns |
| Hold, both modes, every corner | not negative | +0.099 ns | +0.095 ns |
| Hold at every SRAM input, fast corner | at least +0.05 ns | at least +0.156 ns | at least +0.156 ns |
| Readout at the rd_clk pin | 5.5 ns setup, 1.5 ns hold, 10 pF | not read in run 70 (sign-off's slack check passed) | +2.569 ns, +2.807 ns (slow) |
| `rd_clk` at a commanded core reset | every high phase one `clk` period, `rd_*` still in the receiver's window | met: bench run `resets` among the 16 bench items | met |
| Slew, capacitance, fanout | Liberty's limits, fanout 8 | no pin over (electrical, 19 of 19) | no pin over |
| Static IR drop | 3 % per rail | VDD 0.44 %, VSS 0.47 % | VDD 0.452 %, VSS 0.472 % |
| DRC with fill, LVS, antennas | the kit's decks and the own TM2.bR deck | back end, density, wells and own deck: 0 markers counted; front end and three of six extra-rule parts not reported; LVS 26 of 26; antennas none | 0 markers, 26 of 26, none |
| Equivalence, RTL check, gate-level simulation | proved, every run | proved; 24 of 24 | proved; 24 of 24 |
| Outline and start | die at most 5,300,000 um2, 52 % | 2,400 x 2,170 um = 5,208,000 um2, 0.520 (0.519 measured) | 2,400 x 2,170 um, 0.520 |
| Spare cells | every register within 200 um of a spare flip-flop of its clock | farthest 157.1 um on clk, 129.8 um on the ring clock | 157.0 um, 129.8 um |
| Tap to write, every lag in every bin | at most 6 cycles, 0 missed, 272 cycles | 5 on every bank, 0, 272 | the same |
| Scan | full scan in two chains | 1,912 and 1,912, every flip-flop of the chip; scan-sim shifts both | the same |
| Bench, coverage, mutants | every run, 90 %, 85 % and 70 % | 16 of 16 bench items, coverage 3 of 3; mutants not reported | 12 of 12, 99.59 % and 99.56 %, 27 of 30 and 20 of 20 |

## Releases and status

| Release | Commit | Run record |
|---|---|---|
| 1.6 | 46ae592 | [runs 68 to 70](runs/070-release-1.6.rst) |
| 1.5 | b8e70eb | [runs 65 to 67](runs/066-release-1.5.rst) |
| 1.4 | 1439bf2 | [runs 63 and 64](runs/064-release-1.4.rst) |
| 1.3 | 1b12813 | [runs 61 and 62](runs/062-release-1.3.rst) |
| 1.2 | 22157ee | [runs 59 and 60](runs/059-release-1.2.rst) |
| 1.1 | 79d8c2a | [runs 48 and 49](runs/049-release-1.1.rst) |
| 1.0 | 851819e | [run 21](runs/021-release-1.0.rst) |

Each release is built from its commit with that commit's README commands.
The current sign-off figures are in [runs/signoff.csv](runs/signoff.csv).

From a clean checkout of 46ae592, `make signoff NUM_CORES=8` (run 70)
built the GDS in 109 minutes. When this release was written down, 32
minutes into its sign-off run, 24 checks had passed and the routing tool
row was open as before; the DRC check was still in the kit's front-end deck
and its extra rules, and mutants, levels, goals, faults and record had not
reported. The own checks, run beside it, all pass. The release run and
`make views` were not run for release 1.6, and `runs/signoff.csv` still
holds run 66's figures. [Run 70](runs/070-release-1.6.rst) gives the
details, [run 68](runs/068-topmetal2-space.rst) the two TM2.bR markers on
release 1.5's GDS, and [run 69](runs/069-topmetal2-space-first-layout.rst)
the TM2.b notch of the first layout with the wider ring.

Open, in [`signoff/pending`](signoff/pending): `jinhua_corr:routing:top_layer`,
a `tool:` row, tried again in run 70 with the same result. The item counts
the TopMetal2 of the 40 signal pads' own bond pad cells as signal wiring
above Metal5, so it cannot pass on a padded chip. `make top-layer-listing`
holds its listing to those 40 bond pads, and the floorplan check finds no
signal wire above Metal5. The chip is therefore not signed off.

Known weaknesses that fail no check, listed in the
[integration notes](doc/integration.rst): the kit's DRC deck does not find
TM2.bR between two wide lines or in a notch, and the own deck stands in for
it; the readout setup margin at the pins is 0.53 ns smaller than in release
1.4, since the output registers' clock passes a test clock mux; one mutant,
`test_mode` inverted at an output clock mux, changes only the launch edge
and survives the zero-delay testbench; the SRAM paths rest on the kit's
-55 C model; one mutant in the lane adder is caught by
`tests/test_prefix_adder.py` only; and the spares beside the ring are partly
used by the GATE polarity logic. The [design review](doc/design_review.rst)
gives items R29 and R30 of release 1.5.

## Building and checking

Tools: the `signoff` command (the project's sign-off, required), OpenROAD
and OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus, KLayout with its Python module, Python 3 with NumPy and
pytest, git, and the
IHP SG13G2 PDK in `$PDK_ROOT`. The [documentation](doc/index.rst) lists the
folders, and the [own checks](doc/checks.rst) describe each check.

| Command | What it does |
|---|---|
| `make ci` | the test command of `.ci/run`: model tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow from the RTL through global placement, `signoff run --early` |
| `make gds` | the flow from the RTL to the routed chip, the final report and the finished GDS with seal ring and fill |
| `make signoff` | the GDS, then `signoff run signoff/jinhua_corr.toml --record`, the own checks, `top-layer-listing` and `base-checksums` |
| `make spare-count`, `make spare-report` | the spare cells by name, used and left, and their distance rule |
| `make views` | hand-off views into `build/views` with a manifest |
| `/usr/bin/python3 -m pytest tests` | the model's tests, the exhaustive test of the lane totals' prefix adder and the test of the own TM2.bR deck |

`.ci/run` installs `python3-pytest` and `python3-numpy`, sets
`PYTHON=/usr/bin/python3` and runs `make ci`. On a clean clone of 46ae592
with an empty HOME (`CI_FUNCTION_JOBS=4 CI_FLOW_CORES=3`), beside the
sign-off run of run 70, it passed in 18 min 3 s; later commits change
documents and run records alone.
