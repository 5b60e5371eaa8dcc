`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 50.0;

  logic clk;
  logic [1:0] scan_in;
  wire [1:0] scan_out;
  wire ring_dout;
  wire [7:0] rd_data;
  wire rd_valid;
  wire rd_frame;
  wire rd_clk;

  jinhua_corr dut (
    .pulse(16'h0000),
    .clk(clk),
    .rst_n(1'b1),
    .gate(1'b0),
    .ring_clk(1'b0),
    .ring_din(1'b0),
    .ring_load(1'b0),
    .ring_dout(ring_dout),
    .rd_data(rd_data),
    .rd_valid(rd_valid),
    .rd_frame(rd_frame),
    .rd_clk(rd_clk),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "scan_chains.svh"

  localparam int WINDOW = (LENGTH0 > LENGTH1) ? LENGTH0 : LENGTH1;
  localparam int CYCLES = 4 * WINDOW + 8;

  // a single 1 first, so that its delay gives the length, then 0101 and 0011
  // chain 1 takes the inverted patterns and its 1 two cycles later, so swapped chains show
  function automatic logic stream(int chain, int t);
    logic value;
    if (t < WINDOW) return t == 3 + 2 * chain;
    if (t < 2 * WINDOW) value = t % 2;
    else if (t < 3 * WINDOW) value = (t / 2) % 2;
    else value = 0;
    return value ^ chain;
  endfunction

  int length[2];
  bit inverted[2];
  int measured[2];
  int mismatches[2];
  int first_mismatch[2];
  int reset_changes;
  bit watching;
  logic sampled;
  logic expected;

  always @(reset_level) if (watching) reset_changes++;

  initial begin
    length[0] = LENGTH0;
    length[1] = LENGTH1;
    inverted[0] = INVERTED0;
    inverted[1] = INVERTED1;
    for (int chain = 0; chain < 2; chain++) begin
      measured[chain] = -1;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    reset_changes = 0;
    watching = 0;
    clk = 1'b0;
    scan_in = 2'b00;
    #(PERIOD);

    // edge at the start of each cycle, scan_in changes after the falling edge
    for (int t = 0; t < CYCLES; t++) begin
      clk = 1'b1;
      #(0.4 * PERIOD);
      if (t == 2) begin
        watching = 1;
        if (reset_level !== {RESET_NETS{1'b1}}) reset_changes++;
      end
      for (int chain = 0; chain < 2; chain++) begin
        sampled = scan_out[chain] ^ inverted[chain];
        if (measured[chain] < 0 && t > 3 + 2 * chain && t < 2 * WINDOW && sampled === 1'b1)
          measured[chain] = t - (3 + 2 * chain);
        if (t >= length[chain]) begin
          expected = stream(chain, t - length[chain]);
          if (sampled !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = t;
          end
        end
      end
      #(0.1 * PERIOD);
      clk = 1'b0;
      #(0.1 * PERIOD);
      scan_in[0] = stream(0, t);
      scan_in[1] = stream(1, t);
      #(0.4 * PERIOD);
    end

    for (int chain = 0; chain < 2; chain++)
      $display("SCAN chain %0d length %0d traced, %0d measured, %0d of %0d bits wrong (first at cycle %0d)", chain,
               length[chain], measured[chain], mismatches[chain], CYCLES - length[chain], first_mismatch[chain]);
    $display("SCAN reset nets changed %0d times during the shift", reset_changes);
    if (mismatches[0] == 0 && mismatches[1] == 0 && measured[0] == length[0] && measured[1] == length[1] &&
        reset_changes == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
