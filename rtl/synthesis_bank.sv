// Overlap-add synthesis bank of one channel
//
// Each block adds the 16*TAPS products of the synthesis filter and the block's
// 16 values V into the accumulators of the next 16*TAPS output positions. The 8
// positions that leave next live in registers and the rest in the synthesis
// memory, two to a word, so a block costs 8*TAPS-8 reads and as many writes.
// Work is issued one accumulator pair per cycle, grouped by the pair of V values
// it needs, and finished outputs are sent from the leaving registers. A group
// takes its two values when it starts, and the band transform sends the next
// block's values only once every group of this block has started.
module synthesis_bank #(
  parameter int TAPS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_active,
  input  logic [5:0]  clear_address,

  input  logic        synth_valid,
  input  logic [3:0]  synth_index,
  input  logic [15:0] synth_i,
  input  logic [15:0] synth_q,
  output logic        values_free,

  output logic        result_valid,
  output logic [11:0] result_i,
  output logic [11:0] result_q,
  input  logic        result_ready
);

  localparam int MEMORY_WORDS = 8 * TAPS;
  localparam logic [6:0] MEMORY_SIZE = 7'(MEMORY_WORDS);
  localparam logic [2:0] LAST_TAP = 3'(TAPS - 1);
  localparam int ROUND_WIDTH = 32 - lane_pkg::S_SY;
  localparam longint ROUND_HALF = (lane_pkg::S_SY > 0) ? 64'sd1 <<< (lane_pkg::S_SY - 1) : 64'sd0;

  // Accumulate and clamp to 16 bits
  function automatic logic [15:0] accumulate(input logic signed [15:0] old, input logic signed [ROUND_WIDTH-1:0] addend);
    logic signed [ROUND_WIDTH+1:0] sum;
    sum = (ROUND_WIDTH+2)'(old) + (ROUND_WIDTH+2)'(addend);
    if (sum > (ROUND_WIDTH+2)'(32767)) begin
      return 16'h7FFF;
    end
    if (sum < -(ROUND_WIDTH+2)'(32768)) begin
      return 16'h8000;
    end
    return sum[15:0];
  endfunction

  // Output sample: round by S_OUT, then clamp to 12 bits
  function automatic logic [11:0] output_sample(input logic signed [15:0] value);
    logic signed [16:0] biased;
    logic signed [16:0] shifted;
    biased = 17'(value);
    if (lane_pkg::S_OUT > 0) begin
      biased = biased + (17'sd1 <<< (lane_pkg::S_OUT - 1));
    end
    shifted = biased >>> lane_pkg::S_OUT;
    if (shifted > 17'sd2047) begin
      return 12'h7FF;
    end
    if (shifted < -17'sd2048) begin
      return 12'h800;
    end
    return shifted[11:0];
  endfunction

  // Memory request registers
  logic        ram_select;
  logic        ram_write;
  logic [5:0]  ram_address;
  logic        ram_zero;
  logic [63:0] ram_read_data;
  logic [63:0] ram_write_data;

  // Values V, each marked present from its write until its group starts
  logic [15:0] value_i [16];
  logic [15:0] value_q [16];
  logic [15:0] value_present;
  logic [15:0] value_write;
  logic [15:0] value_release;

  // Sequencer
  logic [2:0]  step;
  logic [2:0]  group;
  logic [2:0]  tap;
  logic [2:0]  filter_tap;
  logic [5:0]  base_word;
  logic [6:0]  base_sum;
  logic [6:0]  word_sum;
  logic [5:0]  issue_address;
  logic [3:0]  first_entry;
  logic [3:0]  second_entry;
  logic        op_hold;
  logic        op_load;
  logic        op_fresh;
  logic        op_reads;
  logic        op_writes;
  logic        values_ready;
  logic        hold_in_flight;
  logic        slot_busy;
  logic        port_conflict;
  logic        issue;

  // Operation in flight: issued, operands, products, sum
  logic        c_valid;
  logic        c_hold;
  logic        c_load;
  logic        c_fresh;
  logic        c_writes;
  logic        c_first;
  logic [2:0]  c_group;
  logic [2:0]  c_tap;
  logic [5:0]  c_address;
  logic [3:0]  c_first_entry;
  logic [3:0]  c_second_entry;
  logic        o_valid;
  logic        o_hold;
  logic        o_load;
  logic        o_fresh;
  logic        o_writes;
  logic [1:0]  o_slot;
  logic [5:0]  o_address;
  logic signed [15:0] o_first_i;
  logic signed [15:0] o_first_q;
  logic signed [15:0] o_second_i;
  logic signed [15:0] o_second_q;
  logic signed [15:0] o_first_coefficient;
  logic signed [15:0] o_second_coefficient;
  logic signed [15:0] rom_first;
  logic signed [15:0] rom_second;
  logic [ROUND_WIDTH-1:0] first_i_product;
  logic [ROUND_WIDTH-1:0] first_q_product;
  logic [ROUND_WIDTH-1:0] second_i_product;
  logic [ROUND_WIDTH-1:0] second_q_product;
  logic        p_valid;
  logic        p_hold;
  logic        p_load;
  logic        p_fresh;
  logic [1:0]  p_slot;
  logic signed [ROUND_WIDTH-1:0] p_first_i;
  logic signed [ROUND_WIDTH-1:0] p_first_q;
  logic signed [ROUND_WIDTH-1:0] p_second_i;
  logic signed [ROUND_WIDTH-1:0] p_second_q;
  logic [63:0] old_pair;
  logic signed [15:0] old_first_i;
  logic signed [15:0] old_first_q;
  logic signed [15:0] old_second_i;
  logic signed [15:0] old_second_q;
  logic [63:0] sum_pair;

  // Leaving positions and output
  logic [63:0] leaving [4];
  logic [3:0]  slot_full;
  logic [1:0]  send_slot;
  logic        send_half;
  logic        send;
  logic [31:0] send_value;
  logic signed [15:0] send_i;
  logic signed [15:0] send_q;

  // Group order
  // Group g uses V[2g+1] and V[2g+2 mod 16]. Groups 0 to 3 finish the leaving
  // positions in output order, and group g+4 refills the leaving pair that
  // group g finished. Running group 7 fifth frees V[0] and V[15] early for
  // the next block.
  always_comb begin
    case (step)
      3'd4: group = 3'd7;
      3'd5: group = 3'd4;
      3'd6: group = 3'd5;
      3'd7: group = 3'd6;
      default: group = step;
    endcase
  end

  // Operation of the current group and tap. Groups 4 to 7 run their load
  // next to last, which leaves the slicer time to take the pair it replaces.
  always_comb begin
    if (group[2]) begin
      if (tap == LAST_TAP) begin
        filter_tap = LAST_TAP;
      end else if (tap == LAST_TAP - 3'd1) begin
        filter_tap = 3'd0;
      end else begin
        filter_tap = tap + 3'd1;
      end
    end else begin
      filter_tap = tap;
    end
    first_entry = {group, 1'b1};
    second_entry = 4'({group, 1'b1} + 4'd1);
    op_hold = (filter_tap == 3'd0) & ~group[2];
    op_load = (filter_tap == 3'd0) & group[2];
    op_fresh = (filter_tap == LAST_TAP) & group[2];
    op_reads = ~op_hold & ~op_fresh;
    op_writes = ~op_hold & ~op_load;
    word_sum = {1'b0, base_word} + {1'b0, filter_tap, group};
    issue_address = (word_sum >= MEMORY_SIZE) ? 6'(word_sum - MEMORY_SIZE) : word_sum[5:0];
    base_sum = {1'b0, base_word} + 7'd4;
  end

  // Issue rules: both values present; a read must not meet the write of the
  // operation two cycles ahead; a load waits until the pair it replaces has
  // been finished and sent.
  always_comb begin
    values_ready = (tap != 3'd0) | (value_present[first_entry] & value_present[second_entry]);
    hold_in_flight = (c_valid & c_hold) | (o_valid & o_hold) | (p_valid & p_hold);
    slot_busy = op_load & (hold_in_flight | slot_full[group[1:0]]);
    port_conflict = op_reads & o_valid & o_writes;
    issue = ~clear_active & values_ready & ~port_conflict & ~slot_busy;
  end

  // Values
  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      value_write[entry] = synth_valid & (synth_index == 4'(entry));
      value_release[entry] = c_valid & c_first & ((c_first_entry == 4'(entry)) | (c_second_entry == 4'(entry)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 16; entry++) begin
        value_i[entry] <= '0;
        value_q[entry] <= '0;
      end
      value_present <= '0;
      values_free <= 1'b1;
    end else begin
      for (int entry = 0; entry < 16; entry++) begin
        if (value_write[entry]) begin
          value_i[entry] <= synth_i;
          value_q[entry] <= synth_q;
        end
      end
      value_present <= (value_present & ~value_release) | value_write;
      values_free <= ~|((value_present & ~value_release) | value_write);
    end
  end

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      tap <= '0;
      base_word <= '0;
    end else if (issue) begin
      if (tap == LAST_TAP) begin
        tap <= '0;
        step <= step + 3'd1;
        if (step == 3'd7) begin
          base_word <= (base_sum >= MEMORY_SIZE) ? 6'(base_sum - MEMORY_SIZE) : base_sum[5:0];
        end
      end else begin
        tap <= tap + 3'd1;
      end
    end
  end

  // Memory: clearing, then the write of a finished pair, then a new read.
  // The write is requested one cycle ahead and its data is the sum itself,
  // which the memory takes in the cycle that the read data arrives.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_select <= 1'b0;
      ram_write <= 1'b0;
      ram_zero <= 1'b0;
      ram_address <= '0;
    end else begin
      ram_select <= clear_active | (o_valid & o_writes) | (issue & op_reads);
      ram_write <= clear_active | (o_valid & o_writes);
      ram_zero <= clear_active;
      if (clear_active) begin
        ram_address <= clear_address;
      end else if (o_valid & o_writes) begin
        ram_address <= o_address;
      end else begin
        ram_address <= issue_address;
      end
    end
  end

  assign ram_write_data = ram_zero ? 64'd0 : sum_pair;

  sram_64x64 u_synthesis_ram (
    .clk        (clk),
    .rst_n      (rst_n),
    .select     (ram_select),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (ram_read_data)
  );

  // Issued operation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_hold <= 1'b0;
      c_load <= 1'b0;
      c_fresh <= 1'b0;
      c_writes <= 1'b0;
      c_first <= 1'b0;
      c_group <= '0;
      c_tap <= '0;
      c_address <= '0;
    end else begin
      c_valid <= issue;
      if (issue) begin
        c_hold <= op_hold;
        c_load <= op_load;
        c_fresh <= op_fresh;
        c_writes <= op_writes;
        c_first <= (tap == 3'd0);
        c_group <= group;
        c_tap <= filter_tap;
        c_address <= issue_address;
      end
    end
  end

  // Operands, one cycle after issue. The operations of a group follow each
  // other, so the values that its first operation loads stay in the operand
  // registers for the rest of the group.
  always_comb begin
    c_first_entry = {c_group, 1'b1};
    c_second_entry = 4'({c_group, 1'b1} + 4'd1);
    rom_first = lane_pkg::synthesis_coefficient(TAPS, int'({c_tap, c_group, 1'b0}));
    rom_second = lane_pkg::synthesis_coefficient(TAPS, int'({c_tap, c_group, 1'b1}));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      o_valid <= 1'b0;
      o_hold <= 1'b0;
      o_load <= 1'b0;
      o_fresh <= 1'b0;
      o_writes <= 1'b0;
      o_slot <= '0;
      o_address <= '0;
      o_first_i <= '0;
      o_first_q <= '0;
      o_second_i <= '0;
      o_second_q <= '0;
      o_first_coefficient <= '0;
      o_second_coefficient <= '0;
    end else begin
      o_valid <= c_valid;
      if (c_valid) begin
        o_hold <= c_hold;
        o_load <= c_load;
        o_fresh <= c_fresh;
        o_writes <= c_writes;
        o_slot <= c_group[1:0];
        o_address <= c_address;
        if (c_first) begin
          o_first_i <= value_i[c_first_entry];
          o_first_q <= value_q[c_first_entry];
          o_second_i <= value_i[c_second_entry];
          o_second_q <= value_q[c_second_entry];
        end
        o_first_coefficient <= rom_first;
        o_second_coefficient <= rom_second;
      end
    end
  end

  // Products, rounded by S_SY
  booth_multiplier #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (16),
    .ADDEND             (ROUND_HALF),
    .SHIFT              (lane_pkg::S_SY)
  ) u_first_i_multiplier (
    .multiplicand (o_first_i),
    .multiplier   (o_first_coefficient),
    .product      (first_i_product)
  );

  booth_multiplier #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (16),
    .ADDEND             (ROUND_HALF),
    .SHIFT              (lane_pkg::S_SY)
  ) u_first_q_multiplier (
    .multiplicand (o_first_q),
    .multiplier   (o_first_coefficient),
    .product      (first_q_product)
  );

  booth_multiplier #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (16),
    .ADDEND             (ROUND_HALF),
    .SHIFT              (lane_pkg::S_SY)
  ) u_second_i_multiplier (
    .multiplicand (o_second_i),
    .multiplier   (o_second_coefficient),
    .product      (second_i_product)
  );

  booth_multiplier #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (16),
    .ADDEND             (ROUND_HALF),
    .SHIFT              (lane_pkg::S_SY)
  ) u_second_q_multiplier (
    .multiplicand (o_second_q),
    .multiplier   (o_second_coefficient),
    .product      (second_q_product)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
      p_hold <= 1'b0;
      p_load <= 1'b0;
      p_fresh <= 1'b0;
      p_slot <= '0;
      p_first_i <= '0;
      p_first_q <= '0;
      p_second_i <= '0;
      p_second_q <= '0;
    end else begin
      p_valid <= o_valid;
      if (o_valid) begin
        p_hold <= o_hold;
        p_load <= o_load;
        p_fresh <= o_fresh;
        p_slot <= o_slot;
        p_first_i <= first_i_product;
        p_first_q <= first_q_product;
        p_second_i <= second_i_product;
        p_second_q <= second_q_product;
      end
    end
  end

  // Sums: the old accumulators come from the leaving registers, from the
  // memory, or are zero for positions that no earlier block has reached
  always_comb begin
    if (p_hold) begin
      old_pair = leaving[p_slot];
    end else if (p_fresh) begin
      old_pair = '0;
    end else begin
      old_pair = ram_read_data;
    end
    old_first_i = old_pair[15:0];
    old_first_q = old_pair[31:16];
    old_second_i = old_pair[47:32];
    old_second_q = old_pair[63:48];
    sum_pair[15:0] = accumulate(old_first_i, p_first_i);
    sum_pair[31:16] = accumulate(old_first_q, p_first_q);
    sum_pair[47:32] = accumulate(old_second_i, p_second_i);
    sum_pair[63:48] = accumulate(old_second_q, p_second_q);
  end

  // Leaving registers and output
  assign send = slot_full[send_slot] & (~result_valid | result_ready);
  assign send_value = send_half ? leaving[send_slot][63:32] : leaving[send_slot][31:0];
  assign send_i = send_value[15:0];
  assign send_q = send_value[31:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 4; slot++) begin
        leaving[slot] <= '0;
      end
      slot_full <= '0;
      send_slot <= '0;
      send_half <= 1'b0;
      result_valid <= 1'b0;
      result_i <= '0;
      result_q <= '0;
    end else begin
      if (p_valid & (p_hold | p_load)) begin
        leaving[p_slot] <= sum_pair;
      end

      for (int slot = 0; slot < 4; slot++) begin
        if (p_valid & p_hold & (p_slot == 2'(slot))) begin
          slot_full[slot] <= 1'b1;
        end else if (send & send_half & (send_slot == 2'(slot))) begin
          slot_full[slot] <= 1'b0;
        end
      end

      if (send) begin
        result_valid <= 1'b1;
        result_i <= output_sample(send_i);
        result_q <= output_sample(send_q);
        send_half <= ~send_half;
        if (send_half) begin
          send_slot <= send_slot + 2'd1;
        end
      end else if (result_ready) begin
        result_valid <= 1'b0;
      end
    end
  end

endmodule
