// Configuration crossing between the APB block and the clk domain
//
// The pclk side loads its holding registers and raises request. The clk side
// synchronizes it, performs the access on the lane's cfg port or on
// MERGE_OVERFLOW, holds the read data and raises acknowledge, and lowers it
// once request has fallen. The clk side also counts the 80 cycles after its
// reset that make core_ready.
module config_crossing (
  input  logic             pclk,
  input  logic             pclk_rst_n,
  input  logic             clk,
  input  logic             clk_rst_n,
  input  logic             scan_en,

  input  logic             access_valid,
  input  logic             access_lane,
  input  logic [1:0]       access_index,
  input  logic [6:0]       access_address,
  input  logic             access_write,
  input  logic [15:0]      access_wdata,
  output logic             access_done,
  output logic [15:0]      access_rdata,

  output logic [3:0]       cfg_valid,
  output logic             cfg_write,
  output logic [6:0]       cfg_addr,
  output logic [15:0]      cfg_wdata,
  input  logic [3:0][15:0] cfg_rdata,
  input  logic [3:0]       cfg_ready,

  input  logic [3:0]       overflow,
  output logic [3:0]       overflow_clear,

  output logic             core_ready
);

  // Request (pclk)
  logic request;
  logic acknowledge;
  logic acknowledge_synced;
  logic raise;

  sync_cell u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (pclk_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  assign raise       = access_valid & ~request & ~acknowledge_synced;
  assign access_done = request & acknowledge_synced;

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      request <= 1'b0;
    end else if (raise) begin
      request <= 1'b1;
    end else if (!access_valid || acknowledge_synced) begin
      request <= 1'b0;
    end
  end

  // Holding registers (pclk)
  // They have no reset, because the clk side may still catch a request that
  // presetn has cut short and must then find its own address and data.
  logic        hold_clk;
  logic        hold_lane;
  logic [1:0]  hold_index;
  logic [6:0]  hold_address;
  logic        hold_write;
  logic [15:0] hold_wdata;

  clock_gate u_hold_gate (
    .clk         (pclk),
    .enable      (raise),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_lane    <= access_lane;
    hold_index   <= access_index;
    hold_address <= access_address;
    hold_write   <= access_write;
    hold_wdata   <= access_wdata;
  end

  // Request detection (clk)
  // After a clk reset, or when request falls during an access because of
  // presetn, the clk side waits to see request low (fresh) before it takes
  // a new one. The synchronizer reads 0 for two cycles after the reset, so
  // request low only counts once core_ready is set. An access whose request
  // fell while it ran completes without acknowledge, so it is never taken
  // for a later transfer.
  logic request_synced;
  logic fresh;
  logic busy;
  logic overflow_access;
  logic start;
  logic finish;

  sync_cell u_request_sync (
    .clk      (clk),
    .rst_n    (clk_rst_n),
    .data_in  (request),
    .data_out (request_synced)
  );

  assign start  = ~busy & request_synced & fresh & ~(|cfg_ready);
  assign finish = busy & (overflow_access | (|(cfg_valid & cfg_ready)));

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      fresh       <= 1'b0;
      busy        <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_synced && core_ready) begin
        fresh <= 1'b1;
      end else if (start) begin
        fresh <= 1'b0;
      end

      if (start) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end

      if (finish && !fresh) begin
        acknowledge <= 1'b1;
      end else if (!request_synced) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Access registers (clk)
  logic access_clk;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      overflow_access <= 1'b0;
      cfg_write       <= 1'b0;
      cfg_addr        <= '0;
      cfg_wdata       <= '0;
    end else begin
      overflow_access <= ~hold_lane;
      cfg_write       <= hold_write;
      cfg_addr        <= hold_address;
      cfg_wdata       <= hold_wdata;
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      cfg_valid <= '0;
    end else if (start) begin
      for (int lane = 0; lane < 4; lane++) begin
        cfg_valid[lane] <= hold_lane & (hold_index == 2'(lane));
      end
    end else if (finish) begin
      cfg_valid <= '0;
    end
  end

  // MERGE_OVERFLOW is write-one-to-clear
  assign overflow_clear = (busy & overflow_access & cfg_write) ? cfg_wdata[3:0] : 4'b0;

  // Read data, held without reset until the next access
  logic [15:0] answer;
  logic        answer_clk;

  always_comb begin
    answer = overflow_access ? {12'b0, overflow} : 16'b0;
    for (int lane = 0; lane < 4; lane++) begin
      answer = answer | (cfg_valid[lane] ? cfg_rdata[lane] : 16'b0);
    end
  end

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    access_rdata <= answer;
  end

  // Core ready
  // 80 cycles cover the lanes' own reset synchronizers and their 64
  // clearing cycles with margin.
  logic [6:0] ready_count;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      ready_count <= '0;
      core_ready  <= 1'b0;
    end else if (!core_ready) begin
      ready_count <= ready_count + 7'd1;
      core_ready  <= ready_count == 7'd79;
    end
  end

endmodule
