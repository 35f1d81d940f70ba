// One output of a 4-point DFT, exact
module dft4_output #(
  parameter int WIDTH = 16
) (
  input  logic [3:0][WIDTH-1:0] value_i,
  input  logic [3:0][WIDTH-1:0] value_q,
  input  logic [1:0]            frequency,
  output logic [WIDTH+1:0]      result_i,
  output logic [WIDTH+1:0]      result_q
);

  // Term n turns by (-j)^(n * frequency). A negated term is inverted and its
  // 1 goes into a small constant, so the sum is one four-operand addition.
  // At most two of the four terms are negated for a nonzero frequency, so
  // WIDTH + 2 bits hold every sum exactly.
  logic [3:0][1:0]       turn;
  logic [3:0]            negate_i;
  logic [3:0]            negate_q;
  logic [3:0][WIDTH+1:0] term_i;
  logic [3:0][WIDTH+1:0] term_q;
  logic [WIDTH+1:0]      ones_i;
  logic [WIDTH+1:0]      ones_q;

  always_comb begin
    ones_i = '0;
    ones_q = '0;
    for (int n = 0; n < 4; n++) begin
      turn[n] = 2'(n * frequency);
      negate_i[n] = turn[n][1];
      negate_q[n] = turn[n][1] ^ turn[n][0];
      term_i[n] = turn[n][0] ? (WIDTH+2)'(signed'(value_q[n])) : (WIDTH+2)'(signed'(value_i[n]));
      term_q[n] = turn[n][0] ? (WIDTH+2)'(signed'(value_i[n])) : (WIDTH+2)'(signed'(value_q[n]));
      term_i[n] = term_i[n] ^ {(WIDTH+2){negate_i[n]}};
      term_q[n] = term_q[n] ^ {(WIDTH+2){negate_q[n]}};
      ones_i = ones_i + (WIDTH+2)'(negate_i[n]);
      ones_q = ones_q + (WIDTH+2)'(negate_q[n]);
    end
    result_i = (term_i[0] + term_i[1]) + (term_i[2] + term_i[3]) + ones_i;
    result_q = (term_q[0] + term_q[1]) + (term_q[2] + term_q[3]) + ones_q;
  end

endmodule
