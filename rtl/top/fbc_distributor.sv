// Tile dealer from the staging pool to the two flit streams, with frame start and drop rules.
module fbc_distributor #(
  parameter int NUM_LANES = 8,
  parameter int LANE_CREDITS = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      beat_valid,
  input  logic [255:0]              beat_data,
  input  logic                      beat_sof,
  output logic                      beat_take,

  output logic                      pool_write,
  output logic [255:0]              pool_write_data,
  input  logic [3:0]                pool_write_pair,
  input  logic                      pool_has_pair_free,
  output logic [1:0][4:0]           pool_read_index,
  output logic [1:0]                pool_read_en,
  input  logic [1:0][127:0]         pool_read_data,

  input  logic                      start_allowed,
  input  logic [19:0]               frame_tiles,
  input  logic [1:0]                desc_busy,
  output logic                      desc_capture,
  output logic                      desc_capture_index,

  output logic                      order_push,
  output logic [2:0]                order_lane,
  output logic                      order_tile,
  output logic                      order_write,
  output logic                      order_first,
  output logic                      order_last,
  output logic                      order_desc,
  input  logic                      order_pop,

  output logic [NUM_LANES-1:0]      lane_in_valid,
  output logic [1:0][127:0]         stream_data,
  input  logic [NUM_LANES-1:0]      lane_in_credit
);

  localparam int SLOTS = NUM_LANES / 2;
  localparam int QUEUE_DEPTH = 16;
  localparam int ORDER_DEPTH = 32;        // the issuer's order queue
  localparam int ORDER_BITS = 6;

  // FRAME STATE

  logic        frame_open;
  logic [3:0]  tile_beat;
  logic [19:0] tile_index;
  logic [19:0] last_tile_index;
  logic [2:0]  tile_lane;
  logic        frame_desc;
  logic        next_desc;
  logic [ORDER_BITS-1:0] order_credits;
  logic        order_pop_q;

  logic        tile_done;
  logic        order_room;
  logic        write_beat;
  logic        pad_beat;
  logic        start_frame;
  logic        push_record;
  logic        record_tile;
  logic        record_write;
  logic        record_last;
  logic        close_frame;
  logic [2:0]  lane_after;

  assign tile_done = tile_beat == 4'd15;
  assign order_room = order_credits != '0;
  assign lane_after = (tile_lane == 3'(NUM_LANES - 1)) ? 3'd0 : tile_lane + 3'd1;

  // BEAT DECISION

  always_comb begin
    beat_take = 1'b0;
    write_beat = 1'b0;
    pad_beat = 1'b0;
    start_frame = 1'b0;
    push_record = 1'b0;
    record_tile = 1'b0;
    record_write = 1'b0;
    record_last = 1'b0;
    close_frame = 1'b0;

    if (beat_valid && beat_sof && frame_open) begin
      // An early frame start first fills the open tile with zero beats, then closes the frame.
      if (tile_beat != 4'd0) begin
        if (pool_has_pair_free && (!tile_done || order_room)) begin
          write_beat = 1'b1;
          pad_beat = 1'b1;
          if (tile_done) begin
            push_record = 1'b1;
            record_tile = 1'b1;
            record_last = 1'b1;
            close_frame = 1'b1;
          end
        end
      end else if (order_room) begin
        push_record = 1'b1;
        record_last = 1'b1;
        close_frame = 1'b1;
      end
    end else if (beat_valid && beat_sof) begin
      if (!start_allowed) begin
        beat_take = 1'b1;
      end else if (!desc_busy[next_desc] && pool_has_pair_free) begin
        beat_take = 1'b1;
        write_beat = 1'b1;
        start_frame = 1'b1;
      end
    end else if (beat_valid && !frame_open) begin
      beat_take = 1'b1;
    end else if (beat_valid) begin
      if (pool_has_pair_free && (!tile_done || order_room)) begin
        beat_take = 1'b1;
        write_beat = 1'b1;
        if (tile_done) begin
          push_record = 1'b1;
          record_tile = 1'b1;
          record_write = 1'b1;
          record_last = tile_index == last_tile_index;
          close_frame = tile_index == last_tile_index;
        end
      end
    end
  end

  assign desc_capture = start_frame;
  assign desc_capture_index = next_desc;
  assign pool_write = write_beat;
  assign pool_write_data = pad_beat ? '0 : beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      tile_beat <= '0;
      tile_index <= '0;
      last_tile_index <= '0;
      tile_lane <= '0;
      frame_desc <= 1'b0;
      next_desc <= 1'b0;
    end else begin
      if (start_frame) begin
        frame_open <= 1'b1;
        tile_beat <= 4'd1;
        last_tile_index <= frame_tiles - 20'd1;
        frame_desc <= next_desc;
        next_desc <= !next_desc;
      end else if (close_frame) begin
        frame_open <= 1'b0;
        tile_beat <= '0;
        tile_index <= '0;
        tile_lane <= '0;
      end else if (write_beat) begin
        tile_beat <= tile_beat + 4'd1;
        if (tile_done) begin
          tile_index <= tile_index + 20'd1;
          tile_lane <= lane_after;
        end
      end
    end
  end

  // ORDER RECORDS

  // The queue sits at the far end of the core, so its free entries are counted here as credits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_credits <= ORDER_BITS'(ORDER_DEPTH);
      order_pop_q <= 1'b0;
      order_push <= 1'b0;
    end else begin
      order_pop_q <= order_pop;
      order_credits <= order_credits - ORDER_BITS'(push_record) + ORDER_BITS'(order_pop_q);
      order_push <= push_record;
    end
  end

  always_ff @(posedge clk) begin
    if (push_record) begin
      order_lane <= tile_lane;
      order_tile <= record_tile;
      order_write <= record_write;
      order_first <= tile_index == '0;
      order_last <= record_last;
      order_desc <= frame_desc;
    end
  end

  // STREAMS

  logic [NUM_LANES-1:0] credit_capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_capture <= '0;
    end else begin
      credit_capture <= lane_in_credit;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : streams
    logic [QUEUE_DEPTH-1:0][5:0]  queue;        // {slot, pool pair}
    logic [3:0]                   queue_read;
    logic [3:0]                   queue_write;
    logic [4:0]                   queue_count;
    logic                         second_half;
    logic [5:0]                   head;
    logic [1:0]                   head_slot;
    logic [SLOTS-1:0][2:0]        credits;
    logic [SLOTS-1:0]             credit_ok;
    logic                         send;
    logic                         queue_push;
    logic                         queue_pop;
    logic [SLOTS-1:0]             valid_q;
    logic                         flit_clk;
    logic [127:0]                 flit_q;

    assign queue_push = write_beat && tile_lane[0] == 1'(s);
    assign head = queue[queue_read];
    assign head_slot = head[5:4];

    for (genvar k = 0; k < SLOTS; k++) begin : slots
      assign credit_ok[k] = credits[k] != 3'd0 || credit_capture[2 * k + s];
    end

    assign send = queue_count != '0 && credit_ok[head_slot];
    assign queue_pop = send && second_half;
    assign pool_read_index[s] = {head[3:0], second_half};
    assign pool_read_en[s] = send;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_read <= '0;
        queue_write <= '0;
        queue_count <= '0;
        second_half <= 1'b0;
      end else begin
        if (queue_push) begin
          queue_write <= queue_write + 4'd1;
        end
        if (queue_pop) begin
          queue_read <= queue_read + 4'd1;
        end
        queue_count <= queue_count + 5'(queue_push) - 5'(queue_pop);
        if (send) begin
          second_half <= !second_half;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (queue_push) begin
        queue[queue_write] <= {tile_lane[2:1], pool_write_pair};
      end
    end

    // Credit counters
    for (genvar k = 0; k < SLOTS; k++) begin : counters
      logic used;

      assign used = send && head_slot == 2'(k);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          credits[k] <= 3'(LANE_CREDITS);
        end else begin
          credits[k] <= credits[k] + 3'(credit_capture[2 * k + s]) - 3'(used);
        end
      end

      assign lane_in_valid[2 * k + s] = valid_q[k];

      credit_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credits[k] <= 3'(LANE_CREDITS));
    end

    // Flit register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= '0;
      end else begin
        for (int k = 0; k < SLOTS; k++) begin
          valid_q[k] <= send && head_slot == 2'(k);
        end
      end
    end

    fbc_clock_gate u_flit_gate (
      .clk         (clk),
      .enable      (send),
      .test_enable (scan_en),
      .gated_clk   (flit_clk)
    );

    always_ff @(posedge flit_clk) begin
      flit_q <= pool_read_data[s];
    end

    assign stream_data[s] = flit_q;

    queue_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(queue_push && queue_count == 5'(QUEUE_DEPTH)));
  end

  order_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) order_credits <= ORDER_BITS'(ORDER_DEPTH));

endmodule
