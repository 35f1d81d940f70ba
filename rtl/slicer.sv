// Slicer of one channel
//
// Every output sample is passed on to lane_egress with the flags popped for
// it. Samples that are on time inside a burst with a matched profile are
// decided with the burst's modulation, and each pair of outputs gives one
// error field for the analysis ring: the later error of the pair, or zero.
// Each block of eight outputs also gives one word of burst marks for the
// update stage.
module slicer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        result_valid,
  input  logic [11:0] result_i,
  input  logic [11:0] result_q,
  output logic        result_ready,

  input  logic        flag_on_time,
  input  logic        flag_burst_start,
  input  logic        flag_burst_end,
  input  logic [2:0]  flag_modulation,
  input  logic        flag_adapt,
  output logic        flag_pop,

  output logic        error_valid,
  output logic [7:0]  error_i,
  output logic [7:0]  error_q,
  output logic        error_phase,

  output logic        marks_valid,
  output logic        marks_start,
  output logic        marks_end,
  output logic        marks_end_first,
  output logic        marks_adapt,

  output logic        out_valid,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic        out_on_time,
  output logic        out_burst_start,
  output logic        out_burst_end,
  input  logic        out_ready
);

  localparam logic [2:0] QPSK = 3'd0;
  localparam logic [2:0] QAM8 = 3'd1;
  localparam logic [2:0] QAM32 = 3'd3;
  localparam logic [2:0] QAM64 = 3'd4;

  // Levels (2i + 1) * A_mod on each side of zero, by modulation code
  function automatic logic [2:0] half_levels(input logic [2:0] code, input logic quadrature);
    case (code)
      QPSK:    return 3'd1;
      QAM8:    return quadrature ? 3'd1 : 3'd2;
      3'd2:    return 3'd2;
      QAM32:   return 3'd3;
      default: return 3'd4;
    endcase
  endfunction

  function automatic logic [2:0] level_code(input logic [2:0] code);
    return (code > QAM64) ? QAM64 : code;
  endfunction

  // Level index i = clamp(floor(y / 2A), -h, h - 1), from the count of the
  // thresholds 2jA, j = 1 - h .. h - 1, that y reaches; a tie goes up
  function automatic logic signed [3:0] level_index(input logic signed [11:0] value, input logic [2:0] code,
                                                    input logic quadrature);
    logic [2:0]         half;
    logic signed [14:0] unit;
    logic signed [3:0]  count;
    half = half_levels(code, quadrature);
    unit = 15'(lane_pkg::constellation_unit(int'(code)));
    count = -4'(signed'({1'b0, half}));
    for (int j = -3; j <= 3; j++) begin
      if ((j > -int'(half)) && (j < int'(half)) && (15'(value) >= 15'(2 * j) * unit)) begin
        count = count + 4'sd1;
      end
    end
    return count;
  endfunction

  function automatic logic [7:0] error_part(input logic signed [3:0] index, input logic [2:0] code,
                                            input logic signed [11:0] value);
    logic signed [14:0] unit;
    logic signed [14:0] decision;
    logic signed [14:0] difference;
    logic signed [14:0] shifted;
    unit = 15'(lane_pkg::constellation_unit(int'(code)));
    decision = (15'sd2 * 15'(index) + 15'sd1) * unit;
    difference = decision - 15'(value);
    if (lane_pkg::S_ERR > 0) begin
      difference = difference + (15'sd1 <<< (lane_pkg::S_ERR - 1));
    end
    shifted = difference >>> lane_pkg::S_ERR;
    if (shifted > 15'sd127) begin
      return 8'h7F;
    end
    if (shifted < -15'sd128) begin
      return 8'h80;
    end
    return shifted[7:0];
  endfunction

  // Intake
  logic        accept;
  logic        out_transfer;
  logic        burst_active;
  logic [2:0]  burst_modulation;
  logic        burst_adapt;
  logic        in_burst;
  logic [2:0]  sample_modulation;
  logic        sample_adapt;

  // Decision pipeline
  logic [2:0]  position;
  logic        s_valid;
  logic [2:0]  s_position;
  logic        s_decide;
  logic [11:0] s_i;
  logic [11:0] s_q;
  logic [2:0]  s_code;
  logic        d_valid;
  logic        d_odd;
  logic        d_decide;
  logic [11:0] d_i;
  logic [11:0] d_q;
  logic [2:0]  d_code;
  logic signed [3:0] d_index_i;
  logic signed [3:0] d_index_q;
  logic        d_q_smaller;
  logic signed [3:0] index_i;
  logic signed [3:0] index_q;
  logic        corner;

  // Pairs and blocks
  logic [7:0]  early_i;
  logic [7:0]  early_q;
  logic [7:0]  late_i;
  logic [7:0]  late_q;
  logic        block_start;
  logic        block_end;
  logic        block_end_first;
  logic        block_adapt;
  logic        next_start;
  logic        next_end;
  logic        next_end_first;
  logic        next_adapt;

  assign accept = result_valid & result_ready;
  assign out_transfer = out_valid & out_ready;

  // The flag head moves the cycle after a pop, so a sample is taken at most
  // every second cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_ready <= 1'b0;
      flag_pop <= 1'b0;
    end else begin
      result_ready <= ~accept & (~out_valid | out_transfer);
      flag_pop <= accept;
    end
  end

  // Pass-through to lane_egress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_i <= '0;
      out_q <= '0;
      out_on_time <= 1'b0;
      out_burst_start <= 1'b0;
      out_burst_end <= 1'b0;
    end else begin
      if (accept) begin
        out_valid <= 1'b1;
        out_i <= result_i;
        out_q <= result_q;
        out_on_time <= flag_on_time;
        out_burst_start <= flag_burst_start;
        out_burst_end <= flag_burst_end;
      end else if (out_transfer) begin
        out_valid <= 1'b0;
      end
    end
  end

  // Active burst. A start mark opens a burst on its own sample, an end mark
  // closes it after its own sample.
  always_comb begin
    in_burst = burst_active | flag_burst_start;
    sample_modulation = flag_burst_start ? flag_modulation : burst_modulation;
    sample_adapt = flag_burst_start ? flag_adapt : burst_adapt;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
      burst_modulation <= '0;
      burst_adapt <= 1'b0;
    end else if (accept) begin
      burst_active <= in_burst & ~flag_burst_end;
      burst_modulation <= sample_modulation;
      burst_adapt <= sample_adapt;
    end
  end

  // Decisions: threshold counts, then the 32-QAM corners, the error and its
  // rounding
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      s_valid <= 1'b0;
      s_position <= '0;
      s_decide <= 1'b0;
      s_i <= '0;
      s_q <= '0;
      s_code <= '0;
      d_valid <= 1'b0;
      d_odd <= 1'b0;
      d_decide <= 1'b0;
      d_i <= '0;
      d_q <= '0;
      d_code <= '0;
      d_index_i <= '0;
      d_index_q <= '0;
      d_q_smaller <= 1'b0;
    end else begin
      s_valid <= accept;
      if (accept) begin
        position <= position + 3'd1;
        s_position <= position;
        s_decide <= flag_on_time & in_burst & sample_adapt;
        s_i <= result_i;
        s_q <= result_q;
        s_code <= level_code(sample_modulation);
      end

      d_valid <= s_valid;
      if (s_valid) begin
        d_odd <= s_position[0];
        d_decide <= s_decide;
        d_i <= s_i;
        d_q <= s_q;
        d_code <= s_code;
        d_index_i <= level_index(s_i, s_code, 1'b0);
        d_index_q <= level_index(s_q, s_code, 1'b1);
        d_q_smaller <= (s_q[11] ? -13'(signed'(s_q)) : 13'(s_q)) < (s_i[11] ? -13'(signed'(s_i)) : 13'(s_i));
      end
    end
  end

  // Both parts at level 5 is a missing 32-QAM corner: the part with the
  // smaller magnitude moves in to level 3, I when the magnitudes are equal
  always_comb begin
    corner = (d_code == QAM32) & ((d_index_i == 4'sd2) | (d_index_i == -4'sd3)) & ((d_index_q == 4'sd2) | (d_index_q == -4'sd3));
    index_i = d_index_i;
    index_q = d_index_q;
    if (corner && d_q_smaller) begin
      index_q = (d_index_q == 4'sd2) ? 4'sd1 : -4'sd2;
    end else if (corner) begin
      index_i = (d_index_i == 4'sd2) ? 4'sd1 : -4'sd2;
    end
  end

  // Error fields, one for each pair of outputs, and marks, one for each block
  always_comb begin
    late_i = d_decide ? error_part(index_i, d_code, d_i) : 8'd0;
    late_q = d_decide ? error_part(index_q, d_code, d_q) : 8'd0;
    next_start = block_start | out_burst_start;
    next_end = block_end | out_burst_end;
    next_end_first = block_end_first | (block_end & out_burst_start);
    next_adapt = out_burst_start ? burst_adapt : block_adapt;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_i <= '0;
      early_q <= '0;
      error_valid <= 1'b0;
      error_i <= '0;
      error_q <= '0;
      error_phase <= 1'b0;
    end else begin
      error_valid <= 1'b0;
      if (d_valid) begin
        if (!d_odd) begin
          early_i <= late_i;
          early_q <= late_q;
        end else begin
          error_valid <= 1'b1;
          error_phase <= d_decide;
          error_i <= d_decide ? late_i : early_i;
          error_q <= d_decide ? late_q : early_q;
        end
      end
    end
  end

  // The marks of a sample are taken from the output register, which holds
  // the sample's flags and the burst's adapt bit from the cycle after intake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_start <= 1'b0;
      block_end <= 1'b0;
      block_end_first <= 1'b0;
      block_adapt <= 1'b0;
      marks_valid <= 1'b0;
      marks_start <= 1'b0;
      marks_end <= 1'b0;
      marks_end_first <= 1'b0;
      marks_adapt <= 1'b0;
    end else begin
      marks_valid <= 1'b0;
      if (s_valid) begin
        if (s_position == 3'd7) begin
          marks_valid <= 1'b1;
          marks_start <= next_start;
          marks_end <= next_end;
          marks_end_first <= next_end_first;
          marks_adapt <= next_adapt;
          block_start <= 1'b0;
          block_end <= 1'b0;
          block_end_first <= 1'b0;
          block_adapt <= 1'b0;
        end else begin
          block_start <= next_start;
          block_end <= next_end;
          block_end_first <= next_end_first;
          block_adapt <= next_adapt;
        end
      end
    end
  end

endmodule
