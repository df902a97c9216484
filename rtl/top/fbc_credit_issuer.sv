// Credit issuer that orders tiles and header beats into AW requests and lane output credits.
module fbc_credit_issuer #(
  parameter int NUM_LANES = 8,
  parameter int LANE_WORD_LATENCY = 3,
  parameter int FIFO_DEPTH = 12,
  parameter int MAX_OUTSTANDING = 16
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       order_push,
  input  logic [2:0]                 order_lane,
  input  logic                       order_tile,
  input  logic                       order_write,
  input  logic                       order_first,
  input  logic                       order_last,
  input  logic                       order_desc,
  output logic                       order_pop,

  input  logic [NUM_LANES-1:0]       lane_out_ready,
  input  logic [NUM_LANES-1:0][4:0]  lane_out_size,
  input  logic [NUM_LANES-1:0]       lane_out_raw,
  output logic [NUM_LANES-1:0]       lane_out_credit,

  input  logic [1:0][39:9]           frame_base,
  input  logic [1:0][39:5]           header_base,

  output logic                       aw_push,
  output logic [39:5]                aw_addr,
  output logic [3:0]                 aw_len,
  input  logic                       aw_room,
  output logic                       info_push,
  output logic                       info_marker,
  output logic                       info_written,
  output logic                       info_desc,
  input  logic                       burst_done,
  input  logic                       fifo_pop,

  output logic                       slot_word,
  output logic                       slot_drop,
  output logic                       slot_header,
  output logic                       slot_last,
  output logic [7:0]                 header_present,
  output logic [7:0]                 header_raw,
  output logic [39:0]                header_size
);

  localparam int ORDER_DEPTH = 32;
  localparam int HEADER_DEPTH = 4;
  localparam int CHAIN_STAGES = NUM_LANES / 2;
  localparam int TAG_STAGES = 1 + CHAIN_STAGES + LANE_WORD_LATENCY;

  localparam logic [1:0] KIND_TILE = 2'd0;
  localparam logic [1:0] KIND_DROP = 2'd1;
  localparam logic [1:0] KIND_HEADER = 2'd2;

  // ORDER QUEUE

  // The head record sits in its own register, so the loader decodes it straight from flops.
  logic                          record_push_q;
  logic [7:0]                    record_q;
  logic [ORDER_DEPTH-1:0][7:0]   order_queue;
  logic [4:0]                    order_read;
  logic [4:0]                    order_write_pointer;
  logic [5:0]                    order_count;
  logic [7:0]                    head;
  logic                          head_valid;
  logic                          head_open;
  logic                          head_from_queue;
  logic                          head_from_push;
  logic [2:0]                    head_lane;
  logic                          head_tile;
  logic                          head_write;
  logic                          head_first;
  logic                          head_last;
  logic                          head_desc;
  logic                          take_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_push_q <= 1'b0;
    end else begin
      record_push_q <= order_push;
    end
  end

  always_ff @(posedge clk) begin
    record_q <= {order_desc, order_last, order_first, order_write, order_tile, order_lane};
  end

  assign head_open = !head_valid || take_record;
  assign head_from_queue = head_open && order_count != '0;
  assign head_from_push = head_open && order_count == '0 && record_push_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_read <= '0;
      order_write_pointer <= '0;
      order_count <= '0;
      order_pop <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (record_push_q && !head_from_push) begin
        order_write_pointer <= order_write_pointer + 5'd1;
      end
      if (head_from_queue) begin
        order_read <= order_read + 5'd1;
      end
      if (record_push_q && !head_from_push && !head_from_queue) begin
        order_count <= order_count + 6'd1;
      end else if (head_from_queue && !(record_push_q && !head_from_push)) begin
        order_count <= order_count - 6'd1;
      end
      if (head_open) begin
        head_valid <= head_from_queue || head_from_push;
      end
      order_pop <= take_record;
    end
  end

  always_ff @(posedge clk) begin
    if (record_push_q && !head_from_push) begin
      order_queue[order_write_pointer] <= record_q;
    end
    if (head_from_queue) begin
      head <= order_queue[order_read];
    end else if (head_from_push) begin
      head <= record_q;
    end
  end

  assign head_lane = head[2:0];
  assign head_tile = head[3];
  assign head_write = head[4];
  assign head_first = head[5];
  assign head_last = head[6];
  assign head_desc = head[7];

  // SIZE QUEUES

  logic [NUM_LANES-1:0]          publish_q;
  logic [NUM_LANES-1:0][5:0]     publish_word_q;
  logic [NUM_LANES-1:0][1:0]     size_count;
  logic [NUM_LANES-1:0][5:0]     size_head;
  logic [NUM_LANES-1:0][5:0]     size_tail;
  logic [NUM_LANES-1:0]          size_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      publish_q <= '0;
    end else begin
      publish_q <= lane_out_ready;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_LANES; k++) begin
      publish_word_q[k] <= {lane_out_raw[k], lane_out_size[k]};
    end
  end

  for (genvar k = 0; k < NUM_LANES; k++) begin : size_queues
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        size_count[k] <= '0;
      end else begin
        size_count[k] <= size_count[k] + 2'(publish_q[k]) - 2'(size_pop[k]);
      end
    end

    always_ff @(posedge clk) begin
      if (size_pop[k]) begin
        size_head[k] <= (size_count[k] == 2'd1) ? publish_word_q[k] : size_tail[k];
      end else if (publish_q[k] && size_count[k] == 2'd0) begin
        size_head[k] <= publish_word_q[k];
      end
      if (publish_q[k] && (size_count[k] == 2'd1 && !size_pop[k] || size_count[k] == 2'd2)) begin
        size_tail[k] <= publish_word_q[k];
      end
    end

    size_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) publish_q[k] |-> (size_count[k] != 2'd2 || size_pop[k]));
    size_present: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) size_pop[k] |-> size_count[k] != 2'd0);
  end

  // DESCRIPTOR COPIES

  // The bases were captured at the frame start, long before the first record of the frame arrives here.
  logic [1:0][39:9] frame_base_q;
  logic [1:0][39:5] header_base_q;

  always_ff @(posedge clk) begin
    frame_base_q <= frame_base;
    header_base_q <= header_base;
  end

  // LOADER STATE

  logic        header_pending;
  logic [39:5] header_addr;
  logic        marker_pending;
  logic        marker_written;
  logic        marker_desc;
  logic [19:0] tile_index;
  logic        frame_has_tiles;
  logic [7:0]  group_present;
  logic [7:0]  group_raw;
  logic [39:0] group_size;

  logic        next_valid;
  logic [1:0]  next_kind;
  logic [2:0]  next_lane;
  logic [4:0]  next_count;

  logic        current_valid;
  logic [1:0]  current_kind;
  logic [2:0]  current_lane;
  logic [4:0]  current_count;

  logic [4:0]  outstanding;
  logic [3:0]  reserved;
  logic [2:0]  header_count;

  // LOADER DECISION

  logic        grant;
  logic        current_last;
  logic        next_move;
  logic        slot_free;
  logic        aw_ok;
  logic        head_size_ready;
  logic [5:0]  head_size_word;
  logic        load_header;
  logic        load_marker;
  logic        load_tile;
  logic        issue_tile;
  logic [19:0] record_index;
  logic        record_has_tiles;
  logic        group_open;
  logic        closes_group;
  logic [39:9] tile_addr;
  logic [39:5] group_addr;

  assign slot_free = !next_valid || next_move;
  assign aw_ok = aw_room && outstanding != 5'(MAX_OUTSTANDING);
  assign head_size_ready = size_count[head_lane] != 2'd0;
  assign head_size_word = size_head[head_lane];

  assign record_index = head_first ? 20'd0 : tile_index;
  assign record_has_tiles = !head_first && frame_has_tiles;
  assign group_open = !head_first && group_present != 8'd0;
  assign closes_group = record_index[2:0] == 3'd7 || head_last;
  assign tile_addr = frame_base_q[head_desc] + 31'(record_index);
  assign group_addr = header_base_q[head_desc] + 35'(record_index[19:3]);

  always_comb begin
    load_header = 1'b0;
    load_marker = 1'b0;
    load_tile = 1'b0;
    issue_tile = 1'b0;
    take_record = 1'b0;
    if (header_pending) begin
      load_header = slot_free && aw_ok && header_count != 3'(HEADER_DEPTH);
    end else if (marker_pending) begin
      load_marker = 1'b1;
    end else if (head_valid && head_tile) begin
      if (slot_free && head_size_ready && (!head_write || aw_ok)) begin
        load_tile = 1'b1;
        issue_tile = head_write;
        take_record = 1'b1;
      end
    end else if (head_valid) begin
      take_record = 1'b1;
    end
  end

  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      size_pop[k] = load_tile && head_lane == 3'(k);
    end
  end

  // AW AND BURST RECORDS

  assign aw_push = load_header | issue_tile;
  assign aw_addr = load_header ? header_addr : {tile_addr, 4'd0};
  assign aw_len = load_header ? 4'd0 : head_size_word[3:0] - 4'd1;
  assign info_push = load_header | issue_tile | load_marker;
  assign info_marker = load_marker;
  assign info_written = marker_written;
  assign info_desc = marker_desc;

  // LOADER REGISTERS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_pending <= 1'b0;
      marker_pending <= 1'b0;
      marker_written <= 1'b0;
      marker_desc <= 1'b0;
      tile_index <= '0;
      frame_has_tiles <= 1'b0;
      group_present <= '0;
    end else begin
      if (load_header) begin
        header_pending <= 1'b0;
        group_present <= '0;
      end else if (load_marker) begin
        marker_pending <= 1'b0;
      end else if (take_record) begin
        if (issue_tile) begin
          group_present <= (head_first ? 8'd0 : group_present) | (8'd1 << record_index[2:0]);
        end else if (head_first) begin
          group_present <= '0;
        end
        header_pending <= (issue_tile && closes_group) || (head_last && group_open);
        marker_pending <= head_last;
        marker_written <= record_has_tiles || issue_tile;
        marker_desc <= head_desc;
        tile_index <= record_index + 20'(issue_tile);
        frame_has_tiles <= record_has_tiles || issue_tile;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_record && (issue_tile || head_last)) begin
      header_addr <= group_addr;
    end
    if (issue_tile) begin
      for (int i = 0; i < 8; i++) begin
        if (record_index[2:0] == 3'(i)) begin
          group_raw[i] <= head_size_word[5];
          group_size[5 * i +: 5] <= head_size_word[4:0];
        end
      end
    end
  end

  // GRANT ENGINE

  // A dropped word has no place in the write FIFO, so it needs no reservation.
  assign grant = current_valid && (current_kind == KIND_DROP || reserved != 4'(FIFO_DEPTH));
  assign current_last = current_count == 5'd1;
  assign next_move = next_valid && (!current_valid || (grant && current_last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      current_valid <= 1'b0;
    end else begin
      if (load_header || load_tile) begin
        next_valid <= 1'b1;
      end else if (next_move) begin
        next_valid <= 1'b0;
      end
      if (next_move) begin
        current_valid <= 1'b1;
      end else if (grant && current_last) begin
        current_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_header) begin
      next_kind <= KIND_HEADER;
      next_lane <= '0;
      next_count <= 5'd1;
    end else if (load_tile) begin
      next_kind <= head_write ? KIND_TILE : KIND_DROP;
      next_lane <= head_lane;
      next_count <= head_size_word[4:0];
    end
    if (next_move) begin
      current_kind <= next_kind;
      current_lane <= next_lane;
      current_count <= next_count;
    end else if (grant) begin
      current_count <= current_count - 5'd1;
    end
  end

  // RESERVATION AND OUTSTANDING COUNTS

  logic reserve;

  assign reserve = grant && current_kind != KIND_DROP;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      outstanding <= '0;
    end else begin
      if (reserve && !fifo_pop) begin
        reserved <= reserved + 4'd1;
      end else if (fifo_pop && !reserve) begin
        reserved <= reserved - 4'd1;
      end
      if (aw_push && !burst_done) begin
        outstanding <= outstanding + 5'd1;
      end else if (burst_done && !aw_push) begin
        outstanding <= outstanding - 5'd1;
      end
    end
  end

  // CREDIT DELAY LINES

  // Each lane's credit waits one clock for every station it is closer to the merge than lanes 0 and 1,
  // so every word reaches the merge the same number of clocks after its grant.
  for (genvar k = 0; k < NUM_LANES; k++) begin : credit_lines
    localparam int STAGES = 1 + k / 2;
    logic [STAGES-1:0] line;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        line <= '0;
      end else begin
        line[0] <= grant && current_kind != KIND_HEADER && current_lane == 3'(k);
        for (int j = 1; j < STAGES; j++) begin
          line[j] <= line[j - 1];
        end
      end
    end

    assign lane_out_credit[k] = line[STAGES-1];
  end

  // SLOT TAG LINE

  logic [TAG_STAGES-1:0][3:0] tag_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_line <= '0;
    end else begin
      tag_line[0] <= {grant && current_last && current_kind != KIND_DROP,
                      grant && current_kind == KIND_HEADER,
                      grant && current_kind == KIND_DROP,
                      grant && current_kind == KIND_TILE};
      for (int j = 1; j < TAG_STAGES; j++) begin
        tag_line[j] <= tag_line[j - 1];
      end
    end
  end

  assign slot_word = tag_line[TAG_STAGES-1][0];
  assign slot_drop = tag_line[TAG_STAGES-1][1];
  assign slot_header = tag_line[TAG_STAGES-1][2];
  assign slot_last = tag_line[TAG_STAGES-1][3];

  // HEADER QUEUE

  logic [HEADER_DEPTH-1:0][55:0] header_queue;
  logic [1:0]                    header_read;
  logic [1:0]                    header_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_read <= '0;
      header_write <= '0;
      header_count <= '0;
    end else begin
      if (load_header) begin
        header_write <= header_write + 2'd1;
      end
      if (slot_header) begin
        header_read <= header_read + 2'd1;
      end
      header_count <= header_count + 3'(load_header) - 3'(slot_header);
    end
  end

  always_ff @(posedge clk) begin
    if (load_header) begin
      header_queue[header_write] <= {group_present, group_raw, group_size};
    end
  end

  assign header_present = header_queue[header_read][55:48];
  assign header_raw = header_queue[header_read][47:40];
  assign header_size = header_queue[header_read][39:0];

  // CHECKS

  reserve_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) reserved <= 4'(FIFO_DEPTH));
  outstanding_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) outstanding <= 5'(MAX_OUTSTANDING));
  order_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) record_push_q |-> (order_count != 6'(ORDER_DEPTH) || head_from_queue));
  header_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) slot_header |-> header_count != 3'd0);
  tile_size: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) load_tile |-> (head_size_word[4:0] >= 5'd3 && head_size_word[4:0] <= 5'd16));

endmodule
