// Staging pool of flit entries with a two-flit write port and one read port per stream.
module fbc_staging_pool #(
  parameter int PAIRS = 12
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 write_en,
  input  logic [255:0]         write_data,
  output logic [3:0]           write_pair,
  output logic                 has_pair_free,

  input  logic [1:0][4:0]      read_index,     // {pair, flit}
  input  logic [1:0]           read_en,
  output logic [1:0][127:0]    read_data
);

  localparam int ENTRIES = 2 * PAIRS;

  logic [ENTRIES-1:0]      free_map;
  logic [PAIRS-1:0]        pair_free;
  logic [PAIRS-1:0]        first_pair;
  logic [1:0][ENTRIES-1:0] read_select;
  logic [ENTRIES-1:0]      released;
  logic [127:0]            entry_data [ENTRIES];

  // ALLOCATION

  // A beat takes an even and odd entry together, so each flit lands in a fixed half and
  // the entries need no write multiplexer. Entries are still freed one flit at a time.
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_free[p] = free_map[2 * p] & free_map[2 * p + 1];
    end
  end

  assign first_pair = pair_free & (~pair_free + 1'b1);
  assign has_pair_free = pair_free != '0;

  always_comb begin
    write_pair = '0;
    for (int p = 0; p < PAIRS; p++) begin
      if (first_pair[p]) begin
        write_pair = write_pair | 4'(p);
      end
    end
  end

  // READ PORTS

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      read_select[s] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        read_select[s][e] = read_index[s] == 5'(e);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      read_data[s] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        read_data[s] = read_data[s] | (read_select[s][e] ? entry_data[e] : '0);
      end
    end
  end

  assign released = (read_en[0] ? read_select[0] : '0) | (read_en[1] ? read_select[1] : '0);

  // FREE MAP

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        free_map[2 * p] <= (free_map[2 * p] & !(write_en && first_pair[p])) | released[2 * p];
        free_map[2 * p + 1] <= (free_map[2 * p + 1] & !(write_en && first_pair[p])) | released[2 * p + 1];
      end
    end
  end

  // ENTRY STORAGE

  for (genvar p = 0; p < PAIRS; p++) begin : pairs
    logic         pair_clk;
    logic [127:0] low_flit;
    logic [127:0] high_flit;

    fbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_en & first_pair[p]),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      low_flit <= write_data[127:0];
      high_flit <= write_data[255:128];
    end

    assign entry_data[2 * p] = low_flit;
    assign entry_data[2 * p + 1] = high_flit;
  end

  // CHECKS

  write_needs_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) write_en |-> has_pair_free);
  release_once: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (released & free_map) == '0);
  streams_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read_en[0] && read_en[1] && read_index[0] == read_index[1]));

endmodule
