// Input link registers, the six-flit input FIFO with a clock gate an entry and
// the tile RAM writes.
module fbc_lane_receive (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,        // scan_en, opens every gate
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         in_credit,
  input  logic [1:0]   tile_full,
  output logic         tile_filled,
  output logic         filled_slot,
  output logic         write_enable,
  output logic [5:0]   write_address,
  output logic [63:0]  write_data_even,
  output logic [63:0]  write_data_odd
);

  localparam int FIFO_DEPTH = 6;

  // PORT REGISTERS
  logic         flit_valid;
  logic [127:0] flit_data;

  // The valid register has no reset because the top may send a flit in the
  // first clock after rst_core_n rises, while the registered reset still holds.
  always_ff @(posedge clk) begin
    flit_valid <= in_valid;
    flit_data <= in_data;
  end

  // INPUT FIFO
  // A flit that finds the FIFO empty goes from the port register to the RAM
  // directly, which keeps the credit loop at four clocks.
  logic [127:0] fifo_data [FIFO_DEPTH];
  logic [2:0]   fifo_head;
  logic [2:0]   fifo_tail;
  logic [2:0]   fifo_count;
  logic         fifo_empty;
  logic         slot_free;
  logic         write_flit;
  logic         fifo_push;
  logic         fifo_pop;
  logic [127:0] write_flit_data;
  logic         fill_slot;
  logic [4:0]   fill_index;

  function automatic logic [2:0] advance(input logic [2:0] position);
    advance = (position == 3'(FIFO_DEPTH - 1)) ? 3'd0 : position + 3'd1;
  endfunction

  assign fifo_empty = fifo_count == 3'd0;
  assign slot_free = ~tile_full[fill_slot];
  assign write_flit = slot_free & (~fifo_empty | flit_valid);
  assign fifo_pop = write_flit & ~fifo_empty;
  assign fifo_push = flit_valid & ~(write_flit & fifo_empty);
  assign write_flit_data = fifo_empty ? flit_data : fifo_data[fifo_head];

  // Each entry is a bank of 128 flops on a clock of its own, which runs only in
  // the clock that pushes a flit into it. The enable is a decode of flops:
  // the valid register, the FIFO count and tail and the slot state.
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    logic         entry_clk;
    logic [127:0] data;

    fbc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (fifo_push & (fifo_tail == 3'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= flit_data;
    end

    assign fifo_data[entry] = data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
      if (fifo_pop) begin
        fifo_head <= advance(fifo_head);
      end
      if (fifo_push) begin
        fifo_tail <= advance(fifo_tail);
      end
    end
  end

  // TILE RAM WRITE
  assign write_enable = write_flit;
  assign write_address = {fill_slot, fill_index};
  assign write_data_even = write_flit_data[63:0];
  assign write_data_odd = write_flit_data[127:64];

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_slot <= 1'b0;
      fill_index <= '0;
    end else if (write_flit) begin
      fill_index <= fill_index + 5'd1;
      if (fill_index == 5'd31) begin
        fill_slot <= ~fill_slot;
      end
    end
  end

  assign tile_filled = write_flit & (fill_index == 5'd31);
  assign filled_slot = fill_slot;

  // CREDIT
  always_ff @(posedge clk) begin
    if (reset) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= write_flit;
    end
  end

endmodule
