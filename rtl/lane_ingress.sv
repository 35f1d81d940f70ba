// Lane ingress: splits the lane's samples by channel
module lane_ingress #(
  parameter int TAPS = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear_active,

  input  logic             in_valid,
  input  logic             in_channel,
  input  logic [11:0]      in_i,
  input  logic [11:0]      in_q,
  input  logic             in_on_time,
  input  logic             in_burst_start,
  input  logic             in_burst_end,

  output logic [1:0]       sample_valid,
  output logic [1:0][11:0] sample_i,
  output logic [1:0][11:0] sample_q,
  input  logic [1:0]       sample_ready,

  output logic [1:0]       flag_on_time,
  output logic [1:0]       flag_burst_start,
  output logic [1:0]       flag_burst_end,
  output logic [1:0][2:0]  flag_modulation,
  output logic [1:0]       flag_adapt,
  input  logic [1:0]       flag_pop,

  input  logic [1:0][2:0]  default_modulation,
  input  logic [1:0][15:0] profile_window,
  input  logic [1:0]       profile_push,
  input  logic [2:0]       profile_push_modulation,
  input  logic [15:0]      profile_push_start,

  output logic [1:0][15:0] sample_count,
  output logic [1:0][1:0]  profile_count,
  output logic [1:0]       input_dropped,
  output logic [1:0]       mark_lost,
  output logic [1:0]       profile_missing,
  output logic [1:0]       profile_expired,
  output logic [1:0]       push_dropped
);

  ingress_channel #(
    .TAPS (TAPS)
  ) u_channel0 (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .clear_active            (clear_active),
    .arrival_valid           (in_valid & ~in_channel),
    .arrival_i               (in_i),
    .arrival_q               (in_q),
    .arrival_on_time         (in_on_time),
    .arrival_burst_start     (in_burst_start),
    .arrival_burst_end       (in_burst_end),
    .sample_valid            (sample_valid[0]),
    .sample_i                (sample_i[0]),
    .sample_q                (sample_q[0]),
    .sample_ready            (sample_ready[0]),
    .flag_on_time            (flag_on_time[0]),
    .flag_burst_start        (flag_burst_start[0]),
    .flag_burst_end          (flag_burst_end[0]),
    .flag_modulation         (flag_modulation[0]),
    .flag_adapt              (flag_adapt[0]),
    .flag_pop                (flag_pop[0]),
    .default_modulation      (default_modulation[0]),
    .profile_window          (profile_window[0]),
    .profile_push            (profile_push[0]),
    .profile_push_modulation (profile_push_modulation),
    .profile_push_start      (profile_push_start),
    .sample_count            (sample_count[0]),
    .profile_count           (profile_count[0]),
    .input_dropped           (input_dropped[0]),
    .mark_lost               (mark_lost[0]),
    .profile_missing         (profile_missing[0]),
    .profile_expired         (profile_expired[0]),
    .push_dropped            (push_dropped[0])
  );

  ingress_channel #(
    .TAPS (TAPS)
  ) u_channel1 (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .clear_active            (clear_active),
    .arrival_valid           (in_valid & in_channel),
    .arrival_i               (in_i),
    .arrival_q               (in_q),
    .arrival_on_time         (in_on_time),
    .arrival_burst_start     (in_burst_start),
    .arrival_burst_end       (in_burst_end),
    .sample_valid            (sample_valid[1]),
    .sample_i                (sample_i[1]),
    .sample_q                (sample_q[1]),
    .sample_ready            (sample_ready[1]),
    .flag_on_time            (flag_on_time[1]),
    .flag_burst_start        (flag_burst_start[1]),
    .flag_burst_end          (flag_burst_end[1]),
    .flag_modulation         (flag_modulation[1]),
    .flag_adapt              (flag_adapt[1]),
    .flag_pop                (flag_pop[1]),
    .default_modulation      (default_modulation[1]),
    .profile_window          (profile_window[1]),
    .profile_push            (profile_push[1]),
    .profile_push_modulation (profile_push_modulation),
    .profile_push_start      (profile_push_start),
    .sample_count            (sample_count[1]),
    .profile_count           (profile_count[1]),
    .input_dropped           (input_dropped[1]),
    .mark_lost               (mark_lost[1]),
    .profile_missing         (profile_missing[1]),
    .profile_expired         (profile_expired[1]),
    .push_dropped            (push_dropped[1])
  );

endmodule
