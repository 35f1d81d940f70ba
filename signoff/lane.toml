# Sign-off of the lane partition
include = "signoff/lane.limits.toml"
design = "signoff/designs/lane.json"

[files]
synth = "build/lane/1_synth.v"
odb = "build/lane/6_final.odb"
gds = "build/lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/lane/constraints_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/lane/constraints_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The lane is tested where it stands, in the top's bench, which needs the
# frontend's simulation model
[[macro]]
name = "frontend"
model = ["tb/frontend_model.sv"]

# Port budgets of the partition (specification, Timing budgets)
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["in_*", "cfg_valid", "cfg_write", "cfg_addr*", "cfg_wdata*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["out_*", "cfg_rdata*", "cfg_ready", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement; the RTL ties scan_out low"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously by the top and released again through the lane's reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset_sync, and the tester drives rst_n in step with clk"
