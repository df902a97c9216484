// Tile RAM reads of one pixel every two clocks and the nine-pixel neighbour
// history, on a clock gated by the pixel load.
module fbc_lane_fetch (
  input  logic        clk,                   // gated coder clock
  input  logic        free_clk,              // clk_core, for the bank gate
  input  logic        reset,
  input  logic        test_enable,           // scan_en, opens the gate
  input  logic        coding,
  input  logic [6:0]  pair_index,
  input  logic        tile_slot,
  output logic        even_read_enable,
  output logic        odd_read_enable,
  output logic [5:0]  read_address,
  input  logic [63:0] even_read_data,
  input  logic [63:0] odd_read_data,
  output logic        pixel_valid,
  output logic [6:0]  pixel_index,
  output logic        pixel_slot,
  output logic [63:0] pixel,
  output logic [59:0] left_magnitude,
  output logic [59:0] up_magnitude,
  output logic [59:0] up_left_magnitude,
  output logic        busy
);

  // READ REQUEST
  assign even_read_enable = coding & (pair_index[1:0] == 2'd0);
  assign odd_read_enable = coding & (pair_index[1:0] == 2'd2);
  assign read_address = {tile_slot, pair_index[6:2]};

  // READ CYCLE
  logic       read_valid;
  logic [6:0] read_index;
  logic       read_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= coding;
    end
  end

  always_ff @(posedge clk) begin
    read_index <= pair_index;
    read_slot <= tile_slot;
  end

  // PIXEL AND HISTORY
  logic        load_pixel;
  logic [59:0] history [9];                  // entry 0 is the left pixel

  assign load_pixel = read_valid & ~read_index[0];

  function automatic logic [59:0] magnitudes(input logic [63:0] value);
    for (int component = 0; component < 4; component++) begin
      magnitudes[15 * component +: 15] = value[16 * component +: 15];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    pixel_index <= read_index;
    pixel_slot <= read_slot;
  end

  // The pixel and its history are one bank of 604 flops, loaded in every
  // second coding clock. The enable is a decode of two flops, and it is high
  // only while the coder clock runs, so the gate takes the free clock.
  logic history_clk;

  fbc_clock_gate u_history_clock_gate (
    .clk         (free_clk),
    .enable      (load_pixel),
    .test_enable (test_enable),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    pixel <= read_index[1] ? odd_read_data : even_read_data;
    history[0] <= magnitudes(pixel);
    for (int position = 1; position < 9; position++) begin
      history[position] <= history[position - 1];
    end
  end

  assign left_magnitude = history[0];
  assign up_magnitude = history[7];
  assign up_left_magnitude = history[8];

  assign busy = read_valid | pixel_valid;

endmodule
