// Rice codewords with escape and their merge into one code of the clock's two samples.
module fbc_lane_rice (
  input  logic        clk,
  input  logic        reset,
  input  logic        code_valid,
  input  logic        code_last,
  input  logic        code_slot,
  input  logic        sign_first,
  input  logic        sign_second,
  input  logic [4:0]  exponent_first,
  input  logic [4:0]  exponent_second,
  input  logic [9:0]  mantissa_first,
  input  logic [9:0]  mantissa_second,
  input  logic [2:0]  exponent_rice_first,
  input  logic [2:0]  exponent_rice_second,
  input  logic [3:0]  mantissa_rice_first,
  input  logic [3:0]  mantissa_rice_second,
  output logic        pack_valid,
  output logic        pack_last,
  output logic        pack_slot,
  output logic [63:0] pack_code,
  output logic [6:0]  pack_length,             // 6 to 64 bits
  output logic        busy
);

  // CODEWORD FORMING
  // Returns the length in bits 22:18 and the codeword, first bit in bit 0.
  function automatic logic [22:0] rice_word(input logic [9:0] value, input logic [3:0] rice, input logic [4:0] escape_length);
    logic [9:0]  quotient;
    logic [9:0]  remainder;
    logic [17:0] unary;
    logic [17:0] bits;
    logic [4:0]  length;
    quotient = value >> rice;
    remainder = value & ~(10'h3ff << rice);
    for (int position = 0; position < 18; position++) begin
      unary[position] = position < quotient;
    end
    if (quotient >= 10'd8) begin
      bits = {value, 8'hff};
      length = escape_length;
    end else begin
      bits = unary | (18'(remainder) << (4'(quotient[2:0]) + 4'd1));
      length = 5'(quotient) + 5'(rice) + 5'd1;
    end
    rice_word = {length, bits};
  endfunction

  // The exponent codeword never reaches bit 13 or a length of 16
  /* verilator lint_off UNUSEDSIGNAL */
  logic [22:0] exponent_word_first;
  logic [22:0] exponent_word_second;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [22:0] mantissa_word_first;
  logic [22:0] mantissa_word_second;

  assign exponent_word_first = rice_word(10'(exponent_first), 4'(exponent_rice_first), 5'd13);
  assign exponent_word_second = rice_word(10'(exponent_second), 4'(exponent_rice_second), 5'd13);
  assign mantissa_word_first = rice_word(mantissa_first, mantissa_rice_first, 5'd18);
  assign mantissa_word_second = rice_word(mantissa_second, mantissa_rice_second, 5'd18);

  // MERGE STAGE REGISTERS
  logic        merge_valid;
  logic        merge_last;
  logic        merge_slot;
  logic        merge_sign_first;
  logic        merge_sign_second;
  logic [12:0] exponent_code_first;
  logic [12:0] exponent_code_second;
  logic [3:0]  exponent_length_first;
  logic [3:0]  exponent_length_second;
  logic [17:0] mantissa_code_first;
  logic [17:0] mantissa_code_second;
  logic [4:0]  mantissa_length_first;
  logic [4:0]  mantissa_length_second;

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
      merge_last <= 1'b0;
    end else begin
      merge_valid <= code_valid;
      merge_last <= code_last;
    end
  end

  always_ff @(posedge clk) begin
    merge_slot <= code_slot;
    merge_sign_first <= sign_first;
    merge_sign_second <= sign_second;
    exponent_code_first <= exponent_word_first[12:0];
    exponent_code_second <= exponent_word_second[12:0];
    exponent_length_first <= exponent_word_first[21:18];
    exponent_length_second <= exponent_word_second[21:18];
    mantissa_code_first <= mantissa_word_first[17:0];
    mantissa_code_second <= mantissa_word_second[17:0];
    mantissa_length_first <= mantissa_word_first[22:18];
    mantissa_length_second <= mantissa_word_second[22:18];
  end

  // SAMPLE AND PAIR MERGE
  logic [31:0] sample_code_first;
  logic [31:0] sample_code_second;
  logic [5:0]  sample_length_first;
  logic [5:0]  sample_length_second;

  assign sample_code_first = {18'd0, exponent_code_first, merge_sign_first} | (32'(mantissa_code_first) << (exponent_length_first + 4'd1));
  assign sample_code_second = {18'd0, exponent_code_second, merge_sign_second} | (32'(mantissa_code_second) << (exponent_length_second + 4'd1));
  assign sample_length_first = 6'(exponent_length_first) + 6'(mantissa_length_first) + 6'd1;
  assign sample_length_second = 6'(exponent_length_second) + 6'(mantissa_length_second) + 6'd1;

  // PACKER STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      pack_valid <= 1'b0;
      pack_last <= 1'b0;
    end else begin
      pack_valid <= merge_valid;
      pack_last <= merge_last;
    end
  end

  always_ff @(posedge clk) begin
    pack_slot <= merge_slot;
    pack_code <= 64'(sample_code_first) | (64'(sample_code_second) << sample_length_first);
    pack_length <= 7'(sample_length_first) + 7'(sample_length_second);
  end

  assign busy = merge_valid | pack_valid;

endmodule
