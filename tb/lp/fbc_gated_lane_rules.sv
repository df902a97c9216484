// Clock gate rules of release 2.1's lane, which the lane assertion check binds into every fbc_lane.
module fbc_gated_lane_rules (
  input logic clk_core,
  input logic reset,
  input logic scan_en,
  input logic coder_enable
);

  localparam int FIFO_DEPTH = 6;
  localparam int CONTEXTS = 32;
  localparam int CODED_SEGMENTS = 8;
  localparam int RAW_SEGMENTS = 3;
  localparam int QUEUE_DEPTH = 10;

  // Each condition is written again here, so that a fault in an enable
  // shows. The registers may hold any start before the lane's reset has been
  // seen high.
  logic reset_seen = 1'b0;
  logic judged;

  always @(posedge clk_core) begin
    if (reset === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  assign judged = reset_seen && reset === 1'b0 && scan_en === 1'b0;

  // LOADS WITH THE CODER
  always @(posedge clk_core)
    if (judged)
      bank_loads_with_coder : assert (coder_enable || !(u_fetch.load_pixel || u_context.pair_last
        || (|u_context.hit_first) || (|u_context.hit_second) || u_packer.raw_take || u_packer.pack_valid
        || u_packer.final_push));

  // INPUT FIFO
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
    always @(posedge u_receive.g_entry[entry].entry_clk)
      if (judged)
        fifo_entry_gated : assert (u_receive.fifo_push && u_receive.fifo_tail == 3'(entry));
  end

  // PIXEL AND HISTORY
  always @(posedge u_fetch.history_clk)
    if (judged)
      history_gated : assert (u_fetch.read_valid && !u_fetch.read_index[0]);

  // CONTEXT STATES
  for (genvar index = 0; index < CONTEXTS; index++) begin : g_context
    always @(posedge u_context.g_context[index].context_clk)
      if (judged)
        context_gated : assert (u_context.pair_last || u_context.hit_first[index] || u_context.hit_second[index]);
  end

  // CODED WORD SEGMENTS
  for (genvar segment = 0; segment < CODED_SEGMENTS; segment++) begin : g_coded
    always @(posedge u_packer.g_coded_segment[segment].segment_clk)
      if (judged)
        coded_segment_gated : assert ((u_packer.coded_clear && coder_enable) || u_packer.word_complete
          || (u_packer.pack_valid && 9'(u_packer.base_fill) < 9'(32 * (segment + 1))
              && u_packer.fill_total > 9'(32 * segment)));
  end

  always @(posedge clk_core)
    if (judged && coder_enable)
      code_within_length : assert (!u_packer.pack_valid || (u_packer.pack_code >> u_packer.pack_length) == 64'd0);

  always @(posedge clk_core)
    if (judged && coder_enable)
      word_zero_above_fill : assert (u_packer.coded_clear || (u_packer.coded_word >> u_packer.coded_fill) == 256'd0);

  // RAW WORD SEGMENTS
  for (genvar segment = 0; segment < RAW_SEGMENTS; segment++) begin : g_raw
    always @(posedge u_packer.g_raw_segment[segment].segment_clk)
      if (judged)
        raw_segment_gated : assert (u_packer.raw_take && u_packer.raw_position == 2'(segment));
  end

  // WRITE QUEUE
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    always @(posedge u_packer.g_entry[entry].entry_clk)
      if (judged)
        queue_entry_gated : assert ((u_packer.raw_push && u_packer.queue_tail == 4'(entry))
          || (u_packer.coded_in && u_packer.coded_slot == 4'(entry)));
  end

  // OUTPUT WORD
  always @(posedge u_send.data_clk)
    if (judged)
      output_word_gated : assert (u_send.read_pending);

endmodule

bind fbc_lane fbc_gated_lane_rules u_gate_rules (.*);
