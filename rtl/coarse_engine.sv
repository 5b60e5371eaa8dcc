module coarse_engine (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 bin_last,
  input  logic [6:0]           bin_low,
  input  logic [15:0][3:0]     newest,
  input  logic [15:0][3:0]     previous,
  input  logic                 hist_read,
  input  logic                 hist_phase,
  input  logic [2:0]           hist_stage,
  input  logic [2:0]           hist_lag,
  input  logic                 coarse_phase,
  input  logic [2:0]           coarse_stage,
  input  logic                 close_step,
  input  logic [7:0]           lane_partner,
  input  logic [7:0][2:0]      lane_stage,
  input  logic [7:0]           lane_load,
  input  logic [7:0]           lane_step,
  output logic [7:0][11:0]     now_operand,
  output logic [7:0][11:0]     hist_operand
);

  localparam int CHANNELS = 16;
  localparam int STAGES = 7;
  localparam int LANES = 8;

  logic                   first_slot;
  logic [STAGES-1:0]      closing;
  logic [STAGES-1:0]      closed;
  logic [STAGES-1:0][3:0] stage_position;
  logic [STAGES-1:0]      stage_filled;
  logic [11:0]            now_value [CHANNELS][STAGES];
  logic [LANES-1:0][10:0] lane_total;

  logic                   hist_write;
  logic [2:0]             access_stage;
  logic [3:0]             access_position;
  logic [3:0]             distance;
  logic [7:0]             hist_address;
  logic                   lead_keep;
  logic                   next_keep;
  logic                   keep;
  logic [3:0][11:0]       h0_write_data;
  logic [3:0][11:0]       h1_write_data;
  logic [3:0][11:0]       h0_read_data;
  logic [3:0][11:0]       h1_read_data;

  // stages that close at the boundary
  assign closing[0] = bin_low[0];
  for (genvar s = 1; s < STAGES; s++) begin : g_closing
    assign closing[s] = closing[s-1] && bin_low[s];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_slot <= 1'b0;
      closed <= '0;
    end else begin
      first_slot <= bin_last;
      if (bin_last) begin
        closed <= closing;
      end
    end
  end

  // lanes: now select, running total of the closing stages, history field
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        partner;
    logic [3:0]  newest_count;
    logic [3:0]  previous_count;
    logic [10:0] closing_sum;
    logic [10:0] step_sum;
    logic [10:0] total;
    logic [11:0] field;

    assign partner = lane_partner[lane];
    assign now_operand[lane] = partner ? now_value[15-lane][lane_stage[lane]] : now_value[lane][lane_stage[lane]];

    // A closing stage holds the sum of the two newest bins of the stage below, so the new bin of stage s is
    // taps 0 and 1 plus the old now values of stages 1 to s-1. No open-bin counts are kept.
    assign newest_count = partner ? newest[15-lane] : newest[lane];
    assign previous_count = partner ? previous[15-lane] : previous[lane];
    // the now value comes through the stage select late in the cycle, so its sum has a prefix adder
    prefix_adder #(.WIDTH(11)) u_closing_add (
      .a(total),
      .b(now_operand[lane][10:0]),
      .sum(closing_sum)
    );

    assign step_sum = lane_load[lane] ? 11'(newest_count) + 11'(previous_count) : closing_sum;

    // the adder's own structure against the plain sum, in every cycle and not only in the closing steps
    assert property (@(posedge clk) disable iff (!rst_n) closing_sum == total + 11'(now_operand[lane]));

    always_ff @(posedge clk) begin
      if (lane_load[lane] || lane_step[lane]) begin
        total <= step_sum;
      end
    end

    assign lane_total[lane] = total;

    // channel lane is in h0, channel 15 - lane in h1
    assign field = partner ? h1_read_data[3 - lane % 4] : h0_read_data[lane % 4];

    // bit 11 of a field is always written 0, so the multiplier sees 11 bits
    assign hist_operand[lane] = keep ? {1'b0, field[10:0]} : 12'd0;
  end

  // now values and close counters. A stage-s count stays below 15 x 2^s, so it never reaches 4,095.
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int WIDTH = s + 5;

    logic       stage_step;
    logic [3:0] position;
    logic       filled;

    assign stage_step = close_step && closed[s] && coarse_stage == 3'(s);

    // phase a loads channels 0 to 3 and 8 to 11 and phase b the others, each half behind a gate of its own
    for (genvar phase = 0; phase < 2; phase++) begin : g_phase
      logic gclk;

      clock_gate u_gate (
        .clk,
        .enable(stage_step && coarse_phase == 1'(phase)),
        .test_enable(scan_en),
        .gclk
      );

      for (genvar member = 0; member < 8; member++) begin : g_member
        localparam int CHANNEL = member / 4 * 8 + phase * 4 + member % 4;
        localparam int LANE = CHANNEL < 8 ? CHANNEL : 15 - CHANNEL;

        logic [WIDTH-1:0] count;

        always_ff @(posedge gclk or negedge rst_n) begin
          if (!rst_n) begin
            count <= '0;
          end else begin
            count <= WIDTH'(lane_total[LANE]);
          end
        end

        assign now_value[CHANNEL][s] = 12'(count);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        position <= '0;
        filled <= 1'b0;
      end else if (first_slot && closed[s]) begin
        position <= position + 4'd1;
        filled <= filled || position == 4'd11;
      end
    end

    assign stage_position[s] = position;
    assign stage_filled[s] = filled;
  end

  // history words: group 0 in phase a, group 1 in phase b
  assign h0_write_data = coarse_phase ? {12'(lane_total[7]), 12'(lane_total[6]), 12'(lane_total[5]), 12'(lane_total[4])}
                                      : {12'(lane_total[3]), 12'(lane_total[2]), 12'(lane_total[1]), 12'(lane_total[0])};
  assign h1_write_data = coarse_phase ? {12'(lane_total[0]), 12'(lane_total[1]), 12'(lane_total[2]), 12'(lane_total[3])}
                                      : {12'(lane_total[4]), 12'(lane_total[5]), 12'(lane_total[6]), 12'(lane_total[7])};

  // close writes in the fine slots, reads two slots ahead of their update
  assign hist_write = close_step && closed[coarse_stage];
  assign access_stage = hist_write ? coarse_stage : hist_stage;
  assign access_position = stage_position[access_stage];
  assign distance = hist_write ? 4'd0 : 4'd4 + 4'(hist_lag);
  assign hist_address = {hist_write ? coarse_phase : hist_phase, access_stage, access_position - distance};

  // a lag reads zero until its stage has closed more often than the lag
  assign lead_keep = stage_filled[access_stage] || access_position > distance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_keep <= 1'b0;
      keep <= 1'b0;
    end else begin
      next_keep <= lead_keep;
      keep <= next_keep;
    end
  end

  hist_ram u_h0 (
    .clk,
    .en(hist_read || hist_write),
    .wr(hist_write),
    .addr(hist_address),
    .wr_data(h0_write_data),
    .rd_data(h0_read_data)
  );

  hist_ram u_h1 (
    .clk,
    .en(hist_read || hist_write),
    .wr(hist_write),
    .addr(hist_address),
    .wr_data(h1_write_data),
    .rd_data(h1_read_data)
  );

  // one access a cycle on each history SRAM
  assert property (@(posedge clk) disable iff (!rst_n) !(hist_read && hist_write));

endmodule
