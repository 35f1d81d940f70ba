// 64x64 single-port SRAM with registered read data
module sram_64x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        select,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  logic [63:0] macro_dout;

  // DLY tied high as the datasheet asks; BIST port parked
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (select),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (6'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // The slow-corner access time leaves no room for logic after the macro,
  // so the output is registered right at its pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_dout;
    end
  end

endmodule
