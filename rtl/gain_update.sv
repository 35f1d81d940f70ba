// Gain update of a lane, shared by both channels
//
// The gains memory has one port, so read slots (even cycles) and write slots
// (odd cycles) alternate. Each band of a channel block takes a read slot, is
// updated over the next six cycles, written back seven cycles after its read,
// and its gained band leaves two cycles after that. A block takes one more
// slot to read the next block's regressor signs and write its own, so a
// channel block costs 17 slots of two cycles. Register fetches use free
// slots. The burst state of a channel advances once per block, when the
// block's first band is granted.
module gain_update #(
  parameter int TAPS = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear_active,
  input  logic [5:0]       clear_address,

  input  logic [1:0]       bin_valid,
  input  logic [1:0][3:0]  bin_index,
  input  logic [1:0][15:0] bin_x_i,
  input  logic [1:0][15:0] bin_x_q,
  input  logic [1:0][15:0] bin_e_i,
  input  logic [1:0][15:0] bin_e_q,
  output logic [1:0]       bin_ready,
  input  logic [1:0]       bin_late,

  output logic [1:0]       gained_valid,
  output logic [1:0][3:0]  gained_index,
  output logic [1:0][15:0] gained_i,
  output logic [1:0][15:0] gained_q,

  input  logic [1:0]       marks_valid,
  input  logic [1:0]       marks_start,
  input  logic [1:0]       marks_end,
  input  logic [1:0]       marks_end_first,
  input  logic [1:0]       marks_adapt,

  input  logic [1:0]       adapt_enable,
  input  logic [1:0][3:0]  mu_shift,
  input  logic [1:0][10:0] notch_floor,
  input  logic [1:0][7:0]  commit_threshold,

  input  logic             fetch_request,
  input  logic             fetch_channel,
  input  logic [3:0]       fetch_band,
  output logic             fetch_done,
  output logic [63:0]      fetch_word
);

  localparam int LOOP_DELAY = 2 * TAPS + 1;
  localparam int POWER_START_BLOCK = 2 * TAPS + 16;
  localparam logic [3:0] RING_LAG = 4'(16 - LOOP_DELAY);
  localparam logic [63:0] UNITY_WORD = 64'h0000_0008_0000_0800;
  localparam logic [23:0] UNITY_SQUARED = 24'h40_0000;

  // A part of E at or above 2^POWER_BITS saturates the band error power on
  // its own, so the squares are only formed of smaller magnitudes
  localparam int POWER_BITS = (lane_pkg::S_P + 9) / 2;
  localparam logic [16:0] POWER_LIMIT = 17'(1) << POWER_BITS;

  localparam logic [1:0] KIND_BAND = 2'd0;
  localparam logic [1:0] KIND_REGRESSOR = 2'd1;
  localparam logic [1:0] KIND_FETCH = 2'd2;

  // Per-block control of one channel, set when the block's first band is
  // granted and used by all of its bands
  typedef struct packed {
    logic pre_finish;
    logic pre_commit;
    logic pre_long;
    logic begin_burst;
    logic update;
    logic set_start;
    logic post_finish;
    logic post_long;
  } block_control_t;

  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -19'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [10:0] round_gain(input logic signed [12:0] gain);
    logic signed [12:0] biased;
    biased = gain + 13'sd2;
    return 11'(biased >>> 2);
  endfunction

  // Slots
  logic        slot_odd;
  logic        decide;

  // Channel state
  logic [1:0][4:0]  band_count;
  logic [1:0][3:0]  block_index;
  logic [1:0]       block_late;
  logic [1:0][1:0]  block_early_count;
  logic [1:0]       regressor_pending;
  logic [1:0][31:0] old_signs;
  logic [1:0][31:0] new_signs;
  logic [1:0]       burst_active;
  logic [1:0]       burst_adapt;
  logic [1:0][4:0]  burst_blocks;
  logic [1:0]       start_pending;
  logic [1:0]       start_pending_adapt;
  block_control_t [1:0] block_control;
  logic             last_band_channel;

  // Marks queues, two entries each
  logic [1:0][1:0][3:0] marks_queue;
  logic [1:0][1:0]      marks_count;
  logic [1:0][3:0]      marks_head;
  logic [1:0]           marks_pop;
  logic [1:0]           marks_ready;

  // Arbitration
  logic [1:0]  band_eligible;
  logic [1:0]  band_busy;
  logic        fetch_word_busy;
  logic [1:0]  regressor_grant;
  logic [1:0]  band_grant;
  logic        fetch_grant;
  logic        fetch_busy;
  logic        fetch_eligible;
  logic [5:0]  fetch_age;
  logic        grant;
  logic        grant_channel;
  logic [1:0]  grant_kind;
  logic        prefer_channel;
  logic        prefer_next;

  // Block control of a channel whose first band is granted now
  block_control_t [1:0] next_control;
  logic [1:0]       next_active;
  logic [1:0]       next_still_active;
  logic [1:0]       next_adapt;
  logic [1:0][4:0]  next_blocks;
  logic [1:0]       next_pending;
  logic [1:0]       next_pending_adapt;

  // Memory request registers
  logic        ram_select;
  logic        ram_write;
  logic [5:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [1:0]  ram_write_half;
  logic [63:0] ram_write_mask;
  logic [63:0] ram_read_data;

  // Issue slot (even cycle): the granted bin is on the bus
  logic        issue_valid;
  logic [1:0]  issue_kind;
  logic        issue_channel;

  // Update pipeline, stage n holds an operation n cycles after its issue
  logic        stage1_valid;
  logic [1:0]  stage1_kind;
  logic        stage1_channel;
  logic [3:0]  stage1_band;
  logic [31:0] stage1_x;
  logic signed [15:0] stage1_e_i;
  logic signed [15:0] stage1_e_q;
  block_control_t stage1_control;
  logic [3:0]  stage1_mu;
  logic [10:0] stage1_floor;
  logic [7:0]  stage1_threshold;

  logic        stage2_valid;
  logic [1:0]  stage2_kind;
  logic        stage2_channel;
  logic [3:0]  stage2_band;
  logic [31:0] stage2_x;
  logic signed [17:0] stage2_sum_i;
  logic signed [17:0] stage2_sum_q;
  logic [3:0]  stage2_mu;
  logic        stage2_power_large;
  logic [2*POWER_BITS-1:0] stage2_squared_e_i;
  logic [2*POWER_BITS-1:0] stage2_squared_e_q;
  block_control_t stage2_control;
  logic [21:0] stage2_floor_squared;
  logic [7:0]  stage2_threshold;

  logic        stage3_valid;
  logic [1:0]  stage3_kind;
  logic        stage3_channel;
  logic [3:0]  stage3_band;
  logic [31:0] stage3_x;
  logic signed [12:0] stage3_gain_i;
  logic signed [12:0] stage3_gain_q;
  logic [10:0] stage3_committed_i;
  logic [10:0] stage3_committed_q;
  logic [7:0]  stage3_recent;
  logic [7:0]  stage3_start;
  logic signed [17:0] stage3_new_i;
  logic signed [17:0] stage3_new_q;
  logic [7:0]  stage3_power;
  logic        stage3_update;
  logic        stage3_set_start;
  logic        stage3_post_finish;
  logic        stage3_post_long;
  logic [21:0] stage3_floor_squared;
  logic [7:0]  stage3_threshold;

  logic        stage4_valid;
  logic [1:0]  stage4_kind;
  logic        stage4_channel;
  logic [3:0]  stage4_band;
  logic [31:0] stage4_x;
  logic signed [12:0] stage4_gain_i;
  logic signed [12:0] stage4_gain_q;
  logic signed [12:0] stage4_new_i;
  logic signed [12:0] stage4_new_q;
  logic [10:0] stage4_committed_i;
  logic [10:0] stage4_committed_q;
  logic [7:0]  stage4_recent;
  logic [7:0]  stage4_start;
  logic        stage4_keep;
  logic        stage4_in_range;
  logic [23:0] stage4_squared_i;
  logic [23:0] stage4_squared_q;
  logic        stage4_update;
  logic        stage4_post_finish;
  logic [21:0] stage4_floor_squared;

  logic        stage5_valid;
  logic [1:0]  stage5_kind;
  logic        stage5_channel;
  logic [3:0]  stage5_band;
  logic [31:0] stage5_x;
  logic signed [12:0] stage5_gain_i;
  logic signed [12:0] stage5_gain_q;
  logic signed [12:0] stage5_new_i;
  logic signed [12:0] stage5_new_q;
  logic [10:0] stage5_committed_i;
  logic [10:0] stage5_committed_q;
  logic [7:0]  stage5_recent;
  logic [7:0]  stage5_start;
  logic        stage5_keep;
  logic        stage5_accept;
  logic        stage5_post_finish;

  logic        stage6_valid;
  logic [1:0]  stage6_kind;
  logic        stage6_channel;
  logic [3:0]  stage6_band;
  logic [31:0] stage6_x;
  logic signed [12:0] stage6_gain_i;
  logic signed [12:0] stage6_gain_q;

  // Gained band pipeline
  logic        stage7_valid;
  logic        stage7_channel;
  logic [3:0]  stage7_band;
  logic        stage8_valid;
  logic        stage8_channel;
  logic [3:0]  stage8_band;
  logic [15:0] stage8_gained_i;
  logic signed [12:0] operand_gain_a;
  logic signed [12:0] operand_gain_b;
  logic signed [15:0] operand_x_a;
  logic signed [15:0] operand_x_b;
  logic signed [28:0] product_a;
  logic signed [28:0] product_b;
  logic [28:0] full_product_a;
  logic [28:0] full_product_b;

  // Arithmetic between stages
  logic        sign_i;
  logic        sign_q;
  logic        positive_q;
  logic [17:0] e_i_term;
  logic [17:0] e_q_term;
  logic [17:0] e_q_term_i;
  logic [17:0] e_i_term_q;
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;
  logic signed [17:0] shifted_i;
  logic signed [17:0] shifted_q;
  logic        round_i;
  logic        round_q;
  logic [16:0] magnitude_e_i;
  logic [16:0] magnitude_e_q;
  logic [2*POWER_BITS:0] power_sum;
  logic [2*POWER_BITS:0] power_scaled;
  logic [12:0] word_gain_i;
  logic [12:0] word_gain_q;
  logic [10:0] word_committed_i;
  logic [10:0] word_committed_q;
  logic [7:0]  word_recent;
  logic [7:0]  word_start;
  logic        pre_keep;
  logic signed [12:0] gain1_i;
  logic signed [12:0] gain1_q;
  logic [10:0] committed1_i;
  logic [10:0] committed1_q;
  logic [7:0]  recent1;
  logic signed [9:0] power_difference;
  logic [7:0]  recent2;
  logic [7:0]  start2;
  logic [23:0] squared_sum;
  logic signed [12:0] gain2_i;
  logic signed [12:0] gain2_q;
  logic [10:0] rounded2_i;
  logic [10:0] rounded2_q;
  logic signed [12:0] gain3_i;
  logic signed [12:0] gain3_q;
  logic [10:0] committed3_i;
  logic [10:0] committed3_q;
  logic [63:0] final_word;
  logic signed [29:0] gained_sum_i;
  logic signed [29:0] gained_sum_q;

  assign decide = slot_odd & ~clear_active;

  // Read slots on even cycles, write slots on odd cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_odd <= 1'b0;
    end else begin
      slot_odd <= ~slot_odd;
    end
  end

  // Marks queues
  for (genvar c = 0; c < 2; c++) begin : gen_marks
    assign marks_head[c] = marks_queue[c][0];
    assign marks_ready[c] = ~block_late[c] | (marks_count[c] != 2'd0);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        marks_queue[c] <= '0;
        marks_count[c] <= '0;
      end else begin
        case ({marks_valid[c], marks_pop[c]})
          2'b10: begin
            marks_queue[c][marks_count[c][0]] <= {marks_start[c], marks_end[c], marks_end_first[c], marks_adapt[c]};
            marks_count[c] <= marks_count[c] + 2'd1;
          end
          2'b01: begin
            marks_queue[c][0] <= marks_queue[c][1];
            marks_count[c] <= marks_count[c] - 2'd1;
          end
          2'b11: begin
            marks_queue[c][0] <= (marks_count[c] == 2'd1) ? {marks_start[c], marks_end[c], marks_end_first[c], marks_adapt[c]} : marks_queue[c][1];
            marks_queue[c][1] <= {marks_start[c], marks_end[c], marks_end_first[c], marks_adapt[c]};
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Burst state at the update stage. The marks of output block m - 2 act on
  // block m, the first two blocks have none. Starts are taken in order: a
  // deferred start from the block before, then this block's own unless its
  // end came first, in which case it is deferred to the next block. A start
  // while a burst is active first finishes that burst.
  for (genvar c = 0; c < 2; c++) begin : gen_burst
    logic       mark_start;
    logic       mark_end;
    logic       mark_end_first;
    logic       mark_adapt;
    logic       own_start;
    logic       defer;
    logic       any_start;
    logic       two_starts;
    logic       start_adapt;
    logic       updating;
    logic [4:0] blocks_after_start;

    always_comb begin
      mark_start = block_late[c] & marks_head[c][3];
      mark_end = block_late[c] & marks_head[c][2];
      mark_end_first = marks_head[c][1];
      mark_adapt = marks_head[c][0];
      defer = mark_start & mark_end & mark_end_first;
      own_start = mark_start & ~defer;
      any_start = start_pending[c] | own_start;
      two_starts = start_pending[c] & own_start;
      start_adapt = own_start ? mark_adapt : start_pending_adapt[c];

      // A second start in one block finishes a burst that has just begun,
      // which always commits; after a first finish it changes nothing
      next_control[c].pre_finish = any_start & burst_active[c] & burst_adapt[c] & adapt_enable[c];
      next_control[c].pre_commit = two_starts & start_pending_adapt[c] & adapt_enable[c] & ~next_control[c].pre_finish;
      next_control[c].pre_long = burst_blocks[c] >= 5'(POWER_START_BLOCK);
      next_control[c].begin_burst = any_start;

      next_active[c] = any_start | burst_active[c];
      next_adapt[c] = any_start ? start_adapt : burst_adapt[c];
      blocks_after_start = any_start ? 5'd0 : burst_blocks[c];
      updating = next_active[c] & next_adapt[c] & adapt_enable[c];
      next_control[c].update = updating;
      next_blocks[c] = (updating && blocks_after_start != 5'(POWER_START_BLOCK)) ? blocks_after_start + 5'd1 : blocks_after_start;
      next_control[c].set_start = updating & (blocks_after_start == 5'(POWER_START_BLOCK - 1));
      next_control[c].post_finish = mark_end & next_active[c] & next_adapt[c] & adapt_enable[c];
      next_control[c].post_long = next_blocks[c] >= 5'(POWER_START_BLOCK);
      next_still_active[c] = next_active[c] & ~mark_end;
      next_pending[c] = defer;
      next_pending_adapt[c] = mark_adapt;
    end
  end

  // Arbitration for the next read slot: regressor operations first, then a
  // fetch that has waited long, then bands of the preferred channel, then
  // other fetches. A word that the operations of the
  // last three slots will still write is not read again until they have,
  // which can only happen when a block ends and the next begins with the
  // same band.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      band_busy[c] = (stage1_valid & (stage1_kind == KIND_BAND) & (stage1_channel == 1'(c)) & (stage1_band == bin_index[c]))
                   | (stage3_valid & (stage3_kind == KIND_BAND) & (stage3_channel == 1'(c)) & (stage3_band == bin_index[c]))
                   | (stage5_valid & (stage5_kind == KIND_BAND) & (stage5_channel == 1'(c)) & (stage5_band == bin_index[c]));
      band_eligible[c] = bin_valid[c] & ~band_busy[c] & ~regressor_pending[c] & ((band_count[c] != 5'd0) | marks_ready[c]);
    end
    fetch_word_busy = (stage1_valid & (stage1_kind == KIND_BAND) & (stage1_channel == fetch_channel) & (stage1_band == fetch_band))
                    | (stage3_valid & (stage3_kind == KIND_BAND) & (stage3_channel == fetch_channel) & (stage3_band == fetch_band))
                    | (stage5_valid & (stage5_kind == KIND_BAND) & (stage5_channel == fetch_channel) & (stage5_band == fetch_band));
    regressor_grant = '0;
    band_grant = '0;
    fetch_grant = 1'b0;
    fetch_eligible = fetch_request & ~fetch_busy & ~fetch_word_busy;
    if (decide) begin
      if (regressor_pending[0]) begin
        regressor_grant[0] = 1'b1;
      end else if (regressor_pending[1]) begin
        regressor_grant[1] = 1'b1;
      end else if (fetch_eligible && fetch_age[5]) begin
        fetch_grant = 1'b1;
      end else if (band_eligible[prefer_channel]) begin
        band_grant[prefer_channel] = 1'b1;
      end else if (band_eligible[~prefer_channel]) begin
        band_grant[~prefer_channel] = 1'b1;
      end else if (fetch_eligible) begin
        fetch_grant = 1'b1;
      end
    end
    grant = (|regressor_grant) | (|band_grant) | fetch_grant;
    grant_channel = regressor_grant[1] | band_grant[1] | (fetch_grant & fetch_channel);
    grant_kind = (|regressor_grant) ? KIND_REGRESSOR : (|band_grant) ? KIND_BAND : KIND_FETCH;
    for (int c = 0; c < 2; c++) begin
      marks_pop[c] = band_grant[c] & (band_count[c] == 5'd0) & block_late[c];
    end
  end

  // Preferred channel of the next read slot. A channel whose source block
  // waited for its band transform goes ahead of a punctual one, even inside
  // the other's block; otherwise a channel inside a block keeps the port.
  // Grants only fall in decide cycles, so the state read a cycle early is
  // the state at the grant.
  always_comb begin
    if (bin_late[0] != bin_late[1]) begin
      prefer_next = bin_late[1];
    end else if (band_count[last_band_channel] != 5'd0) begin
      prefer_next = last_band_channel;
    end else begin
      prefer_next = ~last_band_channel;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefer_channel <= 1'b0;
    end else begin
      prefer_channel <= prefer_next;
    end
  end

  // Channel state
  for (genvar c = 0; c < 2; c++) begin : gen_channel
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        band_count[c] <= '0;
        block_index[c] <= '0;
        block_early_count[c] <= '0;
        block_late[c] <= 1'b0;
        regressor_pending[c] <= 1'b0;
        burst_active[c] <= 1'b0;
        burst_adapt[c] <= 1'b0;
        burst_blocks[c] <= '0;
        start_pending[c] <= 1'b0;
        start_pending_adapt[c] <= 1'b0;
        block_control[c] <= '0;
      end else begin
        if (band_grant[c]) begin
          band_count[c] <= (band_count[c] == 5'd15) ? 5'd0 : band_count[c] + 5'd1;
          regressor_pending[c] <= (band_count[c] == 5'd15);
        end else if (regressor_grant[c]) begin
          regressor_pending[c] <= 1'b0;
          block_index[c] <= block_index[c] + 4'd1;
          if (!block_late[c]) begin
            block_early_count[c] <= block_early_count[c] + 2'd1;
            block_late[c] <= (block_early_count[c] == 2'd1);
          end
        end
        if (band_grant[c] && band_count[c] == 5'd0) begin
          block_control[c] <= next_control[c];
          burst_active[c] <= next_still_active[c];
          burst_adapt[c] <= next_adapt[c];
          burst_blocks[c] <= next_blocks[c];
          start_pending[c] <= next_pending[c];
          start_pending_adapt[c] <= next_pending_adapt[c];
        end
      end
    end
  end

  // Fetch handshake: lane_registers holds its request until it sees done. A
  // fetch that has waited 32 cycles goes ahead of the bands, so that it never
  // waits longer than a block.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_busy <= 1'b0;
      fetch_age <= '0;
      last_band_channel <= 1'b0;
    end else begin
      if (fetch_grant) begin
        fetch_busy <= 1'b1;
      end else if (!fetch_request) begin
        fetch_busy <= 1'b0;
      end
      if (fetch_grant || !fetch_request || fetch_busy) begin
        fetch_age <= '0;
      end else if (!fetch_age[5]) begin
        fetch_age <= fetch_age + 6'd1;
      end
      if (|band_grant) begin
        last_band_channel <= band_grant[1];
      end
    end
  end

  // Memory requests: clearing, a granted read, or the write of the operation
  // issued seven cycles before. Write data is loaded a cycle ahead of the
  // rest of the request and held through the write slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_select <= 1'b0;
      ram_write <= 1'b0;
      ram_address <= '0;
      ram_write_half <= '0;
      ram_write_data <= '0;
    end else begin
      ram_select <= 1'b0;
      ram_write <= 1'b0;
      if (clear_active) begin
        ram_select <= 1'b1;
        ram_write <= 1'b1;
        ram_address <= clear_address;
        ram_write_half <= 2'b11;
        ram_write_data <= clear_address[5] ? 64'd0 : UNITY_WORD;
      end else begin
        if (grant) begin
          ram_select <= 1'b1;
          case (grant_kind)
            KIND_REGRESSOR: ram_address <= {2'b10, block_index[grant_channel] + 4'd1 + RING_LAG};
            KIND_BAND:      ram_address <= {1'b0, grant_channel, bin_index[grant_channel]};
            default:        ram_address <= {1'b0, fetch_channel, fetch_band};
          endcase
        end else if (stage6_valid && stage6_kind != KIND_FETCH) begin
          ram_select <= 1'b1;
          ram_write <= 1'b1;
          if (stage6_kind == KIND_REGRESSOR) begin
            ram_address <= {2'b10, stage6_band};
            ram_write_half <= {stage6_channel, ~stage6_channel};
          end else begin
            ram_address <= {1'b0, stage6_channel, stage6_band};
            ram_write_half <= 2'b11;
          end
        end
        if (stage5_valid && stage5_kind == KIND_REGRESSOR) begin
          ram_write_data <= {stage5_x, stage5_x};
        end else if (stage5_valid && stage5_kind == KIND_BAND) begin
          ram_write_data <= final_word;
        end
      end
    end
  end

  assign ram_write_mask = {{32{ram_write_half[1]}}, {32{ram_write_half[0]}}};

  sram_64x64 u_gains_ram (
    .clk        (clk),
    .rst_n      (rst_n),
    .select     (ram_select),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .write_mask (ram_write_mask),
    .read_data  (ram_read_data)
  );

  // Issue slot and bin handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_kind <= '0;
      issue_channel <= 1'b0;
      bin_ready <= '0;
    end else begin
      issue_valid <= grant;
      issue_kind <= grant_kind;
      issue_channel <= grant_channel;
      bin_ready <= band_grant;
    end
  end

  // Signs of this block's bands, written to the ring at the block's end
  for (genvar c = 0; c < 2; c++) begin : gen_signs
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        new_signs[c] <= '0;
        old_signs[c] <= '0;
      end else begin
        if (issue_valid && issue_kind == KIND_BAND && issue_channel == 1'(c)) begin
          new_signs[c][{bin_index[c], 1'b0}] <= bin_x_i[c][15];
          new_signs[c][{bin_index[c], 1'b1}] <= bin_x_q[c][15];
        end
        if (stage2_valid && stage2_kind == KIND_REGRESSOR && stage2_channel == 1'(c)) begin
          old_signs[c] <= c ? ram_read_data[63:32] : ram_read_data[31:0];
        end
      end
    end
  end

  // Stage 1: the bin, the block control and the channel's settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_kind <= '0;
      stage1_channel <= 1'b0;
      stage1_band <= '0;
      stage1_x <= '0;
      stage1_e_i <= '0;
      stage1_e_q <= '0;
      stage1_control <= '0;
      stage1_mu <= '0;
      stage1_floor <= '0;
      stage1_threshold <= '0;
    end else begin
      stage1_valid <= issue_valid;
      stage1_kind <= issue_kind;
      stage1_channel <= issue_channel;
      stage1_e_i <= bin_e_i[issue_channel];
      stage1_e_q <= bin_e_q[issue_channel];
      stage1_control <= block_control[issue_channel];
      stage1_mu <= mu_shift[issue_channel];
      stage1_floor <= notch_floor[issue_channel];
      stage1_threshold <= commit_threshold[issue_channel];
      if (issue_kind == KIND_REGRESSOR) begin
        stage1_band <= block_index[issue_channel] - 4'd1;
        stage1_x <= new_signs[issue_channel];
      end else begin
        stage1_band <= bin_index[issue_channel];
        stage1_x <= {bin_x_q[issue_channel], bin_x_i[issue_channel]};
      end
    end
  end

  // Stage 2: the sign-regressor sums s E_I + t E_Q and s E_Q - t E_I, and
  // the squares for the band error power
  always_comb begin
    sign_i = old_signs[stage1_channel][{stage1_band, 1'b0}];
    sign_q = old_signs[stage1_channel][{stage1_band, 1'b1}];
    e_i_term = 18'(stage1_e_i) ^ {18{sign_i}};
    e_q_term = 18'(stage1_e_q) ^ {18{sign_q}};
    e_q_term_i = 18'(stage1_e_q) ^ {18{sign_i}};
    positive_q = ~sign_q;
    e_i_term_q = 18'(stage1_e_i) ^ {18{positive_q}};
    sum_i = signed'(e_i_term + e_q_term + 18'(sign_i) + 18'(sign_q));
    sum_q = signed'(e_q_term_i + e_i_term_q + 18'(sign_i) + 18'(positive_q));
    magnitude_e_i = stage1_e_i[15] ? -17'(stage1_e_i) : 17'(stage1_e_i);
    magnitude_e_q = stage1_e_q[15] ? -17'(stage1_e_q) : 17'(stage1_e_q);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_kind <= '0;
      stage2_channel <= 1'b0;
      stage2_band <= '0;
      stage2_x <= '0;
      stage2_sum_i <= '0;
      stage2_sum_q <= '0;
      stage2_mu <= '0;
      stage2_power_large <= 1'b0;
      stage2_squared_e_i <= '0;
      stage2_squared_e_q <= '0;
      stage2_control <= '0;
      stage2_floor_squared <= '0;
      stage2_threshold <= '0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_kind <= stage1_kind;
      stage2_channel <= stage1_channel;
      stage2_band <= stage1_band;
      stage2_x <= stage1_x;
      stage2_sum_i <= sum_i;
      stage2_sum_q <= sum_q;
      stage2_mu <= stage1_mu;
      stage2_power_large <= (magnitude_e_i >= POWER_LIMIT) | (magnitude_e_q >= POWER_LIMIT);
      stage2_squared_e_i <= (2*POWER_BITS)'(magnitude_e_i[POWER_BITS-1:0]) * (2*POWER_BITS)'(magnitude_e_i[POWER_BITS-1:0]);
      stage2_squared_e_q <= (2*POWER_BITS)'(magnitude_e_q[POWER_BITS-1:0]) * (2*POWER_BITS)'(magnitude_e_q[POWER_BITS-1:0]);
      stage2_control <= stage1_control;
      stage2_floor_squared <= 22'(stage1_floor) * 22'(stage1_floor);
      stage2_threshold <= stage1_threshold;
    end
  end

  // Stage 3: the gains word arrives. Finish a burst that a start ends, clear
  // the power at a start, and form G + D, with D = round(v, mu) taken as
  // (v >>> mu) plus bit mu - 1 of v. Also the band error power.
  always_comb begin
    word_gain_i = ram_read_data[12:0];
    word_gain_q = ram_read_data[25:13];
    word_committed_i = ram_read_data[36:26];
    word_committed_q = ram_read_data[47:37];
    word_recent = ram_read_data[55:48];
    word_start = ram_read_data[63:56];
    pre_keep = stage2_control.pre_commit | (word_recent <= stage2_threshold) | (stage2_control.pre_long & (word_recent <= word_start));
    gain1_i = signed'(word_gain_i);
    gain1_q = signed'(word_gain_q);
    committed1_i = word_committed_i;
    committed1_q = word_committed_q;
    if ((stage2_control.pre_finish || stage2_control.pre_commit) && pre_keep) begin
      committed1_i = round_gain(signed'(word_gain_i));
      committed1_q = round_gain(signed'(word_gain_q));
    end else if (stage2_control.pre_finish) begin
      gain1_i = 13'(signed'(word_committed_i)) <<< 2;
      gain1_q = 13'(signed'(word_committed_q)) <<< 2;
    end
    recent1 = stage2_control.begin_burst ? 8'd0 : word_recent;
    shifted_i = stage2_sum_i >>> stage2_mu;
    shifted_q = stage2_sum_q >>> stage2_mu;
    round_i = (stage2_mu != 4'd0) & stage2_sum_i[5'(stage2_mu) - 5'd1];
    round_q = (stage2_mu != 4'd0) & stage2_sum_q[5'(stage2_mu) - 5'd1];
    power_sum = (2*POWER_BITS+1)'(stage2_squared_e_i) + (2*POWER_BITS+1)'(stage2_squared_e_q);
    power_scaled = power_sum >> lane_pkg::S_P;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_kind <= '0;
      stage3_channel <= 1'b0;
      stage3_band <= '0;
      stage3_x <= '0;
      stage3_gain_i <= '0;
      stage3_gain_q <= '0;
      stage3_committed_i <= '0;
      stage3_committed_q <= '0;
      stage3_recent <= '0;
      stage3_start <= '0;
      stage3_new_i <= '0;
      stage3_new_q <= '0;
      stage3_power <= '0;
      stage3_update <= 1'b0;
      stage3_set_start <= 1'b0;
      stage3_post_finish <= 1'b0;
      stage3_post_long <= 1'b0;
      stage3_floor_squared <= '0;
      stage3_threshold <= '0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_kind <= stage2_kind;
      stage3_channel <= stage2_channel;
      stage3_band <= stage2_band;
      stage3_x <= stage2_x;
      stage3_gain_i <= gain1_i;
      stage3_gain_q <= gain1_q;
      stage3_committed_i <= committed1_i;
      stage3_committed_q <= committed1_q;
      stage3_recent <= recent1;
      stage3_start <= word_start;
      stage3_new_i <= 18'(gain1_i) + shifted_i + 18'(round_i);
      stage3_new_q <= 18'(gain1_q) + shifted_q + 18'(round_q);
      stage3_power <= (stage2_power_large || power_scaled > (2*POWER_BITS+1)'(255)) ? 8'd255 : power_scaled[7:0];
      stage3_update <= stage2_control.update;
      stage3_set_start <= stage2_control.set_start;
      stage3_post_finish <= stage2_control.post_finish;
      stage3_post_long <= stage2_control.post_long;
      stage3_floor_squared <= stage2_floor_squared;
      stage3_threshold <= stage2_threshold;
    end
  end

  // Stage 4: squares of G + D, the power average, and the decision to keep
  // the band at the end of a burst, which depends only on the powers
  always_comb begin
    power_difference = 10'(signed'({1'b0, stage3_power})) - 10'(signed'({1'b0, stage3_recent})) + 10'sd4;
    recent2 = stage3_update ? 8'(10'(stage3_recent) + 10'(power_difference >>> 3)) : stage3_recent;
    start2 = stage3_set_start ? recent2 : stage3_start;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
      stage4_kind <= '0;
      stage4_channel <= 1'b0;
      stage4_band <= '0;
      stage4_x <= '0;
      stage4_gain_i <= '0;
      stage4_gain_q <= '0;
      stage4_new_i <= '0;
      stage4_new_q <= '0;
      stage4_committed_i <= '0;
      stage4_committed_q <= '0;
      stage4_recent <= '0;
      stage4_start <= '0;
      stage4_keep <= 1'b0;
      stage4_in_range <= 1'b0;
      stage4_squared_i <= '0;
      stage4_squared_q <= '0;
      stage4_update <= 1'b0;
      stage4_post_finish <= 1'b0;
      stage4_floor_squared <= '0;
    end else begin
      stage4_valid <= stage3_valid;
      stage4_kind <= stage3_kind;
      stage4_channel <= stage3_channel;
      stage4_band <= stage3_band;
      stage4_x <= stage3_x;
      stage4_gain_i <= stage3_gain_i;
      stage4_gain_q <= stage3_gain_q;
      stage4_new_i <= 13'(stage3_new_i);
      stage4_new_q <= 13'(stage3_new_q);
      stage4_committed_i <= stage3_committed_i;
      stage4_committed_q <= stage3_committed_q;
      stage4_recent <= recent2;
      stage4_start <= start2;
      stage4_keep <= (recent2 <= stage3_threshold) | (stage3_post_long & (recent2 <= start2));
      stage4_in_range <= (stage3_new_i >= -18'sd2048) & (stage3_new_i <= 18'sd2048) & (stage3_new_q >= -18'sd2048) & (stage3_new_q <= 18'sd2048);
      stage4_squared_i <= 24'(13'(stage3_new_i) * 13'(stage3_new_i));
      stage4_squared_q <= 24'(13'(stage3_new_q) * 13'(stage3_new_q));
      stage4_update <= stage3_update;
      stage4_post_finish <= stage3_post_finish;
      stage4_floor_squared <= stage3_floor_squared;
    end
  end

  // Stage 5: the clamp, NOTCH_FLOOR^2 <= |G + D|^2 <= 2048^2
  assign squared_sum = stage4_squared_i + stage4_squared_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
      stage5_kind <= '0;
      stage5_channel <= 1'b0;
      stage5_band <= '0;
      stage5_x <= '0;
      stage5_gain_i <= '0;
      stage5_gain_q <= '0;
      stage5_new_i <= '0;
      stage5_new_q <= '0;
      stage5_committed_i <= '0;
      stage5_committed_q <= '0;
      stage5_recent <= '0;
      stage5_start <= '0;
      stage5_keep <= 1'b0;
      stage5_accept <= 1'b0;
      stage5_post_finish <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
      stage5_kind <= stage4_kind;
      stage5_channel <= stage4_channel;
      stage5_band <= stage4_band;
      stage5_x <= stage4_x;
      stage5_gain_i <= stage4_gain_i;
      stage5_gain_q <= stage4_gain_q;
      stage5_new_i <= stage4_new_i;
      stage5_new_q <= stage4_new_q;
      stage5_committed_i <= stage4_committed_i;
      stage5_committed_q <= stage4_committed_q;
      stage5_recent <= stage4_recent;
      stage5_start <= stage4_start;
      stage5_keep <= stage4_keep;
      stage5_accept <= stage4_update & stage4_in_range & (squared_sum >= 24'(stage4_floor_squared)) & (squared_sum <= UNITY_SQUARED);
      stage5_post_finish <= stage4_post_finish;
    end
  end

  // Stage 6: take G + D if accepted, then commit or restore at a burst's end.
  // The word is loaded as write data now and written seven cycles after its
  // read.
  always_comb begin
    gain2_i = stage5_accept ? stage5_new_i : stage5_gain_i;
    gain2_q = stage5_accept ? stage5_new_q : stage5_gain_q;
    rounded2_i = round_gain(gain2_i);
    rounded2_q = round_gain(gain2_q);
    gain3_i = gain2_i;
    gain3_q = gain2_q;
    committed3_i = stage5_committed_i;
    committed3_q = stage5_committed_q;
    if (stage5_post_finish && stage5_keep) begin
      committed3_i = rounded2_i;
      committed3_q = rounded2_q;
    end else if (stage5_post_finish) begin
      gain3_i = 13'(signed'(stage5_committed_i)) <<< 2;
      gain3_q = 13'(signed'(stage5_committed_q)) <<< 2;
    end
    final_word = {stage5_start, stage5_recent, committed3_q, committed3_i, gain3_q, gain3_i};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage6_valid <= 1'b0;
      stage6_kind <= '0;
      stage6_channel <= 1'b0;
      stage6_band <= '0;
      stage6_x <= '0;
      stage6_gain_i <= '0;
      stage6_gain_q <= '0;
    end else begin
      stage6_valid <= stage5_valid;
      stage6_kind <= stage5_kind;
      stage6_channel <= stage5_channel;
      stage6_band <= stage5_band;
      stage6_x <= stage5_x;
      stage6_gain_i <= gain3_i;
      stage6_gain_q <= gain3_q;
    end
  end

  // Gained band Y = sat16(round(G' X, 11)). Two multipliers serve the real
  // part's products after odd cycles and the imaginary part's after even
  // ones, from registered operands.
  booth_multiplier #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (13)
  ) u_multiplier_a (
    .multiplicand (operand_x_a),
    .multiplier   (operand_gain_a),
    .product      (full_product_a)
  );

  booth_multiplier #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (13)
  ) u_multiplier_b (
    .multiplicand (operand_x_b),
    .multiplier   (operand_gain_b),
    .product      (full_product_b)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_gain_a <= '0;
      operand_gain_b <= '0;
      operand_x_a <= '0;
      operand_x_b <= '0;
      product_a <= '0;
      product_b <= '0;
    end else begin
      if (slot_odd) begin
        operand_gain_a <= gain3_i;
        operand_x_a <= signed'(stage5_x[15:0]);
        operand_gain_b <= gain3_q;
        operand_x_b <= signed'(stage5_x[31:16]);
      end else begin
        operand_gain_a <= stage6_gain_i;
        operand_x_a <= signed'(stage6_x[31:16]);
        operand_gain_b <= stage6_gain_q;
        operand_x_b <= signed'(stage6_x[15:0]);
      end
      product_a <= full_product_a;
      product_b <= full_product_b;
    end
  end

  assign gained_sum_i = 30'(product_a) - 30'(product_b) + 30'sd1024;
  assign gained_sum_q = 30'(product_a) + 30'(product_b) + 30'sd1024;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage7_valid <= 1'b0;
      stage7_channel <= 1'b0;
      stage7_band <= '0;
      stage8_valid <= 1'b0;
      stage8_channel <= 1'b0;
      stage8_band <= '0;
      stage8_gained_i <= '0;
    end else begin
      stage7_valid <= stage6_valid & (stage6_kind == KIND_BAND);
      stage7_channel <= stage6_channel;
      stage7_band <= stage6_band;
      stage8_valid <= stage7_valid;
      stage8_channel <= stage7_channel;
      stage8_band <= stage7_band;
      stage8_gained_i <= saturate(19'(gained_sum_i >>> 11));
    end
  end

  // Outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gained_valid <= '0;
      gained_index <= '0;
      gained_i <= '0;
      gained_q <= '0;
      fetch_done <= 1'b0;
      fetch_word <= '0;
    end else begin
      gained_valid <= '0;
      if (stage8_valid) begin
        gained_valid[stage8_channel] <= 1'b1;
        gained_index[stage8_channel] <= stage8_band;
        gained_i[stage8_channel] <= stage8_gained_i;
        gained_q[stage8_channel] <= saturate(19'(gained_sum_q >>> 11));
      end
      fetch_done <= stage2_valid & (stage2_kind == KIND_FETCH);
      if (stage2_valid && stage2_kind == KIND_FETCH) begin
        fetch_word <= ram_read_data;
      end
    end
  end

endmodule
