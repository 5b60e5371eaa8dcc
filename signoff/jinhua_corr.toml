include = "signoff/jinhua_corr.limits.toml"
design = "design.json"

# another build with -D results=FOLDER
[vars]
results = "build/flow/results/ihp-sg13g2/jinhua_corr/base"
final_odb = "6_final.odb"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$final_odb"
gds = "$results/jinhua_corr.gds"

# power of the final netlist at the sustained workload, with the rarely loaded
# registers behind clock gates (release 1.1: 89.7 mW)
[[goal]]
figure = "power_mw"
max = 76

# the kit's recommended TopMetal2 space beside wide lines (TM2.bR), which the kit's
# deck does not find on this chip (signoff/rules/topmetal2_wide_space.drc)
[decks]
own = ["signoff/rules/topmetal2_wide_space.drc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[timing.macro_pin]]
name = ["u_pad_rd_data*/pad", "u_pad_rd_valid/pad", "u_pad_rd_frame/pad", "u_pad_rd_clk/pad", "u_pad_ring_dout/pad", "u_pad_scan_out*/pad"]
reason = "the output pads drive the 10 pF board load of the specification, which is above their Liberty max_capacitance of about 2 pF but inside their delay tables (15 pF)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops and stitches two chains after global placement, so scan_in is unread and scan_out is tied low in the RTL and the synthesized netlist"

[[crossing]]
scheme = "synchroniser"
from = ["pulse"]
reason = "the detector pulses have no clock, and each bit enters its own two-flop synchronizer in the pulse front end"

[[crossing]]
scheme = "synchroniser"
from = ["gate"]
reason = "GATE has no clock and enters a two-flop synchronizer before it is sampled at bin boundaries"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "RST_N asserts asynchronously and is released through one reset synchronizer in each domain. In test mode the synchronizers pass it straight through, and shift times it as a tester input of clk, so the entry holds in func alone"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring.update_toggle"]
reason = "the ring's update toggle enters the core domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.shadow_channel_en", "u_core.u_ring.shadow_snap_en", "u_core.u_spare_ring.u_dff0"]
reason = "the configuration shadow registers (u_spare_ring.u_dff0 is gate_low's shadow) hold still from the toggle until the core acknowledges, and the core copies them only when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.shadow_core_reset"]
reason = "the core reset command is a shadow bit, read in the core only when the synchronized update toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring.update_ack", "u_core.u_ring.status_toggle"]
reason = "the core's update acknowledge and status request toggles enter the ring domain through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring.status_ack"]
reason = "the ring's status acknowledge toggle enters the core domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.status_hold"]
reason = "the status word holds still from the request toggle until the ring acknowledges, and the ring copies it only when the synchronized toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reset_core.stage2"]
reason = "the core datapath reset, which the ring shows as core_in_reset and uses to refuse updates, enters the ring domain through a two-flop synchronizer"
