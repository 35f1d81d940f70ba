#!/usr/bin/env bash
# Four-state Icarus run of the top: no control output may be X or Z after reset
# Usage: scripts/four_state.sh [OUT] [FILE.sv ...], each FILE.sv replacing the RTL file of its name
set -euo pipefail

cd "$(dirname "$0")/.."
out=${1:-build/four_state}
shift || true
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out"/rtl.v "$out"/sim.vvp "$out"/*.log

for tool in yosys iverilog vvp python3; do
  command -v "$tool" > /dev/null || { echo "FOUR-STATE FAIL: $tool not found"; exit 1; }
done
[ -n "${PDK_ROOT:-}" ] || { echo "FOUR-STATE FAIL: PDK_ROOT is not set"; exit 1; }

libs=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$libs/sg13g2_sram/verilog
cells=$libs/sg13g2_stdcell/verilog
stream=tests/cases/smoke/stream.hex
for file in "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
            "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" tb/bench_pkg.sv tb/frontend_model.sv "$stream"; do
  [ -f "$file" ] || { echo "FOUR-STATE FAIL: $file is missing"; exit 1; }
done

# RTL files of the top, with any replacements
rtl=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("signoff/designs/suppressor.json"))["files"]))'); do
  for replacement in "$@"; do
    if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
      echo "replacing $file with $replacement"
      file=$replacement
    fi
  done
  [ -f "$file" ] || { echo "FOUR-STATE FAIL: $file is missing"; exit 1; }
  rtl+=("$file")
done
for replacement in "$@"; do
  [[ " ${rtl[*]} " == *" $replacement "* ]] || { echo "FOUR-STATE FAIL: $replacement replaces no RTL file"; exit 1; }
done

# Icarus 13 cannot read the RTL as written: it rejects the unpacked array
# parameters of lane_pkg.sv and a part-select after a variable array index
# (booth_multiplier, band_transform, dft4_output, gain_update). Yosys
# elaborates the RTL instead, and Icarus simulates that in four states.
# pmuxtree and bwmuxmap leave plain ?: muxes, which pass X on to their
# outputs rather than picking a default branch.
cat > "$out/rtl.ys" <<EOF
read_liberty -lib $libs/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -lib $libs/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
read_slang --top suppressor --single-unit --ignore-assertions --blackboxed-module frontend ${rtl[*]}
hierarchy -top suppressor
proc
pmuxtree
bwmuxmap
write_verilog -noattr $out/rtl.v
EOF
if ! yosys -q -l "$out/yosys.log" -s "$out/rtl.ys" > /dev/null 2>&1; then
  echo "FOUR-STATE FAIL: yosys could not elaborate the RTL (see $out/yosys.log)"
  exit 1
fi
if grep -q '\\\$[a-z_]* ' "$out/rtl.v"; then
  echo "FOUR-STATE FAIL: $out/rtl.v still holds internal Yosys cells"
  exit 1
fi

# Icarus 13 takes no package-qualified variable as an assignment target, so
# the frontend model's copy imports bench_pkg and names its counters plainly.
sed -E 's/^module frontend \(/import bench_pkg::*;\nmodule frontend (/; s/bench_pkg::(frontend_[a-z_]+|FRONTEND_[A-Z_]+)/\1/g' \
  tb/frontend_model.sv > "$out/frontend_model.sv"
if grep -q 'bench_pkg::[A-Za-z]' "$out/frontend_model.sv" || ! grep -q '^import bench_pkg' "$out/frontend_model.sv"; then
  echo "FOUR-STATE FAIL: the frontend model no longer has the form this script rewrites"
  exit 1
fi

cat > "$out/four_state_tb.sv" <<'EOF'
`timescale 1ns/1ps
module four_state_tb;
  import bench_pkg::*;

  localparam real CLK_PERIOD_NS = 7.2727;
  localparam real PCLK_PERIOD_NS = 20.0;

  // The specification lets core_ready rise 80 clk cycles after the top's
  // two-stage reset synchronizer releases, so clk-domain outputs are judged
  // from then on. pclk-domain outputs are judged once presetn has passed its
  // own two synchronizer stages and the bridge's two.
  localparam int CLK_SETTLE_CYCLES = 82;
  localparam int PCLK_SETTLE_CYCLES = 4;
  localparam int STREAM_WORDS = 2400;
  localparam int APB_WAIT_LIMIT = 400;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  initial begin
    #3.1;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic [19:0] scan_out;
  logic        dm_valid;
  logic [2:0]  dm_channel;
  logic [11:0] dm_i;
  logic [11:0] dm_q;
  logic        dm_on_time;
  logic        dm_burst_start;
  logic        dm_burst_end;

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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out),
    .dm_valid       (dm_valid),
    .dm_channel     (dm_channel),
    .dm_i           (dm_i),
    .dm_q           (dm_q),
    .dm_on_time     (dm_on_time),
    .dm_burst_start (dm_burst_start),
    .dm_burst_end   (dm_burst_end)
  );

  // Verdict
  int errors = 0;
  int clk_samples = 0;
  int pclk_samples = 0;
  int dm_samples = 0;
  int lane_samples = 0;
  bit clk_checking = 1'b0;
  bit pclk_checking = 1'b0;

  task automatic unknown(input string name, input logic [63:0] value);
    if (^value === 1'bx) begin
      errors++;
      if (errors <= 20) begin
        $display("X at %0.1f ns: %s = %h", $realtime, name, value);
      end
    end
  endtask

  // clk domain, sampled between edges
  always @(negedge clk) begin
    if (clk_checking) begin
      clk_samples++;
      unknown("dm_valid", 64'(dm_valid));
      unknown("dm_channel", 64'(dm_channel));
      unknown("dm_on_time", 64'(dm_on_time));
      unknown("dm_burst_start", 64'(dm_burst_start));
      unknown("dm_burst_end", 64'(dm_burst_end));
      unknown("lane in_valid", 64'(dut.lane_in_valid));
      unknown("lane out_valid", 64'(dut.lane_out_valid));
      unknown("lane cfg_valid", 64'(dut.cfg_valid));
      unknown("lane cfg_ready", 64'(dut.cfg_ready));
      unknown("core_ready", 64'(dut.core_ready));
      if (dm_valid === 1'b1) begin
        dm_samples++;
        unknown("dm_i with dm_valid", 64'(dm_i));
        unknown("dm_q with dm_valid", 64'(dm_q));
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (dut.lane_in_valid[lane] === 1'b1) begin
          unknown($sformatf("lane %0d in_* with in_valid", lane),
                  64'({dut.lane_in_channel[lane], dut.lane_in_on_time[lane], dut.lane_in_burst_start[lane],
                       dut.lane_in_burst_end[lane]}));
        end
        if (dut.lane_out_valid[lane] === 1'b1) begin
          lane_samples++;
          unknown($sformatf("lane %0d out_* with out_valid", lane),
                  64'({dut.lane_out_channel[lane], dut.lane_out_on_time[lane], dut.lane_out_burst_start[lane],
                       dut.lane_out_burst_end[lane], dut.lane_out_i[lane], dut.lane_out_q[lane]}));
        end
        if (dut.cfg_valid[lane] === 1'b1) begin
          unknown($sformatf("lane %0d cfg_write, cfg_addr and cfg_wdata with cfg_valid", lane),
                  64'({dut.cfg_write, dut.cfg_addr, dut.cfg_wdata}));
        end
        if (dut.cfg_ready[lane] === 1'b1) begin
          unknown($sformatf("lane %0d cfg_rdata with cfg_ready", lane), 64'(dut.cfg_rdata[lane]));
        end
      end
    end
  end

  // pclk domain and the frontend's register port
  always @(negedge pclk) begin
    if (pclk_checking) begin
      pclk_samples++;
      unknown("apb_ready", 64'(apb_ready));
      unknown("apb_slverr", 64'(apb_slverr));
      unknown("reg_sel", 64'(dut.reg_sel));
      unknown("reg_write", 64'(dut.reg_write));
      if (dut.reg_sel === 1'b1) begin
        unknown("reg_addr with reg_sel", 64'(dut.reg_addr));
      end
      if (apb_sel && apb_ready === 1'b1 && !apb_write) begin
        unknown("apb_rdata at the end of a read", 64'(apb_rdata));
      end
    end
  end

  // APB master: inputs change 1 ns after the edge
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] rdata, output logic slverr);
    int waits = 0;
    @(posedge pclk);
    #1;
    apb_sel = 1'b1;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(posedge pclk);
    #1;
    apb_enable = 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_ready === 1'b1) begin
        break;
      end
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        $display("FOUR-STATE FAIL: APB access to 0x%03h never completed (apb_ready %b)", address, apb_ready);
        $finish;
      end
    end
    rdata = apb_rdata;
    slverr = apb_slverr;
    #1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  // Stream from the smoke case
  logic [30:0] stream [STREAM_WORDS];
  bit stream_done = 1'b0;

  task automatic play_stream();
    for (int t = 0; t < STREAM_WORDS; t++) begin
      @(posedge clk);
      #1;
      frontend_word = stream[t];
    end
    @(posedge clk);
    #1;
    frontend_word = '0;
    stream_done = 1'b1;
  endtask

  initial begin
    logic [31:0] rdata;
    logic slverr;
    string stream_file;
    if (!$value$plusargs("stream=%s", stream_file)) begin
      $display("FOUR-STATE FAIL: no +stream file");
      $finish;
    end
    $readmemh(stream_file, stream);
    if (^stream[STREAM_WORDS - 1] === 1'bx) begin
      $display("FOUR-STATE FAIL: %s holds fewer than %0d words", stream_file, STREAM_WORDS);
      $finish;
    end

    // Both resets, released off the clock edges
    repeat (12) @(posedge clk);
    #1.7;
    presetn = 1'b1;
    @(posedge clk);
    #2.3;
    rst_n = 1'b1;
    fork
      begin
        repeat (PCLK_SETTLE_CYCLES) @(posedge pclk);
        pclk_checking = 1'b1;
      end
      begin
        repeat (CLK_SETTLE_CYCLES) @(posedge clk);
        clk_checking = 1'b1;
      end
    join_none

    // APB traffic from the first pclk cycle after release
    do begin
      apb(1'b0, 12'h008, '0, rdata, slverr);
    end while (rdata !== 32'd1);
    apb(1'b0, 12'h000, '0, rdata, slverr);
    if (rdata !== 32'h5355_0100) begin
      $display("FOUR-STATE FAIL: ID reads %h", rdata);
      $finish;
    end

    fork
      play_stream();
    join_none
    apb(1'b1, 12'h004, 32'hA5C3_0F96, rdata, slverr);
    apb(1'b0, 12'h004, '0, rdata, slverr);
    apb(1'b1, 12'h484, 32'h0000_1234, rdata, slverr);
    apb(1'b0, 12'h484, '0, rdata, slverr);
    apb(1'b0, 12'h00C, '0, rdata, slverr);
    apb(1'b0, 12'h100, '0, rdata, slverr);
    for (int lane = 0; lane < 4; lane++) begin
      apb(1'b0, 12'(12'h800 + lane * 12'h200 + 12'h104), '0, rdata, slverr);
      apb(1'b1, 12'(12'h800 + lane * 12'h200 + 12'h004), 32'd5, rdata, slverr);
      apb(1'b0, 12'(12'h800 + lane * 12'h200 + 12'h004), '0, rdata, slverr);
      apb(1'b1, 12'(12'h800 + lane * 12'h200 + 12'h024), 32'd3, rdata, slverr);
      apb(1'b1, 12'(12'h800 + lane * 12'h200 + 12'h0A4), 32'd7, rdata, slverr);
      apb(1'b0, 12'(12'h800 + lane * 12'h200 + 12'h0A8), '0, rdata, slverr);
      apb(1'b0, 12'(12'h800 + lane * 12'h200 + 12'h0B8), '0, rdata, slverr);
    end
    wait (stream_done);
    repeat (200) @(posedge clk);

    $display("four-state: %0d clk and %0d pclk cycles judged, %0d dm_* samples, %0d lane outputs",
             clk_samples, pclk_samples, dm_samples, lane_samples);
    if (dm_samples == 0 || lane_samples == 0) begin
      $display("FOUR-STATE FAIL: no sample left the design, so the run showed nothing");
    end else if (errors != 0) begin
      $display("FOUR-STATE FAIL: %0d unknown values", errors);
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("FOUR-STATE FAIL: watchdog");
    $finish;
  end

endmodule
EOF

if ! iverilog -g2012 -DFUNCTIONAL -o "$out/sim.vvp" -s four_state_tb \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    tb/bench_pkg.sv "$out/frontend_model.sv" "$out/rtl.v" "$out/four_state_tb.sv" > "$out/iverilog.log" 2>&1; then
  echo "FOUR-STATE FAIL: iverilog could not build the run (see $out/iverilog.log)"
  exit 1
fi

timeout 900 vvp -n "$out/sim.vvp" +stream="$stream" > "$out/sim.log" 2>&1 || true
grep -v '^VCD\|^WARNING' "$out/sim.log" | tail -n 25
if [ "$(grep -c '^FOUR-STATE PASS$' "$out/sim.log")" -eq 1 ] && ! grep -q 'FOUR-STATE FAIL' "$out/sim.log"; then
  exit 0
fi
grep -q 'FOUR-STATE FAIL' "$out/sim.log" || echo "FOUR-STATE FAIL: the simulation ended without a verdict"
exit 1
