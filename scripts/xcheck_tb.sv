`timescale 1ns/1ps

module xcheck_tb;

  localparam real PERIOD = 7.352;
  localparam real RING_PERIOD = 100.0;
  localparam int RESET_CYCLES = 20;
  localparam logic [31:0] RESET_WORD = 32'h0001_FFFF;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic gate;
  logic ring_din;
  logic ring_load = 1'b0;
  logic [15:0] pulse;
  wire ring_dout;
  wire [7:0] rd_data;
  wire rd_valid;
  wire rd_frame;
  wire rd_clk;
  wire [1:0] scan_out;

  jinhua_corr dut (
    .pulse(pulse),
    .clk(clk),
    .rst_n(rst_n),
    .gate(gate),
    .ring_clk(ring_clk),
    .ring_din(ring_din),
    .ring_load(ring_load),
    .ring_dout(ring_dout),
    .rd_data(rd_data),
    .rd_valid(rd_valid),
    .rd_frame(rd_frame),
    .rd_clk(rd_clk),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out)
  );

  int cycles;
  int gate_from;
  int gate_to;
  int cycle;
  int unknown;
  int unknown_data;
  int first_unknown;
  int bytes;
  int frame_bytes;
  string first_signal;
  bit checking;
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(0.013);
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // ring data changes away from the ring clock's rising edge. revision 1 ignores GATE until
  // a configuration word is applied, so the reset values are shifted in and loaded once the
  // ring has left reset, and random data follows
  int ring_step = -4;
  always @(negedge ring_clk) begin
    ring_load = 1'b0;
    ring_din = next_random() % 2;
    if (rst_n === 1'b1 && ring_step < 33) begin
      if (ring_step >= 0 && ring_step < 32) ring_din = RESET_WORD[ring_step];
      ring_load = ring_step == 32;
      ring_step++;
    end
  end

  // pulse levels hold 20 ns at least, more than the 16 ns that the pins need
  initial begin
    pulse = 16'h0000;
    #(3.1);
    forever begin
      #(20.0);
      pulse = pulse ^ (next_random() & next_random() & 32'hFFFF);
    end
  end

  function automatic void flag(string name);
    if (unknown == 0) begin
      first_unknown = cycle;
      first_signal = name;
    end
    unknown++;
  endfunction

  // sample in the middle of each clk cycle, away from every edge of clk and ring_clk
  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      if ($isunknown(rd_valid)) flag("rd_valid");
      if ($isunknown(rd_frame)) flag("rd_frame");
      if ($isunknown(rd_clk)) flag("rd_clk");
      if ($isunknown(ring_dout)) flag("ring_dout");
      if ($isunknown(scan_out[0])) flag("scan_out[0]");
      if ($isunknown(scan_out[1])) flag("scan_out[1]");
      if (rd_valid === 1'b1 && $isunknown(rd_data)) begin
        if (unknown_data == 0 && unknown == 0) begin
          first_unknown = cycle;
          first_signal = "rd_data";
        end
        unknown_data++;
      end
    end
  end

  always @(posedge rd_clk) begin
    if (checking && rd_valid === 1'b1) begin
      bytes++;
      if (rd_frame === 1'b1) frame_bytes++;
    end
  end

  initial begin
    random_state = 32'h2545_F491;
    cycles = 24000;
    gate_from = 800;
    gate_to = 1400;
    void'($value$plusargs("cycles=%d", cycles));
    cycle = 0;
    unknown = 0;
    unknown_data = 0;
    first_unknown = -1;
    first_signal = "";
    bytes = 0;
    frame_bytes = 0;
    checking = 0;
    gate = 1'b0;

    // reset asserted from the start, released between clock edges
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    #(1.0);
    rst_n = 1'b1;
    checking = 1;

    // two issue bins, so that a snapshot starts and the full frame follows it
    wait (cycle == gate_from);
    #(1.0);
    gate = 1'b1;
    wait (cycle == gate_to);
    #(1.0);
    gate = 1'b0;
    wait (cycle == cycles);

    $display("XCHECK %0d cycles after reset, %0d bytes (%0d in a frame)", cycles - RESET_CYCLES, bytes, frame_bytes);
    $display("XCHECK %0d unknown control samples, %0d unknown rd_data samples with rd_valid high", unknown,
             unknown_data);
    if (unknown + unknown_data > 0) $display("XCHECK first unknown: %s at cycle %0d", first_signal, first_unknown);
    if (unknown == 0 && unknown_data == 0 && bytes > 0 && frame_bytes > 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule
