module update_schedule #(
  parameter int CROSS_LAGS = 8,
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  lead_start,
  input  logic                  issue,
  output logic                  hist_read,
  output logic                  hist_phase,
  output logic [2:0]            hist_stage,
  output logic [2:0]            hist_lag,
  output logic                  update_valid,
  output logic [7:0]            update_index,
  output logic                  coarse_phase,
  output logic [2:0]            coarse_stage,
  output logic                  close_step,
  output logic [LANES-1:0]      lane_coarse,
  output logic [LANES-1:0]      lane_delayed_partner,
  output logic [LANES-1:0][2:0] lane_tap,
  output logic [LANES-1:0][3:0] lane_undelayed,
  output logic [LANES-1:0]      lane_partner,
  output logic [LANES-1:0][2:0] lane_stage,
  output logic [LANES-1:0]      lane_load,
  output logic [LANES-1:0]      lane_step
);

  localparam int CROSS_FIRST = 16;
  localparam int COARSE_FIRST = CROSS_FIRST + 15 * CROSS_LAGS;
  localparam int UPDATES = COARSE_FIRST + 112;

  logic [3:0] lead_cycle;
  logic [7:0] lead_index;
  logic [3:0] lead_pair;
  logic       lead_update;
  logic       lead_fine;
  logic       lead_coarse;
  logic [2:0] lead_tap;
  logic       step_stage;

  logic       next_update;
  logic [7:0] next_index;
  logic [2:0] next_tap;
  logic [3:0] next_pair;
  logic       next_phase;
  logic [2:0] next_stage;
  logic       next_fine;
  logic       next_coarse;
  logic       next_coarse_phase;
  logic [2:0] next_coarse_stage;
  logic       next_load;
  logic       next_step;
  logic       slot_update;

  // counters two slots ahead, restarted for every bin
  assign lead_update = lead_cycle != 4'd10 && lead_index < 8'(UPDATES);
  assign lead_fine = lead_index < 8'(CROSS_FIRST);
  assign lead_coarse = lead_index >= 8'(COARSE_FIRST);
  assign lead_tap = lead_fine ? lead_index[2:0] : hist_lag;
  assign step_stage = lead_update && lead_coarse && hist_lag == 3'd7;
  assign hist_read = issue && lead_update && lead_coarse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_cycle <= '0;
      lead_index <= '0;
      lead_pair <= '0;
      hist_lag <= '0;
      hist_stage <= '0;
      hist_phase <= 1'b0;
    end else if (lead_start) begin
      lead_cycle <= '0;
      lead_index <= '0;
      lead_pair <= '0;
      hist_lag <= '0;
      hist_stage <= '0;
      hist_phase <= 1'b0;
    end else begin
      lead_cycle <= lead_cycle == 4'd10 ? 4'd0 : lead_cycle + 4'd1;
      lead_index <= lead_index + 8'(lead_update);
      if (lead_update && !lead_fine && !lead_coarse) begin
        if (hist_lag == 3'(CROSS_LAGS - 1)) begin
          hist_lag <= '0;
          lead_pair <= lead_pair + 4'd1;
        end else begin
          hist_lag <= hist_lag + 3'd1;
        end
      end else if (lead_update && lead_coarse) begin
        hist_lag <= hist_lag + 3'd1;
      end
      if (step_stage) begin
        hist_stage <= hist_stage == 3'd6 ? 3'd0 : hist_stage + 3'd1;
        hist_phase <= hist_phase ^ (hist_stage == 3'd6);
      end
    end
  end

  // one slot ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_update <= 1'b0;
    end else begin
      next_update <= lead_update;
    end
  end

  always_ff @(posedge clk) begin
    next_index <= lead_index;
    next_tap <= lead_tap;
    next_pair <= lead_pair;
    next_phase <= hist_phase;
    next_stage <= hist_stage;
  end

  // The fine slots also close the coarse stages. Index 0 and 8 load the new bin of stage 1 for phase a and b,
  // and the next seven indices each take one stage through the lanes' now select.
  assign next_fine = next_index < 8'(CROSS_FIRST);
  assign next_coarse = next_index >= 8'(COARSE_FIRST);
  assign next_coarse_phase = next_fine ? next_index[3] : next_phase;
  assign next_coarse_stage = next_fine ? next_index[2:0] - 3'd1 : next_stage;
  assign next_load = next_update && next_fine && next_index[2:0] == 3'd0;
  assign next_step = next_update && next_fine && next_index[2:0] != 3'd0;

  // the slot, decoded a slot early and kept apart from the lane copies below
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_update <= 1'b0;
      close_step <= 1'b0;
    end else begin
      slot_update <= next_update;
      close_step <= next_step;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    update_index <= next_index;
    coarse_phase <= next_coarse_phase;
    coarse_stage <= next_coarse_stage;
  end

  assign update_valid = issue && slot_update;

  // Every lane gets its own copy of the slot's selects, so that its operand muxes read a register of their own
  // rather than one schedule register that fans out to all lanes. The copies are kept because synthesis would
  // otherwise merge registers that share an input.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam logic [3:0] OWN = 4'(lane);
    localparam logic [3:0] PARTNER = 4'(15 - lane);

    logic [4:0] pair_offset;
    logic       low_pair;
    logic [3:0] cross_channel;

    // cross pair q is (q, lane) below the lane number, else (q - lane, 15 - lane)
    assign pair_offset = {1'b0, next_pair} - {1'b0, OWN};
    assign low_pair = pair_offset[4];
    assign cross_channel = low_pair ? next_pair : pair_offset[3:0];

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_load[lane] <= 1'b0;
        lane_step[lane] <= 1'b0;
      end else begin
        lane_load[lane] <= next_load;
        lane_step[lane] <= next_step;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      lane_coarse[lane] <= next_coarse;
      lane_delayed_partner[lane] <= next_fine ? next_index[3] : !low_pair;
      lane_tap[lane] <= next_tap;
      lane_undelayed[lane] <= next_fine ? (next_index[3] ? PARTNER : OWN) : cross_channel;
      lane_partner[lane] <= next_coarse_phase ^ (lane >= 4);
      lane_stage[lane] <= next_coarse_stage;
    end
  end

  // a cross lag indexes one of the eight taps, and four cross lags need a six-lane schedule
  assert property (@(posedge clk) CROSS_LAGS >= 5 && CROSS_LAGS <= 8);

endmodule
