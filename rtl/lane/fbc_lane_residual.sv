// Exponent and mantissa residuals, their unsigned mapping and the context select.
module fbc_lane_residual (
  input  logic        clk,
  input  logic        reset,
  input  logic        sample_valid,
  input  logic        sample_last,
  input  logic        sample_slot,
  input  logic        sign_first,
  input  logic        sign_second,
  input  logic [14:0] magnitude_first,
  input  logic [14:0] magnitude_second,
  input  logic [14:0] prediction_first,
  input  logic [14:0] prediction_second,
  output logic        pair_valid,
  output logic        pair_last,
  output logic        pair_slot,
  output logic [31:0] hit_first,
  output logic [31:0] hit_second,
  output logic        pair_sign_first,
  output logic        pair_sign_second,
  output logic [4:0]  exponent_first,
  output logic [4:0]  exponent_second,
  output logic [9:0]  mantissa_first,
  output logic [9:0]  mantissa_second
);

  // RESIDUALS
  // Both differences wrap at the field width, and the mapping 2d or -2d - 1 is
  // the shifted difference with every bit flipped by its sign.
  logic [4:0] exponent_difference_first;
  logic [4:0] exponent_difference_second;
  logic [9:0] mantissa_difference_first;
  logic [9:0] mantissa_difference_second;

  assign exponent_difference_first = magnitude_first[14:10] - prediction_first[14:10];
  assign exponent_difference_second = magnitude_second[14:10] - prediction_second[14:10];
  assign mantissa_difference_first = magnitude_first[9:0] - prediction_first[9:0];
  assign mantissa_difference_second = magnitude_second[9:0] - prediction_second[9:0];

  // CONTEXT SELECT
  logic [31:0] select_first;
  logic [31:0] select_second;

  assign select_first = 32'd1 << prediction_first[14:10];
  assign select_second = 32'd1 << prediction_second[14:10];

  // CONTEXT STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= 1'b0;
      pair_last <= 1'b0;
      hit_first <= '0;
      hit_second <= '0;
    end else begin
      pair_valid <= sample_valid;
      pair_last <= sample_last;
      hit_first <= select_first & {32{sample_valid}};
      hit_second <= select_second & {32{sample_valid}};
    end
  end

  always_ff @(posedge clk) begin
    pair_slot <= sample_slot;
    pair_sign_first <= sign_first;
    pair_sign_second <= sign_second;
    exponent_first <= {exponent_difference_first[3:0], 1'b0} ^ {5{exponent_difference_first[4]}};
    exponent_second <= {exponent_difference_second[3:0], 1'b0} ^ {5{exponent_difference_second[4]}};
    mantissa_first <= {mantissa_difference_first[8:0], 1'b0} ^ {10{mantissa_difference_first[9]}};
    mantissa_second <= {mantissa_difference_second[8:0], 1'b0} ^ {10{mantissa_difference_second[9]}};
  end

endmodule
