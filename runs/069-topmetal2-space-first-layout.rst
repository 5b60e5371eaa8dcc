Run 69: first layout with the ring sides 5 um apart
===================================================

Run 69 is a clone of commit 0e8bb01 with an empty build folder, started
with ``make signoff NUM_CORES=8`` at 08:26. The flow reached the finished
GDS at 10:24 (``5_2_route 4be824a0242301e44b59``); for most of that time it
shared the machine with run 68's sign-off DRC and a CI run. The commit puts
the core ring's sides 5 um apart, keeps the pad straps 5 um from other nets'
TopMetal2, and runs the own deck for TM2.bR in sign-off.

Sign-off, as far as it ran: 25 checks passed (design, size, placement,
structure, antenna, crossings, grid, parasitics, corners, electrical,
slack, equiv, clocks, constrained, sdc, exceptions, lvs, macros, coverage,
power, rtl, bench, gatesim, ir, mutants), and the routing item
``top_layer`` was open on its ``tool:`` row as before. Setup slack was
+0.215 ns (slow corner, ``func``) and hold slack +0.099 ns (fast corner).

The DRC check had written the results of its main decks when the run was
stopped at 11:08, during the kit's extra rules:

- own deck ``topmetal2_wide_space``: no marker, so TM2.bR holds on the whole
  GDS;
- the kit's back-end deck: one marker of TM2.b (TopMetal2 space or notch at
  least 2.0 um), at x = 380.82 to 382.16 um, y = 329.50 to 340.94 um, beside
  the 887 Pad.fR markers inside the pad cells that sign-off notes and does
  not count.

The marker is a notch of 1.34 um between two VDD straps at the southwest
corner. The strap of ``u_pad_vdd0`` (west site 1) ends at the inner edge of
the west ring side, now at x = 380.82 um, and the third finger of
``u_pad_vdd1`` (south site 1) starts at x = 382.16 um. With the ring at its
old place the two shapes overlapped. Shapes of a strap's own net do not
block it, so the strap step could leave such a gap. Commit 46ae592 fills
every gap under the layer's space between a strap and another shape of its
net. The floorplan step of that commit filled this one gap (logged twice,
once for the finger and once for the ring piece of ``u_pad_vdd0``'s strap),
and the kit's TopMetal1 and TopMetal2 tables and the own deck gave no marker
on the TopMetal1 and TopMetal2 boxes of its supply nets. The same test gave
the TM2.b marker on run 69's floorplan. Run 70 builds commit 46ae592. Run
69 was stopped there, before its own checks.
