module gate_duty_probe (
  input logic clk,
  input logic enable
);

  longint cycles;
  longint open_cycles;
  longint window_cycles;
  longint window_open_cycles;
  bit     in_window;

  // the bench sets its window times a few slots ahead of the GATE edges
  always @(posedge clk) begin
    in_window = jinhua_corr_tb.workload_from > 0 && $realtime >= jinhua_corr_tb.workload_from &&
                (jinhua_corr_tb.workload_to == 0 || $realtime < jinhua_corr_tb.workload_to);
    cycles++;
    open_cycles += longint'(enable);
    if (in_window) begin
      window_cycles++;
      window_open_cycles += longint'(enable);
    end
  end

  final $display("DUTY %m %0d %0d %0d %0d", cycles, open_cycles, window_cycles, window_open_cycles);

endmodule

bind clock_gate gate_duty_probe u_duty_probe (.clk(clk), .enable(enable));
