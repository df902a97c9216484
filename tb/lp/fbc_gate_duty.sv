// Clock gate and lane clock counters for the enable table's run.
module fbc_gate_duty (
  /* verilator lint_off UNUSEDSIGNAL */
  input logic clk,
  input logic enable,
  input logic test_enable,
  /* verilator lint_on UNUSEDSIGNAL */
  input logic gated_clk
);

  longint unsigned opened = 0;

  always @(posedge gated_clk) begin
    opened <= opened + 1;
  end

  final begin
    $display("GATE DUTY %m %0d", opened);
  end

endmodule

module fbc_lane_clocks (
  input logic clk_core
);

  longint unsigned clocks = 0;

  always @(posedge clk_core) begin
    clocks <= clocks + 1;
  end

  final begin
    $display("LANE CLOCKS %m %0d", clocks);
  end

endmodule

bind fbc_clock_gate fbc_gate_duty u_duty (.*);
bind fbc_lane fbc_lane_clocks u_clocks (.clk_core (clk_core));
