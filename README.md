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

Release 1.3, the routed chip of run 62 (commit 1b12813), drawn from the
finished GDS with the signal metals and TopMetal2 only (`make picture`). Eight
SRAM banks stand in two columns of four rows with the lane channels between
them, the hub with the two history SRAMs fills the west arm above, the
readout strip runs along the south edge, and the northeast corner of the
core is the empty notch. The [specification](doc/specification.rst) derives
the floorplan and its sizes.

## Release 1.3

Release 1.3 is release 1.2 made ready for a change of the metal layers
alone, with the same function, testbench, floorplan and targets. It adds 26
clusters of 16 spare kit cells across the core, with every register within
200 um of a spare flip-flop of its clock, and a revision number in status bits 7:5
that metal alone can change (specification, section Spare cells and
revision number). The SRAM inputs get their own hold margin in the flow's
constraints. A checksum of each base layer of the finished GDS is recorded
in [runs/062-base-layers.txt](runs/062-base-layers.txt), so that a later metal-only release
can show that its rebuilt base is the same.

| Target | Limit | Release 1.3, run 62 (1b12813) | Release 1.2, run 60 (22157ee) |
|---|---|---|---|
| Power at the sustained workload | at most 76 mW (goal) | 72.15 mW: clock network 19.32, registers 11.70, logic 2.28, SRAMs 25.84, pads 13.01 | 70.69 mW |
| Core clock setup, slow corner | 7.352 ns, 0.22 ns uncertainty, 5 % OCV | +0.110 ns, met in every mode and corner (see Status) | +0.176 ns |
| Hold, both modes, every corner | not negative | +0.069 ns | +0.021 ns |
| Hold at every SRAM input, fast corner | at least +0.05 ns after 0.05 ns uncertainty | at least +0.069 ns (sign-off), +0.156 ns in the route step's report | +0.021 ns |
| Clock gating checks | not negative | met in both modes at every corner | met |
| Readout at the rd_clk pin | 5.5 ns setup, 1.5 ns hold, 10 pF | +3.103 ns, +2.379 ns (slow), met at every corner | +3.240 ns, +2.382 ns |
| Slew, capacitance, fanout; clock slew | Liberty's limits, fanout 8; 150 ps | no pin over; 89.2 ps | no pin over; 74.1 ps |
| Static IR drop | 3 % per rail | VDD 0.470 %, VSS 0.448 % | VDD 0.356 %, VSS 0.437 % |
| DRC with fill, LVS, antennas | the kit's decks | 0 markers, 26 of 26, none | the same |
| Equivalence, RTL check, gate-level simulation | proved, 22 runs | proved with scan_en = 0, spares matched by name; 22 of 22 | the same |
| Routing | Metal1 to Metal5 | 0 router markers, `top_layer` open (see Status) | the same |
| Outline and start | die at most 5,300,000 um2, 52 % | 2,396 x 2,170 um = 5,199,320 um2, 0.520 | 5,184,130 um2, 0.520 |
| Spare cells | every register within 200 um of a spare flip-flop of its clock | 26 clusters, 422 cells; farthest 169.3 um on clk, 115.6 um on the ring clock | none |
| Tap to write, every lag in every bin | at most 6 cycles, 0 missed, 272 cycles | 5 on every bank, 0, 272 | the same |
| Scan | two balanced chains, every flop on clk | 1,907 and 1,907, spares included | 1,881 and 1,881 |
| Cells | about 31,000, at most 62,000 | 22,757 synthesized, 32,012 placed | 22,785, 31,647 |
| Bench, coverage, mutants | every run, 90 %, 85 % and 70 % | 11 of 11, 99.58 % and 99.52 %, 27 of 30 and 20 of 20 | the same |

## Releases and status

| Release | Commit | Run record |
|---|---|---|
| 1.3 | 1b12813 | [runs 61 and 62](runs/062-release-1.3.rst) |
| 1.2 | 22157ee | [runs 59 and 60](runs/059-release-1.2.rst) |
| 1.1 | 79d8c2a | [runs 48 and 49](runs/049-release-1.1.rst) |
| 1.0 | 851819e | [run 21](runs/021-release-1.0.rst) |

Each release is built from its commit with that commit's README commands.
Older releases' figures are in their run records, and the sign-off figures
of the current release are in [runs/signoff.csv](runs/signoff.csv).

From a clean checkout of commit 1b12813, `make signoff` ends with
`SIGNOFF OPEN` (28 checks passed, the routing tool row open) and every own
check passes; the release run, which admits no open item, ends with
`SIGNOFF FAIL` on that row alone (29 passed, the record of
`runs/signoff.csv` 20 of 20). `make views` wrote 13 hand-off views. Run 62's [record](runs/062-release-1.3.rst) gives the
before-and-after table against release 1.2, and run 61's
[record](runs/061-release-1.3-spares.rst) the placement with the clusters
marked, before detailed routing.

Open, in [`signoff/pending`](signoff/pending): `jinhua_corr:routing:top_layer`,
a `tool:` row, tried again in run 62 with the same result. The item counts
the TopMetal2 of the 40 signal pads' own bond pad cells as signal wiring
above Metal5, so it cannot pass on a padded chip. `make top-layer-listing`
holds its listing to those 40 bond pads, and the floorplan check finds no
signal wire above Metal5 among the 30,774 wired nets.

Known weaknesses that fail no check, listed in the
[integration notes](doc/integration.rst): setup is +0.110 ns, 0.066 ns
below release 1.2's, on a schedule register's weak repair buffer into lane
6's coarse total (run 62's record gives the cause); by Manhattan distance
ten registers lie up to 227 um from a spare flip-flop; the SRAM paths rest
on the kit's -55 C SRAM model; and a surviving mutant in the lane totals'
adder is caught by `tests/test_prefix_adder.py` only. The
[design review](doc/design_review.rst) gives items R19 to R23 of this
release.

## Building and checking

Tools: the `signoff` command (the project's sign-off, required), OpenROAD
and OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus, KLayout, Python 3 with NumPy and pytest, and the IHP
SG13G2 PDK in `$PDK_ROOT`. The [documentation](doc/index.rst) lists the
folders, and the [own checks](doc/checks.rst) describe each check.

| Command | What it does |
|---|---|
| `make ci` | the test command of `.ci/run`: model tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, `signoff run --early` on that database |
| `make place-report` | the flow through placement, timing at placement and a picture with the spare clusters marked |
| `make gds` | the flow to the routed database and the finished GDS with seal ring and fill |
| `make signoff` | the GDS, then `signoff run signoff/jinhua_corr.toml --record`, the own checks, `top-layer-listing` and `base-checksums` |
| `make spare-count`, `make spare-report` | the spare cells by name, and the clusters with the farthest register from a spare flip-flop |
| `make base-checksums` | a SHA-256 of each layer below Metal1 of the finished GDS |
| `make views` | hand-off views into `build/views` with a manifest |
| `make bonding` | the bonding plan and diagram |
| `make power-groups`, `make gate-report`, `make gate-duty` | power by register group, the clock gates after the tree, the gates' enable duty |
| `/usr/bin/python3 -m pytest tests` | the model's tests and the exhaustive test of the lane totals' prefix adder |

`.ci/run` installs `python3-pytest` and `python3-numpy`, sets
`PYTHON=/usr/bin/python3` and runs `make ci`. On a clean clone of d6610d5
with an empty HOME it passed in 9 min 2 s, with `CI_FUNCTION_JOBS=4
CI_FLOW_CORES=2` beside the release run. `build/` holds every result
and is rebuilt by make from the committed files.
