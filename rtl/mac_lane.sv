module mac_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        e1_valid,
  input  logic        e1_clear,
  input  logic [7:0]  e1_addr,
  input  logic [11:0] e1_a,
  input  logic [11:0] e1_b,
  input  logic        ro_read,
  input  logic        ro_bank,
  input  logic [7:0]  ro_addr,
  output logic [31:0] bank_data
);

  logic        gclk;
  logic        busy;
  logic        e2_valid;
  logic        e3_valid;
  logic        e4_valid;
  logic        e2_clear;
  logic        e3_clear;
  logic [7:0]  e2_addr;
  logic [7:0]  e3_addr;
  logic [7:0]  e4_addr;
  logic [11:0] e2_a;
  logic [11:0] e2_b;
  logic [23:0] e3_product;
  logic [31:0] e4_sum;
  logic        read_enable;
  logic [7:0]  read_addr;

  // clock runs while an update is in flight
  assign busy = e1_valid || e2_valid || e3_valid || e4_valid;

  clock_gate u_gate (
    .clk,
    .enable(busy),
    .test_enable(scan_en),
    .gclk
  );

  // multiply, then read-modify-write
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      e4_valid <= 1'b0;
    end else begin
      e2_valid <= e1_valid;
      e3_valid <= e2_valid;
      e4_valid <= e3_valid;
    end
  end

  always_ff @(posedge gclk) begin
    e2_clear <= e1_clear;
    e2_addr <= e1_addr;
    e2_a <= e1_a;
    e2_b <= e1_b;
    e3_clear <= e2_clear;
    e3_addr <= e2_addr;
    e3_product <= 24'(e2_a) * 24'(e2_b);
    e4_addr <= e3_addr;
    e4_sum <= e3_clear ? 32'(e3_product) : bank_data + 32'(e3_product);
  end

  // port a: updates first, readout in the free slots
  assign read_enable = e1_valid || (ro_read && ro_bank);
  assign read_addr = e1_valid ? e1_addr : ro_addr;

  acc_bank u_bank (
    .clk,
    .rd_en(read_enable),
    .rd_addr(read_addr),
    .rd_data(bank_data),
    .wr_en(e4_valid),
    .wr_addr(e4_addr),
    .wr_data(e4_sum)
  );

  // lane stages follow e1 whether or not the clock is gated
  assert property (@(posedge clk) disable iff (!rst_n) e2_valid == $past(e1_valid));
  assert property (@(posedge clk) disable iff (!rst_n) e3_valid == $past(e2_valid));
  assert property (@(posedge clk) disable iff (!rst_n) e4_valid == $past(e3_valid));

  // the 2P macro has no collision logic
  assert property (@(posedge clk) disable iff (!rst_n) !(e4_valid && !e1_valid && ro_read && ro_bank && ro_addr == e4_addr));

endmodule
