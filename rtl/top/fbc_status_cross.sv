// Error and frame counts carried from the core to the fabric as Gray codes.
module fbc_status_cross (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        cfg_ready,
  input  logic        core_error_event,
  input  logic        core_frame_event,

  input  logic        clk_fabric,
  input  logic        fabric_rst_n,
  input  logic        core_ready,    // cfg_ready synchronized to clk_fabric
  input  logic [1:0]  irq_clear,
  output logic [7:0]  error_count,
  output logic [15:0] frame_count,
  output logic [1:0]  irq_status
);

  // CORE COUNTERS

  logic [7:0]  error_binary;
  logic [15:0] frame_binary;
  logic [7:0]  error_gray;
  logic [15:0] frame_gray;
  logic [7:0]  error_next;
  logic [15:0] frame_next;

  assign error_next = error_binary + 8'd1;
  assign frame_next = frame_binary + 16'd1;

  // The counts clear one clock after cfg_ready falls. The fabric side thus
  // sees CORE_READY low no later than the jump to zero, which is not a
  // Gray step and is ignored there.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      if (!cfg_ready) begin
        error_binary <= '0;
        frame_binary <= '0;
        error_gray <= '0;
        frame_gray <= '0;
      end
    end else begin
      if (core_error_event) begin
        error_binary <= error_next;
        error_gray <= error_next ^ (error_next >> 1);
      end
      if (core_frame_event) begin
        frame_binary <= frame_next;
        frame_gray <= frame_next ^ (frame_next >> 1);
      end
    end
  end

  // SYNCHRONIZERS

  logic [7:0]  error_gray_sync;
  logic [15:0] frame_gray_sync;

  fbc_sync #(.WIDTH(8)) u_error_sync (
    .clk      (clk_fabric),
    .async_in (error_gray),
    .sync_out (error_gray_sync)
  );

  fbc_sync #(.WIDTH(16)) u_frame_sync (
    .clk      (clk_fabric),
    .async_in (frame_gray),
    .sync_out (frame_gray_sync)
  );

  // FABRIC DECODE

  logic [7:0]  error_decoded;
  logic [15:0] frame_decoded;

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      error_decoded[bit_index] = ^(error_gray_sync >> bit_index);
    end
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      frame_decoded[bit_index] = ^(frame_gray_sync >> bit_index);
    end
  end

  // COUNTS AND STICKY BITS

  // The shown counts are zero while CORE_READY is low and are loaded, not
  // cleared, in a fabric reset, so neither a core reset nor a fabric reset
  // sets a sticky bit.
  logic [7:0]  error_shown_next;
  logic [15:0] frame_shown_next;
  logic        error_changed;
  logic        frame_changed;

  assign error_shown_next = core_ready ? error_decoded : 8'd0;
  assign frame_shown_next = core_ready ? frame_decoded : 16'd0;
  assign error_changed = core_ready && (error_shown_next != error_count);
  assign frame_changed = core_ready && (frame_shown_next != frame_count);

  always_ff @(posedge clk_fabric) begin
    error_count <= error_shown_next;
    frame_count <= frame_shown_next;
  end

  always_ff @(posedge clk_fabric) begin
    if (!fabric_rst_n) begin
      irq_status <= 2'b00;
    end else begin
      irq_status[0] <= error_changed || (irq_status[0] && !irq_clear[0]);
      irq_status[1] <= frame_changed || (irq_status[1] && !irq_clear[1]);
    end
  end

endmodule
