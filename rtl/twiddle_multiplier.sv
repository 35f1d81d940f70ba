// Product with one twiddle T[q], rounded by 14 bits, one register stage
module twiddle_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [17:0] value_i,
  input  logic [17:0] value_q,
  input  logic [3:0]  twiddle,
  output logic [18:0] product_i,
  output logic [18:0] product_q
);

  // Every part of a 16-point twiddle has one of five magnitudes: 0, 6270,
  // 11585, 15137 and 16384. Each operand is multiplied by all of them by
  // shift and add, the right products are picked by the table in lane_pkg,
  // and the signs are applied as carries after the register.
  localparam logic signed [15:0] SMALL = 16'sd6270;
  localparam logic signed [15:0] MIDDLE = 16'sd11585;
  localparam logic signed [15:0] LARGE = 16'sd15137;
  localparam logic signed [15:0] UNIT = 16'sd16384;

  localparam logic [2:0] ZERO_CODE = 3'd0;
  localparam logic [2:0] SMALL_CODE = 3'd1;
  localparam logic [2:0] MIDDLE_CODE = 3'd2;
  localparam logic [2:0] LARGE_CODE = 3'd3;
  localparam logic [2:0] UNIT_CODE = 3'd4;

  typedef struct packed {
    logic signed [31:0] smallest;
    logic signed [31:0] middle;
    logic signed [31:0] largest;
    logic signed [31:0] unit;
  } products_t;

  function automatic logic [2:0] magnitude_code(input logic signed [15:0] part);
    logic signed [15:0] magnitude;
    magnitude = (part < 0) ? -part : part;
    if (magnitude == SMALL) begin
      return SMALL_CODE;
    end
    if (magnitude == MIDDLE) begin
      return MIDDLE_CODE;
    end
    if (magnitude == LARGE) begin
      return LARGE_CODE;
    end
    if (magnitude == UNIT) begin
      return UNIT_CODE;
    end
    return ZERO_CODE;
  endfunction

  // Each magnitude in signed digits, one sum apiece so that every product
  // has a single carry-propagate adder:
  // 6270 = 2^13 - 2^11 + 2^7 - 2, 11585 = 2^13 + 2^11 + 2^10 + 2^8 + 2^6 + 1,
  // 15137 = 2^14 - 2^10 - 2^8 + 2^5 + 1
  function automatic products_t multiples(input logic signed [17:0] value);
    logic signed [31:0] one;
    products_t result;
    one = 32'(value);
    result.smallest = (one <<< 13) - (one <<< 11) + (one <<< 7) - (one <<< 1);
    result.middle = (one <<< 13) + (one <<< 11) + (one <<< 10) + (one <<< 8) + (one <<< 6) + one;
    result.largest = (one <<< 14) - (one <<< 10) - (one <<< 8) + (one <<< 5) + one;
    result.unit = one <<< 14;
    return result;
  endfunction

  function automatic logic signed [31:0] pick(input logic [2:0] code, input products_t by);
    case (code)
      SMALL_CODE:  return by.smallest;
      MIDDLE_CODE: return by.middle;
      LARGE_CODE:  return by.largest;
      UNIT_CODE:   return by.unit;
      default:     return 32'sd0;
    endcase
  endfunction

  logic signed [15:0] twiddle_i;
  logic signed [15:0] twiddle_q;
  logic [2:0]         code_i;
  logic [2:0]         code_q;
  products_t          x_by;
  products_t          y_by;

  // Products by magnitude, registered
  logic signed [31:0] x_by_twiddle_i;
  logic signed [31:0] x_by_twiddle_q;
  logic signed [31:0] y_by_twiddle_i;
  logic signed [31:0] y_by_twiddle_q;
  logic               negative_i;
  logic               negative_q;
  logic               positive_q;

  // Signed sums: a subtracted term is inverted and its 1 added as a carry
  logic [33:0]        real_x;
  logic [33:0]        real_y;
  logic [33:0]        imag_x;
  logic [33:0]        imag_y;
  logic [33:0]        real_carry;
  logic [33:0]        imag_carry;
  logic signed [33:0] real_sum;
  logic signed [33:0] imag_sum;

  always_comb begin
    twiddle_i = lane_pkg::twiddle_i(int'(twiddle));
    twiddle_q = lane_pkg::twiddle_q(int'(twiddle));
    code_i = magnitude_code(twiddle_i);
    code_q = magnitude_code(twiddle_q);
    x_by = multiples(value_i);
    y_by = multiples(value_q);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_by_twiddle_i <= '0;
      x_by_twiddle_q <= '0;
      y_by_twiddle_i <= '0;
      y_by_twiddle_q <= '0;
      negative_i <= 1'b0;
      negative_q <= 1'b0;
    end else begin
      x_by_twiddle_i <= pick(code_i, x_by);
      x_by_twiddle_q <= pick(code_q, x_by);
      y_by_twiddle_i <= pick(code_i, y_by);
      y_by_twiddle_q <= pick(code_q, y_by);
      negative_i <= twiddle_i < 0;
      negative_q <= twiddle_q < 0;
    end
  end

  // real = x T_i - y T_q and imag = x T_q + y T_i, each plus 2^13 and
  // shifted by 14
  always_comb begin
    positive_q = ~negative_q;
    real_x = 34'(x_by_twiddle_i) ^ {34{negative_i}};
    real_y = 34'(y_by_twiddle_q) ^ {34{positive_q}};
    imag_x = 34'(x_by_twiddle_q) ^ {34{negative_q}};
    imag_y = 34'(y_by_twiddle_i) ^ {34{negative_i}};
    real_carry = 34'd8192 + 34'(negative_i) + 34'(positive_q);
    imag_carry = 34'd8192 + 34'(negative_q) + 34'(negative_i);
    real_sum = signed'(real_x + real_y + real_carry);
    imag_sum = signed'(imag_x + imag_y + imag_carry);
    product_i = 19'(real_sum >>> 14);
    product_q = 19'(imag_sum >>> 14);
  end

endmodule
