// Two frame descriptors captured from the applied settings at a frame start.
module fbc_frame_desc (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             cfg_ready,
  input  logic             cfg_enable,
  input  logic [39:9]      cfg_frame_base,
  input  logic [39:5]      cfg_header_base,
  input  logic [19:0]      cfg_tiles,
  input  logic             settings_hold,     // a pix_sof beat waits in the skid register

  output logic             start_allowed,
  output logic [19:0]      frame_tiles,
  output logic [1:0]       busy,

  input  logic             capture,
  input  logic             capture_index,

  input  logic             release_valid,
  input  logic             release_index,

  output logic [1:0][39:9] frame_base,
  output logic [1:0][39:5] header_base
);

  logic [39:9] settings_frame_base;
  logic [39:5] settings_header_base;

  // SETTINGS REGISTER

  // Every user of the settings reads this one copy, so a set applied in mid-clock is seen whole.
  // The copy is taken in the clock that a pix_sof beat is accepted at the pins and held while the
  // beat waits, so a set applied later belongs to the next frame.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_allowed <= 1'b0;
    end else if (!settings_hold) begin
      start_allowed <= cfg_ready & cfg_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (!settings_hold) begin
      settings_frame_base <= cfg_frame_base;
      settings_header_base <= cfg_header_base;
      frame_tiles <= cfg_tiles;
    end
  end

  // DESCRIPTORS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int d = 0; d < 2; d++) begin
        if (capture && capture_index == 1'(d)) begin
          busy[d] <= 1'b1;
        end else if (release_valid && release_index == 1'(d)) begin
          busy[d] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      if (capture && capture_index == 1'(d)) begin
        frame_base[d] <= settings_frame_base;
        header_base[d] <= settings_header_base;
      end
    end
  end

  capture_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) capture |-> !busy[capture_index]);
  release_busy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) release_valid |-> busy[release_index]);

endmodule
