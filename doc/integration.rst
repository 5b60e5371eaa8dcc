Jinhua-CORR integration notes
=============================

Jinhua-CORR is packaged in a 72-lead QFN. A detector module carries one or
more chips behind its sensor board, chains their configuration rings and
reads the byte stream of each chip with its own receiver. The pins and their
timing are given in the Jinhua-CORR interface.

These notes give release 1.5, revision 2, laid out from the RTL on a die of
2,400 x 2,170 um. It keeps the GATE polarity option of release 1.4 and its
rule that GATE counts only once the host has applied a configuration word
after RST_N, takes a ``core_reset`` word only at an edge at which
``rd_clk`` falls, and holds the readout output registers in the scan chains
(section Revisions). The measured figures in these notes come from a clean
checkout of release 1.5 through ``make signoff``, ``make views`` and the
release run (run 66, commit 37082b3, whose routed database run 67 rebuilt
bit for bit from the release commit b8e70eb). Release 1.4 (commit 1439bf2, its notes as of 133f9a1) and
release 1.3 (commit 1b12813),
both 2,396 x 2,170 um, release 1.2 (commit 22157ee, 2,389 x 2,170 um),
release 1.1 (commit 79d8c2a, 2,417 x 2,170 um) and release 1.0 (commit
851819e, 3,034 x 2,170 um) have their own notes at those commits. The west
side, the supplies' voltages, the pins and the interface's timing are the
same in every release.

Supplies and pads
-----------------

The core runs from VDD at 1.2 V and is signed off from 1.08 V to 1.32 V. The
pad ring runs from IOVDD at 3.3 V, and its cells are characterized from
3.0 V to 3.6 V, so every signal pin is a 3.3 V CMOS pin. VSS and IOVSS are
the two grounds.

.. list-table:: Pads by side
   :header-rows: 1

   * - Side
     - Signal pads
     - VDD, VSS
     - IOVDD, IOVSS
     - Empty sites
   * - West
     - 16 pulse inputs
     - 1, 1
     - 0, 0
     - 0
   * - South
     - 11 readout
     - 2, 1
     - 2, 2
     - 0
   * - East
     - 7 clock, reset, GATE and ring
     - 1, 2
     - 2, 2
     - 4
   * - North
     - 6 test
     - 3, 3
     - 1, 1
     - 4
   * - Total
     - 40
     - 7, 7
     - 5, 5
     - 8

Every supply pad must be bonded, because the power grid is fed from all 14
core supply pads and the pad ring from all 10 I/O supply pads. The static
drop limit of 3 % per rail covers the die from its pads inward, at the
activity of the sustained workload. The drop in the package and on the board
comes on top of it.

The power is that of the final netlist at the typical corner (1.2 V, 25 C)
with the activity of the testbench's sustained workload. The drop is static,
with the seven VDD and seven VSS pads held at ideal supplies.

.. list-table:: Power and static drop at the sustained workload
   :header-rows: 1

   * - Item
     - Release 1.5 (run 66)
     - Release 1.4 (run 64)
   * - Total power
     - 71.51 mW
     - 72.15 mW
   * - SRAMs
     - 25.84 mW
     - 25.84 mW
   * - Clock network
     - 18.70 mW
     - 19.32 mW
   * - Registers
     - 11.66 mW
     - 11.70 mW
   * - Combinational logic
     - 2.30 mW
     - 2.28 mW
   * - Pad cells
     - 13.01 mW
     - 13.01 mW
   * - Leakage, included above
     - 0.010 mW
     - 0.010 mW
   * - Worst static drop on VDD
     - 5.43 mV (0.452 %)
     - 5.64 mV (0.470 %)
   * - Worst static drop on VSS
     - 5.66 mV (0.472 %)
     - 5.38 mV (0.448 %)

The SRAM power rests on the kit's typical SRAM models. The activity comes
from a simulation without cell delays, so glitch power is left out. The
drop analysis leaves out the pads' own current and does not cover IOVDD and
IOVSS.

Bonding plan
------------

The pad list, ``flow/pads/pads.csv``, assigns each of the 72 sites a side, a
site number, a pad instance and cell, a net and a package lead, and the
floorplan script places the pads from it. Sites are numbered along each side
from the die origin, so from the south on the west and east sides and from
the west on the south and north sides.

Leads are numbered counterclockwise in the top view, from lead 1 at the north
end of the west side. Leads 1 to 18 run south along the west side, 19 to 36
east along the south side, 37 to 54 north along the east side and 55 to 72
west along the north side.

Every pad carries one 70 x 70 um bond pad (``bondpad_70x70``) on its outer
edge, centred on the pad and 105 um inside the die edge. The bond pad pitch
is 85 um on the west and east sides and 97.78 um on the south and north
sides, where the pad positions are rounded down to whole micrometres, so
that neighbouring bond pads there are 97 or 98 um apart. The eight empty
sites beside the notch (east sites 13 to 16 and north sites 13 to 16, leads
49 to 52 and 57 to 60) hold I/O fillers and no bond pad. Their leads stay
unconnected, and the sites are kept for the analog block of a later
revision. The readout pads take south sites 4 to 14 (leads 22 to 32), with
``rd_clk`` at site 9 (lead 27) in the middle of the group, and the
specification, section Floorplan, gives the pad of every site.

The bonding plan below gives the bond pad centre of every lead in um from the
die origin, the lower left corner of the 2,400 x 2,170 um die. ``make
bonding`` writes it from the routed database (``FINAL_ODB``), together with
the same rows as ``build/bonding/bonding_plan.csv`` for the package drawing,
and draws the diagram. The net of a signal pad is the net on its ``pad`` pin,
and the net of a supply pad is the supply whose pin reaches the bond pad (for
example ``vdd`` of ``sg13g2_IOPadVdd``). An empty site is given with the
centre that a bond pad would have there. The command fails and writes
nothing when a listed pad is missing, sits at another site or is on another
net than the pad list gives, when a pad has no bond pad touching its outer
edge, or when the database holds a pad or bond pad that the list does not
name. The table and the diagram give the plan of the routed database of
release 1.5. The plans of releases 1.3 and 1.4 (2,396 um die), release 1.2
(2,389 um die), release 1.1 (2,417 um die) and release 1.0 are in those
releases' commits, 1b12813, 22157ee, 79d8c2a and 851819e.

.. include:: bonding_table.rst

.. image:: images/jinhua_corr_bonding.png
   :alt: Bond pads of the 72 sites with their leads and nets, top view

The plan covers the die alone. The lead frame, the paddle, and the lengths
and angles of the bond wires are not modelled, and they must be checked on
the package drawing.

Clocks
------

CLK runs at 136 MHz in operation and at most 20 MHz for scan shift. RING_CLK
runs at up to 10 MHz in any phase to CLK, and it may stop between ring
accesses. The status word is current from the seventh ``ring_clk`` edge
after a restart, which the shift of any full access passes. ``rd_clk`` is an
output, CLK divided by two, sent with the data that it clocks.

Configuration ring
------------------

The rings of the chips in a module form one chain from the host's data
output back to its data input.

.. list-table:: Ring pins in a module
   :header-rows: 1

   * - Pin
     - Connection
   * - ``ring_clk``
     - from the host, shared by every chip
   * - ``ring_load``
     - from the host, shared by every chip
   * - ``ring_din``
     - the host's data output on the first chip, the previous chip's
       ``ring_dout`` on every other chip
   * - ``ring_dout``
     - the next chip's ``ring_din``, or the host's data input on the last
       chip

The order of the words in an access to the chain is given in the interface,
section Configuration ring. Because a chip's word takes 32 edges to shift, a
host that shifts a full access between loads is never refused for a pending
update.

Between two chips, let d be the delay of the trace from ``ring_dout`` to the
next ``ring_din``, and s the time by which ``ring_clk`` reaches the receiving
chip later than the sending one (negative if earlier). The interface's ring
budgets then require d - s to lie between 0 and 33 ns. Routing ``ring_clk``
along the chain against the direction of the data makes s negative, and
leaves only the 33 ns limit. The host's own ring pins must meet the same
budgets at the first and last chip.

Reset sequence
--------------

#. Hold RST_N low while the supplies come up, with ``test_mode`` and
   ``scan_en`` low. The chip has no power-on reset.
#. Start CLK and RING_CLK and release RST_N. The core leaves reset two CLK
   cycles later, the ring two RING_CLK cycles later. The ring ignores those
   two RING_CLK edges, so the first access starts shifting at the third
   edge or later. While CLK is stopped the core stays in reset and the ring
   refuses every load.
#. The configuration now has its reset value, with every channel enabled,
   snapshots on and GATE active high. Shift one access and load it, with
   ``gate_low`` set for an active-low module, and check in the status words
   of the next access that no chip refused it and that ``applied`` advanced.
   From revision 1 on GATE has no effect until then, so this access is
   needed even when every field keeps its reset value.
#. Drive GATE to its active level to integrate.

A ring word with ``core_reset`` set restarts the datapath and keeps the
configuration. It also ends any integration without a frame and cuts off a
record in progress. After such a word:

#. The receiver drops the partial record and waits for the next marker
   byte. The reset asserts at a CLK edge at which ``rd_clk`` falls, so the
   last byte sampled before it is whole. ``rd_clk`` then stays low and
   rises again 19 CLK cycles later, one cycle after the datapath leaves
   reset (specification, section Latencies at the pins).
#. The host shifts a further access. Loads are refused until the word's
   acknowledge has crossed back, and a step of ``applied`` in a later
   status word shows that the reset has ended. A configuration word shifted
   in before that is refused and must be sent again.
#. The bin number and the snapshot sequence count from 0 again. The
   configuration, ``gate_low`` and the applied first word are kept, so GATE
   held at its active level through the reset starts a new integration with
   bin 1 as its first data bin. A host that wants the next integration to
   start later holds GATE inactive through the reset.

Revisions
---------

Release 1.5 reads 2 in status bits 7:5, release 1.4 reads 1 and releases
1.0 to 1.3 read 0. A host that serves them all reads the revision from the
first status word after RST_N, which the ring returns at the first access
whether or not its load is accepted, and then follows the rules of that
revision.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Subject
     - Revision 0
     - Revision 1
     - Revision 2
   * - GATE polarity
     - active high only
     - configuration word bit 18, ``gate_low``: 0 active high, 1 active
       low
     - as revision 1
   * - GATE after RST_N
     - counts from the first bin boundary
     - counts only after the core has taken the first configuration word
       after RST_N
     - as revision 1
   * - GATE after a ``core_reset`` word
     - counts from the first bin boundary
     - the same, since ``gate_low`` and the first word are kept
     - as revision 1
   * - Status bit 4
     - GATE pin, synchronized
     - GATE pin, synchronized, before ``gate_low`` acts
     - as revision 1
   * - Edge at which the core takes a ``core_reset`` word
     - the third or fourth CLK edge after the accepting ``ring_clk`` edge
     - as revision 0, so the reset can cut an ``rd_clk`` high phase short
     - that edge if ``rd_clk`` falls there, else the next one, so every
       ``rd_clk`` high phase lasts one CLK period
   * - Scan chains
     - every flip-flop except the ten readout output registers
     - as revision 0
     - every flip-flop

A timing unit that drives GATE active low connects to the GATE pin directly,
and the host sets ``gate_low`` in every word that it writes, since a word
with the bit clear makes the chip integrate on a high pin again. On
revision 0 such a module needs an inverter on the board.

From revision 1 on the host must apply one configuration word after every
RST_N before GATE counts. A host written for revision 0 that never writes the
ring sees no integration and no frame on revisions 1 and 2. Until the word is
applied an active-low module, whose GATE rests high, starts nothing, so the
chip does not send a frame that nobody asked for. A refused load and a
``core_reset`` word do not count as the first word.

Each chip of a module takes the word at its own ``clk`` edge, after its own
synchronizer. If the word arrives near a bin boundary while GATE is active,
two chips can start their integrations one bin apart, so the host applies
the first word while GATE is inactive.

Readout receiver
----------------

The receiver samples ``rd_data``, ``rd_valid`` and ``rd_frame`` at the
rising edge of ``rd_clk``. The chip has no flow control, so the receiver
must take a byte at every rising edge at which ``rd_valid`` is high.
``rd_clk`` stops low during a core reset, and a receiver clocked by it must
not depend on a continuous clock. Its high phases last one CLK period, also
at the start of a core reset.

The readout budget of the interface holds at the chip's pins, so ``rd_clk``
and the ten signals that it clocks are routed as one group of equal length.
Sign-off times ``rd_clk`` as a generated clock on its own pin and each data
pin against it at that pin, with 10 pF on every pin as the interface's
section Timing at the pins gives, and no pin may see more on the board. The
margins below are the slack of those checks. The receiver sees at least the
interface's setup and hold plus the margin, and the clock uncertainty of
0.22 ns for setup and 0.05 ns for hold comes on top.

.. list-table:: Readout at the pins in ``func``, run 66
   :header-rows: 1

   * - Corner
     - Setup margin
     - Hold margin
     - Setup seen, at least
     - Hold seen, at least
   * - slow
     - +2.569 ns
     - +2.807 ns
     - 8.069 ns
     - 4.307 ns
   * - typical
     - +2.260 ns
     - +3.709 ns
     - 7.760 ns
     - 5.209 ns
   * - fast
     - +2.070 ns
     - +4.249 ns
     - 7.570 ns
     - 5.749 ns

Test mode and scan
------------------

In operation ``test_mode`` and ``scan_en`` are tied low, ``scan_in`` is tied
low and ``scan_out`` is left open. For scan shift both are high and CLK runs
at up to 20 MHz. Two chains run from ``scan_in[i]`` to ``scan_out[i]`` and
hold every flip-flop of the chip. In test mode the ring registers take CLK
through the ring's test clock mux and the ten readout output registers through
two of their own, so every flip-flop shifts on CLK. During shift ``rd_data``,
``rd_valid`` and ``rd_frame`` show the bits passing through their scan
flip-flops, and ``rd_clk`` those of the divider. In test mode every reset
synchronizer passes RST_N straight through, so RST_N must stay high during
shift, and the ``core_reset`` command is masked. ``scan_en`` holds the lane
clock gates open. The SRAMs are outside the chains and their BIST ports are
tied off. The flow stitches the chains after placement, so their order is that
of the final netlist.

Host processing
---------------

The host finds each sum by its address and bank as the specification gives
them under Issue bins and the schedule, with the number of cross lags from
the frame header. A coarse lag of stage s has received 2^s times the
multi-tau product in each of its coarse bins, so the host divides its sum by
2^s. Every sum has received one update in each issue bin. The data bins of
an integration are the start bin and the bins after it, as many as its issue
bins.

A sum is 32 bits and can wrap in a long integration. The host recovers the
bits above 32 from the snapshots. The first issue bin sets every sum to a
single product, below 2^24, so every top byte starts at 0. For each sum the
host keeps a count of top-byte steps and adds (b - p) mod 256 to it at each
snapshot, where b is the new top byte and p the one before. It does the same
with the top byte of the frame word. The full sum is then the frame word
plus 2^32 times the count divided by 256, rounded down. This holds as long as
the host sees every sum at least once every 255 bins. Snapshots are much
closer than that, so a lost record does little harm, but an integration
longer than 256 issue bins needs ``snap_en`` set. The snapshot sequence
number shows a lost record.

The bin field of a snapshot record wraps every 131 ms, and the start bin of
a frame about 2.4 hours after the core reset. Chips that share CLK, RST_N
and GATE count their bins alike to within one CLK cycle, so their frames
cover the same bins.

Notch and empty sites
---------------------

The northeast corner of the core is reserved for the bias and quench-monitor
block of a later revision (specification, section Floorplan). In die
coordinates it runs from (1,439.52, 1,228.50) to (1,999.20, 1,799.28) um, so
it is 559.68 um wide and 570.78 um high. It holds none of the chip's cells,
signal wires or supply straps. The flow covers it with a placement blockage
and with routing obstructions on Metal1 to Metal5, TopMetal1 and TopMetal2,
and the floorplan check fails on any instance, signal wire or supply strap
that it finds in the notch. Metal fill is drawn over it as over the rest of
the die.

.. list-table:: Empty pad sites beside the notch
   :header-rows: 1

   * - Side
     - Sites
     - Span of the sites
     - Span of the notch
   * - East
     - 13 to 16
     - y = 1,342 to 1,677 um
     - y = 1,228.50 to 1,799.28 um
   * - North
     - 13 to 16
     - x = 1,502 to 1,875 um
     - x = 1,439.52 to 1,999.20 um

Between the notch and these sites no signal wire runs. The core supply ring
(TopMetal1 and TopMetal2, 10 um wide) passes 4.5 to 29.5 um outside the
notch's north and east edges, and the straps from the supply pads cross the
margin between the core and the pads on TopMetal1 and TopMetal2.

Known weaknesses
----------------

The chip is not signed off. The sign-off item that limits signal wiring to
Metal5 counts the TopMetal2 of the signal pads' bond pads, so it cannot pass
on this chip, and the project's own floorplan check stands in for it. A
whole sign-off run therefore ends with ``SIGNOFF OPEN`` at best, and a
release run, which admits no open item, with ``SIGNOFF FAIL`` on that item.

.. list-table:: Known weaknesses
   :header-rows: 1
   :widths: 30 25 45

   * - Weakness
     - Figure
     - Consequence
   * - Hold into the ten readout output registers on the falling edge of
       ``rd_div``
     - 55 delay cells on their data, scan and reset pins in run 66, and at
       least +0.215 ns at sign-off (``rd_data[3]``'s scan input, fast corner)
     - The flow's session, with both corners loaded, cannot time these
       paths in ``func``. The tree step measures them in sessions of one
       corner and sizes the delay cells from the slack
       (``reports/rd_hold_repair.txt``), so a later tree change is
       measured again rather than relying on a fixed count. In ``shift``
       the registers run on CLK, and the flow's own hold repair covers
       them.
   * - Hold at the SRAM inputs at the fast corner, timed with the kit's
       -55 C SRAM model
     - at least +0.156 ns in run 66 (``B_DIN[8]`` of bank B0)
     - The slack rests on a model 15 C colder than the corner, since the
       kit has no -40 C SRAM model. An estimate from the kit's models puts
       the difference at about 20 ps of hold requirement, within the
       constraints' 0.05 ns hold uncertainty, which is counted before that
       slack (specification, section SRAM models by corner).
   * - Spares left beside the ring
     - cluster cfg0 has no free flip-flop or mux2, cfg1 no xor2, and the
       ring cluster one flip-flop and one mux2
     - A later change of the configuration word can still use the ring
       flip-flop and the two ``clk`` flip-flops of cfg1, three mux2 and two
       xor2 in these clusters, and cluster gap1 about 80 um south of cfg0.
   * - The kit's DRC deck does not find the recommended TopMetal2 space
       beside wide lines (TM2.bR) between two wide lines or in a notch
     - no marker of the kit's deck on a layout whose two TopMetal2 ring
       sides ran 2 um apart over more than 1,600 um
     - The own deck ``signoff/rules/topmetal2_wide_space.drc``, which
       sign-off runs with the kit's decks, stands in for the rule (Own
       checks, section TopMetal2 space beside wide lines).
   * - The sign-off DRC treats the kit's pad cells as black boxes
     - 887 markers of the kit's recommended rule Pad.fR (Pad.fR_M2 to
       Pad.fR_TM2) in run 66, noted and not counted
     - They lie inside the kit's pad cells, where a bond pad meets its I/O
       cell, and the rule is a recommendation of the kit.
   * - Output pads timed into 10 pF
     - above the Liberty ``max_capacitance`` of the pad cells, 2.10 pF
       (sg13g2_IOPadOut16mA) and 2.63 pF (sg13g2_IOPadOut30mA) at the slow
       corner
     - Sign-off holds these pins to the range of the pads' delay tables
       instead.
   * - Readout outputs in the hand-off timing models
     - no arcs for ``rd_data``, ``rd_valid`` and ``rd_frame``
     - Their delays from CLK are given in the Jinhua-CORR readout
       clock-to-pad delays, which is one of the hand-off views, and their
       margins under Readout receiver.
   * - Mutants that survive the testbench
     - 3 of 30 in run 66
     - ``u_core.u_schedule.hist_lag`` without reset, which is cleared at slot
       269 of bin 0, before the first issue bin and while no SRAM access
       depends on it, is equivalent at the pins. ``test_mode`` inverted at
       the select of ``u_output_clock1`` clocks five output registers on
       every rising edge of CLK in ``func``. Their staging registers change
       only at the edges at which ``rd_clk`` rises, where such a register
       takes the value that it already holds, so the pins carry the same
       sequence in a simulation without delays. The mutant moves only the
       launch edge, which static timing would fail and no zero-delay
       simulation can see. The carry term of bit 9
       in the first prefix level of lane 3's closing adder, stuck at 0,
       changes bit 10 of the total only when bit 8 of both addends is set,
       which the workload of the locked testbench never gives lane 3. The
       project's own test ``tests/test_prefix_adder.py`` adds every operand
       pair up to 11 bits on the adder and fails on a copy with that term
       removed.

Hand-off views
--------------

``make views`` writes the hand-off views of the routed chip into
``build/views``, all from the final database of the flow. One openroad
session writes the abstract, both netlists and the extraction. Each corner's
Liberty model and its readout delays are then written in sessions of their
own, because with several corners loaded in one session the model of the
fast corner takes the slow corner's delays. The corners are those of
sign-off: ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``.
At the fast corner the SRAMs have their fast model at -55 C, as in the flow
and in sign-off.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - File
     - Made by
   * - Layout
     - ``jinhua_corr.gds``
     - the ``gds`` target: the streamed chip with seal ring and fill
   * - Abstract
     - ``jinhua_corr.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - Netlist
     - ``jinhua_corr.v``
     - ``write_verilog`` without supply pins, bond pads, pad fillers and
       corners
   * - Netlist with supplies
     - ``jinhua_corr_pg.v``
     - ``write_verilog -include_pwr_gnd`` without bond pads
   * - Timing models
     - ``jinhua_corr_CORNER.lib``
     - ``write_timing_model`` in the functional mode, with propagated clocks
       and the corner's SPEF
   * - Parasitics
     - ``jinhua_corr_CORNER.spef``
     - one extraction with the flow's extraction rules, in three copies
   * - Constraints
     - ``func.sdc``, ``shift.sdc``
     - copies of the constraints of both modes
   * - Readout delays
     - ``readout_timing.rst``
     - a copy of the Jinhua-CORR readout clock-to-pad delays
   * - Manifest
     - ``MANIFEST``
     - size and SHA-256 of every view, the commit of the checkout with a
       note of uncommitted changes, and the database with its SHA-256

``make views`` fails when any view is missing or empty.

The abstract gives the 40 signal pins and the four supplies on TopMetal2.
A signal pin is its bond pad. VDD and VSS also include the TopMetal2 straps
of the core grid. Every layer from Metal1 to TopMetal2 is one obstruction
over the die inside the seal ring, so the abstract shows neither the SRAMs
nor the pad cells or their spacing rules.

The netlist without supply pins holds the same cells as the netlists that
the scan simulation reads, and is the one to simulate. Pad fillers, corners
and bond pads have no function, and the bond pads have no model. The netlist
with supply pins keeps the pad fillers and corners, because they carry the
pad ring's supplies, and leaves out only the bond pads. Both netlists list
the standard-cell fill and the antenna diodes, which have models in the kit.

Sign-off reads one extraction at every corner, with the capacitance unit of
the SPEF scaled by 1.12 at the slow corner and 0.88 at the fast one. The
views do the same: the typical SPEF is the extraction as written, and the
slow and fast copies differ from it only in their ``*C_UNIT`` line. The
extraction of run 60's database matched the typical one of its sign-off
run line for line, the date aside. The extractions of later databases have
not been compared.

The timing models carry setup and hold arcs of the inputs against ``clk``
and ``ring_clk``, the latency of both clock trees as clock tree path arcs,
and the clock-to-output arc of ``ring_dout``. The pulse inputs, GATE and
RST_N have setup arcs only, since the constraints take their hold checks
off. Output delays are tables over the load, and the output pins show no
capacitance of their own. The models contain no power data and no supply
pins, and the shift mode has no model.

The readout pins have no arcs in the models. The model writer takes a
clock-to-output arc only from a clock whose source is a port of the model,
and the readout registers are clocked by ``rd_div``, which is created on the
divider's buffer inside the chip. The model session also deletes the
generated clock ``rd_clk``, which would otherwise give ``rd_clk`` an arc
related to itself. Instead, ``make views`` times the routed chip at each
corner and writes the delay from CLK to ``rd_clk`` and to each data pin
into the Jinhua-CORR readout clock-to-pad delays. That document names the
database that its figures come from (``VIEWS_SOURCE``, by default the
checkout's commit), and it is committed after each run that changes them.
