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

Release 1.2, the routed chip of run 60 (commit 22157ee), drawn from the
finished GDS with the signal metals and TopMetal2 only (`make picture`,
`scripts/gds_png.py`). The core of 1,588.32 x 1,428.84 um fills the pad
ring's height on a 2,389 x 2,170 um die: eight SRAM banks in two columns
of four rows with the lane channels between them, the hub with the two
history SRAMs in the west arm above, the readout strip along the south
edge, and the empty northeast corner of the core is the notch. The
[specification](doc/specification.rst) gives the floorplan and derives
these sizes (sections Floorplan, Size and margins). Release 1.0's picture
is [runs/images/021-route.png](runs/images/021-route.png).

## Targets and results

Release 1.2 puts the registers that load rarely behind clock gates, with
the function, testbench, schedule and ports of release 1.1: the tap line
(8 gates), the coarse stage counts (14 gates), the readout FIFO and its
bank request registers (1 gate each), beside the lane gates of release 1.0.
Over the workload their enables are open in 0.367 %, 0.051 %, 6.29 % and
6.28 % of the cycles (`make gate-duty`). The coarse lane totals add through
a prefix adder, and each lane gate is copied by region before the tree
(specification, section Clock gates).

| Target | Limit | Release 1.2, run 60 (22157ee) | Release 1.1, run 49 (79d8c2a) | Release 1.0, run 21 (851819e) |
|---|---|---|---|---|
| Power at the sustained workload | release 1.2: at most 76 mW (goal in `signoff/jinhua_corr.toml`) | 70.69 mW: clock network 18.17, registers 11.41, logic 2.27, SRAMs 25.84, pads 13.01 | 89.7 mW | 84.3 mW |
| Core clock setup, slow corner | 7.352 ns, 0.22 ns uncertainty, 5 % OCV | +0.176 ns, met in every mode and corner | +0.052 ns | +0.158 ns |
| Routed setup before the repair after routing | within about 0.1 ns of the period | +0.018 ns in the flow's constraints | +0.038 ns | +0.022 ns |
| Hold, both modes, every corner | not negative | +0.021 ns (fast corner, at a bank's write data; see Status) | +0.057 ns | +0.056 ns |
| Clock gating checks of every gate | not negative | met in both modes at every corner (slack check); at the enables at least 2.207 ns setup and 1.410 ns hold at the slow corner (`make gate-report`, placement estimates) | lane gates only | lane gates only |
| Readout at the rd_clk pin | 5.5 ns setup, 1.5 ns hold, 10 pF | +3.240 ns, +2.382 ns at the slow corner, met at every corner | +3.143 ns, +2.381 ns | +2.684 ns, +2.515 ns |
| Slew, capacitance, fanout | Liberty's limits, fanout 8 | no pin over | no pin over | no pin over |
| Clock tree | fanout 8, 150 ps clock slew at typical | 74.1 ps | 101.1 ps | 98.2 ps |
| Routing | Metal1 to Metal5, no router marker | 0 markers, `top_layer` open (see Status) | the same | the same |
| Antennas | no violation | none; the inputs of the output pads and bond pads are not checked, since their LEF gives no ANTENNAGATEAREA | the same | none |
| Static IR drop | 3 % per rail | VDD 0.356 %, VSS 0.437 % | VDD 0.46 %, VSS 0.52 % | VDD 0.46 %, VSS 1.01 % |
| LVS | every pin and port on its net | 26 of 26; the SRAMs and the kit's pad, filler, corner and bond pad cells are black boxes | the same | met |
| Equivalence, synthesized and final netlists | proved | proved with scan_en = 0 only; scan_out not compared | the same | met |
| Final netlist against the RTL | proved | every compare point proved, with scan_en = 0 only; scan_out not compared | 14,299 of 14,307 proved, `e3_product[22]` of each lane on 20,000 random cycles | met |
| Gate-level simulation | every bench run on both netlists | 22 of 22 | 22 of 22 | 22 of 22 |
| DRC with fill | the kit's decks, density included | no marker outside the black boxes of the LVS row (887 Pad.fR markers inside them not counted) | the same | no marker |
| Outline (locked goal) | die at most 6,583,780 um2 | 5,184,130 um2 | 5,244,890 um2 | 6,583,780 um2 |
| Outline of releases 1.1 and 1.2 | die at most 5,300,000 um2, 52 % start | 2,389 x 2,170 um = 5,184,130 um2, 0.520 start | 2,417 x 2,170 um = 5,244,890 um2, 0.520 | not a target |
| Tap register to write of the farthest bank | at most 6 cycles | 5 on every bank | 5 | 5 |
| Every lag in every bin | 0 missed, 272-cycle bin | 0 missed, 272 | 0 missed, 272 | 0 missed, 272 |
| Scan | two chains, every flop on clk | 1,881 and 1,881 flops | 1,885 and 1,885 | 1,885 and 1,885 |
| Starting utilization | 52 % | 52.0 % (floorplan script), 0.518 by the floorplan check | 52.0 % | 52.3 % |
| Pads | counts and sides of the statement of work | met, 72 sites | met, 72 sites | met, 72 sites |
| Cells | about 31,000, at most 62,000 | 22,785 synthesized, 31,647 placed | 24,868, 33,709 | 24,868, 33,869 |
| Bench | every run passes on the RTL | 11 of 11 runs | 11 of 11 | 11 of 11 |
| Coverage | 90 % of lines and branches | 99.58 %, 99.52 % | 99.58 %, 99.53 % | 99.58 %, 99.53 % |
| Mutants | 85 % of 30, 70 % of 20 in control | 27 of 30, 20 of 20; survivor 6 (a carry term of the lane totals' adder that the workload does not reach) is caught by `tests/test_prefix_adder.py` | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 |
| CI | about 20 minutes | 3 min 50 s on a clean clone of d3ad79e (22157ee with these records) with an empty HOME and the default jobs; 9 min 28 s on 22157ee with `CI_FUNCTION_JOBS=4 CI_FLOW_CORES=2` beside a flow run | 5 min 11 s | 6 min 47 s |

Run 60 is a clean checkout of commit 22157ee through `make signoff
NUM_CORES=8` (88 minutes), `make views` and the release run. Its
[record](runs/059-release-1.2.rst) gives the before-and-after table against
release 1.1 (power by group, clock network, sizes, cells, wire, slack,
gating checks, readout margins, clock slew, drop per rail, tap-to-write,
run time), and the sign-off figures are in
[runs/signoff.csv](runs/signoff.csv). Runs 49 and 21 are the same for
commits 79d8c2a ([record](runs/049-release-1.1.rst)) and 851819e
([record](runs/021-release-1.0.rst)). The floorplan script counts 21,033 cells of
release 1.2's synthesized netlist without the synthesis buffers that it
removes, against 23,007 for release 1.1's netlist on this machine.

## Release and status

Release 1.2 is commit 22157ee: release 1.1's function and targets at
70.69 mW, 21 % less power, on a die of 5,184,130 um2. From a clean
checkout, `make signoff` ends with `SIGNOFF OPEN` (28 checks passed, the
routing tool row open) and every own check passes; the release run, which
admits no open item, ends with `SIGNOFF FAIL` on that row alone (29
passed). `make views` wrote the hand-off views of that database.

Release 1.1 is commit 79d8c2a (2,417 x 2,170 um) and release 1.0 is commit
851819e (3,034 x 2,170 um). Each is built from its commit with the same
commands: `git checkout COMMIT`, then the build commands of that commit's
README.

Closed: the specification and interface, the reference model and its tests,
the RTL at 8 cross lags (frozen at commit fe8cb70; release 1.2 reopened it
for the clock gates and the prefix adder of the lane totals, with the same
function), the testbench with eleven passing runs, the constraints of both
modes, the flow to a routed GDS with seal ring and fill from a clean
checkout, every sign-off check but the routing tool row, both outline
goals and the power goal, the [own checks](doc/checks.rst), the bonding
plan, the hand-off views and the [integration notes](doc/integration.rst).

Open, in [`signoff/pending`](signoff/pending):

- `jinhua_corr:routing:top_layer`, a `tool:` row, tried again in run 60
  with the same result. The item counts the TopMetal2 of the 40 signal
  pads' bond pad cells as signal wiring above Metal5, so it cannot pass on
  a padded chip. `make top-layer-listing` holds its listing to those 40
  bond pads, and the floorplan check finds no signal wire above Metal5
  among the 30,745 wired nets. This is the only item between run 60 and
  `SIGNOFF PASS`.

Known weaknesses that fail no check are listed in the integration notes:
among them a hold margin of +0.021 ns at the fast corner on two SRAM write
data pins, where the kit's SRAM model is that of -55 C and an estimate of
the -40 C difference is about 20 ps (counted after the constraints' 0.05 ns
hold uncertainty), and a third surviving mutant that the locked testbench's
workload does not reach. The [design review](doc/design_review.rst) gives
its items R13 to R18. The [runs](runs/README.rst) table indexes every run
and its record.

## Building and checking

Tools: the `signoff` command (the project's sign-off, required), OpenROAD
and OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus, KLayout, Python 3 with NumPy and pytest, and the IHP
SG13G2 PDK in `$PDK_ROOT`. The [documentation](doc/index.rst) lists the
folders of the repository.

| Command | What it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: model tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks and the floorplan and scan check on that database, `signoff run --early` on it |
| `make place` | synthesis, floorplan, grid, scan insertion and placement into `build/flow` |
| `make final` | the flow to the routed, filled database `6_final.odb` and its GDS |
| `make gds` | the seal ring and the metal, Activ and GatPoly fill, into `jinhua_corr.gds` |
| `make signoff` | everything above, then `signoff run signoff/jinhua_corr.toml --record` (figures to `runs/signoff.csv`), `make own-checks` and `make top-layer-listing` |
| `make own-checks` | the project's own checks |
| `make bonding` | the bonding plan and diagram from the routed database (integration notes, section Bonding plan) |
| `make views` | hand-off views into `build/views` with a manifest (integration notes, section Hand-off views) |
| `make route-demand` | nets across the gap and a picture of the global-route demand, from `5_1_grt.odb` |
| `make gate-duty` | each clock gate's enable duty over the workload, from the RTL |
| `make gate-report` | each clock gate's place, subtree latency and slew and gating check after the tree, at one corner |
| `make power-groups` | power by register group of a database with the sign-off simulation's activity (own checks, section Checks) |
| `make pad-cell-drc` | the kit's DRC with recommended rules on one of each I/O cell type with its bond pad, placed as in the ring |
| `make final ROUTE_ECO=0` | the flow without the repair after detailed routing |
| `/usr/bin/python3 -m pytest tests` | the model's tests and the exhaustive test of the lane totals' prefix adder (Verilator), with the Debian Python that has `python3-pytest` |

`.ci/run` installs `python3-pytest` and `python3-numpy`, sets
`PYTHON=/usr/bin/python3` and runs `make ci`. `build/` holds every result
and is rebuilt by make from the committed files.
