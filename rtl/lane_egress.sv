// Lane egress: merges the two slicers onto the lane's out port
//
// The two channels take turns, and a channel that has nothing to send
// leaves its turn to the other. The lane sends at most one sample in four
// cycles, because the top's merge serves each of the four lanes once in
// four cycles when all of them are busy and its lane queues hold only four
// samples. The offer to each slicer is a register, so a slicer sees ready
// one cycle after the channel was chosen.
module lane_egress (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [1:0]       slicer_valid,
  input  logic [1:0][11:0] slicer_i,
  input  logic [1:0][11:0] slicer_q,
  input  logic [1:0]       slicer_on_time,
  input  logic [1:0]       slicer_burst_start,
  input  logic [1:0]       slicer_burst_end,
  output logic [1:0]       slicer_ready,

  output logic             out_valid,
  output logic             out_channel,
  output logic [11:0]      out_i,
  output logic [11:0]      out_q,
  output logic             out_on_time,
  output logic             out_burst_start,
  output logic             out_burst_end
);

  localparam int SPACING = 4;

  logic       transfer;
  logic       source;
  logic       turn;
  logic       choice;
  logic [1:0] quiet;

  assign transfer = |(slicer_valid & slicer_ready);
  assign source = slicer_ready[1];

  // Offer the channel whose turn it is, or the other if only that one waits
  assign choice = slicer_valid[turn] ? turn : slicer_valid[~turn] ? ~turn : turn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slicer_ready <= '0;
      turn         <= 1'b0;
      quiet        <= '0;
    end else if (transfer) begin
      slicer_ready <= '0;
      turn         <= ~source;
      quiet        <= 2'(SPACING - 1);
    end else if (quiet > 2'd1) begin
      slicer_ready <= '0;
      quiet        <= quiet - 2'd1;
    end else begin
      slicer_ready <= choice ? 2'b10 : 2'b01;
      quiet        <= '0;
    end
  end

  // Output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid       <= 1'b0;
      out_channel     <= 1'b0;
      out_i           <= '0;
      out_q           <= '0;
      out_on_time     <= 1'b0;
      out_burst_start <= 1'b0;
      out_burst_end   <= 1'b0;
    end else begin
      out_valid <= transfer;
      if (transfer) begin
        out_channel     <= source;
        out_i           <= slicer_i[source];
        out_q           <= slicer_q[source];
        out_on_time     <= slicer_on_time[source];
        out_burst_start <= slicer_burst_start[source];
        out_burst_end   <= slicer_burst_end[source];
      end
    end
  end

endmodule
