`timescale 1ns/1ps

// Lane testbench that holds the lane out of reset with its clock running and no tile.
module fbc_lane_idle_tb;

  localparam int RESET_EDGES = 8;
  localparam int SETTLE_EDGES = 40;
  localparam int IDLE_EDGES = 4000;

  // CLOCK
  real  period_ns;
  real  high_ns;
  logic clk_core;

  task automatic run_clock();
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  endtask

  // LANE
  logic         rst_core_n;
  logic         in_valid;
  logic [127:0] in_data;
  logic         in_credit;
  logic         out_ready;
  logic [4:0]   out_size;
  logic         out_raw;
  logic         out_valid;
  logic [255:0] out_data;
  logic         out_last;
  logic         out_credit;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  fbc_lane dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_credit  (in_credit),
    .out_ready  (out_ready),
    .out_size   (out_size),
    .out_raw    (out_raw),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_last   (out_last),
    .out_credit (out_credit),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN
  // The outputs are judged from the third edge after reset, when the lane's
  // registered reset has acted; the power window opens after the settling
  // edges.
  int edge_count;
  int faults;

  always @(posedge clk_core) begin
    edge_count++;
    if (edge_count == RESET_EDGES)
      rst_core_n <= 1'b1;
    if (edge_count > 2 && (in_credit !== 1'b0 || out_ready !== 1'b0 || out_valid !== 1'b0 || out_last !== 1'b0)) begin
      faults++;
      $error("edge %0d: the idle lane drives in_credit %b out_ready %b out_valid %b out_last %b", edge_count,
             in_credit, out_ready, out_valid, out_last);
    end
    if (edge_count == RESET_EDGES + SETTLE_EDGES)
      $display("FIGURE idle_start_ns %0d", int'($realtime));
    if (edge_count == RESET_EDGES + SETTLE_EDGES + IDLE_EDGES) begin
      $display("FIGURE idle_end_ns %0d", int'($realtime));
      if (faults == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d faults", faults);
      $finish;
    end
  end

  initial begin
    clk_core = 1'b0;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    edge_count = 0;
    faults = 0;
    rst_core_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    out_credit = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    fork
      run_clock();
    join_none
  end

endmodule
