// Simulation model of the frontend macro
module frontend (
  input  logic        clk,
  output logic        fe_valid,
  output logic [2:0]  fe_channel,
  output logic [11:0] fe_i,
  output logic [11:0] fe_q,
  output logic        fe_on_time,
  output logic        fe_burst_start,
  output logic        fe_burst_end,
  input  logic        reg_clk,
  input  logic        reg_sel,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata
);

  logic [15:0] registers [256];

  // Sample port
  always @(posedge clk) begin
    {fe_burst_end, fe_burst_start, fe_on_time, fe_valid, fe_channel, fe_q, fe_i} <= bench_pkg::frontend_word;
  end

  // Register port
  always @(posedge reg_clk) begin
    if (reg_sel || reg_write) begin
      bench_pkg::frontend_strobes++;
    end

    if (reg_sel && reg_write) begin
      registers[reg_addr] <= reg_wdata;
      bench_pkg::frontend_writes++;
      bench_pkg::frontend_write_address = reg_addr;
      bench_pkg::frontend_write_data = reg_wdata;
    end

    if (reg_sel && !reg_write) begin
      reg_rdata <= registers[reg_addr];
    end else begin
      reg_rdata <= bench_pkg::FRONTEND_IDLE_RDATA;
    end
  end

endmodule
