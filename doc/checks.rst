Jinhua-CORR own checks
======================

The sign-off command measures most targets of Jinhua-CORR. The targets that
it does not measure are checked by the project's own scripts, which
``make own-checks`` runs on the built chip: ``pads-check``,
``check-floorplan``, ``spare-count``, ``spare-report``, ``xcheck``,
``bench-cycles`` and ``scan-sim``.
``make signoff`` builds the chip from the RTL to the finished GDS, runs them
after the whole sign-off run, and then ``top-layer-listing`` and
``base-checksums``. The chip is one level, so flat timing across a
hierarchy does not apply.

Each check prints a line that begins with PASS or FAIL for every item that
it checks. It exits non-zero on a failure, and also when a tool, file or
result is missing. Each check was seen to fail on a bad input. Logs and
generated files are kept in ``build/checks/``.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Target
     - Check
   * - ``scan-sim``
     - The netlist written from ``FINAL_ODB`` (by default the routed
       ``6_final.odb``) is simulated in Icarus in shift mode at 20 MHz, with
       test_mode, scan_en and rst_n high. Each chain is traced from its
       scan_in pad to its scan_out pad, and together the two chains must hold
       every scan flop. A chain's last flop can also drive a functional output
       pad (``rd_data[0]`` on chain 1), so the chain ends at the one load that
       reaches scan_out. A single 1, then 0101 and 0011 (inverted on chain 1),
       must leave scan_out bit for bit after the traced length, and no flop
       reset may change during the shift.
   * - ``xcheck``
     - Four-state RTL simulation in Icarus with the kit's SRAM models, whose
       contents start unknown. RST_N is asserted and released, and one
       integration runs with a snapshot and a full frame. For 24,000 cycles
       rd_valid, rd_frame, rd_clk, ring_dout and scan_out must be 0 or 1 in
       every cycle, and rd_data must be known whenever rd_valid is high.
   * - ``pads-check``
     - The pad list is checked against the pin counts and sides of the
       statement of work, and the placed pads of ``PADS_ODB`` (by default
       ``FINAL_ODB``) against the list and the notch: the east and north
       signals clear of the notch, and the empty sites of each side between
       two pads whose facing edges lie within the notch's span. With
       ``PADS_ODB`` empty the pad list alone is checked.
   * - ``check-floorplan``
     - ``scripts/check_floorplan.py`` checks the 52 % starting utilization,
       the placed floorplan, the scan chains and the routing layers on
       ``3_place.odb``, and the wiring of the routed ``6_final.odb``. Every
       flip-flop of the chip must take ``clk`` in shift mode, be a scan
       flip-flop and lie in one of the two chains, and the chains must be
       balanced. The bank rows must stand in two columns on the core edges,
       the readout strip and both lane channels must have the heights of
       the floorplan settings, and the gap between the columns must be at
       least 120 um wide. The utilization of each region (hub, channel S,
       channel N, gap, readout strip) is printed as a REGION line. No signal
       wire may run above Metal5 or in the notch, and the check fails when
       the routed database holds no signal wiring.
   * - ``spare-count``
     - The spare clusters and revision cells are read from the RTL
       (``rtl/spare_cluster.sv``, ``rtl/revision_cell.sv`` and their
       instances), with the ``USE_*`` parameters that mark a cluster's
       cells as used and the ``VALUE`` of each revision cell. On
       ``SPARE_ODB`` (by default ``FINAL_ODB``) every cell must be there by
       name with its master or its scan twin, placed and on VDD and VSS.
       Every pin that the RTL ties must be on its own cluster's tie, and
       the output of every unused spare logic cell must drive nothing. The
       pins of a used cell that the RTL takes from the wrapper's ports must
       be off the ties, each input driven by a cell other than a tie cell
       and each output loaded. Of each revision cell, the tie that
       ``VALUE`` selects must reach the data path of a ``ring_word``
       register, and the other must drive nothing. The check lists every
       used cell with the net, driver and load count of each pin.
       ``make floorplan`` runs it on ``2_floorplan.odb``.
   * - ``spare-report``
     - On ``SPARE_ODB`` (by default ``FINAL_ODB``) each register's clock
       is traced back through buffers, inverters and clock gates to its
       source. Every register must lie within 200 um, straight line between
       cell centres, of an unused spare flip-flop on the same clock, with
       the used cells read from the RTL as for ``spare-count``. Registers
       whose clock traces back to a register (the divider of ``rd_div``)
       are counted apart. The report
       in ``build/checks/spare_report.txt`` lists the clusters with their
       places and used cells, the cells by type, each used cell with the
       net on each of its pins, the spares left of each kind in each
       cluster as unused of held, and the farthest register of each clock
       with its straight-line and Manhattan distances.
   * - ``bench-cycles``
     - The testbench's workload run, built with Verilator. The tap register
       to bank write must take at most 6 cycles on each of the eight banks,
       every bin must be 272 cycles and no update may be missed. With
       ``BENCH_LOG`` set, the check reads that log instead of running the
       workload.
   * - ``top-layer-listing``
     - Run by ``make signoff`` after the sign-off. The routing item
       ``top_layer`` of the whole run's report must list exactly as many nets
       as there are signal pads, and each shape that it names must lie on
       TopMetal2 at that pad's bond pad centre in the bonding plan. The
       item's row in ``signoff/pending`` stands only while this check passes.

``make route-demand`` is a report, not a check. On ``5_1_grt.odb`` it
counts the nets whose global-route guides cross the middle of each part of
the gap, against the gap's Metal2 and Metal4 tracks, and draws the guide
length of each 10 um tile against its track length on Metal2 to Metal5. It
fails on a database without guides.

The route step writes ``reports/sram_input_hold.txt``: every SRAM data,
address and enable input with its hold slack at the fast corner and its
setup slack at the slow corner, in ``func.sdc`` on the last extraction of
the repair after routing. A pin under +0.05 ns of hold gives a warning.
The report stops the step when it finds no SRAM, no timed input, or an
input on a net that the extraction does not cover.

``make gate-duty`` is a report of the RTL's clock gates. It builds the
locked testbench's workload run in Verilator with a probe bound into every
``clock_gate`` instance, and prints each gate's enable duty over the whole
run and over the integration window, and the total for each group. It fails
when the run does not pass, when no gate reports, or when a gate belongs to
no group or to two.

``make power-groups`` is a report of power by group on any database of the
flow (``POWER_ODB``, by default ``4_cts.odb``). OpenROAD reads the typical
corner's Liberty, the functional constraints and either the placement
estimate or ``POWER_SPEF``, sets each pin's activity from ``POWER_ACTIVITY``,
and writes every instance's power with its kind (SRAM, pad, register, clock
network, logic). ``scripts/power_groups.py`` sums the table by group, with
each register group named by its instances. The activity file is the one
that sign-off's power check writes (``activity/activity.tcl`` in its output
folder) after simulating the workload on the same netlist. Before routing
that is ``signoff run signoff/jinhua_corr.toml --only power -D
final_odb=4_cts.odb --out build/signoff/power_stage``, whose power item then
stops at extraction, since there is no routed net to extract. The report fails when no activity name matches
the design or a table line cannot be read.

The scan simulation gives every flop and latch output of the kit's cell
models a delay of 100 ps, in a copy under ``build/checks``. At zero delay a
flop deeper in the clock tree can take the bit that its neighbour has just
clocked out.

Icarus does not parse property implication, so the four-state check
simulates copies of the RTL files with their concurrent assertions blanked.

Base layers
-----------

``make base-checksums`` runs last in ``make signoff``. For every layer below
Metal1 in the kit's layer list (``sg13g2.lyp``: wells, active, poly, implants,
contacts and their fill datatypes), it flattens and merges the finished GDS
and writes a SHA-256 of the polygons in a canonical order to
``build/checks/base_layers.txt``, the table that a later change of the metal
layers alone must keep. Two GDS files that draw the same shapes give the same
sums whatever their hierarchy. The check fails on a layer of the GDS that the
kit's list does not name. Given an expected table (``--expect``),
``scripts/base_layer_checksums.py`` also compares the two. A layer whose GDS
number, polygon count, text count or sum differs, or that only one table has,
gives a DIFFER line and fails the check, and so does an expected table without
exactly one header or with a row that it cannot read. The result of the
comparison is appended to the table. A copy of the chip with one Activ shape
moved by 0.2 um changed the Activ sum alone. On a small test layout, one Activ
shape moved by 0.2 um and one Metal1 shape lengthened gave one DIFFER line,
for Activ.drawing, and a failure.

The ECO scripts of release 1.4 (``flow/eco``, ``scripts/eco_report.py``,
``scripts/eco_paths.tcl`` and the comparison of
``scripts/base_layer_checksums.py --expect`` with release 1.3's table) stay
in the tree, and they run at commit 133f9a1.

Routing layers
--------------

The sign-off routing item ``top_layer`` counts the TopMetal2 of the 40
signal pads' bond pad cells as signal wiring above Metal5. A padded chip's
signal ports are its bond pads, so the item cannot pass on this chip, and
its row in ``signoff/pending`` gives the reason with the prefix ``tool:``.
The wiring check of ``check-floorplan`` stands in for the item, and
``top-layer-listing`` holds the item's listing to exactly those 40 bond pads
at every whole run.

TopMetal2 space beside wide lines
---------------------------------

The kit's recommended rule TM2.bR asks for 5.0 um between TopMetal2 lines
where one of them is wider than 5.0 um and the two run side by side for more
than 50.0 um. The kit's KLayout deck measures it from TopMetal2 to the wide
part of TopMetal2 itself. On the small cases below that finds a wide line
beside a line of 5 um, but no pair of wide lines and no notch, and on this
chip, whose supply ring sides and strap fingers are wide, it found no marker
where two ring sides ran 2 um apart. Sign-off's DRC therefore cannot show a
miss of the rule here.
``signoff/rules/topmetal2_wide_space.drc`` stands in. Sign-off runs it with
the kit's decks (``[decks] own`` in ``signoff/jinhua_corr.toml``), and each
marker fails the item ``own/topmetal2_wide_space/TM2.bR``. The deck takes
every TopMetal2 space and notch under 5.0 um over a run of more than
50.0 um, and keeps the pairs that touch a line wider than 5.0 um.

``tests/test_topmetal2_space.py`` runs the deck alone on the layout cases of
``tests/cases/topmetal2_space.csv`` and expects each case's number of
markers: one for wide lines 2 um and 4.99 um apart, for a run of 51 um, for
a wide line beside a 5 um line, for a 3 um notch, and for a strap that ends
under a ring; none for lines 5 um apart, a run of 50 um, two lines of 5 um,
and fingers 5 um apart. With the kit's form of the measurement in the deck,
the cases of 2 um, 4.99 um, 51 um, the notch and the strap gave no marker
and the test failed; without the filter on wide lines, the two 5 um lines
gave one and it failed.

In CI
-----

``make ci`` first runs the tests under ``tests/``: those of the reference
model and the exhaustive test of the coarse lane totals' prefix adder,
which was seen to fail on a copy with one carry term removed and keeps that
copy as its second test (``tests/README.rst``). It then runs the flow
through global placement (``make ci-place``), which also stitches the scan
chains. ``scripts/ci_place_checks.tcl`` then
reads that database with the constraints as written and checks that:

- every constraint matches an object,
- no endpoint is unconstrained,
- the ten SRAMs are fixed, in R0 or MX, inside the core, out of the notch
  and clear of each other and of the pads,
- every supply pin is on a net,
- the VDD and VSS grids reach every SRAM and pad.

It writes ``ci_place.ok`` beside the reports only when every item passes.
Standard cells reach the rails only once they are legalized, so the grid
check counts SRAMs and pads alone. ``check-floorplan`` then runs on the same
database (``FLOORPLAN_STAGE=global-placement``) and names each check that it
leaves to the later databases.
