// Write data FIFO between the merge register and the AXI W channel.
module fbc_write_fifo #(
  parameter int DEPTH = 12,
  parameter int WIDTH = 258
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             write_en,
  input  logic [WIDTH-1:0] write_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  logic [DEPTH-1:0] write_pointer;       // one-hot
  logic [DEPTH-1:0] read_pointer;        // one-hot
  logic [4:0]       count;
  logic [4:0]       count_up;
  logic [4:0]       count_down;
  logic [WIDTH-1:0] entry [DEPTH];

  assign head_valid = count != 5'd0;

  // POINTERS

  // Both neighbours of the count are formed ahead, so the late pop only selects one.
  assign count_up = count + 5'd1;
  assign count_down = count - 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      count <= '0;
    end else begin
      if (write_en) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      if (write_en && !pop) begin
        count <= count_up;
      end else if (pop && !write_en) begin
        count <= count_down;
      end
    end
  end

  // STORAGE

  for (genvar e = 0; e < DEPTH; e++) begin : entries
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    fbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_en & write_pointer[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign entry[e] = stored;
  end

  always_comb begin
    head_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_data = head_data | (read_pointer[e] ? entry[e] : '0);
    end
  end

  // CHECKS

  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) write_en |-> count != 5'(DEPTH));
  no_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> head_valid);

endmodule
