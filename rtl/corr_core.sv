module corr_core #(
  parameter int CROSS_LAGS = 8
) (
  input  logic [15:0] pulse,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate,
  input  logic        ring_clk,
  input  logic        ring_din,
  input  logic        ring_load,
  output logic        ring_dout,
  output logic [7:0]  rd_data,
  output logic        rd_valid,
  output logic        rd_frame,
  output logic        rd_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  localparam int LANES = 8;

  logic                         rst_cfg_n;
  logic                         rst_core_n;
  logic                         rst_ring_n;
  logic                         core_reset_n;
  logic                         core_reset_req;
  logic                         ring_clk_mux;
  logic                         rd_div_high;

  logic [15:0]                  channel_en;
  logic                         snap_en;
  logic [15:0][3:0]             bin_count;
  logic                         gate_level;
  logic                         gate_active;
  logic                         word_gate_low;
  logic                         shadow_load;
  logic                         core_load;
  logic                         gate_low_shadow;
  logic                         gate_low_shadow_next;
  logic                         gate_low;
  logic                         gate_low_next;
  logic                         configured;
  logic                         configured_next;
  logic                         configured_tie_hi;
  logic                         gate_differs;
  logic                         gate_blocked;
  logic [7:0][15:0][3:0]        taps;

  logic                         bin_last;
  logic                         lead_start;
  logic [31:0]                  bin_number;
  logic                         integrating;
  logic                         first_bin;
  logic                         snap_start;
  logic                         frame_start;
  logic [31:0]                  frame_start_bin;
  logic [31:0]                  frame_bins;
  logic                         frame_busy;

  logic                         hist_read;
  logic                         hist_phase;
  logic [2:0]                   hist_stage;
  logic [2:0]                   hist_lag;
  logic                         update_valid;
  logic [7:0]                   update_index;
  logic                         coarse_phase;
  logic [2:0]                   coarse_stage;
  logic                         close_step;
  logic [LANES-1:0]             lane_coarse;
  logic [LANES-1:0]             lane_delayed_partner;
  logic [LANES-1:0][2:0]        lane_tap;
  logic [LANES-1:0][3:0]        lane_undelayed;
  logic [LANES-1:0]             lane_partner;
  logic [LANES-1:0][2:0]        lane_stage;
  logic [LANES-1:0]             lane_load;
  logic [LANES-1:0]             lane_step;
  logic [LANES-1:0][11:0]       now_operand;
  logic [LANES-1:0][11:0]       hist_operand;

  logic                         e1_valid;
  logic                         e1_clear;
  logic [7:0]                   e1_addr;
  logic [LANES-1:0][11:0]       e1_a;
  logic [LANES-1:0][11:0]       e1_b;
  logic                         slot_write_valid;
  logic [7:0]                   slot_write_addr;
  logic                         ro_read;
  logic [7:0]                   ro_addr;
  logic [LANES-1:0]             ro_banks;
  logic [LANES-1:0][31:0]       bank_data;

  // resets and ring clock
  assign core_reset_n = rst_n && !core_reset_req;

  reset_sync u_reset_cfg (
    .clk,
    .rst_n_in(rst_n),
    .test_mode,
    .rst_n_out(rst_cfg_n)
  );

  reset_sync u_reset_core (
    .clk,
    .rst_n_in(core_reset_n),
    .test_mode,
    .rst_n_out(rst_core_n)
  );

  test_clock_mux u_ring_clock (
    .clk_func(ring_clk),
    .clk_test(clk),
    .test_mode,
    .clk_out(ring_clk_mux)
  );

  reset_sync u_reset_ring (
    .clk(ring_clk_mux),
    .rst_n_in(rst_n),
    .test_mode,
    .rst_n_out(rst_ring_n)
  );

  config_ring u_ring (
    .ring_clk(ring_clk_mux),
    .ring_rst_n(rst_ring_n),
    .ring_din,
    .ring_load,
    .ring_dout,
    .clk,
    .cfg_rst_n(rst_cfg_n),
    .test_mode,
    .core_in_reset(!rst_core_n),
    .integrating,
    .frame_busy,
    .gate_level,
    .rd_div_high,
    .bin_number(bin_number[15:0]),
    .channel_en,
    .snap_en,
    .core_reset_req,
    .word_gate_low,
    .shadow_load,
    .core_load
  );

  // bins and integration
  pulse_front u_pulse (
    .clk,
    .rst_n(rst_core_n),
    .pulse,
    .gate,
    .channel_en,
    .bin_last,
    .bin_count,
    .gate_level
  );

  tap_line u_taps (
    .clk,
    .rst_n(rst_core_n),
    .scan_en,
    .bin_last,
    .bin_count,
    .taps
  );

  bin_timer u_timer (
    .clk,
    .rst_n(rst_core_n),
    .gate_active,
    .frame_busy,
    .bin_last,
    .lead_start,
    .bin_number,
    .integrating,
    .first_bin,
    .snap_start,
    .frame_start,
    .frame_start_bin,
    .frame_bins
  );

  // schedule, coarse stages and operands
  update_schedule #(.CROSS_LAGS(CROSS_LAGS), .LANES(LANES)) u_schedule (
    .clk,
    .rst_n(rst_core_n),
    .lead_start,
    .issue(integrating),
    .hist_read,
    .hist_phase,
    .hist_stage,
    .hist_lag,
    .update_valid,
    .update_index,
    .coarse_phase,
    .coarse_stage,
    .close_step,
    .lane_coarse,
    .lane_delayed_partner,
    .lane_tap,
    .lane_undelayed,
    .lane_partner,
    .lane_stage,
    .lane_load,
    .lane_step
  );

  coarse_engine u_coarse (
    .clk,
    .rst_n(rst_core_n),
    .scan_en,
    .bin_last,
    .bin_low(bin_number[6:0]),
    .newest(taps[0]),
    .previous(taps[1]),
    .hist_read,
    .hist_phase,
    .hist_stage,
    .hist_lag,
    .coarse_phase,
    .coarse_stage,
    .close_step,
    .lane_partner,
    .lane_stage,
    .lane_load,
    .lane_step,
    .now_operand,
    .hist_operand
  );

  pair_crossbar #(.LANES(LANES)) u_crossbar (
    .clk,
    .rst_n(rst_core_n),
    .taps,
    .now_operand,
    .hist_operand,
    .update_valid,
    .first_bin,
    .update_index,
    .lane_coarse,
    .lane_delayed_partner,
    .lane_tap,
    .lane_undelayed,
    .e1_valid,
    .e1_clear,
    .e1_addr,
    .e1_a,
    .e1_b,
    .write_valid(slot_write_valid),
    .write_addr(slot_write_addr)
  );

  // lanes and banks
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mac_lane u_lane (
      .clk,
      .rst_n(rst_core_n),
      .scan_en,
      .e1_valid,
      .e1_clear,
      .e1_addr,
      .e1_a(e1_a[lane]),
      .e1_b(e1_b[lane]),
      .ro_read,
      .ro_bank(ro_banks[lane]),
      .ro_addr,
      .bank_data(bank_data[lane])
    );
  end

  readout #(.CROSS_LAGS(CROSS_LAGS), .LANES(LANES)) u_readout (
    .clk,
    .rst_n(rst_core_n),
    .scan_en,
    .test_mode,
    .snap_en,
    .bin_number,
    .integrating,
    .snap_start,
    .frame_start,
    .frame_start_bin,
    .frame_bins,
    .frame_busy,
    .slot_free(!update_valid),
    .slot_write_addr,
    .slot_write_valid,
    .ro_read,
    .ro_addr,
    .ro_banks,
    .bank_rd_data(bank_data),
    .rd_data,
    .rd_valid,
    .rd_frame,
    .rd_clk,
    .rd_div_high
  );

  // spare cell clusters for a change of metal layers only; the floorplan step places
  // each one by its name
  // lane channel S: lanes 0 to 3, west to east
  spare_cluster u_spare_chs0 (.clk, .rst_n(rst_core_n));
  spare_cluster u_spare_chs1 (.clk, .rst_n(rst_core_n));
  spare_cluster u_spare_chs2 (.clk, .rst_n(rst_core_n));
  spare_cluster u_spare_chs3 (.clk, .rst_n(rst_core_n));
  spare_cluster u_spare_chs4 (.clk, .rst_n(rst_core_n));
  // lane channel N: lanes 4 to 7, west to east
  spare_cluster u_spare_chn0 (.clk, .rst_n(rst_core_n));
  spare_cluster u_spare_chn1 (.clk, .rst_n(rst_core_n));
  spare_cluster u_spare_chn2 (.clk, .rst_n(rst_core_n));
  spare_cluster u_spare_chn3 (.clk, .rst_n(rst_core_n));
  spare_cluster u_spare_chn4 (.clk, .rst_n(rst_core_n));
  // hub: tap line, coarse engine, crossbar, schedule and pulse front end
  spare_cluster u_spare_hub0 (.clk, .rst_n(rst_core_n));
  spare_cluster u_spare_hub1 (.clk, .rst_n(rst_core_n));
  spare_cluster u_spare_hub2 (.clk, .rst_n(rst_core_n));
  spare_cluster u_spare_hub3 (.clk, .rst_n(rst_core_n));
  spare_cluster u_spare_hub4 (.clk, .rst_n(rst_core_n));
  spare_cluster u_spare_hub5 (.clk, .rst_n(rst_core_n));
  spare_cluster u_spare_hub6 (.clk, .rst_n(rst_core_n));
  spare_cluster u_spare_hub7 (.clk, .rst_n(rst_core_n));
  // gap column: readout, bin timer and crossbar, south to north
  spare_cluster u_spare_gap0 (.clk, .rst_n(rst_core_n));
  spare_cluster u_spare_gap1 (.clk, .rst_n(rst_core_n));
  spare_cluster u_spare_gap2 (.clk, .rst_n(rst_core_n));
  // readout strip, either side of the readout clock stage
  spare_cluster u_spare_ro0 (.clk, .rst_n(rst_core_n));
  spare_cluster u_spare_ro1 (.clk, .rst_n(rst_core_n));
  // beside the ring: the core copy of the configuration (reset by RST_N alone) and the ring.
  // revision 1 builds gate_low and configured from their cells, and the bin timer sees
  // configured and (GATE xor gate_low). both load enables exist in the base layers only
  // active low, so each hold mux selects its register's own Q while the enable is high
  spare_cluster #(.USE_DFF0(1'b1), .USE_DFF1(1'b1), .USE_MUX0(1'b1), .USE_MUX1(1'b1)) u_spare_cfg0 (
    .clk,
    .rst_n(rst_cfg_n),
    .mux0_a0(gate_low_shadow),
    .mux0_a1(gate_low),
    .mux0_s(!core_load),
    .mux0_x(gate_low_next),
    .dff0_d(gate_low_next),
    .dff0_q(gate_low),
    .mux1_a0(configured_tie_hi),
    .mux1_a1(configured),
    .mux1_s(!core_load),
    .mux1_x(configured_next),
    .dff1_d(configured_next),
    .dff1_q(configured),
    .tie_hi(configured_tie_hi)
  );

  spare_cluster #(.USE_XOR(1'b1), .USE_NAND0(1'b1), .USE_INV0(1'b1)) u_spare_cfg1 (
    .clk,
    .rst_n(rst_cfg_n),
    .xor_a(gate_level),
    .xor_b(gate_low),
    .xor_x(gate_differs),
    .nand0_a(gate_differs),
    .nand0_b(configured),
    .nand0_y(gate_blocked),
    .inv0_a(gate_blocked),
    .inv0_y(gate_active)
  );

  spare_cluster #(.USE_DFF0(1'b1), .USE_MUX0(1'b1)) u_spare_ring (
    .clk(ring_clk_mux),
    .rst_n(rst_ring_n),
    .mux0_a0(word_gate_low),
    .mux0_a1(gate_low_shadow),
    .mux0_s(!shadow_load),
    .mux0_x(gate_low_shadow_next),
    .dff0_d(gate_low_shadow_next),
    .dff0_q(gate_low_shadow)
  );

  // scan outputs
  // the flow stitches each chain's last flop to the gate's A pin; holding the
  // gate off outside test mode keeps scan_out quiet, so it needs no func budget
  sg13g2_and2_1 u_scan_out_gate0 (
    .A(1'b0),
    .B(test_mode),
    .X(scan_out[0])
  );

  sg13g2_and2_1 u_scan_out_gate1 (
    .A(1'b0),
    .B(test_mode),
    .X(scan_out[1])
  );

endmodule
