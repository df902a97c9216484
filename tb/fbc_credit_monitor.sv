`timescale 1ns/1ps

// Monitor of the credit round trip on each input link, bound into the top beside the distributor.
module fbc_credit_monitor #(
  parameter int LANES = 6,
  parameter int LIMIT = 5,               // core clocks, specification target
  parameter int DEPTH = 16
) (
  input logic             clk,
  input logic             rst_n,         // the top's synchronized core reset
  input logic [LANES-1:0] flit_sent,     // flit register valids
  input logic [LANES-1:0] credit_taken,  // credit capture register
  input logic [LANES-1:0] fifo_empty,    // lane input FIFO holds no flit
  input logic [LANES-1:0] slot_free      // the tile slot that the lane fills can take a flit
);

  /* verilator lint_off BLKSEQ */

  // FLITS WITHOUT THEIR CREDIT
  // Credits come back in flit order, so each one belongs to the oldest flit
  // of its lane that is still out.

  longint clock;
  longint sent_at [LANES][DEPTH];
  int     kind [LANES][DEPTH];           // 0 undecided, 1 direct, 2 behind the FIFO, 3 slot full
  int     head [LANES];
  int     count [LANES];

  // RESULTS

  longint measured [LANES];
  longint shortest [LANES];
  longint longest [LANES];
  longint queued [LANES];
  longint slot_waits [LANES];
  bit     over [LANES];
  int     violations;
  int     faults;

  initial
    for (int lane = 0; lane < LANES; lane++) begin
      head[lane] = 0;
      count[lane] = 0;
      measured[lane] = 0;
      shortest[lane] = 0;
      longest[lane] = 0;
      queued[lane] = 0;
      slot_waits[lane] = 0;
      over[lane] = 1'b0;
    end

  // Every sample is taken at the falling edge, so a register's value belongs
  // to the rising edge before it. A round trip counts the clocks from the one
  // in which the flit register holds the flit to the one in which the capture
  // register holds its credit, both included. With a round trip of 4 the same
  // credit sends the next flit 4 clocks after the first.
  always @(negedge clk) begin
    clock++;
    for (int lane = 0; lane < LANES; lane++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      int slot;
      /* verilator lint_on UNUSEDSIGNAL */
      longint trip;

      if (rst_n !== 1'b1) begin
        count[lane] = 0;
        continue;
      end

      // Credit
      if (credit_taken[lane] === 1'b1) begin
        if (count[lane] == 0) begin
          faults++;
          $display("CREDIT FAULT lane %0d: credit at clock %0d with no flit out (%0t)", lane, clock, $realtime);
          $error("credit without a flit");
        end
        else begin
          slot = head[lane];
          trip = clock - sent_at[lane][slot] + 1;
          case (kind[lane][slot])
            1: begin
              if (measured[lane] == 0 || trip < shortest[lane])
                shortest[lane] = trip;
              if (trip > longest[lane])
                longest[lane] = trip;
              measured[lane]++;
              // Only the first long round trip of each lane is named.
              if (trip > longint'(LIMIT)) begin
                violations++;
                if (!over[lane]) begin
                  over[lane] = 1'b1;
                  $display("CREDIT ROUND TRIP lane %0d: %0d clocks for the flit sent at clock %0d, more than %0d (%0t)",
                           lane, trip, sent_at[lane][slot], LIMIT, $realtime);
                  $error("credit round trip over the limit");
                end
              end
            end
            2: queued[lane]++;
            3: slot_waits[lane]++;
            default: begin
              faults++;
              $display("CREDIT FAULT lane %0d: credit at clock %0d before its flit reached the lane (%0t)", lane, clock,
                       $realtime);
              $error("credit before its flit reached the lane");
            end
          endcase
          head[lane] = (head[lane] + 1) % DEPTH;
          count[lane]--;
        end
      end
      else if (credit_taken[lane] !== 1'b0) begin
        faults++;
        $display("CREDIT FAULT lane %0d: credit capture is %b at clock %0d (%0t)", lane, credit_taken[lane], clock,
                 $realtime);
        $error("unknown credit");
      end

      // The flit sent one clock ago is now in the lane's port register. It
      // goes straight to the tile RAM only if the FIFO is empty and the slot
      // is free; otherwise it waits in the FIFO and is not measured.
      if (count[lane] != 0) begin
        slot = (head[lane] + count[lane] - 1) % DEPTH;
        if (sent_at[lane][slot] == clock - 1) begin
          if (fifo_empty[lane] !== 1'b1)
            kind[lane][slot] = 2;
          else if (slot_free[lane] !== 1'b1)
            kind[lane][slot] = 3;
          else
            kind[lane][slot] = 1;
        end
      end

      // Flit
      if (flit_sent[lane] === 1'b1) begin
        if (count[lane] == DEPTH) begin
          faults++;
          $display("CREDIT FAULT lane %0d: more than %0d flits without a credit at clock %0d (%0t)", lane, DEPTH, clock,
                   $realtime);
          $error("too many flits without a credit");
        end
        else begin
          slot = (head[lane] + count[lane]) % DEPTH;
          sent_at[lane][slot] = clock;
          kind[lane][slot] = 0;
          count[lane]++;
        end
      end
      else if (flit_sent[lane] !== 1'b0) begin
        faults++;
        $display("CREDIT FAULT lane %0d: flit valid is %b at clock %0d (%0t)", lane, flit_sent[lane], clock, $realtime);
        $error("unknown flit valid");
      end
    end
  end

  // SUMMARY

  final begin
    int empty_lanes;
    empty_lanes = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      $display("credit round trip lane %0d: %0d measured, min %0d, max %0d clocks; %0d behind the FIFO, %0d slot full",
               lane, measured[lane], shortest[lane], longest[lane], queued[lane], slot_waits[lane]);
      if (measured[lane] == 0)
        empty_lanes++;
    end
    if (violations != 0 || faults != 0 || empty_lanes != 0) begin
      $display("CREDIT ROUND TRIP FAIL: %0d over %0d clocks, %0d faults, %0d lanes with no measured flit", violations,
               LIMIT, faults, empty_lanes);
      $error("credit round trip check failed");
    end
    else
      $display("CREDIT ROUND TRIP PASS");
  end

endmodule

// The flit register drives lane_in_valid, and each lane's FIFO state is
// read at its port register.
bind fbc_top fbc_credit_monitor #(
  .LANES (6)
) u_credit_monitor (
  .clk          (clk_core),
  .rst_n        (core_rst_n),
  .flit_sent    (lane_in_valid),
  .credit_taken (u_distributor.credit_capture),
  .fifo_empty   ({u_lane_5.u_receive.fifo_empty, u_lane_4.u_receive.fifo_empty, u_lane_3.u_receive.fifo_empty,
                  u_lane_2.u_receive.fifo_empty, u_lane_1.u_receive.fifo_empty, u_lane_0.u_receive.fifo_empty}),
  .slot_free    ({u_lane_5.u_receive.slot_free, u_lane_4.u_receive.slot_free, u_lane_3.u_receive.slot_free,
                  u_lane_2.u_receive.slot_free, u_lane_1.u_receive.slot_free, u_lane_0.u_receive.slot_free})
);
