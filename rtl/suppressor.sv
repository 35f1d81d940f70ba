// Upstream ingress suppressor, top level
module suppressor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  // The frontend bridge samples presetn as data through its own synchronizer,
  // while every other pclk register takes it as an asynchronous reset.
  // verilator lint_off SYNCASYNCNET
  input  logic        presetn,
  // verilator lint_on SYNCASYNCNET

  input  logic        apb_sel,
  // The slave starts a transfer on apb_sel alone and ends it with its own
  // registered apb_ready, so apb_enable carries no information for it.
  // verilator lint_off UNUSEDSIGNAL
  input  logic        apb_enable,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        apb_write,
  // Byte address bits 1:0 are ignored, and scan inputs 3:0 feed the top's
  // own chains, which are stitched after placement.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0] scan_out,

  output logic        dm_valid,
  output logic [2:0]  dm_channel,
  output logic [11:0] dm_i,
  output logic [11:0] dm_q,
  output logic        dm_on_time,
  output logic        dm_burst_start,
  output logic        dm_burst_end
);

  // Resets
  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // Frontend
  logic        fe_valid;
  logic [2:0]  fe_channel;
  logic [11:0] fe_i;
  logic [11:0] fe_q;
  logic        fe_on_time;
  logic        fe_burst_start;
  logic        fe_burst_end;
  logic        reg_sel;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;

  frontend u_frontend (
    .clk            (clk),
    .fe_valid       (fe_valid),
    .fe_channel     (fe_channel),
    .fe_i           (fe_i),
    .fe_q           (fe_q),
    .fe_on_time     (fe_on_time),
    .fe_burst_start (fe_burst_start),
    .fe_burst_end   (fe_burst_end),
    .reg_clk        (pclk),
    .reg_sel        (reg_sel),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  // Capture and distribution
  logic        core_ready;
  logic        sample_valid;
  logic [2:0]  sample_channel;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        sample_on_time;
  logic        sample_burst_start;
  logic        sample_burst_end;

  sample_capture u_capture (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .core_ready         (core_ready),
    .fe_valid           (fe_valid),
    .fe_channel         (fe_channel),
    .fe_i               (fe_i),
    .fe_q               (fe_q),
    .fe_on_time         (fe_on_time),
    .fe_burst_start     (fe_burst_start),
    .fe_burst_end       (fe_burst_end),
    .sample_valid       (sample_valid),
    .sample_channel     (sample_channel),
    .sample_i           (sample_i),
    .sample_q           (sample_q),
    .sample_on_time     (sample_on_time),
    .sample_burst_start (sample_burst_start),
    .sample_burst_end   (sample_burst_end)
  );

  logic [3:0]       lane_in_valid;
  logic [3:0]       lane_in_channel;
  logic [3:0][11:0] lane_in_i;
  logic [3:0][11:0] lane_in_q;
  logic [3:0]       lane_in_on_time;
  logic [3:0]       lane_in_burst_start;
  logic [3:0]       lane_in_burst_end;

  lane_distribute u_distribute (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .sample_valid       (sample_valid),
    .sample_channel     (sample_channel),
    .sample_i           (sample_i),
    .sample_q           (sample_q),
    .sample_on_time     (sample_on_time),
    .sample_burst_start (sample_burst_start),
    .sample_burst_end   (sample_burst_end),
    .lane_valid         (lane_in_valid),
    .lane_channel       (lane_in_channel),
    .lane_i             (lane_in_i),
    .lane_q             (lane_in_q),
    .lane_on_time       (lane_in_on_time),
    .lane_burst_start   (lane_in_burst_start),
    .lane_burst_end     (lane_in_burst_end)
  );

  // Lanes
  logic [3:0]       lane_out_valid;
  logic [3:0]       lane_out_channel;
  logic [3:0][11:0] lane_out_i;
  logic [3:0][11:0] lane_out_q;
  logic [3:0]       lane_out_on_time;
  logic [3:0]       lane_out_burst_start;
  logic [3:0]       lane_out_burst_end;
  logic [3:0]       cfg_valid;
  logic             cfg_write;
  logic [6:0]       cfg_addr;
  logic [15:0]      cfg_wdata;
  logic [3:0][15:0] cfg_rdata;
  logic [3:0]       cfg_ready;

  lane u_lane0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .in_valid        (lane_in_valid[0]),
    .in_channel      (lane_in_channel[0]),
    .in_i            (lane_in_i[0]),
    .in_q            (lane_in_q[0]),
    .in_on_time      (lane_in_on_time[0]),
    .in_burst_start  (lane_in_burst_start[0]),
    .in_burst_end    (lane_in_burst_end[0]),
    .out_valid       (lane_out_valid[0]),
    .out_channel     (lane_out_channel[0]),
    .out_i           (lane_out_i[0]),
    .out_q           (lane_out_q[0]),
    .out_on_time     (lane_out_on_time[0]),
    .out_burst_start (lane_out_burst_start[0]),
    .out_burst_end   (lane_out_burst_end[0]),
    .cfg_valid       (cfg_valid[0]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata[0]),
    .cfg_ready       (cfg_ready[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  lane u_lane1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .in_valid        (lane_in_valid[1]),
    .in_channel      (lane_in_channel[1]),
    .in_i            (lane_in_i[1]),
    .in_q            (lane_in_q[1]),
    .in_on_time      (lane_in_on_time[1]),
    .in_burst_start  (lane_in_burst_start[1]),
    .in_burst_end    (lane_in_burst_end[1]),
    .out_valid       (lane_out_valid[1]),
    .out_channel     (lane_out_channel[1]),
    .out_i           (lane_out_i[1]),
    .out_q           (lane_out_q[1]),
    .out_on_time     (lane_out_on_time[1]),
    .out_burst_start (lane_out_burst_start[1]),
    .out_burst_end   (lane_out_burst_end[1]),
    .cfg_valid       (cfg_valid[1]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata[1]),
    .cfg_ready       (cfg_ready[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  lane u_lane2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .in_valid        (lane_in_valid[2]),
    .in_channel      (lane_in_channel[2]),
    .in_i            (lane_in_i[2]),
    .in_q            (lane_in_q[2]),
    .in_on_time      (lane_in_on_time[2]),
    .in_burst_start  (lane_in_burst_start[2]),
    .in_burst_end    (lane_in_burst_end[2]),
    .out_valid       (lane_out_valid[2]),
    .out_channel     (lane_out_channel[2]),
    .out_i           (lane_out_i[2]),
    .out_q           (lane_out_q[2]),
    .out_on_time     (lane_out_on_time[2]),
    .out_burst_start (lane_out_burst_start[2]),
    .out_burst_end   (lane_out_burst_end[2]),
    .cfg_valid       (cfg_valid[2]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata[2]),
    .cfg_ready       (cfg_ready[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  lane u_lane3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .in_valid        (lane_in_valid[3]),
    .in_channel      (lane_in_channel[3]),
    .in_i            (lane_in_i[3]),
    .in_q            (lane_in_q[3]),
    .in_on_time      (lane_in_on_time[3]),
    .in_burst_start  (lane_in_burst_start[3]),
    .in_burst_end    (lane_in_burst_end[3]),
    .out_valid       (lane_out_valid[3]),
    .out_channel     (lane_out_channel[3]),
    .out_i           (lane_out_i[3]),
    .out_q           (lane_out_q[3]),
    .out_on_time     (lane_out_on_time[3]),
    .out_burst_start (lane_out_burst_start[3]),
    .out_burst_end   (lane_out_burst_end[3]),
    .cfg_valid       (cfg_valid[3]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata[3]),
    .cfg_ready       (cfg_ready[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16])
  );

  // The top's own chains are stitched after placement
  assign scan_out[3:0] = 4'b0;

  // Merge
  logic [3:0] overflow;
  logic [3:0] overflow_clear;

  lane_merge u_merge (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .lane_valid       (lane_out_valid),
    .lane_channel     (lane_out_channel),
    .lane_i           (lane_out_i),
    .lane_q           (lane_out_q),
    .lane_on_time     (lane_out_on_time),
    .lane_burst_start (lane_out_burst_start),
    .lane_burst_end   (lane_out_burst_end),
    .overflow_clear   (overflow_clear),
    .overflow         (overflow),
    .dm_valid         (dm_valid),
    .dm_channel       (dm_channel),
    .dm_i             (dm_i),
    .dm_q             (dm_q),
    .dm_on_time       (dm_on_time),
    .dm_burst_start   (dm_burst_start),
    .dm_burst_end     (dm_burst_end)
  );

  // Registers
  logic        frontend_start;
  logic        crossing_valid;
  logic        crossing_done;
  logic [15:0] crossing_rdata;

  apb_registers u_apb (
    .pclk           (pclk),
    .rst_n          (apb_rst_n),
    .scan_en        (scan_en),
    .apb_sel        (apb_sel),
    .apb_write      (apb_write),
    .apb_addr       (apb_addr[11:2]),
    .apb_wdata      (apb_wdata),
    .apb_rdata      (apb_rdata),
    .apb_ready      (apb_ready),
    .apb_slverr     (apb_slverr),
    .core_ready     (core_ready),
    .frontend_start (frontend_start),
    .frontend_rdata (reg_rdata),
    .crossing_valid (crossing_valid),
    .crossing_done  (crossing_done),
    .crossing_rdata (crossing_rdata)
  );

  frontend_bridge u_bridge (
    .pclk       (pclk),
    .presetn    (presetn),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .start      (frontend_start),
    .write      (apb_write),
    .address    (apb_addr[9:2]),
    .write_data (apb_wdata[15:0]),
    .reg_sel    (reg_sel),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata)
  );

  config_crossing u_crossing (
    .pclk           (pclk),
    .pclk_rst_n     (apb_rst_n),
    .clk            (clk),
    .clk_rst_n      (core_rst_n),
    .scan_en        (scan_en),
    .access_valid   (crossing_valid),
    .access_lane    (apb_addr[11]),
    .access_index   (apb_addr[10:9]),
    .access_address (apb_addr[8:2]),
    .access_write   (apb_write),
    .access_wdata   (apb_wdata[15:0]),
    .access_done    (crossing_done),
    .access_rdata   (crossing_rdata),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .cfg_ready      (cfg_ready),
    .overflow       (overflow),
    .overflow_clear (overflow_clear),
    .core_ready     (core_ready)
  );

endmodule
