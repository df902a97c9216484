// Tile sequencing over the two slots and the coder clock enable.
module fbc_lane_control (
  input  logic       clk,
  input  logic       reset,
  input  logic       tile_filled,
  input  logic       filled_slot,
  input  logic       slot_sent,
  input  logic       sent_slot,
  input  logic       pipeline_busy,
  output logic [1:0] tile_full,
  output logic       coding,
  output logic [6:0] pair_index,
  output logic       tile_slot,
  output logic       coder_enable
);

  // SLOT STATE
  // Tile n uses slot n mod 2 in the tile RAMs and in the pack RAM alike.
  logic [1:0] pack_busy;
  logic       tile_done;
  logic       next_slot;
  logic       start;

  assign tile_done = coding & (pair_index == 7'd127);
  assign next_slot = coding ? ~tile_slot : tile_slot;
  assign start = (~coding | tile_done) & tile_full[next_slot] & ~pack_busy[next_slot];

  // The last pixel is read at pair 126, and the slot goes back to the receive
  // side one clock before the tile ends.
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_full <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (tile_filled && filled_slot == 1'(slot)) begin
          tile_full[slot] <= 1'b1;
        end else if (coding && pair_index == 7'd126 && tile_slot == 1'(slot)) begin
          tile_full[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pack_busy <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (start && next_slot == 1'(slot)) begin
          pack_busy[slot] <= 1'b1;
        end else if (slot_sent && sent_slot == 1'(slot)) begin
          pack_busy[slot] <= 1'b0;
        end
      end
    end
  end

  // TILE COUNTER
  always_ff @(posedge clk) begin
    if (reset) begin
      coding <= 1'b0;
      pair_index <= '0;
      tile_slot <= 1'b0;
    end else begin
      if (start) begin
        coding <= 1'b1;
        pair_index <= '0;
      end else if (tile_done) begin
        coding <= 1'b0;
      end else if (coding) begin
        pair_index <= pair_index + 7'd1;
      end
      if (tile_done) begin
        tile_slot <= ~tile_slot;
      end
    end
  end

  // CODER CLOCK ENABLE
  // The enable is forced high in reset because the gated registers reset synchronously.
  assign coder_enable = reset | coding | pipeline_busy;

endmodule
