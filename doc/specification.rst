Jinhua-CORR specification
=========================

Jinhua-CORR is a 16-channel multi-tau photon correlator on IHP SG13G2. Pulses
from a 4x4 avalanche-diode array are counted into fine bins of 272 core cycles
(2.0 us at 136 MHz). Every bin, each of the 1,984 lag sums receives exactly one
multiply-accumulate update. The sums are held in eight two-port SRAM banks, one
for each multiplier lane, and leave the chip over an 8-bit port with a
forwarded clock. The chip is one flat level, ``jinhua_corr``, inside a 72-site
pad ring.

The design follows Hovey, "A Hybrid-Level Digital Correlation-Spectrometer for
Radio-Astronomy", 1998, section 3.1: every delayed value loads exactly one
multiplier, and the top bits of every accumulator can be sampled while the
correlator runs.

The function was frozen at commit fe8cb70, and releases 1.0 to 1.3 keep it
(revision 0). Revision 1 (release 1.4) adds a GATE polarity bit and holds
GATE off after RST_N until the first configuration word has been applied.
This document describes release 1.5, revision 2, a layout of every layer
made from the RTL. It keeps the rules of revision 1, takes a ``core_reset``
word only at an edge at which ``rd_clk`` falls, and holds the readout
output registers in the scan chains. Revisions 0 and 1 are named where they
differ.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Core clock period
     - 7.352 ns
     - 136 MHz
   * - Fine bin
     - 272 cycles
     - 2.0 us / 7.352 ns
   * - Channels
     - 16
     - 4x4 sensor
   * - Fine count
     - 4 bits, saturating at 15
     - pulses of at least 16 ns high and low allow up to 63 in a bin
   * - Tap line
     - 8 taps x 16 channels x 4 bits = 512 flops
     -
   * - Coarse stages
     - 7, stage s closes every 2^s fine bins
     - a count is at most 15 x 2^s, 1,920 at stage 7, held in 12 bits
   * - Lags a channel
     - 8 fine + 7 x 8 coarse = 64
     -
   * - Cross lags a pair (``CROSS_LAGS``)
     - 8
     - set after the first synthesis, see below
   * - Pairs
     - 120
     - 16 x 15 / 2
   * - Lag sums
     - 16 x 64 + 120 x 8 = 1,984
     -
   * - Lanes and banks
     - 8
     - lane L owns channels L and 15-L
   * - Updates a lane a bin
     - 2 x 64 + 15 x 8 = 248
     - 24 of 272 slots stay idle
   * - Sum width
     - 32 bits, wrapping
     - a product is below 2^24
   * - History SRAM words used
     - 2 groups x 7 stages x 16 positions = 224 of 256
     -

``CROSS_LAGS`` is a parameter of ``corr_core``. The RTL supports 5 to 8 cross
lags with eight lanes, where a lane carries 128 + 15 x ``CROSS_LAGS`` updates.
The value 4 with six lanes, which the statement of work also allows, is not
implemented. The chosen value is given under Size and margins.

Correlation arithmetic
----------------------

Let x(c, n) be the count of channel c in fine bin n. Fine bin n is closed at
the bin boundary that ends it, and the tap line then holds x(c, n-k) in tap k
(k = 0 to 7) for the whole of the next bin.

.. list-table::
   :header-rows: 1

   * - Sum
     - Update added in every issue bin
   * - Fine lag k of channel c (k = 0 to 7)
     - x(c, n) * x(c, n-k)
   * - Cross lag t of pair i < j (t = 0 to ``CROSS_LAGS``-1)
     - x(i, n) * x(j, n-t), so the higher-numbered channel is the delayed one
   * - Coarse lag k of stage s of channel c (k = 4 to 11)
     - now(c, s) * hist(c, s, k)

Stage s of channel c adds x(c, n) into its open bin at every boundary. When
(n + 1) is a multiple of 2^s, the open bin (including x(c, n)) closes: it
becomes ``now(c, s)``, it is written to the history, and the open bin restarts
at zero. A stage-s count is at most 15 x 2^s, so no count saturates and the
largest coarse product is 1,920^2, below 2^22. ``hist(c, s, k)`` is the
closed bin of stage s that lies k closes before ``now``. Until a stage has
closed k + 1 times since the last reset of the datapath (RST_N or the
``core_reset`` command), ``hist(c, s, k)`` reads as zero. A
stage-s lag is updated in every fine bin, so over one coarse bin it receives
2^s times the usual multi-tau product, and the host divides by 2^s. The
delays of every stage are listed under Lag times.

Lag times
---------

A bin of coarse stage s is 2^s fine bins wide, and lag k of the stage is a
delay of k x 2^s fine bins. Cross lag t is a delay of t fine bins of the
higher-numbered channel. With a fine bin of 2.0 us the delays are:

.. list-table::
   :header-rows: 1

   * - Stage
     - Bin width (us)
     - Lags (fine bins)
     - Lags (us)
   * - fine (tap line)
     - 2
     - 0 to 7, step 1
     - 0 to 14
   * - cross
     - 2
     - 0 to ``CROSS_LAGS``-1, step 1
     - 0 to 14 at 8 cross lags
   * - 1
     - 4
     - 8 to 22, step 2
     - 16 to 44
   * - 2
     - 8
     - 16 to 44, step 4
     - 32 to 88
   * - 3
     - 16
     - 32 to 88, step 8
     - 64 to 176
   * - 4
     - 32
     - 64 to 176, step 16
     - 128 to 352
   * - 5
     - 64
     - 128 to 352, step 32
     - 256 to 704
   * - 6
     - 128
     - 256 to 704, step 64
     - 512 to 1,408
   * - 7
     - 256
     - 512 to 1,408, step 128
     - 1,024 to 2,816

Stage 1 continues the fine lags without a gap. From stage 2 on, lags 4 and 5
of a stage repeat the delays of lags 8 and 10 of the stage below at twice its
bin width, so the 64 lags of a channel cover 52 distinct delays.

Issue bins and the schedule
---------------------------

A bin's 272 cycles are its slots 0 to 271. In an integrating bin, every lane
issues one update in each update slot. Slot t is idle when t < 264 and
t mod 11 = 10, which gives 24 idle slots spread through the bin, one after
every ten updates. Across a boundary, slots 264 to 271 and slots 0 to 9 of
the next bin give 18 updates without an idle slot. The update index of an
update slot is u = t - floor((t + 1) / 11). When a lane has fewer than 248
updates, the slots after its last update are idle too.

All lanes issue the same sequence of update indices, so the idle slots are the
same on every lane. Update u of lane L goes to address u of bank L. Its
meaning is:

.. list-table::
   :header-rows: 1

   * - Address u
     - Sum of lane L
   * - 0 to 7
     - fine lag u of channel L
   * - 8 to 15
     - fine lag u-8 of channel 15-L
   * - 16 to 16+15C-1 (C = ``CROSS_LAGS``)
     - cross pair q = (u-16) div C, lag t = (u-16) mod C
   * - next 56
     - coarse phase A: stage s = 1 + v div 8, lag k = 4 + v mod 8, v
       counted from the phase's first address
   * - last 56
     - coarse phase B, ordered as phase A

Cross pair q of lane L is (i = q, j = L) for q < L, and (i = q-L, j = 15-L)
for q >= L. Every pair i < j belongs to exactly one lane: lane j when j <= 7,
else lane 15-j. Each lane has L + (15-L) = 15 pairs.

In coarse phase A, lanes 0 to 3 work on channel L and lanes 4 to 7 on channel
15-L. In phase B the roles swap. So in phase A the lanes use channels 0 to 3
and 11 to 8, in phase B channels 15 to 12 and 4 to 7.

History SRAMs
-------------

H0 holds channels 0 to 7, H1 channels 8 to 15. A word holds one stage and one
history position for a group of four channels:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 11:0
     - first channel of the group (0, 4, 8 or 12)
   * - 23:12
     - second channel
   * - 35:24
     - third channel
   * - 47:36
     - fourth channel

The address is {group (1 bit), stage - 1 (3 bits), position (4 bits)}. Group 0
is the lower four channels of the SRAM (0 to 3 in H0, 8 to 11 in H1). Each
stage keeps a 4-bit close counter w(s). After the n-th close since the core
reset (n counted from 1), w(s) = n mod 16, and that close writes position
w(s). ``hist(c, s, k)`` is read from position (w(s) - k) mod 16. A write
never meets a read of the same position, because reads use k = 4 to 11.

Neither reset clears or sweeps the history SRAMs. The zero rule under
Correlation arithmetic is applied to the read operand instead, and it is
decided from w(s) together with a flag that is set at the twelfth close,
because w(s) wraps at 16. Every word that a product uses has therefore been
written since the last reset. Words written before RST_N or a ``core_reset``
command, and the content of the SRAMs at power-up, never reach a product.

In each coarse slot, one read of H0 and one of H1 serve all eight lanes: in
phase A, H0 group 0 and H1 group 0; in phase B, H0 group 1 and H1 group 1.
That is 112 reads a bin on each SRAM. The new ``now`` words of the stages that
closed at a boundary are written in the first slots of the following bin,
before phase A starts, at most 14 writes on each SRAM. An SRAM is never read
and written in the same cycle.

Pipeline
--------

Edges count from E0, the edge that starts the update's slot, which is the edge
at which the tap line (or the history read data register) presents the
operand.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - E0
     - tap line, history read data, update index of the slot and a copy of
       its operand selects for each lane
     - hub
   * - E1
     - lane operands (12 + 12 bits), address, valid, clear
     - hub, beside the taps
   * - E2
     - lane operands; the bank samples the read address on port A
     - lane
   * - E3
     - 24-bit product; bank read data, registered at the pins
     - lane
   * - E4
     - 32-bit sum, or the product alone when clear is set
     - lane
   * - E5
     - the bank samples address and sum on port B
     - bank

The tap register to bank write distance is five cycles on every lane. E6 is
held in reserve for one more wire register on the farthest lanes, which would
move every lane's write to E6. The history SRAM read for a coarse slot is
issued two cycles ahead, so that its registered read data presents the
operand at E0.

The banks, their read data registers and the history SRAMs are clocked by the
ungated core clock. A lane's registers E2 to E4 are clocked through its clock
gate, which is enabled while any of the lane's stages E1 to E4 holds a valid
update. Its test enable is ``scan_en``.

Integration
-----------

GATE is synchronized and sampled at bin boundaries only, so an integration is
a whole number of bins. What the boundary samples is ``gate_active``: the
synchronized GATE in revision 0, and from revision 1 on ``configured`` and
(synchronized GATE xor ``gate_low``), as the Interface document gives under
Pulse and GATE inputs. In this section GATE means that level. A fine bin is a
data bin when GATE was seen high at the boundary that began it, unless the
start of the integration is held off (item 4 below). Issue bin m processes the
fine bin m-1 that closed at its start, so issue follows the GATE samples one
boundary late.

#. An integration starts at a boundary when the boundary before it saw GATE
   high, no integration runs, and no full frame is waiting or being sent
   (status bit ``frame_busy``, Interface document, section Configuration
   ring). The bin that has just closed is its first data bin, and its number
   is the frame's start bin. The first issue bin writes the product alone,
   which clears every sum.
#. Each following boundary whose previous boundary saw GATE high gives one
   more issue bin.
#. At the first boundary whose previous boundary saw GATE low, no update
   issues. The pipeline drains and the readout is then asked for the full
   frame.
#. A GATE rise while ``frame_busy`` is set is held off. The next integration
   starts at the first boundary with ``frame_busy`` clear whose previous
   boundary saw GATE high, and its first data bin is the bin that has just
   closed.

For example, GATE seen high at the boundary that starts bin 10 and low at the
one that starts bin 20 makes bins 10 to 19 the data bins and bins 11 to 20
the issue bins. The frame's start bin is 10, and the full frame is asked for
in slot 6 of bin 21. GATE seen high only at the boundary that starts bin 10
gives exactly one data bin, bin 10.

Readout
-------

The readout sends snapshot records during integrations and a full frame after
each integration, in the formats given in the Interface document, section
Readout stream. It reads the banks on port A in idle slots only, which are
every slot while no update issues, and it never reads the address that port B
writes in the same cycle.

Snapshots run back to back from slot 0 of an integration's second issue bin
until the integration ends, while ``snap_en`` is set. Each snapshot starts one
core cycle after the previous one issued its last bank read. An integration of
one issue bin sends no snapshot.

No snapshot read is issued in an integration's first issue bin, because that
bin writes every sum without reading it and clears the words of the previous
integration. Its last port-B write is sampled five edges after its last
update slot, which at 8 cross lags is the edge that begins slot 4 of the
second issue bin. A snapshot reads only in idle slots, so its first read uses
slot 10 of that bin at the earliest, and the banks sample the address at the
edge that begins slot 12. A snapshot that is still running when its
integration ends is completed before the full frame, and the next integration
cannot start until the frame has left the pins, so no record spans the start
of an integration. Every word that the readout sends has therefore been
written in the integration that the record belongs to.

Configuration ring
------------------

The ring register, its load rules, the configuration word and the status word
are given in the Interface document, section Configuration ring.

An accepted load copies the word into shadow registers on ``ring_clk`` and
flips an update toggle. The toggle crosses into the core through a two-flop
synchronizer, the core takes the shadow registers when it sees the change, and
it acknowledges with a toggle back. A ``core_reset`` word is acknowledged only
after the datapath has left the reset that the word started. Outside test
mode the core takes a ``core_reset`` word only at an edge at which
``rd_clk`` falls, and holds it one more cycle otherwise, because the
datapath reset clears the divider and the output registers at once. Taken
at an edge at which ``rd_clk`` rises, it would cut that high phase short
and clear ``rd_*`` inside the receiver's window for that edge. The status
fields of the core cross to the ring as a copy, by a request and acknowledge
handshake of their own. The core's ready level (datapath out of reset)
crosses through a third synchronizer, which RST_N clears to not ready. The
ring refuses a load while an acknowledge is outstanding or the ready level is
low, and the Interface document gives the resulting refusals edge by edge.

From revision 1 on, three registers and the logic in front of the GATE
sample are built from nine spare cells of the three clusters beside the ring
(section Spare cells and revision number).

.. list-table:: Registers of ``gate_low`` and ``configured``
   :header-rows: 1
   :widths: 18 22 34 26

   * - Register
     - Clock, reset
     - Loads
     - Cells
   * - shadow copy of ``gate_low``
     - ``ring_clk``, ring reset
     - word bit 18 at an accepted load, with the other shadow registers
     - ``u_spare_ring.u_dff0`` and ``u_mux0``
   * - ``gate_low``
     - ``clk``, ``rst_cfg_n`` (RST_N alone)
     - the shadow copy, at the edge at which the core loads ``channel_en``
       (an update without ``core_reset``)
     - ``u_spare_cfg0.u_dff0`` and ``u_mux0``
   * - ``configured``
     - ``clk``, ``rst_cfg_n``
     - 1, on the same load enable. Only RST_N clears it
     - ``u_spare_cfg0.u_dff1`` and ``u_mux1``
   * - ``gate_active`` (logic)
     -
     - ``configured`` and (synchronized GATE xor ``gate_low``), sampled
       at the bin boundary in place of the synchronized GATE
     - ``u_spare_cfg1.u_xor``, ``u_nand0`` and ``u_inv0``

Each hold mux has the inverted load enable on its select, so it passes the
register's own Q (A1) while no load is applied and the new value (A0) at a
load. With the two inputs swapped, ``configured`` would be set at the first
edge after RST_N without any load. The shadow copy crosses into ``clk``
like the other shadow registers. It holds still from the accepted load until
the acknowledge, and the core copies it only when the synchronized update
toggle changes. Status bit 4 stays the synchronized pin level, since the
host knows the polarity that it loaded.

Resets
------

RST_N asserts asynchronously and is released through one reset synchronizer in
each domain. In test mode every reset synchronizer passes RST_N straight
through.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - RST_N
     - every register in every domain
     - the words in the SRAMs. No product uses a history word from before
       the reset (History SRAMs), and no record reads a sum before the next
       integration's first issue bin has overwritten it (Readout)
   * - ``core_reset`` command
     - counters, taps, coarse state, issue and pipeline state, readout,
       snapshot sequence, bin number; the command holds the reset for 16
       core cycles and the reset synchronizer releases it two cycles later
     - configuration (``gate_low`` and ``configured`` included), shadow
       registers, the crossing toggles, the ring, and the words in the
       SRAMs as for RST_N

In test mode the command resets nothing and is acknowledged like any other
word. While the core datapath is in reset, its ports accept nothing: the ring
refuses loads and the readout sends no byte.
The Interface document, section Requests that meet, gives the ring and the
stream around each reset.

Latencies at the pins
---------------------

Edges here are rising edges of ``clk``. Slot t of bin n is the cycle that
begins at edge B + 272n + t, where edge B begins bin 0 after a reset. A change
at a pin arrives in slot t when it follows the edge that begins slot t and
meets the synchronizer's setup time to the next edge. A change inside the
setup and hold window of an edge may be taken one cycle later, so a testbench
keeps pulse and GATE edges clear of the rising edges of ``clk``. The bin
number (in the status word, the snapshot records and the frame header) is 0
in the bin that begins at edge B and counts boundaries from there.

.. list-table::
   :header-rows: 1

   * - Event
     - Result
   * - RST_N rises and is first sampled high at edge A
     - B = A + 1, and B = A - 1 in test mode
   * - the core takes a ``core_reset`` word at edge R, an edge at which
       ``rd_clk`` falls (Interface document, section Configuration ring)
     - the datapath reset asserts at R, and B = R + 18. ``rd_valid``,
       ``rd_data`` and ``rd_frame`` go to 0 in the ``rd_clk`` low phase
       that starts at R, ``rd_clk`` stays low through the reset, and its
       next rising edge is at edge B + 1
   * - a rising pulse edge arrives in slot t of bin n
     - counted in bin n for t = 0 to 269, in bin n+1 for t = 270 or 271
   * - a GATE change arrives in slot t of bin n
     - sampled at the boundary that ends bin n for t = 0 to 269, at the
       boundary that ends bin n+1 for t = 270 or 271
   * - the boundary that ends bin n sees GATE high
     - bin n+1 is a data bin and is issued in bin n+2, unless a full frame
       holds off the start
   * - the boundary that ends bin m sees GATE low during an integration
     - bin m is the last data bin, and the readout is asked for the full
       frame in slot 6 of bin m+2
   * - the full frame, with no record in progress
     - its marker is on the pins from the edge that begins slot 12 of bin
       m+2, six cycles after the request
   * - the first snapshot of an integration, ``snap_en`` set
     - its marker is on the pins from the edge that begins slot 4 of the
       second issue bin

Both inputs pass a two-flop synchronizer. A pulse is counted by an edge
detector behind it, so the count includes it three edges after it arrives, and
the boundary edge hands the count to tap 0. The boundary that ends bin n is
edge B + 272(n+1). When it starts an integration, bin n is the first data bin
and the frame's start bin, and bin n+1 is the first issue bin. No boundary
begins bin 0, so bin 0 is never a data bin, and GATE held high through a
reset gives bin 1 as the first data bin. From revision 1 on that holds
through a commanded core reset. After RST_N ``gate_active`` is low until the
core has taken the first configuration word, and the first boundary after
that edge is the first that can see GATE high.

The divider and the bin timer leave reset together, and a bin has an even
number of cycles, so ``rd_clk`` rises at the edges that begin the odd slots
of every bin and falls at those that begin the even slots, where ``rd_*``
change.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Settings
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1, ``clk`` at 20 MHz, the ring domain
       clocked from ``clk`` through the test clock mux

Two scan chains of about equal length hold every flip-flop of the chip. In
test mode every flip-flop is clocked by ``clk``, the ring registers through
the ring's test clock mux and the ten readout output registers through
their own two (section Clocks). No chain ends on a synchronizer's first
stage.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 24 34 24

   * - Unit
     - Instance in ``corr_core``
     - Function
     - Place
   * - ``pulse_front``
     - ``u_pulse``
     - pulse and GATE synchronizers, rising-edge detectors, 4-bit bin
       counters
     - west end of the hub, beside the pulse pads
   * - ``bin_timer``
     - ``u_timer``
     - slot and bin counters, bin number, integration control
     - hub
   * - ``tap_line``
     - ``u_taps``
     - the eight newest closed fine bins of every channel, behind eight
       clock gates
     - hub
   * - ``coarse_engine``
     - ``u_coarse``, holding ``u_h0`` and ``u_h1``
     - stage counts, lane totals with their prefix adders, close writes and
       reads of H0 and H1
     - hub, between H0 and H1
   * - ``update_schedule``
     - ``u_schedule``
     - update index, operand selects and history read of every slot
     - hub
   * - ``pair_crossbar``
     - ``u_crossbar``
     - E1 registers of the eight lanes
     - hub, beside the taps
   * - ``mac_lane``
     - ``g_lane[L].u_lane``, holding ``u_bank`` and ``u_gate``
     - E2 to E4 of lane L, bank BL, lane clock gate
     - along the pin edge of bank BL, in channel S (lanes 0 to 3) or
       channel N (lanes 4 to 7)
   * - ``readout``
     - ``u_readout``
     - record sequencer, 16-byte FIFO, clock divider, output registers and
       their test clock muxes
     - readout strip, with the output registers over the ``rd_clk`` pad
   * - ``config_ring``
     - ``u_ring``
     - ring register, shadow registers, crossings, status
     - left to placement
   * - ``reset_sync``, ``test_clock_mux``
     - ``u_reset_cfg``, ``u_reset_core``, ``u_reset_ring``, ``u_ring_clock``
     - reset synchronizers and the ring's test clock mux
     - left to placement

The SRAMs, synchronizers, reset synchronizers, clock gates and the test clock
muxes are used only through their wrappers (``acc_bank``, ``hist_ram``,
``sync_2ff``, ``reset_sync``, ``clock_gate``, ``test_clock_mux``). Each
SRAM sits in its wrapper as ``u_sram``, with its BIST inputs tied off and
its DLY inputs tied to 1.

Floorplan
---------

The core is an L. Its northeast corner, 35 % of the core width by 40 % of its
height, is a notch kept free for a bias and quench-monitor block of a later
revision. The notch holds no cells, no signal wires and no core straps, and
the pad sites beside it stay empty. The west arm is the part of the core west
of the notch.

The core, seen from above with north up::

    north: test pads                      empty sites
   +-----------------------------------+-------------+
   | H1 (R0)                           |             |
   | hub: tap line, coarse engine,     |    notch    |  east: empty
   | schedule, crossbar, bin timer     |             |  sites 13 to 16
   | H0 (MX)                           |             |
   +------------------+---------+------+-------------+
   | B4 (R0)          |         |            B5 (R0) |  east: supplies
   | channel N, lanes 4 to 7                         |
   | B6 (MX)          |   gap   |            B7 (MX) |
   | B2 (R0)          |         |            B3 (R0) |
   | channel S, lanes 0 to 3                         |  east: clk, rst_n,
   | B0 (MX)          |         |            B1 (MX) |  gate, ring pins
   | readout strip                                   |
   +-------------------------------------------------+
    south: rd_* pads, rd_clk facing the gap

Every SRAM has its pins on one long edge, which faces south in orientation R0
and north in MX. Only these two orientations are used, so the Metal4 supply
pins of every macro cross the Metal5 straps, and every pin edge faces the
logic that it serves. Each SRAM has a 20 um halo.

The eight banks stand in two columns of four rows below the notch. The banks
of the even lanes are on the west core edge and those of the odd lanes on the
east core edge. From the south edge, the core holds the readout strip, B0 and
B1, channel S, B2 and B3 back to back with B6 and B7, channel N, and B4 and
B5, whose north edges are level with the south edge of the notch. The history
SRAMs are in the west arm above. The corners below are the lower left
corners of the placed macros in die coordinates.

.. list-table::
   :header-rows: 1
   :widths: 10 34 10 18 28

   * - SRAMs
     - Row
     - Orientation
     - Pins face
     - Lower left corners (um)
   * - B0, B1
     - above the readout strip
     - MX
     - north, channel S
     - (400.32, 428.24), (1,296.37, 428.24)
   * - B2, B3
     - across channel S from B0, B1
     - R0
     - south, channel S
     - (400.32, 686.84), (1,296.37, 686.84)
   * - B6, B7
     - back to back with B2, B3, 10 um from them
     - MX
     - north, channel N
     - (400.32, 833.81), (1,296.37, 833.81)
   * - B4, B5
     - across channel N from B6, B7, up to the level of the notch
     - R0
     - south, channel N
     - (400.32, 1,091.53), (1,296.37, 1,091.53)
   * - H0
     - west arm, back to back with B4, 10 um from it
     - MX
     - north, the hub
     - (506.67, 1,238.50)
   * - H1
     - north core edge of the west arm
     - R0
     - south, the hub
     - (506.67, 1,680.50)

H0 and H1 end over the east edge of B4, so they stand back 106.35 um from the
west core edge, and the gap opens into the hub between them and the notch.
The core is divided into five regions. The SRAMs and their halos lie between
them, and every region's utilization is reported at placement.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Region
     - Place
     - Holds
   * - hub
     - the west arm, from the south edge of the notch to the north core edge
     - tap line, coarse engine with H0 and H1, schedule, crossbar, bin timer
       and pulse front end. The units left to placement are counted here.
   * - channel S
     - between the halos of B0, B1 and B2, B3, across the core width
     - lanes 0 to 3
   * - channel N
     - between the halos of B6, B7 and B4, B5, across the core width
     - lanes 4 to 7
   * - gap
     - between the halos of the two bank columns, beside the bank rows from
       the readout strip to the notch
     - no units of its own; rows that take what the channels and the hub
       leave over, mostly crossbar and lane cells
   * - readout strip
     - along the south core edge, under the halo of B0 and B1, across the
       core width
     - the readout, with its divider, the divider's buffer and inverter,
       the two test clock muxes, the output registers and the ``rd_clk``
       delay cells in a box of six rows over the ``rd_clk`` pad

H0 and H1 face each other across the hub, and the coarse engine sits between
them. Each lane is placed along the pin edge of its bank, in channel S or
channel N. The crossbar reaches both channels through the gap, whose north
end lies in the hub. Lanes 1 and 3, at the east end of channel S, are the
farthest from the hub.

The bank rows reach both core edges and the SRAMs block Metal1 to Metal4, so
a net between the hub, the two channels and the readout strip passes the
bank rows through the gap, over a bank, or through the margin between the
core and the west or east pad cells. The gap carries the crossbar's operands
and the lane controls from the hub to both channels, and the read data from
the lanes to the readout. Outside the halos it is 153.22 um wide and has
319 vertical tracks on each of Metal2 and Metal4 at the 0.48 um track
pitch. At global route the nets across it took at most 176 Metal2 and 132
Metal4 tracks of 276 in run 51, whose gap was 132.58 um wide outside the
halos, and at most 76 Metal2 tracks of 356 in release 1.1 (run 36).

The gap has rows. Kept free of cells, it left the lane channels, closed
between two bank rows, with no room beside them: they filled to 0.95 to 1.0
of their rows by global route, the legalization after each repair pushed
lane gates up to 260 um over B4 into the hub, and setup read -14.5 ns at
global route (run 43 of the run record "Runs 42 to 46: full lane channels,
and rows in the gap"). With rows in the gap it read -0.49 ns there (run 45).

The die is pad-limited in height. The 18 sites of the west and east sides at
their least pitch set the die height, and the core is as tall as the ring
then allows. The core width follows the 52 % utilization rule, the die width
adds the west and east margins to it, and the south and north sides space
their 18 sites over that width. The floorplan script derives the core, the
SRAM rows and the regions from the synthesized netlist, and the Size and
margins section gives the figures.

.. list-table:: Pads by site, counted from the die origin
   :header-rows: 1
   :widths: 10 54 22 14

   * - Side
     - Signal pads
     - Supply pads
     - Empty sites
   * - West
     - ``pulse[0]`` to ``pulse[15]`` at sites 2 to 17
     - 1, 18
     - none
   * - South
     - ``rd_data[0]`` to ``rd_data[4]`` at sites 4 to 8, ``rd_clk`` at 9,
       ``rd_data[5]`` to ``rd_data[7]`` at 10 to 12, ``rd_valid`` at 13,
       ``rd_frame`` at 14
     - 1 to 3, 15 to 18
     - none
   * - East
     - ``clk``, ``rst_n``, ``gate``, ``ring_clk``, ``ring_din``,
       ``ring_load`` and ``ring_dout`` at sites 1 to 7
     - 8 to 12, 17, 18
     - 13 to 16
   * - North
     - ``scan_en``, ``test_mode``, ``scan_in[0]``, ``scan_in[1]``,
       ``scan_out[0]`` and ``scan_out[1]`` at sites 4 to 9
     - 1 to 3, 10 to 12, 17, 18
     - 13 to 16

The pulse inputs take the west side between two supply pads, in the order of
the previous part and at the positions of release 1.0, because its sensor
board is reused. Pulses 10 to 15 face the hub. Pulses 0 to 9 (sites 2 to 11,
y = 407 to 1,252 um) face the west bank column, and their nets reach the
pulse front end through the west ends of the readout strip and the channels
and through the 80 um margin between the core and the pad cells, which the
core ring crosses on TopMetal1 and TopMetal2 only. Like every asynchronous
input they are held to the 7.0 ns bound given under Clocks.

The readout pads lie around ``rd_clk`` in the middle of the south side. The
``rd_clk`` pad (x = 1,111 to 1,191 um) faces the gap, through which the read
data of both bank columns reach the readout strip, and the floorplan script
fails when the pad's centre is more than one site pitch from the centre of
the gap. Clock, reset, GATE and the ring pins are on the east side below the
notch. The bank rows reach the east core edge, so the nets of the east pads
enter the core through the east ends of the readout strip and the two
channels, or cross the banks on Metal5. The empty sites of the east side
(y = 1,342 to 1,677 um) and of the north side (x = 1,502 to 1,875 um) face
the notch, and the test pins are on the north side west of the notch, facing
the hub.

Signals route on Metal1 to Metal5. The power grid has Metal1 rails,
TopMetal1 and TopMetal2 straps, and Metal5 straps over the SRAMs tied to
TopMetal1. A core ring of 10 um sides, 5 um apart on TopMetal1 and
TopMetal2, 4.5 um outside the core, joins the grid to the straps from the
supply pads. On TopMetal2 a line wider than 5 um keeps 5 um from any other
line that runs beside it for more than 50 um (the kit's recommended rule
TM2.bR). The GDS includes the seal ring and fill.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 30 18 40

   * - Clock
     - Source
     - Period
     - Registers
   * - ``clk``
     - pad CLK
     - 7.352 ns in ``func``, 50 ns in ``shift``
     - the core: datapath, SRAMs, readout sequencer and FIFO, the core side
       of the ring crossings. In ``shift``, every register of the chip
   * - ``ring_clk``
     - pad RING_CLK, through the test clock mux
     - 100 ns, asynchronous to ``clk``
     - ring register, shadow registers, status copy
   * - ``rd_div``
     - output of ``u_readout.u_rd_div_buf`` (sg13g2_buf_2), the buffer
       after the divide-by-2 register
     - 14.704 ns
     - readout output registers in ``func``, on its falling edge through
       ``u_readout.u_rd_div_inv`` and the two test clock muxes
   * - ``rd_clk``
     - port ``rd_clk``, a copy of ``rd_div``
     - 14.704 ns
     - none on the chip, the receiver samples on it

Every clock has a setup uncertainty of 0.22 ns and a hold uncertainty of
0.05 ns, and every timing corner is derated by 5 % for on-chip variation.

``clk`` reaches every register of the core domain without a mux, and in
``shift`` it is the scan clock of every register. Three test clock muxes
(sg13g2_mux2_2) select ``clk`` in test mode. In functional mode
``u_ring_clock.u_mux`` passes ``ring_clk`` to the ring registers, and
``u_readout.u_output_clock0.u_mux`` (``rd_data[4:0]``) and
``u_readout.u_output_clock1.u_mux`` (``rd_data[7:5]``, ``rd_valid``,
``rd_frame``) pass the inverted ``rd_div`` to the readout output registers,
five on each mux for the fanout limit. Scan replacement therefore makes
every flip-flop of the chip a scan flip-flop.

``rd_div`` is declared on the output of the divider's buffer and not on the
register, because the clock tree builder fails on a generated clock at a
register output. ``rd_clk`` is declared on the output port with ``rd_div``
as its source, and the readout pins are timed against it. The output
registers change on the falling edge of ``rd_div``, half an ``rd_clk``
period before the rising edge at which the receiver samples, so no
multicycle exception is needed. The divider, its buffer and inverter, the
two test clock muxes and the ten output registers are placed together over
the ``rd_clk`` pad, and five delay cells (sg13g2_dlygate4sd3_1) on the
branch to the ``rd_clk`` pad make up the inverter, mux and clock-to-output
delay of the output registers, so the forwarded clock and the data leave
through their pads together. In ``shift`` the divide-by-2 register is a
scan cell that can change at any edge, so there ``rd_div`` is timed as
``clk`` inverted, and it clocks only the ``rd_clk`` pad.

Each lane has its own clock gate (``u_gate.u_icg``, sg13g2_slgcp_1), enabled
as described under Pipeline. The register groups that load rarely have clock
gates of the same kind, described under Clock gates below. The clock gates,
the test clock muxes and the divider's buffer and inverter are instantiated
kit cells. They are not marked dont_touch, because that stops the repair of
the nets around them, so the placement checks hold the constraints that name
the divider buffer's pin to an existing object. The five delay cells on the
``rd_clk`` branch are dont_touch.

.. list-table:: Crossings
   :header-rows: 1

   * - From
     - To
     - Through
   * - ``pulse[15:0]``, ``gate``
     - ``clk``
     - two-flop synchronizers in ``u_pulse``
   * - ``rst_n``
     - every domain
     - asynchronous assertion, release through ``u_reset_cfg``,
       ``u_reset_core`` and ``u_reset_ring``
   * - ``ring_clk``
     - ``clk``
     - update toggle (``u_ring.u_update_sync``) qualifying the shadow
       registers, ``gate_low``'s shadow (``u_spare_ring.u_dff0``) among
       them, status acknowledge
   * - ``clk``
     - ``ring_clk``
     - update acknowledge, status toggle (``u_ring.u_status_sync``)
       qualifying the status copy, the core's ready level
       (``u_ring.u_core_ready_sync``)
   * - ``clk``
     - ``rd_div``
     - FIFO staging registers to the output registers, timed as a
       synchronous path of one ``clk`` period

The paths of the first four rows are asynchronous. Each is bounded to 7.0 ns
and is not checked for hold.

Clock gates
~~~~~~~~~~~

Every clock gate is an instance of ``clock_gate`` (an sg13g2_slgcp_1, whose
latch holds the enable while ``clk`` is high). The gate's enable is the load
condition of every register behind it, so those registers have no enable
mux, and ``scan_en`` on its test enable opens it in ``shift``. Every enable
comes from registers through at most a few gates, and it is timed by the
clock gating check against the gate's own clock pin, which sits above the
registers in the tree.

.. list-table::
   :header-rows: 1
   :widths: 24 14 30 32

   * - Group
     - Flip-flops
     - Gates
     - Enable
   * - E2 to E4 of lane L
     - 109 a lane
     - ``g_lane[L].u_lane.u_gate``
     - an update in E1 to E4 of the lane
   * - tap line, channels L and 15 - L
     - 64 a pair
     - ``u_taps.g_pair[L].u_gate``, L = 0 to 7
     - ``bin_last``
   * - stage S counts of phase P (channels 0 to 3 and 8 to 11 in phase a,
       the others in phase b)
     - 8 x (S + 5)
     - ``u_coarse.g_stage[S].g_phase[P].u_gate``, S = 0 to 6
     - ``close_step``, ``closed[S]``, ``coarse_stage`` = S and
       ``coarse_phase`` = P
   * - readout FIFO bytes and frame flags
     - 144
     - ``u_readout.u_fifo_gate``
     - any byte written (``write_count`` not 0); each byte keeps its own
       write condition
   * - readout bank request (``ro_addr``, ``ro_frame``, ``ro_bank``,
       ``ro_banks``)
     - 20
     - ``u_readout.u_request_gate``
     - a snapshot or frame read issued

The readout's sequencer state, its snapshot and frame requests, the start
bin and the header counters load on the cycle that leaves idle or while
idle, so they stay on ``clk``. A gate whose enable missed one of them would
leave the register at its reset value, and every frame header after the
first would carry a wrong start bin. The stage positions and filled flags
(5 flip-flops a stage), the bank and history read data registers, the
crossbar, the schedule, the bin timer, the pulse front end and the ring also
stay on ``clk``. A gate costs about the clock power of three flip-flops, and
these either load in most cycles or are too few to pay for one. The coarse
lane totals (11 flip-flops a lane) also stay on ``clk``. Behind two gates
their shallow subtrees reached them 0.43 ns before the schedule register
that starts their 6.6 ns stage-select and add path, which missed setup by
0.151 ns at the slow corner after the tree (run 51), for a saving of about
0.4 mW.

The add of that path, the lane total plus the now value that the stage
select picks, is a Kogge-Stone adder (``prefix_adder``) whose prefix levels
are kept through synthesis. Without them logic mapping saw slack before
wiring and built a carry chain of about 4 ns, and the totals missed setup
by 0.141 ns after routing (run 56). With them the totals' least setup
slack on the database after global route, with the wire estimates fitted to
the extraction, rose from -0.092 ns (run 56) to +0.742 ns (run 59).

Registers behind a gate keep their asynchronous reset. In reset every
enable is low, and the first cycle after reset loads nothing that an
enable mux would not have loaded. Before the clock tree is built, each gate
is moved to the middle of its registers (``flow/hooks/pre_cts.tcl``) and
its subtree is built below it.

A lane's registers lie along its bank's whole pin edge, 600 to 780 um, and
under one gate their subtree reached them up to 1 ns after the register tree
reached the bank read data registers that feed the lane adder in every
cycle. Before the tree, each lane gate is therefore copied by region: its
registers are split along their longer side until no group spans more than
250 um, and each group gets its own copy of the gate (``u_icg_1`` and so
on) on the same clock, enable and test enable nets, at the group's middle.
Where the registers are 100 um or more apart along that side, as where a
few of them lie across a bank row from the rest, the cut goes into the
widest such gap and a side may keep as few as 2 registers. Otherwise the cut
is at the median, and a half keeps at least 16 registers. A group that
straddled a bank row put its copy inside the bank, legalized to one side,
with a 330 um net to the subtree on the other; in run 59 that clocked lane
2's accumulator 0.55 ns late. The function is that of one gate per lane.
The tree builder puts the gates and the SRAMs on one tree of their own, in
clusters of 8 (``CTS_ARGS`` in ``flow/config.mk``).

Spare cells and revision number
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core holds 26 clusters of spare cells for a change of the metal layers
alone. A cluster is an instance of ``spare_cluster``, a module of 16 kit
cells on about 73 um of one row (276 um2 with the scan flip-flops).

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Cell
     - Count
     - Unused
   * - ``sg13g2_dfrbp_1``, replaced by ``sg13g2_sdfrbp_1`` in scan insertion
     - 2
     - clock on its region's ungated clock, reset on the reset of the
       registers beside it, D tied low, in a scan chain
   * - ``sg13g2_mux2_1``
     - 2
     - inputs tied low
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - inputs tied high
   * - ``sg13g2_xor2_1``
     - 1
     - inputs tied low
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - inputs tied high
   * - ``sg13g2_inv_1``
     - 2
     - input tied low
   * - ``sg13g2_buf_4``
     - 1
     - input tied low
   * - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1 each
     - the cluster's own ties, 14 and 13 pins

No unused spare output drives anything. The cells are named in the RTL
(``u_core.u_spare_<place>.u_nand0`` and so on), so both netlists and the
layout carry the same names, and the equivalence checks and the RTL check
match them by name. A cell put to use keeps its name. Parameters of the
wrapper (``USE_DFF0``, ``USE_MUX0`` and so on) take the used cell's inputs
from the wrapper's ports instead of the cluster's ties and bring its output
out. Nine cells are used in this way, for ``gate_low``, ``configured`` and
``gate_active`` (section Configuration ring).

.. list-table:: Places
   :header-rows: 1
   :widths: 18 42 40

   * - Clusters
     - Place
     - Clock and reset of the flip-flops
   * - ``chs0`` to ``chs4``
     - channel S, evenly along its length at mid height
     - ``clk``, ``rst_core_n``
   * - ``chn0`` to ``chn4``
     - channel N, the same
     - ``clk``, ``rst_core_n``
   * - ``hub0`` to ``hub7``
     - hub, two rows of four between the halos of H0 and H1
     - ``clk``, ``rst_core_n``
   * - ``gap0``, ``gap1``, ``gap2``
     - gap column, its south, middle and north parts
     - ``clk``, ``rst_core_n``
   * - ``cfg0``, ``cfg1``
     - gap column beside the ring and the GATE synchronizer
     - ``clk``, ``rst_cfg_n`` (RST_N alone, the reset of the configuration's
       core copy)
   * - ``ring``
     - between ``cfg0`` and ``cfg1``
     - ``ring_clk`` after the test clock mux, ``rst_ring_n``
   * - ``ro0``, ``ro1``
     - readout strip, 60 um west and east of the rd_clk stage
     - ``clk``, ``rst_core_n``

``flow/floorplan.py`` derives each place from the floorplan's regions and
writes it to ``SPARE_PLACES`` in ``flow/floorplan.mk``. The floorplan step
(``flow/hooks/spare_place.tcl``) puts each cluster on the row at its place,
flip-flops at the ends and the ties in the middle, with the status FIRM, so
placement and every repair leave it there. The places follow one rule:
every register on ``clk`` lies within 200 um of a spare flip-flop on
``clk``, and every register on the ring clock within 200 um of one on the
ring clock, by the straight-line distance between cell centres on the
placed database. ``make spare-report`` measures it to the unused spare
flip-flops and also gives the Manhattan distance. In run 66 the farthest
register lay 157.0 um from an unused spare flip-flop on ``clk`` (209.7 um
Manhattan) and 129.8 um on the ring clock (181.0 um). The readout's output
stage on the divided clock (``rd_div``, 10 registers) has no spare, since a
change there would also change the balanced readout timing. The three
clusters beside the ring hold what a change of the configuration word
needs: a ring flip-flop, four ``clk`` flip-flops that keep their state
through a core reset, six muxes and three XORs.

The stock floorplan step removes every cell whose output reaches nothing,
replaces each tie cell by new ones named after its loads, and removes
buffers, and placement removes buffers again. Synthesis therefore keeps
each spare and revision cell (``keep``), and the floorplan step marks all
of them dont_touch before those repairs (``flow/hooks/spare_keep.tcl``).
Scan replacement must delete and recreate the spare flip-flops, so it
clears their dont_touch first. It also clears the flag on every spare
logic cell whose output has a load, because the placement repair stops
(RSZ-3006) on a net that it must buffer when one of its loads is
dont_touch. Once stitched their Q drives the chain, and
the clock tree builder can connect their clock pins. The 52 tie nets of the
clusters are dont_touch, since each drives up to 15 pins, over the Liberty
fanout limit of 8, and a repair that split one would move tied pins to new
tie cells. ``global_connect`` passes over dont_touch cells, so the supply
step clears the flag, connects VDD and VSS, and sets it again. The spare
cells then draw from the rails like every other cell. Scan
stitching takes the 52 spare flip-flops like any other scan flip-flop, and
the two chains hold 1,912 flip-flops each (run 66).

``make spare-count`` checks by name, after the floorplan step and on the
final database, that every cell of every cluster and revision cell is
there with its master, that each tied pin is still on its own cluster's
tie and each used cell off it, that the revision nets reach the ring
register, and that every cell is placed and on VDD and VSS (the Jinhua-CORR
own checks give the details). The structure check of sign-off needs no
entry for the spares. Their unloaded outputs are not among the items that
it judges (constant and unread ports, latches, loops and drivers).

Status bits 7:5 are the revision number: 0 in releases 1.0 to 1.3, 1 in
release 1.4 and 2 in release 1.5. Each bit comes from a ``revision_cell``,
an ``sg13g2_tielo`` and an ``sg13g2_tiehi`` side by side. Its ``VALUE``
parameter selects the cell whose output drives the bit's net into the load
mux of ring register ``ring_word[5 + i]``, and the other drives nothing. In
release 1.5 bit 1 (``u_ring.u_revision1``) is on its tiehi and bits 0 and 2
are on their tielo cells, and a change of the metal layers alone can move
any bit to its other cell. Synthesis sees the cells as black boxes, so it
cannot fold the constant into the ring register's logic. The six cells sit
on the row above the ring's spare cluster, where placement draws the ring's
status load.

Of the 416 spare cells 9 are in use and 407 stay on their own cluster's
ties. Over the chip 49 of 52 spare flip-flops, 49 of 52 mux2, 25 of 26
xor2, 51 of 52 nand2 and 51 of 52 inverters are left, and every other kind
is whole. In the three clusters beside the ring, one of the two ring
flip-flops, two of the four ``clk`` flip-flops reset by RST_N alone, three
of six mux2, two of three xor2, five of six nand2 and five of six inverters
are left, so a later change of the configuration word still finds each
kind. Which cells are in use is read from the RTL, from the ``USE_*``
parameters of each ``spare_cluster`` instance and the ``VALUE`` of each
revision cell, and ``make spare-count`` and ``make spare-report`` count from
there.

SRAM models by corner
~~~~~~~~~~~~~~~~~~~~~

The kit characterizes its SRAMs at three points only, and its fast point is
colder than the chip's fast corner. At that corner the SRAMs are therefore
timed with the -55 C model, while the standard cells and pad cells use
their -40 C models.

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells and pads
     - SRAM model, both macros
   * - ``slow_1p08V_125C``
     - 1.08 V, 125 C
     - ``<macro>_slow_1p08V_125C.lib``, 1.08 V, 125 C
   * - ``typ_1p20V_25C``
     - 1.2 V, 25 C
     - ``<macro>_typ_1p20V_25C.lib``, 1.2 V, 25 C
   * - ``fast_1p32V_m40C``
     - 1.32 V, -40 C
     - ``<macro>_fast_1p32V_m55C.lib``, 1.32 V, -55 C

The flow takes these files from the kit's ``sg13g2_sram/lib`` folder through
``ADDITIONAL_SLOW_LIBS``, ``ADDITIONAL_TYP_LIBS`` and
``ADDITIONAL_FAST_LIBS``, which the platform appends to its
``SLOW_LIB_FILES``, ``TYP_LIB_FILES`` and ``FAST_LIB_FILES``. Sign-off
chooses the models by corner itself. In runs 21 and 49 its timing scripts read the
same characterizations, the 2P model from the kit's folder and the 1P model
from the platform's copy of it, which differs only in the notation of one
``max_capacitance`` value.

At 1.32 V a colder SRAM is faster, so the -55 C model gives an earlier
clock-to-output than the SRAMs have at -40 C. On paths launched at the SRAM
outputs the data then arrives early, which is the pessimistic side for hold.
These paths end at the read data registers beside the SRAM pins.

On paths captured at the SRAM inputs the model's hold requirement counts.
The kit's three models change voltage and temperature together, so their
tables do not show which way the requirement moves from -55 C to -40 C.
They show it falling from the slow model to the fast one. At the slews of
run 21's worst path to an SRAM input (``e4_sum[7]`` of lane 4 to
``B_DIN[7]`` of bank B4), ``B_DIN`` needs 0.995 ns in the slow model, 0.459 ns in
the typical and 0.351 ns in the fast. If the whole step from the fast model
to the typical one were linear in temperature, the 15 C between -55 C and
-40 C would add about 20 ps to the requirement, which the hold uncertainty
of 0.05 ns covers.
This is an estimate. No timing run with a -40 C SRAM model exists, since
the kit has none.

.. list-table:: Hold slack at the fast corner in ``func``
   :header-rows: 1

   * - Paths
     - Worst slack
     - Path
   * - All (sign-off, run 66)
     - +0.095 ns
     - ``u_spare_chn2.u_dff1/Q`` to ``u_spare_chn2.u_dff0/SCD``, a scan
       hop between two spare flip-flops
   * - Ending at an SRAM input (route step's report, run 66)
     - +0.156 ns
     - into ``B_DIN[8]`` of bank B0

The second row comes from the route step's report
(``reports/sram_input_hold.txt``), which times every SRAM data, address and
enable input in ``func.sdc`` on the last extraction of the repair after
routing, scaled for each corner as sign-off scales its own. On run 60 that
report and sign-off gave the same +0.021 ns, and on run 66 the same +0.156 ns.

In release 1.2 the repair after routing left two write data pins at
+0.021 and +0.023 ns although its margin was 0.05 ns. The repair inserted
a delay cell at each and took it out again, because the driver's slew
rose by more than 20 % when the extraction before the insertion was
compared with a placement estimate of the shortened net after it. The net
then stayed on that estimate, about 0.06 ns kinder than the extraction,
and the repair ended. The flow's constraints (``flow/constraints/flow.sdc``)
therefore give the 18 SRAM clock pins a hold uncertainty of 0.15 ns, 0.10 ns
above that of ``clk``. That covers the largest gap between the placement
estimate and the extraction at any SRAM input of run 60 (0.100 ns, median
0.004 ns), so the repairs at the tree, at global route and after routing
all leave the SRAM inputs that much further from the limit. The setup
uncertainty of those pins stays 0.22 ns, since a pin's uncertainty
replaces the clock's. The sign-off constraints are unchanged. The
estimated 20 ps of the colder SRAM model is within the 0.05 ns hold
uncertainty. The SRAM paths' slack rests on the kit's SRAM models.

Size and margins
----------------

``CROSS_LAGS`` is 8, the planned value. A lane carries 128 + 15 x
``CROSS_LAGS`` updates in the 248 update slots of a bin, so 8 is also the
largest value that fits. The first synthesis of the complete RTL at 8 cross
lags gave 24,221 standard cells (3,665 flip-flops) besides the ten SRAMs and
64 pad cells, below the 31,000-cell estimate. Every smaller value moves the
count further from the estimate, because 5 to 7 cross lags keep the eight
lanes and only shorten the schedule, so 8 is the value nearest the estimate.
The run record of that synthesis gives the figures.

Readout port and bank read slots
   The port sends at most one byte every two core cycles, 136 bytes a bin. A
   snapshot record of 4 + 1,984 = 1,988 bytes then takes 14.6 bins, and a
   full frame of 10 + 7,936 = 7,946 bytes takes 58.4 bins. A snapshot reads
   all eight banks at one address, so its 248 reads in 14.6 bins come to 17
   reads a bin. They use the 24 idle slots. In idle slot 11j + 10 the banks
   write address 10j + 7, which rises by 10 from one idle slot to the next
   while the snapshot address rises by at most one, so at most one idle slot
   a bin is lost to a write of the address being read. That leaves 23 slots
   for 17 reads. A frame runs while no integration issues, so every slot is
   free for its 34 reads a bin.

Carry tracking
   A product is below 2^24, so the top byte of a sum steps by at most one a
   bin, and the host counts every step as long as it samples each sum at
   least once every 255 bins. Snapshots sample it every 14.6 bins, a margin
   of more than a factor of 17. No sum can wrap in an integration of up to
   256 issue bins, since 256 x (2^24 - 1) < 2^32.

History SRAMs
   Each coarse slot reads one word of H0 and one of H1, so each SRAM serves
   2 phases x 7 stages x 8 lags = 112 reads a bin. In a bin after all seven
   stages close (every 128th bin) it also takes 2 groups x 7 stages = 14
   close writes, 126 accesses in 272 cycles. Lag 11 needs the newest closed
   bin and the 11 before it, 12 positions, and 16 positions keep the
   address a plain concatenation of group, stage and position.

SRAM read stage
   The SRAM read access is 5.3 to 5.5 ns at the slow corner. Of the 7.352 ns
   period, 7.132 ns remain after the setup uncertainty, and the slowest
   access derated by 5 % takes 5.78 ns. The 1.36 ns left must cover the
   wire to the read data register, its setup time and clock skew, so read
   data goes straight into a register beside the SRAM pins, with no logic in
   between.

Readout pins
   The outputs change at a falling edge of ``rd_div``, 7.352 ns before the
   rising edge at which the receiver samples. After the receiver's setup of
   5.5 ns and the 0.22 ns uncertainty, the data may reach its pins up to
   1.63 ns later than ``rd_clk`` reaches its pin. After the hold of 1.5 ns
   and the 0.05 ns uncertainty, it may reach them up to 5.80 ns earlier.

Core height
   The pad ring sets the die height. A site takes an 80 um pad cell and at
   least 5 um of filler, so 18 sites at the 85 um pitch need 1,530 um between
   the corner cells. With a 180 um corner cell and 140 um of bond pad and
   seal ring at each end, the west and east sides are 2,170 um long, which is
   the die height. The I/O cells end 140 + 180 = 320 um inside the die edge,
   and the core keeps 50 um from the south and north pad cells. The core's
   south edge is at 370.44 um, the 370 um margin rounded up to the 3.78 um
   row, and its north edge stays at least 370 um from the die edge. That
   leaves 2,170 - 370.44 - 370 = 1,429.56 um, which rounded down to whole
   rows gives 378 rows, a core height of 1,428.84 um and a north margin of
   370.72 um.

Height under the notch
   The notch takes 40 % of the core height, so the bank columns get 60 % of
   it rounded to the row, 227 rows or 858.06 um. Four bank rows
   (4 x 136.97 = 547.88 um), the 10 um between the backs of B2, B3 and B6,
   B7, and five halos of 20 um (one over the readout strip and two in each
   channel) leave 200.18 um. That height is shared between the readout strip
   and the two lane channels in proportion to their cell areas, so that all
   three start at one utilization across the core width. Their cells,
   spare clusters included, take 39,344 + 86,798 + 85,863 = 212,005 um^2,
   so the readout gets 39,344 x 200.18 / 212,005 = 37.15 um, rounded up to
   ten rows (37.80 um), and the strip is 57.80 um high with the halo of B0
   and B1. The other 162.38 um is divided in the ratio of the cells of
   lanes 0 to 3 (86,798 um^2) to those of lanes 4 to 7 (85,863 um^2),
   81.63 um to 80.75 um. With a halo on each side, channel S is 121.63 um
   between the bank edges and channel N 120.75 um. Both are above the
   minimum of 2 x 20 + 4 x 3.78 = 55.12 um, two halos and four rows.

Core width
   The width is the smallest multiple of the 0.48 um site at which the area
   outside the SRAMs, their halos and the notch holds the cells at 52 %. The
   synthesized netlist gives 21,336 cells of 429,418 um^2, with every flop
   counted as its scan flop, without the synthesis buffers that the
   floorplan removes, and with a tie cell for every tied pin. The cells of
   the spare clusters (7,178 um^2) and the revision cells count once each,
   their ties and buffer included, since the flow keeps them as they are.
   At 52 % the cells need 825,804 um^2, and a width of 1,598.88 um, the
   smallest multiple of the site that holds them, leaves 826,003 um^2, a
   utilization of 0.520. The notch is then 559.68 x 570.78 um. At this
   width the bank columns leave a gap of 1,598.88 - 2 x 702.83 = 193.22 um,
   or 153.22 um outside the halos, above the minimum of 120 um. The halos of
   H0 and H1 are 283.22 um apart, above the minimum of 40 um, so the macros
   fit without widening the core.

   The gap minimum was 150 um while the gap held no cells. The gap has rows
   since run 45, and 120 um outside the halos still gives 250 vertical
   tracks on each of Metal2 and Metal4 for the nets that cross it.

Die
   The core keeps 80 um from the west and east pad cells, because the nets
   that pass the ends of the bank rows run between the core and the pads,
   and with 50 um global routing overflowed into the pad cells (run 24) and
   the repair at global route ended 0.24 ns worse (run 38), as the run
   record "Runs 22 to 38: the release 1.1 outline at placement and global
   route" gives. The core's west edge is at 400.32 um, the 320 + 80 = 400 um
   margin rounded up to the site, so the die is 400.32 + 1,598.88 + 400 =
   2,399.20 um wide, rounded up to 2,400 um, and the east margin is
   400.80 um. The die is 2,400 x 2,170 um, or 5,208,000 um^2. The south and
   north sides space their 18 sites over the 2,400 - 640 = 1,760 um between
   the corner cells, at a pitch of 97.78 um.

The figures above and in the table below are those that the floorplan script
derives from the synthesized netlist of release 1.5. The free area of a
region excludes the SRAMs, their halos and the notch.

.. list-table:: Regions at the start of placement
   :header-rows: 1

   * - Region
     - Free area (um^2)
     - Cell area (um^2)
     - Utilization
   * - hub
     - 405,138
     - 215,752
     - 0.533
   * - channel S
     - 130,517
     - 86,798
     - 0.665
   * - channel N
     - 129,110
     - 85,863
     - 0.665
   * - gap
     - 100,800
     - 1,662 (spare clusters)
     - 0.016
   * - readout strip
     - 60,438
     - 39,344
     - 0.651
   * - core
     - 826,003
     - 429,418
     - 0.520

The gap counts in the free area of the core and holds only spare clusters, so
every other region starts above 52 %, and the gap takes what spreads from
the channels and the hub. The readout strip starts a little below the
channels because its height is rounded up to whole rows. Global placement
spreads the cells to a target density of 0.72, because at 0.62 it pushed
lane logic out of the channels, which start at 0.665 between two bank rows
(0.649 in release 1.1), into the hub, the notch and the other channel (runs
22 to 36 of the run record "Runs 22 to 38: the release 1.1 outline at
placement and global route").

Release 1.0 (commit 851819e) had a 3,034 x 2,170 um die. Its core of 2,293.44
x 997.92 um, as wide as B4 and B5 side by side required, sat on the south
margin of the ring, and a band 481.64 um high between the core and the north
pads held no cells. Release 1.1 makes the core as tall as the ring allows and
recovers that band, so its die of 2,417 x 2,170 um (5,244,890 um^2) is 20 %
smaller than the 6,583,780 um^2 of release 1.0. Release 1.2 keeps that
arrangement. Its clock gates removed the enable muxes, so the cells fell from
23,007 (440,785 um^2) to 20,564 (418,012 um^2), and the prefix adders of the
coarse lane totals (section Clock gates) brought them back to 21,033 (422,695
um^2), on a core 1,588.32 um wide and a die of 5,184,130 um^2. Release 1.3
adds the spare and revision cells, 21,050 cells in all (427,402 um^2), and its
core of 1,595.52 um and die of 5,199,320 um^2 are 21 % smaller than those of
release 1.0. Release 1.4 keeps release 1.3's die, core and cells. Release
1.5 is laid out again from the RTL, and its 21,336 cells (429,418 um^2) give
a core 1,598.88 um wide and a die of 5,208,000 um^2, 21 % smaller than that of
release 1.0.
