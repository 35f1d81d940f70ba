// Band transforms of one channel: X and E for gain_update, V for synthesis
//
// Branch sums land in the input buffer and are copied whole into the source
// buffer, so a new block can arrive while the engine still reads the last one.
// The engine works one row k1 of the 4x4 decomposition at a time: four column
// sums into the twiddle multiplier, then the row's four outputs from the row
// buffer. X and E wait in the work buffer until gain_update takes them, the
// gained bands come back into the freed halves, and V is computed from there.
// The analysis bank starts a pass only while the input buffer is empty, and
// the V job starts only once the synthesis bank has taken every value of the
// last block, so no buffer is ever overwritten early.
// A block whose source has waited 16 cycles or more for the engine is marked
// late, and gain_update then serves its bins ahead of the other channel's.
module band_transform (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  output logic        branch_ready,
  input  logic        branch_valid,
  input  logic [3:0]  branch_index,
  input  logic [15:0] branch_x_i,
  input  logic [15:0] branch_x_q,
  input  logic [15:0] branch_e_i,
  input  logic [15:0] branch_e_q,

  output logic        bin_valid,
  output logic [3:0]  bin_index,
  output logic [15:0] bin_x_i,
  output logic [15:0] bin_x_q,
  output logic [15:0] bin_e_i,
  output logic [15:0] bin_e_q,
  input  logic        bin_ready,
  output logic        bin_late,

  input  logic        gained_valid,
  input  logic [3:0]  gained_index,
  input  logic [15:0] gained_i,
  input  logic [15:0] gained_q,

  input  logic        values_free,
  output logic        synth_valid,
  output logic [3:0]  synth_index,
  output logic [15:0] synth_i,
  output logic [15:0] synth_q
);

  localparam logic [1:0] SLOT_X = 2'd0;
  localparam logic [1:0] SLOT_E = 2'd1;
  localparam logic [1:0] SLOT_V = 2'd2;

  // Round by the transform's shift, then clamp to 16 bits
  function automatic logic [31:0] rounding_half(input logic [1:0] slot);
    int shift;
    case (slot)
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

  // Input buffer, written by branch index
  logic [15:0]       input_write;
  logic [15:0][63:0] input_buffer;
  logic [4:0]        input_count;
  logic [4:0]        input_count_next;
  logic              input_full;
  logic              input_full_next;

  // Source buffer, a copy of a complete input block
  logic              copy;
  logic              source_clock;
  logic [15:0][63:0] source_buffer;
  logic              source_full;

  // Work buffer: entry 4*k1 + k2 holds band k1 + 4*k2, X low and E high, and
  // later the gained band in whichever half was free when it came
  logic [15:0]       low_write;
  logic [15:0]       high_write;
  logic [15:0][31:0] work_low;
  logic [15:0][31:0] work_high;
  logic [15:0]       gained_high;
  logic [31:0]       low_data;
  logic [31:0]       high_data;
  logic [3:0]        gained_entry;
  logic              gained_to_high;
  logic [4:0]        gained_count;
  logic              work_loaded;
  logic [1:0]        work_row;
  logic [3:0][31:0]  row_low;
  logic [3:0][31:0]  row_high;

  // Engine sequencer, one column a cycle, four columns a pass
  logic              engine_busy;
  logic              engine_job_v;
  logic [2:0]        engine_pass;
  logic [1:0]        engine_column;
  logic              engine_bank;
  logic [1:0]        engine_row;
  logic [1:0]        engine_slot;
  logic              last_pass;
  logic              job_end;
  logic              start_xe;
  logic              start_v;
  logic [5:0]        wait_count;

  // Column values, registered, then their sum
  logic [3:0][15:0]  column_i;
  logic [3:0][15:0]  column_q;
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
  logic [15:0]       result_i;
  logic [15:0]       result_q;
  logic [3:0]        result_entry;
  logic              result_x;
  logic              result_e;
  logic              result_v;

  // Bins
  logic [4:0]        entries_ready;
  logic [4:0]        bin_next;
  logic              bin_load;

  // Input buffer
  for (genvar entry = 0; entry < 16; entry++) begin : gen_input
    logic        entry_clock;
    logic [63:0] stored;

    assign input_write[entry] = branch_valid & (branch_index == 4'(entry));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (input_write[entry]),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= {branch_e_q, branch_e_i, branch_x_q, branch_x_i};
      end
    end

    assign input_buffer[entry] = stored;
  end

  assign copy = input_full & ~source_full;

  always_comb begin
    input_count_next = input_count;
    input_full_next = input_full;
    if (branch_valid) begin
      input_count_next = (input_count == 5'd15) ? 5'd0 : input_count + 5'd1;
    end
    if (branch_valid && input_count == 5'd15) begin
      input_full_next = 1'b1;
    end else if (copy) begin
      input_full_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_count <= '0;
      input_full <= 1'b0;
      branch_ready <= 1'b1;
    end else begin
      input_count <= input_count_next;
      input_full <= input_full_next;
      branch_ready <= ~input_full_next & (input_count_next == 5'd0);
    end
  end

  // Source buffer
  clock_gate u_source_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (test_enable),
    .gated_clk   (source_clock)
  );

  always_ff @(posedge source_clock or negedge rst_n) begin
    if (!rst_n) begin
      source_buffer <= '0;
    end else begin
      source_buffer <= input_buffer;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_full <= 1'b0;
    end else if (copy) begin
      source_full <= 1'b1;
    end else if (job_end && !engine_job_v) begin
      source_full <= 1'b0;
    end
  end

  // Wait of a complete source block for the engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (copy) begin
      wait_count <= '0;
    end else if (source_full && !(engine_busy && !engine_job_v) && wait_count != 6'd63) begin
      wait_count <= wait_count + 6'd1;
    end
  end

  // Engine sequencer: an XE job of eight passes (X and E of each row), then,
  // once every gained band is back and the synthesis bank is free, a V job of
  // four passes. The V job runs rows 1, 2, 3, 0 so that V[1] and V[2], which
  // the first outputs need, come first.
  assign start_xe = ~engine_busy & ~work_loaded & (source_full | copy);
  assign start_v = ~engine_busy & work_loaded & values_free & ((gained_count == 5'd16) | ((gained_count == 5'd15) & gained_valid));
  assign engine_row = engine_job_v ? engine_pass[1:0] + 2'd1 : engine_pass[2:1];
  assign engine_slot = engine_job_v ? SLOT_V : {1'b0, engine_pass[0]};
  assign last_pass = engine_job_v ? (engine_pass == 3'd3) : (engine_pass == 3'd7);
  assign job_end = engine_busy & (engine_column == 2'd3) & last_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
      engine_job_v <= 1'b0;
      engine_pass <= '0;
      engine_column <= '0;
      engine_bank <= 1'b0;
      work_loaded <= 1'b0;
      bin_late <= 1'b0;
    end else begin
      if (start_xe || start_v) begin
        engine_busy <= 1'b1;
        engine_job_v <= start_v;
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
      if (start_xe) begin
        bin_late <= source_full & (wait_count >= 6'd16);
      end
      if (start_xe) begin
        work_loaded <= 1'b1;
      end else if (job_end && engine_job_v) begin
        work_loaded <= 1'b0;
      end
    end
  end

  // One row of the work buffer is read at a time: by the V job, or else by
  // the bins, which are all taken before a V job starts
  assign work_row = engine_job_v ? engine_column : bin_next[3:2];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      row_low[n] = work_low[{work_row, 2'(n)}];
      row_high[n] = work_high[{work_row, 2'(n)}];
    end
  end

  // Column sums: column n2 holds source entries n2 + 4*n1, or for V the
  // gained bands n2 + 4*n1, which sit in work entries 4*n2 + n1
  always_comb begin
    for (int n1 = 0; n1 < 4; n1++) begin
      if (engine_job_v) begin
        if (gained_high[{engine_column, 2'(n1)}]) begin
          column_i[n1] = row_high[n1][15:0];
          column_q[n1] = row_high[n1][31:16];
        end else begin
          column_i[n1] = row_low[n1][15:0];
          column_q[n1] = row_low[n1][31:16];
        end
      end else if (engine_slot == SLOT_E) begin
        column_i[n1] = source_buffer[{2'(n1), engine_column}][47:32];
        column_q[n1] = source_buffer[{2'(n1), engine_column}][63:48];
      end else begin
        column_i[n1] = source_buffer[{2'(n1), engine_column}][15:0];
        column_q[n1] = source_buffer[{2'(n1), engine_column}][31:16];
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
    result_entry = {c_row, c_frequency};
    result_x = c_valid & (c_slot == SLOT_X);
    result_e = c_valid & (c_slot == SLOT_E);
    result_v = c_valid & (c_slot == SLOT_V);
  end

  // Work buffer. A gained band takes the half that the engine is not writing
  // in that cycle, and its entry remembers which.
  assign gained_entry = {gained_index[1:0], gained_index[3:2]};
  assign gained_to_high = result_x;
  assign low_data = result_x ? {result_q, result_i} : {gained_q, gained_i};
  assign high_data = result_e ? {result_q, result_i} : {gained_q, gained_i};

  for (genvar entry = 0; entry < 16; entry++) begin : gen_work
    logic        low_clock;
    logic        high_clock;
    logic [31:0] low_stored;
    logic [31:0] high_stored;

    assign low_write[entry] = (result_x & (result_entry == 4'(entry))) | (gained_valid & ~gained_to_high & (gained_entry == 4'(entry)));
    assign high_write[entry] = (result_e & (result_entry == 4'(entry))) | (gained_valid & gained_to_high & (gained_entry == 4'(entry)));

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      (low_write[entry]),
      .test_enable (test_enable),
      .gated_clk   (low_clock)
    );

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (high_write[entry]),
      .test_enable (test_enable),
      .gated_clk   (high_clock)
    );

    always_ff @(posedge low_clock or negedge rst_n) begin
      if (!rst_n) begin
        low_stored <= '0;
      end else begin
        low_stored <= low_data;
      end
    end

    always_ff @(posedge high_clock or negedge rst_n) begin
      if (!rst_n) begin
        high_stored <= '0;
      end else begin
        high_stored <= high_data;
      end
    end

    assign work_low[entry] = low_stored;
    assign work_high[entry] = high_stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gained_high <= '0;
      gained_count <= '0;
    end else begin
      for (int entry = 0; entry < 16; entry++) begin
        if (gained_valid && gained_entry == 4'(entry)) begin
          gained_high[entry] <= gained_to_high;
        end
      end
      if (start_v) begin
        gained_count <= '0;
      end else if (gained_valid) begin
        gained_count <= gained_count + 5'd1;
      end
    end
  end

  // Bins leave in work entry order, each once its E has been written
  assign bin_load = (bin_next < entries_ready) & (~bin_valid | bin_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entries_ready <= '0;
      bin_next <= '0;
      bin_valid <= 1'b0;
      bin_index <= '0;
      bin_x_i <= '0;
      bin_x_q <= '0;
      bin_e_i <= '0;
      bin_e_q <= '0;
    end else begin
      if (start_xe) begin
        entries_ready <= '0;
      end else if (result_e) begin
        entries_ready <= entries_ready + 5'd1;
      end

      if (start_xe) begin
        bin_next <= '0;
      end else if (bin_load) begin
        bin_next <= bin_next + 5'd1;
      end

      if (bin_load) begin
        bin_valid <= 1'b1;
        bin_index <= {bin_next[1:0], bin_next[3:2]};
        bin_x_i <= row_low[bin_next[1:0]][15:0];
        bin_x_q <= row_low[bin_next[1:0]][31:16];
        bin_e_i <= row_high[bin_next[1:0]][15:0];
        bin_e_q <= row_high[bin_next[1:0]][31:16];
      end else if (bin_ready) begin
        bin_valid <= 1'b0;
      end
    end
  end

  // Synthesis values
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synth_valid <= 1'b0;
      synth_index <= '0;
      synth_i <= '0;
      synth_q <= '0;
    end else begin
      synth_valid <= result_v;
      if (result_v) begin
        synth_index <= {c_frequency, c_row};
        synth_i <= result_i;
        synth_q <= result_q;
      end
    end
  end

endmodule
