include = "signoff/cistus_flc.limits.toml"
design = "design.json"
patience = 3

# Build folders: the top's flow, its stage (eco, the routed database after
# flow/cistus_flc/eco.tcl; the ECO itself takes its parasitics from a run
# with -D stage=base) and the top's own copy of the slice's views, with
# which it was built.
# -D stage=base -D database=1_synth runs the crossings on the synthesized netlist.
[vars]
top = "build/cistus_flc/results/ihp-sg13g2/cistus_flc"
stage = "eco"
slice = "build/cistus_flc/slice_views"
database = "6_final"

[files]
synth = "$top/base/1_2_yosys.v"
odb = "$top/$stage/$database.odb"
gds = "$top/$stage/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The slice, hardened once and placed four times, by the views of its own
# flow: abstract, Liberty of each corner (each written in a session of its
# own) and GDS
[[macro]]
name = "cistus_slice"
lef = "$slice/cistus_slice.lef"
gds = "$slice/6_final.gds"
lib = { slow = "$slice/cistus_slice_slow.lib", typical = "$slice/cistus_slice_typ.lib", fast = "$slice/cistus_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/cistus_flc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cistus_flc_shift.sdc"]

# Chains 0 to 15 run through the slices and are wired in the RTL. The flow
# stitches the top's own chains 16 to 19 after global placement, so their
# ports are rewired in the layout alone.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan chains 16 to 19 are stitched by the flow after global placement, and scan_out[19:16] are tied low in the RTL; the flow puts an AND with scan_en on every scan_out port, so that all twenty stay low in operation as the RTL has them"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "registers are 32-bit words at byte addresses, and the interface ignores apb_addr[1:0]"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every register's reset straight from the port"

# APB handshake between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request"]
reason = "four-phase request, held until the acknowledge returns, into a two-flop synchronizer in the clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_handshake_target.acknowledge"]
reason = "four-phase acknowledge, held until the request falls, into a two-flop synchronizer in the pclk domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_address", "u_apb_slave.request_write", "u_apb_slave.request_wdata"]
reason = "address, direction and write data are loaded when a request starts and stay stable while it is high, and the clk side uses them only in the access that the synchronized request enables"

[[crossing]]
scheme = "qualified"
from = ["u_handshake_target.response_data", "u_handshake_target.response_error"]
reason = "read data and error are loaded with the access and stay stable while the acknowledge is high, and the pclk side takes them only when the synchronized acknowledge completes the transfer"

# Reset indications between the domains
[[crossing]]
scheme = "synchroniser"
from = ["u_clk_reset_sync.stages", "u_pclk_reset_sync.stages"]
reason = "each domain's synchronized reset is sampled by a two-flop synchronizer in the other domain, so that either side knows when the other is in reset"

# The supply comes down from the pad ring to three taps per rail on each of
# the north and south edges (flow/cistus_flc/pdn_taps.tcl), each fed 2 um
# inside the die edge: VDD 20 um west and VSS 20 um east of a sixth, a half
# and five sixths of the die's width
[power]
mode = "func"
workload = "test=virus"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
sources.VDD = [["TopMetal2", 966.7, 2.0], ["TopMetal2", 2940.2, 2.0], ["TopMetal2", 4913.6, 2.0],
  ["TopMetal2", 966.7, 1173.58], ["TopMetal2", 2940.2, 1173.58], ["TopMetal2", 4913.6, 1173.58]]
sources.VSS = [["TopMetal2", 1006.7, 2.0], ["TopMetal2", 2980.2, 2.0], ["TopMetal2", 4953.6, 2.0],
  ["TopMetal2", 1006.7, 1173.58], ["TopMetal2", 2980.2, 1173.58], ["TopMetal2", 4953.6, 1173.58]]
