`timescale 1ns/1ps

// Shift testbench that sends a random pattern through every scan chain of a netlist and checks each bit out.
module fbc_scan_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam real HALF_PERIOD_NS = 5.0;   // 100 MHz shift clock
  localparam int SHOWN_ERRORS = 4;        // per chain

  // DESIGN

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Both clocks run in phase, since no chain mixes them. The functional
  // inputs are left open, because in shift every flop takes SI alone.
`ifdef SCAN_TOP
  fbc_top dut (
    .clk_core     (clk),
    .clk_fabric   (clk),
    .rst_core_n   (1'b1),
    .rst_fabric_n (1'b1),
    .scan_mode    (1'b1),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  fbc_lane dut (
    .clk_core   (clk),
    .rst_core_n (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // CHAIN TABLE

  int unsigned       chain_table [2*CHAINS];   // length and inversions of each chain, length 0 unchecked
  int unsigned       cycles;
  string             table_path;
  logic [CHAINS-1:0] sent [];
  int unsigned       compared [CHAINS];
  int unsigned       errors [CHAINS];

  task automatic read_table();
    if (!$value$plusargs("chains=%s", table_path) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan shift: +chains=FILE and +cycles=N are needed");
    end
    foreach (chain_table[index]) chain_table[index] = '1;
    $readmemh(table_path, chain_table);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_table[2*chain + 1] == '1 || chain_table[2*chain] > cycles) begin
        $fatal(1, "scan shift: no usable entry for chain %0d in %s", chain, table_path);
      end
    end
  endtask

  // SHIFT

  function automatic logic [CHAINS-1:0] random_bits();
    logic [CHAINS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) bits[chain] = 1'($urandom_range(1, 0));
    return bits;
  endfunction

  // scan_in changes at the falling edge, after scan_out has been sampled, so
  // the bit sent before rising edge k comes out after edge k + L - 1 of a
  // chain of L flops.
  task automatic check_outputs(int unsigned edges);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned length = chain_table[2*chain];
      logic        expected;
      if (length == 0 || edges < length) continue;
      expected = sent[edges - length][chain] ^ chain_table[2*chain + 1][0];
      compared[chain]++;
      if (scan_out[chain] !== expected) begin
        errors[chain]++;
        if (errors[chain] <= SHOWN_ERRORS) begin
          $display("scan chain %0d edge %0d: expected %b, got %b", chain, edges, expected, scan_out[chain]);
        end
      end
    end
  endtask

  initial begin
    int unsigned total;
    read_table();
    sent = new[cycles];
    clk = 1'b0;
    scan_en = 1'b1;
    sent[0] = random_bits();
    scan_in = sent[0];

    for (int unsigned edges = 1; edges <= cycles; edges++) begin
      #(HALF_PERIOD_NS) clk = 1'b1;
      #(HALF_PERIOD_NS) clk = 1'b0;
      check_outputs(edges);
      if (edges < cycles) begin
        sent[edges] = random_bits();
        scan_in = sent[edges];
      end
    end

    // RESULTS
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan chain %0d length %0d inversions %0d compared %0d errors %0d", chain, chain_table[2*chain],
               chain_table[2*chain + 1], compared[chain], errors[chain]);
      total += errors[chain];
    end
    if (total != 0) begin
      $error("scan shift: fail, %0d bits lost or flipped", total);
    end else begin
      $display("scan shift: pass, %0d cycles", cycles);
    end
    $finish;
  end

endmodule
