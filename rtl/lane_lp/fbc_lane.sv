// One compression lane that codes a tile of 64 pixels every 128 clocks, with its
// register banks on clocks gated by their load enables (release 2.1).
module fbc_lane (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         in_credit,
  output logic         out_ready,
  output logic [4:0]   out_size,
  output logic         out_raw,
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic         out_last,
  input  logic         out_credit,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,            // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // RESET
  logic reset_n;
  logic reset;

  always_ff @(posedge clk_core) begin
    reset_n <= rst_core_n;
  end

  assign reset = ~reset_n;

  assign scan_out = '0;

  // CODER CLOCK
  logic coder_clk;
  logic coder_enable;

  fbc_clock_gate u_coder_clock_gate (
    .clk         (clk_core),
    .enable      (coder_enable),
    .test_enable (scan_en),
    .gated_clk   (coder_clk)
  );

  // RECEIVE
  logic [1:0]  tile_full;
  logic        tile_filled;
  logic        filled_slot;
  logic        tile_write_enable;
  logic [5:0]  tile_write_address;
  logic [63:0] tile_write_data_even;
  logic [63:0] tile_write_data_odd;

  fbc_lane_receive u_receive (
    .clk             (clk_core),
    .reset           (reset),
    .test_enable     (scan_en),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_credit       (in_credit),
    .tile_full       (tile_full),
    .tile_filled     (tile_filled),
    .filled_slot     (filled_slot),
    .write_enable    (tile_write_enable),
    .write_address   (tile_write_address),
    .write_data_even (tile_write_data_even),
    .write_data_odd  (tile_write_data_odd)
  );

  // TILE RAMS
  logic        even_read_enable;
  logic        odd_read_enable;
  logic [5:0]  tile_read_address;
  logic [63:0] even_read_data;
  logic [63:0] odd_read_data;

  fbc_ram_2p64x64 u_tile_ram_even (
    .clk           (clk_core),
    .write_enable  (tile_write_enable),
    .write_address (tile_write_address),
    .write_data    (tile_write_data_even),
    .read_enable   (even_read_enable),
    .read_address  (tile_read_address),
    .read_data     (even_read_data)
  );

  fbc_ram_2p64x64 u_tile_ram_odd (
    .clk           (clk_core),
    .write_enable  (tile_write_enable),
    .write_address (tile_write_address),
    .write_data    (tile_write_data_odd),
    .read_enable   (odd_read_enable),
    .read_address  (tile_read_address),
    .read_data     (odd_read_data)
  );

  // CONTROL
  logic       slot_sent;
  logic       sent_slot;
  logic       pipeline_busy;
  logic       coding;
  logic [6:0] pair_index;
  logic       tile_slot;

  fbc_lane_control u_control (
    .clk           (clk_core),
    .reset         (reset),
    .tile_filled   (tile_filled),
    .filled_slot   (filled_slot),
    .slot_sent     (slot_sent),
    .sent_slot     (sent_slot),
    .pipeline_busy (pipeline_busy),
    .tile_full     (tile_full),
    .coding        (coding),
    .pair_index    (pair_index),
    .tile_slot     (tile_slot),
    .coder_enable  (coder_enable)
  );

  // FETCH
  logic        pixel_valid;
  logic [6:0]  pixel_index;
  logic        pixel_slot;
  logic [63:0] pixel;
  logic [59:0] left_magnitude;
  logic [59:0] up_magnitude;
  logic [59:0] up_left_magnitude;
  logic        fetch_busy;

  fbc_lane_fetch u_fetch (
    .clk               (coder_clk),
    .free_clk          (clk_core),
    .reset             (reset),
    .test_enable       (scan_en),
    .coding            (coding),
    .pair_index        (pair_index),
    .tile_slot         (tile_slot),
    .even_read_enable  (even_read_enable),
    .odd_read_enable   (odd_read_enable),
    .read_address      (tile_read_address),
    .even_read_data    (even_read_data),
    .odd_read_data     (odd_read_data),
    .pixel_valid       (pixel_valid),
    .pixel_index       (pixel_index),
    .pixel_slot        (pixel_slot),
    .pixel             (pixel),
    .left_magnitude    (left_magnitude),
    .up_magnitude      (up_magnitude),
    .up_left_magnitude (up_left_magnitude),
    .busy              (fetch_busy)
  );

  // PREDICT
  logic        sample_valid;
  logic        sample_last;
  logic        sample_slot;
  logic        sample_sign_first;
  logic        sample_sign_second;
  logic [14:0] magnitude_first;
  logic [14:0] magnitude_second;
  logic [14:0] prediction_first;
  logic [14:0] prediction_second;

  fbc_lane_predict u_predict (
    .clk               (coder_clk),
    .reset             (reset),
    .pixel_valid       (pixel_valid),
    .pixel_index       (pixel_index),
    .pixel_slot        (pixel_slot),
    .pixel             (pixel),
    .left_magnitude    (left_magnitude),
    .up_magnitude      (up_magnitude),
    .up_left_magnitude (up_left_magnitude),
    .sample_valid      (sample_valid),
    .sample_last       (sample_last),
    .sample_slot       (sample_slot),
    .sign_first        (sample_sign_first),
    .sign_second       (sample_sign_second),
    .magnitude_first   (magnitude_first),
    .magnitude_second  (magnitude_second),
    .prediction_first  (prediction_first),
    .prediction_second (prediction_second)
  );

  // RESIDUAL
  logic        pair_valid;
  logic        pair_last;
  logic        pair_slot;
  logic [31:0] hit_first;
  logic [31:0] hit_second;
  logic        pair_sign_first;
  logic        pair_sign_second;
  logic [4:0]  pair_exponent_first;
  logic [4:0]  pair_exponent_second;
  logic [9:0]  pair_mantissa_first;
  logic [9:0]  pair_mantissa_second;

  fbc_lane_residual u_residual (
    .clk               (coder_clk),
    .reset             (reset),
    .sample_valid      (sample_valid),
    .sample_last       (sample_last),
    .sample_slot       (sample_slot),
    .sign_first        (sample_sign_first),
    .sign_second       (sample_sign_second),
    .magnitude_first   (magnitude_first),
    .magnitude_second  (magnitude_second),
    .prediction_first  (prediction_first),
    .prediction_second (prediction_second),
    .pair_valid        (pair_valid),
    .pair_last         (pair_last),
    .pair_slot         (pair_slot),
    .hit_first         (hit_first),
    .hit_second        (hit_second),
    .pair_sign_first   (pair_sign_first),
    .pair_sign_second  (pair_sign_second),
    .exponent_first    (pair_exponent_first),
    .exponent_second   (pair_exponent_second),
    .mantissa_first    (pair_mantissa_first),
    .mantissa_second   (pair_mantissa_second)
  );

  // CONTEXT
  logic       code_valid;
  logic       code_last;
  logic       code_slot;
  logic       code_sign_first;
  logic       code_sign_second;
  logic [4:0] code_exponent_first;
  logic [4:0] code_exponent_second;
  logic [9:0] code_mantissa_first;
  logic [9:0] code_mantissa_second;
  logic [2:0] exponent_rice_first;
  logic [2:0] exponent_rice_second;
  logic [3:0] mantissa_rice_first;
  logic [3:0] mantissa_rice_second;

  fbc_lane_context u_context (
    .clk                  (coder_clk),
    .free_clk             (clk_core),
    .reset                (reset),
    .test_enable          (scan_en),
    .pair_valid           (pair_valid),
    .pair_last            (pair_last),
    .pair_slot            (pair_slot),
    .hit_first            (hit_first),
    .hit_second           (hit_second),
    .sign_first           (pair_sign_first),
    .sign_second          (pair_sign_second),
    .exponent_first       (pair_exponent_first),
    .exponent_second      (pair_exponent_second),
    .mantissa_first       (pair_mantissa_first),
    .mantissa_second      (pair_mantissa_second),
    .code_valid           (code_valid),
    .code_last            (code_last),
    .code_slot            (code_slot),
    .code_sign_first      (code_sign_first),
    .code_sign_second     (code_sign_second),
    .code_exponent_first  (code_exponent_first),
    .code_exponent_second (code_exponent_second),
    .code_mantissa_first  (code_mantissa_first),
    .code_mantissa_second (code_mantissa_second),
    .exponent_rice_first  (exponent_rice_first),
    .exponent_rice_second (exponent_rice_second),
    .mantissa_rice_first  (mantissa_rice_first),
    .mantissa_rice_second (mantissa_rice_second)
  );

  // RICE
  logic        pack_valid;
  logic        pack_last;
  logic        pack_slot;
  logic [63:0] pack_code;
  logic [6:0]  pack_length;
  logic        rice_busy;

  fbc_lane_rice u_rice (
    .clk                  (coder_clk),
    .reset                (reset),
    .code_valid           (code_valid),
    .code_last            (code_last),
    .code_slot            (code_slot),
    .sign_first           (code_sign_first),
    .sign_second          (code_sign_second),
    .exponent_first       (code_exponent_first),
    .exponent_second      (code_exponent_second),
    .mantissa_first       (code_mantissa_first),
    .mantissa_second      (code_mantissa_second),
    .exponent_rice_first  (exponent_rice_first),
    .exponent_rice_second (exponent_rice_second),
    .mantissa_rice_first  (mantissa_rice_first),
    .mantissa_rice_second (mantissa_rice_second),
    .pack_valid           (pack_valid),
    .pack_last            (pack_last),
    .pack_slot            (pack_slot),
    .pack_code            (pack_code),
    .pack_length          (pack_length),
    .busy                 (rice_busy)
  );

  // PACKER
  logic         read_request;
  logic [5:0]   read_address;
  logic         pack_ram_enable;
  logic         pack_ram_write_enable;
  logic [5:0]   pack_ram_address;
  logic [255:0] pack_ram_write_data;
  logic [255:0] pack_ram_read_data;
  logic         publish;
  logic [4:0]   publish_size;
  logic         publish_raw;
  logic         packer_busy;

  fbc_lane_packer u_packer (
    .clk              (coder_clk),
    .free_clk         (clk_core),
    .coder_enable     (coder_enable),
    .reset            (reset),
    .test_enable      (scan_en),
    .pack_valid       (pack_valid),
    .pack_last        (pack_last),
    .pack_slot        (pack_slot),
    .pack_code        (pack_code),
    .pack_length      (pack_length),
    .pixel_valid      (pixel_valid),
    .pixel_index      (pixel_index),
    .pixel_slot       (pixel_slot),
    .pixel            (pixel),
    .read_request     (read_request),
    .read_address     (read_address),
    .ram_enable       (pack_ram_enable),
    .ram_write_enable (pack_ram_write_enable),
    .ram_address      (pack_ram_address),
    .ram_write_data   (pack_ram_write_data),
    .publish          (publish),
    .publish_size     (publish_size),
    .publish_raw      (publish_raw),
    .busy             (packer_busy)
  );

  assign pipeline_busy = fetch_busy | sample_valid | pair_valid | code_valid | rice_busy | packer_busy;

  // PACK RAM
  fbc_ram_1p64x256 u_pack_ram (
    .clk          (clk_core),
    .enable       (pack_ram_enable),
    .write_enable (pack_ram_write_enable),
    .address      (pack_ram_address),
    .write_data   (pack_ram_write_data),
    .read_data    (pack_ram_read_data)
  );

  // SEND
  fbc_lane_send u_send (
    .clk          (clk_core),
    .reset        (reset),
    .test_enable  (scan_en),
    .out_credit   (out_credit),
    .out_ready    (out_ready),
    .out_size     (out_size),
    .out_raw      (out_raw),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_last     (out_last),
    .publish      (publish),
    .publish_size (publish_size),
    .publish_raw  (publish_raw),
    .read_request (read_request),
    .read_address (read_address),
    .read_data    (pack_ram_read_data),
    .slot_sent    (slot_sent),
    .sent_slot    (sent_slot)
  );

  // CHECKS
  // The stage terms are listed again instead of taken from pipeline_busy, so that
  // a fault in the enable shows. Reset is unknown before the first edge.
  always @(posedge coder_clk)
    coder_clock_gated : assert (reset !== 1'b0 || scan_en || coding || fetch_busy || sample_valid || pair_valid
      || code_valid || rice_busy || packer_busy);

endmodule
