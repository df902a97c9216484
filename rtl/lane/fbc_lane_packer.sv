// Coded and raw word builders, the write queue and the pack RAM port.
module fbc_lane_packer (
  input  logic         clk,                  // gated coder clock
  input  logic         reset,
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

  always_ff @(posedge clk) begin
    if (pack_valid) begin
      coded_word <= word_complete ? {192'd0, merged_word[319:256]} : merged_word[255:0];
    end else begin
      coded_word <= base_word;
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

  always_ff @(posedge clk) begin
    if (raw_take) begin
      case (raw_position)
        2'd0: raw_held[63:0] <= pixel;
        2'd1: raw_held[127:64] <= pixel;
        2'd2: raw_held[191:128] <= pixel;
        default: ;
      endcase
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

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (raw_push && queue_tail == 4'(entry)) begin
        queue_data[entry] <= {pixel, raw_held};
        queue_address[entry] <= {pixel_slot, 1'b0, pixel_index[6:3]};
      end else if (coded_in && coded_slot == 4'(entry)) begin
        queue_data[entry] <= coded_data;
        queue_address[entry] <= coded_address;
      end
    end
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
