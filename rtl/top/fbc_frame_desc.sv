// Two frame descriptors captured from the applied settings at a frame start.
module fbc_frame_desc (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             cfg_ready,
  input  logic             cfg_enable,
  input  logic [39:9]      cfg_frame_base,
  input  logic [39:5]      cfg_header_base,
  input  logic [19:0]      cfg_tiles,
  input  logic             settings_push,     // a pix_sof beat is accepted at the pins
  input  logic             settings_pop,      // the distributor takes a pix_sof beat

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

  // SETTINGS OF WAITING FRAME STARTS

  // Each pix_sof beat takes a copy of the applied settings when it is accepted
  // at the pins and keeps it while it waits in the two-beat skid register, so a
  // set applied later belongs to the next frame. The copy at the head serves
  // the pix_sof beat that the distributor sees.
  logic             head;
  logic             tail;
  logic [1:0]       copy_allowed;
  logic [1:0][39:9] copy_frame_base;
  logic [1:0][39:5] copy_header_base;
  logic [1:0][19:0] copy_tiles;
  logic [39:9]      settings_frame_base;
  logic [39:5]      settings_header_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 1'b0;
      tail <= 1'b0;
      copy_allowed <= '0;
    end else begin
      if (settings_push) begin
        tail <= !tail;
        copy_allowed[tail] <= cfg_ready & cfg_enable;
      end
      if (settings_pop) begin
        head <= !head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (settings_push) begin
      copy_frame_base[tail] <= cfg_frame_base;
      copy_header_base[tail] <= cfg_header_base;
      copy_tiles[tail] <= cfg_tiles;
    end
  end

  assign start_allowed = copy_allowed[head];
  assign frame_tiles = copy_tiles[head];
  assign settings_frame_base = copy_frame_base[head];
  assign settings_header_base = copy_header_base[head];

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
