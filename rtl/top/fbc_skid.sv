// Two-register skid buffer on a valid/ready stream with a registered ready.
module fbc_skid #(
  parameter int WIDTH = 257
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             ready_q;
  logic             in_take;
  logic             out_take;
  logic             spare_valid_next;

  assign in_take = in_valid & ready_q;
  assign out_take = out_valid & out_ready;
  assign in_ready = ready_q;

  // HEAD AND SPARE REGISTERS

  always_comb begin
    spare_valid_next = spare_valid;
    if (out_take) begin
      spare_valid_next = 1'b0;
    end else if (in_take && out_valid) begin
      spare_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
      ready_q <= !spare_valid_next;
      if (out_take || !out_valid) begin
        out_valid <= spare_valid | in_take;
      end
    end
  end

  // Both data registers are loaded through clock gates, which keeps the late handshake inputs
  // off a wide enable.
  logic head_clk;
  logic spare_clk;

  fbc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (out_take || !out_valid),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  fbc_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (in_take && out_valid && !out_take),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
