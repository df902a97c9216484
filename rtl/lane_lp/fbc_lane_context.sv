// Thirty-two coding contexts with a merged update per clock and a registered
// parameter read, each context's state on a clock gated by its hits.
module fbc_lane_context (
  input  logic        clk,                   // gated coder clock
  input  logic        free_clk,              // clk_core, for the context gates
  input  logic        reset,
  input  logic        test_enable,           // scan_en, opens every gate
  input  logic        pair_valid,
  input  logic        pair_last,
  input  logic        pair_slot,
  input  logic [31:0] hit_first,             // one-hot context, zero when no pair
  input  logic [31:0] hit_second,
  input  logic        sign_first,
  input  logic        sign_second,
  input  logic [4:0]  exponent_first,
  input  logic [4:0]  exponent_second,
  input  logic [9:0]  mantissa_first,
  input  logic [9:0]  mantissa_second,
  output logic        code_valid,
  output logic        code_last,
  output logic        code_slot,
  output logic        code_sign_first,
  output logic        code_sign_second,
  output logic [4:0]  code_exponent_first,
  output logic [4:0]  code_exponent_second,
  output logic [9:0]  code_mantissa_first,
  output logic [9:0]  code_mantissa_second,
  output logic [2:0]  exponent_rice_first,
  output logic [2:0]  exponent_rice_second,
  output logic [3:0]  mantissa_rice_first,
  output logic [3:0]  mantissa_rice_second
);

  localparam int CONTEXTS = 32;

  logic [10:0] exponent_accumulator [CONTEXTS];
  logic [15:0] mantissa_accumulator [CONTEXTS];
  logic [5:0]  sample_count [CONTEXTS];

  // MERGED UPDATE PER CONTEXT
  for (genvar index = 0; index < CONTEXTS; index++) begin : g_context
    logic [4:0]  exponent_add_first;
    logic [4:0]  exponent_add_second;
    logic [9:0]  mantissa_add_first;
    logic [9:0]  mantissa_add_second;
    logic [10:0] exponent_total;
    logic [16:0] mantissa_total;
    logic [6:0]  count_total;
    logic        halve;

    assign exponent_add_first = exponent_first & {5{hit_first[index]}};
    assign exponent_add_second = exponent_second & {5{hit_second[index]}};
    assign mantissa_add_first = mantissa_first & {10{hit_first[index]}};
    assign mantissa_add_second = mantissa_second & {10{hit_second[index]}};

    // By the accumulator invariant the sum stays below 2,046 and fits 11 bits
    assign exponent_total = exponent_accumulator[index] + 11'(exponent_add_first) + 11'(exponent_add_second);
    assign mantissa_total = 17'(mantissa_accumulator[index]) + 17'(mantissa_add_first) + 17'(mantissa_add_second);
    assign count_total = 7'(sample_count[index]) + 7'(hit_first[index]) + 7'(hit_second[index]);
    assign halve = count_total[6];

    // A context's 33 state flops change only on a hit, the last pair of a tile
    // or reset, so its gate opens on those alone. The hits and the last flag
    // are registered in the residual stage, so the enable is a decode of flops
    // outside the loop through the state, the read and the sum. Each of them
    // holds the coder clock on, so the gate takes the free clock.
    logic        context_clk;
    logic [10:0] exponent_state;
    logic [15:0] mantissa_state;
    logic [5:0]  count_state;

    fbc_clock_gate u_clock_gate (
      .clk         (free_clk),
      .enable      (reset | pair_last | hit_first[index] | hit_second[index]),
      .test_enable (test_enable),
      .gated_clk   (context_clk)
    );

    // The last pair of a tile writes the initial state in place of its own update, which nothing reads
    always_ff @(posedge context_clk) begin
      if (reset || pair_last) begin
        exponent_state <= 11'd2;
        mantissa_state <= 16'd16;
        count_state <= 6'd1;
      end else if (halve) begin
        exponent_state <= {1'b0, exponent_total[10:1]};
        mantissa_state <= mantissa_total[16:1];
        count_state <= count_total[6:1];
      end else begin
        exponent_state <= exponent_total;
        mantissa_state <= mantissa_total[15:0];
        count_state <= count_total[5:0];
      end
    end

    assign exponent_accumulator[index] = exponent_state;
    assign mantissa_accumulator[index] = mantissa_state;
    assign sample_count[index] = count_state;
  end

  // STATE READ
  logic [10:0] exponent_read_first;
  logic [10:0] exponent_read_second;
  logic [15:0] mantissa_read_first;
  logic [15:0] mantissa_read_second;
  logic [5:0]  count_read_first;
  logic [5:0]  count_read_second;

  always_comb begin
    exponent_read_first = '0;
    exponent_read_second = '0;
    mantissa_read_first = '0;
    mantissa_read_second = '0;
    count_read_first = '0;
    count_read_second = '0;
    for (int index = 0; index < CONTEXTS; index++) begin
      exponent_read_first = exponent_read_first | (exponent_accumulator[index] & {11{hit_first[index]}});
      exponent_read_second = exponent_read_second | (exponent_accumulator[index] & {11{hit_second[index]}});
      mantissa_read_first = mantissa_read_first | (mantissa_accumulator[index] & {16{hit_first[index]}});
      mantissa_read_second = mantissa_read_second | (mantissa_accumulator[index] & {16{hit_second[index]}});
      count_read_first = count_read_first | (sample_count[index] & {6{hit_first[index]}});
      count_read_second = count_read_second | (sample_count[index] & {6{hit_second[index]}});
    end
  end

  // RICE PARAMETERS
  // The compare flags form a thermometer code because N << k grows with k.
  // The parameter is read off its edge instead of through a priority chain.
  function automatic logic [2:0] exponent_parameter(input logic [5:0] count, input logic [10:0] accumulator);
    logic [3:0] below;
    for (int shift = 0; shift < 4; shift++) begin
      below[shift] = (11'(count) << shift) < accumulator;
    end
    exponent_parameter[2] = below[3];
    exponent_parameter[1] = below[1] & ~below[3];
    exponent_parameter[0] = (below[0] & ~below[1]) | (below[2] & ~below[3]);
  endfunction

  function automatic logic [3:0] mantissa_parameter(input logic [5:0] count, input logic [15:0] accumulator);
    logic [8:0] below;
    for (int shift = 0; shift < 9; shift++) begin
      below[shift] = (16'(count) << shift) < accumulator;
    end
    mantissa_parameter[3] = below[7];
    mantissa_parameter[2] = below[3] & ~below[7];
    mantissa_parameter[1] = (below[1] & ~below[3]) | (below[5] & ~below[7]);
    mantissa_parameter[0] = (below[0] & ~below[1]) | (below[2] & ~below[3]) | (below[4] & ~below[5]) | (below[6] & ~below[7]) | below[8];
  endfunction

  // CODEWORD STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      code_valid <= 1'b0;
      code_last <= 1'b0;
    end else begin
      code_valid <= pair_valid;
      code_last <= pair_last;
    end
  end

  always_ff @(posedge clk) begin
    code_slot <= pair_slot;
    code_sign_first <= sign_first;
    code_sign_second <= sign_second;
    code_exponent_first <= exponent_first;
    code_exponent_second <= exponent_second;
    code_mantissa_first <= mantissa_first;
    code_mantissa_second <= mantissa_second;
    exponent_rice_first <= exponent_parameter(count_read_first, exponent_read_first);
    exponent_rice_second <= exponent_parameter(count_read_second, exponent_read_second);
    mantissa_rice_first <= mantissa_parameter(count_read_first, mantissa_read_first);
    mantissa_rice_second <= mantissa_parameter(count_read_second, mantissa_read_second);
  end

endmodule
