// Merge of the two collection chains and the header beats in front of the write FIFO.
module fbc_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         south_valid,
  input  logic [255:0] south_data,
  input  logic         south_last,
  input  logic         north_valid,
  input  logic [255:0] north_data,
  input  logic         north_last,

  input  logic         slot_word,
  input  logic         slot_drop,
  input  logic         slot_header,
  input  logic         slot_last,
  input  logic [7:0]   header_present,
  input  logic [7:0]   header_raw,
  input  logic [39:0]  header_size,

  output logic         fifo_write,
  output logic [255:0] fifo_data,
  output logic         fifo_header,
  output logic         fifo_last
);

  logic [255:0] header_beat;
  logic [255:0] word_data;

  // HEADER BEAT

  always_comb begin
    header_beat = '0;
    for (int i = 0; i < 8; i++) begin
      header_beat[32 * i + 31] = header_present[i];
      header_beat[32 * i + 5] = header_present[i] & header_raw[i];
      header_beat[32 * i +: 5] = header_present[i] ? header_size[5 * i +: 5] : 5'd0;
    end
  end

  // MERGE REGISTER

  // The issuer's slot tags decide what is written, so a late or missing lane word cannot shift a burst.
  assign word_data = south_valid ? south_data : north_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= 1'b0;
    end else begin
      fifo_write <= slot_word | slot_header;
    end
  end

  logic beat_clk;

  fbc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (slot_word | slot_header),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    fifo_data <= slot_header ? header_beat : word_data;
    fifo_header <= slot_header;
    fifo_last <= slot_last;
  end

  // CHECKS

  chains_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(south_valid && north_valid));
  word_on_time: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (south_valid || north_valid) == (slot_word || slot_drop));
  header_alone: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) slot_header |-> !(south_valid || north_valid));
  last_agrees: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) slot_word |-> (slot_last == (south_valid ? south_last : north_last)));

endmodule
