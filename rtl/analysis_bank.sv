// Polyphase analysis bank of one channel
//
// Samples are stored in pairs in a ring of 8*TAPS+4 words, and the slicer's
// errors are written into the top field of the same words at their own ring
// positions. For every block of 8 samples we read its 8*TAPS words once, one
// branch pair at a time, and send the 16 branch sums of the input and of the
// error. A pass reads its oldest words first and the four words of its own
// block last, so it can start as soon as the band transform has taken the
// last block's sums, and only those last reads wait for their samples and
// errors to be written. New samples wait while they would overwrite a word
// that a pass still has to read.
module analysis_bank #(
  parameter int TAPS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_active,
  input  logic [5:0]  clear_address,

  input  logic        sample_valid,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  output logic        sample_ready,

  input  logic        error_valid,
  input  logic [7:0]  error_i,
  input  logic [7:0]  error_q,
  input  logic        error_phase,

  input  logic        branch_ready,
  output logic        branch_valid,
  output logic [3:0]  branch_index,
  output logic [15:0] branch_x_i,
  output logic [15:0] branch_x_q,
  output logic [15:0] branch_e_i,
  output logic [15:0] branch_e_q
);

  localparam int RING_WORDS = 8 * TAPS + 4;
  localparam logic [5:0] LAST_WORD = 6'(RING_WORDS - 1);
  localparam logic [6:0] RING_SIZE = 7'(RING_WORDS);
  localparam logic [2:0] LAST_TAP = 3'(TAPS - 1);

  // Accumulator widths: 12x16 and 8x16 products plus three bits for up to 8 taps
  localparam int X_WIDTH = 31;
  localparam int E_WIDTH = 27;

  // Round half up by shift, then clamp to 16 bits
  function automatic logic [15:0] round_saturate(input logic signed [31:0] value, input int shift);
    logic signed [32:0] biased;
    logic signed [32:0] shifted;
    biased = 33'(value);
    if (shift > 0) begin
      biased = biased + (33'sd1 <<< (shift - 1));
    end
    shifted = biased >>> shift;
    if (shifted > 33'sd32767) begin
      return 16'h7FFF;
    end
    if (shifted < -33'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  // Memory request registers
  logic        ram_select;
  logic        ram_write;
  logic [5:0]  ram_address;
  logic        ram_mask_samples;
  logic        ram_mask_error;
  logic        ram_zero;
  logic [63:0] ram_write_data;
  logic [63:0] ram_write_mask;
  logic [63:0] ram_read_data;

  // Sample intake
  logic        sample_accept;
  logic        sample_odd;
  logic [1:0]  sample_pair;
  logic [5:0]  sample_word;
  logic [23:0] even_sample;
  logic [23:0] odd_sample;
  logic        pair_pending;
  logic        pair_write;
  logic        block_accepted;
  logic [1:0]  unread_blocks;
  logic [1:0]  unread_blocks_next;
  logic        pair_pending_next;

  // Error intake
  logic        error_write;
  logic [5:0]  error_word;
  logic [15:0] error_field;
  logic [RING_WORDS-1:0] phase_flags;

  // Pass sequencer
  logic        pass_start;
  logic        pass_active;
  logic        pass_gap;
  logic        pass_done;
  logic [2:0]  pass_group;
  logic [2:0]  pass_tap;
  logic [5:0]  pass_newest;
  logic [5:0]  next_newest;
  logic [6:0]  next_newest_sum;
  logic        read_issue;
  logic [6:0]  read_offset;
  logic [5:0]  read_address;

  // Words of the running pass whose sample pair or error field is not yet
  // written: the newest ones, at read offsets below these counts
  logic signed [4:0] sample_deficit;
  logic signed [4:0] error_deficit;
  logic        read_allowed;

  // Pipeline
  logic        a_valid;
  logic        a_first;
  logic        a_last;
  logic [2:0]  a_group;
  logic [2:0]  a_tap;
  logic        a_phase;
  logic        b_valid;
  logic        b_first;
  logic        b_last;
  logic [2:0]  b_group;
  logic [2:0]  b_tap;
  logic        b_phase;
  logic        c_valid;
  logic        c_first;
  logic        c_last;
  logic [2:0]  c_group;
  logic        c_phase;
  logic signed [15:0] rom_even;
  logic signed [15:0] rom_odd;
  logic signed [15:0] coefficient_even;
  logic signed [15:0] coefficient_odd;
  logic signed [15:0] coefficient_error;

  logic        d_valid;
  logic        d_first;
  logic        d_last;
  logic [2:0]  d_group;
  logic        d_phase;

  // Products, each multiplier in its own stage
  logic signed [11:0] upper_i;
  logic signed [11:0] upper_q;
  logic signed [11:0] lower_i;
  logic signed [11:0] lower_q;
  logic signed [7:0]  field_i;
  logic signed [7:0]  field_q;
  logic signed [27:0] upper_i_product;
  logic signed [27:0] upper_q_product;
  logic signed [27:0] lower_i_product;
  logic signed [27:0] lower_q_product;
  logic signed [23:0] field_i_product;
  logic signed [23:0] field_q_product;
  logic [27:0] upper_i_full;
  logic [27:0] upper_q_full;
  logic [27:0] lower_i_full;
  logic [27:0] lower_q_full;
  logic [23:0] field_i_full;
  logic [23:0] field_q_full;

  // Accumulators, even branch 2q and odd branch 2q+1
  logic signed [X_WIDTH-1:0] x_even_i;
  logic signed [X_WIDTH-1:0] x_even_q;
  logic signed [X_WIDTH-1:0] x_odd_i;
  logic signed [X_WIDTH-1:0] x_odd_q;
  logic signed [E_WIDTH-1:0] e_even_i;
  logic signed [E_WIDTH-1:0] e_even_q;
  logic signed [E_WIDTH-1:0] e_odd_i;
  logic signed [E_WIDTH-1:0] e_odd_q;
  logic signed [X_WIDTH-1:0] x_even_i_base;
  logic signed [X_WIDTH-1:0] x_even_q_base;
  logic signed [X_WIDTH-1:0] x_odd_i_base;
  logic signed [X_WIDTH-1:0] x_odd_q_base;
  logic signed [E_WIDTH-1:0] e_even_i_base;
  logic signed [E_WIDTH-1:0] e_even_q_base;
  logic signed [E_WIDTH-1:0] e_odd_i_base;
  logic signed [E_WIDTH-1:0] e_odd_q_base;

  // Rounding
  logic        round_even;
  logic        round_odd;
  logic [2:0]  round_group;
  logic signed [31:0] round_x_i;
  logic signed [31:0] round_x_q;
  logic signed [31:0] round_e_i;
  logic signed [31:0] round_e_q;

  // Port arbitration: clearing, then errors, then sample pairs, then pass reads
  assign sample_accept = sample_valid & sample_ready;
  assign error_write = error_valid & ~clear_active;
  assign pair_write = pair_pending & ~clear_active & ~error_valid;
  assign read_allowed = (signed'({1'b0, read_offset}) >= 8'(sample_deficit)) & (signed'({1'b0, read_offset}) >= 8'(error_deficit));
  assign read_issue = pass_active & ~pass_gap & ~clear_active & ~error_valid & ~pair_pending & read_allowed;
  assign pass_done = read_issue & (pass_group == 3'd0) & (pass_tap == 3'd0);
  assign pass_start = ~pass_active & ~clear_active & branch_ready;
  assign block_accepted = sample_accept & sample_odd & (sample_pair == 2'd3);

  // Memory
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_select <= 1'b0;
      ram_write <= 1'b0;
      ram_address <= '0;
      ram_mask_samples <= 1'b0;
      ram_mask_error <= 1'b0;
      ram_zero <= 1'b0;
    end else begin
      ram_select <= clear_active | error_write | pair_write | read_issue;
      ram_write <= clear_active | error_write | pair_write;
      ram_mask_samples <= clear_active | pair_write;
      ram_mask_error <= clear_active | error_write;
      ram_zero <= clear_active;
      if (clear_active) begin
        ram_address <= clear_address;
      end else if (error_write) begin
        ram_address <= error_word;
      end else if (pair_write) begin
        ram_address <= sample_word;
      end else begin
        ram_address <= read_address;
      end
    end
  end

  assign ram_write_data = ram_zero ? 64'd0 : {error_field, odd_sample, even_sample};
  assign ram_write_mask = {{16{ram_mask_error}}, {48{ram_mask_samples}}};

  sram_64x64 u_analysis_ram (
    .clk        (clk),
    .rst_n      (rst_n),
    .select     (ram_select),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .write_mask (ram_write_mask),
    .read_data  (ram_read_data)
  );

  // Sample pairs
  always_comb begin
    pair_pending_next = (pair_pending & ~pair_write) | (sample_accept & sample_odd);
    unread_blocks_next = unread_blocks + 2'(block_accepted) - 2'(pass_done);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_ready <= 1'b0;
      sample_odd <= 1'b0;
      sample_pair <= '0;
      sample_word <= '0;
      even_sample <= '0;
      odd_sample <= '0;
      pair_pending <= 1'b0;
      unread_blocks <= '0;
    end else begin
      // One idle cycle after every sample keeps the pair logic simple
      sample_ready <= ~clear_active & ~sample_accept & ~pair_pending_next & (unread_blocks_next != 2'd2);
      pair_pending <= pair_pending_next;
      unread_blocks <= unread_blocks_next;

      if (sample_accept) begin
        sample_odd <= ~sample_odd;
        if (sample_odd) begin
          odd_sample <= {sample_q, sample_i};
          sample_pair <= sample_pair + 2'd1;
        end else begin
          even_sample <= {sample_q, sample_i};
        end
      end

      if (pair_write) begin
        sample_word <= (sample_word == LAST_WORD) ? 6'd0 : sample_word + 6'd1;
      end
    end
  end

  // Errors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_word <= 6'd8;
      error_field <= '0;
      phase_flags <= '0;
    end else begin
      if (error_write) begin
        error_word <= (error_word == LAST_WORD) ? 6'd0 : error_word + 6'd1;
        error_field <= {error_q, error_i};
        phase_flags[error_word] <= error_phase;
      end
    end
  end

  // Read interlock. Pass m reads ring word 4m+3-o at offset o, which needs
  // 4m+4-o pair writes and, since error writes start at word 8, 4m-4-o error
  // writes. Each pass start adds its four new words to both counts. The
  // counts stay within -8 to 4, so only the last reads of a pass can wait.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_deficit <= 5'sd0;
      error_deficit <= -5'sd8;
    end else begin
      sample_deficit <= sample_deficit + (pass_start ? 5'sd4 : 5'sd0) - 5'(pair_write);
      error_deficit <= error_deficit + (pass_start ? 5'sd4 : 5'sd0) - 5'(error_write);
    end
  end

  // Pass sequencer
  assign next_newest_sum = {1'b0, next_newest} + 7'd4;
  assign read_offset = {1'b0, pass_tap, pass_group};

  always_comb begin
    if ({1'b0, pass_newest} >= read_offset) begin
      read_address = 6'({1'b0, pass_newest} - read_offset);
    end else begin
      read_address = 6'({1'b0, pass_newest} + RING_SIZE - read_offset);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_gap <= 1'b0;
      pass_group <= '0;
      pass_tap <= '0;
      pass_newest <= '0;
      next_newest <= 6'd3;
    end else begin
      // The odd branch is rounded two cycles after a group's last read, so
      // the next group's first read waits one cycle to keep its accumulators.
      pass_gap <= read_issue & (pass_tap == 3'd0);

      // Groups from 7 down to 0, each from its oldest tap down to tap 0
      if (pass_start) begin
        pass_active <= 1'b1;
        pass_group <= 3'd7;
        pass_tap <= LAST_TAP;
        pass_newest <= next_newest;
        next_newest <= (next_newest_sum >= RING_SIZE) ? 6'(next_newest_sum - RING_SIZE) : next_newest_sum[5:0];
      end else if (read_issue) begin
        if (pass_tap == 3'd0) begin
          pass_tap <= LAST_TAP;
          pass_group <= pass_group - 3'd1;
          pass_active <= ~pass_done;
        end else begin
          pass_tap <= pass_tap - 3'd1;
        end
      end
    end
  end

  // Read pipeline: request, wait, coefficients, products, accumulate
  always_comb begin
    rom_even = lane_pkg::analysis_coefficient(TAPS, int'({b_tap, b_group, 1'b0}));
    rom_odd = lane_pkg::analysis_coefficient(TAPS, int'({b_tap, b_group, 1'b1}));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_first <= 1'b0;
      a_last <= 1'b0;
      a_group <= '0;
      a_tap <= '0;
      a_phase <= 1'b0;
      b_valid <= 1'b0;
      b_first <= 1'b0;
      b_last <= 1'b0;
      b_group <= '0;
      b_tap <= '0;
      b_phase <= 1'b0;
      c_valid <= 1'b0;
      c_first <= 1'b0;
      c_last <= 1'b0;
      c_group <= '0;
      c_phase <= 1'b0;
      coefficient_even <= '0;
      coefficient_odd <= '0;
      coefficient_error <= '0;
    end else begin
      a_valid <= read_issue;
      a_first <= (pass_tap == LAST_TAP);
      a_last <= (pass_tap == 3'd0);
      a_group <= pass_group;
      a_tap <= pass_tap;
      a_phase <= phase_flags[read_address];

      b_valid <= a_valid;
      b_first <= a_first;
      b_last <= a_last;
      b_group <= a_group;
      b_tap <= a_tap;
      b_phase <= a_phase;

      c_valid <= b_valid;
      c_first <= b_first;
      c_last <= b_last;
      c_group <= b_group;
      c_phase <= b_phase;
      coefficient_even <= rom_even;
      coefficient_odd <= rom_odd;
      // The error sits at position 2i+1 (even branch) when its phase flag is set
      coefficient_error <= b_phase ? rom_even : rom_odd;
    end
  end

  // Products
  assign lower_i = ram_read_data[11:0];
  assign lower_q = ram_read_data[23:12];
  assign upper_i = ram_read_data[35:24];
  assign upper_q = ram_read_data[47:36];
  assign field_i = ram_read_data[55:48];
  assign field_q = ram_read_data[63:56];

  booth_multiplier #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (12)
  ) u_upper_i_multiplier (
    .multiplicand (coefficient_even),
    .multiplier   (upper_i),
    .product      (upper_i_full)
  );

  booth_multiplier #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (12)
  ) u_upper_q_multiplier (
    .multiplicand (coefficient_even),
    .multiplier   (upper_q),
    .product      (upper_q_full)
  );

  booth_multiplier #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (12)
  ) u_lower_i_multiplier (
    .multiplicand (coefficient_odd),
    .multiplier   (lower_i),
    .product      (lower_i_full)
  );

  booth_multiplier #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (12)
  ) u_lower_q_multiplier (
    .multiplicand (coefficient_odd),
    .multiplier   (lower_q),
    .product      (lower_q_full)
  );

  booth_multiplier #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (8)
  ) u_field_i_multiplier (
    .multiplicand (coefficient_error),
    .multiplier   (field_i),
    .product      (field_i_full)
  );

  booth_multiplier #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (8)
  ) u_field_q_multiplier (
    .multiplicand (coefficient_error),
    .multiplier   (field_q),
    .product      (field_q_full)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_first <= 1'b0;
      d_last <= 1'b0;
      d_group <= '0;
      d_phase <= 1'b0;
      upper_i_product <= '0;
      upper_q_product <= '0;
      lower_i_product <= '0;
      lower_q_product <= '0;
      field_i_product <= '0;
      field_q_product <= '0;
    end else begin
      d_valid <= c_valid;
      d_first <= c_first;
      d_last <= c_last;
      d_group <= c_group;
      d_phase <= c_phase;
      if (c_valid) begin
        upper_i_product <= upper_i_full;
        upper_q_product <= upper_q_full;
        lower_i_product <= lower_i_full;
        lower_q_product <= lower_q_full;
        field_i_product <= field_i_full;
        field_q_product <= field_q_full;
      end
    end
  end

  // Accumulate; the one error product of a part goes to the branch that its
  // phase selects
  always_comb begin
    x_even_i_base = d_first ? '0 : x_even_i;
    x_even_q_base = d_first ? '0 : x_even_q;
    x_odd_i_base = d_first ? '0 : x_odd_i;
    x_odd_q_base = d_first ? '0 : x_odd_q;
    e_even_i_base = d_first ? '0 : e_even_i;
    e_even_q_base = d_first ? '0 : e_even_q;
    e_odd_i_base = d_first ? '0 : e_odd_i;
    e_odd_q_base = d_first ? '0 : e_odd_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_even_i <= '0;
      x_even_q <= '0;
      x_odd_i <= '0;
      x_odd_q <= '0;
      e_even_i <= '0;
      e_even_q <= '0;
      e_odd_i <= '0;
      e_odd_q <= '0;
    end else if (d_valid) begin
      x_even_i <= x_even_i_base + X_WIDTH'(upper_i_product);
      x_even_q <= x_even_q_base + X_WIDTH'(upper_q_product);
      x_odd_i <= x_odd_i_base + X_WIDTH'(lower_i_product);
      x_odd_q <= x_odd_q_base + X_WIDTH'(lower_q_product);
      e_even_i <= d_phase ? e_even_i_base + E_WIDTH'(field_i_product) : e_even_i_base;
      e_even_q <= d_phase ? e_even_q_base + E_WIDTH'(field_q_product) : e_even_q_base;
      e_odd_i <= d_phase ? e_odd_i_base : e_odd_i_base + E_WIDTH'(field_i_product);
      e_odd_q <= d_phase ? e_odd_q_base : e_odd_q_base + E_WIDTH'(field_q_product);
    end
  end

  // Round and send, even branch first
  always_comb begin
    round_x_i = round_odd ? 32'(x_odd_i) : 32'(x_even_i);
    round_x_q = round_odd ? 32'(x_odd_q) : 32'(x_even_q);
    round_e_i = round_odd ? 32'(e_odd_i) : 32'(e_even_i);
    round_e_q = round_odd ? 32'(e_odd_q) : 32'(e_even_q);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_even <= 1'b0;
      round_odd <= 1'b0;
      round_group <= '0;
      branch_valid <= 1'b0;
      branch_index <= '0;
      branch_x_i <= '0;
      branch_x_q <= '0;
      branch_e_i <= '0;
      branch_e_q <= '0;
    end else begin
      round_even <= d_valid & d_last;
      round_odd <= round_even;
      if (d_valid & d_last) begin
        round_group <= d_group;
      end

      branch_valid <= round_even | round_odd;
      if (round_even | round_odd) begin
        branch_index <= {round_group, round_odd};
        branch_x_i <= round_saturate(round_x_i, lane_pkg::S_AX);
        branch_x_q <= round_saturate(round_x_q, lane_pkg::S_AX);
        branch_e_i <= round_saturate(round_e_i, lane_pkg::S_AE);
        branch_e_q <= round_saturate(round_e_q, lane_pkg::S_AE);
      end
    end
  end

endmodule
