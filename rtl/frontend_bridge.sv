// APB to frontend register port bridge
//
// An access loads the frontend's register port for exactly one pclk cycle.
// The bridge's reset is presetn through two pclk stages on both edges, so a
// presetn pulse never cuts reg_sel short: an access already launched finishes
// with its own address and data, and a later one is not launched.
module frontend_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        start,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [15:0] write_data,

  output logic        reg_sel,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata
);

  // Bridge reset
  // The synchronizer has no reset of its own, because its assertion must
  // reach the bridge on a pclk edge.
  logic presetn_synced;
  logic bridge_rst_n;

  sync_cell u_reset_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .data_in  (presetn),
    .data_out (presetn_synced)
  );

  assign bridge_rst_n = test_mode ? presetn : presetn_synced;

  // Access strobes
  logic select_pulse;
  logic write_pulse;

  always_ff @(posedge pclk or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      select_pulse <= 1'b0;
      write_pulse  <= 1'b0;
    end else begin
      select_pulse <= start;
      write_pulse  <= start & write;
    end
  end

  // Scan shift toggles these flops, so test mode keeps the frontend unselected
  assign reg_sel   = select_pulse & ~test_mode;
  assign reg_write = write_pulse & ~test_mode;

  // Address and data, without reset
  logic hold_clk;

  clock_gate u_hold_gate (
    .clk         (pclk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    reg_addr  <= address;
    reg_wdata <= write_data;
  end

endmodule
