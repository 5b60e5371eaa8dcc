source [file join [file dirname [info script]] spare_common.tcl]

# the floorplan step removes cells whose outputs reach nothing, replaces tie cells by
# new ones named after their loads and removes buffers, which would take every unused
# spare and the idle tie of each revision cell. cells in use are kept the same way, so
# each keeps its name. the flip-flops are released again for scan replacement.
set kept 0
foreach inst [spare_cells] {
  $inst setDoNotTouch 1
  incr kept
}
utl::info FLW 111 "$kept spare and revision cells dont_touch"
