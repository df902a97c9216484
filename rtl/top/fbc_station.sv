// Collection station that joins one lane's words onto its strip's chain.
module fbc_station (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         lane_valid,
  input  logic [255:0] lane_data,
  input  logic         lane_last,

  input  logic         up_valid,
  input  logic [255:0] up_data,
  input  logic         up_last,

  output logic         down_valid,
  output logic [255:0] down_data,
  output logic         down_last
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      down_valid <= 1'b0;
    end else begin
      down_valid <= lane_valid | up_valid;
    end
  end

  // The word register is clocked only when a word passes, as the chains idle most of the time.
  logic word_clk;

  fbc_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (lane_valid | up_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    down_data <= lane_valid ? lane_data : up_data;
    down_last <= lane_valid ? lane_last : up_last;
  end

  one_word: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(lane_valid && up_valid));

endmodule
