// Fabric side of the configuration handshake, with the holding register.
module fbc_config_send (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        set_enable,
  input  logic [39:9] set_frame_base,
  input  logic [39:5] set_header_base,
  input  logic [19:0] set_tiles,
  input  logic        commit,
  output logic        commit_busy,

  output logic        request,       // level to the core
  input  logic        acknowledge,   // level from the core, not synchronized
  input  logic        cfg_ready,     // from the core, not synchronized
  output logic        core_ready,

  output logic        hold_enable,
  output logic [39:9] hold_frame_base,
  output logic [39:5] hold_header_base,
  output logic [19:0] hold_tiles
);

  // The request level is a bit of its own in the state, so that it comes
  // straight from a flop and is low in every code that can load the holding
  // register.
  typedef enum logic [2:0] {
    IDLE    = 3'b000,
    LOAD    = 3'b001,
    REQUEST = 3'b100,
    RELEASE = 3'b010
  } send_state_t;

  // SYNCHRONIZERS

  logic acknowledge_sync;

  fbc_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  fbc_sync #(.WIDTH(1)) u_ready_sync (
    .clk      (clk),
    .async_in (cfg_ready),
    .sync_out (core_ready)
  );

  // HANDSHAKE

  send_state_t state;
  logic        pending;      // commit waiting for the crossing to end
  logic        committed;    // a commit was made since the fabric reset
  logic        start;
  logic        load;

  assign start = rst_n && (state == IDLE) && !acknowledge_sync && (commit || pending || (committed && !core_ready));
  assign load = start && (commit || pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pending <= 1'b0;
      committed <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= REQUEST;
        end
        REQUEST: begin
          if (acknowledge_sync) begin
            state <= RELEASE;
          end
        end
        RELEASE: begin
          if (!acknowledge_sync) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase

      if (load) begin
        pending <= 1'b0;
        committed <= 1'b1;
      end else if (commit) begin
        pending <= 1'b1;
      end
    end
  end

  assign request = state[2];
  assign commit_busy = pending || (state != IDLE);

  // HOLDING REGISTER

  // No reset, so that a fabric reset keeps the last committed set for the
  // core. It is written only while request and acknowledge are both low.
  always_ff @(posedge clk) begin
    if (load) begin
      hold_enable <= set_enable;
      hold_frame_base <= set_frame_base;
      hold_header_base <= set_header_base;
      hold_tiles <= set_tiles;
    end
  end

  // ASSERTIONS

  hold_stable_in_handshake: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !$past(request || acknowledge_sync) || ({hold_enable, hold_frame_base, hold_header_base, hold_tiles} == $past({hold_enable, hold_frame_base, hold_header_base, hold_tiles}))
  );

endmodule
