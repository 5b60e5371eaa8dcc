Jinhua-CORR interface
=====================

Jinhua-CORR has 40 signal pins. Sixteen pulse inputs and GATE arrive without
a clock. The chip runs on CLK, takes its configuration over a ring shared by
the chips of a detector module, and sends its results as a byte stream with a
forwarded clock. Pin names are the port names of ``jinhua_corr``.

This document gives revision 2 (release 1.5). Revision 1 (release 1.4)
differs in the edge at which the core takes a ``core_reset`` word and in its
scan chains, which leave out the ten readout output registers. Revision 0
(releases 1.0 to 1.3) differs in these and also has neither ``gate_low`` nor
the ``configured`` rule. Each difference is stated where it applies.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 14 6 18 7 10 45

   * - Port
     - Dir
     - Pad cell
     - Side
     - Clock
     - Budget in ``func``
   * - ``pulse[15:0]``
     - in
     - sg13g2_IOPadIn
     - west
     - none
     - high and low for at least 16 ns each, at most 7.0 ns from pin to the
       first synchronizer stage
   * - ``clk``
     - in
     - sg13g2_IOPadIn
     - east
     - ``clk``
     - period per mode as in the specification, section Clocks
   * - ``rst_n``
     - in
     - sg13g2_IOPadIn
     - east
     - none
     - asserted asynchronously, at most 7.0 ns from pin to every register
       reset
   * - ``gate``
     - in
     - sg13g2_IOPadIn
     - east
     - none
     - at most 7.0 ns from pin to the first synchronizer stage
   * - ``ring_clk``
     - in
     - sg13g2_IOPadIn
     - east
     - ``ring_clk``
     - 10 MHz at most, asynchronous to ``clk``
   * - ``ring_din``, ``ring_load``
     - in
     - sg13g2_IOPadIn
     - east
     - ``ring_clk``
     - input delay 2.0 to 45.0 ns after the rising edge
   * - ``ring_dout``
     - out
     - sg13g2_IOPadOut16mA
     - east
     - ``ring_clk``
     - output delay -2.0 to 88.0 ns, so the pin changes 2.0 to 12.0 ns after
       the rising edge
   * - ``rd_data[7:0]``, ``rd_valid``, ``rd_frame``
     - out
     - sg13g2_IOPadOut30mA
     - south
     - ``rd_clk``
     - output delay -1.5 to 5.5 ns against ``rd_clk`` at its pin, so each
       pin is stable from 5.5 ns before to 1.5 ns after every rising edge
       of ``rd_clk``
   * - ``rd_clk``
     - out
     - sg13g2_IOPadOut30mA
     - south
     - ``rd_clk``
     - ``clk`` divided by two
   * - ``scan_en``, ``test_mode``
     - in
     - sg13g2_IOPadIn
     - north
     - none
     - static, 0 in ``func`` and 1 in ``shift``
   * - ``scan_in[1:0]``
     - in
     - sg13g2_IOPadIn
     - north
     - ``clk``
     - input delay 0 to 40 % of the period
   * - ``scan_out[1:0]``
     - out
     - sg13g2_IOPadOut16mA
     - north
     - ``clk``
     - output delay 0 to 40 % of the period

Timing at the pins
------------------

The budgets in the table are those of the sign-off limits. Inputs are timed
as driven by a sg13g2_buf_4 and every output into 10 pF. In ``shift`` every
port is timed against ``clk``, with input and output delays of 0 to 40 % of
its period. The latencies from the pins into the core (the bin that counts a
pulse, the boundary at which a GATE change acts, the first bin after a reset
and the frame request after an integration) are given in the specification,
section Latencies at the pins. Lead numbers and the order of the pads on each
side are in the pad list, ``flow/pads/pads.csv``.

Pulse and GATE inputs
---------------------

Each pulse input passes a two-flop synchronizer and a rising-edge detector,
so a pulse that meets the widths in the port table counts exactly once, up to
the saturation of the bin counter. GATE passes its own two-flop synchronizer
and counts only at bin boundaries, through one sample at each boundary. The
sample decides whether the bin that the boundary begins is a data bin, and
the boundary after it issues that bin (specification, section Integration).
A GATE pulse that rises and falls between two such samples is never seen.

The level that the boundary samples is ``gate_active``. In revision 0 it is
the synchronized GATE. From revision 1 on it depends on two core registers,
``gate_low`` (configuration word bit 18) and ``configured``, both cleared by
RST_N alone.

.. list-table:: GATE as sampled at the bin boundary
   :header-rows: 1
   :widths: 16 16 68

   * - ``configured``
     - ``gate_low``
     - ``gate_active``
   * - 0
     - any
     - 0. No integration starts, whatever the pin does
   * - 1
     - 0
     - the synchronized GATE, active high as in revision 0
   * - 1
     - 1
     - the synchronized GATE inverted, so the chip integrates while the
       pin is low

``gate_low`` is loaded from the shadow copy, and ``configured`` is set,
at the ``clk`` edge at which the core takes an update that carries no
``core_reset``. A ``core_reset`` word loads neither, and a commanded core
reset keeps both. The boundary at that edge still samples the old
``gate_active``, and every later boundary samples the new one, so the
change acts like a GATE edge in that cycle.

From revision 1 on the host must apply one configuration word after every
RST_N before GATE counts, even a word that keeps every reset value. A step of
``applied`` in a later status word shows that the core has taken it. Until
then an active-low module, whose GATE rests high, starts no integration and
no frame.

Configuration ring
------------------

The ring register is 32 bits on ``ring_clk`` and resets to zero. At a
rising edge with ``ring_load`` low it shifts toward bit 0: ``ring_din``
enters bit 31 and bit 0 drives ``ring_dout``. At a rising edge with
``ring_load`` high the chip applies the register as the configuration word,
unless the load is refused, and loads the status word into the register in
the same edge.

A chain of N chips is written by shifting 32N bits, bit 0 of the last chip's
word first, and then raising ``ring_load`` for one edge. The status words
leave in the same order while the next access is shifted in.

A load is refused while the ring sees the core datapath in reset (status
bit ``core_in_reset``), and from an accepted load until the core's
acknowledge of it has crossed back to the ring. A refused load changes
nothing, and the status word that it loads has ``refused`` set.

The core takes an accepted word at the third ``clk`` edge after the
accepting ``ring_clk`` edge, or at the fourth when the first synchronizer
stage resolves late. Outside test mode a ``core_reset`` word is taken there
only if ``rd_clk`` falls at that edge. Otherwise it is held, neither taken
nor acknowledged, for one more cycle, and taken at the next edge, where
``rd_clk`` falls (edge R of the specification, section Latencies at the
pins). The core acknowledges a word at the edge at which it takes it, or at
edge B + 1 after a commanded reset. The ring accepts a load again from the
third ``ring_clk`` edge after the acknowledge, or the fourth when its
synchronizer resolves late.

.. list-table:: Configuration word
   :header-rows: 1
   :widths: 10 16 10 64

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 15:0
     - ``channel_en``
     - 0xFFFF
     - a channel whose bit is 0 counts no pulses
   * - 16
     - ``snap_en``
     - 1
     - snapshots run during integrations
   * - 17
     - ``core_reset``
     - 0
     - 1 resets the core datapath, and the other fields of the word are not
       applied
   * - 18
     - ``gate_low``
     - 0
     - 1 inverts GATE ahead of the integration logic (section Pulse and GATE
       inputs). Revision 0 ignores the bit
   * - 31:19
     -
     - 0
     - reserved, write 0

.. list-table:: Status word
   :header-rows: 1
   :widths: 10 16 14 60

   * - Bits
     - Field
     - After reset
     - Meaning
   * - 0
     - ``core_in_reset``
     - 1
     - the ring sees the core datapath in reset. Set after RST_N until the
       core's ready level has crossed into the ring domain, and at every
       load after one that accepts a ``core_reset`` word until the core's
       acknowledge of the end of that reset has crossed back
   * - 1
     - ``refused``
     - 1
     - the load that loaded this word was refused
   * - 2
     - ``integrating``
     - 0
     - an integration runs. Set at the boundary that starts the
       integration and cleared at the first boundary at which no update
       issues, before the drain and the frame request
   * - 3
     - ``frame_busy``
     - 0
     - a full frame is waiting or being sent, from slot 7 of the first bin
       after the integration until the frame's last byte has left the pins
   * - 4
     - ``gate``
     - 0
     - the GATE pin as last synchronized, before ``gate_low`` and
       ``configured`` act
   * - 7:5
     - ``revision``
     - 2
     - revision number: 2 in release 1.5, 1 in release 1.4, 0 in releases
       1.0 to 1.3. The host reads it to know which rules apply
   * - 15:8
     - ``applied``
     - 0
     - updates acknowledged by the core since RST_N, modulo 256, including
       ``core_reset`` words
   * - 31:16
     - ``bin``
     - 0
     - bin number, low 16 bits, counted from 0 in the first bin after a
       reset (specification, section Latencies at the pins)

Bits 0 and 1 are current at the load, and the revision is a constant of
the layout. Bits 2 to 4 and 8 to 31 come from a copy that the core sends
over a request and acknowledge handshake. While ``ring_clk``
runs, the copy is refreshed every three ``ring_clk`` cycles and is less than
six cycles old at a load. After ``ring_clk`` has stopped, the first six edges
can still carry a copy taken before the stop.

After RST_N the ring stays in reset for two rising edges of ``ring_clk``,
which neither shift nor load. The core leaves reset two ``clk`` cycles after
RST_N rises, and its ready level then needs two more ``ring_clk`` edges to
cross into the ring domain. With ``clk`` running, a load at the first or
second edge after the ring leaves reset (the third or fourth after RST_N
rises) is therefore refused and returns the status word 0x00000043
(0x00000023 in revision 1, 0x00000003 in revision 0). The fifth edge after
RST_N rises is the first that can accept a load. A load at one of the first
three edges after the ring leaves reset finds bits 2 to 31 as in the After
reset column, and one at the next three edges finds the core as it was when
RST_N was released. In test mode the ring ignores no edge after RST_N,
since its reset synchronizer passes RST_N straight through.

Readout stream
--------------

``rd_clk`` is ``clk`` divided by two and runs whenever the core datapath is
out of reset, high for one ``clk`` period and low for the next. During a
reset it is held low, and its first rising edge after the reset is at edge
B + 1 (specification, section Latencies at the pins). A commanded core
reset starts at an edge at which ``rd_clk`` falls, so every high phase
lasts one ``clk`` period, and only RST_N, which asserts asynchronously, can
cut one short. ``rd_data``, ``rd_valid`` and ``rd_frame`` change at falling
edges of ``rd_clk``, and the receiver samples them at rising edges. A byte
is transferred at every rising edge at which ``rd_valid`` is high. While
``rd_valid`` is low, ``rd_data`` keeps its last value. A reset clears all
three to 0.

The stream is a sequence of records, each opened by a marker byte. Records
never interleave. ``rd_valid`` can be low between two bytes of a record, and
a record can follow the previous one without a gap, so a receiver separates
records by marker and length. Multi-byte fields are sent least significant
byte first. ``rd_frame`` is low for every byte of a snapshot record. It rises
with the first byte of a full frame, stays high through any gap within it,
and is low again at the first rising edge after the frame's last byte.

Snapshot records are sent during integrations as the specification
describes under Readout, and a full frame follows every integration. With C
cross lags (8 in this chip, sent in byte 1 of every frame) a bank holds
128 + 15C sums, so a snapshot record has 4 + 8 (128 + 15C) bytes and a full
frame 10 + 32 (128 + 15C), 1,988 and 7,946 bytes at C = 8.

.. list-table:: Snapshot record
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - 0x5A
   * - 1
     - snapshot sequence number, counting from 0 after a core reset, modulo
       256
   * - 2, 3
     - bin number (low 16 bits) of the bin in which the record starts
       (specification, section Readout)
   * - 4 onward
     - bits 31:24 of every sum, for address u = 0 to 127 + 15C, bank 0 to 7
       within each address

.. list-table:: Full frame
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - 0xA5
   * - 1
     - C, the number of cross lags
   * - 2 to 5
     - start bin, the first data bin of the integration
   * - 6 to 9
     - number of issue bins in the integration
   * - 10 onward
     - every sum, 4 bytes each, for address u = 0 to 127 + 15C, bank 0 to
       7 within each address

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - A readout read and an update's port-B write of the same bank address
       in the same cycle
     - Never issued. The readout skips an idle slot in which the banks write
       the address that it would read, and uses the next idle slot. Which of
       the current bin's updates a snapshot byte includes is not specified.
   * - A readout read and an update's read on port A
     - Never meet, because the readout reads only in idle slots.
   * - A close write and a read of a history SRAM
     - Never in the same cycle (specification, section History SRAMs).
   * - A full frame becomes ready while a snapshot record is being sent
     - The snapshot record is completed, then the frame is sent.
   * - An update of ``channel_en`` in the middle of a bin
     - The mask acts at the edge detector. A rise that the bin count takes
       up to and including the ``clk`` edge at which the core takes the
       update, three edges after the rise reaches the pin, counts under the
       old mask, and a later one under the new mask. Later bins use the new
       mask throughout. Counts already in the tap line and the history are
       kept, so lags that reach back across the change mix both masks.
   * - An update of ``snap_en`` in the middle of a bin
     - The readout looks at ``snap_en`` only when no record is in progress.
       Clearing it lets a snapshot in progress complete and starts no new
       one. Setting it in an integration after its first issue bin starts a
       snapshot in the cycle after the core takes the update. Setting it
       during the first issue bin changes nothing, since the first snapshot
       starts with the second issue bin.
   * - A GATE edge at any slot
     - Only the sample taken at a boundary counts, so an integration always
       covers whole bins, and a rise while ``frame_busy`` is set is held off
       (specification, sections Integration and Latencies at the pins). The
       frame header gives each integration's start bin.
   * - A snapshot read and the first issue bin of an integration
     - Never meet. The first snapshot read comes after the last write of
       the first issue bin, and no record spans the start of an integration
       (specification, section Readout).
   * - RST_N, mid-traffic
     - Every domain is reset at once, as the specification lists under
       Resets, and a record in progress is cut off. Each domain leaves reset
       at the second rising edge of its own clock after RST_N rises. The
       ring and the configuration are never reset without the core.
   * - RST_N with ``ring_clk`` stopped
     - The ring enters reset without a clock edge and ``ring_dout`` goes
       low. It stays in reset until ``ring_clk`` has given two rising edges
       after RST_N rose. The core leaves reset on its own.
   * - RST_N released with ``clk`` stopped
     - The core stays in reset. The ring refuses every load and shows
       ``core_in_reset``.
   * - A ``core_reset`` word
     - The core takes the word at an edge R at which ``rd_clk`` falls
       (section Configuration ring), and the core datapath is reset from R
       as the specification lists under Resets. The byte sampled at the
       rising edge before R is whole. ``rd_valid``, ``rd_frame`` and
       ``rd_data`` go to 0 in the ``rd_clk`` low phase that starts at R,
       ``rd_clk`` stays low through the reset, and its next rising edge, at
       edge B + 1, finds ``rd_valid`` low. A record in progress is cut off
       and not resumed, and an integration in progress ends without a
       frame. The configuration, ``gate_low`` and ``configured`` included,
       the ring and the crossings keep their state, and the word loads
       neither. The word is acknowledged and counted in ``applied`` at edge
       B + 1. In test mode the word is acknowledged at the edge at which the
       core takes it, like any other word, counted, and does nothing. In
       revision 1 and revision 0 the word is taken at the third or fourth
       edge whatever ``rd_clk`` does, so a reset at an edge at which
       ``rd_clk`` rises cuts that high phase short.
   * - A ring load at the first ``ring_clk`` edge after the ring leaves
       reset
     - Refused, as is one at the second edge, with the status word
       0x00000043 (section Configuration ring).
   * - A ring load in the first ``ring_clk`` cycle after a core reset ends
     - Refused, with ``core_in_reset`` and ``refused`` set, until the
       acknowledge of the ``core_reset`` word has crossed back.
   * - A pulse in the first ``clk`` cycle after a reset ends
     - Counted in bin 0. A pulse input that is already high when the reset
       ends also counts as one rise in bin 0, because the edge detector
       starts from low.
   * - ``gate_active`` high in the first ``clk`` cycle after a reset ends
     - It is first seen high at the boundary that ends bin 0, so bin 1 is
       the start bin and bin 2 the first issue bin. Bin 0 is never a data
       bin. From revision 1 on this holds after a ``core_reset`` word that
       follows an applied word. After RST_N ``gate_active`` stays low until
       the first word has been applied.
   * - GATE at its active level before the first configuration word after
       RST_N (from revision 1 on)
     - Not seen. No integration starts, ``integrating`` stays 0 and status
       bit 4 shows the pin. The first boundary after the ``clk`` edge at
       which the core takes the word is the first that can see GATE, with
       the latencies of the specification, section Latencies at the pins.
   * - A configuration word that changes ``gate_low`` during an integration
     - Acts as a GATE edge in the cycle in which the core takes the word.
       If ``gate_active`` then reads low, the integration ends and its frame
       follows as after a GATE fall in that cycle.
   * - A ring load while the previous update is not acknowledged
     - Refused. The shifted word is replaced by the status word and must be
       shifted in again. From revision 1 on the refused word loads no
       ``gate_low`` and does not set ``configured``.
   * - ``ring_load`` held high over several edges
     - The first edge applies the shifted word. The following edges are
       refused and each loads the status word, until the acknowledge returns.
       The next edge then applies the status word loaded at the edge before as
       a configuration word, so its bits 15:0 become ``channel_en``, bit 17,
       which is bit 1 of the bin number, can reset the core, and from revision
       1 on bit 18, bit 2 of the bin number, becomes ``gate_low``.
       ``ring_load`` must therefore be high for one edge only.
