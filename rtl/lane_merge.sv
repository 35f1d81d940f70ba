// Merge of the four lane outputs onto the demodulator port
//
// Each lane writes its samples into its own four-entry queue. Every cycle
// the arbiter pops the head of the first non-empty queue after the lane it
// served last, so the lanes share the port round-robin. A sample that finds
// its queue full is dropped and sets that lane's sticky overflow flag.
module lane_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       lane_valid,
  input  logic [3:0]       lane_channel,
  input  logic [3:0][11:0] lane_i,
  input  logic [3:0][11:0] lane_q,
  input  logic [3:0]       lane_on_time,
  input  logic [3:0]       lane_burst_start,
  input  logic [3:0]       lane_burst_end,

  input  logic [3:0]       overflow_clear,
  output logic [3:0]       overflow,

  output logic             dm_valid,
  output logic [2:0]       dm_channel,
  output logic [11:0]      dm_i,
  output logic [11:0]      dm_q,
  output logic             dm_on_time,
  output logic             dm_burst_start,
  output logic             dm_burst_end
);

  // Queue entry: {burst_end, burst_start, on_time, channel, q, i}
  localparam int ENTRY_BITS = 28;

  logic [3:0][ENTRY_BITS-1:0]      arrival;
  logic [3:0][3:0][ENTRY_BITS-1:0] queue;
  logic [3:0][1:0]                 write_pointer;
  logic [3:0][1:0]                 read_pointer;
  logic [3:0][2:0]                 fill;
  logic [3:0]                      full;
  logic [3:0]                      empty;
  logic [3:0]                      push;
  logic [3:0]                      pop;
  logic [3:0][ENTRY_BITS-1:0]      head;

  // Queues, one clock gate per entry
  logic [3:0][3:0] entry_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    assign arrival[lane] = {lane_burst_end[lane], lane_burst_start[lane], lane_on_time[lane], lane_channel[lane], lane_q[lane], lane_i[lane]};
    assign full[lane]    = fill[lane] == 3'd4;
    assign empty[lane]   = fill[lane] == 3'd0;
    assign push[lane]    = lane_valid[lane] & ~full[lane];
    assign head[lane]    = queue[lane][read_pointer[lane]];

    for (genvar entry = 0; entry < 4; entry++) begin : gen_entry
      clock_gate u_gate (
        .clk         (clk),
        .enable      (push[lane] & (write_pointer[lane] == 2'(entry))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[lane][entry])
      );

      logic [ENTRY_BITS-1:0] stored;

      always_ff @(posedge entry_clk[lane][entry] or negedge rst_n) begin
        if (!rst_n) begin
          stored <= '0;
        end else begin
          stored <= arrival[lane];
        end
      end

      assign queue[lane][entry] = stored;
    end
  end

  // Queue pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        write_pointer[lane] <= write_pointer[lane] + 2'(push[lane]);
        read_pointer[lane]  <= read_pointer[lane] + 2'(pop[lane]);
        fill[lane]          <= fill[lane] + 3'(push[lane]) - 3'(pop[lane]);
      end
    end
  end

  // Sticky overflow
  // A clear and a new overflow in the same cycle leave the flag set, so
  // that no loss goes unreported.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= '0;
    end else begin
      overflow <= (lane_valid & full) | (overflow & ~overflow_clear);
    end
  end

  // Round-robin arbiter
  logic [1:0] last_lane;
  logic [1:0] grant_lane;
  logic       granted;

  always_comb begin
    logic [1:0] candidate;
    grant_lane = last_lane;
    granted = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      candidate = last_lane + 2'(step);
      if (!granted && !empty[candidate]) begin
        grant_lane = candidate;
        granted = 1'b1;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      pop[lane] = granted & (grant_lane == 2'(lane));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_lane <= '0;
      dm_valid  <= 1'b0;
    end else begin
      last_lane <= grant_lane;
      dm_valid  <= granted;
    end
  end

  // Demodulator port
  // The sample fields hold the last sample between valid cycles.
  logic [ENTRY_BITS-1:0] selected;
  logic                  output_clk;

  assign selected = head[grant_lane];

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (granted),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_channel     <= '0;
      dm_i           <= '0;
      dm_q           <= '0;
      dm_on_time     <= 1'b0;
      dm_burst_start <= 1'b0;
      dm_burst_end   <= 1'b0;
    end else begin
      dm_channel     <= {grant_lane, selected[24]};
      dm_i           <= selected[11:0];
      dm_q           <= selected[23:12];
      dm_on_time     <= selected[25];
      dm_burst_start <= selected[26];
      dm_burst_end   <= selected[27];
    end
  end

endmodule
