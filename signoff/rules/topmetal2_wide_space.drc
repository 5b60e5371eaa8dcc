# TopMetal2 space beside wide lines: the kit's recommended rule TM2.bR (SG13G2 layout
# rules, section TopMetal2). Two TopMetal2 lines are at least 5.0 um apart where one of
# them is wider than 5.0 um and they run side by side for more than 50.0 um.
#
# The kit's KLayout deck measures this rule from TopMetal2 to the wide part of
# TopMetal2 itself, which finds a wide line beside a narrow one but no pair of wide
# lines and no notch: on a chip whose two 10 um supply ring sides ran 2 um apart over
# more than 1,600 um it reported no marker, in deep and in flat mode. This deck
# measures every TopMetal2 space and notch under 5.0 um over a run of more than
# 50.0 um, and keeps the pairs that touch a line wider than 5.0 um.
#
# Sign-off runs it with the kit's decks ([decks] own) and reports each marker under
# own/topmetal2_wide_space/TM2.bR.

source($input, $top_cell)
report("TopMetal2 space beside wide lines (TM2.bR)", $report)
deep

topmetal2 = input(134, 0)

# a line wider than 5.0 um keeps a core after shrinking each side by 2.5 um
wide = topmetal2.sized(-2.5.um).sized(2.5.um)

pairs = topmetal2.space(5.0.um, projection_limits(50.001.um, nil))
pairs.interacting(wide).output("TM2.bR",
  "Min. space beside a TopMetal2 line wider than 5.0 um, over a parallel run of more than 50.0 um, is 5.0 um")
