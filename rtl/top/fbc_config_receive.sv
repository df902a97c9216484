// Core side of the configuration handshake, holding the applied settings.
module fbc_config_receive (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,       // level from the fabric, not synchronized
  output logic        acknowledge,

  input  logic        hold_enable,
  input  logic [39:9] hold_frame_base,
  input  logic [39:5] hold_header_base,
  input  logic [19:0] hold_tiles,

  output logic        cfg_ready,
  output logic        cfg_enable,
  output logic [39:9] cfg_frame_base,
  output logic [39:5] cfg_header_base,
  output logic [19:0] cfg_tiles
);

  logic request_sync;
  logic capture;

  fbc_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign capture = request_sync && !acknowledge;

  // HANDSHAKE

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      cfg_ready <= 1'b0;
    end else begin
      acknowledge <= request_sync;
      if (capture) begin
        cfg_ready <= 1'b1;
      end
    end
  end

  // APPLIED SETTINGS

  // The holding register is stable here, because the fabric side writes it
  // only while request and the synchronized acknowledge are both low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_frame_base <= '0;
      cfg_header_base <= '0;
      cfg_tiles <= '0;
    end else if (capture) begin
      cfg_enable <= hold_enable;
      cfg_frame_base <= hold_frame_base;
      cfg_header_base <= hold_header_base;
      cfg_tiles <= hold_tiles;
    end
  end

  // ASSERTIONS

  ready_follows_capture: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !$past(capture && rst_n) || (cfg_ready && acknowledge)
  );

endmodule
