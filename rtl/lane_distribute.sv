// Sample routing to lane channel/2, two register stages toward the lanes
module lane_distribute (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             sample_valid,
  input  logic [2:0]       sample_channel,
  input  logic [11:0]      sample_i,
  input  logic [11:0]      sample_q,
  input  logic             sample_on_time,
  input  logic             sample_burst_start,
  input  logic             sample_burst_end,

  output logic [3:0]       lane_valid,
  output logic [3:0]       lane_channel,
  output logic [3:0][11:0] lane_i,
  output logic [3:0][11:0] lane_q,
  output logic [3:0]       lane_on_time,
  output logic [3:0]       lane_burst_start,
  output logic [3:0]       lane_burst_end
);

  // Lane decode
  logic [3:0]  decoded_valid;
  logic        decoded_channel;
  logic [11:0] decoded_i;
  logic [11:0] decoded_q;
  logic        decoded_on_time;
  logic        decoded_burst_start;
  logic        decoded_burst_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoded_valid       <= '0;
      decoded_channel     <= 1'b0;
      decoded_i           <= '0;
      decoded_q           <= '0;
      decoded_on_time     <= 1'b0;
      decoded_burst_start <= 1'b0;
      decoded_burst_end   <= 1'b0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        decoded_valid[lane] <= sample_valid & (sample_channel[2:1] == 2'(lane));
      end
      decoded_channel     <= sample_channel[0];
      decoded_i           <= sample_i;
      decoded_q           <= sample_q;
      decoded_on_time     <= sample_on_time;
      decoded_burst_start <= sample_burst_start;
      decoded_burst_end   <= sample_burst_end;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= decoded_valid;
    end
  end

  // Lane output registers
  // Each lane's copy sits under that lane's pins and loads only its own
  // samples, so the long nets to the far lanes toggle at the lane rate.
  logic [3:0] lane_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    clock_gate u_gate (
      .clk         (clk),
      .enable      (decoded_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[lane])
    );

    logic        held_channel;
    logic [11:0] held_i;
    logic [11:0] held_q;
    logic        held_on_time;
    logic        held_burst_start;
    logic        held_burst_end;

    always_ff @(posedge lane_clk[lane] or negedge rst_n) begin
      if (!rst_n) begin
        held_channel     <= 1'b0;
        held_i           <= '0;
        held_q           <= '0;
        held_on_time     <= 1'b0;
        held_burst_start <= 1'b0;
        held_burst_end   <= 1'b0;
      end else begin
        held_channel     <= decoded_channel;
        held_i           <= decoded_i;
        held_q           <= decoded_q;
        held_on_time     <= decoded_on_time;
        held_burst_start <= decoded_burst_start;
        held_burst_end   <= decoded_burst_end;
      end
    end

    assign lane_channel[lane]     = held_channel;
    assign lane_i[lane]           = held_i;
    assign lane_q[lane]           = held_q;
    assign lane_on_time[lane]     = held_on_time;
    assign lane_burst_start[lane] = held_burst_start;
    assign lane_burst_end[lane]   = held_burst_end;
  end

endmodule
