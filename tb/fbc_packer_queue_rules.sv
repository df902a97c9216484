// Write queue rule of the lane packer, which the lane assertion check binds into every fbc_lane_packer.
module fbc_packer_queue_rules #(
  parameter int QUEUE_DEPTH = 10
) (
  input logic       clk,
  input logic       reset,
  input logic [3:0] queue_count,
  input logic [1:0] push_count,
  input logic       pop
);

  // The registers may hold any start before the packer's reset has been
  // seen high, so the rule is judged only after it.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  // NO OVERFLOW
  always @(posedge clk)
    if (reset_seen && reset === 1'b0)
      queue_overflow : assert (5'(queue_count) + 5'(push_count) <= 5'(QUEUE_DEPTH) + 5'(pop));

endmodule

bind fbc_lane_packer fbc_packer_queue_rules #(.QUEUE_DEPTH(QUEUE_DEPTH)) u_queue_rules (.*);
