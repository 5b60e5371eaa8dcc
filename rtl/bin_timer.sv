module bin_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_active,
  input  logic        frame_busy,
  output logic        bin_last,
  output logic        lead_start,
  output logic [31:0] bin_number,
  output logic        integrating,
  output logic        first_bin,
  output logic        snap_start,
  output logic        frame_start,
  output logic [31:0] frame_start_bin,
  output logic [31:0] frame_bins
);

  localparam int BIN_CYCLES = 272;
  localparam int SCHEDULE_LEAD = 2;
  localparam int DRAIN_CYCLES = 6;

  logic [8:0] slot;
  logic       gate_seen;
  logic       begin_integration;
  logic       drained;
  logic       draining;

  // slots and bins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      bin_last <= 1'b0;
      lead_start <= 1'b0;
      bin_number <= '0;
    end else begin
      slot <= bin_last ? 9'd0 : slot + 9'd1;
      bin_last <= slot == 9'(BIN_CYCLES - 2);
      lead_start <= slot == 9'(BIN_CYCLES - SCHEDULE_LEAD - 2);
      bin_number <= bin_number + 32'(bin_last);
    end
  end

  // integration, decided at the boundary
  // a bin is a data bin when GATE was seen high at the boundary that began it, so
  // issue follows the sampled level one boundary late
  assign begin_integration = gate_seen && !integrating && !frame_busy;
  assign drained = slot == 9'(DRAIN_CYCLES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_seen <= 1'b0;
      integrating <= 1'b0;
      first_bin <= 1'b0;
      draining <= 1'b0;
    end else if (bin_last) begin
      gate_seen <= gate_active;
      integrating <= begin_integration || (integrating && gate_seen);
      first_bin <= begin_integration;
      draining <= integrating && !gate_seen;
    end else if (drained) begin
      draining <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_start <= 1'b0;
      frame_start <= 1'b0;
      frame_start_bin <= '0;
    end else begin
      snap_start <= bin_last && first_bin && gate_seen;
      frame_start <= draining && drained;
      if (bin_last && begin_integration) begin
        frame_start_bin <= bin_number;
      end
    end
  end

  // issue bins run from the start bin + 1 to the bin before the current one
  assign frame_bins = bin_number + ~frame_start_bin;

endmodule
