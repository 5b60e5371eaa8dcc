Design review
=============

The plan was reviewed on the statement of work and the architecture alone,
before design work started, in three passes: ordinary operation; limits,
errors and mode changes; budgets. Each finding below gives the failing case
that the review worked through, its severity, the fix that the specification
now carries, and the test or run that covers it. Testbench runs are named by
their plusargs (``test=workload`` and so on). Where the covering run needs
the routed chip, the entry says that it has not run yet. A second review of
the plan added items R10 to R12. Their testbench runs passed in the bench of
the whole sign-off run of run 11. A review of the release 1.1 outline, which
keeps the frozen RTL in a smaller core, added items R13 to R15, whose fixes
are part of that outline. A review of the release 1.2 power plan, which puts
the rarely loaded registers behind clock gates, added items R16 to R18. A
review of the release 1.3 plan, which adds spare cells, a revision number
and hold margin at the SRAM inputs, added items R19 to R23. R20 and R21
concern the first change of the metal layers alone, and release 1.4 covers
them. A review of the release 1.4 plan, which adds the ``gate_low`` bit and
the ``configured`` rule in spare cells on release 1.3's base layers, added
items R24 to R28. Items R29 and R30 are faults of releases 1.0 to 1.4 that
release 1.5 fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lane clock gates that open only in update slots lose the pipeline
       tail of slots 243 to 247 (about 40 updates a bin), and a read data
       register on the gated clock still holds slot 247's word when the
       readout reads in an idle slot, so every snapshot byte and the final
       frame are stale.
     - serious
     - Banks, their read data registers and the history SRAMs are on the
       ungated clock. A lane's gate is enabled while any of its stages E1 to
       E4 holds a valid update.
     - ``test=workload`` with the clock gates in: ``missed_updates`` = 0 and
       sums equal to the model's; snapshot and frame bytes compared with the
       model in ``test=readout``. The same runs passed on the synthesized and
       final netlists in the gate-level simulation of run 11.
   * - R2
     - With all 24 idle slots at the end of the bin, a snapshot needs 17
       reads a bank in a 24-cycle window while the port drains 12 bytes, so
       the byte FIFO would need about 124 bytes, or the snapshot slows until
       a top byte can wrap unseen.
     - serious
     - Idle slots are spread through the bin, one after every ten updates.
       The byte FIFO holds 16 bytes.
     - Schedule tests of the reference model (idle spacing, snapshot gap
       below 128 bins); ``test=readout`` measures bytes a bin and checks the
       stream against the model across a top-byte wrap.
   * - R3
     - Lanes in lockstep want eight history values from one single-port
       SRAM in one cycle, and a word of one channel serves one lane, so 448
       reads and 56 writes per SRAM exceed the 272 cycles of a bin.
     - serious
     - A history word holds one stage and position for four channels. Lanes
       0 to 3 and 4 to 7 take opposite channels and swap between the two
       coarse phases. Each SRAM serves 112 reads and at most 14 writes a bin.
     - Model test of a bin in which all seven stages close; bench assertion
       that each history SRAM sees at most one access a cycle;
       ``test=workload`` frame against the model over enough bins for
       stages 1 to 4 to close.
   * - R4
     - With six lanes at 4 cross lags, whole-channel ownership gives a
       busiest lane of 260 updates, more than a bank's 256 words.
     - serious at 4 cross lags only
     - Does not apply: ``CROSS_LAGS`` is 8 with eight lanes, and the value 4
       is not implemented.
     - Not applicable; the model's schedule test covers the lane loads of
       the chosen value.
   * - R5
     - GATE acting mid-bin leaves lags with unequal bin counts. A 3 us GATE
       never clears slots 238 to 247. A GATE rise during the final frame
       overwrites sums that have not been sent, with no sign in the stream.
     - serious
     - GATE acts only at bin boundaries. A rise during the final frame waits
       until the frame has left. The frame header gives each integration's
       start bin and length.
     - ``test=gate``: edges at random slots, a one-bin integration, a rise
       during a frame, each checked against the model.
   * - R6
     - At a core width of 2.2 mm the west arm is 1,430 um wide and B4 plus
       B5 take 1,405.66 um, which leaves 24 um for halos and no path for the
       north test pins past a row that blocks Metal1 to Metal4.
     - serious
     - Core width of at least 2.29 mm with an 80 um channel between B4 and
       B5. The width is set by that row and the height by the 52 %
       utilization target.
     - Floorplan check script (macro fit, halos, channel width, keep-outs)
       in CI on the placed database. Global routing of run 11 had no
       overflow and detailed routing no marker, after the channel under the
       notch was widened (run 10 overflowed there).
   * - R7
     - Readout registers on ``clk`` launch data on the edge at which rd_clk
       rises. At the fast corner the data leads the forwarded clock, and the
       1.5 ns receiver hold fails by about 1.9 ns, while delay added for hold
       costs twice as much setup at the slow corner.
     - serious
     - The readout output registers are clocked on the falling edge of the
       divided clock, a generated clock at the divider's buffer, so the data
       changes half an rd_clk period from the sampling edge.
     - Receiver-side stability check in every bench run; placed timing of
       rd_* against rd_clk at the slow and fast corners with the readout
       clocks propagated. In sign-off on the routed chip of run
       11, rd_* meet setup and hold at every corner.
   * - R8
     - A ring-commanded core reset clears the core's side of the
       configuration toggle crossing but not the ring's, so after release an
       update is applied or dropped by parity, and an update shifted during
       the reset is accepted while the core is in reset.
     - serious
     - The command resets the datapath only. Shadow registers and crossing
       toggles are reset by RST_N alone. The ring refuses updates and shows
       ``core_in_reset`` while the core is in reset.
     - ``test=resets``: core reset mid-traffic, a configuration update
       during it and another in the first cycle after release; RST_N alone
       mid-traffic with ring_clk running and stopped. ``test=ring``: a load
       while clk is stopped and the status right after RST_N.
   * - R9
     - Scan shift passes through the reset synchronizers and the ring's
       core-reset bit, so a shifted 0 (or 1) resets a whole domain in
       mid-shift and both chains unload zeros.
     - serious
     - In test mode every reset synchronizer passes RST_N through, and the
       core-reset command is masked.
     - ``test=test_mode``: the ring shifts on clk, the reset synchronizers
       pass RST_N through and ``core_reset`` is ignored in test mode. The
       scan shift simulation of both chains with alternating patterns
       passed on the final netlist of run 11 (``make own-checks``), with no
       reset net changing during the shift.
   * - R10
     - A reset cannot clear the history SRAMs. After a core reset with
       channel 0 closing stage-1 bins of 20 counts, lag 4 reads a word from
       before the reset and adds 400 to its sum in every fine bin, where the
       empty history gives 0. Stage 7 lag 11 reads old words for 1,536 fine
       bins, and after power-up the words are random.
     - serious
     - Each stage counts its closes since the reset, with a flag at the
       twelfth, and the history operand of lag k is zero until the stage has
       closed k + 1 times. No word from before the reset reaches a product.
     - Model tests of the 20-count example and of every stage and lag over
       random and pre-reset history words. ``test=history_reset`` has not
       yet run in sign-off.
   * - R11
     - Taking the GATE sample of a boundary for the issue bin that it begins
       makes the bin before GATE the first data bin. With GATE seen high from
       the boundary that starts bin 10 to the one that starts bin 20, bins 9
       to 18 or 9 to 19 are used instead of 10 to 19, and a one-bin GATE
       correlates only the bin before it.
     - serious
     - A bin is a data bin when GATE was seen high at the boundary that began
       it, so issue starts and stops one boundary after the sample. The
       example gives data bins 10 to 19 and start bin 10.
     - Model tests of the example, a one-bin GATE and a held-off start.
       ``test=gate_bins`` has not yet run in sign-off.
   * - R12
     - A snapshot read in an integration's first issue bin can return the
       previous integration's sum before its clearing write (top byte 200,
       then 0), and the host counts a false carry, 2^32 too high.
     - serious
     - Snapshots start at slot 0 of the second issue bin, after the last
       write of the first. A snapshot running at the end of an integration
       completes before the frame, and the next integration waits until the
       frame has left.
     - Readout assertions that no snapshot read issues in a first issue bin
       and that an integration starts with no record in progress. Model test
       of the snapshot and frame timing. ``test=snapshot_clear`` has not yet
       run in sign-off.
   * - R13
     - With the core width derived from the area of the L (W = 1,600.5 um),
       cells get 801,000 um^2 instead of the 842,000 um^2 of release 1.0. The
       new bank rows add 22,000 um^2 of halo along the gap between the bank
       columns, and a 40 um strip between rows placed back to back adds
       43,000 um^2. The design then starts at 55 % utilization, with the hub
       at 59 % and each lane channel at 62 % before any buffer is added.
     - serious
     - The width is derived from the free area at 52 %, about 1,640 um, for
       a die of about 2,381 x 2,170 um. B2, B3 and B6, B7 stay 10 um apart as
       in release 1.0. Every region (hub, channel S, channel N, the gap and
       the readout strip) is sized at the starting utilization. As built,
       the height under the notch fixes the strip and both channels, which
       the floorplan script shares at one utilization (0.64 to 0.65), and the
       hub starts at 0.56. The width came out at 1,616.64 um.
     - ``check-floorplan``: 52 % start (0.520) and each region's REGION
       line at placement, in runs 22 to 38, run 39 and run 49 (release 1.1). At
       the placement density of 0.62 the channels spilled lane logic into
       their neighbours, so the density is 0.72 (runs 22 to 36).
   * - R14
     - The readout, 39,000 um^2 of cells, is placed in the gap above the south
       core edge, which measures 155 x 157 um. It needs 160 % of that area,
       or it spreads 480 um up the gap that carries the 378 nets between the
       hub, the lanes and the readout. At the 96 um pitch of the south side
       the pads rd_data0 to rd_clk lie under B0, so the output registers and
       the rd_clk delay cells cannot be placed facing their pads.
     - serious
     - The readout has a strip of its own along the south core edge, under
       the backs of B0 and B1, sized at 52 %. The rd_* pads move along the
       south side so that rd_clk and the output registers face the strip.
       The gap between the bank columns was first kept free of cells; it
       has rows since run 45, because the lane channels filled without them
       (runs 42 and 43).
     - Readout timing at the pins in ``func`` at every corner in the
       sign-off of runs 39 and 49 (release 1.1), and ``make route-demand`` on run
       36's global route: 32 to 146 nets cross the gap, on at most 76 of its
       356 Metal2 tracks.
   * - R15
     - If the east pads keep their sites of release 1.0, the empty sites 9
       to 12 lie at die y = 1,002 to 1,337 um, beside channel N and B5. The
       notch spans y = 1,228 to 1,800 um and then faces five supply pads.
     - serious
     - The empty east sites are the four that face the notch (sites 13 to
       16), and the east supply pads move to sites 9 to 12. The empty north
       sites are also the ones that face the notch.
     - ``pads-check`` on the routed chips of runs 39 and 49 (release 1.1), which
       holds each side's empty sites between pads whose facing edges lie
       within the notch's span, and the bonding plan of runs 39, 47 and 49.
   * - R16
     - Readout gates that open on "a record is issued or drained" would hold
       the register of an integration's start bin, which loads while the
       readout is idle, at its reset value, so every frame header after the
       first GATE rise would carry start bin 0. A snapshot requested in the
       first cycle after a reset would be lost the same way.
     - serious
     - A gate's enable is the OR of the load conditions of every register
       behind it. The sequencer state, the snapshot and frame requests, the
       start bin and the header counters stay on ``clk``, and only the
       FIFO (enable: any byte written) and the bank request registers
       (enable: a read issued) are gated.
     - The locked testbench's header checks (``test=readout``,
       ``test=workload``) and first-cycle-after-reset cases
       (``test=resets``) on the RTL and, in the sign-off of runs 51, 56 and 60,
       on both netlists. The mutant that holds the FIFO gate's enable at 1
       is proved equivalent at the pins, since each byte keeps its own write
       condition.
   * - R17
     - A gated clock's activity checked only on the gate's output net, which
       the RTL simulation knows, says nothing of the leaf nets that the tree
       builder adds below the gate. If the power figure read those at the
       rate of ``clk``, it would stay near release 1.1's 89.7 mW while the
       gating works.
     - serious
     - The power figure is taken from a simulation of the netlist itself,
       after the tree, with the tree's buffers in it. The activity of a
       leaf buffer below one gate of each group is compared with the
       group's enable duty.
     - Sign-off's power check simulates the workload on the final netlist,
       clock tree included. ``make gate-duty`` gives each enable's duty, and
       the run record of run 51 compares the leaf buffers' activity after
       the tree with it. ``make power-groups`` gives the power by group
       after the tree (runs 51, 56 and 60) and on the routed chip (runs 56 and
       60).
   * - R18
     - The plan's figures did not recompute: the 88 lane-total and 35
       position flip-flops were left out of the gated set by the plan's own
       rule, about 40 gates cost about 1.5 mW rather than a few tenths, and
       the history read data registers load in about 126 of 272 cycles, not
       248.
     - minor
     - Estimate redone at 72 to 75 mW. The lane totals, the position and
       filled bits and the history read data registers stay on ``clk``.
       Lane totals behind a shared gate were tried in run 51 and cost
       0.151 ns of setup for about 0.4 mW (specification, section Clock
       gates).
     - ``make power-groups`` by group after the tree and on the routed
       chip, against release 1.1 on the same activity.
   * - R19
     - The stock floorplan step removes every cell whose output reaches
       nothing, which is every spare and every revision tiehi. Its tie
       repair replaces each cluster tie and revision tielo by new ties named
       after their loads, and buffer removal at the floorplan and at global
       placement takes the spare buffer. Made dont_touch instead, the spare
       flip-flops stop scan replacement, scan stitching and the clock tree
       builder, and ``global_connect`` gives dont_touch cells no supply.
     - serious
     - Synthesis keeps each spare and revision cell. The floorplan step
       marks all of them dont_touch before its repairs, releases the spare
       flip-flops for scan replacement, and marks the clusters' tie nets
       dont_touch. The supply step clears the flag around ``global_connect``
       and sets it again (specification, section Spare cells and revision
       number).
     - ``make spare-count`` after the floorplan step (part of ``make
       floorplan``) and on the final database (own checks), each seen to
       fail on release 1.2's database and on a copy with one spare cell
       removed. The scan shift of both chains with the spare flip-flops in
       them (``make scan-sim``), the grid and LVS checks of sign-off.
   * - R20
     - A later revision's ``gate_low`` bit resets to 0, so on a module whose
       GATE is active low the first bin boundaries after RST_N see GATE
       and start an integration and a full frame before the host's first
       ring load can take effect.
     - serious
     - Revision 1 also holds GATE low until the core has applied its first
       configuration word after RST_N (``configured``, reset by RST_N
       alone), and its revision number tells the host which rule applies.
     - Release 1.4. Bench runs of an active-low GATE from RST_N, of GATE
       before and after the first applied word, and of a core reset that
       keeps ``gate_low`` and ``configured``, on the RTL and both netlists
       (runs ``gate`` and ``ring``, and ``gate_ignored`` without a word). Equivalence with the resynthesized
       RTL and the RTL check on the connected netlist before routing
       (``make eco-equiv`` at commit 133f9a1) and on the final netlist in sign-off.
   * - R21
     - The change of R20 needs two muxes, and the clusters beside the ring
       held one each.
     - minor
     - Two muxes in every cluster and three clusters beside the ring, one
       on the ring clock and two on ``clk`` with the configuration's reset.
     - Release 1.4 uses three of the six muxes and leaves at least one of
       each kind that it uses. ``make spare-count`` on the final database
       lists the used cells off their ties and every other spare tied,
       ``make spare-report`` the spares left of each kind by cluster, and
       the ECO stage's report the used and left cells of the three
       clusters.
   * - R22
     - The lane channel registers at the west end, where the read data
       registers of B2 and B6 begin, lie about 320 um from a cluster at the
       middle of the channel, beyond the 200 um rule.
     - minor
     - Five clusters along each lane channel, eight in the hub and three in
       the gap column; the rule is measured on the placed database.
     - ``make spare-report`` on the placed database of every run: the
       farthest register from a spare flip-flop of its clock.
   * - R23
     - The plan sought the SRAM hold shortfall in the SRAM model that the
       flow loads, but the flow and sign-off load the kit's one fast SRAM
       model, and the flow's own extraction after routing already read
       sign-off's figure (+0.022 ns before its repair, +0.021 ns after, at a
       margin of 0.05 ns). Finding the cause alone gives no margin.
     - minor
     - The cause is in the hold repair after routing. It inserts a delay
       cell at each short pin and takes it out again, because the driver's
       slew rises by more than 20 % when the extraction before the insertion
       is compared with a placement estimate of the shortened net after it.
       The net then stays on that estimate, which reads about 0.06 ns more
       hold than the extraction, and the repair ends. The flow's
       constraints give the 18 SRAM clock pins a hold uncertainty of
       0.15 ns, 0.10 ns above that of ``clk``, which covers the largest gap
       between the placement estimate and the extraction at an SRAM input
       on run 60's database (0.100 ns). The sign-off constraints are
       unchanged.
     - The route step's report of every SRAM input
       (``reports/sram_input_hold.txt``) from its last extraction, and
       sign-off's hold at the fast corner.
   * - R24
     - The workload run releases RST_N and never writes the ring, and its
       GATE first rises in bin 38. In revision 1 ``configured`` stays 0, no
       integration starts, the bench reports missed updates and the frame
       checks fail, and the power and IR drop figures would come from an
       idle chip. Eight more tests raise GATE before any applied word.
     - serious
     - The bench applies one configuration word with the reset values after
       every RST_N before GATE first rises, and the model and the expected
       start bins follow the rule. The tests so changed are named, and one
       run shows GATE ignored without an applied word.
     - Bench on the RTL and both netlists, every run applying the word
       after each RST_N and ``gate_ignored`` applying none;
       sign-off's bench goals, and power and static drop from the workload
       with the word applied.
   * - R25
     - ``gate_seen``'s D pin is driven by the hold logic
       ``bin_last ? gate_level : gate_seen``. With ``gate_active`` on D, a
       configured active-high module whose GATE rises at slot 100 of bin 40
       has ``gate_seen`` high from about slot 103, so the integration
       starts at the end of bin 40 instead of bin 41, and the frame header,
       the drain and the snapshots move one bin early.
     - serious
     - ``gate_active`` replaces the synchronized GATE at the GATE input of
       that hold logic. The ECO stage finds that input by tracing the cone
       of ``gate_seen`` and stops unless GATE enters it at exactly one pin.
     - Equivalence with the resynthesized RTL and the RTL check on the
       connected netlist (``make eco-equiv`` at commit 133f9a1) and in sign-off; bench runs
       that check the start bin for both polarities (runs ``gate`` and
       ``ring``).
   * - R26
     - The accepted load and the load enable of ``channel_en`` exist only
       as active-low nets (a nand2 and a nand3 with their buffers). With the
       tiehi on A1 and the enable on S, ``configured`` is set at the first
       ``clk`` edge after RST_N with no load, and the shadow copy and the
       core copy follow their inputs in every cycle except a load.
     - serious
     - Each hold mux takes the enable net that exists on S, with its data
       inputs in that net's polarity: the register's own Q on A1, which S
       selects while no load is applied, and the new value on A0. The ECO
       stage finds each enable and the level at which the registers hold
       from the Liberty functions of their input cones.
     - Equivalence and the RTL check (``make eco-equiv`` at commit 133f9a1, sign-off); bench
       runs of GATE before and after the first applied word and of a load
       refused while an update is pending (runs ``gate`` and ``ring``).
   * - R27
     - The used spare cells, their tie nets and the revision cells are
       dont_touch in the routed database, so moving a pin stops with
       ODB-0369, ODB-0372 or ODB-0373.
     - minor
     - The ECO stage clears dont_touch on each cell and net that it
       changes, moves the pins and sets the flag again.
     - The ECO stage's log and report (26 pins moved, the flag set again);
       ``make spare-count`` on the final database; sign-off's frozen check
       against the rebuilt release 1.3 database.
   * - R28
     - The plan kept status bit 2 as the GATE level, but bit 2 is
       ``integrating``, and the synchronized pin level is bit 4.
     - minor
     - Bit 4 stays the synchronized pin level, before ``gate_low`` and
       ``configured`` act.
     - The status word table of the Interface document; a bench run that
       reads the status word on an active-low module (run ``gate``).
   * - R29
     - The core takes a ``core_reset`` word at a ``clk`` edge at which
       ``rd_clk`` rises. The datapath reset clears the divider and the
       output registers just after that edge, so the ``rd_clk`` high phase
       is cut short and ``rd_data``, ``rd_valid`` and ``rd_frame`` go to 0
       inside the receiver's setup and hold window of that edge.
     - serious
     - The core takes a ``core_reset`` word only at an edge at which
       ``rd_clk`` falls, and holds it one more cycle otherwise. The reset
       asserts at that edge R, ``rd_*`` go to 0 in the low phase that
       starts there, and ``rd_clk`` rises next at edge B + 1 (B = R + 18).
     - The reset-phase part of bench run ``resets`` (``+test=reset_phase``
       runs it alone), with the ``rd_*`` checks on through every commanded
       reset.
   * - R30
     - The ten readout output registers (``rd_data[7:0]``, ``rd_valid``,
       ``rd_frame``) are clocked by the falling edge of ``rd_div`` in every
       mode, so scan replacement passes over them and they lie outside both
       scan chains, against the statement of work's full scan in two
       chains.
     - serious
     - In test mode two test clock muxes (``u_output_clock0`` for
       ``rd_data[4:0]``, ``u_output_clock1`` for ``rd_data[7:5]``,
       ``rd_valid`` and ``rd_frame``) give them ``clk`` after the inverter
       ``u_rd_div_inv``, so they become scan flip-flops and the two chains
       hold every flip-flop of the chip.
     - The scan check of ``scripts/check_floorplan.py`` (every flip-flop a
       scan flip-flop in a chain) and ``make scan-sim``.
