// Reset synchronizer giving a synchronous active-low reset, held inactive in scan mode.
module fbc_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic rst_meta_n;

  fbc_sync u_sync (
    .clk      (clk),
    .async_in (rst_pin_n),
    .sync_out (rst_meta_n)
  );

  // In shift mode the chains must not be cleared, so the reset is forced off
  assign rst_sync_n = rst_meta_n | scan_mode;

endmodule
