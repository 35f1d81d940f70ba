// Frontend sample port registers, placed against the frontend's east face
module sample_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,

  input  logic        fe_valid,
  input  logic [2:0]  fe_channel,
  input  logic [11:0] fe_i,
  input  logic [11:0] fe_q,
  input  logic        fe_on_time,
  input  logic        fe_burst_start,
  input  logic        fe_burst_end,

  output logic        sample_valid,
  output logic [2:0]  sample_channel,
  output logic [11:0] sample_i,
  output logic [11:0] sample_q,
  output logic        sample_on_time,
  output logic        sample_burst_start,
  output logic        sample_burst_end
);

  logic captured_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_valid     <= 1'b0;
      sample_channel     <= '0;
      sample_i           <= '0;
      sample_q           <= '0;
      sample_on_time     <= 1'b0;
      sample_burst_start <= 1'b0;
      sample_burst_end   <= 1'b0;
    end else begin
      captured_valid     <= fe_valid;
      sample_channel     <= fe_channel;
      sample_i           <= fe_i;
      sample_q           <= fe_q;
      sample_on_time     <= fe_on_time;
      sample_burst_start <= fe_burst_start;
      sample_burst_end   <= fe_burst_end;
    end
  end

  // Samples are dropped until every lane has cleared its memories. The gate
  // sits after the register to keep the short frontend-to-capture path clean.
  assign sample_valid = captured_valid & core_ready;

endmodule
