// Engine of the band transforms: a job of passes, each pass one row k1 of
// the 4x4 decomposition, four column sums into the twiddle multiplier and
// then the row's four outputs from the row buffer, one column a cycle. The
// forward engine runs X and E of each row in turn (eight passes), the inverse
// engine V of rows 1, 2, 3 and 0 (four passes), so that V[1] and V[2], which
// the first outputs need, come first. Column values come from the caller's
// buffer, addressed by column and slot.
module transform_engine #(
  parameter bit INVERSE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             start,
  output logic             busy,
  output logic             job_end,
  output logic [1:0]       column,
  output logic [1:0]       slot,
  input  logic [3:0][15:0] column_i,
  input  logic [3:0][15:0] column_q,

  output logic             result_valid,
  output logic [1:0]       result_slot,
  output logic [1:0]       result_row,
  output logic [1:0]       result_frequency,
  output logic [15:0]      result_i,
  output logic [15:0]      result_q
);

  localparam logic [1:0] SLOT_X = 2'd0;
  localparam logic [1:0] SLOT_E = 2'd1;
  localparam logic [1:0] SLOT_V = 2'd2;
  localparam logic [2:0] LAST_PASS = INVERSE ? 3'd3 : 3'd7;

  // Round by the transform's shift, then clamp to 16 bits
  function automatic logic [31:0] rounding_half(input logic [1:0] part);
    int shift;
    case (part)
      SLOT_X:  shift = lane_pkg::S_FX;
      SLOT_E:  shift = lane_pkg::S_FE;
      default: shift = lane_pkg::S_FY;
    endcase
    return (shift > 0) ? 32'(1) << (shift - 1) : 32'(0);
  endfunction

  function automatic logic [15:0] saturate(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -22'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // Sequencer
  logic              engine_busy;
  logic [2:0]        engine_pass;
  logic [1:0]        engine_column;
  logic              engine_bank;
  logic [1:0]        engine_row;
  logic [1:0]        engine_slot;
  logic              last_pass;

  // Column values, registered, then their sum
  logic              s_valid;
  logic [3:0][15:0]  s_i;
  logic [3:0][15:0]  s_q;
  logic [1:0]        s_frequency;
  logic [3:0]        s_twiddle;
  logic              s_bank;
  logic [1:0]        s_column;
  logic [1:0]        s_row;
  logic [1:0]        s_slot;
  logic [17:0]       sum_i;
  logic [17:0]       sum_q;
  logic              a_valid;
  logic [17:0]       a_i;
  logic [17:0]       a_q;
  logic [3:0]        a_twiddle;
  logic              a_bank;
  logic [1:0]        a_column;
  logic [1:0]        a_row;
  logic [1:0]        a_slot;

  // Twiddle products
  logic [18:0]       b_i;
  logic [18:0]       b_q;
  logic              b_valid;
  logic              b_bank;
  logic [1:0]        b_column;
  logic [1:0]        b_row;
  logic [1:0]        b_slot;

  // Row buffer, two banks so that one row is read while the next is written
  logic [7:0]        row_write;
  logic [7:0][37:0]  row_buffer;

  // Row outputs
  logic              d_active;
  logic              d_bank;
  logic [1:0]        d_row;
  logic [1:0]        d_slot;
  logic [1:0]        d_frequency;
  logic [3:0][18:0]  row_i;
  logic [3:0][18:0]  row_q;
  logic [20:0]       c_sum_i;
  logic [20:0]       c_sum_q;
  logic              c_valid;
  logic [20:0]       c_i;
  logic [20:0]       c_q;
  logic [1:0]        c_row;
  logic [1:0]        c_slot;
  logic [1:0]        c_frequency;
  logic signed [21:0] biased_i;
  logic signed [21:0] biased_q;
  logic signed [21:0] shifted_i;
  logic signed [21:0] shifted_q;

  assign engine_row = INVERSE ? engine_pass[1:0] + 2'd1 : engine_pass[2:1];
  assign engine_slot = INVERSE ? SLOT_V : {1'b0, engine_pass[0]};
  assign last_pass = (engine_pass == LAST_PASS);
  assign job_end = engine_busy & (engine_column == 2'd3) & last_pass;
  assign busy = engine_busy;
  assign column = engine_column;
  assign slot = engine_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
      engine_pass <= '0;
      engine_column <= '0;
      engine_bank <= 1'b0;
    end else begin
      if (start) begin
        engine_busy <= 1'b1;
        engine_pass <= '0;
        engine_column <= '0;
      end else if (engine_busy) begin
        engine_column <= engine_column + 2'd1;
        if (engine_column == 2'd3) begin
          engine_pass <= engine_pass + 3'd1;
          engine_bank <= ~engine_bank;
          engine_busy <= ~last_pass;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
      s_i <= '0;
      s_q <= '0;
      s_frequency <= '0;
      s_twiddle <= '0;
      s_bank <= 1'b0;
      s_column <= '0;
      s_row <= '0;
      s_slot <= '0;
    end else begin
      s_valid <= engine_busy;
      s_i <= column_i;
      s_q <= column_q;
      s_frequency <= engine_row;
      s_twiddle <= 4'(engine_column) * 4'(engine_row);
      s_bank <= engine_bank;
      s_column <= engine_column;
      s_row <= engine_row;
      s_slot <= engine_slot;
    end
  end

  dft4_output #(
    .WIDTH (16)
  ) u_column_sum (
    .value_i   (s_i),
    .value_q   (s_q),
    .frequency (s_frequency),
    .result_i  (sum_i),
    .result_q  (sum_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_i <= '0;
      a_q <= '0;
      a_twiddle <= '0;
      a_bank <= 1'b0;
      a_column <= '0;
      a_row <= '0;
      a_slot <= '0;
    end else begin
      a_valid <= s_valid;
      a_i <= sum_i;
      a_q <= sum_q;
      a_twiddle <= s_twiddle;
      a_bank <= s_bank;
      a_column <= s_column;
      a_row <= s_row;
      a_slot <= s_slot;
    end
  end

  // Twiddle products, b = round(a * T[n2 * k1], 14)
  twiddle_multiplier u_twiddle (
    .clk       (clk),
    .rst_n     (rst_n),
    .value_i   (a_i),
    .value_q   (a_q),
    .twiddle   (a_twiddle),
    .product_i (b_i),
    .product_q (b_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_bank <= 1'b0;
      b_column <= '0;
      b_row <= '0;
      b_slot <= '0;
    end else begin
      b_valid <= a_valid;
      b_bank <= a_bank;
      b_column <= a_column;
      b_row <= a_row;
      b_slot <= a_slot;
    end
  end

  // Row buffer, entry 4*bank + n2. A bank is read for the four cycles after
  // its last column lands, and its next pass writes column 0 one cycle later,
  // because every pass takes four cycles and alternates the bank.
  for (genvar entry = 0; entry < 8; entry++) begin : gen_row
    logic        entry_clock;
    logic [37:0] stored;

    assign row_write[entry] = b_valid & ({b_bank, b_column} == 3'(entry));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (row_write[entry]),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= {b_q, b_i};
      end
    end

    assign row_buffer[entry] = stored;
  end

  // Row outputs, U[k1 + 4*k2] for k2 = 0 .. 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_active <= 1'b0;
      d_bank <= 1'b0;
      d_row <= '0;
      d_slot <= '0;
      d_frequency <= '0;
    end else begin
      if (b_valid && b_column == 2'd3) begin
        d_active <= 1'b1;
        d_bank <= b_bank;
        d_row <= b_row;
        d_slot <= b_slot;
        d_frequency <= '0;
      end else if (d_active) begin
        d_frequency <= d_frequency + 2'd1;
        d_active <= (d_frequency != 2'd3);
      end
    end
  end

  always_comb begin
    for (int n2 = 0; n2 < 4; n2++) begin
      row_i[n2] = row_buffer[{d_bank, 2'(n2)}][18:0];
      row_q[n2] = row_buffer[{d_bank, 2'(n2)}][37:19];
    end
  end

  dft4_output #(
    .WIDTH (19)
  ) u_row_output (
    .value_i   (row_i),
    .value_q   (row_q),
    .frequency (d_frequency),
    .result_i  (c_sum_i),
    .result_q  (c_sum_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_i <= '0;
      c_q <= '0;
      c_row <= '0;
      c_slot <= '0;
      c_frequency <= '0;
    end else begin
      c_valid <= d_active;
      c_i <= c_sum_i;
      c_q <= c_sum_q;
      c_row <= d_row;
      c_slot <= d_slot;
      c_frequency <= d_frequency;
    end
  end

  always_comb begin
    biased_i = 22'(signed'(c_i)) + 22'(rounding_half(c_slot));
    biased_q = 22'(signed'(c_q)) + 22'(rounding_half(c_slot));
    case (c_slot)
      SLOT_X: begin
        shifted_i = biased_i >>> lane_pkg::S_FX;
        shifted_q = biased_q >>> lane_pkg::S_FX;
      end
      SLOT_E: begin
        shifted_i = biased_i >>> lane_pkg::S_FE;
        shifted_q = biased_q >>> lane_pkg::S_FE;
      end
      default: begin
        shifted_i = biased_i >>> lane_pkg::S_FY;
        shifted_q = biased_q >>> lane_pkg::S_FY;
      end
    endcase
    result_i = saturate(shifted_i);
    result_q = saturate(shifted_q);
  end

  assign result_valid = c_valid;
  assign result_slot = c_slot;
  assign result_row = c_row;
  assign result_frequency = c_frequency;

endmodule
