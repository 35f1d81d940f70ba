# Sign-off of the top level, with four lanes and the frontend
include = "signoff/suppressor.limits.toml"
design = "signoff/designs/suppressor.json"
# A die of 17 mm2: every tool's time-out doubled
patience = 2

[files]
synth = "build/suppressor/1_synth.v"
odb = "build/suppressor/6_final.odb"
gds = "build/suppressor/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/suppressor/constraints_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/suppressor/constraints_shift.sdc"]

# The kit's main rules run on every pass; its extra (maximal) rules are left
# out as a release of over 10,000 cells leaves them out. Run on the whole die
# they took over three hours on one thread and once ran out of memory.
[decks]
extra_rules = false

# Macros
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "lane"
lef = "build/lane/lane.lef"
gds = "build/lane/6_final.gds"
lib = { slow = "build/lane/lane_slow_1p08V_125C.lib", typical = "build/lane/lane_typ_1p20V_25C.lib", fast = "build/lane/lane_fast_1p32V_m40C.lib" }

[[macro]]
name = "frontend"
lef = "views/frontend/frontend.lef"
gds = "build/frontend/frontend.gds"
lib = { slow = "views/frontend/frontend_slow_1p08V_125C.lib", typical = "views/frontend/frontend_typ_1p20V_25C.lib", fast = "views/frontend/frontend_fast_1p32V_m40C.lib" }
model = ["tb/frontend_model.sv"]

[[rebuilt]]
committed = "views/frontend/*.lef"
built = "build/frontend/*.lef"

[[rebuilt]]
committed = "views/frontend/*.lib"
built = "build/frontend/*.lib"

# Scan ports are idle in func (specification, Timing budgets)
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 2.0]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement; the RTL ties scan_out low"

# Inputs that the design does not read (interface document, APB3 slave)
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_enable"]
reason = "registers are word-aligned, so byte address bits 1:0 are ignored; a transfer starts on apb_sel and ends on the slave's registered apb_ready, so apb_enable is not read"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously at the port and released through reset_sync in the clk domain"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "asserted asynchronously at the port and released through reset_sync in the pclk domain; the frontend bridge also takes it through two pclk stages"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester drives both resets in step with its clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.request", "u_crossing.acknowledge", "u_crossing.core_ready"]
reason = "request and acknowledge of the four-phase configuration handshake, and core_ready, each through its own sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.hold_*"]
reason = "held by the handshake while request is high; the clk side loads them through the clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.access_rdata"]
reason = "held until the next access; the APB side takes it when the synchronized acknowledge completes the transfer"

# Power at the bump sites (specification, Timing budgets): a 200 um grid
# from (100, 100) um over the whole die, VDD rows at y = 100 + 400k and VSS
# rows at y = 300 + 400k, with no bump on the frontend or its ring. Each
# point lies on the centre line of the nearest TopMetal2 strap of its net.
[power]
sources.VDD = [
  ["TopMetal2", 700.0, 110.5], ["TopMetal2", 900.0, 110.5], ["TopMetal2", 1100.0, 110.5], ["TopMetal2", 1300.0, 110.5], ["TopMetal2", 1500.0, 110.5], ["TopMetal2", 1700.0, 110.5], ["TopMetal2", 1900.0, 110.5], ["TopMetal2", 2100.0, 110.5], ["TopMetal2", 2300.0, 110.5], ["TopMetal2", 2500.0, 110.5], ["TopMetal2", 2700.0, 110.5], ["TopMetal2", 2900.0, 110.5], ["TopMetal2", 3100.0, 110.5], ["TopMetal2", 3300.0, 110.5],
  ["TopMetal2", 100.0, 510.5], ["TopMetal2", 300.0, 510.5], ["TopMetal2", 500.0, 510.5], ["TopMetal2", 700.0, 510.5], ["TopMetal2", 900.0, 510.5], ["TopMetal2", 1100.0, 510.5], ["TopMetal2", 1300.0, 510.5], ["TopMetal2", 1500.0, 510.5], ["TopMetal2", 1700.0, 510.5], ["TopMetal2", 1900.0, 510.5], ["TopMetal2", 2100.0, 510.5], ["TopMetal2", 2300.0, 510.5], ["TopMetal2", 2500.0, 510.5], ["TopMetal2", 2700.0, 510.5], ["TopMetal2", 2900.0, 510.5], ["TopMetal2", 3100.0, 510.5], ["TopMetal2", 3300.0, 510.5],
  ["TopMetal2", 100.0, 910.5], ["TopMetal2", 300.0, 910.5], ["TopMetal2", 500.0, 910.5], ["TopMetal2", 700.0, 910.5], ["TopMetal2", 900.0, 910.5], ["TopMetal2", 1100.0, 910.5], ["TopMetal2", 1300.0, 910.5], ["TopMetal2", 1500.0, 910.5], ["TopMetal2", 1700.0, 910.5], ["TopMetal2", 1900.0, 910.5], ["TopMetal2", 2100.0, 910.5], ["TopMetal2", 2300.0, 910.5], ["TopMetal2", 2500.0, 910.5], ["TopMetal2", 2700.0, 910.5], ["TopMetal2", 2900.0, 910.5], ["TopMetal2", 3100.0, 910.5], ["TopMetal2", 3300.0, 910.5],
  ["TopMetal2", 100.0, 1310.5], ["TopMetal2", 300.0, 1310.5], ["TopMetal2", 500.0, 1310.5], ["TopMetal2", 700.0, 1310.5], ["TopMetal2", 900.0, 1310.5], ["TopMetal2", 1100.0, 1310.5], ["TopMetal2", 1300.0, 1310.5], ["TopMetal2", 1500.0, 1310.5], ["TopMetal2", 1700.0, 1310.5], ["TopMetal2", 1900.0, 1310.5], ["TopMetal2", 2100.0, 1310.5], ["TopMetal2", 2300.0, 1310.5], ["TopMetal2", 2500.0, 1310.5], ["TopMetal2", 2700.0, 1310.5], ["TopMetal2", 2900.0, 1310.5], ["TopMetal2", 3100.0, 1310.5], ["TopMetal2", 3300.0, 1310.5],
  ["TopMetal2", 100.0, 1710.5], ["TopMetal2", 300.0, 1710.5], ["TopMetal2", 500.0, 1710.5], ["TopMetal2", 700.0, 1710.5], ["TopMetal2", 900.0, 1710.5], ["TopMetal2", 1100.0, 1710.5], ["TopMetal2", 1300.0, 1710.5], ["TopMetal2", 1500.0, 1710.5], ["TopMetal2", 1700.0, 1710.5], ["TopMetal2", 1900.0, 1710.5], ["TopMetal2", 2100.0, 1710.5], ["TopMetal2", 2300.0, 1710.5], ["TopMetal2", 2500.0, 1710.5], ["TopMetal2", 2700.0, 1710.5], ["TopMetal2", 2900.0, 1710.5], ["TopMetal2", 3100.0, 1710.5], ["TopMetal2", 3300.0, 1710.5],
  ["TopMetal2", 100.0, 2110.5], ["TopMetal2", 300.0, 2110.5], ["TopMetal2", 500.0, 2110.5], ["TopMetal2", 700.0, 2110.5], ["TopMetal2", 900.0, 2110.5], ["TopMetal2", 1100.0, 2110.5], ["TopMetal2", 1300.0, 2110.5], ["TopMetal2", 1500.0, 2110.5], ["TopMetal2", 1700.0, 2110.5], ["TopMetal2", 1900.0, 2110.5], ["TopMetal2", 2100.0, 2110.5], ["TopMetal2", 2300.0, 2110.5], ["TopMetal2", 2500.0, 2110.5], ["TopMetal2", 2700.0, 2110.5], ["TopMetal2", 2900.0, 2110.5], ["TopMetal2", 3100.0, 2110.5], ["TopMetal2", 3300.0, 2110.5],
  ["TopMetal2", 100.0, 2510.5], ["TopMetal2", 300.0, 2510.5], ["TopMetal2", 500.0, 2510.5], ["TopMetal2", 700.0, 2510.5], ["TopMetal2", 900.0, 2510.5], ["TopMetal2", 1100.0, 2510.5], ["TopMetal2", 1300.0, 2510.5], ["TopMetal2", 1500.0, 2510.5], ["TopMetal2", 1700.0, 2510.5], ["TopMetal2", 1900.0, 2510.5], ["TopMetal2", 2100.0, 2510.5], ["TopMetal2", 2300.0, 2510.5], ["TopMetal2", 2500.0, 2510.5], ["TopMetal2", 2700.0, 2510.5], ["TopMetal2", 2900.0, 2510.5], ["TopMetal2", 3100.0, 2510.5], ["TopMetal2", 3300.0, 2510.5],
  ["TopMetal2", 100.0, 2910.5], ["TopMetal2", 300.0, 2910.5], ["TopMetal2", 500.0, 2910.5], ["TopMetal2", 700.0, 2910.5], ["TopMetal2", 900.0, 2910.5], ["TopMetal2", 1100.0, 2910.5], ["TopMetal2", 1300.0, 2910.5], ["TopMetal2", 1500.0, 2910.5], ["TopMetal2", 1700.0, 2910.5], ["TopMetal2", 1900.0, 2910.5], ["TopMetal2", 2100.0, 2910.5], ["TopMetal2", 2300.0, 2910.5], ["TopMetal2", 2500.0, 2910.5], ["TopMetal2", 2700.0, 2910.5], ["TopMetal2", 2900.0, 2910.5], ["TopMetal2", 3100.0, 2910.5], ["TopMetal2", 3300.0, 2910.5],
  ["TopMetal2", 100.0, 3310.5], ["TopMetal2", 300.0, 3310.5], ["TopMetal2", 500.0, 3310.5], ["TopMetal2", 700.0, 3310.5], ["TopMetal2", 900.0, 3310.5], ["TopMetal2", 1100.0, 3310.5], ["TopMetal2", 1300.0, 3310.5], ["TopMetal2", 1500.0, 3310.5], ["TopMetal2", 1700.0, 3310.5], ["TopMetal2", 1900.0, 3310.5], ["TopMetal2", 2100.0, 3310.5], ["TopMetal2", 2300.0, 3310.5], ["TopMetal2", 2500.0, 3310.5], ["TopMetal2", 2700.0, 3310.5], ["TopMetal2", 2900.0, 3310.5], ["TopMetal2", 3100.0, 3310.5], ["TopMetal2", 3300.0, 3310.5],
  ["TopMetal2", 100.0, 3710.5], ["TopMetal2", 300.0, 3710.5], ["TopMetal2", 500.0, 3710.5], ["TopMetal2", 700.0, 3710.5], ["TopMetal2", 900.0, 3710.5], ["TopMetal2", 1100.0, 3710.5], ["TopMetal2", 1300.0, 3710.5], ["TopMetal2", 1500.0, 3710.5], ["TopMetal2", 1700.0, 3710.5], ["TopMetal2", 1900.0, 3710.5], ["TopMetal2", 2100.0, 3710.5], ["TopMetal2", 2300.0, 3710.5], ["TopMetal2", 2500.0, 3710.5], ["TopMetal2", 2700.0, 3710.5], ["TopMetal2", 2900.0, 3710.5], ["TopMetal2", 3100.0, 3710.5], ["TopMetal2", 3300.0, 3710.5],
  ["TopMetal2", 100.0, 4110.5], ["TopMetal2", 300.0, 4110.5], ["TopMetal2", 500.0, 4110.5], ["TopMetal2", 700.0, 4110.5], ["TopMetal2", 900.0, 4110.5], ["TopMetal2", 1100.0, 4110.5], ["TopMetal2", 1300.0, 4110.5], ["TopMetal2", 1500.0, 4110.5], ["TopMetal2", 1700.0, 4110.5], ["TopMetal2", 1900.0, 4110.5], ["TopMetal2", 2100.0, 4110.5], ["TopMetal2", 2300.0, 4110.5], ["TopMetal2", 2500.0, 4110.5], ["TopMetal2", 2700.0, 4110.5], ["TopMetal2", 2900.0, 4110.5], ["TopMetal2", 3100.0, 4110.5], ["TopMetal2", 3300.0, 4110.5],
  ["TopMetal2", 100.0, 4510.5], ["TopMetal2", 300.0, 4510.5], ["TopMetal2", 500.0, 4510.5], ["TopMetal2", 700.0, 4510.5], ["TopMetal2", 900.0, 4510.5], ["TopMetal2", 1100.0, 4510.5], ["TopMetal2", 1300.0, 4510.5], ["TopMetal2", 1500.0, 4510.5], ["TopMetal2", 1700.0, 4510.5], ["TopMetal2", 1900.0, 4510.5], ["TopMetal2", 2100.0, 4510.5], ["TopMetal2", 2300.0, 4510.5], ["TopMetal2", 2500.0, 4510.5], ["TopMetal2", 2700.0, 4510.5], ["TopMetal2", 2900.0, 4510.5], ["TopMetal2", 3100.0, 4510.5], ["TopMetal2", 3300.0, 4510.5],
  ["TopMetal2", 100.0, 4910.5], ["TopMetal2", 300.0, 4910.5], ["TopMetal2", 500.0, 4910.5], ["TopMetal2", 700.0, 4910.5], ["TopMetal2", 900.0, 4910.5], ["TopMetal2", 1100.0, 4910.5], ["TopMetal2", 1300.0, 4910.5], ["TopMetal2", 1500.0, 4910.5], ["TopMetal2", 1700.0, 4910.5], ["TopMetal2", 1900.0, 4910.5], ["TopMetal2", 2100.0, 4910.5], ["TopMetal2", 2300.0, 4910.5], ["TopMetal2", 2500.0, 4910.5], ["TopMetal2", 2700.0, 4910.5], ["TopMetal2", 2900.0, 4910.5], ["TopMetal2", 3100.0, 4910.5], ["TopMetal2", 3300.0, 4910.5],
]
sources.VSS = [
  ["TopMetal2", 700.0, 290.5], ["TopMetal2", 900.0, 290.5], ["TopMetal2", 1100.0, 290.5], ["TopMetal2", 1300.0, 290.5], ["TopMetal2", 1500.0, 290.5], ["TopMetal2", 1700.0, 290.5], ["TopMetal2", 1900.0, 290.5], ["TopMetal2", 2100.0, 290.5], ["TopMetal2", 2300.0, 290.5], ["TopMetal2", 2500.0, 290.5], ["TopMetal2", 2700.0, 290.5], ["TopMetal2", 2900.0, 290.5], ["TopMetal2", 3100.0, 290.5], ["TopMetal2", 3300.0, 290.5],
  ["TopMetal2", 100.0, 690.5], ["TopMetal2", 300.0, 690.5], ["TopMetal2", 500.0, 690.5], ["TopMetal2", 700.0, 690.5], ["TopMetal2", 900.0, 690.5], ["TopMetal2", 1100.0, 690.5], ["TopMetal2", 1300.0, 690.5], ["TopMetal2", 1500.0, 690.5], ["TopMetal2", 1700.0, 690.5], ["TopMetal2", 1900.0, 690.5], ["TopMetal2", 2100.0, 690.5], ["TopMetal2", 2300.0, 690.5], ["TopMetal2", 2500.0, 690.5], ["TopMetal2", 2700.0, 690.5], ["TopMetal2", 2900.0, 690.5], ["TopMetal2", 3100.0, 690.5], ["TopMetal2", 3300.0, 690.5],
  ["TopMetal2", 100.0, 1090.5], ["TopMetal2", 300.0, 1090.5], ["TopMetal2", 500.0, 1090.5], ["TopMetal2", 700.0, 1090.5], ["TopMetal2", 900.0, 1090.5], ["TopMetal2", 1100.0, 1090.5], ["TopMetal2", 1300.0, 1090.5], ["TopMetal2", 1500.0, 1090.5], ["TopMetal2", 1700.0, 1090.5], ["TopMetal2", 1900.0, 1090.5], ["TopMetal2", 2100.0, 1090.5], ["TopMetal2", 2300.0, 1090.5], ["TopMetal2", 2500.0, 1090.5], ["TopMetal2", 2700.0, 1090.5], ["TopMetal2", 2900.0, 1090.5], ["TopMetal2", 3100.0, 1090.5], ["TopMetal2", 3300.0, 1090.5],
  ["TopMetal2", 100.0, 1490.5], ["TopMetal2", 300.0, 1490.5], ["TopMetal2", 500.0, 1490.5], ["TopMetal2", 700.0, 1490.5], ["TopMetal2", 900.0, 1490.5], ["TopMetal2", 1100.0, 1490.5], ["TopMetal2", 1300.0, 1490.5], ["TopMetal2", 1500.0, 1490.5], ["TopMetal2", 1700.0, 1490.5], ["TopMetal2", 1900.0, 1490.5], ["TopMetal2", 2100.0, 1490.5], ["TopMetal2", 2300.0, 1490.5], ["TopMetal2", 2500.0, 1490.5], ["TopMetal2", 2700.0, 1490.5], ["TopMetal2", 2900.0, 1490.5], ["TopMetal2", 3100.0, 1490.5], ["TopMetal2", 3300.0, 1490.5],
  ["TopMetal2", 100.0, 1890.5], ["TopMetal2", 300.0, 1890.5], ["TopMetal2", 500.0, 1890.5], ["TopMetal2", 700.0, 1890.5], ["TopMetal2", 900.0, 1890.5], ["TopMetal2", 1100.0, 1890.5], ["TopMetal2", 1300.0, 1890.5], ["TopMetal2", 1500.0, 1890.5], ["TopMetal2", 1700.0, 1890.5], ["TopMetal2", 1900.0, 1890.5], ["TopMetal2", 2100.0, 1890.5], ["TopMetal2", 2300.0, 1890.5], ["TopMetal2", 2500.0, 1890.5], ["TopMetal2", 2700.0, 1890.5], ["TopMetal2", 2900.0, 1890.5], ["TopMetal2", 3100.0, 1890.5], ["TopMetal2", 3300.0, 1890.5],
  ["TopMetal2", 100.0, 2290.5], ["TopMetal2", 300.0, 2290.5], ["TopMetal2", 500.0, 2290.5], ["TopMetal2", 700.0, 2290.5], ["TopMetal2", 900.0, 2290.5], ["TopMetal2", 1100.0, 2290.5], ["TopMetal2", 1300.0, 2290.5], ["TopMetal2", 1500.0, 2290.5], ["TopMetal2", 1700.0, 2290.5], ["TopMetal2", 1900.0, 2290.5], ["TopMetal2", 2100.0, 2290.5], ["TopMetal2", 2300.0, 2290.5], ["TopMetal2", 2500.0, 2290.5], ["TopMetal2", 2700.0, 2290.5], ["TopMetal2", 2900.0, 2290.5], ["TopMetal2", 3100.0, 2290.5], ["TopMetal2", 3300.0, 2290.5],
  ["TopMetal2", 100.0, 2690.5], ["TopMetal2", 300.0, 2690.5], ["TopMetal2", 500.0, 2690.5], ["TopMetal2", 700.0, 2690.5], ["TopMetal2", 900.0, 2690.5], ["TopMetal2", 1100.0, 2690.5], ["TopMetal2", 1300.0, 2690.5], ["TopMetal2", 1500.0, 2690.5], ["TopMetal2", 1700.0, 2690.5], ["TopMetal2", 1900.0, 2690.5], ["TopMetal2", 2100.0, 2690.5], ["TopMetal2", 2300.0, 2690.5], ["TopMetal2", 2500.0, 2690.5], ["TopMetal2", 2700.0, 2690.5], ["TopMetal2", 2900.0, 2690.5], ["TopMetal2", 3100.0, 2690.5], ["TopMetal2", 3300.0, 2690.5],
  ["TopMetal2", 100.0, 3090.5], ["TopMetal2", 300.0, 3090.5], ["TopMetal2", 500.0, 3090.5], ["TopMetal2", 700.0, 3090.5], ["TopMetal2", 900.0, 3090.5], ["TopMetal2", 1100.0, 3090.5], ["TopMetal2", 1300.0, 3090.5], ["TopMetal2", 1500.0, 3090.5], ["TopMetal2", 1700.0, 3090.5], ["TopMetal2", 1900.0, 3090.5], ["TopMetal2", 2100.0, 3090.5], ["TopMetal2", 2300.0, 3090.5], ["TopMetal2", 2500.0, 3090.5], ["TopMetal2", 2700.0, 3090.5], ["TopMetal2", 2900.0, 3090.5], ["TopMetal2", 3100.0, 3090.5], ["TopMetal2", 3300.0, 3090.5],
  ["TopMetal2", 100.0, 3490.5], ["TopMetal2", 300.0, 3490.5], ["TopMetal2", 500.0, 3490.5], ["TopMetal2", 700.0, 3490.5], ["TopMetal2", 900.0, 3490.5], ["TopMetal2", 1100.0, 3490.5], ["TopMetal2", 1300.0, 3490.5], ["TopMetal2", 1500.0, 3490.5], ["TopMetal2", 1700.0, 3490.5], ["TopMetal2", 1900.0, 3490.5], ["TopMetal2", 2100.0, 3490.5], ["TopMetal2", 2300.0, 3490.5], ["TopMetal2", 2500.0, 3490.5], ["TopMetal2", 2700.0, 3490.5], ["TopMetal2", 2900.0, 3490.5], ["TopMetal2", 3100.0, 3490.5], ["TopMetal2", 3300.0, 3490.5],
  ["TopMetal2", 100.0, 3890.5], ["TopMetal2", 300.0, 3890.5], ["TopMetal2", 500.0, 3890.5], ["TopMetal2", 700.0, 3890.5], ["TopMetal2", 900.0, 3890.5], ["TopMetal2", 1100.0, 3890.5], ["TopMetal2", 1300.0, 3890.5], ["TopMetal2", 1500.0, 3890.5], ["TopMetal2", 1700.0, 3890.5], ["TopMetal2", 1900.0, 3890.5], ["TopMetal2", 2100.0, 3890.5], ["TopMetal2", 2300.0, 3890.5], ["TopMetal2", 2500.0, 3890.5], ["TopMetal2", 2700.0, 3890.5], ["TopMetal2", 2900.0, 3890.5], ["TopMetal2", 3100.0, 3890.5], ["TopMetal2", 3300.0, 3890.5],
  ["TopMetal2", 100.0, 4290.5], ["TopMetal2", 300.0, 4290.5], ["TopMetal2", 500.0, 4290.5], ["TopMetal2", 700.0, 4290.5], ["TopMetal2", 900.0, 4290.5], ["TopMetal2", 1100.0, 4290.5], ["TopMetal2", 1300.0, 4290.5], ["TopMetal2", 1500.0, 4290.5], ["TopMetal2", 1700.0, 4290.5], ["TopMetal2", 1900.0, 4290.5], ["TopMetal2", 2100.0, 4290.5], ["TopMetal2", 2300.0, 4290.5], ["TopMetal2", 2500.0, 4290.5], ["TopMetal2", 2700.0, 4290.5], ["TopMetal2", 2900.0, 4290.5], ["TopMetal2", 3100.0, 4290.5], ["TopMetal2", 3300.0, 4290.5],
  ["TopMetal2", 100.0, 4690.5], ["TopMetal2", 300.0, 4690.5], ["TopMetal2", 500.0, 4690.5], ["TopMetal2", 700.0, 4690.5], ["TopMetal2", 900.0, 4690.5], ["TopMetal2", 1100.0, 4690.5], ["TopMetal2", 1300.0, 4690.5], ["TopMetal2", 1500.0, 4690.5], ["TopMetal2", 1700.0, 4690.5], ["TopMetal2", 1900.0, 4690.5], ["TopMetal2", 2100.0, 4690.5], ["TopMetal2", 2300.0, 4690.5], ["TopMetal2", 2500.0, 4690.5], ["TopMetal2", 2700.0, 4690.5], ["TopMetal2", 2900.0, 4690.5], ["TopMetal2", 3100.0, 4690.5], ["TopMetal2", 3300.0, 4690.5],
]
