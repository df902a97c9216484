// Sample split and median edge prediction of two samples a clock.
module fbc_lane_predict (
  input  logic        clk,
  input  logic        reset,
  input  logic        pixel_valid,
  input  logic [6:0]  pixel_index,
  input  logic        pixel_slot,
  input  logic [63:0] pixel,
  input  logic [59:0] left_magnitude,
  input  logic [59:0] up_magnitude,
  input  logic [59:0] up_left_magnitude,
  output logic        sample_valid,
  output logic        sample_last,
  output logic        sample_slot,
  output logic        sign_first,
  output logic        sign_second,
  output logic [14:0] magnitude_first,
  output logic [14:0] magnitude_second,
  output logic [14:0] prediction_first,
  output logic [14:0] prediction_second
);

  // SAMPLE SELECT
  // Clock 2p takes R and G of pixel p, clock 2p + 1 takes B and A.
  logic        second_half;
  logic [15:0] value_first;
  logic [15:0] value_second;
  logic [14:0] left_first;
  logic [14:0] left_second;
  logic [14:0] up_first;
  logic [14:0] up_second;
  logic [14:0] up_left_first;
  logic [14:0] up_left_second;

  assign second_half = pixel_index[0];
  assign value_first = second_half ? pixel[47:32] : pixel[15:0];
  assign value_second = second_half ? pixel[63:48] : pixel[31:16];
  assign left_first = second_half ? left_magnitude[44:30] : left_magnitude[14:0];
  assign left_second = second_half ? left_magnitude[59:45] : left_magnitude[29:15];
  assign up_first = second_half ? up_magnitude[44:30] : up_magnitude[14:0];
  assign up_second = second_half ? up_magnitude[59:45] : up_magnitude[29:15];
  assign up_left_first = second_half ? up_left_magnitude[44:30] : up_left_magnitude[14:0];
  assign up_left_second = second_half ? up_left_magnitude[59:45] : up_left_magnitude[29:15];

  // PREDICTION
  logic top_row;
  logic left_column;

  assign top_row = pixel_index[6:4] == 3'd0;
  assign left_column = pixel_index[3:1] == 3'd0;

  function automatic logic [14:0] predict(input logic top, input logic edge_left, input logic [14:0] left, input logic [14:0] up, input logic [14:0] up_left);
    logic        left_smaller;
    logic        corner_high;
    logic        corner_low;
    logic [14:0] gradient;
    left_smaller = left < up;
    corner_high = (up_left >= left) && (up_left >= up);
    corner_low = (up_left <= left) && (up_left <= up);
    gradient = left + up - up_left;
    if (top && edge_left) begin
      predict = '0;
    end else if (top) begin
      predict = left;
    end else if (edge_left) begin
      predict = up;
    end else if (corner_high) begin
      predict = left_smaller ? left : up;
    end else if (corner_low) begin
      predict = left_smaller ? up : left;
    end else begin
      predict = gradient;
    end
  endfunction

  // RESIDUAL STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid <= 1'b0;
      sample_last <= 1'b0;
    end else begin
      sample_valid <= pixel_valid;
      sample_last <= pixel_valid & (pixel_index == 7'd127);
    end
  end

  always_ff @(posedge clk) begin
    sample_slot <= pixel_slot;
    sign_first <= value_first[15];
    sign_second <= value_second[15];
    magnitude_first <= value_first[14:0];
    magnitude_second <= value_second[14:0];
    prediction_first <= predict(top_row, left_column, left_first, up_first, up_left_first);
    prediction_second <= predict(top_row, left_column, left_second, up_second, up_left_second);
  end

endmodule
