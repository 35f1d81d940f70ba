// Port list of the frontend macro, a black box in the RTL
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off UNDRIVEN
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
endmodule
// verilator lint_on UNDRIVEN
// verilator lint_on UNUSEDSIGNAL
