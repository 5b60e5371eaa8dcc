module tap_line (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  bin_last,
  input  logic [15:0][3:0]      bin_count,
  output logic [7:0][15:0][3:0] taps
);

  // one gate for each channel pair that a lane delays, so that the gate sits among its registers
  for (genvar pair = 0; pair < 8; pair++) begin : g_pair
    localparam int OWN = pair;
    localparam int PARTNER = 15 - pair;

    logic                 gclk;
    logic [7:0][1:0][3:0] line;

    clock_gate u_gate (
      .clk,
      .enable(bin_last),
      .test_enable(scan_en),
      .gclk
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        line <= '0;
      end else begin
        line <= {line[6:0], bin_count[PARTNER], bin_count[OWN]};
      end
    end

    for (genvar k = 0; k < 8; k++) begin : g_tap
      assign taps[k][OWN] = line[k][0];
      assign taps[k][PARTNER] = line[k][1];
    end
  end

endmodule
