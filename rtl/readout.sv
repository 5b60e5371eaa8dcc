module readout #(
  parameter int CROSS_LAGS = 8,
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic                   snap_en,
  input  logic [31:0]            bin_number,
  input  logic                   integrating,
  input  logic                   snap_start,
  input  logic                   frame_start,
  input  logic [31:0]            frame_start_bin,
  input  logic [31:0]            frame_bins,
  output logic                   frame_busy,
  input  logic                   slot_free,
  input  logic [7:0]             slot_write_addr,
  input  logic                   slot_write_valid,
  output logic                   ro_read,
  output logic [7:0]             ro_addr,
  output logic [LANES-1:0]       ro_banks,
  input  logic [LANES-1:0][31:0] bank_rd_data,
  output logic [7:0]             rd_data,
  output logic                   rd_valid,
  output logic                   rd_frame,
  output logic                   rd_clk,
  output logic                   rd_div_high
);

  localparam int LAST_ADDRESS = 127 + 15 * CROSS_LAGS;
  localparam int FIFO_BYTES = 16;
  localparam logic [7:0] SNAP_MARK = 8'h5a;
  localparam logic [7:0] FRAME_MARK = 8'ha5;

  typedef enum logic [2:0] {
    IDLE,
    SNAP_HEADER,
    SNAP_READ,
    FRAME_HEADER,
    FRAME_LENGTH,
    FRAME_READ,
    FRAME_DRAIN
  } state_t;

  state_t                        state;
  logic [7:0]                    read_addr;
  logic [2:0]                    read_bank;
  logic                          snap_armed;
  logic                          snap_begin;
  logic [7:0]                    snap_sequence;
  logic [15:0]                   snap_bin;
  logic                          frame_pending;
  logic [31:0]                   frame_first_bin;
  logic [31:0]                   frame_length;
  logic                          frame_done;

  logic                          in_flight;
  logic                          write_hit;
  logic                          slot_usable;
  logic                          snap_issue;
  logic                          frame_issue;
  logic [7:0][7:0]               header;
  logic [3:0]                    header_bytes;
  logic                          header_push;
  logic [4:0]                    issue_bytes;

  logic                          ro_frame;
  logic [2:0]                    ro_bank;
  logic                          fetch1_valid;
  logic                          fetch1_frame;
  logic [2:0]                    fetch1_bank;
  logic                          fetch2_valid;
  logic                          fetch2_frame;
  logic [2:0]                    fetch2_bank;

  logic [LANES-1:0][7:0]         top_bytes;
  logic [31:0]                   frame_word;
  logic [7:0][7:0]               write_data;
  logic [3:0]                    write_count;
  logic                          write_frame;
  logic [FIFO_BYTES-1:0][7:0]    fifo_data;
  logic [FIFO_BYTES-1:0]         fifo_frame;
  logic [3:0]                    write_pointer;
  logic [3:0]                    read_pointer;
  logic [4:0]                    fifo_count;
  logic [4:0]                    reserved;
  logic                          pop;
  logic                          request_gclk;
  logic                          fifo_gclk;

  logic                          divider_q;
  logic                          rd_div;
  logic                          rd_div_n;
  logic [1:0]                    output_clk;
  logic                          load_edge;
  logic [7:0]                    stage_data;
  logic                          stage_valid;
  logic                          stage_frame;
  logic                          port_valid;

  // read slot choice
  assign in_flight = ro_read || fetch1_valid || fetch2_valid;
  assign write_hit = slot_write_valid && slot_write_addr == read_addr;
  assign slot_usable = slot_free && !write_hit;
  assign snap_issue = state == SNAP_READ && slot_usable && reserved <= 5'(FIFO_BYTES - LANES);
  assign frame_issue = state == FRAME_READ && slot_usable && reserved <= 5'(FIFO_BYTES - 4);

  // record headers
  always_comb begin
    case (state)
      SNAP_HEADER: begin
        header = {32'd0, snap_bin, snap_sequence, SNAP_MARK};
        header_bytes = 4'd4;
      end
      FRAME_HEADER: begin
        header = {16'd0, frame_first_bin, 8'(CROSS_LAGS), FRAME_MARK};
        header_bytes = 4'd6;
      end
      FRAME_LENGTH: begin
        header = {32'd0, frame_length};
        header_bytes = 4'd4;
      end
      default: begin
        header = '0;
        header_bytes = 4'd0;
      end
    endcase
  end

  // a header goes straight into the fifo, so it waits until no read is in flight to keep byte order
  assign header_push = header_bytes != 4'd0 && !in_flight && reserved <= 5'(FIFO_BYTES) - 5'(header_bytes);

  always_comb begin
    issue_bytes = 5'd0;
    if (snap_issue) begin
      issue_bytes = 5'(LANES);
    end else if (frame_issue) begin
      issue_bytes = 5'd4;
    end else if (header_push) begin
      issue_bytes = 5'(header_bytes);
    end
  end

  // sequencer
  assign snap_begin = integrating && snap_en && (snap_armed || snap_start);
  assign frame_done = !in_flight && fifo_count == 5'd0 && !stage_valid && !port_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      read_addr <= 8'd0;
      read_bank <= 3'd0;
      snap_armed <= 1'b0;
      snap_sequence <= 8'd0;
      snap_bin <= 16'd0;
      frame_pending <= 1'b0;
      frame_busy <= 1'b0;
      frame_first_bin <= 32'd0;
      frame_length <= 32'd0;
    end else begin
      if (snap_start) begin
        snap_armed <= 1'b1;
      end else if (!integrating) begin
        snap_armed <= 1'b0;
      end

      if (frame_start) begin
        frame_pending <= 1'b1;
        frame_busy <= 1'b1;
        frame_first_bin <= frame_start_bin;
        frame_length <= frame_bins;
      end

      case (state)
        IDLE: begin
          if (frame_pending) begin
            frame_pending <= 1'b0;
            state <= FRAME_HEADER;
          end else if (snap_begin) begin
            snap_bin <= bin_number[15:0];
            state <= SNAP_HEADER;
          end
        end
        SNAP_HEADER: begin
          if (header_push) begin
            snap_sequence <= snap_sequence + 8'd1;
            state <= SNAP_READ;
          end
        end
        SNAP_READ: begin
          if (snap_issue) begin
            if (read_addr == 8'(LAST_ADDRESS)) begin
              read_addr <= 8'd0;
              state <= IDLE;
            end else begin
              read_addr <= read_addr + 8'd1;
            end
          end
        end
        FRAME_HEADER: begin
          if (header_push) begin
            state <= FRAME_LENGTH;
          end
        end
        FRAME_LENGTH: begin
          if (header_push) begin
            state <= FRAME_READ;
          end
        end
        FRAME_READ: begin
          if (frame_issue) begin
            if (read_bank == 3'(LANES - 1)) begin
              read_bank <= 3'd0;
              if (read_addr == 8'(LAST_ADDRESS)) begin
                read_addr <= 8'd0;
                state <= FRAME_DRAIN;
              end else begin
                read_addr <= read_addr + 8'd1;
              end
            end else begin
              read_bank <= read_bank + 3'd1;
            end
          end
        end
        FRAME_DRAIN: begin
          if (frame_done) begin
            frame_busy <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // bank read request and data return
  clock_gate u_request_gate (
    .clk,
    .enable(snap_issue || frame_issue),
    .test_enable(scan_en),
    .gclk(request_gclk)
  );

  always_ff @(posedge request_gclk or negedge rst_n) begin
    if (!rst_n) begin
      ro_addr <= 8'd0;
      ro_banks <= '0;
      ro_frame <= 1'b0;
      ro_bank <= 3'd0;
    end else begin
      ro_addr <= read_addr;
      ro_frame <= frame_issue;
      ro_bank <= read_bank;
      ro_banks <= frame_issue ? LANES'(1) << read_bank : '1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ro_read <= 1'b0;
      fetch1_valid <= 1'b0;
      fetch1_frame <= 1'b0;
      fetch1_bank <= 3'd0;
      fetch2_valid <= 1'b0;
      fetch2_frame <= 1'b0;
      fetch2_bank <= 3'd0;
    end else begin
      ro_read <= snap_issue || frame_issue;
      fetch1_valid <= ro_read;
      fetch1_frame <= ro_frame;
      fetch1_bank <= ro_bank;
      fetch2_valid <= fetch1_valid;
      fetch2_frame <= fetch1_frame;
      fetch2_bank <= fetch1_bank;
    end
  end

  // fifo write vector
  for (genvar b = 0; b < LANES; b++) begin : g_top_byte
    assign top_bytes[b] = bank_rd_data[b][31:24];
  end

  assign frame_word = bank_rd_data[fetch2_bank];

  always_comb begin
    write_data = header;
    write_count = 4'd0;
    write_frame = state != SNAP_HEADER;
    if (fetch2_valid && fetch2_frame) begin
      write_data = {32'd0, frame_word};
      write_count = 4'd4;
      write_frame = 1'b1;
    end else if (fetch2_valid) begin
      write_data = 64'(top_bytes);
      write_count = 4'(LANES);
      write_frame = 1'b0;
    end else if (header_push) begin
      write_count = header_bytes;
    end
  end

  // byte fifo
  assign load_edge = !divider_q;
  assign pop = load_edge && fifo_count != 5'd0;

  clock_gate u_fifo_gate (
    .clk,
    .enable(write_count != 4'd0),
    .test_enable(scan_en),
    .gclk(fifo_gclk)
  );

  always_ff @(posedge fifo_gclk) begin
    for (int i = 0; i < FIFO_BYTES; i++) begin
      if (4'(unsigned'(i - int'(write_pointer))) < write_count) begin
        fifo_data[i] <= write_data[3'(unsigned'(i - int'(write_pointer)))];
        fifo_frame[i] <= write_frame;
      end
    end
  end

  // reserved counts the bytes in the fifo plus those owed to reads still in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      fifo_count <= 5'd0;
      reserved <= 5'd0;
    end else begin
      write_pointer <= write_pointer + write_count;
      read_pointer <= read_pointer + 4'(pop);
      fifo_count <= fifo_count + 5'(write_count) - 5'(pop);
      reserved <= reserved + issue_bytes - 5'(pop);
    end
  end

  // divided clock and staging
  // port_valid follows rd_valid in the clk domain, so frame_busy can wait for the last byte to leave
  // rd_frame holds through gaps inside a frame and falls after its last byte
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider_q <= 1'b0;
      stage_data <= 8'd0;
      stage_valid <= 1'b0;
      stage_frame <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      divider_q <= !divider_q;
      if (load_edge) begin
        stage_valid <= pop;
        if (pop) begin
          stage_data <= fifo_data[read_pointer];
          stage_frame <= fifo_frame[read_pointer];
        end else if (state == FRAME_DRAIN && !in_flight) begin
          stage_frame <= 1'b0;
        end
      end else begin
        port_valid <= stage_valid;
      end
    end
  end

  // the sdc places generated clock rd_div on this buffer's output
  sg13g2_buf_2 u_rd_div_buf (
    .A(divider_q),
    .X(rd_div)
  );

  assign rd_clk = rd_div;
  assign rd_div_high = divider_q;

  // output registers change half an rd_clk period before the receiver samples. in test
  // mode they run on clk like every other scan flop, five on each mux for the fanout limit.
  sg13g2_inv_2 u_rd_div_inv (
    .A(rd_div),
    .Y(rd_div_n)
  );

  test_clock_mux u_output_clock0 (
    .clk_func(rd_div_n),
    .clk_test(clk),
    .test_mode,
    .clk_out(output_clk[0])
  );

  test_clock_mux u_output_clock1 (
    .clk_func(rd_div_n),
    .clk_test(clk),
    .test_mode,
    .clk_out(output_clk[1])
  );

  always_ff @(posedge output_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      rd_data[4:0] <= 5'd0;
    end else begin
      rd_data[4:0] <= stage_data[4:0];
    end
  end

  always_ff @(posedge output_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      rd_data[7:5] <= 3'd0;
      rd_valid <= 1'b0;
      rd_frame <= 1'b0;
    end else begin
      rd_data[7:5] <= stage_data[7:5];
      rd_valid <= stage_valid;
      rd_frame <= stage_frame;
    end
  end

  // checks
  always @(posedge clk) begin
    if (rst_n) begin
      assert (fifo_count + 5'(write_count) <= 5'(FIFO_BYTES));
      assert (reserved <= 5'(FIFO_BYTES));
      assert (!(snap_issue || frame_issue) || slot_free);
      assert (!(snap_issue || frame_issue) || !(slot_write_valid && slot_write_addr == read_addr));
      assert (!(frame_start && frame_busy));
    end
  end

  // no snapshot read in the first issue bin, whose writes clear the sums
  // 272 cycles back is the same slot of the bin before, where integrating was still low
  assert property (@(posedge clk) disable iff (!rst_n) snap_issue && integrating |-> $past(integrating, 272));

  // an integration starts with no record in progress
  assert property (@(posedge clk) disable iff (!rst_n) $rose(integrating) |-> state == IDLE && !in_flight && fifo_count == 5'd0);

endmodule
