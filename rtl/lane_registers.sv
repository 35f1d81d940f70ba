// Lane registers on the cfg port
//
// Each request on the four-phase cfg port is performed once, when cfg_valid
// is first seen high outside memory clearing, and cfg_ready then stays high
// until cfg_valid falls. A GAIN_SELECT write also fetches the selected gains
// word from gain_update and completes only when the word has arrived.
module lane_registers (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear_active,
  input  logic             test_enable,

  input  logic             cfg_valid,
  input  logic             cfg_write,
  input  logic [6:0]       cfg_addr,
  input  logic [15:0]      cfg_wdata,
  output logic [15:0]      cfg_rdata,
  output logic             cfg_ready,

  output logic [1:0]       adapt_enable,
  output logic [1:0][2:0]  default_modulation,
  output logic [1:0][3:0]  mu_shift,
  output logic [1:0][10:0] notch_floor,
  output logic [1:0][7:0]  commit_threshold,
  output logic [1:0][15:0] profile_window,

  output logic [1:0]       profile_push,
  output logic [2:0]       profile_push_modulation,
  output logic [15:0]      profile_push_start,

  input  logic [1:0][15:0] sample_count,
  input  logic [1:0][1:0]  profile_count,
  input  logic [1:0]       input_dropped,
  input  logic [1:0]       mark_lost,
  input  logic [1:0]       profile_missing,
  input  logic [1:0]       profile_expired,
  input  logic [1:0]       push_dropped,

  output logic             fetch_request,
  output logic             fetch_channel,
  output logic [3:0]       fetch_band,
  input  logic             fetch_done,
  input  logic [63:0]      fetch_word
);

  localparam logic [15:0] LANE_ID = 16'h1A4E;

  localparam logic [4:0] CTRL             = 5'h00;
  localparam logic [4:0] MU               = 5'h01;
  localparam logic [4:0] NOTCH_FLOOR      = 5'h02;
  localparam logic [4:0] COMMIT_THRESHOLD = 5'h03;
  localparam logic [4:0] PROFILE_START    = 5'h04;
  localparam logic [4:0] PROFILE_PUSH     = 5'h05;
  localparam logic [4:0] PROFILE_STATUS   = 5'h06;
  localparam logic [4:0] SAMPLE_COUNT     = 5'h07;
  localparam logic [4:0] PROFILE_WINDOW   = 5'h08;
  localparam logic [4:0] GAIN_SELECT      = 5'h09;
  localparam logic [4:0] GAIN_WORKING_I   = 5'h0A;
  localparam logic [4:0] GAIN_WORKING_Q   = 5'h0B;
  localparam logic [4:0] GAIN_COMMITTED_I = 5'h0C;
  localparam logic [4:0] GAIN_COMMITTED_Q = 5'h0D;
  localparam logic [4:0] BAND_POWER       = 5'h0E;

  localparam logic [6:0] LANE_STATUS_ADDRESS = 7'h40;
  localparam logic [6:0] LANE_ID_ADDRESS     = 7'h41;

  // Handshake
  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] FETCH = 2'd1;
  localparam logic [1:0] DONE  = 2'd2;

  logic [1:0] state;
  logic       access;
  logic       channel;
  logic [4:0] offset;
  logic       lane_wide;

  assign access = (state == IDLE) & cfg_valid & ~clear_active;
  assign channel = cfg_addr[5];
  assign offset = cfg_addr[4:0];
  assign lane_wide = cfg_addr[6];

  // Write strobes
  logic [1:0] write_channel;
  logic       write_lane_status;

  assign write_channel[0] = access & cfg_write & ~lane_wide & ~channel;
  assign write_channel[1] = access & cfg_write & ~lane_wide & channel;
  assign write_lane_status = access & cfg_write & (cfg_addr == LANE_STATUS_ADDRESS);

  // Channel settings
  logic [1:0][15:0] profile_start;
  logic [1:0][3:0]  gain_select;
  logic [1:0][2:0]  profile_flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt_enable       <= 2'b11;
      default_modulation <= '0;
      mu_shift           <= {2{4'd6}};
      notch_floor        <= {2{11'd64}};
      commit_threshold   <= {2{8'd8}};
      profile_start      <= '0;
      profile_window     <= {2{16'd256}};
      gain_select        <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (write_channel[c]) begin
          case (offset)
            CTRL: begin
              adapt_enable[c]       <= cfg_wdata[0];
              default_modulation[c] <= cfg_wdata[3:1];
            end
            MU:               mu_shift[c]         <= cfg_wdata[3:0];
            NOTCH_FLOOR:      notch_floor[c]      <= cfg_wdata[10:0];
            COMMIT_THRESHOLD: commit_threshold[c] <= cfg_wdata[7:0];
            PROFILE_START:    profile_start[c]    <= cfg_wdata;
            PROFILE_WINDOW:   profile_window[c]   <= cfg_wdata;
            GAIN_SELECT:      gain_select[c]      <= cfg_wdata[3:0];
            default: ;
          endcase
        end
      end
    end
  end

  // Profile push
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      profile_push            <= '0;
      profile_push_modulation <= '0;
      profile_push_start      <= '0;
    end else begin
      profile_push[0]         <= write_channel[0] & (offset == PROFILE_PUSH);
      profile_push[1]         <= write_channel[1] & (offset == PROFILE_PUSH);
      profile_push_modulation <= cfg_wdata[2:0];
      profile_push_start      <= profile_start[channel];
    end
  end

  // Sticky status
  logic [2:0] lane_status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      profile_flags <= '0;
      lane_status   <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (write_channel[c] && offset == PROFILE_STATUS) begin
          profile_flags[c] <= (profile_flags[c] & ~cfg_wdata[10:8]) | {profile_expired[c], push_dropped[c], profile_missing[c]};
        end else begin
          profile_flags[c] <= profile_flags[c] | {profile_expired[c], push_dropped[c], profile_missing[c]};
        end
      end
      if (write_lane_status) begin
        lane_status <= (lane_status & ~cfg_wdata[2:0]) | {|mark_lost, input_dropped};
      end else begin
        lane_status <= lane_status | {|mark_lost, input_dropped};
      end
    end
  end

  // Gain fetch
  logic [1:0] capture;
  logic [1:0] fetch_clk;

  assign capture[0] = (state == FETCH) & fetch_done & ~fetch_channel;
  assign capture[1] = (state == FETCH) & fetch_done & fetch_channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_request <= 1'b0;
      fetch_channel <= 1'b0;
      fetch_band    <= '0;
    end else if (access && cfg_write && !lane_wide && offset == GAIN_SELECT) begin
      fetch_request <= 1'b1;
      fetch_channel <= channel;
      fetch_band    <= cfg_wdata[3:0];
    end else if (fetch_done) begin
      fetch_request <= 1'b0;
    end
  end

  // The fetched words change once per GAIN_SELECT write, so each copy sits
  // behind its own clock gate instead of a load mux on every bit.
  logic [63:0] fetched0;
  logic [63:0] fetched1;

  clock_gate u_fetch_gate0 (
    .clk         (clk),
    .enable      (capture[0]),
    .test_enable (test_enable),
    .gated_clk   (fetch_clk[0])
  );

  clock_gate u_fetch_gate1 (
    .clk         (clk),
    .enable      (capture[1]),
    .test_enable (test_enable),
    .gated_clk   (fetch_clk[1])
  );

  always_ff @(posedge fetch_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      fetched0 <= '0;
    end else begin
      fetched0 <= fetch_word;
    end
  end

  always_ff @(posedge fetch_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      fetched1 <= '0;
    end else begin
      fetched1 <= fetch_word;
    end
  end

  // Read mux
  logic [15:0] read_value;
  logic [63:0] word;

  assign word = channel ? fetched1 : fetched0;

  always_comb begin
    read_value = '0;
    if (cfg_addr == LANE_STATUS_ADDRESS) begin
      read_value = {13'd0, lane_status};
    end else if (cfg_addr == LANE_ID_ADDRESS) begin
      read_value = LANE_ID;
    end else if (!lane_wide) begin
      case (offset)
        CTRL:             read_value = {12'd0, default_modulation[channel], adapt_enable[channel]};
        MU:               read_value = {12'd0, mu_shift[channel]};
        NOTCH_FLOOR:      read_value = {5'd0, notch_floor[channel]};
        COMMIT_THRESHOLD: read_value = {8'd0, commit_threshold[channel]};
        PROFILE_START:    read_value = profile_start[channel];
        PROFILE_STATUS:   read_value = {5'd0, profile_flags[channel], 6'd0, profile_count[channel]};
        SAMPLE_COUNT:     read_value = sample_count[channel];
        PROFILE_WINDOW:   read_value = profile_window[channel];
        GAIN_SELECT:      read_value = {12'd0, gain_select[channel]};
        GAIN_WORKING_I:   read_value = {3'd0, word[12:0]};
        GAIN_WORKING_Q:   read_value = {3'd0, word[25:13]};
        GAIN_COMMITTED_I: read_value = {5'd0, word[36:26]};
        GAIN_COMMITTED_Q: read_value = {5'd0, word[47:37]};
        BAND_POWER:       read_value = word[63:48];
        default:          read_value = '0;
      endcase
    end
  end

  // Handshake state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      cfg_ready <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (access) begin
            cfg_rdata <= read_value;
            if (cfg_write && !lane_wide && offset == GAIN_SELECT) begin
              state <= FETCH;
            end else begin
              state     <= DONE;
              cfg_ready <= 1'b1;
            end
          end
        end
        FETCH: begin
          if (fetch_done) begin
            state     <= DONE;
            cfg_ready <= 1'b1;
          end
        end
        DONE: begin
          if (!cfg_valid) begin
            state     <= IDLE;
            cfg_ready <= 1'b0;
          end
        end
        default: begin
          state     <= IDLE;
          cfg_ready <= 1'b0;
        end
      endcase
    end
  end

endmodule
