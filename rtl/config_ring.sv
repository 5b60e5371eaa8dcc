module config_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_din,
  input  logic        ring_load,
  output logic        ring_dout,
  input  logic        clk,
  input  logic        cfg_rst_n,
  input  logic        test_mode,
  input  logic        core_in_reset,
  input  logic        integrating,
  input  logic        frame_busy,
  input  logic        gate_level,
  input  logic        rd_div_high,
  input  logic [15:0] bin_number,
  output logic [15:0] channel_en,
  output logic        snap_en,
  output logic        core_reset_req,
  output logic        word_gate_low,
  output logic        shadow_load,
  output logic        core_load
);

  logic [31:0] ring_word;
  logic [31:0] status_word;
  logic        refuse;
  logic        update_pending;
  logic [15:0] shadow_channel_en;
  logic        shadow_snap_en;
  logic        shadow_core_reset;
  logic        update_toggle;
  logic        update_ack_sync;
  logic        core_ready_sync;
  logic        core_in_reset_seen;
  logic        status_toggle_sync;
  logic        status_ack;
  logic [26:0] status_copy;
  logic [2:0]  revision;

  logic        update_toggle_sync;
  logic        update_seen;
  logic        reset_word;
  logic        update_arrived;
  logic        update_ack;
  logic        word_done;
  logic        reset_start;
  logic        reset_done;
  logic        reset_pending;
  logic        reset_pulse;
  logic [3:0]  reset_timer;
  logic [7:0]  applied;
  logic        status_ack_sync;
  logic        status_toggle;
  logic [26:0] status_hold;

  // ring shift register
  assign update_pending = update_toggle != update_ack_sync;
  assign refuse = !core_ready_sync || update_pending;
  // a commanded reset is shorter than the status handshake, so the ring shows it
  // from its own load until the core acknowledges the end of the reset
  assign core_in_reset_seen = !core_ready_sync || (update_pending && shadow_core_reset);
  assign status_word = {status_copy[26:3], revision, status_copy[2:0], refuse, core_in_reset_seen};

  // revision number, status bits 7:5, changed by metal alone
  revision_cell #(.VALUE(1'b0)) u_revision0 (.value(revision[0]));
  revision_cell #(.VALUE(1'b1)) u_revision1 (.value(revision[1]));
  revision_cell #(.VALUE(1'b0)) u_revision2 (.value(revision[2]));

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_word <= 32'd0;
    end else if (ring_load) begin
      ring_word <= status_word;
    end else begin
      ring_word <= {ring_din, ring_word[31:1]};
    end
  end

  assign ring_dout = ring_word[0];
  assign word_gate_low = ring_word[18];

  // ring shadow registers
  // gate_low's shadow and core copies are spare cells in corr_core, loaded by these enables
  assign shadow_load = ring_load && !refuse;
  assign core_load = update_arrived && !shadow_core_reset;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shadow_channel_en <= 16'hffff;
      shadow_snap_en <= 1'b1;
      shadow_core_reset <= 1'b0;
      update_toggle <= 1'b0;
    end else if (ring_load && !refuse) begin
      shadow_channel_en <= ring_word[15:0];
      shadow_snap_en <= ring_word[16];
      shadow_core_reset <= ring_word[17];
      update_toggle <= !update_toggle;
    end
  end

  // ring status copy
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_copy <= 27'd0;
      status_ack <= 1'b0;
    end else if (status_toggle_sync != status_ack) begin
      status_copy <= status_hold;
      status_ack <= status_toggle_sync;
    end
  end

  // crossings
  sync_2ff u_update_sync (
    .clk  (clk),
    .rst_n(cfg_rst_n),
    .d    (update_toggle),
    .q    (update_toggle_sync)
  );

  sync_2ff u_update_ack_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (update_ack),
    .q    (update_ack_sync)
  );

  sync_2ff u_status_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (status_toggle),
    .q    (status_toggle_sync)
  );

  sync_2ff u_status_ack_sync (
    .clk  (clk),
    .rst_n(cfg_rst_n),
    .d    (status_ack),
    .q    (status_ack_sync)
  );

  // the synchronizer clears to "not ready", so a load in the first ring clocks
  // after RST_N is refused even while clk is stopped
  sync_2ff u_core_ready_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (!core_in_reset),
    .q    (core_ready_sync)
  );

  // update into the core
  // the datapath reset clears rd_clk at once, so a core_reset word waits for an edge at
  // which rd_clk falls. taken while rd_clk rises, it would cut the high phase short.
  assign reset_word = shadow_core_reset && !test_mode;
  assign update_arrived = update_toggle_sync != update_seen && !(reset_word && !rd_div_high);
  assign reset_start = update_arrived && reset_word;

  always_ff @(posedge clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      update_seen <= 1'b0;
      channel_en <= 16'hffff;
      snap_en <= 1'b1;
    end else if (update_arrived) begin
      update_seen <= update_toggle_sync;
      if (!shadow_core_reset) begin
        channel_en <= shadow_channel_en;
        snap_en <= shadow_snap_en;
      end
    end
  end

  // core reset pulse, 16 cycles
  always_ff @(posedge clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      reset_pulse <= 1'b0;
      reset_timer <= 4'd0;
    end else if (test_mode) begin
      reset_pulse <= 1'b0;
      reset_timer <= 4'd0;
    end else if (reset_start) begin
      reset_pulse <= 1'b1;
      reset_timer <= 4'd15;
    end else if (reset_pulse) begin
      if (reset_timer == 4'd0) begin
        reset_pulse <= 1'b0;
      end else begin
        reset_timer <= reset_timer - 4'd1;
      end
    end
  end

  // scan shift moves arbitrary data through reset_pulse, so test mode masks it after the flop
  assign core_reset_req = reset_pulse && !test_mode;

  // acknowledge and count
  // a core reset is acknowledged only once the core has left reset, so the ring refuses updates throughout it
  assign word_done = update_arrived && !reset_start;
  assign reset_done = reset_pending && !reset_pulse && !core_in_reset;

  always_ff @(posedge clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      reset_pending <= 1'b0;
      update_ack <= 1'b0;
      applied <= 8'd0;
    end else begin
      if (reset_start) begin
        reset_pending <= 1'b1;
      end else if (reset_done) begin
        reset_pending <= 1'b0;
      end

      if (word_done) begin
        update_ack <= update_toggle_sync;
        applied <= applied + 8'd1;
      end else if (reset_done) begin
        update_ack <= update_seen;
        applied <= applied + 8'd1;
      end
    end
  end

  // status request
  always_ff @(posedge clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      status_hold <= 27'd0;
      status_toggle <= 1'b0;
    end else if (status_ack_sync == status_toggle) begin
      status_hold <= {bin_number, applied, gate_level, frame_busy, integrating};
      status_toggle <= !status_toggle;
    end
  end

endmodule
