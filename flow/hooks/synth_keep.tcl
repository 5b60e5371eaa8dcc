# scan_in pads drive nothing until the chains are stitched, so keep every pad
setattr -set keep 1 $::env(DESIGN_NAME)/c:u_pad_*

# the stage select in coarse_engine reads X past stage 6, so operand bit 11 shows as 0
# only after mapping, when the lane multipliers are already built for 12 bits. folding
# it here sizes them for 11 x 11, and the product bit that is always 0 gets no register
# (with the register kept, the check of the final netlist against the RTL could not
# prove that constant in a flip-flop without reset)
bmuxmap coarse_engine*
opt -full coarse_engine*
