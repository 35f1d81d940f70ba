// APB3 slave for the global registers and the register windows
//
// A transfer starts when apb_sel is seen in the idle state and ends with a
// one-cycle apb_ready. pclk registers answer with no wait state, the
// frontend window after one wait state through the bridge, and clk-domain
// registers through the configuration crossing. A clk-domain access fails
// at once while core_ready is 0, and as soon as core_ready falls while it
// waits for the crossing.
module apb_registers (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        apb_sel,
  input  logic        apb_write,
  input  logic [11:2] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  input  logic        core_ready,

  output logic        frontend_start,
  input  logic [15:0] frontend_rdata,

  output logic        crossing_valid,
  input  logic        crossing_done,
  input  logic [15:0] crossing_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h5355_0100;

  // Core ready (from clk)
  logic core_ready_synced;

  sync_cell u_ready_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .data_in  (core_ready),
    .data_out (core_ready_synced)
  );

  // Address decode
  logic id_hit;
  logic scratch_hit;
  logic status_hit;
  logic overflow_hit;
  logic frontend_hit;
  logic crossing_hit;
  logic unmapped;

  assign id_hit       = apb_addr == 10'h000;
  assign scratch_hit  = apb_addr == 10'h001;
  assign status_hit   = apb_addr == 10'h002;
  assign overflow_hit = apb_addr == 10'h040;
  assign frontend_hit = apb_addr[11:10] == 2'b01;
  assign crossing_hit = overflow_hit | apb_addr[11];
  assign unmapped     = ~(id_hit | scratch_hit | status_hit | frontend_hit | crossing_hit);

  // Transfer control
  // The two startup states let the core_ready and acknowledge synchronizers
  // refill after presetn, so that the first transfer sees their true values.
  typedef enum logic [2:0] {
    STARTUP_FIRST,
    STARTUP_SECOND,
    IDLE,
    FRONTEND,
    CROSSING,
    DONE
  } state_t;

  logic [31:0] global_rdata;
  state_t      state;
  state_t      state_next;
  logic        complete;
  logic        error_next;
  logic [31:0] rdata_next;
  logic        accept;

  assign accept = (state == IDLE) & apb_sel;

  always_comb begin
    state_next = state;
    error_next = 1'b0;
    rdata_next = 32'b0;
    case (state)
      STARTUP_FIRST: begin
        state_next = STARTUP_SECOND;
      end
      STARTUP_SECOND: begin
        state_next = IDLE;
      end
      IDLE: begin
        if (apb_sel) begin
          if (frontend_hit) begin
            state_next = FRONTEND;
          end else if (crossing_hit && core_ready_synced) begin
            state_next = CROSSING;
          end else begin
            state_next = DONE;
            error_next = unmapped | crossing_hit;
            rdata_next = global_rdata;
          end
        end
      end
      FRONTEND: begin
        state_next = DONE;
      end
      CROSSING: begin
        if (crossing_done) begin
          state_next = DONE;
          rdata_next = {16'b0, crossing_rdata};
        end else if (!core_ready_synced) begin
          state_next = DONE;
          error_next = 1'b1;
        end
      end
      // DONE and the unused codes
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign complete       = state_next == DONE;
  assign frontend_start = accept & frontend_hit;
  assign crossing_valid = (state == CROSSING) & core_ready_synced;

  // pclk registers
  logic [31:0] scratch;
  logic        scratch_clk;

  // The gate stays open in reset, so that the reset value is clocked in even
  // where the reset synchronizer's output never falls (a simulator's random
  // start at 0)
  clock_gate u_scratch_gate (
    .clk         (pclk),
    .enable      ((accept & apb_write & scratch_hit) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= apb_wdata;
    end
  end

  always_comb begin
    global_rdata = 32'b0;
    if (id_hit) begin
      global_rdata = BLOCK_ID;
    end
    if (scratch_hit) begin
      global_rdata = scratch;
    end
    if (status_hit) begin
      global_rdata = {31'b0, core_ready_synced};
    end
  end

  // Response registers
  logic        frontend_read;
  logic [31:0] rdata_held;
  logic        rdata_clk;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= STARTUP_FIRST;
      apb_ready     <= 1'b0;
      apb_slverr    <= 1'b0;
      frontend_read <= 1'b0;
    end else begin
      state         <= state_next;
      apb_ready     <= complete;
      apb_slverr    <= complete & error_next;
      frontend_read <= (state == FRONTEND) & ~apb_write;
    end
  end

  clock_gate u_rdata_gate (
    .clk         (pclk),
    .enable      (complete),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_held <= '0;
    end else begin
      rdata_held <= rdata_next;
    end
  end

  // A frontend read returns reg_rdata straight from the frontend, which
  // drives it 4.0 ns after the edge that ends the access cycle.
  assign apb_rdata = frontend_read ? {16'b0, frontend_rdata} : rdata_held;

endmodule
