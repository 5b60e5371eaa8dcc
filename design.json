{
  "top": "jinhua_corr",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/test_clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/acc_bank.sv",
    "rtl/hist_ram.sv",
    "rtl/prefix_adder.sv",
    "rtl/pulse_front.sv",
    "rtl/bin_timer.sv",
    "rtl/tap_line.sv",
    "rtl/coarse_engine.sv",
    "rtl/update_schedule.sv",
    "rtl/pair_crossbar.sv",
    "rtl/mac_lane.sv",
    "rtl/readout.sv",
    "rtl/spare_cluster.sv",
    "rtl/revision_cell.sv",
    "rtl/config_ring.sv",
    "rtl/corr_core.sv",
    "rtl/jinhua_corr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.352, "target_ns": 7.352},
    {"port": "ring_clk", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "jinhua_corr_tb",
    "files": ["tb/sram_probe.sv", "tb/jinhua_corr_tb.sv"],
    "inc": [],
    "data": ["tests/cases/*"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=resets", "+test=ring", "+test=readout", "+test=gate", "+test=saturation", "+test=test_mode",
                 "+test=history_reset", "+test=gate_bins", "+test=snapshot_clear", "+test=status_copy",
                 "+test=gate_ignored"]
  },
  "spec": "doc/specification.rst",
  "model": "model/jinhua_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["Hovey, A Hybrid-Level Digital Correlation-Spectrometer for Radio-Astronomy, 1998"]}
}
