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

The routed chip of run 21 (commit 851819e), drawn from the finished GDS
with the signal metals and TopMetal2 only (`make picture`,
`scripts/gds_png.py`). The core of 2,293.44 x 997.92 um sits on the south
margin of a 3,034 x 2,170 um die, and the empty northeast corner of the core
is the notch. The [specification](doc/specification.rst) gives the floorplan
and derives these sizes (sections Floorplan, Size and margins).

## Targets and results

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Core clock setup, slow corner | 7.352 ns, 0.22 ns uncertainty, 5 % OCV | +0.158 ns, met in every mode and corner | 21 (851819e) |
| Routed setup before the repair after routing | within about 0.1 ns of the period | +0.022 ns in the flow's constraints and in `func` | 21 (851819e), `func` 19 |
| Hold, both modes, every corner | not negative | +0.056 ns | 21 (851819e) |
| Readout at the rd_clk pin | 5.5 ns setup, 1.5 ns hold, 10 pF | +2.684 ns, +2.515 ns at the slow corner, met at every corner | 21 (851819e) |
| Slew, capacitance, fanout | Liberty's limits, fanout 8 | no pin over | 21 (851819e) |
| Clock tree | fanout 8, 150 ps clock slew at typical | 98.2 ps | 21 (851819e) |
| Routing | Metal1 to Metal5, no router marker | 0 markers, `top_layer` open (see Status) | 21 (851819e) |
| Antennas | no violation | none | 21 (851819e) |
| Static IR drop | 3 % per rail | VDD 0.46 %, VSS 1.01 % | 21 (851819e) |
| LVS | every pin and port on its net | met | 21 (851819e) |
| Equivalence, synthesized and final netlists | proved | met | 21 (851819e) |
| Final netlist against the RTL | proved | met | 21 (851819e) |
| Gate-level simulation | every bench run on both netlists | 22 of 22 | 21 (851819e) |
| DRC with fill | the kit's decks, density included | no marker | 21 (851819e) |
| Outline | die at most 6,583,780 um2 | 6,583,780 um2 | 21 (851819e) |
| Outline of release 1.1 | die at most 5,300,000 um2, 52 % start | 2,417 x 2,170 um = 5,244,890 um2, 0.520 start; setup +0.116 ns, `SIGNOFF FAIL` on readout hold (-0.055 ns), one clock net (242 ps) and GatPoly density | 47 (ed92a36) |
| Power | workload power of the final netlist | 84.3 mW | 21 (851819e) |
| Tap register to write of the farthest bank | at most 6 cycles | 5 | 21 (851819e) |
| Every lag in every bin | 0 missed, 272-cycle bin | 0 missed, 272 | 21 (851819e) |
| Scan | two chains, every flop on clk | 1,885 and 1,885 flops | 21 (851819e) |
| Starting utilization | 52 % | 52.3 % | 21 (851819e) |
| Pads | counts and sides of the statement of work | met, 72 sites | 21 (851819e) |
| Cells | about 31,000, at most 62,000 | 24,868 synthesized | 21 (851819e) |
| Bench | every run passes on the RTL | 11 of 11 | 21 (851819e) |
| Coverage | 90 % of lines and branches | 99.58 %, 99.53 % | 21 (851819e) |
| Mutants | 85 % of 30, 70 % of 20 in control | 28 of 30, 20 of 20 | 21 (851819e) |
| CI | about 20 minutes | 6 min 47 s | 21 (851819e) |

Run 21 is a clean checkout of commit 851819e through `make gds` and
`make signoff`. Its [record](runs/021-release-1.0.rst) gives each figure
in full, with the check that measured it, and the sign-off figures are in
[runs/signoff.csv](runs/signoff.csv). The `func` figure of
the second row is from [run 19](runs/019-routed-timing-before-repair.rst)
(commit 79f1732 with the flow changes of 90b7b86), whose routed chip before
the repair run 21 repeated.

## Release and status

Release 1.0 is commit 851819e. It is built from that commit with the same
commands: `git checkout 851819e`, then the build commands of that commit's
README. Run 21 built it with `make gds`, `make signoff`, `make views` and
once `signoff run signoff/jinhua_corr.toml --release`. `make signoff` ends
with `SIGNOFF OPEN` (28 checks passed), and the release run, which admits
no open item, ends with `SIGNOFF FAIL` (29 passed), both for the one
pending item below. The figures above are release 1.0's unless a row names
release 1.1.

Release 1.1, the same RTL and targets in a core as tall as the pad ring
allows, is in progress on `main` and is not released. Its floorplan is in
the [specification](doc/specification.rst) (sections Floorplan, Size and
margins): a core of 1,616.64 x 1,428.84 um on a 2,417 x 2,170 um die,
20 % less than release 1.0, with rows in the gap between the bank columns
since the lane channels filled without them ([runs 42 to
46](runs/043-gap-rows.rst)). Run 47, a clean checkout of commit ed92a36
through `make signoff`, routed with setup +0.116 ns and passed every check
but three, which fail: hold on the readout's output stage (-0.055 ns at the
fast corner, 4 endpoints), clock slew at one tree net that crosses a bank
row (242 ps at 16 pins, at most 150) and one GatPoly density marker
(`GFil.g`). Its [record](runs/047-release-1.1-candidate.rst) gives the
causes and the before-and-after table against release 1.0
([picture](runs/images/047-route.png)). The bonding plan follows release
1.1's pads. The release 1.0 commit stays buildable as above.

Closed: the specification and interface, the reference model and its tests,
the RTL at 8 cross lags (frozen at commit fe8cb70 with no change under
`rtl/` since, so later changes to the function are ECOs), the testbench with
eleven passing runs, the constraints of both modes, the flow to a routed GDS
with seal ring and fill from a clean checkout, every sign-off check but the
routing tool row, the outline goal, the [own checks](doc/checks.rst), the
bonding plan, the hand-off views and the [integration
notes](doc/integration.rst).

Open, in [`signoff/pending`](signoff/pending):

- `jinhua_corr:routing:top_layer`, a `tool:` row. The item counts the
  TopMetal2 of the 40 signal pads' bond pad cells as signal wiring above
  Metal5, so it cannot pass on a padded chip. `make top-layer-listing` holds
  its listing to those 40 bond pads, and the floorplan check finds no
  signal wire above Metal5 among the 33,130 wired nets. This is the only
  item between run 21 and `SIGNOFF PASS`.

Known weaknesses that fail no check are listed in the
[run 21 record](runs/021-release-1.0.rst) and in the integration notes.
Open for release 1.1: the three failures of run 47, then a clean
`make signoff`, `make views` and the release run.
The [design review](doc/design_review.rst) gives its items R13 to R15. The
[runs](runs/README.rst) table indexes every run and its record.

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
| `make pad-cell-drc` | the kit's DRC with recommended rules on one of each I/O cell type with its bond pad, placed as in the ring |
| `make final ROUTE_ECO=0` | the flow without the repair after detailed routing |
| `/usr/bin/python3 -m pytest tests` | the model's tests, with the Debian Python that has `python3-pytest` |

`.ci/run` installs `python3-pytest` and `python3-numpy`, sets
`PYTHON=/usr/bin/python3` and runs `make ci`. `build/` holds every result
and is rebuilt by make from the committed files.
