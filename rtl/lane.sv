// Lane partition: two channels of the ingress suppressor
//
// Samples enter through the port registers, are split by channel in the
// ingress, and each channel runs through its own analysis bank, band
// transform, synthesis bank and slicer, with the gain update shared by both.
// After every reset release the lane clears its five memories for 64 cycles
// before it takes a sample or a register access.
module lane #(
  parameter int TAPS = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_channel,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic        in_on_time,
  input  logic        in_burst_start,
  input  logic        in_burst_end,

  output logic        out_valid,
  output logic        out_channel,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic        out_on_time,
  output logic        out_burst_start,
  output logic        out_burst_end,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [6:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic [15:0] cfg_rdata,
  output logic        cfg_ready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Local reset
  logic local_rst_n;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (local_rst_n)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // Memory clearing
  logic       clear_active;
  logic [5:0] clear_address;

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      clear_active  <= 1'b1;
      clear_address <= '0;
    end else if (clear_active) begin
      clear_address <= clear_address + 6'd1;
      clear_active  <= clear_address != 6'd63;
    end
  end

  // Port registers
  logic        boundary_valid;
  logic        boundary_channel;
  logic [11:0] boundary_i;
  logic [11:0] boundary_q;
  logic        boundary_on_time;
  logic        boundary_burst_start;
  logic        boundary_burst_end;
  logic        boundary_cfg_valid;
  logic        boundary_cfg_write;
  logic [6:0]  boundary_cfg_addr;
  logic [15:0] boundary_cfg_wdata;

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      boundary_valid       <= 1'b0;
      boundary_channel     <= 1'b0;
      boundary_i           <= '0;
      boundary_q           <= '0;
      boundary_on_time     <= 1'b0;
      boundary_burst_start <= 1'b0;
      boundary_burst_end   <= 1'b0;
      boundary_cfg_valid   <= 1'b0;
      boundary_cfg_write   <= 1'b0;
      boundary_cfg_addr    <= '0;
      boundary_cfg_wdata   <= '0;
    end else begin
      boundary_valid       <= in_valid;
      boundary_channel     <= in_channel;
      boundary_i           <= in_i;
      boundary_q           <= in_q;
      boundary_on_time     <= in_on_time;
      boundary_burst_start <= in_burst_start;
      boundary_burst_end   <= in_burst_end;
      boundary_cfg_valid   <= cfg_valid;
      boundary_cfg_write   <= cfg_write;
      boundary_cfg_addr    <= cfg_addr;
      boundary_cfg_wdata   <= cfg_wdata;
    end
  end

  // Channel settings
  logic [1:0]       adapt_enable;
  logic [1:0][2:0]  default_modulation;
  logic [1:0][3:0]  mu_shift;
  logic [1:0][10:0] notch_floor;
  logic [1:0][7:0]  commit_threshold;
  logic [1:0][15:0] profile_window;

  // Profile push and status
  logic [1:0]       profile_push;
  logic [2:0]       profile_push_modulation;
  logic [15:0]      profile_push_start;
  logic [1:0][15:0] sample_count;
  logic [1:0][1:0]  profile_count;
  logic [1:0]       input_dropped;
  logic [1:0]       mark_lost;
  logic [1:0]       profile_missing;
  logic [1:0]       profile_expired;
  logic [1:0]       push_dropped;

  // Gain fetch
  logic        fetch_request;
  logic        fetch_channel;
  logic [3:0]  fetch_band;
  logic        fetch_done;
  logic [63:0] fetch_word;

  // Ingress to analysis
  logic [1:0]       sample_valid;
  logic [1:0][11:0] sample_i;
  logic [1:0][11:0] sample_q;
  logic [1:0]       sample_ready;

  // Ingress to slicers
  logic [1:0]      flag_on_time;
  logic [1:0]      flag_burst_start;
  logic [1:0]      flag_burst_end;
  logic [1:0][2:0] flag_modulation;
  logic [1:0]      flag_adapt;
  logic [1:0]      flag_pop;

  // Analysis to transform
  logic [1:0]       branch_ready;
  logic [1:0]       branch_valid;
  logic [1:0][3:0]  branch_index;
  logic [1:0][15:0] branch_x_i;
  logic [1:0][15:0] branch_x_q;
  logic [1:0][15:0] branch_e_i;
  logic [1:0][15:0] branch_e_q;

  // Transform to gain update
  logic [1:0]       bin_valid;
  logic [1:0][3:0]  bin_index;
  logic [1:0][15:0] bin_x_i;
  logic [1:0][15:0] bin_x_q;
  logic [1:0][15:0] bin_e_i;
  logic [1:0][15:0] bin_e_q;
  logic [1:0]       bin_ready;
  logic [1:0]       bin_late;

  // Gain update to transform
  logic [1:0]       gained_valid;
  logic [1:0][3:0]  gained_index;
  logic [1:0][15:0] gained_i;
  logic [1:0][15:0] gained_q;

  // Transform to synthesis
  logic [1:0]       values_free;
  logic [1:0]       synth_valid;
  logic [1:0][3:0]  synth_index;
  logic [1:0][15:0] synth_i;
  logic [1:0][15:0] synth_q;

  // Synthesis to slicer
  logic [1:0]       result_valid;
  logic [1:0][11:0] result_i;
  logic [1:0][11:0] result_q;
  logic [1:0]       result_ready;

  // Slicer to analysis
  logic [1:0]      error_valid;
  logic [1:0][7:0] error_i;
  logic [1:0][7:0] error_q;
  logic [1:0]      error_phase;

  // Slicer to gain update
  logic [1:0] marks_valid;
  logic [1:0] marks_start;
  logic [1:0] marks_end;
  logic [1:0] marks_end_first;
  logic [1:0] marks_adapt;

  // Slicer to egress
  logic [1:0]       slicer_valid;
  logic [1:0][11:0] slicer_i;
  logic [1:0][11:0] slicer_q;
  logic [1:0]       slicer_on_time;
  logic [1:0]       slicer_burst_start;
  logic [1:0]       slicer_burst_end;
  logic [1:0]       slicer_ready;

  lane_ingress #(
    .TAPS (TAPS)
  ) u_ingress (
    .clk                     (clk),
    .rst_n                   (local_rst_n),
    .clear_active            (clear_active),
    .in_valid                (boundary_valid),
    .in_channel              (boundary_channel),
    .in_i                    (boundary_i),
    .in_q                    (boundary_q),
    .in_on_time              (boundary_on_time),
    .in_burst_start          (boundary_burst_start),
    .in_burst_end            (boundary_burst_end),
    .sample_valid            (sample_valid),
    .sample_i                (sample_i),
    .sample_q                (sample_q),
    .sample_ready            (sample_ready),
    .flag_on_time            (flag_on_time),
    .flag_burst_start        (flag_burst_start),
    .flag_burst_end          (flag_burst_end),
    .flag_modulation         (flag_modulation),
    .flag_adapt              (flag_adapt),
    .flag_pop                (flag_pop),
    .default_modulation      (default_modulation),
    .profile_window          (profile_window),
    .profile_push            (profile_push),
    .profile_push_modulation (profile_push_modulation),
    .profile_push_start      (profile_push_start),
    .sample_count            (sample_count),
    .profile_count           (profile_count),
    .input_dropped           (input_dropped),
    .mark_lost               (mark_lost),
    .profile_missing         (profile_missing),
    .profile_expired         (profile_expired),
    .push_dropped            (push_dropped)
  );

  // Channel 0
  analysis_bank #(
    .TAPS (TAPS)
  ) u_analysis0 (
    .clk           (clk),
    .rst_n         (local_rst_n),
    .clear_active  (clear_active),
    .clear_address (clear_address),
    .sample_valid  (sample_valid[0]),
    .sample_i      (sample_i[0]),
    .sample_q      (sample_q[0]),
    .sample_ready  (sample_ready[0]),
    .error_valid   (error_valid[0]),
    .error_i       (error_i[0]),
    .error_q       (error_q[0]),
    .error_phase   (error_phase[0]),
    .branch_ready  (branch_ready[0]),
    .branch_valid  (branch_valid[0]),
    .branch_index  (branch_index[0]),
    .branch_x_i    (branch_x_i[0]),
    .branch_x_q    (branch_x_q[0]),
    .branch_e_i    (branch_e_i[0]),
    .branch_e_q    (branch_e_q[0])
  );

  band_transform u_transform0 (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .test_enable  (scan_en),
    .branch_ready (branch_ready[0]),
    .branch_valid (branch_valid[0]),
    .branch_index (branch_index[0]),
    .branch_x_i   (branch_x_i[0]),
    .branch_x_q   (branch_x_q[0]),
    .branch_e_i   (branch_e_i[0]),
    .branch_e_q   (branch_e_q[0]),
    .bin_valid    (bin_valid[0]),
    .bin_index    (bin_index[0]),
    .bin_x_i      (bin_x_i[0]),
    .bin_x_q      (bin_x_q[0]),
    .bin_e_i      (bin_e_i[0]),
    .bin_e_q      (bin_e_q[0]),
    .bin_ready    (bin_ready[0]),
    .bin_late     (bin_late[0]),
    .gained_valid (gained_valid[0]),
    .gained_index (gained_index[0]),
    .gained_i     (gained_i[0]),
    .gained_q     (gained_q[0]),
    .values_free  (values_free[0]),
    .synth_valid  (synth_valid[0]),
    .synth_index  (synth_index[0]),
    .synth_i      (synth_i[0]),
    .synth_q      (synth_q[0])
  );

  synthesis_bank #(
    .TAPS (TAPS)
  ) u_synthesis0 (
    .clk           (clk),
    .rst_n         (local_rst_n),
    .clear_active  (clear_active),
    .clear_address (clear_address),
    .synth_valid   (synth_valid[0]),
    .synth_index   (synth_index[0]),
    .synth_i       (synth_i[0]),
    .synth_q       (synth_q[0]),
    .values_free   (values_free[0]),
    .result_valid  (result_valid[0]),
    .result_i      (result_i[0]),
    .result_q      (result_q[0]),
    .result_ready  (result_ready[0])
  );

  slicer u_slicer0 (
    .clk              (clk),
    .rst_n            (local_rst_n),
    .result_valid     (result_valid[0]),
    .result_i         (result_i[0]),
    .result_q         (result_q[0]),
    .result_ready     (result_ready[0]),
    .flag_on_time     (flag_on_time[0]),
    .flag_burst_start (flag_burst_start[0]),
    .flag_burst_end   (flag_burst_end[0]),
    .flag_modulation  (flag_modulation[0]),
    .flag_adapt       (flag_adapt[0]),
    .flag_pop         (flag_pop[0]),
    .error_valid      (error_valid[0]),
    .error_i          (error_i[0]),
    .error_q          (error_q[0]),
    .error_phase      (error_phase[0]),
    .marks_valid      (marks_valid[0]),
    .marks_start      (marks_start[0]),
    .marks_end        (marks_end[0]),
    .marks_end_first  (marks_end_first[0]),
    .marks_adapt      (marks_adapt[0]),
    .out_valid        (slicer_valid[0]),
    .out_i            (slicer_i[0]),
    .out_q            (slicer_q[0]),
    .out_on_time      (slicer_on_time[0]),
    .out_burst_start  (slicer_burst_start[0]),
    .out_burst_end    (slicer_burst_end[0]),
    .out_ready        (slicer_ready[0])
  );

  // Channel 1
  analysis_bank #(
    .TAPS (TAPS)
  ) u_analysis1 (
    .clk           (clk),
    .rst_n         (local_rst_n),
    .clear_active  (clear_active),
    .clear_address (clear_address),
    .sample_valid  (sample_valid[1]),
    .sample_i      (sample_i[1]),
    .sample_q      (sample_q[1]),
    .sample_ready  (sample_ready[1]),
    .error_valid   (error_valid[1]),
    .error_i       (error_i[1]),
    .error_q       (error_q[1]),
    .error_phase   (error_phase[1]),
    .branch_ready  (branch_ready[1]),
    .branch_valid  (branch_valid[1]),
    .branch_index  (branch_index[1]),
    .branch_x_i    (branch_x_i[1]),
    .branch_x_q    (branch_x_q[1]),
    .branch_e_i    (branch_e_i[1]),
    .branch_e_q    (branch_e_q[1])
  );

  band_transform u_transform1 (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .test_enable  (scan_en),
    .branch_ready (branch_ready[1]),
    .branch_valid (branch_valid[1]),
    .branch_index (branch_index[1]),
    .branch_x_i   (branch_x_i[1]),
    .branch_x_q   (branch_x_q[1]),
    .branch_e_i   (branch_e_i[1]),
    .branch_e_q   (branch_e_q[1]),
    .bin_valid    (bin_valid[1]),
    .bin_index    (bin_index[1]),
    .bin_x_i      (bin_x_i[1]),
    .bin_x_q      (bin_x_q[1]),
    .bin_e_i      (bin_e_i[1]),
    .bin_e_q      (bin_e_q[1]),
    .bin_ready    (bin_ready[1]),
    .bin_late     (bin_late[1]),
    .gained_valid (gained_valid[1]),
    .gained_index (gained_index[1]),
    .gained_i     (gained_i[1]),
    .gained_q     (gained_q[1]),
    .values_free  (values_free[1]),
    .synth_valid  (synth_valid[1]),
    .synth_index  (synth_index[1]),
    .synth_i      (synth_i[1]),
    .synth_q      (synth_q[1])
  );

  synthesis_bank #(
    .TAPS (TAPS)
  ) u_synthesis1 (
    .clk           (clk),
    .rst_n         (local_rst_n),
    .clear_active  (clear_active),
    .clear_address (clear_address),
    .synth_valid   (synth_valid[1]),
    .synth_index   (synth_index[1]),
    .synth_i       (synth_i[1]),
    .synth_q       (synth_q[1]),
    .values_free   (values_free[1]),
    .result_valid  (result_valid[1]),
    .result_i      (result_i[1]),
    .result_q      (result_q[1]),
    .result_ready  (result_ready[1])
  );

  slicer u_slicer1 (
    .clk              (clk),
    .rst_n            (local_rst_n),
    .result_valid     (result_valid[1]),
    .result_i         (result_i[1]),
    .result_q         (result_q[1]),
    .result_ready     (result_ready[1]),
    .flag_on_time     (flag_on_time[1]),
    .flag_burst_start (flag_burst_start[1]),
    .flag_burst_end   (flag_burst_end[1]),
    .flag_modulation  (flag_modulation[1]),
    .flag_adapt       (flag_adapt[1]),
    .flag_pop         (flag_pop[1]),
    .error_valid      (error_valid[1]),
    .error_i          (error_i[1]),
    .error_q          (error_q[1]),
    .error_phase      (error_phase[1]),
    .marks_valid      (marks_valid[1]),
    .marks_start      (marks_start[1]),
    .marks_end        (marks_end[1]),
    .marks_end_first  (marks_end_first[1]),
    .marks_adapt      (marks_adapt[1]),
    .out_valid        (slicer_valid[1]),
    .out_i            (slicer_i[1]),
    .out_q            (slicer_q[1]),
    .out_on_time      (slicer_on_time[1]),
    .out_burst_start  (slicer_burst_start[1]),
    .out_burst_end    (slicer_burst_end[1]),
    .out_ready        (slicer_ready[1])
  );

  // Shared units
  gain_update #(
    .TAPS (TAPS)
  ) u_gain (
    .clk              (clk),
    .rst_n            (local_rst_n),
    .clear_active     (clear_active),
    .clear_address    (clear_address),
    .adapt_enable     (adapt_enable),
    .mu_shift         (mu_shift),
    .notch_floor      (notch_floor),
    .commit_threshold (commit_threshold),
    .bin_valid        (bin_valid),
    .bin_index        (bin_index),
    .bin_x_i          (bin_x_i),
    .bin_x_q          (bin_x_q),
    .bin_e_i          (bin_e_i),
    .bin_e_q          (bin_e_q),
    .bin_ready        (bin_ready),
    .bin_late         (bin_late),
    .gained_valid     (gained_valid),
    .gained_index     (gained_index),
    .gained_i         (gained_i),
    .gained_q         (gained_q),
    .marks_valid      (marks_valid),
    .marks_start      (marks_start),
    .marks_end        (marks_end),
    .marks_end_first  (marks_end_first),
    .marks_adapt      (marks_adapt),
    .fetch_request    (fetch_request),
    .fetch_channel    (fetch_channel),
    .fetch_band       (fetch_band),
    .fetch_done       (fetch_done),
    .fetch_word       (fetch_word)
  );

  lane_egress u_egress (
    .clk                (clk),
    .rst_n              (local_rst_n),
    .slicer_valid       (slicer_valid),
    .slicer_i           (slicer_i),
    .slicer_q           (slicer_q),
    .slicer_on_time     (slicer_on_time),
    .slicer_burst_start (slicer_burst_start),
    .slicer_burst_end   (slicer_burst_end),
    .slicer_ready       (slicer_ready),
    .out_valid          (out_valid),
    .out_channel        (out_channel),
    .out_i              (out_i),
    .out_q              (out_q),
    .out_on_time        (out_on_time),
    .out_burst_start    (out_burst_start),
    .out_burst_end      (out_burst_end)
  );

  lane_registers u_registers (
    .clk                     (clk),
    .rst_n                   (local_rst_n),
    .clear_active            (clear_active),
    .test_enable             (scan_en),
    .cfg_valid               (boundary_cfg_valid),
    .cfg_write               (boundary_cfg_write),
    .cfg_addr                (boundary_cfg_addr),
    .cfg_wdata               (boundary_cfg_wdata),
    .cfg_rdata               (cfg_rdata),
    .cfg_ready               (cfg_ready),
    .adapt_enable            (adapt_enable),
    .default_modulation      (default_modulation),
    .mu_shift                (mu_shift),
    .notch_floor             (notch_floor),
    .commit_threshold        (commit_threshold),
    .profile_window          (profile_window),
    .profile_push            (profile_push),
    .profile_push_modulation (profile_push_modulation),
    .profile_push_start      (profile_push_start),
    .sample_count            (sample_count),
    .profile_count           (profile_count),
    .input_dropped           (input_dropped),
    .mark_lost               (mark_lost),
    .profile_missing         (profile_missing),
    .profile_expired         (profile_expired),
    .push_dropped            (push_dropped),
    .fetch_request           (fetch_request),
    .fetch_channel           (fetch_channel),
    .fetch_band              (fetch_band),
    .fetch_done              (fetch_done),
    .fetch_word              (fetch_word)
  );

endmodule
