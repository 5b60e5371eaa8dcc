Run 13: the repair after routing, on a clean checkout
=====================================================

A clone of the repository at commit 21f5542, with an empty build folder, ran
``make signoff NUM_CORES=8``. Against run 12 it draws each pad strap whole over
the ring's width (commit 0316b04, for run 12's TM2.b marker) and turns on the
repair after detailed routing (``flow/hooks/route_eco.tcl``): the routed chip
is extracted in a child session, each corner reads that SPEF with its
capacitance scaled as sign-off scales it (1.12 at the slow corner, 0.88 at the
fast one), and the global router runs incrementally around the repair so that
the router gets new guides for every net it takes again.

While the run stood in global routing the clone was brought forward to commit
5654261, which changes only ``flow/hooks/route_eco.tcl`` (the drivers of the
remaining slew and capacitance misses sized up, an SRAM output buffered). That
file is first read by the route step, so every stage of the run used one
state of the flow.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to detailed placement
     - 10 min
     - as run 12
   * - clock tree and repair
     - 17 min
     - as run 12
   * - global routing
     - 21 min
     - no overflow; repair ended at +0.040 ns, hold -0.094 ns in the flow's
       view, as in run 12
   * - detailed routing
     - 71 min
     - 16,052 violations in the first round, 0 in the last; antenna rounds
       with 41, 3 and 2 diodes
   * - repair after routing (in the route step)
     - included above
     - before: setup -0.464 ns at the slow corner on the scaled extraction,
       16 slew and 17 capacitance violators with the pads' own pins.
       ``repair_design`` added 7 buffers on 29 nets and resized one cell,
       ``repair_timing`` sized up 12 cells, the limit repair sized
       ``place11471`` from buf_1 to buf_2 and buffered the SRAM output
       ``u_h0`` A_DOUT[22]: 23 cells changed and 50 nets routed again
       (652, 100, 78, 2 and then 0 violations). After: setup +0.034 ns,
       hold +0.065 ns, 15 slew and 14 capacitance violators
   * - finishing and GDS
     - about 30 min
     - routed, filled GDS with its seal ring

Sign-off
--------

``make signoff`` started ``signoff run signoff/jinhua_corr.toml -j 8 --record``
on the routed chip. The session that ran it ended 80 minutes into the run, and
every process with it, so this run has no verdict line and no
``runs/signoff.csv``. By then lock, design, size, placement, structure,
antenna, equiv and crossings had passed, and its timing reports
(``timing/MODE/CORNER`` of the run's folder) read:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 12
     - Run 13
   * - setup, ``func``, slow corner
     - -0.228 ns on 28 endpoints
     - +0.0335 ns, met; setup met in every mode and corner
   * - hold, worst
     - +0.065 ns
     - +0.0648 ns
   * - slew, slow corner
     - 2 SRAM input pins over 0.595 ns
     - 1 SRAM input pin: ``u_core.u_coarse.u_h1.u_sram/A_DIN[12]``,
       0.617 ns, on a net that the repair's own reroute made
   * - capacitance, slow corner
     - 3 outputs over 300 fF
     - none apart from the pads' own pins

The DRC, LVS, gate-level simulation, IR drop and the rest were not reached.
The repair now runs in rounds, each ending with an extraction of the rerouted
chip, so that a miss which a round's own reroute makes is taken by the next
round (commit ea56a1a). Run 14 repeats this run from a clean checkout of
commit a56ec1e (the same inputs) for its verdict; run 15 is the first run with
the rounds.
