// Signed product by radix-4 Booth recoding, plus a constant
//
// The multiplier is recoded into digits -2 to 2, which halves the partial
// products against a plain array. Each partial product is inverted for a
// negative digit and its 1 joins the sum as a single bit. Its sign bit is
// inverted and the offset this makes is folded into one constant, together
// with ADDEND, so the whole sum is one carry-save tree. The SHIFT low bits
// of the sum are dropped.
module booth_multiplier #(
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int MULTIPLIER_WIDTH = 16,
  parameter longint ADDEND = 0,
  parameter int SHIFT = 0
) (
  input  logic [MULTIPLICAND_WIDTH-1:0]                  multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]                    multiplier,
  output logic [MULTIPLICAND_WIDTH+MULTIPLIER_WIDTH-SHIFT-1:0] product
);

  localparam int DIGITS = (MULTIPLIER_WIDTH + 1) / 2;
  localparam int TERM_WIDTH = MULTIPLICAND_WIDTH + 1;
  localparam int WIDTH = MULTIPLICAND_WIDTH + MULTIPLIER_WIDTH;

  // Offsets of the inverted sign bits, and the addend
  function automatic logic [WIDTH-1:0] constant_sum();
    logic [WIDTH-1:0] sum;
    sum = WIDTH'(ADDEND);
    for (int digit = 0; digit < DIGITS; digit++) begin
      sum = sum - (WIDTH'(1) << (TERM_WIDTH - 1 + 2 * digit));
    end
    return sum;
  endfunction

  localparam logic [WIDTH-1:0] CONSTANT = constant_sum();

  logic [2*DIGITS:0]                      recoded;
  logic signed [TERM_WIDTH-1:0]           single;
  logic signed [TERM_WIDTH-1:0]           double;
  logic [DIGITS-1:0]                      negative;
  logic [DIGITS-1:0][TERM_WIDTH-1:0]      term;
  logic [WIDTH-1:0]                       sum;

  // Digit k looks at multiplier bits 2k+1, 2k and 2k-1
  assign recoded = {(2*DIGITS)'(signed'(multiplier)), 1'b0};
  assign single = TERM_WIDTH'(signed'(multiplicand));
  assign double = single <<< 1;

  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic [2:0] bits;
      bits = recoded[2*digit +: 3];
      negative[digit] = bits[2];
      case (bits)
        3'b001, 3'b010, 3'b101, 3'b110: term[digit] = single;
        3'b011, 3'b100:                 term[digit] = double;
        default:                        term[digit] = '0;
      endcase
      term[digit] = term[digit] ^ {TERM_WIDTH{negative[digit]}};
      term[digit][TERM_WIDTH-1] = ~term[digit][TERM_WIDTH-1];
    end

    sum = CONSTANT;
    for (int digit = 0; digit < DIGITS; digit++) begin
      sum = sum + (WIDTH'(term[digit]) << (2 * digit)) + (WIDTH'(negative[digit]) << (2 * digit));
    end
  end

  assign product = sum[WIDTH-1:SHIFT];

endmodule
