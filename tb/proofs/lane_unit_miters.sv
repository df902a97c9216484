// Pairs of lane units, the original and the edited copy, under one-step induction.

// CONTROL
module control_miter (
  input logic clk,
  input logic reset,
  input logic tile_filled,
  input logic filled_slot,
  input logic slot_sent,
  input logic sent_slot,
  input logic pipeline_busy
);
  logic [1:0] tile_full_a, tile_full_b;
  logic       coding_a, coding_b, tile_slot_a, tile_slot_b, enable_a, enable_b;
  logic [6:0] pair_a, pair_b;

  fbc_lane_control a (.clk, .reset, .tile_filled, .filled_slot, .slot_sent, .sent_slot, .pipeline_busy,
    .tile_full(tile_full_a), .coding(coding_a), .pair_index(pair_a), .tile_slot(tile_slot_a), .coder_enable(enable_a));
  fbc_lane_control_mutant b (.clk, .reset, .tile_filled, .filled_slot, .slot_sent, .sent_slot, .pipeline_busy,
    .tile_full(tile_full_b), .coding(coding_b), .pair_index(pair_b), .tile_slot(tile_slot_b), .coder_enable(enable_b));

  logic first;
  initial_state u_initial (.first);

  // The pair counter may differ while no tile is coded.
  logic state;
  assign state = a.tile_full == b.tile_full && a.pack_busy == b.pack_busy && a.coding == b.coding
                 && a.tile_slot == b.tile_slot && (!a.coding || a.pair_index == b.pair_index);

  always @* if (first) start_related: assume (state);
  always @* state_related: assert (state);
  always @* outputs_related: assert (tile_full_a == tile_full_b && coding_a == coding_b && tile_slot_a == tile_slot_b
                                      && enable_a == enable_b && (!coding_a || pair_a == pair_b));
endmodule

// FETCH
module fetch_miter (
  input logic        clk,
  input logic        reset,
  input logic        coding,
  input logic [6:0]  pair_a,
  input logic [6:0]  pair_b,
  input logic        tile_slot,
  input logic [63:0] even_read_data,
  input logic [63:0] odd_read_data
);
  logic        even_a, even_b, odd_a, odd_b, valid_a, valid_b, slot_a, slot_b, busy_a, busy_b;
  logic [5:0]  address_a, address_b;
  logic [6:0]  index_a, index_b;
  logic [63:0] pixel_a, pixel_b;
  logic [59:0] left_a, left_b, up_a, up_b, up_left_a, up_left_b;

  fbc_lane_fetch a (.clk, .reset, .coding, .pair_index(pair_a), .tile_slot, .even_read_enable(even_a),
    .odd_read_enable(odd_a), .read_address(address_a), .even_read_data, .odd_read_data, .pixel_valid(valid_a),
    .pixel_index(index_a), .pixel_slot(slot_a), .pixel(pixel_a), .left_magnitude(left_a), .up_magnitude(up_a),
    .up_left_magnitude(up_left_a), .busy(busy_a));
  fbc_lane_fetch_mutant b (.clk, .reset, .coding, .pair_index(pair_b), .tile_slot, .even_read_enable(even_b),
    .odd_read_enable(odd_b), .read_address(address_b), .even_read_data, .odd_read_data, .pixel_valid(valid_b),
    .pixel_index(index_b), .pixel_slot(slot_b), .pixel(pixel_b), .left_magnitude(left_b), .up_magnitude(up_b),
    .up_left_magnitude(up_left_b), .busy(busy_b));

  logic first;
  initial_state u_initial (.first);

  logic state;
  always_comb begin
    state = a.read_valid == b.read_valid && a.read_slot == b.read_slot && a.pixel_valid == b.pixel_valid
            && a.pixel_slot == b.pixel_slot && a.pixel == b.pixel
            && (!a.read_valid || a.read_index == b.read_index) && (!a.pixel_valid || a.pixel_index == b.pixel_index);
    for (int position = 0; position < 9; position++)
      state &= a.history[position] == b.history[position];
  end

  always @* inputs_related: assume (!coding || pair_a == pair_b);
  always @* if (first) start_related: assume (state);
  always @* state_related: assert (state);
  always @* outputs_related: assert (even_a == even_b && odd_a == odd_b && (!(even_a || odd_a) || address_a == address_b)
                                      && valid_a == valid_b && slot_a == slot_b && pixel_a == pixel_b && left_a == left_b
                                      && up_a == up_b && up_left_a == up_left_b && busy_a == busy_b
                                      && (!valid_a || index_a == index_b));
endmodule

// PREDICT
module predict_miter (
  input logic        clk,
  input logic        reset,
  input logic        pixel_valid,
  input logic [6:0]  index_a,
  input logic [6:0]  index_b,
  input logic        pixel_slot,
  input logic [63:0] pixel,
  input logic [59:0] left_magnitude,
  input logic [59:0] up_magnitude,
  input logic [59:0] up_left_magnitude
);
  fbc_lane_predict a (.clk, .reset, .pixel_valid, .pixel_index(index_a), .pixel_slot, .pixel, .left_magnitude,
    .up_magnitude, .up_left_magnitude, .sample_valid(), .sample_last(), .sample_slot(), .sign_first(), .sign_second(),
    .magnitude_first(), .magnitude_second(), .prediction_first(), .prediction_second());
  fbc_lane_predict_mutant b (.clk, .reset, .pixel_valid, .pixel_index(index_b), .pixel_slot, .pixel, .left_magnitude,
    .up_magnitude, .up_left_magnitude, .sample_valid(), .sample_last(), .sample_slot(), .sign_first(), .sign_second(),
    .magnitude_first(), .magnitude_second(), .prediction_first(), .prediction_second());

  logic first;
  initial_state u_initial (.first);

  // Every output is a register, so the state relation covers them.
  logic state;
  assign state = a.sample_valid == b.sample_valid && a.sample_last == b.sample_last && a.sample_slot == b.sample_slot
                 && (!a.sample_valid || (a.sign_first == b.sign_first && a.sign_second == b.sign_second
                     && a.magnitude_first == b.magnitude_first && a.magnitude_second == b.magnitude_second
                     && a.prediction_first == b.prediction_first && a.prediction_second == b.prediction_second));

  always @* inputs_related: assume (!pixel_valid || index_a == index_b);
  always @* if (first) start_related: assume (state);
  always @* state_related: assert (state);
endmodule

// RESIDUAL
module residual_miter (
  input logic        clk,
  input logic        reset,
  input logic        sample_valid,
  input logic        sample_last,
  input logic        sample_slot,
  input logic [1:0]  sign_a,
  input logic [1:0]  sign_b,
  input logic [29:0] magnitude_a,
  input logic [29:0] magnitude_b,
  input logic [29:0] prediction_a,
  input logic [29:0] prediction_b
);
  fbc_lane_residual a (.clk, .reset, .sample_valid, .sample_last, .sample_slot, .sign_first(sign_a[0]),
    .sign_second(sign_a[1]), .magnitude_first(magnitude_a[14:0]), .magnitude_second(magnitude_a[29:15]),
    .prediction_first(prediction_a[14:0]), .prediction_second(prediction_a[29:15]), .pair_valid(), .pair_last(),
    .pair_slot(), .hit_first(), .hit_second(), .pair_sign_first(), .pair_sign_second(), .exponent_first(),
    .exponent_second(), .mantissa_first(), .mantissa_second());
  fbc_lane_residual_mutant b (.clk, .reset, .sample_valid, .sample_last, .sample_slot, .sign_first(sign_b[0]),
    .sign_second(sign_b[1]), .magnitude_first(magnitude_b[14:0]), .magnitude_second(magnitude_b[29:15]),
    .prediction_first(prediction_b[14:0]), .prediction_second(prediction_b[29:15]), .pair_valid(), .pair_last(),
    .pair_slot(), .hit_first(), .hit_second(), .pair_sign_first(), .pair_sign_second(), .exponent_first(),
    .exponent_second(), .mantissa_first(), .mantissa_second());

  logic first;
  initial_state u_initial (.first);

  // A context is hit only by a valid pair. The context miter assumes this.
  logic hits_valid;
  assign hits_valid = (a.hit_first == '0 && a.hit_second == '0) || a.pair_valid;

  logic state;
  assign state = a.pair_valid == b.pair_valid && a.pair_last == b.pair_last && a.pair_slot == b.pair_slot
                 && a.hit_first == b.hit_first && a.hit_second == b.hit_second
                 && (!a.pair_valid || (a.pair_sign_first == b.pair_sign_first && a.pair_sign_second == b.pair_sign_second
                     && a.exponent_first == b.exponent_first && a.exponent_second == b.exponent_second
                     && a.mantissa_first == b.mantissa_first && a.mantissa_second == b.mantissa_second));

  always @* inputs_related: assume (!sample_valid
                                    || (sign_a == sign_b && magnitude_a == magnitude_b && prediction_a == prediction_b));
  always @* if (first) start_related: assume (state && hits_valid);
  always @* state_related: assert (state);
  always @* hits_only_valid: assert (hits_valid);
endmodule

// CONTEXT
module context_miter (
  input logic        clk,
  input logic        reset,
  input logic        pair_valid,
  input logic        pair_last,
  input logic        pair_slot,
  input logic [31:0] hit_first,
  input logic [31:0] hit_second,
  input logic [1:0]  sign_a,
  input logic [1:0]  sign_b,
  input logic [9:0]  exponent_a,
  input logic [9:0]  exponent_b,
  input logic [19:0] mantissa_a,
  input logic [19:0] mantissa_b
);
  fbc_lane_context a (.clk, .reset, .pair_valid, .pair_last, .pair_slot, .hit_first, .hit_second,
    .sign_first(sign_a[0]), .sign_second(sign_a[1]), .exponent_first(exponent_a[4:0]), .exponent_second(exponent_a[9:5]),
    .mantissa_first(mantissa_a[9:0]), .mantissa_second(mantissa_a[19:10]), .code_valid(), .code_last(), .code_slot(),
    .code_sign_first(), .code_sign_second(), .code_exponent_first(), .code_exponent_second(), .code_mantissa_first(),
    .code_mantissa_second(), .exponent_rice_first(), .exponent_rice_second(), .mantissa_rice_first(),
    .mantissa_rice_second());
  fbc_lane_context_mutant b (.clk, .reset, .pair_valid, .pair_last, .pair_slot, .hit_first, .hit_second,
    .sign_first(sign_b[0]), .sign_second(sign_b[1]), .exponent_first(exponent_b[4:0]), .exponent_second(exponent_b[9:5]),
    .mantissa_first(mantissa_b[9:0]), .mantissa_second(mantissa_b[19:10]), .code_valid(), .code_last(), .code_slot(),
    .code_sign_first(), .code_sign_second(), .code_exponent_first(), .code_exponent_second(), .code_mantissa_first(),
    .code_mantissa_second(), .exponent_rice_first(), .exponent_rice_second(), .mantissa_rice_first(),
    .mantissa_rice_second());

  logic first;
  initial_state u_initial (.first);

  logic state;
  always_comb begin
    state = a.code_valid == b.code_valid && a.code_last == b.code_last && a.code_slot == b.code_slot
            && a.exponent_rice_first == b.exponent_rice_first && a.exponent_rice_second == b.exponent_rice_second
            && a.mantissa_rice_first == b.mantissa_rice_first && a.mantissa_rice_second == b.mantissa_rice_second
            && (!a.code_valid || (a.code_sign_first == b.code_sign_first && a.code_sign_second == b.code_sign_second
                && a.code_exponent_first == b.code_exponent_first && a.code_exponent_second == b.code_exponent_second
                && a.code_mantissa_first == b.code_mantissa_first && a.code_mantissa_second == b.code_mantissa_second));
    for (int index = 0; index < 32; index++)
      state &= a.exponent_accumulator[index] == b.exponent_accumulator[index]
               && a.mantissa_accumulator[index] == b.mantissa_accumulator[index]
               && a.sample_count[index] == b.sample_count[index];
  end

  always @* inputs_related: assume (!pair_valid || (sign_a == sign_b && exponent_a == exponent_b && mantissa_a == mantissa_b));
  always @* hits_only_valid: assume ((hit_first == '0 && hit_second == '0) || pair_valid);
  always @* if (first) start_related: assume (state);
  always @* state_related: assert (state);
endmodule

// RICE
module rice_miter (
  input logic        clk,
  input logic        reset,
  input logic        code_valid,
  input logic        code_last,
  input logic        code_slot,
  input logic [1:0]  sign_a,
  input logic [1:0]  sign_b,
  input logic [9:0]  exponent_a,
  input logic [9:0]  exponent_b,
  input logic [19:0] mantissa_a,
  input logic [19:0] mantissa_b,
  input logic [2:0]  exponent_rice_first,
  input logic [2:0]  exponent_rice_second,
  input logic [3:0]  mantissa_rice_first,
  input logic [3:0]  mantissa_rice_second
);
  logic busy_a, busy_b;

  fbc_lane_rice a (.clk, .reset, .code_valid, .code_last, .code_slot, .sign_first(sign_a[0]), .sign_second(sign_a[1]),
    .exponent_first(exponent_a[4:0]), .exponent_second(exponent_a[9:5]), .mantissa_first(mantissa_a[9:0]),
    .mantissa_second(mantissa_a[19:10]), .exponent_rice_first, .exponent_rice_second, .mantissa_rice_first,
    .mantissa_rice_second, .pack_valid(), .pack_last(), .pack_slot(), .pack_code(), .pack_length(), .busy(busy_a));
  fbc_lane_rice_mutant b (.clk, .reset, .code_valid, .code_last, .code_slot, .sign_first(sign_b[0]), .sign_second(sign_b[1]),
    .exponent_first(exponent_b[4:0]), .exponent_second(exponent_b[9:5]), .mantissa_first(mantissa_b[9:0]),
    .mantissa_second(mantissa_b[19:10]), .exponent_rice_first, .exponent_rice_second, .mantissa_rice_first,
    .mantissa_rice_second, .pack_valid(), .pack_last(), .pack_slot(), .pack_code(), .pack_length(), .busy(busy_b));

  logic first;
  initial_state u_initial (.first);

  logic state;
  assign state = a.merge_valid == b.merge_valid && a.merge_last == b.merge_last && a.merge_slot == b.merge_slot
                 && a.pack_valid == b.pack_valid && a.pack_last == b.pack_last && a.pack_slot == b.pack_slot
                 && (!a.merge_valid || (a.merge_sign_first == b.merge_sign_first && a.merge_sign_second == b.merge_sign_second
                     && a.exponent_code_first == b.exponent_code_first && a.exponent_code_second == b.exponent_code_second
                     && a.exponent_length_first == b.exponent_length_first && a.exponent_length_second == b.exponent_length_second
                     && a.mantissa_code_first == b.mantissa_code_first && a.mantissa_code_second == b.mantissa_code_second
                     && a.mantissa_length_first == b.mantissa_length_first && a.mantissa_length_second == b.mantissa_length_second))
                 && (!a.pack_valid || (a.pack_code == b.pack_code && a.pack_length == b.pack_length));

  always @* inputs_related: assume (!code_valid || (sign_a == sign_b && exponent_a == exponent_b && mantissa_a == mantissa_b));
  always @* if (first) start_related: assume (state);
  always @* state_related: assert (state);
  always @* outputs_related: assert (busy_a == busy_b);
endmodule

// PACKER
module packer_miter (
  input logic        clk,
  input logic        reset,
  input logic        pack_valid,
  input logic        pack_last,
  input logic        pack_slot,
  input logic [63:0] code_a,
  input logic [63:0] code_b,
  input logic [6:0]  length_a,
  input logic [6:0]  length_b,
  input logic        pixel_valid,
  input logic [6:0]  index_a,
  input logic [6:0]  index_b,
  input logic        pixel_slot,
  input logic [63:0] pixel,
  input logic        read_request,
  input logic [5:0]  read_address
);
  logic         enable_a, enable_b, write_a, write_b, publish_a, publish_b, raw_a, raw_b, busy_a, busy_b;
  logic [5:0]   address_a, address_b;
  logic [255:0] data_a, data_b;
  logic [4:0]   size_a, size_b;

  fbc_lane_packer a (.clk, .reset, .pack_valid, .pack_last, .pack_slot, .pack_code(code_a), .pack_length(length_a),
    .pixel_valid, .pixel_index(index_a), .pixel_slot, .pixel, .read_request, .read_address, .ram_enable(enable_a),
    .ram_write_enable(write_a), .ram_address(address_a), .ram_write_data(data_a), .publish(publish_a),
    .publish_size(size_a), .publish_raw(raw_a), .busy(busy_a));
  fbc_lane_packer_mutant b (.clk, .reset, .pack_valid, .pack_last, .pack_slot, .pack_code(code_b), .pack_length(length_b),
    .pixel_valid, .pixel_index(index_b), .pixel_slot, .pixel, .read_request, .read_address, .ram_enable(enable_b),
    .ram_write_enable(write_b), .ram_address(address_b), .ram_write_data(data_b), .publish(publish_b),
    .publish_size(size_b), .publish_raw(raw_b), .busy(busy_b));

  logic first;
  initial_state u_initial (.first);

  // The queue pointers are also held inside the queue, because a read past its
  // end gives an undefined value that may differ between the copies.
  logic state;
  always_comb begin
    state = a.coded_word == b.coded_word && a.coded_fill == b.coded_fill && a.coded_clear == b.coded_clear
            && a.coded_count == b.coded_count && a.coded_raw == b.coded_raw && a.final_push == b.final_push
            && a.final_done == b.final_done && a.final_address == b.final_address && a.publish_raw == b.publish_raw
            && a.publish_size == b.publish_size && a.raw_held == b.raw_held && a.queue_head == b.queue_head
            && a.queue_tail == b.queue_tail && a.queue_count == b.queue_count
            && a.publish_pending == b.publish_pending && a.publish_wait == b.publish_wait
            && a.queue_head <= 4'd9 && a.queue_tail <= 4'd9;
    for (int entry = 0; entry < 10; entry++)
      state &= a.queue_data[entry] == b.queue_data[entry] && a.queue_address[entry] == b.queue_address[entry];
  end

  always @* inputs_related: assume ((!pack_valid || (code_a == code_b && length_a == length_b))
                                    && (!pixel_valid || index_a == index_b));
  always @* if (first) start_related: assume (state);
  always @* state_related: assert (state);
  always @* outputs_related: assert (enable_a == enable_b && write_a == write_b && address_a == address_b
                                      && data_a == data_b && publish_a == publish_b && size_a == size_b && raw_a == raw_b
                                      && busy_a == busy_b);
endmodule

// TILE RAM
module tile_ram_miter (
  input logic        clk,
  input logic        write_enable,
  input logic [5:0]  write_address,
  input logic [63:0] write_data,
  input logic        read_enable,
  input logic [5:0]  address_a,
  input logic [5:0]  address_b
);
  logic [63:0] data_a, data_b;

  fbc_ram_2p64x64 a (.clk, .write_enable, .write_address, .write_data, .read_enable, .read_address(address_a),
    .read_data(data_a));
  fbc_ram_2p64x64_mutant b (.clk, .write_enable, .write_address, .write_data, .read_enable, .read_address(address_b),
    .read_data(data_b));

  logic first;
  initial_state u_initial (.first);

  logic state;
  always_comb begin
    state = a.u_macro.rdata_out == b.u_macro.rdata_out;
    for (int word = 0; word < 64; word++)
      state &= a.u_macro.memory[word] == b.u_macro.memory[word];
  end

  always @* inputs_related: assume (!read_enable || address_a == address_b);
  always @* if (first) start_related: assume (state);
  always @* state_related: assert (state);
  always @* outputs_related: assert (data_a == data_b);
endmodule
