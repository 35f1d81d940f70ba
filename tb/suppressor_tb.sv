`timescale 1ns/1ps
// Self-checking top-level testbench of the suppressor
// TAPS must equal the lanes' default, which a netlist does not carry, and it
// sets the loop delay of the lag check.
module suppressor_tb #(
  parameter int TAPS = 6
);

  import bench_pkg::*;

  // Global registers
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_SCRATCH = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_MERGE_OVERFLOW = 12'h100;
  localparam logic [11:0] FRONTEND_BASE = 12'h400;
  localparam logic [31:0] ID_VALUE = 32'h5355_0100;

  // Lane words, channel registers at 0x20 * channel + offset
  localparam int CTRL = 'h00;
  localparam int MU = 'h01;
  localparam int NOTCH_FLOOR = 'h02;
  localparam int COMMIT_THRESHOLD = 'h03;
  localparam int PROFILE_START = 'h04;
  localparam int PROFILE_STATUS = 'h06;
  localparam int SAMPLE_COUNT = 'h07;
  localparam int PROFILE_WINDOW = 'h08;
  localparam int GAIN_SELECT = 'h09;
  localparam int GAIN_WORKING_I = 'h0A;
  localparam int GAIN_WORKING_Q = 'h0B;
  localparam int GAIN_COMMITTED_I = 'h0C;
  localparam int GAIN_COMMITTED_Q = 'h0D;
  localparam int BAND_POWER = 'h0E;
  localparam int LANE_STATUS = 'h40;
  localparam int LANE_ID = 'h41;
  localparam logic [31:0] LANE_ID_VALUE = 32'h0000_1A4E;

  // Timing rules from the specification
  localparam int CORE_READY_CYCLES = 80;
  localparam int LOOP_DELAY_BLOCKS = 2 * TAPS + 1;
  localparam int BANK_DELAY = 16 * TAPS - 1;
  localparam int SAMPLE_SPACING = 12;
  localparam int LAG_LIMIT_CYCLES = 288;

  // Bench limits
  localparam int MAX_BLOCKS = 4096;
  localparam int APB_WAIT_LIMIT = 400;
  localparam int CORE_READY_TIMEOUT = 400;
  localparam int QUIET_TAIL_CYCLES = 200;
  localparam int PUSH_SLACK_CYCLES = 3000;
  localparam int MAIN = 0;
  localparam int SCRIPT = 1;

  // Clocks
  real clk_period_ns = 7.2727;
  localparam real PCLK_PERIOD_NS = 20.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // pclk starts off the clk grid, and 20 ns is no multiple of the clk period
  initial begin
    #3.1;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // Device under test
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;
  logic        dm_valid;
  logic        dm_on_time;
  logic        dm_burst_start;
  logic        dm_burst_end;
  logic [2:0]  dm_channel;
  logic [11:0] dm_i;
  logic [11:0] dm_q;

  suppressor dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_sel        (apb_sel),
    .apb_enable     (apb_enable),
    .apb_write      (apb_write),
    .apb_addr       (apb_addr),
    .apb_wdata      (apb_wdata),
    .apb_rdata      (apb_rdata),
    .apb_ready      (apb_ready),
    .apb_slverr     (apb_slverr),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .dm_valid       (dm_valid),
    .dm_on_time     (dm_on_time),
    .dm_burst_start (dm_burst_start),
    .dm_burst_end   (dm_burst_end),
    .dm_channel     (dm_channel),
    .dm_i           (dm_i),
    .dm_q           (dm_q)
  );

  // Cycle count, read before its update at every rising clk
  int unsigned cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Verdict
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (at %0.1f ns, clk cycle %0d)", reason, $realtime, cycle);
      $finish;
    end
    forever @(posedge clk);
  endtask

  // Watchdog
  int unsigned watchdog_cycle = 200000;

  always @(posedge clk) begin
    if (cycle > watchdog_cycle) begin
      fail("watchdog: the run did not finish in time");
    end
  end

  task automatic arm_watchdog(input int unsigned cycles);
    watchdog_cycle = cycle + cycles;
  endtask

  // APB master
  int apb_owner = -1;
  int apb_depth = 0;
  int apb_phase = 0;

  task automatic apb_acquire(input int owner);
    while (apb_depth > 0 && apb_owner != owner) begin
      @(posedge pclk);
    end
    apb_owner = owner;
    apb_depth++;
  endtask

  task automatic apb_release();
    apb_depth--;
    if (apb_depth == 0) begin
      apb_owner = -1;
    end
  endtask

  // The transfer starts at the next rising pclk and is dropped, as by any
  // master in reset, when presetn asserts. Inputs change 1 ns after the
  // edge and apb_ready is sampled at the edge, because Verilator runs
  // nonblocking assignments of initial processes as blocking ones.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output bit slverr, output int waits,
                              output bit aborted);
    rdata = '0;
    slverr = 1'b0;
    waits = 0;
    aborted = 1'b0;
    @(posedge pclk);
    #1;
    if (!presetn) begin
      aborted = 1'b1;
      return;
    end
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    apb_phase = 1;

    @(posedge pclk or negedge presetn);
    if (presetn) begin
      #1;
      apb_enable = 1'b1;
      apb_phase = 2;
      forever begin
        @(posedge pclk or negedge presetn);
        if (!presetn) begin
          break;
        end
        if (apb_ready) begin
          rdata = apb_rdata;
          slverr = apb_slverr;
          #1;
          break;
        end
        waits++;
        if (waits > APB_WAIT_LIMIT) begin
          fail($sformatf("APB %s of 0x%03h never completed", write ? "write" : "read", address));
        end
      end
    end

    aborted = !presetn;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_phase = 0;
  endtask

  // Returns a given number of clk edges after the pclk edge at which the
  // slave samples the setup (1) or access (2) phase of the transfer in flight
  task automatic wait_into_transfer(input int phase, input int delay);
    wait (apb_phase == phase);
    @(posedge pclk);
    repeat (delay) @(posedge clk);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit slverr, output int waits);
    bit aborted;
    apb_acquire(MAIN);
    apb_transfer(write, address, data, rdata, slverr, waits, aborted);
    apb_release();
    if (aborted) begin
      fail($sformatf("APB access to 0x%03h dropped by presetn", address));
    end
  endtask

  task automatic apb_write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    int waits;
    apb_access(1'b1, address, data, rdata, slverr, waits);
    if (slverr) begin
      fail($sformatf("APB write 0x%03h = 0x%08h got slverr", address, data));
    end
  endtask

  task automatic apb_read_ok(input logic [11:0] address, output logic [31:0] rdata);
    bit slverr;
    int waits;
    apb_access(1'b0, address, '0, rdata, slverr, waits);
    if (slverr) begin
      fail($sformatf("APB read 0x%03h got slverr", address));
    end
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input string what,
                           output logic [31:0] rdata);
    apb_read_ok(address, rdata);
    if (rdata !== expected) begin
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", what, address, rdata, expected));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    apb_check(address, expected, what, rdata);
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address, input string what);
    logic [31:0] rdata;
    bit slverr;
    int waits;
    apb_access(write, address, 32'hFFFF_FFFF, rdata, slverr, waits);
    if (!slverr) begin
      fail($sformatf("%s %s of 0x%03h completed without slverr", what, write ? "write" : "read", address));
    end
    if (!write && rdata !== '0) begin
      fail($sformatf("%s read of 0x%03h returned 0x%08h with slverr, expected 0", what, address, rdata));
    end
  endtask

  function automatic logic [11:0] lane_address(input int lane, input int word);
    return 12'h800 + 12'(lane * 'h200) + 12'(word * 4);
  endfunction

  function automatic logic [11:0] channel_address(input int channel, input int offset);
    return lane_address(channel / 2, 'h20 * (channel % 2) + offset);
  endfunction

  function automatic logic [11:0] frontend_address(input int register);
    return FRONTEND_BASE + 12'(register * 4);
  endfunction

  // Test case storage
  string case_dir = "tests/cases";
  string case_name = "";
  logic [30:0] stream_words [$];
  logic [26:0] expected_words [$];
  int expected_first [8];
  int expected_count [8];
  logic [11:0] setup_address [$];
  logic [31:0] setup_data [$];
  int unsigned script_cycle [$];
  bit script_check [$];
  logic [11:0] script_address [$];
  logic [31:0] script_data [$];
  int stream_cycles = 0;
  int drain_cycles = 0;
  string tokens [$];

  function automatic bit is_space(input byte character);
    return character == 8'h20 || character == 8'h09 || character == 8'h0A || character == 8'h0D;
  endfunction

  function automatic void split_tokens(input string line);
    int start = -1;
    tokens.delete();
    for (int index = 0; index <= line.len(); index++) begin
      if (index == line.len() || is_space(line.getc(index))) begin
        if (start >= 0) begin
          tokens.push_back(line.substr(start, index - 1));
        end
        start = -1;
      end else if (start < 0) begin
        start = index;
      end
    end
  endfunction

  function automatic bit hex_token(input string token, input int digits, output logic [31:0] value);
    byte character;
    value = '0;
    if (token.len() != digits) begin
      return 1'b0;
    end
    for (int index = 0; index < digits; index++) begin
      character = token.getc(index);
      if (!((character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
            (character >= "A" && character <= "F"))) begin
        return 1'b0;
      end
    end
    value = token.atohex();
    return 1'b1;
  endfunction

  function automatic bit decimal_token(input string token, output int value);
    byte character;
    value = 0;
    if (token.len() == 0 || token.len() > 9) begin
      return 1'b0;
    end
    for (int index = 0; index < token.len(); index++) begin
      character = token.getc(index);
      if (character < "0" || character > "9") begin
        return 1'b0;
      end
    end
    value = token.atoi();
    return 1'b1;
  endfunction

  // Reads the next line with content into tokens; comment lines start with #
  function automatic bit next_tokens(input int file, inout int line_number);
    string line;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) begin
        return 1'b0;
      end
      line_number++;
      split_tokens(line);
      if (tokens.size() == 0) begin
        continue;
      end
      if (tokens[0].getc(0) == "#") begin
        continue;
      end
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic open_case_file(input string file_name, input bit required, output int file);
    string path = {case_dir, "/", case_name, "/", file_name};
    file = $fopen(path, "r");
    if (file == 0 && required) begin
      fail({"cannot open ", path});
    end
  endtask

  task automatic parse_error(input string file_name, input int line_number);
    fail($sformatf("%s/%s/%s line %0d cannot be parsed", case_dir, case_name, file_name, line_number));
  endtask

  // meta.txt holds the sizes of the case and the figures the bench checks
  string meta [string];

  function automatic bit key_channel(input string key, input string prefix, output int channel, output string rest);
    channel = 0;
    rest = "";
    if (key.len() < prefix.len() + 1 || key.substr(0, prefix.len() - 1) != prefix) begin
      return 1'b0;
    end
    if (key.getc(prefix.len()) < "0" || key.getc(prefix.len()) > "7") begin
      return 1'b0;
    end
    channel = key.getc(prefix.len()) - 8'h30;
    if (key.len() > prefix.len() + 1) begin
      rest = key.substr(prefix.len() + 1, key.len() - 1);
    end
    return 1'b1;
  endfunction

  // Keys of the form <prefix>N_bandBB, for example gains_ch0_band13
  function automatic bit key_band(input string key, input string prefix, output int channel, output int band);
    string rest;
    band = 0;
    if (!key_channel(key, prefix, channel, rest) || rest.len() != 7 || rest.substr(0, 4) != "_band" ||
        !decimal_token(rest.substr(5, 6), band) || band > 15) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit known_meta_key(input string key);
    int channel;
    int band;
    string rest;
    if (key == "stream_cycles" || key == "drain_cycles" || key == "samples_per_channel" ||
        key == "lane_sample_spacing" || key == "lag_limit_cycles" || key == "lag_block_samples" ||
        key == "lag_channels" || key == "same_latency_lanes") begin
      return 1'b1;
    end
    if (key_channel(key, "outputs_ch", channel, rest) && rest == "") begin
      return 1'b1;
    end
    if (key_channel(key, "sample_count_ch", channel, rest) && rest == "") begin
      return 1'b1;
    end
    if (key_channel(key, "profile_status_ch", channel, rest) && rest == "") begin
      return 1'b1;
    end
    if (key_band(key, "gains_ch", channel, band)) begin
      return 1'b1;
    end
    if (key_band(key, "gain_magnitude_ch", channel, band)) begin
      return 1'b1;
    end
    if (key_band(key, "gain_below_ch", channel, band)) begin
      return 1'b1;
    end
    return key_band(key, "gain_above_ch", channel, band);
  endfunction

  // Decimal, or hexadecimal after 0x, up to 64 bits
  function automatic bit number_text(input string text, output logic [63:0] value);
    byte character;
    int digit;
    bit hex = text.len() > 2 && text.substr(0, 1) == "0x";
    value = '0;
    if (text.len() == 0 || (hex && text.len() > 18)) begin
      return 1'b0;
    end
    for (int index = hex ? 2 : 0; index < text.len(); index++) begin
      character = text.getc(index);
      if (character >= "0" && character <= "9") begin
        digit = character - 8'h30;
      end else if (hex && character >= "a" && character <= "f") begin
        digit = character - 8'h57;
      end else if (hex && character >= "A" && character <= "F") begin
        digit = character - 8'h37;
      end else begin
        return 1'b0;
      end
      value = hex ? {value[59:0], 4'(digit)} : value * 10 + 64'(digit);
    end
    return 1'b1;
  endfunction

  function automatic bit real_text(input string text, output real value);
    int points = 0;
    value = 0.0;
    if (text.len() == 0) begin
      return 1'b0;
    end
    for (int index = 0; index < text.len(); index++) begin
      if (text.getc(index) == ".") begin
        points++;
      end else if (text.getc(index) < "0" || text.getc(index) > "9") begin
        return 1'b0;
      end
    end
    if (points > 1) begin
      return 1'b0;
    end
    value = text.atoreal();
    return 1'b1;
  endfunction

  task automatic meta_number(input string key, output logic [63:0] value);
    if (!meta.exists(key) || !number_text(meta[key], value)) begin
      fail($sformatf("meta.txt of %s: %s is missing or not a number", case_name, key));
    end
  endtask

  task automatic meta_real(input string key, output real value);
    if (!meta.exists(key) || !real_text(meta[key], value)) begin
      fail($sformatf("meta.txt of %s: %s is missing or not a number", case_name, key));
    end
  endtask

  task automatic load_meta();
    int file;
    int line_number = 0;
    logic [63:0] value;
    open_case_file("meta.txt", 1'b1, file);
    meta.delete();
    while (next_tokens(file, line_number)) begin
      if (tokens.size() != 2 || meta.exists(tokens[0])) begin
        parse_error("meta.txt", line_number);
      end
      if (!known_meta_key(tokens[0])) begin
        fail($sformatf("meta.txt of %s: key %s is not known to the bench", case_name, tokens[0]));
      end
      meta[tokens[0]] = tokens[1];
    end
    $fclose(file);
    meta_number("stream_cycles", value);
    stream_cycles = int'(value);
    meta_number("drain_cycles", value);
    drain_cycles = int'(value);
    for (int channel = 0; channel < 8; channel++) begin
      meta_number($sformatf("outputs_ch%0d", channel), value);
      expected_count[channel] = int'(value);
    end
  endtask

  task automatic load_stream();
    int file;
    int line_number = 0;
    logic [31:0] value;
    open_case_file("stream.hex", 1'b1, file);
    stream_words.delete();
    while (next_tokens(file, line_number)) begin
      if (tokens.size() != 1 || !hex_token(tokens[0], 8, value) || value[31]) begin
        parse_error("stream.hex", line_number);
      end
      stream_words.push_back(value[30:0]);
    end
    $fclose(file);
    if (stream_words.size() != stream_cycles) begin
      fail($sformatf("stream.hex of %s has %0d lines, meta.txt says %0d", case_name,
                     stream_words.size(), stream_cycles));
    end
  endtask

  task automatic load_expected();
    int file;
    int line_number = 0;
    int seen [8];
    int previous = 0;
    logic [31:0] channel;
    logic [31:0] flags;
    logic [31:0] sample_i;
    logic [31:0] sample_q;
    open_case_file("expected.hex", 1'b1, file);
    expected_words.delete();
    foreach (seen[index]) begin
      seen[index] = 0;
      expected_first[index] = 0;
    end
    while (next_tokens(file, line_number)) begin
      if (tokens.size() != 4 || !hex_token(tokens[0], 1, channel) || !hex_token(tokens[1], 1, flags) ||
          !hex_token(tokens[2], 3, sample_i) || !hex_token(tokens[3], 3, sample_q) ||
          channel > 7 || flags > 7) begin
        parse_error("expected.hex", line_number);
      end
      if (channel < previous) begin
        fail($sformatf("expected.hex of %s is not grouped by channel (line %0d)", case_name, line_number));
      end
      if (seen[channel] == 0) begin
        expected_first[channel] = expected_words.size();
      end
      previous = channel;
      seen[channel]++;
      expected_words.push_back({flags[2:0], sample_i[11:0], sample_q[11:0]});
    end
    $fclose(file);
    foreach (seen[index]) begin
      if (seen[index] != expected_count[index]) begin
        fail($sformatf("expected.hex of %s has %0d outputs of channel %0d, meta.txt says %0d",
                       case_name, seen[index], index, expected_count[index]));
      end
    end
  endtask

  task automatic load_setup();
    int file;
    int line_number = 0;
    logic [31:0] address;
    logic [31:0] data;
    open_case_file("setup.apb", 1'b1, file);
    setup_address.delete();
    setup_data.delete();
    while (next_tokens(file, line_number)) begin
      if (tokens.size() != 2 || !hex_token(tokens[0], 3, address) || !hex_token(tokens[1], 8, data)) begin
        parse_error("setup.apb", line_number);
      end
      setup_address.push_back(address[11:0]);
      setup_data.push_back(data);
    end
    $fclose(file);
  endtask

  // Writes of pushes.apb and reads of checks.apb form one script in cycle
  // order, a write first where both name the same cycle.
  task automatic load_script();
    int file;
    int line_number = 0;
    logic [31:0] when;
    logic [31:0] address;
    logic [31:0] data;
    int unsigned check_cycle [$];
    logic [11:0] check_address [$];
    logic [31:0] check_data [$];
    int unsigned last_cycle = 0;
    int next_check = 0;
    script_cycle.delete();
    script_check.delete();
    script_address.delete();
    script_data.delete();

    open_case_file("checks.apb", 1'b0, file);
    if (file != 0) begin
      while (next_tokens(file, line_number)) begin
        if (tokens.size() != 3 || !hex_token(tokens[0], 8, when) || !hex_token(tokens[1], 3, address) ||
            !hex_token(tokens[2], 8, data) || when < last_cycle) begin
          parse_error("checks.apb", line_number);
        end
        last_cycle = when;
        check_cycle.push_back(when);
        check_address.push_back(address[11:0]);
        check_data.push_back(data);
      end
      $fclose(file);
    end

    line_number = 0;
    last_cycle = 0;
    open_case_file("pushes.apb", 1'b1, file);
    while (next_tokens(file, line_number)) begin
      if (tokens.size() != 3 || !hex_token(tokens[0], 8, when) || !hex_token(tokens[1], 3, address) ||
          !hex_token(tokens[2], 8, data) || when < last_cycle) begin
        parse_error("pushes.apb", line_number);
      end
      last_cycle = when;
      while (next_check < check_cycle.size() && check_cycle[next_check] < when) begin
        script_cycle.push_back(check_cycle[next_check]);
        script_check.push_back(1'b1);
        script_address.push_back(check_address[next_check]);
        script_data.push_back(check_data[next_check]);
        next_check++;
      end
      script_cycle.push_back(when);
      script_check.push_back(1'b0);
      script_address.push_back(address[11:0]);
      script_data.push_back(data);
    end
    $fclose(file);
    while (next_check < check_cycle.size()) begin
      script_cycle.push_back(check_cycle[next_check]);
      script_check.push_back(1'b1);
      script_address.push_back(check_address[next_check]);
      script_data.push_back(check_data[next_check]);
      next_check++;
    end
  endtask

  task automatic load_case(input string name);
    case_name = name;
    load_meta();
    load_lag();
    load_stream();
    load_expected();
    load_setup();
    load_script();
    $display("case %s: %0d stream cycles, %0d outputs, %0d setup writes, %0d scripted accesses",
             name, stream_cycles, expected_words.size(), setup_address.size(), script_cycle.size());
  endtask

  // Output monitor
  typedef enum int {
    MONITOR_OFF,
    MONITOR_QUIET,
    MONITOR_CHECK
  } monitor_e;

  monitor_e monitor_mode = MONITOR_OFF;
  int output_count [8];
  int input_count [8];
  int unsigned block_output [8][MAX_BLOCKS];
  int unsigned block_arrival [8][MAX_BLOCKS];

  // Lag channels of the case. The error of output N_m joins the analysis
  // 8L - D samples after input N_m, so P, from the arrival of input N_m to
  // the departure of output N_m, may take what that leaves of the limit.
  localparam int LOOP_OFFSET_CYCLES = (8 * LOOP_DELAY_BLOCKS - BANK_DELAY) * SAMPLE_SPACING;
  localparam int P_LIMIT_CYCLES = LAG_LIMIT_CYCLES - LOOP_OFFSET_CYCLES;
  bit lag_channel [8];
  bit lag_trace = 1'b0;
  int lag_worst [8];
  int lag_worst_block [8];

  task automatic load_lag();
    logic [63:0] value;
    int channel;
    string list;
    foreach (lag_channel[index]) begin
      lag_channel[index] = 1'b0;
    end
    if (!meta.exists("lag_channels") && !meta.exists("lag_limit_cycles") && !meta.exists("lag_block_samples")) begin
      return;
    end
    meta_number("lag_limit_cycles", value);
    if (value != LAG_LIMIT_CYCLES) begin
      fail($sformatf("meta.txt gives a lag limit of %0d cycles, the specification %0d", value, LAG_LIMIT_CYCLES));
    end
    meta_number("lag_block_samples", value);
    if (value != 8) begin
      fail($sformatf("meta.txt gives %0d samples a block", value));
    end
    if (!meta.exists("lag_channels")) begin
      fail($sformatf("meta.txt of %s gives a lag limit and no lag_channels", case_name));
    end
    list = meta["lag_channels"];
    if (list.len() % 2 == 0) begin
      fail({"lag_channels cannot be parsed: ", list});
    end
    for (int index = 0; index < list.len(); index += 2) begin
      channel = list.getc(index) - 8'h30;
      if (channel < 0 || channel > 7 || (index + 1 < list.len() && list.getc(index + 1) != ",")) begin
        fail({"lag_channels cannot be parsed: ", list});
      end
      if (expected_count[channel] < 8 || expected_count[channel] / 8 > MAX_BLOCKS) begin
        fail($sformatf("channel %0d of lag_channels has %0d outputs, so its lag cannot be measured", channel,
                       expected_count[channel]));
      end
      lag_channel[channel] = 1'b1;
    end
  endtask

  task automatic note_block_lag(input int channel, input int block);
    int latency;
    if (input_count[channel] < 8 * block + 8) begin
      fail($sformatf("channel %0d gave output %0d before its input %0d", channel, 8 * block, 8 * block + 7));
    end
    latency = int'(cycle) - 1 - int'(block_arrival[channel][block]);
    if (lag_trace) begin
      $display("lag trace: channel %0d block %0d P %0d", channel, block, latency);
    end
    if (latency > lag_worst[channel]) begin
      lag_worst[channel] = latency;
      lag_worst_block[channel] = block;
    end
  endtask

  // A block whose first output is later than P allows fails at once, so a
  // block that never leaves fails as well. The check runs at the falling
  // edge, after the rising edge's outputs have been counted, because at the
  // rising edge it would race with the monitor and let a block one cycle
  // over the limit through. The cycle count then already names the next
  // edge, and an output first seen there left in the cycle before it.
  task automatic check_block_due(input int channel);
    int block = (output_count[channel] + 7) / 8;
    int waited;
    if (block >= MAX_BLOCKS || input_count[channel] < 8 * block + 8) begin
      return;
    end
    waited = int'(cycle) - 1 - int'(block_arrival[channel][block]);
    if (waited > P_LIMIT_CYCLES) begin
      fail($sformatf("channel %0d block %0d: output %0d has not left %0d cycles after input %0d arrived, so P exceeds %0d cycles and the gain-update lag %0d (worst P before: %0d at block %0d)",
                     channel, block, 8 * block, waited, 8 * block + 7, P_LIMIT_CYCLES, LAG_LIMIT_CYCLES,
                     lag_worst[channel], lag_worst_block[channel]));
    end
  endtask

  always @(negedge clk) begin
    if (monitor_mode == MONITOR_CHECK) begin
      for (int channel = 0; channel < 8; channel++) begin
        if (lag_channel[channel]) begin
          check_block_due(channel);
        end
      end
    end
  end

  function automatic string output_text(input logic [26:0] word);
    return $sformatf("flags %0d i %0d q %0d", word[26:24], $signed(word[23:12]), $signed(word[11:0]));
  endfunction

  // The output word seen at this edge left the design one cycle earlier.
  task automatic check_output();
    int channel = dm_channel;
    int index = output_count[channel];
    logic [26:0] observed = {dm_burst_end, dm_burst_start, dm_on_time, dm_i, dm_q};
    logic [26:0] expected;
    if (index >= expected_count[channel]) begin
      fail($sformatf("channel %0d gave output %0d (%s), only %0d expected", channel, index,
                     output_text(observed), expected_count[channel]));
    end
    expected = expected_words[expected_first[channel] + index];
    if (observed !== expected) begin
      fail($sformatf("channel %0d output %0d is %s, expected %s", channel, index,
                     output_text(observed), output_text(expected)));
    end
    if (index % 8 == 0 && index / 8 < MAX_BLOCKS) begin
      block_output[channel][index / 8] = cycle - 1;
      if (lag_channel[channel]) begin
        note_block_lag(channel, index / 8);
      end
    end
    output_count[channel]++;
  endtask

  always @(posedge clk) begin
    if (monitor_mode != MONITOR_OFF && dm_valid) begin
      if (monitor_mode == MONITOR_QUIET) begin
        fail("dm_valid asserted while no output may leave");
      end else begin
        check_output();
      end
    end
  end

  function automatic bit all_outputs_seen();
    foreach (output_count[channel]) begin
      if (output_count[channel] != expected_count[channel]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string output_progress();
    string text = "";
    foreach (output_count[channel]) begin
      text = {text, $sformatf(" ch%0d %0d/%0d", channel, output_count[channel], expected_count[channel])};
    end
    return text;
  endfunction

  // Stream and script players
  int stream_base = 0;
  bit stream_stop = 1'b0;
  bit stream_done = 1'b0;
  bit script_stop = 1'b0;
  bit script_done = 1'b0;

  // Stream cycle t is the cycle in which word t is on the frontend pins
  function automatic int stream_cycle();
    return int'(cycle) - stream_base;
  endfunction

  task automatic clear_progress();
    foreach (output_count[channel]) begin
      output_count[channel] = 0;
      input_count[channel] = 0;
      lag_worst[channel] = -1;
      lag_worst_block[channel] = 0;
    end
  endtask

  // Word t is set just after the edge that starts stream cycle t - 1, and
  // the model registers it at the edge that starts stream cycle t.
  task automatic play_stream();
    logic [30:0] word;
    int channel;
    stream_done = 1'b0;
    @(posedge clk);
    for (int t = 0; t < stream_words.size() && !stream_stop; t++) begin
      if (t > 0) begin
        @(posedge clk);
      end
      word = stream_words[t];
      #1;
      frontend_word = word;
      if (word[27]) begin
        channel = word[26:24];
        if (input_count[channel] % 8 == 7 && input_count[channel] / 8 < MAX_BLOCKS) begin
          block_arrival[channel][input_count[channel] / 8] = cycle;
        end
        input_count[channel]++;
      end
    end
    @(posedge clk);
    #1;
    frontend_word = '0;
    stream_done = 1'b1;
  endtask

  // Scripted access, or none once the script is stopped
  task automatic script_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                               output logic [31:0] rdata, output bit stopped);
    bit slverr;
    int waits;
    bit aborted;
    rdata = '0;
    stopped = script_stop;
    if (stopped) begin
      return;
    end
    apb_acquire(SCRIPT);
    stopped = script_stop;
    if (!stopped) begin
      apb_transfer(write, address, data, rdata, slverr, waits, aborted);
      stopped = script_stop;
    end
    apb_release();
    if (!stopped && (aborted || slverr)) begin
      fail($sformatf("%s of 0x%03h got %s", write ? "write" : "read", address, aborted ? "no answer" : "slverr"));
    end
  endtask

  // A write to the lane-wide word 0x49, whose low bits are those of
  // GAIN_SELECT, must fetch nothing. After a scripted fetch we write that
  // word and fetch the same band again, a growing number of pclk cycles
  // later, so that a stray fetch waiting for the busy gains port would
  // still be in flight when the real one reaches the lane. Every repeat
  // must read the words that checks.apb gave. The generator keeps the word
  // unchanged for 4000 cycles after the scripted fetch, and the repeats stop
  // 2000 cycles after it and before they could delay the next scripted
  // access by as much.
  localparam int REFETCH_TRIES = 10;
  localparam int REFETCH_SPAN_CYCLES = 2000;

  task automatic refetch_after_lane_wide(input logic [11:0] select_address, input logic [3:0] band,
                                         input int fetch_cycle, input int next_cycle,
                                         input logic [31:0] expected [5]);
    logic [11:0] lane_wide_address = {select_address[11:9], 9'h124};
    logic [31:0] rdata;
    bit stopped;
    for (int attempt = 0; attempt < REFETCH_TRIES; attempt++) begin
      if (stream_cycle() > fetch_cycle + REFETCH_SPAN_CYCLES || stream_cycle() > next_cycle + REFETCH_SPAN_CYCLES) begin
        break;
      end
      script_access(1'b1, lane_wide_address, 32'(band + 4'(attempt % 15) + 4'd1), rdata, stopped);
      repeat (attempt) @(posedge pclk);
      if (!stopped) begin
        script_access(1'b1, select_address, 32'(band), rdata, stopped);
      end
      for (int word_offset = 0; word_offset < 5 && !stopped; word_offset++) begin
        script_access(1'b0, select_address + 12'(4 * (word_offset + 1)), '0, rdata, stopped);
        if (!stopped && rdata !== expected[word_offset]) begin
          fail($sformatf("0x%03h reads 0x%08h, expected 0x%08h, when band %0d is fetched again %0d pclk cycles after a write to lane word 0x49",
                         select_address + 12'(4 * (word_offset + 1)), rdata, expected[word_offset], band, attempt));
        end
      end
      if (stopped) begin
        break;
      end
    end
  endtask

  task automatic play_script();
    logic [31:0] rdata;
    bit slverr;
    int waits;
    bit aborted;
    logic [11:0] select_address = '0;
    logic [3:0] select_band = '0;
    int select_cycle = 0;
    logic [31:0] select_words [5];
    bit [4:0] select_seen = '0;
    int word_offset;
    script_done = 1'b0;
    for (int index = 0; index < script_cycle.size() && !script_stop; index++) begin
      while (!script_stop && stream_cycle() < int'(script_cycle[index])) begin
        @(posedge clk);
      end
      if (script_stop) begin
        break;
      end
      apb_acquire(SCRIPT);
      if (script_stop) begin
        apb_release();
        break;
      end
      apb_transfer(!script_check[index], script_address[index], script_data[index], rdata, slverr, waits, aborted);
      apb_release();
      if (script_stop) begin
        break;
      end
      if (aborted || slverr) begin
        fail($sformatf("scripted %s of 0x%03h at stream cycle %0d got %s", script_check[index] ? "read" : "write",
                       script_address[index], script_cycle[index], aborted ? "no answer" : "slverr"));
      end
      if (stream_cycle() > int'(script_cycle[index]) + PUSH_SLACK_CYCLES) begin
        fail($sformatf("scripted access at stream cycle %0d was issued %0d cycles late", script_cycle[index],
                       stream_cycle() - int'(script_cycle[index])));
      end
      if (script_check[index] && rdata !== script_data[index]) begin
        fail($sformatf("scripted read of 0x%03h at stream cycle %0d returned 0x%08h, expected 0x%08h",
                       script_address[index], script_cycle[index], rdata, script_data[index]));
      end

      // Gains word of a scripted fetch, then its repeats
      word_offset = int'(script_address[index][8:2]) - int'(select_address[8:2]);
      if (!script_check[index] && script_address[index][11] && script_address[index][8:2] < 7'h40 &&
          script_address[index][6:2] == 5'(GAIN_SELECT)) begin
        select_address = script_address[index];
        select_band = script_data[index][3:0];
        select_cycle = int'(script_cycle[index]);
        select_seen = '0;
      end else if (script_check[index] && select_address != '0 && script_address[index][11:9] == select_address[11:9] &&
                   word_offset >= 1 && word_offset <= 5) begin
        select_words[word_offset - 1] = script_data[index];
        select_seen[word_offset - 1] = 1'b1;
        if (&select_seen) begin
          refetch_after_lane_wide(select_address, select_band, select_cycle,
                                  index + 1 < script_cycle.size() ? int'(script_cycle[index + 1]) : select_cycle,
                                  select_words);
          select_address = '0;
        end
      end
    end
    script_done = 1'b1;
  endtask

  // Resets
  int unsigned rst_release_cycle = 0;

  task automatic wait_core_ready();
    logic [31:0] status;
    forever begin
      apb_read_ok(ADDRESS_STATUS, status);
      if (status == 32'd1) begin
        break;
      end
      if (status != 32'd0) begin
        fail($sformatf("STATUS reads 0x%08h", status));
      end
      if (cycle - rst_release_cycle > CORE_READY_TIMEOUT) begin
        fail("core_ready did not rise");
      end
    end
    if (cycle - rst_release_cycle < CORE_READY_CYCLES) begin
      fail($sformatf("core_ready read 1 only %0d clk cycles after rst_n was released", cycle - rst_release_cycle));
    end
  endtask

  task automatic release_rst_n();
    @(posedge clk);
    #2.3;
    rst_n = 1'b1;
    rst_release_cycle = cycle;
  endtask

  task automatic reset_all();
    monitor_mode = MONITOR_OFF;
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge clk);
    monitor_mode = MONITOR_QUIET;
    repeat (8) @(posedge clk);
    #1.7;
    presetn = 1'b1;
    release_rst_n();
    wait_core_ready();
  endtask

  // Case phases
  task automatic apply_setup();
    for (int index = 0; index < setup_address.size(); index++) begin
      apb_write_ok(setup_address[index], setup_data[index]);
    end
  endtask

  task automatic start_case();
    clear_progress();
    stream_stop = 1'b0;
    script_stop = 1'b0;
    arm_watchdog(stream_cycles + drain_cycles + 3 * PUSH_SLACK_CYCLES + 20000);
    monitor_mode = MONITOR_CHECK;
    stream_base = int'(cycle) + 1;
    fork
      play_stream();
      play_script();
    join_none
    wait (stream_done == 1'b0);
  endtask

  task automatic check_status_registers();
    apb_expect(ADDRESS_MERGE_OVERFLOW, '0, "MERGE_OVERFLOW");
    for (int lane = 0; lane < 4; lane++) begin
      apb_expect(lane_address(lane, LANE_STATUS), '0, $sformatf("LANE_STATUS of lane %0d", lane));
    end
    for (int channel = 0; channel < 8; channel++) begin
      apb_expect(channel_address(channel, SAMPLE_COUNT), 32'(input_count[channel] % 65536),
                 $sformatf("SAMPLE_COUNT of channel %0d", channel));
    end
  endtask

  // Registers and gains that meta.txt gives for the end of the case
  task automatic check_meta_results();
    logic [63:0] value;
    logic [63:0] word;
    logic [31:0] rdata;
    real limit;
    real model_magnitude;
    real magnitude;
    int channel;
    int band;
    string rest;
    string key;
    string lookup;
    string gain_figures [3] = '{"gain_magnitude_ch", "gain_below_ch", "gain_above_ch"};
    if (meta.first(key)) begin
      do begin
        if (key_channel(key, "sample_count_ch", channel, rest)) begin
          meta_number(key, value);
          if (input_count[channel] != int'(value)) begin
            fail($sformatf("case %s streams %0d samples on channel %0d, meta.txt says %0d", case_name,
                           input_count[channel], channel, value));
          end
          apb_expect(channel_address(channel, SAMPLE_COUNT), 32'(value % 65536),
                     $sformatf("SAMPLE_COUNT of channel %0d", channel));
        end else if (key_channel(key, "profile_status_ch", channel, rest)) begin
          meta_number(key, value);
          apb_expect(channel_address(channel, PROFILE_STATUS), value[31:0],
                     $sformatf("PROFILE_STATUS of channel %0d", channel));
        end else if (key_band(key, "gains_ch", channel, band)) begin
          meta_number(key, word);
          apb_write_ok(channel_address(channel, GAIN_SELECT), 32'(band));
          apb_check(channel_address(channel, GAIN_WORKING_I), {19'd0, word[12:0]},
                    $sformatf("GAIN_WORKING_I of channel %0d band %0d", channel, band), rdata);
          value[12:0] = rdata[12:0];
          apb_check(channel_address(channel, GAIN_WORKING_Q), {19'd0, word[25:13]},
                    $sformatf("GAIN_WORKING_Q of channel %0d band %0d", channel, band), rdata);
          value[25:13] = rdata[12:0];
          apb_expect(channel_address(channel, GAIN_COMMITTED_I), {21'd0, word[36:26]},
                     $sformatf("GAIN_COMMITTED_I of channel %0d band %0d", channel, band));
          apb_expect(channel_address(channel, GAIN_COMMITTED_Q), {21'd0, word[47:37]},
                     $sformatf("GAIN_COMMITTED_Q of channel %0d band %0d", channel, band));
          apb_expect(channel_address(channel, BAND_POWER), {16'd0, word[63:48]},
                     $sformatf("BAND_POWER of channel %0d band %0d", channel, band));
          magnitude = $sqrt(real'($signed(value[12:0])) ** 2 + real'($signed(value[25:13])) ** 2) / 2048.0;
          $display("channel %0d band %0d: working gain magnitude %0.4f", channel, band, magnitude);
          lookup = $sformatf("gain_magnitude_ch%0d_band%02d", channel, band);
          if (meta.exists(lookup)) begin
            meta_real(lookup, model_magnitude);
            if (magnitude - model_magnitude > 0.00006 || model_magnitude - magnitude > 0.00006) begin
              fail($sformatf("channel %0d band %0d: gain magnitude %0.4f, meta.txt says %0.4f", channel, band,
                             magnitude, model_magnitude));
            end
          end
          lookup = $sformatf("gain_below_ch%0d_band%02d", channel, band);
          if (meta.exists(lookup)) begin
            meta_real(lookup, limit);
            if (magnitude >= limit) begin
              fail($sformatf("channel %0d band %0d: gain magnitude %0.4f is not below %0.4f", channel, band,
                             magnitude, limit));
            end
          end
          lookup = $sformatf("gain_above_ch%0d_band%02d", channel, band);
          if (meta.exists(lookup)) begin
            meta_real(lookup, limit);
            if (magnitude <= limit) begin
              fail($sformatf("channel %0d band %0d: gain magnitude %0.4f is not above %0.4f", channel, band,
                             magnitude, limit));
            end
          end
        end else begin
          foreach (gain_figures[index]) begin
            if (key_band(key, gain_figures[index], channel, band) &&
                !meta.exists($sformatf("gains_ch%0d_band%02d", channel, band))) begin
              fail($sformatf("meta.txt of %s: %s has no gains word to check against", case_name, key));
            end
          end
        end
      end while (meta.next(key));
    end
  endtask

  task automatic finish_case(input bit lag_figure = 1'b0);
    int unsigned deadline;
    wait (stream_done == 1'b1);
    deadline = cycle + drain_cycles;
    while (!all_outputs_seen() && cycle < deadline) begin
      @(posedge clk);
    end
    if (!all_outputs_seen()) begin
      fail($sformatf("outputs missing %0d cycles after the stream:%s", drain_cycles, output_progress()));
    end
    repeat (QUIET_TAIL_CYCLES) @(posedge clk);
    wait (script_done == 1'b1);
    check_status_registers();
    check_meta_results();
    $display("case %s: every output matched:%s", case_name, output_progress());
    if (lag_figure || meta.exists("lag_channels")) begin
      report_lag(lag_figure);
    end
  endtask

  task automatic run_case(input string name, input bit lag_figure = 1'b0);
    load_case(name);
    apply_setup();
    start_case();
    finish_case(lag_figure);
  endtask

  // Figures
  function automatic real rate(input int unsigned times [8][MAX_BLOCKS], input int channel, input int blocks);
    int first = blocks / 8;
    int last = blocks - 1 - blocks / 8;
    if (blocks > MAX_BLOCKS || last - first < 4) begin
      return 0.0;
    end
    return real'(times[channel][last] - times[channel][first]) / real'(8 * (last - first));
  endfunction

  // Cycles per sample of each lane over the middle three quarters of its
  // blocks, taken from the first output (or last input) of each block
  task automatic report_throughput();
    logic [63:0] samples;
    logic [63:0] spacing;
    real worst = 0.0;
    real output_rate;
    real input_rate;
    real channel_rate;
    meta_number("samples_per_channel", samples);
    meta_number("lane_sample_spacing", spacing);
    for (int lane = 0; lane < 4; lane++) begin
      output_rate = 0.0;
      input_rate = 0.0;
      for (int channel = 2 * lane; channel < 2 * lane + 2; channel++) begin
        if (input_count[channel] != int'(samples)) begin
          fail($sformatf("channel %0d streamed %0d samples, meta.txt says %0d", channel, input_count[channel], samples));
        end
        channel_rate = rate(block_output, channel, output_count[channel] / 8);
        if (channel_rate == 0.0) begin
          fail($sformatf("channel %0d has too few output blocks to measure its rate", channel));
        end
        output_rate += 1.0 / channel_rate;
        input_rate += 1.0 / rate(block_arrival, channel, output_count[channel] / 8);
      end
      output_rate = 1.0 / output_rate;
      input_rate = 1.0 / input_rate;
      $display("lane %0d: one input sample per %0.3f cycles, one output sample per %0.3f cycles", lane, input_rate,
               output_rate);
      if (input_rate > real'(spacing) + 0.001 || input_rate < real'(spacing) - 0.001) begin
        fail($sformatf("lane %0d receives one sample per %0.3f cycles, not the rated %0d", lane, input_rate, spacing));
      end
      if (output_rate > worst) begin
        worst = output_rate;
      end
    end
    $display("FIGURE cycles_per_sample %0.3f", worst);
    if (worst > 1.01 * real'(spacing)) begin
      fail($sformatf("a lane gives one output per %0.3f cycles against one input per %0d", worst, spacing));
    end
  endtask

  // Lag from the arrival of a block's last sample N_m to the departure of
  // output N_m, the first of that block, over every block of the lag channels
  task automatic report_lag(input bit figure);
    int worst = -1;
    int worst_channel = 0;
    int worst_block = 0;
    int channel_worst;
    int channel_block;
    int latency;
    int lag;
    for (int channel = 0; channel < 8; channel++) begin
      if (!lag_channel[channel]) begin
        continue;
      end
      if (output_count[channel] != expected_count[channel]) begin
        fail($sformatf("channel %0d gave %0d of %0d outputs, so not every block's lag was measured", channel,
                       output_count[channel], expected_count[channel]));
      end
      channel_worst = -1;
      channel_block = 0;
      for (int block = 0; block < expected_count[channel] / 8; block++) begin
        latency = int'(block_output[channel][block]) - int'(block_arrival[channel][block]);
        if (latency > channel_worst) begin
          channel_worst = latency;
          channel_block = block;
        end
      end
      $display("case %s: channel %0d, %0d blocks, worst P %0d cycles at block %0d", case_name, channel,
               expected_count[channel] / 8, channel_worst, channel_block);
      if (channel_worst > worst) begin
        worst = channel_worst;
        worst_channel = channel;
        worst_block = channel_block;
      end
    end
    if (worst < 0) begin
      fail("no output block to measure the gain-update lag on");
    end
    lag = LOOP_OFFSET_CYCLES + worst;
    $display("block %0d of channel %0d: %0d cycles from its last input to its first output", worst_block,
             worst_channel, worst);
    if (figure) begin
      $display("FIGURE lag_cycles %0d", lag);
    end else begin
      $display("case %s: gain-update lag of %0d cycles", case_name, lag);
    end
    if (lag > LAG_LIMIT_CYCLES) begin
      fail($sformatf("gain-update lag of %0d cycles exceeds %0d", lag, LAG_LIMIT_CYCLES));
    end
  endtask

  // The lanes are one design, so a lane that gets lane 0's traffic shifted
  // by an even number of cycles must give every block with the same latency.
  // An odd shift is not enough, because the gains port alternates read and
  // write cycles counted from reset.
  task automatic check_lane_latency();
    int lane;
    int blocks;
    int reference;
    int latency;
    if (!meta.exists("same_latency_lanes")) begin
      fail($sformatf("meta.txt of %s names no lanes to compare", case_name));
    end
    for (int index = 0; index < meta["same_latency_lanes"].len(); index += 2) begin
      lane = meta["same_latency_lanes"].getc(index) - 8'h30;
      if (lane < 1 || lane > 3 || (index + 1 < meta["same_latency_lanes"].len() &&
                                   meta["same_latency_lanes"].getc(index + 1) != ",")) begin
        fail({"same_latency_lanes cannot be parsed: ", meta["same_latency_lanes"]});
      end
      for (int side = 0; side < 2; side++) begin
        blocks = output_count[side] / 8;
        if (blocks == 0 || blocks > MAX_BLOCKS || output_count[2 * lane + side] / 8 != blocks) begin
          fail($sformatf("channels %0d and %0d have no equal number of blocks to compare", side, 2 * lane + side));
        end
        for (int block = 0; block < blocks; block++) begin
          reference = int'(block_output[side][block]) - int'(block_arrival[side][block]);
          latency = int'(block_output[2 * lane + side][block]) - int'(block_arrival[2 * lane + side][block]);
          if (latency != reference) begin
            fail($sformatf("block %0d of channel %0d leaves %0d cycles after its last input, on channel %0d %0d cycles",
                           block, 2 * lane + side, latency, side, reference));
          end
        end
      end
      $display("case %s: lane %0d gives every block with lane 0's latency", case_name, lane);
    end
  endtask

  // Register access test
  task automatic expect_waits(input bit write, input logic [11:0] address, input int expected, input string what);
    logic [31:0] rdata;
    bit slverr;
    int waits;
    apb_access(write, address, 32'h0000_0000, rdata, slverr, waits);
    if (slverr || waits != expected) begin
      fail($sformatf("%s access took %0d wait states (slverr %0d), expected %0d", what, waits, slverr, expected));
    end
  endtask

  task automatic frontend_write_checked(input int register, input logic [31:0] data);
    int unsigned writes = frontend_writes;
    apb_write_ok(frontend_address(register), data);
    if (frontend_writes != writes + 1 || frontend_write_address != 8'(register) ||
        frontend_write_data != data[15:0]) begin
      fail($sformatf("frontend saw %0d writes, the last 0x%04h to register 0x%02h, after writing 0x%04h to 0x%02h",
                     frontend_writes - writes, frontend_write_data, frontend_write_address, data[15:0], register));
    end
  endtask

  task automatic test_apb();
    int registers [6] = '{'h00, 'h01, 'h5A, 'h80, 'hA5, 'hFF};
    logic [31:0] patterns [3] = '{32'hFFFF_FFFF, 32'hA5C3_0F96, 32'h0000_0000};
    int lane_words [9] = '{'h0F, 'h10, 'h1F, 'h2F, 'h3F, 'h42, 'h49, 'h4E, 'h7F};
    int unsigned strobes;
    reset_all();

    // Global registers in pclk
    apb_expect(ADDRESS_ID, ID_VALUE, "ID");
    apb_expect(ADDRESS_SCRATCH, '0, "SCRATCH after reset");
    foreach (patterns[index]) begin
      apb_write_ok(ADDRESS_SCRATCH, patterns[index]);
      apb_expect(ADDRESS_SCRATCH, patterns[index], "SCRATCH");
    end
    apb_expect(ADDRESS_STATUS, 32'd1, "STATUS");
    expect_waits(1'b0, ADDRESS_ID, 0, "ID");
    expect_waits(1'b1, ADDRESS_SCRATCH, 0, "SCRATCH");

    // Writes to ID and STATUS are ignored and complete without an error
    apb_write_ok(ADDRESS_ID, 32'hFFFF_FFFF);
    apb_write_ok(ADDRESS_STATUS, 32'h0000_0000);
    apb_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
    apb_expect(ADDRESS_STATUS, 32'd1, "STATUS after a write");

    // Unmapped global addresses in both domains
    apb_expect_error(1'b0, 12'h00C, "unmapped");
    apb_expect_error(1'b1, 12'h00C, "unmapped");
    apb_expect_error(1'b0, 12'h0FC, "unmapped");
    apb_expect_error(1'b0, 12'h104, "unmapped");
    apb_expect_error(1'b1, 12'h200, "unmapped");
    apb_expect_error(1'b0, 12'h3FC, "unmapped");
    apb_expect(ADDRESS_SCRATCH, '0, "SCRATCH after unmapped writes");

    // MERGE_OVERFLOW clears on ones and is 0 without traffic
    apb_expect(ADDRESS_MERGE_OVERFLOW, '0, "MERGE_OVERFLOW");
    apb_write_ok(ADDRESS_MERGE_OVERFLOW, 32'h0000_000F);
    apb_expect(ADDRESS_MERGE_OVERFLOW, '0, "MERGE_OVERFLOW after clearing");

    // Frontend window through the model
    strobes = frontend_strobes;
    foreach (registers[index]) begin
      frontend_write_checked(registers[index], {16'hFFFF, 16'h1000 * 16'(index) + 16'(registers[index] * 3)});
    end
    for (int index = 5; index >= 0; index--) begin
      apb_expect(frontend_address(registers[index]), {16'h0000, 16'h1000 * 16'(index) + 16'(registers[index] * 3)},
                 $sformatf("frontend register 0x%02h", registers[index]));
    end
    expect_waits(1'b0, frontend_address('h5A), 1, "frontend read");
    expect_waits(1'b1, frontend_address('h5B), 1, "frontend write");
    if (frontend_strobes - strobes != 14) begin
      fail($sformatf("frontend saw %0d register port cycles for 14 accesses", frontend_strobes - strobes));
    end

    // Lane windows: identity, reset values, write and read back
    for (int lane = 0; lane < 4; lane++) begin
      apb_expect(lane_address(lane, LANE_ID), LANE_ID_VALUE, $sformatf("LANE_ID of lane %0d", lane));
      apb_expect(lane_address(lane, LANE_STATUS), '0, $sformatf("LANE_STATUS of lane %0d", lane));
      apb_write_ok(lane_address(lane, LANE_ID), 32'h0000_0000);
      apb_write_ok(lane_address(lane, LANE_STATUS), 32'hFFFF_FFFF);
      apb_expect(lane_address(lane, LANE_ID), LANE_ID_VALUE, $sformatf("LANE_ID of lane %0d after a write", lane));
      apb_expect(lane_address(lane, LANE_STATUS), '0, $sformatf("LANE_STATUS of lane %0d after clearing", lane));
    end
    for (int channel = 0; channel < 8; channel++) begin
      apb_expect(channel_address(channel, CTRL), 32'd1, "CTRL after reset");
      apb_expect(channel_address(channel, MU), 32'd6, "MU after reset");
      apb_expect(channel_address(channel, NOTCH_FLOOR), 32'd64, "NOTCH_FLOOR after reset");
      apb_expect(channel_address(channel, COMMIT_THRESHOLD), 32'd8, "COMMIT_THRESHOLD after reset");
      apb_expect(channel_address(channel, PROFILE_START), 32'd0, "PROFILE_START after reset");
      apb_expect(channel_address(channel, PROFILE_STATUS), 32'd0, "PROFILE_STATUS after reset");
      apb_expect(channel_address(channel, SAMPLE_COUNT), 32'd0, "SAMPLE_COUNT after reset");
      apb_expect(channel_address(channel, PROFILE_WINDOW), 32'd256, "PROFILE_WINDOW after reset");
    end
    for (int channel = 0; channel < 8; channel++) begin
      apb_write_ok(channel_address(channel, PROFILE_WINDOW), 32'hFFFF_0000 | 32'(16'h1357 * (channel + 1)));
      apb_write_ok(channel_address(channel, MU), 32'hFFFF_FFF0 | 32'(channel));
      apb_write_ok(channel_address(channel, NOTCH_FLOOR), 32'hFFFF_FFFF);
      apb_write_ok(channel_address(channel, COMMIT_THRESHOLD), 32'h0000_FF00 | 32'(channel * 17));
      apb_write_ok(channel_address(channel, CTRL), 32'hFFFF_FFF0 | 32'(channel * 2 + 1));
    end
    for (int channel = 0; channel < 8; channel++) begin
      apb_expect(channel_address(channel, PROFILE_WINDOW), 32'(16'h1357 * (channel + 1)), "PROFILE_WINDOW");
      apb_expect(channel_address(channel, MU), 32'(channel), "MU");
      apb_expect(channel_address(channel, NOTCH_FLOOR), 32'h7FF, "NOTCH_FLOOR");
      apb_expect(channel_address(channel, COMMIT_THRESHOLD), 32'(channel * 17), "COMMIT_THRESHOLD");
      apb_expect(channel_address(channel, CTRL), 32'(channel * 2 + 1), "CTRL");
    end

    // Unlisted lane words read 0 and ignore writes
    for (int lane = 0; lane < 4; lane++) begin
      foreach (lane_words[index]) begin
        apb_write_ok(lane_address(lane, lane_words[index]), 32'hFFFF_FFFF);
        apb_expect(lane_address(lane, lane_words[index]), '0, $sformatf("unlisted word 0x%02h", lane_words[index]));
      end
    end
    for (int channel = 0; channel < 8; channel++) begin
      apb_expect(channel_address(channel, PROFILE_WINDOW), 32'(16'h1357 * (channel + 1)),
                 "PROFILE_WINDOW after writes to unlisted words");
    end

    // Gains word fetch after clearing
    for (int channel = 0; channel < 8; channel++) begin
      apb_write_ok(channel_address(channel, GAIN_SELECT), 32'(channel * 2 + 1));
      apb_expect(channel_address(channel, GAIN_SELECT), 32'(channel * 2 + 1), "GAIN_SELECT");
      apb_expect(channel_address(channel, GAIN_WORKING_I), 32'd2048, "GAIN_WORKING_I after clearing");
      apb_expect(channel_address(channel, GAIN_WORKING_Q), 32'd0, "GAIN_WORKING_Q after clearing");
      apb_expect(channel_address(channel, GAIN_COMMITTED_I), 32'd512, "GAIN_COMMITTED_I after clearing");
      apb_expect(channel_address(channel, GAIN_COMMITTED_Q), 32'd0, "GAIN_COMMITTED_Q after clearing");
      apb_expect(channel_address(channel, BAND_POWER), 32'd0, "BAND_POWER after clearing");
    end

    if (frontend_writes == 0) begin
      fail("frontend model saw no write");
    end
  endtask

  // rst_n alone
  task automatic test_reset_core();
    string first_case = "workload";
    string fresh_case = "smoke";
    logic [31:0] rdata;
    bit slverr;
    int waits;
    bit aborted;
    bit active [8];
    bit enough;
    void'($value$plusargs("case=%s", first_case));
    void'($value$plusargs("fresh=%s", fresh_case));
    reset_all();
    apb_write_ok(ADDRESS_SCRATCH, 32'h5A5A_1234);

    // A short pulse early in a lane write, before the lane can answer. The
    // write completes with slverr, and the request still high when the reset
    // ends must never be performed.
    apb_acquire(MAIN);
    fork
      apb_transfer(1'b1, channel_address(5, PROFILE_WINDOW), 32'h0000_1234, rdata, slverr, waits, aborted);
    join_none
    wait_into_transfer(1, 1);
    #1.1;
    rst_n = 1'b0;
    monitor_mode = MONITOR_QUIET;
    repeat (3) @(posedge clk);
    release_rst_n();
    wait (apb_phase == 0);
    apb_release();
    if (aborted || !slverr) begin
      fail("a lane write cut by rst_n did not complete with slverr");
    end
    wait_core_ready();
    apb_expect(channel_address(5, PROFILE_WINDOW), 32'd256, "PROFILE_WINDOW after a write cut by rst_n");

    // Mid-traffic reset
    load_case(first_case);
    apply_setup();
    start_case();
    foreach (active[channel]) begin
      active[channel] = expected_count[channel] >= 24;
    end
    do begin
      @(posedge clk);
      enough = 1'b1;
      foreach (active[channel]) begin
        if (active[channel] && output_count[channel] < 24) begin
          enough = 1'b0;
        end
      end
    end while (!enough && !stream_done);
    if (!enough) begin
      fail($sformatf("case %s ended before every channel gave 24 outputs", first_case));
    end
    repeat (5) @(posedge clk);
    apb_acquire(MAIN);
    script_stop = 1'b1;
    #1.3;
    rst_n = 1'b0;
    monitor_mode = MONITOR_QUIET;
    $display("rst_n asserted at stream cycle %0d:%s", stream_cycle(), output_progress());

    // The clk domain in reset
    repeat (3) @(posedge pclk);
    apb_expect(ADDRESS_STATUS, '0, "STATUS during reset");
    apb_access(1'b0, lane_address(2, LANE_ID), '0, rdata, slverr, waits);
    if (!slverr || waits != 0) begin
      fail($sformatf("lane read during reset: slverr %0d after %0d wait states", slverr, waits));
    end
    apb_access(1'b1, ADDRESS_MERGE_OVERFLOW, 32'h0000_000F, rdata, slverr, waits);
    if (!slverr || waits != 0) begin
      fail($sformatf("MERGE_OVERFLOW write during reset: slverr %0d after %0d wait states", slverr, waits));
    end
    apb_expect(ADDRESS_SCRATCH, 32'h5A5A_1234, "SCRATCH during rst_n");
    frontend_write_checked('h33, 32'h0000_C0DE);
    apb_expect(frontend_address('h33), 32'h0000_C0DE, "frontend register during rst_n");

    // The frontend keeps sending until shortly before core_ready can rise
    release_rst_n();
    fork
      begin
        repeat (64) @(posedge clk);
        stream_stop = 1'b1;
      end
    join_none
    apb_access(1'b0, lane_address(0, LANE_ID), '0, rdata, slverr, waits);
    if (!slverr || waits != 0) begin
      fail($sformatf("lane read in the first cycle after rst_n: slverr %0d after %0d wait states", slverr, waits));
    end
    wait_core_ready();
    apb_release();
    wait (stream_done == 1'b1);
    wait (script_done == 1'b1);
    for (int lane = 0; lane < 4; lane++) begin
      apb_expect(lane_address(lane, LANE_ID), LANE_ID_VALUE, "LANE_ID after rst_n");
    end
    for (int channel = 0; channel < 8; channel++) begin
      apb_expect(channel_address(channel, SAMPLE_COUNT), '0, "SAMPLE_COUNT after reset and clearing");
    end

    // Fresh case from the start
    run_case(fresh_case);
  endtask

  // presetn alone
  task automatic cut_lane_write(input int channel, input int phase, input int delay);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    bit slverr;
    int waits;
    bit aborted;
    logic [11:0] address = channel_address(channel, PROFILE_START);
    apb_acquire(MAIN);
    apb_read_ok(address, old_value);
    new_value = old_value ^ 32'h0000_5AC3 ^ 32'(delay << 12);
    fork
      apb_transfer(1'b1, address, new_value, rdata, slverr, waits, aborted);
    join_none
    wait_into_transfer(phase, delay);
    #0.7;
    presetn = 1'b0;
    wait (apb_phase == 0);
    if (!aborted) begin
      fail("a lane write cut by presetn was not dropped by the master");
    end
    repeat (3) @(posedge pclk);
    #4.9;
    presetn = 1'b1;

    // Access in the first pclk cycle after the release
    apb_access(1'b0, address, '0, rdata, slverr, waits);
    if (slverr || (rdata !== old_value && rdata !== new_value)) begin
      fail($sformatf("PROFILE_START of channel %0d reads 0x%08h (slverr %0d) after presetn %0d clk cycles into a write of 0x%08h over 0x%08h",
                     channel, rdata, slverr, delay, new_value, old_value));
    end
    $display("presetn %0d clk cycles after the %0s edge of a lane write: the register holds the %0s value", delay,
             phase == 1 ? "setup" : "access", rdata === new_value ? "new" : "old");
    apb_expect(ADDRESS_SCRATCH, '0, "SCRATCH after presetn");
    if (rdata !== old_value) begin
      apb_write_ok(address, old_value);
    end
    apb_release();
  endtask

  task automatic cut_frontend_write(input int register, input int phase, input int delay);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    bit slverr;
    int waits;
    bit aborted;
    int unsigned writes;
    apb_acquire(MAIN);
    apb_read_ok(frontend_address(register), old_value);
    new_value = old_value ^ 32'h0000_A55A;
    writes = frontend_writes;
    fork
      apb_transfer(1'b1, frontend_address(register), new_value, rdata, slverr, waits, aborted);
    join_none
    wait_into_transfer(phase, delay);
    #0.7;
    presetn = 1'b0;
    wait (apb_phase == 0);
    repeat (3) @(posedge pclk);
    #4.9;
    presetn = 1'b1;
    apb_access(1'b0, frontend_address(register), '0, rdata, slverr, waits);
    if (frontend_writes - writes > 1 ||
        (frontend_writes != writes && (frontend_write_address != 8'(register) ||
                                       frontend_write_data != new_value[15:0]))) begin
      fail($sformatf("presetn during a frontend write: %0d writes, the last 0x%04h to 0x%02h",
                     frontend_writes - writes, frontend_write_data, frontend_write_address));
    end
    if (slverr || (rdata !== old_value && rdata !== new_value)) begin
      fail($sformatf("frontend register 0x%02h reads 0x%08h after presetn cut a write of 0x%08h over 0x%08h",
                     register, rdata, new_value, old_value));
    end
    apb_release();
  endtask

  task automatic test_reset_apb();
    string name = "smoke";
    void'($value$plusargs("case=%s", name));
    reset_all();
    frontend_write_checked('h21, 32'h0000_1111);
    frontend_write_checked('h22, 32'h0000_2222);
    load_case(name);
    apply_setup();
    apb_write_ok(ADDRESS_SCRATCH, 32'hC001_D00D);
    start_case();
    while (stream_cycle() < stream_cycles / 4 && !stream_done) begin
      @(posedge clk);
    end
    cut_lane_write(1, 1, 1);
    cut_lane_write(2, 1, 2);
    cut_lane_write(4, 2, 1);
    cut_lane_write(7, 2, 2);
    cut_lane_write(3, 2, 3);
    cut_lane_write(6, 2, 5);
    cut_frontend_write('h21, 1, 1);
    cut_frontend_write('h22, 2, 1);
    if (stream_done) begin
      fail("the stream ended before every presetn cut was made");
    end
    finish_case();
  endtask

  // Test selection
  initial begin
    automatic string test = "smoke";
    automatic string name = "";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", case_dir));
    lag_trace = $test$plusargs("lag_trace");
    $display("test %s, clk period %0.4f ns", test, clk_period_ns);

    case (test)
      "workload": begin
        reset_all();
        run_case("workload");
        report_throughput();
      end
      "lag": begin
        reset_all();
        run_case("lag", 1'b1);
        reset_all();
        run_case("lanes");
        check_lane_latency();
        reset_all();
        run_case("spacing");
        reset_all();
        run_case("spacing_reverse");
        reset_all();
        run_case("drift");
        reset_all();
        run_case("spacing_lanes");
      end
      "tone": begin
        reset_all();
        run_case("tone");
        reset_all();
        run_case("clamp");
      end
      "guard", "profiles", "phase", "jitter", "carry", "smoke", "spacing", "spacing_reverse", "drift",
      "spacing_lanes": begin
        reset_all();
        run_case(test);
      end
      "case": begin
        if (!$value$plusargs("case=%s", name)) begin
          fail("+test=case needs +case=NAME");
        end
        reset_all();
        run_case(name);
      end
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "apb": test_apb();
      default: fail({"unknown test ", test});
    endcase
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
