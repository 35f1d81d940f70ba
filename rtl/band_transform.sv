// Band transforms of one channel: X and E for gain_update, V for synthesis
//
// Branch sums land in the input buffer and are copied whole into the source
// buffer, so a new block can arrive while the forward engine still reads the
// last one. The forward engine computes X and E, which wait in the work
// buffer until gain_update takes them, and the gained bands come back into
// one of two gained buffers, from which an inverse engine computes V. The
// work buffer is free again once its last bin has left, so the next block's
// XE job and bins never wait for this block's gains or V job.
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

  // Work buffer: entry 4*k1 + k2 holds band k1 + 4*k2, X low and E high
  logic [15:0]       low_write;
  logic [15:0]       high_write;
  logic [15:0][31:0] work_low;
  logic [15:0][31:0] work_high;
  logic              work_loaded;
  logic [3:0][31:0]  row_low;
  logic [3:0][31:0]  row_high;

  // Gained buffers, same entry order as the work buffer, one block each
  logic [1:0][15:0]       gained_write;
  logic [1:0][15:0][31:0] gained_buffer;
  logic [3:0]        gained_entry;
  logic [3:0]        gained_count;
  logic              gained_bank;
  logic [1:0]        gained_full;
  logic              values_bank;
  logic [4:0]        bands_out;
  logic              gains_free;
  logic              values_ready;

  // Engines
  logic              start_xe;
  logic              start_v;
  logic              xe_busy;
  logic              xe_end;
  logic [1:0]        xe_column;
  logic [1:0]        xe_slot;
  logic [3:0][15:0]  xe_column_i;
  logic [3:0][15:0]  xe_column_q;
  logic              xe_valid;
  logic [1:0]        xe_result_slot;
  logic [1:0]        xe_row;
  logic [1:0]        xe_frequency;
  logic [15:0]       xe_i;
  logic [15:0]       xe_q;
  logic              v_busy;
  logic              v_end;
  logic [1:0]        v_column;
  logic [3:0][15:0]  v_column_i;
  logic [3:0][15:0]  v_column_q;
  logic              v_valid;
  logic [1:0]        v_row;
  logic [1:0]        v_frequency;
  logic [15:0]       v_i;
  logic [15:0]       v_q;
  logic [3:0]        result_entry;
  logic              result_x;
  logic              result_e;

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
    end else if (xe_end) begin
      source_full <= 1'b0;
    end
  end

  // Engines: the forward one runs the XE job of a block once it is in and
  // the work buffer is free, the inverse one the V job once the block's
  // gained bands are all back and the synthesis bank is free. Each has its
  // own datapath because neither job can wait for the other: a late XE job
  // holds the next block's bins back from the gains port, which the other
  // channel shares, and a late V job delays the outputs and the synthesis
  // bank, which is busy for most of a block and cannot win the time back.
  assign values_ready = values_free & (gained_full[values_bank] |
                        (gained_valid & (gained_count == 4'd15) & (gained_bank == values_bank)));
  assign start_xe = ~xe_busy & ~work_loaded & (source_full | copy);
  assign start_v = ~v_busy & values_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_loaded <= 1'b0;
    end else if (start_xe) begin
      work_loaded <= 1'b1;
    end else if (bin_load && bin_next == 5'd15) begin
      work_loaded <= 1'b0;
    end
  end

  // Column sums: column n2 holds source entries n2 + 4*n1, or for V the gained
  // bands n2 + 4*n1, which sit in gained entries 4*n2 + n1
  always_comb begin
    for (int n1 = 0; n1 < 4; n1++) begin
      if (xe_slot == SLOT_E) begin
        xe_column_i[n1] = source_buffer[{2'(n1), xe_column}][47:32];
        xe_column_q[n1] = source_buffer[{2'(n1), xe_column}][63:48];
      end else begin
        xe_column_i[n1] = source_buffer[{2'(n1), xe_column}][15:0];
        xe_column_q[n1] = source_buffer[{2'(n1), xe_column}][31:16];
      end
      v_column_i[n1] = gained_buffer[values_bank][{v_column, 2'(n1)}][15:0];
      v_column_q[n1] = gained_buffer[values_bank][{v_column, 2'(n1)}][31:16];
    end
  end

  transform_engine #(
    .INVERSE (1'b0)
  ) u_forward (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .start            (start_xe),
    .busy             (xe_busy),
    .job_end          (xe_end),
    .column           (xe_column),
    .slot             (xe_slot),
    .column_i         (xe_column_i),
    .column_q         (xe_column_q),
    .result_valid     (xe_valid),
    .result_slot      (xe_result_slot),
    .result_row       (xe_row),
    .result_frequency (xe_frequency),
    .result_i         (xe_i),
    .result_q         (xe_q)
  );

  transform_engine #(
    .INVERSE (1'b1)
  ) u_inverse (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .start            (start_v),
    .busy             (v_busy),
    .job_end          (v_end),
    .column           (v_column),
    .slot             (),
    .column_i         (v_column_i),
    .column_q         (v_column_q),
    .result_valid     (v_valid),
    .result_slot      (),
    .result_row       (v_row),
    .result_frequency (v_frequency),
    .result_i         (v_i),
    .result_q         (v_q)
  );

  assign result_entry = {xe_row, xe_frequency};
  assign result_x = xe_valid & (xe_result_slot == SLOT_X);
  assign result_e = xe_valid & (xe_result_slot == SLOT_E);

  // The bins read the work buffer one row at a time
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      row_low[n] = work_low[{bin_next[3:2], 2'(n)}];
      row_high[n] = work_high[{bin_next[3:2], 2'(n)}];
    end
  end

  // Work buffer
  for (genvar entry = 0; entry < 16; entry++) begin : gen_work
    logic        low_clock;
    logic        high_clock;
    logic [31:0] low_stored;
    logic [31:0] high_stored;

    assign low_write[entry] = result_x & (result_entry == 4'(entry));
    assign high_write[entry] = result_e & (result_entry == 4'(entry));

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
        low_stored <= {xe_q, xe_i};
      end
    end

    always_ff @(posedge high_clock or negedge rst_n) begin
      if (!rst_n) begin
        high_stored <= '0;
      end else begin
        high_stored <= {xe_q, xe_i};
      end
    end

    assign work_low[entry] = low_stored;
    assign work_high[entry] = high_stored;
  end

  // Gained buffers
  assign gained_entry = {gained_index[1:0], gained_index[3:2]};

  for (genvar bank = 0; bank < 2; bank++) begin : gen_gained
    for (genvar entry = 0; entry < 16; entry++) begin : gen_entry
      logic        entry_clock;
      logic [31:0] stored;

      assign gained_write[bank][entry] = gained_valid & (gained_bank == 1'(bank)) & (gained_entry == 4'(entry));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (gained_write[bank][entry]),
        .test_enable (test_enable),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock or negedge rst_n) begin
        if (!rst_n) begin
          stored <= '0;
        end else begin
          stored <= {gained_q, gained_i};
        end
      end

      assign gained_buffer[bank][entry] = stored;
    end
  end

  // A block's bands fill one gained buffer, which its V job then frees. A
  // block's first bin waits until the last block's bands are all back and the
  // next buffer is free, so that no gained band lands in a full buffer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gained_count <= '0;
      gained_bank <= 1'b0;
      gained_full <= '0;
      values_bank <= 1'b0;
      bands_out <= '0;
    end else begin
      if (gained_valid) begin
        gained_count <= gained_count + 4'd1;
      end
      if (gained_valid && gained_count == 4'd15) begin
        gained_bank <= ~gained_bank;
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (gained_valid && gained_count == 4'd15 && gained_bank == 1'(bank)) begin
          gained_full[bank] <= 1'b1;
        end else if (v_end && values_bank == 1'(bank)) begin
          gained_full[bank] <= 1'b0;
        end
      end
      if (v_end) begin
        values_bank <= ~values_bank;
      end
      bands_out <= bands_out + 5'(bin_valid & bin_ready) - 5'(gained_valid);
    end
  end

  assign gains_free = (bands_out == 5'd0) & (gained_count == 4'd0) & ~gained_full[gained_bank];

  // Bins leave in work entry order, each once its E has been written
  assign bin_load = (bin_next < entries_ready) & (~bin_valid | bin_ready) & ((bin_next != 5'd0) | gains_free);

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
      synth_valid <= v_valid;
      if (v_valid) begin
        synth_index <= {v_frequency, v_row};
        synth_i <= v_i;
        synth_q <= v_q;
      end
    end
  end

endmodule
