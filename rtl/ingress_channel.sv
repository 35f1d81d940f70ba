// One channel of the lane ingress
//
// Accepted samples wait in a four-entry queue for the analysis bank. Their
// flags reach the slicer 16*TAPS - 1 samples later: the on-time bit through
// a ring indexed by sample count, and burst marks as timed events in a short
// queue. A burst start takes its modulation from the profile queue as it is
// accepted, and the choice rides with the mark.
module ingress_channel #(
  parameter int TAPS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_active,

  input  logic        arrival_valid,
  input  logic [11:0] arrival_i,
  input  logic [11:0] arrival_q,
  input  logic        arrival_on_time,
  input  logic        arrival_burst_start,
  input  logic        arrival_burst_end,

  output logic        sample_valid,
  output logic [11:0] sample_i,
  output logic [11:0] sample_q,
  input  logic        sample_ready,

  output logic        flag_on_time,
  output logic        flag_burst_start,
  output logic        flag_burst_end,
  output logic [2:0]  flag_modulation,
  output logic        flag_adapt,
  input  logic        flag_pop,

  input  logic [2:0]  default_modulation,
  input  logic [15:0] profile_window,
  input  logic        profile_push,
  input  logic [2:0]  profile_push_modulation,
  input  logic [15:0] profile_push_start,

  output logic [15:0] sample_count,
  output logic [1:0]  profile_count,
  output logic        input_dropped,
  output logic        mark_lost,
  output logic        profile_missing,
  output logic        profile_expired,
  output logic        push_dropped
);

  // The first 16*TAPS - 8 outputs of a channel carry no flags. The ring
  // holds that many samples and 40 more at TAPS = 6, so at the full rate the
  // last output of a block must leave within about 390 cycles of its input.
  localparam int BLANK = 16 * TAPS - 8;
  localparam int RING_BITS = 7;
  localparam int RING = 1 << RING_BITS;
  localparam int MARKS = 8;

  // Input queue
  logic [3:0][11:0] queue_i;
  logic [3:0][11:0] queue_q;
  logic [3:0][11:0] queue_i_next;
  logic [3:0][11:0] queue_q_next;
  logic [2:0]       queue_count;
  logic [2:0]       queue_count_next;
  logic [1:0]       queue_slot;
  logic             queue_pop;
  logic             accept;

  assign queue_pop = sample_valid & sample_ready;
  assign accept = arrival_valid & ~clear_active & ((queue_count != 3'd4) | queue_pop);
  assign queue_slot = 2'(queue_count - {2'b00, queue_pop});

  always_comb begin
    queue_i_next = queue_i;
    queue_q_next = queue_q;
    if (queue_pop) begin
      queue_i_next = {12'd0, queue_i[3:1]};
      queue_q_next = {12'd0, queue_q[3:1]};
    end
    if (accept) begin
      queue_i_next[queue_slot] = arrival_i;
      queue_q_next[queue_slot] = arrival_q;
    end
  end

  assign queue_count_next = queue_count + {2'b00, accept} - {2'b00, queue_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_i      <= '0;
      queue_q      <= '0;
      queue_count  <= '0;
      sample_valid <= 1'b0;
    end else begin
      queue_i      <= queue_i_next;
      queue_q      <= queue_q_next;
      queue_count  <= queue_count_next;
      sample_valid <= queue_count_next != 3'd0;
    end
  end

  assign sample_i = queue_i[0];
  assign sample_q = queue_q[0];

  // Sample count and on-time ring
  logic [RING-1:0] on_time_ring;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      on_time_ring <= '0;
    end else if (accept) begin
      sample_count <= sample_count + 16'd1;
      on_time_ring[sample_count[RING_BITS-1:0]] <= arrival_on_time;
    end
  end

  // Profile queue
  //
  // Each entry keeps its distance (SAMPLE_COUNT - start) rather than its
  // start, counted up with every accepted sample, so the window compare at a
  // burst start needs no subtractor in front of it.
  logic             marked;
  logic             mark_push;
  logic [1:0][15:0] entry_distance;
  logic [1:0][2:0]  entry_modulation;
  logic [1:0][15:0] entry_distance_next;
  logic [1:0][2:0]  entry_modulation_next;
  logic [15:0]      push_distance;
  logic             expired0;
  logic             expired1;
  logic             inside0;
  logic             inside1;
  logic             check;
  logic             leave0;
  logic             leave1;
  logic             matched;
  logic [2:0]       matched_modulation;
  logic [1:0]       remaining;
  logic             push_accepted;

  assign expired0 = ~entry_distance[0][15] & (entry_distance[0] >= profile_window);
  assign expired1 = ~entry_distance[1][15] & (entry_distance[1] >= profile_window);
  assign inside0 = entry_distance[0] < profile_window;
  assign inside1 = entry_distance[1] < profile_window;

  // A start mark lost to a full mark queue leaves the profiles alone, and
  // the second entry is looked at only once the head has expired.
  assign check = mark_push & arrival_burst_start;
  assign leave0 = check & (profile_count != 2'd0) & (expired0 | inside0);
  assign leave1 = leave0 & expired0 & (profile_count == 2'd2) & (expired1 | inside1);
  assign matched = (leave0 & inside0) | (leave1 & inside1);
  assign matched_modulation = inside0 ? entry_modulation[0] : entry_modulation[1];

  assign remaining = profile_count - {1'b0, leave0} - {1'b0, leave1};
  assign push_accepted = profile_push & (remaining != 2'd2);
  assign push_distance = sample_count + {15'd0, accept} - profile_push_start;

  always_comb begin
    entry_distance_next = entry_distance;
    entry_modulation_next = entry_modulation;
    if (accept) begin
      entry_distance_next[0] = entry_distance[0] + 16'd1;
      entry_distance_next[1] = entry_distance[1] + 16'd1;
    end
    if (leave0) begin
      entry_distance_next[0] = entry_distance_next[1];
      entry_modulation_next[0] = entry_modulation[1];
    end
    if (push_accepted) begin
      entry_distance_next[remaining[0]] = push_distance;
      entry_modulation_next[remaining[0]] = profile_push_modulation;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_distance   <= '0;
      entry_modulation <= '0;
      profile_count    <= '0;
      profile_expired  <= 1'b0;
      profile_missing  <= 1'b0;
      push_dropped     <= 1'b0;
    end else begin
      entry_distance   <= entry_distance_next;
      entry_modulation <= entry_modulation_next;
      profile_count    <= remaining + {1'b0, push_accepted};
      profile_expired  <= leave0 & expired0;
      profile_missing  <= check & ~matched;
      push_dropped     <= profile_push & ~push_accepted;
    end
  end

  // Mark queue
  logic [MARKS-1:0][RING_BITS-1:0] mark_position;
  logic [MARKS-1:0]                mark_start;
  logic [MARKS-1:0]                mark_end;
  logic [MARKS-1:0][2:0]           mark_modulation;
  logic [MARKS-1:0]                mark_adapt;
  logic [2:0]                      mark_write_pointer;
  logic [2:0]                      mark_read_pointer;
  logic [3:0]                      mark_count;
  logic                            mark_pop;

  assign marked = accept & (arrival_burst_start | arrival_burst_end);
  assign mark_push = marked & (mark_count != 4'(MARKS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_position      <= '0;
      mark_start         <= '0;
      mark_end           <= '0;
      mark_modulation    <= '0;
      mark_adapt         <= '0;
      mark_write_pointer <= '0;
      mark_lost          <= 1'b0;
    end else begin
      mark_lost <= marked & ~mark_push;
      if (mark_push) begin
        mark_position[mark_write_pointer]   <= sample_count[RING_BITS-1:0];
        mark_start[mark_write_pointer]      <= arrival_burst_start;
        mark_end[mark_write_pointer]        <= arrival_burst_end;
        mark_modulation[mark_write_pointer] <= !arrival_burst_start ? 3'd0 : matched ? matched_modulation : default_modulation;
        mark_adapt[mark_write_pointer]      <= matched;
        mark_write_pointer                  <= mark_write_pointer + 3'd1;
      end
    end
  end

  // Flag head
  logic [6:0]           blank_remaining;
  logic [RING_BITS-1:0] load_index;
  logic                 load;
  logic                 hit;

  assign load = flag_pop & (blank_remaining <= 7'd1);
  assign hit = (mark_count != 4'd0) & (mark_position[mark_read_pointer] == load_index);
  assign mark_pop = load & hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blank_remaining   <= 7'(BLANK);
      load_index        <= '0;
      mark_read_pointer <= '0;
      flag_on_time      <= 1'b0;
      flag_burst_start  <= 1'b0;
      flag_burst_end    <= 1'b0;
      flag_modulation   <= '0;
      flag_adapt        <= 1'b0;
    end else begin
      if (flag_pop && blank_remaining != 7'd0) begin
        blank_remaining <= blank_remaining - 7'd1;
      end
      if (load) begin
        load_index       <= load_index + 1'b1;
        flag_on_time     <= on_time_ring[load_index];
        flag_burst_start <= hit & mark_start[mark_read_pointer];
        flag_burst_end   <= hit & mark_end[mark_read_pointer];
        flag_modulation  <= hit ? mark_modulation[mark_read_pointer] : 3'd0;
        flag_adapt       <= hit & mark_adapt[mark_read_pointer];
      end
      if (mark_pop) begin
        mark_read_pointer <= mark_read_pointer + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_count <= '0;
    end else begin
      mark_count <= mark_count + {3'd0, mark_push} - {3'd0, mark_pop};
    end
  end

  // Dropped samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_dropped <= 1'b0;
    end else begin
      input_dropped <= arrival_valid & ~clear_active & ~accept;
    end
  end

endmodule
