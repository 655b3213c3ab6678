include = "signoff/cistus_slice.limits.toml"
design = "designs/cistus_slice.json"

# The routed slice is the flow's eco variant, the base flow's routed
# database after the ECO of flow/cistus_slice/eco.tcl. The ECO itself takes
# its parasitics from a run with -D stage=base.
[vars]
stage = "eco"

[files]
synth = "build/cistus_slice/results/ihp-sg13g2/cistus_slice/base/1_2_yosys.v"
odb = "build/cistus_slice/results/ihp-sg13g2/cistus_slice/$stage/6_final.odb"
gds = "build/cistus_slice/results/ihp-sg13g2/cistus_slice/$stage/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/cistus_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cistus_slice_shift.sdc"]

# Port budgets, derived from the top's: 3.3 ns outside the die on compare
# inputs and cycle count, of which the south strip's repeaters take about
# 1.3 ns more on the cycle count, and outputs that feed registers of the top.
[[timing.port]]
name = "cmp_*"
modes = ["func"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cycle_*"
modes = ["func"]
input_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rec_ready"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rec_*"
modes = ["func"]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ovf_event"
modes = ["func"]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_pct = [0, 25]
output_pct = [0, 25]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

[power]
mode = "func"
workload = "test=virus"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
