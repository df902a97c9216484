`timescale 1ns/1ps

// Lane testbench that starts from unknown register values and checks that the control outputs are known after each reset.
module fbc_lane_reset_tb;

  localparam int CORE_PERIOD_PS = 909;
  localparam int CORE_HIGH_PS = 454;
  localparam int RESET_EDGES = 4;          // shortest reset, specification section Resets
  localparam int CHECK_CLOCKS = 400;
  localparam int RESET_OFFSET_PS = 100;    // pin edges stay clear of clock edges

  // CLOCK AND RESET

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;

  initial
    forever begin
      #((CORE_PERIOD_PS - CORE_HIGH_PS) * 1ps) clk_core = 1'b1;
      #(CORE_HIGH_PS * 1ps) clk_core = 1'b0;
    end

  // LANE

  logic         in_valid = 1'b0;
  logic [127:0] in_data = '0;
  logic         in_credit;
  logic         out_ready;
  logic [4:0]   out_size;
  logic         out_raw;
  logic         out_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] out_data;               // data, not checked
  logic [3:0]   scan_out;               // data, not checked
  /* verilator lint_on UNUSEDSIGNAL */
  logic         out_last;
  logic         out_credit = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;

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

  // CHECKS
  /* verilator lint_off BLKSEQ */

  string pass_name = "";
  string pin_state = "rose";
  bit    checking = 1'b0;
  int    cycle;
  int    clocks_checked;
  int    size_checks;
  int    unknown_total = 0;
  int    pass_unknowns;
  bit    reported [string];

  // The first unknown cycle of each output is named in each pass, and the rest are only counted.
  function automatic void expect_known(string name, logic [7:0] value);
    if (!$isunknown(value))
      return;
    unknown_total++;
    pass_unknowns++;
    if (!reported.exists(name)) begin
      reported[name] = 1'b1;
      $display("UNKNOWN %s is %0b at clock %0d after rst_core_n %s (pass %s, %0t)", name, value, cycle, pin_state,
               pass_name, $realtime);
    end
  endfunction

  always @(negedge clk_core)
    if (checking) begin
      cycle++;
      clocks_checked++;
      expect_known("in_credit", 8'(in_credit));
      expect_known("out_ready", 8'(out_ready));
      expect_known("out_valid", 8'(out_valid));
      expect_known("out_last", 8'(out_last));
      if (out_ready === 1'b1) begin
        size_checks++;
        expect_known("out_size", 8'(out_size));
        expect_known("out_raw", 8'(out_raw));
      end
    end

  // RESET PASSES

  int edges_low;

  always @(posedge clk_core)
    if (rst_core_n === 1'b0)
      edges_low++;

  function automatic void start_count(string name, string state);
    pass_name = name;
    pin_state = state;
    cycle = 0;
    clocks_checked = 0;
    size_checks = 0;
    pass_unknowns = 0;
    reported.delete();
  endfunction

  // The pin falls just after a rising edge, or is low from the start, and
  // rises just after the fourth edge, so the lane samples it low on exactly
  // four edges. Checks that are running go on while the pin is low.
  task automatic reset_pulse(string name);
    if (rst_core_n !== 1'b0) begin
      @(posedge clk_core);
      #(RESET_OFFSET_PS * 1ps) rst_core_n = 1'b0;
    end
    start_count(name, "fell");
    edges_low = 0;
    repeat (RESET_EDGES) @(posedge clk_core);
    #(RESET_OFFSET_PS * 1ps) rst_core_n = 1'b1;
    if (pass_unknowns != 0)
      $display("pass %s: %0d unknown samples while rst_core_n was low", name, pass_unknowns);
    start_count(name, "rose");
    checking = 1'b1;
    wait (clocks_checked == CHECK_CLOCKS);
    $display("pass %s: rst_core_n low on %0d edges, %0d clocks checked, %0d unknown samples", name, edges_low,
             clocks_checked, pass_unknowns);
    $display("pass %s: in_credit out_ready out_valid out_last checked on every clock, out_size out_raw on %0d clocks",
             name, size_checks);
  endtask

  // RUN

  initial begin
    reset_pulse("power-up");
    reset_pulse("second reset");
    if (unknown_total != 0) begin
      $display("RESET XCHECK FAIL: %0d unknown control output samples", unknown_total);
      $error("unknown control outputs after reset");
    end
    else
      $display("RESET XCHECK PASS");
    $finish;
  end

endmodule
