// Coded and raw word builders in gated segments, the write queue with a clock
// gate an entry and the pack RAM port.
module fbc_lane_packer (
  input  logic         clk,                  // gated coder clock
  input  logic         free_clk,             // clk_core, for the bank gates
  input  logic         coder_enable,         // the coder clock gate's enable
  input  logic         reset,
  input  logic         test_enable,          // scan_en, opens every gate
  input  logic         pack_valid,
  input  logic         pack_last,
  input  logic         pack_slot,
  input  logic [63:0]  pack_code,
  input  logic [6:0]   pack_length,
  input  logic         pixel_valid,
  input  logic [6:0]   pixel_index,
  input  logic         pixel_slot,
  input  logic [63:0]  pixel,
  input  logic         read_request,         // send read, takes the port first
  input  logic [5:0]   read_address,
  output logic         ram_enable,
  output logic         ram_write_enable,
  output logic [5:0]   ram_address,
  output logic [255:0] ram_write_data,
  output logic         publish,
  output logic [4:0]   publish_size,
  output logic         publish_raw,
  output logic         busy
);

  localparam int QUEUE_DEPTH = 10;
  localparam int CODED_LIMIT = 16;           // coded words that fit in 4,096 bits

  // CODED WORD BUILDER
  logic [255:0] coded_word;
  logic [7:0]   coded_fill;
  logic         coded_clear;                 // next pair starts an empty word
  logic [4:0]   coded_count;
  logic         coded_raw;
  logic [255:0] base_word;
  logic [7:0]   base_fill;
  logic [319:0] placed_code;
  logic [319:0] merged_word;
  logic [8:0]   fill_total;
  logic         word_complete;
  logic         word_room;
  logic         coded_push;
  logic [4:0]   count_after;
  logic         raw_after;
  logic [7:0]   fill_after;
  logic         tile_end;
  logic         tile_raw;

  assign base_word = coded_clear ? '0 : coded_word;
  assign base_fill = coded_clear ? '0 : coded_fill;
  assign placed_code = 320'(pack_code) << base_fill;
  assign merged_word = {64'd0, base_word} | placed_code;
  assign fill_total = 9'(base_fill) + 9'(pack_length);
  assign word_complete = pack_valid & fill_total[8];
  assign word_room = ~coded_raw & (coded_count != 5'(CODED_LIMIT));
  assign coded_push = word_complete & word_room;

  assign count_after = coded_count + 5'(coded_push);
  assign raw_after = coded_raw | (word_complete & ~word_room);
  assign fill_after = pack_valid ? fill_total[7:0] : base_fill;
  assign tile_end = pack_valid & pack_last;

  // A partial last word beyond the sixteenth also makes the tile raw
  assign tile_raw = raw_after | ((fill_after != 8'd0) & (count_after == 5'(CODED_LIMIT)));

  // The word is eight segments of 32 bits, each on a clock of its own. Bits at
  // and above the fill are zero and a code has no bit at or above its length,
  // so a segment changes only when the word is cleared at a tile's start, when
  // the word completes and its remainder moves down, or when the code lands in
  // it: its bits lie from the registered fill to the fill plus the registered
  // length. The enables use only those registers, never this clock's Rice
  // parameter, which comes out of the context loop. The gates take the free
  // clock: a completion or a code needs pack_valid, which holds the coder
  // clock on, and the clear is taken with the coder's enable.
  localparam int SEGMENTS = 8;
  localparam int SEGMENT_BITS = 32;

  logic [255:0] coded_next;

  assign coded_next = pack_valid ? (word_complete ? {192'd0, merged_word[319:256]} : merged_word[255:0]) : base_word;

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_coded_segment
    logic segment_placed;
    logic segment_clk;

    assign segment_placed = pack_valid & (9'(base_fill) < 9'(SEGMENT_BITS * (segment + 1)))
        & (fill_total > 9'(SEGMENT_BITS * segment));

    fbc_clock_gate u_clock_gate (
      .clk         (free_clk),
      .enable      ((coded_clear & coder_enable) | word_complete | segment_placed),
      .test_enable (test_enable),
      .gated_clk   (segment_clk)
    );

    always_ff @(posedge segment_clk) begin
      coded_word[SEGMENT_BITS * segment +: SEGMENT_BITS] <= coded_next[SEGMENT_BITS * segment +: SEGMENT_BITS];
    end
  end

  always_ff @(posedge clk) begin
    coded_fill <= fill_after;
  end

  // TILE END
  // The remainder of the last pair is written one clock later from the word
  // register, while the next tile's first pair starts from an empty word.
  logic       final_push;
  logic       final_done;
  logic [4:0] final_address;              // slot and word of the coded half

  always_ff @(posedge clk) begin
    if (reset) begin
      coded_clear <= 1'b1;
      coded_count <= '0;
      coded_raw <= 1'b0;
      final_push <= 1'b0;
      final_done <= 1'b0;
    end else begin
      coded_clear <= tile_end;
      final_push <= tile_end & ~tile_raw & (fill_after != 8'd0);
      final_done <= tile_end;
      if (tile_end) begin
        coded_count <= '0;
        coded_raw <= 1'b0;
      end else begin
        coded_count <= count_after;
        coded_raw <= raw_after;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tile_end) begin
      final_address <= {pack_slot, count_after[3:0]};
      publish_raw <= tile_raw;
      if (tile_raw) begin
        publish_size <= 5'(CODED_LIMIT);
      end else begin
        publish_size <= count_after + 5'(fill_after != 8'd0);
      end
    end
  end

  // RAW WORD BUILDER
  logic         raw_take;
  logic [1:0]   raw_position;
  logic         raw_push;
  logic [191:0] raw_held;

  assign raw_take = pixel_valid & ~pixel_index[0];
  assign raw_position = pixel_index[2:1];
  assign raw_push = raw_take & (raw_position == 2'd3);

  // A raw word takes one 64-bit pixel in every second coding clock, so each
  // of the three held pixels is a segment on a clock of its own, opened by the
  // pixel index, the raw builder's bit pointer. A take needs pixel_valid, which
  // holds the coder clock on, so the gates take the free clock.
  for (genvar segment = 0; segment < 3; segment++) begin : g_raw_segment
    logic segment_clk;

    fbc_clock_gate u_clock_gate (
      .clk         (free_clk),
      .enable      (raw_take & (raw_position == 2'(segment))),
      .test_enable (test_enable),
      .gated_clk   (segment_clk)
    );

    always_ff @(posedge segment_clk) begin
      raw_held[64 * segment +: 64] <= pixel;
    end
  end

  // WRITE QUEUE
  logic [255:0] queue_data [QUEUE_DEPTH];
  logic [5:0]   queue_address [QUEUE_DEPTH];
  logic [3:0]   queue_head;
  logic [3:0]   queue_tail;
  logic [3:0]   queue_count;
  logic         coded_in;
  logic [255:0] coded_data;
  logic [5:0]   coded_address;
  logic [3:0]   coded_slot;
  logic [1:0]   push_count;
  logic         pop;
  logic [3:0]   count_next;

  function automatic logic [3:0] advance(input logic [3:0] position);
    advance = (position == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : position + 4'd1;
  endfunction

  assign coded_in = coded_push | final_push;
  assign coded_data = final_push ? coded_word : merged_word[255:0];
  assign coded_address = final_push ? {final_address[4], 1'b1, final_address[3:0]} : {pack_slot, 1'b1, coded_count[3:0]};
  assign coded_slot = raw_push ? advance(queue_tail) : queue_tail;
  assign push_count = 2'(raw_push) + 2'(coded_in);
  assign pop = (queue_count != 4'd0) & ~read_request;
  assign count_next = queue_count + 4'(push_count) - 4'(pop);

  // Each entry is a bank of 262 flops on a clock of its own, which runs only in
  // the clock that writes a word into it. A write needs pixel_valid, pack_valid
  // or final_done, each of which holds the coder clock on, so the gates take
  // the free clock.
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic         raw_here;
    logic         coded_here;
    logic         entry_clk;
    logic [255:0] data;
    logic [5:0]   address;

    assign raw_here = raw_push & (queue_tail == 4'(entry));
    assign coded_here = coded_in & (coded_slot == 4'(entry));

    fbc_clock_gate u_clock_gate (
      .clk         (free_clk),
      .enable      (raw_here | coded_here),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (raw_here) begin
        data <= {pixel, raw_held};
        address <= {pixel_slot, 1'b0, pixel_index[6:3]};
      end else begin
        data <= coded_data;
        address <= coded_address;
      end
    end

    assign queue_data[entry] = data;
    assign queue_address[entry] = address;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_count <= count_next;
      if (pop) begin
        queue_head <= advance(queue_head);
      end
      if (push_count == 2'd2) begin
        queue_tail <= advance(advance(queue_tail));
      end else if (push_count == 2'd1) begin
        queue_tail <= advance(queue_tail);
      end
    end
  end

  // PACK RAM PORT
  assign ram_enable = read_request | pop;
  assign ram_write_enable = pop;
  assign ram_address = read_request ? read_address : queue_address[queue_head];
  assign ram_write_data = queue_data[queue_head];

  // PUBLISH
  // A tile is published once every word pushed up to its end has left the queue.
  logic       publish_pending;
  logic [3:0] publish_wait;

  assign publish = publish_pending & ((publish_wait == 4'd0) | ((publish_wait == 4'd1) & pop));

  always_ff @(posedge clk) begin
    if (reset) begin
      publish_pending <= 1'b0;
      publish_wait <= '0;
    end else if (final_done) begin
      publish_pending <= 1'b1;
      publish_wait <= count_next;
    end else if (publish) begin
      publish_pending <= 1'b0;
    end else if (publish_pending && pop) begin
      publish_wait <= publish_wait - 4'd1;
    end
  end

  assign busy = final_done | publish_pending | (queue_count != 4'd0);

endmodule
