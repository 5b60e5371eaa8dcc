# scan_in pads drive nothing until the chains are stitched, so keep every pad
setattr -set keep 1 $::env(DESIGN_NAME)/c:u_pad_*

