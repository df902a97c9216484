// AXI4 write master for the AW, W and B channels with frame and error events.
module fbc_axi_master #(
  parameter int INFO_DEPTH = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         aw_push,
  input  logic [39:5]  aw_addr,
  input  logic [3:0]   aw_len,
  output logic         aw_room,

  input  logic         info_push,
  input  logic         info_marker,
  input  logic         info_written,
  input  logic         info_desc,
  output logic         burst_done,

  input  logic         fifo_valid,
  input  logic [255:0] fifo_data,
  input  logic         fifo_header,
  input  logic         fifo_last,
  output logic         fifo_pop,

  output logic         error_event,
  output logic         frame_event,
  output logic         desc_release,
  output logic         desc_release_index,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic [3:0]   axi_awid,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp
);

  // AW CHANNEL

  logic        aw_valid_q;
  logic [38:0] aw_word_q;

  fbc_skid #(
    .WIDTH (39)
  ) u_aw_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (aw_push),
    .in_data   ({aw_addr, aw_len}),
    .in_ready  (aw_room),
    .out_valid (aw_valid_q),
    .out_data  (aw_word_q),
    .out_ready (axi_awready)
  );

  // The port valids are gated with the synchronized reset so that they fall one clock before the registers clear.
  assign axi_awvalid = aw_valid_q & rst_n;
  assign axi_awaddr = {aw_word_q[38:4], 5'd0};
  assign axi_awlen = {4'd0, aw_word_q[3:0]};
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'd1;
  assign axi_awid = 4'd0;

  // W CHANNEL

  // A spare register takes the beat that the FIFO gives while the port stalls.
  // The FIFO pop then depends on registers only, and the late WREADY reaches
  // just the clock gate enables of the two registers.
  logic         w_valid_q;
  logic [7:0]   w_strobe_q;
  logic         spare_valid_q;
  logic [255:0] spare_data_q;
  logic         spare_last_q;
  logic [7:0]   spare_strobe_q;
  logic [7:0]   fifo_strobe;
  logic         w_free;
  logic         w_load;
  logic         spare_load;

  assign axi_wvalid = w_valid_q & rst_n;
  assign fifo_pop = fifo_valid & ~spare_valid_q;
  assign w_free = !w_valid_q || axi_wready;
  assign w_load = w_free && (spare_valid_q || fifo_pop);
  assign spare_load = !w_free && fifo_pop;

  // A header beat writes only the words of the tiles present, which are those with bit 31 set.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      fifo_strobe[i] = !fifo_header || fifo_data[32 * i + 31];
    end
  end

  // WLAST is a control output, so it is reset with WVALID and kept on the
  // free clock rather than with the gated data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
      axi_wlast <= 1'b0;
    end else begin
      if (w_free) begin
        w_valid_q <= spare_valid_q || fifo_pop;
      end
      if (w_load) begin
        axi_wlast <= spare_valid_q ? spare_last_q : fifo_last;
      end
      if (w_free) begin
        spare_valid_q <= 1'b0;
      end else if (fifo_pop) begin
        spare_valid_q <= 1'b1;
      end
    end
  end

  logic w_clk;
  logic spare_clk;

  fbc_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (w_load),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  fbc_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge w_clk) begin
    if (spare_valid_q) begin
      axi_wdata <= spare_data_q;
      w_strobe_q <= spare_strobe_q;
    end else begin
      axi_wdata <= fifo_data;
      w_strobe_q <= fifo_strobe;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_data_q <= fifo_data;
    spare_last_q <= fifo_last;
    spare_strobe_q <= fifo_strobe;
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      axi_wstrb[4 * i +: 4] = {4{w_strobe_q[i]}};
    end
  end

  // B CHANNEL

  logic       b_ready_q;
  logic       b_seen_q;
  logic       b_error_q;

  assign axi_bready = b_ready_q & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_ready_q <= 1'b0;
      b_seen_q <= 1'b0;
      b_error_q <= 1'b0;
    end else begin
      b_ready_q <= 1'b1;
      b_seen_q <= axi_bvalid & axi_bready;
      b_error_q <= axi_bvalid & axi_bready & axi_bresp[1];
    end
  end

  assign burst_done = b_seen_q;
  assign error_event = b_error_q;

  // BURST RECORDS

  // A marker follows the last burst of each frame and retires as soon as it reaches the head,
  // which is after every earlier burst has its response.
  logic [INFO_DEPTH-1:0][2:0] info_queue;       // {marker, written, descriptor}
  logic [4:0]                 info_read;
  logic [4:0]                 info_write;
  logic [5:0]                 info_count;
  logic [4:0]                 responses;
  logic [2:0]                 info_head;
  logic                       info_head_valid;
  logic                       head_open;
  logic                       head_from_queue;
  logic                       head_from_push;
  logic                       info_store;
  logic                       retire_marker;
  logic                       retire_burst;

  assign retire_marker = info_head_valid && info_head[2];
  assign retire_burst = info_head_valid && !info_head[2] && responses != '0;
  assign head_open = !info_head_valid || retire_marker || retire_burst;
  assign head_from_queue = head_open && info_count != '0;
  assign head_from_push = head_open && info_count == '0 && info_push;
  assign info_store = info_push && !head_from_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_read <= '0;
      info_write <= '0;
      info_count <= '0;
      info_head_valid <= 1'b0;
      responses <= '0;
    end else begin
      if (info_store) begin
        info_write <= info_write + 5'd1;
      end
      if (head_from_queue) begin
        info_read <= info_read + 5'd1;
      end
      if (info_store && !head_from_queue) begin
        info_count <= info_count + 6'd1;
      end else if (head_from_queue && !info_store) begin
        info_count <= info_count - 6'd1;
      end
      if (head_open) begin
        info_head_valid <= head_from_queue || head_from_push;
      end
      if (b_seen_q && !retire_burst) begin
        responses <= responses + 5'd1;
      end else if (retire_burst && !b_seen_q) begin
        responses <= responses - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (info_store) begin
      info_queue[info_write] <= {info_marker, info_written, info_desc};
    end
    if (head_from_queue) begin
      info_head <= info_queue[info_read];
    end else if (head_from_push) begin
      info_head <= {info_marker, info_written, info_desc};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_event <= 1'b0;
      desc_release <= 1'b0;
      desc_release_index <= 1'b0;
    end else begin
      frame_event <= retire_marker && info_head[1];
      desc_release <= retire_marker;
      desc_release_index <= info_head[0];
    end
  end

  // CHECKS

  info_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) info_store |-> (info_count != 6'(INFO_DEPTH) || head_from_queue));
  response_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) responses <= 5'd16);

endmodule
