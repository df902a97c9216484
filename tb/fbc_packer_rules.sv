// The specification's pack RAM rules (Bit packer and pack RAM), checked on the
// lane packer's write queue by a checker that the simulator binds into every
// fbc_lane_packer. Only the project's lane assertion check compiles this file;
// sign-off's benches and the netlists do not see it.
//
// Each word of a slot is queued once for a tile, so no word is queued while a
// word of the same address waits. A tile is published only once no word of
// its slot waits after that clock's write. A tile marked raw queues no partial
// coded word at its end. The rules hold from the first clock that the reset
// has been seen high; before it the registers may hold any start.
module fbc_packer_rules #(
  parameter int QUEUE_DEPTH = 10
) (
  input logic       clk,
  input logic       reset,
  input logic [5:0] queue_address [QUEUE_DEPTH],
  input logic [3:0] queue_head,
  input logic [3:0] queue_count,
  input logic       pop,
  input logic       raw_push,
  input logic       pixel_slot,
  input logic [6:0] pixel_index,
  input logic       coded_in,
  input logic [5:0] coded_address,
  input logic       publish,
  input logic [4:0] final_address,
  input logic       final_push,
  input logic       publish_raw
);

  logic       reset_seen = 1'b0;
  logic [5:0] raw_address;

  // The raw half of the slot: word pixel_index / 8, as the specification lays
  // it out, written here from the layout rather than taken from the packer.
  assign raw_address = {pixel_slot, 1'b0, pixel_index[6:3]};

  function automatic logic entry_held(input int entry, input logic skip_head);
    int offset;
    offset = (entry + QUEUE_DEPTH - int'(queue_head)) % QUEUE_DEPTH;
    return offset >= int'(skip_head) && offset < int'(queue_count);
  endfunction

  function automatic logic word_held(input logic [5:0] address, input logic [5:0] mask, input logic skip_head);
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (entry_held(entry, skip_head) && (queue_address[entry] & mask) == (address & mask)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && reset === 1'b0) begin
      word_queued_once : assert (!(raw_push && word_held(raw_address, 6'h3f, 1'b0))
        && !(coded_in && word_held(coded_address, 6'h3f, 1'b0))
        && !(raw_push && coded_in && raw_address == coded_address));
      published_after_words : assert (!(publish && word_held({final_address[4], 5'd0}, 6'h20, pop)));
      raw_tile_no_coded_word : assert (!(final_push && publish_raw));
    end
  end

endmodule

bind fbc_lane_packer fbc_packer_rules #(.QUEUE_DEPTH (QUEUE_DEPTH)) u_pack_ram_rules (.*);
