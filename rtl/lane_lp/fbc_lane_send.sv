// Output link registers, the published tile queue and the credit-driven pack
// RAM reads, with the output word on a clock gated by the read.
module fbc_lane_send (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,        // scan_en, opens the gate
  input  logic         out_credit,
  output logic         out_ready,
  output logic [4:0]   out_size,
  output logic         out_raw,
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic         out_last,
  input  logic         publish,
  input  logic [4:0]   publish_size,
  input  logic         publish_raw,
  output logic         read_request,
  output logic [5:0]   read_address,
  input  logic [255:0] read_data,
  output logic         slot_sent,
  output logic         sent_slot
);

  // PUBLISHED SIZE
  always_ff @(posedge clk) begin
    if (reset) begin
      out_ready <= 1'b0;
      out_size <= '0;
      out_raw <= 1'b0;
    end else begin
      out_ready <= publish;
      if (publish) begin
        out_size <= publish_size;
        out_raw <= publish_raw;
      end
    end
  end

  // PUBLISHED TILE QUEUE
  // Entry 0 is the oldest tile that still has words to send.
  logic       credit;
  logic [1:0] tile_count;
  logic [4:0] tile_size [2];
  logic       tile_raw [2];
  logic       read_slot;
  logic [3:0] read_word;
  logic       read_last;
  logic       tile_pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= 1'b0;
    end else begin
      credit <= out_credit;
    end
  end

  assign read_request = credit & (tile_count != 2'd0);
  assign read_address = {read_slot, ~tile_raw[0], read_word};
  assign read_last = 5'(read_word) == tile_size[0] - 5'd1;
  assign tile_pop = read_request & read_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_count <= '0;
    end else begin
      tile_count <= tile_count + 2'(publish) - 2'(tile_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (tile_pop) begin
      tile_size[0] <= (tile_count == 2'd2) ? tile_size[1] : publish_size;
      tile_raw[0] <= (tile_count == 2'd2) ? tile_raw[1] : publish_raw;
    end else if (publish && tile_count == 2'd0) begin
      tile_size[0] <= publish_size;
      tile_raw[0] <= publish_raw;
    end
    if (publish && (tile_count - 2'(tile_pop)) == 2'd1) begin
      tile_size[1] <= publish_size;
      tile_raw[1] <= publish_raw;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_slot <= 1'b0;
      read_word <= '0;
    end else if (tile_pop) begin
      read_slot <= ~read_slot;
      read_word <= '0;
    end else if (read_request) begin
      read_word <= read_word + 4'd1;
    end
  end

  assign slot_sent = tile_pop;
  assign sent_slot = read_slot;

  // OUTPUT REGISTERS
  logic read_pending;
  logic read_pending_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      read_pending_last <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      read_pending <= read_request;
      read_pending_last <= tile_pop;
      out_valid <= read_pending;
      out_last <= read_pending_last;
    end
  end

  // The output word is a bank of 256 flops, loaded only in the clock after a
  // pack RAM read. The enable is a flop.
  logic data_clk;

  fbc_clock_gate u_data_clock_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= read_data;
  end

endmodule
