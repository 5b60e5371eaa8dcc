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

Release 1.1, the routed chip of run 49 (commit 79d8c2a), drawn from the
finished GDS with the signal metals and TopMetal2 only (`make picture`,
`scripts/gds_png.py`). The core of 1,616.64 x 1,428.84 um fills the pad
ring's height on a 2,417 x 2,170 um die: eight SRAM banks in two columns
of four rows with the lane channels between them, the hub with the two
history SRAMs in the west arm above, the readout strip along the south
edge, and the empty northeast corner of the core is the notch. The
[specification](doc/specification.rst) gives the floorplan and derives
these sizes (sections Floorplan, Size and margins). Release 1.0's picture
is [runs/images/021-route.png](runs/images/021-route.png).

## Targets and results

| Target | Limit | Release 1.1, run 49 (79d8c2a) | Release 1.0, run 21 (851819e) |
|---|---|---|---|
| Core clock setup, slow corner | 7.352 ns, 0.22 ns uncertainty, 5 % OCV | +0.052 ns, met in every mode and corner | +0.158 ns |
| Routed setup before the repair after routing | within about 0.1 ns of the period | +0.038 ns in the flow's constraints | +0.022 ns |
| Hold, both modes, every corner | not negative | +0.057 ns | +0.056 ns |
| Readout at the rd_clk pin | 5.5 ns setup, 1.5 ns hold, 10 pF | +3.143 ns, +2.381 ns at the slow corner, met at every corner | +2.684 ns, +2.515 ns |
| Slew, capacitance, fanout | Liberty's limits, fanout 8 | no pin over | no pin over |
| Clock tree | fanout 8, 150 ps clock slew at typical | 101.1 ps | 98.2 ps |
| Routing | Metal1 to Metal5, no router marker | 0 markers, `top_layer` open (see Status) | the same |
| Antennas | no violation | none; the inputs of the output pads and bond pads are not checked, since their LEF gives no ANTENNAGATEAREA | none |
| Static IR drop | 3 % per rail | VDD 0.46 %, VSS 0.52 % | VDD 0.46 %, VSS 1.01 % |
| LVS | every pin and port on its net | 26 of 26; the SRAMs and the kit's pad, filler, corner and bond pad cells are black boxes | met |
| Equivalence, synthesized and final netlists | proved | proved with scan_en = 0 only; scan_out not compared | met |
| Final netlist against the RTL | proved | 14,299 of 14,307 compare points proved, with scan_en = 0 only; `e3_product[22]` of each lane on 20,000 random cycles, no difference | met |
| Gate-level simulation | every bench run on both netlists | 22 of 22 | 22 of 22 |
| DRC with fill | the kit's decks, density included | no marker outside the black boxes of the LVS row (887 Pad.fR markers inside them not counted); GatPoly 15.46 % (at least 15) | no marker |
| Outline (locked goal) | die at most 6,583,780 um2 | 5,244,890 um2 | 6,583,780 um2 |
| Outline of release 1.1 | die at most 5,300,000 um2, 52 % start | 2,417 x 2,170 um = 5,244,890 um2, 20.3 % less, 0.520 start | not a target |
| Power | workload power of the final netlist | 89.7 mW | 84.3 mW |
| Tap register to write of the farthest bank | at most 6 cycles | 5 on every bank | 5 |
| Every lag in every bin | 0 missed, 272-cycle bin | 0 missed, 272 | 0 missed, 272 |
| Scan | two chains, every flop on clk | 1,885 and 1,885 flops | 1,885 and 1,885 |
| Starting utilization | 52 % | 52.0 % | 52.3 % |
| Pads | counts and sides of the statement of work | met, 72 sites | met, 72 sites |
| Cells | about 31,000, at most 62,000 | 24,868 synthesized, 33,709 placed | 24,868, 33,869 |
| Bench | every run passes on the RTL | 11 of 11 | 11 of 11 |
| Coverage | 90 % of lines and branches | 99.58 %, 99.53 % | 99.58 %, 99.53 % |
| Mutants | 85 % of 30, 70 % of 20 in control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 |
| CI | about 20 minutes | 5 min 11 s (commit 06528b6) | 6 min 47 s |

Run 49 is a clean checkout of commit 79d8c2a through `make signoff`,
`make views` and the release run. Its [record](runs/049-release-1.1.rst)
gives the before-and-after table against release 1.0, and the sign-off
figures are in [runs/signoff.csv](runs/signoff.csv). Run 21 is the same for
commit 851819e ([record](runs/021-release-1.0.rst)).

## Release 1.2 in progress

Release 1.2 puts the registers that load rarely behind clock gates, with
the function, testbench, schedule and ports of release 1.1: the tap line
(8 gates), the coarse stage counts (14 gates), the readout FIFO and its
bank request registers (1 gate each). Over the workload their enables are
open in 0.367 %, 0.051 %, 6.29 % and 6.28 % of the cycles (`make
gate-duty`). Before the tree each lane gate is copied by region, and the
tree builder groups the gates and SRAMs in clusters of 8. The
[specification](doc/specification.rst), section Clock gates, gives the
groups, enables and placement.

| Target | Limit | Run 56, clean checkout of 5761530 | Release 1.1, run 49 |
|---|---|---|---|
| Power at the sustained workload | at most 76 mW (goal of this release) | 71.27 mW: clock network 18.77, registers 11.37, logic 2.29, SRAMs 25.84, pads 13.01 | 89.71 mW |
| Setup, slow corner, both modes | not negative | -0.141 ns on 2 of 8,132 endpoints, the coarse lane totals of lanes 1 and 4 | +0.052 ns |
| Hold | not negative | +0.005 ns | +0.057 ns |
| Clock gating checks of every gate | not negative | met in both modes (slack check); after the tree at least 2.017 ns setup and 1.529 ns hold at the enables (`make gate-report`) | lane gates only |
| Clock slew at typical | 150 ps | 114.4 ps | 101.1 ps |
| Slew, capacitance, fanout | Liberty's, fanout 8 | no pin over | no pin over |
| Static IR drop | 3 % per rail | VDD 0.386 %, VSS 0.395 % | 0.46 %, 0.52 % |
| DRC with fill | no marker | 1 TM1.b marker, at a pad strap beside a grid stripe (fixed in 5f676fe) | no marker |
| Final netlist against the RTL | proved | every compare point proved, with scan_en = 0 only | 14,299 of 14,307 |
| LVS, antennas, equivalence, gate-level simulation, bench, coverage, mutants | as release 1.1 | passed, with the notes of the release 1.1 table | passed |
| Tap register to write of the farthest bank | at most 6 cycles | 5 on every bank | 5 |
| Die | at most 5,300,000 um2, 52 % start | 2,382 x 2,170 um = 5,168,940 um2, 0.520 | 5,244,890 um2 |
| Cells | at most 62,000 | 22,027 synthesized, 31,443 placed | 24,868, 33,709 |
| CI | `.ci/run` passes | passed on a clean clone of a72dd3c (5761530's flow with the pad strap fix) in 8 min 33 s, with `CI_FUNCTION_JOBS=4 CI_FLOW_CORES=2` beside a 9-thread flow run | 5 min 11 s |

Run 56 ended with `SIGNOFF FAIL` on the setup and DRC items; its
[record](runs/056-release-1.2-candidates.rst) gives the paths. The DRC
marker is fixed in the pad strap hook (5f676fe), which the current commit
carries on top of run 56's flow; run 58, which had that fix on its own
floorplan, passed the DRC, but no whole run of the current commit has been
made. The setup miss is on the path from the schedule's stage
select through the now value select and the 11-bit adder into the coarse
lane totals. Two RTL changes of the same function aimed at it, 11-bit now
values (run 57) and a one-hot stage select (run 58, -0.408 ns at
sign-off, again on the totals), sped that path up on the synthesized
netlist but not in the routed chip, so both are reverted. Power by group after the tree and on
the routed chip, against release 1.1 on the same activity, is in the run
records of [runs 50 and 51](runs/051-clock-gates.rst) and
[runs 56 to 58](runs/056-release-1.2-candidates.rst).

## Release and status

Release 1.1 is commit 79d8c2a: the same RTL and targets as release 1.0 in
a core as tall as the pad ring allows, 20.3 % less die area. From a clean
checkout, `make signoff` ends with `SIGNOFF OPEN` (28 checks passed, the
routing tool row open) and the release run, which admits no open item,
with `SIGNOFF FAIL` on that row alone (29 passed). The outline reached is
limited by the pad ring in height (the 72 sites and the west side's sites,
which the sensor board fixes) and by the 52 % starting utilization in
width.

Release 1.0 is commit 851819e, on a 3,034 x 2,170 um die. It is built from
that commit with the same commands: `git checkout 851819e`, then the build
commands of that commit's README.

Closed: the specification and interface, the reference model and its tests,
the RTL at 8 cross lags (frozen at commit fe8cb70 with no change under
`rtl/` since, so later changes to the function are ECOs), the testbench with
eleven passing runs, the constraints of both modes, the flow to a routed GDS
with seal ring and fill from a clean checkout, every sign-off check but the
routing tool row, both outline goals, the [own checks](doc/checks.rst), the
bonding plan, the hand-off views and the [integration
notes](doc/integration.rst).

Open: release 1.2, whose power goal run 56 met and whose setup and DRC
items it did not (section Release 1.2 in progress). Release 1.1 remains
the signed-off release.

Open, in [`signoff/pending`](signoff/pending):

- `jinhua_corr:routing:top_layer`, a `tool:` row, tried again in run 49
  with the same result. The item counts the TopMetal2 of the 40 signal
  pads' bond pad cells as signal wiring above Metal5, so it cannot pass on
  a padded chip. `make top-layer-listing` holds its listing to those 40
  bond pads, and the floorplan check finds no signal wire above Metal5
  among the 32,822 wired nets. This is the only item between run 49 and
  `SIGNOFF PASS`.

Known weaknesses that fail no check are listed in the integration notes:
among them a setup margin of +0.052 ns (0.7 % of the period) on a lane
multiplier path. The [design review](doc/design_review.rst) gives its items
R13 to R18. The [runs](runs/README.rst) table indexes every run and its
record.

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
| `/usr/bin/python3 -m pytest tests` | the model's tests, with the Debian Python that has `python3-pytest` |

`.ci/run` installs `python3-pytest` and `python3-numpy`, sets
`PYTHON=/usr/bin/python3` and runs `make ci`. `build/` holds every result
and is rebuilt by make from the committed files.
